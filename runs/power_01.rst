power-01: power breakdown of route-08
=====================================

Release 1.4 (run route-08) signed off at 23.411 mW on the workload at the
typical corner. We split that figure by power group, by macro, by unit and by
register group, and counted in the release 1.4 synthesized netlist the
recirculating multiplexers that clock gating would remove. No flow or sign-off
run was made. The script reads route-08's recorded sign-off output
(``report.json``, the power check's ``power/instances.tsv`` and
``power/clocks.log``, and ``activity/activity.tcl`` of the held workload run,
``+test=workload``), the final database, the synthesized netlist, the typical
cell and SRAM Liberty of the kit and ``check_floorplan.log``::

   SIGNOFF_DIR=build/signoff/route08 FINAL_DB=build/flow14/final/launeddas_wbd.odb \
   SYNTH_NETLIST=build/flow14/synth/launeddas_wbd.v REPORT=build/power/route08.rst \
   FLOORPLAN_LOG=build/flow14/check_floorplan.log \
   taskset -c 12-14 openroad -no_splash -threads 2 -exit scripts/power_breakdown.tcl

``build/flow14`` is route-08's build folder. The run takes 13 s. On the
current build, ``make power-breakdown`` runs the same script on
``build/flow`` and the sign-off run in ``POWER_RUN`` (``build/signoff/full``
unless set).

The activity covers the whole bench run of 343,290 ns (41,196 cycles), and
the workload traffic fills 8,192 of them, between 274,102 ns and 342,899 ns
(the workload window in ``report.json``). Every figure below is an average
over the whole run. A cost paid on every clock edge therefore weighs five
times more than one paid only while slots are filled.

Power groups
------------

The groups are the timer's. Regrouping ``instances.tsv`` by the groups in
``clocks.log`` gives the same four figures to the last digit.

=============  =======  =====
Group          mW       Share
=============  =======  =====
clock           7.978   34.1%
sequential     11.486   49.1%
combinational   3.111   13.3%
macro           0.836    3.6%
total          23.411
=============  =======  =====

Internal power is 17.650 mW, switching 5.752 mW and leakage 0.009 mW.

Macros
------

The project's figure for a macro is its accesses in the run times the
Liberty energy (37.82 pJ a basis read, 48.44 pJ a basis write, 68.9 pJ a
history read, 80.0 pJ a history write), divided by the run's 343,290 ns, plus
the macro's leakage from ``instances.tsv``. The accesses are counted from the
duty of A_REN and A_WEN times 41,196.5 cycles. The wrapper drives both from
registers and each access is one high cycle. Every count came out within
0.002 of a whole number (the script stops beyond 0.05). The macros' pin
energies other than A_CLK are left out of the project's figure.

=======================  =====  ======  ========  ==========  =====
Macro                    Reads  Writes  Timer mW  Project mW  Ratio
=======================  =====  ======  ========  ==========  =====
``u_proj_basis_a``       8,192  32      0.195     0.907       4.65
``u_proj_basis_b``       8,192  32      0.194     0.907       4.68
``u_resyn_basis_a``      8,192  32      0.196     0.907       4.62
``u_resyn_basis_b``      8,192  32      0.196     0.907       4.64
``u_history_a``          1,472  518     0.033     0.417       12.77
``u_history_b``          1,152  518     0.022     0.352       15.89
all six                                 0.836     4.398
=======================  =====  ======  ========  ==========  =====

The project's total is 23.411 - 0.836 + 4.398 = 26.972 mW. The timer
weights each ``when`` group of A_CLK by the product of the pin duties. A_MEN
and A_REN are one waveform, and a basis macro reading on 19.9% of the cycles
is charged about 0.199 x 0.199 of its read energy. A basis macro draws
4.54 mW while it reads every cycle. The history counts are 2.9 and 2.3 reads
a filled slot, not the 6 and 3 assumed in the release 1.5 plan (Release 1.5:
power recovery at unchanged function).

Units
-----

Unnamed logic cells go to the unit that holds most of the registers and macro
pins that their output reaches through logic (or to their driver's unit when
they reach none), and clock cells go to the unit of their sinks, a leaf with
sinks in several units being split by sink count and every cell above such
leaves staying in the clock tree. Register, clock gate and macro names give
the unit directly. The units add up to ``power_mw`` with a difference under
0.0001 mW.

