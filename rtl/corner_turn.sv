// ============================================================================
// corner_turn.sv
// Double buffer writer, ownership, bank skew and reader
// ============================================================================

module corner_turn (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // stage 0 tags
  input  logic                   beat_first,
  input  logic [6:0]             beat_pair,
  input  logic [3:0]             beat_sample_index,
  input  logic                   beat_set,

  // lane words, edge 7
  input  logic                   word_valid,
  input  logic [31:0]            word_lane_0,
  input  logic [31:0]            word_lane_1,

  // processing sets
  input  logic [1:0][4:0]        group_count,
  input  logic [1:0][15:0]       station,
  input  logic [1:0][7:0]        beam,
  input  logic [1:0][23:0][15:0] first_channel,
  input  logic [31:0]            frame_sample_count,
  input  logic [15:0]            frame_dropped_beats,

  // beats to the packetizer
  output logic                   read_valid,
  output logic                   read_header,
  output logic                   read_last,
  output logic [127:0]           read_data,
  input  logic                   read_ready,

  // header fields of the beat at read_valid
  output logic [31:0]            label_sample_count,
  output logic [15:0]            label_station,
  output logic [7:0]             label_beam,
  output logic [15:0]            label_first_channel,
  output logic [4:0]             label_group,
  output logic [4:0]             label_group_count,
  output logic [7:0]             label_dropped_frames,
  output logic [15:0]            label_dropped_beats
);

  localparam int GROUPS     = 24;
  localparam int TAG_STAGES = 7;

  localparam logic [1:0] BUFFER_FREE     = 2'd0;
  localparam logic [1:0] BUFFER_FILLING  = 2'd1;
  localparam logic [1:0] BUFFER_FULL     = 2'd2;
  localparam logic [1:0] BUFFER_DRAINING = 2'd3;

  typedef struct packed {
    logic       first;
    logic       set;
    logic [3:0] sample;
    logic [6:0] pair;
  } tag_t;

  // ==========================================================================
  // Tag line, stage 0 to edge 7
  // ==========================================================================

  // Element 0 is captured at edge 1, so the last element lines up with the
  // lane words registered at edge 7.

  tag_t                  tag_in;
  tag_t [TAG_STAGES-1:0] tag_line;
  tag_t                  tag_word;

  assign tag_in = {beat_first, beat_set, beat_sample_index, beat_pair};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_line <= '0;
    end else begin
      tag_line <= {tag_line[TAG_STAGES-2:0], tag_in};
    end
  end

  assign tag_word = tag_line[TAG_STAGES-1];

  // ==========================================================================
  // Writer
  // ==========================================================================

  logic [1:0][1:0] buffer_state;
  logic [1:0]      buffer_free;
  logic [1:0]      buffer_full;

  logic            writer_filling;
  logic            writer_buffer;
  logic [10:0]     words_left;

  logic            write_first;
  logic            write_other;
  logic            start_allowed;
  logic            start_buffer;
  logic            frame_start;
  logic            frame_drop;
  logic            frame_complete;
  logic            write_go;
  logic            write_buffer;
  logic            write_half;
  logic [9:0]      write_address;
  logic [10:0]     frame_words_left;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_buffer_flags
    assign buffer_free[buffer] = (buffer_state[buffer] == BUFFER_FREE);
    assign buffer_full[buffer] = (buffer_state[buffer] == BUFFER_FULL);
  end

  assign write_first = word_valid && tag_word.first;
  assign write_other = word_valid && !tag_word.first;

  // A new first beat restarts the buffer being filled, else takes a free one
  assign start_allowed  = writer_filling || buffer_free[0] || buffer_free[1];
  assign start_buffer   = writer_filling ? writer_buffer : !buffer_free[0];
  assign frame_start    = write_first && start_allowed;
  assign frame_drop     = write_first && (writer_filling || !start_allowed);
  assign frame_complete = write_other && writer_filling && (words_left == 11'd1);

  assign write_go      = frame_start || (write_other && writer_filling);
  assign write_buffer  = write_first ? start_buffer : writer_buffer;
  assign write_half    = tag_word.pair[0] ^ tag_word.sample[0];
  assign write_address = {tag_word.pair, tag_word.sample[3:1]};

  // 64 G words, the first of them written with the first beat
  assign frame_words_left = {group_count[tag_word.set], 6'd0} - 11'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      writer_filling <= 1'b0;
      writer_buffer  <= 1'b0;
      words_left     <= '0;
    end else if (frame_start) begin
      writer_filling <= 1'b1;
      writer_buffer  <= start_buffer;
      words_left     <= frame_words_left;
    end else if (frame_complete) begin
      writer_filling <= 1'b0;
    end else if (write_other && writer_filling) begin
      words_left     <= words_left - 11'd1;
    end
  end

  // ==========================================================================
  // Dropped frame counter
  // ==========================================================================

  logic [7:0] dropped_frame_count;
  logic [7:0] dropped_frames_next;

  assign dropped_frames_next = (frame_drop && (dropped_frame_count != 8'hFF))
                             ? dropped_frame_count + 8'd1
                             : dropped_frame_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dropped_frame_count <= '0;
    end else begin
      dropped_frame_count <= dropped_frames_next;
    end
  end

  // ==========================================================================
  // Reader ownership
  // ==========================================================================

  logic       reader_active;
  logic       reader_buffer;
  logic [4:0] reader_last_group;
  logic       drain_start;
  logic       drain_buffer;
  logic       drain_done;

  // The reader takes a full buffer on the next edge, and refilling the
  // other one takes at least 64 cycles, so at most one buffer is ever full
  // and the completion order needs no state.
  assign drain_start  = !reader_active && (buffer_full[0] || buffer_full[1]);
  assign drain_buffer = buffer_full[1];

  // ==========================================================================
  // Buffer states
  // ==========================================================================

  // At most one event applies to a buffer on any edge. A first beat and a
  // completing word never coincide, and the reader takes only a full buffer
  // and frees only the one it drains.

  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_buffer_state
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        buffer_state[buffer] <= BUFFER_FREE;
      end else if (frame_start && (start_buffer == 1'(buffer))) begin
        buffer_state[buffer] <= BUFFER_FILLING;
      end else if (frame_complete && (writer_buffer == 1'(buffer))) begin
        buffer_state[buffer] <= BUFFER_FULL;
      end else if (drain_start && (drain_buffer == 1'(buffer))) begin
        buffer_state[buffer] <= BUFFER_DRAINING;
      end else if (drain_done && (reader_buffer == 1'(buffer))) begin
        buffer_state[buffer] <= BUFFER_FREE;
      end
    end
  end

  // ==========================================================================
  // Label records
  // ==========================================================================

  logic [1:0][4:0]        record_group_count;
  logic [1:0][15:0]       record_station;
  logic [1:0][7:0]        record_beam;
  logic [1:0][31:0]       record_sample_count;
  logic [1:0][23:0][15:0] record_first_channel;
  logic [1:0][15:0]       record_dropped_beats;
  logic [1:0][7:0]        record_dropped_frames;

  // A record loads once a frame, so each buffer's record runs on a clock
  // gated by its load. The gate also opens while the reset is asserted, so
  // that the record clears on clock edges like the free registers, which a
  // simulation that holds the reset from time zero needs.

  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_record
    logic load;
    logic record_enable;
    logic record_clock;

    assign load          = frame_start && (start_buffer == 1'(buffer));
    assign record_enable = load || !reset_n;

    clock_gate u_record_gate (
      .clock       (clock),
      .enable      (record_enable),
      .test_enable (scan_en),
      .gated_clock (record_clock)
    );

    always_ff @(posedge record_clock or negedge reset_n) begin
      if (!reset_n) begin
        record_group_count[buffer]    <= '0;
        record_station[buffer]        <= '0;
        record_beam[buffer]           <= '0;
        record_sample_count[buffer]   <= '0;
        record_first_channel[buffer]  <= '0;
        record_dropped_beats[buffer]  <= '0;
        record_dropped_frames[buffer] <= '0;
      end else begin
        record_group_count[buffer]    <= group_count[tag_word.set];
        record_station[buffer]        <= station[tag_word.set];
        record_beam[buffer]           <= beam[tag_word.set];
        record_sample_count[buffer]   <= frame_sample_count;
        record_first_channel[buffer]  <= first_channel[tag_word.set];
        record_dropped_beats[buffer]  <= frame_dropped_beats;
        record_dropped_frames[buffer] <= dropped_frames_next;
      end
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // One request per cycle: the header slot of packet g, then addresses 32g
  // to 32g + 31, which are 8p + j for p = 4g + i. Every read stage moves
  // only on read_ready, so a full FIFO holds the whole read pipeline.

  logic       issue_valid;
  logic       issue_header;
  logic [9:0] issue_address;
  logic       issue_last;
  logic       issue_frame_end;
  logic       issue_read;

  assign issue_last      = !issue_header && (issue_address[4:0] == 5'd31);
  assign issue_frame_end = issue_last && (issue_address[9:5] == reader_last_group);
  assign issue_read      = read_ready && issue_valid && !issue_header;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reader_active     <= 1'b0;
      reader_buffer     <= 1'b0;
      reader_last_group <= '0;
    end else if (drain_start) begin
      reader_active     <= 1'b1;
      reader_buffer     <= drain_buffer;
      reader_last_group <= record_group_count[drain_buffer] - 5'd1;
    end else if (drain_done) begin
      reader_active     <= 1'b0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid   <= 1'b0;
      issue_header  <= 1'b0;
      issue_address <= '0;
    end else if (drain_start) begin
      issue_valid   <= 1'b1;
      issue_header  <= 1'b1;
      issue_address <= '0;
    end else if (read_ready && issue_valid) begin
      if (issue_header) begin
        issue_header  <= 1'b0;
      end else if (issue_frame_end) begin
        issue_valid   <= 1'b0;
      end else begin
        issue_header  <= issue_last;
        issue_address <= issue_address + 10'd1;
      end
    end
  end

  // ==========================================================================
  // Bank access
  // ==========================================================================

  // Buffer b uses banks 2b and 2b + 1. w(p, t) goes to half (p + t) mod 2 at
  // 8p + t / 2, so w(p, 2j) and w(p, 2j + 1) share one address in the two
  // halves, and half p mod 2 holds the even sample.

  logic [3:0]       bank_write;
  logic [3:0]       bank_read;
  logic [3:0]       bank_enable;
  logic [3:0][9:0]  bank_address;
  logic [63:0]      bank_write_data;
  logic [3:0][63:0] bank_read_data;

  assign bank_write_data = {word_lane_1, word_lane_0};

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank_control
    logic read_owner;

    assign read_owner         = reader_active && (reader_buffer == 1'(bank / 2));
    assign bank_write[bank]   = write_go && (write_buffer == 1'(bank / 2)) && (write_half == 1'(bank % 2));
    assign bank_read[bank]    = issue_read && (reader_buffer == 1'(bank / 2));
    assign bank_enable[bank]  = bank_write[bank] || bank_read[bank];
    assign bank_address[bank] = read_owner ? issue_address : write_address;
  end

  bank_ram u_bank_0 (
    .clock        (clock),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[0])
  );

  bank_ram u_bank_1 (
    .clock        (clock),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[1])
  );

  bank_ram u_bank_2 (
    .clock        (clock),
    .enable       (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[2])
  );

  bank_ram u_bank_3 (
    .clock        (clock),
    .enable       (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[3])
  );

  // ==========================================================================
  // Access stage, macro output valid
  // ==========================================================================

  logic       access_valid;
  logic       access_header;
  logic       access_last;
  logic       access_frame_end;
  logic       access_swap;
  logic       access_buffer;
  logic [4:0] access_group;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_valid     <= 1'b0;
      access_header    <= 1'b0;
      access_last      <= 1'b0;
      access_frame_end <= 1'b0;
      access_swap      <= 1'b0;
      access_buffer    <= 1'b0;
      access_group     <= '0;
    end else if (read_ready) begin
      access_valid     <= issue_valid;
      access_header    <= issue_header;
      access_last      <= issue_last;
      access_frame_end <= issue_valid && issue_frame_end;
      access_swap      <= issue_address[3];
      access_buffer    <= reader_buffer;
      access_group     <= issue_address[9:5];
    end
  end

  // The buffer is released once its last read is in the read data register
  assign drain_done = read_ready && access_frame_end;

  // ==========================================================================
  // Read data registers, at the macro pins
  // ==========================================================================

  // Each buffer's pair of registers runs on its own gated clock, enabled for
  // the edge that captures a read of that buffer. A_DOUT holds between
  // reads, so a stalled access stage keeps its data on the macro outputs.

  logic [1:0]       capture_enable;
  logic [1:0]       capture_clock;
  logic [3:0][63:0] read_register;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_capture_enable
    assign capture_enable[buffer] = read_ready && access_valid && !access_header
                                 && (access_buffer == 1'(buffer));
  end

  clock_gate u_read_gate_0 (
    .clock       (clock),
    .enable      (capture_enable[0]),
    .test_enable (scan_en),
    .gated_clock (capture_clock[0])
  );

  clock_gate u_read_gate_1 (
    .clock       (clock),
    .enable      (capture_enable[1]),
    .test_enable (scan_en),
    .gated_clock (capture_clock[1])
  );

  for (genvar bank = 0; bank < 4; bank++) begin : gen_read_register
    always_ff @(posedge capture_clock[bank / 2] or negedge reset_n) begin
      if (!reset_n) begin
        read_register[bank] <= '0;
      end else begin
        read_register[bank] <= bank_read_data[bank];
      end
    end
  end

  // ==========================================================================
  // Capture stage
  // ==========================================================================

  logic       capture_swap;
  logic       capture_buffer;
  logic [4:0] capture_group;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid     <= 1'b0;
      read_header    <= 1'b0;
      read_last      <= 1'b0;
      capture_swap   <= 1'b0;
      capture_buffer <= 1'b0;
      capture_group  <= '0;
    end else if (read_ready) begin
      read_valid     <= access_valid;
      read_header    <= access_header;
      read_last      <= access_last;
      capture_swap   <= access_swap;
      capture_buffer <= access_buffer;
      capture_group  <= access_group;
    end
  end

  // Payload beat order
  logic [63:0] capture_half_0;
  logic [63:0] capture_half_1;

  assign capture_half_0     = capture_buffer ? read_register[2] : read_register[0];
  assign capture_half_1     = capture_buffer ? read_register[3] : read_register[1];
  assign read_data[63:0]    = capture_swap ? capture_half_1 : capture_half_0;
  assign read_data[127:64]  = capture_swap ? capture_half_0 : capture_half_1;
  assign label_group        = capture_group;

  // ==========================================================================
  // Header fields
  // ==========================================================================

  // A header reaches the capture stage two requests after it was issued,
  // and the packet's group stays at the issue stage until then, so the
  // first channel is selected one stage ahead from the issue address.

  logic [4:0]        issue_group;
  logic [23:0][15:0] reader_first_channel;
  logic [15:0]       selected_first_channel;

  assign issue_group          = issue_address[9:5];
  assign reader_first_channel = record_first_channel[reader_buffer];

  // One AND-OR level over the groups rather than a chain of 24 muxes,
  // which missed the period by 0.1 ns. At most one group matches.
  always_comb begin
    selected_first_channel = '0;
    for (int group = 0; group < GROUPS; group++) begin
      selected_first_channel = selected_first_channel
                             | (reader_first_channel[group] & {16{issue_group == 5'(group)}});
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      label_sample_count   <= '0;
      label_station        <= '0;
      label_beam           <= '0;
      label_first_channel  <= '0;
      label_group_count    <= '0;
      label_dropped_frames <= '0;
      label_dropped_beats  <= '0;
    end else begin
      label_sample_count   <= record_sample_count[reader_buffer];
      label_station        <= record_station[reader_buffer];
      label_beam           <= record_beam[reader_buffer];
      label_first_channel  <= selected_first_channel;
      label_group_count    <= record_group_count[reader_buffer];
      label_dropped_frames <= record_dropped_frames[reader_buffer];
      label_dropped_beats  <= record_dropped_beats[reader_buffer];
    end
  end

endmodule
