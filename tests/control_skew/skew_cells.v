// Flip-flop and clock gate models with a per-instance arrival delay on the reset, data and enable pins
`timescale 1ns/1fs

// Yosys reads this file for the ports only
`ifndef SYNTHESIS
`define SKEW_PIN_DELAYS \
  string name = ""; \
  bit [31:0] name_hash; \
  reg matches_early; \
  reg matches_late; \
  real reset_delay = 0.0; \
  real data_delay = 0.0; \
  always @(control_skew_tb.skew_update) begin \
    if (name == "") begin \
      name = $sformatf("%m"); \
      name_hash = control_skew_tb.hash_name(name); \
      matches_early = control_skew_tb.name_matches(name, control_skew_tb.early_reset_pattern); \
      matches_late = control_skew_tb.name_matches(name, control_skew_tb.late_data_pattern); \
      if (matches_early) control_skew_tb.early_matches = control_skew_tb.early_matches + 1; \
      if (matches_late) control_skew_tb.late_matches = control_skew_tb.late_matches + 1; \
    end \
    reset_delay = control_skew_tb.pin_delay(name_hash, matches_early, matches_late, 0); \
    data_delay = control_skew_tb.pin_delay(name_hash, matches_early, matches_late, 1); \
  end
`endif

module skew_flop (C, D, Q);
  input C;
  input D;
  output reg Q;

`ifndef SYNTHESIS
  `SKEW_PIN_DELAYS

  // Transport delays, so that every edge arrives however close the next one follows
  reg data_late;

  always @(D) data_late <= #(data_delay) D;

  // A pin that has not moved since time zero is copied at the first update
  always @(control_skew_tb.skew_update) data_late = D;

  always @(posedge C) Q <= data_late;
`endif
endmodule

module skew_flop_clear (C, D, R, Q);
  input C;
  input D;
  input R;
  output reg Q;

`ifndef SYNTHESIS
  `SKEW_PIN_DELAYS

  reg data_late;
  reg reset_late;

  always @(D) data_late <= #(data_delay) D;
  always @(R) reset_late <= #(reset_delay) R;

  always @(control_skew_tb.skew_update) begin
    data_late = D;
    reset_late = R;
  end

  always @(posedge C or negedge reset_late)
    if (!reset_late) Q <= 1'b0;
    else Q <= data_late;
`endif
endmodule

module skew_flop_preset (C, D, R, Q);
  input C;
  input D;
  input R;
  output reg Q;

`ifndef SYNTHESIS
  `SKEW_PIN_DELAYS

  reg data_late;
  reg reset_late;

  always @(D) data_late <= #(data_delay) D;
  always @(R) reset_late <= #(reset_delay) R;

  always @(control_skew_tb.skew_update) begin
    data_late = D;
    reset_late = R;
  end

  always @(posedge C or negedge reset_late)
    if (!reset_late) Q <= 1'b1;
    else Q <= data_late;
`endif
endmodule

// Latch-based clock gate, open while enable or test_enable was 1 at the last low phase of clk
module clock_gate (clk, enable, test_enable, gated_clk);
  input clk;
  input enable;
  input test_enable;
  output gated_clk;

`ifndef SYNTHESIS
  `SKEW_PIN_DELAYS

  reg enable_late;
  reg open;

  always @(enable) enable_late <= #(data_delay) enable;
  always @(control_skew_tb.skew_update) enable_late = enable;

  always @(clk or enable_late or test_enable)
    if (!clk) open = enable_late | test_enable;

  assign gated_clk = clk & open;
`endif
endmodule
