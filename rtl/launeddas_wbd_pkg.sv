// Bucket tag, bank layout and rounding shared by the datapath units.
package launeddas_wbd_pkg;

  // CONFIGURATION BANK LAYOUT
  localparam int BANK_WIDTH = 476;
  localparam int MODE_BASE = 8;
  localparam int MODE_STRIDE = 117;

  typedef struct packed {
    logic       aligned;    // bucket of a turn counted from an accepted marker
    logic       active;     // filled, unbroken bucket of a valid turn
    logic       occupied;   // slice_valid on slice 0
    logic       broken;     // framing check failed somewhere in the slot
    logic       marker;     // accepted turn marker on slice 0
    logic       bank;
    logic [3:0] set;
    logic [2:0] turn_slot;
    logic [2:0] credit;
    logic [5:0] bucket;
  } bucket_tag_t;

  function automatic logic [15:0] set_decode(input logic [3:0] set);
    return 16'd1 << set;
  endfunction

  // ROUNDING AND SATURATION
  // Round half up is the arithmetic shift plus the last bit shifted out.
  function automatic logic signed [31:0] round_shift(input logic signed [30:0] value,
                                                     input logic [3:0] shift);
    logic signed [31:0] shifted;
    logic               half;
    shifted = 32'(value >>> shift);
    half = (shift == 4'd0) ? 1'b0 : value[5'(shift) - 5'd1];
    return shifted + 32'(half);
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -32'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [13:0] saturate14(input logic signed [31:0] value);
    if (value > 32'sd8191) begin
      return 14'sh1fff;
    end
    if (value < -32'sd8192) begin
      return 14'sh2000;
    end
    return value[13:0];
  endfunction

endpackage
