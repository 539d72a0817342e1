Runs route-m4-04 and route-m4-05: the derivative with the release 1.8 repairs
=============================================================================

Route-m4-05 is ``launeddas_wbd_m4`` built from the release 1.8 RTL at four
modes (commit 4ea4ccc), on the outline held since release 1.6 and at
120 MHz, and signed off against its locked limits::

   signoff run signoff/launeddas_wbd_m4.toml --record --out build/signoff/route-m4-05
   SIGNOFF PASS launeddas_wbd_m4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check passed on the final database (``make -k`` of the own
checks with ``DESIGN=launeddas_wbd_m4``, ``make assertions`` and ``make
macro-reset-check`` among them).

Netlist and floorplan
---------------------

Synthesis gives 3,124 core and 653 ring scan flops against 3,131 and 652, for
the same reasons as the base (``runs/route_12.rst``). The core chains are
4 x 521 and 2 x 520 and the ring chains 320 and 333. The scan netlist is
569,887 um2, so the held outline starts at 52.20% (52.12% at release 1.7).

Route-m4-04: the clock tree overshoot
-------------------------------------

Route-m4-04 was the same netlist with the release 1.7 clock-tree settings.
The register tree needed a mean of 2.565 ns behind the latest macro branch
and took three delay buffers, which gave 2.642 ns. After routing and the
ECO passes the clock report gave::

   clk_core  slow    3124   2.481   2.677   2.804   0.324
   basis_ram    slow      4   -0.800   -0.872   -0.072   -0.888   -0.842  PASS
   history_ram  slow      2   -1.200   -1.311   -0.111   -1.321   -1.301  PASS

The macros sat 0.07 to 0.11 ns earlier than the plan, so the register tree
was longer than the schedule needed, and the latest register was 0.104 ns
over the 2.7 ns limit. The clock pass (``flow/eco_clock.tcl``) took 47
fanout buffers to 16x drive in three rounds and stopped at 2.739 ns, and the
stage failed as it must::

   Error: eco_clock.tcl, 110 worst insertion 2.739 ns stays over 2.7 ns

The clock tree stage takes the worst macro pin less 0.12 ns of allowed
shortfall as the mean the register tree must reach. On this outline the
placement estimate of the macro branches at that stage is about 0.1 ns later
than their extracted arrival after routing, so the shortfall is not used.
The derivative's settings now allow 0.16 ns (``cts_short_allowed`` in
``flow/launeddas_wbd_m4.tcl``), and the base keeps 0.12 ns.

Route-m4-05
-----------

The rebuild from the clock tree stage needed a mean of 2.525 ns and took two
delay buffers, 2.548 ns. Placed timing had been +0.262 ns and global routing
estimated -0.016 ns. The functional ECO pass took the routed database from
+0.371 ns to +0.512 ns at the slow corner. The clock pass found no register
over its target and resized nothing (2.685 ns before routing).

=============================  ==================================================
Figure                         Result
=============================  ==================================================
Setup, func, slow/typ/fast     +0.506 / +3.412 / +4.330 ns
Hold, func, slow/typ/fast      +0.219 / +0.140 / +0.090 ns
Hold, shift, slow/typ/fast     +0.182 / +0.097 / +0.050 ns
Capture hold                   +0.130 slow, +0.035 fast (ring to core)
Insertion, unskewed sinks      2.685 ns max, 2.577 mean (slow); 1.114 ns max (fast)
Skew, unskewed sinks           0.307 ns slow, 0.135 ns fast
basis_ram offset               -0.856 slow, -0.342 fast (plan -0.80, -0.35)
history_ram offset             -1.299 slow, -0.525 fast (plan -1.20, -0.52)
Hold buffers                   1,241 cells, 9,043 um2, 1.33% of cell area
Spares                         57 groups, worst row point 186.0 um
Power, timer / counted         20.718 / 24.353 mW
IR drop VDD / VSS              0.066% / 0.074%
Bench                          17 of 17, latency 34, 1.0 slice
=============================  ==================================================

The worst setup path is ``rounding_shift[0]`` to ``operand_im[13]``. The run
passes DRC (862 rules, no marker) and LVS, gate simulation 24 of 24,
coverage 98.40% of lines and 97.78% of branches, and mutants 29 of 30
(survivor 13) and 20 of 20.

Insertion fell by 0.119 ns and the offsets moved only 0.012 to 0.016 ns
toward the plan: the macro branches came out earlier with the new tree as
well, and the history macros are still 0.099 ns early at the slow corner,
inside the 150 ps allowed.
