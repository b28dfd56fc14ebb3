module srf_quad_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   cfg_pixel_inputs,
  input  logic         input_open,

  // rasterizer, with the pixel data taken by the bank slices on rq_ready
  input  logic         rq_valid,
  output logic         rq_ready,
  input  logic [31:0]  rq_header,

  // quad table
  output logic         quad_start,
  input  logic         free_any,
  input  logic [6:0]   alloc_slot,
  output logic         alloc_valid,
  output logic [31:0]  alloc_header,
  output logic         loaded_valid,

  // write arbiter
  output logic         input_valid,
  output logic [6:0]   input_slot,
  output logic [3:0]   input_register,
  input  logic         input_grant,

  output logic         quad_partial
);

  logic       take;
  logic       beat_new;
  logic [3:0] beat;
  logic       beat_full;
  logic       beat_last;
  logic       beat_at_last;
  logic [3:0] beat_next;
  logic       last_now;
  logic       partial_after;
  logic       slot_known;
  logic       full_next;
  logic       beat_clock;

  // the port meets only the valid/ready pair, and the beat is counted from the registered copy
  assign take = rq_valid & rq_ready;
  assign full_next = take | (beat_full & ~input_grant);

  // beat indexes the beat in the holding register, whose last flag is fixed when it
  // arrives, from the compare registered as it is taken
  assign last_now = beat_new ? beat_at_last : beat_last;
  assign beat_next = input_grant ? (last_now ? 4'd0 : beat + 4'd1) : beat;
  assign partial_after = beat_new ? ~last_now : quad_partial;

  // the slot is taken in the cycle after the first beat, from the table's registered
  // lowest free slot. Whether a new beat is a first beat is registered with it, in a
  // second copy for the table's fan-out
  assign input_valid = beat_full & slot_known;
  assign input_register = beat;
  assign loaded_valid = input_grant & last_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_ready <= 1'b0;
      beat <= 4'd0;
      beat_new <= 1'b0;
      quad_start <= 1'b0;
      alloc_valid <= 1'b0;
      beat_full <= 1'b0;
      beat_last <= 1'b0;
      beat_at_last <= 1'b0;
      slot_known <= 1'b0;
      quad_partial <= 1'b0;
    end else begin
      rq_ready <= ~full_next & (partial_after | (input_open & free_any));
      beat_new <= take;
      quad_start <= take & ~quad_partial;
      alloc_valid <= take & ~quad_partial;
      beat_full <= full_next;
      beat_last <= last_now;
      quad_partial <= partial_after;
      beat <= beat_next;
      beat_at_last <= beat_next == cfg_pixel_inputs;
      if (alloc_valid) begin
        slot_known <= 1'b1;
      end else if (loaded_valid) begin
        slot_known <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      input_slot <= alloc_slot;
    end
  end

  // rq_ready is high only while the holding register is empty, so it loads on ready alone
  srf_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rq_ready),
    .scan_en     (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    alloc_header <= rq_header;
  end

endmodule
