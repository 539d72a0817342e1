route-03: hold repaired to 80 ps in the ECO passes
==================================================

``make gds`` at commit 7deeeaa, 8 threads, from the route-02 routed database:
the three ECO passes, final and the GDS in 13 m 42 s. Sign-off ran as
``signoff run signoff/launeddas_wbd.toml --record --out
build/signoff/full-04`` in 18 m 40 s and gave SIGNOFF PASS with 29 checks
passed.

In route-02 the shift hold at the fast corner was +0.027 ns in sign-off
against the +0.050 ns that the shift pass reached before routing its own
cells, and the capture hold was +0.012 ns, where the capture pass had not
repaired at all. The passes now repair whatever is below 80 ps.

=======  ======================================  ======================================
Pass     Before (flow extraction, slow / fast)   Repair
=======  ======================================  ======================================
func     hold +0.249 / +0.048, 2 capacitance     5 SRAM output nets buffered, 14 cells,
         violations                              27 nets rerouted
shift    hold -0.036 / -0.046                    51 cells, 90 nets rerouted
capture  hold +0.064 / +0.012                    15 cells, 29 nets rerouted
=======  ======================================  ======================================

==================  ===========  ===========  ===========
Sign-off (ns)       route-02     route-03     route-03
                    fast         fast         slow
==================  ===========  ===========  ===========
func setup WNS      +3.060       +3.060       +0.119
func hold WNS       +0.055       +0.093       +0.335
shift hold WNS      +0.027       +0.080       +0.267
capture hold WNS    +0.012       +0.080       +0.243
==================  ===========  ===========  ===========

The capture figures are the project's ``make capture-hold``. TNS is 0 in every
mode and corner, DRC 0 markers, LVS clean, router violations 0, IR drop 0.094%.
Hold buffers grew from 52 to 90 cells (653 um2, 0.119% of cell area), and the
cell area to 547,809 um2 in 38,477 cells (55.52% final utilization). The skew
schedule and insertion figures did not change, since the tree was not
touched. All of the project's checks passed again: scan shift through the
routed netlist, four-state reset, clock report, area report, capture hold and
the hand-off views.

After the bench gained ``test=dropped_commits`` (commit 57ba1e6, RTL and
database unchanged), ``signoff run signoff/launeddas_wbd.toml --record --out
build/signoff/full-05`` passed again on the same database (SIGNOFF PASS, 29
checks, 17 m 26 s), with mutants at 30 of 30 and 19 of 20 in control. The
recorded figures did not change.
