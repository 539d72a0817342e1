route-09: first clock-gated layout, and the trials before it
============================================================

Run route-09 took the release 1.5 RTL of commit a89c070 to GDS at 8 threads:
both configuration banks (one gate per destination field), the table word,
``tag1`` with its bank-bit copies and ``tag2`` on clock gates, and half-rate
reads of the ``_b`` basis macros. It decided three things, each recorded
below: where gating stops for the utilization floor, how the clock tree must
treat the gated subtrees, and that the tags stay ungated. It is not a release.

Utilization floor
-----------------

Each trial netlist was synthesized and floorplanned on its own (``make
BUILD=build/NAME floorplan`` with the RTL in a copy outside the checkout).
The floor is 51.6%, as derived in the specification (Clock gating,
Utilization floor)::

   gates-a  floorplan: ... cells 465742 um2, macros 583604 um2, utilization 51.49%
   gates-b  floorplan: ... cells 468714 um2, macros 583604 um2, utilization 51.64%
   gates-c  floorplan: ... cells 467952 um2, macros 583604 um2, utilization 51.60%

=======  ====================================================  ===========
Trial    Gated                                                 Utilization
=======  ====================================================  ===========
gates-a  banks, table word, ``tag1``, ``tag2``, amplitude      51.49%
gates-b  banks, table word, ``tag1``, ``tag2`` (route-09)      51.64%
gates-c  banks and table word                                  51.60%
=======  ====================================================  ===========

The amplitude register takes the netlist under the floor and under the
floorplan check's 51.5%, so gating stops before it. gates-c is smaller than
gates-b although it gates less. Synthesis maps each netlist afresh, and the
differences between these netlists are within its scatter. gates-c and
gates-b also carry an unused declaration that later commits removed. The
release netlist (route-10) starts at 51.62%.

The two ``_b`` wrappers' read registers no longer share D with the ``_a``
ones once ``_b`` reads at even slices only, so synthesis keeps them apart:
3,014 flops, 2,479 in the core domain. Stitching gave five core chains of 413
and one of 414, and ring chains of 265 and 270.

Clock tree with gated subtrees
------------------------------

The first clock tree of this netlist (cts-02, the flow of release 1.4 on the
placed database of route-09) failed the insertion limit::

   clk_core  slow    2479   2.304   2.560   2.769   0.465
   CLOCK FAIL: clk_core slow insertion 2.769 ns over 2.7 ns, 15 register pairs over 0.3 ns of local skew at slow

The tree builder balances each gate's subtree against the register tree from
its own estimate, and the ungated sinks came out late (1,214 sinks, 2.493 to
2.769 ns, mean 2.668 ns) against the gated ones (means 2.436 to 2.511 ns).
The register-tree delay of the flow then added one buffer of 0.26 ns, because
its buffer stood at the far end of a 480 um wire. The builder's own options
were tried on the same database: ``-balance_levels`` and
``-delay_buffer_derate 0`` gave the same tree, and ``-no_insertion_delay``
gave 1.968 to 3.021 ns.

Two steps went into ``flow/cts.tcl``. Each core gate whose sinks are more
than 0.05 ns earlier than the ungated mean gets buffers at its clock input
(9 of the 15 gates took one), and the register-tree delay buffers stand
beside the branch point, one buffer delay each. On the same database::

   clk_core  slow    2479   2.308   2.492   2.589   0.281
   slow    0.020   0.241          0  u_config_sync/core_in_reset_flag_reg u_config_sync/u_bank_request_sync/stage1_reg
   basis_ram    slow      4   -0.800   -0.779    0.021   -0.800   -0.759  PASS
   history_ram  slow      2   -1.200   -1.188    0.012   -1.191   -1.185  PASS

The final database of route-09 gave 2.268 to 2.538 ns at the slow corner
(skew 0.271 ns) with extracted parasitics.

Tags on gates
-------------

route-09 routed with setup +0.271 ns in the flow's extraction and ended at
-0.064 ns at sign-off, after the repair passes rerouted their nets::

   fail setup/func/slow_1p08V_125C: -0.064088 ns (at least 0), u_slice_input/tag2[16]_reg/Q to u_kick_output/kick_data[4]_reg/D; 8 of 6520 endpoints miss, by 0.3214 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_proj_basis_b/u_macro/A_DOUT[3] 67.33 fF (at most 64)

``tag2[16]`` is ``tag2.bank``, which selects the kick rounding shift at the
east edge. Below +0.45 ns there were only this class and
``tag1_bank_rounding`` to the mode filter operands (+0.424 ns). A gate puts
its whole group on one net, and placement pulls the group together beside the
gate. In release 1.4 each of these flops sat near its own loads, and the
bank-bit copies exist for that reason. The tags save 0.22 mW (power-01), so
commit 35a1a43 put ``tag1``, its copies and ``tag2`` back on the core clock.

The ``A_DOUT[3]`` net of ``u_proj_basis_b`` now ends at the half-select
multiplexer. The repair pass of mode ``func`` buffers a macro output above
50 fF, but this one grew after it, when the shift and capture passes rerouted
their repairs. The buffering moved to every pass, at 45 fF.

Power of route-09 from sign-off's power check (timer, typical corner, held
workload): 16.976 mW, with clock 5.540, sequential 7.677, combinational 3.197
and macro 0.563 mW (release 1.4: 23.411 mW).

Unchecked
---------

The own checks of the flow were not run on route-09, and its project power
figure was not made. The trial floorplans and cts-02 were not taken further.
