release-1.1: make signoff from a clean clone
============================================

The release commit is 3fe337b. It differs from 39ba4e1, the commit that
recorded eco-01's sign-off figures, in the records and notes, in the ECO
configuration's cells_added goal (493 to 567, corrected from 499 to 575), in
a message of ``scripts/eco_changes.py``, and in the Makefile's hand-off view
paths (see the first attempt below). We
cloned it into an empty folder and ran ``make signoff NUM_CORES=8 CPUS=0-7``
there with an empty ``HOME``, no build folder carried over, and the locked
limits file made visible beside the clone so that ``lock`` runs. ``make
signoff`` builds release 1.0 to GDS, then the ECO on its final database, runs
the project checks on both final databases, and runs ``signoff run`` on both
configurations side by side. The run started at 14:32 UTC on 2026-12-24 and
ended with exit status 0 after 5,754 s (95.9 minutes). For its first seven
minutes a CI run shared the machine on four other cores. The times below are
read from the build folder's file dates.

===============================================================  ==========  ====================================================
Step                                                             Time        Result
===============================================================  ==========  ====================================================
release 1.0, synthesis to GDS (``make gds``)                     28.0 min    final DEF byte-identical to route-04's
ECO, patched copy and resynthesis                                 0.4 min    39,225 cells in the resynthesized netlist
ECO, cones and patch stage                                        9.1 min    493 cells added, 5 removed, 611 nets routed
ECO, timing passes ``func``, ``func`` 2, ``shift``, ``capture``  11.5 min    4.7, 3.6, 0.9 and 2.3 min
ECO, final reports and GDS                                        0.8 min    final DEF byte-identical to eco-01's
project checks on release 1.0                                    13.8 min    all pass, ``make views`` included
project checks on the ECO                                        12.7 min    all pass, ``make views`` from the ECO database
``signoff run``, both configurations                             19.6 min    SIGNOFF PASS on both (DRC 1,166 s and 1,175 s of it)
===============================================================  ==========  ====================================================

The project checks and their results, release 1.0 first::

   SCAN SHIFT PASS: 8 chains, pattern of 547 bits            (stitched netlist)
   power sources in signoff/launeddas_wbd.common.toml match build/flow/pdn/topmetal1_straps.rpt
   PASS: 0 density rules broken, 42 s
   83 ports in build/flow/final/launeddas_wbd.odb
   VIEWS PASS
   cmp build/flow/views/pin_table.rst doc/pin_table.rst      (no difference)
   HANDOFF SDC PASS (tolerance 0.001 ns)
   LIBERTY PASS
   SCAN SHIFT PASS: 8 chains, pattern of 547 bits            (routed netlist)
   CLOCK PASS
   AREA PASS
   FOUR-STATE PASS
   CAPTURE-HOLD PASS

and on the ECO database (``make ECO=eco1 BUILD=build/eco1``)::

   power sources in signoff/launeddas_wbd.common.toml match build/flow/pdn/topmetal1_straps.rpt
   PASS: 0 density rules broken, 39 s
   83 ports in build/eco1/final/launeddas_wbd.odb
   VIEWS PASS
   cmp build/eco1/views/pin_table.rst doc/pin_table.rst      (no difference)
   HANDOFF SDC PASS (tolerance 0.001 ns)
   LIBERTY PASS
   SCAN SHIFT PASS: 8 chains, pattern of 550 bits            (chains 1, 6 and 7 at 352, 351 and 534 flops)
   CLOCK PASS
   AREA PASS
   FOUR-STATE PASS
   CAPTURE-HOLD PASS
   except list in signoff/launeddas_wbd_eco1.toml matches build/eco1/final/launeddas_wbd.def

The ECO's skew schedule in ``make clock-report-final``: basis -0.784 / -0.317
ns and history -1.248 / -0.509 ns at the slow and fast corners, against plan
-0.80 / -0.35 and -1.20 / -0.52, so within 48 ps.

The last lines of the two sign-off runs::

   SIGNOFF PASS launeddas_wbd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS launeddas_wbd_eco1: 31 passed; not applicable: rebuilt, levels, faults

Both runs passed ``lock`` and ``record`` (20 of 20). In the release
configuration ``lock`` has two items: the locked file is unchanged, and the
configuration of that name includes it. The ECO configuration has another
name, so it gets the first item only; it includes the same locked file. The
ECO run passed ``frozen`` (7 of 7: ports, pins, pin order, outline,
placement, clock tree, and no ``except`` name without a change) and ``goals``
(12 of 12) with cells_added 512, cells_removed 5, cells_resized 0,
cells_moved 0 and nets_rerouted 850, as in eco-01.

The figures equal eco-01's and route-04's (``eco_01.rst``, ``route_04.rst``,
``signoff.csv``). Release 1.0: setup +0.343 ns, hold +0.043 ns, 554,120 um2,
23.8 mW. Release 1.1: setup +0.168 ns, hold +0.043 ns, 558,801 um2, 23.9 mW,
39,225 cells at synthesis.

First attempt at 39ba4e1
------------------------

The same command in a clean clone of 39ba4e1 (10:28 to 11:59 UTC, 5,415 s)
also ended with exit status 0, both SIGNOFF PASS lines as above and every
project check passing, with both final DEF files byte-identical to the ones
above. Its log showed, though, that the ECO's ``views`` step wrote to
``build/flow/views`` and read ``build/flow/final``: ``VIEWS_OUT`` and
``VIEWS_DB`` were set with ``?=`` and exported, so the ECO's sub-make took
the release paths from its parent and checked the release views a second
time. The ECO's views were therefore not built or checked in that run; they
had been built and checked from the ECO database by a direct ``make
ECO=eco1 BUILD=build/eco1 views`` in the working build. 3fe337b makes both
plain assignments, which a command line still overrides; ``make -n`` with the
release paths in the environment now names ``build/eco1`` (it named
``build/flow`` before), and the run above shows the ECO database read.

``.ci/run`` in a clean clone of 3fe337b, with an empty ``HOME`` and 4
threads, passed in 6 min 58 s, alongside the first minutes of this run.
