// Resynthesis lanes, basis reads and the kick slice adder tree.
module resynthesis
  import launeddas_wbd_pkg::*;
#(
  parameter int MODES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  input  logic [3:0]                   slot_position,
  input  logic                         tag_load,
  input  bucket_tag_t                  tag0,
  input  bucket_tag_t                  tag1,
  input  bucket_tag_t                  tag2,
  input  logic [1:0][3:0]              resyn_shift,

  input  logic [MODES-1:0][1:0][15:0]  filtered,

  output logic                         basis_read_en_a,
  output logic                         basis_read_en_b,
  output logic [7:0]                   basis_address,
  input  logic [47:0]                  basis_read_data_a,
  input  logic [47:0]                  basis_read_data_b,
  output logic                         resyn_read_request,
  output logic [15:0]                  resyn_sets_in_use,

  output logic [13:0]                  kick_value,
  output logic                         kick_clipped
);

  localparam int LANES = 2 * MODES;
  localparam bit PAIRED_SLICES = MODES == 3;

  bucket_tag_t             read_tag;
  logic                    operand_load;
  logic [LANES-1:0][27:0]  product;
  logic signed [30:0]      mode_sum [MODES];
  logic signed [30:0]      tree_sum;
  logic signed [30:0]      tree;
  logic signed [31:0]      tree_wide;
  logic [3:0]              clip_shift;
  logic [3:0]              kick_shift;
  logic signed [31:0]      clip_high;
  logic signed [31:0]      clip_low;
  logic [23:0]             pair_half;

  // BASIS READ REQUESTS
  // Kick slice s is addressed at edge 29 + s: slices 0 to 4 from tag1 at
  // positions 11 to 15, slices 5 to 15 from tag2 at positions 0 to 10.
  assign read_tag = (slot_position >= 4'd11) ? tag1 : tag2;
  assign resyn_read_request = read_tag.active;
  assign basis_read_en_a = resyn_read_request;
  assign basis_read_en_b = (MODES > 2) & resyn_read_request & (!PAIRED_SLICES | ~basis_address[0]);
  assign basis_address = {read_tag.set, slot_position + 4'd5};

  always_comb begin
    resyn_sets_in_use = '0;
    if (tag0.aligned) begin
      resyn_sets_in_use = resyn_sets_in_use | set_decode(tag0.set);
    end
    if (tag1.aligned) begin
      resyn_sets_in_use = resyn_sets_in_use | set_decode(tag1.set);
    end
    if (tag2.aligned && slot_position <= 4'd10) begin
      resyn_sets_in_use = resyn_sets_in_use | set_decode(tag2.set);
    end
  end

  // LANES
  // Operands are taken at edge 31, after the last mode's gained amplitude.
  assign operand_load = (slot_position == 4'd13) & tag1.active;

  // PAIRED SLICES
  // As in the projection, an odd kick slice takes the upper half of the word read for its even slice.
  // Its data arrives at an even slot position.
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

    resynthesis_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .operand_load (operand_load),
      .operand      (filtered[lane / 2][lane % 2]),
      .coefficient  (coefficient),
      .product      (product[lane])
    );
  end

  // ADDER TREE
  for (genvar mode = 0; mode < MODES; mode++) begin : g_mode_sum
    assign mode_sum[mode] = 31'(signed'(product[2 * mode])) - 31'(signed'(product[2 * mode + 1]));
  end

  if (MODES == 4) begin : g_tree4
    assign tree_sum = (mode_sum[0] + mode_sum[1]) + (mode_sum[2] + mode_sum[3]);
  end else if (MODES == 3) begin : g_tree3
    assign tree_sum = (mode_sum[0] + mode_sum[1]) + mode_sum[2];
  end else begin : g_tree2
    assign tree_sum = mode_sum[0] + mode_sum[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree <= '0;
    end else begin
      tree <= tree_sum;
    end
  end

  // KICK SHIFT
  // The resynthesis shift of the bucket is taken out of its bank at tag_load, as tag1 moves to tag2,
  // so that kick rounding and the clip compare start at a register and not at the bank bit and its
  // multiplexer. The bank is in use until the bucket leaves tag2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick_shift <= '0;
    end else if (tag_load) begin
      kick_shift <= resyn_shift[tag1.bank];
    end
  end

  // KICK ROUNDING
  assign kick_value = saturate14(round_shift(tree, kick_shift));

  // CLIP FLAG
  // round(K, r) leaves [-2^13, 2^13 - 1] exactly when K >= 2^(r+13) - 2^(r-1) or
  // K < -2^(r+13) - 2^(r-1) (no half term for r = 0), so the flag compares the adder
  // tree register with a threshold pair per shift and needs neither shifter nor adder.
  assign clip_shift = kick_shift;
  assign tree_wide = tree;

  always_comb begin
    clip_high = 32'sd8192;
    clip_low = -32'sd8192;
    for (int shift = 1; shift < 16; shift++) begin
      if (clip_shift == 4'(shift)) begin
        clip_high = (32'sd8192 <<< shift) - (32'sd1 <<< (shift - 1));
        clip_low = -(32'sd8192 <<< shift) - (32'sd1 <<< (shift - 1));
      end
    end
  end

  assign kick_clipped = (tree_wide >= clip_high) | (tree_wide < clip_low);

  // FIELD CHECK
  kick_shift_follows_bank: assert property (@(posedge clk) disable iff (!rst_n)
    (tag2.active & ~test_enable) |-> (kick_shift == resyn_shift[tag2.bank]));

endmodule
