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

  // Broadcast registers
  logic [1:0]  phase;
  logic        sample_load;
  logic        sample_copy;
  logic [3:0]  update_mu;
  logic [23:0] error;

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= 2'd0;
      sample_load <= 1'b0;
      sample_copy <= 1'b0;
      update_mu   <= 4'd0;
      error       <= 24'd0;
    end else begin
      phase       <= next_phase;
      sample_load <= next_sample_load;
      sample_copy <= next_sample_copy;
      update_mu   <= mu;
      error       <= {error_i, error_q};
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
    end else if (phase == 2'd2) begin
      weight_hold[0] <= weight_rdata;
      weight_hold[1] <= weight_hold[0];
      weight_hold[2] <= weight_hold[1];
    end
  end

  // Multiplier operands
  logic [23:0] operand_a;
  logic [15:0] operand_x;

  always_comb begin
    case (phase)
      2'd3: begin
        operand_a = weight_hold[0][23:0];
        operand_x = sample_y[15:0];
      end
      2'd0: begin
        operand_a = weight_hold[0][47:24];
        operand_x = sample_y[31:16];
      end
      2'd1: begin
        operand_a = error;
        operand_x = sample_g[15:0];
      end
      default: begin
        operand_a = error;
        operand_x = sample_g[31:16];
      end
    endcase
  end

  // Multiplier stage 1, the four real products
  logic signed [11:0] a_i;
  logic signed [11:0] a_q;
  logic signed [7:0]  x_i;
  logic signed [7:0]  x_q;
  logic signed [19:0] product_ii;
  logic signed [19:0] product_qq;
  logic signed [19:0] product_iq;
  logic signed [19:0] product_qi;

  assign a_i = operand_a[23:12];
  assign a_q = operand_a[11:0];
  assign x_i = operand_x[15:8];
  assign x_q = operand_x[7:0];

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= 20'sd0;
      product_qq <= 20'sd0;
      product_iq <= 20'sd0;
      product_qi <= 20'sd0;
    end else begin
      product_ii <= a_i * x_i;
      product_qq <= a_q * x_q;
      product_iq <= a_i * x_q;
      product_qi <= a_q * x_i;
    end
  end

  // Multiplier stage 2, conj(a) x, with the pair summed for y in phase 1
  logic signed [21:0] carry_i;
  logic signed [21:0] carry_q;

  assign carry_i = (phase == 2'd1) ? sum_i : 22'sd0;
  assign carry_q = (phase == 2'd1) ? sum_q : 22'sd0;

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= 22'sd0;
      sum_q <= 22'sd0;
    end else begin
      sum_i <= 22'(product_ii) + 22'(product_qq) + carry_i;
      sum_q <= 22'(product_iq) - 22'(product_qi) + carry_q;
    end
  end

  // Update stage 1, rounding offset
  // Adding 2^(mu-1) - 1 to a negative g and then shifting rounds its halves away from zero.
  logic [14:0]        half;
  logic               negative_i;
  logic               negative_q;
  logic signed [21:0] offset_i;
  logic signed [21:0] offset_q;
  logic signed [21:0] rounded_i;
  logic signed [21:0] rounded_q;

  assign half       = (update_mu == 4'd0) ? 15'd0 : 15'd1 << (update_mu - 4'd1);
  assign negative_i = sum_i[21] & (update_mu != 4'd0);
  assign negative_q = sum_q[21] & (update_mu != 4'd0);
  assign offset_i   = $signed({7'd0, half}) - $signed({21'd0, negative_i});
  assign offset_q   = $signed({7'd0, half}) - $signed({21'd0, negative_q});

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

  assign weight_i = (phase == 2'd1) ? weight_hold[2][23:12] : weight_hold[2][47:36];
  assign weight_q = (phase == 2'd1) ? weight_hold[2][11:0] : weight_hold[2][35:24];
  assign total_i  = 23'(weight_i) + 23'(step_i);
  assign total_q  = 23'(weight_q) + 23'(step_q);

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      updated       <= 24'd0;
      updated_first <= 24'd0;
    end else begin
      updated <= {saturate(total_i), saturate(total_q)};
      if (phase == 2'd2) begin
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
