module srf_program_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ram_quiet,
  input  logic        scan_en,

  input  logic        fetch_valid,
  input  logic [8:0]  fetch_address,
  output logic [31:0] fetch_data,

  input  logic        vfetch_valid,
  input  logic [8:0]  vfetch_address,
  output logic        vfetch_taken,
  output logic [31:0] vfetch_data,

  input  logic        prog_request,
  input  logic        prog_write,
  input  logic [8:0]  prog_address,
  input  logic [31:0] prog_write_data,
  output logic        prog_done,
  output logic [31:0] prog_read_data
);

  logic        host_pending;
  logic        host_issue;
  logic        host_issued;
  logic        port_0_enable;
  logic        port_0_write;
  logic [8:0]  port_0_address;
  logic [31:0] port_0_data;
  logic        read_clock;

  // host access waits for a cycle without pixel fetch
  assign host_issue = host_pending && !fetch_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_issued <= 1'b0;
      prog_done <= 1'b0;
    end else begin
      host_pending <= prog_request || (host_pending && fetch_valid);
      host_issued <= host_issue;
      prog_done <= host_issued;
    end
  end

  // port 0, pixel fetch first
  assign port_0_enable = fetch_valid || host_issue;
  assign port_0_write = !fetch_valid && prog_write;
  assign port_0_address = fetch_valid ? fetch_address : prog_address;

  // a prefetch of the word that a host write presents in this cycle is refused,
  // so the macro never reads and writes one address together
  assign vfetch_taken = !(host_issue && prog_write && prog_address == vfetch_address);

  srf_sram_512x32 u_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .quiet         (ram_quiet),
    .p0_enable     (port_0_enable),
    .p0_write      (port_0_write),
    .p0_mask       (4'hf),
    .p0_address    (port_0_address),
    .p0_write_data (prog_write_data),
    .p0_read_data  (port_0_data),
    .p1_enable     (vfetch_valid && vfetch_taken),
    .p1_address    (vfetch_address),
    .p1_read_data  (vfetch_data)
  );

  assign fetch_data = port_0_data;

  // host read data
  srf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (host_issued),
    .scan_en     (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    prog_read_data <= port_0_data;
  end

endmodule
