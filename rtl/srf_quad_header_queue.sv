module srf_quad_header_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // quad input, at allocation
  input  logic         write,
  input  logic [31:0]  write_header,

  // export, at issue
  input  logic         read,
  output logic [31:0]  head_header
);

  localparam int DEPTH = 128;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // quads are allocated and exported in arrival order, and the quad table never
  // holds more than DEPTH of them, so neither pointer needs a full or empty flag
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
    end else begin
      if (write) begin
        tail <= tail + 1'b1;
      end
      if (read) begin
        head <= head + 1'b1;
      end
    end
  end

  // one gate per entry, since a gate shared by several entries would need a hold
  // multiplexer on each of their bits
  logic [DEPTH-1:0][31:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clock;
    logic [31:0] entry_header;

    srf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write & (tail == POINTER_BITS'(e))),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_header <= write_header;
    end

    assign entry[e] = entry_header;
  end

  // head read, one level of the tree for each pointer bit
  always_comb begin
    logic [DEPTH-1:0][31:0] level;
    level = entry;
    for (int b = 0; b < POINTER_BITS; b++) begin
      for (int k = 0; k < (DEPTH >> (b + 1)); k++) begin
        level[k] = head[b] ? level[2*k + 1] : level[2*k];
      end
    end
    head_header = level[0];
  end

endmodule
