module srf_tex_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // issue from the sequencer
  input  logic         issue_texture,
  input  logic [10:0]  issue_tag,
  input  logic [3:0]   issue_sampler,
  output logic         texture_space,

  // bank port 1 read registers, pixel p in [96p+95:96p]
  input  logic [383:0] read_data,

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

  // quad table
  output logic [6:0]   texel_slot,
  output logic [3:0]   texel_dst,
  input  logic [3:0]   texel_mask,
  output logic         texel_move,
  input  logic         texel_accept,
  output logic         resume_head,
  output logic [6:0]   resume_slot,
  input  logic         resume_valid,

  // converted texels to the write arbiter
  input  logic         queue_at_threshold,
  output logic         held_valid,
  output logic [6:0]   held_slot,
  output logic [3:0]   held_dst,
  output logic [3:0]   held_mask,
  output logic [383:0] held_data,
  input  logic         texel_grant,

  output logic         drop_tex
);

  localparam int REQUESTS = 3;

  // requests: tag at issue, coordinates two edges later from the port 1 registers
  logic [2:0]  request_stage;
  logic [14:0] request_info;
  logic [14:0] request_info_late;
  logic [1:0]  credits;
  logic [302:0] request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_stage <= '0;
      credits <= 2'(REQUESTS);
    end else begin
      request_stage <= {request_stage[1:0], issue_texture};
      credits <= credits - 2'(issue_texture) + 2'(tx_req_valid & tx_req_ready);
    end
  end

  assign texture_space = credits != 2'd0;

  always_ff @(posedge clk) begin
    if (issue_texture) begin
      request_info <= {issue_sampler, issue_tag};
    end
    if (request_stage[1]) begin
      request_info_late <= request_info;
    end
  end

  always_comb begin
    request[302:288] = request_info_late;
    for (int p = 0; p < 4; p++) begin
      request[72*p +: 72] = read_data[96*p +: 72];
    end
  end

  srf_pixel_out_buffer #(
    .WIDTH  (303),
    .SPARES (REQUESTS - 1)
  ) u_request_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (request_stage[2]),
    .push_data (request),
    .out_valid (tx_req_valid),
    .out_ready (tx_req_ready),
    .out_data  ({tx_req_sampler, tx_req_tag, tx_req_coord})
  );

  // returns
  logic         return_valid;
  logic [10:0]  return_tag;
  logic [255:0] return_data;
  logic         return_clock;
  logic         return_take;
  logic         return_next;
  logic [383:0] converted;
  logic         held_clock;

  assign return_take = tx_ret_valid & tx_ret_ready;

  srf_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_take),
    .scan_en     (scan_en),
    .gated_clock (return_clock)
  );

  always_ff @(posedge return_clock) begin
    return_tag <= tx_ret_tag;
    return_data <= tx_ret_data;
  end

  assign texel_slot = return_tag[10:4];
  assign texel_dst = return_tag[3:0];
  assign texel_move = return_valid & (~held_valid | texel_grant);
  assign return_next = (return_valid & ~texel_move) | return_take;

  for (genvar c = 0; c < 16; c++) begin : g_convert
    srf_fp16_to_fp24 u_convert (
      .half  (return_data[16*c +: 16]),
      .value (converted[24*c +: 24])
    );
  end

  // two entries, so tx_ret_ready stays high while returns flow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      held_valid <= 1'b0;
      tx_ret_ready <= 1'b0;
      drop_tex <= 1'b0;
    end else begin
      return_valid <= return_next;
      held_valid <= (held_valid & ~texel_grant) | texel_accept;
      // counts a dropped return as kept, which keeps the texel check off this path
      tx_ret_ready <= ~(return_next & ((held_valid & ~texel_grant) | texel_move)) & ~queue_at_threshold;
      drop_tex <= texel_move & ~texel_accept;
    end
  end

  srf_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (texel_move),
    .scan_en     (scan_en),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_slot <= texel_slot;
    held_dst <= texel_dst;
    held_mask <= texel_mask;
    held_data <= converted;
  end

  // resequencing queue, quads resume in the order they entered
  logic [127:0][6:0] waiting;
  logic [7:0]        waiting_write;
  logic [7:0]        waiting_read;


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_write <= 8'd0;
      waiting_read <= 8'd0;
      resume_head <= 1'b0;
    end else begin
      if (issue_texture) begin
        waiting_write <= waiting_write + 8'd1;
      end
      if (resume_valid) begin
        waiting_read <= waiting_read + 8'd1;
      end
      // one cycle late after a resume, when the stale head has already left TEX_DONE
      resume_head <= waiting_write != waiting_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_texture) begin
      waiting[waiting_write[6:0]] <= issue_tag[10:4];
    end
    resume_slot <= waiting[waiting_read[6:0]];
  end

endmodule
