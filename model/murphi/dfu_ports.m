-- SIZES
const
  CREDITS     : 4;
  FIFO_DEPTH  : 3;
  TAG_COUNT   : 8;
  RESET_CYCLES : 4;

-- RULE SWITCHES
-- Each switch selects a rule of "IWATE-DFU retry and port models", section
-- Rules found by the models. make model also runs each one inverted, and
-- every such run must find its counterexample.
  READY_FROM_NEXT_COUNT    : true;
  READY_LOW_UNTIL_STAGE_3  : true;
  FIFO_READ_COUNTS_FLIGHT  : true;

type
  tag_t    : 0..TAG_COUNT-1;
  credit_t : 0..CREDITS;
  slot_t   : 0..CREDITS-1;
  fifo_t   : 0..FIFO_DEPTH;
  reset_t  : 0..RESET_CYCLES;

  tag_list_t : record
    count : credit_t;
    tags  : array [slot_t] of tag_t;
  end;

var
  -- RESET
  rst_low       : boolean;    -- rst_n at the port
  low_cycles    : reset_t;
  sync          : array [1..3] of boolean;   -- true while the stage holds reset
  reset_allowed : boolean;

  -- UNIT
  iss_ready    : boolean;
  input_valid  : boolean;
  input_tag    : tag_t;
  executing    : tag_list_t;   -- queue and pipeline, oldest first
  buffer       : tag_list_t;   -- completion buffer
  read_valid   : boolean;
  read_tag     : tag_t;
  fifo         : array [0..FIFO_DEPTH-1] of tag_t;
  fifo_count   : fifo_t;
  cpl_valid    : boolean;
  cpl_tag      : tag_t;
  credits_used : credit_t;
  hard_error   : boolean;

  -- SENDER AND RECEIVER
  next_tag     : tag_t;
  expected_tag : tag_t;
  owed         : 0..CREDITS+1; -- completions the receiver still expects

-- HELPERS
function next_of(t : tag_t) : tag_t;
begin
  return (t + 1) % TAG_COUNT;
end;

procedure push(var l : tag_list_t; t : tag_t);
begin
  assert l.count < CREDITS "list full";
  l.tags[l.count] := t;
  l.count := l.count + 1;
end;

procedure pop(var l : tag_list_t);
begin
  for i : slot_t do
    if i + 1 < l.count then
      l.tags[i] := l.tags[i + 1];
    end;
  end;
  l.count := l.count - 1;
  undefine l.tags[l.count];
end;

procedure clear_list(var l : tag_list_t);
begin
  undefine l;
  l.count := 0;
end;

function held() : 0..2*CREDITS+FIFO_DEPTH+2;
begin
  return (input_valid ? 1 : 0) + executing.count + buffer.count
         + (read_valid ? 1 : 0) + fifo_count;
end;

procedure clear_unit();
begin
  input_valid := false;
  undefine input_tag;
  clear_list(executing);
  clear_list(buffer);
  read_valid := false;
  undefine read_tag;
  undefine fifo;
  fifo_count := 0;
  cpl_valid := false;
  undefine cpl_tag;
  credits_used := 0;
  hard_error := false;
end;

startstate "power-up reset"
begin
  rst_low := true;
  low_cycles := RESET_CYCLES;
  for i : 1..3 do
    sync[i] := true;
  end;
  reset_allowed := true;
  clear_unit();
  iss_ready := false;
  next_tag := 0;
  expected_tag := 0;
  owed := 0;
end;

-- ONE CLOCK EDGE
-- The sender offers a packet (send), the receiver is ready (take), the
-- unit's pipeline commits its oldest packet (commit) or stops on a hard
-- error (fail), and rst_n is low in the cycle before this edge (reset).
ruleset send : boolean; take : boolean; commit : boolean; fail : boolean; reset : boolean do
rule "edge"
  (!reset | reset_allowed)
  & (!fail | (commit & reset_allowed))
  & (!commit | executing.count > 0)
  & (reset | !rst_low | low_cycles = RESET_CYCLES)
==>
var
  issue_xfer : boolean;
  cpl_xfer   : boolean;
  in_reset   : boolean;
  used       : credit_t;
  launch     : boolean;
  held_valid : boolean;
  held_tag   : tag_t;
  sent_tag   : tag_t;
  old_used   : credit_t;
