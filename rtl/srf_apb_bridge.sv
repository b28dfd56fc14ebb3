module srf_apb_bridge (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [15:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        host_request,
  output logic        host_write,
  output logic [15:0] host_address,
  output logic [31:0] host_write_data,
  input  logic        host_done,
  input  logic        host_error,
  input  logic [31:0] host_read_data
);

  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        ack_seen;
  logic        busy_seen;
  logic        alive_seen;
  logic        start;
  logic        start_access;
  logic        start_error;
  logic        complete;
  logic        abort;
  logic        request_clock;
  logic        rdata_clock;

  logic        request_seen;
  logic        busy;
  logic        ack;
  logic        alive;
  logic        capture;
  logic        respond;
  logic        response_error;
  logic [31:0] response_data;
  logic        capture_clock;
  logic        response_clock;

  // clk side state seen from pclk
  // these synchronizers have no reset, so they keep tracking the clk side while
  // presetn is low and are correct in the first cycle after its release
  srf_sync #(.WIDTH(3)) u_status_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     ({ack, busy, alive}),
    .q     ({ack_seen, busy_seen, alive_seen})
  );

  // pclk side control
  // a new request waits until the clk side has closed the last handshake, which
  // also covers a request abandoned by presetn
  assign start = apb_sel & apb_enable & ~apb_ready & ~request & ~busy_seen & ~ack_seen;
  assign start_access = start & alive_seen;
  assign start_error = start & ~alive_seen;
  assign complete = request & ack_seen & alive_seen;
  assign abort = request & ~alive_seen;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      request <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
    end else begin
      request <= start_access | (request & ~complete & ~abort);
      apb_ready <= start_error | complete | abort;
      apb_slverr <= start_error | abort | (complete & response_error);
    end
  end

  // request payload, held until the next start
  srf_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (start_access),
    .scan_en     (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= apb_write;
    request_address <= apb_addr;
    request_data <= apb_wdata;
  end

  // read data
  srf_clock_gate u_rdata_gate (
    .clk         (pclk),
    .enable      (complete),
    .scan_en     (scan_en),
    .gated_clock (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    apb_rdata <= response_data;
  end

  // request seen from clk
  srf_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // clk side handshake
  assign capture = request_seen & ~busy;
  assign respond = busy & ~ack & host_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_request <= 1'b0;
      busy <= 1'b0;
      ack <= 1'b0;
      alive <= 1'b0;
    end else begin
      host_request <= capture;
      busy <= capture | (busy & ~(ack & ~request_seen));
      ack <= respond | (ack & request_seen);
      alive <= 1'b1;
    end
  end

  // payload copy in clk
  srf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .scan_en     (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    host_write <= request_write;
    host_address <= request_address;
    host_write_data <= request_data;
  end

  // response, held while ack is high
  srf_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .scan_en     (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_error <= host_error;
    response_data <= host_read_data;
  end

endmodule
