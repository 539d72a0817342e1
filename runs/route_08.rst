route-08: registered west stream, no late clock branch
======================================================

The layout of release 1.4: the RTL of commit aa7fb16 and the flow of commit
02a7480, taken to GDS at 8 threads (``make gds``, 40 minutes). The run was
started from the working tree that became those commits. The RTL comments
(pipeline edge numbers) were corrected after its synthesis, and a second
synthesis of the committed RTL gave a byte-identical netlist. The
``domain_scan_flops`` setting came after the run too and is read only by
``check-floorplan``.

.. image:: layout_route_08.png
   :width: 700

The spare groups are drawn in blue. Synthesis gave 3,012 flops (2,992 in
release 1.2): the 19 new west-stream registers in the core domain and
TABLE_LANDED in the ring domain. Starting utilization is 52.22%::

   floorplan: die 2077.92 x 1038.96 um, core 2057.76 x 990.36 um, cells 480595 um2, macros 583604 um2, utilization 52.22%
   scan flops: 2477 core, 535 ring

The clock tree stage has no late branch. The register tree took two delay
buffers to a mean insertion of 2.42 ns and the ring tree six::

   register tree delay: 2 buffers, mean insertion slow 2.422447233860597 fast 1.1056529437196825, needed 2.4190667176333065
   ring tree delay: 6 buffers, mean insertion slow 2.1761316326441267 fast 0.9563718433164026, target 2.2

Cause and result
----------------

The west port class of route-07 is gone. ``slice_turn_start`` and the other
``slice_*`` inputs end at their port registers, and the path from the turn
counter to ``u_proj_basis_*/addr_q`` is a register-to-register path with a
whole period. The basis address registers are back on ordinary leaves.

At the clock tree stage, on placement parasitics, the worst paths were the
rounding copies of the bank bit into the amplitude registers (+0.110 ns). A
shift select of modes 0 and 2 reaches its barrel shifter through a chain of
seven ``sg13g2_buf_1`` built by placement's design repair, and the launch leaf
was 0.27 ns later than the capture leaf::

     8    0.035    0.230    0.342    3.975 ^ place11760/X (sg13g2_buf_1)
     8    0.034    0.223    0.327    4.302 ^ place11759/X (sg13g2_buf_1)
     ...
     8    0.032    0.208    0.300    5.744 ^ place11754/X (sg13g2_buf_1)

No endpoint outside that class was under +0.45 ns at that stage. We judged a
change for it only after extraction. The routed and extracted database gave
+0.571 ns, and sign-off +0.522 ns, so the class needs no change. On the final
database the bank-bit report gives the worst rounding copy +0.672 ns and the
worst gain copy +0.684 ns, with at most three repeaters in series from a copy
to its first loads. The report does not follow the shift select past its
multiplexer, so the chain above is not in its depth column.

The worst setup path at sign-off is now ``u_mode_filter/filter_mode[0]_reg``
to ``u_mode_filter/gain_im[26]_reg``: the gain select of the filtered mode
into the gain multiplier, a single-cycle path by design, at +0.522 ns::

   slack   max   setup   0   0.522287   u_mode_filter/gain_im[26]_reg/D   u_mode_filter/filter_mode[0]_reg/Q
   slack   max   setup   0   0.590235   u_mode_filter/gain_im[27]_reg/D   u_mode_filter/filter_mode[0]_reg/Q
   slack   max   setup   0   0.593745   u_kick_output/kick_data[1]_reg/D  u_slice_input/tag2[16]_reg/Q

=========================  ==========  ==========  ==========
Stage, slow corner         route-05    route-07    route-08
=========================  ==========  ==========  ==========
placement                  --          --          +0.280
clock tree                 +0.060      +0.152      +0.110
global route               -0.274      -0.180      +0.016
route, extracted           +0.071      +0.143      +0.571
final                      --          +0.139      +0.522
sign-off, ``func``         +0.100      +0.163      +0.522
insertion, slow, max       2.593       2.677       2.482
=========================  ==========  ==========  ==========

The stage figures are the flow's own (``summary.rpt`` and ``extracted.rpt``
of each stage). Global route had 0 overflow on every layer.

Sign-off
--------

