module srf_vertex_fetch_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // vertex fetch port
  input  logic         vf_valid,
  output logic         vf_ready,
  input  logic [127:0] vf_data,
  input  logic [3:0]   vf_reg,
  input  logic         vf_last,
  input  logic [8:0]   cfg_vertex_start,

  // towards allocation
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic [3:0]   beat_reg,
  output logic         beat_last,
  output logic [8:0]   beat_start
);

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         push;
  logic         pop;
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   entry_load;
  logic [1:0]   entry_clock;
  logic [141:0] entry_0;
  logic [141:0] entry_1;
  logic [141:0] head;

  // two entries, so the port's ready is a flop fed only by the valid/ready pair
  assign push = vf_valid & vf_ready;
  assign pop = beat_valid & beat_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      vf_ready <= 1'b0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      count <= count_next;
      vf_ready <= count_next != 2'd2;
      if (push) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
    end
  end

  // entries. Each keeps VERTEX_START as it was when its beat was taken at the
  // port, so a vertex whose first beat waits here starts at that address.
  assign entry_load[0] = push & ~write_slot;
  assign entry_load[1] = push & write_slot;

  srf_clock_gate u_gate_0 (
    .clk         (clk),
    .enable      (entry_load[0]),
    .scan_en     (scan_en),
    .gated_clock (entry_clock[0])
  );

  srf_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (entry_load[1]),
    .scan_en     (scan_en),
    .gated_clock (entry_clock[1])
  );

  always_ff @(posedge entry_clock[0]) begin
    entry_0 <= {cfg_vertex_start, vf_last, vf_reg, vf_data};
  end

  always_ff @(posedge entry_clock[1]) begin
    entry_1 <= {cfg_vertex_start, vf_last, vf_reg, vf_data};
  end

  assign head = read_slot ? entry_1 : entry_0;

  assign beat_valid = count != 2'd0;
  assign beat_data = head[127:0];
  assign beat_reg = head[131:128];
  assign beat_last = head[132];
  assign beat_start = head[141:133];

endmodule
