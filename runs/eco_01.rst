eco-01: STATUS bit 15 (KICK_CLIPPED) on the routed release 1.0 database
=======================================================================

``make ECO=eco1 BUILD=build/eco1 gds`` at 8 threads, on the release 1.0
database of route-04 (``build/flow/final``), with the scripts of commit
39ba4e1. The release RTL, constraints and flow are unchanged: the change is
the three patches in ``eco/``, the stage scripts ``flow/eco_patch.tcl`` and
``flow/eco_timing.tcl``, and ``scripts/eco_cones.py``. Sign-off was
``signoff run signoff/launeddas_wbd_eco1.toml --out build/signoff/eco1-01``
(30 checks passed, ``record`` failed for want of a row), then the same with
``--record --out build/signoff/eco1-02``: SIGNOFF PASS, 30 checks passed.

The change
----------

Resynthesis of the patched RTL gave six new registers
(``u_kick_output/kick_clipped_event``, ``u_config_sync/clipped_pending``,
``status_payload[3]``, ``status_payload_ring[3]``, ``core_kick_clipped_event``
and ``u_ring_node/sticky[15]``), and one rewired register,
``u_ring_node/read_value[15]``, whose read multiplexer gains STATUS bit 15.
Their fan-in cones hold 390 gates with the synthesis buffers passed through.
The resynthesis kept other copies' names for twelve merged registers (for
example ``u_history_b/addr_q[0]`` for the release's ``u_history_a/addr_q[0]``),
which ``scripts/eco_cones.py`` maps back to the release names::

   eco cones: 6 added and 1 rewired registers, 390 cone cells, 97 boundary nets
   eco: 5 cells left without loads and removed
   eco: 91 cone inputs buffered at the boundary, 1 of them inverted from a flop's other output
   eco: 493 cells added, 5 removed, 611 nets to route

Each added register sits beside the start registers most like it in name and
takes a clock leaf, reset net and scan enable net with a free load from the
same root as its twin. They went into the scan links that they lengthen least:
core chain 1 (two flops), core chain 6 (one) and the ring chain (three), each
link into a start flop through a delay cell. Legalization moved no start cell. The
router needed five iterations for the 611 nets, ending with 0 violations, and
one antenna diode was added.

Cause and fix of the setup miss
-------------------------------

The first patch took the flag from the rounded sum, as the specification
words it. Its cone held 558 gates, and the path from the bank bit of ``tag2``
through the shift select, the 31-bit shifter and the rounding adder to
``kick_clipped_event`` missed setup by 3.076 ns at the slow corner after the
functional pass (flow extraction). A cone input from ``tag2[16]`` with 63 loads
had also stopped the first repair (RSZ-3006), since buffering a start net means
a buffer in front of start cells that the pass holds. Three changes followed:

