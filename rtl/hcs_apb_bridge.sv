// APB bridge
module hcs_apb_bridge
  import hcs_pkg::*;
(
  // APB side, pclk domain
  input  logic                          pclk,
  input  logic                          apb_rst,
  input  logic                          apb_rst_next,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // Register side, core domain
  input  logic                          clk,
  input  logic                          core_rst,
  output logic                          ra_valid,
  output logic                          ra_write,
  output logic [11:0]                   ra_addr,
  output logic [31:0]                   ra_wdata,
  input  logic [31:0]                   ra_rdata,
  input  logic                          ra_err
);

  // pclk domain
  logic bridge_rst;
  logic ready;
  logic access;
  logic start;
  logic refuse;
  logic finish;
  logic request;
  logic acknowledge_seen;
  logic core_down;
  logic hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;

  // Core domain
  logic request_seen;
  logic request_taken;
  logic request_rise;
  logic access_pending;
  logic acknowledge;
  logic answer_error;
  logic [31:0] answer_data;

  // Synchronize each direction
  hcs_sync u_acknowledge_sync (
    .clk(pclk),
    .d  (acknowledge),
    .q  (acknowledge_seen)
  );

  hcs_sync u_core_reset_sync (
    .clk(pclk),
    .d  (core_rst),
    .q  (core_down)
  );

  hcs_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  // Reset the bridge from the edge after the synchronized pin falls, and hide a completion that
  // was registered at that edge. Otherwise a handshake cut by a one-edge reset completes inside
  // the access phase of the master's first transfer after the reset, with the old answer.
  assign bridge_rst = apb_rst || apb_rst_next;
  assign apb_pready = ready && !apb_rst_next;

  // Start an access only once the previous acknowledge has fallen
  assign access = apb_psel && apb_penable && !ready;
  assign start = access && !bridge_rst && !request && !acknowledge_seen && !core_down;
  assign refuse = access && !request && core_down;
  assign finish = request && acknowledge_seen;

  // Hold the access while the request is up. The bridge has no scan enable, so its load
  // enables are multiplexers rather than clock gates, which would stop the scan shift.
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_write <= apb_pwrite;
      hold_addr <= apb_paddr;
      hold_wdata <= apb_pwdata;
    end
  end

  // Raise the request, then complete on its acknowledge
  always_ff @(posedge pclk) begin
    if (bridge_rst) begin
      request <= 1'b0;
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      ready <= refuse || finish;
      apb_pslverr <= refuse || (finish && answer_error);
    end
  end

  // Read data is zero except on a read's completion
  always_ff @(posedge pclk) begin
    apb_prdata <= finish && !hold_write ? answer_data : '0;
  end

  // Act on the request's rising edge only. The echo registers have no reset, so a core reset
  // never drops an acknowledge that the pclk side still waits for, nor repeats an access.
  assign request_rise = request_seen && !request_taken;

  always_ff @(posedge clk) begin
    request_taken <= request_seen;
    access_pending <= request_rise;
    acknowledge <= access_pending || (acknowledge && request_seen);
  end

  // Capture the held access into the core domain
  always_ff @(posedge clk) begin
    if (request_rise) begin
      ra_write <= hold_write;
      ra_addr <= hold_addr;
      ra_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ra_valid <= 1'b0;
    end else begin
      ra_valid <= request_rise;
    end
  end

  // Keep the answer stable while the acknowledge is up. An access that meets a core reset
  // answers with an error and zero data, because the reset has undone or skipped it.
  always_ff @(posedge clk) begin
    if (access_pending) begin
      answer_error <= !ra_valid || core_rst || ra_err;
      answer_data <= ra_valid && !core_rst && !ra_err ? ra_rdata : '0;
    end
  end

endmodule
