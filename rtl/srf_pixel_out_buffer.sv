module srf_pixel_out_buffer #(
  parameter int WIDTH  = 32,
  parameter int SPARES = 1
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic                                        push,
  input  logic [WIDTH-1:0]                            push_data,
  output logic                                        out_valid,
  input  logic                                        out_ready,
  output logic [WIDTH-1:0]                            out_data,

  // the same loads for the data lanes kept beside the banks
  output logic [SPARES-1:0]                           lane_spare_load,
  output logic [((SPARES > 1) ? $clog2(SPARES) : 1)-1:0] lane_spare_read,
  output logic                                        lane_from_spare,
  output logic                                        lane_out_load
);

  localparam int INDEX = (SPARES > 1) ? $clog2(SPARES) : 1;

  logic [INDEX-1:0] spare_write;
  logic [INDEX-1:0] spare_read;
  logic [INDEX:0]   spares;
  logic             out_free;
  logic             out_load;
  logic             from_spare;
  logic             to_spare;

  // the output loads only when empty, so out_ready reaches no wide logic
  assign out_free = ~out_valid;
  assign from_spare = out_free & (spares != '0);
  assign out_load = out_free & ((spares != '0) | push);
  assign to_spare = push & ~(out_free & (spares == '0));

  for (genvar e = 0; e < SPARES; e++) begin : g_spare_load
    assign lane_spare_load[e] = to_spare & (spare_write == INDEX'(e));
  end

  assign lane_spare_read = spare_read;
  assign lane_from_spare = from_spare;
  assign lane_out_load = out_load;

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

  srf_pixel_out_lane #(
    .WIDTH  (WIDTH),
    .SPARES (SPARES)
  ) u_lane (
    .clk        (clk),
    .scan_en    (scan_en),
    .spare_load (lane_spare_load),
    .spare_read (spare_read),
    .from_spare (from_spare),
    .out_load   (out_load),
    .push_data  (push_data),
    .out_data   (out_data)
  );

endmodule
