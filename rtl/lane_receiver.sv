// Receiver of one sample lane.
// The lane pins are captured on the lane clock and cross into the core through an eight-word FIFO. In the
// core we check the stream order, count chips from slot_start, keep the lane aligned and number its uplink
// slots, and write the words of the midamble window (chips 368 to 495) into the sample memory.
// complete pulses once all 1024 window words of a slot have been written while aligned.
module lane_receiver (
  // Lane domain
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [15:0] lane_sample,
  input  logic [2:0]  lane_stream,
  input  logic        lane_valid,
  input  logic        lane_slot_start,

  // Core domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_clear,
  input  logic [2:0]  ul_slots,
  output logic        write_valid,
  output logic [7:0]  write_address,
  output logic [1:0]  write_antenna,
  output logic [15:0] write_data,
  output logic        aligned,
  output logic        overflow,
  output logic        lost,
  output logic        window_start,
  output logic        complete,
  output logic [2:0]  complete_slot
);

  localparam logic [9:0] SLOT_CHIPS = 10'd864;
  localparam logic [9:0] WINDOW_FIRST = 10'd368;
  localparam logic [9:0] WINDOW_LAST = 10'd495;

  // Pin capture, no logic in front
  logic [15:0] capture_sample;
  logic [2:0]  capture_stream;
  logic        capture_valid;
  logic        capture_slot_start;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      capture_sample <= '0;
      capture_stream <= '0;
      capture_valid <= 1'b0;
      capture_slot_start <= 1'b0;
    end else begin
      capture_sample <= lane_sample;
      capture_stream <= lane_stream;
      capture_valid <= lane_valid;
      capture_slot_start <= lane_slot_start;
    end
  end

  // Crossing
  logic        word_valid;
  logic        word_lost;
  logic [19:0] word_data;

  lane_fifo u_fifo (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .push       (capture_valid),
    .push_data  ({capture_slot_start, capture_stream, capture_sample}),
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (lane_clear),
    .word_valid (word_valid),
    .word_lost  (word_lost),
    .word_data  (word_data)
  );

  logic        word_start;
  logic [2:0]  word_stream;
  logic [15:0] word_sample;

  assign word_start = word_data[19];
  assign word_stream = word_data[18:16];
  assign word_sample = word_data[15:0];

  // Chip position state
  // chip counts stream-0 words since the last slot_start and saturates. in_window and midamble_chip follow
  // it, so that the window test and the sample address need no arithmetic on the current word.
  logic [9:0] chip;
  logic       in_window;
  logic [6:0] midamble_chip;
  logic [2:0] last_stream;
  logic [2:0] slot;
  logic [5:0] idle_cycles;

  logic       chip_start;
  logic       word_in_window;
  logic [6:0] word_midamble_chip;
  logic       at_slot_length;
  logic       beyond_slot_length;
  logic       next_in_window;
  logic       order_error;
  logic [2:0] slot_next;
  logic       slot_overrun;

  assign chip_start = word_valid & (word_stream == 3'd0);
  assign at_slot_length = (chip == SLOT_CHIPS - 10'd1);
  assign beyond_slot_length = (chip >= SLOT_CHIPS);
  assign next_in_window = (chip >= WINDOW_FIRST - 10'd1) & (chip <= WINDOW_LAST - 10'd1);
  assign order_error = (word_stream != last_stream + 3'd1);
  assign slot_next = slot + 3'd1;
  assign slot_overrun = (slot_next >= ul_slots);

  always_comb begin
    word_in_window = in_window;
    word_midamble_chip = midamble_chip;
    if (word_start) begin
      word_in_window = 1'b0;
    end else if (chip_start) begin
      word_in_window = next_in_window;
      word_midamble_chip = midamble_chip + 7'd1;
    end
  end

  // Alignment events
  // A lost word or a word gap acts first, since it happened before the current word.
  logic watchdog_expired;
  logic still_aligned;
  logic realign;
  logic advance_slot;
  logic word_error;
  logic aligned_next;
  logic write_next;

  assign watchdog_expired = ~word_valid & (idle_cycles == 6'd63);
  assign still_aligned = aligned & ~(word_valid & word_lost) & ~watchdog_expired;

  always_comb begin
    realign = 1'b0;
    advance_slot = 1'b0;
    word_error = 1'b0;
    if (word_valid) begin
      if (word_start) begin
        if (word_stream != 3'd0) begin
          word_error = 1'b1;
        end else if (beyond_slot_length) begin
          realign = 1'b1;
        end else if (at_slot_length & ~order_error & ~slot_overrun) begin
          advance_slot = 1'b1;
        end else begin
          word_error = 1'b1;
        end
      end else if (order_error) begin
        word_error = 1'b1;
      end
    end
  end

  assign aligned_next = realign | (still_aligned & ~word_error);
  assign write_next = word_valid & aligned_next & word_in_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_stream <= 3'd7;
      slot <= '0;
      idle_cycles <= '0;
      aligned <= 1'b0;
    end else if (lane_clear) begin
      last_stream <= 3'd7;
      slot <= '0;
      idle_cycles <= '0;
      aligned <= 1'b0;
    end else begin
      aligned <= aligned_next;

      if (word_valid) begin
        idle_cycles <= '0;
        last_stream <= word_stream;
      end else if (idle_cycles != 6'd63) begin
        idle_cycles <= idle_cycles + 6'd1;
      end

      if (realign) begin
        slot <= '0;
      end else if (advance_slot & still_aligned) begin
        slot <= slot_next;
      end
    end
  end

  // Chip position, clocked on a slot start, a stream-0 word or a word gap
  logic chip_clk;

  // Each gate also opens while its reset is held. A reset that is already low when simulation
  // starts has no edge, and the registers behind a closed gate would keep their start values.
  clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (lane_clear | watchdog_expired | (word_valid & word_start) | chip_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (chip_clk)
  );

  always_ff @(posedge chip_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip <= '0;
      in_window <= 1'b0;
      midamble_chip <= '0;
    end else if (lane_clear | watchdog_expired) begin
      // A word gap restarts the count as a reset does, so that chips counted on both sides of a gap never
      // add up across a slot_start that was not seen
      chip <= '0;
      in_window <= 1'b0;
      midamble_chip <= '0;
    end else if (word_start) begin
      chip <= '0;
      in_window <= 1'b0;
      // chip 368 becomes midamble chip 0
      midamble_chip <= 7'(10'd0 - WINDOW_FIRST);
    end else begin
      if (chip != 10'h3FF) begin
        chip <= chip + 10'd1;
      end
      in_window <= next_in_window;
      midamble_chip <= midamble_chip + 7'd1;
    end
  end

  // Sample writes and pulses
  logic write_last;
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((~lane_clear & write_next) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_antenna <= '0;
      write_data <= '0;
    end else begin
      write_address <= {word_stream[2], word_midamble_chip};
      write_antenna <= word_stream[1:0];
      write_data <= word_sample;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
      window_start <= 1'b0;
      overflow <= 1'b0;
      lost <= 1'b0;
      complete <= 1'b0;
      complete_slot <= '0;
    end else if (lane_clear) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
      window_start <= 1'b0;
      overflow <= 1'b0;
      lost <= aligned;
      complete <= 1'b0;
    end else begin
      write_valid <= write_next;
      write_last <= write_next & (word_midamble_chip == 7'd127) & (word_stream == 3'd7);
      window_start <= write_next & (word_midamble_chip == 7'd0) & (word_stream == 3'd0);
      overflow <= word_valid & word_lost;
      lost <= aligned & (~still_aligned | word_error);
      complete <= write_last;
      if (write_last) begin
        complete_slot <= slot;
      end
    end
  end

endmodule
