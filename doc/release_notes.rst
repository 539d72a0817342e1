Release notes
=============

launeddas_wbd is the head-tail mode feedback processor of a wideband
transverse damper, hardened as one flat block in IHP SG13G2 at 120 MHz with
six SRAM macros and full scan, and from release 1.7 also in a 133 MHz grade.

Release 1.8
-----------

Release 1.8 repairs four defects of the RTL and lays out both levels again.
The register map, IDENT (0x4C23 and 0x4C24), latency (34 cycles), ports,
pins, die, macro origins, power grid and spare grid are those of release 1.7,
and so are the test cases. The testbench takes one new phase in each of three
runs.

The layouts are run route-12 for the base and run route-m4-05 for the
derivative, and the release commit is 8ac0e27, which adds the checksums of
both runs. ``signoff run --record`` gave SIGNOFF PASS with 29 checks for
each of the three configurations (frozen, rebuilt, levels, faults and record
do not apply), and every project check passed at both levels. The release run
(release-1.8, ``runs/release_1_8.rst``), ``make signoff`` in a clean clone of
8ac0e27 with an empty ``HOME``, exited 0 in 86 minutes with SIGNOFF PASS and
30 checks for each configuration, and both levels' netlists and final DEFs
were byte-identical to route-12 and route-m4-05.

Inside, it changes these:

* Ring release. ``frame_low``, a flop without reset in ``ring_node``, keeps
  the frame bit sampled at the second ``clk_ring`` edge after ``rst_ring_n``
  rises, so a frame whose byte 0 is sampled at the third edge is parsed and
  forwarded. Before, the arming flag could take only the third edge's bit, and
  such a frame was lost for every node.
* Waiting banks. A landed bank that the next turn has not yet taken is
  written over only while ``turn_open`` shows that the capture lands before
  that turn chooses its bank, that is, when the request reaches the core at
  least six ``clk_core`` edges before the edge that samples count 0. A later
  commit waits, and before the first accepted marker a commit goes into the
  bank that is not waiting. Before, such a commit sent the turn back to the
  bank that both commits replaced, or left the first turn after alignment
  without a bank.
* Assertions. ``filter_gain_follows_bank``, ``rounding_shift_follows_bank``
  and ``kick_shift_follows_bank`` hold for active buckets outside test mode.
  In shift the open clock gates load both banks at every edge, and the first
  two failed there.
* Wrapper reset. Only the wrappers' read and write registers take the
  synchronous reset. The address registers have none, and the basis wrapper
  registers its write address apart and selects it with the write register.
  ``make macro-reset-check`` checks that on the netlist.
* Interface notes. Eight rules that a reader had to guess are stated: the
  edge at which a write takes effect, COMMIT_BUSY in a core reset, kicks in
  flight at a core reset, a write as a busy bit falls, which slots the basis
  pairs read, the timing of CORE_IN_RESET, the reset read value with the core
  in reset, and framing in a turn without a bank.
* Derivative clock tree. The derivative's settings allow its register tree
  0.16 ns short of the latest macro branch (``cts_short_allowed``), where the
  base keeps 0.12 ns, since its extracted macro branches come out about
  0.1 ns earlier than the clock-tree estimate. Route-m4-04, built with
  0.12 ns, ended at 2.739 ns of insertion after its clock pass.

Figures, route-12 (120 MHz / 133 MHz) and route-m4-05:

=============================  =================================  =================================
Figure                         ``launeddas_wbd``                  ``launeddas_wbd_m4``
=============================  =================================  =================================
Setup, func, slow              +1.245 ns / +0.412 ns              +0.506 ns
Hold, func / shift, fast       +0.087 / +0.054 ns                 +0.090 / +0.050 ns
Insertion, max                 2.498 ns                           2.685 ns
Start utilization              52.39%                             52.20%
Power, timer / counted         17.36 / 20.29 mW (120 MHz)         20.72 / 24.35 mW
Scan flops, core / ring        2,495 / 536                        3,124 / 653
=============================  =================================  =================================

Release 1.7
-----------

Release 1.7 adds a 133 MHz grade of ``launeddas_wbd``, with ``clk_core`` at
7.5 ns, so the block takes 8.33 M bunches/s. One database is built for 7.5 ns
and signed off twice, against the specification's 120 MHz limits
(``signoff/launeddas_wbd.toml``) and against the grade's
(``signoff/launeddas_wbd_133.toml``, with the locked
``signoff/launeddas_wbd_133.limits.toml`` and
``designs/launeddas_wbd_133.json``). The function, register map, IDENT
(0x4C23), latency (34 cycles), ports, pins, die, macro origins, power grid,
spare grid and chain rules are those of release 1.6. The testbench and its
cases are held at release 1.6. ``launeddas_wbd_m4`` takes the new RTL at four
modes, is built again on its held outline and is signed off again at 120 MHz.

The layouts are run route-11 for the base and run route-m4-03 for the
derivative, and the release commit is 5fc0cfb, which adds the checksums of
both runs. ``signoff run signoff/launeddas_wbd.toml --record`` on route-11
gave SIGNOFF PASS with 29 checks, and ``signoff run
signoff/launeddas_wbd_133.toml --record`` on the same database gave SIGNOFF
PASS with 29 checks (in both, frozen, rebuilt, levels, faults and record do
not apply). Every project check passed on route-11, with ``make assertions``
at both grades. ``signoff run signoff/launeddas_wbd_m4.toml --record`` on
route-m4-03, after its clock pass, gave SIGNOFF PASS with 29 checks and met
the die-area goal of its locked limits, and every project check passed on it,
with ``make assertions`` at four modes. The release run (release-1.7,
``runs/release_1_7.rst``), ``make signoff`` in a clean clone of 5fc0cfb with
an empty ``HOME``, exited 0 in 62 minutes. It gave SIGNOFF PASS with 30
checks for each of the three configurations (lock and record included), every
project check passed at both levels, and both levels' netlists and final DEFs
were byte-identical to route-11 and route-m4-03.

Inside, it changes these:

* Period from the grade. ``constraints/func.sdc`` takes the ``clk_core``
  period from ``CORE_PERIOD_NS`` and stops without it. Each sign-off
  configuration sets it in its own ``func`` mode (8.333 ns at 120 MHz and for
  the derivative, 7.5 ns at 133 MHz), and the flow sets it from
  ``core_period_ns`` in its settings, 7.5 ns for the base and 8.333 ns for the
  derivative. The modes have moved from the common configuration into each
  configuration.
* Crossing and reset bound. Every crossing and the route from each reset pin
  are bounded by ``core_bound``, the period less its 0.25 ns setup
  uncertainty and rounded down to 0.1 ns (8.0 ns at 120 MHz, 7.2 ns at
  133 MHz). A fixed 8.0 ns would have been more than one period at 7.5 ns.
* Field registers. The fields that a bucket's bank selects for the arithmetic
  are taken out of the bank into registers ahead of their use, at no cost in
  latency: ``rounding_shift`` per mode and ``kick_shift`` at ``tag_load``, and
  ``filter_gain`` when the filtered amplitude loads. The bank-bit copies
  ``tag1_bank_rounding`` and ``tag1_bank_gain`` are gone. The accumulator
  clear is the register ``accumulate_clear``, loaded one edge ahead from the
  next slot position. Run grade-133-01 (route-10 timed at 7.5 ns, -0.409 ns
  and 63 endpoints) showed that every failing class started at a bank bit, a
  mode field or that clear (specification, Bucket tag).
