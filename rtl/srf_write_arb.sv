module srf_write_arb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   cfg_regs_code,

  // ALU results from the operand path
  input  logic         result_valid,
  input  logic [6:0]   result_slot,
  input  logic [3:0]   result_dst,
  input  logic [3:0]   result_mask,
  output logic         result_written,
  output logic [6:0]   result_written_slot,
  output logic         queue_at_threshold,

  // texture returns
  input  logic         texel_valid,
  input  logic [6:0]   texel_slot,
  input  logic [3:0]   texel_dst,
  input  logic [3:0]   texel_mask,
  output logic         texel_grant,

  // quad input
  input  logic         input_valid,
  input  logic [6:0]   input_slot,
  input  logic [3:0]   input_register,
  output logic         input_grant,

  // src2 read from the sequencer
  input  logic         src2_read,
  input  logic [8:0]   src2_address,

  // port 0 of every bank, values for the next edge
  output logic         port0_enable,
  output logic         port0_write,
  output logic [3:0]   port0_mask,
  output logic [8:0]   port0_address,

  // queue entry loads and write data selects of the bank slices
  output logic [3:0]   queue_load,
  output logic [1:0]   queue_read,
  output logic         write_queue,
  output logic         write_texel
);

  localparam int DEPTH = 4;
  localparam int THRESHOLD = 2;

  function automatic logic [8:0] bank_address(logic [6:0] slot, logic [3:0] register, logic [1:0] code);
    case (code)
      2'd0: bank_address = {slot, register[1:0]};
      2'd1: bank_address = {slot[5:0], register[2:0]};
      default: bank_address = {slot[4:0], register[3:0]};
    endcase
  endfunction

  // write-back queue, with the result data in the bank slices
  logic [DEPTH-1:0][6:0]   queue_slot;
  logic [DEPTH-1:0][3:0]   queue_dst;
  logic [DEPTH-1:0][3:0]   queue_mask;
  logic [1:0]              queue_write;
  logic [2:0]              queued;
  logic [2:0]              queued_next;
  logic                    queue_grant;
  logic                    queue_waiting;
  logic                    force_queue;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clock;
    logic [6:0]   entry_slot;
    logic [3:0]   entry_dst;
    logic [3:0]   entry_mask;

    srf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_load[e]),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    assign queue_load[e] = result_valid & (queue_write == 2'(e));

    always_ff @(posedge entry_clock) begin
      entry_slot <= result_slot;
      entry_dst <= result_dst;
      entry_mask <= result_mask;
    end

    assign queue_slot[e] = entry_slot;
    assign queue_dst[e] = entry_dst;
    assign queue_mask[e] = entry_mask;
  end

  // the count after the grant first, so the late result only adds at the end
  logic [2:0] queued_kept;

  assign queued_kept = queued - 3'(queue_grant);
  assign queued_next = queued_kept + 3'(result_valid);
  assign queue_at_threshold = (queued_kept >= 3'(THRESHOLD)) | (result_valid & (queued_kept == 3'(THRESHOLD - 1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queued <= 3'd0;
      queue_waiting <= 1'b0;
      force_queue <= 1'b0;
    end else begin
      if (result_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_grant) begin
        queue_read <= queue_read + 2'd1;
      end
      queued <= queued_next;
      // the grant's inputs from the count, registered
      queue_waiting <= result_valid | (queued_kept != 3'd0);
      force_queue <= queue_at_threshold;
    end
  end

  // results arrive at most once per write slot, so the threshold override keeps the queue
  // within its depth. The check waits for a known reset, because the synchronized reset is
  // unknown at power-up
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(result_valid && !queue_grant && queued == 3'(DEPTH)))
        else $error("write-back queue overflow");
    end
  end

  // slot grant, write-back and texture returns in turn, write-back alone at the threshold
  logic write_slot;
  logic queue_served_last;
  logic queue_selected;
  logic texel_selected;

  // the writer is chosen apart from the slot, so the wide data selects need not wait for it
  assign write_slot = ~src2_read;
  assign queue_selected = queue_waiting & (force_queue | ~texel_valid | ~queue_served_last);
  assign texel_selected = texel_valid & ~queue_selected;
  assign queue_grant = write_slot & queue_selected;
  assign texel_grant = write_slot & texel_selected;
  assign input_grant = write_slot & input_valid & ~queue_waiting & ~texel_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_served_last <= 1'b0;
    end else if (queue_grant | texel_grant) begin
      queue_served_last <= queue_grant;
    end
  end

  assign result_written = queue_grant;
  assign result_written_slot = queue_slot[queue_read];

  // the slices choose the write data with the same selects as the address
  assign write_queue = queue_selected;
  assign write_texel = texel_selected;

  // port 0 command. Without a grant the address, mask and data are not used, as the
  // port is idle, reads with src2_address or ignores the mask and the data
  always_comb begin
    port0_enable = src2_read | queue_grant | texel_grant | input_grant;
    port0_write = queue_grant | texel_grant | input_grant;
    port0_mask = 4'hf;
    port0_address = bank_address(input_slot, input_register, cfg_regs_code);
    if (queue_selected) begin
      port0_address = bank_address(queue_slot[queue_read], queue_dst[queue_read], cfg_regs_code);
      port0_mask = queue_mask[queue_read];
    end else if (texel_selected) begin
      port0_address = bank_address(texel_slot, texel_dst, cfg_regs_code);
      port0_mask = texel_mask;
    end
    if (src2_read) begin
      port0_address = src2_address;
    end
  end

endmodule
