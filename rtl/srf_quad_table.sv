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
  input  logic [31:0]  alloc_header,
  input  logic         loaded_valid,
  input  logic [6:0]   loaded_slot,

  // pick and fetch
  output logic [127:0] eligible,
  input  logic         pick_valid,
  input  logic [6:0]   pick_slot,
  input  logic [6:0]   fetch_slot,
  output logic [8:0]   fetch_pc,
  input  logic         cancel_valid,
  input  logic [6:0]   cancel_slot,

  // issue
  output logic         head_valid,
  output logic [6:0]   head_slot,
  input  logic [6:0]   issue_slot,
  input  logic         issue_alu,
  input  logic         issue_texture,
  input  logic         issue_export,
  input  logic         issue_park,
  input  logic [3:0]   issue_dst,
  input  logic [3:0]   issue_mask,
  input  logic         issue_export_next,
  input  logic [8:0]   issue_next_pc,
  input  logic [6:0]   header_slot,
  output logic [31:0]  slot_header,

  // ALU results
  input  logic [6:0]   result_check_slot,
  input  logic [3:0]   result_check_dst,
  output logic         result_due,
  output logic [3:0]   result_mask,
  input  logic         result_accept,
  input  logic [6:0]   result_slot,
  input  logic         result_written,
  input  logic [6:0]   result_written_slot,

  // texture returns and resequencing
  input  logic [6:0]   texel_slot,
  input  logic [3:0]   texel_dst,
  output logic [3:0]   texel_mask,
  input  logic         texel_move,
  output logic         texel_accept,
  input  logic         texel_written,
  input  logic [6:0]   texel_written_slot,
  input  logic         resume_head,
  input  logic [6:0]   resume_slot,
  output logic         resume_valid,

  output logic [7:0]   quad_count
);

  localparam int SLOTS = 128;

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
  logic [SLOTS-1:0][31:0] header;

  logic [SLOTS-1:0] alloc_hit;
  logic [SLOTS-1:0] loaded_hit;
  logic [SLOTS-1:0] pick_hit;
  logic [SLOTS-1:0] cancel_hit;
  logic [SLOTS-1:0] issue_hit;
  logic [SLOTS-1:0] accept_hit;
  logic [SLOTS-1:0] written_hit;
  logic [SLOTS-1:0] texel_hit;
  logic [SLOTS-1:0] texel_written_hit;
  logic [SLOTS-1:0] resume_hit;
  logic [SLOTS-1:0] head_hit;
  logic [SLOTS-1:0] below_limit;
  logic [SLOTS-1:0] free_vector;
  logic             issue_any;
  logic             issue_waits;

  // event decode
  assign issue_any = issue_alu | issue_texture | issue_export | issue_park;
  assign issue_waits = issue_alu | issue_texture;

  assign alloc_hit = alloc_valid ? (SLOTS'(1) << alloc_slot) : '0;
  assign loaded_hit = loaded_valid ? (SLOTS'(1) << loaded_slot) : '0;
  assign pick_hit = pick_valid ? (SLOTS'(1) << pick_slot) : '0;
  assign cancel_hit = cancel_valid ? (SLOTS'(1) << cancel_slot) : '0;
  assign issue_hit = issue_any ? (SLOTS'(1) << issue_slot) : '0;
  assign accept_hit = result_accept ? (SLOTS'(1) << result_slot) : '0;
  assign written_hit = result_written ? (SLOTS'(1) << result_written_slot) : '0;
  assign texel_hit = texel_move ? (SLOTS'(1) << texel_slot) : '0;
  assign texel_written_hit = texel_written ? (SLOTS'(1) << texel_written_slot) : '0;
  assign resume_hit = resume_head ? (SLOTS'(1) << resume_slot) : '0;
  assign head_hit = head_valid ? (SLOTS'(1) << head_slot) : '0;

  // a texel or a resume acts on its own slot, so the state updates need no lookup
  logic [SLOTS-1:0] texel_take;
  logic [SLOTS-1:0] resume_take;

  // slot state
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        field_load;
    logic        field_clock;
    logic        header_clock;
    logic [8:0]  slot_pc;
    logic [3:0]  slot_dst;
    logic [3:0]  slot_mask;
    logic [31:0] entry_header;

    assign texel_take[s] = texel_hit[s] & (state[s] == TEX_DUE) & (pending_dst[s] == texel_dst);
    assign resume_take[s] = resume_hit[s] & (state[s] == TEX_DONE);

    always_comb begin
      state_next[s] = state[s];
      if (alloc_hit[s]) begin
        state_next[s] = LOADING;
      end
      if (loaded_hit[s] | cancel_hit[s] | written_hit[s] | resume_take[s]) begin
        state_next[s] = READY;
      end
      if (pick_hit[s]) begin
        state_next[s] = PICKED;
      end
      if (issue_hit[s]) begin
        if (issue_alu) begin
          state_next[s] = ALU_DUE;
        end else if (issue_texture) begin
          state_next[s] = TEX_DUE;
        end else if (issue_export) begin
          state_next[s] = FREE;
        end else begin
          state_next[s] = READY;
        end
      end
      if (accept_hit[s]) begin
        state_next[s] = ALU_QUEUED;
      end
      if (texel_take[s]) begin
        state_next[s] = TEX_HELD;
      end
      if (texel_written_hit[s]) begin
        state_next[s] = TEX_DONE;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[s] <= FREE;
        export_next[s] <= 1'b0;
      end else begin
        state[s] <= state_next[s];
        if (alloc_hit[s]) begin
          export_next[s] <= 1'b0;
        end else if (issue_hit[s] & issue_park) begin
          export_next[s] <= 1'b1;
        end else if (issue_hit[s] & issue_waits) begin
          export_next[s] <= issue_export_next;
        end
      end
    end

    // pc, destination and mask of the instruction in flight
    assign field_load = alloc_hit[s] | (issue_hit[s] & issue_waits);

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

    srf_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (alloc_hit[s]),
      .scan_en     (scan_en),
      .gated_clock (header_clock)
    );

    always_ff @(posedge header_clock) begin
      entry_header <= alloc_header;
    end

    assign header[s] = entry_header;

    assign eligible[s] = (state[s] == READY) & (~export_next[s] | head_hit[s]);
    assign free_vector[s] = (state[s] == FREE) & below_limit[s];
  end

  // lookups
  assign fetch_pc = pc[fetch_slot];
  assign slot_header = header[header_slot];
  assign result_due = (state[result_check_slot] == ALU_DUE) & (pending_dst[result_check_slot] == result_check_dst);
  assign result_mask = pending_mask[result_check_slot];
  assign texel_mask = pending_mask[texel_slot];
  assign texel_accept = |texel_take;
  assign resume_valid = |resume_take;

  // allocation, lowest free slot below 512/R
  logic [1:0] regs_code;

  // R changes only while the table is empty, so a local copy a cycle late is exact
  always_ff @(posedge clk) begin
    regs_code <= cfg_regs_code;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      case (regs_code)
        2'd0: below_limit[s] = 1'b1;
        2'd1: below_limit[s] = s < 64;
        default: below_limit[s] = s < 32;
      endcase
    end
  end

  // two stages, since allocations are at least three cycles apart
  logic [15:0]      group_any;
  logic [15:0]      group_free;
  logic [15:0][2:0] group_first;
  logic [3:0]       lowest_group;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_vector[8*g +: 8];
    end
  end

  assign free_any = |group_any;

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

  always_comb begin
    lowest_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_free[g]) begin
        lowest_group = 4'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    alloc_slot <= {lowest_group, group_first[lowest_group]};
  end

  // arrival order
  logic [SLOTS-1:0][6:0] arrival;
  logic [6:0]            arrival_write;
  logic [6:0]            arrival_read;
  logic [7:0]            arrivals;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_write <= 7'd0;
      arrival_read <= 7'd0;
      arrivals <= 8'd0;
      head_valid <= 1'b0;
      quad_count <= 8'd0;
    end else begin
      if (alloc_valid) begin
        arrival_write <= arrival_write + 7'd1;
      end
      if (issue_export) begin
        arrival_read <= arrival_read + 7'd1;
      end
      arrivals <= arrivals + 8'(alloc_valid) - 8'(issue_export);
      head_valid <= arrivals != 8'd0;
      quad_count <= quad_count + 8'(quad_start) - 8'(issue_export);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      arrival[arrival_write] <= alloc_slot;
    end
    head_slot <= arrival[arrival_read];
  end

endmodule
