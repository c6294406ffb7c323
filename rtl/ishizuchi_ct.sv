// ============================================================================
// ishizuchi_ct.sv
// Beam output corner turn and requantizer, block top
// ============================================================================

module ishizuchi_ct (
  // beamformer input
  input  logic [127:0] bf_data,
  input  logic [7:0]   bf_channel,
  input  logic [3:0]   bf_sample,
  input  logic         bf_cfg,
  input  logic         bf_valid,

  // link output
  output logic [127:0] link_data,
  output logic         link_valid,
  output logic         link_last,
  input  logic         link_ready,

  // clocks
  input  logic         clk_800,
  input  logic         clk_640,
  input  logic         link_clk,
  input  logic         scan_clk,

  // rate, resets and test
  input  logic         rate_sel,
  input  logic         core_rst_n,
  input  logic         link_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic selected_clock;
  logic core_clk;
  logic link_tree_clk;
  logic core_reset_n;
  logic link_reset_n;

  clock_select u_clock_select (
    .clk_800        (clk_800),
    .clk_640        (clk_640),
    .rate_sel       (rate_sel),
    .reset_n        (core_rst_n),
    .core_clock_out (selected_clock)
  );

  clock_test_mux u_core_test_mux (
    .functional_clock (selected_clock),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock_out        (core_clk)
  );

  clock_test_mux u_link_test_mux (
    .functional_clock (link_clk),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock_out        (link_tree_clk)
  );

  reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_link_reset_sync (
    .clock       (link_tree_clk),
    .reset_n_in  (link_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (link_reset_n)
  );

  // ==========================================================================
  // Input stage and configuration
  // ==========================================================================

  logic                   beat_valid;
  logic                   beat_first;
  logic [6:0]             beat_pair;
  logic [3:0]             beat_sample_index;
  logic [127:0]           beat_data;
  logic                   beat_dropped;
  logic                   config_write;
  logic [7:0]             config_address;
  logic [31:0]            config_value;

  logic                   set_index;
  logic [4:0]             group_count_current;
  logic [1:0][15:0]       gain_target;
  logic [1:0][3:0]        integration_shift;
  logic [1:0][4:0]        group_count;
  logic [1:0][15:0]       station;
  logic [1:0][7:0]        beam;
  logic [1:0][23:0][15:0] first_channel;
  logic [31:0]            frame_sample_count;
  logic [15:0]            frame_dropped_beats;

  input_stage u_input_stage (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .bf_data           (bf_data),
    .bf_channel        (bf_channel),
    .bf_sample         (bf_sample),
    .bf_cfg            (bf_cfg),
    .bf_valid          (bf_valid),
    .group_count       (group_count_current),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_pair         (beat_pair),
    .beat_sample_index (beat_sample_index),
    .beat_data         (beat_data),
    .beat_dropped      (beat_dropped),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_value      (config_value)
  );

  config_regs u_config_regs (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .beat_first          (beat_first),
    .beat_dropped        (beat_dropped),
    .config_write        (config_write),
    .config_address      (config_address),
    .config_value        (config_value),
    .set_index           (set_index),
    .group_count_current (group_count_current),
    .gain_target         (gain_target),
    .integration_shift   (integration_shift),
    .group_count         (group_count),
    .station             (station),
    .beam                (beam),
    .first_channel       (first_channel),
    .frame_sample_count  (frame_sample_count),
    .frame_dropped_beats (frame_dropped_beats)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [1:0]  lane_valid;
  logic [31:0] lane_word_0;
  logic [31:0] lane_word_1;
  logic        word_valid;

  lane u_lane_0 (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .in_valid            (beat_valid),
    .in_pair             (beat_pair),
    .in_set              (set_index),
    .in_sample           (beat_data[63:0]),
    .gain_target_0       (gain_target[0]),
    .gain_target_1       (gain_target[1]),
    .integration_shift_0 (integration_shift[0]),
    .integration_shift_1 (integration_shift[1]),
    .out_valid           (lane_valid[0]),
    .out_word            (lane_word_0)
  );

  lane u_lane_1 (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .in_valid            (beat_valid),
    .in_pair             (beat_pair),
    .in_set              (set_index),
    .in_sample           (beat_data[127:64]),
    .gain_target_0       (gain_target[0]),
    .gain_target_1       (gain_target[1]),
    .integration_shift_0 (integration_shift[0]),
    .integration_shift_1 (integration_shift[1]),
    .out_valid           (lane_valid[1]),
    .out_word            (lane_word_1)
  );

  assign word_valid = &lane_valid;

  // ==========================================================================
  // Corner turn and packetizer
  // ==========================================================================

  logic         read_valid;
  logic         read_header;
  logic         read_last;
  logic [127:0] read_data;
  logic         read_ready;
  logic [31:0]  label_sample_count;
  logic [15:0]  label_station;
  logic [7:0]   label_beam;
  logic [15:0]  label_first_channel;
  logic [4:0]   label_group;
  logic [4:0]   label_group_count;
  logic [7:0]   label_dropped_frames;
  logic [15:0]  label_dropped_beats;

  corner_turn u_corner_turn (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .beat_first           (beat_first),
    .beat_pair            (beat_pair),
    .beat_sample_index    (beat_sample_index),
    .beat_set             (set_index),
    .word_valid           (word_valid),
    .word_lane_0          (lane_word_0),
    .word_lane_1          (lane_word_1),
    .group_count          (group_count),
    .station              (station),
    .beam                 (beam),
    .first_channel        (first_channel),
    .frame_sample_count   (frame_sample_count),
    .frame_dropped_beats  (frame_dropped_beats),
    .read_valid           (read_valid),
    .read_header          (read_header),
    .read_last            (read_last),
    .read_data            (read_data),
    .read_ready           (read_ready),
    .label_sample_count   (label_sample_count),
    .label_station        (label_station),
    .label_beam           (label_beam),
    .label_first_channel  (label_first_channel),
    .label_group          (label_group),
    .label_group_count    (label_group_count),
    .label_dropped_frames (label_dropped_frames),
    .label_dropped_beats  (label_dropped_beats)
  );

  logic         fifo_write_valid;
  logic [128:0] fifo_write_data;
  logic         fifo_write_ready;
  logic         link_held;

  packetizer u_packetizer (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .read_valid           (read_valid),
    .read_header          (read_header),
    .read_last            (read_last),
    .read_data            (read_data),
    .read_ready           (read_ready),
    .label_sample_count   (label_sample_count),
    .label_station        (label_station),
    .label_beam           (label_beam),
    .label_first_channel  (label_first_channel),
    .label_group          (label_group),
    .label_group_count    (label_group_count),
    .label_dropped_frames (label_dropped_frames),
    .label_dropped_beats  (label_dropped_beats),
    .fifo_write_valid     (fifo_write_valid),
    .fifo_write_data      (fifo_write_data),
    .fifo_write_ready     (fifo_write_ready),
    .link_held            (link_held)
  );

  // ==========================================================================
  // Link FIFO and output
  // ==========================================================================

  logic         fifo_read_valid;
  logic [128:0] fifo_read_data;
  logic         fifo_read_ready;
  logic         core_held;

  async_fifo u_async_fifo (
    .scan_en       (scan_en),
    .write_clock   (core_clk),
    .write_reset_n (core_reset_n),
    .write_valid   (fifo_write_valid),
    .write_data    (fifo_write_data),
    .write_ready   (fifo_write_ready),
    .link_held     (link_held),
    .read_clock    (link_tree_clk),
    .read_reset_n  (link_reset_n),
    .read_valid    (fifo_read_valid),
    .read_data     (fifo_read_data),
    .read_ready    (fifo_read_ready),
    .core_held     (core_held)
  );

  link_out u_link_out (
    .clock      (link_tree_clk),
    .reset_n    (link_reset_n),
    .fifo_valid (fifo_read_valid),
    .fifo_data  (fifo_read_data),
    .fifo_ready (fifo_read_ready),
    .core_held  (core_held),
    .link_ready (link_ready),
    .link_valid (link_valid),
    .link_data  (link_data),
    .link_last  (link_last)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // chains are stitched in implementation
  assign scan_out = '0;

endmodule
