// Result streamer: keeps one pending packet per carrier and sends each as 193 words on the AXI4-Stream.
// It reads the 16 users' weights through the weight memory's narrow port and their profiles through the
// profile store, two packet words per memory word, into a four-entry buffer. Requests are issued only
// against free buffer entries counted from registers, and the stream output sits behind a skid buffer,
// so result_tready never reaches a memory request within a cycle.
module result_streamer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         queue_packet,
  input  logic         queue_carrier,
  input  logic [2:0]   queue_slot,
  input  logic [15:0]  queue_user_map,
  input  logic         queue_overrun,
  input  logic         slot_start,
  input  logic         lose_both,
  input  logic         skip,
  input  logic         skip_carrier,
  output logic         dropped,

  output logic [1:0]   holds,
  output logic [2:0]   held_slot0,
  output logic [2:0]   held_slot1,
  output logic         busy,

  output logic         weight_request,
  output logic [7:0]   weight_address,
  output logic [1:0]   weight_bank,
  input  logic         weight_grant,
  input  logic [47:0]  weight_data,

  output logic         profile_valid,
  output logic         profile_carrier,
  output logic [7:0]   profile_address,
  input  logic         profile_grant,
  input  logic [63:0]  profile_data,

  output logic [31:0]  result_tdata,
  output logic         result_tvalid,
  output logic         result_tlast,
  input  logic         result_tready
);

  localparam logic [7:0] HEADER_TAG = 8'hB5;
  localparam logic [7:0] LAST_WORD  = 8'd192;
  localparam logic [6:0] LAST_READ  = 7'd95;

  // Pending packets
  logic [1:0]  entry_valid;
  logic [2:0]  entry_slot [2];
  logic [15:0] entry_user_map [2];
  logic [1:0]  entry_overrun;
  logic        packet_done;
  logic        send_carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid    <= 2'b00;
      dropped        <= 1'b0;
    end else begin
      dropped <= queue_packet & entry_valid[queue_carrier];
      if (queue_packet & ~entry_valid[queue_carrier]) begin
        entry_valid[queue_carrier]    <= 1'b1;
      end
      if (packet_done) begin
        entry_valid[send_carrier] <= 1'b0;
      end
    end
  end

  // Loss flags
  // Carrier c's flag is set by a packet of c dropped, a carrier-slot of c skipped, or an event of both
  // carriers. A slot takes both flags as it starts, and its packets carry what it took. An event during
  // the slot, or in its start cycle, stays in the flag for the slots after it, whose packets it concerns.
  logic [1:0] lost_flag;
  logic [1:0] slot_lost;
  logic [1:0] entry_lost;
  logic [1:0] lose;
  logic [1:0] queued;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      lose[c]   = lose_both | (queue_packet & (queue_carrier == 1'(c)) & entry_valid[c]) |
                  (skip & (skip_carrier == 1'(c)));
      queued[c] = queue_packet & (queue_carrier == 1'(c)) & ~entry_valid[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_flag  <= 2'b00;
      slot_lost  <= 2'b00;
      entry_lost <= 2'b00;
    end else begin
      if (slot_start) begin
        slot_lost <= lost_flag;
        lost_flag <= lose;
      end else begin
        lost_flag <= lose | lost_flag;
      end
      for (int c = 0; c < 2; c++) begin
        if (queued[c]) begin
          entry_lost[c] <= slot_lost[c];
        end
      end
    end
  end

  // Entry fields, one gate per carrier on its queue write
  // Each gate also opens while its reset is held. A reset that is already low when simulation starts has
  // no edge, and the registers behind a closed gate would keep their start values.
  logic [1:0] entry_clk;

  for (genvar c = 0; c < 2; c++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queued[c] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[c])
    );

    always_ff @(posedge entry_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        entry_slot[c]     <= 3'd0;
        entry_user_map[c] <= 16'd0;
        entry_overrun[c]  <= 1'b0;
      end else begin
        entry_slot[c]     <= queue_slot;
        entry_user_map[c] <= queue_user_map;
        entry_overrun[c]  <= queue_overrun;
      end
    end
  end

  assign holds      = entry_valid;
  assign held_slot0 = entry_slot[0];
  assign held_slot1 = entry_slot[1];
  assign busy       = |entry_valid;

  // Packet sequence
  typedef enum logic [1:0] {
    IDLE,
    READ,
    DRAIN
  } state_t;

  state_t      state;
  logic [2:0]  send_slot;
  logic [3:0]  weight_block;
  logic [6:0]  read_index;
  logic        header_pending;
  logic [31:0] header;
  logic        credit;
  logic        granted;
  logic        weight_taken;
  logic        profile_taken;

  assign weight_taken  = weight_request & weight_grant;
  assign profile_taken = profile_valid & profile_grant;
  assign granted       = weight_taken | profile_taken;

  // Packet fields, taken when a packet starts
  logic packet_start;
  logic packet_clk;

  assign packet_start = (state == IDLE) & (|entry_valid);

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_carrier <= 1'b0;
      send_slot    <= 3'd0;
      weight_block <= 4'd0;
      header       <= 32'd0;
    end else begin
      send_carrier <= ~entry_valid[0];
      send_slot    <= entry_valid[0] ? entry_slot[0] : entry_slot[1];
      weight_block <= entry_valid[0] ? {1'b0, entry_slot[0]} : 4'd6 + {1'b0, entry_slot[1]};
      header       <= entry_valid[0] ?
                      {HEADER_TAG, entry_overrun[0], entry_lost[0], 1'b0, 1'b0, 1'b0, entry_slot[0], entry_user_map[0]} :
                      {HEADER_TAG, entry_overrun[1], entry_lost[1], 1'b0, 1'b1, 1'b0, entry_slot[1], entry_user_map[1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      read_index   <= 7'd0;
    end else begin
      case (state)
        IDLE: begin
          if (|entry_valid) begin
            read_index   <= 7'd0;
            state        <= READ;
          end
        end

        READ: begin
          if (granted) begin
            read_index <= read_index + 7'd1;
            if (read_index == LAST_READ) begin
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (packet_done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Memory requests
  // Reads 0 to 63 fetch user read_index[5:2], bank read_index[1:0]; reads 64 to 95 fetch profile words.
  assign weight_request  = (state == READ) & ~read_index[6] & credit;
  assign weight_address  = {weight_block, read_index[5:2]};
  assign weight_bank     = read_index[1:0];
  assign profile_valid   = (state == READ) & read_index[6] & credit;
  assign profile_carrier = send_carrier;
  assign profile_address = {send_slot, read_index[4:0]};

  // Read data capture
  // Both memories answer two cycles after the grant, and the data is registered once more here because
  // it comes from the far side of the die.
  logic [1:0]  weight_pipe;
  logic [1:0]  profile_pipe;
  logic        capture_valid;
  logic [63:0] capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_pipe   <= 2'b00;
      profile_pipe  <= 2'b00;
      capture_valid <= 1'b0;
    end else begin
      weight_pipe   <= {weight_pipe[0], weight_taken};
      profile_pipe  <= {profile_pipe[0], profile_taken};
      capture_valid <= weight_pipe[1] | profile_pipe[1];
    end
  end

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (weight_pipe[1] | profile_pipe[1] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= 64'd0;
    end else if (weight_pipe[1]) begin
      capture_data <= {8'd0, weight_data[47:24], 8'd0, weight_data[23:0]};
    end else begin
      capture_data <= profile_data;
    end
  end

  // Word buffer
  logic [63:0] buffer [4];
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_read;
  logic [2:0]  buffer_count;
  logic [2:0]  reserved;
  logic        half;
  logic        pop;

  logic [3:0] buffer_clk;

  for (genvar i = 0; i < 4; i++) begin : g_buffer
    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      ((capture_valid & (buffer_write == 2'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[i])
    );

    always_ff @(posedge buffer_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        buffer[i] <= 64'd0;
      end else begin
        buffer[i] <= capture_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 2'd0;
      buffer_read  <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (capture_valid) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
      if (capture_valid & ~pop) begin
        buffer_count <= buffer_count + 3'd1;
      end else if (~capture_valid & pop) begin
        buffer_count <= buffer_count - 3'd1;
      end
    end
  end

  // Entries granted but not yet popped, so a request never overfills the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end else if (granted & ~pop) begin
      reserved <= reserved + 3'd1;
    end else if (~granted & pop) begin
      reserved <= reserved - 3'd1;
    end
  end

  assign credit = ~reserved[2];

  // Word source
  logic        source_valid;
  logic [31:0] source_data;
  logic        source_last;
  logic        source_take;
  logic        upstream_ready;
  logic [7:0]  word_count;
  logic [63:0] buffer_head;

  assign buffer_head  = buffer[buffer_read];
  assign source_valid = header_pending | (buffer_count != 3'd0);
  assign source_data  = header_pending ? header : (half ? buffer_head[63:32] : buffer_head[31:0]);
  assign source_last  = word_count == LAST_WORD;
  assign source_take  = source_valid & upstream_ready;
  assign pop          = source_take & ~header_pending & half;

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (packet_start | source_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 8'd0;
    end else if (packet_start) begin
      word_count <= 8'd0;
    end else begin
      word_count <= word_count + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      half           <= 1'b0;
    end else if (packet_start) begin
      header_pending <= 1'b1;
      half           <= 1'b0;
    end else if (source_take) begin
      if (header_pending) begin
        header_pending <= 1'b0;
      end else begin
        half <= ~half;
      end
    end
  end

  // Stream output with skid buffer
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        output_free;

  assign upstream_ready = ~skid_valid;
  assign output_free    = ~result_tvalid | result_tready;
  assign packet_done    = result_tvalid & result_tready & result_tlast;

  // Skid register, loaded only when the output stalls with a word taken
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((~output_free & source_take) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= 32'd0;
      skid_last <= 1'b0;
    end else begin
      skid_data <= source_data;
      skid_last <= source_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_tvalid <= 1'b0;
      result_tdata  <= 32'd0;
      result_tlast  <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        result_tvalid <= 1'b1;
        result_tdata  <= skid_data;
        result_tlast  <= skid_last;
        skid_valid    <= 1'b0;
      end else begin
        result_tvalid <= source_valid;
        result_tdata  <= source_data;
        result_tlast  <= source_last;
      end
    end else if (source_take) begin
      skid_valid <= 1'b1;
    end
  end

endmodule
