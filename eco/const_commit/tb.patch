--- a/tb/srf_model.sv
+++ b/tb/srf_model.sv
@@ -6,6 +6,9 @@
   // precedes it, because prefetch and pick run ahead of the ports
   localparam int FETCH_MARGIN = 8;
 
+  // a constant is read at the pick, a few cycles before its operand beat is seen
+  localparam int CONSTANT_MARGIN = 4;
+
   typedef logic [95:0]  vec24_t;
   typedef logic [127:0] vec32_t;
   typedef logic [63:0]  vec16_t;
@@ -247,6 +250,27 @@
     ram_word_t   program_ram[512];
     ram_word_t   constant_ram[1024];
 
+    // constant hold buffer, with held state 0 empty, 1 held, 2 perhaps held
+    int          held_index;
+    logic [31:0] held_data[3];
+    int          held_state[3];
+
+    // words of one commit share its number, and 0 marks a word that changes alone
+    int          commits;
+    int          word_commit[1024];
+
+    // constant write under way
+    int          access_words[$];
+    bit          access_perhaps[$];
+    bit          access_commits;
+    int          access_index;
+    int          access_hold;
+    logic [31:0] access_data;
+    bit          access_reset;
+    longint      constant_reads;
+    longint      constant_reads_judged;
+    longint      constant_reads_in_commit;
+
     // control registers
     register_t   pixel_start;
     register_t   pixel_inputs;
@@ -286,6 +310,9 @@
     function new();
       foreach (program_ram[i]) program_ram[i] = '{default: 0};
       foreach (constant_ram[i]) constant_ram[i] = '{default: 0};
+      foreach (word_commit[i]) word_commit[i] = 0;
+      held_index = 0;
+      foreach (held_state[c]) held_state[c] = 0;
       reset_registers();
       reset_clk_domain();
     endfunction
@@ -313,6 +340,12 @@
     // the thread register file has no reset value, so it is unknown afterwards
     function void reset_clk_domain();
       reset_registers();
+
+      // held components are lost, and a commit under way may have written any of its words
+      foreach (held_state[c]) held_state[c] = 0;
+      access_reset = 1;
+      foreach (access_words[i])
+        if (constant_ram[access_words[i]].change_to == NEVER) word_commit[access_words[i]] = 0;
       quads_complete = 0;
       vertices_complete = vertices_done;
       arrivals.delete();
