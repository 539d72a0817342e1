Design review
=============

The plan was reviewed against the requirements before design work started, by
readings of ordinary operation, of limits, errors and mode changes, and of the
budgets. A second reading of the plan against the requirements followed, which
gave the cases S1 to S5. Each finding below has its failing case, its severity,
the fix taken into the specification, and the test or run that covers it. The
bench runs are those of ``tb/launeddas_wbd_tb.sv`` listed in ``design.json``.
A reading of the signed-off route-03 (its constraints, layout picture and
worst paths) against the specification gave the items C1 to C6. The STATUS bit
KICK_CLIPPED of release 1.1 was worked through in the same way for its own
hazards, which gave K1 to K6, and its implementation as an ECO on the routed
database gave E1 to E6. A reading of the release 1.2 re-spin plan (KICK_CLIPPED
in the RTL, spare cells, six core and two ring chains) against the
requirements and the project as built gave B1 to B6. A reading of the release
1.3 plan (TABLE_LANDED and the IDENT revision as a metal-only ECO on the spare
cells of release 1.2) against the requirements and the project as built at
release 1.2 gave M1 to M5. A reading of the release 1.4 plan (a registered
west stream with latency 34, no late clock branch, and TABLE_LANDED in the
RTL) against the requirements and the project as built at releases 1.2 and
1.3 gave W1 to W4. A reading of the release 1.5 plan (clock gates on the
rarely loaded core registers and half-rate reads of the upper basis macros)
against the requirements, the project as built at release 1.4, the macro and
cell Liberty, the macro's model and datasheet and the timer's power method
gave P1 to P5. P5 was a risk that the reading could not show without a trial
of the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bucket 63 starts at turn cycle 1008, so its last two history reads are addressed after the turn counter wraps and read the wrong turn slot. Its MACs, gains, shift and set would also take a configuration or set switched at the boundary.
     - high
     - Every bucket carries a tag (turn slot, set, bank, credit, filled) from slice 0, and every stage takes its state from the tag. Two configuration banks; a commit waits for a free one.
     - bench ``test=boundary`` against the model
   * - R2
     - Gains and taps are committed, then ``rst_core_n`` is pulsed alone. The core returns to reset values while the ring bank keeps the programmed ones, so kicks use zero gains. An aborted table write looks landed.
     - high
     - The ring node sends its bank again when the core's in-reset flag falls, ``kick_valid`` stays low until it lands, and an aborted table write sets TABLE_ABORTED. A ring reset alone sets BANK_LOST.
     - bench ``test=resets_core``, ``test=sweep_commit``, ``test=sweep_table``
   * - R3
     - The core leaves reset at turn cycle 516. The slot counter is out of phase until the next marker, so a filled slot at 528 is split over two accumulation windows, kicked, and written into the history.
     - high
     - Every slot is empty until the first turn marker after reset. A marker at another count is flagged and ignored. A broken slot is empty and flagged.
     - bench ``test=resets_core``, ``test=framing``
   * - R4
     - The resynthesis pair reads a bucket 28 to 44 edges after the input, so a commit keyed on the output slot can land on the next bucket's read, and a write to the retiring set can be taken while bucket 63 still reads it.
     - medium
     - The idle window and the set in use come from each pair's own read pipeline (the tags). The wrappers never assert A_WEN with A_REN.
     - bench ``test=tables``
   * - R5
     - Counting history reads at the macro edge, the current-turn MACs collide with the next bucket's first history MAC, 17 issues in 16 cycles.
     - medium
     - Issues are counted at the operand register: slot edges 4 to 7 for the previous bucket's current-turn MACs, 8 to 19 for the current bucket's history MACs. History write at slot edge 5. Latency stays 33.
     - assertion in ``mode_filter``; exact kicks and the latency figure in ``test=workload``
   * - R6
     - ``rst_ring_n`` asserts in byte 3 of a passing frame. An asynchronous reset changes ``ring_out_*`` between the next node's edges, and after release the node forwards from the middle of the next frame.
     - medium
     - The ring output registers take the reset at a ``clk_ring`` edge. After release the node waits for ``ring_in_frame`` low.
     - bench ``test=resets_ring``
   * - R7
     - An asynchronous ``rst_core_n`` moves A_WEN or A_ADDR inside the macro's setup or hold window at a commit edge and writes a mixed address.
     - medium
     - The read and write registers that drive A_MEN, A_WEN and A_REN are in the wrappers and take a synchronous reset. The address registers take no reset, and a basis wrapper selects a write address register of its own with the write register, so a reset that reaches the flops at different edges leaves a write whole or undone.
     - ``make macro-reset-check`` on the synthesized netlist and the final database (each A_WEN from one flop, no reset on any address flop; fails on the release 1.7 netlist with 50 faults); bench ``test=sweep_table``
   * - R8
     - A fast-to-slow ratio of 0.48 put the fast-corner offsets at -0.40 and -0.60 ns, which a buffered tree (ratio 0.42 to 0.44) misses.
     - medium
     - Fast plan -0.35 ns (basis) and -0.52 ns (history); macro branches from the register tree's cells and stage length.
     - skew-schedule table of ``make clock-report-final`` at both corners, route-03: all groups within 35 ps
   * - R9
     - A 0.6 ns skew between connected registers fails slow-corner hold by about 0.25 ns, and most of the 4,500 scan links would need a delay cell.
     - medium
     - Connected registers and chain neighbours within 0.3 ns; chains stitched within one clock gate or leaf group.
     - ``make area-report`` and ``make clock-report-final`` at every routed run; route-03: 0.119% hold buffers, local skew 0.235 ns at most over 8,032 pairs including 2,971 chain links
   * - R10
     - The plan quoted 0.85 ns of macro address hold; the Liberty gives 0.91 ns on A_ADDR and up to 1.06 ns on A_DIN, so basis A_DIN misses hold.
     - low
     - Figures quoted from the Liberty, A_BM tied high, about 200 hold cells allowed for. The table data registers are to be kept away from the macros; the placement does not enforce it yet.
     - hold on macro inputs at every corner in sign-off's slack check, route-03: met (func hold +0.093 ns worst, at the fast corner)
   * - S1
     - A ring reset just before the core's capture edge clears the payload, and the ring's in-reset flag reaches the core only after the capture, so a corrupt bank or table word lands.
     - high
     - The core holds a captured bank or table word for four ``clk_core`` edges and drops it if the synchronized ring in-reset flag rises.
     - bench ``test=sweep_commit`` and ``test=sweep_table`` (ring reset in every cycle of a commit and a table write)
   * - S2
     - The host has written half of a new bank without a commit when ``rst_core_n`` is pulsed alone; the resend activates the mixture. After a ring reset the same happens with reset values.
     - high
     - BANK_CLEAN is cleared by every accepted bank write and by a ring reset; with it clear the node sends nothing after a core reset.
     - bench ``test=resets_core``
   * - S3
     - The first turn after a core reset is tagged with the reset configuration, projected with the reset shift and written into the history, so wrong kicks continue for up to seven turns.
     - high
     - A turn is valid only when tagged with a landed bank. Buckets of other turns are empty and earn no history credit; the first valid turn has credit 0.
     - bench ``test=resets_core``, model case ``credit``
   * - S4
     - The rule for a set in use fails either way: counting only filled buckets lets a write change a set in mid-turn, and counting the reset tags blocks set 0 before the stream starts.
     - medium
     - The tagged set is in use for filled and empty slots alike, from the first accepted turn marker after reset; before it no set is in use.
     - bench ``test=tables``
   * - S5
     - In scan capture both domains take the same ``clk_scan`` edge, but no mode checks hold on the paths between them, so a fast ring-side payload can race a late core clock and fail test on good chips.
     - medium
     - A capture hold check at both corners with ``scan_mode`` 1, ``scan_en`` 0 and ``clk_scan`` in both domains, as a project script after the tree.
     - ``make capture-hold`` (``constraints/capture.sdc``) at both corners, route-03: ring to core +0.243 ns slow, +0.082 ns fast. The ring tree is delayed at its root to meet it.
   * - C1
     - The drop analysis fed VDD at y = 50 + 150k um and VSS at 125 + 150k um, while the integration notes told the chip 75 + 150k and 150 + 150k, so the reported drop was not for the grid that the chip builds.
     - medium
     - One assumed chip TopMetal2 grid, derived in the specification (Power grid) and written into the sign-off configuration by ``scripts/power_sources.py``.
     - ``make power-sources-check`` in ``make signoff`` (fails on a configuration with one point moved); sign-off ``ir`` on route-04: 0.079% on VDD, 0.074% on VSS
   * - C2
     - The worst setup paths ran through chains of ``sg13g2_buf_1`` that placement's repair built on high-fanout nets, such as the tag's bank bit into the projection and the gain selection.
     - medium
     - A 0.6 ns transition limit on every net in the flow and setup repair to 0.3 ns at placement (``runs/place_03_buffering.rst``).
     - place-03: +0.414 ns at placement against +0.141 ns; sign-off on route-04: +0.343 ns at the slow corner against +0.119 ns
   * - C3
     - A stuck freshness bit of the status handshake repeats an event, and no test could tell it from a late event, since the interface notes gave no bound.
     - low
     - STATUS shows an event by the eighth ``clk_ring`` edge after its ``clk_core`` edge and reports it once (interface notes, STATUS).
     - bench ``test=resets_core``; the control mutant is caught (20 of 20)
   * - C4
     - No metal fill was drawn and sign-off's density rules were off.
     - medium
     - Fill is left to the chip, since the kit's density rules include a global TopMetal2 minimum that only the chip can meet and the chip's extraction sees its fill. The block is held below every maximum (integration notes, Metal fill).
     - ``make density`` in ``make signoff`` (fails on a copy with a Metal5 plate); fill-01: a filled copy met every rule but TM2.c in sign-off's DRC, LVS clean
   * - C5
     - ``scan_out[6]`` was unknown in functional mode after reset, because chain 6 ended on a register loaded from an SRAM.
     - low
     - Stitching ends every chain on a flip-flop that is known after reset (verification notes, Scan shift).
     - ``make four-state`` now checks ``scan_out``; it fails on route-03's netlist and passes on route-04
   * - C6
     - The clean ``make signoff`` failed only ``record``, because the recorded figures were committed after the commit that it built.
     - low
     - The figures are recorded and committed first, then ``make signoff`` runs from a clean clone of that commit.
     - run release-1.0, ``make signoff`` and ``make views`` from a clean clone of the release commit (``runs/release_1_0.rst``)
   * - K1
     - A kick slice whose rounded sum is exactly 8191 or -8192 leaves unchanged, yet a flag taken from the saturated kick, from the sum before rounding or from a compare one off sets KICK_CLIPPED for it. A sum of 8192 or -8193 must set it.
     - medium
     - The flag compares round(*K*, RESYN_SHIFT) itself with 8191 and -8192 (interface notes, STATUS). The clip set of the bench puts every filled bucket at 8191 or -8192 on its clip slice and the events at 8192 and -8193, all through the projection, filter, gain and resynthesis of the real datapath.
     - bench ``test=resets_core`` and ``test=resets_ring``; model ``test_clip_boundaries``. Copies of ``resynthesis.sv`` that compare with 8190, with -8191 or before rounding fail both runs.
   * - K2
     - The resynthesis lanes run through empty slots and keep the last bucket's operands and basis word, so the slots after a bucket that clipped on slice 15 have clipping sums too, and would set KICK_CLIPPED again.
     - medium
     - The event is taken with ``kick_valid`` (the bucket tag's active bit) in ``kick_output``.
     - bench ``test=resets_core``, where six empty slots follow every clip on slice 15 and all empty and broken slots carry the data of a clipping bunch; model ``test_clip_needs_a_kicked_bucket``. A copy of ``kick_output.sv`` without the gate fails the run.
   * - K3
     - The status word grows from three bits to four. A bit that is not held with the others until the acknowledge, or that the crossing does not take with them, reaches STATUS late or twice.
     - medium
     - Bit 3 of ``status_payload`` is collected and held like the error bits and taken by the same qualified crossing (``status_payload[*]``). The bound of eight ``clk_ring`` edges is unchanged.
     - bench ``test=resets_core``: a clip event in each of the 18 phases of the status words with the ring clock locked to six core periods, read at the eighth edge and cleared, must show there and only once. Measured setting edges: 5 to 8.
   * - K4
     - A clearing write takes effect in the ``clk_ring`` edge that sets KICK_CLIPPED, and a clear that wins loses the event.
     - medium
     - The set has priority in ``ring_node`` for every sticky bit (interface notes, STATUS).
     - bench ``test=resets_core``: for each phase the setting edge is found by reads, then a clear in that edge must leave the bit set and a clear one edge later must remove it. A copy of ``ring_node.sv`` in which the clear wins fails.
   * - K5
     - ``rst_core_n`` falls between the kick edge and STATUS. The reset clears the core's status word, so the event is lost or shown, and a word taken while the reset acts could show a false or repeated event.
     - low
     - None in the RTL: a core reset can only clear payload bits, and the interface notes now give the outcome (lost, or in STATUS by the bound, never later or twice). The sticky bit itself is kept.
     - bench ``test=resets_core``: core resets 0 to 90 core cycles after a clip event (seed 1: lost up to 28, shown from 32), and a read in the first ``clk_ring`` cycle after the release
   * - K6
     - ``rst_ring_n`` falls between the kick edge and STATUS. The reset returns the acknowledge toggle to zero, so the core can take a waiting word as acknowledged and lose its event, or send a taken word again and show its event twice.
     - low
     - None in the RTL: a ring reset also sets BANK_LOST, after which the host sets the block up again. The interface notes give the outcome: a pending event is lost or shown once by the tenth ``clk_ring`` edge after the release, one in the reset is shown by then, and one already in STATUS is cleared and not shown again.
     - bench ``test=resets_ring``: ring resets from 22 core cycles before to 90 after a clip event, with reads from the first edge that the ring takes and at the tenth (seed 2: 13 of 22 shown, all events in the reset among them). At the ninth edge every event in the reset is missing.
   * - E1
     - The first clip flag rounded the sum and compared the result. Its cone runs from the bank bit of ``tag2`` through the shift select, a 31-bit shifter and the rounding adder to the flag register, and missed setup by 3.08 ns at the slow corner after the ECO's repair.
     - high
     - The flag compares the adder tree register with a pair of thresholds selected by RESYN_SHIFT (specification, Resynthesis), which is exact for every shift and needs neither shifter nor adder. The cone fell from 558 to 390 gates.
     - ECO run eco-01 (``runs/eco_01.rst``), sign-off ``slack``; the bench's boundary values (K1) hold the thresholds, and a check of all shifts against the rounded compare over each threshold's neighbourhood found no difference
   * - E2
     - A cone input joined straight to a start net adds loads to it. A net that then breaks the fanout limit of 8 can only be mended by buffering in front of start cells, which the ECO may not move or change, and the repair stopped on it (RSZ-3006 on ``tag2[16]``).
     - medium
     - Each cone input goes through a buffer of its own, which joins the net of the start net's buffer tree that has a free load and lies nearest the cone. Where the whole tree is full, a flop's other output feeds an inverter instead.
     - ``flow/eco_patch.tcl``; sign-off ``electrical`` and ``frozen`` on the ECO database
   * - E3
     - A new flop on a clock leaf that already drives eight sinks breaks the fanout limit, and a new leaf would change the tree.
     - medium
     - Each added flop takes the nearest leaf, reset net and scan enable net from the same root as its twin in the new netlist that still has a free load. The tree is kept but for the new sinks.
     - sign-off ``frozen`` (``clock_tree``) and ``clocks``; ``make clock-report-final`` on the ECO database
   * - E4
     - A new scan link into a start flop can miss shift hold, and the timing passes hold every start cell, so no repair buffer can go in front of its scan input.
     - medium
     - A delay cell (``sg13g2_dlygate4sd3_1``) is put in front of the start flop's scan input with each new link.
     - sign-off ``slack`` in ``shift``; ``make scan-shift-final`` on the ECO netlist with the new chain lengths
   * - E5
     - The resynthesis keeps another copy's name among equal registers (``u_history_b/addr_q[*]`` for the release's ``u_history_a/addr_q[*]``), so a cone input names a register that the database lacks, or the register is taken as new.
     - medium
     - ``scripts/eco_cones.py`` takes such a register under the release's name, the same register path in the instance most like its own.
     - sign-off ``equiv`` against the resynthesized netlist and ``rtl`` against the patched RTL
   * - E6
     - Removing the gates left dead by the rewired read register destroys a net that another removed gate also reads, and the session crashed after routing (signal 11).
     - low
     - The sweep follows nets by name and skips one already destroyed.
     - ``flow/eco_patch.tcl``, runs eco-01 and release-1.1
   * - B1
     - The floorplan script derived the row count from the scan netlist's cell area. The ECO's logic (about 3,600 um2) would give 263 rows, move the core, the south macros and the Metal5 straps 3.78 um south and the west and east pin windows about 1.9 um down, and only the pin table comparison at the end of the release run would show it.
     - high
     - Release 1.0's die, core box, 262 rows, macro origins and pin slots are held as numbers in ``flow/settings.tcl`` (specification, Floorplan). Starting utilization is a result and must stay at or under 52.5%.
     - ``make pin-table-check`` after the power grid stage, in CI and in ``make signoff``; ``make check-floorplan`` reports and checks die, core box, rows, macro origins and pin slots. Runs place-04, route-05, route-06 and route-07: pin table equal to ``doc/pin_table.rst``, starting utilization 52.21% (place-04) and 52.12% (route-05 to route-07).
   * - B2
     - Copies of the tag's bank bit have the same D, clock and reset, so opt_merge under ``synth -flatten`` keeps one, and the bank bit's fanout and repeater chains come back.
     - high
     - ``keep_registers`` in the settings names the copies. Synthesis sets keep on them before ``synth``, writes ``synth/copies.rpt`` and stops unless every declared bit survives.
     - ``synth/copies.rpt`` of route-05, route-06 and route-07: 7 of 7 kept. A copy of ``flow/synth.tcl`` without the keep attribute stopped with "1 of 7 kept registers (u_slice_input/tag1_bank*) survive synthesis". ``make bank-bit-report``: after placement in route-05 no copy has more than 8 loads or 2 repeaters in series, worst slack +0.520 ns (the class was +0.285 ns in place-04 and +0.343 ns in release 1.0).
   * - B3
     - Stitching takes every ``sg13g2_sdfrbp_1`` as a scan flop and traces its clock to a domain's clock mux. A spare flop's clock leads to a tie cell, so stitching stops, and the floorplan check picks scan flops by the same master.
     - high
     - Spares carry the prefix ``spare_`` (``spare_prefix`` in the settings), and stitching, the scan checks and the scan shift simulation skip it. Every constraint reading allows unclocked register pins only on ``spare_*/CLK`` (``flow/clock_check.tcl``).
     - Stitching with the 45 spare flops placed (route-05 to route-07); ``make scan-shift`` and ``make scan-shift-final`` through all eight chains; ``cts/spare_clocks.rpt``: 45 of 45 spare clocks still on their group's tie-low cell after the tree. Route-05 found that the shift pass of the timing ECO still ran ``check_setup -no_clock`` and stopped on the spare clocks; it now uses the shared check.
   * - B4
     - With two ring chains one of ports 0 to 6 is driven by a ring flop, but ``func.sdc``, the hand-off SDC, the four-state check and the floorplan check took ``scan_out[0:6]`` as clk_core outputs, and the floorplan check's 10% rule ran across all eight chains.
     - medium
     - The ring chains are ports 6 and 7. ``scan_out[6]`` is timed against clk_ring in ``func``, the hand-off SDC and Liberty follow, the four-state check reads ``scan_out[7:6]`` as ring outputs, and balance is checked within each domain.
     - Sign-off ``slack``, ``constrained`` and ``sdc`` in ``func`` (route-05 to route-07); ``make views`` (hand-off SDC and Liberty checks); ``make four-state``; ``stitch/chains.rpt`` and ``make check-floorplan``: six core chains of 409 or 410 flops and two ring chains of 267.
   * - B5
     - Each pin-edge channel is a hard blockage 15 um deep, and the floorplan check counts any cell inside it. A spare group placed there is moved by legalization or fails the check.
     - low
     - ``flow/spares.tcl`` places each group on the nearest free legal sites clear of every hard and soft blockage.
     - ``make check-floorplan`` on the placed database of route-05, route-06 and route-07 (no cell in a channel).
   * - B6
     - 45 groups of 16 cells are about 9,300 um2 (1.7%), not 8,500 um2, and dont_touch does not stop the detailed placements of stitching and the clock tree stage from moving spares.
     - low
     - The specification restates the area (45 x 206.84 = 9,308 um2). Groups are placed FIRM at creation, before the place stage legalizes the logic around them, which is earlier than the plan's "after the first legalization" (legalizing the groups in the stage spread them and cost 32 ps on the worst path).
     - ``make area-report`` on the final database: 45 groups, 720 cells, 9,308 um2 counted apart, every group FIRM, dont_touch and tied, and largest distance from a row point to a group 201.5 um against the specification's 205 um. It failed on copies of route-06's final database with group 0 removed (44 groups, 371.6 um) and with group 0 moved 400 um east (371.6 um).
   * - M1
     - Sign-off's ``frozen`` check compares the sinks of the clock tree, so the spare flop that takes a ring leaf is a new sink. The generated except list named only removed cells and added ``sg13g2_sdfrbp_1`` cells, while a used spare has the same master and place in both final DEF files. The list came out empty and ``frozen`` failed, and a name added by hand fails ``eco-except-check``.
     - medium
     - ``scripts/eco_changes.py`` also names every spare flop whose clock pin has left its group's tie net, with its own reason (specification, Functional ECO).
     - Sign-off ``frozen`` in the ECO's configuration with the generated list (``spare_g42_sdfrbp_0``), and ``eco-except-check`` in ``make signoff``. Run eco-02: ``frozen`` failed on the new sink without the name and passed with the generated list.
   * - M2
     - The area report required every spare input on its group's tie nets and every output open, so the nine used spares fail it on the ECO's database. The release 1.1 timing passes (``flow/eco_timing.tcl``) clear dont_touch on every instance and net, so all 720 spares would fail and the unused ones would lose their protection for the next change.
     - medium
     - The area report takes the ECO's list of used spares (``AREA_USED_SPARES``) and checks them as connected, dont_touch, fixed and in their place in the release database (``AREA_RELEASE_DB``), and every other spare as tied. The metal-only build runs no repair pass, and ``flow/eco_metal.tcl`` stops if a spare or tie net has lost dont_touch.
     - ``make area-report`` on the ECO's final database. Run eco-02: passed with 9 used spares in 4 groups, and failed with ``spare_g16_or2_0`` left off the list.
   * - M3
     - ``read_value`` loads only at ``address_byte & read_ours``, so its D cone holds the register through a multiplexer. A term ORed in at D acts at every edge: with TABLE_LANDED set, a read of TAP_RE at 0x20 (value 0) whose bytes 2 and 3 are 0x02 and 0x00 returns 0x0030. Decoded from ``frame_address``, a read of IDENT right after a frame to STATUS returns 0x4C33. The write strobe, the load enable and the decodes are inline expressions with no net names after synthesis.
     - medium
     - Each read term is gated with the load enable and decoded from ``in_data``, and ORed in after the old D cone. ``scripts/eco_nodes.py`` finds the shared nets by function in the D cones of ``sticky[8..15]`` and ``read_value[*]``. The change takes one flop and eight gates from four groups (specification, Using a spare).
     - Bench ``test=ring``: every register read with TABLE_LANDED set and random bytes 2 and 3, and IDENT read right after a frame to STATUS, in gate simulation of the ECO's final netlist (sign-off ``gatesim``). Sign-off ``equiv`` against the resynthesized patched RTL.
   * - M4
     - A core reset after the macro write but before the ring node has seen the acknowledge returns the acknowledge toggle to zero, and the node sets TABLE_ABORTED for a word that is in the macro. A ring reset while the core waits for a free edge can let the word land while STATUS is cleared, against the interface notes' "nothing lands".
     - low
     - None in the RTL. TABLE_LANDED means that the word is in its macro, TABLE_DISCARDED that it is not, and TABLE_ABORTED or a ring reset while TABLE_BUSY is set that it may or may not be, so the host writes it again. The interface notes are corrected (Table writes, Outcomes where requests meet).
     - Bench ``test=sweep_table``: a core reset at each ``clk_core`` edge of a table write, from before the macro write to after the acknowledge, and a ring reset at each edge including the core's wait, each checking the word in the macro against the outcome bits.
   * - M5
     - A correct change whose short nets use only Metal1 to Metal3 leaves Metal4, Metal5, Via3 and Via4 unchanged, so a mask comparison that requires every one of them to change fails.
     - low
     - No layer other than the drawing layers of Metal1 to Metal5 and Via1 to Via4 may differ, and the comparison lists those that do (``scripts/mask_changes.py``).
     - ``make mask-changes`` on the release 1.3 GDS, in ``make signoff``. Run eco-02: passed with all nine layers changed, and failed on a GDS copy with one nand2 moved by 0.48 um.
   * - W1
     - If every use of the stream simply takes the port register's copy, the tag loads one edge later while the framing check still compares a copy one stage deep. At slot position 15 that copy holds slice 0 of the next slot, so every filled bucket is marked broken, writes zeros and gives no kick, and the workload measures 0 kick slices per cycle. Port registers on ``slice_valid`` and ``slice_bunch_start`` with the D of the existing ones would also be merged by synthesis, so 19 new flops would come out 17.
     - medium
     - Each use keeps its relation to the stream, one edge later: valid and bunch start get a second stage beside the data's, so the new flops are 5 port registers, 2 framing bits and 12 data bits, none sharing D, clock and reset with another register (specification, Pipeline and latency).
     - Bench ``test=workload`` (latency 34 for every bunch, ``FIGURE kick_slices_per_cycle`` 1.0) and the framing breaks at slice 1 and slice 15 in ``test=resets_core``; a copy of the RTL with the framing check on the first stage gave 0 kick slices per cycle. ``make check-floorplan`` compares the scan flops with the specification's 2,477 core and 535 ring; run route-08 passed, and the check failed with the core count set to 2,475.
   * - W2
     - The plan said that the clip flag's eight-edge bound moves. It does not, since KICK_CLIPPED counts from the edge that drives the kick. KICK_ENABLED, TURN_MARKER_ERROR and SLOT_FRAMING_ERROR, which come from the west input, now join the status word at the second core edge after the edge that samples the input.
     - low
     - The interface notes' sentence on those three changes (STATUS). Words still leave more than two core cycles after a ring edge, so the eight-edge bound holds.
     - Bench ``test=resets_core``: TURN_MARKER_ERROR and SLOT_FRAMING_ERROR at exactly the ``clk_ring`` edge measured for KICK_CLIPPED at each of the 18 phases, and all three bits at the eight-edge bound. Copies of the RTL with either error one edge late failed. KICK_ENABLED is checked at the bound only (verification notes, Known weaknesses).
   * - W3
     - The plan put the late branch's gain at 0.1 ns. It was 0.063 ns (+0.100 ns in route-05, +0.163 ns in route-07).
     - low
     - Figure corrected. The late branch is gone from the flow.
     - Run records route-05 and route-07 (figures), route-08 (no late branch, ``late_registers`` and its options removed).
   * - W4
     - The plan expected insertion of about 2.55 ns without the late branch, which is the arrival of the late registers' own leaves. Route-05, the same netlist without the branch, reached 2.593 ns.
     - low
     - Figure corrected to about 2.59 ns, inside the 2.7 ns limit.
     - ``make clock-report-final`` on route-08: insertion 2.482 ns at most against 2.7 ns (mean 2.407, skew 0.233 ns slow), every offset within 70 ps of plan.
   * - P1
     - The library has no enable flop, so each gated flop gives up its recirculating multiplexer, about 16 um2 (a nand2 and an o21ai for a bank flop in the release 1.4 netlist). Every group that the gating rule admits (banks, table word, tags, amplitude, filter, gain, filtered amplitude, resynthesis operands, partial sums) is 1,361 flops and 22,432 um2 by the count of run power-01, which takes starting utilization from 52.22% to 51.12%, under the 51.5% that ``make check-floorplan`` and the area report allow.
     - high
     - The multiplexer area is counted in the release 1.4 netlist first (run power-01), and groups are gated in order while starting utilization stays at or above 51.6%. Banks, table word and tags gave 51.64% at the floorplan of their netlist (route-09), and the amplitude register next gave 51.49%, so it is left ungated, as are the other slot-rate registers. The tags were then taken off their gates for setup (``runs/route_09.rst``), and the banks and table word give 51.62%. No multiplexer is kept behind a gate to hold the area (specification, Utilization floor).
     - ``make check-floorplan`` and ``make area-report`` on route-10: starting utilization 51.62%, final 55.54% (spares apart)
   * - P2
     - The timer weights each ``when`` group of A_CLK by the product of its pins' duties. A_MEN and A_REN are one waveform during reads, so a macro that reads on a fraction f of the cycles is charged about f squared of its read energy, and the timer alone misstates any change in macro reads. In the workload run the basis macros read on 19.9% of the cycles, so the timer shows about 0.27 mW of the 0.90 mW that the half-rate reads save. The plan expected the timer to overstate that saving, which holds only for a macro that reads on every cycle.
     - high
     - The power breakdown gives beside the timer's figure the project's own, with the macros from the reads and writes counted in the workload times the Liberty energies: 23.411 mW and 26.972 mW for release 1.4. The 15% target holds in both figures, each against release 1.4 by the same method: at most 19.90 mW (the goal on ``power_mw`` in the sign-off configuration) and at most 22.93 mW.
     - ``runs/power_01.rst`` (release 1.4) and the release 1.5 power record ``runs/route_10.rst``: 17.07 mW and 20.00 mW
   * - P3
     - ``tag0`` takes ``tag0_checked`` on every edge to carry the framing check, and ``framing_error`` is a one-edge pulse. The workload has no broken slot, so its toggles show ``tag0`` changing only at ``tag_load``. Gated that way, a filled slot with ``slice_bunch_start`` on slice 7 only never clears ``tag0.active``, the broken bucket is projected and kicked, and SLOT_FRAMING_ERROR is not set.
     - medium
     - Groups are chosen by their load enable in the RTL, at most one edge in four by the design's own schedule, not by workload toggles. ``tag0`` and ``framing_error`` stay on the core clock (specification, Clock gating).
     - Held bench ``test=framing`` on the RTL and both netlists (sign-off ``bench`` and ``gatesim`` of route-10): 17 of 17 items, 12 runs, 24 of 24 runs
   * - P4
     - A select register at each pair's macro output adds two core flops that share D, clock and reset, so synthesis merges them, and 2,479 core flops need a chain of 414 against ``max_chain_length`` 413.
     - low
     - No select flop was added. The half select is ``slot_position[0]`` in ``slice_input``, a register that already holds the slice parity. The ``read_q`` registers of the ``_b`` wrappers lost the D that they shared with the ``_a`` ones, and synthesis no longer merges them, so the core has 2,479 scan flops all the same. The split is derived again: six core and two ring chains, longest 414, 16.56 us a load (specification, Scan chains).
     - Synthesis count and ``make check-floorplan`` (``domain_scan_flops {core 2479 ring 535}``, ``max_chain_length`` 414) on route-10: 77 passed, 0 failed (2,479 core and 535 ring scan flops, longest planned chain 414). Stitching gave five core chains of 413 and one of 414.
   * - P5
     - One gate per bank would drive sinks from the projection lanes in the west to the resynthesis lanes in the east, against 0.218 ns of insertion headroom at the slow corner (2.482 ns of 2.7 ns in route-08).
     - risk
     - One gate per bank per destination field (projection shift, mode fields, resynthesis shift), six in all, each placed with its flops. A trial of the clock tree with them still left the gated sinks about 0.2 ns early and reached 2.769 ns, so the clock tree stage now delays each core gate's clock input until its sinks sit within 0.05 ns of the ungated mean, and the register tree delay buffers stand beside the branch point (specification, Clock-skew schedule). The trial then gave 2.308 to 2.589 ns and 0.281 ns of skew at the clock-tree stage.
     - ``make clock-report-final`` on route-10 with the gated sinks: insertion 2.630, skew 0.297 ns slow, 0.118 ns fast, local skew 0.276 ns

