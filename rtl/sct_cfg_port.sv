// Register port and handshake crossing

module sct_cfg_port (
  // cfg_clk side
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // core_clk side
  input  logic        clk,
  input  logic        rst,
  output logic        reg_access,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic        request_in;
  logic        write_held;
  logic [7:0]  addr_held;
  logic [31:0] wdata_held;
  logic        request;
  logic        core_ready;
  logic        core_ack_seen;

  logic        core_active;
  logic        core_request_seen;
  logic        core_ack;
  logic [31:0] core_rdata;

  // Register the request at the pin
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_in <= 1'b0;
    end else begin
      request_in <= cfg_req;
    end
  end

  // Hold the access while it is forwarded
  always_ff @(posedge cfg_clk) begin
    if (!request) begin
      write_held <= cfg_write;
      addr_held <= cfg_addr;
      wdata_held <= cfg_wdata;
    end
  end

  // Synchronize core status and acknowledge into cfg_clk
  sct_sync u_core_ready_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (core_active),
    .q   (core_ready)
  );

  sct_sync u_ack_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (core_ack),
    .q   (core_ack_seen)
  );

  // Run the host handshake
  // A request is withdrawn while the core is in reset and raised again
  // afterwards, because the core side lost it. Both synchronizers leave
  // reset together, so a ready core also means a valid acknowledge level.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else if (!core_ready) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else if (request) begin
      if (core_ack_seen) begin
        request <= 1'b0;
        cfg_ack <= 1'b1;
      end
    end else if (cfg_ack) begin
      if (!request_in) begin
        cfg_ack <= 1'b0;
      end
    end else if (request_in && !core_ack_seen) begin
      request <= 1'b1;
    end
  end

  // Capture read data under the acknowledge
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_rdata <= '0;
    end else if (request && core_ack_seen) begin
      cfg_rdata <= core_rdata;
    end
  end

  // Report the core out of reset
  always_ff @(posedge clk) begin
    if (rst) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  // Synchronize the request into core_clk
  sct_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (core_request_seen)
  );

  // Perform the access once per request
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_access <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      reg_access <= core_request_seen && !core_ack && !reg_access;
      if (reg_access) begin
        core_ack <= 1'b1;
      end else if (!core_request_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  // Take the held access across
  always_ff @(posedge clk) begin
    if (core_request_seen && !core_ack && !reg_access) begin
      reg_write <= write_held;
      reg_addr <= addr_held;
      reg_wdata <= wdata_held;
    end
  end

  // Return read data, zero for a write
  always_ff @(posedge clk) begin
    if (reg_access) begin
      core_rdata <= reg_write ? '0 : reg_rdata;
    end
  end

endmodule
