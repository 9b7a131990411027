// Midamble correlator unit testbench
module correlator_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int SHIFTS = 8;

  localparam int CHIPS = 128;
  localparam int PASSES = (CHIPS + SHIFTS - 1) / SHIFTS;
  localparam int RUN_TIMEOUT_CYCLES = 40000;
  localparam string CASE_FOLDER = "tests/cases/correlator";

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic start = 1'b0;
  logic [127:0] code = '0;
  logic read_valid;
  logic [6:0] read_address;
  logic [127:0] read_data;
  logic tap_valid;
  logic [6:0] tap_shift;
  logic [255:0] tap_data;
  logic tap_ready = 1'b0;
  logic done;
  logic reading;

  always #3.6169 clk = ~clk;

  midamble_correlator #(.SHIFTS(SHIFTS)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .code(code),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_data(read_data),
    .tap_valid(tap_valid),
    .tap_shift(tap_shift),
    .tap_data(tap_data),
    .tap_ready(tap_ready),
    .done(done),
    .reading(reading)
  );

  // case data
  logic [127:0] samples [CHIPS];
  logic [127:0] code_file [1];
  logic [255:0] taps [CHIPS];

  int errors = 0;
  int mismatches_shown = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("correlator SHIFTS=%0d: %0d errors", SHIFTS, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Sample memory with read latency 2: the request is taken at one edge and the data register
  // loads at the next, then holds until the next read.
  logic request_valid = 1'b0;
  logic [6:0] request_address = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= read_valid;
      request_address <= read_address;
      if (request_valid)
        read_data <= samples[request_address];
    end
  end

  // run bookkeeping
  bit judge = 1'b0;
  int ready_gap_max = 7;
  int ready_wait = 0;
  bit seen [CHIPS];
  int taps_taken = 0;
  int reads = 0;
  int reading_cycles = 0;
  int reading_intervals = 0;
  int done_pulses = 0;
  logic reading_prev = 1'b0;

  function automatic void check_tap(int shift, logic [255:0] data);
    if (seen[shift])
      fail($sformatf("shift %0d delivered twice", shift));
    seen[shift] = 1'b1;
    for (int a = 0; a < 8; a++) begin
      if (data[32 * a +: 32] !== taps[shift][32 * a +: 32]) begin
        fail($sformatf("shift %0d antenna %0d: got I %0d Q %0d, expected I %0d Q %0d", shift, a,
                       $signed(data[32 * a + 16 +: 16]), $signed(data[32 * a +: 16]),
                       $signed(taps[shift][32 * a + 16 +: 16]), $signed(taps[shift][32 * a +: 16])));
      end
    end
  endfunction

  always @(posedge clk) begin
    if (judge) begin
      if (read_valid) begin
        reads++;
        if (!reading)
          fail("read_valid while reading is 0");
      end
      if (reading) begin
        reading_cycles++;
        if (!reading_prev)
          reading_intervals++;
      end
      if (tap_valid && tap_ready) begin
        if (done_pulses != 0)
          fail("tap after done");
        check_tap(int'(tap_shift), tap_data);
        taps_taken++;
        ready_wait = ready_gap_max > 0 ? $urandom_range(0, ready_gap_max) : 0;
      end
      if (done) begin
        done_pulses++;
        if (taps_taken != CHIPS)
          fail($sformatf("done after %0d taps", taps_taken));
      end
    end
    reading_prev = reading;
  end

  // tap_ready drops for a few cycles after each tap, at most the profile unit's pace
  always @(negedge clk) begin
    if (ready_gap_max < 0) begin
      tap_ready = 1'b1;
    end else if (ready_wait > 0) begin
      tap_ready = 1'b0;
      ready_wait--;
    end else begin
      tap_ready = 1'b1;
    end
  end

  task automatic correlate(int gap_max, string what);
    int cycles;
    ready_gap_max = gap_max;
    ready_wait = 0;
    foreach (seen[i])
      seen[i] = 1'b0;
    taps_taken = 0;
    reads = 0;
    reading_cycles = 0;
    reading_intervals = 0;
    done_pulses = 0;

    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 0;
    while (done_pulses == 0 && cycles < RUN_TIMEOUT_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    repeat (20) @(negedge clk);

    if (done_pulses != 1)
      fail($sformatf("%s: %0d done pulses", what, done_pulses));
    if (taps_taken != CHIPS)
      fail($sformatf("%s: %0d of %0d taps delivered", what, taps_taken, CHIPS));
    if (reads != PASSES * CHIPS)
      fail($sformatf("%s: %0d sample reads, expected %0d", what, reads, PASSES * CHIPS));
    if (reading_intervals != 1)
      fail($sformatf("%s: reading rose %0d times", what, reading_intervals));
    if (reading || read_valid || tap_valid)
      fail($sformatf("%s: still reading or sending after done", what));
    $display("%s: %0d taps, %0d reads, reading for %0d cycles, done after %0d cycles", what, taps_taken, reads,
             reading_cycles, cycles);
  endtask

  initial begin
    if (!file_exists({CASE_FOLDER, "/samples.hex"}) || !file_exists({CASE_FOLDER, "/code.hex"})
        || !file_exists({CASE_FOLDER, "/taps.hex"})) begin
      fail($sformatf("case files missing in %s", CASE_FOLDER));
      finish_run();
    end
    $readmemh({CASE_FOLDER, "/samples.hex"}, samples);
    $readmemh({CASE_FOLDER, "/code.hex"}, code_file);
    $readmemh({CASE_FOLDER, "/taps.hex"}, taps);
    read_data = {$urandom, $urandom, $urandom, $urandom};

    #0.2;
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    code = code_file[0];
    repeat (5) @(negedge clk);
    judge = 1'b1;

    correlate(7, "run with stalls of up to 7 cycles");
    correlate(2, "run with stalls of up to 2 cycles");
    correlate(-1, "run with tap_ready held at 1");
    finish_run();
  end

  initial begin
    #(3 * RUN_TIMEOUT_CYCLES * 7.3 + 10000.0);
    fail("watchdog");
    finish_run();
  end
endmodule
