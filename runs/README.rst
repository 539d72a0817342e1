Runs
====

One row per run that reached a stage. Timing is at slow_1p08V_125C in mode
``func``, with 5% derates and the specification's uncertainty: with ideal
clocks and the planned macro latencies before the clock tree, with propagated
clocks and placement parasitics after it, and from sign-off's own extraction
for the routed runs. Hold is the worst over both modes and all three corners
for the routed runs.

============  =======  ==========  ========  ========  =========  ========  ===  ===============  ============================
Run           Commit   Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Cell area (um2)  Record
============  =======  ==========  ========  ========  =========  ========  ===  ===============  ============================
place-01      6f08c88  placement   -1.195    -31.180   +0.423     n/a       n/a  521,573          `place_01_west_to_east.rst`_
place-02      e7a4777  placement   +0.141    0.000     +0.432     n/a       n/a  518,260          `place_02_met.rst`_
stitch-01     ca2e269  stitch      +0.076    0.000     +0.433     n/a       n/a  518,811          `stitch_01.rst`_
cts-01        6aa9b0e  clock tree  +0.045    0.000     +0.275     n/a       n/a  536,660          `cts_01.rst`_
route-01      08bea7d  GDS         +0.072    0.000     -0.166     0         0    546,984          `route_01.rst`_
route-02      09cd724  GDS         +0.119    0.000     +0.027     0         0    547,528          `route_02.rst`_
route-03      7deeeaa  GDS         +0.119    0.000     +0.080     0         0    547,809          `route_03.rst`_
place-03      903d410  placement   +0.414    0.000     +0.411     n/a       n/a  523,937          `place_03_buffering.rst`_
route-04      1f92770  GDS         +0.343    0.000     +0.043     0         0    554,120          `route_04.rst`_
release-1.0   d4c125b  GDS         +0.343    0.000     +0.043     0         0    554,120          `release_1_0.rst`_
eco-01        39ba4e1  GDS (ECO)   +0.168    0.000     +0.043     n/a       0    558,801          `eco_01.rst`_
release-1.1   3fe337b  GDS (ECO)   +0.168    0.000     +0.043     n/a       0    558,801          `release_1_1.rst`_
place-04      f7c0a27  placement   -0.151    -0.151    +0.403     n/a       n/a  527,949          `place_04.rst`_
route-05      1402aa7  GDS         +0.100    0.000     +0.065     0         0    562,408          `route_05.rst`_
route-06      c8a4b44  GDS         +0.207    0.000     +0.062     0         0    562,616          `route_06.rst`_
route-07      b097f21  GDS         +0.163    0.000     +0.065     0         0    562,566          `route_07.rst`_
release-1.2   2cb8558  GDS         +0.163    0.000     +0.065     0         0    562,566          `release_1_2.rst`_
eco-02        ee81c3f  GDS (ECO)   +0.163    0.000     +0.065     0         0    562,566          `eco_02.rst`_
release-1.3   c0df3b4  GDS (ECO)   +0.163    0.000     +0.065     0         0    562,566          `release_1_3.rst`_
route-08      02a7480  GDS         +0.522    0.000     +0.055     0         0    564,643          `route_08.rst`_
release-1.4   dd1d9c1  GDS         +0.522    0.000     +0.055     0         0    564,643          `release_1_4.rst`_
power-01      9863cb4  report      +0.522    0.000     +0.055     0         0    564,643          `power_01.rst`_
gates-a       a89c070  floorplan   n/a       n/a       n/a        n/a       n/a  465,742          `route_09.rst`_
route-09      a89c070  GDS         -0.064    -0.321    +0.068     0         0    558,296          `route_09.rst`_
route-10      4c5c9f9  GDS         +0.424    0.000     +0.081     0         0    557,596          `route_10.rst`_
release-1.5   334896f  GDS         +0.424    0.000     +0.081     0         0    557,596          `release_1_5.rst`_
synth-m4-01   e045c0f  synthesis   n/a       n/a       n/a        n/a       n/a  564,160          `synth_m4_01.rst`_
fp-m4-01      e045c0f  floorplan   n/a       n/a       n/a        n/a       n/a  564,160          `floorplan_m4_01.rst`_
place-m4-01   e045c0f  placement   +0.281    0.000     +0.335     n/a       n/a  626,768          `floorplan_m4_01.rst`_
cts-m4-01     e045c0f  clock tree  +0.019    0.000     +0.240     n/a       n/a  655,291          `cts_m4_01.rst`_
route-m4-01   e045c0f  ECO func    +0.259    0.000     +0.085     0         n/a  n/a              `route_m4_01.rst`_
route-m4-02   401cb29  GDS         +0.359    0.000     +0.074     0         0    677,820          `route_m4_02.rst`_
release-1.6   401cb29  GDS         +0.359    0.000     +0.074     0         0    677,820          `release_1_6.rst`_
grade-133-01  61eb8bd  report      -0.409    -7.343    +0.081     0         0    557,596          `grade_133_01.rst`_
fp-11a        45c8840  floorplan   n/a       n/a       n/a        n/a       n/a  487,264          `route_11.rst`_
place-11      45c8840  placement   +0.281    0.000     +0.268     n/a       n/a  531,786          `route_11.rst`_
route-11      9778e35  GDS         +0.403    0.000     +0.077     0         0    570,449          `route_11.rst`_
route-m4-03   242be3f  GDS         +0.447    0.000     +0.078     0         0    682,331          `route_m4_03.rst`_
release-1.7   5fc0cfb  GDS         +0.447    0.000     +0.078     0         0    682,331          `release_1_7.rst`_
route-12a     none     GDS         +0.463    0.000     +0.063     0         0    571,028          `route_12.rst`_
route-12      b07eeb9  GDS         +0.412    0.000     +0.054     0         0    571,543          `route_12.rst`_
route-m4-04   b07eeb9  clock pass  n/a       n/a       n/a        0         n/a  n/a              `route_m4_05.rst`_
route-m4-05   4ea4ccc  GDS         +0.506    0.000     +0.050     0         0    680,547          `route_m4_05.rst`_
release-1.8   8ac0e27  GDS         +0.506    0.000     +0.050     0         0    680,547          `release_1_8.rst`_
============  =======  ==========  ========  ========  =========  ========  ===  ===============  ============================

