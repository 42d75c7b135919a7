-- ============================================================================
-- deletion_pipeline.m : SKP deletion and lockstep forwarding, cycle by cycle
-- ============================================================================

-- One firing of "core clock edge" is one core cycle. Every running lane
-- writes one word in the second cycle of each two-cycle window, so the read
-- side is twice as fast as the write side. The group-clock write is folded
-- into the same step and the first synchronizer stage samples it at that
-- edge. A write that misses the edge looks the same to the read side as a
-- write one cycle later.
--
-- RAM contents are kept relative to the read pointer, and a data word carries
-- its sequence number relative to the next word to be written, so states that
-- differ only by pointer or sequence rotation are stored once.
--
-- Faults (an input stopping, lane_ready dropping on a running lane) draw on a
-- budget of FAULTS per run, and recovery is free. Once the budget is spent the
-- run is fault-free, and the progress bounds are checked there.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  DEPTH         : 16;   -- elastic buffer words (512)
  ARRIVAL_LIMIT : 4;    -- cycles with no arriving word before a lane leaves (32)
  DRY_LIMIT     : 16;   -- cycles with no data at the head before a lane leaves (32)
  RECENT_LIMIT  : 2;    -- a lane receives when its last arrival is this recent (8)
  JOIN_MAX_FILL : 2;    -- emptiest active lane at most this for a join (4)
  SKP_GATE      : 2;    -- active lane fill at most this when SKP is sent
  SEQ_MOD       : 16;
  FAULTS        : 1;
  JOIN_WAIT     : 28;   -- cycles a ready running lane may wait to join
  FORWARD_WAIT  : 20;   -- cycles with no forward while every input runs

type
  Lane   : scalarset(3);
  Count  : 0..DEPTH;
  Slot   : 0..DEPTH-1;
  Seq    : 0..SEQ_MOD-1;
  Fill   : 0..DEPTH+3;
  SkpDue : enum { NO_SKP, SHORT_SKP, LONG_SKP };

  Word : record
    skp : boolean;
    seq : Seq;
  end;

  LaneState : record
    -- write side
    running   : boolean;
    skp_due   : SkpDue;
    skp_long  : boolean;
    skp_left  : 0..5;
    -- RAM from the read pointer up, and the write pointer synchronizer
    ram       : array [Slot] of Word;
    held      : Count;
    seen1     : Count;
    seen2     : Count;
    -- read side
    reading   : boolean;
    read_word : Word;
    queue     : array [0..1] of Word;
    queued    : 0..2;
    -- controller
    ready     : boolean;
    active    : boolean;
    idle      : 0..ARRIVAL_LIMIT;
    dry       : 0..DRY_LIMIT-1;
    -- observers
    expect    : Seq;
    clean     : boolean;
    stale     : Fill;
    stall     : 0..ARRIVAL_LIMIT+1;
    waiting   : 0..JOIN_WAIT;
  end;

var
  lane      : array [Lane] of LaneState;
  late_half : boolean;
  faults    : 0..FAULTS;
  stalled   : 0..FORWARD_WAIT;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function fill(s : LaneState) : Fill;
begin
  return s.seen2 + s.queued + (s.reading ? 1 : 0);
end;

function data_head(s : LaneState) : boolean;
begin
  return s.queued > 0 & !s.queue[0].skp;
end;

function skp_head(s : LaneState) : boolean;
begin
  return s.queued > 0 & s.queue[0].skp;
end;

function skp_outstanding(s : LaneState) : boolean;
begin
  if s.skp_due != NO_SKP | s.skp_left > 0 then return true; end;
  if s.reading & s.read_word.skp then return true; end;
  for i : 0..1 do
    if i < s.queued & s.queue[i].skp then return true; end;
  end;
  for i : Slot do
    if i < s.held & s.ram[i].skp then return true; end;
  end;
  return false;
end;

procedure age_word(var w : Word);
begin
  if !w.skp then w.seq := (w.seq + SEQ_MOD - 1) % SEQ_MOD; end;
end;

-- A new data word takes sequence SEQ_MOD-1 and every older one steps down.
procedure age_lane(var s : LaneState);
begin
  for i : Slot do
    if i < s.held then age_word(s.ram[i]); end;
  end;
  for i : 0..1 do
    if i < s.queued then age_word(s.queue[i]); end;
  end;
  if s.reading then age_word(s.read_word); end;
  if !isundefined(s.expect) then
    s.expect := (s.expect + SEQ_MOD - 1) % SEQ_MOD;
  end;
end;

procedure leave(var s : LaneState);
begin
  s.active := false;
  undefine s.dry;
  undefine s.expect;
  undefine s.stall;
end;

procedure empty_lane(var s : LaneState);
begin
  s.skp_due := NO_SKP;
  s.skp_long := false;
  s.skp_left := 0;
  undefine s.ram;
  s.held := 0;
  s.seen1 := 0;
  s.seen2 := 0;
  s.reading := false;
  undefine s.read_word;
  undefine s.queue;
  s.queued := 0;
  s.clean := false;
  s.stale := 0;
end;

