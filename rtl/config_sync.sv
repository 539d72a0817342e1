// Handshakes between the ring and core domains, and the core's two configuration banks.
module config_sync
  import launeddas_wbd_pkg::*;
#(
  parameter int MODES = 4
) (
  input  logic                  core_clock,
  input  logic                  core_reset_n,
  input  logic                  ring_clock,
  input  logic                  ring_reset_n,
  input  logic                  test_enable,

  input  logic [BANK_WIDTH-1:0] ring_bank,
  input  logic                  commit_start,
  input  logic                  table_start,
  input  logic [1:0]            table_word_macro,
  input  logic [7:0]            table_word_address,
  input  logic [47:0]           table_word_data,
  output logic                  commit_busy,
  output logic                  table_busy,
  output logic                  table_landed,
  output logic                  table_discarded_event,
  output logic                  table_aborted_event,
  output logic                  core_in_reset,
  output logic                  core_kick_enabled,
  output logic                  core_marker_error_event,
  output logic                  core_framing_error_event,
  output logic                  core_kick_clipped_event,

  output logic [BANK_WIDTH-1:0] cfg_bank0,
  output logic [BANK_WIDTH-1:0] cfg_bank1,
  output logic [1:0]            bank_landed,
  output logic                  bank_newest,
  input  logic                  bank_active,
  input  logic [1:0]            bank_in_use,
  input  logic                  turn_open,
  input  logic                  kick_enabled,
  input  logic                  marker_error,
  input  logic                  framing_error,
  input  logic                  kick_clipped,

  output logic                  table_request,
  output logic [1:0]            table_macro,
  output logic [7:0]            table_address,
  output logic [47:0]           table_data,
  input  logic                  table_done,
  input  logic                  table_discarded
);

  localparam int USED_WIDTH = MODE_BASE + MODE_STRIDE * MODES;

  typedef enum logic [1:0] {
    BANK_IDLE,
    BANK_ARM,
    BANK_HOLD
  } bank_state_t;

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_HOLD,
    TABLE_WAIT
  } table_state_t;

  // Ring domain
  logic       ring_in_reset_flag;
  logic       bank_request;           // toggle
  logic       bank_ack_ring;
  logic       bank_ack_match;
  logic       bank_ack_seen;
  logic       table_request_toggle;
  logic       table_ack_ring;
  logic       table_ack_match;
  logic       table_ack_seen;
  logic       table_finish;
  logic       table_finish_next;
  logic       table_result_ring;
  logic       status_request_ring;
  logic       status_seen;            // acknowledge toggle
  logic       status_fresh;
  logic [3:0] status_payload_ring;

  // Core domain
  logic                  core_in_reset_flag;
  logic                  ring_in_reset;
  logic                  bank_request_core;
  logic                  bank_ack;    // toggle
  logic                  bank_pending;
  bank_state_t           bank_state;
  logic                  bank_target;
  logic                  bank_waiting;
  logic                  target_next;
  logic                  target_free;
  logic                  target_was_landed;
  logic [1:0]            bank_hold_count;
  logic                  bank_capture;
  logic [1:0]            bank_load;
  logic [1:0][USED_WIDTH-1:0] bank;
  logic                  table_word_load;
  logic                  table_word_clock;
  logic                  table_request_core;
  logic                  table_ack;   // toggle
  logic                  table_pending;
  table_state_t          table_state;
  logic [1:0]            table_hold_count;
  logic                  table_result;
  logic                  status_ack_core;
  logic                  status_request;  // toggle
  logic [3:0]            status_payload;
  logic                  marker_pending;
  logic                  framing_pending;
  logic                  clipped_pending;

  // IN-RESET FLAGS
  // Each flag is set with its own domain's reset and seen by the other domain
  // through a synchronizer, so that a handshake side can abort.
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_in_reset_flag <= 1'b1;
    end else begin
      ring_in_reset_flag <= 1'b0;
    end
  end

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_in_reset_flag <= 1'b1;
    end else begin
      core_in_reset_flag <= 1'b0;
    end
  end

  sync_2ff u_core_in_reset_sync (
    .clk   (ring_clock),
    .rst_n (ring_reset_n),
    .d     (core_in_reset_flag),
    .q     (core_in_reset)
  );

  sync_2ff u_ring_in_reset_sync (
    .clk   (core_clock),
    .rst_n (core_reset_n),
    .d     (ring_in_reset_flag),
    .q     (ring_in_reset)
  );

  // SYNCHRONIZERS
  sync_2ff u_bank_request_sync (
    .clk   (core_clock),
    .rst_n (core_reset_n),
    .d     (bank_request),
    .q     (bank_request_core)
  );

  sync_2ff u_bank_ack_sync (
    .clk   (ring_clock),
    .rst_n (ring_reset_n),
    .d     (bank_ack),
    .q     (bank_ack_ring)
  );

  sync_2ff u_table_request_sync (
    .clk   (core_clock),
    .rst_n (core_reset_n),
    .d     (table_request_toggle),
    .q     (table_request_core)
  );

  sync_2ff u_table_ack_sync (
    .clk   (ring_clock),
    .rst_n (ring_reset_n),
    .d     (table_ack),
    .q     (table_ack_ring)
  );

  sync_2ff u_status_request_sync (
    .clk   (ring_clock),
    .rst_n (ring_reset_n),
    .d     (status_request),
    .q     (status_request_ring)
  );

  sync_2ff u_status_ack_sync (
    .clk   (core_clock),
    .rst_n (core_reset_n),
    .d     (status_seen),
    .q     (status_ack_core)
  );

  // RING SIDE OF THE BANK HANDSHAKE
  // Both toggles return to zero while the core is in reset. A matching
  // acknowledge counts only if it still matches one edge later with the core
  // out of reset, because a core reset clears the acknowledge toggle up to one
  // edge before its in-reset flag arrives.
  assign bank_ack_match = bank_ack_ring == bank_request;

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      bank_request <= 1'b0;
      bank_ack_seen <= 1'b0;
      commit_busy <= 1'b0;
    end else if (core_in_reset) begin
      bank_request <= 1'b0;
      bank_ack_seen <= 1'b0;
      if (commit_start) begin
        commit_busy <= 1'b1;
      end
    end else if (commit_start) begin
      bank_request <= ~bank_request;
      bank_ack_seen <= 1'b0;
      commit_busy <= 1'b1;
    end else begin
      bank_ack_seen <= commit_busy & bank_ack_match;
      if (bank_ack_seen && bank_ack_match) begin
        commit_busy <= 1'b0;
      end
    end
  end

  // RING SIDE OF THE TABLE HANDSHAKE
  assign table_ack_match = table_ack_ring == table_request_toggle;
  assign table_finish_next = ~core_in_reset & ~table_start & ~table_finish &
                             table_ack_seen & table_ack_match;

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      table_request_toggle <= 1'b0;
      table_ack_seen <= 1'b0;
      table_busy <= 1'b0;
      table_finish <= 1'b0;
      table_aborted_event <= 1'b0;
    end else begin
      table_finish <= table_finish_next;
      table_aborted_event <= 1'b0;
      if (core_in_reset) begin
        table_request_toggle <= 1'b0;
        table_ack_seen <= 1'b0;
        table_busy <= 1'b0;
        table_aborted_event <= (table_busy & ~table_finish) | table_start;
      end else if (table_start) begin
        table_request_toggle <= ~table_request_toggle;
        table_ack_seen <= 1'b0;
        table_busy <= 1'b1;
      end else if (table_finish) begin
        table_ack_seen <= 1'b0;
        table_busy <= 1'b0;
      end else begin
        table_ack_seen <= table_busy & table_ack_match;
      end
    end
  end

  // Outcome taken with the acknowledge; the core holds it until the next word
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      table_result_ring <= 1'b0;
    end else if (table_finish_next) begin
      table_result_ring <= table_result;
    end
  end

  assign table_landed = table_finish & ~table_result_ring;
  assign table_discarded_event = table_finish & table_result_ring;

  // RING SIDE OF THE STATUS HANDSHAKE
  // A core reset can only clear payload bits, so a word taken while it acts
  // carries no false event. KICK_ENABLED is held low while the core is in reset.
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      status_seen <= 1'b0;
      status_fresh <= 1'b0;
      status_payload_ring <= '0;
      core_kick_enabled <= 1'b0;
      core_marker_error_event <= 1'b0;
      core_framing_error_event <= 1'b0;
      core_kick_clipped_event <= 1'b0;
    end else begin
      status_seen <= status_request_ring;
      status_fresh <= status_request_ring != status_seen;
      if (status_request_ring != status_seen) begin
        status_payload_ring <= status_payload;
      end
      core_marker_error_event <= status_fresh & status_payload_ring[1];
      core_framing_error_event <= status_fresh & status_payload_ring[0];
      core_kick_clipped_event <= status_fresh & status_payload_ring[3];
      if (core_in_reset) begin
        core_kick_enabled <= 1'b0;
      end else if (status_fresh) begin
        core_kick_enabled <= status_payload_ring[2];
      end
    end
  end

  // CORE SIDE OF THE BANK HANDSHAKE
  // The target bank is withdrawn (not landed) one edge before the payload is
  // written into it, so that the datapath cannot switch to it while it
  // changes. It lands only after four edges without the ring in-reset flag,
  // because a ring reset corrupts the payload up to two edges before the flag
  // is seen here.
  assign bank_pending = bank_request_core != bank_ack;
  assign bank_capture = (bank_state == BANK_ARM) & ~ring_in_reset & bank_pending &
                        ~bank_in_use[bank_target];

  // TARGET BANK
  // A landed bank that the next turn has not yet taken is waiting. The other bank is written when no
  // bucket in flight names it. The waiting bank is written only while turn_open shows that the
  // capture lands before the next turn chooses its bank, since the withdrawn bank would otherwise
  // leave that turn with the bank that both commits replaced.
  assign bank_waiting = bank_landed[bank_newest] & (bank_newest != bank_active);

  always_comb begin
    if (bank_waiting && !bank_in_use[bank_active]) begin
      target_next = bank_active;
      target_free = 1'b1;
    end else begin
      target_next = ~bank_active;
      target_free = ~bank_in_use[~bank_active] & (~bank_waiting | turn_open);
    end
  end

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bank_state <= BANK_IDLE;
      bank_ack <= 1'b0;
      bank_target <= 1'b0;
      target_was_landed <= 1'b0;
      bank_hold_count <= '0;
      bank_landed <= '0;
      bank_newest <= 1'b0;
    end else begin
      case (bank_state)
        BANK_IDLE: begin
          if (ring_in_reset) begin
            bank_ack <= 1'b0;
          end else if (bank_pending && target_free) begin
            bank_target <= target_next;
            target_was_landed <= bank_landed[target_next];
            bank_landed[target_next] <= 1'b0;
            bank_state <= BANK_ARM;
          end
        end
        BANK_ARM: begin
          if (bank_capture) begin
            bank_hold_count <= '0;
            bank_state <= BANK_HOLD;
          end else begin
            bank_landed[bank_target] <= target_was_landed;
            bank_state <= BANK_IDLE;
          end
        end
        BANK_HOLD: begin
          if (ring_in_reset || !bank_pending) begin
            bank_state <= BANK_IDLE;
          end else if (bank_hold_count == 2'd3) begin
            bank_landed[bank_target] <= 1'b1;
            bank_newest <= bank_target;
            bank_ack <= bank_request_core;
            bank_state <= BANK_IDLE;
          end else begin
            bank_hold_count <= bank_hold_count + 2'd1;
          end
        end
        default: begin
          bank_state <= BANK_IDLE;
        end
      endcase
    end
  end

  // BANK REGISTERS
  // A bank loads only at a commit, so it runs on gated clocks and has no recirculating multiplexer.
  // Each bank has one gate per destination unit, placed with the flops of that field. The ring bank
  // is held by the commit handshake for the whole capture edge, gated or not.
  assign bank_load[0] = bank_capture & ~bank_target;
  assign bank_load[1] = bank_capture & bank_target;

  for (genvar index = 0; index < 2; index++) begin : g_bank
    logic                       projection_clock;
    logic                       resynthesis_clock;
    logic                       mode_clock;
    logic [3:0]                 projection_shift;
    logic [3:0]                 resynthesis_shift;
    logic [USED_WIDTH-1:8]      modes;

    clock_gate u_projection_gate (
      .clk         (core_clock),
      .enable      (bank_load[index]),
      .test_enable (test_enable),
      .clk_gated   (projection_clock)
    );

    clock_gate u_resynthesis_gate (
      .clk         (core_clock),
      .enable      (bank_load[index]),
      .test_enable (test_enable),
      .clk_gated   (resynthesis_clock)
    );

    clock_gate u_mode_gate (
      .clk         (core_clock),
      .enable      (bank_load[index]),
      .test_enable (test_enable),
      .clk_gated   (mode_clock)
    );

    always_ff @(posedge projection_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        projection_shift <= '0;
      end else begin
        projection_shift <= ring_bank[3:0];
      end
    end

    always_ff @(posedge resynthesis_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        resynthesis_shift <= '0;
      end else begin
        resynthesis_shift <= ring_bank[7:4];
      end
    end

    always_ff @(posedge mode_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        modes <= '0;
      end else begin
        modes <= ring_bank[USED_WIDTH-1:8];
      end
    end

    assign bank[index] = {modes, resynthesis_shift, projection_shift};

    bank_loads_only_on_capture: assert property (@(posedge core_clock) disable iff (!core_reset_n)
      !(bank_load[index] | test_enable) |=> $stable(bank[index]));
  end

  always_comb begin
    cfg_bank0 = '0;
    cfg_bank1 = '0;
    cfg_bank0[USED_WIDTH-1:0] = bank[0];
    cfg_bank1[USED_WIDTH-1:0] = bank[1];
  end

  // CORE SIDE OF THE TABLE HANDSHAKE
  // The word is held for four edges like a bank, then offered to the table
  // writer until it lands or is discarded. A ring reset withdraws it while it
  // waits.
  assign table_pending = table_request_core != table_ack;
  assign table_request = table_state == TABLE_WAIT;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      table_state <= TABLE_IDLE;
      table_ack <= 1'b0;
      table_hold_count <= '0;
    end else begin
      case (table_state)
        TABLE_IDLE: begin
          if (ring_in_reset) begin
            table_ack <= 1'b0;
          end else if (table_pending) begin
            table_hold_count <= '0;
            table_state <= TABLE_HOLD;
          end
        end
        TABLE_HOLD: begin
          if (ring_in_reset || !table_pending) begin
            table_state <= TABLE_IDLE;
          end else if (table_hold_count == 2'd3) begin
            table_state <= TABLE_WAIT;
          end else begin
            table_hold_count <= table_hold_count + 2'd1;
          end
        end
        TABLE_WAIT: begin
          if (table_done) begin
            table_ack <= table_request_core;
            table_state <= TABLE_IDLE;
          end else if (ring_in_reset) begin
            table_state <= TABLE_IDLE;
          end
        end
        default: begin
          table_state <= TABLE_IDLE;
        end
      endcase
    end
  end

  // The word and outcome registers have no reset, so that a core reset cannot
  // change the macro's data input between the write request and the macro
  // edge, nor the outcome while the ring takes it. The word loads once per
  // table word, on a gated clock.
  assign table_word_load = (table_state == TABLE_IDLE) & table_pending & ~ring_in_reset;

  clock_gate u_table_word_gate (
    .clk         (core_clock),
    .enable      (table_word_load),
    .test_enable (test_enable),
    .clk_gated   (table_word_clock)
  );

  always_ff @(posedge table_word_clock) begin
    table_macro <= table_word_macro;
    table_address <= table_word_address;
    table_data <= table_word_data;
  end

  always_ff @(posedge core_clock) begin
    if (table_request && table_done) begin
      table_result <= table_discarded;
    end
  end

  table_word_loads_only_when_taken: assert property (@(posedge core_clock) disable iff (!core_reset_n)
    !(table_word_load | test_enable) |=> $stable({table_macro, table_address, table_data}));

  // CORE SIDE OF THE STATUS HANDSHAKE
  // A new status word is sent whenever the previous one has been taken.
  // Error pulses in between are collected until then.
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_request <= 1'b0;
      status_payload <= '0;
      marker_pending <= 1'b0;
      framing_pending <= 1'b0;
      clipped_pending <= 1'b0;
    end else if (status_ack_core == status_request) begin
      status_request <= ~status_request;
      status_payload <= {clipped_pending | kick_clipped, kick_enabled, marker_pending | marker_error,
                         framing_pending | framing_error};
      marker_pending <= 1'b0;
      framing_pending <= 1'b0;
      clipped_pending <= 1'b0;
    end else begin
      marker_pending <= marker_pending | marker_error;
      framing_pending <= framing_pending | framing_error;
      clipped_pending <= clipped_pending | kick_clipped;
    end
  end

endmodule
