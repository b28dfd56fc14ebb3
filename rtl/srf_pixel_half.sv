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
  logic [383:0] input_data;
  logic         input_grant;

  // pick and issue
  logic [127:0] eligible;
  logic         pick_valid;
  logic [127:0] pick_onehot;
  logic [1:0]   pick_class;
  logic [8:0]   fetch_pc;
  logic         cancel_valid;
  logic [127:0] cancel_onehot;
  logic         head_next_valid;
  logic [6:0]   head_next_slot;
  logic [127:0] resume_onehot;
  logic         texture_space;
  logic         export_space;
  logic         issue_alu;
  logic         issue_texture;
  logic         issue_export;
  logic         issue_park;
  logic [127:0] issue_onehot;
  logic [127:0] issue_header_select;
  logic [1:0]   issue_header_class;
  logic [6:0]   issue_slot;
  logic [3:0]   issue_dst;
  logic [3:0]   issue_mask;
  logic         issue_export_next;
  logic         issue_src2;
  logic [7:0]   issue_opcode;
  logic [8:0]   issue_next_pc;
  logic [31:0]  slot_header;

  // bank ports
  logic         read_enable;
  logic [8:0]   read_address;
  logic         src2_read;
  logic [8:0]   src2_address;
  logic         port0_enable;
  logic         port0_write;
  logic [3:0]   port0_mask;
  logic [8:0]   port0_address;
  logic [383:0] write_data;
  logic [383:0] read_data;
  logic [383:0] port0_read_data;

  // results and texels
  logic [6:0]   result_check_slot;
  logic [7:0][3:0] result_check_dst;
  logic         result_due;
  logic [15:0][3:0] result_mask_part;
  logic         result_valid;
  logic [6:0]   result_slot;
  logic [127:0] result_onehot;
  logic [3:0]   result_dst;
  logic [3:0]   result_queue_mask;
  logic [383:0] result_data;
  logic         result_written;
  logic [15:0]  result_written_group;
  logic [7:0]   result_written_member;
  logic [15:0]  result_group;
  logic [7:0]   result_member;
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
  logic [15:0]  held_group;
  logic [7:0]   held_member;
  logic [3:0]   held_dst;
  logic [3:0]   held_mask;
  logic [383:0] held_data;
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
    .alloc_header        (alloc_header),
    .loaded_valid        (loaded_valid),
    .eligible            (eligible),
    .pick_valid          (pick_valid),
    .pick_onehot         (pick_onehot),
    .pick_class          (pick_class),
    .fetch_pc            (fetch_pc),
    .cancel_valid        (cancel_valid),
    .cancel_onehot       (cancel_onehot),
    .head_next_valid     (head_next_valid),
    .head_next_slot      (head_next_slot),
    .issue_onehot        (issue_onehot),
    .issue_alu           (issue_alu),
    .issue_texture       (issue_texture),
    .issue_export        (issue_export),
    .issue_park          (issue_park),
    .issue_dst           (issue_dst),
    .issue_mask          (issue_mask),
    .issue_export_next   (issue_export_next),
    .issue_next_pc       (issue_next_pc),
    .header_select       (issue_header_select),
    .header_class        (issue_header_class),
    .slot_header         (slot_header),
    .result_check_slot   (result_check_slot),
    .result_check_dst    (result_check_dst),
    .result_due          (result_due),
    .result_mask_part    (result_mask_part),
    .result_accept       (result_valid),
    .result_onehot       (result_onehot),
    .result_written      (result_written),
    .result_written_group (result_written_group),
    .result_written_member (result_written_member),
    .texel_slot          (texel_slot),
    .texel_member        (texel_member),
    .texel_dst           (texel_dst),
    .texel_mask_part     (texel_mask_part),
    .texel_due           (texel_due),
    .texel_held          (texel_held),
    .texel_written       (texel_grant),
    .texel_written_group (held_group),
    .texel_written_member (held_member),
    .resume_head         (resume_head),
    .resume_onehot       (resume_onehot),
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
    .rq_data          (rq_data),
    .quad_start       (quad_start),
    .free_any         (free_any),
    .alloc_slot       (alloc_slot),
    .alloc_valid      (alloc_valid),
    .alloc_header     (alloc_header),
    .loaded_valid     (loaded_valid),
    .input_valid      (input_valid),
    .input_slot       (input_slot),
    .input_register   (input_register),
    .input_data       (input_data),
    .input_grant      (input_grant),
    .quad_partial     (quad_partial)
  );

  srf_pixel_seq u_pixel_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_regs_code     (cfg_regs_code),
    .eligible          (eligible),
    .pick_valid        (pick_valid),
    .pick_onehot       (pick_onehot),
    .pick_class        (pick_class),
    .cancel_valid      (cancel_valid),
    .cancel_onehot     (cancel_onehot),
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
    .issue_onehot      (issue_onehot),
    .issue_header_select (issue_header_select),
    .issue_header_class  (issue_header_class),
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
    .result_group        (result_group),
    .result_member       (result_member),
    .result_dst          (result_dst),
    .result_mask         (result_queue_mask),
    .result_data         (result_data),
    .result_written      (result_written),
    .result_written_group (result_written_group),
    .result_written_member (result_written_member),
    .queue_at_threshold  (queue_at_threshold),
    .texel_valid         (held_valid),
    .texel_slot          (held_slot),
    .texel_dst           (held_dst),
    .texel_mask          (held_mask),
    .texel_data          (held_data),
    .texel_grant         (texel_grant),
    .input_valid         (input_valid),
    .input_slot          (input_slot),
    .input_register      (input_register),
    .input_data          (input_data),
    .input_grant         (input_grant),
    .src2_read           (src2_read),
    .src2_address        (src2_address),
    .port0_enable        (port0_enable),
    .port0_write         (port0_write),
    .port0_mask          (port0_mask),
    .port0_address       (port0_address),
    .write_data          (write_data)
  );

  srf_operand_path u_operand_path (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .issue_alu         (issue_alu),
    .issue_src2        (issue_src2),
    .issue_opcode      (issue_opcode),
    .issue_tag         ({issue_slot, issue_dst}),
    .read_data         (read_data),
    .port0_read_data   (port0_read_data),
    .pa_op_valid       (pa_op_valid),
    .pa_op_first       (pa_op_first),
    .pa_op_data        (pa_op_data),
    .pa_op_code        (pa_op_code),
    .pa_op_tag         (pa_op_tag),
    .pa_res_valid      (pa_res_valid),
    .pa_res_first      (pa_res_first),
    .pa_res_data       (pa_res_data),
    .pa_res_tag        (pa_res_tag),
    .result_check_slot (result_check_slot),
    .result_check_dst  (result_check_dst),
    .result_due        (result_due),
    .result_mask_part  (result_mask_part),
    .result_valid      (result_valid),
    .result_slot       (result_slot),
    .result_group      (result_group),
    .result_member     (result_member),
    .result_onehot     (result_onehot),
    .result_dst        (result_dst),
    .result_mask_out   (result_queue_mask),
    .result_data       (result_data),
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
    .read_data          (read_data),
    .tx_req_valid       (tx_req_valid),
    .tx_req_ready       (tx_req_ready),
    .tx_req_coord       (tx_req_coord),
    .tx_req_tag         (tx_req_tag),
    .tx_req_sampler     (tx_req_sampler),
    .tx_ret_valid       (tx_ret_valid),
    .tx_ret_ready       (tx_ret_ready),
    .tx_ret_data        (tx_ret_data),
    .tx_ret_tag         (tx_ret_tag),
    .texel_slot         (texel_slot),
    .texel_member       (texel_member),
    .texel_dst          (texel_dst),
    .texel_mask_part    (texel_mask_part),
    .texel_due          (texel_due),
    .texel_held         (texel_held),
    .resume_head        (resume_head),
    .resume_onehot      (resume_onehot),
    .resume_valid       (resume_valid),
    .queue_at_threshold (queue_at_threshold),
    .held_valid         (held_valid),
    .held_slot          (held_slot),
    .held_group         (held_group),
    .held_member        (held_member),
    .held_dst           (held_dst),
    .held_mask          (held_mask),
    .held_data          (held_data),
    .texel_grant        (texel_grant),
    .drop_tex           (drop_tex)
  );

  srf_rop_out u_rop_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue_export (issue_export),
    .slot_header  (slot_header),
    .export_space (export_space),
    .read_data    (read_data),
    .rop_valid    (rop_valid),
    .rop_ready    (rop_ready),
    .rop_data     (rop_data),
    .rop_quad     (rop_quad)
  );

  // four banks in lockstep, bank p holds pixel p
  srf_pixel_bank u_bank_0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ram_quiet       (ram_quiet),
    .scan_en         (scan_en),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data[95:0]),
    .port0_enable    (port0_enable),
    .port0_write     (port0_write),
    .port0_mask      (port0_mask),
    .port0_address   (port0_address),
    .write_data      (write_data[95:0]),
    .port0_read_data (port0_read_data[95:0])
  );

  srf_pixel_bank u_bank_1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ram_quiet       (ram_quiet),
    .scan_en         (scan_en),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data[191:96]),
    .port0_enable    (port0_enable),
    .port0_write     (port0_write),
    .port0_mask      (port0_mask),
    .port0_address   (port0_address),
    .write_data      (write_data[191:96]),
    .port0_read_data (port0_read_data[191:96])
  );

  srf_pixel_bank u_bank_2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ram_quiet       (ram_quiet),
    .scan_en         (scan_en),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data[287:192]),
    .port0_enable    (port0_enable),
    .port0_write     (port0_write),
    .port0_mask      (port0_mask),
    .port0_address   (port0_address),
    .write_data      (write_data[287:192]),
    .port0_read_data (port0_read_data[287:192])
  );

  srf_pixel_bank u_bank_3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ram_quiet       (ram_quiet),
    .scan_en         (scan_en),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data[383:288]),
    .port0_enable    (port0_enable),
    .port0_write     (port0_write),
    .port0_mask      (port0_mask),
    .port0_address   (port0_address),
    .write_data      (write_data[383:288]),
    .port0_read_data (port0_read_data[383:288])
  );

endmodule
