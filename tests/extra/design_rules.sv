// Memory enable and reset value rules, bound into the design for an extra run of the top testbench

// SRAM chip enable against the unit's own requests
// Sampled on the falling edge, half a cycle after the requests have settled and half a cycle before the
// macro takes them.
module memory_enable_rule (
  input logic clk,
  input logic accessed,
  input logic enable
);
  timeunit 1ns;
  timeprecision 1ps;

  int idle_enables = 0;

  always @(negedge clk) begin
    if (enable && !accessed) begin
      idle_enables++;
      if (idle_enables <= 5) begin
        $display("BENCH FAIL at %0.3f ns: %m: chip enable in a cycle without a read or write", $realtime);
      end
    end
  end

  final begin
    if (idle_enables > 0) begin
      $display("BENCH FAIL: %m: %0d idle chip enables", idle_enables);
    end
  end
endmodule

// Sample memory pins, one entry per lane memory
package sample_memory_pins;
  bit       enabled [2];
  bit       reading [2];
  bit [7:0] address [2];
endpackage

// Sample memories at the macro pins
// The processing read takes both lane memories in the same cycle, at one address, unless that lane writes
// its own memory then. A read on one memory while the other is idle therefore has no request behind it. We
// also check this at the macro, because the mutant runs simulate a flattened netlist in which the macro
// instances keep their names and the unit signals do not.
module sample_memory_rule (
  input logic       clk,
  input logic       enable,
  input logic       write,
  input logic [7:0] address
);
  timeunit 1ns;
  timeprecision 1ps;

  string path;
  int lane = -1;
  int unpaired_reads = 0;

  function automatic bit holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    if (holds(path, "u_sample0")) begin
      lane = 0;
    end else if (holds(path, "u_sample1")) begin
      lane = 1;
    end
  end

  // Each memory posts its pins on the falling edge and reads the other one's a picosecond later
  always @(negedge clk) begin
    if (lane >= 0) begin
      sample_memory_pins::enabled[lane] = enable;
      sample_memory_pins::reading[lane] = enable & ~write;
      sample_memory_pins::address[lane] = address;
      #1ps;
      if (enable && !write && (!sample_memory_pins::enabled[1 - lane]
          || (sample_memory_pins::reading[1 - lane] && sample_memory_pins::address[1 - lane] != address))) begin
        unpaired_reads++;
        if (unpaired_reads <= 5) begin
          $display("BENCH FAIL at %0.3f ns: %m: sample memory %0d read without the same read of memory %0d",
                   $realtime, lane, 1 - lane);
        end
      end
    end
  end

  final begin
    if (unpaired_reads > 0) begin
      $display("BENCH FAIL: %m: %0d unpaired sample memory reads", unpaired_reads);
    end
  end
endmodule

// Registers of one unit against their reset values
// A reset that is already low when simulation starts has no edge, so its registers may keep their start
// values. We therefore judge only resets that begin with a falling edge, and name each one in the log. The
// registers are compared just after that edge, at every falling clock edge while the reset is held, and in
// the first cycle after release.
module reset_value_rule #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] registers,
  input logic [WIDTH-1:0] reset_values
);
  timeunit 1ns;
  timeprecision 1ps;

  bit armed = 1'b0;
  int resets = 0;
  int mismatches = 0;

  task automatic compare(string when);
    if (registers !== reset_values) begin
      mismatches++;
      if (mismatches <= 5) begin
        $display("BENCH FAIL at %0.3f ns: %m: %s, bits %h differ from the reset values", $realtime, when,
                 registers ^ reset_values);
      end
    end
  endtask

  always @(negedge rst_n) begin
    armed = 1'b1;
    resets++;
    #1ps;
    compare("at reset assertion");
  end

  always @(negedge clk) begin
    if (armed && !rst_n) begin
      compare("during reset");
    end else if (armed) begin
      compare("in the first cycle after reset release");
      armed = 1'b0;
      $display("%m: reset %0d judged, %0d mismatches so far", resets, mismatches);
    end
  end

  final begin
    if (mismatches > 0) begin
      $display("BENCH FAIL: %m: %0d reset value mismatches in %0d resets", mismatches, resets);
    end
  end
endmodule

// Sample buffer
bind sample_buffer memory_enable_rule u_sample0_enable_rule (
  .clk      (clk),
  .accessed (lane0_write_valid | read_valid),
  .enable   (u_sample0.enable)
);

