release-1.3: make signoff from a clean clone
============================================

The release commit is c0df3b4. Its flow, RTL, patches and checks are those of
eco-02 (``runs/eco_02.rst``), and it adds eco-02's recorded sign-off figures
(``runs/signoff.csv``), ``signoff/pending``, the notes and the run records,
and the Makefile change below. We cloned it into an empty folder and ran
``make signoff NUM_CORES=8 CPUS=0-7`` there with an empty ``HOME``, no build
folder carried over, and the locked limits visible beside the clone so that
``lock`` runs. ``make signoff`` builds release 1.2 to GDS, then the patched
copy, its synthesis and the ECO eco2 on the release's final database, runs
the project checks on both final databases, and runs ``signoff run`` on both
configurations side by side. The run started at 01:20 UTC on 2026-12-25 and
ended with exit status 0 after 6,092 s (101.5 minutes). From 02:07 to 02:13 a
CI run (``.ci/run`` in another clean clone, CPUS=8-14) shared the machine. The
times below are read from the build folder's file dates.

==================================================  ==========  ====================================================
Step                                                Time        Result
==================================================  ==========  ====================================================
release 1.2, synthesis to placement                  3.7 min
stitching and clock tree                             4.0 min
global and detailed routing, extraction             17.6 min
timing ECO passes ``func``, ``shift``, ``capture``  14.5 min
final reports and GDS                                0.6 min    final DEF byte-identical to route-07's
ECO, patched copy and resynthesis                    0.4 min    netlist byte-identical to eco-02's
ECO, nodes and edit stage                            2.7 min    the same four nets, nine spares and 27 nets
ECO, final reports and GDS                           0.8 min    final DEF byte-identical to eco-02's
project checks on release 1.2                       15.2 min    all pass, ``make views`` included
project checks on the ECO                           17.9 min    all pass, ``make views`` from the ECO database
``signoff run``, both configurations                24.2 min    SIGNOFF PASS on both (DRC 1,379 s of it)
==================================================  ==========  ====================================================

The ECO's own checks and their results::

   power sources in signoff/launeddas_wbd.common.toml match build/flow/pdn/topmetal1_straps.rpt
   PASS: 0 density rules broken
   VIEWS PASS
   HANDOFF SDC PASS (tolerance 0.001 ns)
   LIBERTY PASS
   SCAN SHIFT PASS: 8 chains, pattern of 426 bits            (routed ECO netlist)
   CLOCK PASS
   AREA PASS                                                 (used spares 9 in 4 groups)
   FOUR-STATE PASS
   CAPTURE-HOLD PASS
   except list in signoff/launeddas_wbd_eco2.toml matches build/eco2/final/launeddas_wbd.def
   nets rerouted: 28, of which 27 with changed pins and 1 neighbours
   MASK CHANGES PASS

The release's own checks passed as in release-1.2 (pin table, floorplan,
power sources, density, views, both scan shift runs, clock report, area
report, four-state, capture hold and bank-bit report).

The last lines of the two sign-off runs::

   SIGNOFF PASS launeddas_wbd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS launeddas_wbd_eco2: 31 passed; not applicable: rebuilt, levels, faults
   own checks: release 0, eco2 0; sign-off: release 0, eco2 0

Both passed ``lock`` and ``record`` (20 of 20 figures within 2% of
``runs/signoff.csv``, route-07's for the release and eco-02's for the ECO).
The ECO passed ``frozen`` (10 of 10, the spare flop's new clock pin allowed by
the generated except list) and its goals (cells added, removed, resized and
moved 0, nets rerouted 28 against 27 to 40). Setup is +0.163 ns at the slow
corner in ``func`` for both, hold is met in both modes at all three corners,
DRC is 0 and LVS clean.

First attempt
-------------

The first clean-clone run, of commit d117253, was stopped by hand in global
placement, when we saw that ``make signoff`` built the ECO with ``make
ECO=eco2 BUILD=build/eco2 gds`` alone. The metal-only stages do not read the
resynthesized netlist or the patched ``design.json``, so the ECO's sign-off
would have found neither. Commit c0df3b4 asks for ``synth`` as well, and this
run is of that commit.
