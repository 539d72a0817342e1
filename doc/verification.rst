Verification plan
=================

The block is verified at its ports by one self-checking testbench,
``tb/launeddas_wbd_tb.sv``, written from the interface notes and the
specification without reference to the RTL. It drives the ring as a host, plays
the slice stream, and checks every kick slice and every forwarded ring byte.
Expected kicks come from two references written independently of the RTL: the
Python model (``model/``), whose cases are in ``tests/cases``, and the bench's
own model of the arithmetic, used where a run makes its own traffic.

Runs
----

==========================  ===================================================================================
Run                         Content
==========================  ===================================================================================
``test=workload``           every slot filled, throughput and latency figures, activity for power
``test=boundary``           buckets 62, 63 and 0 with set and configuration changes at turn boundaries (R1)
``test=credit``             history credit and taps switched off by offset 0 (S3)
``test=framing``            broken slots, misplaced and missing turn markers, saturation in every stage (R3)
``test=resets_core``        core reset alone in mid-traffic at several turn phases, resend rules, uncommitted
                            bank edits, misplaced markers on slot starts, status event bound (R2, R3, S2, S3),
                            KICK_CLIPPED at the four boundary values, its bound, a clear in the event's edge
                            and a core reset at every offset from an event (K1 to K5), framing breaks at
                            slices 1 and 15 and the join edge of the west-input events (W1, W2)
``test=resets_ring``        ring reset alone, in each byte of a passing frame, frames at the release (R6), a
                            ring reset at every offset around a KICK_CLIPPED event (K6), frames on edges 3
                            to 6 after a release, checked edge by edge
``test=resets_both``        both resets at their minimum length from random start states, then a scan shift
                            with traffic and an uncommitted ring bank, and the return to functional mode
``test=sweep_commit``       each reset at its minimum length in every clk_core cycle of a commit (R2, S1), and
                            a second commit swept over the edges around a turn start while a bank waits
``test=sweep_table``        the same for a table write, and a core reset in the commit cycle (R7, S1)
``test=dropped_commits``    ring resets at every core-cycle offset around a commit's capture and hold, with
                            another commit landed earlier in the same turn
``test=tables``             table writes against filled and empty slots, the set in use, the retiring set,
                            refused writes, a PROJ_SHIFT of 0, writes at a turn marker (R4, S4)
``test=ring``               register map, reset values, frame lengths, other nodes, reserved opcodes
==========================  ===================================================================================

In release 1.0 all twelve runs passed in signoff's bench check on the RTL.
They were also run from random initial states (Verilator ``--x-initial
unique``, two seeds each) and passed.

``test=resets_core`` checks the status event bound of the interface notes
(STATUS, eight ``clk_ring`` edges from the event's ``clk_core`` edge) and the
rule that an event is reported once. Over 36 turns, each turn has a misplaced
turn marker one count later than the turn before, so the markers meet all 18
``clk_core`` phases of the status words. Each turn also has a broken slot in
slot 44. For half of the events a read with byte 1 sampled at the eighth edge
must show the bit, which is then cleared and must read clear. The other half
are cleared by a write that takes effect at the ninth edge, and the bit must
read clear at once and again eight ``clk_ring`` cycles later. Markers and broken
slots swap roles after 18 turns. KICK_ENABLED is read at the same bound after
the marker that aligns the counter following a core reset, in 18 trials that
each release the reset one count later. With the bound set to seven edges in a
copy of the bench, the run fails 16 times on the RTL (seed 1), all on the two
sticky bits. Eight edges is therefore the exact worst case in simulation, and
KICK_ENABLED arrives one edge earlier, as derived. The same run fails 14 times
on signoff's mutant of the freshness compare and 20 times on a copy of
``config_sync.sv`` with ``status_fresh`` stuck at one. It also fails on a copy
of ``ring_node.sv`` that delays KICK_ENABLED by two edges.

The figures of release 1.0 below come from ``signoff run
signoff/launeddas_wbd.toml --only lock,design,bench,coverage,mutants --out
build/h_bench/signoff``, which gave SIGNOFF PARTIAL with all five groups
passed. Those of release 1.2 are in `Release 1.2`_.

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
bench                  12 runs pass, 5.4 s of simulation in all (resets_core 0.79 s)
coverage, lines        98.2 % (645 of 657)
coverage, branches     97.9 % (280 of 286)
mutants, all           30 of 30 caught, two others proved equivalent, one set aside
mutants, control       20 of 20 caught, two set aside
=====================  ==============================================================

Assertions in the RTL check that the MAC takes exactly one issue per cycle
(R5), that no history read and write share a macro edge, that no wrapper reads
and writes together, that ``kick_data`` is zero while ``kick_valid`` is low, and
the bucket tag's invariants.

Release 1.1 (KICK_CLIPPED)
--------------------------

In release 1.1 the bench and the model took STATUS bit 15 as patches of the
ECO, and from release 1.2 both are part of ``tb/`` and ``model/``. The bench
checks the bit in the same runs, and the model predicts each clipped slice, so
``test=workload`` must keep the bit clear and ``test=framing``, whose
saturation cases clip, must set it.

* ``test=resets_core`` loads a basis set that puts every filled bucket at a
  rounded sum of exactly 8191 or -8192, or of 8192 or -8193 for an event, all
  through the datapath. Empty and broken slots carry data that would clip.
  Events are swept over the 18 phases of the status words (126 events). Each
  must show by the eighth ``clk_ring`` edge and once. The sweep finds the edge
  that sets the bit (the fifth to the eighth in release 1.1), and a clear
  written in that edge must leave it set. For this part the ring clock is
  locked to six core periods (49.998 ns), so that the phase repeats. Core
  resets at 0 to 90 core cycles after an event lost it up to 28 cycles and
  showed it from 32 in release 1.1, and a read in the first ring cycle after
  the release must still show a set bit.
* ``test=resets_ring`` puts a ring reset from 22 core cycles before to 90
  after an event. STATUS must read 0x0100 at the third or fourth ring edge
  after the release, and every event that fell inside the reset must show by
  the tenth. At the ninth edge such events are still missing, so ten edges is
  the exact worst case in simulation.

The bench failed on each of these copies of the patched RTL of release 1.1:
``kick_clipped`` stuck at 0, the upper compare at 8190 or the lower at -8191,
the compare taken before rounding, a clear that wins over an event in the same
edge, no ``kick_valid`` gate in ``kick_output.sv``, and a ``clipped_pending``
that never collects. The copy without the gate first survived, because the resynthesis
lanes keep the last bucket's operands through empty slots, so that a stale sum
can clip there. The clips were then moved to slices 14 and 15 and six empty
slots follow each clip on slice 15. The figures below come from the lock,
design, bench, coverage and mutants checks of the ECO's sign-off configuration
on the patched copy at commit 39ba4e1, which gave SIGNOFF PARTIAL with all
five groups passed.

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
bench                  12 runs pass, about 8 s of simulation in all
coverage, lines        98.2 % (653 of 665)
coverage, branches     97.9 % (280 of 286)
mutants, all           30 of 30 caught, two others proved equivalent, one set aside
mutants, control       20 of 20 caught, two set aside
=====================  ==============================================================

None of signoff's mutants fell in the new clip logic, so it rested on the
copies above.

The ECO database got the same project checks as release 1.0's, and one of
its own (``eco-except-check``), which compared the ``[frozen]`` except list
of the ECO's configuration with the cells that the two final DEF files showed
removed and the flip-flops that they showed added, and failed if they
differed or if a start cell moved or was resized. It failed on a copy of the
configuration without ``_58005_`` in the list. The scan shift simulation read
the chain lengths that the ECO stage traced from each ``scan_out`` port. In
run eco-01 all of them passed (``runs/eco_01.rst``).

Inside ``make signoff`` the ECO's view checks first ran on the release
database, because the view paths were exported from the release make with
``?=`` and the ECO's sub-make kept them. The checks passed, but on the wrong
views. The clean-clone run of 39ba4e1 showed it in its log (``83 ports in
build/flow/final``). The paths are now recomputed in every make, and in run
release-1.1 the ECO's checks read ``build/eco1/final`` and wrote
``build/eco1/views`` (``runs/release_1_1.rst``). No check guards against a
repeat except that log line.

Release 1.2
-----------

KICK_CLIPPED is in the RTL, model and bench of record, so the checks of
release 1.1 above now run in every bench run, on the RTL and on the netlists
that sign-off simulates. The clip event passes one more ``clk_core`` register
in ``kick_output.sv``, and the bench follows it in two places:

* The eight ``clk_ring`` edge bound of the interface notes still holds and is
  still checked for every event of the sweep. The extra edge adds no
  ``clk_ring`` edge, because a status word leaves more than two ``clk_core``
  cycles after the ``clk_ring`` edge that took the last one. In the sweep the
  bit was set between the fifth and the eighth ``clk_ring`` edge after the
  kick (126 events over the 18 phases, ``test=resets_core``).
* A core reset before the second ``clk_core`` edge after the kick must lose
  the event, where release 1.1 lost it only before the first. With seed 1 the
  resets from 0 to 28 core cycles after the kick lost the event and those from
  32 showed it, as in release 1.1.

The bad copies of the clip logic listed for release 1.1 were made on release
1.0's RTL with the patch applied and were not repeated on the release 1.2 RTL.
Sign-off's mutants now fall in the clip logic. A bit of the lower threshold in
``resynthesis.sv`` (mutant 5) was caught by ``test=resets_ring``, and the
mutant that drops the reset of ``kick_clipped_event`` survived (see `Known
weaknesses`_).

The core reset one ``clk_core`` cycle after the kick in ``test=resets_core``
falls while the event is held only in ``kick_clipped_event``. This is the one
case in which the surviving mutant holds a value that the RTL does not, and
the event must be lost there. We ran the bench on a copy of
``kick_output.sv`` without that reset branch, from an all-ones start as in the
mutants check (``+verilator+rand+reset+1``). All twelve runs passed, and the
core reset sweep lost and showed exactly the same events as on the RTL. No
bench test was added.

The figures below come from ``signoff run signoff/launeddas_wbd.toml --only
lock,design,bench,coverage,mutants --out build/signoff/fn3`` on the RTL of
commit 1402aa7, which is the RTL of release 1.2. It gave SIGNOFF PARTIAL with
all five groups passed.

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
bench                  12 runs pass (17 items)
coverage, lines        98.3 % (685 of 697)
coverage, branches     98.0 % (293 of 299)
mutants, all           29 of 30 caught, two others proved equivalent, one set aside
mutants, control       20 of 20 caught, two set aside
mutants, clip logic    2 drawn, 1 caught (5), 1 survived (13)
=====================  ==============================================================

Kept registers
~~~~~~~~~~~~~~

Synthesis keeps the seven registers of ``tag1``'s bank bit by name
(specification, Bucket tag), writes ``copies.rpt`` with the line ``kept
registers: 7 of 7 declared`` and their names, and stops if the count differs
from the bits declared in the RTL. With the keep attribute commented out in a
scratch copy of the synthesis script, synthesis stopped with::

   1 of 7 kept registers (u_slice_input/tag1_bank*) survive synthesis

Floorplan and pins
~~~~~~~~~~~~~~~~~~

``make pin-table-check`` writes the pin table from the database of the power
grid stage and compares it with ``doc/pin_table.rst``. CI runs it before
placement, so a moved pin shows in CI and not only in ``make views`` after
routing. ``make check-floorplan`` holds the die, the core box, the rows, the
macro origins and the pin slots to the numbers in the flow settings, and the
starting utilization to 52% within 0.5 points.

Scan chains
~~~~~~~~~~~

Stitching stops if a chain holds more than 414 flops (413 in release 1.4, 410
in releases 1.2 and 1.3), if the longest chain of a domain is more than 10%
longer than its shortest, if a chain holds a flop of another domain, or if a
chain ends on a flop that may not end it. It skips spare flops by their name
prefix. ``make check-floorplan`` reads the placed database, before stitching,
and checks that every scan flop has a domain clock, that each domain has
exactly the specification's count of scan flops (2,479 core and 535 ring from
release 1.5, 2,477 core in release 1.4, ``domain_scan_flops`` in the flow
settings), and that the even split of each domain gives no chain over the
limit. The count check shows a register that synthesis merged with another
of the same D, clock and reset: with the core count set to 2,475 in a copy of
the settings it failed on route-08's placed database::

   FAIL scan_count core: 2477 core scan flops, 2475 in the specification

