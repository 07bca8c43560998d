-- AXI messages of write-back and reference fetch

-- The smallest collision is two superblocks of two beats, two writes in
-- flight, and a copy in superblock 1 that reads superblock 0.
const
  SBS    : 2;
  BEATS  : 2;
  WORDS  : 4;
  LIMIT  : 2;
  REF_SB : 0;
  NONE   : 2;

type
  word_t  : 0..WORDS - 1;
  count_t : 0..WORDS;
  sb_t    : 0..SBS;
  frame_t : 0..1;
  data_t  : 0..NONE;
  depth_t : 0..LIMIT;
  burst_t : 0..BEATS;

  write_t : record
    word : word_t;
    data : frame_t;
  end;

  read_state_t : enum { READ_IDLE, READ_WAIT, READ_DONE };

var
  frame      : frame_t;

  -- write-back: next beat on AW and on W, responses taken, pointer
  aw_next    : count_t;
  w_next     : count_t;
  b_seen     : count_t;
  pointer    : sb_t;

  -- channels, oldest message first
  aw_q       : array [0..LIMIT - 1] of word_t;
  aw_n       : depth_t;
  w_q        : array [0..LIMIT - 1] of write_t;
  w_n        : depth_t;
  b_q        : array [0..LIMIT - 1] of word_t;
  b_n        : depth_t;
  ar_n       : 0..1;
  r_q        : array [0..BEATS - 1] of data_t;
  r_n        : burst_t;

  -- reference fetch and memory
  read_state : read_state_t;
  r_sent     : burst_t;
  r_seen     : burst_t;
  mem        : array [word_t] of data_t;

function started() : count_t;
begin
  if aw_next > w_next then
    return aw_next;
  else
    return w_next;
  endif;
end;

-- A beat may start on either channel only while fewer than LIMIT are in flight.
function may_start(next : count_t) : boolean;
begin
  return next < WORDS & (next < started() | started() - b_seen < LIMIT);
end;

procedure pop_aw();
begin
  for i : 0..LIMIT - 1 do
    if i + 1 < aw_n then
      aw_q[i] := aw_q[i + 1];
    else
      undefine aw_q[i];
    endif;
  endfor;
  aw_n := aw_n - 1;
end;

procedure pop_w();
begin
  for i : 0..LIMIT - 1 do
    if i + 1 < w_n then
      w_q[i] := w_q[i + 1];
    else
      undefine w_q[i];
    endif;
  endfor;
  w_n := w_n - 1;
end;

procedure pop_b();
begin
  for i : 0..LIMIT - 1 do
    if i + 1 < b_n then
      b_q[i] := b_q[i + 1];
    else
      undefine b_q[i];
    endif;
  endfor;
  b_n := b_n - 1;
end;

procedure pop_r();
begin
  for i : 0..BEATS - 1 do
    if i + 1 < r_n then
      r_q[i] := r_q[i + 1];
    else
      undefine r_q[i];
    endif;
  endfor;
  r_n := r_n - 1;
end;

startstate "reset"
begin
  frame      := 0;
  aw_next    := 0;
  w_next     := 0;
  b_seen     := 0;
  pointer    := 0;
  aw_n       := 0;
  w_n        := 0;
  b_n        := 0;
  ar_n       := 0;
  r_n        := 0;
  read_state := READ_IDLE;
  r_sent     := 0;
  r_seen     := 0;
  undefine aw_q;
  undefine w_q;
  undefine b_q;
  undefine r_q;
  for w : word_t do
    mem[w] := NONE;
  endfor;
end;

-- send the address of the next beat
rule "write-back sends AW"
  may_start(aw_next) & aw_n < LIMIT
==>
begin
  aw_q[aw_n] := aw_next;
  aw_n       := aw_n + 1;
  aw_next    := aw_next + 1;
end;

-- send the data of the next beat, before or after its address
rule "write-back sends W"
  may_start(w_next) & w_n < LIMIT
==>
begin
  w_q[w_n].word := w_next;
  w_q[w_n].data := frame;
  w_n           := w_n + 1;
  w_next        := w_next + 1;
end;

-- pair the oldest address with the oldest data and respond
rule "memory writes a beat"
  aw_n > 0 & w_n > 0 & b_n < LIMIT
==>
begin
  assert aw_q[0] = w_q[0].word "AW and W of different beats were paired";
  mem[aw_q[0]] := w_q[0].data;
  b_q[b_n]     := aw_q[0];
  b_n          := b_n + 1;
  pop_aw();
  pop_w();
end;

-- retire responses in order and advance the pointer
rule "write-back takes B"
  b_n > 0
==>
begin
  assert b_seen < started() "B without a write in flight";
  assert b_q[0] = b_seen "B out of order";
  b_seen := b_seen + 1;
  if b_seen % BEATS = 0 then
    pointer := pointer + 1;
  endif;
  pop_b();
end;

-- let the copy read once the pointer covers its reference
rule "reference fetch sends AR"
  read_state = READ_IDLE & pointer > REF_SB
==>
begin
  assert b_seen >= (REF_SB + 1) * BEATS "read of a superblock still being written";
  for i : 0..LIMIT - 1 do
    assert i >= aw_n | aw_q[i] / BEATS != REF_SB "read meets a pending address";
    assert i >= w_n | w_q[i].word / BEATS != REF_SB "read meets pending data";
  endfor;
  ar_n       := 1;
  read_state := READ_WAIT;
end;

-- return the burst one beat at a time, between any writes
rule "memory sends R"
  ar_n = 1 & r_n < BEATS
==>
begin
  r_q[r_n] := mem[REF_SB * BEATS + r_sent];
  r_n      := r_n + 1;
  r_sent   := r_sent + 1;
  if r_sent = BEATS then
    ar_n   := 0;
    r_sent := 0;
  endif;
end;

rule "reference fetch takes R"
  r_n > 0
==>
begin
  assert read_state = READ_WAIT "R without a read";
  assert r_q[0] = frame "read did not return the last written data";
  r_seen := r_seen + 1;
  if r_seen = BEATS then
    r_seen     := 0;
    read_state := READ_DONE;
  endif;
  pop_r();
end;

-- Start the next frame once every superblock is written back. Frames
-- alternate, so memory still holds the last frame's data at each start.
rule "next frame"
  pointer = SBS & read_state = READ_DONE
==>
begin
  assert aw_n = 0 & w_n = 0 & b_n = 0 & ar_n = 0 & r_n = 0 "messages left over at the frame end";
  frame      := 1 - frame;
  aw_next    := 0;
  w_next     := 0;
  b_seen     := 0;
  pointer    := 0;
  read_state := READ_IDLE;
end;

invariant "pointer only counts answered superblocks"
  pointer * BEATS <= b_seen;

invariant "writes in flight stay within the limit"
  started() - b_seen <= LIMIT;
