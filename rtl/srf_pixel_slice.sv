module srf_pixel_slice (
  input  logic         clk,
  input  logic         scan_en,

  // own bank's read registers
  input  logic [95:0]  read_data,
  input  logic [95:0]  port0_read_data,

  // quad input
  input  logic         input_load,
  input  logic [95:0]  rq_data,

  // operand beats
  input  logic         operand_src0_load,
  input  logic         operand_upper_load,
  input  logic         operand_beat_load,
  input  logic         operand_beat_first,
  input  logic         operand_src2_valid,
  input  logic         operand_port_load,
  output logic [143:0] pa_op_data,

  // results and the write-back queue
  input  logic         result_beat_load,
  input  logic         result_hold_load,
  input  logic [47:0]  pa_res_data,
  input  logic [3:0]   queue_load,
  input  logic [1:0]   queue_read,

  // texture coordinate and texel beats
  input  logic         coord_high,
  output logic [35:0]  coord_beat,
  input  logic         texel_beat_load,
  input  logic         texel_assemble_load,
  input  logic [31:0]  texel_beat,
  input  logic         texel_load,

  // export
  input  logic         export_spare_load,
  input  logic         export_from_spare,
  input  logic         export_out_load,
  output logic [63:0]  rop_data,

  // port 0 write data
  input  logic         write_queue,
  input  logic         write_texel,
  output logic [95:0]  write_data
);

  // quad input
  logic [95:0] input_data;
  logic        input_clock;

  srf_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .scan_en     (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= rq_data;
  end

  // operand staging
  logic [95:0]  src0;
  logic [95:0]  upper;
  logic [47:0]  src2_low;
  logic [47:0]  src2_high;
  logic [143:0] beat;
  logic         src0_clock;
  logic         upper_clock;
  logic         beat_clock;
  logic         port_clock;

  assign src2_low = operand_src2_valid ? port0_read_data[47:0] : 48'd0;
  assign src2_high = operand_src2_valid ? port0_read_data[95:48] : 48'd0;

  srf_clock_gate u_src0_gate (
    .clk         (clk),
    .enable      (operand_src0_load),
    .scan_en     (scan_en),
    .gated_clock (src0_clock)
  );

  always_ff @(posedge src0_clock) begin
    src0 <= read_data;
  end

  srf_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (operand_upper_load),
    .scan_en     (scan_en),
    .gated_clock (upper_clock)
  );

  always_ff @(posedge upper_clock) begin
    upper <= {src2_high, read_data[95:48]};
  end

  srf_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (operand_beat_load),
    .scan_en     (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (operand_beat_first) begin
      beat <= {src2_low, read_data[47:0], src0[47:0]};
    end else begin
      beat <= {upper, src0[95:48]};
    end
  end

  srf_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (operand_port_load),
    .scan_en     (scan_en),
    .gated_clock (port_clock)
  );

  always_ff @(posedge port_clock) begin
    pa_op_data <= beat;
  end

  // result beats, x and y from beat 0, z and w from beat 1
  logic [47:0] result_beat;
  logic [47:0] result_held;
  logic [95:0] result_data;
  logic        result_beat_clock;
  logic        result_held_clock;

  srf_clock_gate u_result_beat_gate (
    .clk         (clk),
    .enable      (result_beat_load),
    .scan_en     (scan_en),
    .gated_clock (result_beat_clock)
  );

  always_ff @(posedge result_beat_clock) begin
    result_beat <= pa_res_data;
  end

  srf_clock_gate u_result_held_gate (
    .clk         (clk),
    .enable      (result_hold_load),
    .scan_en     (scan_en),
    .gated_clock (result_held_clock)
  );

  always_ff @(posedge result_held_clock) begin
    result_held <= result_beat;
  end

  assign result_data = {result_beat, result_held};

  // write-back queue data
  logic [3:0][95:0] queue_data;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        entry_clock;
    logic [95:0] entry_data;

    srf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_load[e]),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= result_data;
    end

    assign queue_data[e] = entry_data;
  end

  // texture coordinates x, y and z, sent south in two beats
  assign coord_beat = coord_high ? read_data[71:36] : read_data[35:0];

  // texel return, x and y held until z and w arrive, then converted to FP24
  logic [31:0] texel_first;
  logic [63:0] return_data;
  logic [95:0] converted;
  logic [95:0] texel_data;
  logic        texel_first_clock;
  logic        return_clock;
  logic        texel_clock;

  srf_clock_gate u_texel_first_gate (
    .clk         (clk),
    .enable      (texel_beat_load),
    .scan_en     (scan_en),
    .gated_clock (texel_first_clock)
  );

  always_ff @(posedge texel_first_clock) begin
    texel_first <= texel_beat;
  end

  srf_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (texel_assemble_load),
    .scan_en     (scan_en),
    .gated_clock (return_clock)
  );

  always_ff @(posedge return_clock) begin
    return_data <= {texel_beat, texel_first};
  end

  for (genvar c = 0; c < 4; c++) begin : g_texel
    srf_fp16_to_fp24 u_convert (
      .half  (return_data[16*c +: 16]),
      .value (converted[24*c +: 24])
    );
  end

  srf_clock_gate u_texel_gate (
    .clk         (clk),
    .enable      (texel_load),
    .scan_en     (scan_en),
    .gated_clock (texel_clock)
  );

  always_ff @(posedge texel_clock) begin
    texel_data <= converted;
  end

  // export, converted to FP16
  logic [63:0] export_data;

  for (genvar c = 0; c < 4; c++) begin : g_export
    srf_fp24_to_fp16 u_convert (
      .value (read_data[24*c +: 24]),
      .half  (export_data[16*c +: 16])
    );
  end

  srf_pixel_out_lane #(
    .WIDTH  (64),
    .SPARES (1)
  ) u_export_lane (
    .clk        (clk),
    .scan_en    (scan_en),
    .spare_load (export_spare_load),
    .spare_read (1'b0),
    .from_spare (export_from_spare),
    .out_load   (export_out_load),
    .push_data  (export_data),
    .out_data   (rop_data)
  );

  // port 0 write data, chosen like the address
  always_comb begin
    write_data = input_data;
    if (write_queue) begin
      write_data = queue_data[queue_read];
    end else if (write_texel) begin
      write_data = texel_data;
    end
  end

endmodule