@@ -448,7 +481,7 @@
       logic [15:0] a;
       a = {address[15:2], 2'b00};
       if (a < 16'h0800) word_write_begin(program_ram[a[10:2]], data);
-      else if (a >= 16'h1000 && a < 16'h2000) word_write_begin(constant_ram[a[11:2]], data);
+      else if (a >= 16'h1000 && a < 16'h2000) constant_write_begin(int'(a[11:4]), int'(a[3:2]), data);
 
       // quads may arrive before the write is acknowledged, so R applies here
       else if (a == 16'h2010 && data[0] && resume_expected) begin
@@ -459,12 +492,17 @@
       end
     endfunction
 
-    // effects of a write that has ended, with the outcome codes of word_write_end
+    // effects of a write that has ended, with the outcome codes of word_write_end and 3 for a
+    // write abandoned by presetn, which the clk side does whole or not at all
     function void apb_write_end(logic [15:0] address, logic [31:0] data, int outcome);
       logic [15:0] a;
       a = {address[15:2], 2'b00};
+      if (a >= 16'h1000 && a < 16'h2000) begin
+        constant_write_end(outcome);
+        return;
+      end
+      if (outcome == 3) outcome = 2;
       if (a < 16'h0800) word_write_end(program_ram[a[10:2]], outcome);
-      else if (a >= 16'h1000 && a < 16'h2000) word_write_end(constant_ram[a[11:2]], outcome);
       else
         case (a)
           16'h2004: register_write(pixel_start, {23'd0, data[8:0]}, outcome);
@@ -486,6 +524,115 @@
         endcase
     endfunction
 
+    // constant commit
+    function bit constants_held();
+      return held_state[0] != 0 || held_state[1] != 0 || held_state[2] != 0;
+    endfunction
+
+    function void commit_begin(int index, bit with_held, bit with_w, logic [31:0] w);
+      commits++;
+      access_commits = 1;
+      for (int c = 0; c < 4; c++) begin
+        int word;
+        bit perhaps;
+        word = 4 * index + c;
+        if (c < 3 && !(with_held && held_state[c] != 0)) continue;
+        if (c == 3 && !with_w) continue;
+        perhaps = c < 3 && held_state[c] == 2;
+        word_write_begin(constant_ram[word], (c < 3) ? held_data[c] : w);
+        word_commit[word] = perhaps ? 0 : commits;
+        access_words.push_back(word);
+        access_perhaps.push_back(perhaps);
+      end
+    endfunction
+
+    // the RAM words of a commit may change from the start of the access that causes it
+    function void constant_write_begin(int index, int component, logic [31:0] data);
+      bit other;
+      access_words.delete();
+      access_perhaps.delete();
+      access_commits = 0;
+      access_reset = 0;
+      access_index = index;
+      access_hold = (component < 3) ? component : -1;
+      access_data = data;
+      other = constants_held() && held_index != index;
+      if (other) commit_begin(held_index, 1, 0, 0);
+      if (component == 3) commit_begin(index, !other, 1, data);
+    endfunction
+
+    function void hold(int index, int component, logic [31:0] data, int state);
+      held_index = index;
+      held_data[component] = data;
+      held_state[component] = state;
+    endfunction
+
+    // a write cut by rst_n or abandoned by presetn may or may not have been held, and its commit
+    // may or may not have been done. Held components are kept, since a later commit gives them
+    // the same words, and a component that is perhaps held leaves its word open at its commit.
+    function void constant_write_end(int outcome);
+      bit alone;
+      alone = outcome == 2 || access_reset;
+      foreach (access_words[i]) begin
+        if (outcome == 0 && !access_perhaps[i]) word_write_end(constant_ram[access_words[i]], 0);
+        if (outcome == 1) word_write_end(constant_ram[access_words[i]], 1);
+        if (alone) word_commit[access_words[i]] = 0;
+      end
+      if (outcome == 0) begin
+        if (access_commits) foreach (held_state[c]) held_state[c] = 0;
+        if (access_hold >= 0) hold(access_index, access_hold, access_data, 1);
+      end else if (outcome != 1 && access_hold >= 0 && (!constants_held() || held_index == access_index))
+        hold(access_index, access_hold, access_data, 2);
+    endfunction
+
+    // the words of one commit come from one side of it, since an instruction reads its constant
+    // whole at one pick
+    function bit constant_matches(int index, vec32_t observed, ref string text);
+      bit [1:0] sides[4];
+      for (int c = 0; c < 4; c++) begin
+        ram_word_t word;
+        logic [31:0] seen;
+        word = constant_ram[4 * index + c];
+        seen = observed[32*c +: 32];
+        sides[c] = 0;
+        if (cycle >= word.change_from && (!word.known || seen === word.value)) sides[c][1] = 1;
+        if (word.change_to > 0 && cycle - CONSTANT_MARGIN <= word.change_to
+            && (!word.previous_known || seen === word.previous))
+          sides[c][0] = 1;
+        if (sides[c] == 0) begin
+          text = $sformatf("constant %0d component %0d: 0x%08h, expected 0x%08h", index, c, seen, word.value);
+          if (word.change_to > 0 && cycle - CONSTANT_MARGIN <= word.change_to)
+            text = $sformatf("%s or 0x%08h before its commit", text, word.previous);
+          return 0;
+        end
+      end
+      for (int c = 0; c < 4; c++)
+        for (int d = c + 1; d < 4; d++)
+          if (word_commit[4*index + c] != 0 && word_commit[4*index + c] == word_commit[4*index + d]
+              && (sides[c] & sides[d]) == 0) begin
+            text = $sformatf("constant %0d mixes component %0d from %s its commit with component %0d from %s it",
+                             index, c, sides[c][1] ? "after" : "before", d, sides[d][1] ? "after" : "before");
+            return 0;
+          end
+      return 1;
+    endfunction
+
+    function void count_constant_read(int index);
+      bit judged;
+      bit open;
+      judged = 1;
+      open = 0;
+      for (int c = 0; c < 4; c++) begin
+        if (!constant_ram[4*index + c].known) judged = 0;
+        if (constant_ram[4*index + c].change_to > 0 && cycle - CONSTANT_MARGIN <= constant_ram[4*index + c].change_to
+            && constant_ram[4*index + c].previous !== constant_ram[4*index + c].value)
+          open = 1;
+      end
+      constant_reads++;
+      if (judged) constant_reads_judged++;
+      if (judged && open) constant_reads_in_commit++;
+    endfunction
+
     function int registers_for(logic [1:0] code);
       return (code == 0) ? 4 : (code == 1) ? 8 : 16;
     endfunction
@@ -998,22 +1145,6 @@
       end
     endfunction
 
-    function void constant_value(int index, longint from, ref vec32_t value, ref bit [3:0] known);
-      for (int c = 0; c < 4; c++) begin
-        logic [31:0] options[$];
-        bit unknown;
-        unknown = 0;
-        word_options(constant_ram[4*index + c], from, cycle, options, unknown);
-        if (!unknown && options.size() == 1) begin
-          value[32*c +: 32] = options[0];
-          known[c] = 1;
-        end else begin
-          value[32*c +: 32] = 0;
-          known[c] = 0;
-        end
-      end
-    endfunction
-
     function bit match_vertex(int thread, srf_vertex vertex, logic [31:0] word, logic [6:0] tag,
                               logic [7:0] code, logic [383:0] data, ref string text);
       vec32_t value;
@@ -1032,11 +1163,12 @@
         return 0;
       end
       for (int k = 0; k < 3; k++) begin
-        if (k == 2 && word[8]) constant_value(int'(word[7:0]), vertex.last_seen - FETCH_MARGIN, value, known);
-        else begin
-          index = (k == 0) ? int'(word[18:14]) : (k == 1) ? int'(word[13:9]) : int'(word[4:0]);
-          read_vertex(thread, index, value, known);
+        if (k == 2 && word[8]) begin
+          if (!constant_matches(int'(word[7:0]), data[383:256], text)) return 0;
+          continue;
         end
+        index = (k == 0) ? int'(word[18:14]) : (k == 1) ? int'(word[13:9]) : int'(word[4:0]);
+        read_vertex(thread, index, value, known);
         for (int c = 0; c < 4; c++)
           if (known[c] && !$isunknown(value[32*c +: 32]) && data[128*k + 32*c +: 32] !== value[32*c +: 32]) begin
             text = $sformatf("operand %0d component %0d: 0x%08h, expected 0x%08h", k, c,
@@ -1055,6 +1187,7 @@
         if (index < 28) learn_vertex(thread, index, data[128*k +: 128]);
       end
       if (!word[8] && int'(word[4:0]) < 28) learn_vertex(thread, int'(word[4:0]), data[383:256]);
+      if (word[8]) count_constant_read(int'(word[7:0]));
       if (word[8])
         for (int c = 0; c < 4; c++) begin
           index = 4 * int'(word[7:0]) + c;
--- a/tb/zomba_srf_tb.sv
+++ b/tb/zomba_srf_tb.sv
@@ -230,11 +230,17 @@
   longint      last_progress = 0;
   int          progress_mark = 0;
   longint      va_op_cycles[$];
+  vec32_t      va_op_constants[$];
   bit          collect_va_cycles = 0;
   longint      pixel_active_last = 0;
   // clk cycles from a call to apb_access to its RAM cycle, about
   int          chain_lead = 6;
 
+  // constant updates beside the workload
+  bit          constant_updates_on = 0;
+  bit          constant_traffic_done = 0;
+  int          constant_updates = 0;
+
   // background APB traffic
   bit          apb_pause = 0;
   bit          apb_background = 0;
@@ -785,7 +791,10 @@
       va_stage_tag = va_op_tag;
       va_stage_result = vertex_alu(va_op_code[4:0], va_op_data[127:0], va_op_data[255:128],
                                    va_op_data[383:256]);
-      if (collect_va_cycles) va_op_cycles.push_back(cycle);
+      if (collect_va_cycles) begin
+        va_op_cycles.push_back(cycle);
+        va_op_constants.push_back(va_op_data[383:256]);
+      end
       model.observe_vertex_op(va_op_tag, va_op_code, va_op_data);
     end
   endtask
@@ -996,7 +1005,7 @@
       end
       2: model.apb_write_end(address, data, model.address_is_ram(address) ? 2 : 1);
       3: model.apb_write_end(address, data, slverr ? 1 : 0);
-      default: model.apb_write_end(address, data, 2);
+      default: model.apb_write_end(address, data, 3);
     endcase
   endtask
 
@@ -1039,8 +1048,30 @@
     foreach (words[i]) apb_write_word(16'(((start + i) % 512) * 4), words[i]);
   endtask
 
+  function automatic logic [15:0] constant_address(int index, int component);
+    return 16'h1000 + 16'(16 * index + 4 * component);
+  endfunction
+
+  // x, y and z are held until the write of w commits the constant
   task automatic write_constant(int index, vec32_t value);
-    for (int c = 0; c < 4; c++) apb_write_word(16'h1000 + 16'(16 * index + 4 * c), value[32*c +: 32]);
+    for (int c = 0; c < 4; c++) apb_write_word(constant_address(index, c), value[32*c +: 32]);
+  endtask
+
+  // the chosen components of x, y and z in a random order
+  task automatic hold_components(int index, vec32_t value, bit [2:0] chosen = 3'b111);
+    int first;
+    int step;
+    first = rng.range(0, 2);
+    step = rng.range(1, 2);
+    for (int i = 0; i < 3; i++) begin
+      int c;
+      c = (first + step * i) % 3;
+      if (chosen[c]) apb_write_word(constant_address(index, c), value[32*c +: 32]);
+    end
+  endtask
+
+  task automatic read_constant(int index);
+    for (int c = 0; c < 4; c++) apb_read_checked(constant_address(index, c));
   endtask
 
   task automatic wait_drained(int code_before = -1);
@@ -1283,6 +1314,8 @@
   endtask
 
   // tests
+  localparam int WORKLOAD_CONSTANTS = 8;
+
   task automatic test_workload();
     logic [31:0] pixel[$];
     logic [31:0] vertex[$];
@@ -1298,7 +1331,7 @@
     vertex.delete();
     for (int i = 0; i < vertex_length; i++)
       vertex.push_back(vertex_alu_word(i % 31, i % 12, 15, (i == 0) ? 0 : 16 + (i + 5) % 12, i % 4,
-                                       16 + (i + 9) % 12, 0));
+                                       (i + 3) % WORKLOAD_CONSTANTS, 1));
     vertex.push_back(vertex_export_word(0, 16 + 3, 0));
     vertex.push_back(vertex_export_word(1, 16 + 7, 1));
     set_traffic(0, 0, 0, 0, 0, 0, 0);
@@ -1309,17 +1342,44 @@
     vf_mode = 0;
     configure_pixel(0, 1, 0, pixel);
     configure_vertex(256, vertex);
+    write_constants(WORKLOAD_CONSTANTS);
     figures_on = 1;
     raster_quads = 1200;
     vf_vertices = 100000;
+    constant_updates_on = 1;
+    fork
+      constant_traffic();
+    join_none
     while (raster_quads > 0) @(posedge clk);
     figures_on = 0;
+    constant_updates_on = 0;
+    wait (constant_traffic_done);
     vf_vertices = 0;
     wait_idle();
     final_checks();
+    $display("constant updates %0d, constant operands %0d, %0d judged, %0d of them in a commit window",
+             constant_updates, model.constant_reads, model.constant_reads_judged, model.constant_reads_in_commit);
+    if (constant_updates < 50 || model.constant_reads_judged < 10000 || model.constant_reads_in_commit < 100)
+      fail("too few constant updates or judged constant operands beside the workload");
     print_figures = 1;
   endtask
 
+  // whole updates of the constants that the workload reads, with random gaps
+  task automatic constant_traffic();
+    while (constant_updates_on) begin
+      int index;
+      vec32_t value;
+      index = rng.range(0, WORKLOAD_CONSTANTS - 1);
+      value = rng.vec32();
+      hold_components(index, value);
+      apb_write_word(constant_address(index, 3), value[127:96]);
+      constant_updates++;
+      if (rng.chance(10)) apb_read_checked(constant_address(rng.range(0, WORKLOAD_CONSTANTS - 1), rng.range(0, 3)));
+      wait_cycles(rng.range(0, 160));
+    end
+    constant_traffic_done = 1;
+  endtask
+
   // table filled to 512/R quads with the results held
   task automatic fill_table(int code);
     logic [31:0] pixel[$];
@@ -1916,6 +1976,7 @@
       for (int c = 0; c < 4; c++) apb_read_checked(16'h1000 + 16'(16 * index + 4 * c));
     end
     wait_idle();
+    commit_against_picks();
 
     // a program write meets vertex prefetch of the same word
     set_traffic(0, 0, 0, 0, 0, 0, 0);
@@ -1940,6 +2001,135 @@
     final_checks();
   endtask
 
+  // every instruction of the running threads reads constant k while it is updated. A commit takes
+  // two cycles without a pick, so the last beat with the old constant and the first with the new
+  // one are at least three cycles apart, and at most one idle cycle of the round robin more for
+  // each thread below four. No other gap grows beyond the round robin's own.
+  task automatic commit_against_picks();
+    logic [31:0] vertex[$];
+    vec32_t versions[$];
+    vec32_t value;
+    int k;
+    int j;
+    int lanes;
+    int commits;
+    int widest;
+    k = 77;
+    j = 78;
+    lanes = (model.threads < 4) ? model.threads : 4;
+    set_traffic(0, 0, 0, 0, 0, 0, 0);
+    write_constant(k, rng.vec32());
+    vertex.delete();
+    vertex.push_back(vertex_alu_word(2, 0, 15, 0, 1, k, 1));
+    for (int i = 1; i < 200; i++)
+      vertex.push_back(vertex_alu_word(1 + i % 29, i % 12, 15, 16 + (i + 3) % 12, i % 16, k, 1));
+    vertex.push_back(vertex_export_word(0, 16, 1));
+    configure_vertex(232, vertex);
+    vf_mode = 0;
+    for (int round = 0; round < 10; round++) begin
+      if (round % 2 == 0) begin
+        wait_idle();
+        vf_vertices = model.threads;
+        wait_cycles(60);
+      end
+      versions.delete();
+      versions.push_back(model_constant(k));
+      va_op_cycles.delete();
+      va_op_constants.delete();
+      collect_va_cycles = 1;
+      wait_cycles(rng.range(0, 20));
+      commits = 1;
+      case (round % 5)
+        // whole update
+        0: begin
+          value = rng.vec32();
+          hold_components(k, value);
+          apb_write_word(constant_address(k, 3), value[127:96]);
+        end
+
+        // w with some components not written
+        1: begin
+          value = rng.vec32();
+          hold_components(k, value, 3'(rng.range(1, 6)));
+          apb_write_word(constant_address(k, 3), value[127:96]);
+        end
+
+        // held components of k committed by a write to j, then j's own commit
+        2: begin
+          hold_components(k, rng.vec32(), 3'(rng.range(1, 7)));
+          apb_write_word(constant_address(j, rng.range(0, 2)), rng.next());
+          versions.push_back(model_constant(k));
+          apb_write_word(constant_address(j, 3), rng.next());
+          commits = 2;
+        end
+
+        // back-to-back updates of k
+        3: begin
+          write_constant(k, rng.vec32());
+          versions.push_back(model_constant(k));
+          write_constant(k, rng.vec32());
+          commits = 2;
+        end
+
+        // w alone
+        default: apb_write_word(constant_address(k, 3), rng.next());
+      endcase
+      if (versions.size() == 1 || round % 5 == 3) versions.push_back(model_constant(k));
+      wait_cycles(30);
+      collect_va_cycles = 0;
+      check_commit_gaps(versions, commits, lanes, round);
+    end
+    wait_idle();
+  endtask
+
+  // the committed constant as the model holds it
+  function automatic vec32_t model_constant(int index);
+    vec32_t value;
+    for (int c = 0; c < 4; c++) value[32*c +: 32] = model.constant_ram[4*index + c].value;
+    return value;
+  endfunction
+
+  task automatic check_commit_gaps(vec32_t versions[$], int commits, int lanes, int round);
+    int seen;
+    int wide;
+    seen = 0;
+    wide = 0;
+    if (va_op_cycles.size() < 20) begin
+      fail($sformatf("commit round %0d: only %0d vertex beats while constant k was updated", round,
+                     va_op_cycles.size()));
+      return;
+    end
+    for (int i = 0; i < va_op_cycles.size(); i++) begin
+      int version;
+      longint gap;
+      version = -1;
+      foreach (versions[v]) if (va_op_constants[i] === versions[v]) version = v;
+      if (version < 0) begin
+        fail($sformatf("commit round %0d: beat at cycle %0d reads 0x%032h, no version of the constant",
+                       round, va_op_cycles[i], va_op_constants[i]));
+        return;
+      end
+      gap = (i == 0) ? 1 : va_op_cycles[i] - va_op_cycles[i - 1];
+      if (gap > 5 - lanes) wide++;
+      if (version < seen)
+        fail($sformatf("commit round %0d: beat at cycle %0d reads version %0d after version %0d", round,
+                       va_op_cycles[i], version, seen));
+      else if (version > seen) begin
+        if (version != seen + 1)
+          fail($sformatf("commit round %0d: version %0d never read", round, seen + 1));
+        if (gap < 3 || gap > 7 - lanes)
+          fail($sformatf("commit round %0d: %0d cycles between the last beat before a commit and the first after it, expected 3 to %0d",
+                         round, gap, 7 - lanes));
+        seen = version;
+      end
+    end
+    if (seen != versions.size() - 1)
+      fail($sformatf("commit round %0d: the last version read is %0d of %0d", round, seen, versions.size() - 1));
+    if (wide > commits)
+      fail($sformatf("commit round %0d: %0d gaps wider than the round robin's for %0d commits", round, wide,
+                     commits));
+  endtask
+
   // chain with program accesses aimed at its prefetch
   task automatic aimed_chain(int start, int length, bit write);
     longint write_from[int];
@@ -2079,6 +2269,7 @@
       if (rng.chance(50)) apb_read_checked(address);
     end
     for (int i = 0; i < 40; i++) apb_read_checked(16'h1000 + 16'(4 * rng.range(0, 1023)));
+    for (int i = 0; i < 8; i++) commit_cases(rng.range(0, 127), rng.range(128, 255));
 
     // back to back with mixed directions
     for (int i = 0; i < 60; i++) begin
@@ -2094,6 +2285,51 @@
     final_checks();
   endtask
 
+  // outcomes of the constant commit on constants k and j, read back at once after each write
+  task automatic commit_cases(int k, int j);
+    vec32_t value;
+
+    // a second write of a held component replaces the first, and w commits only what is held
+    write_constant(k, rng.vec32());
+    value = rng.vec32();
+    apb_write_word(constant_address(k, 1), rng.next());
+    read_constant(k);
+    apb_write_word(constant_address(k, 1), value[63:32]);
+    apb_write_word(constant_address(k, 3), value[127:96]);
+    read_constant(k);
+
+    // components held for k are committed on their own by a write of another constant
+    write_constant(j, rng.vec32());
+    hold_components(k, rng.vec32(), 3'b101);
+    apb_write_word(constant_address(j, 1), rng.next());
+    read_constant(k);
+    read_constant(j);
+    apb_write_word(constant_address(j, 3), rng.next());
+    read_constant(j);
+
+    // a w write for another constant commits the held components first, then w alone
+    hold_components(k, rng.vec32(), 3'(rng.range(1, 7)));
+    apb_write_word(constant_address(j, 3), rng.next());
+    read_constant(k);
+    read_constant(j);
+
+    // w alone, and back-to-back updates, the second of the same constant
+    apb_write_word(constant_address(k, 3), rng.next());
+    write_constant(j, rng.vec32());
+    write_constant(k, rng.vec32());
+    write_constant(k, rng.vec32());
+    read_constant(k);
+    read_constant(j);
+
+    // accesses set up in the first pclk cycle after the commit's apb_ready
+    hold_components(j, rng.vec32());
+    apb_write_word(constant_address(j, 3), rng.next());
+    apb_write_word(constant_address(k, 0), rng.next());
+    read_constant(j);
+    apb_write_word(constant_address(k, 3), rng.next());
+    read_constant(k);
+  endtask
+
   task automatic read_drops(output logic [31:0] pixel, output logic [31:0] vertex);
     bit valid;
     apb_read_word(DROP_PIXEL, pixel, valid);
@@ -2298,9 +2534,32 @@
     raster_quads = 0;
     vf_vertices = 0;
     wait_idle();
+    for (int i = 0; i < 4; i++) held_at_reset(40 + i, 0);
     final_checks();
   endtask
 
+  // components held when rst_n (lost) or presetn (kept) falls, then the constant's w write, or
+  // a write to the next constant that commits them
+  task automatic held_at_reset(int index, bit apb_side);
+    write_constant(index, rng.vec32());
+    hold_components(index, rng.vec32(), (apb_side || rng.chance(50)) ? 3'b111 : 3'(rng.range(1, 6)));
+    off_edge();
+    if (apb_side) begin
+      presetn = 0;
+      #(presetn_minimum);
+      presetn = 1;
+    end else
+      reset_pulse(rst_minimum);
+    repeat (8) @(posedge pclk);
+    read_constant(index);
+    if (rng.chance(50)) begin
+      apb_write_word(constant_address(index + 1, rng.range(0, 3)), rng.next());
+      read_constant(index);
+    end
+    apb_write_word(constant_address(index, 3), rng.next());
+    read_constant(index);
+  endtask
+
   // presetn alone in each cycle of an APB transfer, with an access in the first pclk cycle after.
   // past_close is set when presetn fell only after the write and its handshake had ended.
   task automatic presetn_in_transfer(int offset, logic [15:0] address, output bit past_close);
@@ -2399,12 +2658,15 @@
     raster_quads = 100000;
     vf_vertices = 100000;
     for (int k = 0; k < 2 * PCLK_OFFSETS; k++) begin
-      address = (k % 2 == 0) ? 16'(4 * (TRIAL_WORD + k)) : 16'h1000 + 16'(4 * (512 + 7 * k));
+      address = (k % 2 == 0) ? 16'(4 * (TRIAL_WORD + k)) : constant_address(128 + k / 2, 3);
+      if (k % 2 == 1) hold_components(128 + k / 2, rng.vec32());
       presetn_in_transfer(k / 2, address, past);
+      if (k % 2 == 1) read_constant(128 + k / 2);
       past_close[k % 2] += int'(past);
       wait_cycles(rng.range(5, 40));
     end
     check_offsets(past_close, "presetn in a RAM write");
+    for (int i = 0; i < 4; i++) held_at_reset(200 + 2 * i, 1);
 
     // registers, with the sources paused
     raster_quads = 0;
@@ -2550,8 +2812,10 @@
     fill_program();
     scan_constants();
     for (int k = 0; k < 2 * CLK_OFFSETS; k++) begin
-      rst_in_transfer(k / 2, (k % 2 == 0) ? 16'(4 * (TRIAL_WORD + k)) : 16'h1000 + 16'(4 * (512 + 6 * k)), 0,
+      if (k % 2 == 1) hold_components(128 + k / 2, rng.vec32());
+      rst_in_transfer(k / 2, (k % 2 == 0) ? 16'(4 * (TRIAL_WORD + k)) : constant_address(128 + k / 2, 3), 0,
                       past);
+      if (k % 2 == 1) read_constant(128 + k / 2);
       past_alone[k % 2] += int'(past);
       wait_cycles(rng.range(5, 40));
     end
@@ -2559,8 +2823,10 @@
 
     // both resets together in each clk cycle of a RAM write
     for (int k = 0; k < 2 * CLK_OFFSETS; k++) begin
+      if (k % 2 == 1) hold_components(160 + k / 2, rng.vec32());
       rst_in_transfer(k / 2, (k % 2 == 0) ? 16'(4 * (TRIAL_WORD + 2 * CLK_OFFSETS + k))
-                                          : 16'h1000 + 16'(4 * (515 + 6 * k)), 1, past);
+                                          : constant_address(160 + k / 2, 3), 1, past);
+      if (k % 2 == 1) read_constant(160 + k / 2);
       past_both[k % 2] += int'(past);
       wait_cycles(rng.range(5, 40));
     end
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -22,6 +22,8 @@
 
 A register that was never written in the model, or that holds an unknown (X) value, is unknown. Its first read sets it to the value seen, so reads of stale RAM contents and of the vertex flop file after a reset are accepted but not judged. A vertex constant that was never written is learned in the same way from the first vertex instruction that reads it, and later reads are judged against it. A RAM word written over APB keeps its old value as a second choice from the start of the access to its end. A fetch made in that interval may see either word, and a read that follows an access with an open outcome (see the reset runs) picks the value.
 
+Constants follow the constant commit (Interface, Constant commit). The model keeps the hold buffer, an index and x, y and z with their held flags, and changes no constant word at a write of x, y or z. The words of a commit enter the second-choice interval only during the access that causes it, which is the w write of the constant or the write to another constant that commits the held components first. APB reads of a constant are judged against the RAM word, so held components must stay invisible. The words of one commit carry its number, and a vertex instruction must read all of them from one side of it: each component seen is matched against the new word (from the start of the access) and the old word (up to four cycles after ``apb_ready``, since the constant is read at the pick before the operand beat), and the components of one commit must agree. A reset of the ``clk`` domain clears the held flags, and a commit that it cuts leaves each of its words open alone. A write abandoned by ``presetn`` leaves its commit open and its components held, because a later commit writes the same words whether or not the first one was done.
+
 Neighbour models
 ----------------
 
@@ -62,55 +64,55 @@
      - cycles
      - seconds
    * - ``workload``
-     - sustained pixel and vertex traffic without stalls at R = 4, the two throughput figures, and the activity for power
-     - 19,400
-     - 1.6
+     - sustained pixel and vertex traffic without stalls at R = 4, with whole updates of the eight constants that every vertex instruction reads, the two throughput figures, and the activity for power
+     - 20,000
+     - 4.2
    * - ``stalls``
      - the quad table filled to 512/R quads at each R while the ALU results are held, with ``rq_ready`` staying low only once the last slot is taken and ``PIXEL_STATUS`` counting every quad; a second result right after the first for each of the 128 quads at R = 4; the pick order checked against the round robin over 1,190 instructions; ``tx_req_ready`` and then ``rop_ready`` held low until pixel issue stops, then opened (model counterexample 5); random and long stalls on ``rop_ready``, ``tx_req_ready`` and ``vo_ready`` with gaps on every input, at R = 8 and 16 (design review finding 6)
      - 35,100
-     - 2.6
+     - 6.8
    * - ``texture``
      - texture-heavy programs, returns out of order at latencies of 1 to 300 cycles, resume in request order, at least 50 returns offered in the cycle after a take and refused; a stream of instructions with src2 from 24 quads with a result every two cycles, into which one texel and then six texels are released (model counterexamples 4 and 6); the resume time after the return at the head of the resequencing queue, for all 128 slots at R = 4 and on both parities of the take edge
      - 44,500
-     - 3.1
+     - 8.3
    * - ``export``
      - export-next set, missing and set at random, and a held old quad whose younger quads take lower slots and wait for it at their exports (design review finding 4); the oldest of three quads held with and without the export-next bit (model counterexamples 1 and 2); younger quads' exports fetched one by one while the ROP buffer is full
      - 39,600
-     - 2.6
+     - 7.0
    * - ``regs``
      - registers per quad changed six times under traffic: refused ``PIXEL_RESUME``, input closing at a quad boundary, drain, program load (every other time over the old program) and resume while the rasterizer and vertex traffic keep going, a second ``PIXEL_REGS`` write while drained, and ``PIXEL_STATUS`` showing the old code until the resume and the new code after it (design review finding 8)
      - 24,700
-     - 1.9
+     - 5.0
    * - ``vertex``
-     - one thread's dependent chain issuing every four cycles, the same with program reads and then program writes aimed at the word that the thread prefetches, several threads exporting several registers each, constants, constant writes under traffic, a program word rewritten while threads prefetch it (design review findings 1, 3 and 11)
-     - 18,000
-     - 1.1
+     - one thread's dependent chain issuing every four cycles, the same with program reads and then program writes aimed at the word that the thread prefetches, several threads exporting several registers each, constants, constant writes under traffic, ten constant commits against the picks of threads that read the constant in every instruction, a program word rewritten while threads prefetch it (design review findings 1, 3 and 11)
+     - 27,200
+     - 5.0
    * - ``apb``
-     - register map, read-only and unmapped addresses, ignored address bits, every program word, constants
-     - 23,100
-     - 1.4
+     - register map, read-only and unmapped addresses, ignored address bits, every program word, constants, eight rounds of the constant commit's outcomes read back at once
+     - 35,900
+     - 6.1
    * - ``drops``
      - stale ALU results, lone result beats, stale texture returns and vertex results while idle and beside traffic, a second result right after the first for the same tag, a second texel for quads that wait on the ALU (model counterexample 3), exact counts, clearing writes, a clearing write meeting a stream of drops
      - 4,700
-     - 0.4
+     - 0.9
    * - ``reset_clk``
-     - ``rst_n`` released alone at its minimum length at power-up, with ``presetn`` held 40 to 200 ns longer, and every register read; ``rst_n`` alone at its minimum length in traffic four times and once for 2 us, accesses on every interface in the first cycle after, register and drop counter values after reset, RAM contents kept (design review finding 7)
-     - 21,500
-     - 1.8
+     - ``rst_n`` released alone at its minimum length at power-up, with ``presetn`` held 40 to 200 ns longer, and every register read; ``rst_n`` alone at its minimum length in traffic four times and once for 2 us, accesses on every interface in the first cycle after, register and drop counter values after reset, RAM contents kept (design review finding 7); held constant components lost at ``rst_n``
+     - 22,300
+     - 4.7
    * - ``reset_pclk``
-     - ``presetn`` released alone at its minimum length at power-up and every register read; ``presetn`` alone at its minimum length in each of the first 18 ``pclk`` cycles of a write to a program word and to a constant under traffic and to registers, with an access in the first ``pclk`` cycle after, then every program word, register and constant read back; ``test_mode`` high with ``presetn`` during an access and ``rst_n`` in traffic
-     - 32,200
-     - 2.0
+     - ``presetn`` released alone at its minimum length at power-up and every register read; ``presetn`` alone at its minimum length in each of the first 18 ``pclk`` cycles of a write to a program word and to a constant's w with x, y and z held under traffic and to registers, held constant components kept across ``presetn``, with an access in the first ``pclk`` cycle after, then every program word, register and constant read back; ``test_mode`` high with ``presetn`` during an access and ``rst_n`` in traffic
+     - 36,100
+     - 6.7
    * - ``reset_both``
-     - both resets at their minimum lengths from power-up (random start state) and every register read, both together in traffic, then ``rst_n`` alone and both resets together in each of the first 32 ``clk`` cycles of a write to a program word and to a constant, then every program word, register and constant read back
-     - 50,600
-     - 3.3
+     - both resets at their minimum lengths from power-up (random start state) and every register read, both together in traffic, then ``rst_n`` alone and both resets together in each of the first 32 ``clk`` cycles of a write to a program word and to a constant's w with x, y and z held, then every program word, register and constant read back
+     - 59,000
+     - 10.8
    * - ``random``
      - four phases of random programs, registers per quad, inputs, stalls, latencies and APB traffic
-     - 14,600
-     - 1.0
+     - 11,600
+     - 2.1
 
-The seconds were measured in Verilator on this machine, one run at a time, with the seeds listed in ``design.json``, and all twelve runs take about 24 s together. ``+saturate=N`` adds N drops of each kind to the ``drops`` run and checks that the counters stop at 0xFFFF. With N = 65600 that adds about 9 s, so the listed runs leave it out.
+The seconds were measured in Verilator on this machine, one run at a time, with the seeds listed in ``design.json``, while other jobs shared the machine, and all twelve runs took 68 s together. The six runs that the constant commit left unchanged took 30 s there against 11.6 s on an idle machine, so the whole bench is estimated at about 26 s on an idle machine. ``+saturate=N`` adds N drops of each kind to the ``drops`` run and checks that the counters stop at 0xFFFF. With N = 65600 that adds about 9 s, so the listed runs leave it out.
 
 Directed cases
 --------------
@@ -129,7 +131,47 @@
 
 In ``export``, the oldest of three quads has its first result held until the two younger quads have issued every instruction before their exports, with the export-next bit set and with it missing. The held quad must export first, and all three within 120 cycles of the release. With ``rop_ready`` held, the depth of the export buffer is found from the quads that leave the table, the buffer is filled, and the next quad's first result is held. Thirty-two younger quads then arrive one every 24 cycles and run 24 ALU instructions and an export, without the export-next bit, so they reach their exports one at a time while the others keep pixel issue busy. Each of them must issue every instruction before its export within 5000 cycles. An export that is not the oldest is dropped at the cost of one issue slot, so while 20 of them are parked, the issue slots without an ALU instruction may exceed 20 by at most four.
 
-The reset runs first give every program word a known value over APB and run a vertex program that reads each constant once. Each reset case writes a word that no other case writes and reads it back, and every program word, register and constant is read back at the end, the constants through the vertex program again. The model accepts the old or the new value of the written word and no change elsewhere. A write takes about 15 to 19 ``clk`` cycles from its setup phase to ``apb_ready``, and the request and acknowledge handshake behind it closes up to three ``pclk`` cycles later. The offsets (32 ``clk`` cycles in ``reset_both``, 18 ``pclk`` cycles in ``reset_pclk``) therefore run past that point, and each loop fails unless the reset came at least four ``pclk`` cycles after ``apb_ready`` of an undisturbed write at one offset or more, for a program word and for a constant alike. With ``presetn`` low as well most of the writes are abandoned on the APB side and their outcome is left open. In ``reset_pclk``, ``test_mode`` is then raised. APB accesses must complete, ``apb_ready`` must be low while ``presetn`` is low, every valid and ready output must be low from the first ``clk`` edge after ``rst_n`` falls, and ``rq_ready`` and ``vf_ready`` must be high at the second edge after it rises.
+The reset runs first give every program word a known value over APB and run a vertex program that reads each constant once. Each reset case writes a word that no other case writes and reads it back, and every program word, register and constant is read back at the end, the constants through the vertex program again. The model accepts the old or the new value of the written word and no change elsewhere. A constant case first holds x, y and z of its own constant, so the reset falls in each cycle of the w write and of the commit behind it, and all four components are read back after it. A write takes about 15 to 19 ``clk`` cycles from its setup phase to ``apb_ready``, and the request and acknowledge handshake behind it closes up to three ``pclk`` cycles later. The offsets (32 ``clk`` cycles in ``reset_both``, 18 ``pclk`` cycles in ``reset_pclk``) therefore run past that point, and each loop fails unless the reset came at least four ``pclk`` cycles after ``apb_ready`` of an undisturbed write at one offset or more, for a program word and for a constant alike. With ``presetn`` low as well most of the writes are abandoned on the APB side and their outcome is left open. In ``reset_pclk``, ``test_mode`` is then raised. APB accesses must complete, ``apb_ready`` must be low while ``presetn`` is low, every valid and ready output must be low from the first ``clk`` edge after ``rst_n`` falls, and ``rq_ready`` and ``vf_ready`` must be high at the second edge after it rises.
+
+The constant commit is checked at the ports as follows.
+
+.. list-table::
+   :header-rows: 1
+
+   * - case
+     - run
+     - check
+   * - w with some of x, y and z not written, and a held component written twice
+     - ``apb``, ``vertex``
+     - only the held components (the second value) and w change
+   * - a component write to another constant while components are held
+     - ``apb``, ``vertex``, ``reset_clk``, ``reset_pclk``
+     - the held components are committed without w, and the new one is held
+   * - a w write to another constant while components are held
+     - ``apb``
+     - the held components are committed, then w alone
+   * - an APB read of a constant with held components
+     - ``apb`` and every run that reads constants back
+     - the RAM word, never the held one
+   * - back-to-back updates, of two constants and of one constant twice
+     - ``apb``, ``vertex``, ``workload``
+     - each w commits its own constant
+   * - an APB access set up in the first ``pclk`` cycle after the commit's ``apb_ready``
+     - ``apb``
+     - the read returns the committed word, and the write is held and committed later
+   * - ``rst_n`` with components held, and in each ``clk`` cycle of a w write
+     - ``reset_clk``, ``reset_both``
+     - held components are lost, a cut commit leaves each of its words old or new, no other word changes
+   * - ``presetn`` with components held, and in each ``pclk`` cycle of a w write
+     - ``reset_pclk``
+     - held components are kept and committed by the next w or by a write to the next constant
+   * - a commit against the vertex picks
+     - ``vertex``
+     - no pick in the commit's two cycles, a pick right before and right after, and no other gap
+
+In ``vertex``, the running threads read one constant in every instruction while it is updated ten times: whole updates, w with some components not written, held components committed by a write to another constant (which then commits its own), two updates back to back and w alone. Each operand beat must carry one version of the constant, in order, and no version may be skipped. Between the last beat of one version and the first of the next the commit's two cycles take no pick, so they are three cycles apart, and at most 7 - min(n, 4) cycles apart, which allows for the idle turns of the round robin with fewer than four threads. Any other gap between beats may not exceed the round robin's own 5 - min(n, 4) cycles more often than there are commits in the round, so a write of x, y or z must not delay a pick.
+
+The ``workload`` run is the sustained case. Every ALU instruction of its vertex program reads one of eight constants, and whole updates of those constants (x, y and z in a random order, then w) are written at gaps of 0 to 160 cycles for the whole run, with an APB read of a constant after one update in ten. The model judges every constant operand against the committed constant, and the run prints the number of updates and of judged operands and fails with fewer than 50 updates, 10,000 judged operands or 100 judged inside a commit's interval.
 
 After each reset of the ``clk`` domain in traffic, the rasterizer and the vertex fetch offer a beat from the first edge after ``rst_n`` rises without gaps, and both beats must be taken at the fifth or sixth edge, which allows for a sample lost in the synchronizer. A stale ALU result, texture return and vertex result are offered in the first cycle after the third edge, and an APB access is set up at the first ``pclk`` edge after it. After each ``presetn`` in ``reset_pclk``, an APB access must be set up at the first ``pclk`` edge after the release.
 
@@ -168,7 +210,7 @@
 
 ``FIGURE pixel_issue_pct`` counts quad instructions (``pa_op`` beats 0, texture requests and ROP transfers) over the cycles in which at least 32 quads hold a complete input and have not yet reached the ROP, and divides by half the number of those cycles. The workload program has seven instructions (five ALU, one texture, one export) and two input beats.
 
-``FIGURE vertex_issue_pct`` counts vertex instructions (``va_op`` beats and ``vo`` transfers) over the cycles in which at least n vertices (n from ``ID``) have had their last input beat accepted and have not yet sent the output marked ``vo_last``, and divides by min(n, 4)/4 of those cycles. Each vertex pays its first fetch after the load, and the window keeps a thread for the few cycles between the pick of its last export and the transfer, so the figure depends on program length. The workload program has 60 ALU instructions and two exports. With 40 the figure is 95.1%, with 100 it is 98.0%.
+``FIGURE vertex_issue_pct`` counts vertex instructions (``va_op`` beats and ``vo`` transfers) over the cycles in which at least n vertices (n from ``ID``) have had their last input beat accepted and have not yet sent the output marked ``vo_last``, and divides by min(n, 4)/4 of those cycles. Each vertex pays its first fetch after the load, and the window keeps a thread for the few cycles between the pick of its last export and the transfer, so the figure depends on program length. The workload program has 60 ALU instructions, each reading one of the eight updated constants, and two exports. Each commit takes two pick cycles, so the updates cost about one point of the figure.
 
 Build and run
 -------------
@@ -253,7 +295,7 @@
    * - a sustained workload that measures the stated throughput (Verification and sign-off)
      - ``workload``: ``FIGURE pixel_issue_pct`` and ``FIGURE vertex_issue_pct``, held to at least 95 by the sign-off's goals
      - ``make bench``, or ``bench +test=workload``
-     - passes: ``pixel_issue_pct`` 99.27, ``vertex_issue_pct`` 97.83
+     - passes: ``pixel_issue_pct`` 99.09, ``vertex_issue_pct`` 96.64 with 110 constant updates
    * - the activity for power (Verification and sign-off)
      - ``workload``, read by the sign-off's power check
      - ``signoff run`` on a routed layout
@@ -265,7 +307,7 @@
    * - coverage (Verification and sign-off)
      - the sign-off's coverage check on every listed run, at least 90% of lines and branches
      - ``make bench``
-     - passes: 1,045 of 1,045 lines and 362 of 362 branches
+     - passes: 1,067 of 1,067 lines and 370 of 370 branches
    * - mutants (Verification and sign-off)
      - the sign-off's mutant check, at least 26 of 30 drawn mutants and 14 of 20 in control logic caught
      - ``make bench``
@@ -301,7 +343,7 @@
 
 The power check and the gate-level runs need a layout, so they are run with the flow and not with the bench.
 
-On the present RTL the sign-off's mutant draw is caught in all 30 cases and in all 20 of the control logic, and the listed runs reach all 1,045 lines and 362 branches that coverage counts. The mutant of the draw that holds ``texel_written_hit`` of slot 13 at 0 in the resume term of ``srf_quad_group`` delays that slot's resume by one cycle, and the resume case of ``texture`` fails on it with 19 cycles from an even take.
+On the present RTL the sign-off's mutant draw is caught in all 30 cases and in all 20 of the control logic, and the listed runs reach all 1,067 lines and 370 branches that coverage counts. The draw holds ``texel_written_hit`` of slot 13 at 0 in the resume term of ``srf_quad_group``, which delays that slot's resume by one cycle, and the resume case of ``texture`` fails on it. One mutant of the draw lies in the constant commit (the follow-on commit after a flush, held at 0), and ``reset_clk`` catches it.
 
 Not checked
 -----------
@@ -311,7 +353,10 @@
 - The issue-to-port latencies (beat 1 within five cycles of issue, the one-cycle vertex operand read), which need the issue cycle.
 - The resume time after a texture return while other quads are eligible or the write-back queue holds results, for which the Specification gives no bound.
 - The lowest-free-thread rule for vertex loads, and the lowest-free-slot rule for quads that arrive while an earlier quad has not yet shown its first instruction.
-- ``tx_ret_ready`` falling while the write-back queue holds its threshold, and the one-cycle pick delay of a constant write.
+- ``tx_ret_ready`` falling while the write-back queue holds its threshold, and the one-cycle pick delay of a constant read.
+- A constant word keeps one second choice, so an instruction whose pick interval meets two commits of the same constant would be judged against the later one only. Commits of one constant are at least one APB access apart and the interval is four cycles, so this does not arise in the listed runs.
+- A write of x, y or z to a constant other than the held one that is abandoned by ``presetn`` without a reset of the ``clk`` domain is not modelled: the model keeps the old held components and drops the new one. No run makes that case.
+- The model lets an instruction see the new constant from the setup phase of the write that commits it, so a commit done early in the access is not caught. The ``vertex`` run's gap check bounds where the commit falls between picks.
 - ``scan_en`` and the scan chains in the main testbench. ``test_mode`` is checked there only for its bypass of the reset synchronizers; the chains are shifted by the scan shift run above.
 - Counter saturation in the listed runs (see above).
 - Accesses within four ``pclk`` cycles of an edge of the ``clk`` domain's reset are accepted with either outcome, as the specification allows. An access under way as the domain enters reset is also accepted without ``apb_slverr``, and its effect on a RAM word is left open until the word is read back.
