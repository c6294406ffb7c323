// ============================================================================
// config_regs.sv
// Shadow registers, processing set store, dropped beat counter
// ============================================================================

module config_regs (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // stage 0
  input  logic                   beat_first,
  input  logic                   beat_dropped,
  input  logic                   config_write,
  input  logic [7:0]             config_address,
  input  logic [31:0]            config_value,

  // set index of the beat at stage 0
  output logic                   set_index,
  output logic [4:0]             group_count_current,

  // processing sets
  output logic [1:0][15:0]       gain_target,
  output logic [1:0][3:0]        integration_shift,
  output logic [1:0][4:0]        group_count,
  output logic [1:0][15:0]       station,
  output logic [1:0][7:0]        beam,
  output logic [1:0][23:0][15:0] first_channel,

  // frame of the latest first beat
  output logic [31:0]            frame_sample_count,
  output logic [15:0]            frame_dropped_beats
);

  localparam int GROUPS = 24;

  localparam logic [7:0] ADDRESS_GAIN_TARGET   = 8'h00;
  localparam logic [7:0] ADDRESS_INTEGRATION   = 8'h01;
  localparam logic [7:0] ADDRESS_GROUP_COUNT   = 8'h02;
  localparam logic [7:0] ADDRESS_STATION       = 8'h03;
  localparam logic [7:0] ADDRESS_BEAM          = 8'h04;
  localparam logic [7:0] ADDRESS_SAMPLE_COUNT  = 8'h05;
  localparam logic [7:0] ADDRESS_COMMIT        = 8'h06;
  localparam logic [2:0] ADDRESS_FIRST_CHANNEL = 3'b001;

  localparam logic [15:0] RESET_GAIN_TARGET = 16'd2048;
  localparam logic [3:0]  RESET_INTEGRATION = 4'd4;
  localparam logic [4:0]  RESET_GROUP_COUNT = 5'd24;

  localparam logic [31:0] FRAME_SAMPLES = 32'd16;

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic       write_first_channel;
  logic       write_listed;
  logic [4:0] write_group;
  logic [4:0] value_group_count;
  logic [4:0] clamped_group_count;

  assign write_group         = config_address[4:0];
  assign value_group_count   = config_value[4:0];
  assign write_first_channel = config_write
                            && (config_address[7:5] == ADDRESS_FIRST_CHANNEL)
                            && (write_group < 5'(GROUPS));
  assign write_listed        = (config_write && (config_address <= ADDRESS_COMMIT))
                            || write_first_channel;

  always_comb begin
    if (value_group_count == 5'd0) begin
      clamped_group_count = 5'd1;
    end else if (value_group_count > 5'(GROUPS)) begin
      clamped_group_count = 5'(GROUPS);
    end else begin
      clamped_group_count = value_group_count;
    end
  end

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  // The shadows load only on configuration writes, so they run on clocks
  // gated by the write strobes rather than on the free clock. Every gate in
  // this block also opens while the reset is asserted. The registers then
  // clear on clock edges like those on the free clock, which a simulation
  // that holds the reset from time zero needs, since it sees no reset edge.

  logic scalar_enable;
  logic first_channel_enable;
  logic scalar_clock;
  logic first_channel_clock;

  assign scalar_enable        = config_write || !reset_n;
  assign first_channel_enable = write_first_channel || !reset_n;

  clock_gate u_scalar_gate (
    .clock       (clock),
    .enable      (scalar_enable),
    .test_enable (scan_en),
    .gated_clock (scalar_clock)
  );

  clock_gate u_first_channel_gate (
    .clock       (clock),
    .enable      (first_channel_enable),
    .test_enable (scan_en),
    .gated_clock (first_channel_clock)
  );

  logic [15:0]       shadow_gain_target;
  logic [3:0]        shadow_integration_shift;
  logic [4:0]        shadow_group_count;
  logic [15:0]       shadow_station;
  logic [7:0]        shadow_beam;
  logic [31:0]       shadow_sample_count;
  logic [23:0][15:0] shadow_first_channel;

  always_ff @(posedge scalar_clock or negedge reset_n) begin
    if (!reset_n) begin
      shadow_gain_target       <= RESET_GAIN_TARGET;
      shadow_integration_shift <= RESET_INTEGRATION;
      shadow_group_count       <= RESET_GROUP_COUNT;
      shadow_station           <= '0;
      shadow_beam              <= '0;
      shadow_sample_count      <= '0;
    end else begin
      case (config_address)
        ADDRESS_GAIN_TARGET:  shadow_gain_target       <= config_value[15:0];
        ADDRESS_INTEGRATION:  shadow_integration_shift <= config_value[3:0];
        ADDRESS_GROUP_COUNT:  shadow_group_count       <= clamped_group_count;
        ADDRESS_STATION:      shadow_station           <= config_value[15:0];
        ADDRESS_BEAM:         shadow_beam              <= config_value[7:0];
        ADDRESS_SAMPLE_COUNT: shadow_sample_count      <= config_value;
        default:              ;
      endcase
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : gen_shadow_first_channel
    always_ff @(posedge first_channel_clock or negedge reset_n) begin
      if (!reset_n) begin
        shadow_first_channel[group] <= 16'(8 * group);
      end else if (write_group == 5'(group)) begin
        shadow_first_channel[group] <= config_value[15:0];
      end
    end
  end

  // ==========================================================================
  // Update tracking
  // ==========================================================================

  // A write to an unlisted address has no effect, so it leaves the COMMIT
  // tracking alone as well.

  logic update_complete;
  logic sample_count_written;
  logic apply_update;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      update_complete <= 1'b1;
    end else if (write_listed) begin
      update_complete <= (config_address == ADDRESS_COMMIT);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_count_written <= 1'b0;
    end else if (config_write && (config_address == ADDRESS_SAMPLE_COUNT)) begin
      sample_count_written <= 1'b1;
    end else if (apply_update) begin
      sample_count_written <= 1'b0;
    end
  end

  // ==========================================================================
  // Dropped beat counter
  // ==========================================================================

  logic [15:0] dropped_beat_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dropped_beat_count <= '0;
    end else if (beat_dropped && (dropped_beat_count != 16'hFFFF)) begin
      dropped_beat_count <= dropped_beat_count + 16'd1;
    end
  end

  // ==========================================================================
  // Set index
  // ==========================================================================

  // A first beat after a COMMIT, or with no write since reset, moves to the
  // other set and loads it from the shadows. Any other first beat keeps the
  // set in use, which holds exactly the fields that it would have copied.
  // The first beat already carries its index at stage 0, and the set it
  // names is loaded on the next edge, before any stage reads it.

  logic current_index;

  assign apply_update = beat_first && update_complete;
  assign set_index    = current_index ^ apply_update;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      current_index <= 1'b0;
    end else if (apply_update) begin
      current_index <= !current_index;
    end
  end

  assign group_count_current = group_count[current_index];

  // ==========================================================================
  // Set store
  // ==========================================================================

  // Each set loads once a frame at most, on its own gated clock
  for (genvar index = 0; index < 2; index++) begin : gen_set
    logic load;
    logic set_enable;
    logic set_clock;

    assign load       = apply_update && (current_index != 1'(index));
    assign set_enable = load || !reset_n;

    clock_gate u_set_gate (
      .clock       (clock),
      .enable      (set_enable),
      .test_enable (scan_en),
      .gated_clock (set_clock)
    );

    always_ff @(posedge set_clock or negedge reset_n) begin
      if (!reset_n) begin
        gain_target[index]       <= RESET_GAIN_TARGET;
        integration_shift[index] <= RESET_INTEGRATION;
        group_count[index]       <= RESET_GROUP_COUNT;
        station[index]           <= '0;
        beam[index]              <= '0;
        for (int group = 0; group < GROUPS; group++) begin
          first_channel[index][group] <= 16'(8 * group);
        end
      end else begin
        gain_target[index]       <= shadow_gain_target;
        integration_shift[index] <= shadow_integration_shift;
        group_count[index]       <= shadow_group_count;
        station[index]           <= shadow_station;
        beam[index]              <= shadow_beam;
        first_channel[index]     <= shadow_first_channel;
      end
    end
  end

  // ==========================================================================
  // Frame sample count and dropped beats
  // ==========================================================================

  // One entry is enough: the writer copies it seven edges after the first
  // beat, and the next first beat comes at least eight cycles later.

  // Both sums are formed ahead of the select, so that the first beat's
  // select, late in the cycle, passes no adder.

  logic        take_shadow_count;
  logic [31:0] next_sample_count;
  logic [31:0] following_sample_count;
  logic [31:0] shadow_count_after;
  logic [31:0] following_count_after;
  logic [31:0] next_count_after;

  assign take_shadow_count     = apply_update && sample_count_written;
  assign shadow_count_after    = shadow_sample_count + FRAME_SAMPLES;
  assign following_count_after = following_sample_count + FRAME_SAMPLES;

  assign next_sample_count = take_shadow_count ? shadow_sample_count : following_sample_count;
  assign next_count_after  = take_shadow_count ? shadow_count_after  : following_count_after;

  logic frame_enable;
  logic frame_clock;

  assign frame_enable = beat_first || !reset_n;

  clock_gate u_frame_gate (
    .clock       (clock),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clock (frame_clock)
  );

  always_ff @(posedge frame_clock or negedge reset_n) begin
    if (!reset_n) begin
      following_sample_count <= '0;
      frame_sample_count     <= '0;
      frame_dropped_beats    <= '0;
    end else begin
      following_sample_count <= next_count_after;
      frame_sample_count     <= next_sample_count;
      frame_dropped_beats    <= dropped_beat_count;
    end
  end

endmodule