* Assertions. ``rounding_shift_follows_bank``, ``kick_shift_follows_bank``,
  ``filter_gain_follows_bank`` and ``clear_at_position_3`` replace
  ``bank_copies_follow_tag1``. ``make assertions`` runs the base from
  ``design.json`` and from the grade's design file, each at its own period.
* Scan counts. The base has 2,502 core and 535 ring scan flops, with core
  chains of at most 417 flops, and the derivative 3,131 and 652, at most 522.
  Starting utilization is 52.18% at the base and 52.12% at the derivative.
* Hand-off views. The standalone constraints are written per grade, mode and
  corner (``launeddas_wbd_120_MODE_CORNER.sdc``,
  ``launeddas_wbd_133_MODE_CORNER.sdc``, and
  ``launeddas_wbd_m4_120_MODE_CORNER.sdc``). The Liberty models do not depend
  on the grade, so one set per mode and corner serves both, and
  ``scripts/check_liberty.tcl`` holds the models written at 120 MHz to flat
  timing at 133 MHz.
* Makefile. ``make signoff`` builds and signs off both levels side by side and
  the base at both grades, then ``make identity`` compares each level's
  netlist and final DEF with ``runs/release_1_7.md5``, which replaces ``make
  base-identity`` and ``runs/route_10.md5``.
* CI. ``make ci`` adds ``signoff run signoff/launeddas_wbd_133.toml --only
  lock,design,bench``, and ``--early`` of the same configuration on the base's
  placed database, which is now placed at 7.5 ns.
* Derivative's outline goal. The goal on ``die_area_um2`` is now in the
  derivative's locked limits, and its configuration's own copy is dropped.
* One functional ECO pass. The derivative takes one functional pass like the
  base. On the release 1.7 netlist the first pass leaves +0.446 ns by the
  flow's extraction, and the second pass of release 1.6 stopped in setup
  repair with RSZ-0074 (specification, Four-mode derivative).
* Clock pass. The derivative takes a clock pass after its capture pass
  (stage ``eco_clock``, ``flow/eco_clock.tcl``), and its final stage starts
  from it. The pass takes the fanout buffer above each leaf of a sink within
  10 ps of the 2.7 ns insertion limit from 8x to 16x drive and routes the
  touched nets again. Route-m4-03 had passed sign-off before it, but ``make
  clock-report-final`` failed on 2.704 ns at one leaf. The pass resized three
  buffers, and the final database gives 2.688 ns. The base's tree is within
  2.621 ns and takes no such pass.

Results against the limits. Both grades of the base are route-11, timed and
checked at each grade's period, and the derivative is route-m4-03 after its
clock pass. Timing is sign-off's, with its own extraction, 5% derates and the
specification's uncertainty.

==============================  =======================  ===========================  ===========================  ===========================
Figure                          Limit                    ``launeddas_wbd`` 120 MHz    ``launeddas_wbd`` 133 MHz    ``launeddas_wbd_m4``
==============================  =======================  ===========================  ===========================  ===========================
Latency, kick slices per cycle  at most 40 cycles, 1     34, 1.0                      34, 1.0                      34, 1.0
Placed cells                    at most 62,000 / 93,000  30,870                       the same database            34,197
Utilization, start / final      52% +- 0.5% at start     52.18% / 56.17%              the same database            52.12% / 56.75%
Setup, func, slow/typ/fast      no negative slack        +1.236 / +3.949 / +4.256 ns  +0.403 / +3.116 / +3.423 ns  +0.447 / +3.367 / +4.274 ns
Hold, func, slow/typ/fast       no negative slack        +0.280 / +0.156 / +0.085 ns  +0.280 / +0.156 / +0.085 ns  +0.240 / +0.137 / +0.079 ns
Hold, shift, slow/typ/fast      no negative slack        +0.275 / +0.155 / +0.077 ns  +0.275 / +0.155 / +0.077 ns  +0.240 / +0.137 / +0.078 ns
Capture hold, slow / fast       no negative slack        +0.142 / +0.024 ns           the same database            +0.097 / +0.041 ns
Insertion, slow, max / mean     at most 2.7 ns           2.621 / 2.529 ns             the same database            2.688 / 2.599 ns
Skew, slow / fast               at most 0.6 ns           0.277 / 0.111 ns             the same database            0.283 / 0.116 ns
Planned offsets                 within 150 ps of plan    within 37 ps                 the same database            within 28 ps
Hold buffers                    under 8% of cell area    0.98% (768 cells)            the same database            1.69% (1,582 cells)
Spares, worst row point         205 um                   201.5 um, 45 groups          the same database            186.0 um, 57 groups
Static IR drop, VDD / VSS       3% per rail              0.063% / 0.057%              0.070% / 0.063%              0.058% / 0.054%
Power, timer / counted          19.90 / 22.93 mW (base)  17.362 / 20.297 mW           18.838 / 21.872 mW, no       20.988 / 24.624 mW, no
                                                                                      target                       target
DRC, LVS                        clean, no waiver         0, clean                     the same database            0, clean
Coverage, lines / branches      sign-off's rules         98.36% / 98.08%              98.36% / 98.08%              98.36% / 97.75%
Mutants, all / control          sign-off's rules         29 of 30, 20 of 20           29 of 30, 20 of 20           29 of 30, 20 of 20
==============================  =======================  ===========================  ===========================  ===========================

The placed cells are those of sign-off's size check, buffers and ties set
aside, which the limit judges. The final databases hold 40,646 and 46,420
cells in all, the counts that release 1.6 gave for route-10 (38,475) and
route-m4-02 (45,803). The final utilization is that of ``make area-report``,
spares apart. The derivative also needs setup of at least +0.343 ns at the
slow corner, its bar since release 1.6.

Every class that grade-133-01 found failing at 7.5 ns passes on route-11. The
worst, the mode filter operands, went from -0.409 ns to +0.403 ns and is now
set by the read of ``u_history_a``, and the lane multiply keeps +0.782 ns
(specification, Bucket tag, and ``runs/route_11.rst``).

Closed in release 1.7:

* The block signs off at 133 MHz on the same database as at 120 MHz
  (route-11, SIGNOFF PASS with both configurations).
* The crossing and reset bounds follow the period, so they stay under one
  ``clk_core`` period at either grade.
* ``launeddas_wbd_m4`` signs off again at 120 MHz on its held outline with
  the release 1.7 RTL, with +0.447 ns of setup at the slow corner and its
  latest register at 2.688 ns after the clock pass (route-m4-03).
* ``.ci/run`` in a clean clone of commit 9778e35 with an empty HOME passed on
  4 CPUs in 15.4 minutes, inside the 20-minute aim.
* The review findings G1 to G3 of the release 1.7 plan are fixed or listed
  (design review, Release 1.7).

Open, none of which fails a check:

* The held bench locks the ring clock to six core periods for the sweeps of
  ``test=resets_core`` from the KICK_CLIPPED sweep on and for the
  table-landed checks of ``test=ring``, so at 7.5 ns those parts run at ratio
  6 and a 45 ns ring, not at the grade's 6.67. The status event sweep meets
  only 4 of the 20 phases of the status words at 7.5 ns (verification notes,
  Runs on the locked ring clock).
* The KICK_ENABLED join sweep times only the rise of the bit, and a copy with
  the bit one edge early passes the bench (verification notes, Known
  weaknesses).