Pointed at a stitched database (``CHECK_DB``), it traces every chain from its
``scan_in`` to its ``scan_out`` port and checks that every scan flop is on
exactly one chain, that no chain leaves its domain, and the balance within
each domain and the length. The copies per projection lane of commit f5a9976
gave 2,461 core scan flops, and six chains would then need one of 411 flops.

``scan_out[6]`` is timed against ``clk_ring`` in ``func``. The hand-off SDC
and Liberty checks (`Hand-off views`_) and the four-state check, which
samples each ``scan_out`` on the edges of its chain's clock, follow the
change.

Spare cells
~~~~~~~~~~~

``make area-report`` counts the spare cells apart from the logic and fails
unless the final database holds 45 groups, each with the planned mix, placed
FIRM, dont_touch and tied as the specification gives (Spare cells), and
unless every row point outside the hard blockages lies within 205 um of a
group's centre. It was seen to fail on a copy of the database with a group
moved or removed. In the trial on a copy of the first release 1.2 global
placement the largest distance was 201.5 um. In run route-07 the final
database held 45 groups of 720 cells (9,307.9 um2, 1.68% of the cell area),
and the largest distance was 201.5 um.

The clock tree stage writes ``spare_clocks.rpt`` with the number of spare
flops and the number whose clock pin is still driven by their group's tie-low
cell, and stops unless the two are equal. The trial gave 45 of 45, and so
did route-07 (``spare_flops 45``, ``spare_clocks_on_tie 45``). The
constraints check of each stage lets only the spare flops' tied clock pins go
without a clock, and fails on any other flop whose clock pin is open.

Release 1.8 (repairs)
---------------------

Release 1.8 repairs four defects of the RTL (specification, Resets,
Configuration banks, Memories and Bucket tag). The test cases stay as they
are, and the testbench takes one new phase at the end of each of three runs.
No existing check changed. Each new phase fails on the release 1.7 RTL at
both levels and both grades, and the other nine runs pass there:

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Repair
     - Test or check
     - On the release 1.7 RTL
   * - Frame at the third edge after a ring release
     - ``test=resets_ring``, ``ring_release_frames``
     - ``frame 92 02 12 34 on edges 3 to 6 after the ring release: ring output frame 0 data 00 at edge 5,
       expected frame 1 data 9a``
   * - Commit at a turn start
     - ``test=sweep_commit``, ``turn_start_commits``
     - five trials of each sweep (decision edges -4 to 0) get neither bank, and in the first turn after
       alignment they get no kicks
   * - Assertions in shift mode
     - ``test=resets_both``, ``shift_and_return``
     - ``rounding_shift_follows_bank`` fails at the first shift edge (``filter_gain_follows_bank`` first at
       7.5 ns)
   * - Wrapper reset
     - ``make macro-reset-check``
     - 50 faults: every address flop of the six macros has the core reset in its D cone

``ring_release_frames`` releases ``rst_ring_n`` between two edges while the
core runs on, and checks ``ring_out_frame`` and ``ring_out_data`` at every
edge for a STATUS read on edges 3 to 6 (ack bit set, 0x0100 with BANK_LOST in
bytes 2 and 3), the same read on edges 4 to 7, a frame for another node on
edges 3 to 6 (forwarded unchanged), a write to TABLE_DATA1 on edges 3 to 6
(read back), and a frame running across the release (dropped whole).

``turn_start_commits`` fills every slot and gives the two commits gains of
opposite sign. It stretches one ring cycle by whole core periods so that the
second commit is decided at a chosen core edge, which it aims from the ring
pins through a two-stage synchronizer of its own. It sweeps that edge from 7
before the edge that samples count 0 of the next turn to 1 after, after a
first commit has landed in the turn, after a core reset with BANK_CLEAN set
(before the first accepted marker) and with BANK_CLEAN clear. A commit decided
five or more edges before that edge must be taken by the turn, and a later one
by the turn after, with the waiting bank in between. The sweep must see both
sides. Every configuration prints ``decision edges from the turn start (+
taken by that turn): -7+ -6+ -5+ -4 -3 -2 -1 0 1``. Copies of the repaired
RTL with ``turn_open`` tied low and with the bound at 1016 fail the phase.

``shift_and_return`` writes a gain without a commit, raises ``scan_mode`` and
``scan_en`` for 100 ``clk_scan`` cycles at 25 MHz with 16 ring writes, returns
to functional mode through both resets, loads a fresh table set, commits and
checks kicks. The bench now drives the scan inputs, so Verilator no longer
takes them as constant, which costs every run 10 to 15% of its instructions.
In the netlist a shift passes through the macro enable registers and can
write the basis macros, which is why a fresh set is loaded.

``make macro-reset-check`` traces each macro's A_WEN to its one flop and
requires every other flop in the fan-in of A_ADDR to have no reset and no
path from a reset net into its D pin. It passes on both levels' synthesized
netlists and final databases. It was also seen failing on copies of the
repaired netlist with a reset term in one address flop's D, with an
asynchronous reset on a write address flop and with A_WEN through a gate.

With the repairs all twelve runs pass at both levels and grades, and ``make
assertions`` passes from all three design files. The twelve runs take 62.6 G
instructions at the base against 53.1 G (callgrind), and 8.9 s of CPU against
7.5 s.

Release 1.7 (133 MHz grade)
---------------------------

Release 1.7 builds one database of ``launeddas_wbd`` with ``clk_core`` at
7.5 ns and signs it off at 120 MHz and at 133 MHz (specification, Grades). The
bench and its cases are held in the lock at release 1.6, so both grades run
the twelve runs of `Runs`_ with the same checks, and the edges that the bench
knows (port register 0, projection read 2, resynthesis read 30, kick 34) are
those of release 1.6. The bench takes the ``clk_core`` period from
``+period_ns`` (8.333 ns without it). ``clk_ring`` stays at 50 ns and
``clk_scan`` at 40 ns at both grades.

