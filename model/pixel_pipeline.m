const
  SLOTS : 2;

  -- the other quads of the table share one tag, and the pixel ALU and the
  -- texture unit may send their results and texels in any cycle
  OTHER : SLOTS;
  NONE : SLOTS + 1;

  THRESHOLD : 2;
  DEPTH : THRESHOLD + 2;
  TX_BUFFER : 2;
  ROP_BUFFER : 1;

  OVERRIDE : true;
  CREDIT_AT_ISSUE : true;

type
  slot_t : 0..SLOTS-1;
  tag_t : 0..SLOTS;
  choice_t : 0..SLOTS+1;
  depth_t : 0..DEPTH;
  position_t : 0..DEPTH-1;
  -- ALU3 reads src2 on port 0 at E0
  kind_t : enum { ALU3, ALU2, TEXTURE, EXPORT };
  state_t : enum { FREE, LOADING, READY, PICKED, ALU_WAIT, TEX_WAIT, TEX_DONE };
  phase_t : enum { E0, E1 };
  -- each clk cycle takes two rules, NEIGHBOURS for what the pixel ALU and the
  -- texture unit offer and EDGE for the other inputs, and only EDGE clocks the
  -- registers
  step_t : enum { NEIGHBOURS, EDGE };
  writer_t : enum { NO_WRITE, WRITE_ALU, WRITE_TEXEL, WRITE_INPUT };

  entry_t : record
    state : state_t;
    export_next : boolean;
    in_alu : boolean;
    in_texture : boolean;
  end;

  held_t : record
    valid : boolean;
    tag : tag_t;
  end;

  instruction_t : record
    valid : boolean;
    tag : tag_t;
    kind : kind_t;
    export_next : boolean;
  end;

var
  phase : phase_t;
  step : step_t;

  -- srf_quad_table
  table : array [slot_t] of entry_t;
  arrival : array [slot_t] of slot_t;
  arrivals : 0..SLOTS;

  -- srf_pixel_seq
  picked : held_t;
  decode : instruction_t;
  src1_read : held_t;

  -- srf_write_arb
  beat : held_t;
  queue : array [position_t] of tag_t;
  queued : depth_t;
  alu_served_last : boolean;

  -- srf_tex_path
  tx_buffer : array [0..TX_BUFFER-1] of tag_t;
  tx_count : 0..TX_BUFFER;
  texel : held_t;
  resequence_queue : array [slot_t] of slot_t;
  resequence_count : 0..SLOTS;

  -- srf_rop_out
  rop_count : 0..ROP_BUFFER;

  -- srf_quad_in
  input : held_t;

  -- inputs of this cycle
  alu_choice : choice_t;
  texel_choice : choice_t;

function alu_copies(s : slot_t) : 0..DEPTH+2;
var n : 0..DEPTH+2;
begin
  n := 0;
  if table[s].state != FREE then
    if table[s].in_alu then
      n := n + 1;
    endif;
  endif;
  if beat.valid & beat.tag = s then
    n := n + 1;
  endif;
  for i : position_t do
    if i < queued then
      if queue[i] = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function texel_copies(s : slot_t) : 0..TX_BUFFER+2;
var n : 0..TX_BUFFER+2;
begin
  n := 0;
  if table[s].state != FREE then
    if table[s].in_texture then
      n := n + 1;
    endif;
  endif;
  if texel.valid & texel.tag = s then
    n := n + 1;
  endif;
  for i : 0..TX_BUFFER-1 do
    if i < tx_count then
      if tx_buffer[i] = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function heads(s : slot_t) : boolean;
begin
  return arrivals > 0 & arrival[0] = s;
end;

function eligible(s : slot_t) : boolean;
begin
  return table[s].state = READY & (!table[s].export_next | heads(s));
end;

