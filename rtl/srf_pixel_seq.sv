module srf_pixel_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   cfg_regs_code,

  // quad table, with the first pick stage in its slot groups
  input  logic [15:0]  after_offer,
  input  logic [15:0][2:0] after_member,
  input  logic [15:0]  first_offer,
  input  logic [15:0][2:0] first_member,
  output logic         pick_valid,
  output logic [6:0]   pick_slot,
  output logic         cancel_valid,
  output logic [6:0]   cancel_slot,
  input  logic         head_next_valid,
  input  logic [6:0]   head_next_slot,

  // program RAM port 0
  output logic         fetch_valid,
  output logic [8:0]   fetch_address,
  input  logic [31:0]  fetch_data,
  input  logic [8:0]   fetch_pc,

  // buffer space counted at issue
  input  logic         texture_space,
  input  logic         export_space,

  // issue, valid in the cycle before the issue edge
  output logic         issue_alu,
  output logic         issue_texture,
  output logic         issue_export,
  output logic         issue_park,
  output logic [6:0]   issue_slot,
  output logic [3:0]   issue_dst,
  output logic [3:0]   issue_mask,
  output logic         issue_export_next,
  output logic         issue_src2,
  output logic [7:0]   issue_opcode,
  output logic [8:0]   issue_next_pc,

  // bank reads, values for the next edge
  output logic         read_enable,
  output logic [8:0]   read_address,
  output logic         src2_read,
  output logic [8:0]   src2_address
);

  function automatic logic [8:0] bank_address(logic [6:0] slot, logic [3:0] register, logic [1:0] code);
    case (code)
      2'd0: bank_address = {slot, register[1:0]};
      2'd1: bank_address = {slot[5:0], register[2:0]};
      default: bank_address = {slot[4:0], register[3:0]};
    endcase
  endfunction

  // issue cadence, one pick every other cycle
  logic turn;
  logic hold;
  logic pick_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else begin
      turn <= ~turn;
    end
  end

  // second pick stage, the first group after the last pick that offers a slot after
  // it, else the first group that offers one, so the pick is the next eligible slot
  // after the last one picked
  logic [6:0] after_slot;
  logic [6:0] first_slot;
  logic [6:0] picked_slot;

  always_comb begin
    after_slot = 7'd0;
    first_slot = 7'd0;
    for (int g = 15; g >= 0; g--) begin
      if (after_offer[g]) begin
        after_slot = {4'(g), after_member[g]};
      end
      if (first_offer[g]) begin
        first_slot = {4'(g), first_member[g]};
      end
    end
    picked_slot = (|after_offer) ? after_slot : first_slot;
  end

  assign pick_now = turn & ~hold & (|first_offer);

  // after reset the round robin starts after slot 0. The last pick is held by an
  // enable on the free-running clock, not by a clock gate, because a gate is closed
  // in reset and a reset that never falls would leave the pointer unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_slot <= 7'd0;
    end else begin
      pick_valid <= pick_now;
      if (pick_now) begin
        pick_slot <= picked_slot;
      end
    end
  end

  // fetch, RAM and instruction stages
  logic         ram_valid;
  logic [6:0]   fetch_slot;
  logic [6:0]   ram_slot;
  logic [8:0]   ram_pc;
  logic         instr_valid;
  logic [29:0]  instr_word;
  logic [6:0]   instr_slot;
  logic         at_head;
  logic [8:0]   instr_pc;
  logic         instr_texture;
  logic         instr_export;
  logic         instr_load;
  logic         issue_now;
  logic         instr_clock;
  logic         fetch_clock;

  // the instruction class and the head compare sit beside the valid, on the
  // free-running clock with a reset, so no control bit is left unknown in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      ram_valid <= 1'b0;
      instr_valid <= 1'b0;
      instr_texture <= 1'b0;
      instr_export <= 1'b0;
      at_head <= 1'b0;
    end else begin
      fetch_valid <= pick_valid;
      ram_valid <= fetch_valid;
      instr_valid <= instr_load | (instr_valid & ~issue_now);
      if (instr_load) begin
        instr_texture <= fetch_data[31:30] == 2'd1;
        instr_export <= fetch_data[31:30] == 2'd2;
        at_head <= head_next_valid & (head_next_slot == ram_slot);
      end
    end
  end

  srf_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .scan_en     (scan_en),
    .gated_clock (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_address <= fetch_pc;
    fetch_slot <= pick_slot;
  end

  always_ff @(posedge clk) begin
    ram_slot <= fetch_slot;
    ram_pc <= fetch_address;
  end

  // issue register
  srf_clock_gate u_instr_gate (
    .clk         (clk),
    .enable      (instr_load),
    .scan_en     (scan_en),
    .gated_clock (instr_clock)
  );

  always_ff @(posedge instr_clock) begin
    instr_word <= fetch_data[29:0];
    instr_slot <= ram_slot;
    instr_pc <= ram_pc;
  end

  // an instruction that reaches a held issue stage is given back to its quad, and
  // instructions arrive only while turn is low, when nothing issues
  assign instr_load = ram_valid & ~instr_valid;
  assign cancel_valid = ram_valid & instr_valid;
  assign cancel_slot = ram_slot;

  // the head compare is made as the instruction loads, against the head of the next
  // cycle. The head moves only with an export, which only this stage issues, so the
  // compare holds for as long as the instruction waits here
  // only textures and exports hold, so an ALU issue does not wait for them
  assign hold = instr_valid & ((instr_texture & ~texture_space) | (instr_export & at_head & ~export_space));
  assign issue_alu = turn & instr_valid & ~instr_texture & ~instr_export;
  assign issue_texture = turn & instr_valid & instr_texture & texture_space;
  assign issue_export = turn & instr_valid & instr_export & at_head & export_space;
  assign issue_park = turn & instr_valid & instr_export & ~at_head;
  assign issue_now = issue_alu | issue_texture | issue_export | issue_park;

  assign issue_slot = instr_slot;
  assign issue_export_next = instr_word[29];
  assign issue_src2 = instr_word[28];
  assign issue_mask = instr_word[27:24];
  assign issue_dst = instr_word[23:20];
  assign issue_opcode = instr_word[7:0];
  assign issue_next_pc = instr_pc + 9'd1;

  // src0 at the issue edge, src1 one edge later
  logic       src1_pending;
  logic [8:0] src1_address;
  logic       issue_read;

  // the src2 read is registered a cycle ahead, so the write arbiter sees it from a flop
  logic fetch_alu;
  logic src2_next;

  assign fetch_alu = (fetch_data[31:30] != 2'd1) & (fetch_data[31:30] != 2'd2);
  assign src2_next = ~turn & (instr_load ? (fetch_alu & fetch_data[28]) : (instr_valid & ~instr_texture & ~instr_export & instr_word[28]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src1_pending <= 1'b0;
      src2_read <= 1'b0;
    end else begin
      src1_pending <= issue_alu;
      src2_read <= src2_next;
    end
  end

  always_ff @(posedge clk) begin
    src1_address <= bank_address(instr_slot, instr_word[15:12], cfg_regs_code);
  end

  assign issue_read = issue_alu | issue_texture | issue_export;
  assign read_enable = issue_read | src1_pending;
  assign read_address = issue_read ? bank_address(instr_slot, instr_word[11:8], cfg_regs_code) : src1_address;
  assign src2_address = bank_address(instr_slot, instr_word[19:16], cfg_regs_code);

endmodule
