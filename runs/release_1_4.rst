release-1.4: make signoff from a clean clone
============================================

The release commit is dd1d9c1. Its RTL, flow and checks are those of route-08
(``runs/route_08.rst``), and it adds route-08's recorded sign-off figures
(``runs/signoff.csv``), the empty ``signoff/pending``, the notes and the run
records. We cloned it into an empty folder and ran ``make signoff NUM_CORES=8
CPUS=0-7`` there with an empty ``HOME``, no build folder carried over, and the
locked limits visible beside the clone so that ``lock`` runs. ``make signoff``
builds the release to GDS, runs the project checks on its databases and runs
``signoff run signoff/launeddas_wbd.toml``. The run started at 06:19 UTC on
2026-12-25 and ended with exit status 0 after 3,612 s (60.2 minutes).
From 06:19 to 06:24 a CI run (``.ci/run`` in another clean clone of dd1d9c1
with an empty ``HOME``, CPUS=8-14) shared the machine and passed in 4.0
minutes. The times below are read from the build folder's file dates.

==================================================  ==========  ====================================================
Step                                                Time        Result
==================================================  ==========  ====================================================
synthesis to placement                               2.6 min    netlist byte-identical to route-08's
stitching and clock tree                             2.3 min
global and detailed routing, extraction             10.6 min
timing ECO passes ``func``, ``shift``, ``capture``  12.5 min
final reports and GDS                                0.7 min    final DEF byte-identical to route-08's
project checks                                      12.9 min    all pass, ``make views`` included
``signoff run``                                     18.5 min    SIGNOFF PASS, ``lock`` and ``record`` included
==================================================  ==========  ====================================================

The project checks and their results::

   check_floorplan: 77 passed, 0 failed
   power sources in signoff/launeddas_wbd.common.toml match build/flow/pdn/topmetal1_straps.rpt
   PASS: 0 density rules broken
   VIEWS PASS
   HANDOFF SDC PASS (tolerance 0.001 ns)
   LIBERTY PASS
   SCAN SHIFT PASS: 8 chains, pattern of 429 bits            (stitched and routed netlists)
   CLOCK PASS
   AREA PASS
   FOUR-STATE PASS
   CAPTURE-HOLD PASS

The pin table generated after the power grid stage and the one from the views
equal ``doc/pin_table.rst``, and the bank-bit report gave the figures of
route-08. The last lines of the run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1111 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS launeddas_wbd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: 0; sign-off: 0

=============================  ========================  ========================
Figure (sign-off)              route-08 (recorded)       release-1.4
=============================  ========================  ========================
Setup, func, slow              +0.522 ns                 +0.522 ns
Hold, all modes and corners    +0.055 ns (shift, fast)   +0.055 ns (shift, fast)
Latency, kick slices/cycle     34, 1.0                   34, 1.0
Cell area                      564,643 um2               564,643 um2
Power (workload)               23.411 mW                 23.411 mW
=============================  ========================  ========================

Nothing was skipped. The figures of release 1.4 in the README are route-08's,
and this run reproduces them.