* At 133 MHz a bank in which every field changes takes longer to write than a
  turn (integration notes, Release 1.7).
* The Liberty models carry no OCV derate or clock uncertainty, and the fill
  is the chip's to draw and to extract (integration notes).
* A core or ring reset can lose a status event on its way to STATUS
  (interface notes, STATUS).
* The cone copy ECO stage has not been run since release 1.1, and the
  metal-only stage not since release 1.3.
* The weaknesses listed in ``doc/verification.rst``.
* ``signoff/pending`` holds no row.

Release 1.6
-----------

Release 1.6 adds a second flat level, ``launeddas_wbd_m4``, the same RTL at
``MODES`` = 4, hardened beside ``launeddas_wbd``, which stays as released in
1.5. Four modes are the requirements' planned count and use the ``_b`` basis
and history macros in full. IDENT reads 0x4C24 at four modes. Both levels keep
the ports, pin order and sides, clocks, modes, the specification's limits, the
latency of 34 cycles, the macros and their three columns, the power grid
rules, clock gating, the spare rule and the chain rule of release 1.5, and
``make signoff`` builds and signs off both.

The derivative's layout is run route-m4-02 (commit 401cb29). ``signoff run
signoff/launeddas_wbd_m4.toml --record`` on it gave SIGNOFF PASS with 29
checks, and every project check passed on it. The base was rebuilt with the
release 1.6 scripts to its final database, and its synthesized netlist and
final DEF are byte-identical to route-10's (``make base-identity``). Its
project checks passed on that rebuild, and with the new bench sign-off's
bench, power and record checks gave the figures of release 1.5 (record 7 of
7, 41,196 workload cycles, 17.065 mW).

Inside, it changes these:

* Level. ``flow/launeddas_wbd_m4.tcl`` holds the derivative's own settings
  (``MODES``, define, scan counts, outline, spare grid), which
  ``flow/settings.tcl`` reads at its end when ``DESIGN`` names the derivative.
  ``designs/launeddas_wbd_m4.json`` is its design file, and
  ``tests/cases/m4`` holds its cases, made by the model at four modes.
* Define. The top file takes its module name and the default of ``MODES`` from
  ``LAUNEDDAS_WBD_M4``, set by the derivative's design file (RTL and bench
  defines) and by ``rtl_defines`` in its settings. With the define unset the
  file reads as before, and the base's synthesized netlist is byte-identical
  to route-10's. A top file with one instance was not used, since flattening
  would rename everything that the flow and the crossing table look up.
  The header is made of whole-line ``ifdef`` blocks, because in its first,
  inline form sign-off's mutant build found no top module and caught no
  mutant (verification notes, Release 1.6).
* Floorplan derivation. Release 1.0's derivation (core from utilization, the
  2:1 die, rows, equal macro gaps, pin slots) is a path of the floorplan stage
  again, chosen by ``derive_outline`` (``DERIVE_OUTLINE=1``). It ran once for
  the derivative and printed its numbers in the form of the settings, where
  they are held (specification, Four-mode derivative). The base leaves the
  setting unset and keeps release 1.0's numbers.
* Rows in wide gaps. The floorplan stage removes every row segment that lies
  wholly between two macro columns. The derivative's gaps of 66.56 um kept
  136 such segments, whose rails the power grid could not reach and which lay
  outside every spare band. The base's gaps keep none.
* Stitch carry rule. A gated group that does not fit the chain being filled is
  still carried over to open the next chain, but one that would overfill that
  chain together with the groups already carried there waits for a later one.
  At four modes each bank's mode field is 468 flops behind one gate, against
  chains of 518.
* Spare grid. The derivative has 4 x 4 groups in every band and the 3 x 3
  dense share, 57 groups of 912 cells and 11,790 um2. The base keeps its
  45 groups.
* Scan counts. The derivative has 3,106 core and 652 ring scan flops, so six
  core chains of at most 518 flops and two ring chains of 326, 20.72 us a
  load. The base keeps 2,479 and 535 with chains of at most 414.
* Second functional ECO pass. The derivative repairs setup a second time from
  the extraction of the first pass, because the first pass times the buffers
  that it adds on long wires before they are routed. In route-m4-01 the first
  pass left +0.259 ns with such a 1x buffer on the worst path, and in
  route-m4-02 the second pass sized it up (specification, Four-mode
  derivative). The base keeps its single pass.
* Bench. ``test=resets_core`` ends with a KICK_ENABLED join sweep, which a
  copy of the RTL with KICK_ENABLED one ``clk_core`` edge late fails at both
  levels, where it passed every run before. The model writes the cases of
  both levels, those of the derivative in ``tests/cases/m4`` with every mode
  active in the workload, and pytest (44 tests) compares both sets with a
  fresh run. A whole four-mode bank takes 42 frames (10.5 us), more than a
  turn, so the bench writes a case's second configuration before the stream
  starts.
* Makefile levels. ``DESIGN`` selects the level, its build folder
  (``build/flow`` or ``build/m4``), pin table, design file and sign-off
  configuration. ``make signoff`` runs ``level-signoff`` for each level and
  then ``base-identity``, which compares the base's synthesized netlist and
  final DEF with route-10's checksums in ``runs/route_10.md5``. The derivative
  has no power target, so its power breakdown is only recorded.
* CI. ``make ci`` runs lock, design, bench, coverage, mutants and ``make
  assertions`` for each level, the base's flow through placement with its
  pin-table and floorplan checks and ``signoff run --early`` on its placed
  database, and the derivative's flow through the power grid with its
  pin-table check and ``--early`` on its synthesized netlist. ``make
  assertions`` takes the level's design file and leaves out the two
  paired-slice labels at four modes.
* Pin table. ``doc/pin_table_m4.rst`` gives the derivative's pins in the
  base's order, sides and layers, with positions from its own edges, and
  ``make DESIGN=launeddas_wbd_m4 pin-table-check`` compares it with the table
  generated after the power grid stage.
* Sign-off configuration split. ``signoff/launeddas_wbd.common.toml`` holds
  what both levels share, and each level's own configuration
  (``signoff/launeddas_wbd.toml``, ``signoff/launeddas_wbd_m4.toml``) its
  design file, outline goals and power sources, beside its own limits file.
  The derivative's limits set a ceiling of 93,000 cells.

Structure of the two levels:

=============================  ===============================  ======================================
Figure                         ``launeddas_wbd`` (release 1.5)  ``launeddas_wbd_m4``
=============================  ===============================  ======================================
Scan netlist cells, area       28,837, 468,436 um2              33,744, 564,160 um2 (synth-m4-01)
Scan flops, core / ring        2,479 / 535                      3,106 / 652 (synth-m4-01)
Kept bank-bit registers        7 of 7                           9 of 9 (route-m4-02)
Die                            2077.92 x 1038.96 um             2130.72 x 1065.36 um (floorplan-m4-01)
Core, rows                     2057.76 x 990.36 um, 262         2110.56 x 1047.06 um, 277
Gap between macro columns      40.16 um                         66.56 um
Chains, longest core / ring    414 / 268                        at most 518 / 326
Needed register mean, slow     2.578 ns                         2.553 ns (cts-m4-01, placed)
=============================  ===============================  ======================================

The needed mean of cts-m4-01 left 0.147 ns under the 2.7 ns limit, more than
the 0.1 ns below which the offsets would have been planned again, so the
derivative keeps the base's skew schedule.

