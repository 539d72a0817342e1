diff -ruN a/tb/launeddas_wbd_tb_pkg.sv b/tb/launeddas_wbd_tb_pkg.sv
--- a/tb/launeddas_wbd_tb_pkg.sv
+++ b/tb/launeddas_wbd_tb_pkg.sv
@@ -23,6 +23,8 @@
   localparam int ADDRESS_PROJ_SHIFT = 8'h10;
   localparam int ADDRESS_RESYN_SHIFT = 8'h11;
 
+  localparam int IDENT_BASE = 16'h4C10;          // 0x4C and REVISION 1, MODES in bits 3:0
+
   localparam int OPCODE_WRITE = 3'b001;
   localparam int OPCODE_READ = 3'b010;
 
@@ -32,6 +34,7 @@
   localparam int STATUS_BANK_CLEAN = 16'h0004;
   localparam int STATUS_CORE_IN_RESET = 16'h0008;
   localparam int STATUS_KICK_ENABLED = 16'h0010;
+  localparam int STATUS_TABLE_LANDED = 16'h0020;
   localparam int STATUS_BANK_LOST = 16'h0100;
   localparam int STATUS_TABLE_DISCARDED = 16'h0200;
   localparam int STATUS_TABLE_ABORTED = 16'h0400;
@@ -41,7 +44,7 @@
   localparam int STATUS_SLOT_FRAMING_ERROR = 16'h4000;
   localparam int STATUS_KICK_CLIPPED = 16'h8000;
   localparam int STATUS_STICKY = 16'hFF00;
-  localparam int STATUS_DEFINED = 16'hFF1F;
+  localparam int STATUS_DEFINED = 16'hFF3F;
 
   // A configuration bank as laid out in the case files (476 bits)
   localparam int BANK_BITS = 476;
diff -ruN a/tb/launeddas_wbd_tb_ring.svh b/tb/launeddas_wbd_tb_ring.svh
--- a/tb/launeddas_wbd_tb_ring.svh
+++ b/tb/launeddas_wbd_tb_ring.svh
@@ -423,7 +423,7 @@
   task automatic status_expect(input int expected, input int mask, input string where);
     int value;
     int full_mask;
-    full_mask = mask | 16'h00E0;
+    full_mask = mask | 16'h00C0;
     status_read(value);
     if ((value & full_mask) != (expected & full_mask))
       fail($sformatf("%s: STATUS %04x, expected %04x under mask %04x", where, value, expected & full_mask, full_mask));
diff -ruN a/tb/launeddas_wbd_tb_tests.svh b/tb/launeddas_wbd_tb_tests.svh
--- a/tb/launeddas_wbd_tb_tests.svh
+++ b/tb/launeddas_wbd_tb_tests.svh
@@ -4,7 +4,9 @@
   localparam int OUTCOME_LAND = 1;
   localparam int OUTCOME_EITHER = 2;
   localparam int LIVE_BITS = STATUS_COMMIT_BUSY | STATUS_TABLE_BUSY | STATUS_BANK_CLEAN | STATUS_CORE_IN_RESET | STATUS_KICK_ENABLED;
-  localparam int RING_STICKY = STATUS_BANK_LOST | STATUS_TABLE_DISCARDED | STATUS_TABLE_ABORTED | STATUS_WRITE_REFUSED | STATUS_RING_FRAME_ERROR;
+  localparam int RING_STICKY = STATUS_TABLE_LANDED | STATUS_BANK_LOST | STATUS_TABLE_DISCARDED | STATUS_TABLE_ABORTED
+                             | STATUS_WRITE_REFUSED | STATUS_RING_FRAME_ERROR;
+  localparam int TABLE_OUTCOMES = STATUS_TABLE_LANDED | STATUS_TABLE_DISCARDED | STATUS_TABLE_ABORTED;
   localparam int CORE_STICKY = STATUS_TURN_MARKER_ERROR | STATUS_SLOT_FRAMING_ERROR | STATUS_KICK_CLIPPED;
 
   bit core_flags_known = 1'b0;
@@ -129,7 +131,7 @@
           full_expected |= STATUS_KICK_CLIPPED;
       end
     end
-    full_mask |= 16'h00E0;
+    full_mask |= 16'h00C0;
     if ((value & full_mask) != (full_expected & full_mask))
       fail($sformatf("%s: STATUS %04x, expected %04x under mask %04x", where, value, full_expected & full_mask, full_mask));
   endtask