=============================  ==================================  ========  =======================================
Level and grade                Design file                         clk_core  Bench runs
=============================  ==================================  ========  =======================================
``launeddas_wbd``, 120 MHz     ``design.json``                     8.333 ns  the twelve runs, no ``+period_ns``
``launeddas_wbd``, 133 MHz     ``designs/launeddas_wbd_133.json``  7.5 ns    the twelve runs with ``+period_ns=7.5``
``launeddas_wbd_m4``, 120 MHz  ``designs/launeddas_wbd_m4.json``   8.333 ns  the twelve runs, no ``+period_ns``
=============================  ==================================  ========  =======================================

Sign-off's bench check takes the clocks and runs of each configuration's
design file. ``make assertions`` runs the base from both of its design files,
each at its own ``clk_core`` period, and the derivative from its own. In CI
the grade's bench runs in ``signoff run signoff/launeddas_wbd_133.toml --only
lock,design,bench`` (G2), and ``make assertions`` runs from ``design.json``
alone.

At 7.5 ns a ``clk_ring`` cycle is 6.67 core cycles, so every run that leaves
the ring clock free checks the handshakes at the grade's ratio. With the RTL
of commit 45c8840 and its assertions (``scripts/assertions.sh``) all twelve
runs passed at 120 MHz, at 7.5 ns and at four modes. At 7.5 ns they took
these ``clk_core`` cycles, 1,430,589 in all. The ring steps keep their length
in ns, so they take more core cycles than at 120 MHz, where
``test=workload`` takes 41,196.

==========================  ==============
Run                         Cycles, 7.5 ns
==========================  ==============
``test=workload``           44,851
``test=boundary``           150,618
``test=credit``             48,931
``test=framing``            44,111
``test=resets_core``        336,608
``test=resets_ring``        96,127
``test=resets_both``        61,061
``test=sweep_commit``       208,953
``test=sweep_table``        215,970
``test=dropped_commits``    76,865
``test=tables``             112,311
``test=ring``               34,183
==========================  ==============

Runs on the locked ring clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lock_ring_clock`` in ``tb/launeddas_wbd_tb_tests.svh`` sets the ring period
to six core periods, with the ring edges a quarter or three quarters of a core
period off the core edges, and the ring clock then stays locked to the end of
the run. At 7.5 ns that is a 45 ns ring (22.2 MHz, above its 20 MHz) at ratio
6, so these parts never meet the drifting phase of the 6.67 ratio. They are
not run at the grade's ratio in this release (G3):

* ``test=resets_core`` from the lock on: ``clip_event_sweep`` (KICK_CLIPPED
  at the eighth edge and once, over the 18 phases, with a clear in the setting
  edge), ``input_event_edges`` (TURN_MARKER_ERROR and SLOT_FRAMING_ERROR at
  the KICK_CLIPPED edge, with the pass on a ring clock delayed by one core
  period), ``clip_core_reset_sweep`` (core resets 0 to 90 core cycles after a
  clip event) and ``kick_enabled_join_sweep``.
* ``test=ring`` from the lock on: ``table_landed_tests`` (the edge at which
  TABLE_BUSY falls, TABLE_LANDED and the clears around it, IDENT after STATUS)
  and the commit that ends the run.

The table-landed checks are in ``test=ring``, not in ``test=tables``, which
never locks the ring clock. Every other part of these two runs, and the other
ten runs, keep the ring clock free at 50 ns.

The status event sweep of ``test=resets_core`` runs before the lock, so at the
grade's ratio. Its misplaced marker moves one count later in each of its 36
turns, so that at 120 MHz the markers meet all 18 ``clk_core`` phases of the
status words (a turn and one count, 1,025 cycles, is 17 modulo 18). At 7.5 ns
the words are 20 core cycles apart and 1,025 is 5 modulo 20, so the 18 markers
read at the bound meet only 4 of the 20 phases, and the 18 cleared ones the
same 4. We found this by reading the bench and did not measure it. The bound
at 7.5 ns therefore rests on the derivation of the specification (Crossings)
more than on the sweep.

Field registers
~~~~~~~~~~~~~~~

The bank-bit copies ``tag1_bank_rounding`` and ``tag1_bank_gain`` are gone,
and with them the assertion ``bank_copies_follow_tag1``. Four assertions hold
the registers that replace them (specification, Bucket tag):

===============================  ===================  ==========================================================
Assertion                        File                 Holds at every edge
===============================  ===================  ==========================================================
``rounding_shift_follows_bank``  ``projection.sv``    with ``tag1`` active outside test mode, every copy of
                                                      ``rounding_shift`` is PROJ_SHIFT of ``tag1``'s bank
``clear_at_position_3``          ``projection.sv``    ``accumulate_clear`` equals ``slot_position`` = 3
``filter_gain_follows_bank``     ``mode_filter.sv``   with ``filter_valid`` and ``tag1`` active outside test
                                                      mode, ``filter_gain`` is the GAIN of ``filter_mode`` in
                                                      ``tag1``'s bank
``kick_shift_follows_bank``      ``resynthesis.sv``   with ``tag2`` active outside test mode, ``kick_shift`` is
                                                      RESYN_SHIFT of ``tag2``'s bank
===============================  ===================  ==========================================================

The RTL now has 15 labels, so ``make assertions`` requires 15 at the base and
13 at four modes, where the two paired-slice labels are switched off.

``make assertions`` on the release 1.7 RTL, from ``design.json`` and from
``designs/launeddas_wbd_133.json``, built the same model at both grades:

=============================  ============================  =======================
Level and grade                Built model                   Runs
=============================  ============================  =======================
``launeddas_wbd``, 120 MHz     21 assertions from 15 labels  12 of 12 pass
``launeddas_wbd``, 133 MHz     21 assertions from 15 labels  12 of 12 pass at 7.5 ns
``launeddas_wbd_m4``, 120 MHz  19 assertions from 13 labels  12 of 12 pass
=============================  ============================  =======================

Each assertion must fail on a copy of the RTL that takes its register's value
from the wrong bucket or loads it at the wrong edge. The copies were run with
``scripts/assertions.sh`` and ``ASSERTIONS_RTL`` on the held bench at
120 MHz, from a design file that lists three of the twelve runs
(``test=workload``, ``test=sweep_commit`` with seed 4 and ``test=tables``
with seed 6):

==============================================================  ===============================  =============================
Copy                                                            Must fail on                     Result
==============================================================  ===============================  =============================
``rounding_shift`` loaded at every edge from ``tag0``'s bank    ``rounding_shift_follows_bank``  ``test=tables`` fails on that
                                                                                                 label, the other two pass
``accumulate_clear`` from ``slot_position`` = 3, one edge late  ``clear_at_position_3``          all three fail on that label
``filter_gain`` with ``tag0``'s bank instead of ``tag1``'s      ``filter_gain_follows_bank``     all three fail on that label
``kick_shift`` from ``tag2``'s bank (the bucket leaving)        ``kick_shift_follows_bank``      all three fail on that label
==============================================================  ===============================  =============================

Of the three runs only ``test=tables`` catches the copy of
``rounding_shift``. The other nine runs of the bench were not tried on the
copies.

Coverage, mutants and the held bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In CI coverage and mutants run at 120 MHz from ``design.json``, as in release
1.6, and those of the derivative from its own design file. The grade's
configuration takes only lock, design and bench there. In ``make signoff`` the
grade's whole run takes every check of its configuration at 7.5 ns, gate
simulation, coverage and mutants among them, beside the run at 120 MHz.

The sign-off runs of route-11 with ``signoff/launeddas_wbd.toml`` and
``signoff/launeddas_wbd_133.toml``, and of route-m4-03 with
``signoff/launeddas_wbd_m4.toml``, gave:

==============================================  ==========================  ==========================  ==========================
Check                                           ``launeddas_wbd``, 120 MHz  ``launeddas_wbd``, 133 MHz  ``launeddas_wbd_m4``
==============================================  ==========================  ==========================  ==========================
bench, 12 runs on the RTL                       17 of 17 items              17 of 17 items              17 of 17 items
gate simulation, synthesized and final netlist  24 of 24 runs               24 of 24 runs               24 of 24 runs
coverage, lines / branches                      98.36% / 98.08%             98.36% / 98.08%             98.36% / 97.75%
mutants, all / control                          29 of 30 (survivor 13),     29 of 30 (survivor 13),     29 of 30 (survivor 13),
                                                20 of 20                    20 of 20                    20 of 20
==============================================  ==========================  ==========================  ==========================

Coverage is 721 of 733 lines at both levels, and 306 of 312 branches at both
grades and 304 of 311 at four modes. Every project check
passed on the final database of route-m4-03, after its clock pass (``make -k``
of the own checks with ``DESIGN=launeddas_wbd_m4``).