Results against the specification's limits. The base's figures are those of
route-10, but for its worst spare distance, which floorplan-m4-01 measured on
the base's floorplan. The derivative's are those of route-m4-02 and its
sign-off run. Timing is sign-off's, with its own extraction, 5% derates and
the specification's uncertainty. Insertion and skew are those of the
``clk_core`` registers, gated ones included.

==============================  ============================  ============================  ============================
Figure                          Limit                         ``launeddas_wbd``             ``launeddas_wbd_m4``
==============================  ============================  ============================  ============================
Latency, kick slices per cycle  at most 40 cycles, 1          34, 1.0                       34, 1.0
Placed cells                    at most 62,000 / 93,000       38,475                        45,803
Utilization, start / final      52% +- 0.5% at start          51.62% / 55.54%               51.94% / 56.55%
Setup, func, slow/typ/fast      +0.343 ns at slow (aim)       +0.424 / +3.421 / +4.012 ns   +0.359 / +3.346 / +4.043 ns
Hold, func, slow/typ/fast       no negative slack             +0.236 / +0.145 / +0.081 ns   +0.267 / +0.151 / +0.085 ns
Hold, shift, slow/typ/fast      no negative slack             +0.236 / +0.145 / +0.081 ns   +0.239 / +0.136 / +0.074 ns
Capture hold, slow / fast       no negative slack             +0.162 / +0.060 ns            +0.142 / +0.021 ns
Insertion, slow, max / mean     at most 2.7 ns                2.630 / 2.531 ns              2.579 / 2.505 ns
Skew, slow / fast               at most 0.6 ns                0.297 / 0.118 ns              0.253 / 0.112 ns
Planned offsets                 within 150 ps of plan         within 38 ps                  within 44 ps
Hold buffers                    under 8% of cell area         0.81% (619 cells)             1.60% (1,465 cells)
Spares, worst row point         205 um                        201.5 um, 45 groups           186.0 um, 57 groups
Static IR drop, VDD / VSS       3% per rail                   0.08% / 0.07%                 0.063% / 0.052%
Power, timer / counted          19.90 / 22.93 mW (base)       17.065 / 20.000 mW            20.601 / 24.236 mW
DRC, LVS                        clean, no waiver              0, clean                      0, clean
Coverage, lines / branches      sign-off's rules              98.34% / 98.04%               98.34% / 97.71%
Mutants, all / control          sign-off's rules              29 of 30, 20 of 20            29 of 30, 20 of 20
==============================  ============================  ============================  ============================

The derivative's setup in ``shift`` is +20.709, +21.636 and +22.156 ns at the
slow, typical and fast corners, its IR drop 0.757 mV on VDD and 0.62 mV on
VSS, and ``make density`` finds no rule broken. Its power, on its own workload
at the typical corner, is 6.453 mW of clock, 9.408 mW sequential, 3.895 mW
combinational and 0.846 mW of macros by the timer. With the macros taken from
the accesses counted in the workload (4.481 mW) it is 24.236 mW. The
derivative has no power target.

The skew schedule, planned against achieved arrival at the macro clock pins
(mean over the group, less the mean ``clk_core`` register arrival, extracted
parasitics, ``make clock-report-final``), in ns:

============  ========  ========  ========  ========  ========  ========
Group         Plan      Base      m4        Plan      Base      m4
              slow      slow      slow      fast      fast      fast
============  ========  ========  ========  ========  ========  ========
basis_ram     -0.800    -0.815    -0.805    -0.350    -0.331    -0.323
history_ram   -1.200    -1.180    -1.180    -0.520    -0.482    -0.476
============  ========  ========  ========  ========  ========  ========

Closed in release 1.6:

* The four-mode block of the requirements' plan signs off in both modes at
  all three corners, with setup at the slow corner above the bar of
  +0.343 ns that the base has held since release 1.0.
* A copy of the RTL with KICK_ENABLED one ``clk_core`` edge late now fails
  the bench at both levels (verification notes, Known weaknesses).
* ``make signoff`` in a clean clone of the release commit 401cb29 built both
  levels, gave SIGNOFF PASS at each with ``lock`` and ``record``, passed every
  project check and found the base byte-identical to route-10, in 162.0
  minutes (run release-1.6, ``runs/release_1_6.rst``).

Open, none of which fails a check:

* The KICK_ENABLED join sweep times only the rise of the bit, and a copy with
  the bit one edge early passes the bench (verification notes, Known
  weaknesses).
* The derivative's hold in scan capture is +0.021 ns at the fast corner, on a
  ring to core path.
* At four modes one branch of ``mode_filter.sv`` cannot be reached and is
  counted as uncovered.
* The Liberty models carry no OCV derate or clock uncertainty, and the fill
  is the chip's to draw and to extract (integration notes).
* A core or ring reset can lose a status event on its way to STATUS
  (interface notes, STATUS).
* The cone copy ECO stage has not been run since release 1.1, and the
  metal-only stage not since release 1.3.
* The weaknesses listed in ``doc/verification.rst``.
* ``signoff/pending`` is empty.

Release 1.5
-----------

Release 1.5 is a base-layer build for power at
unchanged function. Ports, pins, outline, floorplan, macro placement, power
grid, clocks, modes, skew schedule, limits, latency, register map (IDENT
0x4C23), chains and spare groups are those of release 1.4, and the testbench
and its cases are held at release 1.4. Two changes are made inside:

* Clock gates on the rarely loaded core registers (the two configuration banks
  with one gate per destination unit and the table word staging), which lose their
  recirculating multiplexers.
* Half-rate reads of ``u_proj_basis_b`` and ``u_resyn_basis_b`` at
  ``MODES`` = 3. Mode 2's coefficients of slices 2j and 2j + 1 share one word,
  written half by half through the bit mask, and the odd slice takes the upper
  half of the even slice's read while A_DOUT holds.

The figures below are those of run route-10 (``runs/route_10.rst``, commit
4c5c9f9), which gave SIGNOFF PASS, as did ``make signoff`` in a clean
clone of the release commit 334896f (run release-1.5,
``runs/release_1_5.rst``). Release 1.4 rebuilds from its own commit, dd1d9c1.
Releases 1.0 to 1.4 are described below.

Timing is sign-off's, with its own extraction, 5% derates and the
specification's uncertainty. Insertion and skew include the gated sinks. The
setup and power goals are release 1.5's, the power 15% under release 1.4 in
each figure. The timer's goal is set on ``power_mw`` in
``signoff/launeddas_wbd.toml``.

=============================================  ====================================  ==================================================
Target                                         Limit                                 Measured
=============================================  ====================================  ==================================================
Throughput (``FIGURE kick_slices_per_cycle``)  1 kick slice per cycle                1.0 (bench workload)
Latency (``FIGURE latency_cycles``)            at most 40 cycles, fixed              34, the same for every bunch
Placed cells                                   about 31,000 (``MODES`` 2 to 4)       38,475 at ``MODES`` = 3 after routing
Outline                                        2:1, die 2,148,000 to 2,170,000 um2,  die 2077.92 x 1038.96 um (2,158,876 um2),
                                               52% starting utilization              51.62% at start, 55.54% final (spares apart)
