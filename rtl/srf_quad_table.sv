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
  output logic [15:0]  after_offer,
  output logic [15:0][2:0] after_member,
  output logic [15:0]  first_offer,
  output logic [15:0][2:0] first_member,
  input  logic         pick_valid,
  input  logic [6:0]   pick_slot,
  output logic [8:0]   fetch_pc,
  input  logic         cancel_valid,
  input  logic [6:0]   cancel_slot,

  // issue
  output logic         head_next_valid,
  output logic [6:0]   head_next_slot,
  input  logic [6:0]   issue_slot,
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
  input  logic [6:0]   result_slot,
  input  logic         result_written,
  input  logic [6:0]   result_written_slot,

  // texture returns and resequencing
  input  logic [6:0]   texel_slot,
  input  logic [2:0]   texel_member,
  input  logic [7:0][3:0] texel_dst,
  output logic [15:0][3:0] texel_mask_part,
  output logic         texel_due,
  input  logic         texel_held,
  input  logic         texel_written,
  input  logic [6:0]   texel_written_slot,
  input  logic         resume_head,
  input  logic [6:0]   resume_slot,
  output logic         resume_valid,

  output logic [7:0]   quad_count
);

  localparam int GROUPS = 16;

  // the issue acts on its slot one edge late, from registered events, while the
  // issue stage still holds the slot and the fields. An instruction arrives two
  // edges after its pick, so only while turn is low, and an issue ends a cycle with
  // turn high, so the next load is at least one edge after it
  logic issued_alu;
  logic issued_texture;
  logic issued_export;
  logic issued_park;
  logic issued_waits;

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

  assign issued_waits = issued_alu | issued_texture;

  // an accepted result reaches the state one edge late, while the operand path still
  // holds its slot, and in between the due check takes it as queued already
  logic accept_late;

  // written results, written texels and last input beats reach the state one edge
  // late, from registered copies, and in between eligibility and the resume check take
  // them as done already. The loaded quad is the one allocated last, since quad input
  // takes one quad at a time and allocates the next two edges after the last beat
  logic       loaded_late;
  logic [6:0] loading_slot;
  logic       written_late;
  logic [6:0] written_slot;
  logic       texel_written_late;
  logic [6:0] texel_late_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_late <= 1'b0;
      loaded_late <= 1'b0;
      written_late <= 1'b0;
      texel_written_late <= 1'b0;
      loading_slot <= 7'd0;
    end else begin
      accept_late <= result_accept;
      loaded_late <= loaded_valid;
      written_late <= result_written;
      texel_written_late <= texel_written;
      if (alloc_valid) begin
        loading_slot <= alloc_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    written_slot <= result_written_slot;
    texel_late_slot <= texel_written_slot;
  end

  // allocation below 512/R, from a local copy of R a cycle late, which is exact
  // because R changes only while the table is empty
  logic upper_open;
  logic middle_open;

  always_ff @(posedge clk) begin
    upper_open <= cfg_regs_code == 2'd0;
    middle_open <= cfg_regs_code[1] == 1'b0;
  end

  // the head for eligibility, a cycle behind head_slot. Picks use eligibility only
  // while turn is low, and after an export the mark is right by the second such
  // cycle, as head_slot was
  logic       head_valid;
  logic [6:0] head_slot;
  logic       head_mark_valid;
  logic [6:0] head_mark_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_mark_valid <= 1'b0;
    end else begin
      head_mark_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_mark_slot <= head_slot;
  end

  // slot groups
  logic [GROUPS-1:0]       free_now;
  logic [GROUPS-1:0]       free_offer;
  logic [GROUPS-1:0][2:0]  free_member;
  logic [GROUPS-1:0][8:0]  group_pc;
  logic [GROUPS-1:0]       group_result_due;
  logic [GROUPS-1:0]       group_texel_due;
  logic [GROUPS-1:0]       group_resume_done;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic below_limit;

    if (g < 4) begin : g_low
      assign below_limit = 1'b1;
    end else if (g < 8) begin : g_middle
      assign below_limit = middle_open;
    end else begin : g_high
      assign below_limit = upper_open;
    end

    // each pair of groups compares with its own copy of the destination
    srf_quad_group #(
      .GROUP (4'(g))
    ) u_group (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .cfg_pixel_start    (cfg_pixel_start),
      .below_limit        (below_limit),
      .alloc_valid        (alloc_valid),
      .alloc_slot         (alloc_slot),
      .loaded_valid       (loaded_late),
      .loaded_slot        (loading_slot),
      .free_now           (free_now[g]),
      .free_offer         (free_offer[g]),
      .free_member        (free_member[g]),
      .pick_valid         (pick_valid),
      .pick_slot          (pick_slot),
      .head_valid         (head_mark_valid),
      .head_slot          (head_mark_slot),
      .after_offer        (after_offer[g]),
      .after_member       (after_member[g]),
      .first_offer        (first_offer[g]),
      .first_member       (first_member[g]),
      .pick_pc            (group_pc[g]),
      .cancel_valid       (cancel_valid),
      .cancel_slot        (cancel_slot),
      .issued_waits       (issued_waits),
      .issued_texture     (issued_texture),
      .issued_export      (issued_export),
      .issued_park        (issued_park),
      .issue_slot         (issue_slot),
      .issue_dst          (issue_dst),
      .issue_mask         (issue_mask),
      .issue_export_next  (issue_export_next),
      .issue_next_pc      (issue_next_pc),
      .result_check_slot  (result_check_slot),
      .result_check_dst   (result_check_dst[g / 2]),
      .result_due         (group_result_due[g]),
      .result_mask_part   (result_mask_part[g]),
      .accept_valid       (accept_late),
      .accept_slot        (result_slot),
      .written_valid      (written_late),
      .written_slot       (written_slot),
      .texel_slot         (texel_slot),
      .texel_member       (texel_member),
      .texel_dst          (texel_dst[g / 2]),
      .texel_due          (group_texel_due[g]),
      .texel_mask_part    (texel_mask_part[g]),
      .texel_held         (texel_held),
      .held_slot          (texel_written_slot),
      .texel_written      (texel_written_late),
      .texel_written_slot (texel_late_slot),
      .resume_head        (resume_head),
      .resume_slot        (resume_slot),
      .resume_done        (group_resume_done[g])
    );
  end

  assign fetch_pc = group_pc[pick_slot[6:3]];
  assign result_due = |group_result_due;
  assign texel_due = |group_texel_due;
  assign resume_valid = resume_head & (|group_resume_done);

  // the slot of a just issued export joins last. It is below the limit, as every
  // slot in use is, since R changes only while the table is empty
  assign free_any = (|free_now) | issued_export;

  // lowest free group, second stage of the allocation, since allocations are at
  // least three cycles apart
  logic [6:0] lowest_free;

  always_comb begin
    lowest_free = 7'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (free_offer[g]) begin
        lowest_free = {4'(g), free_member[g]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_slot <= 7'd0;
    end else begin
      alloc_slot <= lowest_free;
    end
  end

  // arrival order, with positions alternating between an even and an odd bank with
  // a one-hot pointer each, at the next position of the bank from the head on, so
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

  // the head as it is after this edge, for the sequencer's registered head compare.
  // After an export it is the entry behind the old head, read a cycle ahead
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

endmodule
