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
  output logic [31:0]  const_read_data,
  output logic         pick_block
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

  logic [31:0] held_x;
  logic [31:0] held_y;
  logic [31:0] held_z;
  logic [7:0]  held_index;
  logic [2:0]  held_valid;
  logic        commit_first;
  logic        commit_second;
  logic        commit_flush;

  // write decode
  logic       write_request;
  logic       write_w;
  logic       held_other;
  logic       hold_direct;
  logic       hold_after;
  logic       commit_start;
  logic       commit_follow;
  logic       commit_done;
  logic       index_write;
  logic [2:0] hold_write;

  assign write_request = const_request & const_write;
  assign write_w = const_address[1:0] == 2'd3;
  assign held_other = (|held_valid) & (held_index != const_address[9:2]);
  assign hold_direct = write_request & ~write_w & ~held_other;
  assign commit_start = write_request & (write_w | held_other);
  assign commit_follow = commit_second & commit_flush & write_w;
  assign hold_after = commit_second & commit_flush & ~write_w;
  assign commit_done = commit_second & ~commit_follow;
  assign index_write = (write_request & ~held_other) | (commit_second & commit_flush);

  for (genvar c = 0; c < 3; c++) begin : g_hold_write
    assign hold_write[c] = (hold_direct | hold_after) & (const_address[1:0] == 2'(c));
  end

  // port 0 is taken by a host read in the cycle after the request and by a
  // commit in its two cycles, and the pick one cycle ahead of each is blocked
  assign pick_block = (const_request & ~const_write) | commit_start | commit_first | commit_follow;

  // host request, port 0 of one RAM in the next cycle for a read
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
      const_done <= (host_finish & ~host_write) | hold_direct | commit_done;
    end
  end

  // commit, words 2k and then 2k+1 of both RAMs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_first <= 1'b0;
      commit_second <= 1'b0;
      commit_flush <= 1'b0;
      held_valid <= '0;
    end else begin
      commit_first <= commit_start | commit_follow;
      commit_second <= commit_first;
      commit_flush <= (commit_start & held_other) | (commit_flush & ~commit_second);
      held_valid <= (held_valid & ~{3{commit_second}}) | hold_write;
    end
  end

  // hold buffer
  logic held_x_clock;
  logic held_y_clock;
  logic held_z_clock;
  logic held_index_clock;

  srf_clock_gate u_held_x_gate (
    .clk         (clk),
    .enable      (hold_write[0]),
    .scan_en     (scan_en),
    .gated_clock (held_x_clock)
  );

  srf_clock_gate u_held_y_gate (
    .clk         (clk),
    .enable      (hold_write[1]),
    .scan_en     (scan_en),
    .gated_clock (held_y_clock)
  );

  srf_clock_gate u_held_z_gate (
    .clk         (clk),
    .enable      (hold_write[2]),
    .scan_en     (scan_en),
    .gated_clock (held_z_clock)
  );

  srf_clock_gate u_held_index_gate (
    .clk         (clk),
    .enable      (index_write),
    .scan_en     (scan_en),
    .gated_clock (held_index_clock)
  );

  // a word that waits for a flush is taken from the request inputs at the end of
  // the commit, because the bridge holds address and data until the access is done
  always_ff @(posedge held_x_clock) begin
    held_x <= const_write_data;
  end

  always_ff @(posedge held_y_clock) begin
    held_y <= const_write_data;
  end

  always_ff @(posedge held_z_clock) begin
    held_z <= const_write_data;
  end

  always_ff @(posedge held_index_clock) begin
    held_index <= const_address[9:2];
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
  logic        host_read;
  logic        host_ram_0;
  logic        host_ram_1;
  logic        commit_ram_0;
  logic        commit_ram_1;
  logic [8:0]  host_port_address;
  logic [8:0]  port0_address;
  logic [31:0] ram_0_write_data;
  logic [31:0] ram_1_write_data;

  assign host_read = host_busy & ~host_write;
  assign host_ram_0 = host_read & ~host_ram;
  assign host_ram_1 = host_read & host_ram;
  assign commit_ram_0 = (commit_first & held_valid[0]) | (commit_second & held_valid[1]);
  assign commit_ram_1 = (commit_first & held_valid[2]) | (commit_second & ~commit_flush);
  assign host_port_address = host_read ? host_word : {held_index, commit_second};
  assign port0_address = (host_read | commit_first | commit_second) ? host_port_address : {read_index, 1'b0};
  assign ram_0_write_data = commit_first ? held_x : held_y;
  assign ram_1_write_data = commit_first ? held_z : host_data;

  srf_sram_512x32 u_ram_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .quiet         (ram_quiet),
    .p0_enable     (host_ram_0 | commit_ram_0 | read_enable),
    .p0_write      (commit_ram_0),
    .p0_mask       (4'hf),
    .p0_address    (port0_address),
    .p0_write_data (ram_0_write_data),
    .p0_read_data  (port0_data[0]),
    .p1_enable     (read_enable),
    .p1_address    ({read_index, 1'b1}),
    .p1_read_data  (port1_data[0])
  );

  srf_sram_512x32 u_ram_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .quiet         (ram_quiet),
    .p0_enable     (host_ram_1 | commit_ram_1 | read_enable),
    .p0_write      (commit_ram_1),
    .p0_mask       (4'hf),
    .p0_address    (port0_address),
    .p0_write_data (ram_1_write_data),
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
