module srf_vertex_const (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ram_quiet,
  input  logic         scan_en,

  // read at the pick
  input  logic         read_enable,
  input  logic [7:0]   read_index,
  input  logic         read_load,
  output logic [127:0] constant,

  // host access
  input  logic         const_request,
  input  logic         const_write,
  input  logic [9:0]   const_address,
  input  logic [31:0]  const_write_data,
  output logic         const_done,
  output logic [31:0]  const_read_data
);

  logic        host_busy;
  logic        host_write;
  logic        host_ram;
  logic [8:0]  host_word;
  logic [31:0] host_data;
  logic        host_reading;
  logic        host_read_ram;
  logic        host_finish;

  logic [31:0] port0_data [2];
  logic [31:0] port1_data [2];

  // host request, port 0 of one RAM in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy <= 1'b0;
      host_reading <= 1'b0;
      host_finish <= 1'b0;
      const_done <= 1'b0;
    end else begin
      host_busy <= const_request;
      host_reading <= host_busy & ~host_write;
      host_finish <= host_busy;
      const_done <= host_finish;
    end
  end

  logic host_clock;

  srf_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (const_request),
    .scan_en     (scan_en),
    .gated_clock (host_clock)
  );

  always_ff @(posedge host_clock) begin
    host_write <= const_write;
    host_ram <= const_address[1];
    host_word <= {const_address[9:2], const_address[0]};
    host_data <= const_write_data;
  end

  always_ff @(posedge clk) begin
    if (host_busy) begin
      host_read_ram <= host_ram;
    end
  end

  // constant k, x and y in words 2k and 2k+1 of RAM 0, z and w in RAM 1
  logic       host_ram_0;
  logic       host_ram_1;
  logic [8:0] port0_address;

  assign host_ram_0 = host_busy & ~host_ram;
  assign host_ram_1 = host_busy & host_ram;
  assign port0_address = host_busy ? host_word : {read_index, 1'b0};

  srf_sram_512x32 u_ram_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .quiet         (ram_quiet),
    .p0_enable     (host_ram_0 | read_enable),
    .p0_write      (host_ram_0 & host_write),
    .p0_mask       (4'hf),
    .p0_address    (port0_address),
    .p0_write_data (host_data),
    .p0_read_data  (port0_data[0]),
    .p1_enable     (read_enable),
    .p1_address    ({read_index, 1'b1}),
    .p1_read_data  (port1_data[0])
  );

  srf_sram_512x32 u_ram_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .quiet         (ram_quiet),
    .p0_enable     (host_ram_1 | read_enable),
    .p0_write      (host_ram_1 & host_write),
    .p0_mask       (4'hf),
    .p0_address    (port0_address),
    .p0_write_data (host_data),
    .p0_read_data  (port0_data[1]),
    .p1_enable     (read_enable),
    .p1_address    ({read_index, 1'b1}),
    .p1_read_data  (port1_data[1])
  );

  // constant register, loaded at issue
  logic constant_clock;

  srf_clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (read_load),
    .scan_en     (scan_en),
    .gated_clock (constant_clock)
  );

  always_ff @(posedge constant_clock) begin
    constant <= {port1_data[1], port0_data[1], port1_data[0], port0_data[0]};
  end

  // host read data
  logic read_data_clock;

  srf_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (host_reading),
    .scan_en     (scan_en),
    .gated_clock (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    const_read_data <= port0_data[host_read_ram];
  end

endmodule
