module zomba_srf #(
  parameter int VERTEX_THREADS = 3
) (
  // clocks, resets, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  // rasterizer quads
  input  logic         rq_valid,
  output logic         rq_ready,
  input  logic [415:0] rq_data,

  // ROP
  output logic         rop_valid,
  input  logic         rop_ready,
  output logic [255:0] rop_data,
  output logic [31:0]  rop_quad,

  // pixel ALU
  output logic         pa_op_valid,
  output logic         pa_op_first,
  output logic [575:0] pa_op_data,
  output logic [7:0]   pa_op_code,
  output logic [10:0]  pa_op_tag,
  input  logic         pa_res_valid,
  input  logic         pa_res_first,
  input  logic [191:0] pa_res_data,
  input  logic [10:0]  pa_res_tag,

  // texture unit
  output logic         tx_req_valid,
  input  logic         tx_req_ready,
  output logic [287:0] tx_req_coord,
  output logic [10:0]  tx_req_tag,
  output logic [3:0]   tx_req_sampler,
  input  logic         tx_ret_valid,
  output logic         tx_ret_ready,
  input  logic [255:0] tx_ret_data,
  input  logic [10:0]  tx_ret_tag,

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

  // APB
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [15:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr
);

  logic        domain_rst_n;
  logic        ram_quiet;
  logic        pclk_rst_n;

  logic        host_request;
  logic        host_write;
  logic [15:0] host_address;
  logic [31:0] host_write_data;
  logic        host_done;
  logic        host_error;
  logic [31:0] host_read_data;

  logic        prog_request;
  logic        prog_write;
  logic [8:0]  prog_address;
  logic [31:0] prog_write_data;
  logic        prog_done;
  logic [31:0] prog_read_data;

  logic        const_request;
  logic        const_write;
  logic [9:0]  const_address;
  logic [31:0] const_write_data;
  logic        const_done;
  logic [31:0] const_read_data;

  logic [8:0]  cfg_pixel_start;
  logic [3:0]  cfg_pixel_inputs;
  logic [1:0]  cfg_regs_code;
  logic        input_open;
  logic [8:0]  cfg_vertex_start;
  logic [7:0]  quad_count;
  logic        quad_partial;
  logic [3:0]  loaded_threads;
  logic [3:0]  free_threads;
  logic        drop_alu;
  logic        drop_tex;
  logic        drop_vertex;

  logic        fetch_valid;
  logic [8:0]  fetch_address;
  logic [31:0] fetch_data;
  logic        vfetch_valid;
  logic [8:0]  vfetch_address;
  logic        vfetch_taken;
  logic [31:0] vfetch_data;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  srf_reset_sync #(.ASYNC_ASSERT(1'b0)) u_clk_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (domain_rst_n),
    .ram_quiet   (ram_quiet)
  );

  srf_reset_sync #(.ASYNC_ASSERT(1'b1)) u_pclk_reset (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (pclk_rst_n),
    .ram_quiet   ()
  );

  // host access
  srf_apb_bridge u_apb (
    .pclk            (pclk),
    .pclk_rst_n      (pclk_rst_n),
    .clk             (clk),
    .rst_n           (domain_rst_n),
    .scan_en         (scan_en),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .host_request    (host_request),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_done       (host_done),
    .host_error      (host_error),
    .host_read_data  (host_read_data)
  );

  srf_regs #(.VERTEX_THREADS(VERTEX_THREADS)) u_regs (
    .clk              (clk),
    .rst_n            (domain_rst_n),
    .scan_en          (scan_en),
    .host_request     (host_request),
    .host_write       (host_write),
    .host_address     (host_address),
    .host_write_data  (host_write_data),
    .host_done        (host_done),
    .host_error       (host_error),
    .host_read_data   (host_read_data),
    .prog_request     (prog_request),
    .prog_write       (prog_write),
    .prog_address     (prog_address),
    .prog_write_data  (prog_write_data),
    .prog_done        (prog_done),
    .prog_read_data   (prog_read_data),
    .const_request    (const_request),
    .const_write      (const_write),
    .const_address    (const_address),
    .const_write_data (const_write_data),
    .const_done       (const_done),
    .const_read_data  (const_read_data),
    .cfg_pixel_start  (cfg_pixel_start),
    .cfg_pixel_inputs (cfg_pixel_inputs),
    .cfg_regs_code    (cfg_regs_code),
    .input_open       (input_open),
    .cfg_vertex_start (cfg_vertex_start),
    .quad_count       (quad_count),
    .quad_partial     (quad_partial),
    .loaded_threads   (loaded_threads),
    .free_threads     (free_threads),
    .drop_alu         (drop_alu),
    .drop_tex         (drop_tex),
    .drop_vertex      (drop_vertex)
  );

  // program RAM
  srf_program_mem u_program (
    .clk             (clk),
    .rst_n           (domain_rst_n),
    .ram_quiet       (ram_quiet),
    .scan_en         (scan_en),
    .fetch_valid     (fetch_valid),
    .fetch_address   (fetch_address),
    .fetch_data      (fetch_data),
    .vfetch_valid    (vfetch_valid),
    .vfetch_address  (vfetch_address),
    .vfetch_taken    (vfetch_taken),
    .vfetch_data     (vfetch_data),
    .prog_request    (prog_request),
    .prog_write      (prog_write),
    .prog_address    (prog_address),
    .prog_write_data (prog_write_data),
    .prog_done       (prog_done),
    .prog_read_data  (prog_read_data)
  );

  // pixel half
  srf_pixel_half u_pixel (
    .clk              (clk),
    .rst_n            (domain_rst_n),
    .ram_quiet        (ram_quiet),
    .scan_en          (scan_en),
    .rq_valid         (rq_valid),
    .rq_ready         (rq_ready),
    .rq_data          (rq_data),
    .rop_valid        (rop_valid),
    .rop_ready        (rop_ready),
    .rop_data         (rop_data),
    .rop_quad         (rop_quad),
    .pa_op_valid      (pa_op_valid),
    .pa_op_first      (pa_op_first),
    .pa_op_data       (pa_op_data),
    .pa_op_code       (pa_op_code),
    .pa_op_tag        (pa_op_tag),
    .pa_res_valid     (pa_res_valid),
    .pa_res_first     (pa_res_first),
    .pa_res_data      (pa_res_data),
    .pa_res_tag       (pa_res_tag),
    .tx_req_valid     (tx_req_valid),
    .tx_req_ready     (tx_req_ready),
    .tx_req_coord     (tx_req_coord),
    .tx_req_tag       (tx_req_tag),
    .tx_req_sampler   (tx_req_sampler),
    .tx_ret_valid     (tx_ret_valid),
    .tx_ret_ready     (tx_ret_ready),
    .tx_ret_data      (tx_ret_data),
    .tx_ret_tag       (tx_ret_tag),
    .fetch_valid      (fetch_valid),
    .fetch_address    (fetch_address),
    .fetch_data       (fetch_data),
    .cfg_pixel_start  (cfg_pixel_start),
    .cfg_pixel_inputs (cfg_pixel_inputs),
    .cfg_regs_code    (cfg_regs_code),
    .input_open       (input_open),
    .quad_count       (quad_count),
    .quad_partial     (quad_partial),
    .drop_alu         (drop_alu),
    .drop_tex         (drop_tex)
  );

  // vertex half
  srf_vertex_half #(.VERTEX_THREADS(VERTEX_THREADS)) u_vertex (
    .clk              (clk),
    .rst_n            (domain_rst_n),
    .ram_quiet        (ram_quiet),
    .scan_en          (scan_en),
    .va_op_valid      (va_op_valid),
    .va_op_data       (va_op_data),
    .va_op_code       (va_op_code),
    .va_op_tag        (va_op_tag),
    .va_res_valid     (va_res_valid),
    .va_res_data      (va_res_data),
    .va_res_tag       (va_res_tag),
    .vf_valid         (vf_valid),
    .vf_ready         (vf_ready),
    .vf_data          (vf_data),
    .vf_reg           (vf_reg),
    .vf_last          (vf_last),
    .vo_valid         (vo_valid),
    .vo_ready         (vo_ready),
    .vo_data          (vo_data),
    .vo_reg           (vo_reg),
    .vo_last          (vo_last),
    .vfetch_valid     (vfetch_valid),
    .vfetch_address   (vfetch_address),
    .vfetch_taken     (vfetch_taken),
    .vfetch_data      (vfetch_data),
    .cfg_vertex_start (cfg_vertex_start),
    .loaded_threads   (loaded_threads),
    .free_threads     (free_threads),
    .drop_vertex      (drop_vertex),
    .const_request    (const_request),
    .const_write      (const_write),
    .const_address    (const_address),
    .const_write_data (const_write_data),
    .const_done       (const_done),
    .const_read_data  (const_read_data)
  );

endmodule
