-- Copy pipeline against the write-back pointer

-- The smallest collision is a frame of two superblocks, a pass-through block
-- in superblock 0 and a copy in superblock 1 that reads superblock 0. Each
-- writes one beat, and the two beats share one staging position. Frames
-- alternate, so a stale pointer of the last frame would show.
const
  SBS  : 2;
  REF  : 0;
  NONE : 2;

type
  frame_t : 0..1;
  data_t  : 0..NONE;
  count_t : 0..SBS;
  sb_t    : 0..SBS - 1;
  step_t  : 0..4;
  cmd_t   : enum { CMD_FRAME, CMD_PASS, CMD_COPY };

var
  frame        : frame_t;

  -- block_seq: next descriptor and frame state
  cmd          : cmd_t;
  frame_start  : boolean;
  bs_busy      : boolean;
  bs_undrained : boolean;

  -- recon job queue, blocks in decode order by superblock
  rc_q         : array [0..1] of sb_t;
  rc_n         : 0..2;
  rc_expect    : sb_t;

  -- bv_check: held copy, its steps, its copy of the pointer
  bv_held      : boolean;
  bv_step      : step_t;
  bv_last      : sb_t;
  bv_sb_done   : count_t;
  bv_armed     : boolean;

  -- ref_fetch and the copy prediction at recon
  rf_busy      : boolean;
  pred_valid   : boolean;

  -- wb_stage: staged beat, write in flight, pointer
  stg_valid    : boolean;
  stg_sb       : sb_t;
  wr_valid     : boolean;
  wr_sb        : sb_t;
  wb_sb_done   : count_t;
  wb_drained   : boolean;
  acked        : array [sb_t] of boolean;

  -- frame memory by superblock
  mem          : array [sb_t] of data_t;

startstate "reset"
begin
  frame        := 0;
  cmd          := CMD_FRAME;
  frame_start  := false;
  bs_busy      := false;
  bs_undrained := false;
  undefine rc_q;
  rc_n         := 0;
  rc_expect    := 0;
  bv_held      := false;
  bv_step      := 0;
  undefine bv_last;
  bv_sb_done   := 0;
  bv_armed     := false;
  rf_busy      := false;
  pred_valid   := false;
  stg_valid    := false;
  undefine stg_sb;
  wr_valid     := false;
  undefine wr_sb;
  wb_sb_done   := 0;
  wb_drained   := true;
  for s : sb_t do
    acked[s] := false;
    mem[s]   := NONE;
  endfor;
end;

