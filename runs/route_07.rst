route-07: late registers under the insertion limit, output buffers at their pins
================================================================================

Commit b097f21 to GDS at 8 threads (run r12e in the logs), with the project
checks and ``signoff run signoff/launeddas_wbd.toml --record --out
build/signoff/r12e`` in its own worktree. This is the layout of release 1.2.

.. image:: layout_route_07.png
   :width: 700

The spare groups are drawn in blue. Synthesis to stitching matches route-05
and route-06 but for the output buffers (``output buffers moved to their
pins: 9``), which did not change the placed cell count or slack. The clock
tree stage gave one late buffer per leaf::

   late registers on clknet_leaf_4_core_clock_regs: 7, 1 buffers, slow arrival 2.544 to 2.644, latest 2.644
   late registers on clknet_leaf_3_core_clock_regs: 3, 1 buffers, slow arrival 2.554 to 2.669, latest 2.669
   late registers on clknet_leaf_0_core_clock_regs: 8, 1 buffers, slow arrival 2.543 to 2.638, latest 2.638

=========================  ==========  ==========  ==========
Stage, slow corner         route-05    route-06    route-07
=========================  ==========  ==========  ==========
clock tree                 +0.060      +0.246      +0.152
global route               -0.274      -0.106      -0.180
route, extracted           +0.071      +0.200      +0.143
timing ECO ``shift``       --          +0.188      +0.129
final                      --          --          +0.139
sign-off, ``func``         +0.100      +0.207      +0.163
insertion, slow, max       2.593       2.776       2.677
=========================  ==========  ==========  ==========

Sign-off gave SIGNOFF PASS, 29 checks passed (``record`` not applicable
while recording), and wrote ``runs/signoff.csv``::

   SIGNOFF PASS launeddas_wbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ========================  ========================
Figure (sign-off)              Release 1.1 (eco-01)      route-07
=============================  ========================  ========================
Setup, func, slow/typ/fast     +0.168/+2.103/+3.048      +0.163/+1.944/+2.969
Hold, func, slow/typ/fast      +0.254/+0.141/+0.083      +0.284/+0.164/+0.086
Setup, shift, slow/typ/fast    +18.634/+20.319/+21.268   +18.365/+20.158/+21.188
Hold, shift, slow/typ/fast     +0.168/+0.095/+0.043      +0.239/+0.127/+0.065
Cells, area                    39,527, 558,801 um2       39,723, 562,566 um2
Utilization (final)            56.06%                    56.24%
IR drop                        0.079%                    0.076%
Power (workload)               23.9 mW                   23.5 mW
DRC, LVS                       0, clean                  0, clean
=============================  ========================  ========================

Every project check passed: the pin table after the power grid and from the
views (no difference from ``doc/pin_table.rst``), the floorplan (52.12%),
power sources, density (0 rules broken), the views with the hand-off SDC and
Liberty checks, both scan shift runs (8 chains, pattern of 426 bits), the
clock report (insertion 2.677 ns at most, skew 0.379 ns slow and 0.143 ns
fast, local skew 0.289 ns at most, every offset within 67 ps), the area
report (final 55.79% with spares apart, 45 groups, 720 cells, 9,307.9 um2,
largest distance 201.5 um against 205 um, hold buffers 0.119%), the
four-state check, capture hold (+0.208 ns slow, +0.065 ns fast) and the
bank-bit report (worst copy +0.490 ns, at most three repeaters in series).

The worst path is still ``slice_turn_start`` to ``u_proj_basis_b/addr_q[5]``,
at +0.163 ns, which is 5 ps short of release 1.1's +0.168 ns and far from the
aim of +0.343 ns. With one late buffer the class gains 0.06 ns over route-05;
a second buffer gained 0.11 ns but broke the insertion limit. The miss is
listed in ``signoff/pending``.