``signoff run signoff/launeddas_wbd.toml --only`` with every check but
``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``, ``frozen``,
``rebuilt`` and ``record`` (run r14a, while the bench was being brought to
latency 34) passed 23 checks. ``goals`` failed only because the run measured
no bench figure::

   SIGNOFF FAIL launeddas_wbd (not signed off): 23 passed; failed: goals; not applicable: levels, faults; not run: bench, coverage, mutants, gatesim, frozen, power, rebuilt, record

=============================  ========================  ========================  ========================
Figure (sign-off)              Release 1.2 (route-07)    Release 1.3 (eco-02)      route-08
=============================  ========================  ========================  ========================
Setup, func, slow/typ/fast     +0.163/+1.944/+2.969      +0.163/+1.944/+2.969      +0.522/+3.484/+4.007
Hold, func, slow/typ/fast      +0.284/+0.164/+0.086      +0.282/+0.163/+0.085      +0.281/+0.157/+0.081
Setup, shift, slow/typ/fast    +18.365/+20.158/+21.188   --                        +20.779/+21.677/+22.173
Hold, shift, slow/typ/fast     +0.239/+0.127/+0.065      +0.238/+0.126/+0.065      +0.197/+0.107/+0.055
Worst class, func, slow        ``slice_turn_start`` to   the same                  ``filter_mode`` to
                               ``addr_q``                                          ``gain_im``
Cells, area                    39,723, 562,566 um2       39,723, 562,566 um2       39,779, 564,643 um2
Scan flops (unscanned)         2,992 (0)                 2,992 (1)                 3,012 (0)
IR drop, VDD/VSS               --/0.076%                 0.065%/0.076%             0.08%/0.06% (0.96 mV)
DRC, LVS                       0, clean                  0, clean                  0, clean
=============================  ========================  ========================  ========================

Project checks
--------------

Every project check passed on route-08's databases: the pin table after the
power grid and from the views (no difference from ``doc/pin_table.rst``), the
floorplan (52.22%, 2,477 core and 535 ring scan flops against the
specification's counts), power sources, density (0 rules broken), the views
with the hand-off SDC and Liberty checks, both scan shift runs (8 chains of
412 or 413 core and 267 or 268 ring flops, 429 bits), the four-state check,
capture hold (+0.197 ns slow, +0.055 ns fast) and the bank-bit report.

``make clock-report-final``::

   clock     scene  sinks     min    mean     max    skew
   clk_core  slow    2477   2.249   2.407   2.482   0.233
   clk_core  fast    2477   0.939   1.003   1.030   0.091
   clk_ring  slow     535   2.027   2.092   2.174   0.147
   clk_ring  fast     535   0.828   0.847   0.875   0.048

   group        scene sinks     plan achieved    error  min pin  max pin  result
   basis_ram    slow      4   -0.800   -0.765    0.035   -0.773   -0.755  PASS
   basis_ram    fast      4   -0.350   -0.309    0.041   -0.312   -0.305  PASS
   history_ram  slow      2   -1.200   -1.270   -0.070   -1.273   -1.266  PASS
   history_ram  fast      2   -0.520   -0.519    0.001   -0.521   -0.518  PASS

Insertion is 2.482 ns at most against 2.7 ns, and 0.11 ns under the 2.59 ns
expected from route-05. Local skew is 0.218 ns at most against 0.3 ns. The
area report gives 55.89% final utilization with the spares apart, 45 groups,
720 cells, 9,307.9 um2, a largest distance of 201.5 um against 205 um, and 81
hold buffers (616.9 um2, 0.111% of cell area).

Recorded sign-off
-----------------

Once the model and bench were at latency 34 (commit 7772881), ``signoff run
signoff/launeddas_wbd.toml --record --out build/signoff/route08`` on the same
databases passed every check and wrote ``runs/signoff.csv``::

   PASS  bench        17 of 17 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 123 s
   PASS  gatesim      24 of 24 items passed, 237 s
   PASS  mutants      2 of 2 items passed, 256 s
           note: survivor 13 (all): rtl/kick_output.sv:46: u_kick_output.kick_clipped_event is never reset
   PASS  power        5 of 5 items passed, 269 s
   SIGNOFF PASS launeddas_wbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures include ``bench_latency_cycles=34``,
``bench_kick_slices_per_cycle=1``, ``power_mw=23.411``,
``setup_slack_ns=0.52229`` and ``hold_slack_ns=0.054827``, the same timing as
run r14a. Gate simulation ran the twelve bench runs, the new cases among
them, on the synthesized and the final netlist.
