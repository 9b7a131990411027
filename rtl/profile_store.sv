// Profile memories of both carriers, shared by clear, profile unit and streamer in that priority order
module profile_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        profile_valid,
  input  logic        profile_write,
  input  logic        profile_carrier,
  input  logic [7:0]  profile_address,
  input  logic [63:0] profile_wdata,
  input  logic [63:0] profile_wmask,
  output logic [63:0] profile_rdata,

  input  logic        stream_valid,
  input  logic        stream_carrier,
  input  logic [7:0]  stream_address,
  output logic        stream_grant,
  output logic [63:0] stream_data,

  input  logic        clear_valid,
  input  logic [7:0]  clear_address
);

  logic [1:0]       enable;
  logic [1:0]       write;
  logic [1:0][7:0]  address;
  logic [1:0][63:0] wdata;
  logic [1:0][63:0] wmask;
  logic [1:0][63:0] rdata;

  // Arbitration per memory
  // The streamer only loses a memory that the clear or the profile unit uses in that cycle.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      enable[c] = 1'b0;
      write[c] = 1'b0;
      address[c] = stream_address;
      wdata[c] = '0;
      wmask[c] = '0;
      if (clear_valid) begin
        enable[c] = 1'b1;
        write[c] = 1'b1;
        address[c] = clear_address;
        wmask[c] = '1;
      end else if (profile_valid && profile_carrier == c[0]) begin
        enable[c] = 1'b1;
        write[c] = profile_write;
        address[c] = profile_address;
        wdata[c] = profile_wdata;
        wmask[c] = profile_wmask;
      end else if (stream_valid && stream_carrier == c[0]) begin
        enable[c] = 1'b1;
      end
    end
  end

  assign stream_grant = stream_valid & ~clear_valid & ~(profile_valid & (profile_carrier == stream_carrier));

  sram_256x64 u_profile0 (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en (scan_en),
    .enable (enable[0]),
    .write  (write[0]),
    .addr   (address[0]),
    .wdata  (wdata[0]),
    .wmask  (wmask[0]),
    .rdata  (rdata[0])
  );

  sram_256x64 u_profile1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en (scan_en),
    .enable (enable[1]),
    .write  (write[1]),
    .addr   (address[1]),
    .wdata  (wdata[1]),
    .wmask  (wmask[1]),
    .rdata  (rdata[1])
  );

  // Read data select, two cycles behind each requester's reads
  logic [1:0] profile_select;
  logic [1:0] stream_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_select <= '0;
      stream_select <= '0;
    end else begin
      if (profile_valid && !profile_write) begin
        profile_select[0] <= profile_carrier;
      end
      if (stream_grant) begin
        stream_select[0] <= stream_carrier;
      end
      profile_select[1] <= profile_select[0];
      stream_select[1] <= stream_select[0];
    end
  end

  assign profile_rdata = rdata[profile_select[1]];
  assign stream_data = rdata[stream_select[1]];

endmodule
