release-1.6: make signoff of both levels from a clean clone
===========================================================

The release commit is 401cb29. Its RTL, flow and checks build
``launeddas_wbd`` as route-10 and ``launeddas_wbd_m4`` as route-m4-02
(``runs/route_m4_02.rst``), and it holds both levels' recorded sign-off
figures (``runs/signoff.csv``) and the empty ``signoff/pending``. We cloned it
into an empty folder and ran ``make signoff`` there (8 threads, CPUS 0-7)
with an empty ``HOME``, no build folder carried over, and the locked limits
beside the clone so that ``lock`` runs. ``make signoff`` builds and signs off
the base, then the derivative, each to GDS with its project checks, its
``signoff run`` and ``make power-breakdown``, and last compares the base's
netlist and final DEF with route-10's checksums (``make base-identity``). The
run started at 14:41 UTC on 2026-12-25 and ended with exit status 0 after
9,718 s (162.0 minutes). For parts of it CI runs (``.ci/run`` in other clean
clones, on CPUS 8-11) and bench runs shared the machine. The times below are
read from the build folders' file dates.

===========================  =================  ====================
Step                         ``launeddas_wbd``  ``launeddas_wbd_m4``
===========================  =================  ====================
synthesis to placement       2.1 min            3.3 min
stitching and clock tree     3.4 min            4.2 min
global and detailed routing  10.4 min           14.3 min
timing ECO passes            13.2 min (3)       23.9 min (4)
final database and GDS       0.8 min            0.8 min
project checks               17.0 min           21.0 min
``signoff run``              19.3 min           26.8 min
``make power-breakdown``     0.3 min            0.3 min
===========================  =================  ====================

Every project check passed at both levels::

   check_floorplan: 77 passed, 0 failed                        (both levels)
   power sources in signoff/launeddas_wbd.toml match build/flow/pdn/topmetal1_straps.rpt
   power sources in signoff/launeddas_wbd_m4.toml match build/m4/pdn/topmetal1_straps.rpt
   PASS: 0 density rules broken                                (both levels)
   VIEWS PASS, HANDOFF SDC PASS (tolerance 0.001 ns), LIBERTY PASS   (both levels)
   SCAN SHIFT PASS: 8 chains, pattern of 430 bits              (base, stitched and routed)
   SCAN SHIFT PASS: 8 chains, pattern of 534 bits              (derivative, stitched and routed)
   CLOCK PASS, AREA PASS, FOUR-STATE PASS, CAPTURE-HOLD PASS, ASSERTIONS PASS   (both levels)

The pin tables after the power grid stage and from the views equal
``doc/pin_table.rst`` and ``doc/pin_table_m4.rst``. The last lines of the
run::

   SIGNOFF PASS launeddas_wbd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   POWER PASS: project figure 20.000 mW, at most 22.93 mW
   launeddas_wbd own checks: 0; sign-off: 0; power breakdown: 0
   SIGNOFF PASS launeddas_wbd_m4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Project total: 24.236 mW (timer 20.601 mW).
   launeddas_wbd_m4 own checks: 0; sign-off: 0; power breakdown: 0
   build/flow/synth/launeddas_wbd.v: OK
   build/flow/final/launeddas_wbd.def: OK
   launeddas_wbd: 0; launeddas_wbd_m4: 0; base identity: 0

Both sign-off runs passed ``lock`` (2 of 2) and ``record`` (20 of 20). The
base's netlist and final DEF are byte-identical to route-10's, and the
derivative's netlist, clock-tree database and final DEF are byte-identical to
route-m4-02's.

=============================  ====================  ====================  ====================  ====================
Figure (sign-off)              route-10              release-1.6, base     route-m4-02           release-1.6, m4
=============================  ====================  ====================  ====================  ====================
Setup, func, slow              +0.424 ns             +0.424 ns             +0.359 ns             +0.359 ns
Hold, all modes and corners    +0.081 ns             +0.081 ns             +0.074 ns             +0.074 ns
Latency, kick slices/cycle     34, 1.0               34, 1.0               34, 1.0               34, 1.0
Cell area                      557,596 um2           557,596 um2           677,820 um2           677,820 um2
Power, timer / counted         17.065 / 20.000 mW    17.065 / 20.000 mW    20.601 / 24.236 mW    20.601 / 24.236 mW
=============================  ====================  ====================  ====================  ====================

The run was not repeated at another thread count.