-- pixel ALU beat 0 and texture return offered in this cycle
ruleset alu_in : choice_t; texel_in : choice_t do
  rule "neighbours"
    step = NEIGHBOURS
    & (alu_in = NONE
       | (!beat.valid
          & (alu_in < OTHER -> (table[alu_in].state = ALU_WAIT & table[alu_in].in_alu))))
    & (texel_in = NONE
       | (!texel.valid
          & (texel_in < OTHER -> (table[texel_in].state = TEX_WAIT & table[texel_in].in_texture))))
  ==>
  begin
    alu_choice := alu_in;
    texel_choice := texel_in;
    step := EDGE;
  endrule;
endruleset;

function ports_allowed(tx_in : boolean; rop_in : boolean; quad_in : 0..SLOTS) : boolean;
begin
  if quad_in < SLOTS then
    if input.valid | table[quad_in].state != FREE then
      return false;
    endif;
  endif;
  return (tx_in -> tx_count > 0) & (rop_in -> rop_count > 0);
end;

procedure edge(tx_req_ready : boolean; rop_ready : boolean; quad_choice : 0..SLOTS; pick : choice_t; kind : kind_t; bit : boolean);
var
  issue : boolean;
  drop : boolean;
  src2 : boolean;
  write_slot : boolean;
  writer : writer_t;
  write_tag : tag_t;
  resume : boolean;
  t : tag_t;
