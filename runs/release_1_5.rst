release-1.5: make signoff from a clean clone
============================================

The release commit is 334896f. Its RTL, flow and checks are those of route-10
(``runs/route_10.rst``), and it adds route-10's recorded sign-off figures
(``runs/signoff.csv``), the empty ``signoff/pending``, the notes and the run
records. We cloned it into an empty folder and ran ``make signoff NUM_CORES=8
CPUS=0-7`` there with an empty ``HOME``, no build folder carried over, and the
locked limits visible beside the clone so that ``lock`` runs. ``make signoff``
builds the release to GDS, runs the project checks on its databases, runs
``signoff run signoff/launeddas_wbd.toml`` and then ``make power-breakdown``
on that run. The run started at 10:24 UTC on 2026-12-25 and ended with exit
status 0 after 4,377 s (73.0 minutes). For its first 7 minutes a CI run
(``.ci/run`` in another clean clone, of commit b68a9e3, with an empty
``HOME`` and CPUS=8-14) shared the machine and passed in 7.4 minutes. The
times below are read from the build folder's file dates.

==================================================  ==========  ====================================================
Step                                                Time        Result
==================================================  ==========  ====================================================
synthesis to placement                               2.5 min    netlist byte-identical to route-10's
stitching and clock tree                             3.7 min    clock-tree database byte-identical to route-10's
global and detailed routing, extraction             12.7 min
timing ECO passes ``func``, ``shift``, ``capture``  13.3 min
final reports and GDS                                0.9 min    final DEF byte-identical to route-10's
project checks                                      17.3 min    all pass, ``make views`` and ``make assertions``
                                                                included
``signoff run``                                     22.2 min    SIGNOFF PASS, ``lock`` and ``record`` included
``make power-breakdown``                             0.3 min    counted figure 20.000 mW, at most 22.93 mW
==================================================  ==========  ====================================================

The project checks and their results::

   check_floorplan: 77 passed, 0 failed
   power sources in signoff/launeddas_wbd.common.toml match build/flow/pdn/topmetal1_straps.rpt
   PASS: 0 density rules broken
   VIEWS PASS
   HANDOFF SDC PASS (tolerance 0.001 ns)
   LIBERTY PASS
   SCAN SHIFT PASS: 8 chains, pattern of 430 bits            (stitched and routed netlists)
   CLOCK PASS
   AREA PASS
   FOUR-STATE PASS
   CAPTURE-HOLD PASS
   ASSERTIONS PASS

The pin table generated after the power grid stage and the one from the views
equal ``doc/pin_table.rst``. The last lines of the run::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1332 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS launeddas_wbd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   POWER PASS: project figure 20.000 mW, at most 22.93 mW
   own checks: 0; sign-off: 0; power breakdown: 0

=============================  ========================  ========================
Figure (sign-off)              route-10 (recorded)       release-1.5
=============================  ========================  ========================
Setup, func, slow              +0.424 ns                 +0.424 ns
Hold, all modes and corners    +0.081 ns (fast)          +0.081 ns (fast)
Latency, kick slices/cycle     34, 1.0                   34, 1.0
Cell area                      557,596 um2               557,596 um2
Placed cells                   38,475                    38,475
Power, timer / counted         17.065 / 20.000 mW        17.065 / 20.000 mW
=============================  ========================  ========================

The run was not repeated at another thread count.
