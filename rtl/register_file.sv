// Control and status registers, the shadowed processing set and the clear sweep.
// Software writes the processing set at any time and commits it, and the sequencer's shadow_load pulse
// copies it into the shadow registers that the datapath reads, so a carrier-slot never sees a half-written
// set. The clear command walks all 256 addresses of the weight and profile memories, one per cycle.
module register_file
  import beam_searcher_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         access,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  input  logic [31:0]  access_wdata,
  output logic [31:0]  access_rdata,

  input  logic         lane0_aligned,
  input  logic         lane1_aligned,
  input  logic         sequencer_busy,
  input  logic         streamer_busy,

  input  logic         lane0_overflow,
  input  logic         lane1_overflow,
  input  logic         lane0_lost,
  input  logic         lane1_lost,
  input  logic         slot_mismatch,
  input  logic         sample_overrun,
  input  logic         packet_dropped,
  input  logic         carrier_skipped,

  input  logic         shadow_load,
  input  logic         corr_cycles_write,
  input  logic [19:0]  corr_cycles,
  input  logic         carrier_cycles_write,
  input  logic [19:0]  carrier_cycles,
  input  logic         slot_cycles_write,
  input  logic [19:0]  slot_cycles,

  output logic         enable,
  output logic [2:0]   ul_slots,

  output logic [127:0] shadow_code,
  output logic [95:0]  shadow_user_maps,
  output logic [1:0]   shadow_passes,
  output logic [15:0]  shadow_step,
  output logic [10:0]  shadow_amplitude,
  output logic [3:0]   shadow_leak,
  output logic [4:0]   shadow_power_shift,

  output logic         clear_valid,
  output logic [7:0]   clear_address,
  output logic         clearing
);

  // Register map
  localparam logic [7:0] ADDRESS_CONTROL        = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h01;
  localparam logic [7:0] ADDRESS_CONFIG         = 8'h02;
  localparam logic [7:0] ADDRESS_STEP           = 8'h03;
  localparam logic [7:0] ADDRESS_AMPLITUDE      = 8'h04;
  localparam logic [7:0] ADDRESS_PROFILE        = 8'h05;
  localparam logic [7:0] ADDRESS_CODE0          = 8'h08;
  localparam logic [7:0] ADDRESS_CODE1          = 8'h09;
  localparam logic [7:0] ADDRESS_CODE2          = 8'h0A;
  localparam logic [7:0] ADDRESS_CODE3          = 8'h0B;
  localparam logic [7:0] ADDRESS_USERMAP0       = 8'h10;
  localparam logic [7:0] ADDRESS_USERMAP1       = 8'h11;
  localparam logic [7:0] ADDRESS_USERMAP2       = 8'h12;
  localparam logic [7:0] ADDRESS_CORR_CYCLES    = 8'h18;
  localparam logic [7:0] ADDRESS_CARRIER_CYCLES = 8'h19;
  localparam logic [7:0] ADDRESS_SLOT_CYCLES    = 8'h1A;
  localparam logic [7:0] ADDRESS_ID             = 8'h1F;

  // Reset values
  localparam logic [2:0]  RESET_UL_SLOTS     = 3'd3;
  localparam logic [1:0]  RESET_PASSES       = 2'd3;
  localparam logic [15:0] RESET_STEP         = 16'h7654;
  localparam logic [10:0] RESET_AMPLITUDE    = 11'h040;
  localparam logic [3:0]  RESET_LEAK         = 4'd3;
  localparam logic [4:0]  RESET_POWER_SHIFT  = 5'd8;

  localparam logic [31:0] ID_VALUE = {16'hBEA5, 8'(CORRELATOR_SHIFTS), 8'h02};

  // Write strobes
  logic write;
  logic write_control;
  logic write_status;
  logic write_config;
  logic write_step;
  logic write_amplitude;
  logic write_profile;
  logic [3:0] write_code;
  logic [2:0] write_user_map;

  assign write           = access & access_write;
  assign write_control   = write & (access_address == ADDRESS_CONTROL);
  assign write_status    = write & (access_address == ADDRESS_STATUS);
  assign write_config    = write & (access_address == ADDRESS_CONFIG);
  assign write_step      = write & (access_address == ADDRESS_STEP);
  assign write_amplitude = write & (access_address == ADDRESS_AMPLITUDE);
  assign write_profile   = write & (access_address == ADDRESS_PROFILE);
  assign write_code[0]   = write & (access_address == ADDRESS_CODE0);
  assign write_code[1]   = write & (access_address == ADDRESS_CODE1);
  assign write_code[2]   = write & (access_address == ADDRESS_CODE2);
  assign write_code[3]   = write & (access_address == ADDRESS_CODE3);
  assign write_user_map[0] = write & (access_address == ADDRESS_USERMAP0);
  assign write_user_map[1] = write & (access_address == ADDRESS_USERMAP1);
  assign write_user_map[2] = write & (access_address == ADDRESS_USERMAP2);

  // Processing set as written
  logic [127:0] code;
  logic [95:0]  user_maps;
  logic [1:0]   passes;
  logic [15:0]  step;
  logic [10:0]  amplitude;
  logic [3:0]   leak;
  logic [4:0]   power_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable      <= 1'b0;
      ul_slots    <= RESET_UL_SLOTS;
      passes      <= RESET_PASSES;
    end else begin
      if (write_control) begin
        enable <= access_wdata[0];
      end
      if (write_config) begin
        ul_slots <= access_wdata[2:0];
        passes   <= access_wdata[5:4];
      end
    end
  end

  // Step, amplitude and profile words
  // Each gate also opens while its reset is held. A reset that is already low when simulation starts has
  // no edge, and the registers behind a closed gate would keep their start values.
  logic step_clk;
  logic amplitude_clk;
  logic profile_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (write_step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_amplitude_gate (
    .clk         (clk),
    .enable      (write_amplitude | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (amplitude_clk)
  );

  clock_gate u_profile_gate (
    .clk         (clk),
    .enable      (write_profile | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (profile_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= RESET_STEP;
    end else begin
      step <= access_wdata[15:0];
    end
  end

  always_ff @(posedge amplitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude <= RESET_AMPLITUDE;
    end else begin
      amplitude <= access_wdata[10:0];
    end
  end

  always_ff @(posedge profile_clk or negedge rst_n) begin
    if (!rst_n) begin
      leak        <= RESET_LEAK;
      power_shift <= RESET_POWER_SHIFT;
    end else begin
      leak        <= access_wdata[3:0];
      power_shift <= access_wdata[12:8];
    end
  end

  // Code and user map words, one gate per word
  logic [3:0] code_clk;
  logic [2:0] user_map_clk;

  for (genvar i = 0; i < 4; i++) begin : g_code
    clock_gate u_code_gate (
      .clk         (clk),
      .enable      (write_code[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (code_clk[i])
    );

    always_ff @(posedge code_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        code[32*i +: 32] <= '0;
      end else begin
        code[32*i +: 32] <= access_wdata;
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_user_map
    clock_gate u_user_map_gate (
      .clk         (clk),
      .enable      (write_user_map[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (user_map_clk[i])
    );

    always_ff @(posedge user_map_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        user_maps[32*i +: 32] <= '0;
      end else begin
        user_maps[32*i +: 32] <= access_wdata;
      end
    end
  end

  // Commit and shadow copy
  // A commit written in the cycle of shadow_load stays pending for the next carrier-slot, and the copy
  // takes the set as it stood before that cycle.
  logic commit_pending;
  logic take_shadow;

  assign take_shadow = shadow_load & commit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (write_control & access_wdata[2]) begin
      commit_pending <= 1'b1;
    end else if (take_shadow) begin
      commit_pending <= 1'b0;
    end
  end

  logic shadow_clk;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (take_shadow | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_code        <= '0;
      shadow_user_maps   <= '0;
      shadow_passes      <= RESET_PASSES;
      shadow_step        <= RESET_STEP;
      shadow_amplitude   <= RESET_AMPLITUDE;
      shadow_leak        <= RESET_LEAK;
      shadow_power_shift <= RESET_POWER_SHIFT;
    end else begin
      shadow_code        <= code;
      shadow_user_maps   <= user_maps;
      shadow_passes      <= passes;
      shadow_step        <= step;
      shadow_amplitude   <= amplitude;
      shadow_leak        <= leak;
      shadow_power_shift <= power_shift;
    end
  end

  // Sticky status flags
  logic [8:0] sticky;
  logic [8:0] sticky_set;
  logic [8:0] sticky_clear;
  logic       clear_refused;

  assign sticky_set = {clear_refused,
                       carrier_skipped,
                       packet_dropped,
                       sample_overrun,
                       slot_mismatch,
                       lane1_lost,
                       lane0_lost,
                       lane1_overflow,
                       lane0_overflow};

  assign sticky_clear = write_status ? access_wdata[16:8] : 9'd0;

  // A flag raised in the cycle of its write-1-to-clear stays set, so no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // Clear command
  logic clear_request;
  logic clear_allowed;
  logic clear_start;
  logic clear_last;

  assign clear_request = write_control & access_wdata[1];
  assign clear_allowed = ~enable & ~sequencer_busy & ~streamer_busy;
  assign clear_start   = clear_request & clear_allowed & ~clear_valid;
  assign clear_refused = clear_request & ~clear_allowed;
  assign clear_last    = clear_address == 8'hFF;

  logic clear_clk;

  clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_start | clear_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_valid   <= 1'b0;
      clear_address <= 8'd0;
    end else if (clear_start) begin
      clear_valid   <= 1'b1;
      clear_address <= 8'd0;
    end else begin
      clear_valid   <= ~clear_last;
      clear_address <= clear_address + 8'd1;
    end
  end

  assign clearing = clear_valid;

  // Cycle counters
  logic [19:0] corr_cycles_value;
  logic [19:0] carrier_cycles_value;
  logic [19:0] slot_cycles_value;

  logic corr_cycles_clk;
  logic carrier_cycles_clk;
  logic slot_cycles_clk;

  clock_gate u_corr_cycles_gate (
    .clk         (clk),
    .enable      (corr_cycles_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (corr_cycles_clk)
  );

  clock_gate u_carrier_cycles_gate (
    .clk         (clk),
    .enable      (carrier_cycles_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (carrier_cycles_clk)
  );

  clock_gate u_slot_cycles_gate (
    .clk         (clk),
    .enable      (slot_cycles_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_cycles_clk)
  );

  always_ff @(posedge corr_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_cycles_value <= '0;
    end else begin
      corr_cycles_value <= corr_cycles;
    end
  end

  always_ff @(posedge carrier_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_cycles_value <= '0;
    end else begin
      carrier_cycles_value <= carrier_cycles;
    end
  end

  always_ff @(posedge slot_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycles_value <= '0;
    end else begin
      slot_cycles_value <= slot_cycles;
    end
  end

  // Read back
  logic [31:0] control_value;
  logic [31:0] status_value;

  assign control_value = {29'd0, commit_pending, clear_valid, enable};
  assign status_value  = {15'd0,
                          sticky,
                          3'd0,
                          clear_valid,
                          streamer_busy,
                          sequencer_busy,
                          lane1_aligned,
                          lane0_aligned};

  always_comb begin
    case (access_address)
      ADDRESS_CONTROL:        access_rdata = control_value;
      ADDRESS_STATUS:         access_rdata = status_value;
      ADDRESS_CONFIG:         access_rdata = {26'd0, passes, 1'b0, ul_slots};
      ADDRESS_STEP:           access_rdata = {16'd0, step};
      ADDRESS_AMPLITUDE:      access_rdata = {21'd0, amplitude};
      ADDRESS_PROFILE:        access_rdata = {19'd0, power_shift, 4'd0, leak};
      ADDRESS_CODE0:          access_rdata = code[31:0];
      ADDRESS_CODE1:          access_rdata = code[63:32];
      ADDRESS_CODE2:          access_rdata = code[95:64];
      ADDRESS_CODE3:          access_rdata = code[127:96];
      ADDRESS_USERMAP0:       access_rdata = user_maps[31:0];
      ADDRESS_USERMAP1:       access_rdata = user_maps[63:32];
      ADDRESS_USERMAP2:       access_rdata = user_maps[95:64];
      ADDRESS_CORR_CYCLES:    access_rdata = {12'd0, corr_cycles_value};
      ADDRESS_CARRIER_CYCLES: access_rdata = {12'd0, carrier_cycles_value};
      ADDRESS_SLOT_CYCLES:    access_rdata = {12'd0, slot_cycles_value};
      ADDRESS_ID:             access_rdata = ID_VALUE;
      default:                access_rdata = 32'd0;
    endcase
  end

endmodule
