module srf_vertex_half #(
  parameter int VERTEX_THREADS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ram_quiet,
  input  logic         scan_en,

  // vertex ALU
  output logic         va_op_valid,
  output logic [383:0] va_op_data,
  output logic [7:0]   va_op_code,
  output logic [6:0]   va_op_tag,
  input  logic         va_res_valid,
  input  logic [127:0] va_res_data,
  input  logic [6:0]   va_res_tag,

  // vertex fetch
  input  logic         vf_valid,
  output logic         vf_ready,
  input  logic [127:0] vf_data,
  input  logic [3:0]   vf_reg,
  input  logic         vf_last,

  // vertex output
  output logic         vo_valid,
  input  logic         vo_ready,
  output logic [127:0] vo_data,
  output logic [3:0]   vo_reg,
  output logic         vo_last,

  // program RAM port 1
  output logic         vfetch_valid,
  output logic [8:0]   vfetch_address,
  input  logic         vfetch_taken,
  input  logic [31:0]  vfetch_data,

  // configuration and status
  input  logic [8:0]   cfg_vertex_start,
  output logic [3:0]   loaded_threads,
  output logic [3:0]   free_threads,
  output logic         drop_vertex,

  // host access to the constant RAMs
  input  logic         const_request,
  input  logic         const_write,
  input  logic [9:0]   const_address,
  input  logic [31:0]  const_write_data,
  output logic         const_done,
  output logic [31:0]  const_read_data
);

  logic                         fetch_load;
  logic                         beat_valid;
  logic                         beat_ready;
  logic [127:0]                 beat_data;
  logic [3:0]                   beat_reg;
  logic                         beat_last;
  logic [8:0]                   beat_start;
  logic [VERTEX_THREADS*16-1:0] input_write;
  logic [VERTEX_THREADS*48-1:0] temp_write;
  logic                         pick_valid;
  logic [VERTEX_THREADS-1:0]    pick_thread;
  logic [4:0]                   pick_src0;
  logic [4:0]                   pick_src1;
  logic [4:0]                   pick_src2;
  logic                         pick_use_constant;
  logic [2:0]                   operand_load;
  logic                         const_read;
  logic [7:0]                   const_index;
  logic [127:0]                 constant;
  logic                         pick_block;

  srf_vertex_fetch_in u_fetch_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .vf_valid   (vf_valid),
    .vf_ready   (vf_ready),
    .vf_data    (vf_data),
    .vf_reg     (vf_reg),
    .vf_last    (vf_last),
    .cfg_vertex_start (cfg_vertex_start),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_reg   (beat_reg),
    .beat_last  (beat_last),
    .beat_start (beat_start)
  );

  srf_vertex_regs #(
    .VERTEX_THREADS (VERTEX_THREADS)
  ) u_vertex_regs (
    .clk               (clk),
    .scan_en           (scan_en),
    .fetch_load        (fetch_load),
    .vf_data           (beat_data),
    .input_write       (input_write),
    .temp_write        (temp_write),
    .va_res_data       (va_res_data),
    .pick_valid        (pick_valid),
    .pick_thread       (pick_thread),
    .pick_src0         (pick_src0),
    .pick_src1         (pick_src1),
    .pick_src2         (pick_src2),
    .pick_use_constant (pick_use_constant),
    .constant          (constant),
    .operand_load      (operand_load),
    .va_op_data        (va_op_data)
  );

  srf_vertex_seq #(
    .VERTEX_THREADS (VERTEX_THREADS)
  ) u_vertex_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .vf_valid          (beat_valid),
    .vf_ready          (beat_ready),
    .vf_reg            (beat_reg),
    .vf_last           (beat_last),
    .vf_start          (beat_start),
    .fetch_load        (fetch_load),
    .input_write       (input_write),
    .va_op_valid       (va_op_valid),
    .va_op_code        (va_op_code),
    .va_op_tag         (va_op_tag),
    .va_res_valid      (va_res_valid),
    .va_res_tag        (va_res_tag),
    .temp_write        (temp_write),
    .vfetch_valid      (vfetch_valid),
    .vfetch_address    (vfetch_address),
    .vfetch_taken      (vfetch_taken),
    .vfetch_data       (vfetch_data),
    .pick_valid        (pick_valid),
    .pick_thread       (pick_thread),
    .pick_src0         (pick_src0),
    .pick_src1         (pick_src1),
    .pick_src2         (pick_src2),
    .pick_use_constant (pick_use_constant),
    .operand_load      (operand_load),
    .const_read        (const_read),
    .const_index       (const_index),
    .pick_block        (pick_block),
    .export_data       (va_op_data[127:0]),
    .vo_valid          (vo_valid),
    .vo_ready          (vo_ready),
    .vo_data           (vo_data),
    .vo_reg            (vo_reg),
    .vo_last           (vo_last),
    .loaded_threads    (loaded_threads),
    .free_threads      (free_threads),
    .drop_vertex       (drop_vertex)
  );

  srf_vertex_const u_vertex_const (
    .clk              (clk),
    .rst_n            (rst_n),
    .ram_quiet        (ram_quiet),
    .scan_en          (scan_en),
    .read_enable      (const_read),
    .read_index       (const_index),
    .read_load        (pick_use_constant),
    .constant         (constant),
    .const_request    (const_request),
    .const_write      (const_write),
    .const_address    (const_address),
    .const_write_data (const_write_data),
    .const_done       (const_done),
    .const_read_data  (const_read_data),
    .pick_block       (pick_block)
  );

endmodule
