release-1.0: make signoff and make views from a clean clone
===========================================================

The release commit is d4c125b, the commit that recorded route-04's sign-off
figures. We cloned it into an empty folder and ran ``make signoff NUM_CORES=8
CPUS=0-7`` there, with no build folder carried over. The run started at 03:58
UTC on 2026-12-24 and ended with exit status 0 after 3,751 s (62.5 minutes).

=======================================  ==========  ==============================================
Step                                     Time        Result
=======================================  ==========  ==============================================
synthesis to GDS (``make gds``)          30.5 min    final DEF byte-identical to route-04's
project checks, ``make views`` included  13.5 min    all pass
``signoff run`` (DRC 1,132 s of it)      19 min      SIGNOFF PASS, 29 checks, ``record`` 20 of 20
=======================================  ==========  ==============================================

The project checks and their results::

   power sources in signoff/launeddas_wbd.toml match build/flow/pdn/topmetal1_straps.rpt
   PASS: 0 density rules broken, 45 s
   VIEWS PASS
   HANDOFF SDC PASS (tolerance 0.001 ns)
   LIBERTY PASS
   SCAN SHIFT PASS: 8 chains, pattern of 547 bits            (stitched netlist)
   SCAN SHIFT PASS: 8 chains, pattern of 547 bits            (routed netlist)
   CLOCK PASS
   AREA PASS
   FOUR-STATE PASS
   CAPTURE-HOLD PASS

and the last line of sign-off::

   SIGNOFF PASS launeddas_wbd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` was not applicable in the clone, since the locked limits are not
beside it. With them made visible beside the clone, ``signoff lock`` gave LOCK
PASS, and a second ``signoff run`` on the same build (``--out
build/signoff/full-lock``, 1,209 s) gave::

   SIGNOFF PASS launeddas_wbd: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``lock`` 2 of 2 and ``record`` 20 of 20.

The figures equal route-04's (``route_04.rst``, ``signoff.csv``): setup
+0.343 ns and hold +0.043 ns worst, 39,019 cells and 554,120 um2, 23.8 mW,
IR drop 0.079%, DRC 0 markers, LVS clean, the skew schedule within 38 ps of
plan, hold cells 0.13% of the cell area. The GDS files differ in their bytes
while the DEF they are streamed from is identical; that difference was not
examined further.

``.ci/run`` in a second clean clone of d4c125b, with an empty ``HOME`` and 4
threads, passed in 260 s.
