release-1.7: make signoff of both levels and both grades from a clean clone
===========================================================================

The release commit is 5fc0cfb. Its RTL, flow and checks build
``launeddas_wbd`` as route-11 (``runs/route_11.rst``) and
``launeddas_wbd_m4`` as route-m4-03 (``runs/route_m4_03.rst``), and it holds
the recorded sign-off figures of the three configurations
(``runs/signoff.csv``), the checksums of both runs of record
(``runs/release_1_7.md5``) and the empty ``signoff/pending``. We cloned it into
an empty folder and ran ``make signoff`` there with an empty ``HOME``, no
build folder carried over, and the locked limits beside the clone so that
``lock`` runs. ``make signoff`` builds the two levels side by side, the base on
CPUs 0-7 and the derivative on CPUs 8-14, each with 8 threads, runs each
level's project checks beside its sign-off runs (the base with
``signoff/launeddas_wbd.toml`` and ``signoff/launeddas_wbd_133.toml``), runs
``make power-breakdown`` on each sign-off run and last compares both levels'
netlists and final DEFs with ``runs/release_1_7.md5`` (``make identity``).

The run started at 21:12 UTC on 2026-12-25 and ended with exit status 0
after 62 minutes::

   launeddas_wbd own checks: 0; sign-off: 0; grade sign-off: 0; power breakdown: 0
   launeddas_wbd_m4 own checks: 0; sign-off: 0; grade sign-off: 0; power breakdown: 0
   build/flow/synth/launeddas_wbd.v: OK
   build/flow/final/launeddas_wbd.def: OK
   build/m4/synth/launeddas_wbd_m4.v: OK
   build/m4/final/launeddas_wbd_m4.def: OK
   launeddas_wbd: 0; launeddas_wbd_m4: 0; identity: 0

Release 1.6's run took 162 minutes with the levels one after the other and the
project checks ahead of the sign-off run. The times below are read from the
build folders' file dates:

============================  =================  ====================
Step                          ``launeddas_wbd``  ``launeddas_wbd_m4``
============================  =================  ====================
synthesis to placement        2.3 min            2.9 min
stitching and clock tree      3.4 min            4.8 min
global and detailed routing   10.6 min           13.2 min
timing ECO passes             9.7 min (3)        21.2 min (3 and the clock pass)
final database and GDS        0.6 min            0.7 min
project checks                23.0 min           13.9 min
``signoff run``               19.6 min (each)    19.0 min
``make power-breakdown``      0.4 min (both)     under 1 min
============================  =================  ====================

The project checks and the sign-off runs of a level ran side by side after
its GDS, so a level's time is the longer of the two, not their sum.

Sign-off
--------

==============================  ===============================  ==================================  =================================
                                ``signoff/launeddas_wbd.toml``   ``signoff/launeddas_wbd_133.toml``  ``signoff/launeddas_wbd_m4.toml``
==============================  ===============================  ==================================  =================================
Verdict                         SIGNOFF PASS, 30 checks          SIGNOFF PASS, 30 checks             SIGNOFF PASS, 30 checks
lock / record                   3 of 3 / 20 of 20                3 of 3 / 20 of 20                   3 of 3 / 20 of 20
bench                           17 of 17                         17 of 17, at 7.5 ns                 17 of 17
Not applicable                  frozen, rebuilt, levels, faults  frozen, rebuilt, levels, faults     frozen, rebuilt, levels, faults
Power, timer / counted          17.362 / 20.297 mW               18.838 / 21.872 mW                  20.988 / 24.624 mW
==============================  ===============================  ==================================  =================================

The counted figure at 120 MHz passed its limit::

   POWER PASS: project figure 20.297 mW, at most 22.93 mW

Every figure that ``record`` compares lies within 2% of route-11's and
route-m4-03's, and both levels' netlists and final DEFs are byte-identical to
theirs, so the figures of ``runs/route_11.rst`` and ``runs/route_m4_03.rst``
are those of the release.

Project checks
--------------

Every project check passed at both levels::

   check_floorplan: 77 passed, 0 failed                               (both levels)
   power sources in signoff/launeddas_wbd.toml match build/flow/pdn/topmetal1_straps.rpt
   power sources in signoff/launeddas_wbd_m4.toml match build/m4/pdn/topmetal1_straps.rpt
   PASS: 0 density rules broken                                       (both levels)
   VIEWS PASS, HANDOFF SDC PASS (tolerance 0.001 ns), LIBERTY PASS    (both levels)
   SCAN SHIFT PASS: 8 chains, pattern of 433 bits                     (base, stitched and routed)
   SCAN SHIFT PASS: 8 chains, pattern of 538 bits                     (derivative, stitched and routed)
   CLOCK PASS, AREA PASS, FOUR-STATE PASS, CAPTURE-HOLD PASS           (both levels)
   model of launeddas_wbd at MODES 3: 21 assertions from 15 labels    (design.json and the 133 MHz design file)
   model of launeddas_wbd_m4 at MODES 4: 19 assertions from 13 labels, projection_odd_slice_after_even_read
     resynthesis_odd_slice_after_even_read left out
   ASSERTIONS PASS                                                    (three times)

Not checked here
----------------

``power-sources-check`` compared the power sources of each level's main
configuration with its straps. ``signoff/launeddas_wbd_133.toml`` carries the
same list as ``signoff/launeddas_wbd.toml`` (compared with diff when it was
written), and the release commit had no target that compared it. The check
covers the grade's configuration from commit af3dd8d on, and was seen
failing on a copy of it with one feed point moved by 0.1 um. The CI run
(``.ci/run`` in a clean clone with an empty ``HOME``, on 4 CPUs) was not run
on the release commit itself. It passed at 9778e35 in 15.4 min and at d997a0d,
which has the release commit's build and checks and the documents, in
12.3 min.
