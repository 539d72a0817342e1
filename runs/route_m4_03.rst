Run route-m4-03: the derivative with the release 1.7 RTL
========================================================

Route-m4-03 is ``launeddas_wbd_m4`` built from the release 1.7 RTL at four
modes, on the outline held since release 1.6 (die 2130.72 x 1065.36 um) and at
120 MHz, and signed off against its locked limits::

   signoff run signoff/launeddas_wbd_m4.toml --record --out build/signoff/route-m4-03
   SIGNOFF PASS launeddas_wbd_m4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check passed on the final database (``make -k`` of the own
checks with ``DESIGN=launeddas_wbd_m4``).

Netlist and floorplan
---------------------

The field registers add 25 core flops at four modes (16 ``rounding_shift``,
12 ``filter_gain``, 4 ``kick_shift`` and ``accumulate_clear``, less eight
bank-bit copies): 3,131 core and 652 ring scan flops, core chains of at most
522 (five of 522 and one of 521) and ring chains of 325 and 327. The scan
netlist is 568,192 um2 against route-m4-02's 564,160 um2, so the held outline
starts at 52.12% (51.94% before), inside the 52.5% bound.

Closure
-------

Placed timing was +0.200 ns at the slow corner. The register tree needed a
mean of 2.564 ns and was built to 2.607 ns with one delay buffer. The routed
and extracted database gave +0.362 ns before the functional ECO pass and
+0.446 ns after it.

Release 1.6 gave the derivative a second functional pass from the first
one's extraction (route-m4-02). Here it stopped in setup repair, on the one
endpoint under its 0.45 ns margin::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_65093_/Y'
     and net '_20238_' at grid (716400, 687600): found route to 1 pins, expected 2

The net had been changed by the first pass. Since the first pass already
leaves +0.446 ns, 0.10 ns above the bar, the derivative now takes one
functional pass, as the base does.

The first sign-off of that database passed, but the project's clock report
failed it::

   clk_core  slow    3131   2.406   2.601   2.704   0.299
   CLOCK FAIL: clk_core slow insertion 2.704 ns over 2.7 ns

Every sink over 2.69 ns sat under one of three 8x fanout buffers,
``clkbuf_5_11__f``, ``clkbuf_5_14__f`` and ``clkbuf_5_15__f``, each driving
seven leaves over about 0.17 pF with a 0.15 ns slew. The derivative now takes
a clock pass after its capture pass (``flow/eco_clock.tcl``): the fanout
buffer above each leaf of a sink within 10 ps of the limit goes to 16x, and
only that buffer may move::

   eco clock: round 1, worst insertion 2.704 ns, 3 fanout buffers above the target
   eco clock: round 2, worst insertion 2.689 ns, 0 fanout buffers above the target
   eco clock: 5 nets rerouted

The final database gives 2.688 ns, and sign-off's figures moved by no more
than 3 ps.

Results
-------

=============================  =============================================
Figure                         route-m4-03
=============================  =============================================
Setup, func, slow/typ/fast     +0.447 / +3.367 / +4.274 ns (bar +0.343 ns)
Hold, func, slow/typ/fast      +0.240 / +0.137 / +0.079 ns
Hold, shift, slow/typ/fast     +0.240 / +0.137 / +0.078 ns
Capture hold                   ring to core +0.097 slow, +0.041 fast
Insertion, unskewed sinks      2.688 ns max, 2.599 mean (slow); 1.118 ns (fast)
Skew, unskewed sinks           0.283 ns slow, 0.116 ns fast
basis_ram offset               -0.796 slow, -0.322 fast (plan -0.80, -0.35)
history_ram offset             -1.221 slow, -0.497 fast (plan -1.20, -0.52)
Hold buffers                   1,582 cells, 11,503 um2, 1.69% of cell area
Spares                         57 groups, worst row point 186.0 um
Final utilization              56.75%, 45,508 cells, spares apart
Static IR drop                 0.058% VDD, 0.054% VSS
Power, timer / counted         20.988 / 24.624 mW (no target)
Coverage, lines / branches     98.36% / 97.75%
Mutants                        29 of 30 (survivor 13), 20 of 20
DRC and LVS                    0 markers, LVS clean
=============================  =============================================

The worst setup path is ``rounding_shift[1]`` to ``u_mode_filter/operand_re``
through ``amplitude_first``. Against route-m4-02 the classes of the bank-bit
copies are gone, and the history read through the four-way multiplexer, the
worst four-mode class of release 1.6 (+0.528 ns), has +0.875 ns. The class
table at 8.333 ns (``scripts/grade_timing.tcl`` after the clock pass):

=========================================================  ===============
Class (slow corner, the flow's extraction)                 route-m4-03
=========================================================  ===============
mode filter operands                                       +0.447
amplitude register                                         +0.472
kick data                                                  +0.663
gain registers                                             +0.708
projection lane accumulate                                 +0.746
resynthesis lanes                                          +0.817
history read, ``u_history_b`` / ``u_history_a``            +0.875 / +0.906
projection lane multiply (``coefficient_q``, ``slice_q``)  +0.939
resynthesis tree                                           +1.424
basis reads, worst (``u_proj_basis_a``)                    +2.518
=========================================================  ===============