* The flag compares the adder tree register with a threshold pair selected by
  RESYN_SHIFT, ``K >= 2^(r+13) - 2^(r-1)`` or ``K < -2^(r+13) - 2^(r-1)``,
  which equals the rounded compare for every shift (the bench's boundary values
  and a check of every shift over each threshold's neighbourhood). The cone
  fell to 390 gates.
* Every cone input from a start cell goes through a boundary buffer of its own.
* The functional pass runs twice, since the new wires are known only once
  routed.

========================  ====================  ====================
Pass (flow, slow, ns)     setup WNS before      setup WNS after
========================  ====================  ====================
eco_func                  -1.541 (placed)       -0.092 (extracted)
eco_func_2                -0.092                +0.168
eco_shift                 nothing to repair     --
eco_capture               nothing repairable    --
========================  ====================  ====================

``eco_func`` added 18 cells (13 wire repeaters, 5 fanout buffers) and
rerouted 215 nets; ``eco_func_2`` added one and rerouted 45. The capture pass
saw fast hold of +0.072 ns on start paths, which it holds, and added nothing.
Sign-off's own extraction reads those paths at +0.043 ns, as in release 1.0.

Cells and nets
--------------

From sign-off's ``frozen`` check against ``build/flow/final/launeddas_wbd.odb``
(ports, pins, pin order, outline, placement and clock tree kept):

==================  ======  ====================================================
Figure              eco-01  Note
==================  ======  ====================================================
cells_added         512     390 cone gates, 91 boundary cells (90 buffers
                            and one inverter), 6 flip-flops, 6 scan delay
                            cells, 19 repair buffers (goal 493 to 567)
cells_removed       5       the old cone of ``read_value[15]`` (goal at most 10)
cells_resized       0
cells_moved         0
nets_rerouted       850     611 routed by the patch, the rest ripped up by the
                            router or the repair (goal at most 980)
==================  ======  ====================================================

At 39ba4e1 the goal was 499 to 575, from a count of 97 boundary inputs that
took in the six from added flip-flops. The derivation was corrected after the
release commit, and ``--only frozen,goals,placement,bench --out
build/signoff/eco1-03`` passed with it (goals 12 of 12). Fillers are outside
the comparison: 709 were removed and 381 added around the new cells
(``build/eco1/final/changes.rpt``).

Sign-off before and after
-------------------------

=========================  =======================  =======================
Sign-off (ns)              release 1.0 (full-08)    eco-01 (eco1-02)
=========================  =======================  =======================
func setup slow/typ/fast   +0.343/+2.105/+3.050     +0.168/+2.103/+3.048
func hold slow/typ/fast    +0.247/+0.137/+0.081     +0.254/+0.141/+0.083
shift setup slow/typ/fast  +18.636/+20.321/+21.269  +18.634/+20.319/+21.268
shift hold slow/typ/fast   +0.176/+0.099/+0.043     +0.168/+0.095/+0.043
capture hold slow/fast     +0.176/+0.043            +0.168/+0.043
cells, area (um2)          39,019, 554,120          39,527, 558,801
utilization                55.83%                   56.06%
wire length (um)           1,573,500                1,607,400
power (mW, workload)       23.80                    23.87
IR drop VDD/VSS            0.079% / 0.074%          0.079% / 0.074%
DRC, LVS                   0, clean                 0, clean
=========================  =======================  =======================

The worst func setup path at the slow corner is now the new one,
``u_slice_input/tag2[16]`` to ``u_kick_output/kick_clipped_event``. Capture
hold is the project's script (``make capture-hold``).

Clock tree and skew schedule
----------------------------

``make clock-report-final`` on each database (extracted parasitics):

===========================  ===================  ===================
Figure                       release 1.0          eco-01
===========================  ===================  ===================
clk_core slow min/mean/max   2.262/2.425/2.524    2.270/2.435/2.540
clk_core skew slow / fast    0.262 / 0.108        0.270 / 0.110
clk_core sinks               2,448                2,451
clk_ring sinks               531                  534
basis_ram slow / fast        -0.776 / -0.314      -0.784 / -0.317
history_ram slow / fast      -1.238 / -0.506      -1.248 / -0.509
===========================  ===================  ===================

The plan is -0.80 / -0.35 ns for ``basis_ram`` and -1.20 / -0.52 ns for
``history_ram``; every group is within 48 ps, against 150 ps allowed. The
tree's cells and places are unchanged (``frozen``, ``clock_tree``); the
arrivals moved slightly because the new flops and rerouted nets changed the
leaves' loads.

Project checks on the ECO database
----------------------------------

``make -k ECO=eco1 BUILD=build/eco1`` with ``power-sources-check``,
``density``, ``views``, ``scan-shift-final``, ``clock-report-final``,
``area-report``, ``four-state``, ``capture-hold`` and ``eco-except-check``: all
passed once two faults of the first try were mended. The pin table's header
named its build folder, so the ECO's copy differed from ``doc/pin_table.rst``
in that line alone; it now names no folder. ``scan-shift-final`` had no rule in
the ECO build and make reported nothing to do; the rule now stands outside the
release block, and the scan shift simulation passed with the new lengths (core
chains 1 and 6 at 352 and 351 flops, ring chain 534). Hold buffers are 97 cells, 704 um2
(0.13%), as in release 1.0, with the six scan delay cells (98 um2) beside them.

Run time and what went unchecked
--------------------------------

In the clean-clone run release-1.1 (``release_1_1.rst``, 8 threads, times
from the build folder's file dates) the ECO took 21.8 minutes from the
patched copy to GDS: resynthesis 0.4 minutes, cones and patch stage 9.1, the
timing passes 4.7 (``func``), 3.6 (``func`` 2), 0.9 (``shift``) and 2.3
(``capture``), the final reports and GDS 0.8. Sign-off of the ECO took 19.6
minutes, most of it DRC (1,175 s).

Our own ``scripts/eco_changes.py`` counts 513 added cells, since it also
counts the one added antenna diode, which ``frozen`` leaves out.

* Overflow is not known: the incremental global route prints no overflow
  table and wrote no congestion report. Detailed routing ended with 0
  violations in every pass, and sign-off's ``routing`` passed.
* ``rtl`` rests in part on random cycles: 370 of 10,433 compare points (the
  gain registers of the mode filter, as in release 1.0).
* ``equiv`` and ``rtl`` compare with ``scan_en`` at 0; the new links are
  covered by the scan shift simulation only.
* None of sign-off's mutants fell in the new clip logic; the bench's own bad
  copies stand in (``doc/verification.rst``).
* An earlier try of this stage crashed after routing (signal 11): the dead
  logic sweep destroyed a net twice. It now follows nets by name.
  ``sta::max_fanout_violation_count`` crashes on this database, so the timing
  pass counts fanout itself.