Setup, func, slow / typ / fast                 no negative slack, +0.343 ns at slow  +0.424 ns / +3.421 / +4.012 ns
Hold, func, slow / typ / fast                  no negative slack                     +0.236 / +0.145 / +0.081 ns
Setup, shift, slow / typ / fast                no negative slack                     +20.565 / +21.545 / +22.094 ns
Hold, shift, slow / typ / fast                 no negative slack                     +0.236 / +0.145 / +0.081 ns
Hold in scan capture, slow / fast              no negative slack                     +0.162 / +0.060 ns (project script)
Insertion delay, unskewed sinks                at most 2.7 ns                        2.630 ns max, 2.531 mean (``clk_core``, slow)
Skew among unskewed sinks                      at most 0.6 ns                        0.297 ns slow, 0.118 ns fast
Planned offsets                                within 150 ps of plan                 all four within 38 ps
Hold buffers                                   under 8% of cell area                 0.81% (619 cells, 4,514 um2)
Static IR drop                                 3% per rail                           0.08% VDD, 0.07% VSS (0.93 mV)
Power, workload, typical, timer                at most 19.90 mW (23.41 mW before)    17.07 mW
Power, workload, typical, counted accesses     at most 0.85 x 26.97 mW (22.93 mW)    20.00 mW
DRC and LVS                                    clean, no waiver                      0 markers, LVS clean
Metal density                                  no window above the kit's maximum     highest window 34.33% (Activ, limit 65%)
=============================================  ====================================  ==================================================

The timer weights a macro read by the product of the duties of A_MEN and
A_REN, which are one waveform during reads, so a macro that reads on a
fraction f of the cycles is counted at about f squared of its read energy. The
second power figure therefore takes the macros from the accesses counted in
the workload (``make power-breakdown``, ``runs/route_10.rst``).

The skew schedule, planned against achieved arrival at the macro clock pins
(mean over the group, less the mean ``clk_core`` register arrival, extracted
parasitics, ``make clock-report-final``):

============  =========  ================  =========  ================
Group         Plan slow  Achieved slow     Plan fast  Achieved fast
============  =========  ================  =========  ================
basis_ram     -0.800     -0.815            -0.350     -0.331
history_ram   -1.200     -1.180            -0.520     -0.482
============  =========  ================  =========  ================

Closed in release 1.5:

* Power on the workload at the typical corner, at least 15% under release 1.4
  in both figures: 17.07 mW by the timer (27.1% under 23.41 mW) and 20.00 mW
  with counted macro accesses (25.9% under 26.97 mW), with the breakdown by
  group, macro and unit that release 1.4 lacked (``runs/power_01.rst``,
  ``runs/route_10.rst``).
* Setup at the slow corner at +0.424 ns, at least release 1.0's
  +0.343 ns. What each measure cost in slack is in ``runs/route_10.rst``.

Open, none of which fails a check:

* The odd slice of a ``_b`` basis macro depends on A_DOUT holding after the
  even slice's read. The held bench sees a stray write there only through one
  outcome, so the RTL assertion that ties each odd use to its even read is the
  main guard (``make assertions``).
* The Liberty models carry no OCV derate or clock uncertainty, and the fill
  is the chip's to draw and to extract (integration notes).
* A core or ring reset can lose a status event on its way to STATUS
  (interface notes, STATUS).
* The cone copy ECO stage has not been run since release 1.1, and the
  metal-only stage not since release 1.3.
* The weaknesses listed in ``doc/verification.rst``.
* ``signoff/pending`` was empty at release 1.5.

Release 1.4
-----------

Release 1.4 is a base-layer build with the ports, pins, outline, macro
placement and power grid of releases 1.0 to 1.3. Every ``slice_*`` input now
ends at a port register, which removes the west port path that limited
releases 1.2 and 1.3 and the late clock branch that propped it up, and the
latency becomes 34 cycles. TABLE_LANDED, which release 1.3 held on a spare
flop, is in the RTL of record on a scan chain, and IDENT reads 0x4C23. Its
figures are those of run route-08 (``runs/route_08.rst``): SIGNOFF PASS with
setup at +0.522 ns at the slow corner, against release 1.0's +0.343 ns. ``make
signoff`` in a clean clone of the release commit dd1d9c1 (run release-1.4,
``runs/release_1_4.rst``) rebuilt it with a final DEF byte-identical to
route-08's, passed every project check and gave SIGNOFF PASS, ``lock`` and
``record`` included, in 60.2 minutes on 8 cores.

It keeps the ports, pin shapes, positions and order
(``doc/pin_table.rst`` is unchanged and compared in CI), the die and core
boxes, the floorplan held as numbers, macro placement and orientation, the
power grid and its TopMetal1 pins, the clocks, modes and skew-schedule plan,
every limit, and the 45 spare groups on their grid. Inside, it changes these:

* Every ``slice_*`` input goes straight to a port register (``slice_input.sv``,
  commit aa7fb16). The turn counter, marker check, set register and tag take
  the port registers, and the framing bits and the data get a second stage
  beside each other, so the framing check stays one edge behind the tag. That
  is 19 new core flops. Every step from the tag on moves one edge later, and
  the latency is 34 cycles for every bunch, with six in reserve
  (specification, Pipeline and latency).
* KICK_ENABLED, TURN_MARKER_ERROR and SLOT_FRAMING_ERROR join the status word
  at the second ``clk_core`` edge after the edge that samples the input, and
  the eight-edge bound of the interface notes holds.
* TABLE_LANDED (STATUS bit 5) is ``table_landed_flag`` in ``ring_node.sv``, an
  ordinary ring-domain scan flop, with release 1.3's outcome meanings and
  reset cases. IDENT REVISION is 2, so IDENT reads 0x4C23.
* The clock tree stage has no late branch (``late_registers`` and its options
  are gone), and the basis address registers are on ordinary leaves.
* The scan split is derived again from 2,477 core and 535 ring flops: six core
  chains of at most 413 flops and two ring chains, 16.5 us a load.
  ``check-floorplan`` compares each domain's count with the specification's.
* ``eco/eco2`` and ``signoff/launeddas_wbd_eco2.toml`` are gone from main. The
  metal-only and cone copy stages and their scripts stay for the next change.

==================================  =============================  =============================  =============================
Figure                              Release 1.2 (route-07)         Release 1.3 (eco-02)           Release 1.4 (route-08)
==================================  =============================  =============================  =============================
Setup, func, slow/typ/fast          +0.163/+1.944/+2.969 ns        +0.163/+1.944/+2.969 ns        +0.522/+3.484/+4.007 ns
Hold, func, slow/typ/fast           +0.284/+0.164/+0.086 ns        +0.282/+0.163/+0.085 ns        +0.281/+0.157/+0.081 ns
Hold, shift, slow/typ/fast          +0.239/+0.127/+0.065 ns        +0.238/+0.126/+0.065 ns        +0.197/+0.107/+0.055 ns
Worst setup class, func, slow       ``slice_turn_start`` to        the same                       ``filter_mode`` to
                                    ``u_proj_basis_*/addr_q``                                     ``gain_im`` (gain select)
Insertion, slow, max                2.677 ns (late branch)         2.677 ns                       2.482 ns
Latency                             33 cycles                      33 cycles                      34 cycles
IDENT                               0x4C03                         0x4C13                         0x4C23
Scan flops, core / ring             2,458 / 534                    2,458 / 534 (+1 unscanned)     2,477 / 535
Longest chain, one load             410, 16.4 us                   410, 16.4 us                   413, 16.5 us
Starting utilization                52.12%                         52.12%                         52.22%
Cells, area                         39,723, 562,566 um2            39,723, 562,566 um2            39,779, 564,643 um2
Power (workload)                    23.5 mW                        23.0 mW                        23.4 mW
==================================  =============================  =============================  =============================

