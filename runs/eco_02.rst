eco-02: TABLE_LANDED and IDENT revision on the spares of release 1.2
=====================================================================

The metal-only ECO eco2 built by ``make ECO=eco2 BUILD=build/eco2 gds`` from
release 1.2's final database (route-07, rebuilt by ``make gds`` with the
same DEF), with the flow and checks of commit 6408156 and the patches of commit ee81c3f,
at 8 threads. Sign-off was ``signoff run signoff/launeddas_wbd_eco2.toml
--record --out build/signoff/eco2-rec``. This is the layout of release 1.3.

.. image:: layout_eco2.png
   :width: 700

The used spares are the red squares and the rerouted wires are blue. The
change lies in the ring node's area west of the centre.

.. image:: layout_eco2_detail.png
   :width: 700

Edit
----

The nets that the edit reuses were found by function in the D cones of
``sticky[8..15]`` and ``read_value[*]`` (``build/eco2/nodes/nodes.log``)::

   status_write: 136 nets in the cones of 8 registers, 17 registers read, true _31185_, inverted _31948_ net11050
   read_load: 881 nets in the cones of 16 registers, 9 registers read, true _20886_, inverted _20887_ net11540 net11541 net11542
   read_status: 881 nets in the cones of 16 registers, 8 registers read, true _20824_ net11939, inverted -
   read_ident: 881 nets in the cones of 16 registers, 8 registers read, true _20819_ net11940, inverted -

The edit took one flop and eight gates from four groups, the clock leaf and
the reset net with room for a load, and cut 27 nets' wires
(``build/eco2/edit/edit.log``)::

   eco: sdfrbp spare_g42_sdfrbp_0, 58.1 um from its anchor
   eco: o21ai spare_g42_o21ai_0, 5.5 um from its anchor
   eco: nand2 spare_g08_nand2_0, 80.7 um from its anchor
   eco: and2 spare_g42_and2_0, 16.5 um from its anchor
   eco: clock leaf clknet_5_14_0_ring_clock_regs of 32 below ring_clock, 4 loads
   eco: reset net net12358, 7 loads
   eco: nand2 spare_g42_nand2_0, 21.7 um from its anchor
   eco: nor2 spare_g42_nor2_0, 96.3 um from its anchor
   eco: or2 spare_g43_or2_0, 47.1 um from its anchor
   eco: and2 spare_g43_and2_0, 120.2 um from its anchor
   eco: or2 spare_g16_or2_0, 129.1 um from its anchor
   eco: 9 spares used
   eco: 27 nets lose their wires
   [INFO GRT-0009] rerouting 27 nets.
   Total           921787           362            0.04%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 75.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco: nets breaking the antenna rule: 0

The incremental global route had no overflow, and detailed routing cleared its
75 first-pass markers in three more passes. The edit stage took about five
minutes, most of it the detailed router's pass over the whole block. The
or2 of bit 4 and the and2 of its term came from groups 120 to 130 um away,
because the groups by ``read_value[4]`` had given their and2 and or2 to the
sticky clear and to bit 5. Those nets are the longest of the change, and none
broke the antenna rule.

``make eco-rerouted`` compared the two final DEF files: 28 nets have new
wires, the 27 whose pins changed and one neighbour, ``net14406``, and no
supply net changed. ``spare_g42_high`` has no wire left, since the flop's
``RESET_B`` was its only load. ``make mask-changes`` found differences in the
drawing layers of Metal1 to Metal5 and Via1 to Via4 only (Metal2 1,423
polygons, Metal3 506, Metal1 11), and in none of the 151 library cells.

Sign-off
--------

Sign-off gave SIGNOFF PASS with ``frozen`` and the ECO's goals::

   PASS  frozen       10 of 10 items passed, 153 s
           note: clock_tree: frozen.except allows 1 changes
   figures: ... setup_slack_ns=0.163 hold_slack_ns=0.064879 ...
   SIGNOFF PASS launeddas_wbd_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` wrote the 18 figures of ``launeddas_wbd_eco2`` to
``runs/signoff.csv``. Goals: ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted`` 28 (27 to 40).

=============================  ========================  ========================
Figure (sign-off)              route-07 (release 1.2)    eco-02 (release 1.3)
=============================  ========================  ========================
Setup, func, slow/typ/fast     +0.163/+1.944/+2.969      +0.163/+1.944/+2.969
Hold, func, slow/typ/fast      +0.284/+0.164/+0.086      +0.282/+0.163/+0.085
Setup, shift, slow/typ/fast    +18.365/+20.158/+21.188   +18.365/+20.158/+21.188
Hold, shift, slow/typ/fast     +0.239/+0.127/+0.065      +0.238/+0.126/+0.065
Cells, area                    39,723, 562,566 um2       39,723, 562,566 um2
IR drop VDD / VSS              0.066% / 0.076%           0.065% / 0.076%
Power (workload)               23.5 mW                   23.0 mW
DRC, LVS                       0, clean                  0, clean
Coverage lines / branches      98.28% / 97.99%           98.29% / 98.01%
Mutants all / control          29 of 30 / 20 of 20       29 of 30 / 20 of 20
=============================  ========================  ========================

The worst setup path is still ``slice_turn_start`` to
``u_proj_basis_b/addr_q[5]``, untouched by the change, so setup stays at
release 1.2's +0.163 ns. Hold moved by at most 2 ps. The workload run of the
patched bench is longer (41,196 against 37,356 cycles), which explains the
power figure. ``equiv`` (6 of 6) and ``rtl`` (7 of 7) matched the spare flop
to ``table_landed_flag`` of the patched RTL, and gate simulation ran the 12
bench runs on the resynthesized and the final netlists (24 of 24).

Project checks
--------------

``make -k`` of the ECO's own checks passed: power sources, density (0 rules
broken), the views with their SDC and Liberty checks (the abstract LEF equals
release 1.2's but for its header line), scan shift through the 8 chains of
the release (409/410 x 6, 267 x 2), the clock report (``clk_ring`` 535 sinks,
skew 0.209 ns slow, local skew 0.291 ns at most, every offset within 68 ps),
the area report (``used spares 9 in 4 groups``), the four-state check,
capture hold, ``eco-except-check``, ``eco-rerouted`` and ``mask-changes``.
Those ran before the patches were committed, with ``ECO_PATCHES=none`` on the
command line, since none of them reads the patched copy.

What went unchecked: the flop and the gates of its D cone are not on a scan
chain, so scan test covers neither (``doc/verification.rst``, Known
weaknesses).
