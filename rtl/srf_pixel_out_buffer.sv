module srf_pixel_out_buffer #(
  parameter int WIDTH  = 32,
  parameter int SPARES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int INDEX = (SPARES > 1) ? $clog2(SPARES) : 1;

  logic [SPARES-1:0][WIDTH-1:0] spare;
  logic [INDEX-1:0]             spare_write;
  logic [INDEX-1:0]             spare_read;
  logic [INDEX:0]               spares;
  logic                         out_free;
  logic                         out_load;
  logic                         from_spare;
  logic                         to_spare;
  logic                         out_clock;
  logic [WIDTH-1:0]             spare_head;

  // the output loads only when empty, so out_ready reaches no wide logic
  assign out_free = ~out_valid;
  assign from_spare = out_free & (spares != '0);
  assign out_load = out_free & ((spares != '0) | push);
  assign to_spare = push & ~(out_free & (spares == '0));

  for (genvar e = 0; e < SPARES; e++) begin : g_spare
    logic             spare_clock;
    logic [WIDTH-1:0] entry;

    srf_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (to_spare & (spare_write == INDEX'(e))),
      .scan_en     (scan_en),
      .gated_clock (spare_clock)
    );

    always_ff @(posedge spare_clock) begin
      entry <= push_data;
    end

    assign spare[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_write <= '0;
      spare_read <= '0;
      spares <= '0;
      out_valid <= 1'b0;
    end else begin
      if (to_spare) begin
        spare_write <= (spare_write == INDEX'(SPARES - 1)) ? '0 : spare_write + 1'b1;
      end
      if (from_spare) begin
        spare_read <= (spare_read == INDEX'(SPARES - 1)) ? '0 : spare_read + 1'b1;
      end
      spares <= spares + (INDEX+1)'(to_spare) - (INDEX+1)'(from_spare);
      if (out_load) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  srf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .scan_en     (scan_en),
    .gated_clock (out_clock)
  );

  if (SPARES == 1) begin : g_single
    assign spare_head = spare[0];
  end else begin : g_several
    assign spare_head = spare[spare_read];
  end

  always_ff @(posedge out_clock) begin
    out_data <= from_spare ? spare_head : push_data;
  end

endmodule
