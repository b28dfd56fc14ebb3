const
  SLOTS : 3;
  QUADS : 3;

  -- 0 drops a misplaced export and parks the quad, 1 holds the issue stage
  -- on it, 2 exports without looking at the arrival list
  EXPORT_RULE : 0;

  -- neighbour may send one result or texel that no quad asked for
  STRAY : false;

  -- program: r1 = f(r0), r2 = sample(r1), r1 = g(r1, r2), export r1
  ALU0 : 0;
  TEX : 1;
  ALU1 : 2;
  EXPORT : 3;

type
  slot_t : scalarset(SLOTS);
  position_t : 0..SLOTS-1;
  count_t : 0..SLOTS;
  quad_t : 0..3;
  pc_t : 0..3;
  reg_t : 0..2;
  writer_t : 0..3;
  state_t : enum { FREE, LOADING, READY, ALU_WAIT, TEX_WAIT, TEX_DONE };

  value_t : record
    owner : quad_t;
    writer : writer_t;
  end;

  write_t : record
    valid : boolean;
    dest : reg_t;
    value : value_t;
  end;

  -- quad, tex_entry and the register values exist for the checks only
  entry_t : record
    state : state_t;
    pc : pc_t;
    export_next : boolean;
    result : write_t;
    texel : write_t;
    quad : quad_t;
    tex_entry : quad_t;
    regs : array [reg_t] of value_t;
  end;

  message_t : record
    valid : boolean;
    dest : reg_t;
    value : value_t;
  end;

var
  -- srf_quad_table and srf_tex_path
  table : array [slot_t] of entry_t;
  arrival : array [position_t] of slot_t;
  arrivals : count_t;
  resequence_queue : array [position_t] of slot_t;
  resequence_count : count_t;
  issue_held : boolean;
  held_slot : slot_t;
  dropped : 0..1;

  -- export-next bits of the program, chosen at reset
  export_bit : array [pc_t] of boolean;

  -- pixel ALU and texture unit
  alu : array [slot_t] of message_t;
  texture : array [slot_t] of message_t;
  stray_sent : boolean;

  -- arrival and texture entry numbers, modulo 4
  next_quad : quad_t;
  next_export : quad_t;
  next_entry : quad_t;
  next_resume : quad_t;

function occupied() : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if table[s].state != FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function heads(s : slot_t) : boolean;
begin
  return arrivals > 0 & arrival[0] = s;
end;

function correct_bits() : boolean;
begin
  return !export_bit[ALU0] & !export_bit[TEX] & export_bit[ALU1];
end;

procedure remove_arrival(s : slot_t);
var found : boolean;
begin
  found := false;
  for i : position_t do
    if !found & i < arrivals then
      if arrival[i] = s then
        found := true;
      endif;
    endif;
    if found & i + 1 < arrivals then
      arrival[i] := arrival[i + 1];
    endif;
  endfor;
  assert found "exported quad is missing from the arrival list";
  arrivals := arrivals - 1;
  undefine arrival[arrivals];
end;

-- register r must hold the value that instruction w of the same quad wrote
procedure read(s : slot_t; r : reg_t; w : writer_t);
begin
  assert !isundefined(table[s].regs[r].owner) "quad reads a register that it has not written";
  assert table[s].regs[r].owner = table[s].quad "quad reads a register that another quad wrote";
  assert table[s].regs[r].writer = w "quad reads an old value of its own register";
end;

procedure send_alu(s : slot_t; d : reg_t);
begin
  assert !alu[s].valid "second ALU result outstanding for one slot";
  alu[s].valid := true;
  alu[s].dest := d;
  alu[s].value.owner := table[s].quad;
  alu[s].value.writer := table[s].pc + 1;
end;

procedure export(s : slot_t);
begin
  read(s, 1, ALU1 + 1);
  assert table[s].quad = next_export "quad exported out of arrival order";
  next_export := (next_export + 1) % 4;
  remove_arrival(s);
  undefine table[s];
  table[s].state := FREE;
end;

-- result and texel tags name a slot and a destination only
procedure take_result(s : slot_t; d : reg_t; value : value_t);
begin
  if table[s].state = ALU_WAIT & !table[s].result.valid then
    assert value.owner = table[s].quad "result taken by a quad that did not issue it";
    table[s].result.valid := true;
    table[s].result.dest := d;
    table[s].result.value := value;
  else
    dropped := 1;
  endif;
end;

procedure take_texel(s : slot_t; d : reg_t; value : value_t);
begin
  if table[s].state = TEX_WAIT & !table[s].texel.valid then
    assert value.owner = table[s].quad "texel taken by a quad that did not request it";
    table[s].texel.valid := true;
    table[s].texel.dest := d;
    table[s].texel.value := value;
  else
    dropped := 1;
  endif;
end;

