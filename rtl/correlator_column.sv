// One shift column of the midamble correlator: eight complex accumulators and an unload stage.
// Samples and their tags arrive from the column before, one cycle later than that column saw them.
module correlator_column #(
  parameter int COLUMN = 0,
  parameter bit MASKED = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] sample_in,
  input  logic [1:0]   phase_in,
  input  logic         first_in,
  input  logic         close_in,
  input  logic         last_in,
  input  logic         code_bit,
  output logic [127:0] sample_out,
  output logic [1:0]   phase_out,
  output logic         first_out,
  output logic         close_out,
  output logic         last_out,

  input  logic         unload_shift,
  input  logic [255:0] unload_in,
  input  logic         unload_valid_in,
  output logic [255:0] unload_out,
  output logic         unload_valid_out
);

  logic [127:0]     sample;
  logic [1:0]       phase;
  logic             first;
  logic             close;
  logic             last;
  logic             swap;
  logic             negate_i;
  logic             negate_q;
  logic [7:0][15:0] sum_i;
  logic [7:0][15:0] sum_q;
  logic [255:0]     unload;
  logic             unload_valid;
  logic [1:0]       chip_phase;
  logic             capture;

  // Chip phase of this column
  // The sample carries the low bits of its read index i, and this column multiplies it by conj(c(i - COLUMN)).
  assign chip_phase = phase_in - 2'(COLUMN);

  // Sample, tag and chip control registers
  // Swap and negations are registered one column early, so the adders see them straight from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      phase <= '0;
      first <= 1'b0;
      close <= 1'b0;
      last <= 1'b0;
      swap <= 1'b0;
      negate_i <= 1'b0;
      negate_q <= 1'b0;
    end else begin
      sample <= sample_in;
      phase <= phase_in;
      first <= first_in;
      close <= close_in;
      last <= last_in;
      swap <= chip_phase[0];
      negate_i <= code_bit ^ chip_phase[1];
      negate_q <= code_bit ^ chip_phase[1] ^ chip_phase[0];
    end
  end

  assign sample_out = sample;
  assign phase_out = phase;
  assign first_out = first;
  assign close_out = close;
  assign last_out = last;

  // Accumulators
  for (genvar a = 0; a < 8; a++) begin : g_antenna
    logic [7:0]  sample_i;
    logic [7:0]  sample_q;
    logic [15:0] term_i;
    logic [15:0] term_q;
    logic [15:0] base_i;
    logic [15:0] base_q;

    assign sample_i = sample[16*a+15 -: 8];
    assign sample_q = sample[16*a+7 -: 8];
    assign term_i = 16'($signed(swap ? sample_q : sample_i)) ^ {16{negate_i}};
    assign term_q = 16'($signed(swap ? sample_i : sample_q)) ^ {16{negate_q}};
    assign base_i = first ? 16'd0 : sum_i[a];
    assign base_q = first ? 16'd0 : sum_q[a];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_i[a] <= '0;
        sum_q[a] <= '0;
      end else begin
        sum_i[a] <= base_i + term_i + 16'(negate_i);
        sum_q[a] <= base_q + term_q + 16'(negate_q);
      end
    end
  end

  // Unload stage
  // A column whose shift passes 127 in the last pass never loads, so the chain carries only real taps.
  assign capture = close & ~(last & MASKED);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload <= '0;
      unload_valid <= 1'b0;
    end else if (capture) begin
      for (int a = 0; a < 8; a++) begin
        unload[32*a +: 32] <= {sum_i[a], sum_q[a]};
      end
      unload_valid <= 1'b1;
    end else if (unload_shift) begin
      unload <= unload_in;
      unload_valid <= unload_valid_in;
    end
  end

  assign unload_out = unload;
  assign unload_valid_out = unload_valid;

  // A capture must never overwrite a tap that has not left the chain
  always_ff @(posedge clk) begin
    if (rst_n && capture) begin
      assert (!(unload_valid && !unload_shift) && !(unload_shift && unload_valid_in));
    end
  end

endmodule