Release 1.6
-----------

A reading of the release 1.6 plan (the four-mode derivative
``launeddas_wbd_m4`` as a second flat level beside the unchanged base) against
the requirements, the project as built at release 1.5 (flow settings,
floorplan, spare and clock tree stages, synthesis, the sign-off configuration,
the assertion check and CI) and the sign-off command's rules gave D1 to D5.
Running sign-off's mutants at both levels on the first form of the top file's
header gave T1. The derivative's bench runs are those of
``designs/launeddas_wbd_m4.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The base's spare grid (3 x 4 per basis band, 4 x 3 in the centre) in the derivative's wider and taller bands gives 207.3 um on paper and about 214 um after row overhang and snapping, against 205 um. Wider gaps between the macro columns keep the row segments beside the basis macros, which lie outside every band, and a row point there, (648, 25), is about 307 um from the nearest group.
     - high
     - The derivative's grid is derived from its band sizes and held in its settings: 4 x 4 in every band and the 3 x 3 dense share, 57 groups. A centre of 4 x 3 (53 groups) measured 203.3 um, too close to the rule. The floorplan stage removes every row segment that lies wholly between two macro columns, 136 in the derivative and none in the base. The specification gives the band table and the worst point (Four-mode derivative).
     - floorplan-m4-01: worst row point 186.0 um at (1462.6, 924.2) at the spare stage, and the power grid stage, which stopped on the gap rows (PDN-0179) before they were removed, completes. ``make DESIGN=launeddas_wbd_m4 area-report`` on route-m4-02: 57 groups of 912 cells, worst row point 186.0 um at (1462.6, 924.2) against 205 um.
   * - D2
     - Since release 1.2 the floorplan stage reads the held die, core, rows, macro origins and pin slots, and checks utilization only at its end. About 567,000 um2 of four-mode cells on the base's core give 56.5%, outside 52% +- 0.5%, and the stage stops. Only release 1.0's stage derived an outline, so the derivative's numbers would be typed by hand.
     - high
     - Release 1.0's derivation is a path of the floorplan stage again, chosen by ``derive_outline`` (``DERIVE_OUTLINE=1``), which the base leaves unset. It ran once on the four-mode scan netlist, and the numbers that it printed are held in ``flow/launeddas_wbd_m4.tcl``.
     - floorplan-m4-01 log: the derived die, core, rows, macro origins and pin slots, and 51.94% starting utilization. ``make DESIGN=launeddas_wbd_m4 check-floorplan`` on route-m4-02: 77 passed, 0 failed.
   * - D3
     - A top ``launeddas_wbd_m4`` holding one instance of ``launeddas_wbd`` at four modes puts the instance's name in front of every flattened name. Synthesis finds 0 of 0 kept bank-bit registers, the floorplan stage no ``u_proj_basis_a/u_macro``, the clock tree stage no ring clock mux, the spare stage no dense modules, and the crossing table matches no register. Renaming the netlist's top instead leaves sign-off's RTL top without a module of that name.
     - high
     - The top file takes its module name and the default of ``MODES`` from the define ``LAUNEDDAS_WBD_M4``, which the derivative's design file and flow settings set, and reads as before with it unset. The testbench selects the module by the same define.
     - ``make base-identity``, which compares the base's synthesized netlist and final DEF with route-10's checksums (``runs/route_10.md5``): both OK on a rebuild of the base with the release 1.6 scripts. synth-m4-01: the base's netlist byte-identical with the define unset. route-m4-02: 9 of 9 kept registers at four modes, and sign-off ``crossings`` 10 of 10 items.
   * - D4
     - ``scripts/assertions.sh`` takes every labelled assertion of the RTL and fails when one is missing from the built model. The two paired-slice checks sit in ``if (MODES == 3)``, so at four modes the check stops on ``projection_odd_slice_after_even_read``. It also read ``design.json`` by name.
     - low
     - The check takes the level's design file with its defines and names the labels that ``MODES`` switches off. At four modes it requires the other ten of the twelve labels in the model, and fails if a switched-off label is there.
     - ``make assertions``: 18 assertions from 12 labels, 12 of 12 runs. ``make DESIGN=launeddas_wbd_m4 assertions``: 16 assertions from 10 labels, 12 of 12 runs. At four modes a copy with the table word gate one edge late failed 12 of 12 runs on ``u_config_sync.table_word_loads_only_when_taken``, and a copy without the label ``projection_odd_slice_after_even_read`` failed before the build.
   * - D5
     - Release 1.5's CI runs coverage and mutants, which the plan's CI list dropped. The derivative's pin-table check needs its flow through the power grid, which the list did not run. The plan also allowed a base netlist change with a new sign-off in one paragraph and required byte-identity in another.
     - low
     - ``make ci`` runs lock, design, bench, coverage, mutants and ``make assertions`` for each level, the base's flow through placement with its pin-table and floorplan checks and ``--early`` on its placed database, and the derivative's flow through the power grid with its pin-table check and ``--early`` on its synthesized netlist. The base stays byte-identical unless a failing test shows a fault in the base itself, and is then signed off again in this release.
     - ``.ci/run`` in a clean clone with an empty HOME at commit b36d7ae, on 4 CPUs: passed in 14 min 26 s, against the 20-minute aim.
   * - T1
     - The first form of the define header in ``rtl/launeddas_wbd.sv`` was inline, on line 2. Sign-off's mutant build then found no top module name and simulated the design without the mutation, so it caught 0 of 30 and 0 of 20 mutants at both levels.
     - medium
     - The header selects the module line and the default of ``MODES`` with whole-line ``ifdef`` blocks. Both synthesized netlists are unchanged by the form.
     - Sign-off ``mutants`` at both levels: 29 of 30 and 20 of 20, survivor 13 as since release 1.2 (the base with the release 1.6 bench, and m4-route01 on route-m4-02). The base's netlist checksum is still route-10's.

