// 256 x 48 single-port SRAM with registered read data
module sram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  input  logic [47:0] wmask,
  output logic [47:0] rdata
);

  logic [47:0] macro_dout;
  logic        read_pending;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (enable & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // Read data, clocked only in the cycle after a read
  logic read_clk;

  // Each gate also opens while its reset is held. A reset that is already low when simulation
  // starts has no edge, and the registers behind a closed gate would keep their start values.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable & ~write;
    end
  end

  // Macro output goes straight into rdata, nothing else in that cycle
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

endmodule
