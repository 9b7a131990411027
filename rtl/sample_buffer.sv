// Midamble sample memory, one SRAM per lane (u_sample0 holds antennas 0 to 3, u_sample1 antennas 4 to 7)
module sample_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Lane 0 writes
  input  logic         lane0_write_valid,
  input  logic [7:0]   lane0_write_address,
  input  logic [1:0]   lane0_write_antenna,
  input  logic [15:0]  lane0_write_data,

  // Lane 1 writes
  input  logic         lane1_write_valid,
  input  logic [7:0]   lane1_write_address,
  input  logic [1:0]   lane1_write_antenna,
  input  logic [15:0]  lane1_write_data,

  // Processing reads
  input  logic         read_valid,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,
  output logic         overrun
);

  // A lane write takes its memory, and a read that meets it is not done there
  logic [7:0]  sample0_address;
  logic [63:0] sample0_wmask;
  logic [7:0]  sample1_address;
  logic [63:0] sample1_wmask;

  assign sample0_address = lane0_write_valid ? lane0_write_address : read_address;
  assign sample1_address = lane1_write_valid ? lane1_write_address : read_address;

  // The lane mask is a shift rather than a variable part-select on the left side, because Yosys writes
  // that part-select out with a negative base, which Verilator evaluates wrongly.
  assign sample0_wmask = 64'hFFFF << {lane0_write_antenna, 4'd0};
  assign sample1_wmask = 64'hFFFF << {lane1_write_antenna, 4'd0};

  sram_256x64 u_sample0 (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en (scan_en),
    .enable (lane0_write_valid | read_valid),
    .write  (lane0_write_valid),
    .addr   (sample0_address),
    .wdata  ({4{lane0_write_data}}),
    .wmask  (sample0_wmask),
    .rdata  (read_data[63:0])
  );

  sram_256x64 u_sample1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en (scan_en),
    .enable (lane1_write_valid | read_valid),
    .write  (lane1_write_valid),
    .addr   (sample1_address),
    .wdata  ({4{lane1_write_data}}),
    .wmask  (sample1_wmask),
    .rdata  (read_data[127:64])
  );

  // Collision flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= read_valid & (lane0_write_valid | lane1_write_valid);
    end
  end

endmodule