-- The rest of an SKP ordered set cut by the stop is not sent after it.
procedure stop_input(var s : LaneState);
begin
  s.running := false;
  s.clean := false;
  s.skp_due := NO_SKP;
  s.skp_left := 0;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate "power on"
begin
  for l : Lane do
    empty_lane(lane[l]);
    lane[l].running := true;
    lane[l].ready := false;
    leave(lane[l]);
    lane[l].idle := ARRIVAL_LIMIT;
    undefine lane[l].waiting;
  end;
  late_half := false;
  faults := FAULTS;
  undefine stalled;
end;

-- ----------------------------------------------------------------------------
-- Core clock edge
-- ----------------------------------------------------------------------------
rule "core clock edge"
  true
==>
var
  eff      : array [Lane] of boolean;
  has_data : array [Lane] of boolean;
  idle     : array [Lane] of 0..ARRIVAL_LIMIT;
  pop      : array [Lane] of boolean;
  starved  : array [Lane] of boolean;
  join     : array [Lane] of boolean;
  any_eff  : boolean;
  forward  : boolean;
  holding  : boolean;
  min_fill : Fill;
  pending  : 0..3;
  issue    : boolean;
  w        : Word;
begin
  -- deletion decision
  for l : Lane do
    eff[l] := lane[l].active & lane[l].ready;
    has_data[l] := data_head(lane[l]);
  end;
  any_eff := exists l : Lane do eff[l] end;
  forward := any_eff & forall l : Lane do eff[l] -> has_data[l] end;
  holding := exists l : Lane do eff[l] & has_data[l] end;

  for l : Lane do
    if eff[l] then
      pop[l] := skp_head(lane[l]) | forward;
    else
      pop[l] := lane[l].queued > 0;
    end;
  end;

  -- A word arrives when the synchronized write pointer moves.
  for l : Lane do
    if lane[l].seen1 > lane[l].seen2 then
      idle[l] := 0;
    elsif lane[l].idle < ARRIVAL_LIMIT then
      idle[l] := lane[l].idle + 1;
    else
      idle[l] := ARRIVAL_LIMIT;
    end;
  end;

  -- leave and join
  -- The emptiest lane is taken over the lanes in the mask that still receive
  -- words; DEPTH + 3 means there is none.
  min_fill := DEPTH + 3;
  for l : Lane do
    if eff[l] & lane[l].idle < RECENT_LIMIT & fill(lane[l]) < min_fill then
      min_fill := fill(lane[l]);
    end;
  end;
  for l : Lane do
    starved[l] :=
      eff[l] & idle[l] = ARRIVAL_LIMIT
        & exists m : Lane do m != l & eff[m] & idle[m] < ARRIVAL_LIMIT end
      | eff[l] & !has_data[l] & holding & lane[l].dry = DRY_LIMIT - 1;
    -- With no receiving lane in the mask the join is open, so a lane that
    -- stopped inside the mask cannot bar the others until its loss is seen.
    join[l] := !lane[l].active & lane[l].ready & lane[l].queued > 0
               & lane[l].idle < RECENT_LIMIT
               & (min_fill <= JOIN_MAX_FILL | min_fill = DEPTH + 3);
  end;

  -- lockstep and sequence checks
  for l : Lane do
    alias s : lane[l] do
      if eff[l] & forward then
        assert !s.queue[0].skp "SKP word forwarded";
        if !isundefined(s.expect) then
          assert s.queue[0].seq = s.expect "data word lost or repeated in the mask";
        end;
        s.expect := (s.queue[0].seq + 1) % SEQ_MOD;
      end;
      if eff[l] & !forward then
        assert !(pop[l] & has_data[l]) "data word popped without a forward";
      end;
      if starved[l] then
        assert !s.clean "running lane starved out of the mask";
      end;
    end;
  end;

  -- stopped lane observer
  for l : Lane do
    alias s : lane[l] do
      if eff[l] & !s.running
         & exists m : Lane do m != l & eff[m] & lane[m].running end then
        if isundefined(s.stall) then s.stall := 0; end;
        assert s.stall < ARRIVAL_LIMIT + 1 "stopped lane held the mask past the limit";
        s.stall := s.stall + 1;
      else
        undefine s.stall;
      end;
    end;
  end;

  for l : Lane do
    alias s : lane[l] do
      if has_data[l] & s.running & s.stale = 0 then s.clean := true; end;
      pending := s.queued + (s.reading ? 1 : 0) - (pop[l] ? 1 : 0);
      issue := s.seen2 > 0 & pending < 2;

      -- look-ahead queue
      if pop[l] then
        s.queue[0] := s.queue[1];
        undefine s.queue[1];
        s.queued := s.queued - 1;
        if s.stale > 0 then s.stale := s.stale - 1; end;
      end;
      if s.reading then
        assert s.queued < 2 "look-ahead queue overrun";
        s.queue[s.queued] := s.read_word;
        s.queued := s.queued + 1;
      end;

      -- RAM read
      if issue then
        s.read_word := s.ram[0];
        s.reading := true;
        for i : Slot do
          if i < DEPTH - 1 then s.ram[i] := s.ram[i + 1]; end;
        end;
        undefine s.ram[DEPTH - 1];
        s.held := s.held - 1;
        s.seen1 := s.seen1 - 1;
        s.seen2 := s.seen2 - 1;
      else
        s.reading := false;
        undefine s.read_word;
      end;

      -- write pointer synchronizer
      s.seen2 := s.seen1;
      s.seen1 := s.held;

      -- The write side sees the read pointer up to one core cycle late.
      if s.running & late_half then
        assert s.held + (issue ? 1 : 0) < DEPTH - 1 "elastic buffer overflow";
        if s.skp_left > 0 then
          w.skp := true;
          undefine w.seq;
          s.skp_left := s.skp_left - 1;
        elsif s.skp_due != NO_SKP then
          w.skp := true;
          undefine w.seq;
          if s.skp_due = LONG_SKP then
            s.skp_left := 5;
            s.skp_long := true;
          else
            s.skp_left := 1;
          end;
          s.skp_due := NO_SKP;
        else
          age_lane(s);
          w.skp := false;
          w.seq := SEQ_MOD - 1;
        end;
        s.ram[s.held] := w;
        s.held := s.held + 1;
        s.seen1 := s.held;
      end;

      -- mask
      s.idle := idle[l];
      if eff[l] & !starved[l] then
        if has_data[l] | !holding then
          s.dry := 0;
        else
          s.dry := s.dry + 1;
        end;
      elsif s.active then
        leave(s);
      end;
      if join[l] then
        s.active := true;
        s.dry := 0;
        undefine s.expect;
        undefine s.stall;
      end;
    end;
  end;

  late_half := !late_half;

  -- progress observers, fault-free runs only
  if faults = 0 then
    for l : Lane do
      alias s : lane[l] do
        if s.running & s.ready & !s.active then
          if isundefined(s.waiting) then s.waiting := 0; end;
          assert s.waiting < JOIN_WAIT - 1 "ready lane kept out of the mask";
          s.waiting := s.waiting + 1;
        else
          undefine s.waiting;
        end;
      end;
    end;
    if !forward & forall l : Lane do lane[l].running & lane[l].ready end then
      if isundefined(stalled) then stalled := 0; end;
      assert stalled < FORWARD_WAIT - 1 "no forward while every input runs";
      stalled := stalled + 1;
    else
      undefine stalled;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Traffic between edges
