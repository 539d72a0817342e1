release-1.8: make signoff of both levels and both grades from a clean clone
===========================================================================

The release commit is 8ac0e27. Its RTL, flow and checks build
``launeddas_wbd`` as route-12 (``runs/route_12.rst``) and
``launeddas_wbd_m4`` as route-m4-05 (``runs/route_m4_05.rst``), and it holds
the recorded sign-off figures of the three configurations
(``runs/signoff.csv``), the checksums of both runs of record
(``runs/release_1_8.md5``) and the empty ``signoff/pending``. We cloned it into
an empty folder and ran ``make signoff`` there with an empty ``HOME``, no
build folder carried over, and the locked limits beside the clone so that
``lock`` runs. ``make signoff`` builds the two levels side by side, the base on
CPUs 0-7 and the derivative on CPUs 8-14, each with 8 threads, runs each
level's project checks (``macro-reset-check`` and ``macro-reset-check-final``
among them) beside its sign-off runs, runs ``make power-breakdown`` on each
sign-off run and last compares both levels' netlists and final DEFs with
``runs/release_1_8.md5`` (``make identity``).

The run started at 10:23 UTC on 2026-12-26 and ended with exit status 0
after 86 minutes::

   launeddas_wbd own checks: 0; sign-off: 0; grade sign-off: 0; power breakdown: 0
   launeddas_wbd_m4 own checks: 0; sign-off: 0; grade sign-off: 0; power breakdown: 0
   build/flow/synth/launeddas_wbd.v: OK
   build/flow/final/launeddas_wbd.def: OK
   build/m4/synth/launeddas_wbd_m4.v: OK
   build/m4/final/launeddas_wbd_m4.def: OK
   launeddas_wbd: 0; launeddas_wbd_m4: 0; identity: 0

For its first 22 minutes ``.ci/run`` ran in another clone on the same machine,
so the times below, read from the build folders' file dates, are longer than
those of release-1.7 (62 minutes):

============================  =================  ====================
Step                          ``launeddas_wbd``  ``launeddas_wbd_m4``
============================  =================  ====================
synthesis to placement        3.6 min            4.2 min
stitching and clock tree      3.4 min            4.5 min
global and detailed routing   16.2 min           24.1 min
timing ECO passes             12.6 min (3)       30.2 min (3 and the clock pass)
final database and GDS        0.7 min            0.8 min
project checks                30.0 min           21.7 min
``signoff run``               23.7 min (each)    21.5 min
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
Setup, func, slow               +1.245 ns                        +0.412 ns                           +0.506 ns
Not applicable                  frozen, rebuilt, levels, faults  frozen, rebuilt, levels, faults     frozen, rebuilt, levels, faults
Power, timer / counted          17.359 / 20.292 mW               18.827 / 21.860 mW                  20.718 / 24.353 mW
==============================  ===============================  ==================================  =================================

The counted figure at 120 MHz passed its limit::

   POWER PASS: project figure 20.292 mW, at most 22.93 mW

Every figure that ``record`` compares lies within 2% of route-12's and
route-m4-05's, and both levels' netlists and final DEFs are byte-identical to
theirs, so the figures of ``runs/route_12.rst`` and ``runs/route_m4_05.rst``
are those of the release. Two inputs changed after stages of the runs of
record had run, and those stages were not run again for them: the shortfall
setting in ``flow/cts.tcl`` after route-12's clock tree, and the
derivative's settings (``cts_short_allowed``) after route-m4-05's stages up to
placement. The clean build matches both runs byte for byte, so neither
change moves those stages.

CI
--

``.ci/run`` in a clean clone of 8ac0e27 with an empty ``HOME`` passed in
21.7 minutes, beside this run on the same 15 CPUs.