The measured figures are those of release 1.4 (run route-08). Timing is
sign-off's, with its own extraction, 5% derates and the specification's
uncertainty.

=============================================  ====================================  ==================================================
Target                                         Specification's limit                 Measured
=============================================  ====================================  ==================================================
Throughput (``FIGURE kick_slices_per_cycle``)  1 kick slice per cycle                1.0 (bench workload)
Latency (``FIGURE latency_cycles``)            at most 40 cycles, fixed              34, the same for every bunch
Placed cells                                   about 31,000 (``MODES`` 2 to 4)       39,779 at ``MODES`` = 3 after routing
Outline                                        2:1, die 2,148,000 to 2,170,000 um2,  die 2077.92 x 1038.96 um (2,158,876 um2),
                                               52% starting utilization              52.22% at start, 55.89% final (spares apart)
Setup, func, slow / typ / fast                 no negative slack                     +0.522 / +3.484 / +4.007 ns, TNS 0
Hold, func, slow / typ / fast                  no negative slack                     +0.281 / +0.157 / +0.081 ns
Setup, shift, slow / typ / fast                no negative slack                     +20.779 / +21.677 / +22.173 ns
Hold, shift, slow / typ / fast                 no negative slack                     +0.197 / +0.107 / +0.055 ns
Hold in scan capture, slow / fast              no negative slack                     +0.197 / +0.055 ns (project script)
Insertion delay, unskewed sinks                at most 2.7 ns                        2.482 ns max, 2.407 mean (clk_core, slow)
Skew among unskewed sinks                      at most 0.6 ns                        0.233 ns slow, 0.091 fast
Planned offsets                                within 150 ps of plan                 all four within 70 ps
Hold buffers                                   under 8% of cell area                 0.11% (81 cells, 617 um2)
Static IR drop                                 3% per rail                           0.08% VDD, 0.06% VSS (0.96 mV)
Power (workload, typical)                      none given                            23.4 mW
DRC and LVS                                    clean, no waiver                      0 markers, LVS clean
Metal density                                  no window above the kit's maximum     highest window 34.26% (Activ, limit 65%)
=============================================  ====================================  ==================================================

The skew schedule, planned against achieved arrival at the macro clock pins
(mean over the group, less the mean ``clk_core`` register arrival, extracted
parasitics, ``make clock-report-final``):

============  ========  ========  =========  =========
Group         Plan      Achieved  Plan       Achieved
              slow      slow      fast       fast
============  ========  ========  =========  =========
basis_ram     -0.800    -0.765    -0.350     -0.309
history_ram   -1.200    -1.270    -0.520     -0.519
============  ========  ========  =========  =========

Closed in release 1.4:

* The setup miss of releases 1.2 and 1.3, at its cause. The west stream's
  classes end at the port registers, the turn counter's path to the basis
  address registers has a whole period, and setup at the slow corner is
  +0.522 ns against the aim of +0.343 ns. The new worst class is the gain
  select of the filtered mode into the gain multiplier in ``mode_filter.sv``.
* The late clock branch and its 23 ps margin to the insertion limit. The
  latest register is at 2.482 ns.
* Release 1.3's scan gap: the TABLE_LANDED flop is on ring chain 6.

Open, none of which fails a check:

* The Liberty models carry no OCV derate or clock uncertainty. The chip
  applies them (integration notes).
* The fill is the chip's to draw and to extract.
* A core or ring reset can lose a status event on its way to STATUS
  (interface notes, STATUS).
* The cone copy ECO stage has not been run since release 1.1, and the
  metal-only stage not since release 1.3.
* The weaknesses listed in ``doc/verification.rst``.
* ``signoff/pending`` is empty at release 1.4.

The RTL was frozen as of commit 1402aa7 for releases 1.2 and 1.3, and
release 1.3's change lived in ``eco/eco2`` as patches. It reopened for release
1.4 for two changes, each with the report that asked for it:

* The registered west stream, for the worst path of route-07's sign-off
  (``slice_turn_start`` to ``u_proj_basis_b/addr_q[5]``, +0.163 ns, a port
  path with 4.78 ns of budget through some 20 gates).
* TABLE_LANDED and REVISION 2 in the RTL of record, for the scan gap of
  release 1.3 (``doc/verification.rst``).

The RTL was frozen again as of commit aa7fb16.

Release 1.3
-----------

Release 1.3 is a metal-only ECO on release 1.2's spare cells and the first
change made on them. It keeps every cell, the base layers, TopVia1 and
TopMetal1 of release 1.2 and changes only Metal1 to Metal5 and Via1 to Via4.
What the host sees:

* STATUS bit 5, TABLE_LANDED, sticky and cleared by writing one. It is set at
  the ``clk_ring`` edge at which TABLE_BUSY falls for a table write whose word
  is in its macro. STATUS still resets to 0x0100.
* IDENT bits 7:4, REVISION, read 1, so IDENT reads 0x4C13 (0x4C03 before).
* The interface notes give the outcome bits' meaning and correct the old
  statement that nothing lands after a ring reset during a table write.

It was built as an ECO of the project's form, and its release commit c0df3b4
still builds it with ``make signoff`` in a clean clone (run release-1.3).
There, main's RTL, constraints and flow are release 1.2's, so ``make gds``
builds release 1.2, the patches in ``eco/eco2`` change a copy of the RTL,
model, bench and interface notes, and ``signoff/launeddas_wbd_eco2.toml`` is
the ECO's sign-off configuration with the locked limits. The gate-level change
is ``eco/eco2/edit.tcl``, a short script of database edits run by
``flow/eco_metal.tcl`` on release 1.2's final database (specification, Using a
spare and Functional ECO):

* The write strobe of STATUS, the load enable of ``read_value`` and the STATUS
  and IDENT decodes of ``in_data`` have no names after synthesis, so
  ``scripts/eco_nodes.py`` finds them by function in the D cones of
  ``sticky[8..15]`` and ``read_value[*]``.
* The edit takes one spare flop and eight spare gates from four groups
  (``eco/eco2/used_spares.txt``), clocks the flop from the nearest ungated
  ring leaf under the fanout limit and resets it from the ring node's reset.
  ``SCE`` and ``SCD`` stay tied low. Each new read term is gated with the load
  enable, so other reads are not corrupted.
* No cell is added, removed, moved or sized, no repair pass runs, and every
  spare and tie net keeps dont_touch. Only the 27 nets whose pins changed lose
  their wires, and routing is incremental (0 overflow, 0 antenna
  violations).

In that commit the ECO eco2 is built with ``make ECO=eco2 BUILD=build/eco2
synth gds``. The synthesis of the patched RTL is not read by the metal-only
stages, but sign-off compares the final netlist with it.

==================================  =============================  ==============================================
Figure                              Release 1.2 (route-07)         Release 1.3 (eco-02)
==================================  =============================  ==============================================
Setup, func, slow/typ/fast          +0.163/+1.944/+2.969 ns        +0.163/+1.944/+2.969 ns
Hold, func, slow/typ/fast           +0.284/+0.164/+0.086 ns        +0.282/+0.163/+0.085 ns
Hold, shift, slow/typ/fast          +0.239/+0.127/+0.065 ns        +0.238/+0.126/+0.065 ns
Cells added/removed/resized/moved   --                             0/0/0/0 (goals of ``frozen``)
Nets rerouted                       --                             28 (27 with changed pins, one neighbour;
                                                                   goal 27 to 40), no supply net
