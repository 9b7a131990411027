// LMS slice for one antenna pair, placed at the pins of its weight SRAM. One complex 12x8 multiplier forms
// conj(a) x in two stages, with a = w for the beamformer output y and a = e for the update x conj(e), so
// each user takes four multiplier cycles per chip (phase 3 and 0 for y, 1 and 2 for the update). The
// update adds rnd(g, mu) to the held weight in three stages and hands both antennas to the write-back in
// phase 3. Broadcast inputs from the controller and the error unit are registered here first.
module lms_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic [1:0]  next_phase,
  input  logic        next_sample_load,
  input  logic        next_sample_copy,
  input  logic [3:0]  mu,
  input  logic [11:0] error_i,
  input  logic [11:0] error_q,

  input  logic [31:0] sample,
  input  logic [47:0] weight_rdata,
  output logic [47:0] weight_wdata,

  output logic signed [21:0] sum_i,
  output logic signed [21:0] sum_q
);

  logic slice_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // Broadcast registers, with the phase decoded for each use
  logic [1:0]  phase;
  logic        phase_one;
  logic        hold_shift;
  logic        sample_load;
  logic        sample_copy;
  logic [3:0]  update_mu;
  logic [14:0] round_below;
  logic        round_enable;

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= 2'd0;
      phase_one    <= 1'b0;
      hold_shift   <= 1'b0;
      sample_load  <= 1'b0;
      sample_copy  <= 1'b0;
      update_mu    <= 4'd0;
      round_below  <= 15'd0;
      round_enable <= 1'b0;
    end else begin
      phase        <= next_phase;
      phase_one    <= next_phase == 2'd1;
      hold_shift   <= next_phase == 2'd2;
      sample_load  <= next_sample_load;
      sample_copy  <= next_sample_copy;
      update_mu    <= mu;
      round_below  <= (mu == 4'd0) ? 15'd0 : (15'd1 << (mu - 4'd1)) - 15'd1;
      round_enable <= mu != 4'd0;
    end
  end

  // Samples of the chip, one copy for y and one for the update
  logic [31:0] sample_y;
  logic [31:0] sample_g;

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_y <= 32'd0;
      sample_g <= 32'd0;
    end else begin
      if (sample_load) begin
        sample_y <= sample;
      end
      if (sample_copy) begin
        sample_g <= sample_y;
      end
    end
  end

  // Weights held from the read to the update
  logic [47:0] weight_hold [3];

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_hold[0] <= 48'd0;
      weight_hold[1] <= 48'd0;
      weight_hold[2] <= 48'd0;
    end else if (hold_shift) begin
      weight_hold[0] <= weight_rdata;
      weight_hold[1] <= weight_hold[0];
      weight_hold[2] <= weight_hold[1];
    end
  end

  // Multiplier operands, selected a cycle ahead of stage 1
  // The first antenna's weight comes straight from the SRAM wrapper register in its data cycle, and the
  // error broadcast lands in operand_a, which is its register at the slice end.
  logic [23:0] operand_a;
  logic [15:0] operand_x;

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= 24'd0;
      operand_x <= 16'd0;
    end else begin
      case (phase)
        2'd2: begin
          operand_a <= weight_rdata[23:0];
          operand_x <= sample_y[15:0];
        end
        2'd3: begin
          operand_a <= weight_hold[0][47:24];
          operand_x <= sample_y[31:16];
        end
        2'd0: begin
          operand_a <= {error_i, error_q};
          operand_x <= sample_g[15:0];
        end
        default: begin
          operand_a <= {error_i, error_q};
          operand_x <= sample_g[31:16];
        end
      endcase
    end
  end

  // Multiplier stage 1, partial products of x split into its high and low nibble
  logic signed [11:0] a_i;
  logic signed [11:0] a_q;
  logic signed [3:0]  x_i_high;
  logic signed [3:0]  x_q_high;
  logic signed [4:0]  x_i_low;
  logic signed [4:0]  x_q_low;
  logic signed [15:0] partial_ii [2];
  logic signed [15:0] partial_qq [2];
  logic signed [15:0] partial_iq [2];
  logic signed [15:0] partial_qi [2];

  assign a_i      = operand_a[23:12];
  assign a_q      = operand_a[11:0];
  assign x_i_high = operand_x[15:12];
  assign x_q_high = operand_x[7:4];
  assign x_i_low  = {1'b0, operand_x[11:8]};
  assign x_q_low  = {1'b0, operand_x[3:0]};

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        partial_ii[k] <= 16'sd0;
        partial_qq[k] <= 16'sd0;
        partial_iq[k] <= 16'sd0;
        partial_qi[k] <= 16'sd0;
      end
    end else begin
      partial_ii[1] <= a_i * x_i_high;
      partial_ii[0] <= a_i * x_i_low;
      partial_qq[1] <= a_q * x_q_high;
      partial_qq[0] <= a_q * x_q_low;
      partial_iq[1] <= a_i * x_q_high;
      partial_iq[0] <= a_i * x_q_low;
      partial_qi[1] <= a_q * x_i_high;
      partial_qi[0] <= a_q * x_i_low;
    end
  end

  // Multiplier stage 2, conj(a) x, with the pair summed for y in phase 1
  logic signed [21:0] product_ii;
  logic signed [21:0] product_qq;
  logic signed [21:0] product_iq;
  logic signed [21:0] product_qi;
  logic signed [21:0] carry_i;
  logic signed [21:0] carry_q;

  assign product_ii = 22'(partial_ii[1]) * 22'sd16 + 22'(partial_ii[0]);
  assign product_qq = 22'(partial_qq[1]) * 22'sd16 + 22'(partial_qq[0]);
  assign product_iq = 22'(partial_iq[1]) * 22'sd16 + 22'(partial_iq[0]);
  assign product_qi = 22'(partial_qi[1]) * 22'sd16 + 22'(partial_qi[0]);
  assign carry_i    = phase_one ? sum_i : 22'sd0;
  assign carry_q    = phase_one ? sum_q : 22'sd0;

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= 22'sd0;
      sum_q <= 22'sd0;
    end else begin
      sum_i <= product_ii + product_qq + carry_i;
      sum_q <= product_iq - product_qi + carry_q;
    end
  end

  // Update stage 1, rounding offset
  // The offset is 2^(mu-1) for g >= 0 and 2^(mu-1) - 1 for g < 0, so the shift that follows rounds
  // halves away from zero. Both come from the registered mask of mu - 1 ones.
  logic [14:0]        round_half;
  logic signed [21:0] offset_i;
  logic signed [21:0] offset_q;
  logic signed [21:0] rounded_i;
  logic signed [21:0] rounded_q;

  assign round_half = {round_below[13:0], round_enable} & ~round_below;
  assign offset_i   = {7'd0, sum_i[21] ? round_below : round_half};
  assign offset_q   = {7'd0, sum_q[21] ? round_below : round_half};

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_i <= 22'sd0;
      rounded_q <= 22'sd0;
    end else begin
      rounded_i <= sum_i + offset_i;
      rounded_q <= sum_q + offset_q;
    end
  end

  // Update stage 2, step shift
  logic signed [21:0] step_i;
  logic signed [21:0] step_q;

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_i <= 22'sd0;
      step_q <= 22'sd0;
    end else begin
      step_i <= rounded_i >>> update_mu;
      step_q <= rounded_q >>> update_mu;
    end
  end

  // Update stage 3, new weight with saturation
  logic signed [11:0] weight_i;
  logic signed [11:0] weight_q;
  logic signed [22:0] total_i;
  logic signed [22:0] total_q;
  logic        [23:0] updated;
  logic        [23:0] updated_first;

  assign weight_i = phase_one ? weight_hold[2][23:12] : weight_hold[2][47:36];
  assign weight_q = phase_one ? weight_hold[2][11:0] : weight_hold[2][35:24];
  assign total_i  = 23'(weight_i) + 23'(step_i);
  assign total_q  = 23'(weight_q) + 23'(step_q);

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      updated       <= 24'd0;
      updated_first <= 24'd0;
    end else begin
      updated <= {saturate(total_i), saturate(total_q)};
      if (hold_shift) begin
        updated_first <= updated;
      end
    end
  end

  assign weight_wdata = {updated, updated_first};

  function automatic logic [11:0] saturate(input logic signed [22:0] value);
    logic fits;
    fits     = (value[22:11] == {12{1'b0}}) || (value[22:11] == {12{1'b1}});
    saturate = fits ? value[11:0] : {value[22], {11{~value[22]}}};
  endfunction

endmodule
