// ============================================================================
// async_fifo.sv
// Link FIFO, 8 x 129 bits, core_clk to link_clk
// ============================================================================

module async_fifo (
  input  logic         scan_en,

  // core side
  input  logic         write_clock,
  input  logic         write_reset_n,
  input  logic         write_valid,
  input  logic [128:0] write_data,
  output logic         write_ready,
  output logic         link_held,

  // link side
  input  logic         read_clock,
  input  logic         read_reset_n,
  output logic         read_valid,
  output logic [128:0] read_data,
  input  logic         read_ready,
  output logic         core_held
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // ==========================================================================
  // Pointer reset
  // ==========================================================================

  // The pointers and their synchronizers clear only while both domains are in
  // reset. The core clock is stopped in a core reset and the link side is not
  // reading in a link reset, so the clear never meets a side that uses the
  // FIFO. A reset of one side alone leaves the pointers in step, and the link
  // side empties the FIFO by moving its read pointer instead. The clear is
  // released by either reset while the other still holds its side, and no
  // register that it releases changes on the following edges: the core reset
  // keeps link_held set, so the write pointer holds, and the read pointer
  // stays on a write pointer of zero. Each domain therefore takes the other's
  // release without a synchronizer.
  logic       pointer_reset_n;
  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic       core_running;

  assign pointer_reset_n = write_reset_n || read_reset_n;

  // ==========================================================================
  // Core side: write pointer and link state
  // ==========================================================================

  logic [3:0] write_binary;
  logic [3:0] read_gray_at_write;
  logic       link_running_seen;
  logic       core_running_seen;
  logic       full;
  logic       write_enable;

  sync_bits #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clock    (write_clock),
    .reset_n  (pointer_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_at_write)
  );

  // The core side writes only once the link side is out of reset and has
  // seen the core side out of reset too, so that no new beat is discarded
  // by an emptying that is still running.
  sync_bits #(
    .WIDTH (2)
  ) u_link_reset_to_core (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  ({core_running, read_reset_n}),
    .data_out ({core_running_seen, link_running_seen})
  );

  assign link_held    = !link_running_seen || !core_running_seen;
  assign full         = (write_gray == {~read_gray_at_write[3:2], read_gray_at_write[1:0]});
  assign write_ready  = !full && !link_held;
  assign write_enable = write_valid && write_ready;
  assign write_binary = gray_to_binary(write_gray);

  always_ff @(posedge write_clock or negedge pointer_reset_n) begin
    if (!pointer_reset_n) begin
      write_gray <= '0;
    end else if (write_enable) begin
      write_gray <= binary_to_gray(write_binary + 4'd1);
    end
  end

  // ==========================================================================
  // Storage, one gated clock per entry
  // ==========================================================================

  logic [DEPTH-1:0]        entry_clock;
  logic [DEPTH-1:0][128:0] entries;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry_clock
    logic load;

    assign load = write_enable && (write_binary[2:0] == entry);

    clock_gate u_clock_gate (
      .clock       (write_clock),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clock (entry_clock[entry])
    );
  end

  // Entries have no reset. A core reset alone must not change an entry that
  // the link side may be reading, and the pointers alone say what is valid.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : storage
    logic [128:0] data;

    always_ff @(posedge entry_clock[entry]) begin
      data <= write_data;
    end

    assign entries[entry] = data;
  end

  // ==========================================================================
  // Link side: read pointer and core state
  // ==========================================================================

  logic [3:0]       read_binary;
  logic [3:0]       write_gray_at_read;
  logic [3:0]       write_binary_at_read;
  logic [DEPTH-1:0] read_select;
  logic       link_running;
  logic       emptying;

  sync_bits #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clock    (read_clock),
    .reset_n  (pointer_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_at_read)
  );

  sync_bits #(
    .WIDTH (1)
  ) u_core_reset_to_link (
    .clock    (read_clock),
    .reset_n  (pointer_reset_n),
    .data_in  (write_reset_n),
    .data_out (core_running)
  );

  // The read pointer has no link reset, so the link reset reaches it only
  // through a synchronizer. Its assertion would otherwise change several
  // pointer bits at once at an arbitrary time.
  sync_bits #(
    .WIDTH (1)
  ) u_link_reset_to_pointer (
    .clock    (read_clock),
    .reset_n  (pointer_reset_n),
    .data_in  (read_reset_n),
    .data_out (link_running)
  );

  assign core_held   = !core_running;
  assign emptying    = !link_running || !core_running;
  assign read_valid  = !emptying && (read_gray != write_gray_at_read);
  assign read_binary = gray_to_binary(read_gray);

  assign write_binary_at_read = gray_to_binary(write_gray_at_read);

  // Empty by moving to the write pointer, else pop. The one-hot select
  // follows the pointer's low bits, so the read mux takes its select straight
  // from registers: decoding the Gray pointer ahead of the mux missed the
  // link_clk period by 0.2 ns at the slow corner in the first routed layout.
  always_ff @(posedge read_clock or negedge pointer_reset_n) begin
    if (!pointer_reset_n) begin
      read_gray   <= '0;
      read_select <= DEPTH'(1);
    end else if (emptying) begin
      read_gray   <= write_gray_at_read;
      read_select <= DEPTH'(1) << write_binary_at_read[2:0];
    end else if (read_valid && read_ready) begin
      read_gray   <= binary_to_gray(read_binary + 4'd1);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // The storage feeds the link output register through this mux with no
  // register between. An entry is selected only after its write pointer has
  // passed both link_clk synchronizer stages, so it has been stable for over
  // a link_clk period. The SDC bounds these paths by set_max_delay instead.
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_data = read_data | (entries[entry] & {129{read_select[entry]}});
    end
  end

endmodule