All runs had MODES = 3 and 8 threads. Up to release-1.1 the floorplan was
die 2077.92 x 1038.96 um at 52.09% starting utilization; from place-04 the
same floorplan is held as numbers in the settings and the release 1.2 netlist
starts at 52.21% (place-04) or 52.12% (route-05 on). The layout picture of the current release is
``layout_final.png``, made by ``make picture`` (route-12, with the spare
groups in blue; route-10's and route-04's are in their release commits), ``layout_route_08.png``
is route-08, ``layout_route_07.png`` is route-07, ``layout_route_05.png``
and ``layout_route_06.png`` are route-05 and route-06, and ``layout_place.png`` is place-02. ``fill_01.rst`` records the trial fill that decided where fill is
done. eco-02 is the metal-only ECO of release 1.3 on route-07's database;
``layout_eco2.png`` and ``layout_eco2_detail.png`` mark the spares that it
took and the wires that it routed again (``eco-picture``). eco-01 is the
functional ECO of release 1.1 on route-04's database;
``layout_eco1.png`` marks the cells that it added (made with
``eco-picture`` at commit 3fe337b). release-1.0 to release-1.5 are ``make
signoff`` from a clean clone of each release commit. release-1.1 builds
release 1.0 and its ECO, release-1.3 builds release 1.2 and its ECO, each
signs off both, and its row gives the ECO's figures. power-01 is the power
breakdown of route-08 and makes no layout, and gates-a is the floorplan trial
of the release 1.5 netlist with the amplitude register gated (51.49%). From
route-09 on, starting utilization is 51.64% (route-09) and 51.62% (route-10).

The runs whose names end in -m4 are of the four-mode derivative
``launeddas_wbd_m4`` (``MODES`` = 4, 8 threads), on its own floorplan, die
2130.72 x 1065.36 um at 51.94% starting utilization. Their cell areas are of
the scan netlist for synth-m4-01 and fp-m4-01 and of the placed cells after
that. route-m4-01 stopped in its capture ECO pass, so its row gives the
figures after the functional pass. ``layout_m4.png`` is route-m4-05
(``make DESIGN=launeddas_wbd_m4 picture``). release-1.6 is ``make signoff``
of both levels from a clean clone of the release commit, and its row gives the
derivative's figures (the base's equal route-10's).

