// APB slave in front of the register bank, which lives in the core clock domain. The
// APB side holds the access and raises a request, the core side performs it once,
// holds the response and raises an acknowledge, and each of the two crosses through
// a two-flop synchronizer. The handshake is four-phase, so a new request waits until
// the acknowledge of the previous one has fallen.

module nsd_apb_bridge (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        core_alive_pclk,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        core_rst_n,
  output logic        request_valid,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,
  input  logic [31:0] response_read_data,
  input  logic        response_error
);

  logic        request_pclk;
  logic        acknowledge;
  logic        acknowledge_pclk;
  logic [31:0] read_data_held;
  logic        error_held;

  // APB side

  logic access_idle;
  logic access_refused;
  logic access_start;
  logic access_done;
  logic access_lost;

  // No reset here, so that after presetn the APB side sees the real acknowledge
  // and waits for it to fall before it raises a new request.
  nsd_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_pclk)
  );

  // The access starts on psel alone, so that one whose setup cycle fell inside the
  // reset release still completes. While the APB side sees the core in reset (through
  // u_core_alive, two pclk edges after rst_n falls or rises) it ends at once.
  assign access_idle = ~request_pclk & ~pready;
  assign access_refused = access_idle & psel & ~core_alive_pclk;
  assign access_start = access_idle & psel & core_alive_pclk & ~acknowledge_pclk;
  assign access_done = request_pclk & acknowledge_pclk;
  assign access_lost = request_pclk & ~acknowledge_pclk & ~core_alive_pclk;

  // held access, without reset so that presetn cannot change a request in flight
  always_ff @(posedge pclk) begin
    if (access_start) begin
      request_address <= paddr;
      request_write <= pwrite;
      request_write_data <= pwdata;
    end
  end

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      request_pclk <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      if (access_start)
        request_pclk <= 1'b1;
      else if (access_done | access_lost)
        request_pclk <= 1'b0;
      pready <= access_refused | access_done | access_lost;
      pslverr <= access_refused | access_lost | (access_done & error_held);
    end
  end

  always_ff @(posedge pclk) begin
    if (access_done)
      prdata <= read_data_held;
  end

  // core side

  logic request_core;
  logic request_seen;
  logic response_phase;

  nsd_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_pclk),
    .q     (request_core)
  );

  assign request_valid = request_core & ~request_seen;

  // The acknowledge is raised only while the request is still up, so a request cut
  // short by presetn leaves no stray acknowledge behind.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      response_phase <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_core;
      response_phase <= request_valid;
      acknowledge <= request_core & (response_phase | acknowledge);
    end
  end

  always_ff @(posedge clk) begin
    if (response_phase) begin
      read_data_held <= response_read_data;
      error_held <= response_error;
    end
  end

endmodule
