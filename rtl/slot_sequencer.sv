// Slot sequencer: runs carrier 0 and then carrier 1 of a slot once both lanes have completed the midamble
// of the same uplink slot. Each carrier-slot checks the streamer, loads the shadow set, runs the correlator
// with the profile unit, then the LMS engine, and queues the packet. It also measures the correlation,
// carrier-slot and slot cycle counts for the register file.
module slot_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         enable,
  input  logic         clearing,

  input  logic         lane0_complete,
  input  logic [2:0]   lane0_complete_slot,
  input  logic         lane0_window_start,
  input  logic         lane0_aligned,
  input  logic         lane1_complete,
  input  logic [2:0]   lane1_complete_slot,
  input  logic         lane1_window_start,
  input  logic         lane1_aligned,

  input  logic         sample_overrun,

  input  logic [95:0]  shadow_user_maps,

  input  logic         correlator_done,
  input  logic         correlator_reading,
  input  logic         profile_done,
  input  logic         lms_done,
  input  logic         lms_last_write,
  input  logic         lms_reading,

  input  logic [1:0]   holds,
  input  logic [2:0]   held_slot0,
  input  logic [2:0]   held_slot1,

  output logic         slot_start,
  output logic         shadow_load,
  output logic         correlator_start,
  output logic         profile_start,
  output logic         lms_start,
  output logic         carrier,
  output logic [2:0]   slot,
  output logic [15:0]  user_map,

  output logic         queue_packet,
  output logic         queue_carrier,
  output logic [2:0]   queue_slot,
  output logic [15:0]  queue_user_map,
  output logic         queue_overrun,

  output logic         slot_mismatch,
  output logic         carrier_skipped,
  output logic         skipped_carrier,
  output logic         busy,

  output logic         corr_cycles_write,
  output logic [19:0]  corr_cycles,
  output logic         carrier_cycles_write,
  output logic [19:0]  carrier_cycles,
  output logic         slot_cycles_write,
  output logic [19:0]  slot_cycles
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    LOAD,
    SELECT,
    CORRELATE,
    ADAPT,
    FINISH,
    NEXT
  } state_t;

  state_t state;

  // Lane completions
  logic       lane0_ready;
  logic [2:0] lane0_slot;
  logic       lane1_ready;
  logic [2:0] lane1_slot;
  logic       both_ready;
  logic       same_slot;
  logic       slot_take;
  logic       slot_drop;

  // lane0_newer and lane1_newer mark the completion that arrived last, both for two in one cycle
  logic       lane0_newer;
  logic       lane1_newer;
  logic       lane0_drop;
  logic       lane1_drop;

  assign both_ready = lane0_ready & lane1_ready;
  assign same_slot  = lane0_slot == lane1_slot;
  assign slot_take  = both_ready & same_slot & (state == IDLE) & enable & ~clearing;
  assign slot_drop  = both_ready & ~same_slot;
  assign slot_start = slot_take;

  // A mismatch drops the completion that stood and keeps the one that has just arrived. Two that arrived
  // in the same cycle are both dropped.
  assign lane0_drop = slot_drop & ~(lane0_newer & ~lane1_newer);
  assign lane1_drop = slot_drop & ~(lane1_newer & ~lane0_newer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_newer <= 1'b0;
      lane1_newer <= 1'b0;
    end else if (lane0_complete | lane1_complete) begin
      lane0_newer <= lane0_complete;
      lane1_newer <= lane1_complete;
    end
  end

  // A completion goes once its lane is unaligned. Such a lane writes no window until it has seen a
  // subframe boundary, so the completion could otherwise meet the other lane's completion of a later subframe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_ready <= 1'b0;
      lane0_slot  <= 3'd0;
    end else if (~enable | slot_take) begin
      lane0_ready <= 1'b0;
    end else if (lane0_complete) begin
      lane0_ready <= 1'b1;
      lane0_slot  <= lane0_complete_slot;
    end else if (lane0_drop | lane0_window_start | ~lane0_aligned) begin
      lane0_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane1_ready <= 1'b0;
      lane1_slot  <= 3'd0;
    end else if (~enable | slot_take) begin
      lane1_ready <= 1'b0;
    end else if (lane1_complete) begin
      lane1_ready <= 1'b1;
      lane1_slot  <= lane1_complete_slot;
    end else if (lane1_drop | lane1_window_start | ~lane1_aligned) begin
      lane1_ready <= 1'b0;
    end
  end

  // Streamer check
  logic held;

  assign held = carrier ? (holds[1] & (held_slot1 == slot)) : (holds[0] & (held_slot0 == slot));

  // User map of the slot, none for slot numbers past the six uplink slots
  logic [15:0] slot_user_map;

  always_comb begin
    case (slot)
      3'd0:    slot_user_map = shadow_user_maps[15:0];
      3'd1:    slot_user_map = shadow_user_maps[31:16];
      3'd2:    slot_user_map = shadow_user_maps[47:32];
      3'd3:    slot_user_map = shadow_user_maps[63:48];
      3'd4:    slot_user_map = shadow_user_maps[79:64];
      3'd5:    slot_user_map = shadow_user_maps[95:80];
      default: slot_user_map = 16'd0;
    endcase
  end

  // Sequence
  logic correlator_finished;
  logic profile_finished;
  logic correlation_over;
  logic overrun_seen;
  logic slot_read_seen;
  logic slot_end;

  assign correlation_over = (correlator_finished | correlator_done) & (profile_finished | profile_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= IDLE;
      busy                <= 1'b0;
      carrier             <= 1'b0;
      slot                <= 3'd0;
      shadow_load         <= 1'b0;
      correlator_start    <= 1'b0;
      profile_start       <= 1'b0;
      lms_start           <= 1'b0;
      queue_packet        <= 1'b0;
      carrier_skipped     <= 1'b0;
      skipped_carrier     <= 1'b0;
      correlator_finished <= 1'b0;
      profile_finished    <= 1'b0;
      slot_end            <= 1'b0;
    end else begin
      shadow_load       <= 1'b0;
      correlator_start  <= 1'b0;
      profile_start     <= 1'b0;
      lms_start         <= 1'b0;
      queue_packet      <= 1'b0;
      carrier_skipped   <= 1'b0;
      slot_end          <= 1'b0;

      case (state)
        IDLE: begin
          if (slot_take) begin
            state   <= CHECK;
            busy    <= 1'b1;
            carrier <= 1'b0;
            slot    <= lane0_slot;
          end
        end

        CHECK: begin
          if (held) begin
            carrier_skipped <= 1'b1;
            // The carrier register moves on in this cycle, so the skipped carrier is kept with the pulse
            skipped_carrier <= carrier;
            if (carrier) begin
              state    <= IDLE;
              busy     <= 1'b0;
              slot_end <= 1'b1;
            end else begin
              carrier <= 1'b1;
            end
          end else begin
            shadow_load <= 1'b1;
            state       <= LOAD;
          end
        end

        // The shadow set is updated at the end of this cycle
        LOAD: begin
          state <= SELECT;
        end

        SELECT: begin
          correlator_start    <= 1'b1;
          profile_start       <= 1'b1;
          correlator_finished <= 1'b0;
          profile_finished    <= 1'b0;
          state               <= CORRELATE;
        end

        CORRELATE: begin
          if (correlator_done) begin
            correlator_finished <= 1'b1;
          end
          if (profile_done) begin
            profile_finished <= 1'b1;
          end
          if (correlation_over) begin
            if (user_map != 16'd0) begin
              lms_start <= 1'b1;
              state     <= ADAPT;
            end else begin
              state <= FINISH;
            end
          end
        end

        ADAPT: begin
          if (lms_done) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          queue_packet <= 1'b1;
          state        <= NEXT;
        end

        NEXT: begin
          if (carrier) begin
            state    <= IDLE;
            busy     <= 1'b0;
            slot_end <= 1'b1;
          end else begin
            carrier <= 1'b1;
            state   <= CHECK;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // User map of the carrier-slot, taken in SELECT
  logic user_map_clk;

  // Each gate also opens while its reset is held. A reset that is already low when simulation
  // starts has no edge, and the registers behind a closed gate would keep their start values.
  clock_gate u_user_map_gate (
    .clk         (clk),
    .enable      ((state == SELECT) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (user_map_clk)
  );

  always_ff @(posedge user_map_clk or negedge rst_n) begin
    if (!rst_n) begin
      user_map <= 16'd0;
    end else begin
      user_map <= slot_user_map;
    end
  end

  // Packet of the carrier-slot
  assign queue_carrier  = carrier;
  assign queue_slot     = slot;
  assign queue_user_map = user_map;
  assign queue_overrun  = overrun_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_seen <= 1'b0;
    end else if (state == SELECT) begin
      overrun_seen <= 1'b0;
    end else if (sample_overrun) begin
      overrun_seen <= 1'b1;
    end
  end

  // Status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_mismatch <= 1'b0;
    end else begin
      slot_mismatch <= slot_drop;
    end
  end

  // Carrier-slot cycle counts
  // The count is the index of the current cycle, 1 in the first correlator read, so the value taken at
  // the last event is the inclusive length.
  logic [19:0] carrier_count;
  logic        carrier_counting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_count    <= 20'd1;
      carrier_counting <= 1'b0;
    end else if (state == SELECT) begin
      carrier_count    <= 20'd1;
      carrier_counting <= 1'b0;
    end else if (state == NEXT) begin
      carrier_counting <= 1'b0;
    end else if (carrier_counting | correlator_reading) begin
      carrier_count    <= carrier_count + 20'd1;
      carrier_counting <= 1'b1;
    end
  end

  // Without a weight write-back (no active user) the carrier-slot ends with the correlation.
  logic corr_cycles_clk;
  logic carrier_cycles_clk;

  clock_gate u_corr_cycles_gate (
    .clk         (clk),
    .enable      ((state == SELECT) | correlator_reading | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (corr_cycles_clk)
  );

  clock_gate u_carrier_cycles_gate (
    .clk         (clk),
    .enable      ((state == SELECT) | correlator_reading | lms_last_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (carrier_cycles_clk)
  );

  always_ff @(posedge corr_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_cycles <= 20'd0;
    end else if (state == SELECT) begin
      corr_cycles <= 20'd0;
    end else begin
      corr_cycles <= carrier_count;
    end
  end

  always_ff @(posedge carrier_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_cycles <= 20'd0;
    end else if (state == SELECT) begin
      carrier_cycles <= 20'd0;
    end else begin
      carrier_cycles <= carrier_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_cycles_write    <= 1'b0;
      carrier_cycles_write <= 1'b0;
    end else begin
      corr_cycles_write    <= state == FINISH;
      carrier_cycles_write <= state == FINISH;
    end
  end

  // Slot cycle count
  // Counting begins with the later lane's completion, which the receiver raises in the cycle after its
  // last midamble write, so the count is 2 in the cycle that follows. A slot whose completions come while
  // the one before still runs is counted from its own completion, and takes that count over when it starts.
  logic        later_completion;
  logic [19:0] waiting_count;
  logic        waiting_counting;
  logic [19:0] slot_count;
  logic        slot_counting;

  assign later_completion = (lane0_complete & (lane1_ready | lane1_complete)) |
                            (lane1_complete & lane0_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_count    <= 20'd0;
      waiting_counting <= 1'b0;
    end else if (later_completion) begin
      waiting_count    <= 20'd2;
      waiting_counting <= 1'b1;
    end else if (slot_take | ~enable) begin
      waiting_counting <= 1'b0;
    end else if (waiting_counting) begin
      waiting_count <= waiting_count + 20'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count    <= 20'd0;
      slot_counting <= 1'b0;
    end else if (slot_take) begin
      slot_count    <= waiting_count + 20'd1;
      slot_counting <= 1'b1;
    end else if (slot_end | (~busy & ~enable)) begin
      slot_counting <= 1'b0;
    end else if (slot_counting) begin
      slot_count <= slot_count + 20'd1;
    end
  end

  // A slot whose carrier-slots were both skipped read nothing and leaves SLOT_CYCLES as it was.
  assign slot_cycles_write = slot_end & slot_read_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycles    <= 20'd0;
      slot_read_seen <= 1'b0;
    end else if (slot_take) begin
      slot_read_seen <= 1'b0;
    end else if (busy & (correlator_reading | lms_reading)) begin
      slot_cycles    <= slot_count;
      slot_read_seen <= 1'b1;
    end
  end

endmodule
