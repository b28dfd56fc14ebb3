package srf_model_pkg;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // a fetch may have been made this many cycles before the observation that
  // precedes it, because prefetch and pick run ahead of the ports
  localparam int FETCH_MARGIN = 8;

  // a constant is read at the pick, a few cycles before its operand beat is seen
  localparam int CONSTANT_MARGIN = 4;

  typedef logic [95:0]  vec24_t;
  typedef logic [127:0] vec32_t;
  typedef logic [63:0]  vec16_t;

  typedef struct {
    logic [31:0] value;
    logic [31:0] previous;
    bit          known;
    bit          previous_known;
    longint      change_from;
    longint      change_to;
  } ram_word_t;

  typedef struct {
    logic [31:0] value;
    logic [31:0] other;
    bit          other_valid;
  } register_t;

  // random numbers
  class srf_random;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0] ^ state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      if (high <= low) return low;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function vec24_t vec24();
      return {next()[23:0], next()[23:0], next()[23:0], next()[23:0]};
    endfunction

    function vec32_t vec32();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // number formats
  function automatic logic [23:0] fp16_to_fp24(logic [15:0] half);
    logic       sign;
    logic [4:0] exponent;
    logic [9:0] mantissa;
    logic [31:0] shifted;
    int leading;
    sign = half[15];
    exponent = half[14:10];
    mantissa = half[9:0];
    if (exponent == 0 && mantissa == 0) return {sign, 23'd0};
    if (exponent == 31) return {sign, 7'h7F, mantissa, 6'd0};
    if (exponent != 0) return {sign, 7'(exponent + 48), mantissa, 6'd0};
    leading = 9;
    while (!mantissa[leading]) leading--;
    shifted = 32'(mantissa) << (16 - leading);
    return {sign, 7'(leading + 39), shifted[15:0]};
  endfunction

  function automatic logic [15:0] fp24_to_fp16(logic [23:0] value);
    logic        sign;
    logic [6:0]  exponent;
    logic [15:0] mantissa;
    sign = value[23];
    exponent = value[22:16];
    mantissa = value[15:0];
    if (exponent == 127) return (mantissa == 0) ? {sign, 5'd31, 10'd0} : {sign, 5'd31, 10'h200};
    if (exponent >= 79) return {sign, 5'd31, 10'd0};
    if (exponent >= 49) return {sign, 5'(exponent - 48), mantissa[15:6]};
    return {sign, 15'd0};
  endfunction

  function automatic vec16_t vec24_to_vec16(vec24_t value);
    vec16_t result;
    for (int c = 0; c < 4; c++) result[16*c +: 16] = fp24_to_fp16(value[24*c +: 24]);
    return result;
  endfunction

  function automatic vec24_t vec16_to_vec24(vec16_t value);
    vec24_t result;
    for (int c = 0; c < 4; c++) result[24*c +: 24] = fp16_to_fp24(value[16*c +: 16]);
    return result;
  endfunction

  // neighbour functions
  function automatic logic [31:0] mix32(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [23:0] rotate24(logic [23:0] value, int amount);
    logic [47:0] doubled;
    doubled = {value, value} << (amount % 24);
    return doubled[47:24];
  endfunction

  function automatic vec24_t pixel_alu(logic [7:0] opcode, vec24_t a, vec24_t b, vec24_t c);
    vec24_t result;
    for (int k = 0; k < 4; k++)
      result[24*k +: 24] = (a[24*k +: 24] ^ rotate24(b[24*k +: 24], int'(opcode[4:0]) + 1))
                           + c[24*k +: 24] + ({16'd0, opcode} * 24'h010101);
    return result;
  endfunction

  function automatic vec16_t texel(logic [71:0] coord, logic [3:0] sampler);
    vec16_t result;
    logic [31:0] seed;
    logic [31:0] hash;
    logic [15:0] value;
    seed = mix32({8'd0, coord[23:0]} ^ mix32({8'd0, coord[47:24]} ^ mix32({sampler, 4'd0, coord[71:48]})));
    for (int c = 0; c < 4; c++) begin
      hash = mix32(seed + 32'(c));
      value = hash[15:0];
      case (hash[20:18])
        0: value[14:0] = 0;
        1: value[14:10] = 0;
        2: value = {value[15], 5'd31, 10'd0};
        3: value = {value[15], 5'd31, value[9:0] | 10'h001};
        default: if (value[14:10] == 0 || value[14:10] == 31) value[14:10] = 5'd15;
      endcase
      result[16*c +: 16] = value;
    end
    return result;
  endfunction

  function automatic logic [31:0] rotate32(logic [31:0] value, int amount);
    logic [63:0] doubled;
    doubled = {value, value} << (amount % 32);
    return doubled[63:32];
  endfunction

  function automatic vec32_t vertex_alu(logic [4:0] opcode, vec32_t a, vec32_t b, vec32_t c);
    vec32_t result;
    for (int k = 0; k < 4; k++)
      result[32*k +: 32] = (a[32*k +: 32] + rotate32(b[32*k +: 32], int'(opcode) + k + 1))
                           ^ c[32*k +: 32] ^ (32'h9E37_79B9 * (32'(opcode) + 1));
    return result;
  endfunction

  // instruction words
  function automatic logic [31:0] pixel_alu_word(int opcode, int dst, int mask, int src0, int src1,
                                                 int src2, bit has_src2, bit export_next = 0,
                                                 bit reserved_kind = 0);
    return {reserved_kind ? 2'd3 : 2'd0, export_next, has_src2, 4'(mask), 4'(dst), 4'(src2),
            4'(src1), 4'(src0), 8'(opcode)};
  endfunction

  function automatic logic [31:0] pixel_texture_word(int opcode, int dst, int mask, int src0,
                                                     bit export_next = 0);
    return {2'd1, export_next, 1'b0, 4'(mask), 4'(dst), 8'd0, 4'(src0), 8'(opcode)};
  endfunction

  function automatic logic [31:0] pixel_export_word(int src0);
    return {2'd2, 18'd0, 4'(src0), 8'd0};
  endfunction

  function automatic logic [31:0] vertex_alu_word(int opcode, int dst, int mask, int src0, int src1,
                                                  int third, bit constant);
    return {5'(opcode), 4'(dst), 4'(mask), 5'(src0), 5'(src1), constant, 8'(third)};
  endfunction

  function automatic logic [31:0] vertex_export_word(int output_reg, int src0, bit last);
    return {5'd31, 4'(output_reg), 3'd0, last, 5'(src0), 14'd0};
  endfunction

  // one quad of the pixel half
  class srf_quad;
    int          number;
    logic [31:0] header;
    int          registers;
    int          beats_total;
    int          beats_taken;
    int          start;
    vec24_t      value[4][16];
    bit [3:0]    known[16];
    int          pc;
    int          slot = -1;
    bit          complete;
    bit          ended;
    longint      last_seen;
    bit          waiting_result;
    bit          waiting_return;
    bit          returned;
    bit          after_texture;
    bit          check_slot;
    bit [127:0]  slot_candidates;
    int          instructions;
    int          texture_tag = -1;
    int          texture_instruction = -1;
  endclass

  // one vertex
  class srf_vertex;
    int          number;
    logic [3:0]  beat_reg[$];
    vec32_t      beat_data[$];
    bit          loaded;
    int          start;
    int          start_options[$];
    int          thread = -1;
    int          pc;
    bit          exports_done;
    longint      last_seen;
    logic [3:0]  out_reg[$];
    vec32_t      out_data[$];
    bit [3:0]    out_known[$];
    bit          out_last[$];
    int          instructions;
  endclass

  class srf_model;
    // settings and counts
    int          threads = 4;
    int          errors;
    int          error_limit = 20;
    longint      cycle;

    // memories
    ram_word_t   program_ram[512];
    ram_word_t   constant_ram[1024];

    // constant hold buffer, with held state 0 empty, 1 held, 2 perhaps held
    int          held_index;
    logic [31:0] held_data[3];
    int          held_state[3];

    // words of one commit share its number, and 0 marks a word that changes alone
    int          commits;
    int          word_commit[1024];

    // constant write under way
    int          access_words[$];
    bit          access_perhaps[$];
    bit          access_commits;
    int          access_index;
    int          access_hold;
    logic [31:0] access_data;
    bit          access_reset;
    longint      constant_reads;
    longint      constant_reads_judged;
    longint      constant_reads_in_commit;

    // control registers
    register_t   pixel_start;
    register_t   pixel_inputs;
    register_t   pixel_regs;
    register_t   vertex_start;
    bit          vertex_start_writing;
    logic [8:0]  vertex_start_written;
    int          registers_in_use;
    bit          input_open;
    bit          resume_expected;
    longint      input_closed_at;
    int          drop_alu;
    int          drop_texture;
    int          drop_vertex;

    // pixel state
    srf_quad     arrivals[$];
    srf_quad     slot_owner[128];
    srf_quad     loading;
    srf_quad     texture_order[$];
    int          quads_arrived;
    int          quads_exported;
    int          quads_complete;
    int          reversed_slots;
    int          pixel_issued;

    // vertex state
    srf_vertex   vertices[$];
    srf_vertex   vertex_loading;
    srf_vertex   thread_vertex[8];
    vec32_t      thread_reg[8][28];
    bit [3:0]    thread_known[8][28];
    longint      thread_last_op[8];
    int          vertices_loaded;
    int          vertices_done;
    int          vertices_complete;
    int          vertex_issued;

    function new();
      foreach (program_ram[i]) program_ram[i] = '{default: 0};
      foreach (constant_ram[i]) constant_ram[i] = '{default: 0};
      foreach (word_commit[i]) word_commit[i] = 0;
      held_index = 0;
      foreach (held_state[c]) held_state[c] = 0;
      reset_registers();
      reset_clk_domain();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit) $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    // reset
    function void reset_registers();
      pixel_start = '{default: 0};
      pixel_inputs = '{default: 0};
      pixel_regs = '{default: 0};
      vertex_start = '{default: 0};
      registers_in_use = 4;
      input_open = 1;
      input_closed_at = NEVER;
      resume_expected = 0;
      drop_alu = 0;
      drop_texture = 0;
      drop_vertex = 0;
    endfunction

    // the thread register file has no reset value, so it is unknown afterwards
    function void reset_clk_domain();
      reset_registers();

      // held components are lost, and a commit under way may have written any of its words
      foreach (held_state[c]) held_state[c] = 0;
      access_reset = 1;
      foreach (access_words[i])
        if (constant_ram[access_words[i]].change_to == NEVER) word_commit[access_words[i]] = 0;
      quads_complete = 0;
      vertices_complete = vertices_done;
      arrivals.delete();
      texture_order.delete();
      foreach (slot_owner[i]) slot_owner[i] = null;
      loading = null;
      vertices.delete();
      vertex_loading = null;
      for (int t = 0; t < 8; t++) begin
        thread_vertex[t] = null;
        thread_last_op[t] = -100;
        for (int r = 0; r < 28; r++) thread_known[t][r] = 0;
      end
    endfunction

    function bit pixel_idle();
      return arrivals.size() == 0 && loading == null;
    endfunction

    function bit vertex_idle();
      return vertices.size() == 0 && vertex_loading == null;
    endfunction

    // quads that have not reached their export are surely in the table
    function int quads_in_table();
      int count = 0;
      foreach (arrivals[i]) if (!next_is_export(arrivals[i])) count++;
      return count;
    endfunction

    // RAM words
    function void word_options(ref ram_word_t word, input longint from, input longint upto,
                               ref logic [31:0] options[$], ref bit unknown);
      if (upto >= word.change_from) begin
        if (word.known) options.push_back(word.value);
        else unknown = 1;
      end
      if (word.change_to > 0 && from <= word.change_to && word.previous !== word.value) begin
        if (word.previous_known) options.push_back(word.previous);
        else unknown = 1;
      end
    endfunction

    function void word_write_begin(ref ram_word_t word, input logic [31:0] data);
      word.previous = word.value;
      word.previous_known = word.known;
      word.value = data;
      word.known = 1;
      word.change_from = cycle;
      word.change_to = NEVER;
    endfunction

    // outcome 0: done, 1: no effect, 2: either
    function void word_write_end(ref ram_word_t word, input int outcome);
      if (outcome == 0) word.change_to = cycle;
      else if (outcome == 1) begin
        word.value = word.previous;
        word.known = word.previous_known;
        word.change_from = 0;
        word.change_to = 0;
      end
    endfunction

    function bit word_read(ref ram_word_t word, input logic [31:0] data, input string name);
      if (!word.known && !(word.change_to > 0 && word.previous_known)) begin
        word.value = data;
        word.known = 1;
        word.change_from = 0;
        word.change_to = 0;
        return 1;
      end
      if (word.known && data === word.value) begin
        if (word.change_to == NEVER) word.change_to = cycle;
        return 1;
      end
      if (word.change_to > 0 && !word.previous_known) begin
        word.value = data;
        word.known = 1;
        word.change_from = 0;
        word.change_to = 0;
        return 1;
      end
      if (word.change_to > 0 && word.previous_known && data === word.previous) begin
        word.value = word.previous;
        word.change_from = 0;
        word.change_to = 0;
        return 1;
      end
      error($sformatf("%s read 0x%08h, expected 0x%08h%s", name, data, word.value,
                      (word.change_to > 0) ? $sformatf(" or 0x%08h", word.previous) : ""));
      return 0;
    endfunction

    // registers
    function void register_write(ref register_t register, input logic [31:0] data, input int outcome);
      if (outcome == 0) begin
        register.value = data;
        register.other_valid = 0;
      end else if (outcome == 2 && data !== register.value) begin
        register.other = data;
        register.other_valid = 1;
      end
    endfunction

    function void register_read(ref register_t register, input logic [31:0] data, input string name);
      if (data === register.value) register.other_valid = 0;
      else if (register.other_valid && data === register.other) begin
        register.value = register.other;
        register.other_valid = 0;
      end else
        error($sformatf("%s read 0x%08h, expected 0x%08h", name, data, register.value));
    endfunction

    // APB view of the block
    function bit address_is_ram(logic [15:0] address);
      return address < 16'h0800 || (address >= 16'h1000 && address < 16'h2000);
    endfunction

    function bit address_mapped(logic [15:0] address);
      logic [15:0] a;
      a = {address[15:2], 2'b00};
      return address_is_ram(a) || (a >= 16'h2000 && a <= 16'h2024);
    endfunction

    function bit address_writable(logic [15:0] address);
      logic [15:0] a;
      a = {address[15:2], 2'b00};
      if (!address_mapped(a)) return 0;
      return !(a == 16'h2000 || a == 16'h2014 || a == 16'h201C);
    endfunction

    function void apb_write_begin(logic [15:0] address, logic [31:0] data);
      logic [15:0] a;
      a = {address[15:2], 2'b00};
      if (a < 16'h0800) word_write_begin(program_ram[a[10:2]], data);
      else if (a >= 16'h1000 && a < 16'h2000) constant_write_begin(int'(a[11:4]), int'(a[3:2]), data);
      else if (a == 16'h2018) begin
        vertex_start_writing = 1;
        vertex_start_written = data[8:0];
      end

      // quads may arrive before the write is acknowledged, so R applies here
      else if (a == 16'h2010 && data[0] && resume_expected) begin
        registers_in_use = registers_for(pixel_regs.value[1:0]);
        input_open = 1;
        input_closed_at = NEVER;
        resume_expected = 0;
      end
    endfunction

    // effects of a write that has ended, with the outcome codes of word_write_end and 3 for a
    // write abandoned by presetn, which the clk side does whole or not at all
    function void apb_write_end(logic [15:0] address, logic [31:0] data, int outcome);
      logic [15:0] a;
      a = {address[15:2], 2'b00};
      if (a >= 16'h1000 && a < 16'h2000) begin
        constant_write_end(outcome);
        return;
      end
      if (outcome == 3) outcome = 2;
      if (a < 16'h0800) word_write_end(program_ram[a[10:2]], outcome);
      else
        case (a)
          16'h2004: register_write(pixel_start, {23'd0, data[8:0]}, outcome);
          16'h2008: register_write(pixel_inputs, {28'd0, data[3:0]}, outcome);
          16'h200C: begin
            register_write(pixel_regs, {30'd0, data[1:0]}, outcome);
            if (outcome == 0) begin
              input_open = 0;
              input_closed_at = cycle;
            end
          end
          16'h2018: begin
            register_write(vertex_start, {23'd0, data[8:0]}, outcome);
            vertex_start_writing = 0;
          end
          16'h2020: if (outcome != 1) begin
            drop_alu = 0;
            drop_texture = 0;
          end
          16'h2024: if (outcome != 1) drop_vertex = 0;
          default: ;
        endcase
    endfunction

    // constant commit
    function bit constants_held();
      return held_state[0] != 0 || held_state[1] != 0 || held_state[2] != 0;
    endfunction

    function void commit_begin(int index, bit with_held, bit with_w, logic [31:0] w);
      commits++;
      access_commits = 1;
      for (int c = 0; c < 4; c++) begin
        int word;
        bit perhaps;
        word = 4 * index + c;
        if (c < 3 && !(with_held && held_state[c] != 0)) continue;
        if (c == 3 && !with_w) continue;
        perhaps = c < 3 && held_state[c] == 2;
        word_write_begin(constant_ram[word], (c < 3) ? held_data[c] : w);
        word_commit[word] = perhaps ? 0 : commits;
        access_words.push_back(word);
        access_perhaps.push_back(perhaps);
      end
    endfunction

    // the RAM words of a commit may change from the start of the access that causes it
    function void constant_write_begin(int index, int component, logic [31:0] data);
      bit other;
      access_words.delete();
      access_perhaps.delete();
      access_commits = 0;
      access_reset = 0;
      access_index = index;
      access_hold = (component < 3) ? component : -1;
      access_data = data;
      other = constants_held() && held_index != index;
      if (other) commit_begin(held_index, 1, 0, 0);
      if (component == 3) commit_begin(index, !other, 1, data);
    endfunction

    function void hold(int index, int component, logic [31:0] data, int state);
      held_index = index;
      held_data[component] = data;
      held_state[component] = state;
    endfunction

    // a write cut by rst_n or abandoned by presetn may or may not have been held, and its commit
    // may or may not have been done. Held components are kept, since a later commit gives them
    // the same words, and a component that is perhaps held leaves its word open at its commit.
    function void constant_write_end(int outcome);
      bit alone;
      alone = outcome == 2 || access_reset;
      foreach (access_words[i]) begin
        if (outcome == 0 && !access_perhaps[i]) word_write_end(constant_ram[access_words[i]], 0);
        if (outcome == 1) word_write_end(constant_ram[access_words[i]], 1);
        if (alone) word_commit[access_words[i]] = 0;
      end
      if (outcome == 0) begin
        if (access_commits) foreach (held_state[c]) held_state[c] = 0;
        if (access_hold >= 0) hold(access_index, access_hold, access_data, 1);
      end else if (outcome != 1 && access_hold >= 0 && (!constants_held() || held_index == access_index))
        hold(access_index, access_hold, access_data, 2);
    endfunction

    // the words of one commit come from one side of it, since an instruction reads its constant
    // whole at one pick
    function bit constant_matches(int index, vec32_t observed, ref string text);
      bit [1:0] sides[4];
      for (int c = 0; c < 4; c++) begin
        ram_word_t word;
        logic [31:0] seen;
        word = constant_ram[4 * index + c];
        seen = observed[32*c +: 32];
        sides[c] = 0;
        if (cycle >= word.change_from && (!word.known || seen === word.value)) sides[c][1] = 1;
        if (word.change_to > 0 && cycle - CONSTANT_MARGIN <= word.change_to
            && (!word.previous_known || seen === word.previous))
          sides[c][0] = 1;
        if (sides[c] == 0) begin
          text = $sformatf("constant %0d component %0d: 0x%08h, expected 0x%08h", index, c, seen, word.value);
          if (word.change_to > 0 && cycle - CONSTANT_MARGIN <= word.change_to)
            text = $sformatf("%s or 0x%08h before its commit", text, word.previous);
          return 0;
        end
      end
      for (int c = 0; c < 4; c++)
        for (int d = c + 1; d < 4; d++)
          if (word_commit[4*index + c] != 0 && word_commit[4*index + c] == word_commit[4*index + d]
              && (sides[c] & sides[d]) == 0) begin
            text = $sformatf("constant %0d mixes component %0d from %s its commit with component %0d from %s it",
                             index, c, sides[c][1] ? "after" : "before", d, sides[d][1] ? "after" : "before");
            return 0;
          end
      return 1;
    endfunction

    function void count_constant_read(int index);
      bit judged;
      bit open;
      judged = 1;
      open = 0;
      for (int c = 0; c < 4; c++) begin
        if (!constant_ram[4*index + c].known) judged = 0;
        if (constant_ram[4*index + c].change_to > 0 && cycle - CONSTANT_MARGIN <= constant_ram[4*index + c].change_to
            && constant_ram[4*index + c].previous !== constant_ram[4*index + c].value)
          open = 1;
      end
      constant_reads++;
      if (judged) constant_reads_judged++;
      if (judged && open) constant_reads_in_commit++;
    endfunction

    function int registers_for(logic [1:0] code);
      return (code == 0) ? 4 : (code == 1) ? 8 : 16;
    endfunction

    // reads of the registers whose value the model holds
    function void apb_read_check(logic [15:0] address, logic [31:0] data);
      logic [15:0] a;
      a = {address[15:2], 2'b00};
      if (a < 16'h0800) void'(word_read(program_ram[a[10:2]], data,
                                        $sformatf("program word %0d", a[10:2])));
      else if (a >= 16'h1000 && a < 16'h2000)
        void'(word_read(constant_ram[a[11:2]], data,
                        $sformatf("constant %0d.%0d", a[11:4], a[3:2])));
      else
        case (a)
          16'h2000: if (data[31:8] !== 24'h5A5F01 || data[7:3] !== 0 || data[2:0] != 3'(threads))
            error($sformatf("ID read 0x%08h", data));
          16'h2004: register_read(pixel_start, data, "PIXEL_START");
          16'h2008: register_read(pixel_inputs, data, "PIXEL_INPUTS");
          16'h200C: register_read(pixel_regs, data, "PIXEL_REGS");
          16'h2010: if (data !== 0) error($sformatf("PIXEL_RESUME read 0x%08h", data));
          16'h2018: register_read(vertex_start, data, "VERTEX_START");
          default: ;
        endcase
    endfunction

    function logic [1:0] code_in_use();
      return (registers_in_use == 4) ? 2'd0 : (registers_in_use == 8) ? 2'd1 : 2'd2;
    endfunction

    // status registers while nothing moves
    function void check_pixel_status_idle(logic [31:0] data, bit drained);
      bit code_ok;
      code_ok = data[5:4] == code_in_use() || (registers_in_use == 16 && data[5:4] == 3);
      if (data[0] !== input_open || data[1] !== drained || !code_ok || data[15:8] !== 0
          || data[3:2] !== 0 || data[7:6] !== 0 || data[31:16] !== 0)
        error($sformatf("PIXEL_STATUS read 0x%08h, expected open %0d drained %0d code %0d, no quads",
                        data, input_open, drained, code_in_use()));
    endfunction

    function void check_vertex_status_idle(logic [31:0] data);
      if (data[3:0] !== 0 || data[7:4] != 4'(threads) || data[31:8] !== 0)
        error($sformatf("VERTEX_STATUS read 0x%08h, expected 0 loaded and %0d free", data, threads));
    endfunction

    function void check_drops(logic [31:0] pixel, logic [31:0] vertex);
      if (pixel[15:0] != 16'(drop_alu) || pixel[31:16] != 16'(drop_texture))
        error($sformatf("DROP_PIXEL read 0x%08h, expected ALU %0d texture %0d", pixel, drop_alu,
                        drop_texture));
      if (vertex[15:0] != 16'(drop_vertex) || vertex[31:16] !== 0)
        error($sformatf("DROP_VERTEX read 0x%08h, expected %0d", vertex, drop_vertex));
    endfunction

    function void count_drop(int kind);
      if (kind == 0 && drop_alu < 16'hFFFF) drop_alu++;
      if (kind == 1 && drop_texture < 16'hFFFF) drop_texture++;
      if (kind == 2 && drop_vertex < 16'hFFFF) drop_vertex++;
    endfunction

    // quad input
    function void quad_beat(logic [415:0] data);
      srf_quad quad;
      int r;
      if (loading == null) begin
        if (!input_open && cycle > input_closed_at)
          error("quad accepted while quad input is closed");
        if (quads_in_table() >= 512 / registers_in_use)
          error($sformatf("quad accepted with %0d quads in a table of %0d slots", quads_in_table(),
                          512 / registers_in_use));
        quad = new();
        quad.number = quads_arrived++;
        quad.header = data[415:384];
        quad.registers = registers_in_use;
        quad.beats_total = int'(pixel_inputs.value[3:0]) + 1;
        quad.start = int'(pixel_start.value[8:0]);
        quad.pc = quad.start;
        foreach (quad.known[i]) quad.known[i] = 0;
        quad.last_seen = cycle;
        set_slot_candidates(quad);
        arrivals.push_back(quad);
        loading = quad;
      end
      quad = loading;
      r = quad.beats_taken % quad.registers;
      for (int p = 0; p < 4; p++) quad.value[p][r] = data[96*p +: 96];
      quad.known[r] = 4'hF;
      quad.beats_taken++;
      if (quad.beats_taken == quad.beats_total) begin
        quad.complete = 1;
        quad.last_seen = cycle;
        quads_complete++;
        loading = null;
      end
    endfunction

    // the exact free set is known only when every quad in the table is bound
    // to its slot, and slots of quads waiting for their export may be free already
    function void set_slot_candidates(srf_quad quad);
      bit [127:0] busy;
      bit [127:0] maybe;
      int limit;
      int lowest;
      busy = 0;
      maybe = 0;
      limit = 512 / registers_in_use;
      quad.check_slot = 1;
      foreach (arrivals[i]) begin
        srf_quad other = arrivals[i];
        if (other.slot < 0) begin
          quad.check_slot = 0;
          return;
        end
        if (next_is_export(other)) maybe[other.slot] = 1;
        else busy[other.slot] = 1;
      end
      lowest = -1;
      for (int s = 0; s < limit; s++)
        if (!busy[s] && !maybe[s]) begin
          lowest = s;
          break;
        end
      quad.slot_candidates = 0;
      for (int s = 0; s < limit; s++)
        if (maybe[s] && (lowest < 0 || s < lowest)) quad.slot_candidates[s] = 1;
      if (lowest >= 0) quad.slot_candidates[lowest] = 1;
    endfunction

    function bit next_is_export(srf_quad quad);
      logic [31:0] options[$];
      bit unknown;
      unknown = 0;
      word_options(program_ram[quad.pc], quad.last_seen - FETCH_MARGIN, cycle, options, unknown);
      foreach (options[i]) if (options[i][31:30] == 2) return 1;
      return 0;
    endfunction

    function int pixel_reg(srf_quad quad, logic [3:0] index);
      return int'(index) & (quad.registers - 1);
    endfunction

    // instruction after a texture pass: every older request must have returned
    function void check_resume(srf_quad quad, string what);
      int position;
      if (!quad.after_texture) return;
      position = -1;
      foreach (texture_order[i]) if (texture_order[i] == quad) begin
        position = i;
        break;
      end
      for (int i = 0; i < position; i++)
        if (!texture_order[i].returned)
          error($sformatf("quad %0d %s before older quad %0d had its texture return (resequencing)",
                          quad.number, what, texture_order[i].number));
      if (position >= 0) texture_order.delete(position);
      quad.after_texture = 0;
    endfunction

    function void check_ordering(srf_quad quad, string what);
      if (quad.waiting_result)
        error($sformatf("quad %0d (slot %0d) %s before its ALU result was written", quad.number,
                        quad.slot, what));
      if (quad.waiting_return)
        error($sformatf("quad %0d (slot %0d) %s before its texture return was written", quad.number,
                        quad.slot, what));
      check_resume(quad, what);
    endfunction

    // compare one observed source with the quad's register, components known only
    function int compare_source(srf_quad quad, int index, vec24_t observed[4], int source,
                                ref string text);
      int misses = 0;
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < 4; c++)
          if (quad.known[index][c] && !$isunknown(quad.value[p][index][24*c +: 24])
              && observed[p][24*c +: 24] !== quad.value[p][index][24*c +: 24]) begin
            if (misses == 0)
              text = $sformatf("src%0d (r%0d) pixel %0d component %0d: 0x%06h, expected 0x%06h",
                               source, index, p, c, observed[p][24*c +: 24],
                               quad.value[p][index][24*c +: 24]);
            misses++;
          end
      return misses;
    endfunction

    function void learn(srf_quad quad, int index, vec24_t observed[4]);
      for (int c = 0; c < 4; c++)
        if (!quad.known[index][c]) begin
          for (int p = 0; p < 4; p++) quad.value[p][index][24*c +: 24] = observed[p][24*c +: 24];
          quad.known[index][c] = 1;
        end
    endfunction

    function void write_quad(srf_quad quad, int index, logic [3:0] mask, vec24_t result[4]);
      for (int c = 0; c < 4; c++)
        if (mask[c]) begin
          for (int p = 0; p < 4; p++) quad.value[p][index][24*c +: 24] = result[p][24*c +: 24];
          quad.known[index][c] = 1;
        end
    endfunction

    // match an ALU instruction, with source k of pixel p in operands[p][k]
    function bit match_alu(srf_quad quad, logic [31:0] word, logic [10:0] tag, logic [7:0] code,
                           vec24_t operands[4][3], ref string text);
      vec24_t source[4];
      int index;
      bit has_src2;
      if (word[31:30] == 1 || word[31:30] == 2) begin
        text = $sformatf("ALU operands seen where the program has kind %0d (word 0x%08h)",
                         word[31:30], word);
        return 0;
      end
      if (code !== word[7:0]) begin
        text = $sformatf("opcode 0x%02h, expected 0x%02h", code, word[7:0]);
        return 0;
      end
      if (tag[3:0] !== word[23:20]) begin
        text = $sformatf("tag dst %0d, expected %0d", tag[3:0], word[23:20]);
        return 0;
      end
      has_src2 = word[28];
      for (int k = 0; k < 3; k++) begin
        for (int p = 0; p < 4; p++) source[p] = operands[p][k];
        if (k == 2 && !has_src2) begin
          foreach (source[p])
            if (source[p] !== 0) begin
              text = "src2 fields not zero for an instruction without src2";
              return 0;
            end
          continue;
        end
        index = pixel_reg(quad, word[8 + 4*k +: 4]);
        if (compare_source(quad, index, source, k, text) > 0) return 0;
      end
      return 1;
    endfunction

    function bit match_texture(srf_quad quad, logic [31:0] word, logic [10:0] tag,
                               logic [3:0] sampler, logic [287:0] coord, ref string text);
      int index;
      if (word[31:30] != 1) begin
        text = $sformatf("texture request where the program has kind %0d (word 0x%08h)",
                         word[31:30], word);
        return 0;
      end
      if (sampler !== word[3:0]) begin
        text = $sformatf("sampler %0d, expected %0d", sampler, word[3:0]);
        return 0;
      end
      if (tag[3:0] !== word[23:20]) begin
        text = $sformatf("tag dst %0d, expected %0d", tag[3:0], word[23:20]);
        return 0;
      end
      index = pixel_reg(quad, word[11:8]);
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < 3; c++)
          if (quad.known[index][c] && !$isunknown(quad.value[p][index][24*c +: 24])
              && coord[72*p + 24*c +: 24] !== quad.value[p][index][24*c +: 24]) begin
            text = $sformatf("coordinate r%0d pixel %0d component %0d: 0x%06h, expected 0x%06h",
                             index, p, c, coord[72*p + 24*c +: 24], quad.value[p][index][24*c +: 24]);
            return 0;
          end
      return 1;
    endfunction

    // find the quad behind an observation on the slot of the tag
    function srf_quad find_quad(logic [10:0] tag, bit texture, logic [7:0] code,
                                vec24_t operands[4][3], logic [3:0] sampler, logic [287:0] coord,
                                ref logic [31:0] chosen);
      srf_quad quad;
      logic [31:0] options[$];
      bit unknown;
      string text;
      string first_text;
      int slot;
      slot = int'(tag[10:4]);
      quad = slot_owner[slot];
      first_text = "";
      if (quad != null && !next_is_export(quad)) begin
        unknown = 0;
        word_options(program_ram[quad.pc], quad.last_seen - FETCH_MARGIN, cycle, options, unknown);
        if (unknown) error($sformatf("quad %0d fetches program word %0d, which was never written",
                                     quad.number, quad.pc));
        foreach (options[i]) begin
          bit hit;
          hit = texture ? match_texture(quad, options[i], tag, sampler, coord, text)
                        : match_alu(quad, options[i], tag, code, operands, text);
          if (hit) begin
            chosen = options[i];
            return quad;
          end
          if (first_text == "") first_text = text;
        end
        error($sformatf("slot %0d quad %0d instruction %0d: %s", slot, quad.number,
                        quad.instructions, first_text));

        // step on with the program's word, so one fault does not flood the log
        foreach (options[i])
          if ((options[i][31:30] == 1) == texture && options[i][31:30] != 2) begin
            chosen = options[i];
            return quad;
          end
        return null;
      end

      // a quad not yet seen in this slot
      foreach (arrivals[i]) begin
        srf_quad other = arrivals[i];
        if (other.slot >= 0 || !other.complete) continue;
        options.delete();
        unknown = 0;
        word_options(program_ram[other.pc], other.last_seen - FETCH_MARGIN, cycle, options, unknown);
        foreach (options[j]) begin
          bit hit;
          hit = texture ? match_texture(other, options[j], tag, sampler, coord, text)
                        : match_alu(other, options[j], tag, code, operands, text);
          if (hit) begin
            if (slot >= 512 / other.registers)
              error($sformatf("quad %0d placed in slot %0d, beyond %0d slots", other.number, slot,
                              512 / other.registers));
            if (other.check_slot && !other.slot_candidates[slot])
              error($sformatf("quad %0d placed in slot %0d, not the lowest free slot", other.number,
                              slot));
            foreach (arrivals[k])
              if (k < i && arrivals[k].slot > slot) begin
                reversed_slots++;
                break;
              end
            if (quad != null) quad.slot = -1;
            other.slot = slot;
            slot_owner[slot] = other;
            chosen = options[j];
            return other;
          end
        end
      end
      error($sformatf("%s on slot %0d matches no quad that waits to issue (%0d in flight)",
                      texture ? "texture request" : "ALU instruction", slot, arrivals.size()));
      return null;
    endfunction

    // both pixel ALU beats are in
    function void observe_alu(logic [10:0] tag, logic [7:0] code, vec24_t operands[4][3]);
      srf_quad quad;
      logic [31:0] word;
      vec24_t source[4];
      vec24_t result[4];
      quad = find_quad(tag, 0, code, operands, 0, 0, word);
      pixel_issued++;
      if (quad == null) return;
      check_ordering(quad, "issued an ALU instruction");
      for (int k = 0; k < 3; k++) begin
        if (k == 2 && !word[28]) continue;
        for (int p = 0; p < 4; p++) source[p] = operands[p][k];
        learn(quad, pixel_reg(quad, word[8 + 4*k +: 4]), source);
      end
      for (int p = 0; p < 4; p++) result[p] = pixel_alu(code, operands[p][0], operands[p][1],
                                                         word[28] ? operands[p][2] : '0);
      write_quad(quad, pixel_reg(quad, word[23:20]), word[27:24], result);
      quad.pc = (quad.pc + 1) % 512;
      quad.instructions++;
      quad.last_seen = cycle;
      quad.waiting_result = 1;
    endfunction

    function void alu_result_delivered(logic [10:0] tag);
      srf_quad quad;
      quad = slot_owner[tag[10:4]];
      if (quad != null && quad.waiting_result) begin
        quad.waiting_result = 0;
      end
    endfunction

    function void observe_texture(logic [10:0] tag, logic [3:0] sampler, logic [287:0] coord);
      srf_quad quad;
      logic [31:0] word;
      vec24_t operands[4][3];
      vec24_t source[4];
      vec24_t result[4];
      int index;
      foreach (operands[p, k]) operands[p][k] = 0;
      quad = find_quad(tag, 1, 0, operands, sampler, coord, word);
      pixel_issued++;
      if (quad == null) return;
      check_ordering(quad, "issued a texture request");
      index = pixel_reg(quad, word[11:8]);
      for (int c = 0; c < 3; c++)
        if (!quad.known[index][c]) begin
          for (int p = 0; p < 4; p++) quad.value[p][index][24*c +: 24] = coord[72*p + 24*c +: 24];
          quad.known[index][c] = 1;
        end
      for (int p = 0; p < 4; p++) result[p] = vec16_to_vec24(texel(coord[72*p +: 72], sampler));
      write_quad(quad, pixel_reg(quad, word[23:20]), word[27:24], result);
      quad.pc = (quad.pc + 1) % 512;
      quad.instructions++;
      quad.last_seen = cycle;
      quad.waiting_return = 1;
      quad.returned = 0;
      quad.after_texture = 1;
      quad.texture_tag = int'(tag);
      quad.texture_instruction = quad.instructions - 1;
      texture_order.push_back(quad);
    endfunction

    // returns 1 when the return is expected, 0 when it must be dropped
    function bit texture_returned(logic [10:0] tag);
      srf_quad quad;
      quad = slot_owner[tag[10:4]];
      if (quad != null && quad.waiting_return) begin
        quad.waiting_return = 0;
        quad.returned = 1;
        return 1;
      end
      return 0;
    endfunction

    function bit slot_waits_for_return(int slot);
      return slot_owner[slot] != null && slot_owner[slot].waiting_return;
    endfunction

    function void observe_rop(logic [255:0] data, logic [31:0] header);
      srf_quad quad;
      logic [31:0] options[$];
      logic [31:0] word;
      bit unknown;
      bit found;
      int index;
      vec16_t expected;
      pixel_issued++;
      if (arrivals.size() == 0) begin
        error("ROP transfer with no quad in flight");
        return;
      end
      quad = arrivals[0];
      if (header !== quad.header) begin
        string other;
        other = "";
        foreach (arrivals[i]) if (arrivals[i].header === header)
          other = $sformatf(", which is the header of quad %0d", arrivals[i].number);
        error($sformatf("ROP header 0x%08h, expected 0x%08h of quad %0d (arrival order)%s", header,
                        quad.header, quad.number, other));
      end
      if (!quad.complete) error($sformatf("quad %0d exported before its input was complete",
                                          quad.number));
      unknown = 0;
      word_options(program_ram[quad.pc], quad.last_seen - FETCH_MARGIN, cycle, options, unknown);
      found = 0;
      foreach (options[i]) if (options[i][31:30] == 2) begin
        word = options[i];
        found = 1;
      end
      if (!found) begin
        error($sformatf("quad %0d exported at instruction %0d, where the program has 0x%08h",
                        quad.number, quad.instructions, options.size() ? options[0] : 32'hx));
      end else begin
        check_ordering(quad, "exported");
        index = pixel_reg(quad, word[11:8]);
        for (int p = 0; p < 4; p++) begin
          expected = vec24_to_vec16(quad.value[p][index]);
          for (int c = 0; c < 4; c++)
            if (quad.known[index][c] && !$isunknown(expected[16*c +: 16]) && data[64*p + 16*c +: 16] !== expected[16*c +: 16])
              error($sformatf("ROP quad %0d pixel %0d component %0d: 0x%04h, expected 0x%04h (from FP24 0x%06h)",
                              quad.number, p, c, data[64*p + 16*c +: 16], expected[16*c +: 16],
                              quad.value[p][index][24*c +: 24]));
        end
      end
      quad.ended = 1;
      if (quad.complete) quads_complete--;
      void'(arrivals.pop_front());
      if (quad.slot >= 0 && slot_owner[quad.slot] == quad) slot_owner[quad.slot] = null;
      foreach (texture_order[i]) if (texture_order[i] == quad) begin
        texture_order.delete(i);
        break;
      end
      quads_exported++;
    endfunction

    // VERTEX_START at a first beat. A write under way, or one whose outcome is open, may or may
    // not have reached the register yet, so its value is a second choice.
    function void vertex_start_options(ref int options[$]);
      options.push_back(int'(vertex_start.value[8:0]));
      if (vertex_start.other_valid && vertex_start.other[8:0] != vertex_start.value[8:0])
        options.push_back(int'(vertex_start.other[8:0]));
      if (vertex_start_writing && vertex_start_written != vertex_start.value[8:0]
          && !(vertex_start.other_valid && vertex_start_written == vertex_start.other[8:0]))
        options.push_back(int'(vertex_start_written));
    endfunction

    // vertex input
    function void vertex_beat(logic [3:0] index, vec32_t data, bit last);
      srf_vertex vertex;
      if (vertex_loading == null) begin
        vertex = new();
        vertex.number = vertices_loaded++;
        vertex.last_seen = cycle;
        vertex_start_options(vertex.start_options);
        vertex.start = vertex.start_options[0];
        vertex.pc = vertex.start;
        vertices.push_back(vertex);
        vertex_loading = vertex;
      end
      vertex = vertex_loading;
      vertex.beat_reg.push_back(index);
      vertex.beat_data.push_back(data);
      if (last) begin
        vertex.loaded = 1;
        vertices_complete++;
        vertex_loading = null;
      end
    endfunction

    function void read_vertex(int thread, int index, ref vec32_t value, ref bit [3:0] known);
      if (index < 28) begin
        value = thread_reg[thread][index];
        known = thread_known[thread][index];
      end else begin
        value = 0;
        known = 4'hF;
      end
    endfunction

    function bit match_vertex(int thread, srf_vertex vertex, logic [31:0] word, logic [6:0] tag,
                              logic [7:0] code, logic [383:0] data, ref string text);
      vec32_t value;
      bit [3:0] known;
      int index;
      if (word[31:27] == 31) begin
        text = $sformatf("ALU operands seen where the program has an export (word 0x%08h)", word);
        return 0;
      end
      if (code !== {3'b000, word[31:27]}) begin
        text = $sformatf("opcode 0x%02h, expected 0x%02h", code, word[31:27]);
        return 0;
      end
      if (tag[3:0] !== word[26:23]) begin
        text = $sformatf("tag dst %0d, expected %0d", tag[3:0], word[26:23]);
        return 0;
      end
      for (int k = 0; k < 3; k++) begin
        if (k == 2 && word[8]) begin
          if (!constant_matches(int'(word[7:0]), data[383:256], text)) return 0;
          continue;
        end
        index = (k == 0) ? int'(word[18:14]) : (k == 1) ? int'(word[13:9]) : int'(word[4:0]);
        read_vertex(thread, index, value, known);
        for (int c = 0; c < 4; c++)
          if (known[c] && !$isunknown(value[32*c +: 32]) && data[128*k + 32*c +: 32] !== value[32*c +: 32]) begin
            text = $sformatf("operand %0d component %0d: 0x%08h, expected 0x%08h", k, c,
                             data[128*k + 32*c +: 32], value[32*c +: 32]);
            return 0;
          end
      end
      return 1;
    endfunction

    function void apply_vertex_op(int thread, srf_vertex vertex, logic [31:0] word, logic [383:0] data);
      int index;
      vec32_t result;
      for (int k = 0; k < 2; k++) begin
        index = (k == 0) ? int'(word[18:14]) : int'(word[13:9]);
        if (index < 28) learn_vertex(thread, index, data[128*k +: 128]);
      end
      if (!word[8] && int'(word[4:0]) < 28) learn_vertex(thread, int'(word[4:0]), data[383:256]);
      if (word[8]) count_constant_read(int'(word[7:0]));
      if (word[8])
        for (int c = 0; c < 4; c++) begin
          index = 4 * int'(word[7:0]) + c;
          if (!constant_ram[index].known && constant_ram[index].change_to == 0) begin
            constant_ram[index].value = data[256 + 32*c +: 32];
            constant_ram[index].known = 1;
          end
        end
      result = vertex_alu(word[31:27], data[127:0], data[255:128], data[383:256]);
      if (word[26:23] < 12)
        for (int c = 0; c < 4; c++)
          if (word[19 + c]) begin
            thread_reg[thread][16 + word[26:23]][32*c +: 32] = result[32*c +: 32];
            thread_known[thread][16 + word[26:23]][c] = 1;
          end
      vertex.pc = (vertex.pc + 1) % 512;
      vertex.instructions++;
      vertex.last_seen = cycle;
    endfunction

    function void learn_vertex(int thread, int index, vec32_t value);
      for (int c = 0; c < 4; c++)
        if (!thread_known[thread][index][c]) begin
          thread_reg[thread][index][32*c +: 32] = value[32*c +: 32];
          thread_known[thread][index][c] = 1;
        end
    endfunction

    function void export_step(srf_vertex vertex, logic [31:0] word);
      vec32_t value;
      bit [3:0] known;
      read_vertex(vertex.thread, int'(word[18:14]), value, known);
      vertex.out_reg.push_back(word[26:23]);
      vertex.out_data.push_back(value);
      vertex.out_known.push_back(known);
      vertex.out_last.push_back(word[19]);
      vertex.pc = (vertex.pc + 1) % 512;
      vertex.instructions++;
      if (word[19]) vertex.exports_done = 1;
    endfunction

    // next program word of a vertex
    function bit vertex_word(srf_vertex vertex, ref logic [31:0] options[$]);
      bit unknown;
      unknown = 0;
      options.delete();
      word_options(program_ram[vertex.pc], vertex.last_seen - FETCH_MARGIN, cycle, options, unknown);
      if (unknown || options.size() == 0) begin
        error($sformatf("vertex %0d fetches program word %0d, which was never written",
                        vertex.number, vertex.pc));
        return 0;
      end
      return 1;
    endfunction

    function void apply_beats(int thread, srf_vertex vertex);
      foreach (vertex.beat_reg[i]) begin
        thread_reg[thread][vertex.beat_reg[i]] = vertex.beat_data[i];
        thread_known[thread][vertex.beat_reg[i]] = 4'hF;
      end
    endfunction

    function void observe_vertex_op(logic [6:0] tag, logic [7:0] code, logic [383:0] data);
      int thread;
      srf_vertex vertex;
      logic [31:0] options[$];
      string text;
      vec32_t saved_reg[28];
      bit [3:0] saved_known[28];
      string first_text;
      thread = int'(tag[6:4]);
      vertex_issued++;
      if (thread >= threads) begin
        error($sformatf("vertex ALU beat for thread %0d of %0d", thread, threads));
        return;
      end
      if (cycle - thread_last_op[thread] < 4)
        error($sformatf("thread %0d issued again %0d cycles after its last instruction", thread,
                        cycle - thread_last_op[thread]));
      thread_last_op[thread] = cycle;
      vertex = thread_vertex[thread];

      // the running vertex, through any exports it owes
      while (vertex != null && !vertex.exports_done) begin
        if (!vertex_word(vertex, options)) return;
        if (options.size() == 1 && options[0][31:27] == 31) begin
          export_step(vertex, options[0]);
          continue;
        end
        foreach (options[i])
          if (match_vertex(thread, vertex, options[i], tag, code, data, text)) begin
            apply_vertex_op(thread, vertex, options[i], data);
            return;
          end
        error($sformatf("thread %0d vertex %0d instruction %0d: %s", thread, vertex.number,
                        vertex.instructions, text));
        if (options[0][31:27] != 31) apply_vertex_op(thread, vertex, options[0], data);
        return;
      end

      // a vertex new to this thread
      saved_reg = thread_reg[thread];
      saved_known = thread_known[thread];
      first_text = "";
      foreach (vertices[i]) begin
        srf_vertex other = vertices[i];
        if (!other.loaded || other.thread >= 0) continue;
        apply_beats(thread, other);
        other.thread = thread;
        foreach (other.start_options[k]) begin
          other.pc = other.start_options[k];
          if (vertex_word(other, options))
            foreach (options[j]) begin
              if (match_vertex(thread, other, options[j], tag, code, data, text)) begin
                thread_vertex[thread] = other;
                other.start = other.pc;
                apply_vertex_op(thread, other, options[j], data);
                return;
              end
              if (first_text == "")
                first_text = $sformatf("; vertex %0d from word %0d: %s", other.number, other.pc, text);
            end
        end
        other.pc = other.start;
        other.thread = -1;
        thread_reg[thread] = saved_reg;
        thread_known[thread] = saved_known;
      end
      error($sformatf("vertex ALU beat on thread %0d matches no loaded vertex (opcode %0d dst %0d)%s",
                      thread, code, tag[3:0], first_text));
    endfunction

    function void observe_vo(logic [3:0] index, vec32_t data, bit last);
      srf_vertex vertex;
      logic [31:0] options[$];
      vertex_issued++;
      if (vertices.size() == 0 || !vertices[0].loaded) begin
        error("vertex output with no loaded vertex");
        return;
      end
      vertex = vertices[0];
      if (vertex.thread < 0) begin
        error($sformatf("vertex %0d exported before any of its ALU instructions", vertex.number));
        return;
      end
      if (vertex.out_reg.size() == 0) begin
        if (vertex.exports_done || !vertex_word(vertex, options) || options.size() != 1
            || options[0][31:27] != 31) begin
          error($sformatf("vertex %0d (thread %0d) output at instruction %0d, which is no export",
                          vertex.number, vertex.thread, vertex.instructions));
          return;
        end
        export_step(vertex, options[0]);
      end
      if (index !== vertex.out_reg[0] || last !== vertex.out_last[0])
        error($sformatf("vertex %0d output reg %0d last %0d, expected reg %0d last %0d",
                        vertex.number, index, last, vertex.out_reg[0], vertex.out_last[0]));
      for (int c = 0; c < 4; c++)
        if (vertex.out_known[0][c] && !$isunknown(vertex.out_data[0][32*c +: 32])
            && data[32*c +: 32] !== vertex.out_data[0][32*c +: 32])
          error($sformatf("vertex %0d output reg %0d component %0d: 0x%08h, expected 0x%08h",
                          vertex.number, index, c, data[32*c +: 32], vertex.out_data[0][32*c +: 32]));
      void'(vertex.out_reg.pop_front());
      void'(vertex.out_data.pop_front());
      void'(vertex.out_known.pop_front());
      if (vertex.out_last.pop_front()) begin
        void'(vertices.pop_front());
        if (vertex.out_reg.size() != 0) error($sformatf("vertex %0d ended with outputs owed", vertex.number));
        if (thread_vertex[vertex.thread] == vertex) thread_vertex[vertex.thread] = null;
        vertices_done++;
      end
    endfunction

  endclass

endpackage
