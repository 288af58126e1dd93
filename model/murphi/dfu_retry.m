-- SIZES
const
  FPR_COUNT   : 2;
  QUEUE_SIZE  : 4;
  VALUE_COUNT : 2;
  RETRY_LIMIT : 1;
  KIND_COUNT  : 6;

-- RULE SWITCHES
-- Each switch selects a rule of "IWATE-DFU retry and port models", section
-- Rules found by the models. make model also runs each one inverted, and
-- every such run must find its counterexample.
  FLUSH_KEEPS_INPUT_REGISTER : true;
  RESTORE_BEATS_S7_WRITE     : true;
  CHECK_OFF_IN_FLUSH_CYCLE   : true;
  CONFIG_HOLD_INCLUDES_S8    : true;
  HARD_ERROR_TAG_FROM_VALID  : true;

type
  fpr_t     : 0..FPR_COUNT-1;
  value_t   : 0..VALUE_COUNT-1;
  entry_t   : 0..QUEUE_SIZE-1;
  pointer_t : 0..2*QUEUE_SIZE-1;
  retry_t   : 0..RETRY_LIMIT;
  kind_t    : 0..KIND_COUNT;

  op_t     : enum { OP_LOAD, OP_ADD, OP_ADDF, OP_CONFIG, OP_POISON, OP_NOP };
  status_t : enum { ST_DONE, ST_TRAPPED, ST_DISCARDED, ST_HARD_ERROR };
  fault_t  : enum { NO_FAULT, WORD_MISMATCH, LOSE_A_S3, LOSE_A_S7, LOSE_A_S8 };

  fpr_file_t : array [fpr_t] of value_t;

  packet_t : record
    op     : op_t;
    dst    : fpr_t;
    srca   : fpr_t;
    srcb   : fpr_t;
    mode   : boolean;   -- CONFIG mode bit, rounding and trap enable together
    resume : boolean;
  end;

  -- packet plus what a sequential machine says it must give
  entry_record_t : record
    owned      : boolean;
    packet     : packet_t;
    seq        : pointer_t;
    exp_result : value_t;
    exp_status : status_t;
    exp_fpr    : fpr_file_t;
  end;

  issue_stage_t : record
    valid : boolean;
    entry : entry_t;
  end;

  -- S3 to S8 carry one packet record and a valid bit per copy
  copy_stage_t : record
    valid_a : boolean;
    valid_b : boolean;
    entry   : entry_t;
    result  : value_t;
    writes  : boolean;
    dst     : fpr_t;
    flag    : boolean;
    config  : boolean;
    discard : boolean;
    poison  : boolean;
  end;

var
  -- ISSUE SIDE
  input_valid  : boolean;
  input_record : entry_record_t;
  queue        : array [entry_t] of entry_record_t;
  write_ptr    : pointer_t;
  dispatch_ptr : pointer_t;
  commit_ptr   : pointer_t;
  s1           : issue_stage_t;
  s2           : issue_stage_t;

  -- DATAPATH COPIES
  s3 : copy_stage_t;   -- S3 to S6 collapsed
  s7 : copy_stage_t;
  s8 : copy_stage_t;

  -- REGISTER FILE
  working    : fpr_file_t;
  checkpoint : fpr_file_t;

  -- CHECKER
  retry_flag  : boolean;
  retry_count : retry_t;
  hard_error  : boolean;
  discarding  : boolean;
  mode        : boolean;

  -- SEQUENTIAL REFERENCE
  ref_fpr     : fpr_file_t;
  ref_mode    : boolean;
  ref_discard : boolean;
  ref_stopped : boolean;
  ref_seq     : pointer_t;

-- HELPERS
function next_ptr(p : pointer_t) : pointer_t;
begin
  return (p + 1) % (2 * QUEUE_SIZE);
end;

function slot(p : pointer_t) : entry_t;
begin
  return p % QUEUE_SIZE;
end;

function in_queue() : 0..QUEUE_SIZE;
begin
  return (write_ptr + 2 * QUEUE_SIZE - commit_ptr) % (2 * QUEUE_SIZE);
end;

-- Completions return at commit here. The completion port and its
-- back-pressure are modelled in dfu_ports.m.
function outstanding() : 0..QUEUE_SIZE+1;
begin
  return in_queue() + (input_valid ? 1 : 0);
end;

function add(a : value_t; b : value_t) : value_t;
begin
  return (a + b) % VALUE_COUNT;
end;

function kind_packet(k : kind_t) : packet_t;
var
  p : packet_t;
