module srf_pixel_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ram_quiet,
  input  logic        scan_en,

  // port 1, values for the next edge
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [95:0] read_data,

  // port 0, values for the next edge
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [3:0]  port0_mask,
  input  logic [8:0]  port0_address,
  input  logic [95:0] write_data,
  output logic [95:0] port0_read_data
);

  logic        p1_enable;
  logic [8:0]  p1_address;
  logic        p1_pending;
  logic        p0_enable;
  logic        p0_write;
  logic [11:0] p0_byte_mask;
  logic [8:0]  p0_address;
  logic [95:0] p0_write_data;
  logic        p0_pending;
  logic [11:0] byte_mask;
  logic [95:0] p1_raw;
  logic [95:0] p0_raw;
  logic        write_clock;
  logic        p1_data_clock;
  logic        p0_data_clock;

  // component c takes bytes 3c to 3c+2
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      byte_mask[b] = port0_mask[b / 3];
    end
  end

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_enable <= 1'b0;
      p1_pending <= 1'b0;
      p0_enable <= 1'b0;
      p0_write <= 1'b0;
      p0_pending <= 1'b0;
    end else begin
      p1_enable <= read_enable;
      p1_pending <= p1_enable;
      p0_enable <= port0_enable;
      p0_write <= port0_write;
      p0_pending <= p0_enable & ~p0_write;
    end
  end

  always_ff @(posedge clk) begin
    p1_address <= read_address;
    p0_address <= port0_address;
    p0_byte_mask <= byte_mask;
  end

  srf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (port0_write),
    .scan_en     (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    p0_write_data <= write_data;
  end

  // entry bits [32j+31:32j] in RAM j
  srf_sram_512x32 u_ram_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .quiet         (ram_quiet),
    .p0_enable     (p0_enable),
    .p0_write      (p0_write),
    .p0_mask       (p0_byte_mask[3:0]),
    .p0_address    (p0_address),
    .p0_write_data (p0_write_data[31:0]),
    .p0_read_data  (p0_raw[31:0]),
    .p1_enable     (p1_enable),
    .p1_address    (p1_address),
    .p1_read_data  (p1_raw[31:0])
  );

  srf_sram_512x32 u_ram_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .quiet         (ram_quiet),
    .p0_enable     (p0_enable),
    .p0_write      (p0_write),
    .p0_mask       (p0_byte_mask[7:4]),
    .p0_address    (p0_address),
    .p0_write_data (p0_write_data[63:32]),
    .p0_read_data  (p0_raw[63:32]),
    .p1_enable     (p1_enable),
    .p1_address    (p1_address),
    .p1_read_data  (p1_raw[63:32])
  );

  srf_sram_512x32 u_ram_2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .quiet         (ram_quiet),
    .p0_enable     (p0_enable),
    .p0_write      (p0_write),
    .p0_mask       (p0_byte_mask[11:8]),
    .p0_address    (p0_address),
    .p0_write_data (p0_write_data[95:64]),
    .p0_read_data  (p0_raw[95:64]),
    .p1_enable     (p1_enable),
    .p1_address    (p1_address),
    .p1_read_data  (p1_raw[95:64])
  );

  // read data, registered at the edge after the RAM latched the address
  srf_clock_gate u_p1_data_gate (
    .clk         (clk),
    .enable      (p1_pending),
    .scan_en     (scan_en),
    .gated_clock (p1_data_clock)
  );

  always_ff @(posedge p1_data_clock) begin
    read_data <= p1_raw;
  end

  srf_clock_gate u_p0_data_gate (
    .clk         (clk),
    .enable      (p0_pending),
    .scan_en     (scan_en),
    .gated_clock (p0_data_clock)
  );

  always_ff @(posedge p0_data_clock) begin
    port0_read_data <= p0_raw;
  end

endmodule
