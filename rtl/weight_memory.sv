// Weight memory: one 256x48 SRAM per antenna pair, shared by the clear command, the LMS engine and two
// narrow read ports (A for the profile unit, B for the streamer). The clear goes first, then the LMS
// engine, then A, then B, and a narrow port gets at most one bank per cycle. Both narrow ports share
// narrow_data, which holds the granted bank two cycles after the grant.
module weight_memory (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          lms_valid,
  input  logic          lms_write,
  input  logic [7:0]    lms_address,
  input  logic [191:0]  lms_wdata,
  output logic [191:0]  lms_rdata,

  input  logic          a_request,
  input  logic [7:0]    a_address,
  input  logic [1:0]    a_bank,
  output logic          a_grant,

  input  logic          b_request,
  input  logic [7:0]    b_address,
  input  logic [1:0]    b_bank,
  output logic          b_grant,

  output logic [47:0]   narrow_data,

  input  logic          clear_valid,
  input  logic [7:0]    clear_address
);

  // I = 256, Q = 0 for both antennas of the pair
  localparam logic [47:0] CLEAR_WORD = {12'd256, 12'd0, 12'd256, 12'd0};

  logic        wide_access;
  logic [1:0]  narrow_bank;
  logic [7:0]  narrow_address;
  logic [7:0]  address;
  logic [47:0] bank_rdata [4];
  logic [1:0]  bank_delay [2];

  // Arbitration
  assign wide_access    = clear_valid | lms_valid;
  assign a_grant        = a_request & ~wide_access;
  assign b_grant        = b_request & ~a_request & ~wide_access;
  assign narrow_bank    = a_request ? a_bank : b_bank;
  assign narrow_address = a_request ? a_address : b_address;

  always_comb begin
    if (clear_valid) begin
      address = clear_address;
    end else if (lms_valid) begin
      address = lms_address;
    end else begin
      address = narrow_address;
    end
  end

  // Bank controls
  logic [3:0]   bank_enable;
  logic         write;
  logic [191:0] wdata;

  assign write = clear_valid | (lms_valid & lms_write);
  assign wdata = clear_valid ? {4{CLEAR_WORD}} : lms_wdata;

  for (genvar k = 0; k < 4; k++) begin : g_enable
    assign bank_enable[k] = wide_access | ((a_grant | b_grant) & (narrow_bank == k));
  end

  // Banks, antenna pair k in bank k
  sram_256x48 u_weight0 (
    .clk   (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .enable(bank_enable[0]),
    .write (write),
    .addr  (address),
    .wdata (wdata[47:0]),
    .wmask ({48{1'b1}}),
    .rdata (bank_rdata[0])
  );

  sram_256x48 u_weight1 (
    .clk   (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .enable(bank_enable[1]),
    .write (write),
    .addr  (address),
    .wdata (wdata[95:48]),
    .wmask ({48{1'b1}}),
    .rdata (bank_rdata[1])
  );

  sram_256x48 u_weight2 (
    .clk   (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .enable(bank_enable[2]),
    .write (write),
    .addr  (address),
    .wdata (wdata[143:96]),
    .wmask ({48{1'b1}}),
    .rdata (bank_rdata[2])
  );

  sram_256x48 u_weight3 (
    .clk   (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .enable(bank_enable[3]),
    .write (write),
    .addr  (address),
    .wdata (wdata[191:144]),
    .wmask ({48{1'b1}}),
    .rdata (bank_rdata[3])
  );

  assign lms_rdata = {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};

  // Narrow read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_delay[0] <= 2'd0;
      bank_delay[1] <= 2'd0;
    end else begin
      if (a_grant | b_grant) begin
        bank_delay[0] <= narrow_bank;
      end
      bank_delay[1] <= bank_delay[0];
    end
  end

  assign narrow_data = bank_rdata[bank_delay[1]];

endmodule