procedure issue(s : slot_t);
begin
  switch table[s].pc
  case ALU0:
    read(s, 0, 0);
    send_alu(s, 1);
    table[s].state := ALU_WAIT;
    table[s].export_next := export_bit[ALU0];
    table[s].pc := TEX;

  case TEX:
    read(s, 1, ALU0 + 1);
    assert !texture[s].valid "second texture request outstanding for one slot";
    texture[s].valid := true;
    texture[s].dest := 2;
    texture[s].value.owner := table[s].quad;
    texture[s].value.writer := TEX + 1;
    resequence_queue[resequence_count] := s;
    resequence_count := resequence_count + 1;
    table[s].tex_entry := next_entry;
    next_entry := (next_entry + 1) % 4;
    table[s].state := TEX_WAIT;
    table[s].export_next := export_bit[TEX];
    table[s].pc := ALU1;

  case ALU1:
    read(s, 1, ALU0 + 1);
    read(s, 2, TEX + 1);
    send_alu(s, 1);
    table[s].state := ALU_WAIT;
    table[s].export_next := export_bit[ALU1];
    table[s].pc := EXPORT;

  case EXPORT:
    if heads(s) | EXPORT_RULE = 2 then
      export(s);
    elsif EXPORT_RULE = 1 then
      issue_held := true;
      held_slot := s;
    else
      assert !correct_bits() "export dropped although the export-next bit was right";
      assert !table[s].export_next "export of one quad dropped twice";
      table[s].export_next := true;
    endif;
  endswitch;
end;

-- rasterizer
ruleset s : slot_t do
  rule "quad arrives"
    table[s].state = FREE & occupied() < QUADS
  ==>
  begin
    table[s].state := LOADING;
    table[s].pc := ALU0;
    table[s].export_next := false;
    table[s].result.valid := false;
    table[s].texel.valid := false;
    table[s].quad := next_quad;
    next_quad := (next_quad + 1) % 4;
    arrival[arrivals] := s;
    arrivals := arrivals + 1;
  endrule;

  rule "quad input written"
    table[s].state = LOADING
  ==>
  begin
    table[s].regs[0].owner := table[s].quad;
    table[s].regs[0].writer := 0;
    table[s].state := READY;
  endrule;
endruleset;

-- pick and issue
ruleset s : slot_t do
  rule "issue"
    !issue_held & table[s].state = READY & (!table[s].export_next | heads(s))
  ==>
  begin
    issue(s);
  endrule;
endruleset;

rule "held export leaves"
  issue_held & heads(held_slot)
==>
begin
  export(held_slot);
  issue_held := false;
  undefine held_slot;
endrule;

-- pixel ALU, any latency, any order
ruleset s : slot_t do
  rule "ALU result arrives"
    alu[s].valid
  ==>
  begin
    take_result(s, alu[s].dest, alu[s].value);
    undefine alu[s];
    alu[s].valid := false;
  endrule;

  rule "result written"
    table[s].state = ALU_WAIT & table[s].result.valid
  ==>
  begin
    table[s].regs[table[s].result.dest] := table[s].result.value;
    undefine table[s].result;
    table[s].result.valid := false;
    table[s].state := READY;
  endrule;
endruleset;

-- texture unit, any latency, any order
ruleset s : slot_t do
  rule "texel arrives"
    texture[s].valid
  ==>
  begin
    take_texel(s, texture[s].dest, texture[s].value);
    undefine texture[s];
    texture[s].valid := false;
  endrule;

  rule "texel written"
    table[s].state = TEX_WAIT & table[s].texel.valid
  ==>
  begin
    table[s].regs[table[s].texel.dest] := table[s].texel.value;
    undefine table[s].texel;
    table[s].texel.valid := false;
    table[s].state := TEX_DONE;
  endrule;
endruleset;

rule "quad resumes"
  resequence_count > 0 & table[resequence_queue[0]].state = TEX_DONE
==>
begin
  assert table[resequence_queue[0]].tex_entry = next_resume "quad resumes out of texture entry order";
  next_resume := (next_resume + 1) % 4;
  table[resequence_queue[0]].state := READY;
  for i : position_t do
    if i + 1 < resequence_count then
      resequence_queue[i] := resequence_queue[i + 1];
    endif;
  endfor;
  resequence_count := resequence_count - 1;
  undefine resequence_queue[resequence_count];
endrule;

-- stray result or texel, as from before a reset
ruleset s : slot_t; d : 1..2; owner : quad_t; w : 1..3; is_texel : boolean do
  rule "stray arrives"
    STRAY & !stray_sent
  ==>
  var value : value_t;
  begin
    stray_sent := true;
    value.owner := owner;
    value.writer := w;
    if is_texel then
      take_texel(s, d, value);
    else
      take_result(s, d, value);
    endif;
  endrule;
endruleset;

ruleset bit0 : boolean; bit1 : boolean; bit2 : boolean do
  startstate "reset"
  begin
    undefine table;
    for s : slot_t do
      table[s].state := FREE;
      alu[s].valid := false;
      texture[s].valid := false;
    endfor;
    undefine arrival;
    undefine resequence_queue;
    arrivals := 0;
    resequence_count := 0;
    export_bit[ALU0] := bit0;
    export_bit[TEX] := bit1;
    export_bit[ALU1] := bit2;
    export_bit[EXPORT] := false;
    issue_held := false;
    undefine held_slot;
    stray_sent := false;
    dropped := 0;
    next_quad := 0;
    next_export := 0;
    next_entry := 0;
    next_resume := 0;
  endstartstate;
endruleset;

invariant "a slot is owned by one quad"
  forall s : slot_t do forall t : slot_t do
    s = t | table[s].state = FREE | table[t].state = FREE | table[s].quad != table[t].quad
  endforall endforall;

invariant "arrival list holds the owned slots"
  arrivals = occupied();

invariant "texture pass matches the resequencing queue"
  forall s : slot_t do
    (table[s].state = TEX_WAIT | table[s].state = TEX_DONE) =
      (exists i : position_t do i < resequence_count & resequence_queue[i] = s endexists)
  endforall;

invariant "no result is dropped under a correct neighbour"
  STRAY | dropped = 0;

liveness "table drains"
  forall s : slot_t do table[s].state = FREE endforall;
