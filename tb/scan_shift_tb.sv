module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 24;
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_COMPARED = 64;
  localparam int SNAPSHOTS = 32;

  logic         clk = 0;
  logic         rst_n = 1;
  logic         pclk = 0;
  logic         presetn = 1;
  logic         scan_en = 1;
  logic         test_mode = 1;
  logic [23:0]  scan_in = 0;
  logic [23:0]  scan_out;
  logic         rq_valid = 0;
  logic         rq_ready;
  logic [415:0] rq_data = 0;
  logic         rop_valid;
  logic         rop_ready = 0;
  logic [255:0] rop_data;
  logic [31:0]  rop_quad;
  logic         pa_op_valid;
  logic         pa_op_first;
  logic [575:0] pa_op_data;
  logic [7:0]   pa_op_code;
  logic [10:0]  pa_op_tag;
  logic         pa_res_valid = 0;
  logic         pa_res_first = 0;
  logic [191:0] pa_res_data = 0;
  logic [10:0]  pa_res_tag = 0;
  logic         tx_req_valid;
  logic         tx_req_ready = 0;
  logic [287:0] tx_req_coord;
  logic [10:0]  tx_req_tag;
  logic [3:0]   tx_req_sampler;
  logic         tx_ret_valid = 0;
  logic         tx_ret_ready;
  logic [255:0] tx_ret_data = 0;
  logic [10:0]  tx_ret_tag = 0;
  logic         va_op_valid;
  logic [383:0] va_op_data;
  logic [7:0]   va_op_code;
  logic [6:0]   va_op_tag;
  logic         va_res_valid = 0;
  logic [127:0] va_res_data = 0;
  logic [6:0]   va_res_tag = 0;
  logic         vf_valid = 0;
  logic         vf_ready;
  logic [127:0] vf_data = 0;
  logic [3:0]   vf_reg = 0;
  logic         vf_last = 0;
  logic         vo_valid;
  logic         vo_ready = 0;
  logic [127:0] vo_data;
  logic [3:0]   vo_reg;
  logic         vo_last;
  logic         apb_sel = 0;
  logic         apb_enable = 0;
  logic         apb_write = 0;
  logic [15:0]  apb_addr = 0;
  logic [31:0]  apb_wdata = 0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  zomba_srf dut (.*);

  // shift clocks of 50 ns
  always #25ns clk = ~clk;

  // pclk can be delayed against clk (+pclk_lag_ns), which a chain passes
  // only where a lockup latch sits between the domains
  initial begin
    int lag_ns;

    if (!$value$plusargs("pclk_lag_ns=%d", lag_ns))
      lag_ns = 0;
    if (lag_ns < 0 || lag_ns > 20)
      $fatal(1, "SCAN SHIFT FAIL: +pclk_lag_ns=%0d is outside 0 to 20", lag_ns);
    #(lag_ns * 1ns);
    forever #25ns pclk = ~pclk;
  end

  int                    expected [CHAINS];
  int                    seen [CHAINS];
  logic [MAX_CYCLES:0]   sent [CHAINS];
  logic [MAX_CYCLES:0]   received [CHAINS];
  int                    cycles;
  int                    ram_selects;
  int                    snapshot_edge;
  bit                    wrong_flop [int];
  int                    misplaced [CHAINS];
  int                    first_position [CHAINS];
  string                 first_misplaced [CHAINS];

  // chain lengths from the stitch listing, lockup latches left out
  task automatic read_chains(string path);
    int    handle;
    string line;
    int    chain;
    string position;
    int    line_number;

    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "SCAN SHIFT FAIL: cannot open chains file %s", path);
    foreach (expected[c])
      expected[c] = 0;
    line_number = 0;
    while ($fgets(line, handle)) begin
      line_number++;
      if (line_number == 1) begin
        if (line.substr(0, 5) != "chain ")
          $fatal(1, "SCAN SHIFT FAIL: %s does not begin with the header line", path);
        continue;
      end
      if ($sscanf(line, "%d %s", chain, position) != 2)
        continue;
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "SCAN SHIFT FAIL: %s line %0d names chain %0d", path, line_number, chain);
      if (position == "-")
        continue;
      if (position.atoi() != expected[chain])
        $fatal(1, "SCAN SHIFT FAIL: %s line %0d gives position %s of chain %0d, %0d expected",
               path, line_number, position, chain, expected[chain]);
      expected[chain]++;
    end
    $fclose(handle);
    if (line_number < 2)
      $fatal(1, "SCAN SHIFT FAIL: chains file %s is empty", path);
    foreach (expected[c])
      if (expected[c] == 0)
        $fatal(1, "SCAN SHIFT FAIL: chain %0d has no flops in %s", c, path);
  endtask

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // samples from `lag` to the last one against the bits sent
  function automatic bit lag_matches(int chain, int lag);
    logic [MAX_CYCLES:0] window;
    window = ({(MAX_CYCLES + 1){1'b1}} << lag) & ~({(MAX_CYCLES + 1){1'b1}} << (cycles + 1));
    return ((received[chain] ^ (sent[chain] << lag)) & window) === '0;
  endfunction

  // after edge j the flop at position p holds bit j - 1 - p, and one that
  // holds another bit is out of the listed order. Two swapped flops show only
  // where their bits differ, so the state is read after each of the last edges.
  function automatic void flop(int chain, int position, logic value, string name);
    if (value !== sent[chain][snapshot_edge - 1 - position] && !wrong_flop.exists(chain * 65536 + position)) begin
      wrong_flop[chain * 65536 + position] = 1;
      if (misplaced[chain] == 0 || position < first_position[chain]) begin
        first_position[chain] = position;
        first_misplaced[chain] = $sformatf("%s at position %0d", name, position);
      end
      misplaced[chain]++;
    end
  endfunction

  scan_shift_flops flops ();

  initial begin
    string chains_path;
    int    longest;
    int    seed;
    string failed_list;

    if (!$value$plusargs("chains=%s", chains_path))
      $fatal(1, "SCAN SHIFT FAIL: +chains=FILE is missing");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_chains(chains_path);

    // every chain is shifted for twice the longest chain and a margin, so the
    // compared bits outnumber the flops and a longer chain still shows its lag.
    longest = 0;
    foreach (expected[c])
      longest = expected[c] > longest ? expected[c] : longest;
    cycles = 2 * longest + MIN_COMPARED;
    if (cycles > MAX_CYCLES)
      $fatal(1, "SCAN SHIFT FAIL: %0d cycles needed, the testbench holds %0d", cycles, MAX_CYCLES);

    // a random sequence for each chain
    foreach (sent[c]) begin
      logic [31:0] state;
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (c + 1)) ^ seed;
      sent[c] = '0;
      received[c] = 'x;
      for (int i = 0; i <= cycles; i++) begin
        state = next_state(state);
        sent[c][i] = state[0];
      end
    end

    // shift: bit i goes in before edge i + 1, and the sample j after edge j
    // holds bit j - length
    foreach (sent[c])
      scan_in[c] = sent[c][0];
    for (int j = 1; j <= cycles; j++) begin
      @(negedge clk);
      foreach (received[c])
        received[c][j] = scan_out[c];
      if (j > cycles - SNAPSHOTS) begin
        snapshot_edge = j;
        flops.check();
      end
      foreach (sent[c])
        scan_in[c] = sent[c][j];
    end

    // results
    failed_list = "";
    $display("chain  expected  seen  misplaced  result");
    foreach (expected[c]) begin
      int    unknown;
      int    first_error;
      bit    pass;
      string seen_text;

      seen[c] = lag_matches(c, expected[c]) ? expected[c] : -1;
      for (int lag = 1; lag <= cycles - MIN_COMPARED && seen[c] < 0; lag++)
        if (lag_matches(c, lag))
          seen[c] = lag;
      pass = seen[c] == expected[c] && misplaced[c] == 0;
      seen_text = seen[c] < 0 ? "none" : $sformatf("%0d", seen[c]);
      $display("%5d  %8d  %4s  %9d  %s", c, expected[c], seen_text, misplaced[c], pass ? "pass" : "fail");
      if (misplaced[c] > 0)
        $display("       first flop out of order: %s", first_misplaced[c]);
      if (seen[c] != expected[c]) begin
        unknown = 0;
        first_error = -1;
        for (int j = expected[c]; j <= cycles; j++) begin
          if ($isunknown(received[c][j]))
            unknown++;
          if (received[c][j] !== sent[c][j - expected[c]] && first_error < 0)
            first_error = j;
        end
        $display("       first wrong bit at cycle %0d, %0d unknown bits after cycle %0d", first_error, unknown, expected[c]);
      end
      if (!pass)
        failed_list = {failed_list, $sformatf(" chain %0d", c)};
    end

    if (ram_selects > 0) begin
      $display("RAM chip select active or unknown at %0d clock edges", ram_selects);
      failed_list = {failed_list, " RAM chip selects"};
    end
    if (failed_list != "")
      $fatal(1, "SCAN SHIFT FAIL:%s", failed_list);
    $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

  initial begin
    #(50ns * (MAX_CYCLES + 16));
    $fatal(1, "SCAN SHIFT FAIL: timeout");
  end
endmodule

// the RAM chip selects must stay inactive while scan_en is high, or the
// macros would be written by the shifted data
module scan_shift_ram_watch (
  input logic clk0,
  input logic csb0,
  input logic clk1,
  input logic csb1
);
  always @(posedge clk0)
    if (csb0 !== 1'b1)
      scan_shift_tb.ram_selects++;

  always @(posedge clk1)
    if (csb1 !== 1'b1)
      scan_shift_tb.ram_selects++;
endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 scan_shift_ram_watch ram_watch (.*);
