// Projection lanes, basis reads and the amplitude register.
module projection
  import launeddas_wbd_pkg::*;
#(
  parameter int MODES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  input  logic [3:0]                   slot_position,
  input  logic [3:0]                   slot_position_next,
  input  logic                         tag_load,
  input  bucket_tag_t                  tag_next,
  input  bucket_tag_t                  tag0,
  input  bucket_tag_t                  tag1,
  input  logic [11:0]                  slice_sample,
  input  logic [1:0][3:0]              proj_shift,

  output logic                         basis_read_en_a,
  output logic                         basis_read_en_b,
  output logic [7:0]                   basis_address,
  input  logic [47:0]                  basis_read_data_a,
  input  logic [47:0]                  basis_read_data_b,
  output logic                         proj_read_request,
  output logic [15:0]                  proj_sets_in_use,

  output logic [MODES-1:0][1:0][15:0]  amplitude,
  output logic [1:0][15:0]             amplitude_first
);

  localparam int LANES = 2 * MODES;
  localparam bit PAIRED_SLICES = MODES == 3;

  logic [11:0]                slice_delay;
  logic                       lane_enable;
  logic                       accumulate_clear;
  logic [MODES-1:0][3:0]      rounding_shift;
  logic [LANES-1:0]           lane_clock;
  logic [LANES-1:0][27:0]     accumulator;
  logic [LANES-1:0][15:0]     rounded;
  logic                       amplitude_load;
  logic [23:0]                pair_half;

  // BASIS READ REQUESTS
  // Slice 0 is addressed from the tag being formed, the rest from tag0.
  assign proj_read_request = tag_load ? tag_next.active : tag0.active;
  assign basis_read_en_a = proj_read_request;
  assign basis_read_en_b = (MODES > 2) & proj_read_request & (!PAIRED_SLICES | ~basis_address[0]);
  assign basis_address = tag_load ? {tag_next.set, 4'd0} : {tag0.set, slot_position + 4'd1};

  always_comb begin
    proj_sets_in_use = '0;
    if (tag_load) begin
      proj_sets_in_use = proj_sets_in_use | set_decode(tag_next.set);
    end
    if (tag0.aligned && slot_position != 4'd15) begin
      proj_sets_in_use = proj_sets_in_use | set_decode(tag0.set);
    end
  end

  // SLICE DELAY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_delay <= '0;
    end else begin
      slice_delay <= slice_sample;
    end
  end

  // LANES
  // A bucket occupies its lanes from edge 3 to edge 20, so the clock runs
  // from slot position 1 of its own slot to position 2 of the next one.
  assign lane_enable = (tag0.active & (slot_position != 4'd0))
                     | (tag1.active & (slot_position <= 4'd2));

  // The clear of every accumulator is registered, one edge ahead from the next slot position, so
  // that the whole cycle is left for its fanout to the lanes' adders and no compare stands in front
  // of it. It equals (slot_position == 3) at every edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_clear <= 1'b0;
    end else begin
      accumulate_clear <= (slot_position_next == 4'd3);
    end
  end

  // PAIRED SLICES
  // With three modes, slices 2j and 2j + 1 share one word of _b and only the even slice reads it. The
  // odd slice's data arrives at an even slot position and takes the upper half, while A_DOUT still
  // holds the word of the even read.
  assign pair_half = slot_position[0] ? basis_read_data_b[23:0] : basis_read_data_b[47:24];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [11:0] coefficient;

    if (lane < 4) begin : g_macro_a
      assign coefficient = basis_read_data_a[12 * lane +: 12];
    end else if (PAIRED_SLICES) begin : g_macro_b_paired
      assign coefficient = pair_half[12 * (lane - 4) +: 12];
    end else begin : g_macro_b
      assign coefficient = basis_read_data_b[12 * (lane - 4) +: 12];
    end

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (test_enable),
      .clk_gated   (lane_clock[lane])
    );

    projection_lane u_lane (
      .clk              (lane_clock[lane]),
      .rst_n            (rst_n),
      .slice            (slice_delay),
      .coefficient      (coefficient),
      .accumulate_clear (accumulate_clear),
      .accumulator      (accumulator[lane])
    );
  end

  // ROUNDING SHIFT
  // tag1 holds the bucket whose last product was accumulated at edge 20. Its projection shift is taken
  // out of the bank at tag_load, as tag0 moves to tag1, into one register per mode for that mode's
  // two lanes, so that rounding starts at a register and not at the bank bit and its multiplexer. The
  // bank is in use from then until the bucket leaves tag2, so the field does not change under it.
  // Synthesis would merge the copies into one register, so they are kept by name and counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounding_shift <= '0;
    end else if (tag_load) begin
      rounding_shift <= {MODES{proj_shift[tag0.bank]}};
    end
  end

  // AMPLITUDE ROUNDING
  for (genvar lane = 0; lane < LANES; lane++) begin : g_round
    logic [3:0] shift;

    assign shift = rounding_shift[lane / 2];
    assign rounded[lane] = tag1.active
                         ? saturate16(round_shift(31'(signed'(accumulator[lane])), shift))
                         : 16'd0;
  end

  assign amplitude_load = (slot_position == 4'd3);
  assign amplitude_first = rounded[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude <= '0;
    end else if (amplitude_load) begin
      amplitude <= rounded;
    end
  end

  // FIELD CHECKS
  clear_at_position_3: assert property (@(posedge clk) disable iff (!rst_n)
    accumulate_clear == (slot_position == 4'd3));
  rounding_shift_follows_bank: assert property (@(posedge clk) disable iff (!rst_n)
    (tag1.active & ~test_enable) |-> (rounding_shift == {MODES{proj_shift[tag1.bank]}}));

endmodule
