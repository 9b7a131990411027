// Testbench of the control port netlist under reset arrival skew
`timescale 1ns/1fs

module control_skew_tb;

  localparam real CTRL_PERIOD = 20.0;
  localparam real CORE_PERIOD = 7.2338;
  localparam real CORE_PHASE_STEP = 2.9113;
  localparam real OUTPUT_DELAY = 1.0;
  localparam real RELEASE_DELAY = 0.1;

  // Pin delays of the flop models. Data pins always carry at least PATH_DELAY, the shortest
  // flop-to-flop path, so that no model samples its neighbour's new value at the same edge.
  localparam real PATH_DELAY = 0.05;
  localparam real SKEW_MAX = 0.3;
  localparam real EARLY_RESET = 0.3;
  localparam real LATE_DATA = 0.2;

  // Reset sweep around the core edge that takes the access (E0), the one before it and the three after it.
  // E1 ends the access cycle.
  localparam real OFFSET_STEP = 0.05;
  localparam integer OFFSETS = 21;
  localparam real FIRST_OFFSET = -0.5;
  localparam integer FIRST_EDGE = -1;
  localparam integer LAST_EDGE = 3;

  localparam real INITIAL_RESET = 60.0;
  localparam real SETTLE = 100.0;
  localparam real CTRL_RESET_LENGTH = 50.0;
  localparam real CORE_RESET_LENGTH = 60.0;
  localparam real BOUND = 1000.0;
  localparam real TAIL = 100.0;
  localparam real GAP = 40.0;

  localparam integer HISTORY = 16;

  // Skew sets: none, the two named cases, then random seeds
  localparam integer SKEW_NONE = 0;
  localparam integer SKEW_EARLY_RESET = 1;
  localparam integer SKEW_LATE_DATA = 2;
  localparam integer SKEW_RANDOM = 3;

  localparam integer GROUP_PROBE = 0;
  localparam integer GROUP_CONTROL = 1;
  localparam integer GROUP_CORE = 2;

  localparam integer CHECK_WHOLE = 0;
  localparam integer CHECK_ELSEWHERE = 1;
  localparam integer CHECK_COMPLETION = 2;
  localparam integer CHECK_READ = 3;
  localparam integer CHECKS = 4;

  // Register map of the stand-in
  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h02;
  localparam logic [7:0] ADDRESS_STEP = 8'h03;
  localparam logic [7:0] ADDRESS_CODE0 = 8'h08;
  localparam logic [7:0] ADDRESS_ID = 8'h1F;

  // Transfers under test
  localparam integer KINDS = 2;

  function automatic string kind_name(input integer kind);
    return kind == 0 ? "write CONFIG 0x00000036" : "read STEP";
  endfunction

  // Clocks, started afresh by every trial
  reg ctrl_clk = 1'b0;
  reg clk = 1'b0;
  reg clocks_on = 1'b0;
  real core_phase = 1.0;
  real last_core_edge = 0.0;

  initial forever begin
    wait (clocks_on);
    #(CTRL_PERIOD / 2.0);
    while (clocks_on) begin
      ctrl_clk = 1'b1;
      #(CTRL_PERIOD / 2.0);
      ctrl_clk = 1'b0;
      #(CTRL_PERIOD / 2.0);
    end
  end

  initial forever begin
    wait (clocks_on);
    #(core_phase);
    while (clocks_on) begin
      clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  always @(posedge clk) last_core_edge = $realtime;

  // Resets as beam_searcher derives them from its pins: each port reset asserts with its pin and is
  // released two stages later on its own clock, and ctrl_clear is the control pin two core stages on.
  reg ctrl_pin_n = 1'b0;
  reg core_pin_n = 1'b0;
  reg [1:0] ctrl_stage;
  reg [1:0] core_stage;
  reg [1:0] clear_stage;
  reg ctrl_release = 1'b0;
  reg core_release = 1'b0;
  reg ctrl_clear = 1'b1;
  wire ctrl_rst_n = ctrl_pin_n & ctrl_release;
  wire rst_n = core_pin_n & core_release;

  always @(posedge ctrl_clk or negedge ctrl_pin_n)
    if (!ctrl_pin_n) ctrl_stage <= 2'b00;
    else ctrl_stage <= {ctrl_stage[0], 1'b1};

  always @(posedge clk or negedge core_pin_n)
    if (!core_pin_n) core_stage <= 2'b00;
    else core_stage <= {core_stage[0], 1'b1};

  always @(posedge clk) clear_stage <= {clear_stage[0], ~ctrl_pin_n};

  always @(ctrl_stage[1]) ctrl_release <= #(RELEASE_DELAY) ctrl_stage[1];
  always @(core_stage[1]) core_release <= #(RELEASE_DELAY) core_stage[1];
  always @(clear_stage[1]) ctrl_clear <= #(RELEASE_DELAY) clear_stage[1];

  real reset_end = 0.0;

  always @(posedge ctrl_pin_n or posedge core_pin_n) reset_end = $realtime;

  // Port under test
  reg ctrl_req = 1'b0;
  reg ctrl_write = 1'b0;
  reg [7:0] ctrl_addr = 8'd0;
  reg [31:0] ctrl_wdata = 32'd0;
  wire ctrl_ack;
  wire [31:0] ctrl_rdata;
  wire access;
  wire access_write;
  wire [7:0] access_address;
  wire [31:0] access_wdata;
  reg [31:0] access_rdata;

  control_port dut (
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst_n     (ctrl_rst_n),
    .ctrl_req       (ctrl_req),
    .ctrl_write     (ctrl_write),
    .ctrl_addr      (ctrl_addr),
    .ctrl_wdata     (ctrl_wdata),
    .ctrl_ack       (ctrl_ack),
    .ctrl_rdata     (ctrl_rdata),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .ctrl_clear     (ctrl_clear),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  // Pin delays, read by every flop and clock gate model at each skew_update
  event skew_update;
  integer skew_mode = SKEW_NONE;
  bit [31:0] skew_seed = 0;
  string early_reset_pattern = "";
  string late_data_pattern = "";
  integer early_matches = 0;
  integer late_matches = 0;

  function automatic bit [31:0] mix(input bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2_AE35;
    return value ^ (value >> 16);
  endfunction

  function automatic bit [31:0] hash_name(input string text);
    bit [31:0] hash = 32'h811C_9DC5;
    for (int i = 0; i < text.len(); i++) hash = (hash ^ text[i]) * 32'h0100_0193;
    return hash;
  endfunction

  function automatic bit name_matches(input string text, input string pattern);
    if (pattern.len() == 0) return 1'b0;
    for (int i = 0; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern) return 1'b1;
    return 1'b0;
  endfunction

  // role 0 is the asynchronous reset pin, role 1 the data or enable pin
  function automatic real pin_delay(input bit [31:0] name_hash, input bit early, input bit late, input integer role);
    real delay;

    delay = role == 0 ? 0.0 : PATH_DELAY;
    if (skew_mode == SKEW_RANDOM)
      delay = delay + SKEW_MAX * ((mix(name_hash ^ mix(skew_seed * 2 + role)) % 31) / 30.0);
    else if (skew_mode == SKEW_EARLY_RESET && role == 0 && !early)
      delay = EARLY_RESET;
    else if (skew_mode == SKEW_LATE_DATA && role == 1 && late)
      delay = delay + LATE_DATA;
    return delay;
  endfunction

  // Register file stand-in
  // Registers at their real addresses and widths, all cleared by the core reset. Writes are
  // taken at the core edge that ends the access cycle, and the read data follows the address.
  reg [31:0] control_register;
  reg [31:0] config_register;
  reg [31:0] step_register;
  reg [31:0] code_register;

  function automatic logic [31:0] register_value(input logic [7:0] address);
    case (address)
      ADDRESS_CONTROL: return control_register;
      ADDRESS_CONFIG: return config_register;
      ADDRESS_STEP: return step_register;
      ADDRESS_CODE0: return code_register;
      ADDRESS_ID: return 32'hBEA5_0802;
      default: return 32'd0;
    endcase
  endfunction

  // Written out rather than through register_value, whose registers @* would not see
  always @*
    case (access_address)
      ADDRESS_CONTROL: access_rdata = control_register;
      ADDRESS_CONFIG: access_rdata = config_register;
      ADDRESS_STEP: access_rdata = step_register;
      ADDRESS_CODE0: access_rdata = code_register;
      ADDRESS_ID: access_rdata = 32'hBEA5_0802;
      default: access_rdata = 32'd0;
    endcase

  // Transfer the master presents, and what the trial has seen of it
  reg presented = 1'b0;
  reg presented_write = 1'b0;
  reg [7:0] presented_address = 8'd0;
  reg [31:0] presented_wdata = 32'd0;
  reg transfer_open = 1'b0;
  reg abandoned = 1'b0;
  reg write_landed = 1'b0;
  reg history_on = 1'b0;
  logic [31:0] history [0:HISTORY-1];
  integer history_count = 0;
  real access_rise = -1.0;

  bit trial_failed [0:CHECKS-1];
  string trial_detail [0:CHECKS-1];

  function automatic void fail(input integer check, input string detail);
    if (!trial_failed[check]) begin
      trial_failed[check] = 1'b1;
      trial_detail[check] = detail;
    end
  endfunction

  function automatic void check_access();
    string seen;
    string wanted;

    // Icarus returns an empty string from ?: between two $sformatf calls
    if (access_write) seen = $sformatf("write of 0x%08h to 0x%02h", access_wdata, access_address);
    else seen = $sformatf("read of 0x%02h", access_address);
    if (presented_write) wanted = $sformatf("write of 0x%08h to 0x%02h", presented_wdata, presented_address);
    else wanted = $sformatf("read of 0x%02h", presented_address);
    if (!presented) begin
      fail(access_write ? CHECK_ELSEWHERE : CHECK_WHOLE, $sformatf("%s with no transfer presented", seen));
    end else if (access_write && (!presented_write || access_address != presented_address)) begin
      fail(CHECK_ELSEWHERE, $sformatf("%s while the master presented a %s", seen, wanted));
    end else if (access_write != presented_write || access_address != presented_address
                 || (access_write && access_wdata != presented_wdata)) begin
      fail(CHECK_WHOLE, $sformatf("%s while the master presented a %s", seen, wanted));
    end else if (access_write) begin
      write_landed = 1'b1;
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_register <= 32'd0;
      config_register <= 32'h0000_0033;
      step_register <= 32'h0000_7654;
      code_register <= 32'd0;
    end else if (access) begin
      check_access();
      if (access_write) begin
        case (access_address)
          ADDRESS_CONTROL: control_register <= access_wdata & 32'h0000_0007;
          ADDRESS_CONFIG: config_register <= access_wdata & 32'h0000_0037;
          ADDRESS_STEP: step_register <= access_wdata & 32'h0000_FFFF;
          ADDRESS_CODE0: code_register <= access_wdata;
          default: ;
        endcase
      end
    end
  end

  // Values the read target holds at the core edges of a transfer
  always @(posedge clk) begin
    if (history_on) begin
      logic [31:0] value;
      bit known;

      value = register_value(presented_address);
      known = 1'b0;
      for (int i = 0; i < history_count; i++) if (history[i] === value) known = 1'b1;
      if (!known && history_count < HISTORY) begin
        history[history_count] = value;
        history_count = history_count + 1;
      end
    end
  end

  always @(posedge access) if (access_rise < 0.0) access_rise = last_core_edge;

  always @(posedge ctrl_ack)
    if (!transfer_open) fail(CHECK_COMPLETION, "acknowledge with no transfer waiting for one");

  // The master is held in reset with the control pin, which abandons its transfer
  always @(negedge ctrl_pin_n) begin
    ctrl_req = 1'b0;
    if (transfer_open) begin
      transfer_open = 1'b0;
      abandoned = 1'b1;
      history_on = 1'b0;
    end
  end

  function automatic bit past_deadline(input real start);
    real from;

    if (!ctrl_pin_n || !core_pin_n) return 1'b0;
    from = start > reset_end ? start : reset_end;
    return $realtime > from + BOUND;
  endfunction

  // Four-phase transfer as the master makes it, raised in the first ctrl_clk cycle it can
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data);
    real start;

    @(posedge ctrl_clk);
    #(OUTPUT_DELAY);
    ctrl_write = write;
    ctrl_addr = address;
    ctrl_wdata = write ? data : 32'hFFFF_0000;
    ctrl_req = 1'b1;
    presented = 1'b1;
    presented_write = write;
    presented_address = address;
    presented_wdata = data;
    transfer_open = 1'b1;
    abandoned = 1'b0;
    write_landed = 1'b0;
    history_count = 0;
    history_on = !write;
    start = $realtime;

    // Request phase
    forever begin
      @(posedge ctrl_clk);
      if (abandoned) return;
      if (ctrl_ack === 1'b1) break;
      if (ctrl_ack !== 1'b0) begin
        fail(CHECK_COMPLETION, "ctrl_ack unknown while ctrl_req is 1");
        return;
      end
      if (past_deadline(start)) begin
        fail(CHECK_COMPLETION, $sformatf("no acknowledge within %0.0f ns after the resets ended (ctrl_req 1, ctrl_ack 0)",
                                         BOUND));
        return;
      end
    end

    history_on = 1'b0;
    transfer_open = 1'b0;
    if (write && !write_landed) fail(CHECK_COMPLETION, "acknowledge before the write reached the register file");
    if (!write) begin
      bit known;

      known = 1'b0;
      for (int i = 0; i < history_count; i++) if (history[i] === ctrl_rdata) known = 1'b1;
      if (!known) begin
        string held;

        held = "";
        for (int i = 0; i < history_count; i++) held = {held, $sformatf(" 0x%08h", history[i])};
        fail(CHECK_READ, $sformatf("read 0x%08h, the register held only%s", ctrl_rdata, held));
      end
    end

    // Release phase
    #(OUTPUT_DELAY);
    ctrl_req = 1'b0;
    start = $realtime;
    forever begin
      @(posedge ctrl_clk);
      if (ctrl_ack === 1'b0 || !ctrl_pin_n) break;
      if (past_deadline(start)) begin
        fail(CHECK_COMPLETION, $sformatf("ctrl_ack still 1 %0.0f ns after ctrl_req fell", BOUND));
        return;
      end
    end
  endtask

  // One trial: fresh clocks and resets, the transfer under test with an optional reset on the way,
  // then a read of the same register once the resets are over.
  // Every trial starts both clocks from the same phase, so the core edge at which a probe trial without a
  // reset sees access rise is the same edge in the trials that follow, and their resets can be placed
  // against it to the femtosecond.
  real origin;

  task automatic run_trial(input integer kind, input integer group, input real reset_at);
    bit write;
    logic [7:0] address;

    write = kind == 0;
    address = write ? ADDRESS_CONFIG : ADDRESS_STEP;
    for (int i = 0; i < CHECKS; i++) begin
      trial_failed[i] = 1'b0;
      trial_detail[i] = "";
    end
    presented = 1'b0;
    transfer_open = 1'b0;
    abandoned = 1'b0;
    history_on = 1'b0;
    access_rise = -1.0;
    ctrl_req = 1'b0;
    ctrl_pin_n = 1'b0;
    core_pin_n = 1'b0;

    origin = $realtime;
    clocks_on = 1'b1;
    #(INITIAL_RESET);
    core_pin_n = 1'b1;
    ctrl_pin_n = 1'b1;
    #(SETTLE);
    control_register = 32'd0;
    config_register = 32'h0000_0011;
    step_register = 32'h0000_89AB;
    code_register = 32'h5A0F_C3E1;

    if (group != GROUP_PROBE && origin + reset_at < $realtime)
      $fatal(1, "control-skew: reset planned at %0.3f ns, before the transfer starts", reset_at);

    fork
      begin
        if (group == GROUP_CONTROL) begin
          #(origin + reset_at - $realtime);
          ctrl_pin_n = 1'b0;
          #(CTRL_RESET_LENGTH);
          ctrl_pin_n = 1'b1;
        end else if (group == GROUP_CORE) begin
          #(origin + reset_at - $realtime);
          core_pin_n = 1'b0;
          #(CORE_RESET_LENGTH);
          core_pin_n = 1'b1;
        end
      end
      begin
        transfer(write, address, 32'h0000_0036);
        if (!trial_failed[CHECK_COMPLETION]) begin
          wait (ctrl_pin_n && core_pin_n);
          transfer(1'b0, address, 32'd0);
        end
      end
    join

    #(TAIL);
    clocks_on = 1'b0;
    #(GAP);
  endtask

  // Trials of this process: combinations of skew set and transfer kind, every part-th one
  integer part = 0;
  integer parts = 1;
  integer seeds = 20;
  integer trials = 0;
  integer failed_trials = 0;
  string skew_name;

  initial begin
    integer sets;

    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("parts=%d", parts));
    void'($value$plusargs("seeds=%d", seeds));
    if (!$value$plusargs("early_reset=%s", early_reset_pattern)) early_reset_pattern = "request_address[1]";
    if (!$value$plusargs("late_data=%s", late_data_pattern)) late_data_pattern = "state[";

    // Names of the models are taken at the first update
    #1;
    -> skew_update;
    #1;
    $display("control-skew: part %0d, %0d flops whose reset arrives early match '%s', %0d whose data arrives late match '%s'",
             part, early_matches, early_reset_pattern, late_matches, late_data_pattern);

    sets = 3 + seeds;
    for (int combination = part; combination < sets * KINDS; combination += parts) begin
      integer set;
      integer kind;
      real access_edge;

      set = combination / KINDS;
      kind = combination % KINDS;
      if (set == 0) begin
        skew_mode = SKEW_NONE;
        skew_name = "none";
      end else if (set == 1) begin
        skew_mode = SKEW_EARLY_RESET;
        skew_name = $sformatf("reset at %s %0.1f ns early", early_reset_pattern, EARLY_RESET);
      end else if (set == 2) begin
        skew_mode = SKEW_LATE_DATA;
        skew_name = $sformatf("data at %s %0.1f ns late", late_data_pattern, LATE_DATA);
      end else begin
        skew_mode = SKEW_RANDOM;
        skew_seed = set - 2;
        skew_name = $sformatf("random seed %0d", set - 2);
      end
      core_phase = 0.5 + (combination * CORE_PHASE_STEP) - CORE_PERIOD * $floor(combination * CORE_PHASE_STEP / CORE_PERIOD);
      -> skew_update;

      // Probe
      run_trial(kind, GROUP_PROBE, 0.0);
      record(GROUP_PROBE, kind, 0, 0.0);
      access_edge = access_rise - origin;
      if (access_rise < 0.0) continue;

      for (int group = GROUP_CONTROL; group <= GROUP_CORE; group++)
        for (int edge_index = FIRST_EDGE; edge_index <= LAST_EDGE; edge_index++)
          for (int step = 0; step < OFFSETS; step++) begin
            real offset;

            offset = FIRST_OFFSET + step * OFFSET_STEP;
            run_trial(kind, group, access_edge + edge_index * CORE_PERIOD + offset);
            record(group, kind, edge_index, offset);
          end
    end

    $display("control-skew: part %0d done, %0d trials, %0d failed", part, trials, failed_trials);
    $finish;
  end

  function automatic string group_name(input integer group);
    case (group)
      GROUP_CONTROL: return "control reset";
      GROUP_CORE: return "core reset";
      default: return "no reset";
    endcase
  endfunction

  function automatic string check_name(input integer check);
    case (check)
      CHECK_WHOLE: return "whole";
      CHECK_ELSEWHERE: return "elsewhere";
      CHECK_COMPLETION: return "completion";
      default: return "read";
    endcase
  endfunction

  function automatic string signed_offset(input real offset);
    string text;

    if (offset < 0.0) text = $sformatf("-%0.2f", -offset);
    else text = $sformatf("+%0.2f", offset);
    return text;
  endfunction

  function automatic void record(input integer group, input integer kind, input integer edge_index, input real offset);
    bit any;

    trials = trials + 1;
    any = 1'b0;
    if (group == GROUP_PROBE && access_rise < 0.0) fail(CHECK_COMPLETION, "no access seen");
    for (int c = 0; c < CHECKS; c++) begin
      if (trial_failed[c]) begin
        any = 1'b1;
        $display("FAIL %s | %s | %s | %s | E%0d %s ns | %s", check_name(c), group_name(group), skew_name,
                 kind_name(kind), edge_index, signed_offset(offset), trial_detail[c]);
      end
    end
    if (any) failed_trials = failed_trials + 1;
    else $display("PASS | %s | %s | %s | E%0d %s ns", group_name(group), skew_name, kind_name(kind), edge_index,
                  signed_offset(offset));
  endfunction

endmodule
