// LMS error unit: adds the four slice sums into y and forms e = sat12(d - (y >> 10)). The result register
// loads once per user slot and holds for four cycles, so the slices can take it over their own register.
module lms_error_unit (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    enable,

  input  logic [3:0][21:0]        sum_i,
  input  logic [3:0][21:0]        sum_q,

  input  logic                    error_load,
  input  logic                    reference_axis,
  input  logic                    reference_negative,
  input  logic [10:0]             amplitude,

  output logic [11:0]             error_i,
  output logic [11:0]             error_q
);

  logic unit_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Beamformer output over eight antennas, y >> 10
  logic signed [23:0] total_i;
  logic signed [23:0] total_q;
  logic signed [13:0] output_i;
  logic signed [13:0] output_q;

  assign total_i = 24'($signed(sum_i[0])) + 24'($signed(sum_i[1]))
                   + 24'($signed(sum_i[2])) + 24'($signed(sum_i[3]));
  assign total_q = 24'($signed(sum_q[0])) + 24'($signed(sum_q[1]))
                   + 24'($signed(sum_q[2])) + 24'($signed(sum_q[3]));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_i <= 14'sd0;
      output_q <= 14'sd0;
    end else begin
      output_i <= 14'(total_i >>> 10);
      output_q <= 14'(total_q >>> 10);
    end
  end

  // Reference chip, A on one axis with the sign of the chip
  logic signed [11:0] level;
  logic signed [11:0] reference_i;
  logic signed [11:0] reference_q;

  assign level       = reference_negative ? -$signed({1'b0, amplitude}) : $signed({1'b0, amplitude});
  assign reference_i = reference_axis ? 12'sd0 : level;
  assign reference_q = reference_axis ? level : 12'sd0;

  // Error
  logic signed [14:0] difference_i;
  logic signed [14:0] difference_q;

  assign difference_i = 15'(reference_i) - 15'(output_i);
  assign difference_q = 15'(reference_q) - 15'(output_q);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_i <= 12'd0;
      error_q <= 12'd0;
    end else if (error_load) begin
      error_i <= saturate(difference_i);
      error_q <= saturate(difference_q);
    end
  end

  function automatic logic [11:0] saturate(input logic signed [14:0] value);
    logic fits;
    fits     = (value[14:11] == {4{1'b0}}) || (value[14:11] == {4{1'b1}});
    saturate = fits ? value[11:0] : {value[14], {11{~value[14]}}};
  endfunction

endmodule
