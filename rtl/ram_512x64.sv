// Single-port 512 x 64 history memory with registered control.
module ram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [8:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic       read_q;
  logic       write_q;
  logic [8:0] addr_q;

  // CONTROL REGISTERS
  // The enables take the reset at a clock edge, so that a reset never moves a
  // macro input inside its setup or hold window. The address register has no
  // reset, so a reset that reaches the flops at different edges cannot give a
  // write the reset address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q <= read_en;
      write_q <= write_en;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_q | write_q),
    .A_WEN       (write_q),
    .A_REN       (read_q & ~write_q),
    .A_ADDR      (addr_q),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  never_read_and_write: assert property (@(posedge clk) disable iff (!rst_n) !(read_en & write_en));

endmodule
