// Bad input: mkdir -p build/four_state && sed "/ctrl_rdata.0.\$_DFFE/,/);/s/RESET_B(ctrl_rst_n)/RESET_B(1'b1)/" build/flow/results/ihp-sg13g2/beam_searcher/base/1_2_yosys.v > build/four_state/no_reset.v && make four-state FOUR_STATE_NETLIST=build/four_state/no_reset.v (ctrl_rdata must fail)
`timescale 1ns/1ps

module four_state_tb;

  parameter real CORE_PERIOD = 7.2338;
  parameter real LANE_PERIOD = 8.138;
  parameter real CTRL_PERIOD = 20.0;
  parameter real RESET_LENGTH = 200.0;
  parameter real SETTLE = 400.0;
  parameter real WINDOW = 2000.0;
  parameter integer LISTED = 8;

  // Clocks
  reg core_clk = 1'b0;
  reg lane0_clk = 1'b0;
  reg lane1_clk = 1'b0;
  reg ctrl_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(LANE_PERIOD / 2.0) lane0_clk = ~lane0_clk;
  always #(LANE_PERIOD / 2.0) lane1_clk = ~lane1_clk;
  always #(CTRL_PERIOD / 2.0) ctrl_clk = ~ctrl_clk;

  // Resets
  reg core_rst_n = 1'b0;
  reg lane0_rst_n = 1'b0;
  reg lane1_rst_n = 1'b0;
  reg ctrl_rst_n = 1'b0;

  // Quiet inputs
  wire [15:0] lane_sample = 16'd0;
  wire [2:0] lane_stream = 3'd0;

  // Outputs
  wire [31:0] result_tdata;
  wire result_tvalid;
  wire result_tlast;
  wire ctrl_ack;
  wire [31:0] ctrl_rdata;
  wire [19:0] scan_out;

  beam_searcher dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane0_clk(lane0_clk),
    .lane0_rst_n(lane0_rst_n),
    .lane1_clk(lane1_clk),
    .lane1_rst_n(lane1_rst_n),
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .lane0_sample(lane_sample),
    .lane0_stream(lane_stream),
    .lane0_valid(1'b0),
    .lane0_slot_start(1'b0),
    .lane1_sample(lane_sample),
    .lane1_stream(lane_stream),
    .lane1_valid(1'b0),
    .lane1_slot_start(1'b0),
    .result_tdata(result_tdata),
    .result_tvalid(result_tvalid),
    .result_tlast(result_tlast),
    .result_tready(1'b1),
    .ctrl_req(1'b0),
    .ctrl_write(1'b0),
    .ctrl_addr(8'd0),
    .ctrl_wdata(32'd0),
    .ctrl_ack(ctrl_ack),
    .ctrl_rdata(ctrl_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Sampling
  // Each bus is sampled half a cycle after the rising edge of its own clock, away from any update.
  reg checking = 1'b0;
  integer samples [0:5];
  integer unknown [0:5];
  real first_seen [0:5];

  task sample;
    input integer item;
    input [8*16-1:0] name;
    input [31:0] value;
    input integer width;
    begin
      samples[item] = samples[item] + 1;
      if (^value === 1'bx) begin
        if (unknown[item] == 0)
          first_seen[item] = $realtime;
        if (unknown[item] < LISTED) begin
          if (width == 1)
            $display("%t: %0s = %b unknown", $realtime, name, value[0]);
          else if (width == 20)
            $display("%t: %0s = %b unknown", $realtime, name, value[19:0]);
          else
            $display("%t: %0s = %b unknown", $realtime, name, value);
        end
        else if (unknown[item] == LISTED)
          $display("%t: %0s still unknown, further samples not listed", $realtime, name);
        unknown[item] = unknown[item] + 1;
      end
    end
  endtask

  task sample_core;
    begin
      sample(0, "result_tdata", result_tdata, 32);
      sample(1, "result_tvalid", {31'd0, result_tvalid}, 1);
      sample(2, "result_tlast", {31'd0, result_tlast}, 1);
      sample(5, "scan_out", {12'd0, scan_out}, 20);
    end
  endtask

  task sample_ctrl;
    begin
      sample(3, "ctrl_ack", {31'd0, ctrl_ack}, 1);
      sample(4, "ctrl_rdata", ctrl_rdata, 32);
    end
  endtask

  always @(negedge core_clk)
    if (checking)
      sample_core;

  always @(negedge ctrl_clk)
    if (checking)
      sample_ctrl;

  // The resets act at once, so every output is also taken once before the first clock edge. A flop that
  // lost its reset but reloads a known value every cycle is only seen here.
  initial begin
    #(1.0);
    sample_core;
    sample_ctrl;
  end

  // Summary
  integer item;
  integer passed;
  integer failed;

  task report;
    input integer item;
    input [8*16-1:0] name;
    begin
      if (samples[item] == 0) begin
        $display("FAIL %0s: never sampled", name);
        failed = failed + 1;
      end else if (unknown[item] == 0) begin
        $display("PASS %0s: %0d samples known", name, samples[item]);
        passed = passed + 1;
      end else begin
        $display("FAIL %0s: %0d of %0d samples unknown, first at %t", name, unknown[item],
                 samples[item], first_seen[item]);
        failed = failed + 1;
      end
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (item = 0; item < 6; item = item + 1) begin
      samples[item] = 0;
      unknown[item] = 0;
    end

    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    lane0_rst_n = 1'b1;
    lane1_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;

    #(SETTLE);
    checking = 1'b1;
    #(WINDOW);
    checking = 1'b0;

    passed = 0;
    failed = 0;
    report(0, "result_tdata");
    report(1, "result_tvalid");
    report(2, "result_tlast");
    report(3, "ctrl_ack");
    report(4, "ctrl_rdata");
    report(5, "scan_out");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "outputs unknown");
    $finish;
  end

endmodule
