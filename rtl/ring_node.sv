// Register ring node with its frame parser and the ring register bank.
module ring_node
  import launeddas_wbd_pkg::*;
#(
  parameter int MODES = 4
) (
  input  logic                  clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                  scan_en,

  input  logic [3:0]            ring_node_id,
  input  logic [7:0]            ring_in_data,
  input  logic                  ring_in_frame,
  output logic [7:0]            ring_out_data,
  output logic                  ring_out_frame,

  output logic [BANK_WIDTH-1:0] ring_bank,
  output logic                  commit_start,
  output logic                  table_start,
  output logic [1:0]            table_word_macro,
  output logic [7:0]            table_word_address,
  output logic [47:0]           table_word_data,

  input  logic                  commit_busy,
  input  logic                  table_busy,
  input  logic                  table_landed,
  input  logic                  table_discarded_event,
  input  logic                  table_aborted_event,
  input  logic                  core_in_reset,
  input  logic                  core_kick_enabled,
  input  logic                  core_marker_error_event,
  input  logic                  core_framing_error_event,
  input  logic                  core_kick_clipped_event
);

  localparam logic [2:0] OPCODE_WRITE = 3'b001;
  localparam logic [2:0] OPCODE_READ = 3'b010;

  localparam logic [7:0] ADDRESS_IDENT = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_TABLE_DATA = 8'h04;
  localparam logic [7:0] ADDRESS_TABLE_WRITE = 8'h07;
  localparam logic [7:0] ADDRESS_PROJ_SHIFT = 8'h10;
  localparam logic [7:0] ADDRESS_RESYN_SHIFT = 8'h11;
  localparam logic [7:0] ADDRESS_MODE = 8'h20;

  localparam logic [3:0] REVISION = 4'h2;
  localparam logic [15:0] IDENT_VALUE = {8'h4C, REVISION, 4'(MODES)};
  localparam int USED_WIDTH = MODE_BASE + MODE_STRIDE * MODES;

  logic [7:0]  in_data;
  logic        in_frame;
  logic        armed;
  logic        frame_low;     // ring_in_frame low at the previous edge, sampled in reset too
  logic [2:0]  position;
  logic [2:0]  position_next;

  logic        frame_byte;
  logic        first_byte;
  logic        address_byte;
  logic        frame_end;
  logic        acknowledge;

  logic        frame_ours;
  logic [2:0]  frame_opcode;
  logic [7:0]  frame_address;
  logic [7:0]  write_high;
  logic [7:0]  write_low;
  logic [15:0] write_value;
  logic        read_ours;
  logic [15:0] register_value;
  logic [15:0] read_value;

  logic [7:0]  middle_data;
  logic        middle_frame;
  logic        substitute_high;
  logic        substitute_low;

  logic        write_execute;
  logic        bank_hit;
  logic        table_hit;
  logic        commit_hit;
  logic        write_refused;
  logic        bank_write;
  logic        table_write;
  logic        commit_accept;

  logic        bank_clean;
  logic        core_in_reset_previous;
  logic        bank_resend;
  logic [15:8] sticky;
  logic [15:8] sticky_set;
  logic [15:8] sticky_clear;
  logic        table_landed_flag;     // STATUS bit 5
  logic        table_landed_clear;
  logic [15:0] status_value;

  logic [3:0]  proj_shift;
  logic [3:0]  resyn_shift;
  logic [9:0]  table_write_value;

  // INPUT REGISTER
  // After reset nothing is parsed or forwarded until the frame input has been
  // low, so the node never starts inside a frame. frame_low has no reset, so
  // that the frame bit sampled at the second edge after the release, the last
  // one in reset, still arms the node for a frame that starts at the third.
  assign position_next = !(armed && in_frame) ? 3'd0 :
                         (position == 3'd5)   ? 3'd5 :
                                                position + 3'd1;

  always_ff @(posedge clk) begin
    frame_low <= ~ring_in_frame;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
      in_frame <= 1'b0;
      armed <= 1'b0;
      position <= '0;
    end else begin
      in_data <= ring_in_data;
      in_frame <= ring_in_frame;
      armed <= armed | ~ring_in_frame | frame_low;
      position <= position_next;
    end
  end

  // FRAME PARSER
  // Position counts the bytes of the frame in the input register, and after
  // the frame holds its length (saturated at 5).
  assign frame_byte = armed & in_frame;
  assign first_byte = frame_byte & (position == 3'd0);
  assign address_byte = frame_byte & (position == 3'd1);
  assign frame_end = armed & ~in_frame & (position != 3'd0);
  assign acknowledge = first_byte & (in_data[7:4] == ring_node_id);
  assign read_ours = frame_ours & (frame_opcode == OPCODE_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ours <= 1'b0;
      frame_opcode <= '0;
      frame_address <= '0;
      write_high <= '0;
      write_low <= '0;
      read_value <= '0;
    end else begin
      if (first_byte) begin
        frame_ours <= in_data[7:4] == ring_node_id;
        frame_opcode <= in_data[2:0];
      end
      if (address_byte) begin
        frame_address <= in_data;
      end
      if (address_byte && read_ours) begin
        read_value <= register_value;
      end
      if (frame_byte && position == 3'd2) begin
        write_high <= in_data;
      end
      if (frame_byte && position == 3'd3) begin
        write_low <= in_data;
      end
    end
  end

  assign write_value = {write_high, write_low};

  // FORWARDING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_data <= '0;
      middle_frame <= 1'b0;
      substitute_high <= 1'b0;
      substitute_low <= 1'b0;
    end else begin
      middle_data <= armed ? (in_data | {4'b0, acknowledge, 3'b0}) : 8'd0;
      middle_frame <= frame_byte;
      substitute_high <= frame_byte & (position == 3'd2) & read_ours;
      substitute_low <= frame_byte & (position == 3'd3) & read_ours;
    end
  end

  // The ring outputs take their reset at a clock edge, so that a reset never
  // changes them between the next node's sampling edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= middle_frame;
      if (substitute_high) begin
        ring_out_data <= read_value[15:8];
      end else if (substitute_low) begin
        ring_out_data <= read_value[7:0];
      end else begin
        ring_out_data <= middle_data;
      end
    end
  end

  // WRITE DECODE
  // A write executes at the edge after the input register has seen the frame
  // end after exactly four bytes.
  assign write_execute = frame_end & (position == 3'd4) & frame_ours & (frame_opcode == OPCODE_WRITE);

  always_comb begin
    bank_hit = (frame_address == ADDRESS_PROJ_SHIFT) | (frame_address == ADDRESS_RESYN_SHIFT);
    for (int m = 0; m < MODES; m++) begin
      if (frame_address[7:4] == ADDRESS_MODE[7:4] + 4'(m) && frame_address[3:0] <= 4'd9) begin
        bank_hit = 1'b1;
      end
    end
  end

  assign table_hit = (frame_address >= ADDRESS_TABLE_DATA) & (frame_address <= ADDRESS_TABLE_WRITE);
  assign commit_hit = (frame_address == ADDRESS_CONTROL) & write_value[0];

  assign write_refused = write_execute & ((bank_hit & commit_busy) |
                                          (commit_hit & commit_busy) |
                                          (table_hit & table_busy));
  assign bank_write = write_execute & bank_hit & ~commit_busy;
  assign table_write = write_execute & table_hit & ~table_busy;
  assign commit_accept = write_execute & commit_hit & ~commit_busy;
  assign table_start = table_write & (frame_address == ADDRESS_TABLE_WRITE);

  // COMMIT AND RESEND
  // BANK_CLEAN marks a ring bank that equals the last commit. Only such a bank
  // is sent again when the core leaves a reset of its own.
  assign bank_resend = core_in_reset_previous & ~core_in_reset & bank_clean;
  assign commit_start = commit_accept | bank_resend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_clean <= 1'b0;
      core_in_reset_previous <= 1'b0;
    end else begin
      core_in_reset_previous <= core_in_reset;
      if (commit_accept) begin
        bank_clean <= 1'b1;
      end else if (bank_write) begin
        bank_clean <= 1'b0;
      end
    end
  end

  // STATUS
  // An event in the cycle of a clearing write leaves its bit set.
  assign sticky_set[8] = 1'b0;
  assign sticky_set[9] = table_discarded_event;
  assign sticky_set[10] = table_aborted_event;
  assign sticky_set[11] = write_refused;
  assign sticky_set[12] = frame_end & (position != 3'd4);
  assign sticky_set[13] = core_marker_error_event;
  assign sticky_set[14] = core_framing_error_event;
  assign sticky_set[15] = core_kick_clipped_event;
  assign sticky_clear = (write_execute && frame_address == ADDRESS_STATUS) ? write_value[15:8] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 8'b0000_0001;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // TABLE_LANDED (STATUS bit 5): sticky, set by the core's landed pulse and cleared by writing one.
  // An event in the edge of the clearing write wins.
  assign table_landed_clear = write_execute & (frame_address == ADDRESS_STATUS) & write_value[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_landed_flag <= 1'b0;
    end else begin
      table_landed_flag <= (table_landed_flag & ~table_landed_clear) | table_landed;
    end
  end

  assign status_value = {sticky, 2'b0, table_landed_flag, core_kick_enabled, core_in_reset, bank_clean, table_busy,
                         commit_busy};

  // BANK REGISTERS
  // Every register has its own clock gate, opened only by an accepted write.
  logic proj_shift_clock;
  logic resyn_shift_clock;

  // Each gate is open during reset, so that its registers see a clock edge
  // while the reset is low even where they start without a falling reset edge.
  clock_gate u_proj_shift_gate (
    .clk         (clk),
    .enable      (~rst_n | (bank_write && frame_address == ADDRESS_PROJ_SHIFT)),
    .test_enable (scan_en),
    .clk_gated   (proj_shift_clock)
  );

  clock_gate u_resyn_shift_gate (
    .clk         (clk),
    .enable      (~rst_n | (bank_write && frame_address == ADDRESS_RESYN_SHIFT)),
    .test_enable (scan_en),
    .clk_gated   (resyn_shift_clock)
  );

  always_ff @(posedge proj_shift_clock or negedge rst_n) begin
    if (!rst_n) begin
      proj_shift <= '0;
    end else begin
      proj_shift <= write_value[3:0];
    end
  end

  always_ff @(posedge resyn_shift_clock or negedge rst_n) begin
    if (!rst_n) begin
      resyn_shift <= '0;
    end else begin
      resyn_shift <= write_value[3:0];
    end
  end

  assign ring_bank[3:0] = proj_shift;
  assign ring_bank[7:4] = resyn_shift;

  for (genvar m = 0; m < MODES; m++) begin : g_mode
    localparam int BASE = MODE_BASE + MODE_STRIDE * m;
    localparam logic [7:0] FIRST = ADDRESS_MODE + 8'(16 * m);

    logic        gain_clock;
    logic        offset_clock;
    logic [11:0] gain;
    logic [8:0]  offset;

    for (genvar t = 0; t < 4; t++) begin : g_tap
      logic        real_clock;
      logic        imag_clock;
      logic [11:0] real_part;
      logic [11:0] imag_part;

      clock_gate u_real_gate (
        .clk         (clk),
        .enable      (~rst_n | (bank_write && frame_address == FIRST + 8'(2 * t))),
        .test_enable (scan_en),
        .clk_gated   (real_clock)
      );

      clock_gate u_imag_gate (
        .clk         (clk),
        .enable      (~rst_n | (bank_write && frame_address == FIRST + 8'(2 * t + 1))),
        .test_enable (scan_en),
        .clk_gated   (imag_clock)
      );

      always_ff @(posedge real_clock or negedge rst_n) begin
        if (!rst_n) begin
          real_part <= '0;
        end else begin
          real_part <= write_value[11:0];
        end
      end

      always_ff @(posedge imag_clock or negedge rst_n) begin
        if (!rst_n) begin
          imag_part <= '0;
        end else begin
          imag_part <= write_value[11:0];
        end
      end

      assign ring_bank[BASE + 24 * t +: 12] = real_part;
      assign ring_bank[BASE + 24 * t + 12 +: 12] = imag_part;
    end

    clock_gate u_gain_gate (
      .clk         (clk),
      .enable      (~rst_n | (bank_write && frame_address == FIRST + 8'd8)),
      .test_enable (scan_en),
      .clk_gated   (gain_clock)
    );

    clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (~rst_n | (bank_write && frame_address == FIRST + 8'd9)),
      .test_enable (scan_en),
      .clk_gated   (offset_clock)
    );

    always_ff @(posedge gain_clock or negedge rst_n) begin
      if (!rst_n) begin
        gain <= '0;
      end else begin
        gain <= write_value[11:0];
      end
    end

    // d3, d2 and d1 packed without the gaps of the register
    always_ff @(posedge offset_clock or negedge rst_n) begin
      if (!rst_n) begin
        offset <= '0;
      end else begin
        offset <= {write_value[10:8], write_value[6:4], write_value[2:0]};
      end
    end

    assign ring_bank[BASE + 96 +: 12] = gain;
    assign ring_bank[BASE + 108 +: 9] = offset;
  end

  if (USED_WIDTH < BANK_WIDTH) begin : g_unused_modes
    assign ring_bank[BANK_WIDTH-1:USED_WIDTH] = '0;
  end

  // TABLE STAGING
  logic table_write_clock;

  for (genvar i = 0; i < 3; i++) begin : g_table_data
    logic        data_clock;
    logic [15:0] data;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (~rst_n | (table_write && frame_address == ADDRESS_TABLE_DATA + 8'(i))),
      .test_enable (scan_en),
      .clk_gated   (data_clock)
    );

    always_ff @(posedge data_clock or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= write_value;
      end
    end

    assign table_word_data[16 * i +: 16] = data;
  end

  clock_gate u_table_write_gate (
    .clk         (clk),
    .enable      (~rst_n | (table_start)),
    .test_enable (scan_en),
    .clk_gated   (table_write_clock)
  );

  always_ff @(posedge table_write_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_write_value <= '0;
    end else begin
      table_write_value <= write_value[9:0];
    end
  end

  assign table_word_macro = table_write_value[9:8];
  assign table_word_address = table_write_value[7:0];

  // READ MULTIPLEXER
  // Addressed by the input register while it holds byte 1 of the frame.
  always_comb begin
    register_value = '0;
    case (in_data)
      ADDRESS_IDENT:       register_value = IDENT_VALUE;
      ADDRESS_STATUS:      register_value = status_value;
      8'h04:               register_value = table_word_data[15:0];
      8'h05:               register_value = table_word_data[31:16];
      8'h06:               register_value = table_word_data[47:32];
      ADDRESS_TABLE_WRITE: register_value = {6'b0, table_write_value};
      ADDRESS_PROJ_SHIFT:  register_value = {12'b0, proj_shift};
      ADDRESS_RESYN_SHIFT: register_value = {12'b0, resyn_shift};
      default:             register_value = '0;
    endcase
    for (int m = 0; m < MODES; m++) begin
      for (int t = 0; t < 4; t++) begin
        if (in_data == ADDRESS_MODE + 8'(16 * m + 2 * t)) begin
          register_value = {4'b0, ring_bank[MODE_BASE + MODE_STRIDE * m + 24 * t +: 12]};
        end
        if (in_data == ADDRESS_MODE + 8'(16 * m + 2 * t + 1)) begin
          register_value = {4'b0, ring_bank[MODE_BASE + MODE_STRIDE * m + 24 * t + 12 +: 12]};
        end
      end
      if (in_data == ADDRESS_MODE + 8'(16 * m + 8)) begin
        register_value = {4'b0, ring_bank[MODE_BASE + MODE_STRIDE * m + 96 +: 12]};
      end
      if (in_data == ADDRESS_MODE + 8'(16 * m + 9)) begin
        register_value = {5'b0, ring_bank[MODE_BASE + MODE_STRIDE * m + 114 +: 3], 1'b0,
                          ring_bank[MODE_BASE + MODE_STRIDE * m + 111 +: 3], 1'b0,
                          ring_bank[MODE_BASE + MODE_STRIDE * m + 108 +: 3]};
      end
    end
  end

endmodule
