module srf_vertex_out_fifo #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write,
  input  logic [127:0] write_data,
  input  logic [3:0]   write_reg,
  input  logic         write_last,

  output logic         vo_valid,
  input  logic         vo_ready,
  output logic [127:0] vo_data,
  output logic [3:0]   vo_reg,
  output logic         vo_last
);

  localparam int WIDTH = 133;
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = STORE > 1 ? $clog2(STORE) : 1;
  localparam int COUNT_BITS = $clog2(STORE + 1);

  logic [WIDTH-1:0]        write_word;
  logic [WIDTH-1:0]        entry_data [STORE];
  logic [WIDTH-1:0]        output_word;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;

  logic pop;
  logic output_free;
  logic bypass;
  logic store_write;
  logic output_from_store;
  logic output_load;

  // vo_ready only reaches the clock gate enables and the pointers, never a data mux
  assign write_word = {write_last, write_reg, write_data};
  assign pop = vo_valid & vo_ready;
  assign output_free = ~vo_valid | pop;
  assign bypass = write & output_free & (stored == '0);
  assign store_write = write & ~bypass;
  assign output_from_store = output_free & (stored != '0);
  assign output_load = bypass | output_from_store;

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(STORE - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vo_valid <= 1'b0;
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      vo_valid <= (vo_valid & ~pop) | output_load;
      stored <= stored + COUNT_BITS'(store_write) - COUNT_BITS'(output_from_store);
      if (store_write) begin
        write_pointer <= step(write_pointer);
      end
      if (output_from_store) begin
        read_pointer <= step(read_pointer);
      end
    end
  end

  // stored entries
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic             gated_clock;
    logic [WIDTH-1:0] value;

    srf_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write & (write_pointer == POINTER_BITS'(i))),
      .scan_en     (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= write_word;
    end

    assign entry_data[i] = value;
  end

  // head entry, with pointer values past the last entry reading entry 0
  logic [WIDTH-1:0] head_word;

  always_comb begin
    head_word = entry_data[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head_word = entry_data[i];
      end
    end
  end

  // output register
  logic output_clock;

  srf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .scan_en     (scan_en),
    .gated_clock (output_clock)
  );

  logic [WIDTH-1:0] output_next;
  logic             output_last;

  assign output_next = (stored != '0) ? head_word : write_word;

  always_ff @(posedge output_clock) begin
    output_word <= output_next;
  end

  // vo_last is a control output, so it is known from reset on
  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      output_last <= 1'b0;
    end else begin
      output_last <= output_next[132];
    end
  end

  assign vo_data = output_word[127:0];
  assign vo_reg = output_word[131:128];
  assign vo_last = output_last;

endmodule
