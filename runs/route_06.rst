route-06: basis address registers clocked late
==============================================

Commit c8a4b44 to GDS at 8 threads (run r12d in the logs): route-05's flow
with the 18 basis address and write registers on late clock branches of two
buffers each, and the shared constraint check that allows only the tied
spare clocks to be unclocked. ``make gds``, the project checks and ``signoff
run signoff/launeddas_wbd.toml --record --out build/signoff/r12d`` ran in its
own worktree.

.. image:: layout_route_06.png
   :width: 700

Synthesis, scan, floorplan, placement and stitching are identical to
route-05's (same cell counts and slack at every stage up to stitching). The
clock tree stage gave::

   late registers on clknet_leaf_4_core_clock_regs: 7, 2 buffers, slow arrival 2.544 to 2.738
   late registers on clknet_leaf_3_core_clock_regs: 3, 2 buffers, slow arrival 2.554 to 2.763
   late registers on clknet_leaf_0_core_clock_regs: 8, 2 buffers, slow arrival 2.543 to 2.731

=========================  ==========  ==========
Stage, slow corner         route-05    route-06
=========================  ==========  ==========
clock tree                 +0.060      +0.246
global route               -0.274      -0.106
route, extracted           +0.071      +0.200
timing ECO ``func``        +0.082      +0.202
timing ECO ``shift``       --          +0.188
sign-off, ``func``         +0.100      +0.207
=========================  ==========  ==========

The worst class is still ``slice_turn_start`` to ``u_proj_basis_b/addr_q``.
Sign-off gave SIGNOFF PASS with 29 checks passed (``record`` not applicable
while recording):

=============================  ========================  ========================
Figure (sign-off)              route-05                  route-06
=============================  ========================  ========================
Setup, func, slow/typ/fast     +0.100/+1.901/+2.939      +0.207/+1.981/+2.998
Hold, func, slow/typ/fast      +0.290/+0.160/+0.084      +0.277/+0.164/+0.086
Setup, shift, slow/typ/fast    +18.305/+20.117/+21.158   +18.408/+20.195/+21.216
Hold, shift, slow/typ/fast     +0.238/+0.126/+0.065      +0.232/+0.121/+0.062
Cells, area                    39,707, 562,408 um2       39,725, 562,616 um2
IR drop                        0.076%                    0.076%
Power (workload)               23.5 mW                   23.5 mW
DRC, LVS                       0, clean                  0, clean
=============================  ========================  ========================

Two project checks showed misses that route-06 does not meet:

* The late registers reached 2.776 ns of insertion at the slow corner, over
  the 2.7 ns allowed for sinks without a planned offset. ``make
  clock-report-final`` printed it and passed, because it judged only the skew
  schedule::

     clock     scene  sinks     min    mean     max    skew
     clk_core  slow    2458   2.297   2.495   2.776   0.479

* ``make views`` failed in the Liberty check on ``ring_out_data[0]`` and
  ``[1]`` at the fast corner (12 lines, ``func`` and ``shift``)::

     FAIL launeddas_wbd_func_fast_1p32V_m40C: clk_ring -> ring_out_data[1] rising_edge fall at 0.21600 pF model 0.28178 ns, flat 0.31586 ns

  Their output buffers ``output55`` and ``output56`` sat at (711, 650) um, 390
  um from the pins at the north edge, and the model's transition at 0.22 to
  0.6 pF was 11% under the flat figure, against 10% allowed. The placement is
  route-05's, whose view checks stopped earlier.

Every other check passed: the pin table, the floorplan (52.12%), power
sources, density (0 rules broken), the hand-off SDC, both scan shift runs (8
chains, pattern of 426 bits), the area report (45 groups, 720 cells,
9,307.9 um2, largest distance 201.5 um against 205 um, hold buffers 0.119%),
the four-state check, capture hold (+0.211 ns slow, +0.062 ns fast) and the
bank-bit report (worst copy +0.508 ns on the final database, at most three
repeaters in series).

The area report's spare checks were run on two copies of this final database
made for the purpose: with group 0 removed it failed (``44 spare groups, not
45, a row point is 371.6 um from the nearest spare group``), and with group 0
moved 400 um east it failed on the distance (371.6 um).

Commit b097f21 makes the clock report fail on insertion, skew and local skew
(it fails on this database and passes on route-05's), keeps the late branch
under 2.67 ns after the tree (one buffer each), and moves output buffers that
lie more than 100 um from their pin to the core edge before placement repair.
Run route-07 builds it.