@@ -211,6 +213,9 @@
     if ((value & (STATUS_WRITE_REFUSED | STATUS_TABLE_ABORTED)) != 0)
       fail($sformatf("%s: table write refused or aborted, STATUS %04x", where, value));
     outcome = (value & STATUS_TABLE_DISCARDED) != 0 ? OUTCOME_DISCARD : OUTCOME_LAND;
+    if (((value & STATUS_TABLE_LANDED) != 0) != (outcome == OUTCOME_LAND))
+      fail($sformatf("%s: STATUS %04x as TABLE_BUSY fell, expected exactly one of TABLE_LANDED and TABLE_DISCARDED",
+                     where, value));
     if ((value & RING_STICKY & ~STATUS_BANK_LOST) != 0)
       status_clear(value & RING_STICKY & ~STATUS_BANK_LOST);
     if (expected != OUTCOME_EITHER && outcome != expected)
@@ -497,8 +502,8 @@
     rst_core_n = 1'b1;
     wait_ring_cycles(6);
     register_read(ADDRESS_IDENT, value, ok);
-    if (!ok || (value & 16'hFFF0) != 16'h4C00 || (value & 15) < 2 || (value & 15) > 4)
-      fail($sformatf("IDENT reads %04x (answer %0b), expected 4C0m with MODES 2 to 4", value, ok));
+    if (!ok || (value & 16'hFFF0) != IDENT_BASE || (value & 15) < 2 || (value & 15) > 4)
+      fail($sformatf("IDENT reads %04x (answer %0b), expected %04x with MODES 2 to 4 in bits 3:0", value, ok, IDENT_BASE));
     else
       modes = value & 15;
     status_check("after the first reset", STATUS_BANK_LOST, 16'hFFFF);
@@ -1448,7 +1453,7 @@
         poll_status(STATUS_COMMIT_BUSY | STATUS_TABLE_BUSY, 40, value, done);
         if (!done)
           fail("busy bits did not fall after a core reset");
-        status_clear(STATUS_TABLE_ABORTED | STATUS_TABLE_DISCARDED);
+        status_clear(TABLE_OUTCOMES);
         recover_core("core reset at minimum length");
       end else begin
         ring_reset_pulse($realtime + real'($urandom_range(0, 49)), 200.0);
@@ -1618,6 +1623,34 @@
     finish_bench();
   endtask
 
+  // A ring reset clears STATUS, and no outcome bit shows after it whether or not the word landed. After a
+  // core reset exactly one shows: TABLE_LANDED for a word in its macro, TABLE_DISCARDED for one that is not,
+  // and TABLE_ABORTED for either.
+  function automatic void reset_outcome_check(input int value, input bit ring_reset, input bit landed, input string where);
+    int outcome;
+    outcome = value & TABLE_OUTCOMES;
+    if (ring_reset && outcome != 0)
+      fail($sformatf("%s: STATUS %04x after the ring reset, expected no outcome bit", where, value));
+    else if (!ring_reset && outcome != STATUS_TABLE_LANDED && outcome != STATUS_TABLE_DISCARDED
+             && outcome != STATUS_TABLE_ABORTED)
+      fail($sformatf("%s: STATUS %04x, expected exactly one of TABLE_LANDED, TABLE_DISCARDED and TABLE_ABORTED",
+                     where, value));
+    else if (outcome == STATUS_TABLE_LANDED && !landed)
+      fail($sformatf("%s: TABLE_LANDED set, yet the kicks show the old word", where));
+    else if (outcome == STATUS_TABLE_DISCARDED && landed)
+      fail($sformatf("%s: TABLE_DISCARDED set, yet the kicks show the new word", where));
+  endfunction
+
+  function automatic string outcome_text(input int value);
+    case (value & TABLE_OUTCOMES)
+      0: return "no outcome bit";
+      STATUS_TABLE_LANDED: return "TABLE_LANDED";
+      STATUS_TABLE_DISCARDED: return "TABLE_DISCARDED";
+      STATUS_TABLE_ABORTED: return "TABLE_ABORTED";
+      default: return "several outcome bits";
+    endcase
+  endfunction
+
   task automatic test_sweep_table();
     int sets [2];
     int bound;
@@ -1628,7 +1661,9 @@
     int slice;
     int target_set;
     int land_count;
+    int aborted_landed;
     bit done;
+    bit landed;
     logic [47:0] word;
     turn_plan_t plan;
     watchdog_ns = 8.0e6;
@@ -1650,6 +1685,7 @@
     wait_turn_count(2, 40);
     calibrate_transfer(1'b1, sets, bound);
 
+    aborted_landed = 0;
     for (int ring_side = 0; ring_side < 2; ring_side++)
       for (int offset = -6; offset <= bound; offset++) begin
         wait_count(240);
@@ -1680,9 +1716,14 @@
         wait_turn_count(1, 150);
         if (table_pending)
           fail($sformatf("table sweep offset %0d: outcome not settled by the kicks", offset));
-        note($sformatf("%s reset at offset %0d: word %s", ring_side ? "ring" : "core", offset,
-                       table_word[macro][target_set][slice] == word ? "landed" : "dropped"));
+        landed = table_word[macro][target_set][slice] == word;
+        reset_outcome_check(value, ring_side == 1, landed,
+                            $sformatf("%s reset at table sweep offset %0d", ring_side ? "ring" : "core", offset));
+        aborted_landed += landed && (value & STATUS_TABLE_ABORTED) != 0;
+        note($sformatf("%s reset at offset %0d: word %s, %s", ring_side ? "ring" : "core", offset,
+                       landed ? "landed" : "dropped", outcome_text(value)));
       end
+    note($sformatf("core resets: %0d words in their macro with TABLE_ABORTED", aborted_landed));
 
     // core reset on the commit edge of a write that waits for the only empty slot
     bank_write(landed_bank, 1'b1);
@@ -1718,10 +1759,51 @@
       wait_turn_count(1, 300);
       if (table_pending)
         fail("commit-edge reset: outcome not settled by the kicks");
-      note($sformatf("core reset %0d edges from the commit edge of macro %0d: word %s", attempt % 3 - 2, macro,
-                     table_word[macro][target_set][slice] == word ? "landed" : "dropped"));
+      landed = table_word[macro][target_set][slice] == word;
+      reset_outcome_check(value, 1'b0, landed, $sformatf("core reset %0d edges from the commit edge", attempt % 3 - 2));
+      note($sformatf("core reset %0d edges from the commit edge of macro %0d: word %s, %s", attempt % 3 - 2, macro,
+                     landed ? "landed" : "dropped", outcome_text(value)));
       clear_core_flags();
     end
+
+    // ring reset while the write waits for the only empty slot
+    // Far from the commit edge the core withdraws the word. Within a few edges of it the word can land after
+    // the reset has cleared STATUS.
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      int empty_slot;
+      int reset_offset;
+      wait_turn_count(1, 20);
+      plan_queue.delete();
+      empty_slot = $urandom_range(24, 40);
+      target_set = int'(plan_current.set);
+      plan = make_plan(target_set == sets[0] ? sets[1] : sets[0], '1);
+      plan.fill[empty_slot] = 1'b0;
+      plan_queue.push_back(plan);
+      plan_queue.push_back(make_plan(target_set, random_fill(92)));
+      plan_queue.push_back(make_plan(target_set == sets[0] ? sets[1] : sets[0], random_fill(92)));
+      wait_turn_count(1, 60);
+      macro = attempt % 4;
+      slice = $urandom_range(0, 15);
+      word = random_word();
+      table_stage(macro, target_set, slice, word);
+      model_table_issued(macro, target_set, slice, word);
+      register_write(ADDRESS_TABLE_WRITE, table_write_register);
+      land_count = SLICES * empty_slot + (macro < 2 ? 1 : 29);
+      reset_offset = attempt == 0 ? -100 : 2 * attempt - 7;
+      ring_reset_pulse(core_edge_time_of(count_edge(0, land_count + reset_offset)) + 0.6 * core_period_ns, 200.0);
+      wait_ring_cycles(10);
+      poll_status(STATUS_COMMIT_BUSY | STATUS_TABLE_BUSY, 40, value, done);
+      status_clear(value & RING_STICKY);
+      wait_turn_count(1, 300);
+      if (table_pending)
+        fail("ring reset in the wait: outcome not settled by the kicks");
+      landed = table_word[macro][target_set][slice] == word;
+      reset_outcome_check(value, 1'b1, landed, $sformatf("ring reset %0d edges from the commit edge", reset_offset));
+      if (reset_offset == -100 && landed)
+        fail("a word landed although a ring reset came 100 core cycles before its commit edge");
+      note($sformatf("ring reset %0d edges from the commit edge of macro %0d: word %s, %s", reset_offset, macro,
+                     landed ? "landed" : "dropped", outcome_text(value)));
+    end
     finish_bench();
   endtask
 
@@ -1985,8 +2067,9 @@
     while (ring_frames_done < id)
       @(negedge clk_ring);
     poll_status(STATUS_COMMIT_BUSY | STATUS_TABLE_BUSY, 100, value, done);
-    if (!done || (value & (STATUS_TABLE_DISCARDED | STATUS_WRITE_REFUSED)) != 0)
+    if (!done || (value & (STATUS_TABLE_DISCARDED | STATUS_WRITE_REFUSED)) != 0 || (value & STATUS_TABLE_LANDED) == 0)
       fail($sformatf("commit with table write: STATUS %04x", value));
+    status_clear(STATUS_TABLE_LANDED);
     model_commit_landed();
     model_table_outcome(1'b1);
 
@@ -2030,6 +2113,212 @@
     finish_bench();
   endtask
 
+  // TABLE_LANDED AND IDENT REVISION
+  localparam int WRITE_EFFECT_EDGES = 5;      // from the edge that samples byte 0 of a write to the edge of its effect
+
+  // Value of a register other than STATUS as the host last wrote it
+  function automatic int host_register_value(input int address);
+    if (address == ADDRESS_IDENT)
+      return IDENT_BASE | modes;
+    if (address >= ADDRESS_TABLE_DATA0 && address <= ADDRESS_TABLE_DATA2)
+      return table_data_register[address - ADDRESS_TABLE_DATA0];
+    if (address == ADDRESS_TABLE_WRITE)
+      return table_write_register;
+    if (is_bank_address(address, modes))
+      return bank_register(ring_bank, address);
+    return 0;
+  endfunction
+
+  // Random data byte of a read, with the addresses of IDENT and STATUS made common
+  function automatic int read_filler();
+    case ($urandom_range(0, 2))
+      0: return ADDRESS_IDENT;
+      1: return ADDRESS_STATUS;
+      default: return int'(8'($urandom));
+    endcase
+  endfunction
+
+  task automatic queue_frame(input int opcode, input int address, input int high, input int low, input int gap,
+                             output int id);
+    logic [7:0] bytes [16];
+    bytes = '{default: 8'h00};
+    bytes[0] = frame_header(int'(ring_node_id), opcode);
+    bytes[1] = 8'(address);
+    bytes[2] = 8'(high);
+    bytes[3] = 8'(low);
+    ring_queue_frame(bytes, 4, gap, id);
+  endtask
+
+  // A table write with the core idle lands. The gap after its TABLE_WRITE frame places the frame queued next.
+  task automatic idle_table_write(input int gap, output int effect_edge);
+    int macro;
+    int set;
+    int slice;
+    int id;
+    logic [47:0] word;
+    macro = $urandom_range(0, 3);
+    set = $urandom_range(0, 15);
+    slice = $urandom_range(0, 15);
+    word = random_word();
+    table_stage(macro, set, slice, word);
+    model_table_issued(macro, set, slice, word);
+    queue_frame(OPCODE_WRITE, ADDRESS_TABLE_WRITE, table_write_register >> 8, table_write_register, gap, id);
+    while (!ring_frame_start.exists(id))
+      @(negedge clk_ring);
+    effect_edge = ring_frame_start[id] + WRITE_EFFECT_EDGES;
+  endtask
+
+  task automatic idle_table_done(input string where, output int value);
+    bit done;
+    poll_status(STATUS_TABLE_BUSY, 20, value, done);
+    if (!done)
+      fail($sformatf("%s: TABLE_BUSY did not fall", where));
+    model_table_outcome(1'b1);
+  endtask
+
+  // Next frame of the queue, checked to start where the gap put it
+  task automatic expect_frame_start(input int id, input int edge_number);
+    while (!ring_frame_start.exists(id))
+      @(negedge clk_ring);
+    if (ring_frame_start[id] != edge_number)
+      fail($sformatf("bench: frame %0d starts at ring edge %0d, expected %0d", id, ring_frame_start[id], edge_number));
+  endtask
+
+  task automatic table_landed_tests();
+    int effect_edge;
+    int fall_gap;
+    int clear_edge;
+    int live;
+    int events;
+    int clear;
+    int value;
+    int expected_value;
+    int high;
+    int low;
+    int id;
+    int ident_id;
+    int addresses [$];
+    bit ok;
+    bit stays;
+
+    // Locked clocks give every idle table write the same count of ring edges.
+    lock_ring_clock();
+    live = bank_clean ? STATUS_BANK_CLEAN : 0;
+    status_check("before the table writes", live, 16'hFFFF);
+
+    // landing edge, from reads at growing gaps
+    fall_gap = 0;
+    for (int gap = 1; gap <= 16 && fall_gap == 0; gap++) begin
+      idle_table_write(gap, effect_edge);
+      queue_frame(OPCODE_READ, ADDRESS_STATUS, read_filler(), read_filler(), 1, id);
+      expect_frame_start(id, effect_edge + gap - 1);
+      frame_answer(id, value, ok);
+      if (!ok)
+        fail("STATUS read after TABLE_WRITE got no answer");
+      else if (((value & STATUS_TABLE_LANDED) != 0) == ((value & STATUS_TABLE_BUSY) != 0))
+        fail($sformatf("STATUS %04x %0d ring edges after TABLE_WRITE took effect, expected TABLE_LANDED %s",
+                       value, gap, "exactly when TABLE_BUSY is clear"));
+      else if ((value & STATUS_TABLE_BUSY) == 0)
+        fall_gap = gap;
+      idle_table_done("TABLE_LANDED edge", value);
+      if ((value & STATUS_TABLE_LANDED) == 0)
+        fail($sformatf("STATUS %04x after an idle table write, expected TABLE_LANDED", value));
+      status_clear(STATUS_TABLE_LANDED);
+    end
+    note($sformatf("TABLE_BUSY falls %0d ring edges after TABLE_WRITE takes effect", fall_gap));
+
+    // clears one edge before, on and after the landing edge
+    // A STATUS write sent right after the TABLE_WRITE frame takes effect five edges after it, so a clear one
+    // edge before the landing edge needs a landing edge six or more edges after TABLE_WRITE.
+    if (fall_gap < 6)
+      fail($sformatf("bench: TABLE_BUSY falls %0d edges after TABLE_WRITE, too early for a clear before it", fall_gap));
+    else
+      for (int gap = fall_gap - 5; gap <= fall_gap - 3; gap++) begin
+        idle_table_write(gap, effect_edge);
+        queue_frame(OPCODE_WRITE, ADDRESS_STATUS, 0, STATUS_TABLE_LANDED, 1, id);
+        expect_frame_start(id, effect_edge + gap - 1);
+        clear_edge = effect_edge + gap - 1 + WRITE_EFFECT_EDGES;
+        stays = clear_edge <= effect_edge + fall_gap;
+        idle_table_done("clear near the landing edge", value);
+        if (((value & STATUS_TABLE_LANDED) != 0) != stays)
+          fail($sformatf("clear of TABLE_LANDED %0d ring edges after the edge that sets it: STATUS %04x, expected the bit %s",
+                         clear_edge - effect_edge - fall_gap, value, stays ? "set" : "clear"));
+        status_clear(STATUS_TABLE_LANDED);
+      end
+
+    // clearing writes with and without bit 5
+    // A TABLE_DATA write while TABLE_BUSY is refused, and a three-byte frame is a frame error.
+    for (int round = 0; round < 6; round++) begin
+      events = STATUS_TABLE_LANDED;
+      idle_table_write(1, effect_edge);
+      if ($urandom_range(0, 1)) begin
+        queue_frame(OPCODE_WRITE, ADDRESS_TABLE_DATA0 + $urandom_range(0, 2), $urandom, $urandom, 1, id);
+        events |= STATUS_WRITE_REFUSED;
+      end
+      idle_table_done("sticky clears", value);
+      if ($urandom_range(0, 1)) begin
+        frame_to_node(int'(ring_node_id), OPCODE_WRITE, ADDRESS_STATUS, 3, id);
+        events |= STATUS_RING_FRAME_ERROR;
+      end
+      status_check("before the clearing write", live | events, 16'hFFFF);
+      clear = ($urandom_range(0, 16'hFFFF) & ~STATUS_TABLE_LANDED) | (round % 2 == 1 ? STATUS_TABLE_LANDED : 0);
+      status_clear(clear);
+      status_check($sformatf("after clearing write %04x", clear), live | (events & ~clear), 16'hFFFF);
+      status_clear(events);
+    end
+
+    // every register read with TABLE_LANDED set
+    // A term of bit 5 or 4 at the D input of the read register would act on bytes 2 and 3 of the read. TAP_RE of
+    // mode 0 therefore gets those bits clear and is read first with bytes 2 and 3 equal to 0x02 and 0x00.
+    value = $urandom_range(0, 16'h0FFF) & 16'h0FCF;
+    register_write(8'h20, value);
+    ring_bank = bank_with_register(ring_bank, 8'h20, value);
+    idle_table_write(1, effect_edge);
+    idle_table_done("read with TABLE_LANDED set", value);
+    addresses.push_back(8'h20);
+    for (int address = 0; address < 256; address++)
+      if (address <= ADDRESS_STATUS || register_mask(address, modes) != 0)
+        addresses.push_back(address);
+    for (int count = 0; count < 6; count++) begin
+      int address;
+      address = $urandom_range(0, 255);
+      while (address <= ADDRESS_STATUS || register_mask(address, modes) != 0)
+        address = $urandom_range(0, 255);
+      addresses.push_back(address);
+    end
+    foreach (addresses[index]) begin
+      high = index == 0 ? ADDRESS_STATUS : read_filler();
+      low = index == 0 ? ADDRESS_IDENT : read_filler();
+      expected_value = addresses[index] == ADDRESS_STATUS ? live | STATUS_TABLE_LANDED : host_register_value(addresses[index]);
+      queue_frame(OPCODE_READ, addresses[index], high, low, 1, id);
+      frame_answer(id, value, ok);
+      if (!ok || value != expected_value)
+        fail($sformatf("read of %02x with bytes %02x %02x and TABLE_LANDED set: %04x (answer %0b), expected %04x",
+                       addresses[index], high, low, value, ok, expected_value));
+    end
+
+    // IDENT right after a read and a write of STATUS
+    for (int opcode = OPCODE_WRITE; opcode <= OPCODE_READ; opcode++) begin
+      if (opcode == OPCODE_WRITE)
+        queue_frame(opcode, ADDRESS_STATUS, $urandom, $urandom & ~STATUS_TABLE_LANDED, 1, id);
+      else
+        queue_frame(opcode, ADDRESS_STATUS, read_filler(), read_filler(), 1, id);
+      queue_frame(OPCODE_READ, ADDRESS_IDENT, read_filler(), read_filler(), 1, ident_id);
+      if (opcode == OPCODE_READ) begin
+        frame_answer(id, value, ok);
+        if (!ok || value != (live | STATUS_TABLE_LANDED))
+          fail($sformatf("STATUS read before IDENT: %04x, expected %04x", value, live | STATUS_TABLE_LANDED));
+      end
+      frame_answer(ident_id, value, ok);
+      if (!ok || value != (IDENT_BASE | modes))
+        fail($sformatf("IDENT right after a %s of STATUS reads %04x, expected %04x", opcode == OPCODE_READ ? "read" : "write",
+                       value, IDENT_BASE | modes));
+    end
+    status_check("TABLE_LANDED after writes to STATUS with bit 5 at 0", live | STATUS_TABLE_LANDED, 16'hFFFF);
+    status_clear(STATUS_TABLE_LANDED);
+    status_check("after the TABLE_LANDED tests", live, 16'hFFFF);
+  endtask
+
   // RING FRAMING AND REGISTER MAP
   task automatic frame_to_node(input int node, input int opcode, input int address, input int length, output int id);
     logic [7:0] bytes [16];
@@ -2056,7 +2345,7 @@
     // reset values
     for (address = 0; address < 256; address++)
       if (address != ADDRESS_STATUS && (register_mask(address, modes) != 0 || address == ADDRESS_IDENT))
-        register_expect(address, address == ADDRESS_IDENT ? 16'h4C00 | modes : 0, "reset value");
+        register_expect(address, address == ADDRESS_IDENT ? IDENT_BASE | modes : 0, "reset value");
 
     // all-ones into every register that keeps a value
     for (address = 0; address < 256; address++) begin
@@ -2069,7 +2358,7 @@
     for (address = 0; address < 256; address++) begin
       expected_value = register_mask(address, modes) & (address == ADDRESS_TABLE_WRITE ? 0 : 16'hFFFF);
       if (address == ADDRESS_IDENT)
-        expected_value = 16'h4C00 | modes;
+        expected_value = IDENT_BASE | modes;
       if (address == ADDRESS_STATUS)
         continue;
       register_expect(address, expected_value, "register map");
@@ -2134,8 +2423,13 @@
       register_expect(address, value & register_mask(address, modes), "read right after write");
       if (is_bank_address(address, modes))
         ring_bank = bank_with_register(ring_bank, address, value & register_mask(address, modes));
+      else
+        table_data_register[1] = value;
     end
 
+    // TABLE_LANDED and IDENT with the core idle
+    table_landed_tests();
+
     // a commit of the register bank lands with the core idle
     commit_and_wait("ring test commit");
     register_expect(ADDRESS_CONTROL, 0, "CONTROL after commit");
