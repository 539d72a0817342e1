// West port registers, turn alignment and bucket tag formation.
module slice_input
  import launeddas_wbd_pkg::*;
#(
  parameter int MODES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [11:0]        slice_data,
  input  logic               slice_valid,
  input  logic               slice_bunch_start,
  input  logic               slice_turn_start,
  input  logic [3:0]         slice_set,

  input  logic [1:0]         bank_landed,
  input  logic               bank_newest,
  output logic               bank_active,
  output logic [1:0]         bank_in_use,
  output logic               turn_open,        // aligned, and position at most 1017
  output logic               kick_enabled,
  output logic               marker_error,
  output logic               framing_error,

  output logic [11:0]        slice_sample,
  output logic [3:0]         slot_position,
  output logic [3:0]         slot_position_next,   // slot_position at the next edge
  output logic               tag_load,
  output bucket_tag_t        tag_next,
  output bucket_tag_t        tag0,
  output bucket_tag_t        tag1,
  output bucket_tag_t        tag2
);

  logic [11:0] data_port;       // port registers: every slice_* input, with no logic in front
  logic        valid_port;
  logic        bunch_port;
  logic        turn_start_port;
  logic [3:0]  set_port;
  logic        valid_sample;    // second stage, beside the data's, for the framing check
  logic        bunch_sample;
  logic       aligned;
  logic [9:0] position;
  logic [9:0] position_next;
  logic       first_marker;
  logic       turn_end;
  logic       turn_begin;
  logic       marker_accept;

  logic       turn_valid;
  logic [3:0] turn_set;
  logic [2:0] turn_slot;
  logic [2:0] credit;
  logic       bank_select;
  logic       turn_valid_next;
  logic [2:0] credit_next;
  logic [3:0] turn_set_next;

  logic        slice_broken;
  bucket_tag_t tag0_checked;
  bucket_tag_t tag1_fields;   // tag1 but for the bank bit
  logic        tag1_bank;

  // PORT REGISTERS
  // Every slice_* input goes straight to a port register. Everything behind them sees the stream one
  // edge later than the pins, with the relations among its uses unchanged: the tag and the turn
  // state take the port registers, and the framing check and the data take the second stage, one
  // edge behind the tag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_port <= '0;
      valid_port <= 1'b0;
      bunch_port <= 1'b0;
      turn_start_port <= 1'b0;
      set_port <= '0;
    end else begin
      data_port <= slice_data;
      valid_port <= slice_valid;
      bunch_port <= slice_bunch_start;
      turn_start_port <= slice_turn_start;
      set_port <= slice_set;
    end
  end

  // SECOND STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_sample <= '0;
      valid_sample <= 1'b0;
      bunch_sample <= 1'b0;
    end else begin
      slice_sample <= data_port;
      valid_sample <= valid_port;
      bunch_sample <= bunch_port;
    end
  end

  // CYCLE COUNTER
  // The first marker after reset is taken wherever it comes; later ones
  // only at the wrap, and any other marker is flagged and ignored.
  assign first_marker = ~aligned & turn_start_port;
  assign turn_end = aligned & (position == 10'd1023);
  assign turn_begin = first_marker | turn_end;
  assign marker_accept = first_marker | (turn_end & turn_start_port);
  assign tag_load = first_marker | (aligned & (position[3:0] == 4'd15));
  assign position_next = first_marker ? 10'd0 : position + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      position <= '0;
      marker_error <= 1'b0;
    end else begin
      aligned <= aligned | turn_start_port;
      position <= position_next;
      marker_error <= aligned & (turn_start_port != (position == 10'd1023));
    end
  end

  assign slot_position = position[3:0];
  assign slot_position_next = position_next[3:0];

  // TURN END WINDOW
  // A commit that overwrites a landed bank which the next turn has not yet taken must land before
  // that turn chooses its bank. The capture takes six edges, so it may start only up to position 1017.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_open <= 1'b0;
    end else begin
      turn_open <= (aligned | turn_start_port) & (position_next <= 10'd1017);
    end
  end

  // TURN STATE
  assign bank_select = bank_landed[bank_newest] ? bank_newest : bank_active;
  assign turn_valid_next = bank_landed[bank_select];
  assign credit_next = !turn_valid ? 3'd0 : (credit == 3'd7) ? 3'd7 : credit + 3'd1;
  assign turn_set_next = marker_accept ? set_port : turn_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_active <= 1'b0;
      turn_valid <= 1'b0;
      credit <= '0;
      turn_slot <= '0;
      turn_set <= '0;
    end else if (turn_begin) begin
      bank_active <= bank_select;
      turn_valid <= turn_valid_next;
      credit <= credit_next;
      turn_slot <= turn_slot + 3'd1;
      turn_set <= turn_set_next;
    end
  end

  assign kick_enabled = turn_valid;

  // TAG FORMATION
  always_comb begin
    tag_next.aligned = 1'b1;
    tag_next.active = (turn_begin ? turn_valid_next : turn_valid) & valid_port & bunch_port;
    tag_next.occupied = valid_port;
    tag_next.broken = valid_port ^ bunch_port;
    tag_next.marker = marker_accept;
    tag_next.bank = turn_begin ? bank_select : bank_active;
    tag_next.set = turn_set_next;
    tag_next.turn_slot = turn_begin ? turn_slot + 3'd1 : turn_slot;
    tag_next.credit = turn_begin ? credit_next : credit;
    tag_next.bucket = position_next[9:4];
  end

  // FRAMING CHECK
  // Slices 1 to 15 must repeat the valid level of slice 0 without a bunch start.
  assign slice_broken = (slot_position != 4'd0) & ((valid_sample != tag0.occupied) | bunch_sample);

  always_comb begin
    tag0_checked = tag0;
    tag0_checked.broken = tag0.broken | slice_broken;
    tag0_checked.active = tag0.active & ~slice_broken;
  end

  // TAG PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag0 <= '0;
      tag1_fields <= '0;
      tag2 <= '0;
      framing_error <= 1'b0;
    end else if (tag_load) begin
      tag0 <= tag_next;
      tag1_fields <= tag0_checked;
      tag2 <= tag1;
      framing_error <= tag0_checked.aligned & tag0_checked.broken;
    end else begin
      tag0 <= tag0_checked;
      framing_error <= 1'b0;
    end
  end

  // BANK BIT REGISTER
  // tag1.bank is held in a register of its own for the tag pipeline and the history requests. The
  // fields that the bank selects for the arithmetic (the rounding shift of each mode's lanes, the gain
  // of each mode, the kick shift) are taken out of the bank into registers of their own at tag_load
  // or when the filtered amplitude loads, so no bank bit drives a bank multiplexer into arithmetic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_bank <= 1'b0;
    end else if (tag_load) begin
      tag1_bank <= tag0_checked.bank;
    end
  end

  always_comb begin
    tag1 = tag1_fields;
    tag1.bank = tag1_bank;
  end

  // BANKS IN FLIGHT
  always_comb begin
    bank_in_use = '0;
    if (tag_load) begin
      bank_in_use[tag_next.bank] = 1'b1;
    end
    if (tag0.aligned) begin
      bank_in_use[tag0.bank] = 1'b1;
    end
    if (tag1.aligned) begin
      bank_in_use[tag1.bank] = 1'b1;
    end
    if (tag2.aligned) begin
      bank_in_use[tag2.bank] = 1'b1;
    end
  end

  // TAG CHECKS
  active_only_when_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    !(tag0.active & ~tag0.aligned) && !(tag1.active & ~tag1.aligned) && !(tag2.active & ~tag2.aligned));
  slot_start_in_phase: assert property (@(posedge clk) disable iff (!rst_n)
    !(tag_load & aligned & (slot_position != 4'd15)));

endmodule
