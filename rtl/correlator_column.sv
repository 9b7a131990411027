// One shift column of the midamble correlator: eight complex accumulators and an unload stage
module correlator_column #(
  parameter bit MASKED = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] sample,
  input  logic         first,
  input  logic         close,
  input  logic         last,
  input  logic         swap,
  input  logic         negate_i,
  input  logic         negate_q,

  input  logic         unload_shift,
  input  logic [255:0] unload_in,
  input  logic         unload_valid_in,
  output logic [255:0] unload_out,
  output logic         unload_valid_out
);

  logic [7:0][15:0] sum_i;
  logic [7:0][15:0] sum_q;
  logic [255:0]     unload;
  logic             unload_valid;
  logic             capture;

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
