module srf_rop_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // export issue from the sequencer
  input  logic         issue_export,
  input  logic [31:0]  head_header,
  output logic         export_space,

  // ROP, with the data from the bank slices
  output logic         rop_valid,
  input  logic         rop_ready,
  output logic [31:0]  rop_quad,

  // loads of the slices' export lanes
  output logic         lane_spare_load,
  output logic         lane_from_spare,
  output logic         lane_out_load
);

  localparam int EXPORTS = 2;

  logic [2:0]   export_stage;
  logic [1:0]   credits;
  logic [31:0]  header_issued;
  logic [31:0]  header;
  logic         issued_clock;
  logic         header_clock;

  logic [1:0]   credits_next;

  assign credits_next = credits - 2'(issue_export) + 2'(rop_valid & rop_ready);

  // the space flag is registered with the count, so the issue does not wait for the compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      export_stage <= '0;
      credits <= 2'(EXPORTS);
      export_space <= 1'b1;
    end else begin
      export_stage <= {export_stage[1:0], issue_export};
      credits <= credits_next;
      export_space <= credits_next != 2'd0;
    end
  end

  // the export is the head of the header queue, which moves on at the issue edge
  srf_clock_gate u_issued_gate (
    .clk         (clk),
    .enable      (issue_export),
    .scan_en     (scan_en),
    .gated_clock (issued_clock)
  );

  always_ff @(posedge issued_clock) begin
    header_issued <= head_header;
  end

  srf_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (export_stage[0]),
    .scan_en     (scan_en),
    .gated_clock (header_clock)
  );

  always_ff @(posedge header_clock) begin
    header <= header_issued;
  end

  srf_pixel_out_buffer #(
    .WIDTH  (32),
    .SPARES (EXPORTS - 1)
  ) u_export_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (export_stage[2]),
    .push_data       (header),
    .out_valid       (rop_valid),
    .out_ready       (rop_ready),
    .out_data        (rop_quad),
    .lane_spare_load (lane_spare_load),
    .lane_spare_read (),
    .lane_from_spare (lane_from_spare),
    .lane_out_load   (lane_out_load)
  );

endmodule
