// Single-port 256 x 48 basis memory with registered control.
module ram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [7:0]  read_addr,
  input  logic [7:0]  write_addr,
  input  logic [47:0] write_data,
  input  logic [47:0] write_mask,
  output logic [47:0] read_data
);

  logic       read_q;
  logic       write_q;
  logic [7:0] read_addr_q;
  logic [7:0] write_addr_q;

  // CONTROL REGISTERS
  // The enables take the reset at a clock edge, so that a reset never moves a
  // macro input inside its setup or hold window. The address registers have no
  // reset, and the write address has a register of its own that A_ADDR selects
  // with the write enable. A reset that reaches the flops at different edges
  // therefore leaves a write either whole or not done, never at another address.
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
    read_addr_q <= read_addr;
    write_addr_q <= write_addr;
  end

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_q | write_q),
    .A_WEN       (write_q),
    .A_REN       (read_q & ~write_q),
    .A_ADDR      (write_q ? write_addr_q : read_addr_q),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  never_read_and_write: assert property (@(posedge clk) disable iff (!rst_n) !(read_en & write_en));

endmodule
