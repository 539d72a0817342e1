place-04: first placement of the release 1.2 netlist
====================================================

The first run of release 1.2 took the RTL with KICK_CLIPPED through the
floorplan held as numbers and through placement, from the working tree that
became commit f7c0a27 (the spare stage was still a pass-through), at 8
threads. It decided two things: that the fixed floorplan takes the larger
netlist, and that the bank bit of ``tag1`` still asks for a fix in the RTL.

=============================  ==========================  ====================================
Figure                         Release 1.0 (place-03)      place-04
=============================  ==========================  ====================================
Scan netlist                   --                          30,582 cells, 480,464 um2
Scan flops                     2,971                       2,985
Rows, die, macro origins       262, release 1.0's          262, equal (numbers in the settings)
Starting utilization           52.09%                      52.21%
Pin table                      --                          equal to ``doc/pin_table.rst``
Placed cells, area             --, 523,937 um2             36,453, 527,949 um2
WNS / TNS, slow (ns)           +0.414 / 0.000              -0.151 / -0.151
Hold, slow (ns)                +0.411                      +0.403
=============================  ==========================  ====================================

The worst path ran from ``slice_turn_start`` to ``u_slice_input/tag0[17]_reg``
through some 30 ``rebuffer`` cells of ``sg13g2_buf_1`` that were already in
the global placement database: the timing-driven global placement keeps the
resizer's changes. The next classes were ``slice_turn_start`` to
``u_proj_basis_*/addr_q`` (+0.18 to +0.31 ns) and the bank bit,
``u_slice_input/tag1[16]_reg`` to the mode filter's gain select, at
+0.285 ns. The bank bit was the class at +0.343 ns in release 1.0, so the RTL
took copies of it per mode (commits f5a9976 and 1402aa7).

A trial of the spare stage on this placement, with the groups legalized inside
the place stage, spread the groups and moved the worst path from -0.151 to
-0.183 ns, so groups are placed FIRM when they are created.

The run's database was lost when the machine was replaced, so there is no
layout picture of it, and its figures are those noted from its logs at the
time.
