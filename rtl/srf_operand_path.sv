module srf_operand_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // issue from the sequencer
  input  logic         issue_alu,
  input  logic         issue_src2,
  input  logic [7:0]   issue_opcode,
  input  logic [10:0]  issue_tag,

  // pixel ALU, with the operand and result data in the bank slices
  output logic         pa_op_valid,
  output logic         pa_op_first,
  output logic [7:0]   pa_op_code,
  output logic [10:0]  pa_op_tag,
  input  logic         pa_res_valid,
  input  logic         pa_res_first,
  input  logic [10:0]  pa_res_tag,

  // loads and selects of the slices' operand and result registers
  output logic         operand_src0_load,
  output logic         operand_upper_load,
  output logic         operand_beat_load,
  output logic         operand_beat_first,
  output logic         operand_src2_valid,
  output logic         operand_port_load,
  output logic         result_beat_load,
  output logic         result_hold_load,

  // quad table check of a result beat 0
  output logic [6:0]   result_check_slot,
  output logic [7:0][3:0] result_check_dst,
  input  logic         result_due,
  input  logic [15:0][3:0] result_mask_part,

  // whole results to the write-back queue
  output logic         result_valid,
  output logic [6:0]   result_slot,
  output logic [3:0]   result_dst,
  output logic [3:0]   result_mask_out,

  output logic         drop_alu
);

  // stage k is high in the cycle after issue edge plus k
  logic [5:0] stage;
  logic [3:0] stage_src2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      stage_src2 <= '0;
    end else begin
      stage <= {stage[4:0], issue_alu};
      stage_src2 <= {stage_src2[2:0], issue_src2 & issue_alu};
    end
  end

  // opcode and tag, handed on before the next issue overwrites them
  logic [18:0] issued_info;
  logic [18:0] staged_info;
  logic [18:0] launch_info;
  logic        issued_clock;
  logic        staged_clock;
  logic        launch_clock;
  logic        port_info_clock;

  srf_clock_gate u_issued_gate (
    .clk         (clk),
    .enable      (issue_alu),
    .scan_en     (scan_en),
    .gated_clock (issued_clock)
  );

  always_ff @(posedge issued_clock) begin
    issued_info <= {issue_opcode, issue_tag};
  end

  srf_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (stage[1]),
    .scan_en     (scan_en),
    .gated_clock (staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    staged_info <= issued_info;
  end

  srf_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (stage[3]),
    .scan_en     (scan_en),
    .gated_clock (launch_clock)
  );

  always_ff @(posedge launch_clock) begin
    launch_info <= staged_info;
  end

  srf_clock_gate u_port_info_gate (
    .clk         (clk),
    .enable      (stage[4]),
    .scan_en     (scan_en),
    .gated_clock (port_info_clock)
  );

  always_ff @(posedge port_info_clock) begin
    pa_op_code <= launch_info[18:11];
    pa_op_tag <= launch_info[10:0];
  end

  // operand staging in the slices, where src0 leaves the shared port 1 register
  // before src1 arrives, and z and w of src1 and src2 wait one edge for beat 1
  assign operand_src0_load = stage[2];
  assign operand_upper_load = stage[3];
  assign operand_beat_load = stage[3] | stage[4];
  assign operand_beat_first = stage[3];
  assign operand_src2_valid = stage_src2[3];
  assign operand_port_load = stage[4] | stage[5];

  // east port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pa_op_valid <= 1'b0;
      pa_op_first <= 1'b0;
    end else begin
      pa_op_valid <= stage[4] | stage[5];
      pa_op_first <= stage[4];
    end
  end

  // result beats
  logic         beat_valid;
  logic         beat_first;
  logic [10:0]  beat_tag;
  logic [6:0]   check_slot;
  logic         beat_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= pa_res_valid;
      beat_first <= pa_res_first;
    end
  end

  srf_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (pa_res_valid),
    .scan_en     (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_tag <= pa_res_tag;
    check_slot <= pa_res_tag[10:4];
    result_check_dst <= {8{pa_res_tag[3:0]}};
  end

  // the table lookups have their own copy of the tag
  assign result_check_slot = check_slot;

  // beat 0 waits for beat 1 in the next cycle
  logic         held_valid;
  logic         held_due;
  logic [10:0]  held_tag;
  logic [15:0][3:0] held_mask_part;
  logic         held_clock;
  logic         take_first;
  logic         complete;
  logic         drop;

  assign take_first = beat_valid & beat_first;
  assign result_beat_load = pa_res_valid;
  assign result_hold_load = take_first;
  assign complete = held_valid & beat_valid & ~beat_first & (beat_tag == held_tag);
  assign drop = (held_valid & ~complete) | (beat_valid & ~beat_first & ~held_valid) | (complete & ~held_due);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_due <= 1'b0;
      drop_alu <= 1'b0;
    end else begin
      held_valid <= take_first;
      if (take_first) begin
        held_due <= result_due;
      end
      drop_alu <= drop;
    end
  end

  srf_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (take_first),
    .scan_en     (scan_en),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_tag <= beat_tag;
    held_mask_part <= result_mask_part;
  end

  assign result_valid = complete & held_due;
  assign result_slot = held_tag[10:4];
  assign result_dst = held_tag[3:0];
  assign result_mask_out = held_mask_part[held_tag[10:7]];

endmodule
