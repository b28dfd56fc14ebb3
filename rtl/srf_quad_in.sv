module srf_quad_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   cfg_pixel_inputs,
  input  logic         input_open,

  // rasterizer
  input  logic         rq_valid,
  output logic         rq_ready,
  input  logic [415:0] rq_data,

  // quad table
  output logic         quad_start,
  input  logic         free_any,
  input  logic [6:0]   alloc_slot,
  output logic         alloc_valid,
  output logic [31:0]  alloc_header,
  output logic         loaded_valid,
  output logic [6:0]   loaded_slot,

  // write arbiter
  output logic         input_valid,
  output logic [6:0]   input_slot,
  output logic [3:0]   input_register,
  output logic [383:0] input_data,
  input  logic         input_grant,

  output logic         quad_partial
);

  logic       take;
  logic       last_beat;
  logic [3:0] beat;
  logic       beat_full;
  logic       beat_first;
  logic       beat_last;
  logic       slot_known;
  logic       full_next;
  logic       partial_next;
  logic       beat_clock;

  assign take = rq_valid & rq_ready;
  assign last_beat = beat == cfg_pixel_inputs;
  assign quad_start = take & ~quad_partial;
  assign full_next = take | (beat_full & ~input_grant);
  assign partial_next = take ? ~last_beat : quad_partial;

  // the slot is taken in the cycle after the first beat, from the table's registered lowest free slot
  assign alloc_valid = beat_full & beat_first & ~slot_known;
  assign input_valid = beat_full & slot_known;
  assign loaded_valid = input_grant & beat_last;
  assign loaded_slot = input_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_ready <= 1'b0;
      beat <= 4'd0;
      beat_full <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      slot_known <= 1'b0;
      quad_partial <= 1'b0;
    end else begin
      rq_ready <= ~full_next & (partial_next | (input_open & free_any));
      beat_full <= full_next;
      quad_partial <= partial_next;
      if (take) begin
        beat <= last_beat ? 4'd0 : beat + 4'd1;
        beat_first <= ~quad_partial;
        beat_last <= last_beat;
        slot_known <= quad_partial;
      end else if (alloc_valid) begin
        slot_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      input_register <= beat;
    end
    if (alloc_valid) begin
      input_slot <= alloc_slot;
    end
  end

  srf_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (take),
    .scan_en     (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    alloc_header <= rq_data[415:384];
    input_data <= rq_data[383:0];
  end

endmodule
