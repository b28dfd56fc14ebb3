module srf_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        quiet,
  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [3:0]  p0_mask,
  input  logic [8:0]  p0_address,
  input  logic [31:0] p0_write_data,
  output logic [31:0] p0_read_data,
  input  logic        p1_enable,
  input  logic [8:0]  p1_address,
  output logic [31:0] p1_read_data
);

  logic p0_select_n;
  logic p1_select_n;

  // both selects stay inactive during scan shift and one cycle ahead of reset
  assign p0_select_n = ~(p0_enable & ~scan_en & ~quiet);
  assign p1_select_n = ~(p1_enable & ~scan_en & ~quiet);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (p0_select_n),
    .web0   (~p0_write),
    .wmask0 (p0_mask),
    .addr0  (p0_address),
    .din0   (p0_write_data),
    .dout0  (p0_read_data),
    .clk1   (clk),
    .csb1   (p1_select_n),
    .addr1  (p1_address),
    .dout1  (p1_read_data)
  );

endmodule
