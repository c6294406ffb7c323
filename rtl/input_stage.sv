// ============================================================================
// input_stage.sv
// Beamformer port register, beat acceptance, configuration decode
// ============================================================================

module input_stage (
  input  logic         clock,
  input  logic         reset_n,

  // beamformer pins
  input  logic [127:0] bf_data,
  input  logic [7:0]   bf_channel,
  input  logic [3:0]   bf_sample,
  input  logic         bf_cfg,
  input  logic         bf_valid,

  // set in use
  input  logic [4:0]   group_count,

  // stage 0
  output logic         beat_valid,
  output logic         beat_first,
  output logic [6:0]   beat_pair,
  output logic [3:0]   beat_sample_index,
  output logic [127:0] beat_data,
  output logic         beat_dropped,

  output logic         config_write,
  output logic [7:0]   config_address,
  output logic [31:0]  config_value
);

  // ==========================================================================
  // Port register
  // ==========================================================================

  // The first-beat decode is registered beside the port, since the first
  // beat enables the set store's 900 registers and the sample count adder,
  // which missed the period by 0.3 ns with the decode after the register.

  logic [127:0] port_data;
  logic [7:0]   port_channel;
  logic [3:0]   port_sample;
  logic         port_cfg;
  logic         port_valid;
  logic         port_first;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port_data    <= '0;
      port_channel <= '0;
      port_sample  <= '0;
      port_cfg     <= 1'b0;
      port_valid   <= 1'b0;
      port_first   <= 1'b0;
    end else begin
      port_data    <= bf_data;
      port_channel <= bf_channel;
      port_sample  <= bf_sample;
      port_cfg     <= bf_cfg;
      port_valid   <= bf_valid;
      port_first   <= bf_valid && !bf_cfg && (bf_channel == 8'd0) && (bf_sample == 4'd0);
    end
  end

  // ==========================================================================
  // Data beat acceptance
  // ==========================================================================

  logic data_beat;
  logic first_beat;
  logic pair_mapped;
  logic accepted;

  assign data_beat   = port_valid && !port_cfg;
  assign first_beat  = port_first;
  assign pair_mapped = port_channel[7:1] < {group_count, 2'b00};
  assign accepted    = first_beat || (!port_channel[0] && pair_mapped);

  assign beat_valid        = data_beat && accepted;
  assign beat_first        = first_beat;
  assign beat_pair         = port_channel[7:1];
  assign beat_sample_index = port_sample;
  assign beat_data         = port_data;
  assign beat_dropped      = data_beat && !accepted;

  // ==========================================================================
  // Configuration write
  // ==========================================================================

  assign config_write   = port_valid && port_cfg;
  assign config_address = port_data[39:32];
  assign config_value   = port_data[31:0];

endmodule