Release 1.7
-----------

A reading of the release 1.7 plan (a 133 MHz grade of ``launeddas_wbd``, one
database built with ``clk_core`` at 7.5 ns and signed off at both grades)
against the requirements, the project as built at release 1.6 (RTL, held
testbench, constraints, flow settings, Makefile and CI, run records), the
kit's SRAM Liberty and the sign-off command's rules gave G1 to G3. The same
reading recomputed the plan's slack estimates, its utilization headroom
(17,934 um2 at the base and 12,375 um2 at the derivative), the 70 ps of
insertion headroom, the SRAM clock-to-output and the bench's bank reloads at
7.5 ns, and found them sound. Reading the release 1.6 sign-off configurations
against the locked limits of this release gave one more finding, which has no
ID. The grade's bench runs are those of ``designs/launeddas_wbd_133.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan offered a larger basis offset as a remedy for the projection-lane class (+0.821 ns at 8.333 ns, about -0.01 ns at 7.5 ns). The lane takes ``coefficient_q`` from the basis read and then forms ``product_q`` from ``slice_q`` and ``coefficient_q``, both on the same gated lane clock, so the offset moves neither end of the class. It would still raise the register tree's needed mean against 70 ps of insertion headroom and widen the basis macros' A_DIN hold shortfall. A lane stage would make the latency 35, which the held bench fails.
     - medium
     - The offset is struck as a remedy, and the lane class closes inside its cycle. Route-10 timed by class at 7.5 ns then showed that the +0.821 ns class is the accumulate, from the slot position compare that clears the eight accumulators, and that the multiply keeps +0.775 ns. The clear is now the register ``accumulate_clear``, loaded one edge ahead from the next slot position (specification, Bucket tag). No macro read fails at 7.5 ns, so the offsets stay as planned.
     - Run grade-133-01: lane multiply +1.608 ns at 8.333 ns and +0.775 ns at 7.5 ns, accumulate +0.821 and -0.012 ns, basis reads +1.291 ns or more at 7.5 ns. Assertion ``clear_at_position_3`` in ``make assertions``. Route-11's class table at both grades (``runs/route_11.rst``): lane multiply +1.615 ns at 8.333 ns and +0.782 ns at 7.5 ns, accumulate +1.792 and +0.959 ns, basis reads +1.306 ns or more at 7.5 ns.
   * - G2
     - ``make ci`` ran lock, design, bench, coverage and mutants for the configurations of the two levels only. With ``lock`` and ``--early`` alone for the grade, a wrong clock in ``designs/launeddas_wbd_133.json``, or an RTL change that breaks a handshake only at a ring-to-core ratio of 6.67, would land green and first fail in ``make signoff``, which took 162 minutes in release 1.6.
     - low
     - ``make ci`` runs ``signoff run signoff/launeddas_wbd_133.toml --only lock,design,bench``, the twelve runs at 7.5 ns, and ``--early`` for the grade on the base's placed database, which is now placed at 7.5 ns.
     - ``.ci/run`` in a clean clone of commit 9778e35 with an empty HOME passed on 4 CPUs in 15.4 minutes (926 s), inside the 20-minute aim. It ran the grade's lock, design and bench, 17 of 17 bench items at 7.5 ns, and the early check of the base placed at 7.5 ns at both grades.
   * - G3
     - ``lock_ring_clock`` in the held bench sets the ring period to six core periods. ``test=resets_core`` calls it before ``clip_event_sweep``, ``input_event_edges``, ``clip_core_reset_sweep`` and ``kick_enabled_join_sweep``, and ``test=ring`` before ``table_landed_tests``. At 7.5 ns these parts run the ring at 45 ns (22.2 MHz, above its 20 MHz) and at ratio 6, with the ring edges a quarter or three quarters of a core period off the core edges, so they never meet the drifting phase of the 6.67 ratio.
     - low
     - None in the bench, which is held for the release. The verification notes list those parts as not run at the grade's ratio, and the bench takes a ratio-6.67 form of them when it reopens. The rest of the two runs and the other ten runs keep the ring clock free at 50 ns.
     - Verification notes, Release 1.7 (133 MHz grade). ``signoff run signoff/launeddas_wbd_133.toml`` on route-11: bench 17 of 17 items, the twelve runs at 7.5 ns. Its ``clk_ring`` item reads "period_ns is 50.0; the runs applied 47.4, 48.85, 50.0 ns" (at 120 MHz "applied 50.0 ns"), and the logs of ``test=resets_core`` and ``test=ring`` note "ring clock locked to 45.000 ns".
   * -
     - In release 1.6 the derivative's goal on ``die_area_um2`` (2,258,600 to 2,281,400 um2) stood in its own configuration, ``signoff/launeddas_wbd_m4.toml``, outside the lock, although the outline was to join the locked limits at RTL freeze. The locked limits now hold the same goal, and the copy kept in the configuration would judge one figure from two files.
     - low
     - The copy is dropped, and the die-area goal comes from the locked limits alone. The configuration keeps the goals on the die's width and height.
     - ``signoff lock`` passed in every sign-off run. The derivative's sign-off run on route-m4-03 gave SIGNOFF PASS with ``die_area_um2`` at 2.27e+06 um2, inside the locked goal of 2,258,600 to 2,281,400 um2.