==================================  ======  =====  ==========  =============  =====  =====  =====
Unit                                Cells   Clock  Sequential  Combinational  Macro  mW     Share
==================================  ======  =====  ==========  =============  =====  =====  =====
``u_config_sync``                   3,085   2.096  3.881       0.003          --     5.979  25.5%
``u_mode_filter``                   10,927  1.258  2.899       0.801          --     4.958  21.2%
``u_resynthesis``                   6,599   0.841  2.015       0.562          --     3.417  14.6%
``u_projection``                    7,451   0.707  1.543       0.553          --     2.803  12.0%
``u_slice_input``                   325     0.242  0.562       0.005          --     0.809   3.5%
``u_resyn_basis_a``                 152     0.109  0.074       0.011          0.196  0.391   1.7%
``u_proj_basis_a``                  180     0.115  0.069       0.007          0.195  0.386   1.6%
``u_resyn_basis_b``                 46      0.108  0.075       0.006          0.196  0.385   1.6%
``u_proj_basis_b``                  45      0.118  0.067       0.003          0.194  0.381   1.6%
``u_ring_node``                     1,869   0.114  0.120       0.022          --     0.256   1.1%
``u_kick_output``                   606     0.056  0.106       0.029          --     0.191   0.8%
``u_history_b``                     180     0.054  0.056       0.027          0.022  0.159   0.7%
``u_history_a``                     28      0.030  0.005       0.001          0.033  0.069   0.3%
reset_sync, clock_mux               9       0.011  0.012       0.003          --     0.026   0.1%
clock tree                          137     2.121  --          --             --     2.121   9.1%
timing-repair buffers               4,432   --     --          1.076          --     1.076   4.6%
hold buffers                        81      --     --          0.004          --     0.004   0.0%
tie, spare, fill and antenna cells  80,095  --     --          --             --     0.000   0.0%
==================================  ======  =====  ==========  =============  =====  =====  =====

Of the repair buffers, 1,485 (0.680 mW) serve the mode filter. The clock tree
row is the upper core tree (1.03 mW in the buffers that drive the leaves,
0.72 mW in the levels above), its dummy loads (0.15 mW), the trunk and the
clock multiplexers.

Register groups
---------------

The flops' figure is their own total from ``instances.tsv``. The leaf share
is the power of each leaf buffer that clocks them, with the dummy loads on its
net, shared by sink count. A leaf is sole when every sink on it belongs to the
group.

================  =====  ========  ==========  =============  ========  ========
Group             Flops  Flops mW  uW a flop   Leaves (sole)  Leaf mW   Total mW
================  =====  ========  ==========  =============  ========  ========
``bank0``         359    1.860     5.18        108 (2)        0.766     2.627
``bank1``         359    1.633     4.55        107 (1)        0.749     2.382
table staging     58     0.200     3.44        18 (6)         0.162     0.362
``tag1`` copies   25     0.109     4.37        12 (0)         0.057     0.167
``tag2``          8      0.036     4.45        6 (0)          0.016     0.052
``amplitude``     96     0.442     4.60        19 (10)        0.235     0.677
``filter_*``      34     0.168     4.95        11 (1)         0.072     0.240
``gain_*``        44     0.215     4.89        12 (3)         0.108     0.323
``filtered``      96     0.440     4.59        25 (2)         0.193     0.633
``operand_q``     96     0.445     4.63        32 (2)         0.215     0.659
``sum_re/_im``    186    0.895     4.81        40 (10)        0.393     1.288
================  =====  ========  ==========  =============  ========  ========

Table staging is ``table_macro``, ``table_address`` and ``table_data``. The
``tag1`` group is ``tag1_fields`` with ``tag1_bank``, ``tag1_bank_rounding``
and ``tag1_bank_gain``. The ``filter_*`` and ``gain_*`` groups are the
``_re``, ``_im`` and ``_mode`` registers of each, without ``filter_valid`` and
``gain_valid``, which load on every edge. Synthesis kept 8 bits of ``tag2``
and 21 of each 28-bit gain product. A bank flop whose Q holds 0 for the whole
run is charged 5.18 uW, all of it internal, which is 0.043 pJ a cycle at the
clock pin.

Recirculating multiplexers
--------------------------

In the synthesized netlist a flop's multiplexer is taken as the logic of its
D cone that feeds only that flop and lies on the hold path from Q, with the
gates that take the load enable and the inverters that feed only the
multiplexer. The enable is a side net of the hold path that reaches eight or
more flops of the group. Synthesis buffers are left out, because the scan
stage removes them before starting utilization is taken. Every flop of every
group has a recirculation.