begin
  -- issue, drop or hold at E0
  issue := false;
  drop := false;
  if phase = E0 & decode.valid then
    switch decode.kind
    case EXPORT:
      if decode.tag < OTHER & !heads(decode.tag) then
        drop := true;
      else
        issue := rop_count < ROP_BUFFER;
      endif;
    case TEXTURE:
      issue := !CREDIT_AT_ISSUE | tx_count < TX_BUFFER;
    else
      issue := true;
    endswitch;
  endif;
  src2 := issue & decode.kind = ALU3;

  -- write slots and the three writers
  write_slot := phase = E1 | !src2;
  writer := NO_WRITE;
  if write_slot then
    if queued > 0 & texel.valid then
      if (OVERRIDE & queued >= THRESHOLD) | !alu_served_last then
        writer := WRITE_ALU;
      else
        writer := WRITE_TEXEL;
      endif;
    elsif queued > 0 then
      writer := WRITE_ALU;
    elsif texel.valid then
      writer := WRITE_TEXEL;
    elsif input.valid then
      writer := WRITE_INPUT;
    endif;
  endif;

  -- port and address checks
  if writer != NO_WRITE then
    assert !src2 "write meets the src2 read on port 0";
    switch writer
    case WRITE_ALU:
      write_tag := queue[0];
    case WRITE_TEXEL:
      write_tag := texel.tag;
    case WRITE_INPUT:
      write_tag := input.tag;
    endswitch;
    if write_tag < OTHER then
      assert !(phase = E0 & issue & decode.tag = write_tag) "write meets a read of its own quad at E0";
      assert !(phase = E1 & src1_read.valid & src1_read.tag = write_tag) "write meets a read of its own quad at E1";
    endif;
  endif;
  assert !(phase = E0 & src1_read.valid) "src1 read left over at E0";

  resume := resequence_count > 0;
  if resume then
    resume := table[resequence_queue[0]].state = TEX_DONE;
  endif;

  -- write port 0
  switch writer
  case WRITE_ALU:
    t := queue[0];
    for i : position_t do
      if i + 1 < queued then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    queued := queued - 1;
    undefine queue[queued];
    if t < OTHER then
      assert table[t].state = ALU_WAIT "result written to a quad that does not wait for it";
      table[t].state := READY;
    endif;
    alu_served_last := true;
  case WRITE_TEXEL:
    if texel.tag < OTHER then
      assert table[texel.tag].state = TEX_WAIT "texel written to a quad that does not wait for it";
      table[texel.tag].state := TEX_DONE;
    endif;
    undefine texel;
    texel.valid := false;
    alu_served_last := false;
  case WRITE_INPUT:
    assert table[input.tag].state = LOADING "quad input written to a slot that is not loading";
    table[input.tag].state := READY;
    undefine input;
    input.valid := false;
  endswitch;

  -- resequencing queue
  if resume then
    table[resequence_queue[0]].state := READY;
    for i : slot_t do
      if i + 1 < resequence_count then
        resequence_queue[i] := resequence_queue[i + 1];
      endif;
    endfor;
    resequence_count := resequence_count - 1;
    undefine resequence_queue[resequence_count];
  endif;

  -- pixel ALU result beats, the second always in the cycle after the first
  if beat.valid then
    assert queued + (writer = WRITE_ALU ? 1 : 0) < THRESHOLD + 1 "write-back queue holds more than the threshold plus one";
    assert queued < DEPTH "write-back queue overflow, result lost";
    queue[queued] := beat.tag;
    queued := queued + 1;
    undefine beat;
    beat.valid := false;
  elsif alu_choice != NONE then
    beat.valid := true;
    beat.tag := alu_choice;
    if alu_choice < OTHER then
      table[alu_choice].in_alu := false;
    endif;
  endif;

  -- texture return register, tx_ret_ready while it is empty
  if texel_choice != NONE then
    texel.valid := true;
    texel.tag := texel_choice;
    if texel_choice < OTHER then
      table[texel_choice].in_texture := false;
    endif;
  endif;

  -- texture request buffer
  if tx_req_ready then
    t := tx_buffer[0];
    for i : 0..TX_BUFFER-1 do
      if i + 1 < tx_count then
        tx_buffer[i] := tx_buffer[i + 1];
      endif;
    endfor;
    tx_count := tx_count - 1;
    undefine tx_buffer[tx_count];
    if t < OTHER then
      table[t].in_texture := true;
    endif;
  endif;

  -- ROP export buffer
  if rop_ready then
    rop_count := rop_count - 1;
  endif;

  -- issue
  src1_read.valid := false;
  undefine src1_read.tag;
  if drop then
    table[decode.tag].state := READY;
    table[decode.tag].export_next := true;
  elsif issue then
    t := decode.tag;
    switch decode.kind
    case ALU3, ALU2:
      if t < OTHER then
        table[t].state := ALU_WAIT;
        table[t].in_alu := true;
        table[t].export_next := decode.export_next;
      endif;
      src1_read.valid := true;
      src1_read.tag := t;
    case TEXTURE:
      assert tx_count < TX_BUFFER "texture request buffer overflow, request lost";
      tx_buffer[tx_count] := t;
      tx_count := tx_count + 1;
      if t < OTHER then
        table[t].state := TEX_WAIT;
        table[t].export_next := decode.export_next;
        resequence_queue[resequence_count] := t;
        resequence_count := resequence_count + 1;
      endif;
    case EXPORT:
      rop_count := rop_count + 1;
      if t < OTHER then
        undefine table[t];
        table[t].state := FREE;
        for i : slot_t do
          if i + 1 < arrivals then
            arrival[i] := arrival[i + 1];
          endif;
        endfor;
        arrivals := arrivals - 1;
        undefine arrival[arrivals];
      endif;
    endswitch;
  endif;
  if drop | issue then
    undefine decode;
    decode.valid := false;
  endif;

  -- quad input register, rq_ready while it is empty and a slot is free
  if quad_choice < SLOTS then
    t := quad_choice;
    table[t].state := LOADING;
    table[t].export_next := false;
    table[t].in_alu := false;
    table[t].in_texture := false;
    arrival[arrivals] := t;
    arrivals := arrivals + 1;
    input.valid := true;
    input.tag := t;
  endif;

  undefine alu_choice;
  undefine texel_choice;
  step := NEIGHBOURS;

  -- pick at E0, fetch at E1
  if phase = E0 then
    if pick != NONE then
      assert !decode.valid & !picked.valid "pick with the issue stage full";
      picked.valid := true;
      picked.tag := pick;
      if pick < OTHER then
        table[pick].state := PICKED;
      endif;
    endif;
    phase := E1;
  else
    if picked.valid then
      decode.valid := true;
      decode.tag := picked.tag;
      decode.kind := kind;
      decode.export_next := bit & picked.tag < OTHER;
      undefine picked;
      picked.valid := false;
    endif;
    phase := E0;
  endif;
