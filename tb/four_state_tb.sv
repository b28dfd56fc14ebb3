module four_state_tb;

  localparam real CLK_PERIOD = 9.615;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE = 3.3;
  localparam real RST_LENGTH = (16.0 * CLK_PERIOD > 8.0 * PCLK_PERIOD) ? 16.0 * CLK_PERIOD : 8.0 * PCLK_PERIOD;
  localparam real PRESETN_LENGTH = 4.0 * PCLK_PERIOD;
  localparam int  IDLE_CYCLES = 300;
  localparam int  TRAFFIC_LIMIT = 3000;

  localparam logic [31:0] QUAD_HEADER = 32'hC0DE_0001;
  localparam logic [3:0]  VERTEX_OUTPUT_REG = 4'd5;
  localparam int          VERTEX_START = 16;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  logic         rq_valid;
  logic         rq_ready;
  logic [415:0] rq_data;
  logic         rop_valid;
  logic         rop_ready;
  logic [255:0] rop_data;
  logic [31:0]  rop_quad;

  logic         pa_op_valid;
  logic         pa_op_first;
  logic [575:0] pa_op_data;
  logic [7:0]   pa_op_code;
  logic [10:0]  pa_op_tag;
  logic         pa_res_valid;
  logic         pa_res_first;
  logic [191:0] pa_res_data;
  logic [10:0]  pa_res_tag;

  logic         tx_req_valid;
  logic         tx_req_ready;
  logic [287:0] tx_req_coord;
  logic [10:0]  tx_req_tag;
  logic [3:0]   tx_req_sampler;
  logic         tx_ret_valid;
  logic         tx_ret_ready;
  logic [255:0] tx_ret_data;
  logic [10:0]  tx_ret_tag;

  logic         va_op_valid;
  logic [383:0] va_op_data;
  logic [7:0]   va_op_code;
  logic [6:0]   va_op_tag;
  logic         va_res_valid;
  logic [127:0] va_res_data;
  logic [6:0]   va_res_tag;

  logic         vf_valid;
  logic         vf_ready;
  logic [127:0] vf_data;
  logic [3:0]   vf_reg;
  logic         vf_last;
  logic         vo_valid;
  logic         vo_ready;
  logic [127:0] vo_data;
  logic [3:0]   vo_reg;
  logic         vo_last;

  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [15:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  zomba_srf dut (.*);

  // control outputs, every single-bit output that is not part of a data bus
  localparam int CONTROLS = 12;
  localparam int CLK_CONTROLS = 10;

  localparam string CONTROL_NAMES [CONTROLS] = '{
    "rq_ready", "rop_valid", "pa_op_valid", "pa_op_first", "tx_req_valid", "tx_ret_ready",
    "va_op_valid", "vf_ready", "vo_valid", "vo_last", "apb_ready", "apb_slverr"
  };

  // every valid and ready is low while its domain is in reset, and the first and last
  // flags and apb_slverr need only be known there
  localparam bit [0:CONTROLS-1] LOW_IN_RESET = 12'b1_1_1_0_1_1_1_1_1_0_1_0;

  logic [0:CONTROLS-1] controls;

  assign controls = {
    rq_ready, rop_valid, pa_op_valid, pa_op_first, tx_req_valid, tx_ret_ready,
    va_op_valid, vf_ready, vo_valid, vo_last, apb_ready, apb_slverr
  };

  // clocks, asynchronous to each other
  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // resets from time zero at their minimum lengths
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      #(PRESETN_LENGTH) presetn = 1'b1;
      #(RST_LENGTH) rst_n = 1'b1;
    join_none
  end

  // clk domain reset window, from the fourth edge after the fall to the third after the rise
  int  clk_edges = 0;
  int  edges_after_rise = 0;
  bit  clk_in_reset = 1'b0;
  bit  clk_watch = 1'b0;

  always @(posedge clk) begin
    clk_edges++;
    if (rst_n === 1'b1) edges_after_rise++;
    clk_in_reset <= clk_edges >= 4 && edges_after_rise < 3;
    clk_watch <= clk_edges >= 4;
  end

  // the pclk side clears as presetn falls, so its outputs are watched from the first edge
  bit pclk_watch = 1'b0;

  always @(posedge pclk) pclk_watch <= 1'b1;

  // checks, each output in every cycle of its own clock
  int       samples [CONTROLS];
  int       unknowns [CONTROLS];
  realtime  first_unknown [CONTROLS];
  int       reset_samples [CONTROLS];
  int       reset_errors [CONTROLS];
  int       errors = 0;
  int       idle_ready_errors = 0;

  task automatic check_control(int index, bit in_reset);
    samples[index]++;
    if ($isunknown(controls[index])) begin
      if (unknowns[index] == 0) begin
        first_unknown[index] = $realtime;
        $error("%t unknown control output %s = %b", $realtime, CONTROL_NAMES[index], controls[index]);
      end
      unknowns[index]++;
    end
    if (in_reset) begin
      reset_samples[index]++;
      if (LOW_IN_RESET[index] && controls[index] !== 1'b0) begin
        if (reset_errors[index] == 0)
          $error("%t %s = %b in reset, expected 0", $realtime, CONTROL_NAMES[index], controls[index]);
        reset_errors[index]++;
      end
    end
  endtask

  always @(negedge clk) if (clk_watch) begin
    for (int i = 0; i < CLK_CONTROLS; i++) check_control(i, clk_in_reset);
  end

  always @(negedge pclk) if (pclk_watch) begin
    for (int i = CLK_CONTROLS; i < CONTROLS; i++) check_control(i, presetn === 1'b0);
    if (!(apb_sel && apb_enable) && apb_ready !== 1'b0) begin
      if (idle_ready_errors == 0) $error("%t apb_ready = %b outside an access phase", $realtime, apb_ready);
      idle_ready_errors++;
    end
  end

  // inputs at known values, neighbours idle and ready
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rq_valid = 1'b0;
    rq_data = '0;
    rop_ready = 1'b1;
    pa_res_valid = 1'b0;
    pa_res_first = 1'b0;
    pa_res_data = '0;
    pa_res_tag = '0;
    tx_req_ready = 1'b1;
    tx_ret_valid = 1'b0;
    tx_ret_data = '0;
    tx_ret_tag = '0;
    va_res_valid = 1'b0;
    va_res_data = '0;
    va_res_tag = '0;
    vf_valid = 1'b0;
    vf_data = '0;
    vf_reg = '0;
    vf_last = 1'b0;
    vo_ready = 1'b1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
  end

  // APB master
  task automatic apb_access(bit write, logic [15:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits = 0;
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= data;
    @(posedge pclk);
    apb_enable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_ready !== 1'b1 && waits < 200);
    if (waits >= 200) begin
      $error("APB access to 0x%04h has no response", address);
      errors++;
    end
    read_data = apb_rdata;
    error = apb_slverr;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  task automatic apb_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      $error("APB write 0x%04h: slverr %b", address, error);
      errors++;
    end
  endtask

  task automatic apb_read_word(logic [15:0] address, logic expect_error, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== expect_error) begin
      $error("APB read 0x%04h: slverr %b, expected %b", address, error, expect_error);
      errors++;
    end
  endtask

  // pixel ALU: both result beats a few cycles after the operands, with their tag
  logic [10:0] alu_tags [$];
  int          alu_delay = 0;

  always @(posedge clk) begin
    pa_res_valid <= 1'b0;
    pa_res_first <= 1'b0;
    if (pa_op_valid === 1'b1 && pa_op_first === 1'b1) begin
      alu_tags.push_back(pa_op_tag);
      alu_delay = 4;
    end
    if (alu_delay > 0 && --alu_delay == 0) begin
      pa_res_valid <= 1'b1;
      pa_res_first <= 1'b1;
      pa_res_tag <= alu_tags[0];
      pa_res_data <= {8{24'h3F8000}};
    end else if (pa_res_valid === 1'b1 && pa_res_first === 1'b1) begin
      pa_res_valid <= 1'b1;
      pa_res_tag <= alu_tags.pop_front();
    end
  end

  // texture unit: one return, held until it is taken
  logic [10:0] texture_tags [$];
  int          texture_delay = 0;

  always @(posedge clk) begin
    if (tx_ret_valid === 1'b1 && tx_ret_ready === 1'b1) tx_ret_valid <= 1'b0;
    if (tx_req_valid === 1'b1 && tx_req_ready === 1'b1) begin
      texture_tags.push_back(tx_req_tag);
      texture_delay = 6;
    end
    if (texture_delay > 0 && --texture_delay == 0) begin
      tx_ret_valid <= 1'b1;
      tx_ret_tag <= texture_tags.pop_front();
      tx_ret_data <= {4{64'h3C00_3C00_3C00_3C00}};
    end
  end

  // vertex ALU of exactly two register stages
  logic       vertex_stage_valid = 1'b0;
  logic [6:0] vertex_stage_tag = '0;

  always @(posedge clk) begin
    va_res_valid <= vertex_stage_valid;
    va_res_tag <= vertex_stage_tag;
    va_res_data <= {4{32'h3F80_0000}};
    vertex_stage_valid = va_op_valid === 1'b1;
    vertex_stage_tag = va_op_tag;
  end

  // transfers on the output streams
  int rop_transfers = 0;
  int vo_transfers = 0;

  always @(posedge clk) begin
    if (rop_valid === 1'b1 && rop_ready === 1'b1) begin
      rop_transfers++;
      if (rop_quad !== QUAD_HEADER) begin
        $error("%t rop_quad = %h, expected %h", $realtime, rop_quad, QUAD_HEADER);
        errors++;
      end
    end
    if (vo_valid === 1'b1 && vo_ready === 1'b1) begin
      vo_transfers++;
      if (vo_last !== 1'b1 || vo_reg !== VERTEX_OUTPUT_REG) begin
        $error("%t vertex output reg %h last %b, expected %h and 1", $realtime, vo_reg, vo_last,
               VERTEX_OUTPUT_REG);
        errors++;
      end
    end
  end

  // an unknown input for the failing case, one cycle long
  string x_input = "";

  task automatic float_input();
    @(posedge clk);
    $display("%t %s driven to x for one cycle", $realtime, x_input);
    case (x_input)
      "vf_valid": vf_valid <= 1'bx;
      "rq_valid": rq_valid <= 1'bx;
      "apb_sel": begin
        apb_sel <= 1'bx;
        apb_enable <= 1'bx;
      end
      default: begin
        $error("+x_input=%s names no input that the testbench can float", x_input);
        errors++;
      end
    endcase
    @(posedge clk);
    vf_valid <= 1'b0;
    rq_valid <= 1'b0;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  // run
  string unknown_names = "";
  int    unknown_outputs = 0;
  int    reset_failures = 0;

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  initial begin
    logic [31:0] data;

    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("x_input=%s", x_input));
    wait (rst_n === 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk);
    if (x_input != "") float_input();

    // register access
    apb_read_word(16'h2000, 1'b0, data);
    if (data[31:8] !== 24'h5A5F01) begin
      $error("ID reads %h", data);
      errors++;
    end
    apb_read_word(16'h3000, 1'b1, data);
    apb_write_word(16'h2004, 32'h1A5);
    apb_read_word(16'h2004, 1'b0, data);
    if (data !== 32'h1A5) begin
      $error("PIXEL_START reads %h after a write of 1a5", data);
      errors++;
    end
    apb_write_word(16'h2004, 32'd0);

    // pixel program: ALU, texture with export-next, export
    apb_write_word(16'h0000, {2'd0, 1'b0, 1'b0, 4'hF, 4'd1, 4'd0, 4'd0, 4'd0, 8'h11});
    apb_write_word(16'h0004, {2'd1, 1'b1, 1'b0, 4'hF, 4'd2, 4'd0, 4'd0, 4'd1, 8'h03});
    apb_write_word(16'h0008, {2'd2, 1'b0, 1'b0, 4'h0, 4'd0, 4'd0, 4'd0, 4'd2, 8'h00});

    // vertex program: one ALU instruction into t0, then t0 exported as the last output
    apb_write_word(16'(4 * VERTEX_START), {5'd1, 4'd0, 4'hF, 5'd0, 5'd0, 9'd0});
    apb_write_word(16'(4 * VERTEX_START + 4), {5'd31, VERTEX_OUTPUT_REG, 4'b0001, 5'd16, 5'd0, 9'd0});
    apb_write_word(16'h2018, 32'(VERTEX_START));

    // one quad of one beat and one vertex of one register
    fork
      begin
        fork
          begin
            @(posedge clk);
            rq_valid <= 1'b1;
            rq_data <= {QUAD_HEADER, {16{24'h3F8000}}};
            do @(posedge clk); while (rq_ready !== 1'b1);
            rq_valid <= 1'b0;
          end
          begin
            @(posedge clk);
            vf_valid <= 1'b1;
            vf_reg <= 4'd0;
            vf_last <= 1'b1;
            vf_data <= {4{32'h4000_0000}};
            do @(posedge clk); while (vf_ready !== 1'b1);
            vf_valid <= 1'b0;
          end
        join
        wait (rop_transfers > 0 && vo_transfers > 0);
      end
      repeat (TRAFFIC_LIMIT) @(posedge clk);
    join_any
    disable fork;
    rq_valid <= 1'b0;
    vf_valid <= 1'b0;
    if (rop_transfers != 1 || vo_transfers != 1) begin
      $error("%0d ROP and %0d vertex output transfers after the quad and vertex were sent, expected one each",
             rop_transfers, vo_transfers);
      errors++;
    end
    apb_read_word(16'h2014, 1'b0, data);
    repeat (IDLE_CYCLES) @(posedge clk);

    // report
    $display("");
    $display("%0d control outputs sampled at every falling edge of their clock, clk domain from the fourth clk edge,",
             CONTROLS);
    $display("APB from the first pclk edge; rst_n low for %0.3f ns and presetn for %0.3f ns from time zero;",
             RST_LENGTH, PRESETN_LENGTH);
    $display("valids and readys low until the third clk edge after rst_n rises, apb_ready low while presetn is low");
    $display("");
    $display("%s %8s %8s %14s %9s %9s", pad("output", 12), "samples", "unknown", "first unknown", "in reset",
             "wrong");
    for (int i = 0; i < CONTROLS; i++) begin
      string first;
      first = unknowns[i] > 0 ? $sformatf("%0.3f ns", first_unknown[i]) : "-";
      $display("%s %8d %8d %14s %9d %9d", pad(CONTROL_NAMES[i], 12), samples[i], unknowns[i], first,
               reset_samples[i], reset_errors[i]);
      if (unknowns[i] > 0) begin
        unknown_names = {unknown_names, " ", CONTROL_NAMES[i]};
        unknown_outputs++;
      end
      if (reset_errors[i] > 0) reset_failures++;
      if (samples[i] == 0 || reset_samples[i] == 0) begin
        $error("%s was never sampled", CONTROL_NAMES[i]);
        errors++;
      end
    end
    $display("");
    $display("%0d clk cycles, ROP transfers %0d, vertex outputs %0d, apb_ready outside an access %0d",
             clk_edges, rop_transfers, vo_transfers, idle_ready_errors);

    // the unknown outputs are listed on one line of their own, for the make target
    if (unknown_names != "" && reset_failures == 0 && errors == 0 && idle_ready_errors == 0) begin
      $display("FOUR-STATE FAIL unknown%s", unknown_names);
      $error("control outputs unknown:%s", unknown_names);
    end else if (unknown_names != "" || reset_failures > 0 || errors > 0 || idle_ready_errors > 0) begin
      $display("FOUR-STATE FAIL");
      $error("%0d outputs unknown, %0d wrong in reset, %0d other errors", unknown_outputs, reset_failures,
             errors + idle_ready_errors);
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

  initial begin
    #(200us);
    $display("FOUR-STATE FAIL");
    $error("the run did not end");
    $finish;
  end

endmodule
