// Release 1.2's control port, kept unchanged below this line as the faulty input of make control-skew-fails
// Register port crossing from ctrl_clk into the core.
// The pins are registered on ctrl_clk, and the request level crosses into the core through a synchronizer.
// The core samples address and data only once it sees the request, makes one register access, holds the
// read data and returns an acknowledge that crosses back the same way. The core side is cleared only by the
// control reset, so a core reset delays a transfer but never breaks one.
module control_port (
  // Control domain
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        ctrl_req,
  input  logic        ctrl_write,
  input  logic [7:0]  ctrl_addr,
  input  logic [31:0] ctrl_wdata,
  output logic        ctrl_ack,
  output logic [31:0] ctrl_rdata,

  // Core domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctrl_clear,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // Pin registers
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_wdata;
  logic        acknowledge_ctrl;
  logic        core_acknowledge;
  logic [31:0] core_rdata;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
    end else begin
      request <= ctrl_req;
      request_write <= ctrl_write;
      request_address <= ctrl_addr;
      request_wdata <= ctrl_wdata;
    end
  end

  sync_bit #(.STAGES(2)) u_acknowledge_sync (
    .clk   (ctrl_clk),
    .rst_n (ctrl_rst_n),
    .d     (core_acknowledge),
    .q     (acknowledge_ctrl)
  );

  // Read data is taken in the cycle the acknowledge rises, when the core copy has long been stable
  logic rdata_clk;

  // Each gate also opens while its reset is held. A reset that is already low when simulation
  // starts has no edge, and the registers behind a closed gate would keep their start values.
  clock_gate u_rdata_gate (
    .clk         (ctrl_clk),
    .enable      ((acknowledge_ctrl & ~ctrl_ack) | ~ctrl_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      ctrl_ack <= 1'b0;
    end else begin
      ctrl_ack <= acknowledge_ctrl;
    end
  end

  always_ff @(posedge rdata_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      ctrl_rdata <= '0;
    end else begin
      ctrl_rdata <= core_rdata;
    end
  end

  // Core side request
  // The synchronizer has no reset of its own. The control reset clears request, so the chain empties
  // within two core cycles while ctrl_clear is still high.
  logic request_core;
  logic core_running;

  sync_bit #(.STAGES(2)) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_core)
  );

  // Registered copy of the core reset, so that requests wait while it is active
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // Handshake
  // An access that meets a core reset is not acknowledged and is made again once the reset ends, since
  // the register file may have missed it.
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  // access alone also clears on the core reset, so that no stray access reaches the registers at power-up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= ~ctrl_clear & (state == IDLE) & request_core & core_running;
    end
  end

  // Access and read data registers, clocked when they are cleared or taken
  logic access_take;
  logic rdata_take;
  logic access_clk;
  logic core_rdata_clk;

  assign access_take = (state == IDLE) & request_core & core_running;
  assign rdata_take  = (state == ACCESS) & core_running;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (ctrl_clear | access_take),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  clock_gate u_core_rdata_gate (
    .clk         (clk),
    .enable      (ctrl_clear | rdata_take),
    .test_enable (scan_en),
    .gated_clk   (core_rdata_clk)
  );

  always_ff @(posedge access_clk) begin
    if (ctrl_clear) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
    end
  end

  always_ff @(posedge core_rdata_clk) begin
    if (ctrl_clear) begin
      core_rdata <= '0;
    end else begin
      core_rdata <= access_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_clear) begin
      state <= IDLE;
      core_acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_core & core_running) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (core_running) begin
            state <= ACKNOWLEDGE;
            core_acknowledge <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (!request_core) begin
            state <= IDLE;
            core_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
