module srf_tex_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // issue from the sequencer
  input  logic         issue_texture,
  input  logic [10:0]  issue_tag,
  input  logic [3:0]   issue_sampler,
  output logic         texture_space,

  // texture unit, with the coordinates and texels in the slices and at the south edge
  output logic         tx_req_valid,
  input  logic         tx_req_ready,
  output logic [10:0]  tx_req_tag,
  output logic [3:0]   tx_req_sampler,
  input  logic         tx_ret_valid,
  output logic         tx_ret_ready,
  input  logic [10:0]  tx_ret_tag,

  // coordinate beats, request buffer loads, texel beats and the held texel load
  output logic         coord_first_load,
  output logic         coord_high,
  output logic [1:0]   request_spare_load,
  output logic         request_spare_read,
  output logic         request_from_spare,
  output logic         request_out_load,
  output logic         return_load,
  output logic         texel_beat_load,
  output logic         texel_beat_high,
  output logic         texel_assemble_load,
  output logic         texel_load,

  // quad table
  output logic [6:0]   texel_slot,
  output logic [2:0]   texel_member,
  output logic [7:0][3:0] texel_dst,
  input  logic [15:0][3:0] texel_mask_part,
  input  logic         texel_due,
  output logic         texel_held,
  output logic         resume_head,
  output logic [6:0]   resume_slot,
  input  logic         resume_valid,

  // held texel to the write arbiter
  input  logic         queue_at_threshold,
  output logic         held_valid,
  output logic [6:0]   held_slot,
  output logic [3:0]   held_dst,
  output logic [3:0]   held_mask,
  input  logic         texel_grant,

  output logic         drop_tex
);

  localparam int REQUESTS = 3;

  // requests, with the tag at issue and the coordinates in two beats from the port 1
  // registers, pushed with the second beat
  logic [3:0]  request_stage;
  logic [14:0] request_info;
  logic [14:0] request_info_late;
  logic [1:0]  credits;

  logic [1:0]  credits_next;

  assign credits_next = credits - 2'(issue_texture) + 2'(tx_req_valid & tx_req_ready);

  // the space flag is registered with the count, so the issue does not wait for the compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_stage <= '0;
      credits <= 2'(REQUESTS);
      texture_space <= 1'b1;
    end else begin
      request_stage <= {request_stage[2:0], issue_texture};
      credits <= credits_next;
      texture_space <= credits_next != 2'd0;
    end
  end

  // the next request can reload request_info_late at the edge that pushes this one,
  // and the push still takes the old value
  always_ff @(posedge clk) begin
    if (issue_texture) begin
      request_info <= {issue_sampler, issue_tag};
    end
    if (request_stage[1]) begin
      request_info_late <= request_info;
    end
  end

  assign coord_first_load = request_stage[2];
  assign coord_high = request_stage[3];

  srf_pixel_out_buffer #(
    .WIDTH  (15),
    .SPARES (REQUESTS - 1)
  ) u_request_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (request_stage[3]),
    .push_data       (request_info_late),
    .out_valid       (tx_req_valid),
    .out_ready       (tx_req_ready),
    .out_data        ({tx_req_sampler, tx_req_tag}),
    .lane_spare_load (request_spare_load),
    .lane_spare_read (request_spare_read),
    .lane_from_spare (request_from_spare),
    .lane_out_load   (request_out_load)
  );

  // returns, where the port register sends x and y of every pixel to the slices, then
  // z and w as the return moves into the assembled stage, whose FP16 data the slices convert
  logic         return_valid;
  logic         return_first_sent;
  logic [10:0]  return_tag;
  logic         return_clock;
  logic         return_take;
  logic         return_next;
  logic         return_move;
  logic         assembled_valid;
  logic         assembled_next;
  logic [10:0]  assembled_tag;
  logic [6:0]   lookup_slot;
  logic [2:0]   mask_member;
  logic         assembled_clock;
  logic         held_clock;
  logic         texel_move;
  logic         texel_accept;
  logic         held_new;
  logic         held_busy;
  logic         held_free_next;
  logic [15:0][3:0] held_mask_part;

  assign return_take = tx_ret_valid & tx_ret_ready;

  // the port registers load whenever ready is high, not on the transfer, so that
  // no input reaches a clock gate enable, whose clock arrives well before the mean
  // latency that the input delay follows. Ready is high only when the register is
  // empty or moves on at the same edge, and return_valid follows the transfer
  assign return_load = tx_ret_ready;
  assign texel_beat_load = return_valid & ~return_first_sent;
  assign texel_beat_high = return_first_sent;
  assign return_move = return_valid & return_first_sent & (~assembled_valid | texel_move);
  assign texel_assemble_load = return_move;
  assign return_next = (return_valid & ~return_move) | return_take;

  srf_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (tx_ret_ready),
    .scan_en     (scan_en),
    .gated_clock (return_clock)
  );

  always_ff @(posedge return_clock) begin
    return_tag <= tx_ret_tag;
  end

  srf_clock_gate u_assembled_gate (
    .clk         (clk),
    .enable      (return_move),
    .scan_en     (scan_en),
    .gated_clock (assembled_clock)
  );

  always_ff @(posedge assembled_clock) begin
    assembled_tag <= return_tag;
    lookup_slot <= return_tag[10:4];
    texel_dst <= {8{return_tag[3:0]}};
    mask_member <= return_tag[6:4];
  end

  // the table lookups have their own copy of the tag
  assign texel_slot = lookup_slot;
  assign texel_member = mask_member;
  assign texel_move = assembled_valid & (~held_busy | texel_grant);
  assign texel_load = texel_move;
  assign assembled_next = (assembled_valid & ~texel_move) | return_move;

  // the table marks a slot's texel held one edge after the move, so a return
  // right behind it for the same slot is not waiting
  assign texel_accept = texel_due & ~(texel_held & (held_slot == assembled_tag[10:4]));
  assign texel_held = held_new & held_busy;
  assign held_valid = held_busy;

  // counts a dropped return as kept, which keeps the texel check off the ready path
  assign held_free_next = ~((held_busy & ~texel_grant) | texel_move);

  // ready only where the port register is sure to empty in the next cycle, so a return
  // is taken at most every other cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_first_sent <= 1'b0;
      assembled_valid <= 1'b0;
      held_busy <= 1'b0;
      held_new <= 1'b0;
      tx_ret_ready <= 1'b0;
      drop_tex <= 1'b0;
    end else begin
      return_valid <= return_next;
      return_first_sent <= return_valid & ~return_move;
      assembled_valid <= assembled_next;
      // every return moves, and the check taken with it decides whether it is kept
      held_busy <= texel_move ? texel_accept : (held_busy & ~texel_grant);
      held_new <= texel_move;
      tx_ret_ready <= (~return_next | (return_valid & ~return_move & (~assembled_next | held_free_next))) & ~queue_at_threshold;
      drop_tex <= texel_move & ~texel_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(return_take && return_valid && !return_move))
        else $error("texture return taken while the return register is full");
    end
  end

  srf_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (texel_move),
    .scan_en     (scan_en),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_slot <= assembled_tag[10:4];
    held_dst <= assembled_tag[3:0];
    held_mask_part <= texel_mask_part;
  end

  assign held_mask = held_mask_part[held_slot[6:3]];

  // resequencing queue, quads resume in the order they entered. A quad enters
  // one edge after its issue, from the request tag, long before its return.
  // Positions go round four banks with a one-hot pointer each, so the head is
  // read from 32 entries and the bank is chosen last
  logic [3:0][31:0][6:0] waiting;
  logic [7:0]            waiting_write;
  logic [3:0][31:0]      waiting_pointer;
  logic [1:0]            waiting_bank;
  logic                  waiting_lap;
  logic [3:0][6:0]       bank_head;
  logic [6:0]            waiting_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_write <= 8'd0;
      waiting_bank <= 2'd0;
      waiting_lap <= 1'b0;
      resume_head <= 1'b0;
    end else begin
      if (request_stage[0]) begin
        waiting_write <= waiting_write + 8'd1;
      end
      // the read position is the pointers, the bank and a lap bit, so no adder waits for the resume
      if (resume_valid) begin
        waiting_bank <= waiting_bank + 2'd1;
        waiting_lap <= waiting_lap ^ ((waiting_bank == 2'd3) & waiting_pointer[3][31]);
      end
      // one cycle late after a resume, when the stale head has already left TEX_DONE
      resume_head <= ~((waiting_write[1:0] == waiting_bank) & waiting_pointer[waiting_bank][waiting_write[6:2]] & (waiting_write[7] == waiting_lap));
    end
  end

  // the gated pointers get no clock while in reset, so they load their start
  // position again at the first edge after it, through the gate
  logic pointer_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_restart <= 1'b1;
    end else begin
      pointer_restart <= 1'b0;
    end
  end

  // each bank pointer turns behind a clock gate, so the resume meets four gates, not 128 flops
  for (genvar n = 0; n < 4; n++) begin : g_bank
    logic        pointer_clock;
    logic [31:0] pointer;

    srf_clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (pointer_restart | (resume_valid & (waiting_bank == 2'(n)))),
      .scan_en     (scan_en),
      .gated_clock (pointer_clock)
    );

    always_ff @(posedge pointer_clock or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= 32'd1;
      end else if (pointer_restart) begin
        pointer <= 32'd1;
      end else begin
        pointer <= {pointer[30:0], pointer[31]};
      end
    end

    assign waiting_pointer[n] = pointer;
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int b = 0; b < 7; b++) begin
        logic [31:0] terms;
        for (int k = 0; k < 32; k++) begin
          terms[k] = waiting_pointer[n][k] & waiting[n][k][b];
        end
        bank_head[n][b] = |terms;
      end
    end
  end

  assign waiting_head = bank_head[waiting_bank];

  always_ff @(posedge clk) begin
    if (request_stage[0]) begin
      waiting[waiting_write[1:0]][waiting_write[6:2]] <= request_info[10:4];
    end
    resume_slot <= waiting_head;
  end

endmodule
