// LMS engine: adapts the weights of every active user of the carrier-slot over the midamble chips. The
// four users of a group are interleaved one every 4 cycles in a 16-cycle chip frame, so each user reads
// its weights in phase 0 and writes them back in phase 3 fifteen cycles later, just before its next read.
// One sample read, a cycle ahead of the group's first weight read, serves all four users. Four slices
// beside the weight SRAMs hold the multipliers and the update, a central unit forms the error, and the
// controller on the ungated clock drives both through registers at their end.
module lms_engine
  import beam_searcher_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          start,
  input  logic          carrier,
  input  logic [2:0]    slot,
  input  logic [15:0]   user_map,
  input  logic [1:0]    passes,
  input  logic [15:0]   step,
  input  logic [10:0]   amplitude,
  input  logic [127:0]  code,

  output logic          read_valid,
  output logic [6:0]    read_address,
  input  logic [127:0]  read_data,

  output logic          lms_valid,
  output logic          lms_write,
  output logic [7:0]    lms_address,
  output logic [191:0]  lms_wdata,
  input  logic [191:0]  lms_rdata,

  output logic          done,
  output logic          last_write,
  output logic          reading
);

  // Group order
  logic [3:0] group_active;
  logic       any_active;
  logic [1:0] first_group;
  logic       has_next;
  logic [1:0] next_group;
  logic [1:0] group;

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_active[g] = |user_map[4*g +: 4];
  end

  assign any_active = |group_active;

  always_comb begin
    first_group = 2'd0;
    has_next    = 1'b0;
    next_group  = group;
    for (int g = 3; g >= 0; g--) begin
      if (group_active[g]) begin
        first_group = 2'(g);
      end
      if (group_active[g] && (2'(g) > group)) begin
        has_next   = 1'b1;
        next_group = 2'(g);
      end
    end
  end

  // Last active user of the current group
  logic [3:0] group_users;
  logic [1:0] last_slot;

  assign group_users = user_map[4*group +: 4];

  always_comb begin
    last_slot = 2'd0;
    for (int k = 1; k < 4; k++) begin
      if (group_users[k]) begin
        last_slot = 2'(k);
      end
    end
  end

  // Issue counters
  logic       busy;
  logic       issuing;
  logic [1:0] phase;
  logic [1:0] issue_slot;
  logic [6:0] chip;
  logic [1:0] pass;
  logic       issue;
  logic       final_frame;

  assign issue       = issuing & (phase == 2'd3);
  assign final_frame = (chip == 7'd127) & (pass == passes) & ~has_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      issuing    <= 1'b0;
      phase      <= 2'd0;
      issue_slot <= 2'd0;
      chip       <= 7'd0;
      pass       <= 2'd0;
      group      <= 2'd0;
      done       <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy       <= any_active;
        issuing    <= any_active;
        phase      <= 2'd2;
        issue_slot <= 2'd0;
        chip       <= 7'd0;
        pass       <= 2'd0;
        group      <= first_group;
        done       <= ~any_active;
      end else if (busy) begin
        phase <= phase + 2'd1;
        if (issue) begin
          issue_slot <= issue_slot + 2'd1;
          if (issue_slot == 2'd3) begin
            chip <= chip + 7'd1;
            if (chip == 7'd127) begin
              if (pass == passes) begin
                pass    <= 2'd0;
                group   <= next_group;
                issuing <= has_next;
              end else begin
                pass <= pass + 2'd1;
              end
            end
          end
        end
        if (last_write) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Weight address, carrier x 96 + slot x 16 + user
  logic [3:0] block;
  logic [7:0] issue_address;

  assign block         = carrier ? {1'b0, slot} + 4'd6 : {1'b0, slot};
  assign issue_address = {block, group, issue_slot};

  // User tags, one stage per 4-cycle user slot
  logic       tag_write [4];
  logic       tag_last [4];
  logic [7:0] tag_address [4];
  logic [1:0] tag_pass [3];
  logic       tag_sample [2];
  logic [6:0] code_index;
  logic [1:0] chip_phase;
  logic       reference_axis;
  logic       reference_negative;

  // The flags step in phase 3 and clear at start, the addresses and the reference only step in phase 3.
  // Each gate also opens while the reset is held, since a reset that is already low when simulation starts
  // has no edge.
  logic tag_step;
  logic flag_clk;
  logic tag_clk;

  assign tag_step = busy & (phase == 2'd3);

  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (start | tag_step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      ((~start & tag_step) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        tag_write[k] <= 1'b0;
        tag_last[k]  <= 1'b0;
      end
      tag_sample[0] <= 1'b0;
      tag_sample[1] <= 1'b0;
    end else if (start) begin
      for (int k = 0; k < 4; k++) begin
        tag_write[k] <= 1'b0;
        tag_last[k]  <= 1'b0;
      end
      tag_sample[0] <= 1'b0;
      tag_sample[1] <= 1'b0;
    end else begin
      tag_write[0]  <= issue & user_map[{group, issue_slot}];
      tag_last[0]   <= issue & final_frame & (issue_slot == last_slot);
      tag_sample[0] <= issue & (issue_slot == 2'd0);
      for (int k = 1; k < 4; k++) begin
        tag_write[k] <= tag_write[k-1];
        tag_last[k]  <= tag_last[k-1];
      end
      tag_sample[1] <= tag_sample[0];
    end
  end

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        tag_address[k] <= 8'd0;
      end
      for (int k = 0; k < 3; k++) begin
        tag_pass[k] <= 2'd0;
      end
      code_index         <= 7'd0;
      chip_phase         <= 2'd0;
      reference_axis     <= 1'b0;
      reference_negative <= 1'b0;
    end else begin
      tag_address[0] <= issue_address;
      tag_pass[0]    <= pass;
      for (int k = 1; k < 4; k++) begin
        tag_address[k] <= tag_address[k-1];
      end
      tag_pass[1] <= tag_pass[0];
      tag_pass[2] <= tag_pass[1];

      // Reference chip c((n - 8u) mod 128), whose power of j depends on n alone
      code_index         <= chip - {group, issue_slot, 3'd0};
      chip_phase         <= chip[1:0];
      reference_axis     <= chip_phase[0];
      reference_negative <= chip_phase[1] ^ code[code_index];
    end
  end

  // Step of the pass being updated, held over the update stages
  logic [3:0] update_mu;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_mu <= 4'd0;
    end else if (busy && (phase == 2'd1)) begin
      update_mu <= step[4*tag_pass[2] +: 4];
    end
  end

  // Memory requests, weight reads in phase 0 and write-backs in phase 3
  logic write_back;
  logic address_clk;

  assign write_back = busy & (phase == 2'd2) & tag_write[3];

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      ((busy & issue) | write_back | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_address <= 8'd0;
    end else if (busy && issue) begin
      lms_address <= issue_address;
    end else begin
      lms_address <= tag_address[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_valid   <= 1'b0;
      lms_write   <= 1'b0;
      last_write  <= 1'b0;
    end else begin
      lms_valid  <= 1'b0;
      lms_write  <= 1'b0;
      last_write <= 1'b0;
      if (busy && issue) begin
        lms_valid   <= 1'b1;
      end else if (write_back) begin
        lms_valid   <= 1'b1;
        lms_write   <= 1'b1;
        last_write  <= tag_last[3];
      end
    end
  end

  // Sample read in phase 3, one cycle ahead of the group's first weight read
  logic sample_read;
  logic read_final;

  assign sample_read = busy & issuing & (phase == 2'd2) & (issue_slot == 2'd0);

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (sample_read | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 7'd0;
      read_final   <= 1'b0;
    end else begin
      read_address <= chip;
      read_final   <= final_frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      reading      <= 1'b0;
    end else begin
      read_valid <= sample_read;
      if (sample_read) begin
        reading      <= 1'b1;
      end else if (read_valid && read_final) begin
        reading <= 1'b0;
      end
    end
  end

  // Slice controls, registered again at each slice
  logic [1:0] next_phase;
  logic       next_sample_load;
  logic       next_sample_copy;

  assign next_phase       = phase + 2'd1;
  assign next_sample_load = tag_sample[0] & (phase == 2'd0);
  assign next_sample_copy = tag_sample[1] & (phase == 2'd2);

  // Error unit
  logic [3:0][21:0] sum_i;
  logic [3:0][21:0] sum_q;
  logic [11:0]      error_i;
  logic [11:0]      error_q;

  lms_error_unit u_error_unit (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .enable             (busy),
    .sum_i              (sum_i),
    .sum_q              (sum_q),
    .error_load         (phase == 2'd3),
    .reference_axis     (reference_axis),
    .reference_negative (reference_negative),
    .amplitude          (amplitude),
    .error_i            (error_i),
    .error_q            (error_q)
  );

  // Slices, antennas 2k and 2k+1 beside weight SRAM k
  for (genvar k = 0; k < 4; k++) begin : g_slice
    lms_slice u_slice (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .enable           (busy),
      .next_phase       (next_phase),
      .next_sample_load (next_sample_load),
      .next_sample_copy (next_sample_copy),
      .mu               (update_mu),
      .error_i          (error_i),
      .error_q          (error_q),
      .sample           (read_data[32*k +: 32]),
      .weight_rdata     (lms_rdata[48*k +: 48]),
      .weight_wdata     (lms_wdata[48*k +: 48]),
      .sum_i            (sum_i[k]),
      .sum_q            (sum_q[k])
    );
  end

endmodule
