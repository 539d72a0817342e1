// One projection multiplier and its amplitude accumulator.
module projection_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] slice,
  input  logic signed [11:0] coefficient,
  input  logic               accumulate_clear,
  output logic signed [27:0] accumulator
);

  logic signed [11:0] slice_q;
  logic signed [11:0] coefficient_q;
  logic signed [23:0] product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_q <= '0;
      coefficient_q <= '0;
      product_q <= '0;
      accumulator <= '0;
    end else begin
      slice_q <= slice;
      coefficient_q <= coefficient;
      product_q <= slice_q * coefficient_q;
      accumulator <= (accumulate_clear ? 28'sd0 : accumulator) + 28'(product_q);
    end
  end

endmodule