-- Clock every register once a rule. The descriptor stream offers its next
-- beat, and memory accepts a write, returns a response or returns read data,
-- each at its own choice in every cycle.
ruleset desc : boolean; mem_w : boolean; mem_b : boolean; mem_r : boolean do
  rule "clock"
    true
  ==>
  var
    n_frame        : frame_t;
    n_cmd          : cmd_t;
    n_frame_start  : boolean;
    n_bs_busy      : boolean;
    n_bs_undrained : boolean;
    n_bv_held      : boolean;
    n_bv_step      : step_t;
    n_bv_sb_done   : count_t;
    n_bv_armed     : boolean;
    n_rf_busy      : boolean;
    n_pred_valid   : boolean;
    n_stg_valid    : boolean;
    n_wr_valid     : boolean;
    n_wb_sb_done   : count_t;
    n_wb_drained   : boolean;
    take_frame     : boolean;
    take_block     : boolean;
    emit           : boolean;
    give           : boolean;
    retire         : boolean;
    drain          : boolean;
  begin
    n_frame        := frame;
    n_cmd          := cmd;
    n_bs_busy      := bs_busy;
    n_bs_undrained := bs_undrained;
    n_bv_held      := bv_held;
    n_bv_step      := bv_step;
    n_bv_sb_done   := bv_sb_done;
    n_bv_armed     := bv_armed;
    n_rf_busy      := rf_busy;
    n_pred_valid   := pred_valid;
    n_stg_valid    := stg_valid;
    n_wr_valid     := wr_valid;
    n_wb_sb_done   := wb_sb_done;
    n_wb_drained   := wb_drained;

    -- block_seq takes a FRAME once the last frame is written back, and a
    -- block once every stream it goes to can take it
    take_frame := desc & cmd = CMD_FRAME & !bs_busy & wb_drained;
    take_block := desc & ((cmd = CMD_PASS & rc_n < 2) | (cmd = CMD_COPY & rc_n < 2 & !bv_held));
    n_frame_start := take_frame;
    if take_frame then
      n_bs_busy      := true;
      n_bs_undrained := false;
      n_frame        := 1 - frame;
      n_cmd          := CMD_PASS;
    elsif bs_busy & !wb_drained then
      n_bs_undrained := true;
    elsif bs_busy & bs_undrained then
      n_bs_busy := false;
    endif;

    -- recon emits the head block in order, a copy once its prediction is in,
    -- and only into a free staging position
    emit := rc_n > 0 & !stg_valid & (rc_q[0] = 0 | pred_valid);

    -- bv_check steps to its decision, then waits for the pointer
    give := bv_held & bv_step = 4 & bv_last < bv_sb_done & !rf_busy;
    if give then
      n_bv_held := false;
      n_bv_step := 0;
      undefine bv_last;
    elsif bv_held & bv_step < 4 then
      n_bv_step := bv_step + 1;
      if bv_step = 3 then
        bv_last := REF;
      endif;
    endif;

    if frame_start then
      n_bv_armed   := false;
      n_bv_sb_done := 0;
    elsif !bv_armed then
      n_bv_armed := wb_sb_done = 0;
    else
      n_bv_sb_done := wb_sb_done;
    endif;

    -- ref_fetch reads the reference and hands the prediction to recon
    if give then
      assert acked[REF] "copy read before the pointer covers its reference";
      assert mem[REF] = frame "copy read before its reference is written";
      n_rf_busy := true;
    elsif rf_busy & mem_r then
      assert mem[REF] = frame "copy read returned stale data";
      n_rf_busy    := false;
      n_pred_valid := true;
    endif;

    -- write-back drains the staged beat and retires its response
    drain  := stg_valid & !wr_valid & mem_w;
    retire := wr_valid & mem_b;
    if drain then
      mem[stg_sb] := frame;
      n_wr_valid  := true;
      wr_sb       := stg_sb;
      n_stg_valid := false;
    elsif retire then
      assert wr_sb = wb_sb_done "response out of superblock order";
      n_wr_valid   := false;
      acked[wr_sb] := true;
      undefine wr_sb;
    endif;
    if frame_start then
      n_wb_sb_done := 0;
      n_wb_drained := false;
      for s : sb_t do
        acked[s] := false;
      endfor;
    elsif retire then
      n_wb_sb_done := wb_sb_done + 1;
      if wb_sb_done + 1 = SBS then
        n_wb_drained := true;
      endif;
    endif;

    -- recon queue and staging
    if emit then
      assert rc_q[0] = rc_expect "blocks left recon out of order";
      rc_expect := 1 - rc_expect;
      stg_sb    := rc_q[0];
      n_stg_valid := true;
      if rc_q[0] = 1 then
        n_pred_valid := false;
      endif;
      if rc_n = 2 then
        rc_q[0] := rc_q[1];
      else
        undefine rc_q[0];
      endif;
      undefine rc_q[1];
      rc_n := rc_n - 1;
    endif;
    if take_block then
      if cmd = CMD_PASS then
        rc_q[rc_n] := 0;
        n_cmd      := CMD_COPY;
      else
        rc_q[rc_n] := 1;
        n_bv_held  := true;
        n_bv_step  := 1;
        n_cmd      := CMD_FRAME;
      endif;
      rc_n := rc_n + 1;
    endif;

    frame        := n_frame;
    cmd          := n_cmd;
    frame_start  := n_frame_start;
    bs_busy      := n_bs_busy;
    bs_undrained := n_bs_undrained;
    bv_held      := n_bv_held;
    bv_step      := n_bv_step;
    bv_sb_done   := n_bv_sb_done;
    bv_armed     := n_bv_armed;
    rf_busy      := n_rf_busy;
    pred_valid   := n_pred_valid;
    stg_valid    := n_stg_valid;
    wr_valid     := n_wr_valid;
    wb_sb_done   := n_wb_sb_done;
    wb_drained   := n_wb_drained;
  end;
end;

invariant "the pointer never passes an unanswered superblock"
  forall s : sb_t do s < wb_sb_done -> acked[s] endforall;

liveness "a copy never waits forever"
  !bv_held;

liveness "frames keep starting"
  frame_start;
