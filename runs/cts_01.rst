cts-01: clock tree with the skew schedule
=========================================

``make cts clock-report`` on the place-02 database, 8 threads, 94 seconds.
All figures use placement-estimated parasitics, before routing.

The six macro clock pins are taken off the clock net before
``clock_tree_synthesis`` builds the register tree (``sg13g2_buf_8``, clusters
of 8, 200 um stages). Each macro then gets its own chain of ``sg13g2_buf_8`` at
200 um stages, the register tree's cell and stage length, taken off a branch
buffer beside the clock multiplexer at the die centre, ahead of the register
tree. The register tree is delayed until the schedule fits, and each macro
branch is padded onto its offset. The SDC is then read again with
``clock_tree_built`` set, and setup and hold are repaired.

::

   group        scene sinks     plan achieved    error  result
   basis_ram    slow      4   -0.800   -0.736    0.064  PASS
   basis_ram    fast      4   -0.350   -0.312    0.038  PASS
   history_ram  slow      2   -1.200   -1.158    0.042  PASS
   history_ram  fast      2   -0.520   -0.511    0.009  PASS

==============================================  ===============  ===============
Figure                                          slow             fast
==============================================  ===============  ===============
clk_core insertion min / mean / max (ns)        2.283 / 2.447 /  1.045 / 1.118 /
                                                2.581            1.221
clk_core skew, unskewed sinks (ns)              0.298            0.176
clk_ring mean insertion / skew (ns)             1.623 / 0.072    0.710 / 0.036
local skew, connected pairs, max (ns)           0.281            0.176
setup WNS / TNS after repair (ns)               +0.045 / 0       +2.779 / 0
hold WNS after repair (ns)                      +0.275           +0.087
==============================================  ===============  ===============

Before repair hold was -1.321 ns at the slow corner and -0.705 ns at the fast
one. Repair added 17 hold buffers, 123.4 um2 or 0.02% of the cell area
(536,660 um2, 36,557 cells).

The register tree's mean insertion, 2.447 ns, is just above the plan's 2.0 to
2.4 ns. About 1 ns of it is the common path from the west pin to the centre,
and the basis branches must reach macros 1,050 um from there while staying
0.8 ns early. A run that let the basis branch fall 80 ps short of plan in
place of 120 ps gave -0.826 ns on the basis group but 2.537 ns mean
insertion, so the setting kept is the one above.

Not checked: this stage starts from the unstitched place database, not from
the stitch stage, so scan links are not in the local-skew sample and the hold
count will change once both are joined; routed parasitics; shift mode; clock
slew at the fast corner.