end;

-- a new pick only when the issue stage empties at this edge
function issue_stage_frees() : boolean;
begin
  if !decode.valid then
    return true;
  endif;
  switch decode.kind
  case EXPORT:
    return (decode.tag < OTHER & !heads(decode.tag)) | rop_count < ROP_BUFFER;
  case TEXTURE:
    return !CREDIT_AT_ISSUE | tx_count < TX_BUFFER;
  else
    return true;
  endswitch;
end;

-- ready inputs, the rasterizer and the edge
ruleset tx_in : boolean; rop_in : boolean; quad_in : 0..SLOTS do
ruleset pick : choice_t do
  rule "edge E0"
    step = EDGE & phase = E0
    & (pick != NONE -> issue_stage_frees())
    & (pick < OTHER -> eligible(pick))
    & ports_allowed(tx_in, rop_in, quad_in)
  ==>
  begin
    edge(tx_in, rop_in, quad_in, pick, ALU3, false);
  endrule;
endruleset;

ruleset kind : kind_t; bit : boolean do
  rule "edge E1"
    step = EDGE & phase = E1
    & (!picked.valid -> (kind = ALU3 & !bit))
    & ((picked.valid & picked.tag = OTHER) -> !bit)
    & ports_allowed(tx_in, rop_in, quad_in)
  ==>
  begin
    edge(tx_in, rop_in, quad_in, NONE, kind, bit);
  endrule;
endruleset;
endruleset;

startstate "reset"
begin
  phase := E0;
  step := NEIGHBOURS;
  undefine table;
  for s : slot_t do
    table[s].state := FREE;
  endfor;
  undefine arrival;
  arrivals := 0;
  undefine picked;
  picked.valid := false;
  undefine decode;
  decode.valid := false;
  undefine src1_read;
  src1_read.valid := false;
  undefine beat;
  beat.valid := false;
  undefine queue;
  queued := 0;
  alu_served_last := false;
  undefine tx_buffer;
  tx_count := 0;
  undefine texel;
  texel.valid := false;
  undefine resequence_queue;
  resequence_count := 0;
  rop_count := 0;
  undefine input;
  input.valid := false;
  undefine alu_choice;
  undefine texel_choice;
endstartstate;

invariant "write-back queue holds at most the threshold between edges"
  queued <= (THRESHOLD > 1 ? THRESHOLD : 1);

invariant "a quad waiting on the ALU has exactly one result in flight"
  forall s : slot_t do
    alu_copies(s) = (table[s].state = ALU_WAIT ? 1 : 0)
  endforall;

invariant "a quad in the texture pass has exactly one request or texel in flight"
  forall s : slot_t do
    texel_copies(s) = (table[s].state = TEX_WAIT ? 1 : 0)
  endforall;

invariant "a quad waits in the resequencing queue while in the texture pass"
  forall s : slot_t do
    (table[s].state = TEX_WAIT | table[s].state = TEX_DONE) =
      (exists i : slot_t do i < resequence_count & resequence_queue[i] = s endexists)
  endforall;

invariant "arrival list holds the owned slots"
  forall s : slot_t do
    (table[s].state != FREE) = (exists i : slot_t do i < arrivals & arrival[i] = s endexists)
  endforall;

liveness "pipeline drains"
  step = NEIGHBOURS
  & (forall s : slot_t do table[s].state = FREE endforall)
  & queued = 0 & !beat.valid & !texel.valid & tx_count = 0 & rop_count = 0
  & !decode.valid & !picked.valid;
