// ============================================================================
// ishizuchi_ct_tb.sv   Self-checking top-level testbench
// ============================================================================

module ishizuchi_ct_tb;

  import ishizuchi_ct_bench_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam realtime DRIVE_DELAY  = 1.0;
  localparam realtime READY_DELAY  = 1.0;
  localparam realtime RESET_LENGTH = 200.0;
  localparam realtime EDGE_GUARD   = 0.3;

  // The link monitor samples this long before each rising edge of link_clk,
  // the values that the edge itself takes. It must stay below EDGE_GUARD, so
  // that no bench action falls between the sample and the edge.
  localparam realtime SAMPLE_LEAD  = 0.2;

  // core_clk stays stopped until core_rst_n rises, and the core reset is
  // released through a two-flop synchronizer on it, so a beat on either of
  // the first two edges of the selected clock after the rise is ignored.
  localparam int IGNORED_EDGES = 5;

  localparam int READY_RANDOM      = 0;
  localparam int READY_LOW         = 1;
  localparam int READY_HOLD_HEADER = 2;
  localparam int READY_HOLD_LAST   = 3;
  localparam int READY_HIGH        = 4;

  localparam int ORDER_SEQUENTIAL = 0;
  localparam int ORDER_ROTATE     = 1;
  localparam int ORDER_RANDOM     = 2;

  localparam int IDLE_NONE     = 0;
  localparam int IDLE_WORKLOAD = 1;
  localparam int IDLE_RANDOM   = 2;

  localparam int WHEN_STREAMING   = 0;
  localparam int WHEN_STALLED     = 1;
  localparam int WHEN_HEADER_HELD = 2;
  localparam int WHEN_LAST_HELD   = 3;
  localparam int WHEN_GAP         = 4;
  localparam int WHEN_IDLE        = 5;
  localparam int WHEN_FIRST_BEATS = 6;

  // Link reset: packets the reader may start in 200 ns plus 4 cycles, the
  // packet in the packetizer and the tail of one in the FIFO.
  localparam int RESYNC_PACKET_LIMIT = 4;

  // Core resets placed late in a packet: link_clk edges of backpressure that
  // fill the FIFO behind the port, and packets let past while waiting for a
  // gap on the port at the wanted beat.
  localparam int CUT_STALL_EDGES = 16;
  localparam int CUT_ATTEMPTS    = 120;

  localparam int STIM_WORDS   = 262144;
  localparam int EXPECT_WORDS = 131072;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic [127:0] bf_data    = '0;
  logic [7:0]   bf_channel = '0;
  logic [3:0]   bf_sample  = '0;
  logic         bf_cfg     = 1'b0;
  logic         bf_valid   = 1'b0;
  logic [127:0] link_data;
  logic         link_valid;
  logic         link_last;
  logic         link_ready = 1'b0;
  logic         clk_800    = 1'b0;
  logic         clk_640    = 1'b0;
  logic         link_clk   = 1'b0;
  logic         scan_clk   = 1'b0;
  logic         rate_sel   = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         link_rst_n = 1'b1;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [7:0]   scan_in    = '0;
  logic [7:0]   scan_out;

  ishizuchi_ct dut (
    .bf_data    (bf_data),
    .bf_channel (bf_channel),
    .bf_sample  (bf_sample),
    .bf_cfg     (bf_cfg),
    .bf_valid   (bf_valid),
    .link_data  (link_data),
    .link_valid (link_valid),
    .link_last  (link_last),
    .link_ready (link_ready),
    .clk_800    (clk_800),
    .clk_640    (clk_640),
    .link_clk   (link_clk),
    .scan_clk   (scan_clk),
    .rate_sel   (rate_sel),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  reference_model model;

  string   test_name;
  int      seed;
  realtime period_800;
  realtime period_640;
  realtime period_link;
  realtime offset_800;
  realtime offset_640;
  realtime offset_link;
  realtime watchdog_ns;
  bit      clocks_enabled = 1'b0;

  // errors, by phase
  string phase;
  int    errors;
  int    phase_errors [string];
  string phase_order [$];

  // requested values of the control inputs
  bit      request_rate_sel;
  bit      request_core_rst_n;
  bit      request_link_rst_n;
  event    control_drive;
  event    beamformer_drive;

  // beamformer driver
  longint  core_cycle;
  int      edges_since_release;
  realtime core_release_time;
  bit      driven_valid;
  bit      driven_cfg;
  logic [7:0]   driven_channel;
  logic [3:0]   driven_sample;
  logic [127:0] driven_data;
  int      ignored_in_reset;
  bit      vectors_mode;
  bit      driver_busy;
  bit      first_access_pending;

  // link checker
  link_beat_t expected [$];
  link_beat_t side_expected [$];
  link_beat_t flushed [$];
  bit         link_sample;
  bit         sampled_valid;
  bit         in_packet;
  int         port_beats;
  bit         holding;
  logic [127:0] held_data;
  logic       held_last;
  int         link_edges_after_release;
  int         power_up_edges;
  bit         resync_pending;
  bit         first_after_release_pending;
  int         first_transfer_edge;
  longint     transfers;
  longint     packets_seen;
  int         zero_beats_seen;
  int         fill_beats_seen;
  int         tail_beats_seen;
  int         packets_skipped;
  int         core_resets;
  int         link_resets;
  int         ready_mode;
  int         ready_percent;
  int         ready_override;
  bit         ready_forced;
  realtime    trace_from;
  realtime    trace_to;

  // traffic knobs
  int       order_mode;
  int       minimum_spacing;
  int       idle_mode;
  int       idle_percent;
  int       idle_after_sample;
  int       tag_percent;
  bit       tag_before_first;
  bit       zero_data;
  longint   workload_sample;
  longint   last_capture [PAIRS];
  int       amplitude_bits [PAIRS];
  logic [39:0] inside_writes [$];
  bit       traffic_stop;
  bit       traffic_running;
  bit       cut_done;

  // ==========================================================================
  // Bench procedures
  // ==========================================================================
  // Held in a class so that the simulator builds one copy of each task
  // instead of inlining it at every call.
  class bench_procedures;

    // ========================================================================
    // Reporting
    // ========================================================================
    function void report_error(string message);
      errors++;
      if (!phase_errors.exists(phase)) begin
        phase_errors[phase] = 0;
        phase_order.push_back(phase);
      end
      phase_errors[phase]++;
      if (phase_errors[phase] <= 6) begin
        $display("ERROR %0.3f ns [%s] %s", $realtime, phase, message);
      end
      if (errors >= 200) begin
        $display("BENCH FAIL stopped after %0d errors", errors);
        $finish;
      end
    endfunction

    function void set_phase(string name);
      phase = name;
      $display("PHASE %0.3f ns %s", $realtime, name);
    endfunction

    function string describe(link_beat_t beat);
      if (beat.frame == -1) begin
        return beat.last ? "zero beat after core reset" :
                           "zero beat without link_last after core reset";
      end
      if (beat.frame < 0) begin
        return $sformatf("vector beat %0d", PACKET_BEATS * beat.packet + beat.beat);
      end
      return $sformatf("frame %0d packet %0d beat %0d", beat.frame, beat.packet, beat.beat);
    endfunction

    task finish_run();
      $display("SUMMARY test=%s seed=%0d core_cycles=%0d transfers=%0d packets=%0d",
               test_name, seed, core_cycle, transfers, packets_seen);
      $display("SUMMARY frames started=%0d completed=%0d restarted=%0d refused=%0d",
               model.frames_started, model.frames_completed, model.frames_restarted,
               model.frames_refused);
      $display("SUMMARY beats accepted=%0d dropped_tags=%0d config=%0d ignored_in_reset=%0d",
               model.accepted_beats, model.ignored_beats, model.config_writes, ignored_in_reset);
      $display("SUMMARY resets core=%0d link=%0d zero_beats=%0d tail_beats=%0d link_dropped_packets=%0d",
               core_resets, link_resets, zero_beats_seen, tail_beats_seen, packets_skipped);
      $display("FIGURE cycles %0d", core_cycle);
      if (model.ambiguous_decisions > 0) begin
        phase = "bench";
        report_error($sformatf("%0d buffer decisions fell inside the ownership margin",
                               model.ambiguous_decisions));
      end
      foreach (phase_order[i]) begin
        $display("MISS %s errors=%0d", phase_order[i], phase_errors[phase_order[i]]);
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", errors);
      end
      $finish;
    endtask

    // ========================================================================
    // Clocks
    // ========================================================================
    function bit near_edge(realtime moment, realtime offset, realtime period);
      real position;
      real fraction;
      position = (moment - offset) / (period / 2.0);
      fraction = position - $floor(position);
      return (fraction * period / 2.0 < EDGE_GUARD) ||
             ((1.0 - fraction) * period / 2.0 < EDGE_GUARD);
    endfunction

    function bit quiet(realtime moment);
      return !near_edge(moment, offset_800, period_800) &&
             !near_edge(moment, offset_640, period_640) &&
             !near_edge(moment, offset_link, period_link);
    endfunction

    task wait_quiet();
      while (!quiet($realtime)) begin
        #0.05;
      end
    endtask

    function realtime source_period();
      return rate_sel ? period_640 : period_800;
    endfunction

    // ========================================================================
    // Link side: checker
    // ========================================================================
    function void account(link_beat_t beat, bit skipped);
      if (beat.frame >= 0 && model.frame_accounted.exists(beat.frame)) begin
        model.frame_accounted[beat.frame]++;
        if (skipped) begin
          model.frame_skipped[beat.frame]++;
        end
      end
    endfunction

    // First beat after a link reset: it must open a packet that was due, and
    // the packets before it are taken as dropped whole.
    function void resynchronize(logic [127:0] data);
      int found;
      int skipped;
      link_beat_t beat;
      found   = -1;
      skipped = 0;
      for (int i = 0; i < expected.size(); i++) begin
        if (expected[i].beat == 0 && expected[i].frame >= 0) begin
          if (expected[i].data == data) begin
            found = i;
            break;
          end
          skipped++;
        end
      end
      if (found < 0) begin
        report_error($sformatf("after link reset: beat %032h opens no packet that was due", data));
        return;
      end
      for (int i = 0; i < found; i++) begin
        beat = expected.pop_front();
        account(beat, 1);
      end
      packets_skipped += skipped;
      $display("NOTE %0.3f ns link reset dropped %0d whole packets", $realtime, skipped);
      if (skipped > RESYNC_PACKET_LIMIT) begin
        report_error($sformatf("link reset dropped %0d packets, at most %0d can have started",
                               skipped, RESYNC_PACKET_LIMIT));
      end
    endfunction

    // Names a beat that the link had queued before a core reset emptied it.
    function string flushed_note(logic [127:0] data);
      for (int i = 0; i < flushed.size(); i++) begin
        if (flushed[i].data == data) begin
          return $sformatf(" (queued before the core reset: %s)", describe(flushed[i]));
        end
      end
      return flushed.size() > 0 ? " (not among the beats queued before the core reset)" : "";
    endfunction

    // Core reset tail: the beats that the link side did not take, and the
    // end beat when no packet is left open. A packet that has had 32 beats
    // gets a zero beat without link_last ahead of its end beat.
    function void skip_reset_tail(logic [127:0] data, logic last);
      if (expected.size() > 0 && expected[0].optional &&
          (data !== expected[0].data || last !== expected[0].last)) begin
        while (expected.size() > 0 && expected[0].optional) begin
          void'(expected.pop_front());
        end
      end
      if (expected.size() > 0 && expected[0].frame == -1 && !in_packet) begin
        void'(expected.pop_front());
      end
      if (expected.size() > 0 && expected[0].frame == -1 && expected[0].last && in_packet &&
          port_beats == PACKET_BEATS - 1) begin
        expected.push_front(reset_zero_beat(1'b0));
      end
    endfunction

    function link_beat_t reset_zero_beat(logic last);
      link_beat_t beat;
      beat.data     = '0;
      beat.last     = last;
      beat.optional = 0;
      beat.frame    = -1;
      beat.packet   = -1;
      beat.beat     = -1;
      return beat;
    endfunction

    // A whole packet has 33 beats with link_last on the 33rd. A packet that
    // ends on a zero beat of a core reset is a cut one, and its link_last
    // must fall on another beat.
    function void count_packet_beat(logic last, bit cut);
      port_beats++;
      if (!last) begin
        return;
      end
      if (cut && port_beats == PACKET_BEATS) begin
        report_error($sformatf("packet cut by a core reset has link_last on beat %0d, as a whole packet",
                               port_beats));
      end else if (!cut && port_beats != PACKET_BEATS) begin
        report_error($sformatf("packet has link_last on beat %0d instead of beat %0d",
                               port_beats, PACKET_BEATS));
      end
      port_beats = 0;
    endfunction

    function void check_transfer(logic [127:0] data, logic last);
      link_beat_t beat;
      transfers++;
      if (resync_pending) begin
        resync_pending = 0;
        resynchronize(data);
      end
      skip_reset_tail(data, last);
      if (expected.size() == 0) begin
        report_error($sformatf("beat not predicted: data %032h last %0b%s", data, last,
                               flushed_note(data)));
        count_packet_beat(last, 0);
        in_packet = !last;
        return;
      end
      beat = expected.pop_front();
      account(beat, 0);
      if (data !== beat.data || last !== beat.last) begin
        report_error($sformatf("%s: got %032h last %0b, expected %032h last %0b%s",
                               describe(beat), data, last, beat.data, beat.last,
                               beat.frame == -1 ? flushed_note(data) : ""));
        if (beat.frame >= 0 && model.frame_errors.exists(beat.frame)) begin
          model.frame_errors[beat.frame]++;
        end
      end
      if (beat.optional) begin
        tail_beats_seen++;
      end
      if (beat.frame == -1) begin
        zero_beats_seen++;
        if (!beat.last) begin
          fill_beats_seen++;
        end
      end else if (beat.last) begin
        packets_seen++;
      end
      count_packet_beat(last, beat.frame == -1);
      in_packet = !last;
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================
    // Core reset: the beat on the link, if any, is still transferred, and up
    // to two further beats that the link side took before it saw the reset
    // follow in order. A packet left open after them is closed by one beat of
    // zero data with link_last, and one without link_last goes first where
    // the packet has had 32 beats (see skip_reset_tail). With both resets
    // nothing more is sent.
    function void checker_core_reset(bit with_link);
      link_beat_t tail [$];
      bit         presented;
      int         further;
      presented      = link_valid && link_rst_n && !with_link;
      further        = 0;
      resync_pending = 0;
      tail.delete();
      flushed.delete();

      // beat on the port
      if (presented && expected.size() > 0) begin
        tail.push_back(expected.pop_front());
      end

      // beats the link side may have taken, then the discarded ones
      while (expected.size() > 0) begin
        if (!with_link && further < 2 && expected[0].frame != -1) begin
          tail.push_back(expected[0]);
          tail[tail.size() - 1].optional = 1;
          further++;
        end else if (flushed.size() < 8) begin
          flushed.push_back(expected[0]);
        end
        void'(expected.pop_front());
      end
      if (with_link) begin
        in_packet  = 0;
        port_beats = 0;
        return;
      end

      // end beat, due only if a packet is still open when it is reached
      tail.push_back(reset_zero_beat(1'b1));
      foreach (tail[i]) begin
        expected.push_back(tail[i]);
      end
      $display("NOTE %0.3f ns core reset: beat presented %0b, packet open %0b after %0d beats, further beats allowed %0d",
               $realtime, presented, in_packet, port_beats, further);
    endfunction

    // Whether a predicted beat must still come. Beats of a core reset tail may
    // be missing, and its end beat is due only while a packet is open.
    function bit beats_due();
      foreach (expected[i]) begin
        if (expected[i].frame == -1) begin
          if (in_packet) begin
            return 1;
          end
        end else if (!expected[i].optional) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Link reset: the packet open on the link is abandoned, and the stream
    // resumes at a packet boundary.
    function void checker_link_reset(bit with_core);
      link_beat_t beat;
      if (!with_core && in_packet) begin
        while (expected.size() > 0) begin
          beat = expected.pop_front();
          account(beat, 1);
          if (beat.last) begin
            break;
          end
        end
      end
      in_packet                   = 0;
      port_beats                  = 0;
      holding                     = 0;
      resync_pending              = !with_core;
      first_after_release_pending = 1;
    endfunction

    task pulse_resets(input bit core, input bit link);
      realtime release_at;
      wait_quiet();
      release_at = $realtime + RESET_LENGTH + real'($urandom_range(0, 3000)) / 1000.0;
      while (!quiet(release_at)) begin
        release_at = release_at + 0.05;
      end
      if (core) begin
        core_release_time = release_at;
        checker_core_reset(link);
        model.reset();
        request_core_rst_n = 1'b0;
        core_resets++;
      end
      if (link) begin
        checker_link_reset(core);
        power_up_edges     = 1000;
        request_link_rst_n = 1'b0;
        link_resets++;
      end
      -> control_drive;
      #0.1;
      if (link && link_valid !== 1'b0) begin
        report_error("link_valid did not fall at once with link_rst_n");
      end
      #(release_at - $realtime - 20.0);
      ready_forced = link;
      #(release_at - $realtime);
      if (link) begin
        request_link_rst_n = 1'b1;
      end
      if (core) begin
        request_core_rst_n   = 1'b1;
        edges_since_release  = 0;
        first_access_pending = 1;
      end
      -> control_drive;
    endtask

    // Both resets asserted together from the start, released apart.
    task power_up(input bit mode_b);
      request_rate_sel   = mode_b;
      request_core_rst_n = 1'b0;
      request_link_rst_n = 1'b0;
      -> control_drive;
      model.reset();
      #(RESET_LENGTH + 50.0 + real'($urandom_range(0, 20000)) / 1000.0);
      wait_quiet();
      request_link_rst_n = 1'b1;
      -> control_drive;
      #(real'($urandom_range(100, 9000)) / 1000.0);
      wait_quiet();
      request_core_rst_n   = 1'b1;
      edges_since_release  = 0;
      first_access_pending = 1;
      -> control_drive;
    endtask

    // ========================================================================
    // Beamformer driver
    // ========================================================================
    task wait_source_edge();
      if (rate_sel) begin
        @(posedge clk_640);
      end else begin
        @(posedge clk_800);
      end
    endtask

    function void move_predictions();
      while (model.produced.size() > 0) begin
        if (vectors_mode) begin
          side_expected.push_back(model.produced.pop_front());
        end else begin
          expected.push_back(model.produced.pop_front());
        end
      end
    endfunction

    // One source cycle: the beat driven last cycle is captured at this edge,
    // and the next one is driven shortly after it. A beat that would land
    // inside the release window is held back (held = 1).
    task bf_step(input bit valid, input bit cfg, input logic [7:0] channel,
                 input logic [3:0] sample, input logic [127:0] data,
                 input bit junk, output bit held, output bit alive);
      int landing;
      if (driver_busy) begin
        report_error("two processes drive the beamformer at once");
      end
      driver_busy = 1;
      wait_source_edge();
      core_cycle++;
      if (core_rst_n && edges_since_release < 1000000) begin
        edges_since_release++;
      end

      // capture
      if (driven_valid) begin
        if (!core_rst_n || edges_since_release <= IGNORED_EDGES) begin
          ignored_in_reset++;
        end else if (edges_since_release < 8) begin
          report_error("bench drove a beat into the release window");
        end else begin
          if (first_access_pending) begin
            first_access_pending = 0;
            $display("NOTE %0.3f ns first access after core reset release at edge %0d",
                     $realtime, edges_since_release);
          end
          model.decision = "";
          model.capture(core_cycle, driven_cfg, driven_channel, driven_sample, driven_data);
          if (model.decision != "") begin
            $display("NOTE %0.3f ns cycle %0d %s", $realtime, core_cycle, model.decision);
          end
          move_predictions();
        end
      end

      // drive, for the edge counted from the release that captures it
      #(DRIVE_DELAY);
      held  = 0;
      alive = core_rst_n;
      if (core_rst_n) begin
        landing = edges_since_release + 1;
      end else if ($realtime + source_period() + EDGE_GUARD >= core_release_time) begin
        landing = 1;
      end else begin
        landing = 0;
      end
      if (valid && landing > (junk ? IGNORED_EDGES : 0) && landing < 8) begin
        held  = !junk && core_rst_n;
        valid = 0;
      end
      if (!valid) begin
        cfg     = $urandom_range(0, 1);
        channel = $urandom_range(0, 255);
        sample  = $urandom_range(0, 15);
        data    = {$urandom, $urandom, $urandom, $urandom};
      end
      driven_valid   = valid;
      driven_cfg     = cfg;
      driven_channel = channel;
      driven_sample  = sample;
      driven_data    = data;
      driver_busy    = 0;
      -> beamformer_drive;
    endtask

    task bf_cycle(input bit valid, input bit cfg, input logic [7:0] channel,
                  input logic [3:0] sample, input logic [127:0] data, output bit alive);
      bit held;
      do begin
        bf_step(valid, cfg, channel, sample, data, 0, held, alive);
      end while (held);
    endtask

    task idle(input int cycles);
      bit held;
      bit alive;
      for (int i = 0; i < cycles; i++) begin
        bf_step(0, 0, 0, 0, '0, 1, held, alive);
      end
    endtask

    // Random beats while the core is in reset, then first beats of a frame on
    // the edges after the release that the core must still ignore.
    task ride_out_core_reset();
      bit held;
      bit alive;
      while (!core_rst_n || edges_since_release < IGNORED_EDGES) begin
        if (core_rst_n || $realtime + 2.0 * source_period() >= core_release_time) begin
          bf_step(1, 0, 8'd0, 4'd0, {$urandom, $urandom, $urandom, $urandom}, 1, held, alive);
        end else begin
          bf_step($urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 255),
                  $urandom_range(0, 15), {$urandom, $urandom, $urandom, $urandom}, 1, held, alive);
        end
      end
    endtask

    task send_config(input logic [7:0] address, input logic [31:0] value, output bit alive);
      logic [127:0] data;
      data        = {$urandom, $urandom, $urandom, $urandom};
      data[39:32] = address;
      data[31:0]  = value;
      bf_cycle(1, 1, $urandom_range(0, 255), $urandom_range(0, 15), data, alive);
    endtask

    task configure(input logic [7:0] address, input logic [31:0] value);
      bit alive;
      send_config(address, value, alive);
    endtask

    // ========================================================================
    // Traffic
    // ========================================================================
    function logic [15:0] random_component(int bits);
      int value;
      if (zero_data || bits <= 0) begin
        return 16'h0000;
      end
      if ($urandom_range(0, 63) == 0) begin
        return $urandom_range(0, 1) ? 16'h8000 : 16'h7FFF;
      end
      value = int'($urandom_range(0, (1 << bits) - 1)) - (1 << (bits - 1));
      return 16'(value);
    endfunction

    function logic [127:0] random_sample(int pair);
      logic [127:0] data;
      for (int i = 0; i < 8; i++) begin
        data[16 * i +: 16] = random_component(amplitude_bits[pair]);
      end
      return data;
    endfunction

    function void set_amplitudes(int low, int high);
      for (int p = 0; p < PAIRS; p++) begin
        amplitude_bits[p] = $urandom_range(low, high);
      end
    endfunction

    task send_tag(input int groups, output bit alive);
      int pair;
      if ($urandom_range(0, 1) == 0) begin
        pair = $urandom_range(4 * groups, 127);
        bf_cycle(1, 0, 8'(2 * pair), $urandom_range(0, 15), random_sample(0), alive);
      end else begin
        bf_cycle(1, 0, 8'(2 * $urandom_range(0, 127) + 1), $urandom_range(0, 15),
                 random_sample(0), alive);
      end
    endtask

    // Samples first_sample to last_sample of a frame of 4G slot pairs, shaped
    // by the traffic knobs. Returns 0 when a core reset cut it short.
    task send_samples(input int groups, input int first_sample, input int last_sample,
                      output bit completed);
      int  order [PAIRS];
      int  count;
      int  pair;
      int  rotation;
      int  swap;
      int  other;
      bit  alive;
      bit  held;
      count = 4 * groups;
      if (tag_before_first && first_sample == 0) begin
        send_tag(groups, alive);
        if (!alive) begin
          completed = 0;
          return;
        end
      end
      for (int t = first_sample; t <= last_sample; t++) begin

        // order within the sample
        rotation = (t == 0) ? 0 : $urandom_range(0, count - 1);
        for (int k = 0; k < count; k++) begin
          order[k] = (order_mode == ORDER_ROTATE) ? (k + rotation) % count : k;
        end
        if (order_mode == ORDER_RANDOM) begin
          for (int k = count - 1; k > 0; k--) begin
            swap        = $urandom_range(0, k);
            other       = order[k];
            order[k]    = order[swap];
            order[swap] = other;
          end
          if (t == 0) begin
            for (int k = 0; k < count; k++) begin
              if (order[k] == 0) begin
                order[k] = order[0];
                order[0] = 0;
              end
            end
          end
        end

        for (int k = 0; k < count; k++) begin
          pair = order[k];
          while (core_cycle + 2 - last_capture[pair] < minimum_spacing) begin
            bf_step(0, 0, 0, 0, '0, 1, held, alive);
          end
          bf_cycle(1, 0, 8'(2 * pair), 4'(t), random_sample(pair), alive);
          if (!alive) begin
            completed = 0;
            return;
          end
          last_capture[pair] = core_cycle + 1;

          // writes right after the first beat
          if (t == 0 && k == 0) begin
            while (inside_writes.size() > 0) begin
              logic [39:0] write;
              write = inside_writes.pop_front();
              send_config(write[39:32], write[31:0], alive);
              if (!alive) begin
                completed = 0;
                return;
              end
            end
          end

          // dropped tags and random gaps
          if (tag_percent > 0 && $urandom_range(0, 99) < tag_percent) begin
            if ($urandom_range(0, 2) == 0) begin
              bf_cycle(1, 0, 8'(2 * pair + 1), 4'(t), random_sample(pair), alive);
            end else begin
              send_tag(groups, alive);
            end
            if (!alive) begin
              completed = 0;
              return;
            end
          end
          if (idle_mode == IDLE_RANDOM && $urandom_range(0, 99) < idle_percent) begin
            idle($urandom_range(1, 3));
          end
        end

        // gap after the sample
        if (idle_mode == IDLE_WORKLOAD) begin
          idle((workload_sample % 5 == 4) ? 20 : 19);
          workload_sample++;
        end
        idle(idle_after_sample);
      end
      completed = 1;
    endtask

    task send_frame(input int groups, input int last_sample, output bit completed);
      send_samples(groups, 0, last_sample, completed);
    endtask

    task send_frames(input int groups, input int frames, input int gap);
      bit completed;
      for (int f = 0; f < frames; f++) begin
        send_frame(groups, 15, completed);
        idle(gap);
      end
    endtask

    function void default_traffic();
      order_mode        = ORDER_SEQUENTIAL;
      minimum_spacing   = 2;
      idle_mode         = IDLE_NONE;
      idle_percent      = 0;
      idle_after_sample = 0;
      tag_percent       = 0;
      tag_before_first  = 0;
      zero_data         = 0;
    endfunction

    // Wait until every predicted beat has been transferred.
    task drain(input int limit);
      int waited;
      idle(2);
      waited = 0;
      while ((beats_due() || sampled_valid) && waited < limit) begin
        idle(1);
        waited++;
      end
      if (beats_due()) begin
        report_error($sformatf("%0d predicted beats never arrived, next is %s",
                               expected.size(), describe(expected[0])));
        expected.delete();
      end
      idle(20);

      // tail of a core reset that the link side did not send
      while (expected.size() > 0 && (expected[0].optional || expected[0].frame == -1)) begin
        void'(expected.pop_front());
      end
    endtask

    // Ready again for the next reset: the link side must be idle, so that the
    // buffers and the checker agree.
    task settle();
      ready_mode = READY_RANDOM;
      drain(40000);
    endtask

    // ========================================================================
    // Reset episodes triggered by the link state
    // ========================================================================
    task wait_link_state(input int condition);
      int count;
      count = 0;
      case (condition)
        WHEN_STALLED: begin
          do begin
            @(posedge link_clk);
          end while (!(in_packet && expected.size() > 0 && expected[0].frame >= 0 &&
                       model.frame_total[expected[0].frame] -
                       model.frame_accounted[expected[0].frame] > 40));
          ready_mode = READY_LOW;
          repeat (30) @(posedge link_clk);
        end
        WHEN_HEADER_HELD: begin
          ready_mode = READY_HOLD_HEADER;
          while (count < 20) begin
            @(negedge link_sample);
            count = (link_valid && !link_ready && expected.size() > 0 && expected[0].beat == 0) ?
                    count + 1 : 0;
          end
        end
        WHEN_LAST_HELD: begin
          ready_mode = READY_HOLD_LAST;
          while (count < 20) begin
            @(negedge link_sample);
            count = (link_valid && !link_ready && expected.size() > 0 && expected[0].last) ?
                    count + 1 : 0;
          end
        end
        WHEN_GAP: begin
          do begin
            @(posedge link_clk);
            #0.1;
          end while (!(in_packet && !link_valid && transfers > 0));
        end
        WHEN_IDLE: begin
          while (count < 50) begin
            @(negedge link_sample);
            count = (expected.size() == 0 && !link_valid) ? count + 1 : 0;
          end
        end
        WHEN_FIRST_BEATS: begin
          wait (expected.size() > 0);
          repeat ($urandom_range(0, 4)) @(posedge link_clk);
        end
        default: begin
          wait (in_packet);
          repeat ($urandom_range(2, 20)) @(posedge link_clk);
        end
      endcase
      if (condition == WHEN_GAP) begin
        #(real'($urandom_range(100, 2000)) / 1000.0);
      end else begin
        #(real'($urandom_range(200, 6000)) / 1000.0);
      end
    endtask

    // Asserts the resets in the given link state and restores the ready
    // pattern once they are asserted.
    task reset_when(input int condition, input bit core, input bit link);
      wait_link_state(condition);
      fork
        pulse_resets(core, link);
        begin
          repeat (10) @(posedge link_clk);
          ready_mode = READY_RANDOM;
        end
      join
    endtask

    // Traffic until a core reset cuts it, then the beats in reset.
    task traffic_until_core_reset(input int groups);
      bit completed;
      do begin
        send_frame(groups, 15, completed);
      end while (completed);
      ride_out_core_reset();
    endtask

    // ========================================================================
    // Test: sustained workload
    // ========================================================================
    task test_workload();
      int     first_window_frame;
      longint window_start;
      longint window_end;
      longint good_beats;
      int     frames;
      frames = 6;
      set_phase("workload");
      ready_mode    = READY_RANDOM;
      ready_percent = 100;
      power_up(0);
      default_traffic();
      idle_mode = IDLE_WORKLOAD;
      set_amplitudes(5, 15);

      first_window_frame = model.frame_count + 1;
      send_frames(24, frames, 0);
      window_start = model.frame_start[first_window_frame];
      window_end   = core_cycle + 2;
      drain(20000);

      good_beats = 0;
      for (int f = first_window_frame; f < first_window_frame + frames - 1; f++) begin
        if (model.frame_total.exists(f) && model.frame_errors[f] == 0 &&
            model.frame_skipped[f] == 0 && model.frame_accounted[f] == model.frame_total[f]) begin
          good_beats += 64 * int'(model.frame_label[f].groups);
        end
      end
      $display("NOTE workload window cycles %0d to %0d, %0d beats reached the link correctly",
               window_start, window_end, good_beats);
      $display("FIGURE sustained_beats_per_kcycle %0.1f",
               real'(good_beats) * 1000.0 / real'(window_end - window_start));
    endtask

    // ========================================================================
    // Test: smallest map, forwarding and spacings
    // ========================================================================
    task test_smallest_map();
      set_phase("smallest_map_setup");
      ready_mode    = READY_RANDOM;
      ready_percent = $urandom_range(85, 100);
      power_up(0);
      default_traffic();
      set_amplitudes(8, 16);
      configure(8'h02, 32'd1);
      configure(8'h01, 32'd1);
      configure(8'h06, 32'd0);

      set_phase("smallest_map_spacing_4");
      send_frames(1, 16, 0);

      set_phase("smallest_map_spacing_2_3_5");
      order_mode   = ORDER_ROTATE;
      idle_mode    = IDLE_RANDOM;
      idle_percent = 8;
      send_frames(1, 16, 0);

      set_phase("smallest_map_spacing_1");
      minimum_spacing = 1;
      idle_percent    = 0;
      send_frames(1, 8, 0);
      minimum_spacing = 2;

      set_phase("smallest_map_k0_random_order");
      order_mode = ORDER_RANDOM;
      configure(8'h01, 32'd0);
      configure(8'h00, 32'd200);
      configure(8'h06, 32'd0);
      send_frames(1, 6, 0);

      set_phase("smallest_map_gain_ceiling");
      order_mode = ORDER_SEQUENTIAL;
      idle_mode  = IDLE_NONE;
      configure(8'h00, 32'd65535);
      configure(8'h06, 32'd0);
      zero_data = 1;
      send_frames(1, 262, 0);
      zero_data = 0;
      if (model.newest_gain[0][0][0] != 4095 || model.newest_gain[1][1][3] != 4095) begin
        report_error($sformatf("bench did not drive the gains to 4095 (pair 0 at %0d)",
                               model.newest_gain[0][0][0]));
      end
      send_frames(1, 4, 0);
      drain(20000);

      set_phase("smallest_map_spacings_seen");
      $display("NOTE spacing histogram 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d 7+:%0d",
               model.spacing_seen[1], model.spacing_seen[2], model.spacing_seen[3],
               model.spacing_seen[4], model.spacing_seen[5], model.spacing_seen[6],
               model.spacing_seen[7]);
      for (int s = 1; s <= 5; s++) begin
        if (model.spacing_seen[s] == 0) begin
          report_error($sformatf("bench never produced a spacing of %0d cycles", s));
        end
      end
    endtask

    // ========================================================================
    // Test: configuration changes and COMMIT
    // ========================================================================
    task test_config_changes();
      set_phase("config_reset_values");
      ready_mode    = READY_RANDOM;
      ready_percent = $urandom_range(70, 100);
      power_up(0);
      default_traffic();
      set_amplitudes(6, 15);
      send_frames(24, 1, 0);

      set_phase("config_full_update_g24");
      configure(8'h00, 32'd3000);
      configure(8'h01, 32'd2);
      configure(8'h03, 32'h0000_1234);
      configure(8'h04, 32'h0000_0056);
      for (int g = 0; g < GROUPS; g++) begin
        configure(8'(8'h20 + g), $urandom);
      end
      configure(8'h05, 32'h1000_0000);
      configure(8'h06, 32'd0);
      send_frames(24, 1, 0);

      set_phase("config_update_straddles_first_beat");
      configure(8'h00, 32'd500);
      configure(8'h03, 32'h0000_BEEF);
      configure(8'h05, 32'h2000_0000);
      inside_writes.push_back({8'h06, 32'd0});
      send_frames(24, 1, 0);
      send_frames(24, 1, 0);

      set_phase("config_group_count_after_first_beat");
      inside_writes.push_back({8'h02, 32'd1});
      inside_writes.push_back({8'h20, 32'd777});
      inside_writes.push_back({8'h06, 32'd0});
      send_frames(24, 1, 0);
      drain(20000);

      set_phase("config_changes_g1");
      send_frames(1, 2, 0);
      configure(8'h01, 32'd0);
      configure(8'h00, 32'd100);
      configure(8'h06, 32'd0);
      send_frames(1, 2, 0);
      configure(8'h01, 32'd15);
      configure(8'h20, 32'd4242);
      configure(8'h05, 32'hFFFF_FFF0);
      configure(8'h06, 32'd0);
      send_frames(1, 3, 0);

      set_phase("config_commit_then_open_update");
      configure(8'h00, 32'd9000);
      configure(8'h06, 32'd0);
      configure(8'h04, 32'h0000_00A5);
      send_frames(1, 2, 0);
      configure(8'h06, 32'd0);
      send_frames(1, 1, 0);

      set_phase("config_unlisted_addresses");
      configure(8'h03, 32'h0000_5A5A);
      configure(8'h06, 32'd0);
      configure(8'h07, 32'hFFFF_FFFF);
      configure(8'h1F, 32'hFFFF_FFFF);
      configure(8'h38, 32'hFFFF_FFFF);
      configure(8'hFF, 32'hFFFF_FFFF);
      send_frames(1, 2, 0);

      set_phase("config_group_count_encoding");
      configure(8'h02, 32'h0000_0020);
      configure(8'h06, 32'd0);
      send_frames(1, 2, 0);
      configure(8'h02, 32'h0000_0022);
      configure(8'h01, 32'd3);
      configure(8'h06, 32'd0);
      send_frames(2, 2, 0);
      configure(8'h02, 32'h0000_001F);
      configure(8'h06, 32'd0);
      send_frames(24, 1, 0);
      drain(20000);
    endtask

    // ========================================================================
    // Test: link backpressure up to overflow
    // ========================================================================
    task test_overflow();
      bit completed;
      set_phase("overflow_setup");
      ready_mode    = READY_RANDOM;
      ready_percent = 100;
      power_up(0);
      default_traffic();
      set_amplitudes(6, 15);
      configure(8'h02, 32'd4);
      configure(8'h05, 32'h0000_1000);
      configure(8'h06, 32'd0);

      // stall from before the first packet: two frames refused
      set_phase("overflow_stall_from_start");
      ready_mode = READY_LOW;
      send_frames(4, 3, 0);
      send_samples(4, 0, 1, completed);
      ready_mode = READY_RANDOM;
      send_samples(4, 2, 15, completed);
      send_frames(4, 3, 0);

      // stall in the middle of a packet
      set_phase("overflow_stall_mid_packet");
      send_samples(4, 0, 3, completed);
      ready_mode = READY_LOW;
      send_samples(4, 4, 15, completed);
      send_frames(4, 2, 0);
      send_samples(4, 0, 0, completed);
      ready_mode = READY_RANDOM;
      send_samples(4, 1, 15, completed);
      send_frames(4, 3, 0);

      // slow link that still keeps up
      set_phase("overflow_slow_link");
      ready_percent = 65;
      send_frames(4, 4, 0);
      ready_percent = 100;
      drain(20000);

      // long stall at the full map
      set_phase("overflow_stall_g24");
      configure(8'h02, 32'd24);
      configure(8'h06, 32'd0);
      send_frames(24, 1, 0);
      send_samples(24, 0, 2, completed);
      ready_mode = READY_LOW;
      send_samples(24, 3, 15, completed);
      send_frames(24, 1, 0);
      send_samples(24, 0, 0, completed);
      ready_mode = READY_RANDOM;
      send_samples(24, 1, 15, completed);
      send_frames(24, 2, 0);
      drain(20000);
    endtask

    // ========================================================================
    // Test: odd and unmapped tags, cut frames, counter saturation
    // ========================================================================
    task test_tags();
      bit completed;
      bit alive;
      set_phase("tags_setup");
      ready_mode    = READY_RANDOM;
      ready_percent = $urandom_range(80, 100);
      power_up(0);
      default_traffic();
      set_amplitudes(6, 15);
      configure(8'h02, 32'd2);
      configure(8'h06, 32'd0);

      set_phase("tags_odd_and_unmapped");
      tag_percent      = 25;
      tag_before_first = 1;
      send_frames(2, 4, 0);
      tag_percent      = 0;
      tag_before_first = 0;
      if (model.ignored_beats < 20) begin
        report_error($sformatf("bench sent only %0d dropped tags", model.ignored_beats));
      end
      idle(200);

      set_phase("tags_full_map");
      configure(8'h02, 32'd24);
      configure(8'h06, 32'd0);
      tag_percent = 3;
      send_frames(24, 1, 0);
      tag_percent = 0;
      configure(8'h02, 32'd2);
      configure(8'h06, 32'd0);
      drain(20000);

      set_phase("tags_cut_frame");
      send_frames(2, 1, 0);
      send_frame(2, 7, completed);
      send_frames(2, 1, 0);
      drain(20000);

      set_phase("tags_frame_counter_saturation");
      for (int i = 0; i < 258; i++) begin
        send_frame(2, 0, completed);
      end
      send_frames(2, 1, 0);
      drain(20000);

      set_phase("tags_beat_counter_saturation");
      for (int i = 0; i < 65540; i++) begin
        bf_cycle(1, 0, 8'(2 * $urandom_range(0, 127) + 1), $urandom_range(0, 15),
                 random_sample(0), alive);
      end
      send_frames(2, 2, 0);
      drain(20000);
    endtask

    // ========================================================================
    // Test: core reset alone in mid-traffic
    // ========================================================================
    // The first beat lands on the 8th edge after the release. The core
    // returns with the reset configuration, so a full frame has 24 groups.
    task recover_after_core_reset(input bit full_frame);
      bit completed;
      if (full_frame) begin
        send_frames(24, 1, 0);
      end else begin
        send_frame(2, 0, completed);
      end
      configure(8'h02, 32'd4);
      configure(8'h00, 32'd1500);
      configure(8'h06, 32'd0);
      send_frames(4, 2, 0);
    endtask

    task test_core_reset();
      int first;
      int condition;
      int conditions [7];
      conditions = '{WHEN_STALLED, WHEN_STREAMING, WHEN_HEADER_HELD, WHEN_LAST_HELD,
                     WHEN_GAP, WHEN_IDLE, WHEN_FIRST_BEATS};
      set_phase("core_reset_setup");
      ready_mode    = READY_RANDOM;
      ready_percent = $urandom_range(80, 100);
      power_up(0);
      default_traffic();
      set_amplitudes(6, 15);
      configure(8'h02, 32'd4);
      configure(8'h03, 32'h0000_7777);
      configure(8'h04, 32'h0000_0033);
      configure(8'h05, 32'h0000_4000);
      configure(8'h01, 32'd6);
      configure(8'h06, 32'd0);
      send_frames(4, 2, 0);

      foreach (conditions[i]) begin
        condition = conditions[i];
        set_phase($sformatf("core_reset_%s", condition_name(condition)));
        fork
          reset_when(condition, 1, 0);
        join_none
        traffic_until_core_reset(4);
        recover_after_core_reset(i == 0 || i == 4);
        settle();
      end

      // A committed SAMPLE_COUNT that no first beat has taken yet is
      // discarded by the reset. An update left open after the reset keeps the
      // reset set for two frames, and its COMMIT then loads the shadows
      // without a written count, so the running count goes on.
      set_phase("core_reset_discards_pending_sample_count");
      configure(8'h03, 32'h0000_9999);
      configure(8'h05, 32'h7000_0000);
      configure(8'h06, 32'd0);
      idle(20);
      core_reset_while_idle();
      first = model.frame_count;
      configure(8'h04, 32'h0000_00C3);
      send_frames(24, 2, 0);
      configure(8'h06, 32'd0);
      send_frames(24, 1, 0);
      drain(20000);
      check_label(first,     32'd0,  8'h00);
      check_label(first + 1, 32'd16, 8'h00);
      check_label(first + 2, 32'd32, 8'hC3);

      // SAMPLE_COUNT written after a reset in an update left open: the first
      // frame still counts from 0, and the COMMIT applies the written count.
      set_phase("core_reset_open_sample_count_update");
      core_reset_while_idle();
      first = model.frame_count;
      configure(8'h02, 32'd2);
      configure(8'h05, 32'h0123_4560);
      send_frames(24, 1, 0);
      configure(8'h06, 32'd0);
      drain(20000);
      send_frames(2, 1, 0);
      drain(20000);
      send_frames(2, 1, 0);
      drain(20000);
      check_label(first,     32'd0,          8'h00);
      check_label(first + 1, 32'h0123_4560, 8'h00);
      check_label(first + 2, 32'h0123_4570, 8'h00);

      // First channels committed into both sets before a core reset. The
      // first frame after the reset meets an update in progress and keeps the
      // reset first channels. The COMMIT after it loads the shadows, which
      // hold the one channel written since the reset.
      set_phase("core_reset_open_update_first_channels");
      for (int g = 0; g < GROUPS; g++) begin
        configure(8'(8'h20 + g), 32'(16'h5A00 + 16'(3 * g)));
      end
      configure(8'h02, 32'd24);
      configure(8'h06, 32'd0);
      send_frames(24, 2, 0);
      drain(20000);

      core_reset_while_idle();
      first = model.frame_count;
      configure(8'h2B, 32'h0000_0777);
      send_frames(24, 1, 0);
      configure(8'h06, 32'd0);
      send_frames(24, 1, 0);
      drain(20000);

      check_first_channels(first,     -1);
      check_first_channels(first + 1, 11);
    endtask

    // Core reset with the beamformer idle and the link drained
    task core_reset_while_idle();
      fork
        pulse_resets(1, 0);
      join_none
      do begin
        idle(1);
      end while (core_rst_n);
      ride_out_core_reset();
    endtask

    // The link checker compares every header with the bench model, so the
    // model's labels are held here to the values that the phase expects.
    function void check_label(int frame, logic [31:0] sample_count, logic [7:0] beam);
      if (!model.frame_label.exists(frame)) begin
        report_error($sformatf("frame %0d was never started", frame));
      end else if (model.frame_label[frame].sample_count !== sample_count ||
                   model.frame_label[frame].station !== 16'h0000 ||
                   model.frame_label[frame].beam !== beam) begin
        report_error($sformatf("bench model labels frame %0d with count %08h station %04h beam %02h",
                               frame, model.frame_label[frame].sample_count,
                               model.frame_label[frame].station, model.frame_label[frame].beam));
      end
    endfunction

    // First channels after a core reset
    function void check_first_channels(int frame, int written_group);
      logic [15:0] wanted;
      if (!model.frame_label.exists(frame)) begin
        report_error($sformatf("frame %0d was never started", frame));
        return;
      end
      for (int g = 0; g < GROUPS; g++) begin
        wanted = (g == written_group) ? 16'h0777 : 16'(8 * g);
        if (model.frame_label[frame].first_channel[g] !== wanted) begin
          report_error($sformatf("bench model labels frame %0d group %0d with first channel %04h",
                                 frame, g, model.frame_label[frame].first_channel[g]));
        end
      end
    endfunction

    function string condition_name(int condition);
      case (condition)
        WHEN_STALLED:     return "fifo_full_stalled";
        WHEN_HEADER_HELD: return "header_held";
        WHEN_LAST_HELD:   return "last_beat_held";
        WHEN_GAP:         return "gap_in_packet";
        WHEN_IDLE:        return "link_idle";
        WHEN_FIRST_BEATS: return "first_beats_in_fifo";
        default:          return "streaming";
      endcase
    endfunction

    // ========================================================================
    // Test: link reset alone in mid-traffic
    // ========================================================================
    // The flag is written through a function: a write made before a loop of
    // suspending calls and repeated after it is removed by Verilator's
    // assignment analysis.
    function void set_traffic_running(bit value);
      traffic_running = value;
    endfunction

    function void set_traffic_stop(bit value);
      traffic_stop = value;
    endfunction

    task run_traffic(input int groups);
      bit completed;
      set_traffic_running(1);
      while (!traffic_stop) begin
        send_frame(groups, 15, completed);
        idle(120);
      end
      set_traffic_running(0);
    endtask

    task stop_traffic();
      set_traffic_stop(1);
      wait (!traffic_running);
    endtask

    task test_link_reset();
      int conditions [6];
      conditions = '{WHEN_STREAMING, WHEN_STALLED, WHEN_HEADER_HELD, WHEN_GAP, WHEN_IDLE,
                     WHEN_FIRST_BEATS};
      set_phase("link_reset_setup");
      ready_mode    = READY_RANDOM;
      ready_percent = $urandom_range(80, 100);
      power_up(0);
      default_traffic();
      set_amplitudes(6, 15);
      configure(8'h02, 32'd4);
      configure(8'h06, 32'd0);
      set_traffic_stop(0);
      fork
        run_traffic(4);
      join_none
      foreach (conditions[i]) begin
        set_phase($sformatf("link_reset_%s", condition_name(conditions[i])));
        reset_when(conditions[i], 0, 1);
        wait (!first_after_release_pending);
        if (first_transfer_edge > 12) begin
          $display("NOTE first transfer after link reset only at edge %0d", first_transfer_edge);
        end
        repeat (600) @(posedge link_clk);
      end
      stop_traffic();
      set_phase("link_reset_drain");
      drain(20000);
    endtask

    // ========================================================================
    // Test: resets in every cycle of a transfer, both resets together
    // ========================================================================
    // The offsets place the reset from 6 cycles before the first beat of a
    // packet reaches the link port to 5 cycles after it, so that it meets
    // every step of the packet's way through the FIFO.
    task test_reset_sweep();
      realtime delay;
      bit core;
      bit link;
      bit completed;
      int first_beat_cycles;
      set_phase("sweep_setup");
      ready_mode    = READY_RANDOM;
      ready_percent = 100;
      power_up(0);
      default_traffic();
      set_amplitudes(6, 15);
      configure(8'h02, 32'd1);
      configure(8'h06, 32'd0);

      // cycles from the end of a frame to its first beat on the link
      send_frame(1, 15, completed);
      first_beat_cycles = 0;
      do begin
        idle(1);
        first_beat_cycles++;
      end while (!sampled_valid && first_beat_cycles < 1000);
      if (!sampled_valid) begin
        report_error("no beat reached the link, so the sweep cannot be placed");
      end
      $display("NOTE first beat on the link %0d cycles after the end of its frame",
               first_beat_cycles);
      drain(5000);

      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < 12; offset++) begin
          core = (kind != 1);
          link = (kind != 0);
          set_phase($sformatf("sweep_%s_offset_%0d",
                              kind == 0 ? "core" : kind == 1 ? "link" : "both",
                              offset));
          send_frame(1, 15, completed);
          idle(first_beat_cycles > 6 ? first_beat_cycles - 6 + offset : offset);
          delay = real'($urandom_range(0, 8000)) / 1000.0;
          fork
            begin
              #(delay);
              pulse_resets(core, link);
            end
          join_none
          do begin
            idle(1);
          end while (core ? core_rst_n : link_rst_n);
          if (core) begin
            ride_out_core_reset();
            configure(8'h02, 32'd1);
            configure(8'h06, 32'd0);
          end else begin
            while (!link_rst_n) begin
              idle(1);
            end
          end
          idle(100);
          send_frames(1, 2, 100);
          drain(5000);
        end
      end
    endtask

    // ========================================================================
    // Test: mode_b, core reset on clk_640, rate switch between frames
    // ========================================================================
    task switch_rate(input bit new_rate);
      idle(2);
      wait_quiet();
      request_rate_sel = new_rate;
      -> control_drive;
      repeat (8) @(posedge clk_640);
      #0.5;
      core_cycle = core_cycle + 100;
      idle(4);
    endtask

    task test_mode_b();
      set_phase("mode_b_traffic");
      ready_mode    = READY_RANDOM;
      ready_percent = $urandom_range(75, 100);
      power_up(1);
      default_traffic();
      idle_mode = IDLE_WORKLOAD;
      set_amplitudes(6, 15);
      configure(8'h02, 32'd4);
      configure(8'h06, 32'd0);
      send_frames(4, 2, 0);

      set_phase("mode_b_core_reset");
      fork
        reset_when(WHEN_STREAMING, 1, 0);
      join_none
      traffic_until_core_reset(4);
      recover_after_core_reset(0);
      settle();

      set_phase("mode_b_core_reset_full_frame");
      fork
        reset_when(WHEN_GAP, 1, 0);
      join_none
      traffic_until_core_reset(4);
      idle_mode = IDLE_NONE;
      recover_after_core_reset(1);
      settle();

      set_phase("mode_b_link_reset");
      set_traffic_stop(0);
      fork
        run_traffic(4);
      join_none
      reset_when(WHEN_STREAMING, 0, 1);
      repeat (400) @(posedge link_clk);
      stop_traffic();
      drain(20000);

      set_phase("mode_b_rate_switch");
      switch_rate(0);
      send_frames(4, 2, 0);
      switch_rate(1);
      send_frames(4, 2, 0);

      set_phase("mode_b_full_map");
      idle_mode = IDLE_WORKLOAD;
      configure(8'h02, 32'd24);
      configure(8'h06, 32'd0);
      send_frames(24, 2, 0);
      drain(20000);
    endtask

    // ========================================================================
    // Test: core resets late in a packet
    // ========================================================================
    function void set_cut_done(bit value);
      cut_done = value;
    endfunction

    // Lets the beats ahead of the end beat go, one link_clk edge at a time,
    // until a zero beat waits on the port or the packet has ended.
    task present_zero_beat();
      int edges;
      edges = 0;
      @(posedge link_clk);
      #(READY_DELAY / 2.0);
      while (in_packet && !(link_valid === 1'b1 && link_data === '0) && edges < 40) begin
        ready_mode = READY_HIGH;
        @(posedge link_clk);
        #(READY_DELAY / 2.0);
        edges++;
      end
      ready_mode = READY_LOW;
    endtask

    // Asserts core_rst_n between two link_clk edges once the port has
    // transferred the given number of beats of a packet, with the next beat
    // presented or not and link_ready as asked. Where the next beat must be
    // missing, packets are let past until one has a gap there.
    task place_cut(input int beats, input bit presented, input bit ready_low, input bit second);
      bit placed;
      bit stalled;
      bit passing;
      int attempts;
      int hold;
      placed     = 0;
      stalled    = 0;
      passing    = 0;
      attempts   = 0;
      ready_mode = READY_HIGH;
      while (!placed) begin
        @(posedge link_clk);
        #(READY_DELAY / 2.0);
        if (port_beats == beats && link_valid === presented) begin
          placed = 1;
        end else if (port_beats == beats) begin
          passing = 1;
        end else if (presented && !stalled && port_beats == beats - 1) begin

          // backpressure, so that the FIFO holds the beat after the cut
          ready_mode = READY_LOW;
          repeat (CUT_STALL_EDGES) @(posedge link_clk);
          #(READY_DELAY / 2.0);
          ready_mode = READY_HIGH;
          stalled    = 1;
        end else if (port_beats != beats - 1) begin
          if (passing) begin
            attempts++;
          end
          passing = 0;
          stalled = 0;
        end
        if (!placed && attempts >= CUT_ATTEMPTS) begin
          report_error($sformatf("no packet reached beat %0d with the next beat presented %0b",
                                 beats, presented));
          placed = 1;
        end
      end

      // link_ready at the fall
      ready_mode = ready_low ? READY_LOW : READY_HIGH;
      #(READY_DELAY);
      $display("NOTE %0.3f ns cut after %0d beats, next beat presented %0b, link_ready %0b, %0d packets let past",
               $realtime, port_beats, link_valid, link_ready, attempts);
      if (port_beats != beats || link_valid !== presented || link_ready !== !ready_low) begin
        report_error("bench did not place the core reset as asked");
      end
      hold = $urandom_range(2, 40);
      fork
        pulse_resets(1, 0);
        begin
          if (ready_low && !second) begin
            repeat (hold) @(posedge link_clk);
            #(READY_DELAY / 2.0);
            ready_mode = READY_HIGH;
          end
        end
      join

      // second core reset while the end beat waits on link_ready
      if (second) begin
        repeat (20) @(posedge link_clk);
        present_zero_beat();
        $display("NOTE %0.3f ns second core reset, zero beat waiting %0b, packet open %0b after %0d beats",
                 $realtime, link_valid === 1'b1 && link_data === '0, in_packet, port_beats);
        fork
          pulse_resets(1, 0);
          begin
            repeat (hold) @(posedge link_clk);
            #(READY_DELAY / 2.0);
            ready_mode = READY_HIGH;
          end
        join
      end
      set_cut_done(1);
    endtask

    // One cut, then a frame to show that the packets after it are whole.
    task cut_case(input int beats, input bit presented, input bit ready_low, input bit second);
      set_cut_done(0);
      fork
        place_cut(beats, presented, ready_low, second);
      join_none
      traffic_until_core_reset(2);
      while (!cut_done) begin
        idle(1);
      end
      ride_out_core_reset();
      configure(8'h02, 32'd2);
      configure(8'h06, 32'd0);
      send_frames(2, 1, 0);
      settle();
    endtask

    task test_cut_packets();
      string mode_name;
      string next_name;
      string ready_name;
      set_phase("cut_packets_setup");
      ready_mode    = READY_HIGH;
      ready_percent = 100;
      power_up(0);
      default_traffic();
      set_amplitudes(12, 15);
      configure(8'h02, 32'd2);
      configure(8'h06, 32'd0);
      send_frames(2, 1, 0);
      drain(20000);

      // Random gaps in the input move the packets against link_clk, so that
      // the beat after the cut is sometimes missing on the port.
      idle_mode    = IDLE_RANDOM;
      idle_percent = 4;

      for (int mode = 0; mode < 2; mode++) begin
        mode_name = "mode_a";
        if (mode == 1) begin
          set_phase("cut_packets_rate_switch");
          switch_rate(1);
          mode_name = "mode_b";
        end
        for (int beats = PACKET_BEATS - 4; beats < PACKET_BEATS; beats++) begin
          for (int presented = 0; presented < 2; presented++) begin
            for (int ready_low = 0; ready_low < 2; ready_low++) begin
              next_name  = presented == 1 ? "next_presented" : "gap";
              ready_name = ready_low == 1 ? "low" : "high";
              set_phase($sformatf("cut_packets_%s_%0d_beats_%s_ready_%s", mode_name, beats,
                                  next_name, ready_name));
              cut_case(beats, presented, ready_low, presented == 1 && ready_low == 1);
            end
          end
        end
      end

      set_phase("cut_packets_fill_beats");
      $display("NOTE %0d zero beats without link_last", fill_beats_seen);
      if (fill_beats_seen == 0) begin
        report_error("no core reset left a packet open after 32 beats");
      end
    endtask

    // ========================================================================
    // Test: vectors from the reference model
    // ========================================================================
    task run_vector_case(input string name);
      string stim_file;
      string expect_file;
      int    handle;
      int    stim_count;
      int    expect_count;
      int    differences;
      bit    alive;
      logic [143:0] word;
      link_beat_t   beat;

      set_phase($sformatf("vectors_%s", name));
      stim_file   = {"tests/cases/", name, ".stim"};
      expect_file = {"tests/cases/", name, ".expect"};
      handle      = $fopen(stim_file, "r");
      if (handle == 0) begin
        report_error($sformatf("cannot open %s", stim_file));
        return;
      end
      $fclose(handle);
      handle = $fopen(expect_file, "r");
      if (handle == 0) begin
        report_error($sformatf("cannot open %s", expect_file));
        return;
      end
      $fclose(handle);

      for (int i = 0; i < STIM_WORDS; i++) begin
        stim_words[i] = '0;
      end
      for (int i = 0; i < EXPECT_WORDS; i++) begin
        expect_words[i] = '0;
      end
      $readmemh(stim_file, stim_words);
      $readmemh(expect_file, expect_words);

      stim_count = -1;
      for (int i = 0; i < STIM_WORDS; i++) begin
        if (stim_words[i][141:140] == 2'b11) begin
          stim_count = i;
          break;
        end
      end
      expect_count = -1;
      for (int i = 0; i < EXPECT_WORDS; i++) begin
        if (expect_words[i][131]) begin
          expect_count = i;
          break;
        end
      end
      if (stim_count < 0 || expect_count < 0) begin
        report_error($sformatf("%s: no end word in the stimulus or the expected beats", name));
        return;
      end
      $display("NOTE %s: %0d cycles, %0d link beats", name, stim_count, expect_count);

      // expected beats from the file, the bench model on the side
      for (int i = 0; i < expect_count; i++) begin
        beat.data     = expect_words[i][127:0];
        beat.last     = expect_words[i][128];
        beat.optional = 0;
        beat.frame    = -2;
        beat.packet   = i / PACKET_BEATS;
        beat.beat     = i % PACKET_BEATS;
        expected.push_back(beat);
      end
      side_expected.delete();

      // word 0 is captured at the 8th edge after the release
      while (edges_since_release < 7) begin
        idle(1);
      end
      for (int i = 0; i < stim_count; i++) begin
        word = stim_words[i];
        bf_cycle(word[143], word[142], word[139:132], word[131:128], word[127:0], alive);
      end
      idle(2);
      drain(40000);

      differences = 0;
      if (side_expected.size() != expect_count) begin
        differences++;
      end
      for (int i = 0; i < expect_count && i < side_expected.size(); i++) begin
        if (side_expected[i].data !== expect_words[i][127:0] ||
            side_expected[i].last !== expect_words[i][128]) begin
          if (differences < 4) begin
            $display("NOTE %s: bench model beat %0d differs from the expected file", name, i);
          end
          differences++;
        end
      end
      $display("NOTE %s: bench model predicts %0d beats, %0d differ from the file", name,
               side_expected.size(), differences);
    endtask

    task test_vectors();
      string list;
      string name;
      int    cases;
      vectors_mode         = 1;
      model.assume_drained = 1;
      ready_mode           = READY_RANDOM;
      ready_percent        = 100;
      set_phase("vectors");
      if (!$value$plusargs("cases=%s", list)) begin
        report_error("no +cases given");
        return;
      end
      power_up(0);
      cases = 0;
      name  = "";
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          if (name.len() > 0) begin
            if (cases > 0) begin
              pulse_resets(1, 1);
            end
            run_vector_case(name);
            cases++;
          end
          name = "";
        end else begin
          name = {name, string'(list[i])};
        end
      end
      if (cases == 0) begin
        report_error("+cases names no case");
      end
    endtask

  endclass

  bench_procedures procedures;

  logic [143:0] stim_words   [STIM_WORDS];
  logic [131:0] expect_words [EXPECT_WORDS];

  // ==========================================================================
  // DUT input drivers
  // ==========================================================================
  // Every DUT input is written by a process of this module. Verilator does not
  // re-evaluate the DUT's combinational logic after a class method writes a
  // port, so the bench procedures set the requested values and trigger an
  // event instead.
  initial begin : beamformer_driver
    forever begin
      @(beamformer_drive);
      bf_valid   = driven_valid;
      bf_cfg     = driven_cfg;
      bf_channel = driven_channel;
      bf_sample  = driven_sample;
      bf_data    = driven_data;
    end
  end

  initial begin : control_driver
    forever begin
      @(control_drive);
      rate_sel   = request_rate_sel;
      core_rst_n = request_core_rst_n;
      link_rst_n = request_link_rst_n;
    end
  end

  // Random or state-dependent link_ready, set shortly after each edge
  initial begin : ready_driver
    bit ready;
    wait (clocks_enabled);
    forever begin
      @(posedge link_clk);
      #(READY_DELAY);
      case (ready_mode)
        READY_LOW: begin
          ready = 1'b0;
        end
        READY_HIGH: begin
          ready = 1'b1;
        end
        READY_HOLD_HEADER: begin
          ready = !(expected.size() > 0 && expected[0].frame >= 0 && expected[0].beat == 0);
        end
        READY_HOLD_LAST: begin
          ready = !(expected.size() > 0 && expected[0].frame >= 0 && expected[0].last);
        end
        default: begin
          ready = $urandom_range(0, 99) <
                  (ready_override >= 0 ? ready_override : ready_percent);
        end
      endcase
      link_ready = ready || ready_forced;
    end
  end

  // ==========================================================================
  // Link side: monitor
  // ==========================================================================
  // Runs on link_sample, SAMPLE_LEAD before each rising edge of link_clk, so
  // it sees the beat and link_ready that the edge takes and never races the
  // DUT's link flops. A transfer counts for the edge that follows.
  always @(posedge link_sample) begin : link_monitor
    if (trace_from >= 0.0 && $realtime >= trace_from && $realtime <= trace_to) begin
      $display("TRACE edge %0.3f ns link_rst_n %0b core_rst_n %0b valid %0b ready %0b last %0b %032h",
               $realtime + SAMPLE_LEAD, link_rst_n, core_rst_n, link_valid, link_ready, link_last,
               link_data);
    end
    sampled_valid = (link_valid === 1'b1);
    if (procedures == null) begin
    end else if (!link_rst_n) begin
      link_edges_after_release = 0;
      holding                  = 1'b0;
      power_up_edges++;
      if (link_valid !== 1'b0 && power_up_edges > 2) begin
        procedures.report_error("link_valid is not low in link reset");
      end
    end else begin
      link_edges_after_release++;
      if ($isunknown(link_valid)) begin
        procedures.report_error("link_valid is unknown");
      end else begin
        if (link_valid && link_edges_after_release <= 4) begin
          procedures.report_error($sformatf("beat presented at edge %0d after link reset release",
                                 link_edges_after_release - 1));
        end
        if (holding) begin
          if (!link_valid) begin
            procedures.report_error("link_valid fell before its beat was transferred");
          end else if (link_data !== held_data || link_last !== held_last) begin
            procedures.report_error("link_data or link_last changed while link_ready was low");
          end
        end
        if (link_valid && $isunknown({link_data, link_last})) begin
          procedures.report_error("link_data or link_last unknown while link_valid is high");
        end
        if (link_valid && expected.size() > 0) begin
          model.note_presented(expected[0].frame);
        end
        if (link_valid && link_ready) begin
          if (first_after_release_pending) begin
            first_after_release_pending = 0;
            ready_forced                = 0;
            first_transfer_edge         = link_edges_after_release;
            $display("NOTE %0.3f ns first transfer after link reset release at edge %0d",
                     $realtime + SAMPLE_LEAD, link_edges_after_release);
          end
          procedures.check_transfer(link_data, link_last);
        end
        holding   = link_valid && !link_ready;
        held_data = link_data;
        held_last = link_last;
      end
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Edges follow an absolute schedule, so rounding to the time precision
  // never accumulates into the period.
  initial begin : clock_800_source
    realtime next;
    wait (clocks_enabled);
    next = offset_800;
    forever begin
      #(next - $realtime);
      clk_800 = 1'b1;
      next    = next + period_800 / 2.0;
      #(next - $realtime);
      clk_800 = 1'b0;
      next    = next + period_800 / 2.0;
    end
  end

  initial begin : clock_640_source
    realtime next;
    wait (clocks_enabled);
    next = offset_640;
    forever begin
      #(next - $realtime);
      clk_640 = 1'b1;
      next    = next + period_640 / 2.0;
      #(next - $realtime);
      clk_640 = 1'b0;
      next    = next + period_640 / 2.0;
    end
  end

  initial begin : link_clock_source
    realtime next;
    wait (clocks_enabled);
    next = offset_link;
    forever begin
      #(next - SAMPLE_LEAD - $realtime);
      link_sample = 1'b1;
      #(SAMPLE_LEAD / 2.0);
      link_sample = 1'b0;

      // edges
      #(next - $realtime);
      link_clk = 1'b1;
      next     = next + period_link / 2.0;
      #(next - $realtime);
      link_clk = 1'b0;
      next     = next + period_link / 2.0;
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    real   period_argument;
    string name;
    int    tests;

    // state
    errors              = 0;
    phase               = "start";
    core_cycle          = 0;
    edges_since_release = 0;
    core_release_time   = 0.0;
    driven_valid        = 0;
    driven_cfg          = 0;
    driven_channel      = '0;
    driven_sample       = '0;
    driven_data         = '0;
    ignored_in_reset    = 0;
    vectors_mode        = 0;
    driver_busy         = 0;
    first_access_pending = 0;
    request_rate_sel    = 0;
    request_core_rst_n  = 1;
    request_link_rst_n  = 1;
    link_sample         = 0;
    sampled_valid       = 0;
    in_packet           = 0;
    port_beats          = 0;
    holding             = 0;
    held_data           = '0;
    held_last           = 0;
    link_edges_after_release    = 0;
    power_up_edges              = 0;
    resync_pending              = 0;
    first_after_release_pending = 0;
    first_transfer_edge         = 0;
    transfers           = 0;
    packets_seen        = 0;
    zero_beats_seen     = 0;
    fill_beats_seen     = 0;
    tail_beats_seen     = 0;
    packets_skipped     = 0;
    core_resets         = 0;
    link_resets         = 0;
    ready_mode          = READY_RANDOM;
    ready_percent       = 100;
    ready_forced        = 0;
    workload_sample     = 0;
    traffic_stop        = 0;
    traffic_running     = 0;
    cut_done            = 0;
    for (int p = 0; p < PAIRS; p++) begin
      last_capture[p]   = -100;
      amplitude_bits[p] = 12;
    end
    model      = new();
    procedures = new();
    procedures.default_traffic();

    // arguments
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("ready=%d", ready_override)) begin
      ready_override = -1;
    end
    if (!$value$plusargs("trace_from=%f", trace_from)) begin
      trace_from = -1.0;
    end
    if (!$value$plusargs("trace_to=%f", trace_to)) begin
      trace_to = trace_from + 500.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    period_800  = 9.375;
    period_640  = 11.71875;
    period_link = 8.0;
    if ($value$plusargs("period_ns=%f", period_argument)) begin
      period_800 = period_argument;
    end
    offset_800  = 0.5 + real'($urandom_range(0, 8000)) / 1000.0;
    offset_640  = 0.5 + real'($urandom_range(0, 11000)) / 1000.0;
    offset_link = 0.5 + real'($urandom_range(0, 7000)) / 1000.0;
    watchdog_ns = 4.0e6;
    $display("NOTE test=%s seed=%0d clk_800 %0.5f ns clk_640 %0.5f ns link_clk %0.3f ns",
             test_name, seed, period_800, period_640, period_link);

    // Both resets fall before the first clock edge, so that asynchronous
    // resets see an edge even from a random start.
    #0.2;
    request_core_rst_n = 1'b0;
    request_link_rst_n = 1'b0;
    -> control_drive;
    clocks_enabled     = 1'b1;
    fork
      begin
        #(watchdog_ns);
        phase = "watchdog";
        procedures.report_error($sformatf("run still going after %0.0f ns", watchdog_ns));
        procedures.finish_run();
      end
    join_none

    // A run can hold several tests, named with commas. Both resets together
    // clear the design and the checker between two of them.
    tests = 0;
    name  = "";
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i < test_name.len() && test_name[i] != ",") begin
        name = {name, string'(test_name[i])};
        continue;
      end
      if (tests > 0) begin
        procedures.pulse_resets(1, 1);
      end
      tests++;

      case (name)
        "workload":       procedures.test_workload();
        "smallest_map":   procedures.test_smallest_map();
        "config_changes": procedures.test_config_changes();
        "overflow":       procedures.test_overflow();
        "tags":           procedures.test_tags();
        "core_reset":     procedures.test_core_reset();
        "link_reset":     procedures.test_link_reset();
        "reset_sweep":    procedures.test_reset_sweep();
        "mode_b":         procedures.test_mode_b();
        "cut_packets":    procedures.test_cut_packets();
        "vectors":        procedures.test_vectors();
        default:          procedures.report_error($sformatf("unknown test %s", name));
      endcase
      name = "";

      // late beats that nothing predicted
      procedures.idle(200);
    end
    procedures.finish_run();
  end

endmodule