The bench is held, so no test was added for the field registers and every
weakness under `Known weaknesses`_ stays listed, the copy with KICK_ENABLED
one ``clk_core`` edge early among them. No run failed at 7.5 ns, so no
assumption of the held bench needed a row in ``tb/pending``. When the bench
reopens it takes a ratio-6.67 form of the locked sweeps, and the status event
sweep needs a marker step that meets every phase of the status words at
7.5 ns.

Release 1.7 review findings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each finding of the review of the release 1.7 plan has its check:

========  ===============================================================  ======================================================
Finding   Check                                                            Result
========  ===============================================================  ======================================================
G1        run grade-133-01, route-10 timed by class at 8.333 and 7.5 ns,   route-10: lane multiply +1.608 / +0.775 ns, accumulate
          and the class table of route-11 at both grades                   +0.821 / -0.012 ns. Route-11: lane multiply +1.615 /
                                                                           +0.782 ns, accumulate +1.792 / +0.959 ns
G2        ``.ci/run`` in a clean clone with an empty ``HOME``              passed at commit 9778e35 on 4 CPUs in 15.4 minutes
                                                                           (926 s), with 17 of 17 bench items at 7.5 ns
G3        the list above, and the bench items of the grade's sign-off run  17 of 17 items on route-11, the twelve runs at 7.5 ns.
                                                                           ``test=resets_core`` and ``test=ring`` log "ring clock
                                                                           locked to 45.000 ns"
die area  ``signoff lock``, and the sign-off run of route-m4-03 with the   lock passed in every sign-off run. Route-m4-03:
          goal on ``die_area_um2`` from the derivative's locked limits     SIGNOFF PASS, ``die_area_um2`` 2.27e+06 within
                                                                           2,258,600 to 2,281,400 um2
========  ===============================================================  ======================================================

Release 1.6 (four-mode derivative)
----------------------------------

The same bench runs both levels, each with its own design file. The base takes
``design.json``, and the derivative ``designs/launeddas_wbd_m4.json``, which
sets ``LAUNEDDAS_WBD_M4`` among its RTL and bench defines. With the define the
bench instantiates ``launeddas_wbd_m4`` and reads its cases from
``tests/cases/m4``, and without it ``launeddas_wbd`` and ``tests/cases``. The
bench never overrides a parameter, so each level runs at the ``MODES`` default
of its top. Both levels have the twelve runs of `Runs`_, and at four modes
IDENT reads 0x4C24.

KICK_ENABLED join check
~~~~~~~~~~~~~~~~~~~~~~~

In this release we closed the weakness that a copy of the RTL with
KICK_ENABLED one ``clk_core`` edge late passed every run (`Release 1.4
(registered west stream)`_). ``test=resets_core`` now ends with
``kick_enabled_join_sweep``, 18 trials on the locked ring clock. In each trial
the core leaves a reset without a landed bank, a bank is committed in the
aligned turn, and the next turn starts without its marker after a broken slot
63. TURN_MARKER_ERROR, SLOT_FRAMING_ERROR and the rise of KICK_ENABLED then
take the same edge into one status word, so KICK_ENABLED must show no later
than the two sticky bits. The core leaves every reset at the same phase of the
ring clock, and the aligning marker moves one count later in each trial, so the
trials meet all 18 phases of the status words. The read falls on the ring edge
at which the earliest word sets the sticky bits, since a late join edge shows
only there. The sweep fails if no trial meets that word.

The late copy registers KICK_ENABLED once more in ``slice_input.sv``:

=======================================  ==================  ===========================================
Copy                                     Before the sweep    With the sweep
=======================================  ==================  ===========================================
RTL                                      12 of 12 runs pass  12 of 12 runs pass
KICK_ENABLED one ``clk_core`` edge late  12 of 12 runs pass  1 of 12 fails (``test=resets_core``), at
                                                             both levels
=======================================  ==================  ===========================================

It fails with::

   BENCH FAIL: KICK_ENABLED join, marker 52 core cycles after the release: STATUS e004 at ring edge 5 after the turn start, KICK_ENABLED still clear behind the sticky bits of its edge

Over seeds 1 to 9 of ``test=resets_core`` the late copy failed in exactly one
trial per seed (markers 51 to 55), and the RTL passed every trial. The RTL sets
the sticky bits at the read edge in 3 of the 18 trials. At the base
``test=resets_core`` grows from 290,209 to 335,437 ``clk_core`` cycles, and the
twelve runs take 1,364,951 cycles, about 9.4 s.

Four-mode cases
~~~~~~~~~~~~~~~

``python3 model/make_cases.py`` writes the cases of both levels. The base's
cases are bit-identical to those of release 1.5. ``tests/cases/m4`` holds
``workload``, ``boundary``, ``credit`` and ``framing`` from the model at four
modes, with mode 3 active in the workload and all 512 buckets kicked. pytest
(44 tests) compares both sets with a fresh run of the model and checks that
every mode is active in each workload. It was seen to fail with one file of
``tests/cases/m4`` edited.

The derivative's boundary case first failed in the bench with
``configuration for turn 2 written too late to commit in turn 1``. A bank in
which every field changes takes 42 frames at four modes (10.5 us), longer than
a turn (8.53 us), so the second configuration could not be written in the turn
before its commit. The bench now writes it before the stream starts. This adds
about 900 to 1,200 cycles to the base's case runs, which pass as before.

Mutants and the top file's header
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first form of the define header was inline, on line 2 of
``rtl/launeddas_wbd.sv``. With it, sign-off's mutant build no longer found the
top module's name and simulated the design without the mutation, so it caught
0 of 30 and 0 of 20 mutants at both levels (``build/h16_bench/base_mut`` and
``build/h16_bench/m4_mut``). The header is now made of whole-line ``ifdef``
blocks. Mutants then catch 29 of 30 and 20 of 20 at both levels, and both
synthesized netlists are unchanged by the form (the base's md5 is still
``5d76c0f43b928b6895e43ccd1fcd992d``). The survivor is mutant 13 at both
levels, ``kick_clipped_event`` never reset, as since release 1.2 (see `Known
weaknesses`_).