begin
  p.dst := 1;
  p.srca := 0;
  p.srcb := 1;
  p.mode := false;
  p.resume := false;
  switch k
    case 0: p.op := OP_LOAD;
            p.dst := 0;
    case 1: p.op := OP_ADD;
    case 2: p.op := OP_ADDF;
    case 3: p.op := OP_CONFIG;
            p.mode := true;
    case 4: p.op := OP_CONFIG;
            p.resume := true;
  else
    p.op := OP_POISON;
  end;
  return p;
end;

function writes_fpr(op : op_t) : boolean;
begin
  return op = OP_LOAD | op = OP_ADD | op = OP_ADDF;
end;

function reads_fpr(op : op_t) : boolean;
begin
  return op = OP_ADD | op = OP_ADDF;
end;

function mode_value(m : boolean) : value_t;
begin
  return m ? 1 : 0;
end;

-- S2 execute: operands come from the working FPRs and the mode register
function execute(p : packet_t; fprs : fpr_file_t; m : boolean) : value_t;
begin
  switch p.op
    case OP_LOAD:   return 1;
    case OP_ADD:    return add(fprs[p.srca], fprs[p.srcb]);
    case OP_ADDF:   return add(add(fprs[p.srca], fprs[p.srcb]), mode_value(m));
    case OP_CONFIG: return mode_value(p.mode);
  else
    return 0;
  end;
end;

procedure clear_copy_stage(var s : copy_stage_t);
begin
  undefine s;
  s.valid_a := false;
  s.valid_b := false;
end;

procedure clear_issue_stage(var s : issue_stage_t);
begin
  undefine s;
  s.valid := false;
end;

function copy_busy(s : copy_stage_t) : boolean;
begin
  return s.valid_a | s.valid_b;
end;

function lost_valid() : boolean;
begin
  return (s3.valid_a != s3.valid_b) | (s7.valid_a != s7.valid_b) | (s8.valid_a != s8.valid_b);
end;

function pending(s : copy_stage_t; f : fpr_t) : boolean;
begin
  return s.valid_a & s.writes & s.dst = f;
end;

-- SEQUENTIAL REFERENCE
-- Runs each packet at acceptance, in acceptance order, and stores what its
-- completion and the FPRs after its commit must be.
procedure reference(p : packet_t; var r : entry_record_t);
var
  v : value_t;
begin
  r.packet := p;
  r.seq := ref_seq;
  ref_seq := next_ptr(ref_seq);
  r.exp_result := 0;
  r.exp_status := ST_DONE;
  if ref_stopped then
    r.exp_status := ST_HARD_ERROR;
  elsif p.op = OP_POISON then
    r.exp_status := ST_HARD_ERROR;
    ref_stopped := true;
  elsif ref_discard & !(p.op = OP_CONFIG & p.resume) then
    r.exp_status := ST_DISCARDED;
  else
    switch p.op
      case OP_LOAD:
        ref_fpr[p.dst] := 1;
        r.exp_result := 1;
      case OP_ADD:
        v := add(ref_fpr[p.srca], ref_fpr[p.srcb]);
        ref_fpr[p.dst] := v;
        r.exp_result := v;
      case OP_ADDF:
        v := add(add(ref_fpr[p.srca], ref_fpr[p.srcb]), mode_value(ref_mode));
        r.exp_result := v;
        if ref_mode then
          r.exp_status := ST_TRAPPED;
          ref_discard := true;
        else
          ref_fpr[p.dst] := v;
        end;
      case OP_CONFIG:
        r.exp_result := mode_value(p.mode);
        ref_mode := p.mode;
        if p.resume then
          ref_discard := false;
        end;
    end;
  end;
  r.exp_fpr := ref_fpr;
end;

procedure reset_unit();
begin
  input_valid := false;
  undefine input_record;
  for e : entry_t do
    undefine queue[e];
    queue[e].owned := false;
  end;
  write_ptr := 0;
  dispatch_ptr := 0;
  commit_ptr := 0;
  clear_issue_stage(s1);
  clear_issue_stage(s2);
  clear_copy_stage(s3);
  clear_copy_stage(s7);
  clear_copy_stage(s8);
  for f : fpr_t do
    working[f] := 0;
    checkpoint[f] := 0;
    ref_fpr[f] := 0;
  end;
  retry_flag := false;
  retry_count := 0;
  hard_error := false;
  discarding := false;
  mode := false;
  ref_mode := false;
  ref_discard := false;
  ref_stopped := false;
  ref_seq := 0;
end;

startstate "reset"
begin
  reset_unit();
end;

-- A hard error holds until reset, so reset is the only way on once the
-- completions have drained.
rule "reset after hard error"
  hard_error
==>
begin
  reset_unit();
end;

