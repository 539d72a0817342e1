route-04: closure against the frozen outline
============================================

``make gds`` at 8 threads from synthesis, with the placement fix of
``place_03_buffering.rst``, the chain-end rule of stitching and the 0.1 ns
setup margin of the ``func`` ECO pass, took 31 minutes (synthesis to GDS). The
RTL is unchanged since e7a4777. Sign-off ran twice on it:
``--out build/signoff/full-06`` gave 29 checks passed and failed only
``record``, because setup at the slow corner had moved from the recorded
+0.119 to +0.343 ns, beyond the 2% that ``record`` allows. ``--record --out
build/signoff/full-07`` then wrote ``runs/signoff.csv`` and gave SIGNOFF PASS.

Stages
------

=====================  ==================  ==================  =================================
Stage (slow, ns)       route-03            route-04            Note
=====================  ==================  ==================  =================================
placement WNS          +0.141              +0.414              0.6 ns transition limit, setup
                                                               repair to 0.3 ns
stitch WNS             +0.076              +0.339
tree, before repair    -0.053              +0.191
global route           -0.530              -0.531              estimate, repaired to 0 as before
extracted, before ECO  +0.122              +0.342
=====================  ==================  ==================  =================================

The ECO passes added 34 cells in ``func`` (17 SRAM output nets buffered), 42
in ``shift`` and 26 in ``capture``, and rerouted 68, 70 and 51 nets. Global
route overflow was 0, router violations 0, and every pass ended with no net
breaking the antenna rule.

Sign-off
--------

==================  ===========  ===========
Sign-off (ns)       route-03     route-04
==================  ===========  ===========
func setup slow     +0.119       +0.343
func setup typ      +2.115       +2.105
func setup fast     +3.060       +3.050
func hold slow      +0.335       +0.247
func hold fast      +0.093       +0.081
shift hold slow     +0.267       +0.176
shift hold fast     +0.080       +0.043
capture hold fast   +0.080       +0.043
IR drop             0.094%       0.079%
cells               38,477       39,019
cell area (um2)     547,809      554,120
==================  ===========  ===========

The worst setup path at the slow corner is still the tag's bank bit into the
mode filter's gain (``u_slice_input/tag1[16]_reg`` to
``u_mode_filter/gain_re[20]_reg``), now at +0.343 ns. Typical and fast setup
are port paths (``slice_turn_start``), unchanged. The worst hold is the shift
mode's input path from ``scan_in[3]`` at the fast corner (+0.043 ns), where
the port has no minimum delay. Its capture figure is the same path, which the
capture check also times. The ECO passes repair hold to 80 ps on the flow's
extraction, and sign-off's extraction reads this path 37 ps lower. It meets
the limit and was not chased.

The IR drop is with the 385 feed points of the assumed chip grid
(specification, Power grid): 0.946 mV on VDD and 0.889 mV on VSS. Run on
route-03's database with the same points it gave 0.0945% (1.134 mV), against
0.094% with the earlier points.

DRC found 0 markers (1,061 s), LVS was clean, and the density rules were off
(``fill_01.rst``); ``make density`` passed. Every project check passed: scan
shift through the stitched and the routed netlist (8 chains), four-state reset
now with ``scan_out`` checked, capture hold at both corners, the clock report
(offsets within 38 ps, local skew 0.261 ns slow against 0.3), the area report
(52.09% start, 55.83% final, hold cells 0.13%), the power-source check and
``make views``.

Chain ends
----------

Stitching moved the end of seven of the eight chains to a flip-flop known
after reset (for
example chain 4 now ends on ``u_mode_filter/product_clear_reg`` in place of
``product_rr[2]``). Chain 6 holds none, since every flop of the resynthesis
group is loaded from the basis SRAM or from data, so it ends on
``u_mode_filter/gain_mode[0]_reg`` of chain 5, 387 um from its old end, and
chain 5 takes the old end in its place. ``make four-state`` on route-03's
netlist with ``scan_out`` checked fails (``scan_out[6:0] = x000000 at
clk_core cycle 3 after reset release``) and passes on route-04.
