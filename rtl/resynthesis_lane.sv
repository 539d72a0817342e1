// One resynthesis multiplier with its operand and coefficient registers.
module resynthesis_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               operand_load,
  input  logic signed [15:0] operand,
  input  logic signed [11:0] coefficient,
  output logic signed [27:0] product
);

  logic signed [15:0] operand_q;
  logic signed [11:0] coefficient_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_q <= '0;
      coefficient_q <= '0;
      product <= '0;
    end else begin
      if (operand_load) begin
        operand_q <= operand;
      end
      coefficient_q <= coefficient;
      product <= operand_q * coefficient_q;
    end
  end

endmodule