-- ONE CLOCK CYCLE
-- kind picks the packet offered at the issue port (KIND_COUNT is none) and
-- fault the upset in this cycle. A lost valid bit waits until the last one
-- has been checked, to keep the state count down. Word mismatches may come
-- in any cycle, as from a permanent fault.
ruleset kind : kind_t; fault : fault_t do
rule "cycle"
  (kind = KIND_COUNT | (!hard_error & outstanding() < QUEUE_SIZE))
  & (fault = NO_FAULT | fault = WORD_MISMATCH | (!lost_valid() & !retry_flag))
  & (fault != WORD_MISMATCH | (s8.valid_a & s8.valid_b))
  & (fault != LOSE_A_S3 | s3.valid_a)
  & (fault != LOSE_A_S7 | s7.valid_a)
  & (fault != LOSE_A_S8 | s8.valid_a)
==>
var
  flush      : boolean;
  ready      : boolean;
  check      : boolean;
  mismatch   : boolean;
  start_flush : boolean;
  status     : status_t;
  e          : entry_t;
  packet     : packet_t;
  s2_leaves  : boolean;
  s1_moves   : boolean;
  config_busy : boolean;
  next_s3    : copy_stage_t;
  write_back : boolean;
  s2_mode    : boolean;
  s2_discard : boolean;
  s2_commit  : pointer_t;
