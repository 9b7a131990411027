// Beam searcher top-level testbench

// Lane source: free-running lane clock that can be stopped, words from a case file or a generator
module beam_searcher_tb_lane #(
  parameter real HALF_PERIOD_NS = 4.069,
  parameter real PHASE_NS = 1.3,
  parameter int SLOTS_MAX = 1 << 21
) (
  output logic clk,
  output logic [15:0] sample,
  output logic [2:0] stream,
  output logic valid,
  output logic slot_start
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MODE_IDLE = 0;
  localparam int MODE_FILE = 1;
  localparam int MODE_GENERATOR = 2;
  localparam int MIDAMBLE_LAST_WORD = 495 * 8 + 7;

  logic phase = 1'b0;
  logic run = 1'b1;
  assign clk = phase & run;

  initial begin
    #(PHASE_NS);
    forever #(HALF_PERIOD_NS) phase = ~phase;
  end

  int mode = MODE_IDLE;
  int spacing = 12;
  longint cycle = 0;
  longint word_index = 0;
  longint stop_until = -1;
  int slot_count = 0;
  logic [23:0] words [SLOTS_MAX];

  // Word slots before silent_until send nothing while the clock runs. Their words are skipped, so the
  // slot timing stays as it was.
  longint silent_until = -1;

  // generator state
  int period_chips = 868;
  longint generator_word = 0;
  bit rebase_request = 1'b0;

  // With scheduled set, each slot start takes its length from slot_lengths (period_chips when empty),
  // and a sample depends only on its chip in the slot and its stream, so every slot repeats its data.
  bit scheduled = 1'b0;
  int slot_lengths [$];
  int chips_to_start = 0;
  int chip_in_slot = 0;
  int salt = 0;

  // observations
  int slot_starts = 0;
  realtime last_slot_start_time = 0;
  longint words_since_slot_start = -1;
  realtime midamble_end [$];
  event word_placed;

  task automatic load_words(string path);
    $readmemh(path, words);
  endtask

  initial begin
    sample = '0;
    stream = '0;
    valid = 1'b0;
    slot_start = 1'b0;
  end

  function automatic logic [23:0] generated_word();
    logic [23:0] entry;
    longint chip;
    int position;
    if (rebase_request && generator_word % 8 == 0) begin
      generator_word = 0;
      rebase_request = 1'b0;
    end
    chip = generator_word / 8;
    position = int'(generator_word % 8);
    entry = '0;
    entry[20] = 1'b1;
    entry[18:16] = position[2:0];
    if (scheduled) begin
      if (position == 0) begin
        if (chips_to_start == 0) begin
          entry[19] = 1'b1;
          chip_in_slot = 0;
          chips_to_start = (slot_lengths.size() != 0) ? slot_lengths.pop_front() : period_chips;
        end else begin
          chip_in_slot++;
        end
        chips_to_start--;
      end
      entry[15:0] = slot_sample(chip_in_slot, position);
    end else begin
      entry[19] = (position == 0) && (chip % period_chips == period_chips - 1);
      entry[15:0] = 16'($urandom);
    end
    generator_word++;
    return entry;
  endfunction

  function automatic logic [15:0] slot_sample(int chip, int position);
    logic [31:0] mix;
    mix = (32'(chip) * 32'h9E37_79B1) ^ (32'(position) * 32'h85EB_CA6B) ^ (32'(salt) * 32'hC2B2_AE35);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return mix[23:8];
  endfunction

  // Pins change on the falling edge, half a cycle before the receiver samples them.
  always @(negedge phase) begin
    if (mode != MODE_IDLE) begin
      logic [23:0] entry;
      bit place;
      word_index = cycle / spacing;
      place = (cycle % spacing) == 0;
      run = !(word_index < stop_until);
      entry = '0;
      if (place && run) begin
        if (mode == MODE_FILE)
          entry = (word_index < slot_count) ? words[word_index] : '0;
        else
          entry = generated_word();
        if (word_index < silent_until)
          entry = '0;
      end

      if (entry[20]) begin
        valid = 1'b1;
        slot_start = entry[19];
        stream = entry[18:16];
        sample = entry[15:0];
        if (entry[19]) begin
          slot_starts++;
          last_slot_start_time = $realtime;
          words_since_slot_start = 0;
        end else if (words_since_slot_start >= 0) begin
          words_since_slot_start++;
        end
        if (words_since_slot_start == MIDAMBLE_LAST_WORD)
          midamble_end.push_back($realtime);
        ->word_placed;
      end else if (mode == MODE_GENERATOR && run) begin
        // idle cycles carry noise, since only valid words count
        valid = 1'b0;
        slot_start = 1'b0;
        stream = 3'($urandom);
        sample = 16'($urandom);
      end else begin
        valid = 1'b0;
        slot_start = 1'b0;
        stream = '0;
        sample = '0;
      end
      cycle++;
    end
  end

  // latest midamble end before a given time
  function automatic realtime midamble_end_before(realtime limit);
    realtime found;
    found = -1.0;
    foreach (midamble_end[i])
      if (midamble_end[i] < limit)
        found = midamble_end[i];
    return found;
  endfunction
endmodule


module beam_searcher_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANE_SLOTS_MAX = 1 << 21;
  localparam int EVENTS_MAX = 8192;
  localparam int PACKET_WORDS = 193;
  localparam int EXPECT_MAX = 1 << 16;
  localparam int ACK_TIMEOUT = 200;

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_CONFIG = 8'h02;
  localparam logic [7:0] REG_STEP = 8'h03;
  localparam logic [7:0] REG_AMPLITUDE = 8'h04;
  localparam logic [7:0] REG_PROFILE = 8'h05;
  localparam logic [7:0] REG_CODE0 = 8'h08;
  localparam logic [7:0] REG_USERMAP0 = 8'h10;
  localparam logic [7:0] REG_CORR_CYCLES = 8'h18;
  localparam logic [7:0] REG_CARRIER_CYCLES = 8'h19;
  localparam logic [7:0] REG_SLOT_CYCLES = 8'h1A;
  localparam logic [7:0] REG_ID = 8'h1F;
  localparam logic [7:0] ID_REVISION = 8'h02;

  localparam logic [31:0] STEP_RESET = 32'h0000_7654;
  localparam logic [31:0] AMPLITUDE_RESET = 32'h0000_0040;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0033;

  localparam int XFER_DONE = 0;
  localparam int XFER_ABANDONED = 1;
  localparam int XFER_TIMEOUT = 2;

  // minimum reset lengths
  localparam real CORE_RESET_MIN_NS = 58.0;
  localparam real LANE_RESET_MIN_NS = 40.0;
  localparam real CTRL_RESET_MIN_NS = 40.0;

  // the patched copy's cases, read from the project's root
  localparam string CASES = "build/eco1/src/tests/cases/";

  // clocks and resets
  real core_period_ns = 7.2338;
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic lane0_rst_n = 1'b1;
  logic lane1_rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;

  // core_clock_held stops the core clock low at its next edge
  bit core_clock_held = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #0.4;
    forever #(core_period_ns / 2.0) core_clk = core_clock_held ? 1'b0 : ~core_clk;
  end

  initial begin
    #0.7;
    forever #10.0 ctrl_clk = ~ctrl_clk;
  end

  // lanes: 122.88 MHz, lane 1 about 250 ppm slower and out of phase
  wire lane0_clk;
  wire lane1_clk;
  wire [15:0] lane0_sample;
  wire [15:0] lane1_sample;
  wire [2:0] lane0_stream;
  wire [2:0] lane1_stream;
  wire lane0_valid;
  wire lane1_valid;
  wire lane0_slot_start;
  wire lane1_slot_start;

  beam_searcher_tb_lane #(.HALF_PERIOD_NS(4.069), .PHASE_NS(1.3), .SLOTS_MAX(LANE_SLOTS_MAX)) u_lane0 (
    .clk(lane0_clk), .sample(lane0_sample), .stream(lane0_stream), .valid(lane0_valid),
    .slot_start(lane0_slot_start));

  beam_searcher_tb_lane #(.HALF_PERIOD_NS(4.070), .PHASE_NS(3.1), .SLOTS_MAX(LANE_SLOTS_MAX)) u_lane1 (
    .clk(lane1_clk), .sample(lane1_sample), .stream(lane1_stream), .valid(lane1_valid),
    .slot_start(lane1_slot_start));

  // control and stream pins
  logic ctrl_req = 1'b0;
  logic ctrl_write = 1'b0;
  logic [7:0] ctrl_addr = '0;
  logic [31:0] ctrl_wdata = '0;
  wire ctrl_ack;
  wire [31:0] ctrl_rdata;
  logic result_tready = 1'b0;
  wire [31:0] result_tdata;
  wire result_tvalid;
  wire result_tlast;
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
    .lane0_sample(lane0_sample),
    .lane0_stream(lane0_stream),
    .lane0_valid(lane0_valid),
    .lane0_slot_start(lane0_slot_start),
    .lane1_sample(lane1_sample),
    .lane1_stream(lane1_stream),
    .lane1_valid(lane1_valid),
    .lane1_slot_start(lane1_slot_start),
    .result_tdata(result_tdata),
    .result_tvalid(result_tvalid),
    .result_tlast(result_tlast),
    .result_tready(result_tready),
    .ctrl_req(ctrl_req),
    .ctrl_write(ctrl_write),
    .ctrl_addr(ctrl_addr),
    .ctrl_wdata(ctrl_wdata),
    .ctrl_ack(ctrl_ack),
    .ctrl_rdata(ctrl_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  int errors = 0;
  int notes = 0;
  bit expect_packets = 1'b0;
  bit accept_any_packets = 1'b0;
  bit ctrl_judge = 1'b0;
  bit sink_judge = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    notes++;
    $display("NOTE at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("%s: %0d errors, %0d result packets, %0.1f us simulated", test_name, errors, packet_count,
             $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // reset pulses
  realtime reset_fall_time [4];
  realtime reset_rise_time [4];

  function automatic string reset_name(int which);
    case (which)
      0: return "core_rst_n";
      1: return "lane0_rst_n";
      2: return "lane1_rst_n";
      default: return "ctrl_rst_n";
    endcase
  endfunction

  // Lost flag reference for the runs without a case file. The bench records each event that it causes or
  // knows of, as the span of time in which it reaches the core. A slot takes both carriers' flags as it
  // starts, once both lanes' midambles are complete and the slot before has ended, and its packets read what
  // it took; an event while it runs stays for the slots after it. We place the start from the later lane's
  // midamble end, or from the last header of the slot before where the slot waited, and a packet whose slot
  // may have started next to an event can read either value. A run that judges the lost bits itself turns
  // the reference off.
  localparam int LOST_MARGIN_CYCLES = 20;

  // A slot starts at most this many core cycles after the later lane's last midamble word reaches the pins,
  // and at least one correlation (128 x ceil(128 / 12) cycles at the most shifts) before its first header.
  localparam int SLOT_START_MAX_CYCLES = 60;
  localparam int CORRELATION_MIN_CYCLES = 1408;

  bit lost_reference_on = 1'b1;
  realtime lost_from [2][$];
  realtime lost_to [2][$];
  bit lost_carried [2][$];
  bit lost_enabled = 1'b0;
  int lost_writes_open = 0;
  realtime lost_write_start = 0.0;
  realtime lost_run_floor = 0.0;
  bit packet_lost = 1'b0;
  bit packet_lost_unsure = 1'b0;
  bit slot_lost [2] = '{1'b0, 1'b0};
  bit slot_lost_unsure [2] = '{1'b0, 1'b0};
  realtime slot_start_lo = 0.0;
  realtime last_header_time = 0.0;
  bit last_header_carrier = 1'b1;
  logic [2:0] last_header_slot = '0;

  function automatic void lose_span(int carrier, realtime from, realtime to);
    lost_from[carrier].push_back(from);
    lost_to[carrier].push_back(to);
    lost_carried[carrier].push_back(1'b0);
  endfunction

  function automatic void lose(int carrier);
    lose_span(carrier, $realtime, $realtime);
  endfunction

  function automatic void lose_both();
    lose(0);
    lose(1);
  endfunction

  // midamble ends of one lane after a time and up to a limit
  function automatic int ends_between(int lane, realtime after, realtime limit, output realtime first,
                                      output realtime last);
    int count;
    count = 0;
    first = 0.0;
    last = 0.0;
    if (lane == 0) begin
      foreach (u_lane0.midamble_end[i])
        if (u_lane0.midamble_end[i] > after && u_lane0.midamble_end[i] <= limit) begin
          if (count == 0)
            first = u_lane0.midamble_end[i];
          last = u_lane0.midamble_end[i];
          count++;
        end
    end else begin
      foreach (u_lane1.midamble_end[i])
        if (u_lane1.midamble_end[i] > after && u_lane1.midamble_end[i] <= limit) begin
          if (count == 0)
            first = u_lane1.midamble_end[i];
          last = u_lane1.midamble_end[i];
          count++;
        end
    end
    return count;
  endfunction

  // The first header of a slot: the slot took both flags at its start, which lies in [lo, hi]
  function automatic void take_slot(realtime header_time);
    realtime limit;
    realtime after;
    realtime lo;
    realtime hi;
    realtime margin;
    realtime first [2];
    realtime last [2];
    int count [2];
    limit = header_time - real'(CORRELATION_MIN_CYCLES) * core_period_ns;
    after = (slot_start_lo > lost_run_floor) ? slot_start_lo : lost_run_floor;
    count[0] = ends_between(0, after, limit, first[0], last[0]);
    count[1] = ends_between(1, after, limit, first[1], last[1]);
    if (count[0] == 0 || count[1] == 0) begin
      lo = after;
      hi = limit;
    end else begin
      lo = (first[0] > first[1]) ? first[0] : first[1];
      hi = ((last[0] > last[1]) ? last[0] : last[1]) + real'(SLOT_START_MAX_CYCLES) * core_period_ns;
      if (last_header_time > hi)
        hi = last_header_time;
    end
    if (hi > limit)
      hi = limit;
    if (lo > hi)
      lo = hi;
    margin = real'(LOST_MARGIN_CYCLES) * core_period_ns;
    for (int c = 0; c < 2; c++) begin
      realtime keep_from [$];
      realtime keep_to [$];
      bit keep_carried [$];
      slot_lost[c] = 1'b0;
      slot_lost_unsure[c] = 1'b0;
      foreach (lost_from[c][e]) begin
        if (lost_to[c][e] < lo - margin) begin
          if (lost_carried[c][e])
            slot_lost_unsure[c] = 1'b1;
          else
            slot_lost[c] = 1'b1;
        end else if (lost_from[c][e] <= hi + margin) begin
          slot_lost_unsure[c] = 1'b1;
          keep_from.push_back(lost_from[c][e]);
          keep_to.push_back(lost_to[c][e]);
          keep_carried.push_back(1'b1);
        end else begin
          keep_from.push_back(lost_from[c][e]);
          keep_to.push_back(lost_to[c][e]);
          keep_carried.push_back(lost_carried[c][e]);
        end
      end
      if (lost_writes_open != 0 && lost_write_start <= hi + margin)
        slot_lost_unsure[c] = 1'b1;
      if (slot_lost[c])
        slot_lost_unsure[c] = 1'b0;
      lost_from[c] = keep_from;
      lost_to[c] = keep_to;
      lost_carried[c] = keep_carried;
    end
    slot_start_lo = lo;
  endfunction

  // A carrier 1 header that follows carrier 0's of the same slot number belongs to the same slot.
  function automatic void take_lost(bit carrier, logic [2:0] slot);
    if (carrier == 1'b0 || last_header_carrier != 1'b0 || last_header_slot != slot)
      take_slot($realtime);
    packet_lost = slot_lost[carrier];
    packet_lost_unsure = slot_lost_unsure[carrier];
    last_header_time = $realtime;
    last_header_carrier = carrier;
    last_header_slot = slot;
  endfunction

  // Every lane reset of this bench meets an aligned lane or a disabled sequencer, so it counts as a loss
  // of alignment.
  task automatic set_reset(int which, logic level);
    case (which)
      0: core_rst_n = level;
      1: lane0_rst_n = level;
      2: lane1_rst_n = level;
      default: ctrl_rst_n = level;
    endcase
    if (level)
      reset_rise_time[which] = $realtime;
    else
      reset_fall_time[which] = $realtime;
    if (!level && which == 0)
      lost_enabled = 1'b0;
    if (!level && which <= 2)
      lose_both();
    if (which == 0) begin
      lost_run_floor = $realtime;
      last_header_carrier = 1'b1;
    end
  endtask

  task automatic reset_pulse(int which, real length_ns);
    set_reset(which, 1'b0);
    #(length_ns);
    set_reset(which, 1'b1);
  endtask

  // control port master, driving and sampling on the falling edge
  int ctrl_resets = 0;
  int xfer_outcome = XFER_DONE;
  logic [31:0] xfer_rdata = '0;
  realtime xfer_req_time = 0;
  realtime xfer_ack_time = 0;
  realtime xfer_end_time = 0;
  bit xfer_now = 1'b0;
  event xfer_started;

  always @(negedge ctrl_rst_n)
    ctrl_resets++;

  // With xfer_now set the request goes up at once, so that it is seen at the next rising edge.
  task automatic ctrl_transfer(input logic write, input logic [7:0] address, input logic [31:0] data);
    int resets_at_start;
    int waited;
    if (xfer_now)
      #0.001;
    else
      @(negedge ctrl_clk);
    xfer_now = 1'b0;
    resets_at_start = ctrl_resets;
    ctrl_addr = address;
    ctrl_write = write;
    ctrl_wdata = data;
    ctrl_req = 1'b1;
    xfer_req_time = $realtime;
    xfer_ack_time = 0;
    xfer_outcome = XFER_TIMEOUT;
    ->xfer_started;
    waited = 0;
    while (1) begin
      @(negedge ctrl_clk or negedge ctrl_rst_n);
      if (ctrl_resets != resets_at_start || !ctrl_rst_n) begin
        xfer_outcome = XFER_ABANDONED;
        break;
      end
      if (ctrl_ack) begin
        xfer_rdata = ctrl_rdata;
        xfer_ack_time = $realtime;
        xfer_outcome = XFER_DONE;
        break;
      end
      if (core_rst_n)
        waited++;
      if (waited > ACK_TIMEOUT)
        break;
    end
    ctrl_req = 1'b0;

    if (xfer_outcome == XFER_TIMEOUT) begin
      fail($sformatf("no ctrl_ack for %s of register %02h", write ? "write" : "read", address));
    end else if (xfer_outcome == XFER_DONE) begin
      waited = 0;
      while (1) begin
        @(negedge ctrl_clk or negedge ctrl_rst_n);
        if (ctrl_resets != resets_at_start || !ctrl_ack) begin
          xfer_end_time = $realtime;
          break;
        end
        if (++waited > ACK_TIMEOUT) begin
          fail($sformatf("ctrl_ack stays high after the request of register %02h fell", address));
          break;
        end
      end
    end
  endtask

  // A CONTROL write that leaves or finds the sequencer disabled sets both lost flags, also when it holds a
  // clear, at some time between its request and its acknowledge. Completions that come before a write
  // enables the sequencer are dropped, so no slot runs on them.
  task automatic write_register(logic [7:0] address, logic [31:0] data);
    bit disabled;
    realtime start;
    disabled = address == REG_CONTROL && !(lost_enabled && data[0]);
    start = $realtime;
    if (disabled) begin
      lost_writes_open++;
      lost_write_start = start;
    end
    ctrl_transfer(1'b1, address, data);
    if (xfer_outcome == XFER_ABANDONED)
      fail($sformatf("write of register %02h abandoned", address));
    if (disabled) begin
      lose_span(0, start, $realtime);
      lose_span(1, start, $realtime);
      lost_writes_open--;
    end
    if (address == REG_CONTROL && xfer_outcome == XFER_DONE) begin
      if (!lost_enabled && data[0])
        lost_run_floor = start;
      lost_enabled = data[0];
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    ctrl_transfer(1'b0, address, '0);
    if (xfer_outcome == XFER_ABANDONED)
      fail($sformatf("read of register %02h abandoned", address));
    data = xfer_rdata;
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    ctrl_transfer(1'b0, address, '0);
    if (xfer_outcome != XFER_DONE)
      fail($sformatf("%s: read of register %02h not completed", what, address));
    else if ((xfer_rdata & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, xfer_rdata,
                     expected, mask));
  endtask

  // handshake monitor, on the rising edge where the master's pins are stable
  logic ack_prev = 1'b0;
  logic req_prev = 1'b0;
  logic ctrl_rst_prev = 1'b0;
  logic [31:0] rdata_prev = '0;

  always @(posedge ctrl_clk) begin
    if (ctrl_judge) begin
      if (!ctrl_rst_n) begin
        if (!ctrl_rst_prev && ctrl_ack)
          fail("ctrl_ack high during the control reset");
      end else if (ctrl_rst_prev) begin
        if (ctrl_ack && !ack_prev && !req_prev)
          fail("ctrl_ack rose without a request");
        if (!ctrl_ack && ack_prev && req_prev)
          fail("ctrl_ack fell while ctrl_req was high");
        if (ctrl_ack && ack_prev && !ctrl_write && ctrl_rdata !== rdata_prev)
          fail($sformatf("ctrl_rdata changed from %08h to %08h while ctrl_ack was high", rdata_prev, ctrl_rdata));
      end
    end
    ack_prev = ctrl_ack;
    req_prev = ctrl_req;
    ctrl_rst_prev = ctrl_rst_n;
    rdata_prev = ctrl_rdata;
  end

  // result stream sink
  int tready_mode = 0;
  bit tready_always_during_run = 1'b1;
  int packet_count = 0;
  int word_count = 0;
  int mismatches_shown = 0;
  logic [31:0] packet_word [PACKET_WORDS];
  logic [31:0] expected [EXPECT_MAX];
  int expected_packets = 0;
  realtime packet_start [EXPECT_MAX / PACKET_WORDS + 1];
  logic [31:0] packet_header [EXPECT_MAX / PACKET_WORDS + 1];
  bit keep_packet_words = 1'b0;
  logic [31:0] packet_log [$];
  realtime word_start = 0;
  logic held = 1'b0;
  logic [31:0] held_data = '0;
  logic held_last = 1'b0;
  logic core_rst_prev = 1'b0;

  function automatic string field_name(int w);
    if (w == 0)
      return "header";
    else if (w <= 128)
      return $sformatf("weight user %0d antenna %0d", (w - 1) / 8, (w - 1) % 8);
    else
      return $sformatf("profile user %0d pair %0d", (w - 129) / 4, (w - 129) % 4);
  endfunction

  function automatic void close_packet();
    int base;
    int bad;
    int slots;
    slots = EXPECT_MAX / PACKET_WORDS;
    if (packet_count < slots) begin
      packet_start[packet_count] = word_start;
      packet_header[packet_count] = packet_word[0];
    end
    if (keep_packet_words) begin
      for (int w = 0; w < PACKET_WORDS; w++)
        packet_log.push_back(packet_word[w]);
      $display("packet %0d, header %08h, started at %0.3f us", packet_count, packet_word[0], word_start / 1000.0);
    end
    if (!expect_packets) begin
      if (!accept_any_packets)
        fail($sformatf("unexpected result packet, header %08h", packet_word[0]));
      else if (!lost_reference_on)
        $display("packet %0d, header %08h", packet_count, packet_word[0]);
      else if (packet_word[0][22] === packet_lost)
        $display("packet %0d lost bit %0d, as the bench's reference gives", packet_count, packet_lost);
      else if (packet_lost_unsure)
        note($sformatf("packet %0d lost bit %0d, queued next to a lost event", packet_count, packet_word[0][22]));
      else
        fail($sformatf("result packet %0d (header %08h): lost bit reads %0d, the bench's reference gives %0d",
                       packet_count, packet_word[0], packet_word[0][22], packet_lost));
    end else if (packet_count >= expected_packets) begin
      fail($sformatf("result packet %0d beyond the %0d expected, header %08h", packet_count, expected_packets,
                     packet_word[0]));
    end else begin
      base = packet_count * PACKET_WORDS;
      bad = 0;
      if (packet_word[0][22] !== expected[base][22])
        fail($sformatf("result packet %0d (header %08h): lost bit reads %0d, the model gives %0d", packet_count,
                       packet_word[0], packet_word[0][22], expected[base][22]));
      for (int w = 0; w < PACKET_WORDS; w++) begin
        if (packet_word[w] !== expected[base + w]) begin
          bad++;
          if (mismatches_shown < 24) begin
            mismatches_shown++;
            $display("  packet %0d word %0d (%s): got %08h, expected %08h", packet_count, w, field_name(w),
                     packet_word[w], expected[base + w]);
          end
        end
      end
      if (bad != 0)
        fail($sformatf("result packet %0d (header %08h) has %0d mismatching words", packet_count, packet_word[0],
                       bad));
      else
        $display("packet %0d matches, header %08h, carrier %0d, lost bit %0d", packet_count, packet_word[0],
                 packet_word[0][20], packet_word[0][22]);
    end
    packet_count++;
  endfunction

  // The sink decides result_tready on the falling edge, and a word moves at the next rising
  // edge when result_tvalid is already 1.
  always @(negedge core_clk) begin
    logic ready;
    case (tready_mode)
      0: ready = 1'b1;
      1: ready = 1'($urandom);
      default: ready = 1'b0;
    endcase

    if (!core_rst_n) begin
      if (sink_judge && !core_rst_prev && result_tvalid)
        fail("result_tvalid high during the core reset");
      if (sink_judge && word_count != 0)
        note($sformatf("core reset cut a result packet after %0d words", word_count));
      word_count = 0;
      held = 1'b0;
    end else if (sink_judge && core_rst_prev) begin
      if (held && !(result_tvalid && result_tdata === held_data && result_tlast === held_last))
        fail("result stream word changed or withdrawn while result_tready was 0");
      if (result_tvalid && word_count == 0 && !held) begin
        word_start = $realtime;
        take_lost(result_tdata[20], result_tdata[18:16]);
      end
      if (result_tvalid && ready) begin
        if (word_count < PACKET_WORDS)
          packet_word[word_count] = result_tdata;
        word_count++;
        if (result_tlast || word_count == PACKET_WORDS) begin
          if (!result_tlast)
            fail($sformatf("result_tlast missing on word %0d", PACKET_WORDS - 1));
          else if (word_count != PACKET_WORDS)
            fail($sformatf("result_tlast on word %0d of a packet", word_count - 1));
          close_packet();
          word_count = 0;
        end
      end
      held = result_tvalid && !ready;
      held_data = result_tdata;
      held_last = result_tlast;
    end
    core_rst_prev = core_rst_n;
    result_tready = ready;
  end

  // shared helpers
  longint core_edges = 0;

  always @(posedge core_clk)
    core_edges++;

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ctrl_cycles(int count);
    repeat (count) @(posedge ctrl_clk);
  endtask

  // Resets fall before the first clock edge, so that every flop is cleared before it is clocked.
  task automatic initial_reset();
    #0.2;
    set_reset(0, 1'b0);
    set_reset(1, 1'b0);
    set_reset(2, 1'b0);
    set_reset(3, 1'b0);
    ctrl_cycles(2);
    ctrl_judge = 1'b1;
    sink_judge = 1'b1;
    #100.0;
    set_reset(3, 1'b1);
    #7.0;
    set_reset(1, 1'b1);
    #3.0;
    set_reset(2, 1'b1);
    #5.0;
    set_reset(0, 1'b1);
    ctrl_cycles(4);
  endtask

  task automatic start_lanes(int mode, int spacing);
    u_lane0.spacing = spacing;
    u_lane1.spacing = spacing;
    u_lane0.mode = mode;
    u_lane1.mode = mode;
  endtask

  function automatic realtime lane_word_ns(int spacing);
    return 2.0 * 4.069 * spacing;
  endfunction

  // Case runs: timeline from tests/cases/RUN

  logic [31:0] params [4];
  logic [79:0] events [EVENTS_MAX];
  int spacing = 12;
  int event_count = 0;
  realtime watchdog_ns = 5.0e6;
  bit setup_done = 1'b0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string folder);
    string names [5];
    names = '{"params.hex", "lane0.hex", "lane1.hex", "events.hex", "expect.hex"};
    foreach (names[i])
      if (!file_exists({folder, "/", names[i]})) begin
        fail($sformatf("case file %s/%s is missing", folder, names[i]));
        finish_run();
      end

    $readmemh({folder, "/params.hex"}, params);
    spacing = int'(params[0]);
    expected_packets = int'(params[1]);
    event_count = int'(params[3]);
    if (spacing < 4 || params[2] > LANE_SLOTS_MAX || event_count > EVENTS_MAX
        || expected_packets * PACKET_WORDS > EXPECT_MAX) begin
      fail($sformatf("case parameters out of range: spacing %0d, %0d packets, %0d word slots, %0d events", spacing,
                     expected_packets, params[2], event_count));
      finish_run();
    end
    u_lane0.slot_count = int'(params[2]);
    u_lane1.slot_count = int'(params[2]);
    u_lane0.load_words({folder, "/lane0.hex"});
    u_lane1.load_words({folder, "/lane1.hex"});
    if (event_count > 0)
      $readmemh({folder, "/events.hex"}, events);
    if (expected_packets > 0)
      $readmemh({folder, "/expect.hex"}, expected);
    $display("%s: spacing %0d, %0d word slots, %0d events, %0d packets expected", folder, spacing, params[2],
             event_count, expected_packets);
  endtask

  task automatic run_case();
    bit ended;
    longint end_time;
    expect_packets = 1'b1;
    load_case({CASES, test_name});

    end_time = longint'(params[2]);
    for (int e = 0; e < event_count; e++)
      if (events[e][55:48] == 8'h06)
        end_time = longint'(events[e][79:56]);
    watchdog_ns = (real'(end_time) + 4000.0) * lane_word_ns(spacing) + 200000.0;
    setup_done = 1'b1;

    initial_reset();
    start_lanes(1, spacing);

    ended = 1'b0;
    for (int e = 0; e < event_count && !ended; e++) begin
      logic [79:0] entry;
      longint at;
      logic [7:0] kind;
      logic [7:0] selector;
      logic [7:0] argument;
      logic [31:0] data;
      entry = events[e];
      at = longint'(entry[79:56]);
      kind = entry[55:48];
      selector = entry[47:40];
      argument = entry[39:32];
      data = entry[31:0];
      wait (u_lane0.word_index >= at);

      case (kind)
        8'h00: ;
        8'h01: write_register(selector, data);
        8'h02: begin
          logic [31:0] mask;
          mask = 32'hFFFF_FFFF;
          if (argument == 8'h01) begin
            if (e + 1 < event_count && events[e + 1][55:48] == 8'h00)
              mask = events[e + 1][31:0];
            else
              fail($sformatf("event %0d: masked read without a mask entry", e));
          end
          check_register(selector, data, mask, $sformatf("event %0d at word slot %0d", e, at));
        end
        8'h03: begin
          automatic int which = int'(selector);
          automatic real length_ns = real'(data) / 1000.0;
          if (which > 3)
            fail($sformatf("event %0d: unknown reset selector %0d", e, which));
          else
            fork
              reset_pulse(which, length_ns);
            join_none
        end
        8'h04: begin
          if (selector == 0)
            u_lane0.stop_until = u_lane0.word_index + longint'(data);
          else
            u_lane1.stop_until = u_lane1.word_index + longint'(data);
        end
        8'h05: begin
          tready_mode = int'(data);
          if (data != 0)
            tready_always_during_run = 1'b0;
        end
        8'h06: ended = 1'b1;
        default: fail($sformatf("event %0d: unknown kind %02h", e, kind));
      endcase
    end

    if (!ended)
      fail("the timeline has no end event");
    if (packet_count < expected_packets)
      fail($sformatf("only %0d of %0d expected result packets arrived by the end event", packet_count,
                     expected_packets));
    if (word_count != 0)
      fail($sformatf("a result packet is cut off after %0d words at the end", word_count));

    if (test_name.len() >= 8 && test_name.substr(0, 7) == "workload")
      report_figures();
    finish_run();
  endtask

  // Counter figures and their cross-check against packet times
  task automatic report_figures();
    logic [31:0] id;
    logic [31:0] correlation;
    logic [31:0] carrier;
    logic [31:0] slot;
    int shifts;
    int passes;
    read_register(REG_ID, id);
    read_register(REG_CORR_CYCLES, correlation);
    read_register(REG_CARRIER_CYCLES, carrier);
    read_register(REG_SLOT_CYCLES, slot);
    $display("FIGURE correlation_cycles %0d", correlation);
    $display("FIGURE carrier_slot_cycles %0d", carrier);
    $display("FIGURE slot_cycles %0d", slot);

    shifts = int'(id[15:8]);
    if (shifts < 4 || shifts > 12) begin
      fail($sformatf("ID reports %0d correlator shifts", shifts));
      return;
    end
    passes = (128 + shifts - 1) / shifts;
    if (correlation < 128 * passes || correlation > 2 * 128 * passes)
      fail($sformatf("CORR_CYCLES %0d outside %0d to %0d for %0d shifts per pass", correlation, 128 * passes,
                     256 * passes, shifts));
    if (carrier <= correlation)
      fail($sformatf("CARRIER_CYCLES %0d not above CORR_CYCLES %0d", carrier, correlation));
    if (slot < carrier)
      fail($sformatf("SLOT_CYCLES %0d below CARRIER_CYCLES %0d", slot, carrier));

    if (packet_count < 2 || packet_count > EXPECT_MAX / PACKET_WORDS) begin
      note("fewer than two packets, no timing cross-check");
    end else begin
      logic [31:0] first;
      logic [31:0] second;
      realtime midamble_end;
      realtime lane1_end;
      real between;
      real after_midamble;
      first = packet_header[packet_count - 2];
      second = packet_header[packet_count - 1];
      if (!(first[20] == 1'b0 && second[20] == 1'b1 && first[18:16] == second[18:16])) begin
        note("the last two packets are not carriers 0 and 1 of one slot, no timing cross-check");
      end else if (!tready_always_during_run) begin
        note("result_tready was throttled, no timing cross-check");
      end else begin
        between = (packet_start[packet_count - 1] - packet_start[packet_count - 2]) / core_period_ns;
        midamble_end = u_lane0.midamble_end_before(packet_start[packet_count - 2]);
        lane1_end = u_lane1.midamble_end_before(packet_start[packet_count - 2]);
        if (lane1_end > midamble_end)
          midamble_end = lane1_end;
        after_midamble = (packet_start[packet_count - 1] - midamble_end) / core_period_ns;
        $display("observed: carrier 1 packet %0.0f cycles after carrier 0's, %0.0f cycles after the midamble",
                 between, after_midamble);
        if (between < real'(carrier) - 50.0 || between > real'(carrier) + 400.0)
          fail($sformatf("CARRIER_CYCLES %0d does not match the %0.0f cycles between the two packets", carrier,
                         between));
        if (midamble_end < 0.0)
          fail("no midamble end seen on the lanes before the packets");
        else if (real'(slot) > after_midamble || real'(slot) < after_midamble - 600.0)
          fail($sformatf("SLOT_CYCLES %0d does not match the %0.0f cycles from the midamble to the last packet",
                         slot, after_midamble));
      end
    end
  endtask

  // Directed runs with generated lane traffic

  // Lanes send a word every 4 lane cycles, with a slot start every 868 chips, so every slot
  // start is a subframe boundary.
  localparam int DIRECTED_SPACING = 4;
  localparam int ALIGN_MARGIN_CYCLES = 300;

  task automatic rebase_lane(int lane);
    if (lane == 0)
      u_lane0.rebase_request = 1'b1;
    else
      u_lane1.rebase_request = 1'b1;
  endtask

  task automatic wait_slot_start(int lane);
    int previous;
    if (lane == 0) begin
      previous = u_lane0.slot_starts;
      wait (u_lane0.slot_starts != previous);
    end else begin
      previous = u_lane1.slot_starts;
      wait (u_lane1.slot_starts != previous);
    end
    core_cycles(ALIGN_MARGIN_CYCLES);
  endtask

  task automatic wait_both_slot_starts();
    fork
      wait_slot_start(0);
      wait_slot_start(1);
    join
  endtask

  // a slot start that comes too soon after a reset only restarts the chip count
  task automatic wait_aligned(string what);
    logic [31:0] status;
    for (int i = 0; i < 3; i++) begin
      wait_both_slot_starts();
      read_register(REG_STATUS, status);
      if (status[1:0] == 2'b11)
        return;
    end
    fail($sformatf("%s: lanes not aligned after three subframe boundaries", what));
  endtask

  // half way to the next slot start
  task automatic wait_half_period();
    #(real'(u_lane0.period_chips) * 4.0 * lane_word_ns(DIRECTED_SPACING));
  endtask

  // release a lane reset so that a word is on the pins in the first lane cycle after it
  task automatic lane_reset_at_word(int lane, real length_ns);
    set_reset(lane + 1, 1'b0);
    #(length_ns);
    if (lane == 0)
      @(u_lane0.word_placed);
    else
      @(u_lane1.word_placed);
    set_reset(lane + 1, 1'b1);
  endtask

  task automatic check_reset_values(string what);
    check_register(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, what);
    check_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    check_register(REG_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, what);
    check_register(REG_STEP, STEP_RESET, 32'hFFFF_FFFF, what);
    check_register(REG_AMPLITUDE, AMPLITUDE_RESET, 32'hFFFF_FFFF, what);
    check_register(REG_PROFILE, 32'h0000_0803, 32'hFFFF_FFFF, what);
    for (int i = 0; i < 4; i++)
      check_register(REG_CODE0 + 8'(i), 32'h0, 32'hFFFF_FFFF, what);
    for (int i = 0; i < 3; i++)
      check_register(REG_USERMAP0 + 8'(i), 32'h0, 32'hFFFF_FFFF, what);
    check_register(REG_CORR_CYCLES, 32'h0, 32'hFFFF_FFFF, what);
    check_register(REG_CARRIER_CYCLES, 32'h0, 32'hFFFF_FFFF, what);
    check_register(REG_SLOT_CYCLES, 32'h0, 32'hFFFF_FFFF, what);
    check_register(REG_ID, {24'hBEA5_00, ID_REVISION}, 32'hFFFF_00FF, what);
  endtask

  task automatic check_id();
    logic [31:0] id;
    read_register(REG_ID, id);
    $display("control read: acknowledge after %0.0f ns, acknowledge low after %0.0f ns", xfer_ack_time - xfer_req_time,
             xfer_end_time - xfer_req_time);
    if (id[31:16] !== 16'hBEA5 || id[7:0] !== ID_REVISION || id[15:8] < 4 || id[15:8] > 12)
      fail($sformatf("ID reads %08h, expected BEA5 with revision %02h", id, ID_REVISION));
    else
      $display("ID reads %08h: revision %02h, %0d correlator shifts", id, id[7:0], id[15:8]);
  endtask

  // processing set with values unlike the reset values
  logic [31:0] set_values [16];

  task automatic write_processing_set();
    set_values[0] = 32'h0000_0012;
    set_values[1] = 32'h0000_A9CB;
    set_values[2] = 32'h0000_05A3;
    set_values[3] = 32'h0000_0A05;
    for (int i = 0; i < 4; i++)
      set_values[4 + i] = $urandom | 32'h8000_0001;
    for (int i = 0; i < 3; i++)
      set_values[8 + i] = $urandom | 32'h0001_0001;
    write_register(REG_CONFIG, set_values[0]);
    write_register(REG_STEP, set_values[1]);
    write_register(REG_AMPLITUDE, set_values[2]);
    write_register(REG_PROFILE, set_values[3]);
    for (int i = 0; i < 4; i++)
      write_register(REG_CODE0 + 8'(i), set_values[4 + i]);
    for (int i = 0; i < 3; i++)
      write_register(REG_USERMAP0 + 8'(i), set_values[8 + i]);
  endtask

  task automatic check_processing_set(string what);
    check_register(REG_CONFIG, set_values[0], 32'hFFFF_FFFF, what);
    check_register(REG_STEP, set_values[1], 32'hFFFF_FFFF, what);
    check_register(REG_AMPLITUDE, set_values[2], 32'hFFFF_FFFF, what);
    check_register(REG_PROFILE, set_values[3], 32'hFFFF_FFFF, what);
    for (int i = 0; i < 4; i++)
      check_register(REG_CODE0 + 8'(i), set_values[4 + i], 32'hFFFF_FFFF, what);
    for (int i = 0; i < 3; i++)
      check_register(REG_USERMAP0 + 8'(i), set_values[8 + i], 32'hFFFF_FFFF, what);
  endtask

  // start a transfer and pulse resets a given time after its request rose
  task automatic transfer_with_resets(logic write, logic [7:0] address, logic [31:0] data, real offset_ns,
                                      bit [3:0] which, real length_ns [4]);
    fork
      ctrl_transfer(write, address, data);
      begin
        @(xfer_started);
        if (offset_ns > 0.0)
          #(offset_ns);
        for (int r = 0; r < 4; r++)
          if (which[r])
            fork
              automatic int k = r;
              reset_pulse(k, length_ns[k]);
            join_none
        wait fork;
      end
    join
  endtask

  task automatic run_resets();
    logic [31:0] value;
    real lengths [4];
    watchdog_ns = 3.0e6;
    setup_done = 1'b1;
    initial_reset();
    start_lanes(2, DIRECTED_SPACING);

    check_id();
    check_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "before the first subframe boundary");
    write_processing_set();
    wait_both_slot_starts();
    check_register(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "after the first subframe boundary");

    // lane 0 reset during a read and lane words
    $display("lane 0 reset");
    fork
      check_register(REG_STEP, set_values[1], 32'hFFFF_FFFF, "read during the lane 0 reset");
      begin
        @(xfer_started);
        ctrl_cycles(2);
        lane_reset_at_word(0, 300.0);
      end
    join
    xfer_now = 1'b1;
    check_register(REG_STATUS, 32'h0000_0402, 32'hFFFF_FFFF, "first access after the lane 0 reset");
    rebase_lane(0);
    ctrl_cycles(20);

    // lane 1 reset during a write and lane words
    $display("lane 1 reset");
    fork
      write_register(REG_AMPLITUDE, 32'h0000_0321);
      begin
        @(xfer_started);
        ctrl_cycles(3);
        lane_reset_at_word(1, 300.0);
      end
    join
    xfer_now = 1'b1;
    check_register(REG_STATUS, 32'h0000_0C00, 32'hFFFF_FFFF, "first access after the lane 1 reset");
    rebase_lane(1);
    check_register(REG_AMPLITUDE, 32'h0000_0321, 32'hFFFF_FFFF, "write during the lane 1 reset");
    write_register(REG_AMPLITUDE, set_values[2]);

    // no alignment before the subframe boundary, then both back
    wait_half_period();
    check_register(REG_STATUS, 32'h0000_0C00, 32'hFFFF_FFFF, "half a subframe after the lane resets");
    write_register(REG_STATUS, 32'h0000_0400);
    check_register(REG_STATUS, 32'h0000_0800, 32'hFFFF_FFFF, "after clearing lane0_lost");
    wait_both_slot_starts();
    check_register(REG_STATUS, 32'h0000_0803, 32'hFFFF_FFFF, "after the subframe boundary following the lane resets");
    write_register(REG_STATUS, 32'h0000_0800);
    check_register(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "after clearing lane1_lost");

    // control reset during a read, then a read in the first cycle after it
    $display("control reset");
    lengths = '{0.0, 0.0, 0.0, 60.0};
    transfer_with_resets(1'b0, REG_STEP, 32'h0, 2.0 * 20.0, 4'b1000, lengths);
    if (xfer_outcome == XFER_DONE)
      note("read completed before the control reset reached it");
    xfer_now = 1'b1;
    check_register(REG_AMPLITUDE, set_values[2], 32'hFFFF_FFFF, "first access after the control reset");
    check_register(REG_STEP, set_values[1], 32'hFFFF_FFFF, "after the control reset");

    // control reset during a write
    transfer_with_resets(1'b1, REG_AMPLITUDE, 32'h0000_0123, 2.0 * 20.0, 4'b1000, lengths);
    read_register(REG_AMPLITUDE, value);
    if (value !== set_values[2] && value !== 32'h0000_0123)
      fail($sformatf("AMPLITUDE reads %08h after a write abandoned by the control reset", value));
    write_register(REG_AMPLITUDE, set_values[2]);
    check_processing_set("after the control resets");
    check_register(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "lanes after the control resets");

    // core reset during a read and lane words
    $display("core reset");
    write_register(REG_CONTROL, 32'h4);
    check_register(REG_CONTROL, 32'h4, 32'hFFFF_FFFF, "commit pending while disabled");
    lengths = '{100.0, 0.0, 0.0, 0.0};
    transfer_with_resets(1'b0, REG_STEP, 32'h0, 2.0 * 20.0, 4'b0001, lengths);
    if (xfer_outcome != XFER_DONE)
      fail("read during the core reset not completed");
    else if (xfer_rdata !== set_values[1] && xfer_rdata !== STEP_RESET)
      fail($sformatf("read during the core reset returns %08h", xfer_rdata));
    check_reset_values("after the core reset");
    check_register(8'h06, 32'h0, 32'hFFFF_FFFF, "unlisted address");
    check_register(8'hFF, 32'h0, 32'hFFFF_FFFF, "unlisted address");

    // request raised while the core is in reset waits for it
    fork
      begin
        set_reset(0, 1'b0);
        #200.0;
        set_reset(0, 1'b1);
      end
      begin
        ctrl_cycles(2);
        write_register(REG_AMPLITUDE, 32'h0000_02C7);
      end
    join
    if (xfer_outcome == XFER_DONE && xfer_ack_time <= reset_rise_time[0])
      fail("control write acknowledged while the core was in reset");
    check_register(REG_AMPLITUDE, 32'h0000_02C7, 32'hFFFF_FFFF, "write waiting on the core reset");

    // access in the first cycle after the core reset
    reset_pulse(0, 80.0);
    xfer_now = 1'b1;
    check_register(REG_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "first access after the core reset");
    write_register(REG_AMPLITUDE, 32'h0000_0777);
    check_register(REG_AMPLITUDE, 32'h0000_0777, 32'hFFFF_FFFF, "write after the core reset");
    rebase_lane(0);
    rebase_lane(1);
    check_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "lanes right after the core reset");
    wait_half_period();
    check_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "half a subframe after the core reset");
    wait_both_slot_starts();
    check_register(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "after the subframe boundary following the core reset");
    finish_run();
  endtask

  // Resets at their minimum lengths
  int seed = 1;

  task automatic check_control_works(string what);
    logic [31:0] value;
    value = 32'($urandom) & 32'h7FF;
    write_register(REG_AMPLITUDE, value);
    check_register(REG_AMPLITUDE, value, 32'hFFFF_FFFF, what);
  endtask

  task automatic random_start_state();
    logic [31:0] map;
    bit enable;
    real wait_ns;
    write_processing_set();
    write_register(REG_CONFIG, 32'($urandom_range(1, 6)) | (32'($urandom_range(0, 3)) << 4));
    map = 32'(1) << $urandom_range(0, 15);
    write_register(REG_USERMAP0, map | (map << 16));
    write_register(REG_USERMAP0 + 8'd1, map | (map << 16));
    write_register(REG_USERMAP0 + 8'd2, map | (map << 16));
    write_register(REG_CONTROL, 32'h4);
    enable = 1'($urandom_range(0, 1));
    if (enable)
      write_register(REG_CONTROL, 32'h1);
    wait_ns = real'($urandom_range(0, 250)) * 1000.0 + real'($urandom_range(0, 999));
    if (enable)
      $display("random state: sequencer enabled, user map %04h, resets after %0.0f ns", map[15:0], wait_ns);
    else
      $display("random state: sequencer disabled, user map %04h, resets after %0.0f ns", map[15:0], wait_ns);
    #(wait_ns);
  endtask

  task automatic run_reset_min();
    real lengths [4];
    real minimum [4];
    bit [3:0] combos [3];
    string combo_names [3];
    watchdog_ns = 3.0e6;
    setup_done = 1'b1;
    accept_any_packets = 1'b1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("seed %0d", seed);
    minimum = '{CORE_RESET_MIN_NS, LANE_RESET_MIN_NS, LANE_RESET_MIN_NS, CTRL_RESET_MIN_NS};

    initial_reset();
    u_lane0.generator_word = 8 * $urandom_range(0, 867);
    u_lane1.generator_word = 8 * $urandom_range(0, 867);
    start_lanes(2, DIRECTED_SPACING);
    check_id();
    wait_aligned("lanes before the random state");
    random_start_state();

    // each alone
    $display("each reset alone at its minimum length");
    reset_pulse(3, CTRL_RESET_MIN_NS);
    xfer_now = 1'b1;
    check_control_works("first access after a minimum control reset");
    reset_pulse(1, LANE_RESET_MIN_NS);
    xfer_now = 1'b1;
    check_register(REG_STATUS, 32'h0, 32'h1, "lane 0 after a minimum lane reset");
    reset_pulse(2, LANE_RESET_MIN_NS);
    xfer_now = 1'b1;
    check_register(REG_STATUS, 32'h0, 32'h2, "lane 1 after a minimum lane reset");
    check_control_works("after minimum lane resets");
    reset_pulse(0, CORE_RESET_MIN_NS);
    xfer_now = 1'b1;
    check_register(REG_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "first access after a minimum core reset");
    check_register(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "after a minimum core reset");
    check_control_works("after a minimum core reset");

    // all together, from a new random state
    $display("all resets together at their minimum lengths");
    random_start_state();
    fork
      reset_pulse(0, CORE_RESET_MIN_NS);
      reset_pulse(1, LANE_RESET_MIN_NS);
      reset_pulse(2, LANE_RESET_MIN_NS);
      reset_pulse(3, CTRL_RESET_MIN_NS);
    join
    xfer_now = 1'b1;
    check_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "first access after all minimum resets");
    check_reset_values("after all minimum resets");
    check_control_works("after all minimum resets");

    // sweep over every core cycle of a transfer
    combos = '{4'b1000, 4'b0001, 4'b1111};
    combo_names = '{"control", "core", "all"};
    for (int c = 0; c < 3; c++) begin
      $display("%s reset swept over a control transfer", combo_names[c]);
      for (int op = 0; op < 2; op++) begin
        for (int k = 0; k < 40; k++) begin
          logic [31:0] previous;
          logic [31:0] written;
          logic [31:0] value;
          bit core_hit;
          real offset;
          previous = (32'($urandom) & 32'h7FF) | 32'h400;
          written = previous ^ 32'h3FF;
          write_register(REG_AMPLITUDE, previous);
          offset = real'(k) * core_period_ns + real'($urandom_range(0, 999)) / 1000.0 * core_period_ns;
          transfer_with_resets(op == 1, REG_AMPLITUDE, written, offset, combos[c], minimum);
          core_hit = combos[c][0];
          xfer_now = 1'b1;
          if (xfer_outcome == XFER_TIMEOUT)
            fail($sformatf("%s reset at %0.1f ns: transfer lost", combo_names[c], offset));
          if (xfer_outcome == XFER_ABANDONED && !combos[c][3])
            fail($sformatf("%s reset at %0.1f ns: transfer abandoned", combo_names[c], offset));
          if (op == 0 && xfer_outcome == XFER_DONE
              && !(xfer_rdata === previous || (core_hit && xfer_rdata === AMPLITUDE_RESET)))
            fail($sformatf("%s reset at %0.1f ns into a read: data %08h, written %08h", combo_names[c], offset,
                           xfer_rdata, previous));
          read_register(REG_AMPLITUDE, value);
          if (!(value === previous || (op == 1 && value === written) || (core_hit && value === AMPLITUDE_RESET)))
            fail($sformatf("%s reset at %0.1f ns into a %s: AMPLITUDE reads %08h (before %08h, written %08h)",
                           combo_names[c], offset, op == 1 ? "write" : "read", value, previous, written));
          check_control_works($sformatf("after the %s reset at %0.1f ns", combo_names[c], offset));
        end
      end
    end

    // lane resets swept over the lane cycles around a word
    for (int lane = 0; lane < 2; lane++) begin
      $display("lane %0d reset swept over lane cycles", lane);
      for (int k = 0; k < 3 * DIRECTED_SPACING; k++) begin
        if (lane == 0)
          @(u_lane0.word_placed);
        else
          @(u_lane1.word_placed);
        #(real'(k) * 8.138 + real'($urandom_range(0, 999)) / 1000.0 * 8.138);
        reset_pulse(lane + 1, LANE_RESET_MIN_NS);
        xfer_now = 1'b1;
        check_register(REG_STATUS, 32'h0, 32'h1 << lane, $sformatf("lane %0d reset %0d cycles after a word", lane, k));
      end
    end

    // lanes come back
    rebase_lane(0);
    rebase_lane(1);
    wait_both_slot_starts();
    check_register(REG_STATUS, 32'h3, 32'h3, "lanes after the minimum resets");
    finish_run();
  endtask

  // Core reset in each cycle of a control read and write
  task automatic run_core_reset_ctrl();
    real lengths [4];
    logic [31:0] value;
    watchdog_ns = 1.0e6;
    setup_done = 1'b1;
    lengths = '{100.0, 0.0, 0.0, 0.0};
    initial_reset();
    check_id();

    for (int op = 0; op < 2; op++) begin
      for (int k = -16; k < 44; k++) begin
        logic [31:0] previous;
        logic [31:0] written;
        realtime fall;
        realtime rise;
        bit acked_before;
        bit raised_during;
        previous = 32'h0000_A9CB ^ (32'($urandom_range(0, 7)) << 13);
        written = 32'h0000_1E2D;
        write_register(REG_STEP, previous);
        fork
          begin
            // the request rises at a ctrl edge; the reset goes down k core cycles from it
            @(posedge ctrl_clk);
            #(real'(k + 16) * core_period_ns);
            reset_pulse(0, lengths[0]);
          end
          begin
            @(posedge ctrl_clk);
            #(16.0 * core_period_ns);
            ctrl_transfer(op == 1, REG_STEP, written);
          end
        join
        fall = reset_fall_time[0];
        rise = reset_rise_time[0];
        acked_before = xfer_outcome == XFER_DONE && xfer_ack_time < fall;
        raised_during = xfer_req_time > fall && xfer_req_time < rise;
        if (xfer_outcome != XFER_DONE) begin
          fail($sformatf("core reset %0d cycles into a %s: transfer not completed", k, op ? "write" : "read"));
          continue;
        end
        if (raised_during && xfer_ack_time <= rise)
          fail($sformatf("core reset %0d cycles into a %s: acknowledged during the core reset", k,
                         op ? "write" : "read"));
        if (op == 0) begin
          value = xfer_rdata;
          if (value !== previous && value !== STEP_RESET)
            fail($sformatf("core reset %0d cycles into a read: data %08h is mixed or cleared (%08h before)", k,
                           value, previous));
          else if (acked_before && value !== previous)
            fail($sformatf("core reset %0d cycles into a read acknowledged before it: data %08h", k, value));
          else if (raised_during && value !== STEP_RESET)
            fail($sformatf("core reset %0d cycles: read raised during it returns %08h", k, value));
        end else begin
          read_register(REG_STEP, value);
          if (value !== written && value !== STEP_RESET)
            fail($sformatf("core reset %0d cycles into a write: STEP reads %08h", k, value));
          else if (acked_before && value !== STEP_RESET)
            fail($sformatf("core reset %0d cycles after an acknowledged write: STEP reads %08h", k, value));
          else if (raised_during && value !== written)
            fail($sformatf("core reset %0d cycles: write raised during it left STEP at %08h", k, value));
        end
      end
    end
    check_control_works("after the sweep");
    finish_run();
  endtask

  // Error handling: slot mismatch, FIFO overflow, sample overrun with a pending slot, core reset in
  // mid-processing

  localparam logic [31:0] ERRORS_CODE [4] = '{32'h9E37_79B9, 32'h7F4A_7C15, 32'hF39C_C060, 32'h5CED_C834};
  localparam logic [31:0] INITIAL_WEIGHT = 32'h0010_0000;
  localparam logic [31:0] MAP_SMALL = 32'h0300_0081;
  localparam logic [31:0] MAP_DETERMINISM = 32'h0000_000F;

  // Column 0 of the correlator holds the close tag of pass p in the cycle after core edge
  // CLOSE_EDGE + 128 p, counted from the edge that starts the correlation
  localparam longint CLOSE_EDGE = 131;

  localparam logic [31:0] LOST_BIT = 32'h0040_0000;

  function automatic logic [31:0] header_word(bit overrun, bit lost, bit carrier, int slot, logic [15:0] map);
    return {8'hB5, overrun, lost, 1'b0, carrier, 1'b0, 3'(slot), map};
  endfunction

  // processing set, committed with the enable bit as given
  task automatic write_errors_set(logic [31:0] config_value, logic [31:0] slots01, bit enable);
    write_register(REG_CONFIG, config_value);
    write_register(REG_STEP, 32'h0000_A9CB);
    write_register(REG_AMPLITUDE, 32'h0000_05A3);
    write_register(REG_PROFILE, 32'h0000_0A05);
    for (int i = 0; i < 4; i++)
      write_register(REG_CODE0 + 8'(i), ERRORS_CODE[i]);
    write_register(REG_USERMAP0, slots01);
    write_register(REG_USERMAP0 + 8'd1, 32'h0);
    write_register(REG_USERMAP0 + 8'd2, 32'h0);
    write_register(REG_CONTROL, {29'd0, 1'b1, 1'b0, enable});
  endtask

  task automatic clear_memories(string what);
    logic [31:0] value;
    write_register(REG_CONTROL, 32'h2);
    for (int i = 0; i < 40; i++) begin
      read_register(REG_CONTROL, value);
      if (!value[1])
        break;
    end
    if (value[1])
      fail($sformatf("%s: CONTROL.clear still reads 1", what));
    for (int i = 0; i < 40; i++) begin
      read_register(REG_STATUS, value);
      if (!value[4])
        break;
    end
    if (value[4] || value[16])
      fail($sformatf("%s: clear not finished or refused, STATUS %08h", what, value));
  endtask

  task automatic wait_idle(string what);
    logic [31:0] status;
    for (int i = 0; i < 3000; i++) begin
      read_register(REG_STATUS, status);
      if (status[3:2] == 2'b00)
        return;
    end
    fail($sformatf("%s: sequencer or streamer still busy, STATUS %08h", what, status));
  endtask

  task automatic wait_packets(int count, real timeout_us, string what);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (packet_count < count && $realtime < limit)
      #100.0;
    if (packet_count < count)
      fail($sformatf("%s: %0d result packets after %0.0f us, expected %0d", what, packet_count, timeout_us, count));
  endtask

  task automatic check_header(int index, logic [31:0] expected_header, string what);
    if (index >= packet_count) begin
      fail($sformatf("%s: packet %0d missing", what, index));
    end else begin
      if ((packet_header[index] & ~LOST_BIT) !== (expected_header & ~LOST_BIT))
        fail($sformatf("%s: packet %0d header %08h, expected %08h", what, index, packet_header[index],
                       expected_header));
      if (packet_header[index][22] !== expected_header[22])
        fail($sformatf("%s: packet %0d lost bit reads %0d, expected %0d", what, index, packet_header[index][22],
                       expected_header[22]));
      else
        $display("%s: packet %0d, carrier %0d, lost bit %0d as expected", what, index, packet_header[index][20],
                 expected_header[22]);
    end
  endtask

  // After a clear only the active users change, so the rest must hold the initial weights and zero profiles.
  task automatic check_cleared_users(int index, logic [15:0] map, string what);
    int base;
    int bad;
    int adapted;
    base = index * PACKET_WORDS;
    bad = 0;
    adapted = 0;
    for (int w = 1; w < PACKET_WORDS; w++) begin
      int user;
      logic [31:0] initial_value;
      user = (w <= 128) ? (w - 1) / 8 : (w - 129) / 4;
      initial_value = (w <= 128) ? INITIAL_WEIGHT : 32'h0;
      if (map[user]) begin
        if (w <= 128 && packet_log[base + w] !== INITIAL_WEIGHT)
          adapted++;
      end else if (packet_log[base + w] !== initial_value) begin
        bad++;
        if (bad <= 4)
          $display("  packet %0d word %0d (%s): got %08h, expected %08h", index, w, field_name(w),
                   packet_log[base + w], initial_value);
      end
    end
    if (bad != 0)
      fail($sformatf("%s: packet %0d has %0d inactive-user words changed since the clear", what, index, bad));
    if (adapted == 0)
      fail($sformatf("%s: packet %0d has no adapted weight of an active user", what, index));
  endtask

  task automatic compare_packets(int index, logic [31:0] reference [], string what);
    for (int p = 0; p < 2; p++) begin
      int bad;
      bad = 0;
      for (int w = 0; w < PACKET_WORDS; w++)
        if (packet_log[(index + p) * PACKET_WORDS + w] !== reference[p * PACKET_WORDS + w]) begin
          bad++;
          if (bad <= 4)
            $display("  packet %0d word %0d (%s): got %08h, reference %08h", index + p, w, field_name(w),
                     packet_log[(index + p) * PACKET_WORDS + w], reference[p * PACKET_WORDS + w]);
        end
      if (bad != 0)
        fail($sformatf("%s: packet %0d differs from the reference in %0d words", what, index + p, bad));
      else
        $display("packet %0d equals the reference, header %08h", index + p, packet_header[index + p]);
    end
  endtask

  // Slot n is the lanes' n-th slot start since they started, counted on each lane.
  task automatic wait_slot(int n);
    wait (u_lane0.slot_starts >= n && u_lane1.slot_starts >= n);
    core_cycles(ALIGN_MARGIN_CYCLES);
  endtask

  // returns the end of the later lane's midamble of slot n
  task automatic wait_midamble(int n, output realtime later);
    while (u_lane0.midamble_end.size() < n || u_lane1.midamble_end.size() < n)
      #50.0;
    later = u_lane0.midamble_end[n - 1];
    if (u_lane1.midamble_end[n - 1] > later)
      later = u_lane1.midamble_end[n - 1];
  endtask

  // Slot schedule, 260 ns chips:
  //   slot 1 (226 us)  both lanes aligned, slot 0 processed
  //   slot 2 (452 us)  lane 0 in uplink slot 0, lane 1 in slot 1
  //   slot 3 (678 us)  slot 0 processed
  //   slot 4 (904 us)  core clock stopped, 900 chips long
  //   slot 5 (1138 us) slot 0 under overrun, 864 chips, then slot 1 of 1900 chips
  //   slot 7 (1858 us) onwards slot 0 every 868 chips, the same midamble every time
  task automatic run_errors();
    logic [31:0] reference [];
    realtime midamble_done;
    int first;
    int partial;
    int held_start;
    logic [31:0] status;
    longint packet_edge;

    watchdog_ns = 1.1e7;
    setup_done = 1'b1;
    accept_any_packets = 1'b1;
    keep_packet_words = 1'b1;
    u_lane0.scheduled = 1'b1;
    u_lane1.scheduled = 1'b1;
    u_lane0.chips_to_start = u_lane0.period_chips - 1;
    u_lane1.chips_to_start = u_lane1.period_chips - 1;
    u_lane1.salt = 1;

    // Lane 1's slot 1 is 864 chips long, so its slot 2 is uplink slot 1. The 872 chips after it bring
    // it back in step.
    u_lane0.slot_lengths = '{868, 868, 868, 900, 864, 1900};
    u_lane1.slot_lengths = '{864, 872, 868, 900, 864, 1900};

    initial_reset();
    start_lanes(2, DIRECTED_SPACING);
    check_id();
    clear_memories("after the initial reset");
    write_errors_set(32'h0000_0002, MAP_SMALL, 1'b1);

    // slot mismatch
    $display("slot mismatch");
    wait_slot(1);
    check_register(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "lanes aligned at the first subframe boundary");
    wait_packets(2, 300.0, "slot before the mismatch");
    check_header(0, header_word(1'b0, 1'b1, 1'b0, 0, MAP_SMALL[15:0]), "slot before the mismatch");
    check_header(1, header_word(1'b0, 1'b1, 1'b1, 0, MAP_SMALL[15:0]), "slot before the mismatch");
    wait_idle("after the slot before the mismatch");
    check_register(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "after the slot before the mismatch");
    wait_midamble(2, midamble_done);
    #20000.0;
    check_register(REG_STATUS, 32'h0000_1003, 32'hFFFF_FFFF, "after midambles of uplink slots 0 and 1");
    lose_both();
    write_register(REG_STATUS, 32'h0000_1000);
    check_register(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "after clearing slot_mismatch");
    wait_midamble(3, midamble_done);
    wait_packets(4, 300.0, "slot after the mismatch");
    if (packet_count != 4)
      fail($sformatf("%0d packets by the slot after the mismatch, expected 4", packet_count));
    else if (packet_start[2] < midamble_done)
      fail("a packet of the mismatched slot was sent");
    check_header(2, header_word(1'b0, 1'b1, 1'b0, 0, MAP_SMALL[15:0]), "slot after the mismatch");
    check_header(3, header_word(1'b0, 1'b1, 1'b1, 0, MAP_SMALL[15:0]), "slot after the mismatch");
    wait_idle("after the slot after the mismatch");
    write_register(REG_CONTROL, 32'h0);

    // FIFO overflow: the core clock stops while both lanes send
    $display("FIFO overflow");
    wait_slot(4);
    #60000.0;
    core_clock_held = 1'b1;
    #2000.0;
    core_clock_held = 1'b0;
    core_cycles(150);
    check_register(REG_STATUS, 32'h0000_0F00, 32'hFFFF_FFFF, "after the core clock stop");
    lose_both();
    write_register(REG_STATUS, 32'h0000_0F00);
    check_register(REG_STATUS, 32'h0000_0000, 32'hFFFF_FFFF, "after clearing the lane flags");
    wait_half_period();
    check_register(REG_STATUS, 32'h0000_0000, 32'hFFFF_FFFF, "lanes before the next subframe boundary");
    wait_slot(5);
    check_register(REG_STATUS, 32'h0000_0003, 32'hFFFF_FFFF, "lanes after the next subframe boundary");

    // Sample overrun: carrier 0 of slot 0 still reads when slot 1's midamble is written, and slot 1
    // waits for the sequencer.
    $display("sample overrun and pending slot");
    first = packet_count;
    write_errors_set(32'h0000_0032, 32'hFFFF_FFFF, 1'b1);
    wait_midamble(5, midamble_done);
    core_cycles(2000);
    check_register(REG_STATUS, 32'h0000_0007, 32'hFFFF_FFF7, "correlation of slot 0");
    wait_packets(first + 1, 400.0, "carrier 0 of slot 0 under overrun");

    // A smaller set for the pending slot. Carrier 1 of slot 0 has started, so its carrier 0 takes it.
    #10000.0;
    write_errors_set(32'h0000_0002, {MAP_DETERMINISM[15:0], 16'hFFFF}, 1'b1);
    wait_packets(first + 2, 400.0, "carrier 1 of slot 0 under overrun");
    #10000.0;
    check_register(REG_STATUS, 32'h0000_2007, 32'hFFFF_FFF7, "processing of the pending slot 1");
    write_register(REG_CONTROL, 32'h0);
    wait_packets(first + 4, 300.0, "pending slot 1");
    check_header(first, header_word(1'b1, 1'b1, 1'b0, 0, 16'hFFFF), "carrier 0 of slot 0, written over by slot 1");
    check_header(first + 1, header_word(1'b0, 1'b1, 1'b1, 0, 16'hFFFF), "carrier 1 of slot 0, read after slot 1");
    // Slot 1 started, and took the flags, before the sequencer was disabled; that event is for the slots
    // after it.
    check_header(first + 2, header_word(1'b0, 1'b0, 1'b0, 1, MAP_DETERMINISM[15:0]),
                 "carrier 0 of the pending slot 1, started before the sequencer was disabled");
    check_header(first + 3, header_word(1'b0, 1'b0, 1'b1, 1, MAP_DETERMINISM[15:0]),
                 "carrier 1 of the pending slot 1, started before the sequencer was disabled");
    wait_idle("after the pending slot");
    if (packet_count != first + 4)
      fail($sformatf("%0d packets for slot 0 and the pending slot 1, expected 4", packet_count - first));
    check_register(REG_STATUS, 32'h0000_2003, 32'hFFFF_FFFF, "after the pending slot");
    write_register(REG_STATUS, 32'h0000_2000);
    check_register(REG_STATUS, 32'h0000_0003, 32'hFFFF_FFFF, "after clearing sample_overrun");

    // reference packets from a cleared start
    $display("core reset in the correlator");
    clear_memories("before the reference slot");
    write_errors_set(32'h0000_0012, MAP_DETERMINISM, 1'b1);
    first = packet_count;
    wait_packets(first + 2, 600.0, "reference slot");
    write_register(REG_CONTROL, 32'h0);
    check_header(first, header_word(1'b0, 1'b1, 1'b0, 0, MAP_DETERMINISM[15:0]), "reference slot");
    check_header(first + 1, header_word(1'b0, 1'b1, 1'b1, 0, MAP_DETERMINISM[15:0]), "reference slot");
    check_cleared_users(first, MAP_DETERMINISM[15:0], "reference slot");
    check_cleared_users(first + 1, MAP_DETERMINISM[15:0], "reference slot");
    reference = new[2 * PACKET_WORDS];
    for (int w = 0; w < 2 * PACKET_WORDS; w++)
      reference[w] = packet_log[first * PACKET_WORDS + w];

    // core reset while the next slot's correlator runs
    wait_idle("after the reference slot");
    if (packet_count != first + 2)
      fail($sformatf("%0d packets for the reference slot, expected 2", packet_count - first));
    clear_memories("before the interrupted slot");
    write_register(REG_CONTROL, 32'h1);
    first = packet_count;
    wait_midamble(u_lane0.midamble_end.size() + 1, midamble_done);
    #(1000.0 * core_period_ns - ($realtime - midamble_done));
    check_register(REG_STATUS, 32'h0000_0007, 32'hFFFF_FFFF, "correlator of the interrupted slot");

    // Core reset in the cycle in which column 0 closes pass 14. At this slot's clock phases, carrier 0's
    // correlator starts on the 14th core edge after the later lane's last midamble word.
    #(real'(13 + CLOSE_EDGE + 14 * 128) * core_period_ns - ($realtime - midamble_done));
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    if (packet_count != first || word_count != 0)
      fail("result words sent before the interrupted slot's correlation ended");
    reset_pulse(0, CORE_RESET_MIN_NS);
    xfer_now = 1'b1;
    check_reset_values("after the core reset in the correlator");
    clear_memories("after the core reset in the correlator");
    write_errors_set(32'h0000_0012, MAP_DETERMINISM, 1'b1);
    wait_packets(first + 2, 900.0, "first slot after the core reset");
    write_register(REG_CONTROL, 32'h0);
    if (packet_count != first + 2)
      fail($sformatf("%0d packets after the core reset in the correlator, expected 2", packet_count - first));
    compare_packets(first, reference, "first slot after the core reset in the correlator");

    // core reset in the middle of carrier 0's packet, during carrier 1's correlation
    $display("core reset in a packet");
    wait_idle("before the packet cut by a reset");
    clear_memories("before the packet cut by a reset");
    write_register(REG_CONTROL, 32'h1);
    first = packet_count;
    @(negedge core_clk iff result_tvalid);
    packet_edge = core_edges;
    while (word_count < 60 && packet_count == first)
      @(negedge core_clk);
    tready_mode = 2;
    tready_always_during_run = 1'b0;
    check_register(REG_STATUS, 32'h0000_000F, 32'hFFFF_FFFF, "packet held during carrier 1");
    partial = word_count;
    if (packet_count != first || partial < 60)
      fail($sformatf("carrier 0's packet not held part way (%0d words)", partial));

    // Carrier 1's correlator starts on the second core edge after carrier 0's first word is offered. The
    // reset falls one cycle after column 0 closes carrier 1's pass 1, with the close tag in column 1.
    if (core_edges >= packet_edge + 2 + CLOSE_EDGE + 128 + 1)
      fail("status check still running at the pass close chosen for the core reset");
    wait (core_edges == packet_edge + 2 + CLOSE_EDGE + 128 + 1);
    #(core_period_ns / 4.0);
    reset_pulse(0, 100.0);
    tready_mode = 0;
    xfer_now = 1'b1;
    check_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "after the core reset in a packet");
    check_register(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "after the core reset in a packet");
    #20000.0;
    if (packet_count != first || word_count != 0)
      fail($sformatf("result words after the core reset in a packet (%0d packets, %0d words)", packet_count - first,
                     word_count));
    clear_memories("after the core reset in a packet");
    write_errors_set(32'h0000_0012, MAP_DETERMINISM, 1'b1);
    wait_packets(first + 2, 900.0, "first slot after the core reset in a packet");
    if (packet_count != first + 2)
      fail($sformatf("%0d packets after the core reset in a packet, expected 2", packet_count - first));
    compare_packets(first, reference, "first slot after the core reset in a packet");
    $display("packet cut after %0d words", partial);

    // Core reset with both packets of a slot held and carrier 0 of the next slot on its way to a drop.
    // The slot in progress is cut to 864 chips, so the next one is uplink slot 1 and is not skipped. That
    // one lasts 1450 chips, so the lanes align again at its end, more than 864 chips after the reset.
    $display("core reset with both packets held and a drop pending");
    wait_idle("before the held packets");
    held_start = u_lane0.slot_starts > u_lane1.slot_starts ? u_lane0.slot_starts : u_lane1.slot_starts;
    wait_slot(held_start);
    if (u_lane0.words_since_slot_start > 300 * 8 || u_lane1.words_since_slot_start > 300 * 8)
      fail("the slot of the held packets is past chip 300");
    first = packet_count;
    tready_mode = 2;
    u_lane0.chips_to_start -= 4;
    u_lane1.chips_to_start -= 4;
    u_lane0.slot_lengths.push_back(1450);
    u_lane1.slot_lengths.push_back(1450);
    status = '0;
    for (int i = 0; i < 3000 && status[3:2] != 2'b10; i++)
      read_register(REG_STATUS, status);
    if (status[3:2] != 2'b10)
      fail($sformatf("both packets of the slot not held, STATUS %08h", status));
    else
      $display("both packets of the slot held, STATUS %08h", status);
    wait_midamble(held_start + 1, midamble_done);
    #(1500.0 * core_period_ns - ($realtime - midamble_done));
    check_register(REG_STATUS, 32'h0000_000F, 32'hFFFF_FFFF, "packets held, carrier 0 of uplink slot 1 running");
    reset_pulse(0, CORE_RESET_MIN_NS);
    tready_mode = 0;
    xfer_now = 1'b1;
    check_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "after the core reset with packets held");
    #20000.0;
    if (packet_count != first || word_count != 0)
      fail($sformatf("result words after the core reset with packets held (%0d packets, %0d words)",
                     packet_count - first, word_count));

    // no clear, so that only the reset and the enable set the flags
    write_errors_set(32'h0000_0012, MAP_DETERMINISM, 1'b1);
    wait_packets(first + 2, 900.0, "first slot after the core reset with packets held");
    check_header(first, header_word(1'b0, 1'b1, 1'b0, 0, MAP_DETERMINISM[15:0]),
                 "first slot after the core reset with packets held");
    check_header(first + 1, header_word(1'b0, 1'b1, 1'b1, 0, MAP_DETERMINISM[15:0]),
                 "first slot after the core reset with packets held");

    queue_cycle_sweep();
    finish_run();
  endtask

  // Lane FIFOs full over a slot start
  //
  // The core clock stops just before each lane's first slot start is read, so that word waits in the
  // full FIFO and is not lost. The lane must restart its chip count on it, and stay unaligned at the next
  // slot start 850 chips later. A lane that missed it would count about 970 chips there and align.
  localparam int HELD_FIRST_CHIPS = 120;
  localparam real HELD_STOP_AFTER_NS = 16.0;
  localparam real HELD_SPREAD_MAX_NS = 17.0;

  task automatic run_fifo_full_release();
    realtime lane0_start;
    realtime lane1_start;
    realtime later;
    watchdog_ns = 7.0e5;
    setup_done = 1'b1;
    u_lane0.scheduled = 1'b1;
    u_lane1.scheduled = 1'b1;
    u_lane0.chips_to_start = HELD_FIRST_CHIPS;
    u_lane1.chips_to_start = HELD_FIRST_CHIPS;
    u_lane0.slot_lengths = '{850, 868};
    u_lane1.slot_lengths = '{850, 868};
    u_lane1.salt = 1;

    initial_reset();
    start_lanes(2, DIRECTED_SPACING);
    check_id();
    check_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "lanes before the first slot start");

    // At any core clock phase a lane's previous word is read by 8.6 ns after its slot start is placed,
    // and the slot start itself not before 33.9 ns.
    wait (u_lane0.slot_starts == 1 && u_lane1.slot_starts == 1);
    lane0_start = u_lane0.last_slot_start_time;
    lane1_start = u_lane1.last_slot_start_time;
    later = (lane0_start > lane1_start) ? lane0_start : lane1_start;
    $display("slot starts placed at %0.3f ns (lane 0) and %0.3f ns (lane 1)", lane0_start, lane1_start);
    if (lane1_start - lane0_start >= HELD_SPREAD_MAX_NS || lane0_start - lane1_start >= HELD_SPREAD_MAX_NS) begin
      fail("lane slot starts too far apart to hold both in the FIFOs");
      finish_run();
    end
    #(later + HELD_STOP_AFTER_NS - $realtime);
    core_clock_held = 1'b1;
    #1000.0;
    core_clock_held = 1'b0;
    core_cycles(150);
    check_register(REG_STATUS, 32'h0000_0300, 32'hFFFF_FFFF, "after the core clock stop");

    // slot start 850 chips after the held one
    wait_slot(2);
    check_register(REG_STATUS, 32'h0000_0300, 32'hFFFF_FFFF, "850 chips after the held slot start");

    // subframe boundary 868 chips later
    wait_slot(3);
    check_register(REG_STATUS, 32'h0000_0303, 32'hFFFF_FFFF, "868 chips after that");
    finish_run();
  endtask

  // Lost flag across the queue cycle
  //
  // A lane reset makes its lane lose alignment, which sets both flags in one core cycle. A slot takes the
  // flags as it starts, so a reset while the slot runs belongs to the packets of the next slot that runs,
  // whether it comes before or after the cycle in which carrier 1's packet is queued. Release 1.1 put a
  // reset before that cycle into carrier 1's own packet. We see neither cycle, but carrier 1 is queued a
  // fixed number of core cycles after carrier 0, so we time the reset from carrier 0's header and move it by
  // one core cycle per trial, from before carrier 1's queue cycle to after it.
  localparam int QUEUE_TRIALS = 5;
  localparam int QUEUE_LEAD_FIRST = 8;
  localparam int QUEUE_QUIET_CYCLES = 14;
  localparam int QUEUE_QUIET_WORDS = 8;

  // core edges counted at the falling edge on which the next header is offered, after a gap
  task automatic wait_header(output longint header_edge);
    @(negedge core_clk iff !result_tvalid);
    @(negedge core_clk iff result_tvalid);
    header_edge = core_edges;
  endtask

  task automatic check_lost(int index, bit carrier, bit lost, string what);
    if (index >= packet_count)
      fail($sformatf("%s: packet %0d missing", what, index));
    else if (packet_header[index][20] !== carrier)
      fail($sformatf("%s: packet %0d is of carrier %0d, expected %0d", what, index, packet_header[index][20],
                     carrier));
    else if (packet_header[index][22] !== lost)
      fail($sformatf("%s: packet %0d of carrier %0d has lost bit %0d, expected %0d", what, index, carrier,
                     packet_header[index][22], lost));
  endtask

  task automatic queue_cycle_sweep();
    longint carrier0_edge;
    longint carrier1_edge;
    longint queue_distance;
    longint reset_edge;
    int first;
    int taken_count;
    int next_count;

    // Enable set once and never cleared, one uplink slot so that no slot mismatch can come, and the
    // stream always ready, so no packet is dropped or skipped. Both flags are set while disabled.
    $display("loss of alignment around carrier 1's queue cycle");
    wait_idle("before the queue cycle sweep");
    lost_reference_on = 1'b0;
    write_register(REG_CONTROL, 32'h0);
    write_errors_set(32'h0000_0001, MAP_DETERMINISM, 1'b1);

    // first slot
    first = packet_count;
    wait_header(carrier0_edge);
    wait (packet_count == first + 1);
    wait_header(carrier1_edge);
    wait_packets(first + 2, 100.0, "first slot of the sweep");
    check_lost(first, 1'b0, 1'b1, "first slot of the sweep");
    check_lost(first + 1, 1'b1, 1'b1, "first slot of the sweep");
    queue_distance = carrier1_edge - carrier0_edge;
    $display("carrier 1's header offered %0d core cycles after carrier 0's", queue_distance);

    // The reset lane aligns again at the second slot start after the reset, since the first comes less
    // than 864 chips after it, so carrier 1's next packet is two slots on.
    taken_count = 0;
    next_count = 0;
    for (int k = 0; k < QUEUE_TRIALS; k++) begin
      int lead;
      int lane;
      bit taken;
      bit next;
      string what;
      lead = QUEUE_LEAD_FIRST - k;
      lane = k % 2;
      what = $sformatf("lane %0d reset %0d cycles before carrier 1's header", lane, lead);
      first = packet_count;
      wait_header(carrier0_edge);
      reset_edge = carrier0_edge + queue_distance - longint'(lead);

      // A word still in the FIFO when the reset falls reads back as an error, which can take the lane out
      // of alignment a cycle before the reset itself does. We keep the lane quiet around the reset.
      wait (core_edges == reset_edge - QUEUE_QUIET_CYCLES);
      if (lane == 0)
        u_lane0.silent_until = u_lane0.word_index + QUEUE_QUIET_WORDS;
      else
        u_lane1.silent_until = u_lane1.word_index + QUEUE_QUIET_WORDS;
      wait (core_edges == reset_edge);
      #(core_period_ns / 4.0);
      reset_pulse(lane + 1, LANE_RESET_MIN_NS);

      wait_packets(first + 4, 700.0, what);
      if (packet_count < first + 4)
        break;
      check_lost(first, 1'b0, 1'b0, what);
      check_lost(first + 2, 1'b0, 1'b1, what);
      if (packet_header[first + 1][20] !== 1'b1 || packet_header[first + 3][20] !== 1'b1) begin
        fail($sformatf("%s: packets %0d and %0d are not both of carrier 1", what, first + 1, first + 3));
        continue;
      end
      taken = packet_header[first + 1][22];
      next = packet_header[first + 3][22];
      if (taken)
        fail($sformatf("%s: carrier 1's packet has lost bit 1, though its slot had started before the loss of alignment",
                       what));
      if (!next)
        fail($sformatf("%s: carrier 1's next packet has lost bit 0 after a loss of alignment", what));
      if (!taken && next)
        $display("%s: lost bit %0d, next packet %0d", what, taken, next);
      taken_count += taken;
      next_count += !taken && next;
    end
    if (next_count != QUEUE_TRIALS)
      fail($sformatf("%0d of %0d trials put the loss of alignment into carrier 1's next packet alone (%0d into its own)",
                     next_count, QUEUE_TRIALS, taken_count));
  endtask

  // Run selection and watchdog
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test= given");
      finish_run();
    end
    $display("run %s, core clock %0.4f ns", test_name, core_period_ns);
    case (test_name)
      "resets": run_resets();
      "reset_min": run_reset_min();
      "core_reset_ctrl": run_core_reset_ctrl();
      "errors": run_errors();
      "fifo_full_release": run_fifo_full_release();
      default: run_case();
    endcase
  end

  initial begin
    wait (setup_done);
    #(watchdog_ns);
    fail($sformatf("watchdog: run not finished after %0.1f us", watchdog_ns / 1000.0));
    finish_run();
  end
endmodule
