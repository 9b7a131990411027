// Midamble correlator: a systolic array of SHIFTS shift columns by eight antenna rows, after the
// weight-stationary array of "Hardware design of convolution calculation module based on systolic
// array" (section 1.1). Pass p reads chips (p SHIFTS + i) mod 128, the samples walk one column per cycle,
// and column j, tapping the rotating code register 2j places from column 0, sums shift p SHIFTS + j and
// closes j cycles into the next pass. Closed sums leave over a neighbour-linked unload chain, one tap per
// accepted transfer, while the next pass runs.
module midamble_correlator
  import beam_searcher_pkg::*;
#(
  parameter int SHIFTS = CORRELATOR_SHIFTS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [127:0] code,

  output logic         read_valid,
  output logic [6:0]   read_address,
  input  logic [127:0] read_data,

  output logic         tap_valid,
  output logic [6:0]   tap_shift,
  output logic [255:0] tap_data,
  input  logic         tap_ready,

  output logic         done,
  output logic         reading
);

  localparam int PASSES = (128 + SHIFTS - 1) / SHIFTS;
  localparam int PASS_BITS = $clog2(PASSES);

  logic                 busy;
  logic                 launch;
  logic                 accept;
  logic [6:0]           chip_index;
  logic [6:0]           pass_base;
  logic [PASS_BITS-1:0] pass_count;
  logic                 final_pass;
  logic                 flush;
  logic                 array_clk;
  logic                 code_clk;

  assign launch = start & ~busy;
  assign accept = tap_valid & tap_ready;
  assign final_pass = pass_count == PASS_BITS'(PASSES - 1);

  // Pass registers, stepped at the end of each pass but the last. The gate also opens while the reset is
  // held, since a reset that is already low when simulation starts has no edge.
  logic pass_step;
  logic pass_clk;

  assign pass_step = read_valid & (chip_index == 7'd127) & ~final_pass;

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (launch | pass_step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_base <= '0;
      pass_count <= '0;
    end else if (launch) begin
      pass_base <= '0;
      pass_count <= '0;
    end else begin
      pass_count <= pass_count + 1'b1;
      pass_base <= pass_base + 7'(SHIFTS);
    end
  end

  // Sample reads, PASSES x 128 back to back
  // One cycle after the last read, flush closes the last pass in every column.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_address <= '0;
      chip_index <= '0;
      flush <= 1'b0;
    end else if (launch) begin
      read_valid <= 1'b1;
      read_address <= '0;
      chip_index <= '0;
      flush <= 1'b0;
    end else if (read_valid) begin
      chip_index <= chip_index + 7'd1;
      if (chip_index != 7'd127) begin
        read_address <= read_address + 7'd1;
      end else if (final_pass) begin
        read_valid <= 1'b0;
        flush <= 1'b1;
      end else begin
        read_address <= pass_base + 7'(SHIFTS);
      end
    end else begin
      flush <= 1'b0;
    end
  end

  assign reading = read_valid;

  // Busy, tap count and done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tap_shift <= '0;
      done <= 1'b0;
    end else begin
      done <= accept & (tap_shift == 7'd127);
      if (launch) begin
        busy <= 1'b1;
        tap_shift <= '0;
      end else if (accept) begin
        tap_shift <= tap_shift + 7'd1;
        if (tap_shift == 7'd127) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Array clock gate
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  // Code ring clock gate, with the array's enable. The ring sits by the register file that loads it, away
  // from the columns, so its own gate lets the clock tree reach it there without stretching the array's
  // tree across the block.
  clock_gate u_code_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  // Read tags, delayed to meet the read data
  logic [1:0] phase_delay;
  logic       first_delay [2];
  logic       close_delay [2];
  logic       last_delay  [2];
  logic       first_read;

  assign first_read = read_valid & (chip_index == 7'd0);

  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_delay <= '0;
      for (int k = 0; k < 2; k++) begin
        first_delay[k] <= 1'b0;
        close_delay[k] <= 1'b0;
        last_delay[k] <= 1'b0;
      end
    end else begin
      phase_delay <= chip_index[1:0];
      first_delay[0] <= first_read;
      close_delay[0] <= (first_read & (pass_count != '0)) | flush;
      last_delay[0] <= flush;
      first_delay[1] <= first_delay[0];
      close_delay[1] <= close_delay[0];
      last_delay[1] <= last_delay[0];
    end
  end

  // Code register
  // Loaded at launch and rotated every array cycle after it, so bit k holds b(k + n) while chip read n is
  // being requested. Column j then needs b(i - j) for its sample of read index i, one cycle ahead of use,
  // which is bit (126 - 2j) mod 128.
  logic [127:0] code_ring;

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_ring <= '0;
    end else if (launch) begin
      code_ring <= code;
    end else begin
      code_ring <= {code_ring[0], code_ring[127:1]};
    end
  end

  // Sample and tag pipelines
  // Column j holds the sample of stage j. Its chip controls are registered alongside, from the phase
  // entering that stage, so the adders see swap and negations straight from flops. The phase pipeline
  // therefore runs one stage ahead of the samples.
  logic [SHIFTS-1:0][127:0] sample_stage;
  logic [SHIFTS-1:0][1:0]   phase_stage;
  logic [SHIFTS-1:0]        first_stage;
  logic [SHIFTS-1:0]        close_stage;
  logic [SHIFTS-1:0]        last_stage;
  logic [SHIFTS-1:0]        swap_stage;
  logic [SHIFTS-1:0]        negate_i_stage;
  logic [SHIFTS-1:0]        negate_q_stage;
  logic [SHIFTS:0][255:0]   unload_link;
  logic [SHIFTS:0]          unload_valid_link;

  for (genvar j = 0; j < SHIFTS; j++) begin : g_stage
    logic [1:0] chip_phase;
    logic       code_bit;

    // Column j multiplies the sample of read index i by conj(c(i - j))
    assign chip_phase = phase_stage[j] - 2'(j);
    assign code_bit = code_ring[(254 - 2 * j) % 128];

    always_ff @(posedge array_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_stage[j] <= '0;
        first_stage[j] <= 1'b0;
        close_stage[j] <= 1'b0;
        last_stage[j] <= 1'b0;
        swap_stage[j] <= 1'b0;
        negate_i_stage[j] <= 1'b0;
        negate_q_stage[j] <= 1'b0;
      end else begin
        sample_stage[j] <= (j == 0) ? read_data : sample_stage[j-1];
        first_stage[j] <= (j == 0) ? first_delay[1] : first_stage[j-1];
        close_stage[j] <= (j == 0) ? close_delay[1] : close_stage[j-1];
        last_stage[j] <= (j == 0) ? last_delay[1] : last_stage[j-1];
        swap_stage[j] <= chip_phase[0];
        negate_i_stage[j] <= code_bit ^ chip_phase[1];
        negate_q_stage[j] <= code_bit ^ chip_phase[1] ^ chip_phase[0];
      end
    end
  end

  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_stage <= '0;
    end else begin
      phase_stage <= {phase_stage[SHIFTS-2:0], phase_delay};
    end
  end

  // Columns
  assign unload_link[SHIFTS] = '0;
  assign unload_valid_link[SHIFTS] = 1'b0;

  for (genvar j = 0; j < SHIFTS; j++) begin : g_column
    correlator_column #(
      .MASKED ((PASSES - 1) * SHIFTS + j >= 128)
    ) u_column (
      .clk              (array_clk),
      .rst_n            (rst_n),
      .sample           (sample_stage[j]),
      .first            (first_stage[j]),
      .close            (close_stage[j]),
      .last             (last_stage[j]),
      .swap             (swap_stage[j]),
      .negate_i         (negate_i_stage[j]),
      .negate_q         (negate_q_stage[j]),
      .unload_shift     (accept),
      .unload_in        (unload_link[j+1]),
      .unload_valid_in  (unload_valid_link[j+1]),
      .unload_out       (unload_link[j]),
      .unload_valid_out (unload_valid_link[j])
    );
  end

  // Tap hold while a pass closes
  // Columns close one per cycle, so a shift before the last one has closed would leave a hole in the
  // chain. The chain head is offered only after all SHIFTS columns have loaded. The consumer must then
  // take the taps of a pass within 128 - SHIFTS cycles, before the next pass closes.
  logic [$clog2(SHIFTS)-1:0] closing;

  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= '0;
    end else if (close_stage[0]) begin
      closing <= $bits(closing)'(SHIFTS - 1);
    end else if (closing != '0) begin
      closing <= closing - 1'b1;
    end
  end

  assign tap_valid = unload_valid_link[0] & (closing == '0);
  assign tap_data = unload_link[0];

endmodule