begin
  -- S2 sees the checker's registers as they were before this edge
  s2_mode := mode;
  s2_discard := discarding;
  s2_commit := commit_ptr;
  flush := retry_flag;
  ready := !hard_error & outstanding() < QUEUE_SIZE;
  start_flush := false;

  -- UPSETS
  switch fault
    case LOSE_A_S3: s3.valid_a := false;
    case LOSE_A_S7: s7.valid_a := false;
    case LOSE_A_S8: s8.valid_a := false;
  else
  end;
  if !copy_busy(s3) then clear_copy_stage(s3); end;
  if !copy_busy(s7) then clear_copy_stage(s7); end;
  if !copy_busy(s8) then clear_copy_stage(s8); end;

  -- S8 CHECK
  check := copy_busy(s8) & (!flush | !CHECK_OFF_IN_FLUSH_CYCLE);
  if check then
    mismatch := s8.valid_a != s8.valid_b | fault = WORD_MISMATCH;
    if flush then
      -- only reached with CHECK_OFF_IN_FLUSH_CYCLE false
      if mismatch then
        assert retry_count < RETRY_LIMIT | slot(commit_ptr) = s8.entry
          "hard error raised for a packet that is not the oldest";
        if retry_count = RETRY_LIMIT then
          hard_error := true;
        else
          retry_count := retry_count + 1;
        end;
        start_flush := true;
      end;
    elsif mismatch & retry_count = RETRY_LIMIT then

      -- hard error completion
      if HARD_ERROR_TAG_FROM_VALID then
        e := s8.entry;
      else
        assert s8.valid_a "hard error completion takes the side information of an invalid copy A";
        e := s8.entry;
      end;
      assert e = slot(commit_ptr) & queue[e].owned & queue[e].seq = commit_ptr
        "hard error completion out of order";
      hard_error := true;
      start_flush := true;
      undefine queue[e];
      queue[e].owned := false;
      commit_ptr := next_ptr(commit_ptr);
      ref_stopped := true;
    elsif mismatch then
      retry_count := retry_count + 1;
      start_flush := true;
    else

      -- commit
      e := s8.entry;
      assert e = slot(commit_ptr) & queue[e].owned & queue[e].seq = commit_ptr
        "commit out of acceptance order";
      if s8.poison then
        status := ST_HARD_ERROR;
      elsif s8.discard then
        status := ST_DISCARDED;
      elsif s8.flag & mode then
        status := ST_TRAPPED;
      else
        status := ST_DONE;
      end;
      assert status = queue[e].exp_status "completion status differs from the sequential machine";
      assert status = ST_HARD_ERROR | s8.result = queue[e].exp_result
        "result differs from the sequential machine";
      if status = ST_DONE & s8.writes then
        checkpoint[s8.dst] := s8.result;
      end;
      if status = ST_DONE & s8.config then
        mode := queue[e].packet.mode;
        if queue[e].packet.resume then
          discarding := false;
        end;
      end;
      if status = ST_TRAPPED then
        discarding := true;
        start_flush := true;
      end;
      if status = ST_HARD_ERROR then
        hard_error := true;
        start_flush := true;
      else
        assert checkpoint = queue[e].exp_fpr "checkpoint differs from the sequential machine";
      end;
      retry_count := 0;
      undefine queue[e];
      queue[e].owned := false;
      commit_ptr := next_ptr(commit_ptr);
    end;
  end;

  -- S2 DECISION
  config_busy := (s3.valid_a & s3.config) | (s7.valid_a & s7.config)
                 | (CONFIG_HOLD_INCLUDES_S8 & s8.valid_a & s8.config);
  s2_leaves := false;
  if s2.valid then
    assert queue[s2.entry].owned "S2 holds a freed queue entry";
    packet := queue[s2.entry].packet;
    s2_leaves := !config_busy;
    if reads_fpr(packet.op) then
      s2_leaves := s2_leaves
                   & !pending(s3, packet.srca) & !pending(s7, packet.srca)
                   & !pending(s3, packet.srcb) & !pending(s7, packet.srcb);
    end;
    if packet.op = OP_CONFIG & queue[s2.entry].seq != s2_commit then
      s2_leaves := false;
    end;
  end;
  if s2_leaves then
    next_s3.valid_a := true;
    next_s3.valid_b := true;
    next_s3.entry := s2.entry;
    next_s3.poison := packet.op = OP_POISON;
    next_s3.discard := s2_discard & !next_s3.poison & !(packet.op = OP_CONFIG & packet.resume);
    if next_s3.discard | next_s3.poison then
      next_s3.result := 0;
      next_s3.writes := false;
      next_s3.dst := 0;
      next_s3.flag := false;
      next_s3.config := false;
    else
      next_s3.result := execute(packet, working, s2_mode);
      next_s3.writes := writes_fpr(packet.op);
      next_s3.dst := packet.dst;
      next_s3.flag := packet.op = OP_ADDF;
      next_s3.config := packet.op = OP_CONFIG;
    end;
  else
    clear_copy_stage(next_s3);
  end;
  s1_moves := s1.valid & (!s2.valid | s2_leaves);

  -- PIPELINE ADVANCE OR FLUSH
  write_back := s7.valid_a & s7.writes;
  if flush then
    if !RESTORE_BEATS_S7_WRITE & write_back then
      working := checkpoint;
      working[s7.dst] := s7.result;
    else
      working := checkpoint;
    end;
    clear_issue_stage(s1);
    clear_issue_stage(s2);
    clear_copy_stage(s3);
    clear_copy_stage(s7);
    clear_copy_stage(s8);
    dispatch_ptr := commit_ptr;
  else
    if write_back then
      working[s7.dst] := s7.result;
    end;
    s8 := s7;
    s7 := s3;
    s3 := next_s3;
    if s1_moves then
      s2 := s1;
      clear_issue_stage(s1);
    elsif s2_leaves then
      clear_issue_stage(s2);
    end;

    -- dispatch reads only entries written at an earlier edge
    if !hard_error & !s1.valid & dispatch_ptr != write_ptr then
      assert queue[slot(dispatch_ptr)].owned "dispatch reads an entry that was never written";
      s1.valid := true;
      s1.entry := slot(dispatch_ptr);
      dispatch_ptr := next_ptr(dispatch_ptr);
    end;
  end;
  retry_flag := start_flush;

  -- QUEUE WRITE
  if input_valid then
    if flush & !FLUSH_KEEPS_INPUT_REGISTER then
      input_valid := false;
      undefine input_record;
    else
      assert input_record.seq = write_ptr "accepted packet lost before its queue write";
      assert !queue[slot(write_ptr)].owned "queue write over an entry that has not committed";
      queue[slot(write_ptr)] := input_record;
      queue[slot(write_ptr)].owned := true;
      write_ptr := next_ptr(write_ptr);
      input_valid := false;
      undefine input_record;
    end;
  end;

  -- ISSUE PORT
  if kind != KIND_COUNT & ready then
    reference(kind_packet(kind), input_record);
    input_valid := true;
  end;
end;
end;

-- PROPERTIES
invariant "outstanding within credits"
  outstanding() <= QUEUE_SIZE;

invariant "pipeline entries are owned"
  (s1.valid -> queue[s1.entry].owned)
  & (s2.valid -> queue[s2.entry].owned)
  & (copy_busy(s3) -> queue[s3.entry].owned)
  & (copy_busy(s7) -> queue[s7.entry].owned)
  & (copy_busy(s8) -> queue[s8.entry].owned);

invariant "working FPRs equal the checkpoint when nothing is in flight"
  (!s2.valid & !copy_busy(s3) & !copy_busy(s7) & !copy_busy(s8) & !retry_flag & !hard_error)
    -> working = checkpoint;

cover "retry with a younger speculative write in flight"
  retry_flag & !hard_error & copy_busy(s8) & s8.writes;

cover "trap followed by discards"
  discarding & copy_busy(s8) & s8.discard;

cover "hard error"
  hard_error;

cover "CONFIG commits behind a held packet"
  s2.valid & s8.valid_a & s8.config;
