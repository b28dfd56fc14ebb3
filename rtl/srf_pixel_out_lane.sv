module srf_pixel_out_lane #(
  parameter int WIDTH  = 32,
  parameter int SPARES = 1
) (
  input  logic                                        clk,
  input  logic                                        scan_en,
  input  logic [SPARES-1:0]                           spare_load,
  input  logic [((SPARES > 1) ? $clog2(SPARES) : 1)-1:0] spare_read,
  input  logic                                        from_spare,
  input  logic                                        out_load,
  input  logic [WIDTH-1:0]                            push_data,
  output logic [WIDTH-1:0]                            out_data
);

  logic [SPARES-1:0][WIDTH-1:0] spare;
  logic [WIDTH-1:0]             spare_head;
  logic                         out_clock;

  for (genvar e = 0; e < SPARES; e++) begin : g_spare
    logic             spare_clock;
    logic [WIDTH-1:0] entry;

    srf_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load[e]),
      .scan_en     (scan_en),
      .gated_clock (spare_clock)
    );

    always_ff @(posedge spare_clock) begin
      entry <= push_data;
    end

    assign spare[e] = entry;
  end

  if (SPARES == 1) begin : g_single
    assign spare_head = spare[0];
  end else begin : g_several
    assign spare_head = spare[spare_read];
  end

  srf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .scan_en     (scan_en),
    .gated_clock (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= from_spare ? spare_head : push_data;
  end

endmodule
