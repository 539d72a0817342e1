// Turn-by-turn mode filter on one shared complex multiply-accumulate unit.
module mode_filter
  import launeddas_wbd_pkg::*;
#(
  parameter int MODES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  input  logic [3:0]                        slot_position,
  input  bucket_tag_t                       tag0,
  input  bucket_tag_t                       tag1,
  input  logic [1:0][MODES*MODE_STRIDE-1:0] mode_config,

  input  logic [MODES-1:0][1:0][15:0]  amplitude,
  input  logic [1:0][15:0]             amplitude_first,

  output logic                         history_read_en_a,
  output logic                         history_read_en_b,
  output logic                         history_write_en_a,
  output logic                         history_write_en_b,
  output logic [8:0]                   history_address,
  output logic [63:0]                  history_write_data_a,
  output logic [63:0]                  history_write_data_b,
  input  logic [63:0]                  history_read_data_a,
  input  logic [63:0]                  history_read_data_b,

  output logic [MODES-1:0][1:0][15:0]  filtered
);

  // Issue j of a bucket's 12 history MACs is mode j / 3, tap j % 3 + 1.
  function automatic logic [1:0] history_mode(input logic [3:0] index);
    if (index >= 4'd9) begin
      return 2'd3;
    end
    if (index >= 4'd6) begin
      return 2'd2;
    end
    if (index >= 4'd3) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic logic [1:0] history_tap(input logic [3:0] index);
    case (index)
      4'd0, 4'd3, 4'd6, 4'd9:  return 2'd1;
      4'd1, 4'd4, 4'd7, 4'd10: return 2'd2;
      default:                 return 2'd3;
    endcase
  endfunction

  logic [1:0][4*MODES-1:0][23:0] taps;     // by mode and tap
  logic [1:0][MODES-1:0][11:0]    gains;
  logic [1:0][3*MODES-1:0][2:0]   offsets;  // by history issue

  logic                       read_slot;
  logic                       write_slot;
  logic [3:0]                 read_index;
  bucket_tag_t                read_tag;
  logic [1:0]                 read_mode;
  logic [2:0]                 read_offset;
  logic                       read_en;
  logic                       read_pending;
  logic [1:0]                 read_pending_mode;
  logic [3:0][1:0][15:0]      amplitude_padded;

  logic                       history_issue;
  logic                       current_issue;
  logic                       current_select_next;
  logic [3:0]                 issue_index;
  logic                       issue_bank;
  logic [23:0]                issue_tap_value;
  logic [1:0]                 issue_mode;
  logic [1:0]                 issue_tap;
  logic [1:0][15:0]           current_amplitude;
  logic [MODES-1:0]           select_history;
  logic                       select_current;
  logic [1:0][15:0]           operand_mux;

  logic signed [15:0]         operand_re;
  logic signed [15:0]         operand_im;
  logic signed [11:0]         operand_tap_re;
  logic signed [11:0]         operand_tap_im;
  logic [1:0]                 operand_mode;
  logic                       operand_clear;
  logic                       operand_final;
  logic                       operand_valid;

  logic signed [27:0]         product_rr;
  logic signed [27:0]         product_ii;
  logic signed [27:0]         product_ri;
  logic signed [27:0]         product_ir;
  logic [1:0]                 product_mode;
  logic                       product_clear;
  logic                       product_final;
  logic                       product_valid;

  logic signed [30:0]         term_re;
  logic signed [30:0]         term_im;
  logic signed [30:0]         base_re;
  logic signed [30:0]         base_im;
  logic [MODES-1:0][30:0]     sum_re;
  logic [MODES-1:0][30:0]     sum_im;
  logic                       sum_complete;
  logic [1:0]                 sum_mode;

  logic signed [15:0]         filter_re;
  logic signed [15:0]         filter_im;
  logic [1:0]                 filter_mode;
  logic                       filter_valid;

  logic signed [11:0]         gain_next;
  logic signed [11:0]         gain_selected;
  logic signed [11:0]         filter_gain;
  logic signed [27:0]         gain_re;
  logic signed [27:0]         gain_im;
  logic [1:0]                 gain_mode;
  logic                       gain_valid;

  // CONFIGURATION FIELDS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar mode = 0; mode < MODES; mode++) begin : g_mode
      for (genvar tap = 0; tap < 4; tap++) begin : g_tap
        assign taps[bank][4 * mode + tap] = mode_config[bank][MODE_STRIDE * mode + 24 * tap +: 24];
      end
      assign gains[bank][mode] = mode_config[bank][MODE_STRIDE * mode + 96 +: 12];
      for (genvar tap = 1; tap < 4; tap++) begin : g_offset
        assign offsets[bank][3 * mode + tap - 1] = mode_config[bank][MODE_STRIDE * mode + 108 + 3 * (tap - 1) +: 3];
      end
    end
  end

  // HISTORY REQUESTS
  // Reads for issue j are launched at slot position 5 + j (position 0 of the
  // next slot for the last one), the write at position 3 of the next slot.
  assign read_slot = (slot_position >= 4'd5) | (slot_position == 4'd0);
  assign write_slot = (slot_position == 4'd3);
  assign read_index = (slot_position >= 4'd5) ? slot_position - 4'd5 : 4'd11;
  assign read_tag = (slot_position >= 4'd5) ? tag0 : tag1;
  assign read_mode = history_mode(read_index);

  always_comb begin
    read_offset = '0;
    if (32'(read_index) < 3 * MODES) begin
      read_offset = read_tag.bank ? offsets[1][read_index] : offsets[0][read_index];
    end
  end

  // A tap reads only within the credit; an idle tap leaves its operand at zero.
  assign read_en = read_slot
                 & read_tag.active
                 & (read_offset != 3'd0)
                 & (read_offset <= read_tag.credit)
                 & (32'(read_mode) < MODES);

  assign history_read_en_a = read_en & (read_mode < 2'd2);
  assign history_read_en_b = read_en & (read_mode >= 2'd2);
  assign history_write_en_a = write_slot & tag1.aligned;
  assign history_write_en_b = (MODES > 2) & write_slot & tag1.aligned;
  assign history_address = write_slot ? {tag1.turn_slot, tag1.bucket}
                                      : {read_tag.turn_slot - read_offset, read_tag.bucket};

  always_comb begin
    amplitude_padded = '0;
    for (int m = 0; m < MODES; m++) begin
      amplitude_padded[m] = amplitude[m];
    end
  end

  assign history_write_data_a = amplitude_padded[1:0];
  assign history_write_data_b = amplitude_padded[3:2];

  // OPERAND SELECT
  // The select is registered one edge ahead so that the history read data
  // passes through the multiplexer alone on its way to the operand register.
  assign current_select_next = (slot_position >= 4'd2)
                             & (slot_position <= 4'd5)
                             & (32'(slot_position - 4'd2) < MODES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_pending_mode <= '0;
      select_history <= '0;
      select_current <= 1'b0;
    end else begin
      read_pending <= read_en;
      read_pending_mode <= read_mode;
      for (int m = 0; m < MODES; m++) begin
        select_history[m] <= read_pending & (read_pending_mode == m[1:0]);
      end
      select_current <= current_select_next;
    end
  end

  // ISSUE SCHEDULE
  // Positions 7 to 15 and 0 to 2 issue history MACs 0 to 11, positions 3 to 6
  // the current-turn MACs of the bucket in tag1.
  assign history_issue = (slot_position >= 4'd7) | (slot_position <= 4'd2);
  assign current_issue = (slot_position >= 4'd3) & (slot_position <= 4'd6);
  assign issue_index = (slot_position >= 4'd7) ? slot_position - 4'd7 : slot_position + 4'd9;
  assign issue_bank = (slot_position >= 4'd7) ? tag0.bank : tag1.bank;
  assign issue_mode = history_issue ? history_mode(issue_index) : 2'(slot_position - 4'd3);
  assign issue_tap = history_issue ? history_tap(issue_index) : 2'd0;

  always_comb begin
    issue_tap_value = '0;
    if (32'(issue_mode) < MODES) begin
      issue_tap_value = issue_bank ? taps[1][{issue_mode, issue_tap}] : taps[0][{issue_mode, issue_tap}];
    end
  end

  // Mode 0 is issued at edge 21 while the amplitude register loads, so it
  // takes the rounded value directly.
  always_comb begin
    current_amplitude = amplitude_first;
    for (int m = 1; m < MODES; m++) begin
      if (issue_mode == m[1:0]) begin
        current_amplitude = amplitude[m];
      end
    end
  end

  always_comb begin
    operand_mux = {2{{16{select_current}}}} & current_amplitude;
    for (int m = 0; m < MODES; m++) begin
      if (m < 2) begin
        operand_mux = operand_mux | ({2{{16{select_history[m]}}}} & history_read_data_a[32 * (m % 2) +: 32]);
      end else begin
        operand_mux = operand_mux | ({2{{16{select_history[m]}}}} & history_read_data_b[32 * (m % 2) +: 32]);
      end
    end
  end

  // MAC OPERANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_re <= '0;
      operand_im <= '0;
      operand_tap_re <= '0;
      operand_tap_im <= '0;
      operand_mode <= '0;
      operand_clear <= 1'b0;
      operand_final <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      operand_re <= operand_mux[0];
      operand_im <= operand_mux[1];
      {operand_tap_im, operand_tap_re} <= issue_tap_value;
      operand_mode <= issue_mode;
      operand_clear <= (issue_tap == 2'd1);
      operand_final <= (issue_tap == 2'd0);
      operand_valid <= (32'(issue_mode) < MODES);
    end
  end

  // PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_rr <= '0;
      product_ii <= '0;
      product_ri <= '0;
      product_ir <= '0;
      product_mode <= '0;
      product_clear <= 1'b0;
      product_final <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      product_rr <= operand_re * operand_tap_re;
      product_ii <= operand_im * operand_tap_im;
      product_ri <= operand_re * operand_tap_im;
      product_ir <= operand_im * operand_tap_re;
      product_mode <= operand_mode;
      product_clear <= operand_clear;
      product_final <= operand_final;
      product_valid <= operand_valid;
    end
  end

  // PARTIAL SUMS
  // One sum per mode is enough: a mode's sum lives from edge 11 + 3m to
  // edge 24 + m of its bucket, and the next bucket starts it at edge 27 + 3m.
  assign term_re = 31'(product_rr) - 31'(product_ii);
  assign term_im = 31'(product_ri) + 31'(product_ir);

  always_comb begin
    base_re = '0;
    base_im = '0;
    for (int m = 0; m < MODES; m++) begin
      if (product_mode == m[1:0] && !product_clear) begin
        base_re = sum_re[m];
        base_im = sum_im[m];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
      sum_complete <= 1'b0;
      sum_mode <= '0;
    end else begin
      for (int m = 0; m < MODES; m++) begin
        if (product_valid && product_mode == m[1:0]) begin
          sum_re[m] <= base_re + term_re;
          sum_im[m] <= base_im + term_im;
        end
      end
      sum_complete <= product_valid & product_final;
      sum_mode <= product_mode;
    end
  end

  // FILTERED AMPLITUDE
  // The gain of the mode is taken out of the bucket's bank into filter_gain at the edge at which the
  // filtered amplitude loads (edge 24 + m), so that the gain product starts at registers and not at a
  // mode field and a bank multiplexer. tag1 holds the bucket from edge 17 to edge 33, and its bank is
  // in use all that time.
  always_comb begin
    gain_next = '0;
    for (int m = 0; m < MODES; m++) begin
      if (sum_mode == m[1:0]) begin
        gain_next = tag1.bank ? gains[1][m] : gains[0][m];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_re <= '0;
      filter_im <= '0;
      filter_gain <= '0;
      filter_mode <= '0;
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= sum_complete;
      if (sum_complete) begin
        filter_re <= saturate16(round_shift(sum_re[sum_mode], 4'd11));
        filter_im <= saturate16(round_shift(sum_im[sum_mode], 4'd11));
        filter_gain <= gain_next;
        filter_mode <= sum_mode;
      end
    end
  end

  // GAIN
  // The gain product of mode m is formed at edge 25 + m, when tag1 still holds the bucket.
  // gain_selected is the gain of the filtered mode from the bank of the bucket now in tag1, for the
  // check below only.
  always_comb begin
    gain_selected = '0;
    for (int m = 0; m < MODES; m++) begin
      if (filter_mode == m[1:0]) begin
        gain_selected = tag1.bank ? gains[1][m] : gains[0][m];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_re <= '0;
      gain_im <= '0;
      gain_mode <= '0;
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= filter_valid;
      if (filter_valid) begin
        gain_re <= filter_re * filter_gain;
        gain_im <= filter_im * filter_gain;
        gain_mode <= filter_mode;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered <= '0;
    end else begin
      for (int m = 0; m < MODES; m++) begin
        if (gain_valid && gain_mode == m[1:0]) begin
          filtered[m] <= {saturate16(round_shift(31'(gain_im), 4'd8)),
                          saturate16(round_shift(31'(gain_re), 4'd8))};
        end
      end
    end
  end

  // SCHEDULE CHECKS
  one_issue_per_cycle: assert property (@(posedge clk) disable iff (!rst_n) history_issue != current_issue);
  history_read_or_write: assert property (@(posedge clk) disable iff (!rst_n)
    !((history_read_en_a | history_read_en_b) & (history_write_en_a | history_write_en_b)));
  one_operand_source: assert property (@(posedge clk) disable iff (!rst_n)
    !(select_current & (select_history != '0)));
  filter_gain_follows_bank: assert property (@(posedge clk) disable iff (!rst_n)
    (filter_valid & tag1.active & ~test_enable) |-> (filter_gain == gain_selected));

endmodule
