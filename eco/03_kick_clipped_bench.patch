diff -ruN a/tb/launeddas_wbd_tb_model.svh b/tb/launeddas_wbd_tb_model.svh
--- a/tb/launeddas_wbd_tb_model.svh
+++ b/tb/launeddas_wbd_tb_model.svh
@@ -13,6 +13,7 @@
   logic expect_valid [2][EXPECT_DEPTH];
   logic expect_bunch [2][EXPECT_DEPTH];
   int expect_data [2][EXPECT_DEPTH];
+  logic expect_clipped [2][EXPECT_DEPTH];
   int expect_fork [EXPECT_DEPTH];
 
   // tables and history
@@ -84,12 +85,16 @@
   int work_amp_re [2][MAX_MODES];
   int work_amp_im [2][MAX_MODES];
   int work_kick [2][SLICES];
+  bit work_clipped [2][SLICES];
 
   // status events
   int model_marker_errors = 0;
   int model_marker_edge = -1000000;
   int model_framing_errors = 0;
   int model_framing_edge = -1000000;
+  int model_clip_events = 0;
+  int model_clip_edge = -1000000;
+  bit model_clip_unsure = 1'b0;
   int model_accepted_markers = 0;
   int model_kicked_buckets = 0;
 
@@ -126,6 +131,7 @@
         expect_valid[world][slot] = 1'b0;
         expect_bunch[world][slot] = 1'b0;
         expect_data[world][slot] = 0;
+        expect_clipped[world][slot] = 1'b0;
       end
     end
   endfunction
@@ -432,8 +438,10 @@
       work_amp_re[world][mode] = 0;
       work_amp_im[world][mode] = 0;
     end
-    for (int slice = 0; slice < SLICES; slice++)
+    for (int slice = 0; slice < SLICES; slice++) begin
       work_kick[world][slice] = 0;
+      work_clipped[world][slice] = 1'b0;
+    end
     if (!work_kicked[world])
       return;
 
@@ -482,13 +490,16 @@
     // resynthesis
     for (int slice = 0; slice < SLICES; slice++) begin
       longint kick_sum;
