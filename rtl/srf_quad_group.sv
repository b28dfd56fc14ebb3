module srf_quad_group #(
  parameter logic [3:0] GROUP = 4'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [8:0]   cfg_pixel_start,
  input  logic         below_limit,

  // allocation
  input  logic         alloc_valid,
  input  logic [6:0]   alloc_slot,
  input  logic         loaded_valid,
  input  logic [6:0]   loaded_slot,
  output logic         free_now,
  output logic         free_offer,
  output logic [2:0]   free_member,

  // round-robin pick and fetch
  input  logic         pick_valid,
  input  logic [6:0]   pick_slot,
  input  logic         head_valid,
  input  logic [6:0]   head_slot,
  output logic         after_offer,
  output logic [2:0]   after_member,
  output logic         first_offer,
  output logic [2:0]   first_member,
  output logic [8:0]   pick_pc,
  input  logic         cancel_valid,
  input  logic [6:0]   cancel_slot,

  // issue, one edge late
  input  logic         issued_waits,
  input  logic         issued_texture,
  input  logic         issued_export,
  input  logic         issued_park,
  input  logic [6:0]   issue_slot,
  input  logic [3:0]   issue_dst,
  input  logic [3:0]   issue_mask,
  input  logic         issue_export_next,
  input  logic [8:0]   issue_next_pc,

  // ALU results
  input  logic [6:0]   result_check_slot,
  input  logic [3:0]   result_check_dst,
  output logic         result_due,
  output logic [3:0]   result_mask_part,
  input  logic         accept_valid,
  input  logic [6:0]   accept_slot,
  input  logic         written_valid,
  input  logic [6:0]   written_slot,

  // texture returns and resequencing
  input  logic [6:0]   texel_slot,
  input  logic [2:0]   texel_member,
  input  logic [3:0]   texel_dst,
  output logic         texel_due,
  output logic [3:0]   texel_mask_part,
  input  logic         texel_held,
  input  logic [6:0]   held_slot,
  input  logic         texel_written,
  input  logic [6:0]   texel_written_slot,
  input  logic         resume_head,
  input  logic [6:0]   resume_slot,
  output logic         resume_done
);

  localparam int MEMBERS = 8;

  localparam logic [3:0] FREE       = 4'd0;
  localparam logic [3:0] LOADING    = 4'd1;
  localparam logic [3:0] READY      = 4'd2;
  localparam logic [3:0] PICKED     = 4'd3;
  localparam logic [3:0] ALU_DUE    = 4'd4;
  localparam logic [3:0] ALU_QUEUED = 4'd5;
  localparam logic [3:0] TEX_DUE    = 4'd6;
  localparam logic [3:0] TEX_HELD   = 4'd7;
  localparam logic [3:0] TEX_DONE   = 4'd8;

  // a slot number names a member here when its upper bits name this group
  function automatic logic [MEMBERS-1:0] member_hit(logic valid, logic [6:0] slot);
    member_hit = (valid && slot[6:3] == GROUP) ? 8'd1 << slot[2:0] : 8'd0;
  endfunction

  // index of the lowest set bit of eight, as a tree of halves. The last bit is not
  // needed, because with none of the others set the index is 7 either way
  function automatic logic [2:0] lowest_of_8(logic [6:0] bits);
    logic [2:0] half;
    lowest_of_8[2] = ~|bits[3:0];
    half = lowest_of_8[2] ? bits[6:4] : bits[2:0];
    lowest_of_8[1] = ~|half[1:0];
    lowest_of_8[0] = lowest_of_8[1] ? ~half[2] : ~half[0];
  endfunction

  logic [MEMBERS-1:0][3:0] state;
  logic [MEMBERS-1:0]      export_next;
  logic [MEMBERS-1:0][8:0] pc;
  logic [MEMBERS-1:0][3:0] pending_dst;
  logic [MEMBERS-1:0][3:0] pending_mask;

  logic             issued_any;
  logic [3:0]       issue_state;
  logic [MEMBERS-1:0] alloc_hit;
  logic [MEMBERS-1:0] loaded_hit;
  logic [MEMBERS-1:0] pick_hit;
  logic [MEMBERS-1:0] cancel_hit;
  logic [MEMBERS-1:0] issue_hit;
  logic [MEMBERS-1:0] export_hit;
  logic [MEMBERS-1:0] accept_hit;
  logic [MEMBERS-1:0] written_hit;
  logic [MEMBERS-1:0] texel_held_hit;
  logic [MEMBERS-1:0] texel_written_hit;
  logic [MEMBERS-1:0] resume_hit;
  logic [MEMBERS-1:0] head_hit;
  logic [MEMBERS-1:0] eligible;
  logic [MEMBERS-1:0] free_state;
  logic [MEMBERS-1:0] free_vector;
  logic [MEMBERS-1:0] texel_match;
  logic [MEMBERS-1:0] result_match;
  logic [MEMBERS-1:0] resume_ready;

  assign issued_any = issued_waits | issued_export | issued_park;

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

  // slot decodes
  assign alloc_hit = member_hit(alloc_valid, alloc_slot);
  assign loaded_hit = member_hit(loaded_valid, loaded_slot);
  assign pick_hit = member_hit(pick_valid, pick_slot);
  assign cancel_hit = member_hit(cancel_valid, cancel_slot);
  assign issue_hit = member_hit(issued_any, issue_slot);
  assign export_hit = member_hit(issued_export, issue_slot);
  assign accept_hit = member_hit(accept_valid, accept_slot);
  assign written_hit = member_hit(written_valid, written_slot);
  assign texel_held_hit = member_hit(texel_held, held_slot);
  assign texel_written_hit = member_hit(texel_written, texel_written_slot);
  assign resume_hit = member_hit(1'b1, resume_slot);
  assign head_hit = member_hit(head_valid, head_slot);

  for (genvar i = 0; i < MEMBERS; i++) begin : g_slot
    logic        field_load;
    logic        field_clock;
    logic [8:0]  slot_pc;
    logic [3:0]  slot_dst;
    logic [3:0]  slot_mask;
    logic        resume_take;

    assign texel_match[i] = (state[i] == TEX_DUE) & (pending_dst[i] == texel_dst);
    assign result_match[i] = (state[i] == ALU_DUE) & ~accept_hit[i] & (pending_dst[i] == result_check_dst);
    assign resume_ready[i] = resume_hit[i] & ((state[i] == TEX_DONE) | texel_written_hit[i]);
    assign resume_take = resume_head & resume_ready[i];

    // each event belongs to one state of the slot, so at most one acts at a time and
    // the new state is an OR of their codes. The one exception is a late texel write
    // with the resume that it allows, and the resume wins
    logic       ready_hit;
    logic       done_hit;
    logic       any_hit;
    logic [3:0] hit_state;

    always_comb begin
      ready_hit = loaded_hit[i] | cancel_hit[i] | written_hit[i] | resume_take;
      done_hit = texel_written_hit[i] & ~resume_take;
      any_hit = alloc_hit[i] | ready_hit | pick_hit[i] | accept_hit[i] | texel_held_hit[i] | texel_written_hit[i] | issue_hit[i];
      hit_state = (alloc_hit[i] ? LOADING : FREE)
                | (ready_hit ? READY : FREE)
                | (pick_hit[i] ? PICKED : FREE)
                | (accept_hit[i] ? ALU_QUEUED : FREE)
                | (texel_held_hit[i] ? TEX_HELD : FREE)
                | (done_hit ? TEX_DONE : FREE)
                | (issue_hit[i] ? issue_state : FREE);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[i] <= FREE;
        export_next[i] <= 1'b0;
      end else begin
        if (any_hit) begin
          state[i] <= hit_state;
        end
        if (alloc_hit[i]) begin
          export_next[i] <= 1'b0;
        end else if (issue_hit[i] & issued_park) begin
          export_next[i] <= 1'b1;
        end else if (issue_hit[i] & issued_waits) begin
          export_next[i] <= issue_export_next;
        end
      end
    end

    // pc, destination and mask of the instruction in flight
    assign field_load = alloc_hit[i] | (issue_hit[i] & issued_waits);

    srf_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (field_load),
      .scan_en     (scan_en),
      .gated_clock (field_clock)
    );

    always_ff @(posedge field_clock) begin
      slot_pc <= alloc_hit[i] ? cfg_pixel_start : issue_next_pc;
      slot_dst <= issue_dst;
      slot_mask <= issue_mask;
    end

    assign pc[i] = slot_pc;
    assign pending_dst[i] = slot_dst;
    assign pending_mask[i] = slot_mask;

    assign eligible[i] = ((state[i] == READY) | loaded_hit[i] | written_hit[i]) & (~export_next[i] | head_hit[i]);
    // a slot whose export issued at the last edge is free already
    assign free_state[i] = (state[i] == FREE) & below_limit;
    assign free_vector[i] = free_state[i] | export_hit[i];
  end

  // pick stage 1, where the slot picked at the last edge is still ready until the next one
  logic [MEMBERS-1:0] candidates;
  logic [MEMBERS-1:0] later;
  logic               group_after;

  assign candidates = eligible & ~pick_hit;
  assign group_after = GROUP > pick_slot[6:3];

  always_comb begin
    for (int i = 0; i < MEMBERS; i++) begin
      later[i] = candidates[i] & (group_after | ((GROUP == pick_slot[6:3]) & (3'(i) > pick_slot[2:0])));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_offer <= 1'b0;
      first_offer <= 1'b0;
      after_member <= 3'd0;
      first_member <= 3'd0;
    end else begin
      after_offer <= |later;
      first_offer <= |candidates;
      after_member <= lowest_of_8(later[6:0]);
      first_member <= lowest_of_8(candidates[6:0]);
    end
  end

  assign pick_pc = pc[pick_slot[2:0]];

  // lowest free slot, registered for the table's second stage
  assign free_now = |free_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_offer <= 1'b0;
      free_member <= 3'd0;
    end else begin
      free_offer <= |free_vector;
      free_member <= 3'd0;
      for (int i = MEMBERS - 1; i >= 0; i--) begin
        if (free_vector[i]) begin
          free_member <= 3'(i);
        end
      end
    end
  end

  // due checks and masks of the members that the tags name
  assign result_due = (result_check_slot[6:3] == GROUP) & result_match[result_check_slot[2:0]];
  assign texel_due = (texel_slot[6:3] == GROUP) & texel_match[texel_slot[2:0]];
  assign result_mask_part = pending_mask[result_check_slot[2:0]];
  assign texel_mask_part = pending_mask[texel_member];
  assign resume_done = |resume_ready;

endmodule
