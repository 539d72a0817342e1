route-02: ECO passes by mode, ring tree for capture
===================================================

``make gds`` at commit 09cd724, 8 threads: cts to route in 21 minutes, the
three ECO passes, final and the GDS in 10 minutes. Sign-off ran as
``signoff run signoff/launeddas_wbd.toml --out build/signoff/full-02`` in 20
minutes. The changes from route-01 are in ``route_01.rst``.

Clock tree
----------

The ring tree took seven ``sg13g2_buf_8`` at its root::

   register tree delay: 2 buffers, mean insertion slow 2.442 fast 1.119, needed 2.436
   ring tree delay: 7 buffers, mean insertion slow 2.226 fast 0.972, target 2.2

Global routing again had no overflow (45.2% of Metal2), and detailed routing
ended with 0 violations after one antenna round.

ECO passes
----------

=======  ========================================  ===================================
Pass     Before (flow extraction, slow / fast)     Repair
=======  ========================================  ===================================
func     setup +0.122, hold +0.048 (fast),         5 SRAM output nets buffered, 1 hold
         2 capacitance violations                  buffer, 18 nets rerouted
shift    hold -0.036 / -0.046                      33 hold buffers, 62 nets rerouted
capture  hold +0.064 / +0.012                      nothing to repair
=======  ========================================  ===================================

Sign-off
--------

Every check passed. The run is FAIL only because the pending rows written
before routing had nothing left under them, and ``record`` is open until
runs/signoff.csv is written.

==================  =========  =========  =========
Mode, figure (ns)   slow       typ        fast
==================  =========  =========  =========
func setup WNS      +0.119     +2.116     +3.060
func hold WNS       +0.246     +0.134     +0.055
shift setup WNS     +18.609    +20.310    +21.266
shift hold WNS      +0.118     +0.059     +0.027
==================  =========  =========  =========

TNS is 0 in every mode and corner. DRC 0 markers, LVS clean (no opens, shorts,
port or device mismatches), 0 router violations, antenna clean, IR drop 0.094%
(1.13 mV), power 23.6 mW in the workload. 38,438 placed cells, 547,528 um2 of
cell area, 55.5% final utilization.

The project's own checks on the same database all passed: scan shift through
the eight chains of the routed netlist, the four-state reset check, the clock
report (offsets within 35 ps, local skew 0.235 ns at most), the area report
(52 hold buffers, 377 um2, 0.069% of cell area) and the capture hold check
(ring to core +0.064 ns slow, +0.012 ns fast; core to ring +0.368 and +0.104).

Open points
-----------

The capture margin at the fast corner is 12 ps, and the capture pass repairs
only below zero. The shift hold at the fast corner is 27 ps in sign-off
against the flow's 50 ps target, since sign-off extracts afresh.
