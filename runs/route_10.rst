route-10: clock gates and half-rate reads, the release 1.5 layout
=================================================================

The layout of release 1.5: the RTL of commit 35a1a43 and the flow of commit
4c5c9f9, taken to GDS at 8 threads (``make gds``). The two configuration
banks (one gate per destination field, six gates) and the table word run on
gated clocks, and with three modes the two ``_b`` basis macros are read at
even slices only. ``tag1`` and ``tag2`` are on the core clock again
(``runs/route_09.rst``). The repair passes ran a second time after the setup
margin of ``flow/eco.tcl`` was raised, from the routed database of the same
run.

.. image:: layout_final.png
   :width: 700

The spare groups are drawn in blue. Synthesis gave 3,014 flops, 2,479 in the
core domain. Starting utilization is 51.62%::

   PASS utilization: (468436 + 583604) / 2037923 um2 = 51.62%, target 52.0%, 51.5% to 52.5% allowed
   PASS scan_plan core: 2479 flops over 6 chains, longest 414, at most 414

Clock tree
----------

With the banks and table word gated, two of the 13 core gates took a balance
buffer. The macro branches arrived later than in route-08, because placement
put the clock mux 85 um further east, so the register tree needed a mean of
2.578 ns and took two delay buffers::

   register tree delay: 2 buffers, mean insertion slow 2.5971175733096614 fast 1.2101461058956233, needed 2.577705601930189

The final database gives, with extracted parasitics (``make
clock-report-final``)::

   clk_core  slow    2479   2.334   2.531   2.630   0.297
   clk_core  fast    2479   0.983   1.058   1.100   0.118
   basis_ram    slow      4   -0.800   -0.815   -0.015   -0.860   -0.764  PASS
   history_ram  slow      2   -1.200   -1.180    0.020   -1.183   -1.178  PASS
   hold_cells 619
   hold_area_share 0.81 %

Hold buffers rose from 81 to 619 (4,514 um2, still 0.81% of cell area). Most
sit in front of D of the bank and table word flops and the west port
registers. A gated bank flop takes the ring bank straight on D, where in
release 1.4 the recirculating multiplexer stood in the path, and in shift
mode, with ``clk_scan`` on both trees, the ring-to-core paths are timed as
paths of one clock.

Setup
-----

After routing the flow's extraction gave +0.302 ns, with
``tag1_bank_rounding`` to the mode filter's current-turn operands the only
class under +0.45 ns. The launch leaf was 0.22 ns later than the capture
leaf. The repair passes had a setup margin of 0.1 ns and left it alone, and
route-09 had shown that their reroutes can cost 0.3 ns, so the margin became
0.45 ns, the target with 0.1 ns to spare. The ``func`` pass then gave::

   after repair, before routing slow: setup WNS 0.427 TNS 0.000 hold WNS 0.215 TNS 0.000

and the final database +0.424 ns, which sign-off gives as well. The worst
classes on the final database, against route-08 (flow's extraction, slow
corner):

=====================================================================  ========  ========
Class                                                                  route-08  route-10
=====================================================================  ========  ========
``tag1_bank_rounding`` to ``u_mode_filter/operand_im``                 +0.672    +0.424
``tag1_bank_rounding`` to ``u_mode_filter/operand_re``                 +0.836    +0.506
``filter_mode`` to ``gain_re`` / ``gain_im``                           +0.522    +0.672
``tag1_bank_rounding`` to ``u_projection/amplitude``                   +0.679    +0.718
``tag2`` to ``kick_data``                                              +0.594    +0.911
``u_proj_basis_b`` read to the lane coefficient registers              +2.641    +2.204
``u_resyn_basis_b`` read to the lane coefficient registers             +2.712    +2.124
``u_proj_basis_a`` / ``u_resyn_basis_a`` read                          +2.687    +2.794
worst clock gate enable (``g_bank[0].u_mode_gate``)                    --        +4.820
=====================================================================  ========  ========

What each measure cost in slack:

* The half-select multiplexer costs the ``_b`` read paths 0.44 and 0.59 ns,
  of more than 2.1 ns left, and the ``_a`` reads are unchanged.
* The bank and table word gates have enables with 4.8 ns or more to spare,
  and no class that starts or ends at a bank flop is under +0.85 ns
  (``g_bank[*].projection_shift`` to the amplitude registers, +0.879 ns).
* The worst class moved to the rounding copies of the bank bit into the mode
  filter. Its logic is that of route-08, and the loss comes from the clock
  tree and placement of this build (launch 0.22 ns later than capture), not
  from a gated register on the path.
