// Register port crossing from ctrl_clk into the core.
// The request level crosses into the core through a synchronizer, and the access it carries is held in
// registers that load only when a request starts while the core no longer sees the last one. The core makes
// one register access, takes the read data, and acknowledges once a clocked copy of its reset shows that the
// access was not cut by a core reset. The acknowledge crosses back the same way.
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

  // Request registers
  logic        request;
  logic        request_start;
  logic        request_clk;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_wdata;
  logic        request_core;
  logic        request_seen;
  logic        acknowledge_ctrl;
  logic        core_acknowledge;
  logic [31:0] core_rdata;

  // The core's view of the request comes back, so that a new request starts only once the core can no
  // longer take the last one. It reads as seen while the control reset is held, because the reset does not
  // reach the core's synchronizer.
  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_request_seen_sync (
    .clk   (ctrl_clk),
    .rst_n (ctrl_rst_n),
    .d     (request_core),
    .q     (request_seen)
  );

  assign request_start = ctrl_req & ~request & ~request_seen;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= ctrl_req & (request | ~request_seen);
    end
  end

  // Direction, address and data have no reset. They load as the request rises and hold until the next
  // request starts, so a control reset never changes them while the core may take them.
  clock_gate u_request_gate (
    .clk         (ctrl_clk),
    .enable      (request_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= ctrl_write;
    request_address <= ctrl_addr;
    request_wdata <= ctrl_wdata;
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
  logic core_running;
  logic running;

  sync_bit #(.STAGES(2)) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_core)
  );

  // Core reset seen by the handshake
  // core_running clears as the core reset is asserted. The handshake reads it only through running, a
  // clocked copy, so that its state decides on a reset in one register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    running <= core_running;
  end

  // Handshake
  // The read data is taken at the end of ACCESS. CONFIRM looks at running a cycle after that, so a core
  // reset that began before the data was taken, anywhere in the reset tree, sends the access back to IDLE.
  // It is made again once the reset ends, since the register file may have missed it. The acknowledge is
  // the state's top bit.
  typedef enum logic [2:0] {
    IDLE        = 3'b000,
    ACCESS      = 3'b001,
    SETTLE      = 3'b011,
    CONFIRM     = 3'b010,
    ACKNOWLEDGE = 3'b100
  } state_t;

  state_t state;
  logic   access_take;
  logic   rdata_take;

  assign access_take = (state == IDLE) & request_core & running;
  assign rdata_take  = (state == ACCESS);
  assign core_acknowledge = state[2];

  // access alone also clears on the core reset, so that no stray access reaches the registers at power-up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= ~ctrl_clear & access_take;
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (access_take) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state <= CONFIRM;
        end
        CONFIRM: begin
          state <= running ? ACKNOWLEDGE : IDLE;
        end
        default: begin
          if (!request_core) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Access and read data registers, clocked when they are cleared or taken
  logic access_clk;
  logic core_rdata_clk;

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

endmodule