================  =====  ===================================================  ========  ==========
Group             Flops  Cells                                                um2       um2 a flop
================  =====  ===================================================  ========  ==========
``bank0``         359    nand2_1 359, o21ai_1 359                             5,862.3   16.33
``bank1``         359    nand2_1 359, o21ai_1 359                             5,862.3   16.33
table staging     58     mux2_1 43, a21oi_1 9, nor2_1 9, others 13            1,030.6   17.77
``tag1`` copies   25     o21ai_1 23, nand2_1 16, others 5                     362.9     14.52
``tag2``          8      nand2_1 7, o21ai_1 7, mux2_1 1                       132.5     16.56
``amplitude``     96     o21ai_1 74, nand2_1 58, inv_1 46, others 13          1,486.0   15.48
``filter_*``      34     a22oi_1 30, inv_1 8, others 8                        434.3     12.77
``gain_*``        44     a21oi_1 20, nor2_1 19, nand3_1 16, o21ai_1 15,       852.7     19.38
                         others 27
``filtered``      96     o21ai_1 93, nand2_1 93, others 6                     1,567.6   16.33
``operand_q``     96     nand2_1 93, o21ai_1 93, others 6                     1,567.6   16.33
``sum_re/_im``    186    nor2_1 117, a21oi_1 117, nand3_1 63, others 96       3,273.2   17.60
================  =====  ===================================================  ========  ==========

Each bank has one enable, and its buffer tree is 112 ``sg13g2_buf_1``
(813 um2). ``filtered`` and the partial sums have one enable per mode (32 and
62 flops each). In ``filter_*`` and ``gain_*`` the hold shares its gate with
the saturation or the product's last term, so those two counts are the least
certain. The enable trees are all buffers but four inverters and are left out
of starting utilization as well.

``check_floorplan.log`` gives (480,595 + 583,604) / 2,037,923 um2 = 52.22%.
The floor of 51.6% leaves 12,631 um2 to remove, not the 14,000 um2 of the
plan.

============================  =====  ==============  ===========
Groups ungated in turn        Flops  Removed (um2)   Utilization
============================  =====  ==============  ===========
release 1.4                   0      0               52.220%
\+ ``bank0``, ``bank1``       718    11,724.7        51.644%
\+ table staging              776    12,755.2        51.594%
\+ ``tag1`` copies, ``tag2``  809    13,250.6        51.570%
\+ ``amplitude``              905    14,736.6        51.497%
\+ ``filter_*``               939    15,170.9        51.475%
\+ ``gain_*``                 983    16,023.6        51.434%
\+ ``filtered``               1,079  17,591.3        51.357%
\+ ``operand_q``              1,175  19,158.9        51.280%
\+ partial sums               1,361  22,432.1        51.119%
============================  =====  ==============  ===========

Only the two banks fit above the floor. The table staging takes it to
51.594%. The new clock gates add their own area (``sg13g2_slgcp_1``, 30.84
um2), and one gate per bank per destination unit plus one for the staging
would put banks and staging at 51.604%, too close to the floor to decide
before the release 1.5 netlist is synthesized.

Where the power goes
--------------------

The clock and sequential groups are 19.46 mW of the 23.41 mW, and almost all
of it is paid on every edge of the ungated core clock. The two banks alone are
5.01 mW with their leaf share. Their 718 flops load only on a commit and spend
4.6 to 5.2 uW each, nearly all of it internal power on the clock edges and
close to twice the plan's Liberty estimate of 2.6 uW. Gated, they would lose
most of it. On this breakdown the banks alone would meet the 15% targets of
both figures (3.51 mW on the timer's, 4.05 mW on the project's), with the
gates and the rebuilt leaves still to be paid for. The remaining groups add
4.40 mW with their leaf share, and utilization, not power, limits how many of
them can be gated.

The basis macros are a smaller share than the plan assumed because they read
on 19.9% of the run's cycles, not on every cycle. Half-rate reads of the two
``_b`` macros would save 0.90 mW on the project's figure (4,096 reads fewer
each). Charging a macro by the product of its pin duties, the timer would show
about 0.27 mW, less than a third of the real saving. Finding P2 of the Review
of the release 1.5 plan expected the timer to overstate this saving, which
holds only for a macro that reads every cycle. On the project's figure the
half-rate reads are worth about a fifth of the bank gates.

The timing-repair buffers that serve the mode filter (0.68 mW) and the upper
clock tree (2.12 mW) are the next figures that this breakdown names.

Estimated, left out and not checked
-----------------------------------

- The project's macro figures are estimates. They rest on the kit's typical
  SRAM Liberty energies and leave out every pin energy but A_CLK's.
- The leaf shares, the split of leaves among units and the unit of every
  unnamed logic cell come from the rules above, not from the timer.
- The gating estimates assume that a gated flop and its leaf see no edge
  between loads. The gates' own power, the rebuilt leaves and the upper tree
  are not included.
- The multiplexer areas are from the release 1.4 synthesized netlist. A
  release 1.5 synthesis will map differently.
- Only the typical corner and the functional mode were read, as the sign-off
  power check gives them. The workload window was not analyzed apart from the
  whole run.
