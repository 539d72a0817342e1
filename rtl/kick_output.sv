// East port registers of the kick stream.
module kick_output
  import launeddas_wbd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  slot_position,
  input  bucket_tag_t tag2,
  input  logic [13:0] kick_value,
  input  logic        kick_clipped,
  output logic [13:0] kick_data,
  output logic        kick_valid,
  output logic        kick_bunch_start,
  output logic        kick_turn_start,
  output logic        kick_clipped_event
);

  logic kick_active;
  logic first_slice;
  logic clipped_slice;    // the slice now on kick_data was clipped

  // tag2 holds the bucket from its kick slice 0 (position 0) to slice 15.
  assign kick_active = tag2.active;
  assign first_slice = (slot_position == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick_data <= '0;
      kick_valid <= 1'b0;
      kick_bunch_start <= 1'b0;
      kick_turn_start <= 1'b0;
      clipped_slice <= 1'b0;
    end else begin
      kick_data <= kick_active ? kick_value : 14'd0;
      kick_valid <= kick_active;
      kick_bunch_start <= kick_active & first_slice;
      kick_turn_start <= tag2.marker & first_slice;
      clipped_slice <= kick_active & kick_clipped;
    end
  end

  // CLIP EVENT
  // The event leaves one edge after its slice, so that the threshold compare ends at a register
  // beside the kick registers and only this register drives the route to the status logic. The
  // STATUS bound has room for the extra edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick_clipped_event <= 1'b0;
    end else begin
      kick_clipped_event <= clipped_slice;
    end
  end

  quiet_without_valid: assert property (@(posedge clk) disable iff (!rst_n) kick_valid || kick_data == 14'd0);

endmodule