Spares used                         none                           9 in 4 groups (711 left tied)
Changed masks                       all                            Metal1 to Metal5 and Via1 to Via4 (drawing)
Scan flops (unscanned flops)        2,992 (0)                      2,992 (1, the TABLE_LANDED flop)
Power (workload)                    23.5 mW                        23.0 mW (longer bench workload)
==================================  =============================  ==============================================

The project checks of release 1.2 all pass on the ECO's final database, and
three more cover the ECO: ``eco-except-check`` (the ``frozen`` except list
names the used spare flop, which is a new clock sink), ``eco-rerouted`` (no
supply net changed) and ``mask-changes`` (a layer-by-layer comparison of the
two GDS files, which fails on any change outside Metal1 to Metal5 and Via1 to
Via4). The area report checks the used spares against the committed list.
The abstract LEF is unchanged but for its header line.

Not covered by scan: ``spare_g42_sdfrbp_0``, which holds TABLE_LANDED, is on
no chain, and the three gates of its D cone (o21ai, nand2, and2) are observed
only through it. Release 1.2's setup miss stands unchanged in release 1.3.
Release 1.4 closes both.

Release 1.2
-----------

Release 1.2 was a base-layer re-spin with KICK_CLIPPED in the RTL, 45 groups
of spare cells and six core and two ring chains. It rebuilds from its release
commit, 2cb8558, with ``make signoff`` in a clean clone (run release-1.2).

It keeps every port, pin shape, pin position and pin order, the
outline, the macro placement, the power grid, the clocks and modes, the skew
schedule's plan and every limit. ``doc/pin_table.rst`` is unchanged. Inside,
it changes these:

* KICK_CLIPPED is in the RTL, model and testbench of record (commit f7c0a27),
  with the threshold-pair compare that release 1.1 signed off. Its event now
  passes one more ``clk_core`` register in ``kick_output.sv`` and still
  reaches STATUS within the eight ``clk_ring`` edges of the interface notes.
* The bank bit of ``tag1`` is held in seven registers: ``tag1_bank``, one
  ``tag1_bank_rounding`` per mode for the two projection lanes of that mode,
  and one ``tag1_bank_gain`` per mode (commits f5a9976 and 1402aa7).
  Synthesis keeps them by name and stops unless all seven survive
  (``build/flow/synth/copies.rpt``).
* 45 groups of 16 spare cells (720 cells, 9,308 um2) are placed after global
  placement by ``flow/spares.tcl``, tied off, dont_touch and fixed
  (specification, Spare cells).
* Six core chains (``scan_in``/``scan_out`` 0 to 5) and two ring chains (6 and
  7) replace the seven core chains and one ring chain of release 1.1. No chain
  crosses a domain, chains are balanced within 10% in each domain, and the
  longest has 410 flops against 534 before. The functional output constraints
  of ``scan_out[6]`` are now on ``clk_ring``.
* The floorplan of release 1.0 is held as numbers in ``flow/settings.tcl``
  (specification, Floorplan), and CI compares the pin table generated after
  the power grid stage with ``doc/pin_table.rst``.
* ``eco/`` and ``signoff/launeddas_wbd_eco1.toml`` are gone from main. The ECO
  stage stays for a later change (specification, Functional ECO).

The layout is run route-07 (commit b097f21), the third of release 1.2. Since
the first, route-05, two flow changes decide its timing and its views:

* The 18 address and write registers of the projection basis macros
  (``u_proj_basis_*/addr_q``, ``write_q``) are clocked late by the clock tree
  stage, with one buffer behind each of their leaves. The stage adds no buffer
  that would take a register past 2.67 ns of insertion after the tree (flow
  settings ``late_registers``, ``late_delay``, ``late_step`` and
  ``late_insertion_limit``, and specification, Clock-skew schedule). Their
  input class from ``slice_turn_start`` was the worst path of route-05, at
  +0.100 ns at sign-off. Route-06 gave them two buffers per leaf and reached
  +0.207 ns, but with 2.776 ns of insertion, over the 2.7 ns limit. In
  route-07 they reach 2.677 ns after routing, and the class is at +0.163 ns.
* Output buffers more than 100 um from their pin are moved to the core edge
  at the pin before placement repair. Route-06 failed the hand-off Liberty
  check on ``ring_out_data[0]`` and ``[1]``, whose buffers sat 390 um from
  their pins.

``make clock-report-final`` now fails on insertion over 2.7 ns, skew over
0.6 ns or local skew over 0.3 ns, and every constraint check allows unclocked
register pins only on ``spare_*/CLK`` (``flow/clock_check.tcl``).

==================================  =============================  ==============================================
Figure                              Release 1.1                    Release 1.2
==================================  =============================  ==============================================
Scan flops, ``clk_core``            2,451                          2,458
Scan flops, ``clk_ring``            534                            534
Chains, longest                     7 core + 1 ring, 534           6 core + 2 ring, 410
One shift load at 25 MHz            21.4 us                        16.4 us
Spare cells                         none                           720 in 45 groups, 9,308 um2
Registers holding the bank bit      1                              7
Starting utilization                52.09%                         52.12%
Worst setup path, func, slow        clip flag, +0.168 ns           ``slice_turn_start`` to ``addr_q``, +0.163 ns
Bank-bit class, func, slow          +0.343 ns (release 1.0)        +0.490 ns, worst copy (bank-bit report)
Cells, area                         39,527, 558,801 um2            39,723, 562,566 um2
Utilization (final)                 56.06%                         56.24%
Largest distance to a spare group   --                             201.5 um (limit 205 um)
Power (workload)                    23.9 mW                        23.5 mW
==================================  =============================  ==============================================

The scan flop counts are those of the synthesized netlist of commit 1402aa7,
and the chain lengths follow from them (specification, Scan chains). The other
figures of release 1.2 are those of run route-07.

Closed in release 1.2:

* KICK_CLIPPED in the RTL of record, so that synthesis, scan, placement and
  the clock tree see it, and every netlist check covers it.
