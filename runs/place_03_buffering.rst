place-03: stronger fanout buffering on the worst path class
===========================================================

The worst setup paths of place-02 and route-03 start at
``u_slice_input/tag1[16]_reg`` (the bank bit of the tag) or at a mode filter
operand register, and spend 1.5 to 1.9 ns in buffers that placement's repair
built. In place-02 the bank bit reaches 63 loads in the projection lanes and
the mode filter's gain selection through a chain of five repeaters, three of
them ``sg13g2_buf_1``::

     6    0.102    0.089    0.181    0.511 v place13149/X (sg13g2_buf_8)
     6    0.101    0.270    0.347    0.858 v place13147/X (sg13g2_buf_2)
     6    0.024    0.136    0.339    1.197 v place13145/X (sg13g2_buf_1)
     8    0.035    0.187    0.279    1.476 v place13144/X (sg13g2_buf_1)
     8    0.059    0.310    0.389    1.865 v place13143/X (sg13g2_buf_1)
     7    0.049    0.683    0.625    2.632 v _43538_/Y (sg13g2_nand3_1)

and in route-03's sign-off the worst path (+0.119 ns) has a register and a
``sg13g2_buf_1`` each driving about 145 fF at 0.92 ns of slew::

     2  145.2547    0.9179    0.9609    3.5383 ^ u_mode_filter/operand_re[6]_reg/Q (sg13g2_sdfrbp_1)
     8  147.1347    0.9314    0.9638    4.5021 ^ fanout14529/X (sg13g2_buf_1)

Cause
-----

The buffers come from the timing-driven global placement, which runs the
resizer's design repair at overflow 0.64 and 0.19 and keeps its buffers
(``GPL-0101 ... keep resizer changes at: 1``, 4,221 buffers in 910 nets). That
repair meets the Liberty fanout limit of 8 by chaining repeaters along the
net, takes the smallest buffer for each, and stops once the Liberty slew and
capacitance limits hold. Those limits are 2.51 ns and 300 fF, so a 1x buffer
chain on 30 to 60 fF meets them and is never resized. Placement then ran no
setup repair at all. The sinks are not far apart: the bank bit's register sat
at (303, 181) um and its 63 loads within x 255 to 658 um and y 178 to 340 um,
a small part of the 2058 x 990 um core, so register copies near the sinks are
not called for and the RTL stays as it is.

Fix
---

The flow now holds every net to a 0.6 ns transition (``max_transition`` in
``flow/settings.tcl``, set with the constraints in every stage), so the repair
sizes its repeaters and the gates that they feed for the load, and placement
repairs setup to a 0.3 ns margin on placement parasitics. The ECO pass in
``func`` repairs setup to 0.1 ns on the extracted parasitics.

Attempts
--------

Each was a placement run from the same power-grid database at 4 threads
(scripts kept out of the repository), judged by slack at the slow corner.

================================================  ========  ===============  ==========================================
Placement repair                                  WNS (ns)  Cell area (um2)  Note
================================================  ========  ===============  ==========================================
as place-02                                       +0.141    518,260          same database as place-02
``set_opt_config`` early sizing cap ratio 4       +0.141    518,260          no change
``repair_design -buffer_gain 4``                  n/a       n/a              deprecated, stops with EST-0104
placement keeps no repair buffers, then repair    -5.359    520,600          chains of ``sg13g2_buf_1`` only
same, then setup repair to 0.3 ns                 -0.345    524,451
setup repair to 0.3 ns                            +0.225    518,267          one buffer added, chains stay
``repair_design -pre_placement``, setup repair    +0.234    518,155          6,183 buffers before placement
``sg13g2_buf_1`` not used, setup repair           +0.323    522,792          chains of ``sg13g2_buf_2``
balanced trees by script (``buf_4``/``buf_8``)    -0.280    546,214          rebuffer chains of 16 to 25 cells
same, trees only up to 256 loads, 0.6 ns limit    -0.021    535,812          rebuffer chains again
0.6 ns limit, ``sg13g2_buf_1`` not used           +0.360    532,345
**0.6 ns limit, setup repair to 0.3 ns**          +0.414    523,937          taken
================================================  ========  ===============  ==========================================

The balanced trees (sinks split by position into groups of at most 8, a
buffer at each group's centre) gave the bank bit two buffer stages in place
of five, but the setup repair after them strung 16 to 25 ``rebuffer`` cells of
``sg13g2_buf_1`` in series on the paths they feed, and lost more than the
trees gained.

Result
------

``make place`` (8 threads) reproduced the taken attempt exactly: +0.414 ns
WNS, TNS 0, hold +0.411 ns with ideal clocks, 36,237 cells and 523,937 um2
(+1.1%). Of the 300 worst ``clk_core`` endpoints, 24 are below 0.5 ns and
168 below 1 ns, against 53 and 194 in place-02, so no margin was given away
elsewhere. The bank bit's path now reads::

     8    0.066    0.129    0.294    0.713 ^ place14100/X (sg13g2_buf_4)
     6    0.109    0.098    0.198    0.911 ^ place14099/X (sg13g2_buf_8)
     8    0.041    0.145    0.310    1.220 ^ place14098/X (sg13g2_buf_2)
     8    0.036    0.129    0.247    1.468 ^ place14095/X (sg13g2_buf_2)
     4    0.031    0.206    0.279    1.747 ^ place14094/X (sg13g2_buf_1)
     8    0.027    0.181    0.291    2.038 ^ place14093/X (sg13g2_buf_1)

Still open: the fanout chain itself is still six repeaters deep, since the
repair's topology did not change. The path gains its margin on the gates
after the chain, which are no longer slow. The sign-off figures of the routed
run are in ``route_04.rst``.
