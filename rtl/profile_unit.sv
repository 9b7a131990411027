// Profile unit: beamforms each correlator tap of an active user with that user's weights and folds the
// tap power into the carrier's profile memory. One complex 12x16 multiplier takes the eight antennas of a
// tap in eight cycles, so a tap is accepted every eight cycles, and the weights of a user are read once
// when its first tap arrives. Power, rounding and the leaky update follow a fixed 14-cycle schedule after
// the beamformed sum, with the profile read at offset 7 and the masked write at offset 13.
module profile_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,

  // shadow set and carrier-slot, held from start to done
  input  logic         carrier,
  input  logic [2:0]   slot,
  input  logic [15:0]  user_map,
  input  logic [3:0]   leak,
  input  logic [4:0]   power_shift,

  input  logic         tap_valid,
  input  logic [6:0]   tap_shift,
  input  logic [255:0] tap_data,
  output logic         tap_ready,

  output logic         weight_request,
  output logic [7:0]   weight_address,
  output logic [1:0]   weight_bank,
  input  logic         weight_grant,
  input  logic [47:0]  weight_data,

  output logic         profile_valid,
  output logic         profile_write,
  output logic [7:0]   profile_address,
  output logic [63:0]  profile_wdata,
  output logic [63:0]  profile_wmask,
  input  logic [63:0]  profile_rdata,

  output logic         done
);

  typedef enum logic [1:0] {
    IDLE,
    MAC,
    DROP
  } state_t;

  state_t           state;
  logic [2:0]       antenna;
  logic [3:0]       loaded_user;
  logic             user_loading;
  logic [3:0]       bank_loaded;
  logic [7:0][23:0] weights;
  logic             granted [2];
  logic [1:0]       granted_bank [2];
  logic             seen_last;

  logic [3:0] tap_user;
  logic       user_active;
  logic       weights_hit;
  logic       feed;
  logic [2:0] feed_antenna;

  assign tap_user = tap_shift[6:3];
  assign user_active = user_map[tap_user];
  assign weights_hit = user_loading & (loaded_user == tap_user);
  assign feed_antenna = (state == MAC) ? antenna : 3'd0;
  assign feed = ((state == MAC) | ((state == IDLE) & tap_valid & user_active & weights_hit))
              & bank_loaded[feed_antenna[2:1]];

  // Tap sequencing
  // A tap of an inactive user is accepted and dropped. The first tap of an active user requests its four
  // weight banks, and the antennas go into the multiplier as soon as their bank is in. Antenna 7 shares
  // its bank with antenna 6, so the tap is never released before its last antenna has been taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      antenna <= '0;
      tap_ready <= 1'b0;
      user_loading <= 1'b0;
      weight_request <= 1'b0;
      weight_bank <= '0;
    end else begin
      tap_ready <= feed & (feed_antenna == 3'd6);
      if (start) begin
        user_loading <= 1'b0;
      end
      if (weight_request && weight_grant) begin
        weight_bank <= weight_bank + 2'd1;
        if (weight_bank == 2'd3) begin
          weight_request <= 1'b0;
        end
      end
      case (state)
        IDLE: begin
          if (tap_valid && !user_active) begin
            tap_ready <= 1'b1;
            state <= DROP;
          end else if (tap_valid && !weights_hit) begin
            user_loading <= 1'b1;
            weight_request <= 1'b1;
            weight_bank <= '0;
          end else if (feed) begin
            antenna <= 3'd1;
            state <= MAC;
          end
        end
        MAC: begin
          if (feed) begin
            antenna <= antenna + 3'd1;
            if (antenna == 3'd7) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // User and weight address of a weight load
  logic weights_miss;
  logic user_clk;

  assign weights_miss = (state == IDLE) & tap_valid & user_active & ~weights_hit;

  clock_gate u_user_gate (
    .clk         (clk),
    .enable      (weights_miss | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (user_clk)
  );

  always_ff @(posedge user_clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_user <= '0;
      weight_address <= '0;
    end else begin
      loaded_user <= tap_user;
      weight_address <= 8'({slot, tap_user}) + (carrier ? 8'd96 : 8'd0);
    end
  end

  // Weight returns, two cycles after each grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted[0] <= 1'b0;
      granted[1] <= 1'b0;
      granted_bank[0] <= '0;
      granted_bank[1] <= '0;
      bank_loaded <= '0;
    end else begin
      granted[0] <= weight_request & weight_grant;
      granted_bank[0] <= weight_bank;
      granted[1] <= granted[0];
      granted_bank[1] <= granted_bank[0];
      if (weights_miss) begin
        bank_loaded <= '0;
      end else if (granted[1]) begin
        bank_loaded[granted_bank[1]] <= 1'b1;
      end
    end
  end

  // Weight registers, one gate per bank
  // Each gate also opens while its reset is held. A reset that is already low when simulation starts has
  // no edge, and the registers behind a closed gate would keep their start values.
  logic [3:0] bank_clk;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      ((granted[1] & (granted_bank[1] == 2'(k))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[k])
    );

    always_ff @(posedge bank_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        weights[2*k] <= '0;
        weights[2*k+1] <= '0;
      end else begin
        weights[2*k] <= weight_data[23:0];
        weights[2*k+1] <= weight_data[47:24];
      end
    end
  end

  // Operand stage
  // The operands load every cycle; operand_valid qualifies them, which keeps the wide feed enable off the
  // tap multiplexer's critical path.
  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;
  logic [6:0]  operand_shift;
  logic [31:0] operand_tap;
  logic [23:0] operand_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_shift <= '0;
      operand_tap <= '0;
      operand_weight <= '0;
    end else begin
      operand_valid <= feed;
      operand_first <= feed & (feed_antenna == 3'd0);
      operand_last <= feed & (feed_antenna == 3'd7);
      operand_tap <= tap_data[32*feed_antenna +: 32];
      operand_weight <= weights[feed_antenna];
      if (feed && feed_antenna == 3'd0) begin
        operand_shift <= tap_shift;
      end
    end
  end

  // Multiplier, first stage: 12x4 partial products
  // The 16-bit tap factor is cut into nibbles, the top one signed, and the second stage adds them shifted.
  // Products are ordered wI hI, wQ hQ, wI hQ, wQ hI.
  logic [11:0] factor_weight [4];
  logic [15:0] factor_tap [4];
  logic [3:0][3:0][15:0] partial;
  logic        partial_valid;
  logic        partial_first;
  logic        partial_last;
  logic [6:0]  partial_shift;

  function automatic logic [15:0] nibble_product(input logic [11:0] weight, input logic [3:0] nibble,
                                                 input logic top);
    logic signed [15:0] wide_weight;
    logic signed [15:0] wide_nibble;
    wide_weight = {{4{weight[11]}}, weight};
    wide_nibble = {{12{top & nibble[3]}}, nibble};
    return wide_weight * wide_nibble;
  endfunction

  assign factor_weight[0] = operand_weight[23:12];
  assign factor_weight[1] = operand_weight[11:0];
  assign factor_weight[2] = operand_weight[23:12];
  assign factor_weight[3] = operand_weight[11:0];
  assign factor_tap[0] = operand_tap[31:16];
  assign factor_tap[1] = operand_tap[15:0];
  assign factor_tap[2] = operand_tap[15:0];
  assign factor_tap[3] = operand_tap[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      partial_shift <= '0;
    end else begin
      partial_valid <= operand_valid;
      partial_first <= operand_first;
      partial_last <= operand_last;
      partial_shift <= operand_shift;
      for (int p = 0; p < 4; p++) begin
        for (int n = 0; n < 4; n++) begin
          partial[p][n] <= nibble_product(factor_weight[p], factor_tap[p][4*n +: 4], n == 3);
        end
      end
    end
  end

  // Multiplier, second stage
  logic [3:0][27:0] product;
  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic [6:0]  product_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_shift <= '0;
    end else begin
      product_valid <= partial_valid;
      product_first <= partial_first;
      product_last <= partial_last;
      product_shift <= partial_shift;
      for (int p = 0; p < 4; p++) begin
        product[p] <= (28'($signed(partial[p][3])) << 12)
                    + (28'($signed(partial[p][2])) << 8)
                    + (28'($signed(partial[p][1])) << 4)
                    + 28'($signed(partial[p][0]));
      end
    end
  end

  // Antenna sum, y = sum of conj(w) h
  logic [31:0] sum_i;
  logic [31:0] sum_q;
  logic [31:0] base_i;
  logic [31:0] base_q;
  logic [6:0]  sum_shift;
  logic [12:0] track;

  assign base_i = product_first ? 32'd0 : sum_i;
  assign base_q = product_first ? 32'd0 : sum_q;

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= base_i + 32'($signed(product[0])) + 32'($signed(product[1]));
      sum_q <= base_q + 32'($signed(product[2])) - 32'($signed(product[3]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_shift <= '0;
    end else if (product_valid & product_last) begin
      sum_shift <= product_shift;
    end
  end

  // Post schedule
  // Bit k of track is set while a tap is k cycles past its final sum. Taps are at least eight cycles apart,
  // so no two taps share a stage, and the profile read (7) and write (13) of different taps never meet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track <= '0;
    end else begin
      track <= {track[11:0], product_valid & product_last};
    end
  end

  // Saturate to 16 bits and take the magnitude
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;
  logic [15:0]        magnitude_i;
  logic [15:0]        magnitude_q;

  assign scaled_i = sum_i[31:14];
  assign scaled_q = sum_q[31:14];

  function automatic logic [15:0] saturated_magnitude(input logic signed [17:0] value);
    logic signed [15:0] clamped;
    if (value > 18'sd32767) begin
      clamped = 16'sh7fff;
    end else if (value < -18'sd32768) begin
      clamped = 16'sh8000;
    end else begin
      clamped = value[15:0];
    end
    // -32768 gives 0x8000, which is the right magnitude read unsigned
    return clamped[15] ? 16'(-clamped) : clamped;
  endfunction

  logic magnitude_clk;

  clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (track[0] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_i <= '0;
      magnitude_q <= '0;
    end else begin
      magnitude_i <= saturated_magnitude(scaled_i);
      magnitude_q <= saturated_magnitude(scaled_q);
    end
  end

  // Serial squarer, two bits of each magnitude per cycle from the top
  // It needs no second multiplier and ends within the eight cycles before the next tap's sum is ready.
  logic [17:0] single_i;
  logic [17:0] single_q;
  logic [17:0] triple_i;
  logic [17:0] triple_q;
  logic [15:0] digits_i;
  logic [15:0] digits_q;
  logic [31:0] square_sum;

  function automatic logic [31:0] digit_multiple(input logic [1:0] digit, input logic [17:0] single,
                                                 input logic [17:0] triple);
    case (digit)
      2'd0:    return 32'd0;
      2'd1:    return 32'(single);
      2'd2:    return 32'(single) << 1;
      default: return 32'(triple);
    endcase
  endfunction

  logic squaring;
  logic multiple_clk;
  logic digits_clk;
  logic square_clk;

  assign squaring = |track[9:2];

  clock_gate u_multiple_gate (
    .clk         (clk),
    .enable      (track[1] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (multiple_clk)
  );

  clock_gate u_digits_gate (
    .clk         (clk),
    .enable      (track[1] | squaring | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (digits_clk)
  );

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (squaring | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge multiple_clk or negedge rst_n) begin
    if (!rst_n) begin
      single_i <= '0;
      single_q <= '0;
      triple_i <= '0;
      triple_q <= '0;
    end else begin
      single_i <= 18'(magnitude_i);
      single_q <= 18'(magnitude_q);
      triple_i <= 18'(magnitude_i) + (18'(magnitude_i) << 1);
      triple_q <= 18'(magnitude_q) + (18'(magnitude_q) << 1);
    end
  end

  always_ff @(posedge digits_clk or negedge rst_n) begin
    if (!rst_n) begin
      digits_i <= '0;
      digits_q <= '0;
    end else if (track[1]) begin
      digits_i <= magnitude_i;
      digits_q <= magnitude_q;
    end else begin
      digits_i <= digits_i << 2;
      digits_q <= digits_q << 2;
    end
  end

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_sum <= '0;
    end else begin
      square_sum <= (track[2] ? 32'd0 : square_sum << 2)
                  + digit_multiple(digits_i[15:14], single_i, triple_i)
                  + digit_multiple(digits_q[15:14], single_q, triple_q);
    end
  end

  // Power, leaky update and profile access
  logic [15:0]        power;
  logic [15:0]        stored;
  logic signed [17:0] difference;
  logic [7:0]         word_address;
  logic [1:0]         lane;
  logic [31:0]        shifted_sum;
  logic [17:0]        rounding;
  logic [15:0]        step;
  logic [15:0]        updated;

  assign shifted_sum = square_sum >> power_shift;
  assign rounding = (leak == 4'd0) ? 18'd0 : 18'd1 << (leak - 4'd1);
  assign step = 16'(difference >>> leak);
  assign updated = stored + step;

  // Each stage has its own gate on its step of the schedule
  logic word_clk;
  logic stored_clk;
  logic power_clk;
  logic difference_clk;
  logic address_clk;
  logic write_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (track[6] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (track[9] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (track[10] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (track[11] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (track[6] | track[12] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((track[12] & ~track[6]) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_address <= '0;
      lane <= '0;
    end else begin
      word_address <= {slot, sum_shift[6:3], sum_shift[2]};
      lane <= sum_shift[1:0];
    end
  end

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= profile_rdata[16*lane +: 16];
    end
  end

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= (shifted_sum > 32'd65535) ? 16'hffff : shifted_sum[15:0];
    end
  end

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else begin
      difference <= 18'(power) - 18'(stored) + rounding;
    end
  end

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_address <= '0;
    end else if (track[6]) begin
      profile_address <= {slot, sum_shift[6:3], sum_shift[2]};
    end else begin
      profile_address <= word_address;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_wdata <= '0;
      profile_wmask <= '0;
    end else begin
      profile_wdata <= 64'(updated) << (16 * lane);
      profile_wmask <= 64'hffff << (16 * lane);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_valid <= 1'b0;
      profile_write <= 1'b0;
    end else begin
      profile_valid <= track[6] | track[12];
      profile_write <= track[12];
    end
  end

  // Done once the last tap has been taken and everything behind it written
  logic pipeline_busy;

  assign pipeline_busy = (state != IDLE) | operand_valid | partial_valid | product_valid | (|track)
                       | profile_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_last <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        seen_last <= 1'b0;
      end else if (tap_valid && tap_ready && tap_shift == 7'd127) begin
        seen_last <= 1'b1;
      end else if (seen_last && !pipeline_busy) begin
        seen_last <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