* The bank bit's repeater chains, open since release 1.0, and the clip flag
  path, the worst of release 1.1, each fixed at its cause in the RTL. On
  route-07's final database the worst bank-bit copy has +0.490 ns and the
  clip flag register ``u_kick_output/clipped_slice_reg`` +1.502 ns (the
  flow's own extracted timing at the slow corner).
* Shift time. The ring chain no longer sets the length of a load, and the
  specification's 10% balance holds in each domain.
* A floorplan that no longer moves with the netlist's area, and a pin table
  that CI checks.
* A reserve of spare cells within 205 um of every row point.

Missed in release 1.2:

* Setup in ``func`` at the slow corner is +0.163 ns in route-07. Release 1.2
  was to end no worse than release 1.1 (+0.168 ns), with release 1.0's
  +0.343 ns as its aim, and it reaches neither. The worst class is
  ``slice_turn_start`` to the basis address registers. It passes some 20
  gates from the west pin, and as a port path it loses the 5% derate on both
  ends of the tree, since its budget counts from the mean register arrival.
  The late clock of those registers is bounded by the 2.7 ns insertion limit,
  and the RTL is frozen. The miss is listed in ``signoff/pending``.

Open, none of which fails a check:

* The Liberty models carry no OCV derate or clock uncertainty. The chip
  applies them (integration notes).
* The fill is the chip's to draw and to extract.
* A core or ring reset can lose a status event on its way to STATUS, and for
  KICK_CLIPPED a core reset before the second ``clk_core`` edge after the kick
  always does (interface notes, STATUS).
* No script used a spare in release 1.2. Release 1.3 is the first change made
  on them. The cone copy ECO stage, which adds cells, has not been run on the
  release 1.2 database.
* The weaknesses listed in ``doc/verification.rst``.
* ``signoff/pending`` held one entry, the setup miss above.

The RTL was frozen as of commit e7a4777 for releases 1.0 and 1.1, and release
1.1's change lived in ``eco/`` as a patch. It reopened for release 1.2 for
three changes, each with the report that asked for it:

* KICK_CLIPPED (commit f7c0a27), signed off in release 1.1 as ECO eco-01 and
  taken into the RTL of record unchanged.
* The bank-bit registers (commits f5a9976 and 1402aa7). The placed timing
  report of the first release 1.2 placement showed ``tag1``'s bank bit to the
  gain select at +0.285 ns, the path class that was +0.343 ns in release 1.0
  through six repeaters. A copy per projection lane (ten registers) was tried
  first and gave 2,461 core scan flops, which six chains can hold only with
  one chain of 411, over the limit of 410. The copies are therefore per mode.
* The extra register on the clip event (commit f5a9976), for release 1.1's
  worst path, the clip flag at +0.168 ns.

The RTL was frozen again as of commit 1402aa7.

Release 1.1
-----------

Release 1.1 added STATUS bit 15 (KICK_CLIPPED, sticky), set when a kick slice
of a kicked bucket is saturated at the resynthesis output. It was made as a
functional ECO on the routed release 1.0 database (run eco-01,
``runs/eco_01.rst``), with release 1.0's RTL, constraints and flow unchanged.
The change was three patches of the RTL, model and bench, applied by make to a
copy, and the ECO stage of the flow on the release database. Its own sign-off
configuration, whose ``[frozen]`` table held ports, pins, pin order, outline,
placement and the clock tree, gave SIGNOFF PASS in both modes at all three
corners at commit 39ba4e1. ``make signoff`` in a clean clone of the release
commit 3fe337b rebuilt release 1.0 and the ECO with the same figures and gave
SIGNOFF PASS on both configurations in 95.9 minutes on 8 cores (run
release-1.1, ``runs/release_1_1.rst``).

=============================  ==========================  ===========================
Figure (sign-off)              Release 1.0 (route-04,      Release 1.1 (eco-01,
                               d4c125b)                    39ba4e1)
=============================  ==========================  ===========================
Setup, func, slow/typ/fast     +0.343/+2.105/+3.050 ns     +0.168/+2.103/+3.048 ns
Hold, func, slow/typ/fast      +0.247/+0.137/+0.081 ns     +0.254/+0.141/+0.083 ns
Setup, shift, slow/typ/fast    +18.636/+20.321/+21.269 ns  +18.634/+20.319/+21.268 ns
Hold, shift, slow/typ/fast     +0.176/+0.099/+0.043 ns     +0.168/+0.095/+0.043 ns
Cells, area                    39,019, 554,120 um2         39,527, 558,801 um2
Utilization (final)            55.83%                      56.06%
Planned offsets                within 38 ps                within 48 ps
Hold buffers                   0.13% (97 cells)            0.13% (97 cells)
IR drop VDD / VSS              0.079% / 0.074%             0.079% / 0.074%
Power (workload)               23.8 mW                     23.9 mW
DRC, LVS                       0, clean                    0, clean
ECO cells added / removed      --                          512 / 5 (none moved or
                                                           resized), 850 nets rerouted
=============================  ==========================  ===========================

Release 1.1 left open the loss of a status event to a reset, sign-off mutants
that did not reach the clip logic, and the clip flag as the worst setup path,
which release 1.2 fixes in the RTL.

Release 1.0
-----------

Release 1.0 is commit d4c125b, with the RTL frozen as of e7a4777 and the
layout of run route-04 (``runs/route_04.rst``), built by the flow of commit
1f92770. ``signoff run
signoff/launeddas_wbd.toml --record`` gave SIGNOFF PASS in modes ``func`` and
``shift`` at the slow, typical and fast corners, against the locked limits
with the outline goal, and every project check passed. ``make signoff`` and
``make views`` in a clean clone of the release commit rebuilt it with the same
figures and SIGNOFF PASS in 62.5 minutes on 8 cores (run release-1.0,
``runs/release_1_0.rst``). Its figures are in the table of release 1.1 above.

It closed the outline goal, the assumed chip TopMetal2 grid for the drop
analysis, stronger fanout buffering on the worst path class
(``runs/place_03_buffering.rst``), the decision to leave fill to the chip
(``runs/fill_01.rst``) and hand-off views that stand alone. It left open the
six repeaters on the tag's bank bit, which release 1.2 removes at the cause.

Figures by release
------------------

The sign-off figures of each release, from runs route-04, eco-01, route-07,
eco-02, route-08 and route-10, which the clean-clone runs release-1.0 to
release-1.5 signed off. Release 1.4's power with counted accesses is taken
from route-08's sign-off power run. Release 1.6's are in its entry above.

==================  ========================  ========================  ========================  ========================  ========================  ========================
Figure (sign-off)   Release 1.0               Release 1.1               Release 1.2               Release 1.3               Release 1.4               Release 1.5
==================  ========================  ========================  ========================  ========================  ========================  ========================
Commit              d4c125b                   3fe337b                   2cb8558                   c0df3b4                   dd1d9c1                   334896f
Content             route-04, first layout    route-04 with the         base-layer re-spin with   route-07 with the         route-08, base-layer      route-10, base-layer
                    signed off                functional ECO eco-01     KICK_CLIPPED in the RTL,  metal-only ECO eco-02     build with a registered   build for power, clock
                                              (KICK_CLIPPED)            spare cells and eight     (TABLE_LANDED, IDENT      west stream (latency 34)  gates and half-rate
                                                                        balanced chains           revision 1)               and TABLE_LANDED in RTL   upper basis reads
Setup, func, slow   +0.343 ns                 +0.168 ns                 +0.163 ns                 +0.163 ns                 +0.522 ns                 +0.424 ns
Hold, func, fast    +0.081 ns                 +0.083 ns                 +0.086 ns                 +0.085 ns                 +0.081 ns                 +0.081 ns
Latency             33 cycles                 33 cycles                 33 cycles                 33 cycles                 34 cycles                 34 cycles
Cells               39,019                    39,527                    39,723                    39,723, none changed      39,779                    38,475
DRC, LVS            0, clean                  0, clean                  0, clean                  0, clean                  0, clean                  0 markers, LVS clean
Power, timer        23.8 mW                   23.9 mW                   23.5 mW                   23.0 mW, longer workload  23.4 mW                   17.07 mW
Power, counted      --                        --                        --                        --                        26.97 mW                  20.00 mW
Run record          ``runs/release_1_0.rst``  ``runs/release_1_1.rst``  ``runs/release_1_2.rst``  ``runs/release_1_3.rst``  ``runs/release_1_4.rst``  ``runs/release_1_5.rst``
==================  ========================  ========================  ========================  ========================  ========================  ========================
