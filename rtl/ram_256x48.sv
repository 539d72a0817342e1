// Single-port 256 x 48 basis memory with registered control.
module ram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [47:0] write_data,
  input  logic [47:0] write_mask,
  output logic [47:0] read_data
);

  logic       read_q;
  logic       write_q;
  logic [7:0] addr_q;

  // Synchronous reset so that a reset never moves a macro input inside its
  // setup or hold window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
    end else begin
      read_q <= read_en;
      write_q <= write_en;
      addr_q <= addr;
    end
  end

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_q | write_q),
    .A_WEN       (write_q),
    .A_REN       (read_q & ~write_q),
    .A_ADDR      (addr_q),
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
