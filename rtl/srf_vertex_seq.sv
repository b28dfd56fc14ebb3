module srf_vertex_seq #(
  parameter int VERTEX_THREADS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // vertex fetch
  input  logic                         vf_valid,
  output logic                         vf_ready,
  input  logic [3:0]                   vf_reg,
  input  logic                         vf_last,
  input  logic [8:0]                   vf_start,
  output logic                         fetch_load,
  output logic [VERTEX_THREADS*16-1:0] input_write,

  // vertex alu
  output logic                         va_op_valid,
  output logic [7:0]                   va_op_code,
  output logic [6:0]                   va_op_tag,
  input  logic                         va_res_valid,
  input  logic [6:0]                   va_res_tag,
  output logic [VERTEX_THREADS*48-1:0] temp_write,

  // program RAM port 1
  output logic                         vfetch_valid,
  output logic [8:0]                   vfetch_address,
  input  logic                         vfetch_taken,
  input  logic [31:0]                  vfetch_data,

  // picked instruction to the register file
  output logic                         pick_valid,
  output logic [VERTEX_THREADS-1:0]    pick_thread,
  output logic [4:0]                   pick_src0,
  output logic [4:0]                   pick_src1,
  output logic [4:0]                   pick_src2,
  output logic                         pick_use_constant,
  output logic [2:0]                   operand_load,

  // constant RAMs, driven straight from the pick
  output logic                         const_read,
  output logic [7:0]                   const_index,
  input  logic                         pick_block,

  // vertex output
  input  logic [127:0]                 export_data,
  output logic                         vo_valid,
  input  logic                         vo_ready,
  output logic [127:0]                 vo_data,
  output logic [3:0]                   vo_reg,
  output logic                         vo_last,

  // configuration and status
  output logic [3:0]                   loaded_threads,
  output logic [3:0]                   free_threads,
  output logic                         drop_vertex
);

  localparam int THREADS = VERTEX_THREADS;
  localparam int OUTPUT_DEPTH = 4;
  localparam int EXPORT_OPCODE = 31;

  function automatic logic [THREADS-1:0] round_robin(
    input logic [THREADS-1:0] request,
    input logic [THREADS-1:0] last
  );
    logic [THREADS-1:0] after;
    logic [THREADS-1:0] grant;
    logic               found;

    after = '0;
    for (int i = 1; i < THREADS; i++) begin
      after[i] = after[i-1] | last[i-1];
    end
    grant = '0;
    found = 1'b0;
    for (int i = 0; i < THREADS; i++) begin
      if (!found && request[i] && after[i]) begin
        grant[i] = 1'b1;
        found = 1'b1;
      end
    end
    for (int i = 0; i < THREADS; i++) begin
      if (!found && request[i]) begin
        grant[i] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [2:0] thread_number(input logic [THREADS-1:0] one_hot);
    logic [2:0] number;

    number = '0;
    for (int i = 0; i < THREADS; i++) begin
      if (one_hot[i]) begin
        number = number | 3'(i);
      end
    end
    return number;
  endfunction

  function automatic logic [3:0] count_ones(input logic [THREADS-1:0] bits);
    logic [3:0] count;

    count = '0;
    for (int i = 0; i < THREADS; i++) begin
      count = count + 4'(bits[i]);
    end
    return count;
  endfunction

  // thread state
  logic [THREADS-1:0] thread_free;
  logic [THREADS-1:0] thread_loaded;
  logic [THREADS-1:0] thread_running;
  logic [THREADS-1:0] thread_fetching;
  logic               loading;
  logic [THREADS-1:0] loading_thread;
  logic [THREADS-1:0] order [THREADS];

  // fetch beat in the holding register
  logic               hold_valid;
  logic [3:0]         hold_reg;
  logic [THREADS-1:0] hold_thread;

  // prefetch
  logic [31:0]        prefetch_instruction [THREADS];
  logic [THREADS-1:0] prefetch_valid;
  logic [THREADS-1:0] prefetch_export;
  logic [THREADS-1:0] prefetch_last;
  logic [8:0]         fetch_pc [THREADS];
  logic [THREADS-1:0] fetch_thread;
  logic               fetch_data_valid;
  logic [THREADS-1:0] fetch_data_thread;
  logic [THREADS-1:0] last_fetch;

  // pick
  logic [THREADS-1:0] last_pick;
  logic [THREADS-1:0] pick_history [2];
  logic [2:0]         credits;
  logic [2:0]         credits_next;
  logic               output_returned;
  logic               pick_export;
  logic [2:0]         pick_number;
  logic [4:0]         pick_opcode;
  logic [3:0]         pick_dst;
  logic [3:0]         pick_mask;

  // issue
  logic               issue_alu;
  logic               issue_export;
  logic [THREADS-1:0] issue_thread;
  logic [2:0]         issue_number;
  logic [4:0]         issue_opcode;
  logic [3:0]         issue_dst;
  logic [3:0]         issue_mask;

  // export on its way to the output buffer
  logic               export_valid;
  logic [3:0]         export_reg;
  logic               export_last;

  // outstanding alu instruction of each thread
  logic [THREADS-1:0] pending_valid;
  logic [3:0]         pending_dst [THREADS];
  logic [11:0]        pending_temp [THREADS];
  logic [3:0]         pending_mask [THREADS];

  // fetch beats and allocation
  logic               vf_take;
  logic [THREADS-1:0] lowest_free;
  logic [THREADS-1:0] beat_thread;
  logic               allocate;
  logic               complete;
  logic [THREADS-1:0] release_thread;
  logic [THREADS-1:0] thread_free_next;
  logic               loading_next;

  assign vf_take = vf_valid & vf_ready;
  assign fetch_load = vf_take;
  assign allocate = vf_take & ~loading;
  assign complete = vf_take & vf_last;
  assign loading_next = vf_take ? ~vf_last : loading;

  always_comb begin
    lowest_free = '0;
    for (int t = THREADS - 1; t >= 0; t--) begin
      if (thread_free[t]) begin
        lowest_free = '0;
        lowest_free[t] = 1'b1;
      end
    end
  end

  assign beat_thread = loading ? loading_thread : lowest_free;
  assign release_thread = issue_export & issue_mask[0] ? issue_thread : '0;
  assign thread_free_next = (thread_free & ~(allocate ? beat_thread : '0)) | release_thread;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      for (int r = 0; r < 16; r++) begin
        input_write[t*16+r] = hold_valid & hold_thread[t] & (hold_reg == 4'(r));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vf_ready <= 1'b0;
      loading <= 1'b0;
      loading_thread <= '0;
      hold_valid <= 1'b0;
    end else begin
      vf_ready <= loading_next | (|thread_free_next);
      loading <= loading_next;
      if (allocate) begin
        loading_thread <= beat_thread;
      end
      hold_valid <= vf_take;
    end
  end

  always_ff @(posedge clk) begin
    if (vf_take) begin
      hold_reg <= vf_reg;
      hold_thread <= beat_thread;
    end
  end

  // program fetch, one thread a cycle, held while the RAM refuses it
  logic [THREADS-1:0] fetch_busy;
  logic [THREADS-1:0] fetch_request;
  logic [THREADS-1:0] fetch_grant;
  logic               fetch_advance;
  logic [8:0]         fetch_next_address;

  assign fetch_busy = (vfetch_valid ? fetch_thread : '0) | (fetch_data_valid ? fetch_data_thread : '0);
  assign fetch_request = thread_fetching & ~prefetch_valid & ~fetch_busy;
  assign fetch_advance = ~vfetch_valid | vfetch_taken;
  assign fetch_grant = fetch_advance ? round_robin(fetch_request, last_fetch) : '0;

  always_comb begin
    fetch_next_address = '0;
    for (int t = 0; t < THREADS; t++) begin
      fetch_next_address = fetch_next_address | (fetch_grant[t] ? fetch_pc[t] : 9'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vfetch_valid <= 1'b0;
      fetch_thread <= '0;
      fetch_data_valid <= 1'b0;
      fetch_data_thread <= '0;
      last_fetch <= '0;
    end else begin
      if (fetch_advance) begin
        vfetch_valid <= |fetch_grant;
        fetch_thread <= fetch_grant;
      end
      fetch_data_valid <= vfetch_valid & vfetch_taken;
      fetch_data_thread <= fetch_thread;
      if (|fetch_grant) begin
        last_fetch <= fetch_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_advance && (|fetch_grant)) begin
      vfetch_address <= fetch_next_address;
    end
  end

  for (genvar t = 0; t < THREADS; t++) begin : g_prefetch
    logic        gated_clock;

    srf_clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch_data_valid & fetch_data_thread[t]),
      .scan_en     (scan_en),
      .gated_clock (gated_clock)
    );

    logic [31:0] instruction;
    logic        export_flag;
    logic        last_flag;

    always_ff @(posedge gated_clock) begin
      instruction <= vfetch_data;
      export_flag <= (vfetch_data[31:27] == 5'(EXPORT_OPCODE));
      last_flag <= (vfetch_data[31:27] == 5'(EXPORT_OPCODE)) & vfetch_data[19];
    end

    assign prefetch_instruction[t] = instruction;
    assign prefetch_export[t] = export_flag;
    assign prefetch_last[t] = last_flag;

    always_ff @(posedge clk) begin
      if (allocate && beat_thread[t]) begin
        fetch_pc[t] <= vf_start;
      end else if (fetch_grant[t]) begin
        fetch_pc[t] <= fetch_pc[t] + 9'd1;
      end
    end
  end

  // pick, one cycle ahead of issue
  logic [THREADS-1:0] eligible;
  logic [THREADS-1:0] eligible_next;
  logic [THREADS-1:0] pick_grant;
  logic               picked;
  logic [31:0]        picked_instruction;
  logic               picked_export;
  logic               picked_last;
  logic               output_take;

  assign pick_grant = round_robin(eligible, last_pick);
  assign picked = |pick_grant;
  assign picked_export = |(pick_grant & prefetch_export);
  assign picked_last = |(pick_grant & prefetch_last);

  always_comb begin
    picked_instruction = '0;
    for (int t = 0; t < THREADS; t++) begin
      picked_instruction = picked_instruction | (pick_grant[t] ? prefetch_instruction[t] : 32'd0);
    end
  end

  // the constant RAMs latch the address at the pick edge
  assign const_read = picked & picked_instruction[8] & ~picked_export;
  assign const_index = picked_instruction[7:0];

  // a taken output returns its credit one edge late, so vo_ready meets only a flop
  assign output_take = vo_valid & vo_ready;
  assign credits_next = credits - 3'(picked_export) + 3'(output_returned);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pick <= '0;
      pick_history[0] <= '0;
      pick_history[1] <= '0;
      credits <= 3'(OUTPUT_DEPTH);
      output_returned <= 1'b0;
      pick_valid <= 1'b0;
      pick_export <= 1'b0;
      pick_use_constant <= 1'b0;
    end else begin
      if (picked) begin
        last_pick <= pick_grant;
      end
      pick_history[0] <= pick_grant;
      pick_history[1] <= pick_history[0];
      credits <= credits_next;
      output_returned <= output_take;
      pick_valid <= picked;
      pick_export <= picked_export;
      pick_use_constant <= const_read;
    end
  end

  always_ff @(posedge clk) begin
    if (picked) begin
      pick_thread <= pick_grant;
      pick_number <= thread_number(pick_grant);
      pick_opcode <= picked_instruction[31:27];
      pick_dst <= picked_instruction[26:23];
      pick_mask <= picked_instruction[22:19];
      pick_src0 <= picked_instruction[18:14];
      pick_src1 <= picked_instruction[13:9];
      pick_src2 <= picked_instruction[4:0];
    end
  end

  // thread lifetime and load order
  logic [THREADS-1:0] order_popped [THREADS];
  logic [THREADS-1:0] order_next [THREADS];
  logic               previous_full;

  always_comb begin
    for (int i = 0; i < THREADS; i++) begin
      if (i == THREADS - 1) begin
        order_popped[i] = picked_last ? '0 : order[i];
      end else begin
        order_popped[i] = picked_last ? order[i+1] : order[i];
      end
    end
    previous_full = 1'b1;
    for (int i = 0; i < THREADS; i++) begin
      order_next[i] = order_popped[i];
      if (complete && previous_full && order_popped[i] == '0) begin
        order_next[i] = beat_thread;
      end
      previous_full = order_popped[i] != '0;
    end
  end

  // next cycle's pick is qualified here from the next state of every term, so the
  // pick starts from flops and the constant RAM address settles early
  logic [THREADS-1:0] running_next;
  logic [THREADS-1:0] prefetch_valid_next;
  logic [THREADS-1:0] prefetch_export_next;
  logic [THREADS-1:0] arrival;
  logic [THREADS-1:0] recent_next;
  logic               credits_left_next;

  assign arrival = fetch_data_valid ? fetch_data_thread : '0;
  assign running_next = (thread_running | (complete ? beat_thread : '0)) & ~(picked_last ? pick_grant : '0);
  assign prefetch_valid_next = (prefetch_valid | arrival) & ~pick_grant;
  assign prefetch_export_next = (prefetch_export & ~arrival) | (arrival & {THREADS{vfetch_data[31:27] == 5'(EXPORT_OPCODE)}});
  assign recent_next = pick_grant | pick_history[0] | pick_history[1];
  assign credits_left_next = credits_next != 3'd0;
  assign eligible_next = running_next & prefetch_valid_next & ~recent_next & ~(prefetch_export_next & ~(order_next[0] & {THREADS{credits_left_next}})) & {THREADS{~pick_block}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thread_free <= '1;
      thread_loaded <= '0;
      thread_running <= '0;
      thread_fetching <= '0;
      prefetch_valid <= '0;
      eligible <= '0;
      for (int i = 0; i < THREADS; i++) begin
        order[i] <= '0;
      end
    end else begin
      thread_free <= thread_free_next;
      thread_loaded <= (thread_loaded | (complete ? beat_thread : '0)) & ~release_thread;
      thread_running <= running_next;
      thread_fetching <= (thread_fetching | (allocate ? beat_thread : '0)) & ~(picked_last ? pick_grant : '0);
      prefetch_valid <= prefetch_valid_next;
      eligible <= eligible_next;
      for (int i = 0; i < THREADS; i++) begin
        order[i] <= order_next[i];
      end
    end
  end

  // issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_alu <= 1'b0;
      issue_export <= 1'b0;
    end else begin
      issue_alu <= pick_valid & ~pick_export;
      issue_export <= pick_export;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      issue_thread <= pick_thread;
      issue_number <= pick_number;
      issue_opcode <= pick_opcode;
      issue_dst <= pick_dst;
      issue_mask <= pick_mask;
    end
  end

  assign operand_load = {issue_alu, issue_alu, issue_alu | issue_export};

  // operand beat and export
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      va_op_valid <= 1'b0;
      export_valid <= 1'b0;
    end else begin
      va_op_valid <= issue_alu;
      export_valid <= issue_export;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_alu) begin
      va_op_code <= {3'b000, issue_opcode};
      va_op_tag <= {issue_number, issue_dst};
    end
    if (issue_export) begin
      export_reg <= issue_dst;
      export_last <= issue_mask[0];
    end
  end

  srf_vertex_out_fifo #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (export_valid),
    .write_data (export_data),
    .write_reg  (export_reg),
    .write_last (export_last),
    .vo_valid   (vo_valid),
    .vo_ready   (vo_ready),
    .vo_data    (vo_data),
    .vo_reg     (vo_reg),
    .vo_last    (vo_last)
  );

  // result write into the temporaries
  logic [THREADS-1:0] result_match;
  logic [THREADS-1:0] result_hit;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      result_match[t] = pending_valid[t] & (va_res_tag[6:4] == 3'(t)) & (va_res_tag[3:0] == pending_dst[t]);
    end
  end

  assign result_hit = va_res_valid ? result_match : '0;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      for (int j = 0; j < 12; j++) begin
        for (int c = 0; c < 4; c++) begin
          temp_write[(t*12+j)*4+c] = result_hit[t] & pending_temp[t][j] & pending_mask[t][c];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
      drop_vertex <= 1'b0;
    end else begin
      pending_valid <= (pending_valid & ~result_hit & ~release_thread) | (issue_alu ? issue_thread : '0);
      drop_vertex <= va_res_valid & ~(|result_match);
    end
  end

  for (genvar t = 0; t < THREADS; t++) begin : g_pending
    always_ff @(posedge clk) begin
      if (issue_alu && issue_thread[t]) begin
        pending_dst[t] <= issue_dst;
        pending_mask[t] <= issue_mask;
        for (int j = 0; j < 12; j++) begin
          pending_temp[t][j] <= (issue_dst == 4'(j));
        end
      end
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_threads <= '0;
      free_threads <= 4'(THREADS);
    end else begin
      loaded_threads <= count_ones(thread_loaded);
      free_threads <= count_ones(thread_free);
    end
  end

endmodule
