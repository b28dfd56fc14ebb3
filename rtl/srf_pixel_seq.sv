module srf_pixel_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   cfg_regs_code,

  // quad table
  input  logic [127:0] eligible,
  output logic         pick_valid,
  output logic [6:0]   pick_slot,
  input  logic [8:0]   fetch_pc,
  output logic         cancel_valid,
  output logic [6:0]   cancel_slot,
  input  logic         head_valid,
  input  logic [6:0]   head_slot,

  // program RAM port 0
  output logic         fetch_valid,
  output logic [8:0]   fetch_address,
  input  logic [31:0]  fetch_data,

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else begin
      turn <= ~turn;
    end
  end

  // pick stage 1, per group of eight slots
  logic [6:0]       last_slot;
  logic [127:0]     candidates;
  logic [15:0]      after_any;
  logic [15:0][2:0] after_first;
  logic [15:0]      group_any;
  logic [15:0][2:0] group_first;

  // the slot picked at the last edge is still ready in the table until the next one
  assign candidates = eligible & ~(pick_valid ? (128'd1 << pick_slot) : 128'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_any <= '0;
      group_any <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        logic [7:0] members;
        logic [7:0] later;
        members = candidates[8*g +: 8];
        if (4'(g) > last_slot[6:3]) begin
          later = members;
        end else if (4'(g) == last_slot[6:3]) begin
          later = members & (8'hfe << last_slot[2:0]);
        end else begin
          later = 8'd0;
        end
        after_any[g] <= |later;
        group_any[g] <= |members;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      logic [7:0] members;
      logic [7:0] later;
      members = candidates[8*g +: 8];
      if (4'(g) > last_slot[6:3]) begin
        later = members;
      end else if (4'(g) == last_slot[6:3]) begin
        later = members & (8'hfe << last_slot[2:0]);
      end else begin
        later = 8'd0;
      end
      after_first[g] <= 3'd0;
      group_first[g] <= 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (later[i]) begin
          after_first[g] <= 3'(i);
        end
        if (members[i]) begin
          group_first[g] <= 3'(i);
        end
      end
    end
  end

  // pick stage 2, first group after the last pick, else the first group
  logic       hold;
  logic       pick_now;
  logic [3:0] after_group;
  logic [3:0] first_group;
  logic [6:0] picked;

  always_comb begin
    after_group = 4'd0;
    first_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (after_any[g]) begin
        after_group = 4'(g);
      end
      if (group_any[g]) begin
        first_group = 4'(g);
      end
    end
    if (|after_any) begin
      picked = {after_group, after_first[after_group]};
    end else begin
      picked = {first_group, group_first[first_group]};
    end
  end

  assign pick_now = turn & ~hold & (|group_any);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      last_slot <= 7'd0;
    end else begin
      pick_valid <= pick_now;
      if (pick_now) begin
        last_slot <= picked;
      end
    end
  end

  assign pick_slot = last_slot;

  // fetch, RAM and instruction stages
  logic        ram_valid;
  logic [6:0]  fetch_slot;
  logic [6:0]  ram_slot;
  logic [8:0]  ram_pc;
  logic        instr_valid;
  logic [31:0] instr_word;
  logic [6:0]  instr_slot;
  logic [8:0]  instr_pc;
  logic        instr_free;
  logic        issue_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      ram_valid <= 1'b0;
      instr_valid <= 1'b0;
    end else begin
      fetch_valid <= pick_valid;
      ram_valid <= fetch_valid;
      if (ram_valid & instr_free) begin
        instr_valid <= 1'b1;
      end else if (issue_now) begin
        instr_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      fetch_address <= fetch_pc;
      fetch_slot <= pick_slot;
    end
    ram_slot <= fetch_slot;
    ram_pc <= fetch_address;
    if (ram_valid & instr_free) begin
      instr_word <= fetch_data;
      instr_slot <= ram_slot;
      instr_pc <= ram_pc;
    end
  end

  // an instruction that reaches a held issue stage is given back to its quad
  assign instr_free = ~instr_valid | issue_now;
  assign cancel_valid = ram_valid & ~instr_free;
  assign cancel_slot = ram_slot;

  // decode and issue
  logic [1:0] kind;
  logic       is_texture;
  logic       is_export;
  logic       is_alu;
  logic       at_head;

  assign kind = instr_word[31:30];
  assign is_texture = kind == 2'd1;
  assign is_export = kind == 2'd2;
  assign is_alu = ~is_texture & ~is_export;
  assign at_head = head_valid & (head_slot == instr_slot);

  assign hold = instr_valid & ((is_texture & ~texture_space) | (is_export & at_head & ~export_space));
  assign issue_now = turn & instr_valid & ~hold;

  assign issue_alu = issue_now & is_alu;
  assign issue_texture = issue_now & is_texture;
  assign issue_export = issue_now & is_export & at_head;
  assign issue_park = issue_now & is_export & ~at_head;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src1_pending <= 1'b0;
    end else begin
      src1_pending <= issue_alu;
    end
  end

  always_ff @(posedge clk) begin
    src1_address <= bank_address(instr_slot, instr_word[15:12], cfg_regs_code);
  end

  assign issue_read = issue_alu | issue_texture | issue_export;
  assign read_enable = issue_read | src1_pending;
  assign read_address = issue_read ? bank_address(instr_slot, instr_word[11:8], cfg_regs_code) : src1_address;
  assign src2_read = issue_alu & issue_src2;
  assign src2_address = bank_address(instr_slot, instr_word[19:16], cfg_regs_code);

endmodule
