module srf_regs #(
  parameter int VERTEX_THREADS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        host_request,
  input  logic        host_write,
  input  logic [15:0] host_address,
  input  logic [31:0] host_write_data,
  output logic        host_done,
  output logic        host_error,
  output logic [31:0] host_read_data,

  output logic        prog_request,
  output logic        prog_write,
  output logic [8:0]  prog_address,
  output logic [31:0] prog_write_data,
  input  logic        prog_done,
  input  logic [31:0] prog_read_data,

  output logic        const_request,
  output logic        const_write,
  output logic [9:0]  const_address,
  output logic [31:0] const_write_data,
  input  logic        const_done,
  input  logic [31:0] const_read_data,

  output logic [8:0]  cfg_pixel_start,
  output logic [3:0]  cfg_pixel_inputs,
  output logic [1:0]  cfg_regs_code,
  output logic        input_open,
  output logic [8:0]  cfg_vertex_start,

  input  logic [7:0]  quad_count,
  input  logic        quad_partial,
  input  logic [3:0]  loaded_threads,
  input  logic [3:0]  free_threads,
  input  logic        drop_alu,
  input  logic        drop_tex,
  input  logic        drop_vertex
);

  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] PIXEL_START = 6'h01;
  localparam logic [5:0] PIXEL_INPUTS = 6'h02;
  localparam logic [5:0] PIXEL_REGS = 6'h03;
  localparam logic [5:0] PIXEL_RESUME = 6'h04;
  localparam logic [5:0] PIXEL_STATUS = 6'h05;
  localparam logic [5:0] VERTEX_START = 6'h06;
  localparam logic [5:0] VERTEX_STATUS = 6'h07;
  localparam logic [5:0] DROP_PIXEL = 6'h08;
  localparam logic [5:0] DROP_VERTEX = 6'h09;

  localparam logic [2:0] THREAD_COUNT = 3'(VERTEX_THREADS);

  logic        is_program;
  logic        is_constant;
  logic        is_register;
  logic [5:0]  index;
  logic        read_only;
  logic        resume_refused;
  logic        register_error;
  logic        register_write;
  logic        register_done;
  logic        register_refused;
  logic [31:0] register_value;
  logic [1:0]  regs_pending;
  logic [1:0]  close_age;
  logic        drained;
  logic        clear_pixel;
  logic        clear_vertex;
  logic [15:0] drop_alu_count;
  logic [15:0] drop_tex_count;
  logic [15:0] drop_vertex_count;
  logic        alu_count_enable;
  logic        tex_count_enable;
  logic        vertex_count_enable;
  logic        alu_count_clock;
  logic        tex_count_clock;
  logic        vertex_count_clock;

  // address decode
  assign is_program = host_address[15:11] == 5'h00;
  assign is_constant = host_address[15:12] == 4'h1;
  assign index = host_address[7:2];
  assign is_register = host_address[15:8] == 8'h20 && index <= DROP_VERTEX;
  assign read_only = index == ID || index == PIXEL_STATUS || index == VERTEX_STATUS;
  assign resume_refused = index == PIXEL_RESUME && !drained;
  assign register_error = !is_register || (host_write && (read_only || resume_refused));
  assign register_write = host_request && host_write && !register_error;

  // program RAM and constant requests
  // the bridge holds address and data from the request until done, so they are
  // passed through without a copy
  assign prog_request = host_request && is_program;
  assign prog_write = host_write;
  assign prog_address = host_address[10:2];
  assign prog_write_data = host_write_data;

  assign const_request = host_request && is_constant;
  assign const_write = host_write;
  assign const_address = host_address[11:2];
  assign const_write_data = host_write_data;

  // register accesses finish in one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_done <= 1'b0;
      register_refused <= 1'b0;
    end else begin
      register_done <= host_request && !is_program && !is_constant;
      register_refused <= register_error;
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pixel_start <= '0;
      cfg_pixel_inputs <= '0;
      cfg_vertex_start <= '0;
    end else if (register_write) begin
      if (index == PIXEL_START) begin
        cfg_pixel_start <= host_write_data[8:0];
      end
      if (index == PIXEL_INPUTS) begin
        cfg_pixel_inputs <= host_write_data[3:0];
      end
      if (index == VERTEX_START) begin
        cfg_vertex_start <= host_write_data[8:0];
      end
    end
  end

  // registers per quad, pending, close, drain and resume
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regs_pending <= '0;
      cfg_regs_code <= '0;
      input_open <= 1'b1;
    end else if (register_write) begin
      if (index == PIXEL_REGS) begin
        regs_pending <= host_write_data[1:0];
        input_open <= 1'b0;
      end
      if (index == PIXEL_RESUME && host_write_data[0]) begin
        cfg_regs_code <= regs_pending;
        input_open <= 1'b1;
      end
    end
  end

  // a quad whose first beat was taken just as input closed takes a few cycles to
  // show in quad_count, so drained waits three cycles after the close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_age <= '0;
      drained <= 1'b0;
    end else begin
      if (input_open) begin
        close_age <= '0;
      end else if (close_age != 2'd3) begin
        close_age <= close_age + 2'd1;
      end
      drained <= !input_open && close_age == 2'd3 && quad_count == 8'd0 && !quad_partial;
    end
  end

  // drop counters, incremented in two bytes to keep the carry chain short
  assign clear_pixel = register_write && index == DROP_PIXEL;
  assign clear_vertex = register_write && index == DROP_VERTEX;
  logic counter_restart;

  assign alu_count_enable = counter_restart || clear_pixel || (drop_alu && drop_alu_count != 16'hffff);
  assign tex_count_enable = counter_restart || clear_pixel || (drop_tex && drop_tex_count != 16'hffff);
  assign vertex_count_enable = counter_restart || clear_vertex || (drop_vertex && drop_vertex_count != 16'hffff);

  // the counters' gates are closed in reset, so the first edge after it clears them once
  // more. A simulation whose reset never falls would otherwise leave them unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_restart <= 1'b1;
    end else begin
      counter_restart <= 1'b0;
    end
  end

  srf_clock_gate u_alu_count_gate (
    .clk         (clk),
    .enable      (alu_count_enable),
    .scan_en     (scan_en),
    .gated_clock (alu_count_clock)
  );

  srf_clock_gate u_tex_count_gate (
    .clk         (clk),
    .enable      (tex_count_enable),
    .scan_en     (scan_en),
    .gated_clock (tex_count_clock)
  );

  srf_clock_gate u_vertex_count_gate (
    .clk         (clk),
    .enable      (vertex_count_enable),
    .scan_en     (scan_en),
    .gated_clock (vertex_count_clock)
  );

  always_ff @(posedge alu_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      drop_alu_count <= '0;
    end else if (clear_pixel || counter_restart) begin
      drop_alu_count <= '0;
    end else begin
      drop_alu_count[7:0] <= drop_alu_count[7:0] + 8'd1;
      if (drop_alu_count[7:0] == 8'hff) begin
        drop_alu_count[15:8] <= drop_alu_count[15:8] + 8'd1;
      end
    end
  end

  always_ff @(posedge tex_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      drop_tex_count <= '0;
    end else if (clear_pixel || counter_restart) begin
      drop_tex_count <= '0;
    end else begin
      drop_tex_count[7:0] <= drop_tex_count[7:0] + 8'd1;
      if (drop_tex_count[7:0] == 8'hff) begin
        drop_tex_count[15:8] <= drop_tex_count[15:8] + 8'd1;
      end
    end
  end

  always_ff @(posedge vertex_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      drop_vertex_count <= '0;
    end else if (clear_vertex || counter_restart) begin
      drop_vertex_count <= '0;
    end else begin
      drop_vertex_count[7:0] <= drop_vertex_count[7:0] + 8'd1;
      if (drop_vertex_count[7:0] == 8'hff) begin
        drop_vertex_count[15:8] <= drop_vertex_count[15:8] + 8'd1;
      end
    end
  end

  // register read
  always_comb begin
    register_value = '0;
    case (index)
      ID: register_value = {16'h5a5f, 8'h01, 5'd0, THREAD_COUNT};
      PIXEL_START: register_value[8:0] = cfg_pixel_start;
      PIXEL_INPUTS: register_value[3:0] = cfg_pixel_inputs;
      PIXEL_REGS: register_value[1:0] = regs_pending;
      PIXEL_STATUS: register_value = {16'd0, quad_count, 2'd0, cfg_regs_code, 2'd0, drained, input_open};
      VERTEX_START: register_value[8:0] = cfg_vertex_start;
      VERTEX_STATUS: register_value[7:0] = {free_threads, loaded_threads};
      DROP_PIXEL: register_value = {drop_tex_count, drop_alu_count};
      DROP_VERTEX: register_value[15:0] = drop_vertex_count;
      default: register_value = '0;
    endcase
  end

  // response to the bridge, which registers it
  assign host_done = register_done || prog_done || const_done;
  assign host_error = register_done && register_refused;

  always_comb begin
    if (register_done) begin
      host_read_data = register_value;
    end else if (prog_done) begin
      host_read_data = prog_read_data;
    end else begin
      host_read_data = const_read_data;
    end
  end

endmodule
