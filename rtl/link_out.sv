// ============================================================================
// link_out.sv
// Link port output register and packet end on core reset
// ============================================================================

module link_out (
  input  logic         clock,
  input  logic         reset_n,

  // FIFO read side
  input  logic         fifo_valid,
  input  logic [128:0] fifo_data,
  output logic         fifo_ready,
  input  logic         core_held,

  // link port
  input  logic         link_ready,
  output logic         link_valid,
  output logic [127:0] link_data,
  output logic         link_last
);

  // A whole packet has 33 beats, with link_last on the 33rd.
  localparam int PACKET_BEATS = 33;

  logic       output_free;
  logic       packet_open;
  logic [5:0] packet_beats;
  logic       end_pending;
  logic       end_packet;
  logic       fill_beat;
  logic       load_beat;

  // A packet cut by a core reset ends with one zero beat with link_last high,
  // once the beat on the port has been taken. No FIFO beat goes ahead of it.
  // The end beat never falls on beat 33, so that a cut packet is never as
  // long as a whole one: where the packet has had 32 beats, one zero beat
  // without link_last goes first, and the end beat is the 34th.
  assign output_free = !link_valid || link_ready;
  assign end_packet  = packet_open && (core_held || end_pending);
  assign fill_beat   = packet_beats == 6'(PACKET_BEATS - 1);
  assign fifo_ready  = output_free && !end_packet;
  assign load_beat   = fifo_valid && fifo_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      link_valid   <= 1'b0;
      link_data    <= '0;
      link_last    <= 1'b0;
      packet_open  <= 1'b0;
      packet_beats <= '0;
      end_pending  <= 1'b0;
    end else begin
      if (output_free) begin
        link_valid <= load_beat || end_packet;
      end

      if (load_beat) begin
        link_data    <= fifo_data[127:0];
        link_last    <= fifo_data[128];
        packet_open  <= !fifo_data[128];
        packet_beats <= fifo_data[128] ? '0 : packet_beats + 6'd1;
      end else if (output_free && end_packet) begin
        link_data    <= '0;
        link_last    <= !fill_beat;
        packet_open  <= fill_beat;
        packet_beats <= fill_beat ? packet_beats + 6'd1 : '0;
      end

      // The end beat waits for the port, and after a fill beat for the next
      // free port, even where the core side has left reset meanwhile.
      end_pending <= end_packet && (!output_free || fill_beat);
    end
  end

endmodule
