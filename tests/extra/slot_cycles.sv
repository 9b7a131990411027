// SLOT_CYCLES against the slot lengths measured at the sample memory macros

// Shared record of the core cycle count and of each lane memory's pins in that cycle
package slot_cycles_record;
  longint core_edge = 0;

  longint read_edge [2] = '{-1, -1};
  bit     read_carrier [2];
  longint write_edge [2] = '{-1, -1};

  // core cycle of every completed window, per lane
  longint completions [2][$];
endpackage

// One sample memory macro
// The pins are sampled on the falling edge, half a cycle before the macro takes them, and stamped with
// the core cycle. A lane's window is complete at its 1024th write, counted from the write of carrier 0,
// chip 0, antenna 0 (address 0, low mask lane) and ending at carrier 1, chip 127, antenna 3 (address 255,
// high mask lane).
module slot_cycles_memory (
  input logic        clock,
  input logic        enable,
  input logic        write,
  input logic [7:0]  address,
  input logic [63:0] mask
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW_WORDS = 1024;

  int lane = -1;
  int window_writes = 0;

  function automatic bit holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    if (holds(path, "u_sample0")) begin
      lane = 0;
    end else if (holds(path, "u_sample1")) begin
      lane = 1;
    end
  end

  always @(negedge clock) begin
    if (lane >= 0 && enable === 1'b1) begin
      if (write === 1'b1) begin
        slot_cycles_record::write_edge[lane] = slot_cycles_record::core_edge;
        if (address === 8'd0 && mask[15:0] === 16'hFFFF) begin
          window_writes = 1;
        end else if (window_writes > 0) begin
          window_writes++;
        end
        if (address === 8'd255 && mask[63:48] === 16'hFFFF && window_writes == WINDOW_WORDS) begin
          slot_cycles_record::completions[lane].push_back(slot_cycles_record::core_edge);
          $display("%m: lane %0d completed window %0d in core cycle %0d", lane,
                   slot_cycles_record::completions[lane].size(), slot_cycles_record::core_edge);
        end
      end else if (write === 1'b0) begin
        slot_cycles_record::read_edge[lane] = slot_cycles_record::core_edge;
        slot_cycles_record::read_carrier[lane] = address[7];
      end
    end
  end
endmodule

// Slots and SLOT_CYCLES reads, at the top's ports
// A slot reads carrier 0's half of the sample memory and then carrier 1's, so a carrier 0 read after a
// carrier 1 read begins the next slot, as does a read after a long pause. Its count runs from the cycle
// after the later lane's last completed window before its first read to its last read, inclusive. A
// register read is judged against the last slot that ended before its request. A slot that ends during
// the transfer, or up to SETTLE_CYCLES before it, may give either value, so such a read is left unjudged.
module slot_cycles_rule (
  input logic        core_clk,
  input logic        ctrl_clk,
  input logic        ctrl_req,
  input logic        ctrl_write,
  input logic [7:0]  ctrl_addr,
  input logic        ctrl_ack,
  input logic [31:0] ctrl_rdata
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] SLOT_CYCLES = 8'h1A;
  localparam longint PAUSE_CYCLES = 500;
  localparam longint SETTLE_CYCLES = 200;
  localparam longint DECIDE_CYCLES = 1000;
  localparam longint HIDE_CYCLES = 64;

  typedef struct {
    longint first;
    longint last;
    longint completion;
    int     reads [2];
    longint longest_gap;
    bit     judgeable;
    string  reason;
    longint hidden_at;
    bit     closed;
  } slot_t;

  typedef struct {
    longint request;
    longint acknowledge;
    logic [31:0] value;
  } register_read_t;

  slot_t slots [$];
  register_read_t waiting [$];
  bit last_carrier = 1'b0;
  int judged = 0;
  int unjudged = 0;
  int misses = 0;

  // Core cycle count
  always @(posedge core_clk) begin
    slot_cycles_record::core_edge++;
  end

  function automatic void close_slot();
    slot_t slot;
    if (slots.size() == 0 || slots[$].closed) begin
      return;
    end
    slots[$].closed = 1'b1;
    slot = slots[$];
    if (slot.hidden_at >= 0) begin
      slots[$].judgeable = 1'b0;
      slots[$].reason = $sformatf("both lanes wrote in core cycle %0d, right after its last read seen", slot.hidden_at);
    end
    $display("%m: slot %0d read from core cycle %0d to %0d (%0d and %0d reads, longest gap %0d), %s",
             slots.size() - 1, slot.first, slot.last, slot.reads[0], slot.reads[1], slot.longest_gap,
             slots[$].judgeable ? $sformatf("%0d cycles from its later completion in cycle %0d",
                                            slot.last - slot.completion, slot.completion)
                                : slots[$].reason);
  endfunction

  function automatic void open_slot(longint edge_index);
    slot_t slot;
    int count0;
    int count1;
    count0 = slot_cycles_record::completions[0].size();
    count1 = slot_cycles_record::completions[1].size();
    slot.first = edge_index;
    slot.last = edge_index;
    slot.reads = '{0, 0};
    slot.longest_gap = 0;
    slot.hidden_at = -1;
    slot.judgeable = 1'b1;
    slot.reason = "";
    slot.closed = 1'b0;
    slot.completion = -1;
    if (count0 == 0 || count0 != count1) begin
      slot.judgeable = 1'b0;
      slot.reason = $sformatf("the lanes had completed %0d and %0d windows at its first read", count0, count1);
    end else begin
      slot.completion = slot_cycles_record::completions[0][count0 - 1];
      if (slot_cycles_record::completions[1][count1 - 1] > slot.completion) begin
        slot.completion = slot_cycles_record::completions[1][count1 - 1];
      end
    end
    slots.push_back(slot);
  endfunction

  // Reads and writes of both lane memories in each cycle
  always @(negedge core_clk) begin
    longint now;
    bit read;
    bit carrier;
    #2ps;
    now = slot_cycles_record::core_edge;
    read = slot_cycles_record::read_edge[0] == now || slot_cycles_record::read_edge[1] == now;
    carrier = slot_cycles_record::read_edge[0] == now ? slot_cycles_record::read_carrier[0]
                                                      : slot_cycles_record::read_carrier[1];

    if (read) begin
      if (slots.size() == 0 || (last_carrier && !carrier) || now - slots[$].last > PAUSE_CYCLES) begin
        close_slot();
        open_slot(now);
      end else if (now - slots[$].last > slots[$].longest_gap) begin
        slots[$].longest_gap = now - slots[$].last;
      end
      slots[$].last = now;
      slots[$].reads[carrier]++;
      slots[$].hidden_at = -1;
      last_carrier = carrier;
    end

    // A read request that meets writes to both memories reaches neither macro
    if (slot_cycles_record::write_edge[0] == now && slot_cycles_record::write_edge[1] == now && slots.size() != 0
        && now - slots[$].last <= HIDE_CYCLES && slots[$].hidden_at < 0) begin
      slots[$].hidden_at = now;
    end

    if (slots.size() != 0 && now - slots[$].last == PAUSE_CYCLES) begin
      close_slot();
    end

    while (waiting.size() != 0 && now >= waiting[0].acknowledge + DECIDE_CYCLES) begin
      judge(waiting.pop_front(), 1'b0);
    end
  end

  function automatic void judge(register_read_t entry, bit quiet);
    int latest;
    bit unsure;
    longint expected;
    latest = -1;
    unsure = 1'b0;
    foreach (slots[i]) begin
      if (slots[i].last + SETTLE_CYCLES < entry.request) begin
        latest = i;
      end else if (slots[i].last <= entry.acknowledge) begin
        unsure = 1'b1;
      end
    end

    if (unsure) begin
      unjudged++;
      if (!quiet) begin
        $display("%m: SLOT_CYCLES read in core cycles %0d to %0d meets the end of a slot, not judged", entry.request,
                 entry.acknowledge);
      end
      return;
    end
    if (latest >= 0 && !slots[latest].judgeable) begin
      misses++;
      $display("BENCH FAIL at %0.3f ns: %m: SLOT_CYCLES read in core cycle %0d follows slot %0d, which cannot be measured: %s",
               $realtime, entry.request, latest, slots[latest].reason);
      return;
    end

    expected = latest < 0 ? 0 : slots[latest].last - slots[latest].completion;
    judged++;
    if (entry.value !== 32'(expected)) begin
      misses++;
      $display("BENCH FAIL at %0.3f ns: %m: SLOT_CYCLES reads %0d in core cycle %0d, slot %0d measured %0d cycles",
               $realtime, entry.value, entry.request, latest, expected);
    end else if (!quiet) begin
      $display("%m: SLOT_CYCLES reads %0d in core cycle %0d, as measured for slot %0d", entry.value, entry.request,
               latest);
    end
  endfunction

  // Register port, on the rising edge where the master's pins are stable
  logic request_prev = 1'b0;
  logic acknowledge_prev = 1'b0;
  bit request_read = 1'b0;
  longint request_edge = 0;

  always @(posedge ctrl_clk) begin
    if (ctrl_req === 1'b1 && request_prev !== 1'b1) begin
      request_read = ctrl_write === 1'b0 && ctrl_addr === SLOT_CYCLES;
      request_edge = slot_cycles_record::core_edge;
    end
    if (ctrl_ack === 1'b1 && acknowledge_prev !== 1'b1 && request_read) begin
      waiting.push_back('{request_edge, slot_cycles_record::core_edge, ctrl_rdata});
      request_read = 1'b0;
    end
    request_prev = ctrl_req;
    acknowledge_prev = ctrl_ack;
  end

  // Reads still waiting for a decision are judged on what was seen, and only a miss is printed here
  final begin
    while (waiting.size() != 0) begin
      judge(waiting.pop_front(), 1'b1);
    end
    if (slots.size() == 0) begin
      $display("BENCH FAIL: %m: no slot read the sample memory");
    end else if (judged == 0) begin
      $display("BENCH FAIL: %m: no SLOT_CYCLES read was judged (%0d left unjudged)", unjudged);
    end else if (misses > 0) begin
      $display("BENCH FAIL: %m: %0d of %0d judged reads of SLOT_CYCLES differ from the measured slot", misses, judged);
    end
  end
endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist slot_cycles_memory u_slot_cycles_memory (
  .clock   (A_CLK),
  .enable  (A_MEN),
  .write   (A_WEN),
  .address (A_ADDR),
  .mask    (A_BM)
);

bind beam_searcher slot_cycles_rule u_slot_cycles_rule (
  .core_clk   (core_clk),
  .ctrl_clk   (ctrl_clk),
  .ctrl_req   (ctrl_req),
  .ctrl_write (ctrl_write),
  .ctrl_addr  (ctrl_addr),
  .ctrl_ack   (ctrl_ack),
  .ctrl_rdata (ctrl_rdata)
);
