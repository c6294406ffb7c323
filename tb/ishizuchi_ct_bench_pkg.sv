// ============================================================================
// ishizuchi_ct_bench_pkg.sv   Reference model for the top-level testbench
// ============================================================================

package ishizuchi_ct_bench_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int PAIRS        = 96;
  localparam int SAMPLES      = 16;
  localparam int GROUPS       = 24;
  localparam int PACKET_BEATS = 33;

  // A frame with fewer beats than this still unaccounted on the link may or
  // may not have left its buffer (FIFO, read pipeline and synchronizers), so
  // an ownership decision that depends on it cannot be predicted.
  localparam int OWNERSHIP_MARGIN = 24;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  // An optional beat is one that the link side may still send after a
  // core reset, or may have dropped.
  typedef struct packed {
    logic [127:0] data;
    logic         last;
    bit           optional;
    int           frame;
    int           packet;
    int           beat;
  } link_beat_t;

  typedef struct packed {
    logic [15:0]             target;
    logic [3:0]              shift;
    logic [7:0]              groups;
    logic [15:0]             station;
    logic [7:0]              beam;
    logic [31:0]             sample_count;
    logic [GROUPS-1:0][15:0] first_channel;
    logic [15:0]             dropped_beats;
    logic [7:0]              dropped_frames;
  } frame_set_t;

  // --------------------------------------------------------------------------
  // Arithmetic of one lane and polarization
  // --------------------------------------------------------------------------
  function automatic logic [7:0] requantize(longint component, longint gain);
    longint scaled;
    longint rounded;
    scaled  = component * gain;
    rounded = (scaled + 64'sh7FFF + ((scaled >>> 16) & 64'sd1)) >>> 16;
    if (rounded > 127) begin
      rounded = 127;
    end
    if (rounded < -128) begin
      rounded = -128;
    end
    return rounded[7:0];
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================
  class reference_model;

    // shadow registers and update tracking
    frame_set_t shadow;
    bit         any_write;
    bit         last_write_commit;
    bit         count_written;

    // set named by the latest first beat
    frame_set_t active;

    // counters
    int dropped_beats;
    int dropped_frames;

    // lane state per pair: newest and older write, [lane][polarization][pair]
    bit     newest_valid [PAIRS];
    bit     older_valid  [PAIRS];
    longint newest_cycle [PAIRS];
    int     newest_power [2][2][PAIRS];
    int     newest_gain  [2][2][PAIRS];
    int     older_power  [2][2][PAIRS];
    int     older_gain   [2][2][PAIRS];

    // buffers and writer
    int          buffer_frame [2];
    logic [63:0] buffer_word  [2][PAIRS][SAMPLES];
    bit          writer_filling;
    int          writer_buffer;
    int          writer_count;

    // frames, by number of their first beat
    int         frame_count;
    frame_set_t frame_label     [int];
    longint     frame_start     [int];
    int         frame_total     [int];
    int         frame_accounted [int];
    int         frame_errors    [int];
    int         frame_skipped   [int];
    bit         frame_read_out  [int];

    // predicted link beats, in order
    link_beat_t produced [$];

    // buffers held by a frame are taken as drained at the next first beat
    bit assume_drained;

    // writer decision of the latest first beat, for the log
    string decision;

    // statistics
    int accepted_beats;
    int ignored_beats;
    int config_writes;
    int frames_started;
    int frames_completed;
    int frames_restarted;
    int frames_refused;
    int ambiguous_decisions;
    int spacing_seen [8];

    function new();
      frame_count    = 0;
      assume_drained = 0;
      clear_statistics();
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < PAIRS; p++) begin
          for (int t = 0; t < SAMPLES; t++) begin
            buffer_word[b][p][t] = '0;
          end
        end
      end
      reset();
    endfunction

    function void clear_statistics();
      accepted_beats      = 0;
      ignored_beats       = 0;
      config_writes       = 0;
      frames_started      = 0;
      frames_completed    = 0;
      frames_restarted    = 0;
      frames_refused      = 0;
      ambiguous_decisions = 0;
      for (int i = 0; i < 8; i++) begin
        spacing_seen[i] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------
    function frame_set_t reset_set();
      frame_set_t value;
      value.target       = 16'd2048;
      value.shift        = 4'd4;
      value.groups       = 8'd24;
      value.station      = '0;
      value.beam         = '0;
      value.sample_count = '0;
      for (int g = 0; g < GROUPS; g++) begin
        value.first_channel[g] = 16'(8 * g);
      end
      value.dropped_beats  = '0;
      value.dropped_frames = '0;
      return value;
    endfunction

    function void reset();
      decision          = "";
      shadow            = reset_set();
      any_write         = 0;
      last_write_commit = 0;
      count_written     = 0;
      dropped_beats     = 0;
      dropped_frames    = 0;

      // The count before the first frame is taken as -16, so that the first
      // frame gets 0 unless a committed write sets another.
      active              = reset_set();
      active.sample_count = 32'hFFFF_FFF0;

      for (int p = 0; p < PAIRS; p++) begin
        newest_valid[p] = 0;
        older_valid[p]  = 0;
        newest_cycle[p] = 0;
        for (int lane = 0; lane < 2; lane++) begin
          for (int pol = 0; pol < 2; pol++) begin
            newest_power[lane][pol][p] = 0;
            newest_gain[lane][pol][p]  = 256;
            older_power[lane][pol][p]  = 0;
            older_gain[lane][pol][p]   = 256;
          end
        end
      end
      buffer_frame[0] = -1;
      buffer_frame[1] = -1;
      writer_filling  = 0;
      writer_buffer   = 0;
      writer_count    = 0;
    endfunction

    // ------------------------------------------------------------------------
    // One beat captured by the port register
    // ------------------------------------------------------------------------
    function void capture(longint cycle, bit cfg, logic [7:0] channel, logic [3:0] sample,
                          logic [127:0] data);
      int pair;
      if (cfg) begin
        config_write(data[39:32], data[31:0]);
        return;
      end
      pair = int'(channel >> 1);
      if (channel == 8'd0 && sample == 4'd0) begin
        start_frame(cycle);
      end else if (channel[0] || pair >= 4 * int'(active.groups)) begin
        if (dropped_beats < 65535) begin
          dropped_beats++;
        end
        ignored_beats++;
        return;
      end
      lane_beat(cycle, pair, int'(sample), data);
    endfunction

    // ------------------------------------------------------------------------
    // Configuration write
    // ------------------------------------------------------------------------
    function void config_write(logic [7:0] address, logic [31:0] value);
      int count;
      if (address == 8'h00) begin
        shadow.target = value[15:0];
      end else if (address == 8'h01) begin
        shadow.shift = value[3:0];
      end else if (address == 8'h02) begin
        count = int'(value[4:0]);
        if (count == 0) begin
          count = 1;
        end
        if (count > GROUPS) begin
          count = GROUPS;
        end
        shadow.groups = 8'(count);
      end else if (address == 8'h03) begin
        shadow.station = value[15:0];
      end else if (address == 8'h04) begin
        shadow.beam = value[7:0];
      end else if (address == 8'h05) begin
        shadow.sample_count = value;
        count_written       = 1;
      end else if (address == 8'h06) begin
      end else if (address >= 8'h20 && address < 8'h20 + GROUPS) begin
        shadow.first_channel[address - 8'h20] = value[15:0];
      end else begin
        return;
      end
      any_write         = 1;
      last_write_commit = (address == 8'h06);
      config_writes++;
    endfunction

    // ------------------------------------------------------------------------
    // First beat: set load and writer ownership
    // ------------------------------------------------------------------------
    function void start_frame(longint cycle);
      frame_set_t loaded;
      bit         apply;
      int         frame;
      int         choice;

      // set load
      apply  = last_write_commit || !any_write;
      loaded = apply ? shadow : active;
      if (apply && count_written) begin
        loaded.sample_count = shadow.sample_count;
      end else begin
        loaded.sample_count = active.sample_count + 32'd16;
      end
      if (apply) begin
        count_written = 0;
      end
      loaded.dropped_beats = 16'(dropped_beats);
      active               = loaded;

      frame = frame_count;
      frame_count++;
      frames_started++;
      frame_start[frame] = cycle;

      // writer
      decision = "";
      if (writer_filling) begin
        decision = $sformatf("frame %0d restarts the buffer of frame %0d", frame,
                             buffer_frame[writer_buffer]);
        count_dropped_frame();
        frames_restarted++;
        buffer_frame[writer_buffer] = frame;
        writer_count                = 0;
      end else begin
        choice = free_buffer();
        if (choice < 0) begin
          decision = $sformatf({"frame %0d refused, buffers hold frame %0d (%0d of %0d beats out)",
                                " and frame %0d (%0d of %0d)"}, frame, buffer_frame[0], frame_accounted[buffer_frame[0]],
                               frame_total[buffer_frame[0]], buffer_frame[1],
                               frame_accounted[buffer_frame[1]], frame_total[buffer_frame[1]]);
          count_dropped_frame();
          frames_refused++;
          return;
        end
        writer_filling       = 1;
        writer_buffer        = choice;
        writer_count         = 0;
        buffer_frame[choice] = frame;
      end
      frame_label[frame]                = active;
      frame_label[frame].dropped_frames = 8'(dropped_frames);
    endfunction

    function void count_dropped_frame();
      if (dropped_frames < 255) begin
        dropped_frames++;
      end
    endfunction

    // A held buffer is free once every beat of its frame has been seen on
    // the link (or dropped there by a link reset).
    function int free_buffer();
      int frame;
      int choice;
      bit unsure;
      choice = -1;
      unsure = 0;
      for (int b = 0; b < 2; b++) begin
        frame = buffer_frame[b];
        if (frame >= 0 && (assume_drained || frame_read_out[frame] ||
                           frame_accounted[frame] >= frame_total[frame])) begin
          buffer_frame[b] = -1;
          frame           = -1;
        end
        if (frame < 0) begin
          if (choice < 0) begin
            choice = b;
          end
        end else if (frame_accounted[frame] >= frame_total[frame] - OWNERSHIP_MARGIN) begin
          unsure = 1;
        end
      end
      if (choice < 0 && unsure) begin
        ambiguous_decisions++;
      end
      return choice;
    endfunction

    // The final beat of a frame is on the link, so its buffer has been read.
    function void note_presented(int frame);
      if (frame >= 0 && frame_total.exists(frame) &&
          frame_accounted[frame] == frame_total[frame] - 1) begin
        frame_read_out[frame] = 1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Accepted data beat: state loop, requantizer, writer
    // ------------------------------------------------------------------------
    function void lane_beat(longint cycle, int pair, int sample, logic [127:0] data);
      logic [63:0] word;
      bit          from_newest;
      bit          from_older;
      longint      gap;
      longint      component_re;
      longint      component_im;
      longint      square;
      longint      power;
      longint      gain;
      longint      power_next;
      longint      estimate;
      longint      gain_next;
      int          new_power [2][2];
      int          new_gain  [2][2];
      int          base;

      accepted_beats++;
      if (newest_valid[pair]) begin
        gap = cycle - newest_cycle[pair];
        spacing_seen[gap > 7 ? 7 : int'(gap)]++;
      end

      // state source
      from_newest = newest_valid[pair] && (newest_cycle[pair] <= cycle - 2);
      from_older  = !from_newest && newest_valid[pair] && older_valid[pair];

      for (int lane = 0; lane < 2; lane++) begin
        for (int pol = 0; pol < 2; pol++) begin
          base         = 64 * lane + 32 * pol;
          component_re = longint'($signed(data[base +: 16]));
          component_im = longint'($signed(data[base + 16 +: 16]));
          if (from_newest) begin
            power = newest_power[lane][pol][pair];
            gain  = newest_gain[lane][pol][pair];
          end else if (from_older) begin
            power = older_power[lane][pol][pair];
            gain  = older_gain[lane][pol][pair];
          end else begin
            power = 0;
            gain  = 256;
          end

          // power update and gain step
          square     = (component_re * component_re + component_im * component_im) >>> 12;
          power_next = power + ((square - power) >>> active.shift);
          estimate   = ((power_next >>> 8) * ((gain * gain) >>> 8)) >>> 4;
          gain_next  = gain;
          if (estimate > longint'(active.target) && gain > 1) begin
            gain_next = gain - 1;
          end else if (estimate < longint'(active.target) && gain < 4095) begin
            gain_next = gain + 1;
          end
          new_power[lane][pol] = int'(power_next);
          new_gain[lane][pol]  = int'(gain_next);

          // requantized sample
          word[32 * lane + 16 * pol +: 8]     = requantize(component_re, gain_next);
          word[32 * lane + 16 * pol + 8 +: 8] = requantize(component_im, gain_next);
        end
      end

      // state history
      if (newest_valid[pair]) begin
        older_valid[pair] = 1;
        for (int lane = 0; lane < 2; lane++) begin
          for (int pol = 0; pol < 2; pol++) begin
            older_power[lane][pol][pair] = newest_power[lane][pol][pair];
            older_gain[lane][pol][pair]  = newest_gain[lane][pol][pair];
          end
        end
      end
      newest_valid[pair] = 1;
      newest_cycle[pair] = cycle;
      for (int lane = 0; lane < 2; lane++) begin
        for (int pol = 0; pol < 2; pol++) begin
          newest_power[lane][pol][pair] = new_power[lane][pol];
          newest_gain[lane][pol][pair]  = new_gain[lane][pol];
        end
      end

      // writer
      if (writer_filling) begin
        buffer_word[writer_buffer][pair][sample] = word;
        writer_count++;
        if (writer_count == 64 * int'(active.groups)) begin
          writer_filling = 0;
          emit_frame(buffer_frame[writer_buffer], writer_buffer);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Packets of a full buffer
    // ------------------------------------------------------------------------
    function void emit_frame(int frame, int buffer);
      frame_set_t label;
      link_beat_t beat;
      int         pair;
      label = frame_label[frame];
      frames_completed++;
      frame_total[frame]     = PACKET_BEATS * int'(label.groups);
      frame_accounted[frame] = 0;
      frame_errors[frame]    = 0;
      frame_skipped[frame]   = 0;
      frame_read_out[frame]  = 0;
      for (int g = 0; g < int'(label.groups); g++) begin
        beat.optional = 0;
        beat.frame    = frame;
        beat.packet   = g;
        beat.beat     = 0;
        beat.last     = 0;
        beat.data     = {label.sample_count, label.station, label.beam, label.first_channel[g],
                         8'(g), label.groups, label.dropped_frames, label.dropped_beats, 16'h0000};
        produced.push_back(beat);
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 8; j++) begin
            pair        = 4 * g + i;
            beat.beat   = 1 + 8 * i + j;
            beat.last   = (i == 3 && j == 7);
            beat.data   = {buffer_word[buffer][pair][2 * j + 1], buffer_word[buffer][pair][2 * j]};
            produced.push_back(beat);
          end
        end
      end
    endfunction

  endclass

endpackage
