module zomba_srf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import srf_model_pkg::*;

  localparam logic [15:0] ID            = 16'h2000;
  localparam logic [15:0] PIXEL_START   = 16'h2004;
  localparam logic [15:0] PIXEL_INPUTS  = 16'h2008;
  localparam logic [15:0] PIXEL_REGS    = 16'h200C;
  localparam logic [15:0] PIXEL_RESUME  = 16'h2010;
  localparam logic [15:0] PIXEL_STATUS  = 16'h2014;
  localparam logic [15:0] VERTEX_START  = 16'h2018;
  localparam logic [15:0] VERTEX_STATUS = 16'h201C;
  localparam logic [15:0] DROP_PIXEL    = 16'h2020;
  localparam logic [15:0] DROP_VERTEX   = 16'h2024;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         pclk = 0;
  logic         presetn = 0;
  logic         scan_en = 0;
  logic         test_mode = 0;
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

  // run settings
  string     test_name = "workload";
  int        seed = 1;
  real       clk_period = 9.615;
  real       pclk_period = 20.0;
  real       rst_minimum;
  real       presetn_minimum;
  longint    cycle_limit = 150000;
  longint    cycle = 0;
  bit        running = 0;
  bit        trace_apb = 0;
  srf_random rng;
  srf_model  model;

  // reset history for the APB outcome rules
  realtime   rst_falls[$];
  realtime   rst_rises[$];
  int        edges_low = 0;
  int        edges_high = 0;

  // rasterizer
  int        raster_quads = 0;
  int        raster_gap_pct = 0;
  int        raster_left = 0;
  int        raster_sent = 0;

  // ROP
  int        rop_stall_pct = 0;
  int        rop_burst = 0;
  bit        rop_hold = 0;

  // stalls of many cycles, in tenths of a percent of cycles
  int        long_stall_permille = 0;

  // pixel ALU
  typedef struct packed {
    logic [63:0]  due;
    logic [31:0]  quad;
    logic [10:0]  tag;
    logic [383:0] value;
    logic [1:0]   kind;
  } alu_result_t;

  alu_result_t alu_pending[$];
  alu_result_t alu_sending;
  bit          alu_second_beat = 0;
  bit          alu_quiet_next = 0;
  bit          pa_res_real = 0;
  int          alu_latency_min = 2;
  int          alu_latency_max = 12;
  int          slow_slot = -1;
  int          slow_latency = 600;
  bit          alu_hold_all = 0;
  int          alu_hold_quad = -1;
  int          alu_hold_below = -1;
  int          slow_below = -1;
  int          release_low = -1;
  int          release_high = -1;
  int          release_watch = -1;
  int          release_slot = -1;
  longint      release_at = 0;
  int          alu_duplicate_left = 0;
  bit          alu_duplicate_next = 0;
  alu_result_t alu_duplicate;
  bit          order_check = 0;
  int          order_last = -1;
  longint      slot_ready[128];
  int          alu_hold_after_texture = 0;
  longint      pa_first_beats = 0;
  longint      pa_first_cycles[$];
  bit          collect_pa_cycles = 0;
  bit          alu_have_first = 0;
  logic [575:0] alu_first_data = 0;
  logic [10:0] alu_first_tag = 0;
  logic [7:0]  alu_first_code = 0;
  longint      alu_last_first = -10;

  // texture unit
  typedef struct packed {
    logic [63:0]  due;
    logic [63:0]  order;
    logic [31:0]  quad;
    logic [10:0]  tag;
    logic [255:0] data;
    logic         stale;
  } texture_return_t;

  texture_return_t tex_pending[$];
  bit          tx_ret_stale = 0;
  int          tex_latency_min = 8;
  int          tex_latency_max = 40;
  int          tx_req_stall_pct = 0;
  int          tx_req_burst = 0;
  bit          tx_req_hold = 0;
  int          tex_hold_from = -1;
  int          tex_bus_quad = -1;
  int          tex_watch_quad = -1;
  longint      tex_watch_taken = 0;
  int          tx_ret_gap_pct = 0;
  longint      tex_requests = 0;
  int          tex_out_of_order = 0;
  int          tex_stale_taken = 0;
  bit          tx_ret_taken_last = 0;
  int          tex_refused_after_take = 0;
  bit          tex_hold_all = 0;
  longint      tex_release_order = -1;
  int          tex_release_parity = 0;
  longint      tex_release_taken = 0;
  longint      tex_bus_order = -1;

  // stale results and returns
  int          stale_slot_low = 0;
  int          stale_thread_low = 0;
  int          alu_stale_left = 0;
  int          alu_lone_first_left = 0;
  int          alu_lone_second_left = 0;
  int          tex_stale_left = 0;
  int          va_stale_left = 0;
  int          stale_spacing = 1;
  int          alu_stale_queued = 0;
  int          tex_stale_queued = 0;

  // vertex ALU, two register stages
  bit          va_stage_valid = 0;
  logic [6:0]  va_stage_tag = 0;
  vec32_t      va_stage_result = 0;
  bit          va_res_real = 0;
  bit          va_seen_1 = 0;
  bit          va_seen_2 = 0;
  logic [6:0]  va_tag_1 = 0;
  logic [6:0]  va_tag_2 = 0;

  // vertex fetch
  int          vf_vertices = 0;
  int          vf_gap_pct = 0;
  int          vf_mode = 0;
  logic [3:0]  vf_regs[$];
  vec32_t      vf_values[$];

  // vertex output
  int          vo_stall_pct = 0;
  int          vo_burst = 0;

  // vertex port record of the held start case
  bit          record_vertex_ports = 0;
  longint      vf_take_cycles[$];
  longint      vo_last_cycles[$];
  longint      va_record_cycles[$];
  logic [6:0]  va_record_tags[$];
  logic [7:0]  va_record_codes[$];

  // figures
  bit          figures_on = 0;
  longint      pixel_window_cycles = 0;
  longint      pixel_window_issued = 0;
  longint      vertex_window_cycles = 0;
  longint      vertex_window_issued = 0;
  int          pixel_issued_last = 0;
  int          vertex_issued_last = 0;
  longint      last_progress = 0;
  int          progress_mark = 0;
  longint      va_op_cycles[$];
  vec32_t      va_op_constants[$];
  bit          collect_va_cycles = 0;
  longint      pixel_active_last = 0;
  // clk cycles from a call to apb_access to its RAM cycle, about
  int          chain_lead = 6;

  // constant updates beside the workload
  bit          constant_updates_on = 0;
  bit          constant_traffic_done = 0;
  int          constant_updates = 0;

  // background APB traffic
  bit          apb_pause = 0;
  bit          apb_background = 0;
  bit          apb_lock = 0;
  bit          inject_after_reset = 0;
  bit          first_access_watch = 0;
  bit          first_quad_taken = 0;
  bit          first_vertex_taken = 0;
  bit          print_figures = 0;
  realtime     presetn_fell = 0;
  realtime     presetn_rose = 0;

  // APB master
  bit          apb_go = 0;
  bit          apb_done = 0;
  int          apb_phase = 0;
  int          apb_waits = 0;
  bit          apb_request_write = 0;
  logic [15:0] apb_request_address = 0;
  logic [31:0] apb_request_data = 0;
  logic [31:0] apb_got_data = 0;
  bit          apb_got_error = 0;
  bit          apb_abandoned = 0;
  realtime     apb_started = 0;
  realtime     apb_ended = 0;
  int          pclk_edges_high = 0;
  int          pclk_edges_low = 0;

  // clocks
  initial begin
    real high;
    real phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    trace_apb = $test$plusargs("trace_apb");
    rng = new(longint'(seed) * 1000 + longint'(test_name.len()) * 7 + longint'(test_name[0]));
    model = new();
    rst_minimum = (16.0 * clk_period > 8.0 * pclk_period) ? 16.0 * clk_period : 8.0 * pclk_period;
    presetn_minimum = 4.0 * pclk_period;
    high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    phase = real'(rng.range(0, 19999)) / 1000.0 * pclk_period / 20.0;
    rst_falls.push_back(-1.0e6);
    running = 1;
    fork
      forever begin
        #(high) clk = 1;
        #(clk_period - high) clk = 0;
      end
      begin
        #(phase);
        forever begin
          #(pclk_period / 2.0) pclk = 1;
          #(pclk_period / 2.0) pclk = 0;
        end
      end
    join_none
    run_test();
  end

  // reset bookkeeping
  always @(negedge rst_n) if (running) begin
    rst_falls.push_back($realtime);
    edges_low = 0;
    model.reset_clk_domain();
    clear_neighbours();
  end

  always @(posedge rst_n) if (running) rst_rises.push_back($realtime);

  always @(negedge presetn) presetn_fell = $realtime;

  always @(posedge presetn) presetn_rose = $realtime;

  // the neighbours on clk are reset with the block
  task automatic clear_neighbours();
    rq_valid <= 0;
    raster_left = 0;
    rop_ready <= 0;
    pa_res_valid <= 0;
    pa_res_real = 0;
    alu_pending.delete();
    alu_second_beat = 0;
    alu_quiet_next = 0;
    alu_duplicate_next = 0;
    alu_have_first = 0;
    alu_stale_left = 0;
    alu_stale_queued = 0;
    alu_lone_first_left = 0;
    alu_lone_second_left = 0;
    tx_req_ready <= 0;
    tx_ret_valid <= 0;
    tx_ret_taken_last = 0;
    tex_pending.delete();
    tex_stale_left = 0;
    tex_stale_queued = 0;
    va_res_valid <= 0;
    va_res_real = 0;
    va_stage_valid = 0;
    va_seen_1 = 0;
    va_seen_2 = 0;
    va_stale_left = 0;
    vf_valid <= 0;
    vf_regs.delete();
    vf_values.delete();
    vo_ready <= 0;
  endtask

  function automatic bit hold(int percent, ref int burst);
    if (burst > 0) begin
      burst--;
      return 1;
    end
    if (long_stall_permille > 0 && rng.range(0, 999) < long_stall_permille) begin
      burst = rng.range(40, 300);
      return 1;
    end
    return rng.chance(percent);
  endfunction

  function automatic void fail(string text);
    model.error(text);
  endfunction

  // clk domain neighbours
  always @(posedge clk) begin
    cycle++;
    if (running) begin
      model.cycle = cycle;
      if (!rst_n) begin
        edges_low++;
        edges_high = 0;
        if (edges_low >= (test_mode ? 1 : 5)) check_quiet("while rst_n is low");
      end else begin
        edges_high++;
        if (edges_high <= 3 && !test_mode) check_quiet("before the clk domain leaves reset");
        if (edges_high == 3 && inject_after_reset) begin
          inject_after_reset = 0;
          alu_stale_left = 1;
          tex_stale_left = 1;
          va_stale_left = 1;
        end
        else if ($isunknown({rq_ready, vf_ready, tx_ret_ready, rop_valid, pa_op_valid, tx_req_valid,
                             va_op_valid, vo_valid}))
          fail("unknown valid or ready output");
        if (first_access_watch) check_first_access();
        step_raster();
        step_rop();
        step_pixel_alu();
        step_texture();
        step_vertex_alu();
        step_fetch();
        step_output();
        step_figures();
        if (pa_op_valid || pa_res_valid || tx_req_valid || tx_ret_valid || rop_valid) pixel_active_last = cycle;
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
        finish_run();
      end
    end
  end

  // beats offered from the first edge after rst_n rises are taken as soon as the domain is out of
  // reset, at the fifth edge (the sixth if the synchronizer loses a sample)
  task automatic check_first_access();
    if (edges_high >= 5) begin
      if (rq_valid && rq_ready) first_quad_taken = 1;
      if (vf_valid && vf_ready) first_vertex_taken = 1;
    end
    if (edges_high == 6) begin
      if (!first_quad_taken || !first_vertex_taken)
        fail($sformatf("first beat after reset not taken by the sixth clk edge after rst_n rises (quad %b, vertex %b)",
                       first_quad_taken, first_vertex_taken));
      first_access_watch = 0;
    end
  endtask

  task automatic check_quiet(string when);
    if (rq_ready !== 0 || vf_ready !== 0 || tx_ret_ready !== 0)
      fail($sformatf("a ready output is not low %s (rq %b vf %b tx_ret %b)", when, rq_ready, vf_ready,
                     tx_ret_ready));
    if (rop_valid !== 0 || pa_op_valid !== 0 || tx_req_valid !== 0 || va_op_valid !== 0 || vo_valid !== 0)
      fail($sformatf("a valid output is not low %s (rop %b pa %b tx %b va %b vo %b)", when, rop_valid,
                     pa_op_valid, tx_req_valid, va_op_valid, vo_valid));
  endtask

  // rasterizer
  task automatic step_raster();
    bit taken;
    taken = rq_valid && rq_ready;
    if (taken) begin
      if (raster_left == 0) begin
        if (raster_quads > 0) raster_quads--;
        model.quad_beat(rq_data);
        raster_left = (model.loading == null) ? 0 : model.loading.beats_total - model.loading.beats_taken;
      end else begin
        model.quad_beat(rq_data);
        raster_left--;
      end
    end
    if (!rq_valid || taken) begin
      if ((raster_left > 0 || raster_quads > 0) && !(rng.chance(raster_gap_pct) && !first_access_watch)) begin
        logic [415:0] beat;
        for (int i = 0; i < 13; i++) beat[32*i +: 32] = rng.next();
        if (raster_left == 0) beat[415:384] = {16'(raster_sent++), beat[399:384]};
        rq_valid <= 1;
        rq_data <= beat;
      end else
        rq_valid <= 0;
    end
  endtask

  // ROP
  task automatic step_rop();
    if (rop_valid && rop_ready) model.observe_rop(rop_data, rop_quad);
    rop_ready <= !hold(rop_stall_pct, rop_burst) && !rop_hold;
  endtask

  // pixel ALU
  function automatic logic [10:0] stale_pixel_tag();
    int low;
    low = model.pixel_idle() ? 0 : stale_slot_low;
    return {7'(rng.range(low, 127)), 4'(rng.range(0, 15))};
  endfunction

  task automatic step_pixel_alu();
    vec24_t operands[4][3];
    alu_result_t entry;
    int due[$];

    // the block samples beat 1 at this edge
    if (pa_res_valid && !pa_res_first && pa_res_real) begin
      model.alu_result_delivered(pa_res_tag);
      slot_ready[pa_res_tag[10:4]] = NEVER;
      if (model.slot_owner[pa_res_tag[10:4]] != null && !model.next_is_export(model.slot_owner[pa_res_tag[10:4]]))
        slot_ready[pa_res_tag[10:4]] = cycle;
    end

    // operand beats
    if (pa_op_valid) begin
      if (pa_op_first) begin
        pa_first_beats++;
        if (collect_pa_cycles) pa_first_cycles.push_back(cycle);
        if (order_check) check_pick_order(int'(pa_op_tag[10:4]));
        if (alu_have_first) fail("pixel ALU beat 0 followed by another beat 0");
        if (cycle - alu_last_first < 2)
          fail($sformatf("pixel instructions %0d cycle apart", cycle - alu_last_first));
        alu_last_first = cycle;
        alu_have_first = 1;
        alu_first_data = pa_op_data;
        alu_first_tag = pa_op_tag;
        alu_first_code = pa_op_code;
      end else if (!alu_have_first)
        fail("pixel ALU beat 1 without beat 0");
      else begin
        alu_have_first = 0;
        if (pa_op_tag !== alu_first_tag || pa_op_code !== alu_first_code)
          fail($sformatf("pixel ALU beat 1 tag 0x%03h code 0x%02h, beat 0 had 0x%03h 0x%02h", pa_op_tag,
                         pa_op_code, alu_first_tag, alu_first_code));
        for (int p = 0; p < 4; p++)
          for (int k = 0; k < 3; k++)
            operands[p][k] = {pa_op_data[144*p + 48*k + 24 +: 24], pa_op_data[144*p + 48*k +: 24],
                              alu_first_data[144*p + 48*k + 24 +: 24], alu_first_data[144*p + 48*k +: 24]};
        model.observe_alu(pa_op_tag, pa_op_code, operands);
        entry.tag = pa_op_tag;
        entry.kind = 0;
        entry.quad = -1;
        if (model.slot_owner[pa_op_tag[10:4]] != null) entry.quad = model.slot_owner[pa_op_tag[10:4]].number;
        for (int p = 0; p < 4; p++)
          entry.value[96*p +: 96] = pixel_alu(pa_op_code, operands[p][0], operands[p][1], operands[p][2]);
        if (int'(pa_op_tag[10:4]) == slow_slot) begin
          entry.due = cycle + slow_latency;
          slow_slot = -1;
        end else
          entry.due = cycle + rng.range(alu_latency_min, alu_latency_max);
        if (int'(pa_op_tag[10:4]) < slow_below) entry.due += rng.range(40, 150);
        if (alu_hold_after_texture > 0 && entry.quad >= 0) second_texel(entry);
        alu_pending.push_back(entry);
      end
    end else if (alu_have_first) begin
      fail("pixel ALU beat 1 missing in the cycle after beat 0");
      alu_have_first = 0;
    end

    // stale results wait their turn on the bus, a few at a time
    if (alu_stale_left > 0 && cycle % stale_spacing == 0 && alu_stale_queued < 2) begin
      entry = '0;
      entry.due = cycle;
      entry.tag = stale_pixel_tag();
      entry.kind = (alu_lone_first_left > 0) ? 2 : (alu_lone_second_left > 0) ? 3 : 1;
      if (alu_lone_first_left > 0) alu_lone_first_left--;
      else if (alu_lone_second_left > 0) alu_lone_second_left--;
      for (int i = 0; i < 12; i++) entry.value[32*i +: 32] = rng.next();
      alu_pending.push_back(entry);
      alu_stale_queued++;
      alu_stale_left--;
    end

    // result beats, at most one result in two cycles
    if (alu_second_beat) begin
      pa_res_valid <= 1;
      pa_res_first <= 0;
      pa_res_tag <= alu_sending.tag;
      pa_res_data <= beat_of(alu_sending.value, 1);
      pa_res_real = alu_sending.kind == 0;
      alu_second_beat = 0;
      if (alu_sending.kind == 0 && alu_duplicate_left > 0) begin
        alu_duplicate = alu_sending;
        alu_duplicate.kind = 1;
        for (int i = 0; i < 12; i++) alu_duplicate.value[32*i +: 32] = rng.next();
        alu_duplicate_next = 1;
        alu_duplicate_left--;
      end
    end else if (alu_quiet_next) begin
      pa_res_valid <= 0;
      pa_res_real = 0;
      alu_quiet_next = 0;
    end else if (alu_duplicate_next) begin
      alu_sending = alu_duplicate;
      alu_duplicate_next = 0;
      model.count_drop(0);
      pa_res_valid <= 1;
      pa_res_first <= 1;
      pa_res_tag <= alu_sending.tag;
      pa_res_data <= beat_of(alu_sending.value, 0);
      pa_res_real = 0;
      alu_second_beat = 1;
    end else begin
      foreach (alu_pending[i]) if (alu_pending[i].due <= cycle && !alu_result_held(alu_pending[i])) due.push_back(i);
      if (due.size() > 0) begin
        int pick;
        pick = due[rng.range(0, due.size() - 1)];
        foreach (due[i])
          if (alu_pending[due[i]].kind == 0 && int'(alu_pending[due[i]].tag[10:4]) == release_slot) begin
            pick = due[i];
            release_slot = -1;
          end
        alu_sending = alu_pending[pick];
        alu_pending.delete(pick);
        pa_res_valid <= 1;
        pa_res_tag <= alu_sending.tag;
        pa_res_real = 0;
        if (alu_sending.kind != 0) begin
          model.count_drop(0);
          alu_stale_queued--;
        end
        if (alu_sending.kind == 3) begin
          pa_res_first <= 0;
          pa_res_data <= beat_of(alu_sending.value, 1);
        end else begin
          pa_res_first <= 1;
          pa_res_data <= beat_of(alu_sending.value, 0);
          alu_second_beat = alu_sending.kind != 2;
          alu_quiet_next = alu_sending.kind == 2;
        end
      end else begin
        pa_res_valid <= 0;
        pa_res_real = 0;
      end
    end
  endtask

  function automatic bit alu_result_held(alu_result_t entry);
    if (entry.kind != 0) return 0;
    if (int'(entry.tag[10:4]) == release_slot && cycle >= release_at) return 0;
    return alu_hold_all || (alu_hold_quad >= 0 && int'(entry.quad) == alu_hold_quad)
           || int'(entry.tag[10:4]) < alu_hold_below;
  endfunction

  // a slot whose result came 24 cycles before an operand beat was eligible at its pick, so the
  // pick passes over it only outside the round robin from the last pick
  task automatic check_pick_order(int slot);
    if (order_last >= 0)
      for (int t = (order_last + 1) % 128; t != slot; t = (t + 1) % 128)
        if (slot_ready[t] <= cycle - 24) begin
          fail($sformatf("slot %0d picked after slot %0d, passing over slot %0d, eligible since cycle %0d", slot,
                         order_last, t, slot_ready[t]));
          break;
        end
    slot_ready[slot] = NEVER;
    order_last = slot;

    // one held result of the release range, freed as the watched slot issues
    if (slot == release_watch && release_slot < 0) begin
      int held[$];
      foreach (alu_pending[i])
        if (alu_pending[i].kind == 0 && int'(alu_pending[i].tag[10:4]) >= release_low
            && int'(alu_pending[i].tag[10:4]) <= release_high)
          held.push_back(int'(alu_pending[i].tag[10:4]));
      if (held.size() > 0) begin
        release_slot = held[rng.range(0, held.size() - 1)];
        release_at = cycle + rng.range(0, 1);
      end
    end
  endtask

  // second texel for a quad that now waits on the ALU
  task automatic second_texel(ref alu_result_t entry);
    texture_return_t extra;
    srf_quad quad;
    quad = model.slot_owner[entry.tag[10:4]];
    if (quad == null || quad.texture_tag < 0 || quad.instructions != quad.texture_instruction + 2) return;
    entry.due = cycle + 80;
    extra.tag = 11'(quad.texture_tag);
    extra.stale = 1;
    extra.order = '1;
    extra.quad = -1;
    extra.data = {rng.vec32(), rng.vec32()};
    extra.due = cycle;
    tex_pending.push_back(extra);
    tex_stale_queued++;
    alu_hold_after_texture--;
  endtask

  // a quad that waits this long for its result is surely still in the table
  function automatic bit alu_result_far(int cycles);
    foreach (alu_pending[i]) if (alu_pending[i].kind == 0 && alu_pending[i].due > cycle + cycles) return 1;
    return 0;
  endfunction

  function automatic logic [191:0] beat_of(logic [383:0] value, int beat);
    logic [191:0] data;
    for (int p = 0; p < 4; p++) data[48*p +: 48] = value[96*p + 48*beat +: 48];
    return data;
  endfunction

  // texture unit
  task automatic step_texture();
    texture_return_t entry;
    int due[$];
    bit bus_free;

    // at most one return in any two cycles
    if (tx_ret_taken_last && tx_ret_ready === 1)
      fail("tx_ret_ready high in the cycle after a texture return was taken");
    if (tx_ret_taken_last && tx_ret_valid) tex_refused_after_take++;
    tx_ret_taken_last = tx_ret_valid && tx_ret_ready;

    bus_free = !tx_ret_valid;
    if (tx_ret_valid && tx_ret_ready) begin
      bus_free = 1;
      if (tex_bus_quad >= 0 && tex_bus_quad == tex_watch_quad) tex_watch_taken = cycle;
      if (!tx_ret_stale && tex_bus_order == tex_release_order) tex_release_taken = cycle;
      if (tx_ret_stale) begin
        model.count_drop(1);
        tex_stale_taken++;
      end else if (!model.texture_returned(tx_ret_tag))
        fail($sformatf("texture return tag 0x%03h taken, but the model has no request on that slot",
                       tx_ret_tag));
    end

    if (tx_req_valid && tx_req_ready) begin
      model.observe_texture(tx_req_tag, tx_req_sampler, tx_req_coord);
      entry.tag = tx_req_tag;
      entry.quad = -1;
      if (model.slot_owner[tx_req_tag[10:4]] != null) entry.quad = model.slot_owner[tx_req_tag[10:4]].number;
      entry.stale = 0;
      entry.order = tex_requests++;
      for (int p = 0; p < 4; p++) entry.data[64*p +: 64] = texel(tx_req_coord[72*p +: 72], tx_req_sampler);
      entry.due = cycle + rng.range(tex_latency_min, tex_latency_max);
      tex_pending.push_back(entry);
    end
    tx_req_ready <= !hold(tx_req_stall_pct, tx_req_burst) && !tx_req_hold;

    if (tex_stale_left > 0 && cycle % stale_spacing == 0 && tex_stale_queued < 2) begin
      int low;
      low = model.pixel_idle() ? 0 : stale_slot_low;
      entry.tag = {7'(rng.range(low, 127)), 4'(rng.range(0, 15))};
      entry.stale = 1;
      entry.order = '1;
      entry.quad = -1;
      entry.data = {rng.vec32(), rng.vec32()};
      entry.due = cycle;
      if (!model.slot_waits_for_return(int'(entry.tag[10:4]))) begin
        tex_pending.push_back(entry);
        tex_stale_queued++;
      end
      tex_stale_left--;
    end

    if (bus_free) begin
      foreach (tex_pending[i]) if (tex_pending[i].due <= cycle && !texture_held(tex_pending[i])) due.push_back(i);
      if (due.size() > 0 && !rng.chance(tx_ret_gap_pct)) begin
        int pick;
        pick = due[rng.range(0, due.size() - 1)];
        entry = tex_pending[pick];
        foreach (tex_pending[i])
          if (!tex_pending[i].stale && !entry.stale && tex_pending[i].order < entry.order) begin
            tex_out_of_order++;
            break;
          end
        tex_pending.delete(pick);
        tx_ret_valid <= 1;
        tx_ret_tag <= entry.tag;
        tx_ret_data <= entry.data;
        tx_ret_stale = entry.stale;
        tex_bus_quad = entry.stale ? -1 : int'(entry.quad);
        tex_bus_order = longint'(entry.order);
        if (entry.stale) tex_stale_queued--;
      end else
        tx_ret_valid <= 0;
    end
  endtask

  // with every return held, only the chosen one is offered, and only where its take edge has the
  // chosen parity
  function automatic bit texture_held(texture_return_t entry);
    if (tex_hold_from >= 0 && int'(entry.quad) >= tex_hold_from) return 1;
    if (!tex_hold_all || entry.stale) return 0;
    return !(longint'(entry.order) == tex_release_order && (cycle + 1) % 2 == tex_release_parity);
  endfunction

  // vertex ALU
  task automatic step_vertex_alu();
    // a result is on the bus exactly two cycles after its operand beat
    assert (va_res_real == va_seen_2 && (!va_seen_2 || va_res_tag == va_tag_2))
      else $error("vertex ALU model: result not two cycles after its operands");
    va_seen_2 = va_seen_1;
    va_tag_2 = va_tag_1;
    va_seen_1 = va_op_valid;
    va_tag_1 = va_op_tag;

    // output register
    if (va_stage_valid) begin
      va_res_valid <= 1;
      va_res_tag <= va_stage_tag;
      va_res_data <= va_stage_result;
      va_res_real = 1;
    end else if (va_stale_left > 0 && cycle % stale_spacing == 0) begin
      int low;
      low = model.vertex_idle() ? 0 : stale_thread_low;
      va_res_valid <= 1;
      va_res_tag <= {3'(rng.range(low, 7)), 4'(rng.range(0, 15))};
      va_res_data <= rng.vec32();
      va_res_real = 0;
      va_stale_left--;
      model.count_drop(2);
    end else begin
      va_res_valid <= 0;
      va_res_real = 0;
    end

    // input register
    va_stage_valid = va_op_valid;
    if (va_op_valid) begin
      va_stage_tag = va_op_tag;
      va_stage_result = vertex_alu(va_op_code[4:0], va_op_data[127:0], va_op_data[255:128],
                                   va_op_data[383:256]);
      if (collect_va_cycles) begin
        va_op_cycles.push_back(cycle);
        va_op_constants.push_back(va_op_data[383:256]);
      end
      if (record_vertex_ports) begin
        va_record_cycles.push_back(cycle);
        va_record_tags.push_back(va_op_tag);
        va_record_codes.push_back(va_op_code);
      end
      model.observe_vertex_op(va_op_tag, va_op_code, va_op_data);
    end
  endtask

  // vertex fetch
  task automatic make_vertex();
    int order[$];
    int count;
    vf_regs.delete();
    vf_values.delete();
    case (vf_mode)
      0: for (int r = 0; r < 4; r++) order.push_back(r);
      3: order.push_back(0);
      1: begin
        for (int r = 0; r < 16; r++) order.push_back(r);
        order.shuffle();
      end
      default: begin
        count = rng.range(1, 8);
        order.push_back(0);
        for (int i = 1; i < count; i++) order.push_back(rng.range(0, 15));
        for (int i = order.size() - 1; i > 0; i--) begin
          int j = rng.range(0, i);
          int swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
      end
    endcase
    foreach (order[i]) begin
      vf_regs.push_back(4'(order[i]));
      vf_values.push_back(rng.vec32());
    end
  endtask

  task automatic step_fetch();
    bit taken;
    taken = vf_valid && vf_ready;
    if (taken) begin
      if (record_vertex_ports) vf_take_cycles.push_back(cycle);
      model.vertex_beat(vf_reg, vf_data, vf_last);
      void'(vf_regs.pop_front());
      void'(vf_values.pop_front());
    end
    if (!vf_valid || taken) begin
      if (vf_regs.size() == 0 && vf_vertices > 0) begin
        make_vertex();
        vf_vertices--;
      end
      if (vf_regs.size() > 0 && !(rng.chance(vf_gap_pct) && !first_access_watch)) begin
        vf_valid <= 1;
        vf_reg <= vf_regs[0];
        vf_data <= vf_values[0];
        vf_last <= vf_regs.size() == 1;
      end else
        vf_valid <= 0;
    end
  endtask

  // vertex output
  task automatic step_output();
    if (vo_valid && vo_ready) begin
      if (record_vertex_ports && vo_last) vo_last_cycles.push_back(cycle);
      model.observe_vo(vo_reg, vo_data, vo_last);
    end
    vo_ready <= !hold(vo_stall_pct, vo_burst);
  endtask

  // throughput windows and progress
  task automatic step_figures();
    int pixel_delta;
    int vertex_delta;
    int mark;
    pixel_delta = model.pixel_issued - pixel_issued_last;
    vertex_delta = model.vertex_issued - vertex_issued_last;
    pixel_issued_last = model.pixel_issued;
    vertex_issued_last = model.vertex_issued;
    if (figures_on) begin
      if (model.quads_complete >= 32) begin
        pixel_window_cycles++;
        pixel_window_issued += pixel_delta;
      end
      if (model.vertices_complete - model.vertices_done >= model.threads) begin
        vertex_window_cycles++;
        vertex_window_issued += vertex_delta;
      end
    end
    mark = model.pixel_issued + model.vertex_issued + model.quads_arrived + model.vertices_loaded;
    if (mark != progress_mark || (model.pixel_idle() && model.vertex_idle())) begin
      progress_mark = mark;
      last_progress = cycle;
    end else if (cycle - last_progress > 20000) begin
      fail($sformatf("no progress for 20000 cycles with %0d quads and %0d vertices in flight",
                     model.arrivals.size(), model.vertices.size()));
      finish_run();
    end
  endtask

  // APB master
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_sel <= 0;
      apb_enable <= 0;
      pclk_edges_high = 0;
      if (pclk) pclk_edges_low++;
      if (apb_phase != 0) begin
        apb_abandoned = 1;
        apb_ended = $realtime;
        apb_done = 1;
      end
      apb_phase = 0;
      // at power-up presetn has no falling edge, so the first edge only starts the reset
      if (pclk && pclk_edges_low > 1 && $realtime > presetn_fell + 1.0 && apb_ready === 1)
        fail("apb_ready high while presetn is low");
    end else begin
      pclk_edges_high++;
      pclk_edges_low = 0;
      if (pclk_edges_high > 3 && $isunknown({apb_ready, apb_slverr})) fail("unknown APB response output");
      case (apb_phase)
        0: if (apb_go) begin
          apb_go = 0;
          apb_sel <= 1;
          apb_enable <= 0;
          apb_write <= apb_request_write;
          apb_addr <= apb_request_address;
          apb_wdata <= apb_request_data;
          apb_phase = 1;
          apb_waits = 0;
          apb_abandoned = 0;
          apb_started = $realtime;
          if (apb_request_write) model.apb_write_begin(apb_request_address, apb_request_data);
        end
        1: begin
          apb_enable <= 1;
          apb_phase = 2;
        end
        default: if (apb_ready === 1) begin
          apb_got_data = apb_rdata;
          apb_got_error = apb_slverr;
          apb_sel <= 0;
          apb_enable <= 0;
          apb_phase = 0;
          apb_ended = $realtime;
          apb_done = 1;
        end else if (++apb_waits > 3000) begin
          fail($sformatf("APB access to 0x%04h has no response after 3000 cycles of pclk",
                         apb_request_address));
          finish_run();
        end
      endcase
    end
  end

  // 0 normal, 1 in reset, 2 under way as the clk domain entered reset,
  // 3 started as it left reset, 4 abandoned by presetn
  function automatic int reset_class(realtime started, realtime ended);
    realtime fall;
    realtime rise;
    realtime enter_limit;
    realtime leave_limit;
    for (int i = 0; i < rst_falls.size(); i++) begin
      fall = rst_falls[i];
      rise = (i < rst_rises.size()) ? rst_rises[i] : 1.0e18;
      enter_limit = fall + 4.0 * clk_period + 4.0 * pclk_period;
      leave_limit = rise + 4.0 * clk_period + 4.0 * pclk_period;
      if (ended < fall || started >= leave_limit) continue;
      if (started >= enter_limit && started <= rise) return 1;
      if (started < enter_limit) return 2;
      return 3;
    end
    return 0;
  endfunction

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit slverr, output int kind);
    while (apb_lock) @(posedge pclk);
    apb_lock = 1;
    wait (apb_phase == 0 && !apb_go);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_done = 0;
    apb_go = 1;
    wait (apb_done);
    rdata = apb_got_data;
    slverr = apb_got_error;
    kind = apb_abandoned ? 4 : reset_class(apb_started, apb_ended);
    if (trace_apb)
      $display("%t APB %s 0x%04h 0x%08h: rdata 0x%08h slverr %b class %0d (from %t)", $realtime,
               write ? "write" : "read", address, data, rdata, slverr, kind, apb_started);
    apb_lock = 0;
  endtask

  task automatic apb_write_word(input logic [15:0] address, input logic [31:0] data,
                                input bit expect_error = 0);
    logic [31:0] rdata;
    bit slverr;
    int kind;
    bit expected;
    apb_access(1, address, data, rdata, slverr, kind);
    expected = expect_error || !model.address_writable(address);
    case (kind)
      0: begin
        if (slverr !== expected)
          fail($sformatf("APB write 0x%04h = 0x%08h: slverr %b, expected %b", address, data, slverr,
                         expected));
        model.apb_write_end(address, data, slverr ? 1 : 0);
      end
      1: begin
        if (slverr !== 1)
          fail($sformatf("APB write 0x%04h while the clk domain is in reset ended without slverr", address));
        model.apb_write_end(address, data, 1);
      end
      2: model.apb_write_end(address, data, model.address_is_ram(address) ? 2 : 1);
      3: model.apb_write_end(address, data, slverr ? 1 : 0);
      default: model.apb_write_end(address, data, 3);
    endcase
  endtask

  // valid is low when the data cannot be judged
  task automatic apb_read_word(input logic [15:0] address, output logic [31:0] data, output bit valid,
                               input bit expect_error = 0);
    bit slverr;
    int kind;
    bit expected;
    apb_access(0, address, 0, data, slverr, kind);
    expected = expect_error || !model.address_mapped(address);
    valid = 0;
    case (kind)
      0: begin
        if (slverr !== expected)
          fail($sformatf("APB read 0x%04h: slverr %b, expected %b", address, slverr, expected));
        else if (!slverr) begin
          model.apb_read_check(address, data);
          valid = 1;
        end
      end
      1: if (slverr !== 1)
        fail($sformatf("APB read 0x%04h while the clk domain is in reset ended without slverr", address));
      3: if (!slverr && model.address_mapped(address)) begin
        model.apb_read_check(address, data);
        valid = 1;
      end
      default: ;
    endcase
  endtask

  task automatic apb_read_checked(input logic [15:0] address);
    logic [31:0] data;
    bit valid;
    apb_read_word(address, data, valid);
  endtask

  // configuration
  task automatic load_program(int start, logic [31:0] words[$]);
    foreach (words[i]) apb_write_word(16'(((start + i) % 512) * 4), words[i]);
  endtask

  function automatic logic [15:0] constant_address(int index, int component);
    return 16'h1000 + 16'(16 * index + 4 * component);
  endfunction

  // x, y and z are held until the write of w commits the constant
  task automatic write_constant(int index, vec32_t value);
    for (int c = 0; c < 4; c++) apb_write_word(constant_address(index, c), value[32*c +: 32]);
  endtask

  // the chosen components of x, y and z in a random order
  task automatic hold_components(int index, vec32_t value, bit [2:0] chosen = 3'b111);
    int first;
    int step;
    first = rng.range(0, 2);
    step = rng.range(1, 2);
    for (int i = 0; i < 3; i++) begin
      int c;
      c = (first + step * i) % 3;
      if (chosen[c]) apb_write_word(constant_address(index, c), value[32*c +: 32]);
    end
  endtask

  task automatic read_constant(int index);
    for (int c = 0; c < 4; c++) apb_read_checked(constant_address(index, c));
  endtask

  task automatic wait_drained(int code_before = -1);
    logic [31:0] data;
    bit valid;
    int polls;
    polls = 0;
    do begin
      apb_read_word(PIXEL_STATUS, data, valid);
      if (valid && code_before >= 0 && data[5:4] != 2'(code_before))
        fail($sformatf("PIXEL_STATUS 0x%08h while draining, expected code %0d in use", data, code_before));
      if (++polls > 2000) begin
        fail("PIXEL_STATUS never shows drained");
        finish_run();
      end
    end while (!(valid && data[1]));
    model.check_pixel_status_idle(data, 1);
  endtask

  // registers per quad, program, inputs and start, applied through a drain
  task automatic configure_pixel(int code, int inputs, int start, logic [31:0] words[$]);
    logic [31:0] data;
    bit valid;
    apb_write_word(PIXEL_REGS, 32'(code));
    wait_drained();
    load_program(start, words);
    apb_write_word(PIXEL_INPUTS, 32'(inputs));
    apb_write_word(PIXEL_START, 32'(start));
    model.resume_expected = 1;
    apb_write_word(PIXEL_RESUME, 1);
    apb_read_word(PIXEL_STATUS, data, valid);
    if (valid && (data[0] !== 1 || data[1] !== 0
                  || !(data[5:4] == model.code_in_use() || (model.registers_in_use == 16 && data[5:4] == 3))))
      fail($sformatf("PIXEL_STATUS 0x%08h after PIXEL_RESUME, expected input open with code %0d", data,
                     model.code_in_use()));
  endtask

  task automatic configure_vertex(int start, logic [31:0] words[$]);
    load_program(start, words);
    apb_write_word(VERTEX_START, 32'(start));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 100000);
    longint deadline;
    deadline = cycle + limit;
    while (!(raster_quads == 0 && raster_left == 0 && vf_vertices == 0 && vf_regs.size() == 0
             && model.pixel_idle() && model.vertex_idle() && alu_pending.size() == 0 && !alu_second_beat
             && !alu_duplicate_next
             && tex_pending.size() == 0 && !tx_ret_valid && alu_stale_left == 0 && tex_stale_left == 0
             && va_stale_left == 0)) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("traffic did not finish within %0d cycles (%0d quads, %0d vertices in flight, %0d to send, %0d results and %0d returns owed)",
                       limit, model.arrivals.size(), model.vertices.size(), raster_quads + raster_left
                       + vf_vertices + vf_regs.size(), alu_pending.size(), tex_pending.size()));
        finish_run();
      end
    end
    wait_cycles(20);
  endtask

  task automatic wait_quads(int count, int limit = 200000);
    int target;
    longint deadline;
    target = model.quads_exported + count;
    deadline = cycle + limit;
    while (model.quads_exported < target) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("%0d quads not exported within %0d cycles", count, limit));
        finish_run();
      end
    end
  endtask

  task automatic final_checks();
    logic [31:0] status;
    logic [31:0] drops;
    logic [31:0] vertex_drops;
    bit valid;
    bit valid_drops;
    bit valid_vertex;
    apb_read_word(PIXEL_STATUS, status, valid);
    if (valid) model.check_pixel_status_idle(status, !model.input_open);
    apb_read_word(VERTEX_STATUS, status, valid);
    if (valid) model.check_vertex_status_idle(status);
    apb_read_word(DROP_PIXEL, drops, valid_drops);
    apb_read_word(DROP_VERTEX, vertex_drops, valid_vertex);
    if (valid_drops && valid_vertex) model.check_drops(drops, vertex_drops);
  endtask

  task automatic finish_run();
    if (print_figures) begin
      $display("FIGURE pixel_issue_pct %0.2f", (pixel_window_cycles == 0) ? 0.0
               : 100.0 * real'(pixel_window_issued) / (real'(pixel_window_cycles) / 2.0));
      $display("FIGURE vertex_issue_pct %0.2f", (vertex_window_cycles == 0) ? 0.0
               : 100.0 * real'(vertex_window_issued)
                 / (real'(vertex_window_cycles) * real'((model.threads < 4) ? model.threads : 4) / 4.0));
      $display("pixel window %0d cycles, %0d instructions; vertex window %0d cycles, %0d instructions",
               pixel_window_cycles, pixel_window_issued, vertex_window_cycles, vertex_window_issued);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d quads, %0d vertices on %0d threads, %0d errors", test_name, model.quads_exported,
             model.vertices_done, model.threads, model.errors);
    running = 0;
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // resets
  task automatic off_edge();
    @(posedge clk);
    #(real'(rng.range(150, 850)) / 1000.0 * clk_period);
  endtask

  task automatic reset_pulse(real length);
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  task automatic start_up(real rst_length, real presetn_length);
    logic [31:0] data;
    bit slverr;
    int kind;
    fork
      begin
        #(presetn_length);
        presetn = 1;
      end
      begin
        #(rst_length);
        rst_n = 1;
      end
    join
    wait_cycles(6);
    repeat (6) @(posedge pclk);
    apb_access(0, ID, 0, data, slverr, kind);
    if (slverr !== 0 || data[31:16] !== 16'h5A5F || data[15:8] !== 8'h01 || data[7:3] !== 0
        || data[2:0] < 1 || data[2:0] > 5) begin
      fail($sformatf("ID read 0x%08h slverr %b", data, slverr));
      model.threads = 4;
    end else
      model.threads = int'(data[2:0]);
    stale_thread_low = model.threads;
  endtask

  // programs
  function automatic void pixel_program(int length, int texture_pct, int export_next_mode,
                                        ref logic [31:0] words[$]);
    words.delete();
    for (int i = 0; i < length; i++) begin
      int src0;
      bit mark;
      src0 = (i == 0) ? 0 : rng.range(0, 15);
      mark = (export_next_mode == 0 && i == length - 1) || (export_next_mode == 2 && rng.chance(25));
      if (i > 0 && rng.chance(texture_pct))
        words.push_back(pixel_texture_word(rng.range(0, 255), rng.range(0, 15), rng.range(1, 15), src0, mark));
      else
        words.push_back(pixel_alu_word(rng.range(0, 255), rng.range(0, 15), rng.chance(90) ? rng.range(1, 15) : 0,
                                       src0, rng.range(0, 15), rng.range(0, 15), rng.chance(40), mark,
                                       rng.chance(5)));
    end
    words.push_back(pixel_export_word(rng.range(0, 15)));
  endfunction

  // the first instruction reads i0, which every load writes, so a vertex is known by its data
  function automatic void vertex_program(int length, int exports, int constants, int constant_pct,
                                         ref logic [31:0] words[$]);
    int middle;
    words.delete();
    middle = (exports > 1) ? rng.range(1, length - 1) : length;
    for (int i = 0; i < length; i++) begin
      bit constant;
      if (i == middle)
        for (int e = 0; e < exports / 2; e++)
          words.push_back(vertex_export_word(rng.range(0, 15), rng.range(0, 27), 0));
      constant = constants > 0 && rng.chance(constant_pct);
      words.push_back(vertex_alu_word(rng.range(0, 30), rng.chance(90) ? rng.range(0, 11) : rng.range(12, 15),
                                      rng.range(0, 15), (i == 0) ? 0 : vertex_source(),
                                      vertex_source(), constant ? rng.range(0, constants - 1) : vertex_source(),
                                      constant));
    end
    for (int e = (exports > 1) ? exports / 2 : 0; e < exports; e++)
      words.push_back(vertex_export_word(rng.range(0, 15), rng.range(0, 27), e == exports - 1));
  endfunction

  // each word is also a vertex instruction, so quads and threads can both start at word 0, the
  // reset value of both start registers, and a reserved kind with export-next, src2 and mask
  // bit 3 set reads as the vertex export with vo_last
  function automatic void dual_program(int length, ref logic [31:0] words[$]);
    logic [31:0] word;
    words.delete();
    for (int i = 0; i < length; i++) begin
      do begin
        if (i > 0 && rng.chance(25))
          word = pixel_texture_word(rng.range(0, 255), rng.range(0, 15), rng.range(1, 15), rng.range(0, 15));
        else
          word = pixel_alu_word(rng.range(0, 255), rng.range(0, 15), rng.range(0, 15), rng.range(0, 15),
                                rng.range(0, 15), rng.range(0, 15), rng.chance(40), 0, rng.chance(5));
        if (i == 0) begin
          word[31:29] = 0;
          word[18:14] = 0;
          word[11:8] = 0;
        end
      end while (word[31:27] == 31);
      words.push_back(word);
    end
    words.push_back(pixel_alu_word(rng.range(0, 255), rng.range(0, 15), 15, rng.range(0, 15), rng.range(0, 15),
                                   8 + rng.range(0, 7), 1, 1, 1));
    words.push_back(pixel_export_word(rng.range(0, 15)));
  endfunction

  function automatic int vertex_source();
    int roll;
    roll = rng.range(0, 99);
    if (roll < 45) return rng.range(0, 15);
    if (roll < 95) return rng.range(16, 27);
    return rng.range(28, 31);
  endfunction

  task automatic set_traffic(int raster_gap, int rop_stall, int tx_stall, int tx_gap, int vf_gap, int vo_stall,
                             int long_stalls);
    raster_gap_pct = raster_gap;
    rop_stall_pct = rop_stall;
    tx_req_stall_pct = tx_stall;
    tx_ret_gap_pct = tx_gap;
    vf_gap_pct = vf_gap;
    vo_stall_pct = vo_stall;
    long_stall_permille = long_stalls;
  endtask

  task automatic write_constants(int count);
    for (int k = 0; k < count; k++) write_constant(k, rng.vec32());
  endtask

  // tests
  localparam int WORKLOAD_CONSTANTS = 8;

  task automatic test_workload();
    logic [31:0] pixel[$];
    logic [31:0] vertex[$];
    int vertex_length;
    if (!$value$plusargs("vertex_length=%d", vertex_length)) vertex_length = 60;
    pixel = '{pixel_alu_word(8'h11, 2, 15, 0, 1, 0, 0),
              pixel_alu_word(8'h23, 3, 15, 2, 0, 1, 1),
              pixel_texture_word(8'h05, 1, 15, 3),
              pixel_alu_word(8'h37, 2, 15, 1, 3, 0, 0),
              pixel_alu_word(8'h49, 0, 7, 2, 1, 3, 1),
              pixel_alu_word(8'h5B, 3, 15, 0, 2, 0, 0, 1),
              pixel_export_word(3)};
    vertex.delete();
    for (int i = 0; i < vertex_length; i++)
      vertex.push_back(vertex_alu_word(i % 31, i % 12, 15, (i == 0) ? 0 : 16 + (i + 5) % 12, i % 4,
                                       (i + 3) % WORKLOAD_CONSTANTS, 1));
    vertex.push_back(vertex_export_word(0, 16 + 3, 0));
    vertex.push_back(vertex_export_word(1, 16 + 7, 1));
    set_traffic(0, 0, 0, 0, 0, 0, 0);
    alu_latency_min = 2;
    alu_latency_max = 10;
    tex_latency_min = 8;
    tex_latency_max = 30;
    vf_mode = 0;
    configure_pixel(0, 1, 0, pixel);
    configure_vertex(256, vertex);
    write_constants(WORKLOAD_CONSTANTS);
    figures_on = 1;
    raster_quads = 1200;
    vf_vertices = 100000;
    constant_updates_on = 1;
    fork
      constant_traffic();
    join_none
    while (raster_quads > 0) @(posedge clk);
    figures_on = 0;
    constant_updates_on = 0;
    wait (constant_traffic_done);
    vf_vertices = 0;
    wait_idle();
    final_checks();
    $display("constant updates %0d, constant operands %0d, %0d judged, %0d of them in a commit window",
             constant_updates, model.constant_reads, model.constant_reads_judged, model.constant_reads_in_commit);
    if (constant_updates < 50 || model.constant_reads_judged < 10000 || model.constant_reads_in_commit < 100)
      fail("too few constant updates or judged constant operands beside the workload");
    print_figures = 1;
  endtask

  // whole updates of the constants that the workload reads, with random gaps
  task automatic constant_traffic();
    while (constant_updates_on) begin
      int index;
      vec32_t value;
      index = rng.range(0, WORKLOAD_CONSTANTS - 1);
      value = rng.vec32();
      hold_components(index, value);
      apb_write_word(constant_address(index, 3), value[127:96]);
      constant_updates++;
      if (rng.chance(10)) apb_read_checked(constant_address(rng.range(0, WORKLOAD_CONSTANTS - 1), rng.range(0, 3)));
      wait_cycles(rng.range(0, 160));
    end
    constant_traffic_done = 1;
  endtask

  // table filled to 512/R quads with the results held
  task automatic fill_table(int code);
    logic [31:0] pixel[$];
    logic [31:0] status;
    bit valid;
    int slots;
    int low;
    slots = 512 / model.registers_for(2'(code));
    pixel = '{pixel_alu_word(8'h13, 1, 15, 0, 0, 0, 0),
              pixel_alu_word(8'h24, 2, 15, 1, 0, 0, 0, 1),
              pixel_export_word(2)};
    configure_pixel(code, 0, 460, pixel);
    set_traffic(0, 0, 0, 0, 0, 0, 0);
    alu_latency_min = 1;
    alu_latency_max = 6;
    alu_hold_all = 1;
    alu_duplicate_left = (code == 0) ? slots : 0;
    raster_quads = slots + 4;
    low = 0;
    while (low < 100) begin
      @(posedge clk);
      if (rq_valid && !rq_ready) low++;
      else low = 0;
      if (low == 24 && model.arrivals.size() < slots)
        fail($sformatf("rq_ready low for 24 cycles with %0d quads in a table of %0d slots",
                       model.arrivals.size(), slots));
    end
    if (model.arrivals.size() != slots)
      fail($sformatf("input stopped at %0d quads in a table of %0d slots", model.arrivals.size(), slots));
    apb_read_word(PIXEL_STATUS, status, valid);
    if (valid && status[15:8] != 8'(slots))
      fail($sformatf("PIXEL_STATUS 0x%08h with the table full, expected %0d quads", status, slots));
    alu_hold_all = 0;
    wait_idle();
  endtask

  // pick order, with the results of the slots below hold_limit held and those up to
  // slow_limit slow
  task automatic pick_order(int hold_limit, int slow_limit, int length, int picks);
    logic [31:0] pixel[$];
    longint start;
    pixel.delete();
    pixel.push_back(pixel_alu_word(8'hC0, 1, 15, 0, 0, 0, 0));
    for (int i = 0; i < length - 2; i++) pixel.push_back(pixel_alu_word(8'hC1 + i, 1 + i % 3, 15, i % 4, (i + 1) % 4, 0, 0));
    pixel.push_back(pixel_alu_word(8'hE0, 3, 15, 1, 2, 0, 0, 1));
    pixel.push_back(pixel_export_word(3));
    configure_pixel(0, 0, 200, pixel);
    set_traffic(0, 0, 0, 0, 0, 0, 0);
    alu_latency_min = 1;
    alu_latency_max = 20;
    foreach (slot_ready[t]) slot_ready[t] = NEVER;
    order_last = -1;
    alu_hold_below = hold_limit;
    slow_below = slow_limit;
    order_check = 1;
    raster_quads = 128;
    start = pa_first_beats;
    while (pa_first_beats < start + picks) @(posedge clk);
    order_check = 0;
    alu_hold_below = -1;
    slow_below = -1;
    wait_idle();
  endtask

  // port held low past a full buffer
  task automatic held_port(bit texture);
    logic [31:0] pixel[$];
    logic [31:0] status;
    bit valid;
    longint issued;
    string port;
    port = texture ? "texture request" : "ROP";
    if (texture)
      pixel = '{pixel_alu_word(8'h31, 1, 15, 0, 0, 0, 0),
                pixel_texture_word(8'h06, 2, 15, 1),
                pixel_alu_word(8'h42, 3, 15, 2, 1, 0, 0, 1),
                pixel_export_word(3)};
    else
      pixel = '{pixel_alu_word(8'h53, 1, 15, 0, 0, 0, 0),
                pixel_alu_word(8'h64, 2, 15, 1, 0, 0, 0, 1),
                pixel_export_word(2)};
    configure_pixel(1, 0, 380, pixel);
    set_traffic(0, 0, 0, 0, 0, 0, 0);
    alu_latency_min = 1;
    alu_latency_max = 8;
    tex_latency_min = 1;
    tex_latency_max = 20;
    tx_req_hold = texture;
    rop_hold = !texture;
    raster_quads = 24;
    wait_cycles(300);
    issued = pa_first_beats;
    wait_cycles(150);
    if (pa_first_beats != issued)
      fail($sformatf("%0d ALU instructions issued while the %s port was held", pa_first_beats - issued, port));
    apb_read_word(PIXEL_STATUS, status, valid);
    if (valid) $display("quads in the table with the %s port held: %0d", port, status[15:8]);
    tx_req_hold = 0;
    rop_hold = 0;
    wait_idle();
  endtask

  task automatic test_stalls();
    logic [31:0] pixel[$];
    logic [31:0] vertex[$];
    fill_table(0);
    fill_table(1);
    fill_table(2);
    pick_order(32, 64, 8, 450);

    // a result of slots 96 to 103 released as slot 120 issues, so that the slot becomes ready
    // just after the round robin wraps to slot 104 or above
    release_low = 96;
    release_high = 103;
    release_watch = 120;
    pick_order(104, 104, 32, 740);
    release_watch = -1;
    release_slot = -1;
    held_port(1);
    held_port(0);
    set_traffic(20, 40, 40, 30, 20, 40, 4);
    alu_latency_min = 1;
    alu_latency_max = 40;
    tex_latency_min = 1;
    tex_latency_max = 80;
    vf_mode = 2;
    pixel_program(10, 25, 0, pixel);
    vertex_program(12, 3, 0, 0, vertex);
    configure_pixel(1, 3, 40, pixel);
    configure_vertex(300, vertex);
    raster_quads = 250;
    vf_vertices = 120;
    wait_idle(150000);
    pixel_program(6, 40, 0, pixel);
    configure_pixel(2, 1, 100, pixel);
    set_traffic(0, 70, 70, 10, 0, 70, 8);
    raster_quads = 120;
    vf_vertices = 60;
    wait_idle(150000);
    final_checks();
  endtask

  task automatic test_texture();
    logic [31:0] pixel[$];
    logic [31:0] vertex[$];
    set_traffic(5, 5, 10, 20, 30, 5, 1);
    alu_latency_min = 1;
    alu_latency_max = 20;
    tex_latency_min = 1;
    tex_latency_max = 300;
    vf_mode = 1;
    pixel_program(8, 60, 0, pixel);
    vertex_program(6, 1, 0, 0, vertex);
    configure_pixel(2, 1, 8, pixel);
    configure_vertex(200, vertex);
    raster_quads = 300;
    vf_vertices = 30;
    wait_idle(150000);
    pixel_program(5, 80, 0, pixel);
    configure_pixel(0, 0, 64, pixel);
    tex_latency_max = 120;
    raster_quads = 300;
    wait_idle(150000);
    if (tex_out_of_order < 50)
      fail($sformatf("only %0d texture returns came out of order", tex_out_of_order));
    $display("texture returns out of order: %0d of %0d", tex_out_of_order, tex_requests);
    $display("texture returns offered in the cycle after a take: %0d", tex_refused_after_take);
    if (tex_refused_after_take < 50)
      fail($sformatf("only %0d texture returns were offered in the cycle after a take", tex_refused_after_take));
    texels_in_stream(1);
    texels_in_stream(6);
    resume_after_texture();
    final_checks();
  endtask

  // texels released into a stream of src2 instructions. The results are held briefly first,
  // so the write-back queue empties and a lone texel then meets it below the threshold.
  task automatic texels_in_stream(int texels);
    logic [31:0] pixel[$];
    int first;
    int lone;
    longint deadline;
    pixel.delete();
    pixel.push_back(pixel_alu_word(8'hA0, 1, 15, 0, 1, 2, 1));
    pixel.push_back(pixel_texture_word(8'h0E, 2, 15, 1));
    for (int i = 0; i < 40; i++)
      pixel.push_back(pixel_alu_word(8'hA1 + i % 16, 1 + i % 3, 15, (i + 1) % 4, (i + 2) % 4, i % 4, 1));
    pixel.push_back(pixel_export_word(1));
    configure_pixel(1, 0, 420, pixel);
    set_traffic(0, 0, 0, 0, 0, 0, 0);
    alu_latency_min = 1;
    alu_latency_max = 2;
    tex_latency_min = 1;
    tex_latency_max = 4;
    first = model.quads_arrived;
    lone = first + 24;
    tex_hold_from = lone;
    tex_watch_quad = (texels == 1) ? lone : -1;
    tex_watch_taken = 0;
    raster_quads = 24 + texels;
    wait_instructions(first, lone + texels - 1, 2, 2000, "texture pass before the stream");
    wait_instructions(first, lone - 1, 8, 2000, "stream");
    alu_hold_all = 1;
    wait_cycles(12);
    alu_hold_all = 0;
    wait_cycles(30);
    tex_hold_from = -1;
    if (texels == 1) begin
      deadline = cycle + 2000;
      while (quad_instructions(lone) < 3 && cycle < deadline) @(posedge clk);
      $display("lone texel taken in cycle %0d, its quad issued again %0d cycles later", tex_watch_taken,
               cycle - tex_watch_taken);
      if (tex_watch_taken == 0 || cycle - tex_watch_taken > 100)
        fail($sformatf("a lone texel taken in cycle %0d left its quad waiting until cycle %0d", tex_watch_taken,
                       cycle));
      tex_watch_quad = -1;
    end
    wait_idle();
  endtask

  // every slot at R = 4 resumes from the head of the resequencing queue, once on an even and
  // once on an odd take edge
  task automatic resume_after_texture();
    logic [31:0] pixel[$];
    int first;
    int slot;
    int delay;
    int parity;
    longint head;
    longint beats;
    longint deadline;
    bit [1:0] parities_seen[128];
    int shortest[2];
    int longest[2];
    pixel = '{pixel_alu_word(8'hB0, 1, 15, 0, 0, 0, 0),
              pixel_texture_word(8'h0B, 2, 15, 1),
              pixel_alu_word(8'hB1, 3, 15, 2, 1, 0, 0),
              pixel_texture_word(8'h0C, 1, 15, 3),
              pixel_alu_word(8'hB2, 2, 15, 1, 3, 0, 0, 1),
              pixel_export_word(2)};
    configure_pixel(0, 0, 480, pixel);
    set_traffic(0, 0, 0, 0, 0, 0, 0);
    alu_latency_min = 1;
    alu_latency_max = 4;
    tex_latency_min = 1;
    tex_latency_max = 4;
    tex_hold_all = 1;
    foreach (parities_seen[s]) parities_seen[s] = 0;
    shortest = '{1000, 1000};
    longest = '{0, 0};
    first = model.quads_arrived;
    raster_quads = 128;
    wait_instructions(first, first + 127, 2, 5000, "texture requests of 128 quads");

    for (int turn = 0; turn < 256; turn++) begin
      // nothing eligible and the write-back queue empty
      deadline = cycle + 2000;
      while (cycle - pixel_active_last < 20 || alu_pending.size() > 0 || alu_second_beat) begin
        @(posedge clk);
        if (cycle > deadline) begin
          fail("the pixel half did not settle before a texture return");
          break;
        end
      end

      head = -1;
      foreach (tex_pending[i])
        if (!tex_pending[i].stale && (head < 0 || longint'(tex_pending[i].order) < head)) begin
          head = longint'(tex_pending[i].order);
          slot = int'(tex_pending[i].tag[10:4]);
        end
      if (head < 0) begin
        fail($sformatf("no texture request waits for turn %0d", turn));
        break;
      end
      tex_release_parity = turn / 128;
      tex_release_taken = 0;
      tex_release_order = head;
      beats = pa_first_beats;
      deadline = cycle + 200;
      while (pa_first_beats == beats && cycle < deadline) @(posedge clk);
      tex_release_order = -1;
      if (pa_first_beats == beats || tex_release_taken == 0) begin
        fail($sformatf("slot %0d sent no beat 0 within 200 cycles of its texture return (taken in cycle %0d)",
                       slot, tex_release_taken));
        break;
      end
      if (int'(alu_first_tag[10:4]) != slot) begin
        fail($sformatf("beat 0 of slot %0d came first after the texture return of slot %0d", alu_first_tag[10:4],
                       slot));
        break;
      end

      delay = int'(alu_last_first - tex_release_taken);
      parity = int'(tex_release_taken % 2);
      parities_seen[slot][parity] = 1;
      if (delay < shortest[parity]) shortest[parity] = delay;
      if (delay > longest[parity]) longest[parity] = delay;
      if (delay > 18)
        fail($sformatf("slot %0d sent beat 0 %0d cycles after its texture return was taken in cycle %0d, more than 18",
                       slot, delay, tex_release_taken));
    end
    tex_hold_all = 0;
    tex_release_order = -1;

    foreach (parities_seen[s])
      if (parities_seen[s] != 2'b11) begin
        fail($sformatf("slot %0d had texture returns taken only on edges of parity %b", s, parities_seen[s]));
        break;
      end
    $display("resume after the head texture return: %0d to %0d cycles from even takes, %0d to %0d from odd takes",
             shortest[0], longest[0], shortest[1], longest[1]);
    wait_idle();
  endtask

  task automatic test_export();
    logic [31:0] pixel[$];
    set_traffic(10, 10, 10, 10, 0, 0, 0);
    alu_latency_min = 1;
    alu_latency_max = 80;
    tex_latency_min = 1;
    tex_latency_max = 80;

    // export-next set on the instruction before the export
    pixel_program(6, 20, 0, pixel);
    configure_pixel(1, 1, 0, pixel);
    raster_quads = 80;
    wait_idle();

    // export-next missing
    pixel_program(6, 20, 1, pixel);
    configure_pixel(0, 2, 20, pixel);
    raster_quads = 80;
    wait_idle();

    // export-next set at random, including on instructions that are not followed by the export
    pixel_program(7, 20, 2, pixel);
    configure_pixel(2, 0, 40, pixel);
    raster_quads = 80;
    wait_idle();

    // an old quad in slot 1 is held, so younger quads take slot 0 and wait for it at their export
    pixel = '{pixel_alu_word(8'h21, 1, 15, 0, 0, 0, 0),
              pixel_alu_word(8'h32, 2, 15, 1, 0, 0, 0),
              pixel_alu_word(8'h43, 3, 15, 2, 1, 0, 0, 1),
              pixel_export_word(3)};
    configure_pixel(0, 0, 80, pixel);
    alu_latency_min = 1;
    alu_latency_max = 4;
    slow_slot = 1;
    slow_latency = 500;
    set_traffic(0, 0, 0, 0, 0, 0, 0);
    raster_quads = 3;
    wait_quads(1);
    raster_quads = 40;
    wait_idle();
    slow_slot = -1;
    if (model.reversed_slots == 0) fail("no younger quad was placed below an older one");
    $display("younger quads placed below older ones: %0d", model.reversed_slots);
    held_oldest(1);
    held_oldest(0);
    parked_export();
    final_checks();
  endtask

  // -1 before arrival, 1000 after export
  function automatic int quad_instructions(int number);
    if (number >= model.quads_arrived) return -1;
    foreach (model.arrivals[i]) if (model.arrivals[i].number == number) return model.arrivals[i].instructions;
    return 1000;
  endfunction

  function automatic int finished(int first, int last, int count);
    int done;
    done = 0;
    for (int q = first; q <= last; q++) if (quad_instructions(q) >= count) done++;
    return done;
  endfunction

  task automatic wait_instructions(int first, int last, int count, int limit, string what);
    longint deadline;
    bit done;
    deadline = cycle + limit;
    do begin
      @(posedge clk);
      done = 1;
      for (int q = first; q <= last; q++) if (quad_instructions(q) < count) done = 0;
      if (!done && cycle > deadline) begin
        fail($sformatf("%s: quads %0d to %0d did not issue %0d instructions within %0d cycles", what, first, last,
                       count, limit));
        return;
      end
    end while (!done);
  endtask

  // oldest quad's first result held
  task automatic held_oldest(bit export_next);
    logic [31:0] pixel[$];
    int first;
    int exported;
    pixel = '{pixel_alu_word(8'h61, 1, 15, 0, 0, 0, 0),
              pixel_texture_word(8'h07, 2, 15, 1),
              pixel_alu_word(8'h72, 1, 15, 1, 2, 0, 0, export_next),
              pixel_export_word(1)};
    configure_pixel(0, 0, 120, pixel);
    set_traffic(0, 0, 0, 0, 0, 0, 0);
    alu_latency_min = 1;
    alu_latency_max = 4;
    tex_latency_min = 2;
    tex_latency_max = 10;
    first = model.quads_arrived;
    exported = model.quads_exported;
    alu_hold_quad = first;
    raster_quads = 3;
    wait_instructions(first + 1, first + 2, 3, 2000, "younger quads behind a held one");
    wait_cycles(40);
    if (model.quads_exported != exported) fail("a quad exported ahead of the held oldest quad");
    alu_hold_quad = -1;
    wait_quads(3, 120);
  endtask

  // export of a younger quad with the ROP buffer full
  task automatic parked_export();
    logic [31:0] pixel[$];
    logic [31:0] status;
    bit valid;
    int depth;
    int first;
    int empty;
    pixel.delete();
    pixel.push_back(pixel_alu_word(8'h15, 1, 15, 0, 0, 0, 0));
    for (int i = 0; i < 23; i++) pixel.push_back(pixel_alu_word(8'h26 + i, 1 + i % 3, 15, i % 4, (i + 1) % 4, 0, 0));
    pixel.push_back(pixel_export_word(3));
    configure_pixel(0, 0, 140, pixel);
    set_traffic(0, 0, 0, 0, 0, 0, 0);
    alu_latency_min = 1;
    alu_latency_max = 6;

    // buffer depth, from the quads that leave the table
    rop_hold = 1;
    raster_quads = 12;
    wait_cycles(1000);
    apb_read_word(PIXEL_STATUS, status, valid);
    depth = 12 - int'(status[15:8]);
    if (!valid || depth < 1 || depth > 10) begin
      fail($sformatf("PIXEL_STATUS 0x%08h with the ROP held and 12 quads sent", status));
      depth = 2;
    end
    rop_hold = 0;
    wait_idle();

    // buffer full, next quad held, younger quads without export-next every 24 cycles. They
    // reach their exports one at a time while the others keep issue busy.
    rop_hold = 1;
    first = model.quads_arrived;
    alu_hold_quad = first + depth;
    raster_quads = depth + 1;
    fork
      for (int i = 0; i < 32; i++) begin
        wait_cycles(24);
        raster_quads++;
      end
    join_none
    while (finished(first + depth + 1, first + depth + 32, 24) < 2) @(posedge clk);
    collect_pa_cycles = 1;
    pa_first_cycles.delete();
    while (finished(first + depth + 1, first + depth + 32, 24) < 22) @(posedge clk);
    collect_pa_cycles = 0;
    wait_instructions(first + depth + 1, first + depth + 32, 24, 5000, "ROP buffer full and parked exports");
    empty = int'(pa_first_cycles[$] - pa_first_cycles[0]) / 2 - (pa_first_cycles.size() - 1);
    $display("issue turns without an ALU instruction while 20 exports parked: %0d", empty);
    if (empty > 24)
      fail($sformatf("%0d issue turns without an ALU instruction while 20 exports parked", empty));
    alu_hold_quad = -1;
    wait_cycles(50);
    rop_hold = 0;
    wait_idle();
  endtask

  task automatic test_regs();
    logic [31:0] pixel[$];
    logic [31:0] vertex[$];
    logic [31:0] status;
    bit valid;
    int codes[$];
    int start;
    int code_before;
    set_traffic(10, 10, 10, 10, 10, 10, 0);
    alu_latency_min = 1;
    alu_latency_max = 120;
    vf_mode = 2;
    vertex_program(10, 2, 0, 0, vertex);
    configure_vertex(400, vertex);
    pixel_program(6, 20, 0, pixel);
    configure_pixel(0, 1, 0, pixel);
    vf_vertices = 100000;
    raster_quads = 100000;
    wait_quads(60);
    codes = '{1, 2, 3, 0, 1, 2};
    start = 0;
    code_before = 0;
    foreach (codes[i]) begin
      int registers;
      registers = model.registers_for(2'(codes[i]));

      // odd rounds load over the old program
      if (i % 2 == 0) start = rng.range(0, 300);

      // PIXEL_RESUME is refused while quads run
      apb_write_word(PIXEL_RESUME, 1, 1);
      apb_write_word(PIXEL_REGS, i % 3 == 1 ? 32'(codes[i] ^ 1) : 32'(codes[i]));
      if (alu_result_far(60)) apb_write_word(PIXEL_RESUME, 1, 1);
      wait_drained(code_before);

      // R unchanged until PIXEL_RESUME
      if (i % 3 == 1) apb_write_word(PIXEL_REGS, 32'(codes[i]));
      pixel_program(rng.range(3, 9), 25, rng.range(0, 1), pixel);
      load_program(start, pixel);
      apb_write_word(PIXEL_INPUTS, 32'(rng.range(0, registers - 1)));
      apb_write_word(PIXEL_START, 32'(start));
      apb_read_checked(PIXEL_REGS);
      apb_read_checked(PIXEL_INPUTS);
      apb_read_word(PIXEL_STATUS, status, valid);
      if (valid && (status[0] !== 0 || status[1] !== 1 || status[5:4] != code_before || status[15:8] !== 0))
        fail($sformatf("PIXEL_STATUS 0x%08h before PIXEL_RESUME, expected closed, drained, code %0d", status,
                       code_before));
      model.resume_expected = 1;
      apb_write_word(PIXEL_RESUME, 1);
      apb_read_word(PIXEL_STATUS, status, valid);
      if (valid && (status[0] !== 1 || status[5:4] != 2'(codes[i])))
        fail($sformatf("PIXEL_STATUS 0x%08h after PIXEL_RESUME, expected open with code %0d", status, codes[i]));
      code_before = codes[i];
      wait_quads(registers == 4 ? 150 : 70);
    end
    raster_quads = 0;
    vf_vertices = 0;
    wait_idle();
    final_checks();
  endtask

  task automatic test_vertex();
    logic [31:0] vertex[$];
    logic [31:0] other;
    int start;
    int changes;
    set_traffic(0, 0, 0, 0, 0, 0, 0);

    // one thread alone: a chain of dependent instructions every four cycles
    vertex.delete();
    vertex.push_back(vertex_alu_word(3, 0, 15, 0, 1, 2, 0));
    for (int i = 1; i < 16; i++) vertex.push_back(vertex_alu_word(i, 0, 15, 16, 1 + i % 3, 16, 0));
    vertex.push_back(vertex_export_word(5, 16, 1));
    configure_vertex(100, vertex);
    vf_mode = 0;
    collect_va_cycles = 1;
    va_op_cycles.delete();
    vf_vertices = 1;
    wait_idle();
    collect_va_cycles = 0;
    if (va_op_cycles.size() != 16) fail($sformatf("chain issued %0d instructions, expected 16", va_op_cycles.size()));
    for (int i = 1; i < va_op_cycles.size(); i++)
      if (va_op_cycles[i] - va_op_cycles[i - 1] != 4)
        fail($sformatf("dependent instruction %0d issued %0d cycles after the one before, expected 4", i,
                       va_op_cycles[i] - va_op_cycles[i - 1]));

    // program accesses aimed at the prefetch
    vertex.delete();
    vertex.push_back(vertex_alu_word(3, 0, 15, 0, 1, 2, 0));
    for (int i = 1; i < 96; i++) vertex.push_back(vertex_alu_word(1 + i % 29, 0, 15, 16, 1 + i % 3, 16, 0));
    vertex.push_back(vertex_export_word(5, 16, 1));
    configure_vertex(400, vertex);
    for (int pass = 0; pass < 6; pass++) aimed_chain(400, 96, pass >= 3);

    // several threads exporting several registers each, with constants
    write_constants(16);
    set_traffic(0, 0, 0, 0, 20, 40, 3);
    vf_mode = 2;
    vertex_program(14, 6, 16, 30, vertex);
    configure_vertex(140, vertex);
    vf_vertices = 60;
    wait_idle();

    // constants are written under traffic where no program reads them
    vf_mode = 1;
    vertex_program(10, 4, 16, 40, vertex);
    configure_vertex(180, vertex);
    vf_vertices = 60;
    for (int i = 0; i < 12; i++) begin
      int index;
      vec32_t value;
      index = rng.range(128, 255);
      value = rng.vec32();
      write_constant(index, value);
      for (int c = 0; c < 4; c++) apb_read_checked(16'h1000 + 16'(16 * index + 4 * c));
    end
    wait_idle();
    commit_against_picks();

    // a program write meets vertex prefetch of the same word
    set_traffic(0, 0, 0, 0, 0, 0, 0);
    vf_mode = 0;
    start = 220;
    vertex.delete();
    for (int i = 0; i < 8; i++)
      vertex.push_back(vertex_alu_word(i + 1, i % 12, 15, (i == 0) ? 0 : 16 + (i - 1) % 12, i % 4, 3, 0));
    vertex.push_back(vertex_export_word(2, 18, 1));
    configure_vertex(start, vertex);
    other = vertex[2];
    other[31:27] = 5'd29;
    vf_vertices = 200;
    changes = 0;
    while (vf_vertices > 0 && changes < 40) begin
      wait_cycles(rng.range(0, 12));
      apb_write_word(16'((start + 2) * 4), (changes % 2 == 0) ? other : vertex[2]);
      changes++;
    end
    wait_idle();
    apb_read_checked(16'((start + 2) * 4));

    // VERTEX_START written while a loaded vertex waits in the input buffer
    held_start(1);
    held_start(4);
    final_checks();
  endtask

  localparam int HELD_OLD_START = 0;
  localparam int HELD_NEW_START = 300;
  localparam int HELD_LENGTH = 60;

  // The VERTEX_START write must end before any thread shows its last ALU instruction, because the
  // export that frees a thread can only be picked after that.
  task automatic held_start(int beats);
    logic [31:0] old_program[$];
    logic [31:0] new_program[$];
    int threads;
    int held_index;
    int issued[8];
    int held_thread;
    int next;
    longint taken;
    longint written;
    longint first_last_alu;
    logic [7:0] held_code;
    string name;

    name = $sformatf("held start with %0d-beat vertices", beats);

    // old program long enough to keep every thread busy through the write
    old_program.delete();
    old_program.push_back(vertex_alu_word(3, 0, 15, 0, 1, 2, 0));
    for (int i = 1; i < HELD_LENGTH; i++)
      old_program.push_back(vertex_alu_word(10 + i % 20, i % 12, 15, 16 + (i - 1) % 12, i % 16,
                                            16 + (i + 5) % 12, 0));
    old_program.push_back(vertex_export_word(4, 16 + (HELD_LENGTH - 1) % 12, 1));
    new_program.delete();
    new_program.push_back(vertex_alu_word(9, 0, 15, 0, 2, 1, 0));
    for (int i = 1; i < 4; i++) new_program.push_back(vertex_alu_word(i, i, 15, 16 + i - 1, i, 3, 0));
    new_program.push_back(vertex_export_word(4, 19, 1));
    set_traffic(0, 0, 0, 0, 0, 0, 0);
    load_program(HELD_NEW_START, new_program);
    configure_vertex(HELD_OLD_START, old_program);

    // one vertex more than there are threads, offered back to back
    threads = model.threads;
    held_index = beats * threads;
    vf_take_cycles.delete();
    vo_last_cycles.delete();
    va_record_cycles.delete();
    va_record_tags.delete();
    va_record_codes.delete();
    foreach (issued[t]) issued[t] = 0;
    record_vertex_ports = 1;
    vf_mode = (beats == 1) ? 3 : 0;
    vf_vertices = threads + 1;
    wait (vf_take_cycles.size() > held_index);
    taken = vf_take_cycles[held_index];
    apb_write_word(VERTEX_START, HELD_NEW_START);
    written = cycle;

    // the buffered vertex's first instruction is the first after a thread's whole program
    first_last_alu = 0;
    held_thread = -1;
    next = 0;
    while (held_thread < 0) begin
      int thread;
      wait (va_record_cycles.size() > next);
      thread = int'(va_record_tags[next][6:4]);
      issued[thread]++;
      if (issued[thread] == HELD_LENGTH && first_last_alu == 0) first_last_alu = va_record_cycles[next];
      if (issued[thread] > HELD_LENGTH) begin
        held_thread = thread;
        held_code = va_record_codes[next];
      end
      next++;
    end
    wait (vf_take_cycles.size() >= held_index + beats);

    if (vo_last_cycles.size() > 0 && vo_last_cycles[0] <= taken)
      fail($sformatf("%s: a vertex ended at cycle %0d, before the buffered vertex was taken at cycle %0d",
                     name, vo_last_cycles[0], taken));
    if (taken >= first_last_alu)
      fail($sformatf("%s: the buffered vertex was taken at cycle %0d, not before the first thread could be freed (cycle %0d)",
                     name, taken, first_last_alu));
    if (written >= first_last_alu)
      fail($sformatf("%s: the VERTEX_START write ended at cycle %0d, not before the first thread could be freed (cycle %0d)",
                     name, written, first_last_alu));
    if (beats > 1 && vf_take_cycles[held_index + beats - 1] <= written)
      fail($sformatf("%s: the buffered vertex's last beat was taken at cycle %0d, before the VERTEX_START write ended",
                     name, vf_take_cycles[held_index + beats - 1]));

    // the model has lost the vertex if it started elsewhere, so the run ends here
    if (held_code !== 8'(old_program[0][31:27])) begin
      fail($sformatf("%s: the vertex taken into the input buffer at cycle %0d while every thread (%0d) was busy started on thread %0d with opcode %0d, expected %0d from VERTEX_START %0d at its first beat%s",
                     name, taken, threads, held_thread, held_code, old_program[0][31:27], HELD_OLD_START,
                     (held_code === 8'(new_program[0][31:27]))
                       ? $sformatf(" (it took the value %0d written after that beat)", HELD_NEW_START) : ""));
      finish_run();
    end
    wait_idle();
    record_vertex_ports = 0;
  endtask

  // every instruction of the running threads reads constant k while it is updated. A commit takes
  // two cycles without a pick, so the last beat with the old constant and the first with the new
  // one are at least three cycles apart, and at most one idle cycle of the round robin more for
  // each thread below four. No other gap grows beyond the round robin's own.
  task automatic commit_against_picks();
    logic [31:0] vertex[$];
    vec32_t versions[$];
    vec32_t value;
    int k;
    int j;
    int lanes;
    int commits;
    int widest;
    k = 77;
    j = 78;
    lanes = (model.threads < 4) ? model.threads : 4;
    set_traffic(0, 0, 0, 0, 0, 0, 0);
    write_constant(k, rng.vec32());
    vertex.delete();
    vertex.push_back(vertex_alu_word(2, 0, 15, 0, 1, k, 1));
    for (int i = 1; i < 200; i++)
      vertex.push_back(vertex_alu_word(1 + i % 29, i % 12, 15, 16 + (i + 3) % 12, i % 16, k, 1));
    vertex.push_back(vertex_export_word(0, 16, 1));
    configure_vertex(232, vertex);
    vf_mode = 0;
    for (int round = 0; round < 10; round++) begin
      if (round % 2 == 0) begin
        wait_idle();
        vf_vertices = model.threads;
        wait_cycles(60);
      end
      versions.delete();
      versions.push_back(model_constant(k));
      va_op_cycles.delete();
      va_op_constants.delete();
      collect_va_cycles = 1;
      wait_cycles(rng.range(0, 20));
      commits = 1;
      case (round % 5)
        // whole update
        0: begin
          value = rng.vec32();
          hold_components(k, value);
          apb_write_word(constant_address(k, 3), value[127:96]);
        end

        // w with some components not written
        1: begin
          value = rng.vec32();
          hold_components(k, value, 3'(rng.range(1, 6)));
          apb_write_word(constant_address(k, 3), value[127:96]);
        end

        // held components of k committed by a write to j, then j's own commit
        2: begin
          hold_components(k, rng.vec32(), 3'(rng.range(1, 7)));
          apb_write_word(constant_address(j, rng.range(0, 2)), rng.next());
          versions.push_back(model_constant(k));
          apb_write_word(constant_address(j, 3), rng.next());
          commits = 2;
        end

        // back-to-back updates of k
        3: begin
          write_constant(k, rng.vec32());
          versions.push_back(model_constant(k));
          write_constant(k, rng.vec32());
          commits = 2;
        end

        // w alone
        default: apb_write_word(constant_address(k, 3), rng.next());
      endcase
      if (versions.size() == 1 || round % 5 == 3) versions.push_back(model_constant(k));
      wait_cycles(30);
      collect_va_cycles = 0;
      check_commit_gaps(versions, commits, lanes, round);
    end
    wait_idle();
  endtask

  // the committed constant as the model holds it
  function automatic vec32_t model_constant(int index);
    vec32_t value;
    for (int c = 0; c < 4; c++) value[32*c +: 32] = model.constant_ram[4*index + c].value;
    return value;
  endfunction

  task automatic check_commit_gaps(vec32_t versions[$], int commits, int lanes, int round);
    int seen;
    int wide;
    seen = 0;
    wide = 0;
    if (va_op_cycles.size() < 20) begin
      fail($sformatf("commit round %0d: only %0d vertex beats while constant k was updated", round,
                     va_op_cycles.size()));
      return;
    end
    for (int i = 0; i < va_op_cycles.size(); i++) begin
      int version;
      longint gap;
      version = -1;
      foreach (versions[v]) if (va_op_constants[i] === versions[v]) version = v;
      if (version < 0) begin
        fail($sformatf("commit round %0d: beat at cycle %0d reads 0x%032h, no version of the constant",
                       round, va_op_cycles[i], va_op_constants[i]));
        return;
      end
      gap = (i == 0) ? 1 : va_op_cycles[i] - va_op_cycles[i - 1];
      if (gap > 5 - lanes) wide++;
      if (version < seen)
        fail($sformatf("commit round %0d: beat at cycle %0d reads version %0d after version %0d", round,
                       va_op_cycles[i], version, seen));
      else if (version > seen) begin
        if (version != seen + 1)
          fail($sformatf("commit round %0d: version %0d never read", round, seen + 1));
        if (gap < 3 || gap > 7 - lanes)
          fail($sformatf("commit round %0d: %0d cycles between the last beat before a commit and the first after it, expected 3 to %0d",
                         round, gap, 7 - lanes));
        seen = version;
      end
    end
    if (seen != versions.size() - 1)
      fail($sformatf("commit round %0d: the last version read is %0d of %0d", round, seen, versions.size() - 1));
    if (wide > commits)
      fail($sformatf("commit round %0d: %0d gaps wider than the round robin's for %0d commits", round, wide,
                     commits));
  endtask

  // chain with program accesses aimed at its prefetch
  task automatic aimed_chain(int start, int length, bit write);
    longint write_from[int];
    longint write_to[int];
    int delayed;
    collect_va_cycles = 1;
    va_op_cycles.delete();
    vf_mode = 0;
    vf_vertices = 1;
    wait (va_op_cycles.size() > 0);
    while (1) begin
      int last;
      int next;
      longint target;
      logic [31:0] word;
      logic [15:0] address;
      @(posedge pclk);
      last = va_op_cycles.size() - 1;
      target = cycle + rng.range(chain_lead, chain_lead + 3);
      next = last + 1 + int'((target + 1 - va_op_cycles[last] + 3) / 4);
      if (next >= length - 1) break;
      address = 16'(4 * (start + next));
      if (write) begin
        word = model.program_ram[start + next].value;
        word[31:27] = 5'((int'(word[31:27]) + 7) % 31);
        write_from[next] = cycle;
        apb_write_word(address, word);
        write_to[next] = cycle;
      end else
        apb_read_checked(address);
    end
    wait_idle();
    collect_va_cycles = 0;
    delayed = 0;
    if (va_op_cycles.size() != length) fail($sformatf("chain issued %0d instructions, expected %0d",
                                                      va_op_cycles.size(), length));
    for (int i = 1; i < va_op_cycles.size(); i++) begin
      longint gap;
      gap = va_op_cycles[i] - va_op_cycles[i - 1];
      if (gap == 5 && write && write_from.exists(i) && write_from[i] <= va_op_cycles[i]
          && write_to[i] >= va_op_cycles[i] - 8)
        delayed++;
      else if (gap != 4)
        fail($sformatf("chain instruction %0d issued %0d cycles after the one before, with program %s",
                       i, gap, write ? "writes" : "reads"));
    end
    if (write) $display("chain prefetches delayed by a program write: %0d", delayed);
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] values[512];
    bit valid;
    int order[$];
    logic [15:0] unmapped[$];

    // register map
    apb_read_checked(ID);
    apb_read_checked(PIXEL_START);
    apb_read_checked(PIXEL_INPUTS);
    apb_read_checked(PIXEL_REGS);
    apb_read_checked(PIXEL_RESUME);
    apb_read_checked(VERTEX_START);
    apb_read_word(PIXEL_STATUS, data, valid);
    if (valid) model.check_pixel_status_idle(data, 0);
    apb_read_word(VERTEX_STATUS, data, valid);
    if (valid) model.check_vertex_status_idle(data);
    for (int i = 0; i < 6; i++) begin
      apb_write_word(PIXEL_START, rng.next());
      apb_read_checked(PIXEL_START);
      apb_write_word(PIXEL_INPUTS, rng.next());
      apb_read_checked(PIXEL_INPUTS);
      apb_write_word(VERTEX_START, rng.next());
      apb_read_checked(VERTEX_START);
    end

    // read-only registers
    apb_write_word(ID, rng.next());
    apb_write_word(PIXEL_STATUS, rng.next());
    apb_write_word(VERTEX_STATUS, rng.next());
    apb_read_checked(ID);

    // apb_addr[1:0] are ignored
    apb_write_word(PIXEL_START | 16'h0003, 32'h0000_0155);
    apb_read_checked(PIXEL_START | 16'h0002);
    apb_read_checked(PIXEL_START);

    // unmapped addresses
    unmapped = '{16'h0800, 16'h0804, 16'h0FFC, 16'h2028, 16'h202C, 16'h2FFC, 16'h3000, 16'h4000, 16'h8000,
                 16'hFFFC, 16'h2100};
    for (int i = 0; i < 12; i++) begin
      logic [15:0] address;
      do address = 16'(rng.next()); while (model.address_mapped(address));
      unmapped.push_back(address);
    end
    foreach (unmapped[i]) begin
      apb_write_word(unmapped[i], rng.next());
      apb_read_checked(unmapped[i]);
    end

    // PIXEL_RESUME is refused while input is open
    apb_write_word(PIXEL_RESUME, 1, 1);

    // registers per quad through a drain
    apb_write_word(PIXEL_REGS, 32'hFFFF_FFFE);
    apb_read_checked(PIXEL_REGS);
    wait_drained();
    model.resume_expected = 1;
    apb_write_word(PIXEL_RESUME, 32'h0000_0003);
    apb_read_word(PIXEL_STATUS, data, valid);
    if (valid) model.check_pixel_status_idle(data, 0);
    apb_write_word(PIXEL_REGS, 3);
    wait_drained();
    model.resume_expected = 1;
    apb_write_word(PIXEL_RESUME, 1);
    apb_read_word(PIXEL_STATUS, data, valid);
    if (valid) model.check_pixel_status_idle(data, 0);

    // drop counters read zero and clear without error
    apb_write_word(DROP_PIXEL, rng.next());
    apb_write_word(DROP_VERTEX, rng.next());

    // program RAM, every word
    for (int w = 0; w < 512; w++) begin
      values[w] = rng.next();
      apb_write_word(16'(4 * w), values[w]);
    end
    for (int w = 0; w < 512; w++) order.push_back(w);
    order.shuffle();
    for (int i = 0; i < 256; i++) apb_read_checked(16'(4 * order[i]));

    // constants
    for (int i = 0; i < 120; i++) begin
      logic [15:0] address;
      address = 16'h1000 + 16'(4 * rng.range(0, 1023));
      apb_write_word(address, rng.next());
      if (rng.chance(50)) apb_read_checked(address);
    end
    for (int i = 0; i < 40; i++) apb_read_checked(16'h1000 + 16'(4 * rng.range(0, 1023)));
    for (int i = 0; i < 8; i++) commit_cases(rng.range(0, 127), rng.range(128, 255));

    // back to back with mixed directions
    for (int i = 0; i < 60; i++) begin
      logic [15:0] address;
      address = rng.chance(50) ? 16'(4 * rng.range(0, 511)) : 16'h2000 + 16'(4 * rng.range(0, 9));
      if (rng.chance(50) && address != PIXEL_REGS && address != PIXEL_RESUME && address != DROP_PIXEL
          && address != DROP_VERTEX)
        apb_write_word(address, rng.next());
      else if (address != PIXEL_STATUS && address != VERTEX_STATUS && address != DROP_PIXEL
               && address != DROP_VERTEX)
        apb_read_checked(address);
    end
    final_checks();
  endtask

  // outcomes of the constant commit on constants k and j, read back at once after each write
  task automatic commit_cases(int k, int j);
    vec32_t value;

    // a second write of a held component replaces the first, and w commits only what is held
    write_constant(k, rng.vec32());
    value = rng.vec32();
    apb_write_word(constant_address(k, 1), rng.next());
    read_constant(k);
    apb_write_word(constant_address(k, 1), value[63:32]);
    apb_write_word(constant_address(k, 3), value[127:96]);
    read_constant(k);

    // components held for k are committed on their own by a write of another constant
    write_constant(j, rng.vec32());
    hold_components(k, rng.vec32(), 3'b101);
    apb_write_word(constant_address(j, 1), rng.next());
    read_constant(k);
    read_constant(j);
    apb_write_word(constant_address(j, 3), rng.next());
    read_constant(j);

    // a w write for another constant commits the held components first, then w alone
    hold_components(k, rng.vec32(), 3'(rng.range(1, 7)));
    apb_write_word(constant_address(j, 3), rng.next());
    read_constant(k);
    read_constant(j);

    // w alone, and back-to-back updates, the second of the same constant
    apb_write_word(constant_address(k, 3), rng.next());
    write_constant(j, rng.vec32());
    write_constant(k, rng.vec32());
    write_constant(k, rng.vec32());
    read_constant(k);
    read_constant(j);

    // accesses set up in the first pclk cycle after the commit's apb_ready
    hold_components(j, rng.vec32());
    apb_write_word(constant_address(j, 3), rng.next());
    apb_write_word(constant_address(k, 0), rng.next());
    read_constant(j);
    apb_write_word(constant_address(k, 3), rng.next());
    read_constant(k);
  endtask

  task automatic read_drops(output logic [31:0] pixel, output logic [31:0] vertex);
    bit valid;
    apb_read_word(DROP_PIXEL, pixel, valid);
    apb_read_word(DROP_VERTEX, vertex, valid);
  endtask

  task automatic test_drops();
    logic [31:0] pixel[$];
    logic [31:0] vertex[$];
    logic [31:0] pixel_count;
    logic [31:0] vertex_count;
    int taken_before;
    int taken_after;
    int total;
    int saturate;

    // stale results and returns while the block is idle
    set_traffic(0, 0, 0, 0, 0, 0, 0);
    stale_spacing = 3;
    alu_lone_first_left = 5;
    alu_lone_second_left = 5;
    alu_stale_left = 50;
    tex_stale_left = 40;
    va_stale_left = 40;
    wait_idle();
    read_drops(pixel_count, vertex_count);
    model.check_drops(pixel_count, vertex_count);

    // a write clears its own counter only
    apb_write_word(DROP_PIXEL, 0);
    read_drops(pixel_count, vertex_count);
    model.check_drops(pixel_count, vertex_count);
    apb_write_word(DROP_VERTEX, 32'hFFFF_FFFF);
    read_drops(pixel_count, vertex_count);
    model.check_drops(pixel_count, vertex_count);

    // second texel to a quad waiting on the ALU, r2 read again later
    pixel = '{pixel_alu_word(8'h19, 1, 15, 0, 0, 0, 0),
              pixel_texture_word(8'h0A, 2, 15, 1),
              pixel_alu_word(8'h2B, 3, 15, 2, 1, 0, 0),
              pixel_alu_word(8'h3C, 1, 15, 2, 3, 0, 0, 1),
              pixel_export_word(1)};
    configure_pixel(2, 0, 160, pixel);
    alu_latency_min = 1;
    alu_latency_max = 10;
    tex_latency_min = 1;
    tex_latency_max = 20;
    alu_hold_after_texture = 12;
    alu_duplicate_left = 12;
    raster_quads = 16;
    wait_idle();
    if (alu_hold_after_texture != 0)
      fail($sformatf("%0d second texels were not sent", alu_hold_after_texture));
    read_drops(pixel_count, vertex_count);
    model.check_drops(pixel_count, vertex_count);

    // stale tags beside real traffic, on slots and threads that cannot wait
    pixel_program(6, 30, 0, pixel);
    vertex_program(8, 2, 0, 0, vertex);
    configure_pixel(2, 1, 0, pixel);
    configure_vertex(300, vertex);
    stale_slot_low = 32;
    stale_spacing = 7;
    set_traffic(5, 5, 5, 5, 5, 5, 0);
    raster_quads = 200;
    vf_vertices = 60;
    if (model.threads < 8) va_stale_left = 300;
    alu_stale_left = 300;
    tex_stale_left = 300;
    wait_idle();
    read_drops(pixel_count, vertex_count);
    model.check_drops(pixel_count, vertex_count);

    // a clearing write meets a stream of dropped returns
    stale_spacing = 1;
    tex_stale_left = 1000000;
    wait_cycles(50);
    taken_before = tex_stale_taken;
    apb_write_word(DROP_PIXEL, 0);
    taken_after = tex_stale_taken;
    wait_cycles(30);
    tex_stale_left = 0;
    wait_idle();
    total = tex_stale_taken;
    read_drops(pixel_count, vertex_count);
    if (pixel_count[31:16] > 16'(total - taken_before) || pixel_count[31:16] < 16'(total - taken_after))
      fail($sformatf("texture drops %0d after a clear, expected %0d to %0d", pixel_count[31:16],
                     total - taken_after, total - taken_before));
    model.drop_texture = int'(pixel_count[31:16]);
    model.drop_alu = 0;

    // saturation needs 65535 drops, about eight seconds, so it runs only when asked for
    if ($value$plusargs("saturate=%d", saturate) && saturate > 0) begin
      tex_stale_left = saturate;
      va_stale_left = saturate;
      alu_lone_second_left = saturate;
      alu_stale_left = saturate;
      wait_idle(saturate * 3);
      read_drops(pixel_count, vertex_count);
      model.check_drops(pixel_count, vertex_count);
      apb_write_word(DROP_PIXEL, 0);
      apb_write_word(DROP_VERTEX, 0);
    end
    final_checks();
  endtask

  // a reset of the clk domain alone in traffic, with accesses on every interface just after it
  task automatic clk_reset_in_traffic(real length, bit with_presetn);
    logic [31:0] data;
    logic [31:0] pixel_drops;
    logic [31:0] vertex_drops;
    bit valid;
    realtime out_of_reset;
    off_edge();
    fork
      reset_pulse(length);
      if (with_presetn) begin
        presetn = 0;
        #(presetn_minimum);
        presetn = 1;
      end
    join_none
    #(1.0);
    apb_pause = 1;

    // stale results and a stale return in the first cycle out of reset, quad and vertex beats
    // from the first edge, and an APB access set up at the first pclk edge
    inject_after_reset = 1;
    wait (rst_n);
    first_access_watch = 1;
    first_quad_taken = 0;
    first_vertex_taken = 0;
    while (edges_high < 3) @(posedge clk);
    out_of_reset = $realtime;
    apb_read_word(PIXEL_STATUS, data, valid);
    if (apb_started > out_of_reset + pclk_period)
      fail($sformatf("APB access after reset set up at %0t, not in the first pclk cycle after %0t", apb_started,
                     out_of_reset));
    if (valid && (data[0] !== 1 || data[1] !== 0 || data[5:4] !== 0))
      fail($sformatf("PIXEL_STATUS 0x%08h after reset, expected input open with four registers", data));

    apb_read_checked(PIXEL_START);
    apb_read_checked(PIXEL_INPUTS);
    apb_read_checked(PIXEL_REGS);
    apb_read_checked(VERTEX_START);
    for (int w = 0; w < 4; w++) apb_read_checked(16'(4 * w));
    wait_cycles(20);
    read_drops(pixel_drops, vertex_drops);
    model.check_drops(pixel_drops, vertex_drops);
    apb_pause = 0;
  endtask

  task automatic apb_traffic();
    logic [31:0] data;
    bit valid;
    while (apb_background) begin
      if (apb_pause) begin
        @(posedge pclk);
        continue;
      end
      case (rng.range(0, 5))
        0: apb_read_word(PIXEL_STATUS, data, valid);
        1: apb_read_checked(PIXEL_INPUTS);
        2: apb_write_word(16'(4 * rng.range(500, 511)), rng.next());
        3: apb_read_checked(16'(4 * rng.range(500, 511)));
        4: apb_write_word(16'h1000 + 16'(4 * rng.range(900, 1023)), rng.next());
        default: apb_read_checked(16'h1000 + 16'(4 * rng.range(900, 1023)));
      endcase
    end
  endtask

  task automatic reset_traffic_setup();
    logic [31:0] words[$];
    dual_program(8, words);
    configure_pixel(1, 2, 0, words);
    apb_write_word(VERTEX_START, 0);
    set_traffic(5, 10, 10, 10, 5, 10, 0);
    alu_latency_min = 1;
    alu_latency_max = 30;
    vf_mode = 2;
    raster_quads = 100000;
    vf_vertices = 100000;
  endtask

  task automatic test_reset_clk();
    reset_traffic_setup();
    apb_background = 1;
    fork
      apb_traffic();
    join_none
    for (int i = 0; i < 4; i++) begin
      wait_cycles(rng.range(800, 1500));
      clk_reset_in_traffic(rst_minimum, 0);
      wait_quads(20);
    end

    // a long reset: every access that starts inside it is refused
    wait_cycles(500);
    clk_reset_in_traffic(2000.0, 0);
    wait_quads(40);
    apb_background = 0;
    raster_quads = 0;
    vf_vertices = 0;
    wait_idle();
    for (int i = 0; i < 4; i++) held_at_reset(40 + i, 0);
    final_checks();
  endtask

  // components held when rst_n (lost) or presetn (kept) falls, then the constant's w write, or
  // a write to the next constant that commits them
  task automatic held_at_reset(int index, bit apb_side);
    write_constant(index, rng.vec32());
    hold_components(index, rng.vec32(), (apb_side || rng.chance(50)) ? 3'b111 : 3'(rng.range(1, 6)));
    off_edge();
    if (apb_side) begin
      presetn = 0;
      #(presetn_minimum);
      presetn = 1;
    end else
      reset_pulse(rst_minimum);
    repeat (8) @(posedge pclk);
    read_constant(index);
    if (rng.chance(50)) begin
      apb_write_word(constant_address(index + 1, rng.range(0, 3)), rng.next());
      read_constant(index);
    end
    apb_write_word(constant_address(index, 3), rng.next());
    read_constant(index);
  endtask

  // presetn alone in each cycle of an APB transfer, with an access in the first pclk cycle after.
  // past_close is set when presetn fell only after the write and its handshake had ended.
  task automatic presetn_in_transfer(int offset, logic [15:0] address, output bit past_close);
    realtime fall;
    realtime ready;
    bit abandoned;
    fork
      begin
        apb_write_word(address, rng.next());
        ready = apb_ended;
        abandoned = apb_abandoned;
      end
      begin
        wait (apb_phase == 1);
        repeat (offset) @(posedge pclk);
        #(real'(rng.range(100, 900)) / 1000.0 * pclk_period);
        fall = $realtime;
        presetn = 0;
        #(presetn_minimum);
        presetn = 1;
      end
    join
    past_close = !abandoned && fall >= ready + HANDSHAKE_CLOSE * pclk_period;
    if (!presetn) wait (presetn);
    apb_read_checked(address);
    if (apb_started > presetn_rose + pclk_period)
      fail($sformatf("APB access after presetn set up at %0t, not in the first pclk cycle after %0t", apb_started,
                     presetn_rose));
    apb_read_checked(address);
  endtask

  // known contents for the reset tests. The model learns the constants from a vertex program
  // that reads each one once.
  localparam int SCAN_START = 16;
  localparam int TRIAL_WORD = 300;

  // Resets are placed in each cycle from the setup phase of a write until well after the
  // handshake behind it has closed, which takes up to three pclk cycles after apb_ready. Each
  // loop must end with resets that come after that point, or its offsets miss part of the transfer.
  localparam int    PCLK_OFFSETS = 18;
  localparam int    CLK_OFFSETS = 32;
  localparam real   HANDSHAKE_CLOSE = 4.0;

  // at least one offset of each kind of word came after the handshake
  function automatic void check_offsets(int past_close[2], string what);
    $display("%s: %0d program and %0d constant offsets after the handshake closed", what, past_close[0],
             past_close[1]);
    if (past_close[0] == 0 || past_close[1] == 0)
      fail($sformatf("%s: no offset after the handshake of a program write (%0d) or a constant write (%0d) closed",
                     what, past_close[0], past_close[1]));
  endfunction

  task automatic fill_program();
    logic [31:0] scan[$];
    scan.delete();
    for (int k = 0; k < 256; k++) scan.push_back(vertex_alu_word(k % 31, 12, 15, 0, 1, k, 1));
    scan.push_back(vertex_export_word(0, 0, 1));
    for (int w = 10; w < 512; w++)
      if (w >= SCAN_START && w < SCAN_START + scan.size()) apb_write_word(16'(4 * w), scan[w - SCAN_START]);
      else if (!model.program_ram[w].known || model.program_ram[w].change_to == NEVER)
        apb_write_word(16'(4 * w), rng.next());
    for (int i = 0; i < 1024; i++)
      if (model.constant_ram[i].change_to == NEVER) apb_read_checked(16'h1000 + 16'(4 * i));
  endtask

  task automatic scan_constants();
    apb_write_word(VERTEX_START, SCAN_START);
    vf_mode = 0;
    vf_vertices = 1;
    wait_idle();
    apb_write_word(VERTEX_START, 0);
  endtask

  // every program word, register and constant
  task automatic read_everything();
    for (int w = 0; w < 512; w++) apb_read_checked(16'(4 * w));
    apb_read_checked(PIXEL_START);
    apb_read_checked(PIXEL_INPUTS);
    apb_read_checked(PIXEL_REGS);
    apb_read_checked(VERTEX_START);
    scan_constants();
  endtask

  task automatic test_reset_pclk();
    logic [15:0] address;
    bit past;
    int past_close[2] = '{0, 0};
    reset_traffic_setup();
    raster_quads = 0;
    vf_vertices = 0;
    wait_idle();
    fill_program();
    scan_constants();

    // program words and constants under traffic
    raster_quads = 100000;
    vf_vertices = 100000;
    for (int k = 0; k < 2 * PCLK_OFFSETS; k++) begin
      address = (k % 2 == 0) ? 16'(4 * (TRIAL_WORD + k)) : constant_address(128 + k / 2, 3);
      if (k % 2 == 1) hold_components(128 + k / 2, rng.vec32());
      presetn_in_transfer(k / 2, address, past);
      if (k % 2 == 1) read_constant(128 + k / 2);
      past_close[k % 2] += int'(past);
      wait_cycles(rng.range(5, 40));
    end
    check_offsets(past_close, "presetn in a RAM write");
    for (int i = 0; i < 4; i++) held_at_reset(200 + 2 * i, 1);

    // registers, with the sources paused
    raster_quads = 0;
    vf_vertices = 0;
    wait_idle();
    for (int k = 0; k < PCLK_OFFSETS; k++) begin
      presetn_in_transfer(k, (k % 3 == 0) ? PIXEL_START : (k % 3 == 1) ? PIXEL_INPUTS : VERTEX_START, past);
      wait_cycles(rng.range(5, 40));
    end
    apb_write_word(PIXEL_INPUTS, 1);
    apb_write_word(PIXEL_START, 0);
    read_everything();
    test_mode_resets();
    apb_write_word(PIXEL_INPUTS, 1);
    raster_quads = 100;
    vf_vertices = 40;
    wait_idle();
    final_checks();
  endtask

  // reset pins act directly in test mode
  task automatic test_mode_resets();
    test_mode = 1;
    apb_read_checked(ID);
    apb_write_word(PIXEL_START, 32'(rng.range(0, 511)));
    apb_read_checked(PIXEL_START);

    // presetn during an access
    fork
      apb_write_word(VERTEX_START, 32'(rng.range(0, 511)));
      begin
        wait (apb_phase == 2);
        #(real'(rng.range(100, 900)) / 1000.0 * pclk_period);
        presetn = 0;
        #(1.0);
        if (apb_ready !== 0) fail("apb_ready high with presetn low in test mode");
        #(presetn_minimum);
        presetn = 1;
      end
    join
    apb_read_checked(VERTEX_START);
    apb_write_word(VERTEX_START, 0);

    // rst_n in traffic
    apb_write_word(PIXEL_START, 0);
    raster_quads = 100000;
    vf_vertices = 100000;
    wait_cycles(400);
    off_edge();
    rst_n = 0;
    raster_quads = 0;
    vf_vertices = 0;
    @(posedge clk);
    #(1.0);
    check_quiet("at the first edge after rst_n falls in test mode");
    #(rst_minimum);
    rst_n = 1;
    repeat (2) @(posedge clk);
    #(1.0);
    if (rq_ready !== 1 || vf_ready !== 1)
      fail($sformatf("rq_ready %b vf_ready %b at the second edge after rst_n rises in test mode", rq_ready,
                     vf_ready));
    wait_cycles(10);
    repeat (8) @(posedge pclk);
    read_drops_checked();
    apb_read_checked(PIXEL_START);
    test_mode = 0;
  endtask

  // every register after the power-up reset
  task automatic check_reset_values();
    logic [31:0] data;
    bit valid;
    apb_read_checked(PIXEL_START);
    apb_read_checked(PIXEL_INPUTS);
    apb_read_checked(PIXEL_REGS);
    apb_read_checked(VERTEX_START);
    apb_read_word(PIXEL_STATUS, data, valid);
    if (valid && (data[0] !== 1 || data[1] !== 0 || data[5:4] !== 0))
      fail($sformatf("PIXEL_STATUS 0x%08h after power-up, expected input open with four registers", data));
    apb_read_word(VERTEX_STATUS, data, valid);
    if (valid) model.check_vertex_status_idle(data);
    read_drops_checked();
  endtask

  task automatic read_drops_checked();
    logic [31:0] pixel;
    logic [31:0] vertex;
    read_drops(pixel, vertex);
    model.check_drops(pixel, vertex);
  endtask

  // rst_n, alone or with presetn, a given number of clk cycles into a write
  task automatic rst_in_transfer(int step, logic [15:0] address, bit with_presetn, output bit past_close);
    realtime fall;
    realtime ready;
    bit abandoned;
    fork
      begin
        apb_write_word(address, rng.next());
        ready = apb_ended;
        abandoned = apb_abandoned;
      end
      begin
        wait (apb_phase == 1);
        #((real'(step) + real'(rng.range(100, 900)) / 1000.0) * clk_period);
        fall = $realtime;
        fork
          reset_pulse(rst_minimum);
          if (with_presetn) begin
            presetn = 0;
            #(presetn_minimum);
            presetn = 1;
          end
        join
      end
    join
    past_close = !abandoned && fall >= ready + HANDSHAKE_CLOSE * pclk_period;
    repeat (8) @(posedge pclk);
    apb_read_checked(address);
  endtask

  task automatic test_reset_both();
    bit past;
    int past_alone[2] = '{0, 0};
    int past_both[2] = '{0, 0};
    reset_traffic_setup();
    apb_background = 1;
    fork
      apb_traffic();
    join_none
    for (int i = 0; i < 3; i++) begin
      wait_cycles(rng.range(800, 1500));
      clk_reset_in_traffic(rst_minimum, 1);
      wait_quads(20);
    end
    apb_background = 0;
    raster_quads = 0;
    vf_vertices = 0;
    wait_idle();

    // rst_n in each clk cycle of a RAM write
    fill_program();
    scan_constants();
    for (int k = 0; k < 2 * CLK_OFFSETS; k++) begin
      if (k % 2 == 1) hold_components(128 + k / 2, rng.vec32());
      rst_in_transfer(k / 2, (k % 2 == 0) ? 16'(4 * (TRIAL_WORD + k)) : constant_address(128 + k / 2, 3), 0,
                      past);
      if (k % 2 == 1) read_constant(128 + k / 2);
      past_alone[k % 2] += int'(past);
      wait_cycles(rng.range(5, 40));
    end
    check_offsets(past_alone, "rst_n in a RAM write");

    // both resets together in each clk cycle of a RAM write
    for (int k = 0; k < 2 * CLK_OFFSETS; k++) begin
      if (k % 2 == 1) hold_components(160 + k / 2, rng.vec32());
      rst_in_transfer(k / 2, (k % 2 == 0) ? 16'(4 * (TRIAL_WORD + 2 * CLK_OFFSETS + k))
                                          : constant_address(160 + k / 2, 3), 1, past);
      if (k % 2 == 1) read_constant(160 + k / 2);
      past_both[k % 2] += int'(past);
      wait_cycles(rng.range(5, 40));
    end
    check_offsets(past_both, "both resets in a RAM write");
    read_everything();
    raster_quads = 100;
    vf_vertices = 40;
    wait_idle();
    final_checks();
  endtask

  task automatic test_random();
    logic [31:0] pixel[$];
    logic [31:0] vertex[$];
    write_constants(32);
    for (int phase = 0; phase < 4; phase++) begin
      longint phase_end;
      set_traffic(rng.range(0, 40), rng.range(0, 50), rng.range(0, 50), rng.range(0, 40), rng.range(0, 40),
                  rng.range(0, 50), rng.range(0, 2));
      alu_latency_min = rng.range(1, 5);
      alu_latency_max = alu_latency_min + rng.range(0, 60);
      tex_latency_min = rng.range(1, 10);
      tex_latency_max = tex_latency_min + rng.range(0, 120);
      vf_mode = rng.range(0, 2);
      pixel_program(rng.range(2, 14), rng.range(0, 60), rng.chance(15) ? 2 : rng.range(0, 1), pixel);
      vertex_program(rng.range(2, 16), rng.range(1, 5), 32, 20, vertex);
      configure_pixel(rng.range(0, 3), rng.range(0, 3), rng.range(0, 200), pixel);
      configure_vertex(rng.range(256, 400), vertex);
      $display("phase %0d: %0d pixel and %0d vertex words, stalls rop %0d tx %0d vo %0d, latency ALU %0d-%0d texture %0d-%0d",
               phase, pixel.size(), vertex.size(), rop_stall_pct, tx_req_stall_pct, vo_stall_pct, alu_latency_min,
               alu_latency_max, tex_latency_min, tex_latency_max);
      raster_quads = rng.range(40, 100);
      vf_vertices = rng.range(20, 50);

      // slow settings can make a phase long, so its sources stop after a fixed time
      phase_end = cycle + 7000;
      while (raster_quads > 0 || vf_vertices > 0) begin
        if (cycle > phase_end) begin
          raster_quads = 0;
          vf_vertices = 0;
        end
        case (rng.range(0, 4))
          0: apb_read_checked(PIXEL_INPUTS);
          1: apb_read_checked(16'(4 * rng.range(0, 511)));
          2: apb_read_checked(16'h1000 + 16'(4 * rng.range(0, 1023)));
          3: write_constant(rng.range(200, 255), rng.vec32());
          default: apb_write_word(16'(4 * rng.range(480, 511)), rng.next());
        endcase
        wait_cycles(rng.range(0, 200));
      end
      wait_idle(200000);
    end
    final_checks();
  endtask

  task automatic run_test();
    // the reset runs release the reset under test at its minimum length, the other one later or
    // at the same time
    case (test_name)
      "reset_clk": begin
        start_up(rst_minimum, rst_minimum + real'(rng.range(400, 2000)) / 10.0);
        check_reset_values();
      end
      "reset_pclk": begin
        start_up(rst_minimum + real'(rng.range(0, 2000)) / 10.0, presetn_minimum);
        check_reset_values();
      end
      "reset_both": begin
        start_up(rst_minimum, presetn_minimum);
        check_reset_values();
      end
      default: start_up(rst_minimum + real'(rng.range(0, 2000)) / 10.0, presetn_minimum + 30.0);
    endcase
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "texture": test_texture();
      "export": test_export();
      "regs": test_regs();
      "vertex": test_vertex();
      "apb": test_apb();
      "drops": test_drops();
      "reset_clk": test_reset_clk();
      "reset_pclk": test_reset_pclk();
      "reset_both": test_reset_both();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

endmodule
