module srf_rop_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // export issue from the sequencer
  input  logic         issue_export,
  input  logic [6:0]   issue_slot,
  output logic [6:0]   header_slot,
  input  logic [31:0]  slot_header,
  output logic         export_space,

  // bank port 1 read registers, pixel p in [96p+95:96p]
  input  logic [383:0] read_data,

  // ROP
  output logic         rop_valid,
  input  logic         rop_ready,
  output logic [255:0] rop_data,
  output logic [31:0]  rop_quad
);

  localparam int EXPORTS = 2;

  logic [2:0]   export_stage;
  logic [1:0]   credits;
  logic [31:0]  header;
  logic         header_clock;
  logic [255:0] converted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      export_stage <= '0;
      credits <= 2'(EXPORTS);
    end else begin
      export_stage <= {export_stage[1:0], issue_export};
      credits <= credits - 2'(issue_export) + 2'(rop_valid & rop_ready);
    end
  end

  assign export_space = credits != 2'd0;

  // header one edge after issue, before the freed slot can be given out again
  always_ff @(posedge clk) begin
    if (issue_export) begin
      header_slot <= issue_slot;
    end
  end

  srf_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (export_stage[0]),
    .scan_en     (scan_en),
    .gated_clock (header_clock)
  );

  always_ff @(posedge header_clock) begin
    header <= slot_header;
  end

  for (genvar p = 0; p < 4; p++) begin : g_pixel
    for (genvar c = 0; c < 4; c++) begin : g_component
      srf_fp24_to_fp16 u_convert (
        .value (read_data[96*p + 24*c +: 24]),
        .half  (converted[64*p + 16*c +: 16])
      );
    end
  end

  srf_pixel_out_buffer #(
    .WIDTH  (288),
    .SPARES (EXPORTS - 1)
  ) u_export_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (export_stage[2]),
    .push_data ({header, converted}),
    .out_valid (rop_valid),
    .out_ready (rop_ready),
    .out_data  ({rop_quad, rop_data})
  );

endmodule
