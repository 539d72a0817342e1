`timescale 1ns / 1ps

module four_state;

  localparam realtime CORE_HALF = 4.167ns;
  localparam realtime RING_HALF = 25ns;
  localparam realtime RING_PHASE = 13.7ns;   // clk_ring starts off any clk_core edge
  localparam realtime START = 100ns;
  localparam logic [3:0] NODE_ID = 4'd5;
  localparam int SIGNALS = 7;

  logic        clk_core = 1'bx;
  logic        rst_core_n = 1'bx;
  logic [11:0] slice_data = 'x;
  logic        slice_valid = 1'bx;
  logic        slice_bunch_start = 1'bx;
  logic        slice_turn_start = 1'bx;
  logic [3:0]  slice_set = 'x;
  logic        clk_ring = 1'bx;
  logic        rst_ring_n = 1'bx;
  logic [7:0]  ring_in_data = 'x;
  logic        ring_in_frame = 1'bx;
  logic [3:0]  ring_node_id = 'x;
  logic        clk_scan = 1'bx;
  logic        scan_mode = 1'bx;
  logic        scan_en = 1'bx;
  logic [7:0]  scan_in = 'x;

  wire  [13:0] kick_data;
  wire         kick_valid;
  wire         kick_bunch_start;
  wire         kick_turn_start;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  wire  [7:0]  scan_out;

  `ifdef LAUNEDDAS_WBD_M4 launeddas_wbd_m4 `else launeddas_wbd `endif dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .slice_data        (slice_data),
    .slice_valid       (slice_valid),
    .slice_bunch_start (slice_bunch_start),
    .slice_turn_start  (slice_turn_start),
    .slice_set         (slice_set),
    .kick_data         (kick_data),
    .kick_valid        (kick_valid),
    .kick_bunch_start  (kick_bunch_start),
    .kick_turn_start   (kick_turn_start),
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .ring_node_id      (ring_node_id),
    .clk_scan          (clk_scan),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  int unsigned reset_cycles;
  int unsigned run_cycles;
  bit          released = 1'b0;
  bit          finished = 1'b0;
  int unsigned core_checks = 0;
  int unsigned ring_checks = 0;
  int unsigned unknown_count = 0;
  string       signal_names [SIGNALS] = '{"kick_valid", "kick_bunch_start", "kick_turn_start", "kick_data",
                                         "ring_out_frame", "scan_out[5:0]", "scan_out[7:6]"};
  int unsigned unknown_samples [SIGNALS];
  string       first_unknown [SIGNALS];
  int          first_signal = -1;

  // CHECKS
  task automatic check(input int signal, input string clock_name, input int unsigned cycle, input bit unknown,
                       input string value);
    if (unknown) begin
      unknown_count++;
      unknown_samples[signal]++;
      if (unknown_samples[signal] == 1)
        first_unknown[signal] = $sformatf("%s = %s at %s cycle %0d after reset release (%0t)",
                                          signal_names[signal], value, clock_name, cycle, $realtime);
      if (first_signal < 0)
        first_signal = signal;
    end
  endtask

  // Outputs are sampled at the rising edge of their own clock, before the flops' Q delay.
  always @(posedge clk_core) begin
    if (released && !finished) begin
      check(0, "clk_core", core_checks, $isunknown(kick_valid), $sformatf("%b", kick_valid));
      check(1, "clk_core", core_checks, $isunknown(kick_bunch_start), $sformatf("%b", kick_bunch_start));
      check(2, "clk_core", core_checks, $isunknown(kick_turn_start), $sformatf("%b", kick_turn_start));
      check(3, "clk_core", core_checks, $isunknown(kick_data), $sformatf("%b", kick_data));
      check(5, "clk_core", core_checks, $isunknown(scan_out[5:0]), $sformatf("%b", scan_out[5:0]));
      core_checks++;
    end
  end

  always @(posedge clk_ring) begin
    if (released && !finished) begin
      check(4, "clk_ring", ring_checks, $isunknown(ring_out_frame), $sformatf("%b", ring_out_frame));
      check(6, "clk_ring", ring_checks, $isunknown(scan_out[7:6]), $sformatf("%b", scan_out[7:6]));
      ring_checks++;
    end
  end

  // CLOCKS
  initial begin
    #(START);
    clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    #(START);
    clk_ring = 1'b0;
    #(RING_PHASE);
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;
    if (!$value$plusargs("run_cycles=%d", run_cycles))
      run_cycles = 20;
    $display("reset low for %0d clk_ring cycles, then %0d clk_ring cycles checked", reset_cycles, run_cycles);
    $display("checked on every clk_core edge: kick_valid kick_bunch_start kick_turn_start kick_data scan_out[5:0]");
    $display("checked on every clk_ring edge: ring_out_frame scan_out[7:6]");

    // Functional mode with idle control inputs. slice_data, slice_set and ring_in_data stay unknown.
    #(START);
    if (reset_cycles > 0) begin
      rst_core_n = 1'b0;
      rst_ring_n = 1'b0;
    end
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clk_scan = 1'b0;
    ring_node_id = NODE_ID;
    slice_valid = 1'b0;
    slice_bunch_start = 1'b0;
    slice_turn_start = 1'b0;
    ring_in_frame = 1'b0;

    // Release between clock edges, at the end of the minimum low time
    #(reset_cycles * 2 * RING_HALF + 1.1ns);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    released = 1'b1;
    $display("reset released at %0t", $realtime);

    repeat (run_cycles) @(posedge clk_ring);
    #1ns;
    finished = 1'b1;

    // RESULT
    $display("at the end: kick_valid=%b kick_bunch_start=%b kick_turn_start=%b kick_data=%h ring_out_frame=%b scan_out=%b",
             kick_valid, kick_bunch_start, kick_turn_start, kick_data, ring_out_frame, scan_out);
    $display("not checked: ring_out_data=%b (forwards ring_in_data)", ring_out_data);
    $display("%0d clk_core and %0d clk_ring samples, %0d unknown", core_checks, ring_checks, unknown_count);
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown_samples[signal] > 0)
        $display("UNKNOWN %s, %0d samples", first_unknown[signal], unknown_samples[signal]);
    end
    if (core_checks == 0 || ring_checks == 0) begin
      $display("FOUR-STATE FAIL: no samples taken");
      $fatal(1);
    end
    if (unknown_count > 0) begin
      $display("FOUR-STATE FAIL: %s", first_unknown[first_signal]);
      $fatal(1);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