bind sample_buffer memory_enable_rule u_sample1_enable_rule (
  .clk      (clk),
  .accessed (lane1_write_valid | read_valid),
  .enable   (u_sample1.enable)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist sample_memory_rule u_sample_memory_rule (
  .clk     (A_CLK),
  .enable  (A_MEN),
  .write   (A_WEN),
  .address (A_ADDR)
);

// Weight memory
// The clear and the LMS engine take every bank, a narrow port one bank and only when nothing above it asks.
bind weight_memory memory_enable_rule u_weight0_enable_rule (
  .clk      (clk),
  .accessed (clear_valid | lms_valid | (a_request & (a_bank == 2'd0)) | (b_request & ~a_request & (b_bank == 2'd0))),
  .enable   (u_weight0.enable)
);

bind weight_memory memory_enable_rule u_weight1_enable_rule (
  .clk      (clk),
  .accessed (clear_valid | lms_valid | (a_request & (a_bank == 2'd1)) | (b_request & ~a_request & (b_bank == 2'd1))),
  .enable   (u_weight1.enable)
);

bind weight_memory memory_enable_rule u_weight2_enable_rule (
  .clk      (clk),
  .accessed (clear_valid | lms_valid | (a_request & (a_bank == 2'd2)) | (b_request & ~a_request & (b_bank == 2'd2))),
  .enable   (u_weight2.enable)
);

bind weight_memory memory_enable_rule u_weight3_enable_rule (
  .clk      (clk),
  .accessed (clear_valid | lms_valid | (a_request & (a_bank == 2'd3)) | (b_request & ~a_request & (b_bank == 2'd3))),
  .enable   (u_weight3.enable)
);

// Profile store
bind profile_store memory_enable_rule u_profile0_enable_rule (
  .clk      (clk),
  .accessed (clear_valid | (profile_valid & ~profile_carrier) | (stream_valid & ~stream_carrier)),
  .enable   (u_profile0.enable)
);

bind profile_store memory_enable_rule u_profile1_enable_rule (
  .clk      (clk),
  .accessed (clear_valid | (profile_valid & profile_carrier) | (stream_valid & stream_carrier)),
  .enable   (u_profile1.enable)
);

// Correlator registers, all reset to zero
bind midamble_correlator reset_value_rule #(
  .WIDTH (7 + 2 + 7 + 7 + 2 + 7 + 2 + 2 + 2 + 2 + 128 + SHIFTS * 136 + $clog2(SHIFTS) + $clog2((128 + SHIFTS - 1) / SHIFTS))
) u_reset_value_rule (
  .clk          (clk),
  .rst_n        (rst_n),
  .registers    ({pass_base, read_valid, flush, read_address, chip_index, busy, done, tap_shift, phase_delay,
                  first_delay[0], first_delay[1], close_delay[0], close_delay[1], last_delay[0], last_delay[1],
                  code_ring, sample_stage, phase_stage, first_stage, close_stage, last_stage, swap_stage,
                  negate_i_stage, negate_q_stage, closing, pass_count}),
  .reset_values ('0)
);

// Sequencer registers, all zero but the carrier count
bind slot_sequencer reset_value_rule #(
  .WIDTH (2 * (1 + 3) + 3 + 1 + 1 + 3 + 10 + 16 + 1 + 1 + 1 + 20 + 20 + 2 + 20 + 1 + 20 + 1)
) u_reset_value_rule (
  .clk          (clk),
  .rst_n        (rst_n),
  .registers    ({lane0_ready, lane0_slot, lane1_ready, lane1_slot, state, busy, carrier, slot,
                  shadow_load, correlator_start, profile_start, lms_start, queue_packet, carrier_skipped,
                  skipped_carrier, correlator_finished, profile_finished, slot_end, user_map, overrun_seen,
                  slot_mismatch, carrier_counting, corr_cycles, carrier_cycles, corr_cycles_write,
                  carrier_cycles_write, slot_count, slot_counting, slot_cycles, slot_read_seen}),
  .reset_values ('0)
);

// The carrier count restarts at 1, the index of the first correlator read
bind slot_sequencer reset_value_rule #(
  .WIDTH (20)
) u_count_reset_rule (
  .clk          (clk),
  .rst_n        (rst_n),
  .registers    (carrier_count),
  .reset_values (20'd1)
);