From grade-133-01 on, the base's rows are timed at the 133 MHz grade's
``clk_core`` period of 7.5 ns. grade-133-01 is route-10's final database timed
at 7.5 ns with no build (the flow's extraction), and fp-11a the first
floorplan of the release 1.7 netlist, stopped at 52.55% starting utilization.
place-11 and route-11 are the base of release 1.7, built for 7.5 ns at 52.18%.
Route-11 at 120 MHz gives +1.236 ns. route-m4-03 is the derivative with the
release 1.7 RTL on its held outline, at 52.12% and 8.333 ns, with its clock
pass. release-1.7 is ``make signoff`` of both levels and both grades from a
clean clone of the release commit, and its row gives the derivative's figures
(the base's equal route-11's).

route-12a was the first build of the release 1.8 repairs, with the ring
node's arming flag released from the first reset-synchronizer stage; its RTL
was not committed, since sign-off's crossings check failed it. route-12 is
the base of release 1.8 at 52.39%, and 120 MHz gives +1.245 ns on it.
route-m4-04 is the derivative with the release 1.8 RTL, stopped by its clock
pass at 2.739 ns of insertion, and route-m4-05 the same rebuilt from the
clock tree stage with the derivative's shortfall setting, at 52.20%.
release-1.8 is ``make signoff`` of both levels and both grades from a clean
clone of the release commit, and its row gives the derivative's figures (the
base's equal route-12's).

.. _place_01_west_to_east.rst: place_01_west_to_east.rst
.. _place_02_met.rst: place_02_met.rst
.. _stitch_01.rst: stitch_01.rst
.. _cts_01.rst: cts_01.rst
.. _route_01.rst: route_01.rst
.. _route_02.rst: route_02.rst
.. _route_03.rst: route_03.rst
.. _place_03_buffering.rst: place_03_buffering.rst
.. _route_04.rst: route_04.rst
.. _release_1_0.rst: release_1_0.rst
.. _eco_01.rst: eco_01.rst
.. _release_1_1.rst: release_1_1.rst
.. _place_04.rst: place_04.rst
.. _route_05.rst: route_05.rst
.. _route_06.rst: route_06.rst
.. _route_07.rst: route_07.rst
.. _release_1_2.rst: release_1_2.rst
.. _eco_02.rst: eco_02.rst
.. _release_1_3.rst: release_1_3.rst
.. _route_08.rst: route_08.rst
.. _route_09.rst: route_09.rst
.. _route_10.rst: route_10.rst
.. _power_01.rst: power_01.rst
.. _release_1_5.rst: release_1_5.rst
.. _synth_m4_01.rst: synth_m4_01.rst
.. _floorplan_m4_01.rst: floorplan_m4_01.rst
.. _cts_m4_01.rst: cts_m4_01.rst
.. _route_m4_01.rst: route_m4_01.rst
.. _route_m4_02.rst: route_m4_02.rst
.. _release_1_6.rst: release_1_6.rst
.. _release_1_4.rst: release_1_4.rst
.. _grade_133_01.rst: grade_133_01.rst
.. _route_11.rst: route_11.rst
.. _route_m4_03.rst: route_m4_03.rst
.. _release_1_7.rst: release_1_7.rst
.. _route_12.rst: route_12.rst
.. _route_m4_05.rst: route_m4_05.rst
.. _release_1_8.rst: release_1_8.rst

``signoff.csv`` holds the figures of each configuration's ``--record`` run,
written by that command, and sign-off's ``record`` check holds later runs to
within 2% of them. The rows under ``launeddas_wbd`` and ``launeddas_wbd_133``
are route-12's (``signoff run signoff/launeddas_wbd.toml --record --out
build/signoff/route12`` and the same with ``launeddas_wbd_133.toml`` to
``build/signoff/route12-133``, both SIGNOFF PASS with 29 checks passed), and
those under ``launeddas_wbd_m4`` route-m4-05's (``--out
build/signoff/route-m4-05``). The rows under ``launeddas_wbd_eco2`` are those
of eco-02, kept for release 1.3. Each earlier release's figures are in the
file at its release commit.
