module srf_pixel_half (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ram_quiet,
  input  logic         scan_en,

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

  // program RAM port 0
  output logic         fetch_valid,
  output logic [8:0]   fetch_address,
  input  logic [31:0]  fetch_data,

  // configuration and status
  input  logic [8:0]   cfg_pixel_start,
  input  logic [3:0]   cfg_pixel_inputs,
  input  logic [1:0]   cfg_regs_code,
  input  logic         input_open,
  output logic [7:0]   quad_count,
  output logic         quad_partial,
  output logic         drop_alu,
  output logic         drop_tex
);

  // quad input and allocation
  logic         quad_start;
  logic         free_any;
  logic [6:0]   alloc_slot;
  logic         alloc_valid;
  logic [31:0]  alloc_header;
  logic         loaded_valid;
  logic         input_valid;
  logic [6:0]   input_slot;
  logic [3:0]   input_register;
  logic         input_grant;

  // pick and issue
  logic [15:0]  after_offer;
  logic [15:0][2:0] after_member;
  logic [15:0]  first_offer;
  logic [15:0][2:0] first_member;
  logic         pick_valid;
  logic [6:0]   pick_slot;
  logic [8:0]   fetch_pc;
  logic         cancel_valid;
  logic [6:0]   cancel_slot;
  logic         head_next_valid;
  logic [6:0]   head_next_slot;
  logic [6:0]   resume_slot;
  logic         texture_space;
  logic         export_space;
  logic         issue_alu;
  logic         issue_texture;
  logic         issue_export;
  logic         issue_park;
  logic [6:0]   issue_slot;
  logic [3:0]   issue_dst;
  logic [3:0]   issue_mask;
  logic         issue_export_next;
  logic         issue_src2;
  logic [7:0]   issue_opcode;
  logic [8:0]   issue_next_pc;
  logic [31:0]  head_header;

  // bank ports
  logic         read_enable;
  logic [8:0]   read_address;
  logic         src2_read;
  logic [8:0]   src2_address;
  logic         port0_enable;
  logic         port0_write;
  logic [3:0]   port0_mask;
  logic [8:0]   port0_address;

  // loads and selects of the bank slices
  logic         operand_src0_load;
  logic         operand_upper_load;
  logic         operand_beat_load;
  logic         operand_beat_first;
  logic         operand_src2_valid;
  logic         operand_port_load;
  logic         result_beat_load;
  logic         result_hold_load;
  logic [3:0]   queue_load;
  logic [1:0]   queue_read;
  logic         write_queue;
  logic         write_texel;
  logic         coord_first_load;
  logic         coord_high;
  logic [3:0][35:0] coord_beat;
  logic [1:0]   request_spare_load;
  logic         request_spare_read;
  logic         request_from_spare;
  logic         request_out_load;
  logic         return_load;
  logic         texel_beat_load;
  logic         texel_beat_high;
  logic         texel_assemble_load;
  logic [3:0][31:0] texel_beat;
  logic         texel_load;
  logic         export_spare_load;
  logic         export_from_spare;
  logic         export_out_load;

  // results and texels
  logic [6:0]   result_check_slot;
  logic [7:0][3:0] result_check_dst;
  logic         result_due;
  logic [15:0][3:0] result_mask_part;
  logic         result_valid;
  logic [6:0]   result_slot;
  logic [3:0]   result_dst;
  logic [3:0]   result_queue_mask;
  logic         result_written;
  logic [6:0]   result_written_slot;
  logic         queue_at_threshold;
  logic [6:0]   texel_slot;
  logic [2:0]   texel_member;
  logic [7:0][3:0] texel_dst;
  logic [15:0][3:0] texel_mask_part;
  logic         texel_due;
  logic         texel_held;
  logic         resume_head;
  logic         resume_valid;
  logic         held_valid;
  logic [6:0]   held_slot;
  logic [3:0]   held_dst;
  logic [3:0]   held_mask;
  logic         texel_grant;

  srf_quad_table u_quad_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_regs_code       (cfg_regs_code),
    .cfg_pixel_start     (cfg_pixel_start),
    .quad_start          (quad_start),
    .free_any            (free_any),
    .alloc_slot          (alloc_slot),
    .alloc_valid         (alloc_valid),
    .loaded_valid        (loaded_valid),
    .after_offer         (after_offer),
    .after_member        (after_member),
    .first_offer         (first_offer),
    .first_member        (first_member),
    .pick_valid          (pick_valid),
    .pick_slot           (pick_slot),
    .fetch_pc            (fetch_pc),
    .cancel_valid        (cancel_valid),
    .cancel_slot         (cancel_slot),
    .head_next_valid     (head_next_valid),
    .head_next_slot      (head_next_slot),
    .issue_slot          (issue_slot),
    .issue_alu           (issue_alu),
    .issue_texture       (issue_texture),
    .issue_export        (issue_export),
    .issue_park          (issue_park),
    .issue_dst           (issue_dst),
    .issue_mask          (issue_mask),
    .issue_export_next   (issue_export_next),
    .issue_next_pc       (issue_next_pc),
    .result_check_slot   (result_check_slot),
    .result_check_dst    (result_check_dst),
    .result_due          (result_due),
    .result_mask_part    (result_mask_part),
    .result_accept       (result_valid),
    .result_slot         (result_slot),
    .result_written      (result_written),
    .result_written_slot (result_written_slot),
    .texel_slot          (texel_slot),
    .texel_member        (texel_member),
    .texel_dst           (texel_dst),
    .texel_mask_part     (texel_mask_part),
    .texel_due           (texel_due),
    .texel_held          (texel_held),
    .texel_written       (texel_grant),
    .texel_written_slot  (held_slot),
    .resume_head         (resume_head),
    .resume_slot         (resume_slot),
    .resume_valid        (resume_valid),
    .quad_count          (quad_count)
  );

  srf_quad_in u_quad_in (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_pixel_inputs (cfg_pixel_inputs),
    .input_open       (input_open),
    .rq_valid         (rq_valid),
    .rq_ready         (rq_ready),
    .rq_header        (rq_data[415:384]),
    .quad_start       (quad_start),
    .free_any         (free_any),
    .alloc_slot       (alloc_slot),
    .alloc_valid      (alloc_valid),
    .alloc_header     (alloc_header),
    .loaded_valid     (loaded_valid),
    .input_valid      (input_valid),
    .input_slot       (input_slot),
    .input_register   (input_register),
    .input_grant      (input_grant),
    .quad_partial     (quad_partial)
  );

  srf_quad_header_queue u_quad_header_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (alloc_valid),
    .write_header (alloc_header),
    .read         (issue_export),
    .head_header  (head_header)
  );

  srf_pixel_seq u_pixel_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_regs_code     (cfg_regs_code),
    .after_offer       (after_offer),
    .after_member      (after_member),
    .first_offer       (first_offer),
    .first_member      (first_member),
    .pick_valid        (pick_valid),
    .pick_slot         (pick_slot),
    .cancel_valid      (cancel_valid),
    .cancel_slot       (cancel_slot),
    .head_next_valid   (head_next_valid),
    .head_next_slot    (head_next_slot),
    .fetch_valid       (fetch_valid),
    .fetch_address     (fetch_address),
    .fetch_data        (fetch_data),
    .fetch_pc          (fetch_pc),
    .texture_space     (texture_space),
    .export_space      (export_space),
    .issue_alu         (issue_alu),
    .issue_texture     (issue_texture),
    .issue_export      (issue_export),
    .issue_park        (issue_park),
    .issue_slot        (issue_slot),
    .issue_dst         (issue_dst),
    .issue_mask        (issue_mask),
    .issue_export_next (issue_export_next),
    .issue_src2        (issue_src2),
    .issue_opcode      (issue_opcode),
    .issue_next_pc     (issue_next_pc),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .src2_read         (src2_read),
    .src2_address      (src2_address)
  );

  srf_write_arb u_write_arb (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_regs_code       (cfg_regs_code),
    .result_valid        (result_valid),
    .result_slot         (result_slot),
    .result_dst          (result_dst),
    .result_mask         (result_queue_mask),
    .result_written      (result_written),
    .result_written_slot (result_written_slot),
    .queue_at_threshold  (queue_at_threshold),
    .texel_valid         (held_valid),
    .texel_slot          (held_slot),
    .texel_dst           (held_dst),
    .texel_mask          (held_mask),
    .texel_grant         (texel_grant),
    .input_valid         (input_valid),
    .input_slot          (input_slot),
    .input_register      (input_register),
    .input_grant         (input_grant),
    .src2_read           (src2_read),
    .src2_address        (src2_address),
    .port0_enable        (port0_enable),
    .port0_write         (port0_write),
    .port0_mask          (port0_mask),
    .port0_address       (port0_address),
    .queue_load          (queue_load),
    .queue_read          (queue_read),
    .write_queue         (write_queue),
    .write_texel         (write_texel)
  );

  srf_operand_path u_operand_path (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .issue_alu         (issue_alu),
    .issue_src2        (issue_src2),
    .issue_opcode      (issue_opcode),
    .issue_tag         ({issue_slot, issue_dst}),
    .pa_op_valid       (pa_op_valid),
    .pa_op_first       (pa_op_first),
    .pa_op_code        (pa_op_code),
    .pa_op_tag         (pa_op_tag),
    .pa_res_valid      (pa_res_valid),
    .pa_res_first      (pa_res_first),
    .pa_res_tag        (pa_res_tag),
    .operand_src0_load  (operand_src0_load),
    .operand_upper_load (operand_upper_load),
    .operand_beat_load  (operand_beat_load),
    .operand_beat_first (operand_beat_first),
    .operand_src2_valid (operand_src2_valid),
    .operand_port_load  (operand_port_load),
    .result_beat_load  (result_beat_load),
    .result_hold_load  (result_hold_load),
    .result_check_slot (result_check_slot),
    .result_check_dst  (result_check_dst),
    .result_due        (result_due),
    .result_mask_part  (result_mask_part),
    .result_valid      (result_valid),
    .result_slot       (result_slot),
    .result_dst        (result_dst),
    .result_mask_out   (result_queue_mask),
    .drop_alu          (drop_alu)
  );

  srf_tex_path u_tex_path (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .issue_texture      (issue_texture),
    .issue_tag          ({issue_slot, issue_dst}),
    .issue_sampler      (issue_opcode[3:0]),
    .texture_space      (texture_space),
    .tx_req_valid       (tx_req_valid),
    .tx_req_ready       (tx_req_ready),
    .tx_req_tag         (tx_req_tag),
    .tx_req_sampler     (tx_req_sampler),
    .tx_ret_valid       (tx_ret_valid),
    .tx_ret_ready       (tx_ret_ready),
    .tx_ret_tag         (tx_ret_tag),
    .coord_first_load   (coord_first_load),
    .coord_high         (coord_high),
    .request_spare_load (request_spare_load),
    .request_spare_read (request_spare_read),
    .request_from_spare (request_from_spare),
    .request_out_load   (request_out_load),
    .return_load        (return_load),
    .texel_beat_load    (texel_beat_load),
    .texel_beat_high    (texel_beat_high),
    .texel_assemble_load (texel_assemble_load),
    .texel_load         (texel_load),
    .texel_slot         (texel_slot),
    .texel_member       (texel_member),
    .texel_dst          (texel_dst),
    .texel_mask_part    (texel_mask_part),
    .texel_due          (texel_due),
    .texel_held         (texel_held),
    .resume_head        (resume_head),
    .resume_slot        (resume_slot),
    .resume_valid       (resume_valid),
    .queue_at_threshold (queue_at_threshold),
    .held_valid         (held_valid),
    .held_slot          (held_slot),
    .held_dst           (held_dst),
    .held_mask          (held_mask),
    .texel_grant        (texel_grant),
    .drop_tex           (drop_tex)
  );

  // coordinate assembly, request buffer data and return register beside the texture pins
  srf_tex_edge u_tex_edge (
    .clk                (clk),
    .scan_en            (scan_en),
    .coord_first_load   (coord_first_load),
    .coord_beat         (coord_beat),
    .request_spare_load (request_spare_load),
    .request_spare_read (request_spare_read),
    .request_from_spare (request_from_spare),
    .request_out_load   (request_out_load),
    .tx_req_coord       (tx_req_coord),
    .return_load        (return_load),
    .tx_ret_data        (tx_ret_data),
    .texel_beat_high    (texel_beat_high),
    .texel_beat         (texel_beat)
  );

  srf_rop_out u_rop_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue_export (issue_export),
    .head_header  (head_header),
    .export_space    (export_space),
    .rop_valid       (rop_valid),
    .rop_ready       (rop_ready),
    .rop_quad        (rop_quad),
    .lane_spare_load (export_spare_load),
    .lane_from_spare (export_from_spare),
    .lane_out_load   (export_out_load)
  );

  // four banks in lockstep, bank p holding pixel p. Each per-pixel register and
  // multiplexer sits in the slice beside its RAM row, and the central units send
  // the slice only loads and selects
  logic [3:0][95:0] read_data;
  logic [3:0][95:0] port0_read_data;
  logic [3:0][95:0] write_data;

  srf_pixel_bank u_bank_0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ram_quiet       (ram_quiet),
    .scan_en         (scan_en),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data[0]),
    .port0_enable    (port0_enable),
    .port0_write     (port0_write),
    .port0_mask      (port0_mask),
    .port0_address   (port0_address),
    .write_data      (write_data[0]),
    .port0_read_data (port0_read_data[0])
  );

  srf_pixel_slice u_slice_0 (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_data          (read_data[0]),
    .port0_read_data    (port0_read_data[0]),
    .input_load         (rq_ready),
    .rq_data            (rq_data[95:0]),
    .operand_src0_load  (operand_src0_load),
    .operand_upper_load (operand_upper_load),
    .operand_beat_load  (operand_beat_load),
    .operand_beat_first (operand_beat_first),
    .operand_src2_valid (operand_src2_valid),
    .operand_port_load  (operand_port_load),
    .pa_op_data         (pa_op_data[143:0]),
    .result_beat_load   (result_beat_load),
    .result_hold_load   (result_hold_load),
    .pa_res_data        (pa_res_data[47:0]),
    .queue_load         (queue_load),
    .queue_read         (queue_read),
    .coord_high         (coord_high),
    .coord_beat         (coord_beat[0]),
    .texel_beat_load    (texel_beat_load),
    .texel_assemble_load (texel_assemble_load),
    .texel_beat         (texel_beat[0]),
    .texel_load         (texel_load),
    .export_spare_load  (export_spare_load),
    .export_from_spare  (export_from_spare),
    .export_out_load    (export_out_load),
    .rop_data           (rop_data[63:0]),
    .write_queue        (write_queue),
    .write_texel        (write_texel),
    .write_data         (write_data[0])
  );

  srf_pixel_bank u_bank_1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ram_quiet       (ram_quiet),
    .scan_en         (scan_en),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data[1]),
    .port0_enable    (port0_enable),
    .port0_write     (port0_write),
    .port0_mask      (port0_mask),
    .port0_address   (port0_address),
    .write_data      (write_data[1]),
    .port0_read_data (port0_read_data[1])
  );

  srf_pixel_slice u_slice_1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_data          (read_data[1]),
    .port0_read_data    (port0_read_data[1]),
    .input_load         (rq_ready),
    .rq_data            (rq_data[191:96]),
    .operand_src0_load  (operand_src0_load),
    .operand_upper_load (operand_upper_load),
    .operand_beat_load  (operand_beat_load),
    .operand_beat_first (operand_beat_first),
    .operand_src2_valid (operand_src2_valid),
    .operand_port_load  (operand_port_load),
    .pa_op_data         (pa_op_data[287:144]),
    .result_beat_load   (result_beat_load),
    .result_hold_load   (result_hold_load),
    .pa_res_data        (pa_res_data[95:48]),
    .queue_load         (queue_load),
    .queue_read         (queue_read),
    .coord_high         (coord_high),
    .coord_beat         (coord_beat[1]),
    .texel_beat_load    (texel_beat_load),
    .texel_assemble_load (texel_assemble_load),
    .texel_beat         (texel_beat[1]),
    .texel_load         (texel_load),
    .export_spare_load  (export_spare_load),
    .export_from_spare  (export_from_spare),
    .export_out_load    (export_out_load),
    .rop_data           (rop_data[127:64]),
    .write_queue        (write_queue),
    .write_texel        (write_texel),
    .write_data         (write_data[1])
  );

  srf_pixel_bank u_bank_2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ram_quiet       (ram_quiet),
    .scan_en         (scan_en),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data[2]),
    .port0_enable    (port0_enable),
    .port0_write     (port0_write),
    .port0_mask      (port0_mask),
    .port0_address   (port0_address),
    .write_data      (write_data[2]),
    .port0_read_data (port0_read_data[2])
  );

  srf_pixel_slice u_slice_2 (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_data          (read_data[2]),
    .port0_read_data    (port0_read_data[2]),
    .input_load         (rq_ready),
    .rq_data            (rq_data[287:192]),
    .operand_src0_load  (operand_src0_load),
    .operand_upper_load (operand_upper_load),
    .operand_beat_load  (operand_beat_load),
    .operand_beat_first (operand_beat_first),
    .operand_src2_valid (operand_src2_valid),
    .operand_port_load  (operand_port_load),
    .pa_op_data         (pa_op_data[431:288]),
    .result_beat_load   (result_beat_load),
    .result_hold_load   (result_hold_load),
    .pa_res_data        (pa_res_data[143:96]),
    .queue_load         (queue_load),
    .queue_read         (queue_read),
    .coord_high         (coord_high),
    .coord_beat         (coord_beat[2]),
    .texel_beat_load    (texel_beat_load),
    .texel_assemble_load (texel_assemble_load),
    .texel_beat         (texel_beat[2]),
    .texel_load         (texel_load),
    .export_spare_load  (export_spare_load),
    .export_from_spare  (export_from_spare),
    .export_out_load    (export_out_load),
    .rop_data           (rop_data[191:128]),
    .write_queue        (write_queue),
    .write_texel        (write_texel),
    .write_data         (write_data[2])
  );

  srf_pixel_bank u_bank_3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ram_quiet       (ram_quiet),
    .scan_en         (scan_en),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data[3]),
    .port0_enable    (port0_enable),
    .port0_write     (port0_write),
    .port0_mask      (port0_mask),
    .port0_address   (port0_address),
    .write_data      (write_data[3]),
    .port0_read_data (port0_read_data[3])
  );

  srf_pixel_slice u_slice_3 (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_data          (read_data[3]),
    .port0_read_data    (port0_read_data[3]),
    .input_load         (rq_ready),
    .rq_data            (rq_data[383:288]),
    .operand_src0_load  (operand_src0_load),
    .operand_upper_load (operand_upper_load),
    .operand_beat_load  (operand_beat_load),
    .operand_beat_first (operand_beat_first),
    .operand_src2_valid (operand_src2_valid),
    .operand_port_load  (operand_port_load),
    .pa_op_data         (pa_op_data[575:432]),
    .result_beat_load   (result_beat_load),
    .result_hold_load   (result_hold_load),
    .pa_res_data        (pa_res_data[191:144]),
    .queue_load         (queue_load),
    .queue_read         (queue_read),
    .coord_high         (coord_high),
    .coord_beat         (coord_beat[3]),
    .texel_beat_load    (texel_beat_load),
    .texel_assemble_load (texel_assemble_load),
    .texel_beat         (texel_beat[3]),
    .texel_load         (texel_load),
    .export_spare_load  (export_spare_load),
    .export_from_spare  (export_from_spare),
    .export_out_load    (export_out_load),
    .rop_data           (rop_data[255:192]),
    .write_queue        (write_queue),
    .write_texel        (write_texel),
    .write_data         (write_data[3])
  );

endmodule
