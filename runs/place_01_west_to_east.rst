place-01: a west input reaching the east macros
================================================

The first placement of the full netlist (MODES = 3, 35,982 placed cells)
missed setup by 1.195 ns, far outside the 5% of the period allowed at this
stage. All 20 worst paths started at ``slice_turn_start`` and ended on the
address registers of the resynthesis macros at the east edge::

   Startpoint: slice_turn_start (input port clocked by clk_core)
   Endpoint: u_resyn_basis_a/addr_q[0]_reg
                                       -1.195   slack (VIOLATED)

Cause
-----

The table writer formed one write enable for all four basis macros from a
multiplexer of both pairs' read requests and sets in use. The projection
pair's terms include the tag that is formed from the west inputs at slice 0,
so the timer saw a path from ``slice_turn_start`` across about 1,900 um to the
east macros' address multiplexers. The path is false in function (a write to
the resynthesis pair never depends on the projection pair's terms), but the
netlist carried it. The resynthesis pair's set in use also included the tag
being formed, which it does not need, since that pair first reads a bucket 29
edges later.

Fix
---

* ``table_writer`` forms each pair's enable from that pair's own read request
  and sets in use only.
* ``resynthesis`` no longer adds the tag being formed to its sets in use; the
  interface notes now open the resynthesis pair's window at the second edge
  after slice 0.

=====================  ==========  ==========
Figure                 place-01    place-02
=====================  ==========  ==========
WNS (ns)               -1.195      +0.141
TNS (ns)               -31.180     0.000
placed cells           35,982      35,699
cell area (um2)        521,573     518,260
=====================  ==========  ==========

A run with only the second change gave -1.086 ns on the same start and end
points, which showed the table writer's shared enable as the remaining path.
The bench passed on the changed RTL (11 runs in signoff's bench check).