Coverage and gate simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At four modes coverage is 98.34% of lines (711 of 723) and 97.71% of branches
(298 of 305), against 98.34% and 98.04% at the base. The one more uncovered
branch is the implicit else of ``if (32'(read_index) < 3 * MODES)`` in
``mode_filter.sv`` (line 144). ``read_index`` is at most 11, so at four modes
the condition always holds. The branch is not excluded. Sign-off's gate
simulation runs the twelve runs on the synthesized and the final netlist, 24
of 24 at both levels (the base on route-10's netlists).

Assertions at both levels
~~~~~~~~~~~~~~~~~~~~~~~~~

``make assertions`` takes the level's design file with its defines and reads
``MODES`` from the top's default. The two paired-slice labels sit in ``if
(MODES == 3)`` and are listed by name in ``scripts/assertions.sh``. At four
modes the check requires the other ten labels in the built model and fails if
either paired label is there.

=====================  =============================  ====================
Level                  Built model                    Runs
=====================  =============================  ====================
``launeddas_wbd``      18 assertions from 12 labels   12 of 12 pass
``launeddas_wbd_m4``   16 assertions from 10 labels   12 of 12 pass
=====================  =============================  ====================

At four modes the check was seen to fail on these copies:

===========================================================  ==================================================
Copy                                                         Result
===========================================================  ==================================================
table word gate one edge late                                12 of 12 runs fail, on
                                                             ``u_config_sync.table_word_loads_only_when_taken``
label ``projection_odd_slice_after_even_read`` removed       fails before the build (below)
===========================================================  ==================================================

::

   assertion projection_odd_slice_after_even_read, which MODES switches off, is not in the RTL

Sign-off and own checks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/launeddas_wbd_m4.toml --record --out
build/signoff/m4-route01`` on route-m4-02 gave SIGNOFF PASS with 29 checks
passed, and ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record``
not applicable. ``make -k DESIGN=launeddas_wbd_m4`` with every own check
(``pin-table-check``, ``check-floorplan``, ``power-sources-check``,
``density``, ``views``, ``scan-shift``, ``scan-shift-final``,
``clock-report-final``, ``area-report``, ``four-state``, ``capture-hold``,
``bank-bit-report`` and ``assertions``) passed on the same build. The scan
shift and four-state simulations select the level's module by its define.

===============================================  ==================================================================
Check                                            Result
===============================================  ==================================================================
bench, 12 runs on the RTL                        12 runs pass, latency 34, 1.0 kick slice per cycle, IDENT 0x4C24
gate simulation, synthesized and final netlists  24 of 24 runs
``make assertions``, 12 runs                     12 of 12 runs, 16 assertions from 10 labels
crossings                                        10 of 10 items
coverage, lines                                  98.34% (711 of 723)
coverage, branches                               97.71% (298 of 305)
mutants, all                                     29 of 30 (survivor 13)
mutants, control                                 20 of 20
``make scan-shift``, ``make scan-shift-final``   pass through all 8 chains, stitched and final: 3,758 scan flops
                                                 (3,106 core, 652 ring), six core chains of at most 518, two ring
                                                 chains of 326
``make four-state``                              pass
``make capture-hold``                            +0.142 ns slow, +0.021 ns fast
``make clock-report-final``                      every offset within 44 ps of plan, insertion 2.579 ns at most,
                                                 skew 0.253 ns slow, 0.112 ns fast
``make area-report``                             51.94% at start, 56.55% final (spares apart), hold buffers 1.60%,
                                                 57 spare groups, worst row point 186.0 um
``make density``                                 0 rules broken
===============================================  ==================================================================

In scan capture the worst class at the fast corner is ring to core, at
+0.021 ns, with core to ring at +0.173 ns and paths within the core at
+0.085 ns.

The base was rebuilt with the release 1.6 scripts in a scratch build to its
final database. Its synthesized netlist and final DEF are byte-identical to
route-10's (``make base-identity``, both OK), and its own checks, the list
above without ``assertions``, passed on that rebuild. With the new bench it
gave 17 of 17 bench items, 24 of 24 gate simulation runs on route-10's
netlists, the coverage and mutant figures above, 12 of 12 runs in ``make
assertions``, and in sign-off's record check 7 of 7, with ``bench_cycles``
41,196 and the power of 17.065 mW unchanged.

Review findings
~~~~~~~~~~~~~~~

``make signoff`` in a clean clone of the release commit 401cb29 (run
release-1.6, ``runs/release_1_6.rst``) ran every one of these checks again at
both levels. All passed, both sign-off runs gave SIGNOFF PASS with ``lock``
and ``record``, and the derivative's final DEF equals route-m4-02's.

Each finding of the review of the release 1.6 plan has its check:

=======  ===============================================================  ===============================================
Finding  Check                                                            Result
=======  ===============================================================  ===============================================
D1       ``make area-report`` on route-m4-02, every row point within      57 groups, 912 cells, worst 186.0 um at
         205 um of a group                                                (1462.6, 924.2)
D2       floorplan-m4-01 log, and ``make check-floorplan`` on             51.94% at start, 77 passed
         route-m4-02
D3       ``make base-identity`` on the base's rebuild, kept               both OK, 9 of 9, 10 of 10 items
         registers and sign-off ``crossings`` of route-m4-02
D4       ``make assertions`` at both levels, and bad copies at four       12 of 12 runs at each level, both copies fail
         modes
D5       ``.ci/run`` in a clean clone with an empty ``HOME``, commit      passed in 14 min 26 s
         b36d7ae, 4 CPUs
=======  ===============================================================  ===============================================

Release 1.5 (clock gates and half-rate reads)
---------------------------------------------

Release 1.5 changes no function. The bench and its cases are held at release
1.4, so every run must pass as it is, and no test was added for the new logic.
The existing runs reach it: every commit and table write passes the bank or
table word gates, and with three modes every
filled slot takes its odd mode 2 coefficients from the held A_DOUT of a
``_b`` macro. A gate that misses a load, a wrong half, a wrong bit mask or a
lost hold would change the kicks that the runs check. The checks are these:

* Sign-off's bench runs the twelve runs on the RTL, and its gate simulation on
  the synthesized and the final netlist. ``test=workload`` must still give
  latency 34 and 1.0 kick slice per cycle. ``test=framing`` and the framing
  breaks of ``test=resets_core`` show that ``tag0`` still clears a broken slot
  (P3).
* ``make assertions`` (``scripts/assertions.sh``) builds the held bench with
  Verilator ``--assert`` on the kit's behavioural SRAM models and runs its
  twelve runs. It fails if a labelled assertion of the RTL is missing from the
  built model, and a run fails on its first failed assertion, on a timeout or
  without ``BENCH PASS``. Verilator 5.046 builds the same model with and
  without ``--assert`` (compared on the release 1.5 RTL), so sign-off's bench
  evaluates the assertions as well. This check adds that every one of them is
  compiled in and names the one that fails.
* Sign-off's ``equiv`` and ``rtl`` checks, with the seven new gates in both
  netlists.
* Sign-off's crossing check, with the targets of the bank crossing renamed to
  ``u_config_sync.g_bank[*].projection_shift[*]_reg``, ``.modes[*]_reg`` and
  ``.resynthesis_shift[*]_reg`` in ``signoff/launeddas_wbd.common.toml``. The
  scheme and its reason are unchanged.
* ``make four-state`` on the final netlist, with the gated groups behind gates
  whose enables come from reset registers. The table word has no reset, as
  before.
* ``make scan-shift`` and ``make scan-shift-final`` through the eight chains,
  with every gate transparent under ``scan_en``: 3,014 scan flops and a pattern
  of 414 + 16 = 430 bits.
* Coverage and mutants, as CI runs them.

The new assertions:

=========================================================  =================  ========================================================================
Assertion                                                  Module             Rule
=========================================================  =================  ========================================================================
``g_bank[*].bank_loads_only_on_capture``                   ``config_sync``    a bank changes only at an edge with its ``bank_load`` high
``table_word_loads_only_when_taken``                       ``config_sync``    the table word changes only at an edge with ``table_word_load`` high
``g_paired_checks.projection_odd_slice_after_even_read``   ``launeddas_wbd``  an odd-slice request follows a ``_b`` read of its even word in the cycle
                                                                              before, with no read or write of ``u_proj_basis_b`` in its own cycle
``g_paired_checks.resynthesis_odd_slice_after_even_read``  ``launeddas_wbd``  the same for ``u_resyn_basis_b``
=========================================================  =================  ========================================================================

Each new assertion was seen to fail on a scratch copy of the RTL that breaks
its rule, each run as ``ASSERTIONS_RTL=COPY scripts/assertions.sh``:

==========================================================================  ===========  ==========================================  ===============
Copy                                                                        Runs failed  First assertion that failed                 Bench alone
==========================================================================  ===========  ==========================================  ===============
a bank's projection-shift gate on ``bank_capture`` alone (both banks load)  12 of 12     ``g_bank[0].bank_loads_only_on_capture``    fails 7 of 12
table word gate one edge late                                               12 of 12     ``table_word_loads_only_when_taken``        passes
``_b`` read at odd slices only                                              11 of 12     ``projection_odd_slice_after_even_read``    fails 11
``_b`` read at every slice (projection)                                     11 of 12     ``projection_odd_slice_after_even_read``    fails 11
the same, with the address held on the even word                            11 of 12     ``projection_odd_slice_after_even_read``    passes
``_b`` read at every slice (resynthesis)                                    11 of 12     ``resynthesis_odd_slice_after_even_read``   fails 11
table writer seeing no read request at odd slices, for ``_b``               4 of 12      ``projection_odd_slice_after_even_read``    fails 1 of 12
``~proj_read_request`` dropped from ``proj_b_write_en``                     4 of 12      ``never_read_and_write`` (wrapper), then    fails 4 of 12
                                                                                         the projection paired check
==========================================================================  ===========  ==========================================  ===============

"Bench alone" is the bench's own verdict with the assertion failures made
non-fatal. ``test=ring`` carries no slot traffic, so no slot assertion can fire
in it. Two copies fail only through an assertion: the late table word gate and
the every-slice read with the address held even, which is a fault of power
alone. A ``_b`` write in the odd slice's cycle leaves A_DOUT unchanged in the
kit's model, so the bench sees it only through one outcome in ``test=tables``,
and the paired check is the guard. The gate assertions take the gate's own
enable as their antecedent, so they check that the group follows its gate, not
that the enable itself keeps the schedule; a bank enable moved to a wrong edge
is left to the bench. The tag and amplitude gate assertions of the trial RTL
(``tags_load_only_at_tag_load``, ``amplitude_loads_only_at_position_3``) were
seen to fail in the same way before those gates were taken out.

The figures below come from run route-10 (``signoff run
signoff/launeddas_wbd.toml``) and from ``make assertions`` at commit
35a1a43.

===============================================  ==============================================
Check                                            Result
===============================================  ==============================================
bench, 12 runs on the RTL                        17 of 17 items, 12 runs
gate simulation, synthesized and final netlists  24 of 24 runs
``make assertions``, 12 runs                     12 of 12 runs, 18 assertions from 12 labels
equiv, rtl                                       6 of 6 and 7 of 7 items
crossings                                        10 of 10 items
``make four-state``                              FOUR-STATE PASS
``make scan-shift``, ``make scan-shift-final``   SCAN SHIFT PASS, 8 chains, pattern of 430 bits
coverage, lines                                  98.34%
coverage, branches                               98.04%
mutants, all                                     29 of 30 (survivor 13, as since release 1.2)
mutants, control                                 20 of 20
===============================================  ==============================================

Each finding of the review of the release 1.5 plan has its check:

=======  ==========================================================================================  ============================================
Finding  Check                                                                                       Result
=======  ==========================================================================================  ============================================
P1       ``make check-floorplan`` and ``make area-report``, starting utilization within 52% +- 0.5%  51.62% at start, 55.54% final (spares apart)
P2       sign-off's power check against the 19.90 mW goal, and ``make power-breakdown`` with         17.07 mW and
         counted macro accesses against 22.93 mW                                                     20.00 mW
P3       bench ``test=framing`` and the framing breaks of ``test=resets_core`` on the RTL and        17 of 17 items, 12 runs, 24 of 24 runs
         both netlists
P4       synthesis count, then ``make check-floorplan``: 2,479 core and 535 ring scan flops,         77 passed, 0 failed (2,479 core and 535 ring
         no chain over 414                                                                           scan flops, longest planned chain 414)
P5       ``make clock-report-final``: insertion, skew and local skew of the unskewed sinks,          2.630, 0.297 ns slow, 0.118 ns fast,
         gated ones included                                                                         0.276 ns
=======  ==========================================================================================  ============================================

The synthesized netlist of run route-10 has 3,014 flops, 2,479 on ``clk_core``
and 535 on ``clk_ring``, which is the specification's count. The two more core
flops are the ``read_q`` registers of the ``_b`` basis wrappers, no longer
merged with those of the ``_a`` wrappers.

Release 1.4 (registered west stream)
------------------------------------

Every ``slice_*`` input now ends at a port register, so the pipeline moves one
edge later and the latency is 34. The model (``model/launeddas_wbd_model.py``)
and the bench (``tb/launeddas_wbd_tb_pkg.sv``) each hold the specification's
edges in a table and take ``LATENCY`` from it, and the case files were
regenerated by ``model/make_cases.py`` (each expected file moves by one line).
TABLE_LANDED and REVISION 2 are in the RTL, model and bench of record, and
every case of release 1.3's patched bench runs as it did, with IDENT now read
as 0x4C2\ *m*. The new cases sit in the existing runs:

* ``test=workload`` checks latency 34 for every bunch and prints ``FIGURE
  latency_cycles 34`` and ``FIGURE kick_slices_per_cycle 1.0000`` (W1).
* ``test=resets_core`` breaks filled slots on slice 1 and on slice 15 alone,
  each between filled slots. The broken slot must give no kick and write zero
  history, which mode 0's taps read back over the next three turns, and
  SLOT_FRAMING_ERROR must be set by the bound. The kicks of the slots around
  it are checked against the bench's model (W1).
* ``test=resets_core`` then finds, with the ring clock locked to the core
  clock, the ``clk_ring`` edge at which a KICK_CLIPPED event shows at each of
  the 18 phases, and requires TURN_MARKER_ERROR and SLOT_FRAMING_ERROR events
  at the same phase to show at exactly that edge, and not one edge before,
  since all three now join the word at the second ``clk_core`` edge. Broken
  slots end on half of the phases only, so a second pass delays the ring clock
  by one core period. The eight-edge bound checks of release 1.0 still run
  for all three bits (W2).
* ``test=tables`` decides projection writes with the turn marker that names
  the new set in the port register, and one cycle earlier with the marker
  still on the pins. A word for the new set must be discarded in the first
  case and must land in the second, with slot 0's first read using the new
  word (checked through the kicks). A word for the old set behaves the other
  way round.
* ``test=resets_core`` and ``test=resets_both`` keep the cases of a marker on
  the first edge after a core reset and of a marker and bunch start on the
  last edge in reset, so a slice that reaches the port registers while they
  are held starts no bucket. The resets alone, together and at their minimum
  length pass at latency 34.

Each new check was seen to fail on a scratch copy of the RTL or bench:

====================================================  =================================================
Bad input                                             Result
====================================================  =================================================
framing check reading the first stage (W1's fault)    ``test=workload`` fails, 0 kick slices per cycle
framing check skipping slice 15, or slice 1           the framing break case kicks the broken slot
bench latency 33                                      ``test=workload`` fails
marker error one edge later, or one edge earlier      the input event edge case fails
framing error one edge later                          the second pass fails (the bound checks did not)
sets in use ignoring the tag being formed             ``test=tables`` fails
sets in use keeping bucket 63's set at position 15    the marker table write case fails, nothing before
turn-start port register without its reset            ``test=resets_core`` fails (stray
                                                      ``kick_turn_start``)
broken slots writing their amplitudes to history      ``test=resets_core`` fails
KICK_ENABLED one edge later                           passes (see `Known weaknesses`_)
====================================================  =================================================

The bench takes 1,316,951 ``clk_core`` cycles in all, 4.7% more than before.
The figures below come from ``signoff run signoff/launeddas_wbd.toml --only
design,bench,coverage,mutants --out build/h_bench/mut`` on the RTL of commit
aa7fb16 with the bench of release 1.4, which gave SIGNOFF PARTIAL with all
four groups passed, and from pytest (41 tests).

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
bench                  12 runs pass (17 items), latency 34, 1.0 kick slice per cycle
coverage, lines        98.32%
coverage, branches     98.02%
mutants, all           29 of 30 caught; survivor 13 as before
mutants, control       20 of 20 caught
=====================  ==============================================================

The synthesized netlist has 3,012 flops, 2,477 on ``clk_core`` and 535 on
``clk_ring``, which is the specification's count (19 new core flops and
TABLE_LANDED). No new register was merged by synthesis, and
``check-floorplan`` now compares the counts (see `Scan chains`_).

Release 1.3 (TABLE_LANDED)
--------------------------

Release 1.3 is the metal-only ECO eco2 on release 1.2's database
(specification, Using a spare and Functional ECO), and its commit c0df3b4
holds what this section describes. Its patches took TABLE_LANDED and REVISION
into a copy of the RTL, model, bench and interface notes. CI at that commit
made the copy and ran its model tests and signoff's lock, design, bench,
coverage and mutants checks of ``signoff/launeddas_wbd_eco2.toml`` on it,
beside those of release 1.2. The full sign-off of the ECO added gate
simulation of every run on the netlist synthesized from the patched RTL and
on the ECO's final netlist, ``equiv`` of the final netlist against that
netlist and ``rtl`` against the patched RTL. These show that the edit, written by hand on the
database, does what the patched RTL does.

The bench checks the new bit in its existing runs:

* ``test=ring`` finds the edge at which TABLE_BUSY falls after a table write
  with the core idle, and checks that TABLE_LANDED is set exactly from that
  edge, that a clear in that edge leaves it set and one an edge later removes
  it, and that each sticky bit follows its own bit of a clearing write. With
  TABLE_LANDED set it reads every register that the node decodes and a few
  that it does not, with random bytes 2 and 3 that are often the STATUS or
  IDENT address (the first a read of TAP_RE at 0x20 with bytes 0x02 and
  0x00), and it reads IDENT right after a read and a write of STATUS (M3).
* ``test=sweep_table`` puts a core reset and a ring reset in each ``clk_core``
  cycle of a table write, and a core reset near the commit edge, and checks
  the outcome bits against the word in the macro. After a core reset exactly
  one of TABLE_LANDED, TABLE_DISCARDED and TABLE_ABORTED is set, TABLE_LANDED
  only for a word that landed and TABLE_DISCARDED only for one that did not.
  After a ring reset none of them is set (M4).
* Every other table write must show exactly one of TABLE_LANDED and
  TABLE_DISCARDED when TABLE_BUSY falls, and IDENT must read 0x4C1\ *m* with
  ``MODES`` as *m*.

Sign-off of run eco-02 (``signoff run signoff/launeddas_wbd_eco2.toml
--record``, ``runs/eco_02.rst``) gave:

=====================  =================================================================
Check                  Result
=====================  =================================================================
bench                  12 runs pass on the patched RTL, 17 of 17 items
gate simulation        24 of 24, the 12 runs on each of the two netlists
equiv, rtl             6 of 6 and 7 of 7 items
coverage, lines        98.29% (690 of 702)
coverage, branches     98.01% (295 of 301)
mutants, all           29 of 30 caught, 2 equivalent, 1 set aside; survivor 13 as before
mutants, control       20 of 20 caught
=====================  =================================================================

Checks of the metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_metal.tcl`` stops if a spare or a tie net has lost dont_touch or a
spare its fixed placement, if the edit touched a supply net, if a net is left
unrouted or if a net breaks the antenna rule. It stopped as it should on an
edit that cleared dont_touch on a spare flop (``spare spare_g05_sdfrbp_0 lost
dont_touch or its fixed placement``). Make stops if the spares that the edit
took differ from ``eco/eco2/used_spares.txt``. ``scripts/eco_nodes.py`` stops
if a node names a register that the netlist lacks or if no net of the cones
computes a node. It stopped on a node file with ``in_data`` = 0x03 & ``armed``,
which no net of the ``read_value`` cones computes. Four scripts check the
final database against the release's, and each was seen to fail once on a
bad copy:

* ``scripts/eco_changes.py`` (``eco-except``, ``eco-except-check``) names
  every spare flop whose clock pin has left its group's tie net, besides the
  cells removed and the flip-flops added (M1). On the database of run eco-02 it
  lists ``spare_g42_sdfrbp_0`` on ``clknet_5_14_0_ring_clock_regs`` and no
  cell added, removed, resized or moved. Sign-off's ``frozen`` check failed on
  the new clock sink while the list did not name the flop, and passed with
  the generated list.
* ``make area-report`` holds the used spares to ``eco/eco2/used_spares.txt``
  (M2, see `Area and clock reports`_). On eco-02 it passed with 9 used spares
  in 4 groups, and it failed with ``spare_g16_or2_0`` left off the list, on
  its output and both of its inputs.
* ``scripts/mask_changes.py`` (``make mask-changes``) compares the release's
  GDS and the ECO's layer by layer on the flattened layout, and every library
  cell on its own (M5). Only the drawing datatype of Metal1 to Metal5 and Via1
  to Via4 may differ, because the pin and text datatypes carry the ports. On
  eco-02 it passed in 93 s with all nine of those layers changed and no
  library cell. It failed on a copy with one nand2 moved by 0.48 um (Activ,
  GatPoly, Cont, Metal1.pin and pSD differed) and on a copy in which the
  library cell ``sg13g2_inv_1`` differed.
* ``scripts/eco_rerouted.py`` (``make eco-rerouted``) compares the wiring of
  every net in the two final DEF files and lists the nets whose wires changed,
  the neighbours apart from the nets whose pins the edit changed. It fails on
  a changed supply net and on a net whose pins changed but whose wires did not.
  On eco-02 it found 28 nets, 27 with changed pins and one neighbour
  (``net14406``), and it failed on a DEF copy with one VDD via moved.

Sign-off's ``frozen`` check gives ``nets_rerouted``, and its goal of 27 to 40
is derived in the specification (Functional ECO). It was 28 on eco-02.

Scan shift
----------

``make scan-shift`` writes the netlist of the stitched database, simulates it
in Icarus with ``scan_mode`` and ``scan_en`` high and ``clk_scan`` at 40 ns,
shifts a pseudo-random pattern of the longest chain's length plus 16 bits
through every chain, and checks each bit on ``scan_out`` after exactly the
chain's length. The lengths come from the stitch report (``chains.rpt``).
Before it simulates, the script counts the scan flops of the netlist, spare
flops apart by their name prefix, and fails unless the chains hold all of
them. In release 1.2 the chains hold 409 or 410 flops (chains 0 to 5) and
267 flops (chains 6 and 7). In run route-07 the script found 2,992 scan
flops and 45 spare flops in each netlist, all 2,992 on the chains, and ``make
scan-shift`` and ``make scan-shift-final`` passed on all eight chains with a
pattern of 426 bits. In release 1.0 it passed on all eight chains (349 to
350 flops on chains 0 to 6, 531 on chain 7) and failed on a copy with one scan
data input tied low. The run also stands for the hold cut from clock pins to D
pins in ``constraints/shift.sdc``: with ``scan_en`` high every flip-flop takes
its scan input, so its D pin is never captured in shift.

The same simulation runs on the final routed netlist (``make
scan-shift-final``), with its clock tree, hold and repair buffers.

The last flip-flop of a chain drives ``scan_out`` in functional use too, so
stitching (``flow/stitch.tcl``) ends every chain on a flip-flop whose value is
known after reset. Such a flip-flop is no synchronizer first stage, has its
reset, and every source of its data input, traced back through earlier
flip-flops to a fixed point, is another such flip-flop or a control input:
never an SRAM output, a flip-flop without reset, or ``slice_data``,
``slice_set`` or ``ring_in_data``. A chain whose last flip-flop fails the rule
trades it with the nearest earlier one that passes, of its own clock gate
where it can, or else with the nearest one of another chain in its domain.
The stage stops if a chain still ends on a flip-flop that fails the rule.

Four-state reset check
----------------------

``make four-state`` simulates the final netlist in Icarus with every input
unknown at first, both resets held for their minimum of four ``clk_ring``
cycles with both clocks running, ``scan_mode`` and ``scan_en`` low and the
control inputs idle. Flip-flops and clock gates have models that turn an
unknown clock or reset into an unknown state, and the SRAMs are four-state
models whose words are unknown until written. After release it checks
``kick_valid``, ``kick_bunch_start``, ``kick_turn_start`` and ``kick_data`` on
every ``clk_core`` edge and ``ring_out_frame`` on every ``clk_ring`` edge for 20
``clk_ring`` cycles, and ``scan_out`` on the edges of each chain's clock.
Stitching ends every chain on a flip-flop that is known after reset (see
below), so ``scan_out`` is held to the same rule. ``ring_out_data`` forwards
``ring_in_data`` and is only logged. The check
fails with ``FOUR_STATE_RESET_CYCLES=0`` and with
``FOUR_STATE_UNRESET=u_slice_input/aligned_reg``, which ties off one reset pin.

Capture hold check
------------------

``make capture-hold`` times the final database with ``constraints/capture.sdc``
(``scan_mode`` 1, ``scan_en`` 0, ``clk_scan`` in both domains, nothing cut
between them), one corner per session with that corner's extracted
parasitics, and fails on any negative hold slack (S5). It reports hold within
each domain, on ring-to-core and core-to-ring paths, from inputs and to
outputs. With ``CAPTURE_HOLD_EXTRA_LATENCY=1.0`` every ring register is clocked
1 ns later, and the check fails on core-to-ring paths.

Area and clock reports
----------------------

``make area-report`` gives the starting utilization of the floorplan
database, the final utilization and the share of cell area taken by hold
buffers (cells named ``hold<N>`` by the resizer), and fails on a starting
utilization off 52% by more than 0.5 points or a share of 8% or more. It fails
with ``AREA_HOLD_SHARE_LIMIT=0.0001``, and with
``AREA_START_DB=build/flow/place/launeddas_wbd.odb``, whose repair buffers put
the start at 54.07%. ``make clock-report-final`` measures
insertion and skew, local skew over the nearest-to-failing register pairs and
every scan chain link, and the skew schedule at both corners with extracted
parasitics. It fails if an offset group is more than 150 ps from plan, and
from release 1.2 also if the insertion of an unskewed register sink passes
2.7 ns, if the skew among them passes 0.6 ns, or if a register pair passes
0.3 ns of local skew, at either corner. With ``CLOCK_TOLERANCE=0.02`` it fails
on three of the four groups of route-03. Until release 1.2 the report gave
insertion, skew and local skew without judging them, and route-06 passed it
with 2.776 ns of insertion on its late registers. On route-06's final
database the report now fails (``CLOCK FAIL: clk_core slow insertion 2.776 ns
over 2.7 ns``), and on route-05's it passes. On route-07's it passes with
2.677 ns of insertion at most, 0.379 ns of skew and 0.289 ns of local skew,
all at the slow corner. Route-m4-03 passed sign-off before the derivative's
clock pass, and the report failed it (``CLOCK FAIL: clk_core slow insertion
2.704 ns over 2.7 ns``). After the pass it gives 2.688 ns (specification,
Four-mode derivative). The area report's checks of the spare cells are given under `Spare cells`_.

For an ECO that uses spares, ``AREA_USED_SPARES`` names its list of used
spares (one line each, the instance and the input pins that the edit
connects) and ``AREA_RELEASE_DB`` the release's final database. Make sets
both for a metal-only ECO. A listed spare must have those inputs off its
group's tie nets and every other input on them, an output that drives a load
and none on a tie net, dont_touch, fixed placement, and the place and
orientation that it has in the release database. Every other spare is held
to the rules of an unused one, and both tie nets of every group must be
dont_touch. The report fails if the list cannot be read, names a spare twice
or names one that the database lacks, and if a list is given without
``AREA_RELEASE_DB``. It prints the number of used spares and their groups.

Hand-off views
--------------

``make views`` builds the views of the integration notes and runs three
checks on them, each of which was seen to fail on a bad copy.

* ``scripts/check_views.tcl`` holds the abstract LEF and the six Liberty
  models to the database's ports. It fails on an obstruction closer to a pin
  shape than the layer's spacing, on a layer from Metal1 to TopMetal1 left
  open away from the pins, on anything above TopMetal1, on a model without a
  port, without ``pg_pin`` groups for VDD and VSS, with an arc that its mode
  leaves untimed or without one that it needs, and on a faster corner with a
  slower clock-to-output. It failed on the LEF of route-03 (83 pins under an
  obstruction), on a LEF with one obstruction moved 0.1 um towards a pin, and
  on model copies with plain supply pins, a missing port, a missing arc and
  slow figures under the fast name.
* ``scripts/check_handoff_sdc.tcl`` loads each hand-off SDC alone in OpenSTA
  with the netlist and that corner's SPEF, and the project constraints as
  sign-off reads them. It fails on a warning while reading, an unconstrained
  endpoint, a reference to the sign-off installation, a reference figure more
  than 1 ps from sign-off's, or any endpoint whose setup or hold slack differs
  by more than 1 ps. It failed on a copy with ``slcie_*`` for ``slice_*``.
* ``scripts/check_liberty.tcl`` compares every arc of each model with flat
  timing of the netlist and SPEF at its corner: setup and hold within 1 ps,
  clock-to-output within 10 ps or 2%, transition within 10 ps or 10%. The
  output tolerances were set after measuring the deviation of a lumped load
  against the routed RC (up to 24 ps and 48 ps at the largest table loads). It
  failed on a copy with one setup figure moved by 0.1 ns, on the fast model
  checked against slow timing, on a deleted hold arc and on an unparsed line.
  No model has a combinational arc, so that branch of the check has not run.

Metal density
-------------

``make density`` measures the final GDS with the kit's density layers, limits
and windows (``scripts/density_report.py``) and fails on any global figure or
window above a maximum, which fill at the chip cannot repair. Figures below a
minimum are listed as fill owed by the chip. It passed on route-04 and failed
on a copy with a 750 x 800 um Metal5 plate (window 83.08% against 75%).
Without ``--maxima-only`` it judges the minimums too, and it failed so on the
unfilled GDS (53 rules) and passed on the trial fill of ``runs/fill_01.rst``.

Known weaknesses
----------------

* Only ``ring_release_frames`` requires a frame on edge 3 after a ring
  release to be taken. The ring monitor, the release loop of
  ``test=resets_ring`` and ``clip_ring_reset_sweep`` still accept such a
  frame kept or dropped whole, as they did before the repair.
* ``turn_start_commits`` checks that a late commit is taken by the turn after
  the waiting bank, not that commits land in their order: a waiting commit
  is tried again at every edge, and no stimulus was found that reorders them.
* ``shift_and_return`` judges nothing during the shift itself, only the
  assertions and the return to functional mode.
* ``make macro-reset-check`` looks at the wrappers' own flops. That the write
  address comes from the table word register, which no reset clears, is
  argued in the specification (Memories) and not checked. A history write
  that meets a core reset can land in another turn slot by design, and no
  test makes that case.

* Sign-off's mutant that drops the reset of ``kick_clipped_event`` in
  ``kick_output.sv`` survives, and no stimulus that the interface notes allow
  can show it at the ports. Without its reset the register keeps an event
  after ``rst_core_n`` falls, but only up to the next ``clk_core`` edge, where
  it takes ``clipped_slice``, which the reset has cleared. Its only readers,
  the status word and ``clipped_pending`` in ``config_sync.sv``, are held in
  reset by the same internal reset in the meantime. ``reset_sync`` releases
  that reset only after two ``clk_core`` edges, so the register is clear again
  before any reader leaves reset, however short the pulse and even with
  ``clk_core`` stopped during the reset. With ``scan_mode`` high the internal
  resets are held inactive, so neither version is ever reset. The two could
  differ only if the internal reset were released without a ``clk_core``
  edge, which needs ``scan_mode`` to rise while ``rst_core_n`` is low, and
  ``scan_mode`` is static (interface notes, Ports). The reset pins of the
  flip-flops behind the two ``reset_sync`` outputs are therefore inactive in
  every scan pattern, and scan tests do not cover them.
* The stuck freshness bit of the status handshake survived the benches until
  the interface notes gave a bound on status events. Signoff's mutant (the
  synchronized request stuck at 0 in the compare that sets ``status_fresh``)
  reports every other status word one ``clk_ring`` edge late and twice. It is
  now caught by the status event sweep in ``test=resets_core``. The sweep
  times only the rise of KICK_ENABLED after a core reset, not its fall, and
  it runs without metastability, so the 9 ns margin in the derivation rests on
  the crossing timing checks. The two other earlier survivors, a landed flag of
  bank 1 stuck at one and a hold of two edges in place of four, are caught by
  ``test=dropped_commits``.
* ``test=dropped_commits`` showed that a commit dropped in its hold has already
  overwritten the free bank, so a commit landed earlier in the same turn is
  lost with it. The RTL was left as it is and the interface notes now give
  this outcome (Configuration banks, and the outcomes table), since it needs a
  ring reset, after which the host commits again anyway. The run checks it,
  and fails on a copy of ``config_sync.sv`` that restores the earlier landed
  flag.
* The history credit rule is invisible in the model's cases, since a tap
  beyond the credit reads a turn before the stream, which the model also takes
  as zero. The RTL reads unwritten macro words there, so the cases catch a
  missing credit rule only when the macro models start unknown or random, as in
  the random-start runs and in gate-level simulation.
* Outcomes of a reset that meets a transfer are judged as old or new value,
  never a mixture; the exact cycle at which a transfer lands is not checked.
* The four-state check is not a reset-coverage check. Idle inputs flush most
  flip-flops that have no reset, so a missing reset is caught only on a
  flip-flop that holds its own value and reaches an output. Resets shorter than
  the minimum also pass it, since the ring output registers need only one
  edge; the minimum is judged by the bench's reset runs.
* The chain-end rule of stitching treats ``slice_data``, ``slice_set`` and
  ``ring_in_data`` as unknown and every other input as a known control input,
  which matches the four-state check's stimulus but is not derived from the
  interface notes.
* The four-state SRAM models are the project's own, not the kit's, whose
  model treats an unknown enable as no access.
* The capture check counts port paths, which shift mode also times, so its
  verdict alone does not separate S5 from them; its per-class lines do.
* Metastability is not simulated; the synchronizers are checked by signoff's
  crossing check on the netlist.
* A core or ring reset while a KICK_CLIPPED event is on its way to STATUS can
  lose it, as it can an event of bits 13 and 14 (interface notes). The clear in
  the event's edge is checked with the ring clock locked to the core clock, at
  one ring-to-core phase per seed.
* In ``make signoff`` and CI the floorplan check reads the placed database,
  so the stitched chains are held to the chain rules by stitching itself. The
  floorplan check's trace of the chains runs only when it is pointed at the
  stitched database.
* Sign-off's bench is built without ``--assert``. With the installed
  Verilator 5.046 that makes no difference to the model, but a later
  Verilator that honours the option would leave the RTL assertions to
  ``make assertions`` alone.
* The bench was held at release 1.4 for release 1.5 and could take no new
  test, so a mutant that survived in the new logic (the gate enables, the half
  select, the paired write or the even-slice read enable) would have stayed
  open there. The bench is open again from release 1.6, in which the only
  survivor at both levels is mutant 13 (above). No test was added for that
  logic.
* At four modes the implicit else of the history offset select in
  ``mode_filter.sv`` (line 144) cannot be reached, and coverage counts it as
  an uncovered branch rather than excluding it.
* The cone copy stage scripts were last run in release 1.1 (runs eco-01 and
  release-1.1) and have changed since, with the clock multiplexers now taken
  from the flow settings. They have not been run on the release 1.2
  database. The metal-only stage was first run on it in eco-02.
* In release 1.3 the TABLE_LANDED flop ``spare_g42_sdfrbp_0`` was on no scan
  chain, so scan test neither loaded nor observed it or the three gates of its
  D cone. From release 1.4 TABLE_LANDED is ``table_landed_flag`` in the RTL, a
  ring-domain scan flop on chain 6 in route-08 (``make scan-shift`` shifts
  through it), and the gap is closed.
* Until release 1.5 KICK_ENABLED was checked only at its eight-edge bound,
  which cannot tell its join edge from one ``clk_core`` edge later, and a copy
  of the RTL with KICK_ENABLED one edge later passed the bench. Only a core
  reset changes the bit, and a reset restarts the status handshake, so the
  edge found for KICK_CLIPPED does not apply to it. Release 1.6 closed this
  with the join sweep of ``test=resets_core``, which reads the bit in the
  status word of its edge and fails on that copy at both levels (see
  `KICK_ENABLED join check`_).
* The join sweep times only the rise of KICK_ENABLED, not its fall. A copy of
  the RTL with KICK_ENABLED one ``clk_core`` edge early (``kick_enabled`` taken
  from the next state of ``turn_valid`` at the turn start in
  ``slice_input.sv``) passes the bench at the base, 17 of 17 items. The bit
  then changes only its status word, and the sweep's reads cannot tell the
  earlier word from the one the bit must join. A read two ring edges before
  the earliest word's sticky edge was tried in a scratch bench and did not
  catch that copy either, so it was not kept.
* At 7.5 ns the parts of ``test=resets_core`` and ``test=ring`` that follow
  ``lock_ring_clock`` run the ring at 45 ns and at ratio 6, not at the grade's
  6.67, and the status event sweep meets only 4 of the 20 phases of the status
  words (`Release 1.7 (133 MHz grade)`_). The bench is held for release 1.7.
* Only the projection pair's set-in-use window edges are checked at a turn
  marker. Stream patterns alone cannot place a resynthesis decision on edge 2
  rather than 3.
* The older ``test=tables`` case of a commit that reaches the core while the
  previous turn still uses the free bank lands wherever the bank writes before
  it end, and was not checked to still make that situation at latency 34.
* The mask comparison compares labels cell by cell (the top cell's own and
  each library cell's own), not on the flattened layout as it does shapes, so
  a label held in a routing via cell is not compared.
* The area report checks that each used spare input has left its tie net, not
  that the net that it joins has a driver. A used input on an undriven net
  passes the report.
* ``scripts/eco_changes.py`` lists only the spare flops whose clock pin has
  left its tie net. A later ECO that puts a used spare flop back on its tie
  net removes a sink from the clock tree, and the generated list does not
  name it, so ``frozen`` would fail with no exception to give.
