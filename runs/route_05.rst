route-05: first release 1.2 layout
==================================

Commit 1402aa7 (KICK_CLIPPED in the RTL, seven bank-bit registers, one more
clip event register, spare cells, six core and two ring chains) taken to GDS
by ``make signoff`` at 8 threads, in a worktree of its own (run r12c in the
logs). It gave a layout that passes every sign-off check but ``record``, and
its setup slack is short of release 1.1's.

.. image:: layout_route_05.png
   :width: 700

The spare groups are drawn in blue: the 3 x 4, 4 x 3 and 3 x 4 grids over the
three bands and the 3 x 3 dense share over the ring node and status logic.

Synthesis and scan
------------------

A first form with one bank-bit copy per projection lane (ten kept registers)
gave 2,461 core scan flops, so six core chains would need one of 411 flops,
over the limit of 410. The copies were made per mode (commit 1402aa7)::

   kept registers: 7 of 7 declared
   scan flops: 2458 core, 534 ring

=====  ======  =====  =================================================================================================
Chain  Domain  Flops  First .. last
=====  ======  =====  =================================================================================================
0      core    409    ``u_projection/g_lane[5].u_lane/accumulator[26]_reg`` .. ``u_slice_input/aligned_reg``
1      core    410    ``u_projection/amplitude[94]_reg`` .. ``u_slice_input/tag0[5]_reg``
2      core    410    ``u_config_sync/bank0[88]_reg`` .. ``u_slice_input/tag1_fields[3]_reg``
3      core    409    ``u_config_sync/bank0[240]_reg`` .. ``u_mode_filter/read_pending_mode[1]_reg``
4      core    410    ``u_mode_filter/sum_re[35]_reg`` .. ``u_mode_filter/product_mode[0]_reg``
5      core    410    ``u_resynthesis/g_lane[4].u_lane/coefficient_q[10]_reg`` .. ``u_mode_filter/gain_valid_reg``
6      ring    267    ``u_ring_node/table_write_value[2]_reg`` .. ``u_ring_node/armed_reg``
7      ring    267    ``u_ring_node/g_mode[1].g_tap[1].real_part[6]_reg`` .. ``u_ring_node/core_in_reset_previous_reg``
=====  ======  =====  =================================================================================================

Stages
------

=========================  ==========  ==========  ==========
Stage                      WNS (ns)    TNS (ns)    Hold (ns)
=========================  ==========  ==========  ==========
place                      +0.301      0.000       +0.355
stitch                     +0.267      0.000       +0.430
clock tree                 +0.060      0.000       +0.289
global route               -0.274      -3.995      +0.320
route, extracted           +0.071      0.000       +0.187
timing ECO ``func``        +0.082      0.000       +0.290
sign-off, ``func`` slow    +0.100      0.000       +0.290
=========================  ==========  ==========  ==========

The bank bit is no longer among the worst paths. After placement its seven
registers drive at most 8 loads each through at most two repeaters in series,
and the worst of them has +0.520 ns (``make bank-bit-report``), against
+0.285 ns in place-04. Every path below +0.35 ns is one class of 18 endpoints,
``slice_turn_start`` to the address and write registers of the two projection
basis macros::

   3.300    5.936 ^ input external delay
   0.145    6.081 ^ slice_turn_start (in)
   0.192    6.272 ^ input35/X (sg13g2_buf_16)
   ...      (22 gates and 5 buffers, 3.79 ns)
   0.100   10.046 v _45728_/Y (sg13g2_a21oi_2)
   0.000   10.046 v u_proj_basis_b/addr_q[5]_reg/D (sg13g2_sdfrbp_1)

The cone from the turn marker through the slot and set logic to the basis
address is the same as in release 1.0, where it was the second class at
+0.358 ns. From placement to the tree the class lost 0.24 ns, which is the 5%
derate on each end of a port path (no common path is credited), about 0.1 x
2.45 ns of insertion.

Failures
--------

The first pass stopped in the timing ECO's shift pass, whose constraint check
still asked ``check_setup -no_clock`` and so failed on the tied spare clocks::

   Warning: There are 45 unclocked register/latch pins.
   Error: eco.tcl, 19 check_setup failed on constraints/shift.sdc

With the shared check of ``flow/clock_check.tcl`` the run went on from that
stage. The hand-off SDC check then failed in its OpenSTA session, which has no
logger::

   Error: check_handoff_sdc.tcl, 91 invalid command name "utl::teeStringBegin"

Both are fixed in commit c8a4b44. A rerun of the hand-off check started by
hand in the same build folder rebuilt the early stages there at 3 threads
before it was stopped, so this run's own checks after ``views`` were not run
to the end, and its sign-off was run directly on the final database
(``signoff run signoff/launeddas_wbd.toml --out build/signoff/r12c``). The
checks that did run passed: pin table, floorplan (52.12%, every rule),
power sources, density (0 rules broken) and the scan shift of the stitched
netlist (8 chains, pattern of 426 bits).

Sign-off
--------

SIGNOFF FAIL with 29 checks passed, ``record`` failed on the figures of
release 1.0::

   fail excepted_endpoints: 4553, recorded as 4538 (within 0.02)
   fail setup_slack_ns: 0.099827, recorded as 0.34282 (within 0.167)

=============================  ========================  ========================
Figure (sign-off)              Release 1.1 (eco-01)      route-05
=============================  ========================  ========================
Setup, func, slow/typ/fast     +0.168/+2.103/+3.048      +0.100/+1.901/+2.939
Hold, func, slow/typ/fast      +0.254/+0.141/+0.083      +0.290/+0.160/+0.084
Setup, shift, slow/typ/fast    +18.634/+20.319/+21.268   +18.305/+20.117/+21.158
Hold, shift, slow/typ/fast     +0.168/+0.095/+0.043      +0.238/+0.126/+0.065
Cells, area                    39,527, 558,801 um2       39,707, 562,408 um2
Utilization (final)            56.06%                    56.23%
IR drop                        0.079%                    0.076%
Power (workload)               23.9 mW                   23.5 mW
DRC, LVS                       0, clean                  0, clean
=============================  ========================  ========================

Trials on this run's databases
------------------------------

==========================================================================  ==========================  ===================
Trial                                                                       Judged at                   Worst slack (ns)
==========================================================================  ==========================  ===================
as route-05                                                                 timing ECO, before routing  +0.086
timing ECO with a 0.35 ns setup margin                                      same                        +0.086 (no change)
placement repair with the derate loss (0.245 ns) added to the port budgets  clock tree                  +0.048, worst class
                                                                                                        moves to ``tag0``
basis address and write registers 0.2 ns late                               clock tree                  +0.246
==========================================================================  ==========================  ===================

The repair's setup pass stopped on the class (``RSZ-0075 makeBufferedNet
failed`` on its drivers) at any margin. The 18 registers feed only the SRAM
address and write-enable pins, which have several ns to spare, so the clock
tree stage now gives them a late branch (commit c8a4b44, run route-06).
