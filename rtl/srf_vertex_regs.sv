module srf_vertex_regs #(
  parameter int VERTEX_THREADS = 4
) (
  input  logic                         clk,
  input  logic                         scan_en,

  // vertex fetch
  input  logic                         fetch_load,
  input  logic [127:0]                 vf_data,
  input  logic [VERTEX_THREADS*16-1:0] input_write,

  // alu result
  input  logic [VERTEX_THREADS*48-1:0] temp_write,
  input  logic [127:0]                 va_res_data,

  // picked instruction
  input  logic                         pick_valid,
  input  logic [VERTEX_THREADS-1:0]    pick_thread,
  input  logic [4:0]                   pick_src0,
  input  logic [4:0]                   pick_src1,
  input  logic [4:0]                   pick_src2,
  input  logic                         pick_use_constant,

  // operands
  input  logic [127:0]                 constant,
  input  logic [2:0]                   operand_load,
  output logic [383:0]                 va_op_data
);

  localparam int THREADS = VERTEX_THREADS;
  localparam int REGISTERS = 28;
  // bits behind one clock gate, so each gate sits among its registers
  localparam int GATE_BITS = 8;

  logic [127:0] fetch_data;

  logic [127:0] input_value [THREADS][16];
  logic [31:0]  temp_value [THREADS][12][4];

  logic [REGISTERS-1:0] decoded [3];
  logic [REGISTERS-1:0] select [3][THREADS][4];
  logic [THREADS-1:0]   thread_select [3][4];
  logic [3:0]           constant_select;

  logic [31:0] operand [3][4];

  // fetch holding register
  for (genvar g = 0; g < 128 / GATE_BITS; g++) begin : g_fetch_group
    logic gated_clock;

    srf_clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch_load),
      .scan_en     (scan_en),
      .gated_clock (gated_clock)
    );

    logic [GATE_BITS-1:0] bits;

    always_ff @(posedge gated_clock) begin
      bits <= vf_data[g*GATE_BITS+:GATE_BITS];
    end

    assign fetch_data[g*GATE_BITS+:GATE_BITS] = bits;
  end

  // input registers
  for (genvar t = 0; t < THREADS; t++) begin : g_input_thread
    for (genvar r = 0; r < 16; r++) begin : g_input
      logic [127:0] value;

      for (genvar g = 0; g < 128 / GATE_BITS; g++) begin : g_group
        logic gated_clock;

        srf_clock_gate u_gate (
          .clk         (clk),
          .enable      (input_write[t*16+r]),
          .scan_en     (scan_en),
          .gated_clock (gated_clock)
        );

        logic [GATE_BITS-1:0] bits;

        always_ff @(posedge gated_clock) begin
          bits <= fetch_data[g*GATE_BITS+:GATE_BITS];
        end

        assign value[g*GATE_BITS+:GATE_BITS] = bits;
      end

      assign input_value[t][r] = value;
    end
  end

  // temporaries, one gate for each group of bits of each component
  for (genvar t = 0; t < THREADS; t++) begin : g_temp_thread
    for (genvar j = 0; j < 12; j++) begin : g_temp
      for (genvar c = 0; c < 4; c++) begin : g_component
        logic [31:0] value;

        for (genvar g = 0; g < 32 / GATE_BITS; g++) begin : g_group
          logic gated_clock;

          srf_clock_gate u_gate (
            .clk         (clk),
            .enable      (temp_write[(t*12+j)*4+c]),
            .scan_en     (scan_en),
            .gated_clock (gated_clock)
          );

          logic [GATE_BITS-1:0] bits;

          always_ff @(posedge gated_clock) begin
            bits <= va_res_data[32*c+g*GATE_BITS+:GATE_BITS];
          end

          assign value[g*GATE_BITS+:GATE_BITS] = bits;
        end

        assign temp_value[t][j][c] = value;
      end
    end
  end

  // source decode, registers 28 to 31 select nothing
  always_comb begin
    decoded[0] = '0;
    decoded[1] = '0;
    decoded[2] = '0;
    for (int r = 0; r < REGISTERS; r++) begin
      decoded[0][r] = (pick_src0 == 5'(r));
      decoded[1][r] = (pick_src1 == 5'(r));
      decoded[2][r] = (pick_src2 == 5'(r)) & ~pick_use_constant;
    end
  end

  // issue register with replicated selects
  // each select line is copied per thread and per 32-bit component, so no copy
  // drives more than 32 mux inputs, and synthesis must keep the copies apart
  for (genvar p = 0; p < 3; p++) begin : g_select_port
    for (genvar c = 0; c < 4; c++) begin : g_select_component
      logic                 gated_clock;
      logic [REGISTERS-1:0] register_select [THREADS];
      logic [THREADS-1:0]   thread_copy;

      srf_clock_gate u_gate (
        .clk         (clk),
        .enable      (pick_valid),
        .scan_en     (scan_en),
        .gated_clock (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        for (int t = 0; t < THREADS; t++) begin
          register_select[t] <= decoded[p];
        end
        thread_copy <= pick_thread;
      end

      for (genvar t = 0; t < THREADS; t++) begin : g_thread
        assign select[p][t][c] = register_select[t];
      end

      assign thread_select[p][c] = thread_copy;

      if (p == 2) begin : g_constant_select
        logic constant_copy;

        always_ff @(posedge gated_clock) begin
          constant_copy <= pick_use_constant;
        end

        assign constant_select[c] = constant_copy;
      end
    end
  end

  // three read ports, per-thread 28:1 then thread n:1
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      for (int c = 0; c < 4; c++) begin
        operand[p][c] = '0;
        for (int t = 0; t < THREADS; t++) begin
          logic [31:0] thread_value;

          thread_value = '0;
          for (int r = 0; r < 16; r++) begin
            thread_value = thread_value | ({32{select[p][t][c][r]}} & input_value[t][r][32*c+:32]);
          end
          for (int j = 0; j < 12; j++) begin
            thread_value = thread_value | ({32{select[p][t][c][16+j]}} & temp_value[t][j][c]);
          end
          operand[p][c] = operand[p][c] | ({32{thread_select[p][c][t]}} & thread_value);
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      operand[2][c] = operand[2][c] | ({32{constant_select[c]}} & constant[32*c+:32]);
    end
  end

  // operand register on the north edge
  for (genvar p = 0; p < 3; p++) begin : g_operand_port
    for (genvar c = 0; c < 4; c++) begin : g_operand_component
      logic        gated_clock;
      logic [31:0] value;

      srf_clock_gate u_gate (
        .clk         (clk),
        .enable      (operand_load[p]),
        .scan_en     (scan_en),
        .gated_clock (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        value <= operand[p][c];
      end

      assign va_op_data[128*p+32*c+:32] = value;
    end
  end

endmodule
