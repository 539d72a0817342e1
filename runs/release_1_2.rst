release-1.2: make signoff from a clean clone
============================================

The release commit is 2cb8558. Its flow, RTL, constraints and checks are those
of b097f21, the commit of route-07, and it adds route-07's recorded sign-off
figures (``runs/signoff.csv``), ``signoff/pending``, the notes and the run
records. We cloned it into an empty folder and ran ``make signoff NUM_CORES=8
CPUS=0-7`` there with an empty ``HOME``, no build folder carried over, and the
locked limits visible beside the clone so that ``lock`` runs. ``make
signoff`` builds the block to GDS, runs the project checks and then ``signoff
run signoff/launeddas_wbd.toml``. The run started at 22:12 UTC on 2026-12-24
and ended with exit status 0 after 4,418 s (73.6 minutes). For its
first six minutes a CI run (``.ci/run`` in another clean clone of the same
commit, CPUS=8-14) shared the machine. The times below are read from the
build folder's file dates.

==================================================  ==========  ====================================================
Step                                                Time        Result
==================================================  ==========  ====================================================
synthesis to placement                               3.6 min    7 of 7 kept registers, 37,020 placed cells
stitching and clock tree                             3.9 min    one late buffer on each of three leaves
global and detailed routing, extraction             16.3 min
timing ECO passes ``func``, ``shift``, ``capture``  13.3 min
final reports and GDS                                0.7 min    final DEF byte-identical to route-07's
project checks                                      12.8 min    all pass, ``make views`` included
``signoff run``                                     23.1 min    SIGNOFF PASS, 30 checks
==================================================  ==========  ====================================================

The project checks and their results::

   cmp build/flow/pdn/pin_table.rst doc/pin_table.rst        (no difference)
   PASS utilization: (478495 + 583604) / 2037923 um2 = 52.12%, target 52.0%, 51.5% to 52.5% allowed
   PASS scan_plan core: 2458 flops over 6 chains, longest 410, at most 410
   PASS scan_plan ring: 534 flops over 2 chains, longest 267, at most 410
   power sources in signoff/launeddas_wbd.common.toml match build/flow/pdn/topmetal1_straps.rpt
   PASS: 0 density rules broken, 38 s
   VIEWS PASS
   cmp build/flow/views/pin_table.rst doc/pin_table.rst      (no difference)
   HANDOFF SDC PASS (tolerance 0.001 ns)
   LIBERTY PASS
   SCAN SHIFT PASS: 8 chains, pattern of 426 bits            (stitched netlist)
   SCAN SHIFT PASS: 8 chains, pattern of 426 bits            (routed netlist)
   CLOCK PASS
   AREA PASS
   FOUR-STATE PASS
   CAPTURE-HOLD PASS

The clock report gave 2.677 ns of insertion at most and every offset within
67 ps, and the area report 45 spare groups, 720 cells, 9,307.9 um2 and a
largest distance of 201.5 um against 205 um, as in route-07. The bank-bit
report gave the same slack as route-07 (worst copy +0.490 ns).

The last line of the sign-off run::

   SIGNOFF PASS launeddas_wbd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run passed ``lock`` (2 of 2: the locked limits file is unchanged and the
configuration includes it) and ``record`` (20 of 20 figures within 2% of
route-07's in ``runs/signoff.csv``), with every other check as in route-07:
setup +0.163 ns at the slow corner in ``func``, hold met in both modes at all
three corners, DRC 0 and LVS clean.

``make views`` in the same clone afterwards wrote no view again (the final
database was unchanged), ran the view checks once more and passed (VIEWS
PASS, HANDOFF SDC PASS, LIBERTY PASS).

The release figures are those of route-07 (``runs/route_07.rst``). Setup at
the slow corner is +0.163 ns, 5 ps short of release 1.1's +0.168 ns, and is
listed in ``signoff/pending``.

.. image:: layout_route_07.png
   :width: 700
