// ============================================================================
// lane_state_update.sv
// Power estimate and gain step of one polarization
// ============================================================================

module lane_state_update (
  input  logic        clock,
  input  logic        reset_n,

  // stage 0
  input  logic [31:0] sample,

  // stage 1
  input  logic [31:0] read_data,
  input  logic        forward_write,
  input  logic        forward_hold_1,
  input  logic        forward_hold_2,
  input  logic        slot_valid,
  input  logic [3:0]  integration_shift,

  // stage 2
  input  logic [15:0] gain_target,

  // stage 4
  output logic [31:0] write_data
);

  localparam logic [11:0] INITIAL_GAIN  = 12'd256;
  localparam logic [19:0] INITIAL_POWER = 20'd0;
  localparam logic [11:0] MINIMUM_GAIN  = 12'd1;
  localparam logic [11:0] MAXIMUM_GAIN  = 12'd4095;

  // ==========================================================================
  // Partial squares, edge 1
  // ==========================================================================

  // Each component c = 256 h + l, with h signed and l unsigned, so
  // c * c = 65536 h * h + 512 h * l + l * l. Three 8-bit products keep
  // edge 1 shallow, and edge 2 sums them.

  logic signed [7:0]  real_high;
  logic        [7:0]  real_low;
  logic signed [7:0]  imaginary_high;
  logic        [7:0]  imaginary_low;
  logic        [30:0] real_diagonal;
  logic signed [15:0] real_cross;
  logic        [30:0] imaginary_diagonal;
  logic signed [15:0] imaginary_cross;

  assign real_high      = sample[15:8];
  assign real_low       = sample[7:0];
  assign imaginary_high = sample[31:24];
  assign imaginary_low  = sample[23:16];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      real_diagonal      <= '0;
      real_cross         <= '0;
      imaginary_diagonal <= '0;
      imaginary_cross    <= '0;
    end else begin
      real_diagonal      <= {15'(real_high * real_high), 16'(real_low * real_low)};
      real_cross         <= real_high * $signed({1'b0, real_low});
      imaginary_diagonal <= {15'(imaginary_high * imaginary_high), 16'(imaginary_low * imaginary_low)};
      imaginary_cross    <= imaginary_high * $signed({1'b0, imaginary_low});
    end
  end

  // ==========================================================================
  // Square sum and its shift by k, edge 2
  // ==========================================================================

  // The power update below needs s only as s >> k and as its low k bits,
  // so both are prepared here, off the forwarding path.

  logic [31:0] square_sum;
  logic [19:0] power_sample;
  logic [19:0] sample_shifted;
  logic [19:0] sample_fraction;

  assign square_sum = {1'b0, real_diagonal}
                    + {1'b0, imaginary_diagonal}
                    + {{7{real_cross[15]}}, real_cross, 9'h000}
                    + {{7{imaginary_cross[15]}}, imaginary_cross, 9'h000};

  assign power_sample = 20'(square_sum >> 12);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_shifted  <= '0;
      sample_fraction <= '0;
    end else begin
      sample_shifted  <= power_sample >> integration_shift;
      sample_fraction <= power_sample & ~(20'hF_FFFF << integration_shift);
    end
  end

  // ==========================================================================
  // Read data register, shift and state select, edge 2
  // ==========================================================================

  // One-hot selects, so the state mux is a single AND-OR level. Of several
  // matching beats the nearest, and so the newest, wins.

  logic [31:0] ram_state;
  logic [3:0]  shift_2;
  logic        forward_any;

  assign forward_any = forward_write || forward_hold_1 || forward_hold_2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ram_state <= '0;
      shift_2   <= '0;
    end else begin
      ram_state <= read_data;
      shift_2   <= integration_shift;
    end
  end

  // Each select is registered twice, one copy for the power and one for the
  // gain. A single register drove both halves of the mux and the logic
  // after them through 2.9 ns of buffers at placement (run 005). keep
  // stops synthesis from merging the copies, and from merging them with the
  // other polarization's, which have the same inputs.

  localparam int POWER_COPY = 0;
  localparam int GAIN_COPY  = 1;

  logic [1:0] select_write;
  logic [1:0] select_hold_1;
  logic [1:0] select_hold_2;
  logic [1:0] select_ram;
  logic [1:0] select_initial;

  for (genvar copy = 0; copy < 2; copy++) begin : g_select
    (* keep *)
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        select_write[copy]   <= 1'b0;
        select_hold_1[copy]  <= 1'b0;
        select_hold_2[copy]  <= 1'b0;
        select_ram[copy]     <= 1'b0;
        select_initial[copy] <= 1'b0;
      end else begin
        select_write[copy]   <= forward_write;
        select_hold_1[copy]  <= !forward_write && forward_hold_1;
        select_hold_2[copy]  <= !forward_write && !forward_hold_1 && forward_hold_2;
        select_ram[copy]     <= !forward_any && slot_valid;
        select_initial[copy] <= !forward_any && !slot_valid;
      end
    end
  end

  // ==========================================================================
  // Forwarding and power update, edge 3
  // ==========================================================================

  // The RAM data is never chosen when an earlier beat of the same slot is 2
  // to 4 cycles ahead, because its read then either missed that write or
  // fell on the same edge, where the macro gives no defined data.

  logic [31:0] hold_1;
  logic [31:0] hold_2;
  logic [19:0] current_power;
  logic [11:0] current_gain;

  assign current_power = ({20{select_write[POWER_COPY]}}   & write_data[19:0])
                       | ({20{select_hold_1[POWER_COPY]}}  & hold_1[19:0])
                       | ({20{select_hold_2[POWER_COPY]}}  & hold_2[19:0])
                       | ({20{select_ram[POWER_COPY]}}     & ram_state[19:0])
                       | ({20{select_initial[POWER_COPY]}} & INITIAL_POWER);

  assign current_gain  = ({12{select_write[GAIN_COPY]}}    & write_data[31:20])
                       | ({12{select_hold_1[GAIN_COPY]}}   & hold_1[31:20])
                       | ({12{select_hold_2[GAIN_COPY]}}   & hold_2[31:20])
                       | ({12{select_ram[GAIN_COPY]}}      & ram_state[31:20])
                       | ({12{select_initial[GAIN_COPY]}}  & INITIAL_GAIN);

  // p + ((s - p) >>> k) equals p - (p >> k) + (s >> k) - b, where b is 1
  // when the low k bits of s are below those of p. Both results are summed
  // while b is compared, so the selected state passes one carry chain only.

  logic [19:0] power_shifted;
  logic [19:0] fraction_mask;
  logic        fraction_borrow;
  logic [19:0] power_without_borrow;
  logic [19:0] power_with_borrow;
  logic [19:0] next_power;
  logic [23:0] gain_product;
  logic [19:0] power_3;
  logic [11:0] gain_3;
  logic [15:0] gain_square_3;
  logic [15:0] target_3;

  assign power_shifted        = current_power >> shift_2;
  assign fraction_mask        = ~(20'hF_FFFF << shift_2);
  assign fraction_borrow      = sample_fraction < (current_power & fraction_mask);
  assign power_without_borrow = current_power + sample_shifted - power_shifted;
  assign power_with_borrow    = current_power + sample_shifted + ~power_shifted;
  assign next_power           = fraction_borrow ? power_with_borrow : power_without_borrow;
  assign gain_product         = current_gain * current_gain;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      power_3       <= '0;
      gain_3        <= '0;
      gain_square_3 <= '0;
      target_3      <= '0;
    end else begin
      power_3       <= next_power;
      gain_3        <= current_gain;
      gain_square_3 <= 16'(gain_product >> 8);
      target_3      <= gain_target;
    end
  end

  // A second register of the power's high bits feeds the product alone, so
  // that power_3 drives only the written state. keep holds it apart from
  // power_3 in synthesis.
  logic [11:0] power_high_3;

  (* keep *)
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      power_high_3 <= '0;
    end else begin
      power_high_3 <= next_power[19:8];
    end
  end

  // ==========================================================================
  // Gain step, edge 4
  // ==========================================================================

  // The estimate is e = P >> 4, with P = (power >> 8) * gain_square, so
  // (P - 16 T) >> 4 is exactly e - T. Taking the difference this way lets
  // the compare share the product's adder tree.

  logic [24:0] target_error;
  logic        above_target;
  logic        below_target;
  logic [11:0] next_gain;

  assign target_error = 25'(29'(power_high_3 * gain_square_3 - {target_3, 4'h0}) >> 4);
  assign below_target = target_error[24];
  assign above_target = !target_error[24] && (|target_error[23:0]);

  always_comb begin
    if (above_target && gain_3 > MINIMUM_GAIN) begin
      next_gain = gain_3 - 12'd1;
    end else if (below_target && gain_3 < MAXIMUM_GAIN) begin
      next_gain = gain_3 + 12'd1;
    end else begin
      next_gain = gain_3;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_data <= '0;
    end else begin
      write_data <= {next_gain, power_3};
    end
  end

  // ==========================================================================
  // Hold registers, edges 5 and 6
  // ==========================================================================

  // The state written at edge 5 stays in the pipeline until edge 7, so a
  // slot that returns after 3 or 4 cycles still finds it.

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hold_1 <= '0;
      hold_2 <= '0;
    end else begin
      hold_1 <= write_data;
      hold_2 <= hold_1;
    end
  end

endmodule
