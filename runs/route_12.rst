Run route-12: the base with the release 1.8 repairs
===================================================

Route-12 is the layout of ``launeddas_wbd`` at release 1.8: the RTL with the
four repairs (commit b07eeb9), built for ``clk_core`` at 7.5 ns on the
unchanged floorplan and signed off at both grades on the one database::

   signoff run signoff/launeddas_wbd.toml --record --out build/signoff/route12
   SIGNOFF PASS launeddas_wbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff run signoff/launeddas_wbd_133.toml --record --out build/signoff/route12-133
   SIGNOFF PASS launeddas_wbd_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check passed on it (``make -k`` of the own checks, with ``make
assertions`` at both grades and ``make macro-reset-check`` on the synthesized
netlist and the final database).

A first build of the repairs released the ring node's arming flag from the
first stage of ``reset_sync``. It reached GDS with every timing check passed,
but sign-off's crossings check failed it::

   fail reset/rst_core_n: rst_ring_n to u_ring_reset_sync.stage1_reg: stage 1 of 2
     (u_ring_reset_sync.stage1_reg) must feed one flip-flop of its own clock and nothing else,
     and feeds u_ring_node.armed_reg, u_ring_reset_sync.stage2_reg

A first stage can go metastable at the release, so it must feed nothing but
the second. The RTL of record keeps the frame bit of the second edge in
``frame_low``, a flop without reset, and the crossings check passes.

Synthesis and floorplan
-----------------------

Synthesis gives 2,495 core and 536 ring scan flops (3,031) against 2,502 and
535. The basis wrappers' address registers take 24 flops where they took 32,
since synthesis merges the read address registers of each pair and the write
address of all four, and ``turn_open`` and ``frame_low`` add one each. The
chains are 415 and 5 x 416 in the core and 266 and 270 in the ring.

The scan netlist is 484,145 um2 against route-11's 479,847 um2, so the start
utilization is 52.39% (52.18% before), inside the 52.5% bound. A synthesis of
the first build, with one flop fewer, gave 478,528 um2; the difference is the
mapping of the flattened netlist, as in route-11.

Closure
-------

Placed timing at the slow corner at 7.5 ns was +0.263 ns. The register tree
needed a mean of 2.468 ns behind the latest macro branch and was built to
2.498 ns with two delay buffers (route-11: 2.568 ns needed, three buffers).
Global routing estimated -0.014 ns. The functional ECO pass took the routed
database from +0.325 ns to +0.411 ns at the slow corner, and sign-off gave
+0.412 ns at 7.5 ns.

Results
-------

=============================  ==================================  ==================================
Figure                         120 MHz (``launeddas_wbd.toml``)    133 MHz (``launeddas_wbd_133.toml``)
=============================  ==================================  ==================================
Setup, func, slow/typ/fast     +1.245 / +3.862 / +4.327 ns         +0.412 / +3.029 / +3.494 ns
Hold, func, slow/typ/fast      +0.264 / +0.156 / +0.087 ns         +0.264 / +0.156 / +0.087 ns
Hold, shift, slow/typ/fast     +0.224 / +0.115 / +0.054 ns         +0.224 / +0.115 / +0.054 ns
Power, timer / counted         17.359 / 20.292 mW                  18.827 / 21.860 mW
IR drop VDD / VSS              0.154% / 0.062%                     0.171% / 0.069%
Bench                          17 of 17, latency 34, 1.0 slice     17 of 17, latency 34, 1.0 slice
=============================  ==================================  ==================================

The worst setup path is ``operand_tap_im[3]`` to ``product_ri[24]`` in the
mode filter at both grades. The worst hold is in shift mode at the fast
corner, from ``scan_in[7]``. Both runs pass DRC (862 rules, no marker) and
LVS, gate simulation 24 of 24 with the new phases, coverage 98.40% of lines
(736 of 748) and 98.10% of branches (310 of 316), and mutants 29 of 30
(survivor 13, as since release 1.2) and 20 of 20.

The project's checks on the final database:

=============================  ==================================================
Check                          Result
=============================  ==================================================
Insertion, unskewed sinks      2.498 ns max, 2.407 mean (slow); 1.037 ns max (fast)
Skew, unskewed sinks           0.299 ns slow, 0.111 ns fast
Local skew                     0.259 ns max against 0.3 ns
basis_ram offset               -0.769 slow, -0.312 fast (plan -0.80, -0.35)
history_ram offset             -1.161 slow, -0.476 fast (plan -1.20, -0.52)
Hold buffers                   315 cells, 2,308 um2, 0.40% of cell area
Capture hold                   +0.219 slow, +0.054 fast (ring to core +0.069)
Spares                         45 groups, worst row point 201.5 um
Final utilization              56.23% with 40,006 cells, spares apart
Macro wrappers' reset          6 macros, each A_WEN from one flop, no reset on any address flop
=============================  ==================================================

Against route-11 the clock tree is one delay buffer shorter, so insertion is
0.12 ns lower and the macros sit 0.02 to 0.04 ns later against the plan. Hold
buffers fell from 768 to 315. The worst IR drop rose to 0.17% at a
``clk_core`` buffer near the centre, still far under 3%.