begin
  -- the logic behind each port is in reset while the third stage holds
  in_reset := sync[3];
  held_valid := cpl_valid;
  if cpl_valid then
    held_tag := cpl_tag;
  end;
  sent_tag := next_tag;
  old_used := credits_used;

  -- The buffer read is decided without cpl_ready, so it counts the word in
  -- flight and ignores a pop in this cycle.
  if FIFO_READ_COUNTS_FLIGHT then
    launch := buffer.count > 0 & fifo_count + (read_valid ? 1 : 0) < FIFO_DEPTH;
  else
    launch := buffer.count > 0 & fifo_count < FIFO_DEPTH;
  end;

  -- PORT TRANSFERS
  issue_xfer := send & iss_ready;
  cpl_xfer := take & cpl_valid;
  assert !(issue_xfer & in_reset) "issue transfer while the unit is in reset";
  assert !(cpl_xfer & in_reset) "completion transfer while the unit is in reset";

  if cpl_xfer then
    assert owed > 0 "completion that the receiver does not expect";
    assert cpl_tag = expected_tag "completion out of order, lost or duplicated";
    expected_tag := next_of(expected_tag);
    owed := owed - 1;
  end;
  if issue_xfer then
    next_tag := next_of(next_tag);
    owed := owed + 1;
  end;

  if in_reset then
    -- packets not yet returned are discarded with the unit's state
    clear_unit();
    iss_ready := true;
    expected_tag := next_tag;
    owed := 0;
  else
    used := credits_used;

    -- COMPLETION PORT
    if cpl_xfer then
      for i : 0..FIFO_DEPTH-2 do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i + 1];
        end;
      end;
      fifo_count := fifo_count - 1;
      undefine fifo[fifo_count];
      used := used - 1;
    end;

    -- COMPLETION BUFFER READ
    if read_valid then
      assert fifo_count < FIFO_DEPTH "completion read into a full output FIFO";
      fifo[fifo_count] := read_tag;
      fifo_count := fifo_count + 1;
    end;
    read_valid := false;
    undefine read_tag;
    if launch then
      read_valid := true;
      read_tag := buffer.tags[0];
      pop(buffer);
    end;

    -- COMMIT
    if commit & !hard_error then
      push(buffer, executing.tags[0]);
      pop(executing);
      if fail then
        -- younger packets never complete
        hard_error := true;
        clear_list(executing);
      end;
    end;

    -- QUEUE WRITE
    if input_valid & !hard_error then
      assert executing.count < CREDITS "queue write without a free entry";
      push(executing, input_tag);
    end;
    input_valid := false;
    undefine input_tag;

    -- ISSUE PORT
    if issue_xfer then
      assert used < CREDITS "packet accepted without a credit";
      input_valid := true;
      input_tag := sent_tag;
      used := used + 1;
    end;
    credits_used := used;

    -- REGISTERED HANDSHAKE OUTPUTS
    cpl_valid := fifo_count > 0;
    if cpl_valid then
      cpl_tag := fifo[0];
    else
      undefine cpl_tag;
    end;
    if READY_FROM_NEXT_COUNT then
      iss_ready := !hard_error & used < CREDITS;
    else
      iss_ready := !hard_error & old_used < CREDITS;
    end;
  end;

  -- cleared from the second stage on, and by the internal reset
  if sync[2] | (READY_LOW_UNTIL_STAGE_3 & sync[3]) then
    iss_ready := false;
    cpl_valid := false;
    undefine cpl_tag;
  end;

  assert !held_valid | cpl_xfer | sync[2] | (cpl_valid & cpl_tag = held_tag)
    "completion word withdrawn or changed before it was taken";

  -- RESET SYNCHRONIZER
  sync[3] := sync[2];
  sync[2] := sync[1];
  sync[1] := rst_low;
  if reset then
    rst_low := true;
    if low_cycles < RESET_CYCLES then
      low_cycles := low_cycles + 1;
    end;
  else
    rst_low := false;
    low_cycles := 0;
  end;
  assert !(in_reset & !sync[3]) | (!iss_ready & !cpl_valid)
    "handshake output high in the first cycle after internal reset";
end;
end;

-- Reset may stop for good, so that progress is judged without it. Only
-- reset leaves a hard error, so a hard error needs reset still allowed.
rule "no further reset"
  reset_allowed & !rst_low & !hard_error
==>
begin
  reset_allowed := false;
end;

-- PROPERTIES
invariant "credit conservation"
  sync[3] | hard_error | credits_used = held();

invariant "credits within the limit"
  credits_used <= CREDITS;

invariant "the receiver is owed what the unit holds"
  sync[3] | hard_error | owed = held();

liveness "every accepted packet returns without reset unless the unit stopped"
  reset_allowed | hard_error | (owed = 0 & !sync[3]);

cover "every credit in use"
  !sync[3] & credits_used = CREDITS;

cover "output FIFO full"
  fifo_count = FIFO_DEPTH;

cover "reset with packets inside"
  sync[3] & held() > 0;

cover "hard error with completions to drain"
  hard_error & fifo_count > 0;