+      longint kick_rounded;
       kick_sum = 0;
       for (int mode = 0; mode < modes; mode++) begin
         word = table_value(2 + mode / 2, set, slice, world);
         kick_sum += gained_re[mode] * sign_extend(longint'(word[24 * (mode % 2) +: 12]), 12)
                   - gained_im[mode] * sign_extend(longint'(word[24 * (mode % 2) + 12 +: 12]), 12);
       end
-      work_kick[world][slice] = int'(saturate(round_shift(kick_sum, bank_resyn_shift(bank)), 14));
+      kick_rounded = round_shift(kick_sum, bank_resyn_shift(bank));
+      work_kick[world][slice] = int'(saturate(kick_rounded, 14));
+      work_clipped[world][slice] = kick_rounded != longint'(work_kick[world][slice]);
     end
   endfunction
 
@@ -527,6 +538,7 @@
         expect_valid[world][index] = work_kicked[source];
         expect_bunch[world][index] = work_kicked[source] && slice == 0;
         expect_data[world][index] = work_kick[source][slice];
+        expect_clipped[world][index] = work_kicked[source] && work_clipped[source][slice];
       end
       expect_fork[index] = two_worlds ? fork_id : 0;
     end
@@ -660,6 +672,15 @@
         end
         world = (fork_id != 0 && fork_resolution[fork_id % FORK_DEPTH] == 1) ? 1 : 0;
 
+        // KICK_CLIPPED event edge; a fork that the kicks leave open leaves it unsure
+        if (fork_id != 0 && fork_resolution[fork_id % FORK_DEPTH] < 0 && expect_clipped[0][slot] != expect_clipped[1][slot]) begin
+          model_clip_unsure = 1'b1;
+          model_clip_edge = core_edge;
+        end else if (expect_clipped[world][slot]) begin
+          model_clip_events++;
+          model_clip_edge = core_edge;
+        end
+
         if (case_compare && core_edge >= case_start_edge && core_edge < case_start_edge + case_lines) begin
           logic [16:0] line;
           int line_data;
@@ -705,5 +726,6 @@
       expect_valid[index][slot] = 1'b0;
       expect_bunch[index][slot] = 1'b0;
       expect_data[index][slot] = 0;
+      expect_clipped[index][slot] = 1'b0;
     end
   end
diff -ruN a/tb/launeddas_wbd_tb_pkg.sv b/tb/launeddas_wbd_tb_pkg.sv
--- a/tb/launeddas_wbd_tb_pkg.sv
+++ b/tb/launeddas_wbd_tb_pkg.sv
@@ -39,8 +39,9 @@
   localparam int STATUS_RING_FRAME_ERROR = 16'h1000;
   localparam int STATUS_TURN_MARKER_ERROR = 16'h2000;
   localparam int STATUS_SLOT_FRAMING_ERROR = 16'h4000;
-  localparam int STATUS_STICKY = 16'h7F00;
-  localparam int STATUS_DEFINED = 16'h7F1F;
+  localparam int STATUS_KICK_CLIPPED = 16'h8000;
+  localparam int STATUS_STICKY = 16'hFF00;
+  localparam int STATUS_DEFINED = 16'hFF1F;
 
   // A configuration bank as laid out in the case files (476 bits)
   localparam int BANK_BITS = 476;
diff -ruN a/tb/launeddas_wbd_tb_ring.svh b/tb/launeddas_wbd_tb_ring.svh
--- a/tb/launeddas_wbd_tb_ring.svh
+++ b/tb/launeddas_wbd_tb_ring.svh
@@ -423,7 +423,7 @@
   task automatic status_expect(input int expected, input int mask, input string where);
     int value;
     int full_mask;
-    full_mask = mask | 16'h80E0;
+    full_mask = mask | 16'h00E0;
     status_read(value);
     if ((value & full_mask) != (expected & full_mask))
       fail($sformatf("%s: STATUS %04x, expected %04x under mask %04x", where, value, expected & full_mask, full_mask));
diff -ruN a/tb/launeddas_wbd_tb_stream.svh b/tb/launeddas_wbd_tb_stream.svh
--- a/tb/launeddas_wbd_tb_stream.svh
+++ b/tb/launeddas_wbd_tb_stream.svh
@@ -8,6 +8,14 @@
   localparam int BROKEN_TWO_STARTS = 5;      // bunch start on slices 0 and 7
   localparam int BROKEN_START_ALONE = 6;     // bunch start without valid
 
+  // Bunches for the clip set, given by their resynthesis sum rounded by RESYN_SHIFT
+  localparam int SHAPE_RANDOM = 0;
+  localparam int SHAPE_RAIL_HIGH = 1;        // 8191 on the clip slice
+  localparam int SHAPE_CLIP_HIGH = 2;        // 8192
+  localparam int SHAPE_RAIL_LOW = 3;         // -8192
+  localparam int SHAPE_CLIP_LOW = 4;         // -8193
+  localparam int SHAPE_CLIP_LATE = 5;        // 8192 on the slice after it
+
   typedef struct packed {
     logic [3:0] set;
     logic [63:0] fill;
@@ -16,6 +24,7 @@
     logic [3:0] extra_set;         // slice_set driven with the misplaced marker
     int broken_slot;               // -1 for none
     int broken_kind;
+    logic [63:0][2:0] shape;       // slice data of each slot, random unless set
   } turn_plan_t;
 
   turn_plan_t plan_queue[$];
@@ -52,9 +61,23 @@
     plan.extra_set = 4'(set);
     plan.broken_slot = -1;
     plan.broken_kind = BROKEN_NONE;
+    plan.shape = '0;
     return plan;
   endfunction
 
+  // Slices 0 to 3 of a shaped bunch, the rest zero
+  function automatic logic [11:0] shape_slice(input int shape, input int slice);
+    int head [4];
+    case (shape)
+      SHAPE_RAIL_HIGH: head = '{2047, 14, 0, -2};
+      SHAPE_CLIP_HIGH: head = '{2047, 14, 0, 0};
+      SHAPE_RAIL_LOW:  head = '{-2048, 0, 0, -8};
+      SHAPE_CLIP_LOW:  head = '{-2048, 0, 0, -10};
+      default:         head = '{0, 0, 2047, 14};
+    endcase
+    return slice < 4 ? 12'(head[slice]) : 12'd0;
+  endfunction
+
   // Random fill that always leaves at least one empty slot for table writes
   function automatic logic [63:0] random_fill(input int density);
     logic [63:0] fill;
@@ -111,6 +134,8 @@
     slot = stream_count / SLICES;
     slice = stream_count % SLICES;
 
+    if (plan.shape[slot] != SHAPE_RANDOM)
+      next_slice_data = shape_slice(int'(plan.shape[slot]), slice);
     if (plan.fill[slot]) begin
       next_slice_valid = 1'b1;
       next_slice_bunch_start = slice == 0;
diff -ruN a/tb/launeddas_wbd_tb_tests.svh b/tb/launeddas_wbd_tb_tests.svh
--- a/tb/launeddas_wbd_tb_tests.svh
+++ b/tb/launeddas_wbd_tb_tests.svh
@@ -5,6 +5,7 @@
   localparam int OUTCOME_EITHER = 2;
   localparam int LIVE_BITS = STATUS_COMMIT_BUSY | STATUS_TABLE_BUSY | STATUS_BANK_CLEAN | STATUS_CORE_IN_RESET | STATUS_KICK_ENABLED;
   localparam int RING_STICKY = STATUS_BANK_LOST | STATUS_TABLE_DISCARDED | STATUS_TABLE_ABORTED | STATUS_WRITE_REFUSED | STATUS_RING_FRAME_ERROR;
+  localparam int CORE_STICKY = STATUS_TURN_MARKER_ERROR | STATUS_SLOT_FRAMING_ERROR | STATUS_KICK_CLIPPED;
 
   bit core_flags_known = 1'b0;
   bit traffic_on = 1'b0;
@@ -95,18 +96,20 @@
   endfunction
 
   // STATUS WITH CORE FLAGS
-  // TURN_MARKER_ERROR and SLOT_FRAMING_ERROR follow the model once they have been cleared after a reset
+  // TURN_MARKER_ERROR, SLOT_FRAMING_ERROR and KICK_CLIPPED follow the model once they have been cleared after a reset
   task automatic status_check_body(input string where, input int expected, input int mask);
     int full_expected;
     int full_mask;
     int marker_errors;
     int framing_errors;
+    int clip_events;
     int start_edge;
     int value;
-    full_expected = expected & ~(STATUS_TURN_MARKER_ERROR | STATUS_SLOT_FRAMING_ERROR);
-    full_mask = mask & ~(STATUS_TURN_MARKER_ERROR | STATUS_SLOT_FRAMING_ERROR);
+    full_expected = expected & ~CORE_STICKY;
+    full_mask = mask & ~CORE_STICKY;
     marker_errors = model_marker_errors;
     framing_errors = model_framing_errors;
+    clip_events = model_clip_events;
     start_edge = core_edge;
     status_read(value);
     if (core_flags_known) begin
@@ -120,16 +123,24 @@
         if (framing_errors > 0)
           full_expected |= STATUS_SLOT_FRAMING_ERROR;
       end
+      if (model_clip_events == clip_events && !model_clip_unsure && start_edge - model_clip_edge > 150) begin
+        full_mask |= STATUS_KICK_CLIPPED;
+        if (clip_events > 0)
+          full_expected |= STATUS_KICK_CLIPPED;
+      end
     end
-    full_mask |= 16'h80E0;
+    full_mask |= 16'h00E0;
     if ((value & full_mask) != (full_expected & full_mask))
       fail($sformatf("%s: STATUS %04x, expected %04x under mask %04x", where, value, full_expected & full_mask, full_mask));
   endtask
 
+  // A clip event still on its way to STATUS when the clear lands may set the bit after it
   task automatic clear_core_flags_body();
-    status_clear(STATUS_TURN_MARKER_ERROR | STATUS_SLOT_FRAMING_ERROR);
+    status_clear(CORE_STICKY);
     model_marker_errors = 0;
     model_framing_errors = 0;
+    model_clip_events = 0;
+    model_clip_unsure = core_edge - model_clip_edge < 100;
     core_flags_known = 1'b1;
   endtask
 
@@ -735,6 +746,385 @@
     recover_core("KICK_ENABLED sweep");
   endtask
 
+  // KICK_CLIPPED
+  localparam int CLIP_SLICE = 14;
+  localparam int CLIP_SPACING = 25;           // slots between events of the sweep, 7 modulo 9
+  localparam int CLIP_SWEEP_EVENTS = 150;
+  localparam int CLIP_EVENT_SLOT = 8;
+  localparam int CLIP_RING_BOUND = 10;        // ring edges from the rise of rst_ring_n
+
+  // Edges from the first ring edge after a kick to the edge that sets the bit, per phase of the status words
+  int clip_set_edge [18];
+  int clip_step [18];
+
+  // Basis of the clip set: a0 = 16 d0 + d1 and a1 = 16 d2 + d3, halved by tap 0 and passed by the gain,
+  // so that K14 = 4 g0 + g1 and K15 = 4 g1
+  function automatic logic [47:0] clip_table_word(input int macro, input int slice);
+    logic [47:0] word;
+    word = '0;
+    if (macro == 0 && slice < 4)
+      word[24 * (slice / 2) +: 12] = slice % 2 == 0 ? 12'd16 : 12'd1;
+    if (macro == 2 && slice == CLIP_SLICE)
+      word = {12'd0, 12'd1, 12'd0, 12'd4};
+    if (macro == 2 && slice == CLIP_SLICE + 1)
+      word = {12'd0, 12'd4, 12'd0, 12'd0};
+    return word;
+  endfunction
+
+  // Modes 0 and 1 at unit gain through tap 0, no history, RESYN_SHIFT 3
+  function automatic bank_t clip_bank();
+    bank_t bank;
+    bank = '0;
+    bank = bank_with_register(bank, ADDRESS_RESYN_SHIFT, 3);
+    for (int mode = 0; mode < 2; mode++) begin
+      bank = bank_with_register(bank, 8'h20 + 16 * mode, 1024);
+      bank = bank_with_register(bank, 8'h28 + 16 * mode, 256);
+    end
+    return bank;
+  endfunction
+
+  // Filled slots carry bunches at the rails, empty and broken slots carry the data of a clipping bunch
+  function automatic turn_plan_t clip_plan(input int set);
+    turn_plan_t plan;
+    plan = make_plan(set, random_fill(80));
+    for (int slot = 0; slot < SLOTS; slot++)
+      plan.shape[slot] = 3'(!plan.fill[slot] ? SHAPE_CLIP_HIGH : $urandom_range(0, 1) ? SHAPE_RAIL_HIGH : SHAPE_RAIL_LOW);
+    plan.broken_slot = $urandom_range(0, SLOTS - 1);
+    plan.broken_kind = $urandom_range(BROKEN_LATE_START, BROKEN_START_ALONE);
+    plan.shape[plan.broken_slot] = SHAPE_CLIP_HIGH;
+    return plan;
+  endfunction
+
+  // Empty slots follow a clip on slice 15. The lanes keep its operands and the last basis word through
+  // them, so their unused sums clip too and must not reach STATUS.
+  function automatic turn_plan_t with_clip_event(input turn_plan_t plan, input int slot, input int shape);
+    turn_plan_t result;
+    result = plan;
+    result.fill[slot] = 1'b1;
+    result.shape[slot] = 3'(shape);
+    if (result.broken_slot == slot)
+      result.broken_slot = -1;
+    for (int next = slot + 1; shape == SHAPE_CLIP_LATE && next < slot + 7 && next < SLOTS; next++) begin
+      result.fill[next] = 1'b0;
+      result.shape[next] = 3'(SHAPE_CLIP_HIGH);
+    end
+    return result;
+  endfunction
+
+  // Load the clip set and bank and run the stream on them
+  task automatic clip_setup(input int set);
+    for (int macro = 0; macro < 4; macro++)
+      for (int slice = 0; slice < SLICES; slice++)
+        table_write(macro, set, slice, clip_table_word(macro, slice), OUTCOME_LAND, "loading the clip set");
+    plan_queue.delete();
+    plan_density = 0;
+    plan_default = clip_plan(set);
+    wait_turn_count(1, 10);
+    bank_write(clip_bank(), 1'b0);
+    commit_and_wait("clip bank");
+    wait_turn_count(1, 200);
+    clear_core_flags();
+    status_stays_clear(STATUS_KICK_CLIPPED, "rails, empty and broken slots of the clip set");
+  endtask
+
+  // Ring clock edge of a future time
+  function automatic int ring_edge_at(input realtime moment);
+    return ring_edge + int'($floor((moment - ring_edge_time) / ring_period_ns));
+  endfunction
+
+  // The ring clock is locked to six core periods from the next edge on, a quarter period off the core edges.
+  // The status words then meet the kicks at the same phase every 18 core cycles.
+  task automatic lock_ring_clock();
+    realtime fall;
+    realtime rise;
+    int edge_number;
+    @(posedge clk_ring);
+    #(1.0);
+    fall = ring_edge_time + ring_period_ns / 2.0;
+    edge_number = core_edge + int'((fall + 20.0 - core_edge_time) / core_period_ns) + 1;
+    rise = core_edge_time_of(edge_number) + core_period_ns * ($urandom_range(0, 1) ? 0.25 : 0.75);
+    ring_period_ns = 2.0 * (rise - fall);
+    @(negedge clk_ring);
+    #(1.0);
+    ring_period_ns = 6.0 * core_period_ns;
+    wait_ring_cycles(2);
+    note($sformatf("ring clock locked to %0.3f ns", ring_period_ns));
+  endtask
+
+  // Read STATUS with byte 1 sampled at the given ring edge
+  task automatic clip_read_at(input int edge_number, input string where, output bit shown);
+    int value;
+    wait_frame_slot(edge_number - 1, where);
+    status_read(value);
+    shown = (value & STATUS_KICK_CLIPPED) != 0;
+  endtask
+
+  // A bit that shows is cleared, and must then stay clear
+  task automatic clip_close(input bit shown, input string where);
+    if (shown)
+      status_clear(STATUS_KICK_CLIPPED);
+    status_stays_clear(STATUS_KICK_CLIPPED, where);
+  endtask
+
+  // One event of the sweep. Reads walk down from the bound until the bit no longer shows, which gives the
+  // edge that sets it. A clear on that edge must leave the bit set, and a clear one edge later must remove it.
+  task automatic clip_sweep_event(input int kick_edge, input string where);
+    int phase;
+    int first;
+    int value;
+    bit shown;
+    phase = kick_edge % 18;
+    first = ring_edge_after(kick_edge);
+    case (clip_step[phase])
+      0: begin
+        clip_read_at(first + clip_set_edge[phase], where, shown);
+        if (shown && clip_set_edge[phase] > 1)
+          clip_set_edge[phase]--;
+        else if (shown) begin
+          fail($sformatf("%s: KICK_CLIPPED at the first ring edge after the kick", where));
+          clip_step[phase] = 3;
+        end else begin
+          if (clip_set_edge[phase] == STATUS_EVENT_EDGES - 1)
+            fail($sformatf("%s: KICK_CLIPPED not in STATUS at the %0dth ring edge after the kick", where, STATUS_EVENT_EDGES));
+          else begin
+            clip_set_edge[phase]++;
+            clip_step[phase] = 1;
+          end
+          status_read(value);
+          shown = (value & STATUS_KICK_CLIPPED) != 0;
+          if (!shown)
+            fail($sformatf("%s: KICK_CLIPPED missing after the read before it", where));
+        end
+        clip_close(shown, where);
+      end
+      1: begin
+        wait_frame_slot(first + clip_set_edge[phase] - 5, where);
+        status_clear(STATUS_KICK_CLIPPED);
+        status_read(value);
+        shown = (value & STATUS_KICK_CLIPPED) != 0;
+        if (!shown)
+          fail($sformatf("%s: a clear on the edge that sets KICK_CLIPPED (ring edge %0d after the kick) removed it",
+                         where, clip_set_edge[phase] + 1));
+        clip_close(shown, where);
+        clip_step[phase] = 2;
+      end
+      2: begin
+        wait_frame_slot(first + clip_set_edge[phase] - 4, where);
+        status_clear(STATUS_KICK_CLIPPED);
+        status_stays_clear(STATUS_KICK_CLIPPED, where);
+        clip_step[phase] = 3;
+      end
+      default: begin
+        clip_read_at(first + STATUS_EVENT_EDGES - 1, where, shown);
+        if (!shown)
+          fail($sformatf("%s: KICK_CLIPPED not in STATUS at the %0dth ring edge after the kick", where, STATUS_EVENT_EDGES));
+        clip_close(shown, where);
+      end
+    endcase
+  endtask
+
+  // Events 25 slots apart meet all nine slot phases of the status words, and the clip slice and the one
+  // after it give the other nine. The events alternate between 8192 and -8193, and every other filled
+  // bucket sits at 8191 or -8192.
+  task automatic clip_event_sweep(input int set);
+    turn_plan_t plans [$];
+    int first_turn;
+    int events;
+    int done;
+    int global_slot;
+    int kick_edge;
+    int shape;
+    for (int phase = 0; phase < 18; phase++) begin
+      clip_set_edge[phase] = STATUS_EVENT_EDGES - 1;
+      clip_step[phase] = 0;
+    end
+    plan_queue.delete();
+    wait_turn_count(1, 10);
+    for (int turn = 0; turn <= (3 + CLIP_SPACING * CLIP_SWEEP_EVENTS) / SLOTS; turn++)
+      plans.push_back(clip_plan(set));
+    for (int index = 0; index < CLIP_SWEEP_EVENTS; index++) begin
+      global_slot = 3 + CLIP_SPACING * index;
+      shape = (index / 9) % 2 == 1 ? SHAPE_CLIP_LATE : index % 2 == 0 ? SHAPE_CLIP_HIGH : SHAPE_CLIP_LOW;
+      plans[global_slot / SLOTS] = with_clip_event(plans[global_slot / SLOTS], global_slot % SLOTS, shape);
+    end
+    foreach (plans[index])
+      plan_queue.push_back(plans[index]);
+    first_turn = stream_turn + 1;
+    clear_core_flags();
+
+    events = 0;
+    done = 0;
+    for (int index = 0; index < CLIP_SWEEP_EVENTS && done < 18; index++) begin
+      global_slot = 3 + CLIP_SPACING * index;
+      while (turn_edge(first_turn) < 0)
+        @(negedge clk_core);
+      kick_edge = turn_edge(first_turn) + SLICES * global_slot + CLIP_SLICE + LATENCY + ((index / 9) % 2);
+      wait_core_edge(kick_edge - 36);
+      clip_sweep_event(kick_edge, $sformatf("clip sweep event %0d", index));
+      events++;
+      done = 0;
+      for (int phase = 0; phase < 18; phase++)
+        done += clip_step[phase] == 3;
+    end
+    plan_queue.delete();
+    if (done < 18)
+      fail($sformatf("bench: clip sweep finished %0d of 18 phases in %0d events", done, events));
+    if (model_clip_events != events || model_clip_unsure)
+      fail($sformatf("bench: %0d clip events planned, model saw %0d", events, model_clip_events));
+    note($sformatf("clip sweep: %0d events", events));
+    for (int phase = 0; phase < 18; phase += 6)
+      note($sformatf("clip sweep: phases %0d to %0d set the bit at ring edges %0d %0d %0d %0d %0d %0d after the kick",
+                     phase, phase + 5, clip_set_edge[phase] + 1, clip_set_edge[phase + 1] + 1, clip_set_edge[phase + 2] + 1,
+                     clip_set_edge[phase + 3] + 1, clip_set_edge[phase + 4] + 1, clip_set_edge[phase + 5] + 1));
+    wait_turn_count(1, 300);
+    clear_core_flags();
+    wait_turn_count(1, 300);
+    status_check("clip sweep end", running_status(), LIVE_BITS | RING_STICKY);
+  endtask
+
+  // Core reset alone at a number of core cycles after the kick edge of an event. A reset before the next
+  // core edge loses the event, one after the event shows in STATUS keeps it, and in between the event shows
+  // by the bound or never. The read at the first ring edge after the release must still show a kept bit.
+  task automatic clip_core_reset_sweep(input int set);
+    int offsets [$] = '{0, 1, 2, 3, 5, 8, 12, 16, 20, 24, 28, 32, 36, 40, 44, 48, 54, 90};
+    realtime assert_time;
+    realtime release_time;
+    int kick_edge;
+    int first;
+    int after_release;
+    int target_turn;
+    int lost;
+    int kept;
+    bit shown;
+    string where;
+    lost = 0;
+    kept = 0;
+    foreach (offsets[trial]) begin
+      where = $sformatf("core reset %0d core cycles after the kick", offsets[trial]);
+      plan_queue.delete();
+      wait_turn_count(1, 10);
+      plan_queue.push_back(with_clip_event(clip_plan(set), CLIP_EVENT_SLOT, SHAPE_CLIP_HIGH));
+      target_turn = stream_turn + 1;
+      status_stays_clear(STATUS_KICK_CLIPPED, $sformatf("%s, before the event", where));
+      while (turn_edge(target_turn) < 0)
+        @(negedge clk_core);
+      if (!landed_present || !model_aligned)
+        fail($sformatf("%s: kicks had not resumed after the last reset", where));
+      kick_edge = turn_edge(target_turn) + SLICES * CLIP_EVENT_SLOT + CLIP_SLICE + LATENCY;
+      first = ring_edge_after(kick_edge);
+      assert_time = clear_of_edges(core_edge_time_of(kick_edge + offsets[trial]) + 0.6 * core_period_ns);
+      release_time = clear_of_edges(assert_time + 200.0);
+      fork
+        core_reset_pulse(assert_time, 200.0);
+      join_none
+      wait_core_edge(kick_edge);
+      clip_read_at(first + STATUS_EVENT_EDGES - 1, where, shown);
+      if (offsets[trial] == 0 && shown)
+        fail($sformatf("%s: the event showed although the reset came before the next core edge", where));
+      if (assert_time > ring_edge_time_of(first + STATUS_EVENT_EDGES - 1) && !shown)
+        fail($sformatf("%s: the event was not in STATUS at the bound", where));
+      if (assert_time > ring_edge_time_of(first + STATUS_EVENT_EDGES + 2)) begin
+        after_release = ring_edge_at(release_time) + 1;
+        clip_read_at(after_release, $sformatf("%s, first read after the release", where), shown);
+        if (!shown)
+          fail($sformatf("%s: KICK_CLIPPED cleared by a core reset alone", where));
+      end
+      lost += !shown;
+      kept += shown;
+      note($sformatf("%s: event %s", where, shown ? "shown" : "lost"));
+      clip_close(shown, where);
+      wait(rst_core_n === 1'b1);
+    end
+    note($sformatf("core resets after a clip event: %0d events lost, %0d shown", lost, kept));
+    wait_turn_count(1, 300);
+    clear_core_flags();
+    wait_turn_count(1, 300);
+    status_check("core reset sweep end", running_status(), LIVE_BITS | RING_STICKY);
+  endtask
+
+  // Ring reset alone, from before the kick edge of an event to after the event shows. An event in the
+  // reset shows once by the tenth ring edge after the release, a pending one shows so or never, and one
+  // shown before the reset is cleared with it. A read from the first edge that the ring takes follows.
+  task automatic clip_ring_reset_sweep(input int set);
+    int offsets [$] = '{-22, -15, -8, -3, -1, 0, 1, 2, 4, 7, 10, 14, 18, 22, 26, 30, 34, 38, 42, 46, 50, 90};
+    realtime assert_time;
+    realtime event_time;
+    int kick_edge;
+    int first;
+    int rise_edge;
+    int early_id;
+    int late_id;
+    int value;
+    int target_turn;
+    int shown_count;
+    bit ok;
+    bit shown;
+    bit shown_before;
+    bit during;
+    bit settled;
+    string where;
+    shown_count = 0;
+    foreach (offsets[trial]) begin
+      where = $sformatf("ring reset %0d core cycles after the kick", offsets[trial]);
+      plan_queue.delete();
+      wait_turn_count(1, 10);
+      plan_queue.push_back(with_clip_event(clip_plan(set), CLIP_EVENT_SLOT, trial % 2 ? SHAPE_CLIP_LOW : SHAPE_CLIP_HIGH));
+      target_turn = stream_turn + 1;
+      status_stays_clear(STATUS_KICK_CLIPPED, $sformatf("%s, before the event", where));
+      while (turn_edge(target_turn) < 0)
+        @(negedge clk_core);
+      kick_edge = turn_edge(target_turn) + SLICES * CLIP_EVENT_SLOT + CLIP_SLICE + LATENCY;
+      first = ring_edge_after(kick_edge);
+      event_time = core_edge_time_of(kick_edge);
+      assert_time = clear_of_edges(core_edge_time_of(kick_edge + offsets[trial]) + 0.6 * core_period_ns);
+      settled = assert_time > ring_edge_time_of(first + STATUS_EVENT_EDGES + 4);
+      if (settled) begin
+        clip_read_at(first + STATUS_EVENT_EDGES - 1, where, shown_before);
+        if (!shown_before)
+          fail($sformatf("%s: the event was not in STATUS at the bound", where));
+      end
+      if (assert_time < $realtime)
+        fail("bench: ring reset scheduled in the past");
+      ring_reset_pulse(assert_time, 200.0);
+      during = event_time > assert_time && event_time < $realtime;
+      rise_edge = ring_edge + 1;
+
+      // Reads from the third or the fourth edge after the release, of which only the second must be taken,
+      // and at the bound after the release
+      wait_frame_slot(rise_edge + 2 + trial % 2, where);
+      queue_read(ADDRESS_STATUS, CLIP_RING_BOUND - 8 - trial % 2, early_id);
+      queue_read(ADDRESS_STATUS, 1, late_id);
+      frame_answer(early_id, value, ok);
+      if (!ok && trial % 2 == 1)
+        fail($sformatf("%s: read from the fourth ring edge after the release got no answer", where));
+      if (ok && value != STATUS_BANK_LOST)
+        fail($sformatf("%s: STATUS %04x in the first read after the release, expected the reset value %04x",
+                       where, value, STATUS_BANK_LOST));
+      frame_answer(late_id, value, ok);
+      if (!ok)
+        fail($sformatf("%s: read at the %0dth ring edge after the release got no answer", where, CLIP_RING_BOUND));
+      shown = (value & STATUS_KICK_CLIPPED) != 0;
+      if ((value & ~CORE_STICKY) != (STATUS_BANK_LOST | STATUS_KICK_ENABLED))
+        fail($sformatf("%s: STATUS %04x at the %0dth ring edge after the release, expected BANK_LOST and KICK_ENABLED",
+                       where, value, CLIP_RING_BOUND));
+      if (during && !shown)
+        fail($sformatf("%s: an event in the ring reset was not in STATUS at the %0dth ring edge after the release",
+                       where, CLIP_RING_BOUND));
+      if (settled && shown)
+        fail($sformatf("%s: an event shown before the ring reset showed again after it", where));
+      shown_count += shown;
+      note($sformatf("%s: %s the reset, %s after the release", where, during ? "event in" : settled ? "shown before" : "pending at",
+                     shown ? "shown" : "not shown"));
+      status_clear(STATUS_BANK_LOST);
+      clip_close(shown, where);
+    end
+    note($sformatf("ring resets around a clip event: %0d of %0d shown after the release", shown_count, offsets.size()));
+    wait_turn_count(1, 300);
+    clear_core_flags();
+    wait_turn_count(1, 300);
+    status_check("ring reset sweep end", running_status(), LIVE_BITS | RING_STICKY);
+  endtask
+
   // CORE RESET ALONE
   task automatic test_resets_core();
     int set;
@@ -743,7 +1133,7 @@
     int gain_address;
     bank_t bank;
     turn_plan_t plan;
-    watchdog_ns = 3.0e6;
+    watchdog_ns = 4.0e6;
     bench_start();
     set = $urandom_range(0, 15);
     load_random_set(set);
@@ -871,6 +1261,12 @@
     status_check("no bank after reset", 0, LIVE_BITS | RING_STICKY);
     commit_and_wait("commit after reset");
     recover_core("commit after reset with BANK_CLEAN clear");
+
+    // KICK_CLIPPED at the bound and once, a clear on the setting edge, the rails, and core resets
+    clip_setup((set + 5) % 16);
+    lock_ring_clock();
+    clip_event_sweep((set + 5) % 16);
+    clip_core_reset_sweep((set + 5) % 16);
     finish_bench();
   endtask
 
@@ -972,6 +1368,10 @@
     commit_and_wait("commit after ring reset");
     wait_turn_count(2, 100);
     status_check("after new bank", running_status(), LIVE_BITS | RING_STICKY);
+
+    // KICK_CLIPPED against ring resets
+    clip_setup((set + 5) % 16);
+    clip_ring_reset_sweep((set + 5) % 16);
     finish_bench();
   endtask
 
@@ -1074,6 +1474,30 @@
     reference = core_edge_at_ring(ring_frame_start[id] + 2) + int'(2.0 * ring_period_ns / core_period_ns);
   endtask
 
+  task automatic queue_read(input int address, input int gap, output int id);
+    logic [7:0] bytes [16];
+    bytes = '{default: 8'h00};
+    bytes[0] = frame_header(int'(ring_node_id), OPCODE_READ);
+    bytes[1] = 8'(address);
+    bytes[2] = 8'($urandom);
+    bytes[3] = 8'($urandom);
+    ring_queue_frame(bytes, 4, gap, id);
+  endtask
+
+  // Answer of a read queued without the request server, none for a frame that was dropped
+  task automatic frame_answer(input int id, output int value, output bit ok);
+    int timeout;
+    while (ring_frames_done < id)
+      @(negedge clk_ring);
+    timeout = 12;
+    while (!ring_read_value.exists(id) && !ring_read_lost.exists(id) && timeout > 0) begin
+      @(posedge clk_ring);
+      timeout--;
+    end
+    ok = ring_read_value.exists(id);
+    value = ok ? ring_read_value[id] : 0;
+  endtask
+
   task automatic queue_write(input int address, input int value, output int id);
     logic [7:0] bytes [16];
     bytes = '{default: 8'h00};
