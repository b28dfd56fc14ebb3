module srf_pixel_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   cfg_regs_code,

  // quad table
  input  logic [127:0] eligible,
  output logic         pick_valid,
  output logic [127:0] pick_onehot,
  output logic [1:0]   pick_class,
  output logic         cancel_valid,
  output logic [127:0] cancel_onehot,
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
  output logic [127:0] issue_onehot,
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

  // index of the lowest set bit of eight, as a tree of halves; the last bit is not
  // needed, as with none of the others set the index is 7 either way
  function automatic logic [2:0] lowest_of_8(logic [6:0] bits);
    logic [2:0] half;
    lowest_of_8[2] = ~|bits[3:0];
    half = lowest_of_8[2] ? bits[6:4] : bits[2:0];
    lowest_of_8[1] = ~|half[1:0];
    lowest_of_8[0] = lowest_of_8[1] ? ~half[2] : ~half[0];
  endfunction

  // lowest set bit of four and of eight, as one-hots
  function automatic logic [3:0] lowest_of_4(logic [3:0] bits);
    lowest_of_4[0] = bits[0];
    lowest_of_4[1] = bits[1] & ~bits[0];
    lowest_of_4[2] = bits[2] & ~|bits[1:0];
    lowest_of_4[3] = bits[3] & ~|bits[2:0];
  endfunction

  function automatic logic [7:0] lowest_of_8_onehot(logic [7:0] bits);
    logic low_any;
    low_any = |bits[3:0];
    lowest_of_8_onehot[3:0] = lowest_of_4(bits[3:0]);
    lowest_of_8_onehot[7:4] = lowest_of_4(bits[7:4]) & {4{~low_any}};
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

  // pick stage 1, per group of eight slots
  logic [127:0]     candidates;
  logic [15:0]      group_after;
  logic [127:0]     later;
  logic [15:0]      later_any;
  logic [15:0]      members_any;
  logic [15:0][2:0] after_first;
  logic [15:0][2:0] group_first;

  // the slot picked at the last edge is still ready in the table until the next one;
  // pick_mask is a copy of pick_valid for this wide mask alone
  logic pick_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_mask <= 1'b0;
    end else begin
      pick_mask <= pick_now;
    end
  end

  assign candidates = eligible & ~(pick_mask ? pick_onehot : 128'd0);

  // after the last pick: a later group, or later in the picked group
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      for (int i = 0; i < 8; i++) begin
        later[8*g + i] = candidates[8*g + i] & (group_after[g] | (|(pick_onehot[8*g +: 8] & ((8'd1 << i) - 8'd1))));
      end
      later_any[g] = |later[8*g +: 8];
      members_any[g] = |candidates[8*g +: 8];
    end
  end

  // first group with a candidate, per quarter of four groups
  logic [3:0]       quarter_after_any;
  logic [3:0]       quarter_group_any;
  logic [3:0][3:0]  quarter_after_low;
  logic [3:0][3:0]  quarter_group_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_after_any <= '0;
      quarter_group_any <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        quarter_after_any[q] <= |later_any[4*q +: 4];
        quarter_group_any[q] <= |members_any[4*q +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      after_first[g] <= lowest_of_8(later[8*g +: 7]);
      group_first[g] <= lowest_of_8(candidates[8*g +: 7]);
    end
    for (int q = 0; q < 4; q++) begin
      quarter_after_low[q] <= lowest_of_4(later_any[4*q +: 4]);
      quarter_group_low[q] <= lowest_of_4(members_any[4*q +: 4]);
    end
  end

  // pick stage 2, first group after the last pick, else the first group: the
  // lowest of eight quarter offers, the quarters after the pick below the others
  logic [7:0]       quarter_picked;
  logic [15:0]      group_picked;
  logic [127:0]     picked_onehot;
  logic [15:0]      picked_after;
  logic             pick_clock;

  assign quarter_picked = lowest_of_8_onehot({quarter_group_any, quarter_after_any});

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic after_side;
      logic first_side;
      after_side = quarter_picked[g / 4] & quarter_after_low[g / 4][g % 4];
      first_side = quarter_picked[4 + g / 4] & quarter_group_low[g / 4][g % 4];
      group_picked[g] = after_side | first_side;
      for (int i = 0; i < 8; i++) begin
        picked_onehot[8*g + i] = (after_side & (after_first[g] == 3'(i))) | (first_side & (group_first[g] == 3'(i)));
      end
    end
  end

  // groups after the new pick, for stage 1; the picked group lies below g exactly
  // when an offered group of the picked side does
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic after_below;
      logic first_below;
      after_below = 1'b0;
      first_below = 1'b0;
      for (int q = 0; q < g / 4; q++) begin
        after_below = after_below | quarter_after_any[q];
        first_below = first_below | quarter_group_any[q];
      end
      for (int k = 0; k < g % 4; k++) begin
        after_below = after_below | quarter_after_low[g / 4][k];
        first_below = first_below | quarter_group_low[g / 4][k];
      end
      picked_after[g] = (|quarter_after_any) ? after_below : first_below;
    end
  end

  assign pick_now = turn & ~hold & (|quarter_group_any);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      group_after <= 16'hfffe;
    end else begin
      pick_valid <= pick_now;
      if (pick_now) begin
        group_after <= picked_after;
      end
    end
  end

  // the last pick is kept as a one-hot, so the table, the fetch read and stage 1
  // need no decoder; after reset the round robin starts after slot 0
  srf_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick_now),
    .scan_en     (scan_en),
    .gated_clock (pick_clock)
  );

  always_ff @(posedge pick_clock or negedge rst_n) begin
    if (!rst_n) begin
      pick_onehot <= 128'd1;
      pick_class <= 2'd0;
    end else begin
      pick_onehot <= picked_onehot;
      // class of the picked group for the fetch read
      for (int b = 0; b < 2; b++) begin
        logic [15:0] terms;
        for (int g = 0; g < 16; g++) begin
          terms[g] = group_picked[g] & g[b];
        end
        pick_class[b] <= |terms;
      end
    end
  end

  function automatic logic [3:0] index_of_16(logic [15:0] onehot);
    for (int b = 0; b < 4; b++) begin
      logic [15:0] terms;
      for (int k = 0; k < 16; k++) begin
        terms[k] = onehot[k] & k[b];
      end
      index_of_16[b] = |terms;
    end
  endfunction

  function automatic logic [2:0] index_of_8(logic [7:0] onehot);
    for (int b = 0; b < 3; b++) begin
      logic [7:0] terms;
      for (int k = 0; k < 8; k++) begin
        terms[k] = onehot[k] & k[b];
      end
      index_of_8[b] = |terms;
    end
  endfunction

  // fetch, RAM and instruction stages
  logic         ram_valid;
  logic [15:0]  fetch_group;
  logic [7:0]   fetch_member;
  logic [6:0]   ram_slot;
  logic [8:0]   ram_pc;
  logic [127:0] ram_onehot;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      ram_valid <= 1'b0;
      instr_valid <= 1'b0;
    end else begin
      fetch_valid <= pick_valid;
      ram_valid <= fetch_valid;
      if (instr_load) begin
        instr_valid <= 1'b1;
      end else if (issue_now) begin
        instr_valid <= 1'b0;
      end
    end
  end

  srf_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .scan_en     (scan_en),
    .gated_clock (fetch_clock)
  );

  // picked slot as its group and member
  always_ff @(posedge fetch_clock) begin
    fetch_address <= fetch_pc;
    for (int g = 0; g < 16; g++) begin
      fetch_group[g] <= |pick_onehot[8*g +: 8];
    end
    for (int i = 0; i < 8; i++) begin
      logic [15:0] column;
      for (int g = 0; g < 16; g++) begin
        column[g] = pick_onehot[8*g + i];
      end
      fetch_member[i] <= |column;
    end
  end

  always_ff @(posedge clk) begin
    ram_slot <= {index_of_16(fetch_group), index_of_8(fetch_member)};
    for (int s = 0; s < 128; s++) begin
      ram_onehot[s] <= fetch_group[s / 8] & fetch_member[s % 8];
    end
    ram_pc <= fetch_address;
  end

  // issue register, with the slot also as a one-hot
  srf_clock_gate u_instr_gate (
    .clk         (clk),
    .enable      (instr_load),
    .scan_en     (scan_en),
    .gated_clock (instr_clock)
  );

  always_ff @(posedge instr_clock) begin
    instr_word <= fetch_data[29:0];
    instr_slot <= ram_slot;
    at_head <= head_next_valid & (head_next_slot == ram_slot);
    instr_pc <= ram_pc;
    instr_texture <= fetch_data[31:30] == 2'd1;
    instr_export <= fetch_data[31:30] == 2'd2;
    issue_onehot <= ram_onehot;
  end

  // an instruction that reaches a held issue stage is given back to its quad;
  // instructions arrive only while turn is low, when nothing issues
  assign instr_load = ram_valid & ~instr_valid;
  assign cancel_valid = ram_valid & instr_valid;
  assign cancel_onehot = ram_onehot;

  // the head compare is made as the instruction loads, against the head of the next
  // cycle; the head moves only with an export, which only this stage issues, so the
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
