module srf_quad_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   cfg_regs_code,
  input  logic [8:0]   cfg_pixel_start,

  // quad input
  input  logic         quad_start,
  output logic         free_any,
  output logic [6:0]   alloc_slot,
  input  logic         alloc_valid,
  input  logic         loaded_valid,

  // pick and fetch
  output logic [127:0] eligible,
  input  logic         pick_valid,
  input  logic [127:0] pick_onehot,
  input  logic [1:0]   pick_class,
  output logic [8:0]   fetch_pc,
  input  logic         cancel_valid,
  input  logic [127:0] cancel_onehot,

  // issue
  output logic         head_next_valid,
  output logic [6:0]   head_next_slot,
  input  logic [127:0] issue_onehot,
  input  logic         issue_alu,
  input  logic         issue_texture,
  input  logic         issue_export,
  input  logic         issue_park,
  input  logic [3:0]   issue_dst,
  input  logic [3:0]   issue_mask,
  input  logic         issue_export_next,
  input  logic [8:0]   issue_next_pc,

  // ALU results
  input  logic [6:0]   result_check_slot,
  input  logic [7:0][3:0] result_check_dst,
  output logic         result_due,
  output logic [15:0][3:0] result_mask_part,
  input  logic         result_accept,
  input  logic [127:0] result_onehot,
  input  logic         result_written,
  input  logic [15:0]  result_written_group,
  input  logic [7:0]   result_written_member,

  // texture returns and resequencing
  input  logic [6:0]   texel_slot,
  input  logic [2:0]   texel_member,
  input  logic [7:0][3:0] texel_dst,
  output logic [15:0][3:0] texel_mask_part,
  output logic         texel_due,
  input  logic         texel_held,
  input  logic         texel_written,
  input  logic [15:0]  texel_written_group,
  input  logic [7:0]   texel_written_member,
  input  logic         resume_head,
  input  logic [127:0] resume_onehot,
  output logic         resume_valid,

  output logic [7:0]   quad_count
);

  localparam int SLOTS = 128;

  // slot decoded through its group and member
  function automatic logic [SLOTS-1:0] slot_hit(logic [6:0] slot);
    logic [15:0] group;
    logic [7:0]  member;
    group = 16'd1 << slot[6:3];
    member = 8'd1 << slot[2:0];
    for (int s = 0; s < SLOTS; s++) begin
      slot_hit[s] = group[s / 8] & member[s % 8];
    end
  endfunction

  localparam logic [3:0] FREE       = 4'd0;
  localparam logic [3:0] LOADING    = 4'd1;
  localparam logic [3:0] READY      = 4'd2;
  localparam logic [3:0] PICKED     = 4'd3;
  localparam logic [3:0] ALU_DUE    = 4'd4;
  localparam logic [3:0] ALU_QUEUED = 4'd5;
  localparam logic [3:0] TEX_DUE    = 4'd6;
  localparam logic [3:0] TEX_HELD   = 4'd7;
  localparam logic [3:0] TEX_DONE   = 4'd8;

  logic [SLOTS-1:0][3:0]  state;
  logic [SLOTS-1:0][3:0]  state_next;
  logic [SLOTS-1:0]       export_next;
  logic [SLOTS-1:0][8:0]  pc;
  logic [SLOTS-1:0][3:0]  pending_dst;
  logic [SLOTS-1:0][3:0]  pending_mask;

  logic [SLOTS-1:0] alloc_hit;
  logic [SLOTS-1:0] loaded_hit;
  logic [SLOTS-1:0] pick_hit;
  logic [SLOTS-1:0] cancel_hit;
  logic [SLOTS-1:0] issue_hit;
  logic [SLOTS-1:0] accept_hit;
  logic [SLOTS-1:0] written_hit;
  logic [SLOTS-1:0] held_slot_hit;
  logic [SLOTS-1:0] texel_held_hit;
  logic [SLOTS-1:0] texel_written_hit;
  logic [SLOTS-1:0] head_hit;
  logic [SLOTS-1:0] below_limit;
  logic [SLOTS-1:0] free_vector;
  logic [SLOTS-1:0] free_state;
  logic             issued_any;
  logic [15:0]      alloc_group;
  logic [7:0]       alloc_member;
  logic             head_valid;
  logic [6:0]       head_slot;
  logic             issued_waits;

  // the issue acts on its slot one edge late, from registered events, while the
  // issue stage still holds the one-hot and the fields: an instruction arrives two
  // edges after its pick, so only while turn is low, and an issue ends a cycle with
  // turn high, so the next load is at least one edge after it
  logic       issued_alu;
  logic       issued_texture;
  logic       issued_export;
  logic       issued_park;
  logic [3:0] issue_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_alu <= 1'b0;
      issued_texture <= 1'b0;
      issued_export <= 1'b0;
      issued_park <= 1'b0;
    end else begin
      issued_alu <= issue_alu;
      issued_texture <= issue_texture;
      issued_export <= issue_export;
      issued_park <= issue_park;
    end
  end

  assign issued_any = issued_alu | issued_texture | issued_export | issued_park;

  always_comb begin
    if (issued_texture) begin
      issue_state = TEX_DUE;
    end else if (issued_export) begin
      issue_state = FREE;
    end else if (issued_park) begin
      issue_state = READY;
    end else begin
      issue_state = ALU_DUE;
    end
  end
  assign issued_waits = issued_alu | issued_texture;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      alloc_hit[s] = alloc_valid & alloc_group[s / 8] & alloc_member[s % 8];
    end
  end
  assign pick_hit = pick_valid ? pick_onehot : '0;
  assign cancel_hit = cancel_valid ? cancel_onehot : '0;
  assign issue_hit = issued_any ? issue_onehot : '0;

  // an accepted result reaches the state one edge late, while the operand path still
  // holds its slot; in between, the due check takes it as queued already
  logic accept_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_late <= 1'b0;
    end else begin
      accept_late <= result_accept;
    end
  end

  assign accept_hit = accept_late ? result_onehot : '0;

  // written results, written texels and last input beats reach the state one edge
  // late, from registered copies; in between, eligibility and the resume check take
  // them as done already. The loaded quad is the one allocated last, since quad input
  // takes one quad at a time and allocates the next two edges after the last beat.
  logic        loaded_late;
  logic [15:0] loading_group;
  logic [7:0]  loading_member;
  logic        written_late;
  logic [15:0] written_group;
  logic [7:0]  written_member;
  logic        texel_written_late;
  logic [15:0] texel_late_group;
  logic [7:0]  texel_late_member;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_late <= 1'b0;
      written_late <= 1'b0;
      texel_written_late <= 1'b0;
    end else begin
      loaded_late <= loaded_valid;
      written_late <= result_written;
      texel_written_late <= texel_written;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      loading_group <= alloc_group;
      loading_member <= alloc_member;
    end
    written_group <= result_written_group;
    written_member <= result_written_member;
    texel_late_group <= texel_written_group;
    texel_late_member <= texel_written_member;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      loaded_hit[s] = loaded_late & loading_group[s / 8] & loading_member[s % 8];
      written_hit[s] = written_late & written_group[s / 8] & written_member[s % 8];
      held_slot_hit[s] = texel_written_group[s / 8] & texel_written_member[s % 8];
      texel_written_hit[s] = texel_written_late & texel_late_group[s / 8] & texel_late_member[s % 8];
    end
  end

  assign texel_held_hit = texel_held ? held_slot_hit : '0;

  logic [SLOTS-1:0] texel_match;
  logic [SLOTS-1:0] result_match;
  logic [SLOTS-1:0] resume_done;
  logic [SLOTS-1:0] resume_take;

  // slot state
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        field_load;
    logic        field_clock;
    logic [8:0]  slot_pc;
    logic [3:0]  slot_dst;
    logic [3:0]  slot_mask;

    // each eighth of the slots compares with its own copy of the destination
    assign texel_match[s] = (state[s] == TEX_DUE) & (pending_dst[s] == texel_dst[s / 16]);
    assign result_match[s] = (state[s] == ALU_DUE) & ~accept_hit[s] & (pending_dst[s] == result_check_dst[s / 16]);
    assign resume_done[s] = resume_onehot[s] & ((state[s] == TEX_DONE) | texel_written_hit[s]);
    assign resume_take[s] = resume_head & resume_done[s];

    // each event belongs to one state of the slot, so at most one acts at a time and
    // the new state is an OR of their codes; the one exception is a late texel write
    // with the resume that it allows, and the resume wins
    logic       ready_hit;
    logic       done_hit;
    logic       any_hit;
    logic [3:0] hit_state;

    always_comb begin
      ready_hit = loaded_hit[s] | cancel_hit[s] | written_hit[s] | resume_take[s];
      done_hit = texel_written_hit[s] & ~resume_take[s];
      any_hit = alloc_hit[s] | ready_hit | pick_hit[s] | accept_hit[s] | texel_held_hit[s] | texel_written_hit[s] | issue_hit[s];
      hit_state = (alloc_hit[s] ? LOADING : FREE)
                | (ready_hit ? READY : FREE)
                | (pick_hit[s] ? PICKED : FREE)
                | (accept_hit[s] ? ALU_QUEUED : FREE)
                | (texel_held_hit[s] ? TEX_HELD : FREE)
                | (done_hit ? TEX_DONE : FREE)
                | (issue_hit[s] ? issue_state : FREE);
      state_next[s] = any_hit ? hit_state : state[s];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[s] <= FREE;
        export_next[s] <= 1'b0;
      end else begin
        state[s] <= state_next[s];
        if (alloc_hit[s]) begin
          export_next[s] <= 1'b0;
        end else if (issue_hit[s] & issued_park) begin
          export_next[s] <= 1'b1;
        end else if (issue_hit[s] & issued_waits) begin
          export_next[s] <= issue_export_next;
        end
      end
    end

    // pc, destination and mask of the instruction in flight
    assign field_load = alloc_hit[s] | (issue_hit[s] & issued_waits);

    srf_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (field_load),
      .scan_en     (scan_en),
      .gated_clock (field_clock)
    );

    always_ff @(posedge field_clock) begin
      slot_pc <= alloc_hit[s] ? cfg_pixel_start : issue_next_pc;
      slot_dst <= issue_dst;
      slot_mask <= issue_mask;
    end

    assign pc[s] = slot_pc;
    assign pending_dst[s] = slot_dst;
    assign pending_mask[s] = slot_mask;

    assign eligible[s] = ((state[s] == READY) | loaded_hit[s] | written_hit[s]) & (~export_next[s] | head_hit[s]);
    // a slot whose export issued at the last edge is free already
    assign free_state[s] = (state[s] == FREE) & below_limit[s];
    assign free_vector[s] = free_state[s] | (issued_export & issue_onehot[s]);
  end

  // the fetch read takes a one-hot select, in four classes of 32 slots, and the
  // class is chosen last
  always_comb begin
    for (int b = 0; b < 9; b++) begin
      logic [3:0] class_pc;
      for (int c = 0; c < 4; c++) begin
        logic [SLOTS/4-1:0] terms;
        for (int k = 0; k < SLOTS / 4; k++) begin
          terms[k] = pick_onehot[32*(k/8) + 8*c + k%8] & pc[32*(k/8) + 8*c + k%8][b];
        end
        class_pc[c] = |terms;
      end
      fetch_pc[b] = class_pc[pick_class];
    end
  end

  // due checks, each member of the groups in each half apart, chosen last
  function automatic logic member_read(logic [SLOTS-1:0] match, logic [6:0] slot);
    logic [1:0][7:0] member_any;
    logic [7:0]      group;
    group = 8'd1 << slot[5:3];
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 8; i++) begin
        logic [7:0] terms;
        for (int g = 0; g < 8; g++) begin
          terms[g] = group[g] & match[64*h + 8*g + i];
        end
        member_any[h][i] = |terms;
      end
    end
    member_read = member_any[slot[6]][slot[2:0]];
  endfunction

  assign result_due = member_read(result_match, result_check_slot);
  assign texel_due = member_read(texel_match, texel_slot);

  // masks in two steps, the member here and the group a cycle later
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      result_mask_part[g] = pending_mask[{4'(g), result_check_slot[2:0]}];
      texel_mask_part[g] = pending_mask[{4'(g), texel_member}];
    end
  end
  assign resume_valid = resume_head & (|resume_done);

  // allocation, lowest free slot below 512/R
  logic upper_open;
  logic middle_open;

  // R changes only while the table is empty, so a local copy a cycle late is exact
  always_ff @(posedge clk) begin
    upper_open <= cfg_regs_code == 2'd0;
    middle_open <= cfg_regs_code[1] == 1'b0;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (s < 32) begin
        below_limit[s] = 1'b1;
      end else if (s < 64) begin
        below_limit[s] = middle_open;
      end else begin
        below_limit[s] = upper_open;
      end
    end
  end

  // two stages, since allocations are at least three cycles apart
  logic [15:0]      group_any;
  logic [15:0]      group_free;
  logic [15:0][2:0] group_first;
  logic [15:0]      lowest_group;
  logic [3:0]       lowest_quarter;
  logic [2:0]       lowest_member;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_vector[8*g +: 8];
    end
  end

  // the slot of a just issued export joins last; it is below the limit, as every
  // slot in use is, since R changes only while the table is empty
  assign free_any = (|free_state) | issued_export;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] <= group_any[g];
      group_first[g] <= 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (free_vector[8*g + i]) begin
          group_first[g] <= 3'(i);
        end
      end
    end
  end

  // lowest free group, by quarters
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      lowest_quarter[q] = |group_free[4*q +: 4];
      for (int k = 0; k < q; k++) begin
        lowest_quarter[q] = lowest_quarter[q] & ~(|group_free[4*k +: 4]);
      end
    end
    lowest_member = 3'd0;
    for (int g = 0; g < 16; g++) begin
      lowest_group[g] = group_free[g] & lowest_quarter[g / 4];
      for (int k = 4 * (g / 4); k < g; k++) begin
        lowest_group[g] = lowest_group[g] & ~group_free[k];
      end
      lowest_member = lowest_member | (lowest_group[g] ? group_first[g] : 3'd0);
    end
  end

  // slot also as group and member for the table
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic [15:0] terms;
      for (int g = 0; g < 16; g++) begin
        terms[g] = lowest_group[g] & g[b];
      end
      alloc_slot[3 + b] <= |terms;
    end
    alloc_slot[2:0] <= lowest_member;
    alloc_group <= lowest_group;
    alloc_member <= 8'd1 << lowest_member;
  end

  // arrival order; positions alternate between an even and an odd bank with a
  // one-hot pointer each, at the next position of the bank from the head on, so
  // the head and the entry behind it are the two bank heads
  logic [1:0][63:0][6:0] arrival;
  logic [6:0]            arrival_write;
  logic [1:0][63:0]      arrival_pointer;
  logic                  arrival_odd;
  logic [1:0][6:0]       bank_head;
  logic [7:0]            quad_count_more;
  logic [7:0]            quad_count_less;

  assign quad_count_more = quad_count + 8'(quad_start);
  assign quad_count_less = quad_count_more - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_write <= 7'd0;
      arrival_pointer <= {64'd1, 64'd1};
      arrival_odd <= 1'b0;
      head_valid <= 1'b0;
      quad_count <= 8'd0;
    end else begin
      if (alloc_valid) begin
        arrival_write <= arrival_write + 7'd1;
      end
      if (issue_export) begin
        arrival_pointer[arrival_odd] <= {arrival_pointer[arrival_odd][62:0], arrival_pointer[arrival_odd][63]};
        arrival_odd <= ~arrival_odd;
      end
      // a quad enters the table and the arrival order together, so the count of the
      // table is also the length of the arrival order
      head_valid <= quad_count != 8'd0;
      quad_count <= issue_export ? quad_count_less : quad_count_more;
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      for (int b = 0; b < 7; b++) begin
        logic [63:0] terms;
        for (int k = 0; k < 64; k++) begin
          terms[k] = arrival_pointer[n][k] & arrival[n][k][b];
        end
        bank_head[n][b] = |terms;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      arrival[arrival_write[0]][arrival_write[6:1]] <= alloc_slot;
    end
    head_slot <= bank_head[arrival_odd];
  end

  // the head as it is after this edge, for the sequencer's registered head compare;
  // after an export it is the entry behind the old head, read a cycle ahead
  logic       head_after_valid;
  logic [6:0] head_after_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_after_valid <= 1'b0;
    end else begin
      head_after_valid <= quad_count > 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    head_after_slot <= bank_head[~arrival_odd];
  end

  assign head_next_valid = issued_export ? head_after_valid : head_valid;
  assign head_next_slot = issued_export ? head_after_slot : head_slot;

  // the head as a one-hot for eligibility, a cycle behind head_slot; picks use
  // eligibility only while turn is low, and after an export the one-hot is right
  // by the second such cycle, as head_slot was
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_hit <= '0;
    end else begin
      head_hit <= head_valid ? slot_hit(head_slot) : '0;
    end
  end

endmodule