-- ----------------------------------------------------------------------------
-- SKP ordered sets are about 1,480 words apart, so the backlog one of them
-- leaves has drained long before the next. The fill gate stands for that.
rule "SKP ordered sets sent"
  forall l : Lane do
    !skp_outstanding(lane[l]) & (lane[l].active -> fill(lane[l]) <= SKP_GATE)
  end
==>
begin
  if forall l : Lane do lane[l].skp_long end then
    for l : Lane do lane[l].skp_long := false; end;
  end;
  for l : Lane do
    if lane[l].running then lane[l].skp_due := SHORT_SKP; end;
  end;
end;

ruleset l : Lane do
  -- A lane whose last long SKP is not yet matched by the others stays short,
  -- so no lane's content falls more than four words behind another's.
  rule "retimer lengthens the SKP ordered set"
    lane[l].skp_due = SHORT_SKP & !lane[l].skp_long
  ==>
  begin
    lane[l].skp_due := LONG_SKP;
  end;
end;

-- ----------------------------------------------------------------------------
-- Faults and recovery between edges
-- ----------------------------------------------------------------------------
rule "faults end"
  faults > 0
==>
begin
  faults := 0;
end;

ruleset l : Lane do
  rule "input stops"
    faults > 0 & lane[l].running
  ==>
  begin
    faults := faults - 1;
    stop_input(lane[l]);
  end;

  ruleset m : Lane do
    rule "two inputs stop together"
      faults > 0 & l != m & lane[l].running & lane[m].running
    ==>
    begin
      faults := faults - 1;
      stop_input(lane[l]);
      stop_input(lane[m]);
    end;
  end;

  rule "input resumes"
    !lane[l].running
  ==>
  begin
    lane[l].running := true;
    lane[l].stale := lane[l].held + lane[l].queued + (lane[l].reading ? 1 : 0);
  end;

  -- The reset lasts many core cycles with lane_ready low, so the controller
  -- has taken the lane out of the mask before the buffer empties.
  rule "group reset while the clock is absent"
    !lane[l].running & !lane[l].ready & !lane[l].active
  ==>
  begin
    empty_lane(lane[l]);
  end;

  rule "lane ready drops"
    lane[l].ready & (faults > 0 | !lane[l].running)
  ==>
  begin
    if lane[l].running then faults := faults - 1; end;
    lane[l].ready := false;
  end;

  rule "lane ready rises"
    !lane[l].ready & lane[l].running
  ==>
  begin
    lane[l].ready := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "synchronizer never ahead of the RAM"
  forall l : Lane do
    lane[l].seen2 <= lane[l].seen1 & lane[l].seen1 <= lane[l].held
  end;
