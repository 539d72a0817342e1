// Head-tail mode feedback processor of the wideband transverse damper.
`ifdef LAUNEDDAS_WBD_M4
module launeddas_wbd_m4
`else
module launeddas_wbd
`endif
  import launeddas_wbd_pkg::*;
#(
`ifdef LAUNEDDAS_WBD_M4
  parameter int MODES = 4
`else
  parameter int MODES = 3
`endif
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [11:0] slice_data,
  input  logic        slice_valid,
  input  logic        slice_bunch_start,
  input  logic        slice_turn_start,
  input  logic [3:0]  slice_set,
  output logic [13:0] kick_data,
  output logic        kick_valid,
  output logic        kick_bunch_start,
  output logic        kick_turn_start,

  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic [3:0]  ring_node_id,

  input  logic        clk_scan,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic core_clock;
  logic ring_clock;
  logic core_reset_n;
  logic ring_reset_n;

  // CONFIGURATION
  logic [BANK_WIDTH-1:0]             cfg_bank0;
  logic [BANK_WIDTH-1:0]             cfg_bank1;
  logic [1:0]                        bank_landed;
  logic                              bank_newest;
  logic                              bank_active;
  logic [1:0]                        bank_in_use;
  logic                              turn_open;
  logic                              kick_enabled;
  logic                              marker_error;
  logic                              framing_error;
  logic [1:0][3:0]                   proj_shift;
  logic [1:0][3:0]                   resyn_shift;
  logic [1:0][MODES*MODE_STRIDE-1:0] mode_config;

  // RING SIDE
  logic [BANK_WIDTH-1:0] ring_bank;
  logic                  commit_start;
  logic                  table_start;
  logic [1:0]            table_word_macro;
  logic [7:0]            table_word_address;
  logic [47:0]           table_word_data;
  logic                  commit_busy;
  logic                  table_busy;
  logic                  table_landed;
  logic                  table_discarded_event;
  logic                  table_aborted_event;
  logic                  core_in_reset;
  logic                  core_kick_enabled;
  logic                  core_marker_error_event;
  logic                  core_framing_error_event;
  logic                  core_kick_clipped_event;

  // TABLE WRITES
  logic        table_request;
  logic [1:0]  table_macro;
  logic [7:0]  table_address;
  logic [47:0] table_data;
  logic        table_done;
  logic        table_discarded;
  logic        proj_a_write_en;
  logic        proj_b_write_en;
  logic        resyn_a_write_en;
  logic        resyn_b_write_en;
  logic [7:0]  table_write_address;
  logic [47:0] table_write_data;
  logic [7:0]  pair_write_address;
  logic [47:0] pair_write_data;
  logic [47:0] pair_write_mask;

  // DATAPATH
  logic [11:0]                 slice_sample;
  logic [3:0]                  slot_position;
  logic [3:0]                  slot_position_next;
  logic                        tag_load;
  bucket_tag_t                 tag_next;
  bucket_tag_t                 tag0;
  bucket_tag_t                 tag1;
  bucket_tag_t                 tag2;
  logic [MODES-1:0][1:0][15:0] amplitude;
  logic [1:0][15:0]            amplitude_first;
  logic [MODES-1:0][1:0][15:0] filtered;
  logic [13:0]                 kick_value;
  logic                        kick_clipped;
  logic                        kick_clipped_event;

  // MEMORY PORTS
  logic        proj_read_en_a;
  logic        proj_read_en_b;
  logic [7:0]  proj_read_address;
  logic [47:0] proj_read_data_a;
  logic [47:0] proj_read_data_b;
  logic        proj_read_request;
  logic [15:0] proj_sets_in_use;
  logic        resyn_read_en_a;
  logic        resyn_read_en_b;
  logic [7:0]  resyn_read_address;
  logic [47:0] resyn_read_data_a;
  logic [47:0] resyn_read_data_b;
  logic        resyn_read_request;
  logic [15:0] resyn_sets_in_use;
  logic        history_read_en_a;
  logic        history_read_en_b;
  logic        history_write_en_a;
  logic        history_write_en_b;
  logic [8:0]  history_address;
  logic [63:0] history_write_data_a;
  logic [63:0] history_write_data_b;
  logic [63:0] history_read_data_a;
  logic [63:0] history_read_data_b;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // CLOCK SELECTION
  clock_mux u_core_clock_mux (
    .clk_functional (clk_core),
    .clk_test       (clk_scan),
    .select_test    (scan_mode),
    .clk_out        (core_clock)
  );

  clock_mux u_ring_clock_mux (
    .clk_functional (clk_ring),
    .clk_test       (clk_scan),
    .select_test    (scan_mode),
    .clk_out        (ring_clock)
  );

  // RESET RELEASE
  reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .rst_n      (rst_core_n),
    .test_mode  (scan_mode),
    .rst_sync_n (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clock),
    .rst_n      (rst_ring_n),
    .test_mode  (scan_mode),
    .rst_sync_n (ring_reset_n)
  );

  // RING NODE AND CROSSINGS
  ring_node #(
    .MODES (MODES)
  ) u_ring_node (
    .clk                      (ring_clock),
    .rst_n                    (ring_reset_n),
    .scan_en                  (scan_en),
    .ring_node_id             (ring_node_id),
    .ring_in_data             (ring_in_data),
    .ring_in_frame            (ring_in_frame),
    .ring_out_data            (ring_out_data),
    .ring_out_frame           (ring_out_frame),
    .ring_bank                (ring_bank),
    .commit_start             (commit_start),
    .table_start              (table_start),
    .table_word_macro         (table_word_macro),
    .table_word_address       (table_word_address),
    .table_word_data          (table_word_data),
    .commit_busy              (commit_busy),
    .table_busy               (table_busy),
    .table_landed             (table_landed),
    .table_discarded_event    (table_discarded_event),
    .table_aborted_event      (table_aborted_event),
    .core_in_reset            (core_in_reset),
    .core_kick_enabled        (core_kick_enabled),
    .core_marker_error_event  (core_marker_error_event),
    .core_framing_error_event (core_framing_error_event),
    .core_kick_clipped_event  (core_kick_clipped_event)
  );

  config_sync #(
    .MODES (MODES)
  ) u_config_sync (
    .core_clock               (core_clock),
    .core_reset_n             (core_reset_n),
    .ring_clock               (ring_clock),
    .ring_reset_n             (ring_reset_n),
    .test_enable              (scan_en),
    .ring_bank                (ring_bank),
    .commit_start             (commit_start),
    .table_start              (table_start),
    .table_word_macro         (table_word_macro),
    .table_word_address       (table_word_address),
    .table_word_data          (table_word_data),
    .commit_busy              (commit_busy),
    .table_busy               (table_busy),
    .table_landed             (table_landed),
    .table_discarded_event    (table_discarded_event),
    .table_aborted_event      (table_aborted_event),
    .core_in_reset            (core_in_reset),
    .core_kick_enabled        (core_kick_enabled),
    .core_marker_error_event  (core_marker_error_event),
    .core_framing_error_event (core_framing_error_event),
    .core_kick_clipped_event  (core_kick_clipped_event),
    .cfg_bank0                (cfg_bank0),
    .cfg_bank1                (cfg_bank1),
    .bank_landed              (bank_landed),
    .bank_newest              (bank_newest),
    .bank_active              (bank_active),
    .bank_in_use              (bank_in_use),
    .turn_open                (turn_open),
    .kick_enabled             (kick_enabled),
    .marker_error             (marker_error),
    .framing_error            (framing_error),
    .kick_clipped             (kick_clipped_event),
    .table_request            (table_request),
    .table_macro              (table_macro),
    .table_address            (table_address),
    .table_data               (table_data),
    .table_done               (table_done),
    .table_discarded          (table_discarded)
  );

  table_writer u_table_writer (
    .table_request      (table_request),
    .table_macro        (table_macro),
    .table_address      (table_address),
    .table_data         (table_data),
    .table_done         (table_done),
    .table_discarded    (table_discarded),
    .proj_read_request  (proj_read_request),
    .resyn_read_request (resyn_read_request),
    .proj_sets_in_use   (proj_sets_in_use),
    .resyn_sets_in_use  (resyn_sets_in_use),
    .proj_a_write_en    (proj_a_write_en),
    .proj_b_write_en    (proj_b_write_en),
    .resyn_a_write_en   (resyn_a_write_en),
    .resyn_b_write_en   (resyn_b_write_en),
    .write_address      (table_write_address),
    .write_data         (table_write_data)
  );

  // BANK FIELDS
  assign proj_shift[0] = cfg_bank0[3:0];
  assign proj_shift[1] = cfg_bank1[3:0];
  assign resyn_shift[0] = cfg_bank0[7:4];
  assign resyn_shift[1] = cfg_bank1[7:4];
  assign mode_config[0] = cfg_bank0[MODE_BASE +: MODES * MODE_STRIDE];
  assign mode_config[1] = cfg_bank1[MODE_BASE +: MODES * MODE_STRIDE];

  // DATAPATH
  slice_input #(
    .MODES (MODES)
  ) u_slice_input (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .slice_data         (slice_data),
    .slice_valid        (slice_valid),
    .slice_bunch_start  (slice_bunch_start),
    .slice_turn_start   (slice_turn_start),
    .slice_set          (slice_set),
    .bank_landed        (bank_landed),
    .bank_newest        (bank_newest),
    .bank_active        (bank_active),
    .bank_in_use        (bank_in_use),
    .turn_open          (turn_open),
    .kick_enabled       (kick_enabled),
    .marker_error       (marker_error),
    .framing_error      (framing_error),
    .slice_sample       (slice_sample),
    .slot_position      (slot_position),
    .slot_position_next (slot_position_next),
    .tag_load           (tag_load),
    .tag_next           (tag_next),
    .tag0               (tag0),
    .tag1               (tag1),
    .tag2               (tag2)
  );

  projection #(
    .MODES (MODES)
  ) u_projection (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .slot_position      (slot_position),
    .slot_position_next (slot_position_next),
    .tag_load           (tag_load),
    .tag_next           (tag_next),
    .tag0               (tag0),
    .tag1               (tag1),
    .slice_sample       (slice_sample),
    .proj_shift         (proj_shift),
    .basis_read_en_a    (proj_read_en_a),
    .basis_read_en_b    (proj_read_en_b),
    .basis_address      (proj_read_address),
    .basis_read_data_a  (proj_read_data_a),
    .basis_read_data_b  (proj_read_data_b),
    .proj_read_request  (proj_read_request),
    .proj_sets_in_use   (proj_sets_in_use),
    .amplitude          (amplitude),
    .amplitude_first    (amplitude_first)
  );

  mode_filter #(
    .MODES (MODES)
  ) u_mode_filter (
    .clk                  (core_clock),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .slot_position        (slot_position),
    .tag0                 (tag0),
    .tag1                 (tag1),
    .mode_config          (mode_config),
    .amplitude            (amplitude),
    .amplitude_first      (amplitude_first),
    .history_read_en_a    (history_read_en_a),
    .history_read_en_b    (history_read_en_b),
    .history_write_en_a   (history_write_en_a),
    .history_write_en_b   (history_write_en_b),
    .history_address      (history_address),
    .history_write_data_a (history_write_data_a),
    .history_write_data_b (history_write_data_b),
    .history_read_data_a  (history_read_data_a),
    .history_read_data_b  (history_read_data_b),
    .filtered             (filtered)
  );

  resynthesis #(
    .MODES (MODES)
  ) u_resynthesis (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .slot_position      (slot_position),
    .tag_load           (tag_load),
    .tag0               (tag0),
    .tag1               (tag1),
    .tag2               (tag2),
    .resyn_shift        (resyn_shift),
    .filtered           (filtered),
    .basis_read_en_a    (resyn_read_en_a),
    .basis_read_en_b    (resyn_read_en_b),
    .basis_address      (resyn_read_address),
    .basis_read_data_a  (resyn_read_data_a),
    .basis_read_data_b  (resyn_read_data_b),
    .resyn_read_request (resyn_read_request),
    .resyn_sets_in_use  (resyn_sets_in_use),
    .kick_value         (kick_value),
    .kick_clipped       (kick_clipped)
  );

  kick_output u_kick_output (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .slot_position      (slot_position),
    .tag2               (tag2),
    .kick_value         (kick_value),
    .kick_clipped       (kick_clipped),
    .kick_data          (kick_data),
    .kick_valid         (kick_valid),
    .kick_bunch_start   (kick_bunch_start),
    .kick_turn_start    (kick_turn_start),
    .kick_clipped_event (kick_clipped_event)
  );

  // BASIS MEMORIES
  // With three modes a word of _b holds mode 2 of slices 2j and 2j + 1, so a table word for _b is
  // written into its half of the even slice's word through the bit mask.
  if (MODES == 3) begin : g_paired_write
    assign pair_write_address = {table_write_address[7:1], 1'b0};
    assign pair_write_data = {2{table_write_data[23:0]}};
    assign pair_write_mask = {{24{table_write_address[0]}}, {24{~table_write_address[0]}}};
  end else begin : g_full_write
    assign pair_write_address = table_write_address;
    assign pair_write_data = table_write_data;
    assign pair_write_mask = '1;
  end

  ram_256x48 u_proj_basis_a (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .read_en    (proj_read_en_a),
    .write_en   (proj_a_write_en),
    .read_addr  (proj_read_address),
    .write_addr (table_write_address),
    .write_data (table_write_data),
    .write_mask ('1),
    .read_data  (proj_read_data_a)
  );

  ram_256x48 u_proj_basis_b (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .read_en    (proj_read_en_b),
    .write_en   (proj_b_write_en),
    .read_addr  (proj_read_address),
    .write_addr (pair_write_address),
    .write_data (pair_write_data),
    .write_mask (pair_write_mask),
    .read_data  (proj_read_data_b)
  );

  ram_256x48 u_resyn_basis_a (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .read_en    (resyn_read_en_a),
    .write_en   (resyn_a_write_en),
    .read_addr  (resyn_read_address),
    .write_addr (table_write_address),
    .write_data (table_write_data),
    .write_mask ('1),
    .read_data  (resyn_read_data_a)
  );

  ram_256x48 u_resyn_basis_b (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .read_en    (resyn_read_en_b),
    .write_en   (resyn_b_write_en),
    .read_addr  (resyn_read_address),
    .write_addr (pair_write_address),
    .write_data (pair_write_data),
    .write_mask (pair_write_mask),
    .read_data  (resyn_read_data_b)
  );

  // PAIRED READ CHECKS
  // An odd slice's request must follow the read of its even slice's word in the cycle before, with
  // no read or write of the same macro in its own cycle, so that A_DOUT still holds that word when
  // the odd slice takes its upper half.
  if (MODES == 3) begin : g_paired_checks
    projection_odd_slice_after_even_read: assert property (@(posedge core_clock) disable iff (!core_reset_n)
      (proj_read_request & proj_read_address[0]) |->
        $past(proj_read_en_b) & ($past(proj_read_address) == {proj_read_address[7:1], 1'b0}) &
        ~proj_read_en_b & ~proj_b_write_en);
    resynthesis_odd_slice_after_even_read: assert property (@(posedge core_clock) disable iff (!core_reset_n)
      (resyn_read_request & resyn_read_address[0]) |->
        $past(resyn_read_en_b) & ($past(resyn_read_address) == {resyn_read_address[7:1], 1'b0}) &
        ~resyn_read_en_b & ~resyn_b_write_en);
  end

  // HISTORY MEMORIES
  ram_512x64 u_history_a (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .read_en    (history_read_en_a),
    .write_en   (history_write_en_a),
    .addr       (history_address),
    .write_data (history_write_data_a),
    .read_data  (history_read_data_a)
  );

  ram_512x64 u_history_b (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .read_en    (history_read_en_b),
    .write_en   (history_write_en_b),
    .addr       (history_address),
    .write_data (history_write_data_b),
    .read_data  (history_read_data_b)
  );

endmodule
