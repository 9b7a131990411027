// Lane-to-core FIFO of eight words with Gray-coded pointers.
// The storage and write side run on the lane clock, and the read side pops into a core register whenever
// the FIFO is not empty. A word that finds the FIFO full is dropped, and the next word written carries the
// lost flag so that the core learns of the gap.
module lane_fifo (
  // Lane side
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        push,
  input  logic [19:0] push_data,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  output logic        word_valid,
  output logic        word_lost,
  output logic [19:0] word_data
);

  logic [20:0] storage [8];
  logic [3:0]  write_binary;
  logic [2:0]  write_gray_low;
  logic [3:0]  write_gray;
  logic [3:0]  read_binary;
  logic [2:0]  read_gray_low;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_core;
  logic [3:0]  read_gray_lane;
  logic        drop_pending;
  logic        full;
  logic        empty;
  logic [3:0]  write_binary_next;
  logic [3:0]  read_binary_next;

  // The top Gray bit equals the top binary bit, so the binary register serves as both and no second
  // register holds the same value. Each Gray bit is still a register output, one bit into each synchronizer.
  assign write_gray = {write_binary[3], write_gray_low};
  assign read_gray  = {read_binary[3], read_gray_low};

  // Pointer crossings
  for (genvar i = 0; i < 4; i++) begin : g_sync
    sync_bit #(.STAGES(3)) u_write_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );

    sync_bit #(.STAGES(2)) u_read_sync (
      .clk   (lane_clk),
      .rst_n (lane_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_lane[i])
    );
  end

  // Write side
  logic store;

  assign full = (write_gray == {~read_gray_lane[3:2], read_gray_lane[1:0]});
  assign store = push & ~full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_binary <= '0;
      write_gray_low <= '0;
      drop_pending <= 1'b0;
    end else if (push) begin
      if (full) begin
        drop_pending <= 1'b1;
      end else begin
        write_binary <= write_binary_next;
        write_gray_low <= write_binary_next[2:0] ^ write_binary_next[3:1];
        drop_pending <= 1'b0;
      end
    end
  end

  // Storage words, each clocked only in the lane cycle that writes it
  // Each gate also opens while its reset is held. A reset that is already low when simulation starts has
  // no edge, and the registers behind a closed gate would keep their start values.
  logic [7:0] word_clk;

  for (genvar i = 0; i < 8; i++) begin : g_word
    clock_gate u_word_gate (
      .clk         (lane_clk),
      .enable      ((store & (write_binary[2:0] == 3'(i))) | ~lane_rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk[i])
    );

    always_ff @(posedge word_clk[i] or negedge lane_rst_n) begin
      if (!lane_rst_n) begin
        storage[i] <= '0;
      end else begin
        storage[i] <= {drop_pending, push_data};
      end
    end
  end

  // Read side
  assign empty = (read_gray == write_gray_core);
  assign read_binary_next = read_binary + 4'd1;

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (clear | ~empty | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ~clear & ~empty;
    end
  end

  // The entry under the read pointer was written in the lane cycle that advanced the write pointer, three
  // synchronizer stages ago, so the word register may take it straight across the clock domains.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray_low <= '0;
      word_lost <= 1'b0;
      word_data <= '0;
    end else if (clear) begin
      read_binary <= '0;
      read_gray_low <= '0;
      word_lost <= 1'b0;
      word_data <= '0;
    end else begin
      {word_lost, word_data} <= storage[read_binary[2:0]];
      read_binary <= read_binary_next;
      read_gray_low <= read_binary_next[2:0] ^ read_binary_next[3:1];
    end
  end

endmodule
