Integration notes
=================

These notes are for the processor chip that places two launeddas_wbd blocks,
one per transverse plane, each between its ADC capture block (west) and its
kicker DAC block (east). Ports, registers and timing at the ports are in the
interface notes and the specification.

Pin order
---------

Signal pins are on Metal3 on the west and east edges and on Metal4 on the north
and south edges. Each group is placed in the order below, from south to north
on the west and east edges and from west to east on the north and south edges,
buses from bit 0 upwards. In run place-02 the west group spans y = 505.26 to
522.06 um, the east group y = 521.22 to 534.66 um, the north group x = 618.72
to 640.80 um and the south group x = 612.00 to 629.28 um, all at a pin pitch
of 0.84 um (west and east) or 0.96 um (north and south).

=====  =========================================================================================================================================
Edge   Order
=====  =========================================================================================================================================
west   ``slice_data[0:11]``, ``slice_valid``, ``slice_bunch_start``, ``clk_core``, ``rst_core_n``, ``slice_turn_start``, ``slice_set[0:3]``
east   ``kick_data[0:13]``, ``kick_valid``, ``kick_bunch_start``, ``kick_turn_start``
north  ``ring_in_data[0:7]``, ``ring_in_frame``, ``clk_ring``, ``rst_ring_n``, ``ring_node_id[0:3]``, ``ring_out_frame``, ``ring_out_data[0:7]``
south  ``scan_in[0:7]``, ``clk_scan``, ``scan_mode``, ``scan_en``, ``scan_out[0:7]``
=====  =========================================================================================================================================

The west group sits at the middle of the west edge, so ``clk_core`` and
``rst_core_n`` enter next to the slice inputs and the capture block's
clock-aligned outputs. The kicker DAC block's inputs should follow the east
order so that the kick bus crosses no other net. The ring pins sit in the
north gap west of the centre history macro, and the scan pins in the south gap
below it. On the chip the register ring runs from ``ring_out_*`` of one block to
``ring_in_*`` of the next node.

Clocks
------

``clk_core`` must reach the block at 120 MHz from the chip clock block,
synchronous with both neighbours, and the port budgets of the specification
count from the mean arrival at the block's registers. The chip tree should
therefore balance the block's ``clk_core`` pin against the neighbours' sinks
with the block's mean insertion delay (reported by the clock script at each
corner) taken into account. ``clk_ring`` (20 MHz) is asynchronous to it.
``clk_scan`` (25 MHz) is used only with ``scan_mode`` high.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released
inside the block, each through two stages of its own clock. Each must stay low
for at least four ``clk_ring`` cycles (200 ns). Either may be pulsed alone; the
outcome is given in the interface notes. ``scan_mode`` must be low in
functional use, since it holds both internal resets inactive.

Power
-----

The block's supply pins are its TopMetal1 straps, vertical, of nets VDD and VSS
(1.2 V nominal). There is no core ring and no TopMetal2 in the block. The chip's
TopMetal2 straps are assumed to run west to east at a pitch of 150 um per net,
VDD at y = 32 + 150k um and VSS at y = 107 + 150k um from the block's origin
(k = 0 to 6), and to feed the block with a via stack at every crossing with a
TopMetal1 strap of the same net. The specification derives this grid (Power
grid). The static drop analysis of the block uses exactly those 385 crossings
as sources. The block's share of the drop budget is the
specification's 3% per rail; the chip's TopMetal2 drop comes on top of it.

Hand-off views
--------------

``make views`` writes the views under ``build/flow/views`` from the signed-off
final database, next to the GDS, the netlists and the SPEF in
``build/flow/final``.

==========================================  =====================================================
File                                        Content
==========================================  =====================================================
``launeddas_wbd.lef``                       abstract, Metal1 to TopMetal1 closed over the outline
``launeddas_wbd_slow_1p08V_125C.lib``       timing model, slow corner
``launeddas_wbd_fast_1p32V_m40C.lib``       timing model, fast corner
``launeddas_wbd.gds``, ``launeddas_wbd.v``  layout and netlist (``build/flow/final``)
``constraints/func.sdc``                    functional constraints with the skew schedule
==========================================  =====================================================

Each model is written in a session with only its own corner loaded, from the
functional constraints without the port driving cell. The models carry no OCV
derate and no clock uncertainty, so the chip's timing must derate their checks
or keep about 0.12 ns of margin at the slow corner. They cover the functional
mode only. In the abstract the obstructions cover the pin shapes, so every pin
is reached from the block edge.
