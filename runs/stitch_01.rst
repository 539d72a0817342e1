stitch-01: scan chains stitched by placement
============================================

``make stitch scan-shift`` on the place-02 database, 8 threads, 59 seconds.

=====  ======  =====  ======  ============
Chain  Domain  Flops  Groups  Wire (um)
=====  ======  =====  ======  ============
0      core    349    5       7,557
1      core    350    3       7,291
2      core    350    1       6,261
3      core    349    1       6,689
4      core    350    1       6,339
5      core    350    1       7,797
6      core    350    1       8,614
7      ring    531    37      16,466
=====  ======  =====  ======  ============

Flops behind one clock gate stay together in one chain, chains are ordered by
nearest neighbour from the scan input pin and then shortened by 2-opt, and no
chain ends on a synchronizer's first stage. Wire lengths are estimated
Manhattan lengths from the first stitching run in a scratch copy.

=====================  ==========  ==========
Figure                 place-02    stitch-01
=====================  ==========  ==========
cells                  35,699      35,771
WNS (ns)               +0.141      +0.076
TNS (ns)               0.000       0.000
hold WNS (ns, ideal)   +0.432      +0.433
=====================  ==========  ==========

The extra load of the scan data inputs put some Q nets over the fanout limit
of 8, and ``repair_design`` buffered them (64 buffers), which cost 65 ps on
the worst path. The scan shift simulation passed on all eight chains, and
``scripts/check_floorplan.tcl`` on the stitched database passed 64 items.
Not checked: shift-mode timing of the chains, and the 0.3 ns rule between
chain neighbours, which needs the clock tree (49 links join different clock
groups).
