floorplan-m4-01: the derivative's outline, rows and spare grid
==============================================================

The floorplan stage holds a level's die, core, rows, macro origins and pin
slots as numbers. Run once on the four-mode scan netlist with
``DERIVE_OUTLINE=1``, it derived them as release 1.0 did and printed them in
the form of the settings, which now stand in ``flow/launeddas_wbd_m4.tcl``::

   derived outline, for the level's settings:
   set die_box {0.00 0.00 2130.72 1065.36}
   set core_box {10.08 7.56 2120.64 1054.62}
   set core_rows 277
   set macro_origins {
       u_proj_basis_a/u_macro  {10.08 933.66}
       u_proj_basis_b/u_macro  {10.08 9.74}
       u_history_a/u_macro     {672.96 861.84}
       u_history_b/u_macro     {672.96 9.00}
       u_resyn_basis_a/u_macro {1524.00 933.66}
       u_resyn_basis_b/u_macro {1524.00 9.74}
   }
   set pin_slots {
       west  {0.36 522.90 0.00 0.84}
       east  {2130.36 524.16 0.00 0.84}
       north {628.80 1065.00 0.96 0.00}
       south {631.20 0.36 0.96 0.00}
   }
   floorplan: die 2130.72 x 1065.36 um, core 2110.56 x 1047.06 um, cells 564160 um2, macros 583604 um2, utilization 51.94%

At 52% the core needs 2,207,238 um2. The core's width now comes from the area
(2,110.56 um), not from the macro row (1,977.44 um with two 40 um gaps), so
each gap between columns is 66.56 um. The north and south margins are 7.56
um, since the 10 um margin is rounded down to whole rows. The die is 2130.72 x 1065.36 um, 2:1
and 2,269,984 um2. West and east pins are centred on the core's middle, and
north and south pins in the gap between the west and centre columns, every
pin on a routing track and two tracks apart.

Channel rows
------------

With 66.56 um gaps the row cut (segments under 40 um) kept the row segments
beside the shallower basis macros, and the power grid stopped on them::

   [WARNING PDN-0178] Remaining channel (1462.5600, 922.1000) - (1518.7200, 1054.8400) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Those rails lie between two TopMetal1 straps of one net, as the narrow segments
of the base do, and they also lie outside every spare band. The floorplan stage
now removes every row segment that lies wholly between two macro columns::

   row segments removed between macro columns: 136

The base's gaps keep no such segment, so its floorplan is unchanged.

Spare grid
----------

The base's centre grid of 4 x 3 measured 203.3 um in the derivative's taller
centre band, within the 205 um rule by 1.7 um. Every band now takes 4 x 4,
57 groups with the 3 x 3 dense share::

   band west   10.08 143.52 667.96 918.66 um, 4x4 groups
   band centre 667.96 215.34 1462.44 846.84 um, 4x4 groups
   band east   1462.44 143.52 2120.64 918.66 um, 4x4 groups
   dense share over 1818 cells of u_ring_node u_config_sync: 592.15 389.22 1121.26 760.06 um, 3x3 groups

=======================  ======  ==========  ===========================================
Grid (west/centre/east)  Groups  Worst (um)  At (um)
=======================  ======  ==========  ===========================================
base, 3x4 / 4x3 / 3x4    45      201.5       (641.3, 153.1), base floorplan
4x4 / 4x3 / 4x4          53      203.3       (1065.1, 217.3), above ``u_history_b``
4x4 / 4x4 / 4x4          57      186.0       (1462.6, 924.2), beside ``u_resyn_basis_a``
=======================  ======  ==========  ===========================================

The 57 groups hold 912 cells and 11,790 um2.

Placement
---------

Placed timing at the slow corner, with ideal clocks and the planned macro
latencies, came out as in the base (place stage summary, place-m4-01)::

   cells 40944
   cell_area_um2 626768.2
   setup_wns_ns 0.281
   hold_wns_ns 0.335

The base's placement of the same flow gives +0.273 ns. The worst paths are of
the base's worst class, the bank-bit rounding copy ``tag1_bank_rounding[0]``
to the mode filter's current-turn operands.