* The new worst path at sign-off is ``u_slice_input/tag1_bank_rounding[0]``
  to ``u_mode_filter/operand_im[10]``, +0.424 ns against +0.522 ns in
  route-08.

Power
-----

Sign-off's power check on the held workload, typical corner, with the
project's figure from ``make power-breakdown POWER_RUN=build/signoff/route10``::

   Macros: timer 0.560 mW, project 3.495 mW.
   Project total: 20.000 mW (timer 17.065 mW).
   POWER PASS: project figure 20.000 mW, at most 22.93 mW

=============================  ========  ========  ======
Figure (mW)                    route-08  route-10  change
=============================  ========  ========  ======
clock                          7.978     5.463     -2.515
sequential                     11.486    7.812     -3.674
combinational                  3.111     3.230     +0.119
macro (timer)                  0.836     0.560     -0.276
total, timer                   23.411    17.065    -27.1%
macros, counted accesses       4.398     3.495     -0.903
total, counted accesses        26.972    20.000    -25.9%
=============================  ========  ========  ======

======================  =============  =============  ============  ============
Macro                   Reads 08 / 10  Timer 08 / 10  Counted 08    Counted 10
======================  =============  =============  ============  ============
``u_proj_basis_a``      8,192 / 8,192  0.195 / 0.196  0.907         0.907
``u_proj_basis_b``      8,192 / 4,096  0.194 / 0.058  0.907         0.456
``u_resyn_basis_a``     8,192 / 8,192  0.196 / 0.194  0.907         0.907
``u_resyn_basis_b``     8,192 / 4,096  0.196 / 0.056  0.907         0.456
``u_history_a``         1,472 / 1,472  0.033 / 0.033  0.417         0.417
``u_history_b``         1,152 / 1,152  0.022 / 0.022  0.352         0.352
======================  =============  =============  ============  ============

The banks fell from 5.009 mW (flops and leaf share) to 0.000, and the table
word from 0.362 to 0.003 mW. ``u_config_sync`` went from 5.979 to 0.407 mW.
The half-rate reads took 0.90 mW off the counted figure and 0.28 mW off the
timer's, as power-01 estimated. The timer's 6.35 mW saving is more than the
5.64 mW that power-01 put on the measures, since the leaves and upper tree
that the banks no longer load went too (clock tree row 2.121 to 1.375 mW).
The largest units are now the mode filter (5.11 mW), the resynthesis
(3.46 mW) and the projection (2.77 mW), and the ungated slot-rate registers
(amplitude, filter, gain, filtered, operands, partial sums) are 3.87 mW with
their leaves, left so by the utilization floor.

Sign-off
--------

``signoff run signoff/launeddas_wbd.toml --record --out build/signoff/route10``
gave SIGNOFF PASS with 29 checks and wrote its figures to ``runs/signoff.csv``::

   PASS  slack        42 of 42 items passed, 64 s
   PASS  electrical   19 of 19 items passed, 63 s
   PASS  power        5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed, 489 s
   SIGNOFF PASS launeddas_wbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ==================  ==================
Figure (sign-off)              route-08            route-10
=============================  ==================  ==================
Setup, func, slow/typ/fast     +0.522/3.484/4.007  +0.424/3.421/4.012
Hold, func, slow/typ/fast      +0.281/0.157/0.081  +0.236/0.145/0.081
Hold, shift, slow/typ/fast     +0.197/0.107/0.055  +0.236/0.145/0.081
Capture hold, slow/fast        +0.197/0.055        +0.162/0.060
Insertion, slow, max           2.482               2.630
Skew, slow/fast                0.233/0.091         0.297/0.118
Hold buffers                   81, 0.11%           619, 0.81%
Cell area (um2)                564,643             557,596
Placed cells                   39,779              38,475
IR drop VDD/VSS                0.08%/0.06%         0.08%/0.07%
Power, timer / counted (mW)    23.411 / 26.972     17.065 / 20.000
Coverage lines/branches        98.32%/98.02%       98.34%/98.04%
Mutants all/control            29/30, 20/20        29/30, 20/20
=============================  ==================  ==================

Every project check passed on route-10 (``make -k`` of the own checks,
``make views`` and ``make assertions`` included): ``check_floorplan: 77
passed, 0 failed``, ``SCAN SHIFT PASS: 8 chains, pattern of 430 bits``,
``CLOCK PASS``, ``AREA PASS``, ``FOUR-STATE PASS``, ``CAPTURE-HOLD PASS``,
``VIEWS PASS``, ``LIBERTY PASS``, ``ASSERTIONS PASS``.

Not checked: the equivalence check still rests 370 of its 10,514 compare
points in the gain multiplier on random simulation, as in release 1.4, and
compares with ``scan_en`` at 0 only.
