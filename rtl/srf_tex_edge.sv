module srf_tex_edge (
  input  logic         clk,
  input  logic         scan_en,

  // coordinate beats from the bank slices, pixel p in [36p+35:36p]
  input  logic         coord_first_load,
  input  logic [143:0] coord_beat,

  // request buffer loads from the texture path
  input  logic [1:0]   request_spare_load,
  input  logic         request_spare_read,
  input  logic         request_from_spare,
  input  logic         request_out_load,
  output logic [287:0] tx_req_coord,

  // texel return, sent to the slices in two beats
  input  logic         return_load,
  input  logic [255:0] tx_ret_data,
  input  logic         texel_beat_high,
  output logic [127:0] texel_beat
);

  // coordinate assembly
  logic [143:0] coord_first;
  logic [287:0] coord;
  logic         coord_clock;

  srf_clock_gate u_coord_gate (
    .clk         (clk),
    .enable      (coord_first_load),
    .scan_en     (scan_en),
    .gated_clock (coord_clock)
  );

  always_ff @(posedge coord_clock) begin
    coord_first <= coord_beat;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      coord[72*p +: 72] = {coord_beat[36*p +: 36], coord_first[36*p +: 36]};
    end
  end

  // the whole request goes into the buffer with its second beat
  srf_pixel_out_lane #(
    .WIDTH  (288),
    .SPARES (2)
  ) u_request_lane (
    .clk        (clk),
    .scan_en    (scan_en),
    .spare_load (request_spare_load),
    .spare_read (request_spare_read),
    .from_spare (request_from_spare),
    .out_load   (request_out_load),
    .push_data  (coord),
    .out_data   (tx_req_coord)
  );

  // return register, x and y of every pixel first, then z and w
  logic [255:0] return_data;
  logic         return_clock;

  srf_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_load),
    .scan_en     (scan_en),
    .gated_clock (return_clock)
  );

  always_ff @(posedge return_clock) begin
    return_data <= tx_ret_data;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      texel_beat[32*p +: 32] = texel_beat_high ? return_data[64*p + 32 +: 32] : return_data[64*p +: 32];
    end
  end

endmodule
