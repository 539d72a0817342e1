place-02: placed timing met
===========================

``make place`` at commit e7a4777, 8 threads, 2 minutes 15 seconds from RTL.

=============================  =======================================
Figure                         Value
=============================  =======================================
cells at synthesis             39,022 (519,607 um2)
cells after scan replacement   30,501 (477,911 um2, 2,979 scan flops)
die                            2077.92 x 1038.96 um
core                           2057.76 x 990.36 um
starting utilization           52.09%
macro area                     583,604 um2
placed cells                   35,699 (518,260 um2)
WNS, TNS                       +0.141 ns, 0.000 ns
hold WNS (ideal clocks)        +0.432 ns
=============================  =======================================

The worst paths start at the bank bit of the bucket tag and end in the gain
products of the mode filter, through the bank multiplexer and the 16 x 12
gain multiplier::

   u_slice_input/tag1[16]_reg  ->  u_mode_filter/gain_re[20]_reg   0.141
   u_slice_input/tag1[16]_reg  ->  u_mode_filter/gain_im[26]_reg   0.182
   u_slice_input/tag1[16]_reg  ->  u_projection/amplitude[93]_reg  0.225

Not checked in this run: the clock tree, scan chains (unstitched, 2,979 scan
data inputs open), routing and extracted parasitics. The ``--early`` sign-off
run on this database was PARTIAL with lock, sdc (22 items), constrained (19)
and exceptions (3) passing. ``scripts/check_floorplan.tcl`` passed 63 items;
on a copy with ``u_history_b`` turned to R0 it failed 5.

With MODES = 2 synthesis gave 29,897 cells, but the ``_b`` macros then drive
nothing and are removed, so the floorplan stops (macro ``u_proj_basis_b`` not
found). MODES = 3 is therefore the size nearest 31,000 placed cells that uses
all six macros.
