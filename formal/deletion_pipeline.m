-- ============================================================================
-- deletion_pipeline.m : SKP deletion, levels and lockstep, cycle by cycle
-- ============================================================================

-- One firing of "core clock edge" is one core cycle. Every running lane
-- writes one word in the second cycle of each two-cycle window, so the read
-- side is twice as fast as the write side. The group-clock write is folded
-- into the same step and the first synchronizer stage samples it at that
-- edge. A write that misses the edge looks the same to the read side as a
-- write one cycle later.
--
-- The RAM keeps only each word's SKP flag, from the read pointer up. A data
-- word read from it takes its sequence number from the data words written
-- after it, and the sequence is relative to the next word to be written, so
-- states that differ only by pointer or sequence rotation are stored once.
--
-- A lane's lag counts the write slots in which it wrote no data word, less
-- those of every lane. Two lanes' content offset follows from their lags and
-- the data words they hold, and the alignment takes its delays from it.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  DEPTH         : 96;   -- elastic buffer words (512)
  ARRIVAL_LIMIT : 4;    -- cycles with no arriving word before a lane leaves (32)
  DRY_LIMIT     : 16;   -- cycles with no data at the head before a lane leaves (32)
  RECENT_LIMIT  : 2;    -- a lane receives when its last arrival is this recent (8)
  JOIN_MAX_FILL : 2;    -- join window around the target, emptiest lane for the old join (4)
  WINDOW        : 16;   -- alignment window W (32)
  PERIOD        : 64;   -- pattern length L (128 to 512)
  LATE_LIMIT    : 24;   -- level below the anchor before a lane is late (40)
  TOP_LIMIT     : 40;   -- level below the highest before a lane is late (96)
  PAIR_AGE      : 7;    -- cycles of two counted groups before differences are kept (63)
  AGREE_BAND    : 11;   -- places of groups that agree, skew band and jitter (27)
  FAR_BAND      : PERIOD - AGREE_BAND;  -- far_band, agreement across a period (L - 27)
  SKEW_BAND     : 4;    -- content skew between lanes at power-on (16)
  SEARCH_LIMIT  : 4;    -- cycles of search before the alignment decides (L + W forwards)
  SKP_GATE      : 2;    -- emptiest receiving lane at most this when SKP is sent
  SEQ_MOD       : 128;
  LAG_TOP       : 2 * PERIOD;

  -- observer bounds
  FILL_BOUND    : 84;   -- largest fill of a lane in the mask that never paused
  LAG_BOUND     : 52;   -- largest lag of a lane in the mask behind one that never paused
  JOIN_WAIT     : 80;   -- cycles a ready running lane may wait to join
  FORWARD_WAIT  : 20;   -- cycles with no forward while every input runs
  -- One round of leave (2), join (JOIN_WAIT), search start (2), first forward
  -- (FORWARD_WAIT) and search (SEARCH_LIMIT + 1). A refused healthy lane
  -- votes in its first round and realigns in the second.
  ALIGN_ROUND   : 2 + JOIN_WAIT + 2 + FORWARD_WAIT + SEARCH_LIMIT + 1;
  ALIGN_WAIT    : 2 * ALIGN_ROUND;  -- cycles an agreeing lane may stay unaligned

  LEVEL_TOP     : DEPTH + 3 + 2 * WINDOW;

  -- Each kind of run is checked on its own to stay within the time limit:
  -- 0 one fault (an input stops, two stop together, lane_ready drops),
  -- 1 one input pauses any number of times,
  -- 2 as 1, and another input may stop once as a pause ends,
  -- 3 as 1 from lag 0 on every lane, and both other inputs may stop together
  --   once while the paused lane is out of the mask after leaving it,
  -- 4 no fault, one lane starts LATE_START words behind and aligns alone,
  --   and the others become ready once it is counted, so a vote must win,
  -- 5 as 3, with one other input stopping instead of both.
  RUN_KIND      : 0;
  LATE_START    : 24;   -- content lag of the late lane in kind 4
  LONG_SETS     : false;  -- retimer lengthens SKP sets (6 words)
  STOP_LAG      : 12;   -- lag of the paused lane before another input stops
  STOP_LAG_TOP  : 18;   -- largest lag of the paused lane at the stop

type
  Lane   : scalarset(3);
  Count  : 0..DEPTH;
  Slot   : 0..DEPTH-1;
  Seq    : 0..SEQ_MOD-1;
  Fill   : 0..DEPTH+3;
  Delay  : 0..2*WINDOW;
  Level  : 0..LEVEL_TOP;
  Lag    : 0..LAG_TOP;
  Place  : -2*LEVEL_TOP..2*LEVEL_TOP;
  Phase  : enum { FAULTY, PAUSING, CLEAN };
  SkpDue : enum { NO_SKP, SHORT_SKP, LONG_SKP };
  Align  : enum { IDLE, LOOKING, ALIGNED, DROP };

  Word : record
    skp : boolean;
    seq : Seq;
  end;

  LaneState : record
    -- write side
    running     : boolean;
    lag         : Lag;
    skp_due     : SkpDue;
    skp_long    : boolean;
    skp_left    : 0..5;
    -- RAM from the read pointer up, and the write pointer synchronizer
    ram         : array [Slot] of boolean;
    held        : Count;
    seen1       : Count;
    seen2       : Count;
    -- read side
    reading     : boolean;
    read_word   : Word;
    queue       : array [0..1] of Word;
    queued      : 0..2;
    -- alignment
    align       : Align;
    delay       : Delay;
    search      : 0..SEARCH_LIMIT;
    active_q    : boolean;
    -- controller
    ready       : boolean;
    active      : boolean;
    idle        : 0..ARRIVAL_LIMIT;
    dry         : 0..DRY_LIMIT-1;
    hold        : boolean;
    left_late   : boolean;
    -- level pipeline
    referred    : boolean;
    term        : Delay;
    age         : 0..3;
    sample      : Level;
    delayed     : Level;
    aged        : Level;
    leaf        : Level;
    group_level : Level;
    counted_q   : boolean;
    diff        : Place;
    -- vote pipeline, a field undefined stands for its valid flag low
    refusal     : Place;
    refusal_level : Place;
    vote        : Place;
    place       : Place;
    place_coarse  : Place;
    place_wrapped : Place;
    member      : boolean;
    member_counted : boolean;
    voter       : boolean;
    above       : boolean;
    agree_vote  : array [Lane] of boolean;
    agree_count : array [Lane] of boolean;
    evict       : boolean;
    group_eligible : boolean;
    -- observers
    expect      : Seq;
    clean       : boolean;
    steady      : boolean;
    stale       : Fill;
    stall       : 0..ARRIVAL_LIMIT+1;
    waiting     : 0..JOIN_WAIT;
  end;

var
  lane           : array [Lane] of LaneState;
  anchor_counted : boolean;
  anchor         : Level;
  anchor_valid   : boolean;
  several        : boolean;
  pair_age       : 0..PAIR_AGE;
  top_level      : Level;
  top_group      : Lane;
  vote_won       : boolean;
  vote_quiet     : 0..3;
  target         : Level;
  target_valid   : boolean;
  late_half      : boolean;
  phase          : Phase;
  pauser         : Lane;
  faults         : 0..1;
  stalled        : 0..FORWARD_WAIT;
  unaligned      : 0..ALIGN_WAIT;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function fill(l : Lane) : Fill;
begin
  return lane[l].seen2 + lane[l].queued + (lane[l].reading ? 1 : 0);
end;

function data_head(l : Lane) : boolean;
begin
  return lane[l].queued > 0 & !lane[l].queue[0].skp;
end;

function skp_head(l : Lane) : boolean;
begin
  return lane[l].queued > 0 & lane[l].queue[0].skp;
end;

function skp_outstanding(l : Lane) : boolean;
begin
  if lane[l].skp_due != NO_SKP | lane[l].skp_left > 0 then return true; end;
  if lane[l].reading & lane[l].read_word.skp then return true; end;
  for i : 0..1 do
    if i < lane[l].queued & lane[l].queue[i].skp then return true; end;
  end;
  if lane[l].held > 0 then
    for i := 0 to lane[l].held - 1 do
      if lane[l].ram[i] then return true; end;
    end;
  end;
  return false;
end;

-- Data words written and not yet forwarded or discarded
function backlog(l : Lane) : 0..DEPTH+3;
var
  count : 0..DEPTH+3;
begin
  count := 0;
  if lane[l].held > 0 then
    for i := 0 to lane[l].held - 1 do
      if !lane[l].ram[i] then count := count + 1; end;
    end;
  end;
  if lane[l].reading & !lane[l].read_word.skp then count := count + 1; end;
  for i : 0..1 do
    if i < lane[l].queued & !lane[l].queue[i].skp then count := count + 1; end;
  end;
  return count;
end;

-- How far the content of a lane's next forwarded word lies behind that of
-- a lane with position 0, modulo L
function position(l : Lane) : 0..PERIOD-1;
begin
  return (lane[l].lag + backlog(l)) % PERIOD;
end;

-- A content offset taken into -L/2 to L/2 - 1, as the alignment sees it
function wrapped(offset : -4*PERIOD..4*PERIOD) : -PERIOD..PERIOD;
var
  o : 0..PERIOD-1;
begin
  o := (offset + 4 * PERIOD) % PERIOD;
  if o >= PERIOD / 2 then return o - PERIOD; end;
  return o;
end;

function distance(a : Place; b : Place) : 0..4*LEVEL_TOP;
begin
  return a > b ? a - b : b - a;
end;

-- One step of the reduction into -L/2 to L/2 - 1, by a multiple of L
function wrap_step(value : Place; step : 0..8*PERIOD) : Place;
begin
  if value >= step / 2 then return value - step; end;
  if value < -(step / 2) then return value + step; end;
  return value;
end;

function vote_wrapped(vote : Place) : boolean;
begin
  return vote < PERIOD / 2 & vote >= -(PERIOD / 2);
end;

-- Both sides lie in -L/2 to L/2 - 1, so one period either way is enough.
function agree_wrapped(a : Place; b : Place) : boolean;
begin
  return distance(a, b) <= AGREE_BAND | a - b >= FAR_BAND | a - b <= -FAR_BAND;
end;

function none_counted() : boolean;
begin
  return forall l : Lane do !lane[l].counted_q end;
end;

-- A group counted in the group levels that set the anchor
function counted_group(l : Lane) : boolean;
begin
  return anchor_counted & lane[l].group_level != 0;
end;

function paused(l : Lane) : boolean;
begin
  return phase = PAUSING & !isundefined(pauser) & pauser = l;
end;

-- A lane agrees when its content lies within W less the skew band of every
-- lane that never paused, so that it must align wherever the reference is.
function agrees(l : Lane) : boolean;
begin
  return forall m : Lane do
    lane[m].steady -> wrapped(position(l) - position(m)) <= WINDOW - SKEW_BAND
                      & wrapped(position(l) - position(m)) >= SKEW_BAND - WINDOW
  end;
end;

-- In kind 4 the late lane is reset after a win, and the others become
-- ready in the cycle in which it is first counted.
function quiet() : boolean;
begin
  return phase = CLEAN & faults = 0
         & forall l : Lane do
             lane[l].running & (lane[l].ready | RUN_KIND = 4 & !lane[l].steady)
           end;
end;

function late_counted() : boolean;
begin
  return exists l : Lane do !lane[l].steady & lane[l].ready & lane[l].counted_q end;
end;

-- In kind 2 another input may stop as a pause ends once the paused lane
-- lags by STOP_LAG, in kinds 3 and 5 while the paused lane is out of the
-- mask after leaving it.
function stop_open(l : Lane) : boolean;
begin
  return !isundefined(pauser) & pauser != l
         & (RUN_KIND = 2 & phase = PAUSING & !lane[pauser].running
              & lane[pauser].lag >= STOP_LAG & lane[pauser].lag <= STOP_LAG_TOP
            | (RUN_KIND = 3 | RUN_KIND = 5) & phase = CLEAN & !lane[pauser].active);
end;

function settled(l : Lane) : boolean;
begin
  return lane[l].age = 3;
end;

-- Fill of the emptiest receiving lane in the mask, 0 when none receives
function emptiest_receiving() : Fill;
var
  lowest_fill : Fill;
  any         : boolean;
begin
  lowest_fill := DEPTH + 3;
  any := false;
  for l : Lane do
    if lane[l].active & lane[l].ready & lane[l].align != DROP & lane[l].idle < RECENT_LIMIT then
      any := true;
      if fill(l) < lowest_fill then lowest_fill := fill(l); end;
    end;
  end;
  return any ? lowest_fill : 0;
end;

-- A lane may serve as the alignment reference when it is aligned and has
-- been in the mask since before the previous edge.
-- A stopped input loses its words, so its lane's content place is known
-- again only after it resumes.
function reference(l : Lane) : boolean;
begin
  return lane[l].active & lane[l].active_q & lane[l].align = ALIGNED
         & !isundefined(lane[l].expect) & (lane[l].running | paused(l));
end;

function searching(l : Lane) : boolean;
begin
  return lane[l].active & lane[l].active_q & lane[l].align = LOOKING
         & !isundefined(lane[l].expect) & (lane[l].running | paused(l));
end;

function can_align(l : Lane) : boolean;
begin
  return searching(l)
         & (exists m : Lane do reference(m) end
            | forall m : Lane do lane[m].align != ALIGNED end);
end;

procedure copy_place(var target_place : Place; var source : Place);
begin
  if isundefined(source) then undefine target_place; else target_place := source; end;
end;

procedure age_word(var w : Word);
begin
  if !w.skp then w.seq := (w.seq + SEQ_MOD - 1) % SEQ_MOD; end;
end;

-- A new data word takes sequence SEQ_MOD-1 and every older one steps down.
procedure age_lane(var s : LaneState);
begin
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
  s.stale := 0;
  s.skp_due := NO_SKP;
  s.skp_left := 0;
end;

-- A lane still aligned in the mask when its clock returns has the wrong
-- delay, and its periodic alignment check drops it (taken at once here).
procedure resume_input(l : Lane);
begin
  lane[l].running := true;
  lane[l].stale := lane[l].held + lane[l].queued + (lane[l].reading ? 1 : 0);
  if (phase != PAUSING | isundefined(pauser) | pauser != l)
     & lane[l].active & lane[l].align = ALIGNED then
    lane[l].align := DROP;
    undefine lane[l].delay;
  end;
end;

procedure spend_fault();
begin
  faults := faults - 1;
  if phase = FAULTY then phase := CLEAN; end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
-- One lane starts with lag 0 and each other lane with 0 or the skew band.
-- Fault runs take one lane at the skew band only, and kinds 3 and 5 none, to
-- stay within the time limit. In kind 4 the first lane starts LATE_START behind,
-- and the others wait for lane_ready.
ruleset second : boolean; third : boolean do
  startstate "power on"
  var
    index : 0..2;
  begin
    index := 0;
    for l : Lane do
      alias s : lane[l] do
        empty_lane(s);
        s.running := true;
        s.lag := (RUN_KIND != 3 & RUN_KIND != 5
                  & (index = 1 & (second | RUN_KIND = 0) | index = 2 & third & RUN_KIND != 0)
                  ? SKEW_BAND : 0);
        s.ready := true;
        s.steady := true;
        if RUN_KIND = 4 then
          if index = 0 then
            s.lag := LATE_START;
            s.steady := false;
          else
            s.ready := false;
          end;
        end;
        index := (index + 1) % 3;
        leave(s);
        s.idle := ARRIVAL_LIMIT;
        s.hold := false;
        s.left_late := false;
        s.align := IDLE;
        undefine s.delay;
        undefine s.search;
        s.active_q := false;
        s.referred := false;
        s.term := 2 * WINDOW;
        s.age := 3;
        s.sample := 0;
        s.delayed := 0;
        s.aged := 0;
        s.leaf := 0;
        s.group_level := 0;
        s.counted_q := false;
        undefine s.diff;
        undefine s.refusal;
        undefine s.refusal_level;
        undefine s.vote;
        undefine s.place;
        undefine s.place_coarse;
        undefine s.place_wrapped;
        undefine s.member;
        undefine s.member_counted;
        s.voter := false;
        undefine s.above;
        undefine s.agree_vote;
        undefine s.agree_count;
        s.evict := false;
        s.group_eligible := false;
        undefine s.waiting;
      end;
    end;
    anchor_counted := false;
    anchor := 0;
    anchor_valid := false;
    several := false;
    pair_age := 0;
    top_level := 0;
    undefine top_group;
    vote_won := false;
    vote_quiet := 0;
    undefine target;
    target_valid := false;
    late_half := false;
    faults := (RUN_KIND = 1 | RUN_KIND = 4 ? 0 : 1);
    if RUN_KIND = 4 then
      phase := CLEAN;
    elsif RUN_KIND != 0 then
      phase := PAUSING;
    else
      phase := FAULTY;
    end;
    undefine stalled;
    undefine unaligned;
    undefine pauser;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core clock edge
-- ----------------------------------------------------------------------------
-- A pause ends in time for its next word to arrive before the arrival
-- counter reaches the starvation limit.
rule "core clock edge"
  forall l : Lane do
    paused(l) & !lane[l].running -> lane[l].idle + (late_half ? 3 : 2) < ARRIVAL_LIMIT
  end
  & forall l : Lane do
      !(can_align(l) & !isundefined(lane[l].search) & lane[l].search = SEARCH_LIMIT)
    end
  & !(RUN_KIND = 4 & late_counted() & exists l : Lane do !lane[l].ready end)
==>
var
  eff         : array [Lane] of boolean;
  has_data    : array [Lane] of boolean;
  idle        : array [Lane] of 0..ARRIVAL_LIMIT;
  recent      : array [Lane] of boolean;
  pop         : array [Lane] of boolean;
  starved     : array [Lane] of boolean;
  counted     : array [Lane] of boolean;
  level_next  : array [Lane] of Level;
  late        : array [Lane] of boolean;
  short_fill  : array [Lane] of boolean;
  long_fill   : array [Lane] of boolean;
  joining     : array [Lane] of boolean;
  active_next : array [Lane] of boolean;
  any_eff     : boolean;
  forward     : boolean;
  holding     : boolean;
  join_open   : boolean;
  nothing_counted : boolean;
  aligned_now : array [Lane] of boolean;
  eligible    : 0..3;
  pair_only   : boolean;
  keep_place  : boolean;
  keep_coarse : boolean;
  any_referred: boolean;
  first       : Level;
  second      : Level;
  groups      : 0..3;
  levels      : array [Lane] of Level;
  top_next    : Lane;
  group_counted : array [Lane] of boolean;
  anchor_size : 0..3;
  cluster     : 0..6;
  with_counted: boolean;
  won         : boolean;
  out         : array [Lane] of boolean;
  vote_clear  : array [Lane] of boolean;
  next        : array [Lane] of LaneState;
  any_vote    : boolean;
  any_voter   : boolean;
  pending     : 0..3;
  issue       : boolean;
  data_after  : 0..DEPTH;
  w           : Word;
begin
  -- deletion decision
  for l : Lane do
    eff[l] := lane[l].active & lane[l].ready & lane[l].align != DROP;
    has_data[l] := data_head(l);
  end;
  any_eff := exists l : Lane do eff[l] end;
  forward := any_eff & forall l : Lane do eff[l] -> has_data[l] end;
  holding := exists l : Lane do eff[l] & has_data[l] end;

  for l : Lane do
    if eff[l] then
      pop[l] := skp_head(l) | forward;
    else
      pop[l] := lane[l].queued > 0 & !lane[l].hold;
    end;
  end;

  -- starvation
  for l : Lane do
    if lane[l].seen1 > lane[l].seen2 then
      idle[l] := 0;
    elsif lane[l].idle < ARRIVAL_LIMIT then
      idle[l] := lane[l].idle + 1;
    else
      idle[l] := ARRIVAL_LIMIT;
    end;
    recent[l] := lane[l].idle < RECENT_LIMIT;
  end;
  for l : Lane do
    starved[l] :=
      eff[l] & idle[l] = ARRIVAL_LIMIT
        & exists m : Lane do m != l & eff[m] & idle[m] < ARRIVAL_LIMIT end
      | eff[l] & !has_data[l] & holding & lane[l].dry = DRY_LIMIT - 1;
  end;

  -- levels
  for l : Lane do
    counted[l] := eff[l] & lane[l].referred & settled(l) & recent[l] & !lane[l].left_late;
    level_next[l] := fill(l) + lane[l].term;
  end;
  nothing_counted := none_counted();
  for l : Lane do
    aligned_now[l] := lane[l].active & lane[l].referred;
  end;

  -- One lane per group, so a group level is its lane's registered leaf.
  first := 0;
  second := 0;
  for l : Lane do
    if lane[l].group_level > first then
      second := first;
      first := lane[l].group_level;
    elsif lane[l].group_level > second then
      second := lane[l].group_level;
    end;
  end;

  groups := 0;
  eligible := 0;
  for l : Lane do
    levels[l] := lane[l].group_level;
    if levels[l] != 0 then groups := groups + 1; end;
    if lane[l].group_eligible then eligible := eligible + 1; end;
  end;
  pair_only := eligible <= 2;

  -- vote of the returning groups, wins from the registered clusters
  for l : Lane do
    group_counted[l] := counted_group(l);
  end;
  -- Member flags are kept only while a lane votes.
  anchor_size := 0;
  for g : Lane do
    if !isundefined(lane[g].member) then
      if lane[g].member then anchor_size := anchor_size + 1; end;
    end;
  end;
  won := false;
  for l : Lane do out[l] := false; end;
  for c : Lane do
    if lane[c].voter then
      cluster := 0;
      with_counted := false;
      for g : Lane do
        if lane[c].agree_vote[g] then cluster := cluster + 1; end;
        if lane[c].agree_count[g] & !lane[g].member then
          cluster := cluster + 1;
          with_counted := true;
        end;
      end;
      -- With three groups a tie with a counted group needs a voting group that
      -- helps itself through its stale reduced place. The controller's
      -- seniority test of such a tie is left out, so the tie must not occur.
      assert !(cluster = anchor_size & with_counted) "tie with a counted group at three groups";
      if anchor_counted & vote_quiet = 0
         & (cluster > anchor_size | cluster = anchor_size & lane[c].above & with_counted) then
        if won then
          for g : Lane do
            assert (lane[g].member_counted & !lane[c].agree_count[g]) = out[g]
                   "winning votes disagree";
          end;
        end;
        won := true;
        for g : Lane do
          out[g] := lane[g].member_counted & !lane[c].agree_count[g];
        end;
      end;
    end;
  end;

  -- vote pipeline registers
  for l : Lane do
    vote_clear[l] := vote_won | !(exists m : Lane do lane[m].active & lane[m].referred end)
                     | group_counted[l] | !lane[l].ready
                     | lane[l].active & lane[l].align = ALIGNED;
  end;
  any_vote := false;
  for l : Lane do
    alias s : lane[l] do
      alias n : next[l] do
        if !isundefined(s.refusal) & !group_counted[l] & anchor_counted then
          n.refusal_level := s.refusal;
        else
          undefine n.refusal_level;
        end;
        if vote_clear[l] then
          undefine n.vote;
        elsif !isundefined(s.refusal_level) then
          n.vote := s.refusal_level - anchor;
        elsif !isundefined(s.vote) then
          n.vote := wrap_step(s.vote, PERIOD);
        else
          undefine n.vote;
        end;
        if !isundefined(n.vote) then any_vote := true; end;
        if group_counted[l] then
          n.place := s.group_level - anchor;
        else
          undefine n.place;
        end;
        if !isundefined(s.place) then
          n.place_coarse := wrap_step(wrap_step(s.place, 8 * PERIOD), 4 * PERIOD);
        else
          undefine n.place_coarse;
        end;
        if !isundefined(s.place_coarse) then
          n.place_wrapped := wrap_step(wrap_step(s.place_coarse, 2 * PERIOD), PERIOD);
        else
          undefine n.place_wrapped;
        end;
        if !isundefined(s.place) then
          n.member := distance(s.place, 0) <= AGREE_BAND | !several;
          n.member_counted := true;
        else
          n.member := false;
          n.member_counted := false;
        end;
        n.voter := !isundefined(s.vote) & !vote_won;
        if n.voter then n.voter := vote_wrapped(s.vote); end;
        if n.voter then
          n.above := s.vote > 0;
          for g : Lane do
            n.agree_vote[g] := !isundefined(lane[g].vote);
            if n.agree_vote[g] then
              n.agree_vote[g] := vote_wrapped(lane[g].vote)
                                 & agree_wrapped(s.vote, lane[g].vote);
            end;
            n.agree_count[g] := !isundefined(lane[g].place_wrapped) & !isundefined(lane[g].place);
            if n.agree_count[g] then
              n.agree_count[g] := agree_wrapped(s.vote, lane[g].place_wrapped);
            end;
          end;
        else
          undefine n.above;
          undefine n.agree_vote;
          undefine n.agree_count;
        end;
      end;
    end;
  end;
  any_voter := exists l : Lane do next[l].voter end;

  -- lateness
  for l : Lane do
    late[l] := eff[l]
               & (anchor_valid & (several | !lane[l].counted_q)
                  & (anchor > lane[l].aged + LATE_LIMIT | top_level > lane[l].aged + TOP_LIMIT)
                  | lane[l].evict);
  end;

  -- join
  join_open := !(exists l : Lane do eff[l] & recent[l] end)
               | exists l : Lane do eff[l] & recent[l] & fill(l) <= JOIN_MAX_FILL end;
  for l : Lane do
    short_fill[l] := target_valid & fill(l) + JOIN_MAX_FILL < target;
    long_fill[l] := target_valid & fill(l) > target + JOIN_MAX_FILL;
    joining[l] := !lane[l].active & lane[l].ready & lane[l].queued > 0 & recent[l]
                  & !short_fill[l] & !long_fill[l] & (target_valid | join_open);
    active_next[l] := eff[l] & !starved[l] & !late[l] | joining[l];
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

  -- lateness and fill checks
  for l : Lane do
    alias s : lane[l] do
      if late[l] then
        assert !s.steady "healthy lane taken out by the lateness rule";
      end;
      if eff[l] & s.steady then
        assert fill(l) <= FILL_BOUND "healthy lane fill past its bound";
      end;
      if phase = PAUSING & !isundefined(pauser) then
        if l = pauser & s.active & !active_next[l] & s.ready & s.align != DROP then
          assert late[l] "paused lane left other than as late";
        end;
        if l = pauser & eff[l] & s.align = ALIGNED & s.referred & settled(l) then
          for m : Lane do
            if m != l & eff[m] & lane[m].steady & lane[m].align = ALIGNED then
              assert s.lag <= lane[m].lag + LAG_BOUND "lagging lane kept in the mask";
            end;
          end;
        end;
      end;
    end;
  end;

  -- stopped lane observer
  for l : Lane do
    alias s : lane[l] do
      if eff[l] & !s.running & !paused(l)
         & exists m : Lane do m != l & eff[m] & lane[m].running end then
        if isundefined(s.stall) then s.stall := 0; end;
        assert s.stall < ARRIVAL_LIMIT + 1 "stopped lane held the mask past the limit";
        s.stall := s.stall + 1;
      else
        undefine s.stall;
      end;
    end;
  end;

  -- level pipeline: leaves, group levels, anchor
  any_referred := exists l : Lane do lane[l].active & lane[l].referred end;
  for l : Lane do
    alias s : lane[l] do
      s.group_level := s.leaf;
      -- A stand-in takes its fill alone while a lane of the mask is aligned.
      if counted[l] then
        s.leaf := level_next[l];
      elsif nothing_counted & eff[l] & !s.referred & recent[l] then
        s.leaf := any_referred ? level_next[l] - s.term : level_next[l];
      else
        s.leaf := 0;
      end;
      s.aged := s.delayed;
      s.delayed := s.sample;
      s.sample := level_next[l];
      if s.active & s.align = ALIGNED & !s.referred then
        s.age := 0;
      elsif !settled(l) then
        s.age := s.age + 1;
      end;
      s.group_eligible := aligned_now[l] & !s.left_late;
      s.referred := s.active & s.align = ALIGNED;
      s.counted_q := counted[l];
      s.term := s.referred ? s.delay : 2 * WINDOW;
      s.hold := s.ready & recent[l] & short_fill[l] & !active_next[l];
      if !any_referred then
        s.left_late := false;
      else
        s.left_late := (s.left_late | late[l]) & s.ready;
      end;

      -- alignment state follows the mask one edge late
      if !s.active_q then
        s.align := IDLE;
        undefine s.delay;
      elsif s.align = IDLE then
        s.align := LOOKING;
      end;
      s.active_q := s.active;
    end;
  end;

  target_valid := anchor_valid & anchor_counted;
  if target_valid then
    target := anchor > WINDOW ? anchor - WINDOW : 0;
  else
    undefine target;
  end;
  -- The lone anchor is taken from the registered highest level and group,
  -- so it trails the group level by one cycle.
  if groups >= 2 then
    anchor := (groups = 2 & pair_only ? first : second);
    if anchor_counted & pair_age = PAIR_AGE then
      for l : Lane do
        if levels[l] != 0 then
          lane[l].diff := anchor - levels[l];
        else
          undefine lane[l].diff;
        end;
      end;
    end;
  elsif anchor_counted & !isundefined(top_group) & !isundefined(lane[top_group].diff) then
    if top_level + lane[top_group].diff < 0 then
      anchor := 0;
    else
      assert top_level + lane[top_group].diff <= LEVEL_TOP "kept difference past the level range";
      anchor := top_level + lane[top_group].diff;
    end;
  else
    anchor := first;
  end;
  if groups >= 2 & anchor_counted & !vote_won then
    if pair_age < PAIR_AGE then pair_age := pair_age + 1; end;
  else
    pair_age := 0;
  end;
  if !any_referred | vote_won then
    for l : Lane do undefine lane[l].diff; end;
  end;

  -- The controller takes the lowest-numbered of tied highest groups, and the
  -- model the last of them in its own order, which is one numbering of the
  -- groups.
  undefine top_next;
  for l : Lane do
    if levels[l] != 0 & levels[l] = first then top_next := l; end;
  end;
  if isundefined(top_next) then undefine top_group; else top_group := top_next; end;

  -- vote pipeline, kept only while it is in use
  for l : Lane do
    alias s : lane[l] do
      copy_place(s.refusal_level, next[l].refusal_level);
      undefine s.refusal;
      copy_place(s.vote, next[l].vote);
      copy_place(s.place, next[l].place);
      copy_place(s.place_coarse, next[l].place_coarse);
      copy_place(s.place_wrapped, next[l].place_wrapped);
      s.member := next[l].member;
      s.member_counted := next[l].member_counted;
      s.voter := next[l].voter;
      if s.voter then
        s.above := next[l].above;
        s.agree_vote := next[l].agree_vote;
        s.agree_count := next[l].agree_count;
      else
        undefine s.above;
        undefine s.agree_vote;
        undefine s.agree_count;
      end;
      s.evict := won & out[l];
      if RUN_KIND = 4 & won & !s.steady then s.ready := false; end;
      if !any_voter then
        undefine s.member;
        undefine s.member_counted;
      end;
    end;
  end;
  -- A place reaches a vote's agreement three edges later, through the two
  -- reduction stages, so each stage is kept from the search that can refuse.
  keep_coarse := any_vote | exists l : Lane do !isundefined(next[l].refusal_level) end;
  keep_place := keep_coarse | exists l : Lane do lane[l].align = LOOKING end;
  for l : Lane do
    if !any_vote then undefine lane[l].place_wrapped; end;
    if !keep_coarse then undefine lane[l].place_coarse; end;
    if !keep_place then undefine lane[l].place; end;
  end;

  vote_won := won;
  if won then
    vote_quiet := 3;
  elsif vote_quiet > 0 then
    vote_quiet := vote_quiet - 1;
  end;
  anchor_valid := first != 0;
  several := second != 0;
  top_level := first;
  anchor_counted := !nothing_counted;

  -- The next edge rewrites every kept difference without reading it, so the
  -- old ones are dropped here to keep equal states equal.
  if anchor_counted & pair_age = PAIR_AGE
     & exists l : Lane do
         lane[l].group_level != 0
         & exists m : Lane do m != l & lane[m].group_level != 0 end
       end then
    for l : Lane do undefine lane[l].diff; end;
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
        s.read_word.skp := s.ram[0];
        if s.ram[0] then
          undefine s.read_word.seq;
        else
          data_after := 0;
          for i : Slot do
            if i > 0 & i < s.held & !s.ram[i] then data_after := data_after + 1; end;
          end;
          s.read_word.seq := SEQ_MOD - 1 - data_after;
        end;
        s.reading := true;
        for i : Slot do
          if i + 1 < s.held then s.ram[i] := s.ram[i + 1]; end;
        end;
        undefine s.ram[s.held - 1];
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
      if late_half then
        if s.running then
          assert s.held + (issue ? 1 : 0) < DEPTH - 1 "elastic buffer overflow";
          if s.skp_left > 0 then
            w.skp := true;
            s.skp_left := s.skp_left - 1;
          elsif s.skp_due != NO_SKP then
            w.skp := true;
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
          end;
          s.ram[s.held] := w.skp;
          s.held := s.held + 1;
          s.seen1 := s.held;
          if w.skp then
            assert s.lag < LAG_TOP "lag past its range";
            s.lag := s.lag + 1;
          end;
        elsif paused(l) then
          assert s.lag < LAG_TOP "lag past its range";
          s.lag := s.lag + 1;
        end;
      end;

      -- mask
      s.idle := idle[l];
      if eff[l] & !starved[l] & !late[l] then
        if has_data[l] | !holding then
          s.dry := 0;
        else
          s.dry := s.dry + 1;
        end;
      elsif s.active then
        leave(s);
      end;
      if joining[l] then
        s.active := true;
        s.dry := 0;
        undefine s.expect;
        undefine s.stall;
      end;
    end;
  end;

  -- Slots in which no lane wrote data shift every lag alike.
  if late_half & forall l : Lane do lane[l].lag > 0 end then
    for l : Lane do lane[l].lag := lane[l].lag - 1; end;
  end;
  late_half := !late_half;

  -- search time
  for l : Lane do
    if searching(l) then
      if isundefined(lane[l].search) then
        lane[l].search := 0;
      elsif lane[l].search < SEARCH_LIMIT then
        lane[l].search := lane[l].search + 1;
      end;
    else
      undefine lane[l].search;
    end;
  end;

  -- Pauses end once the paused lane has left the mask. Kinds 3 and 5 keep
  -- the paused lane named until the stop or its first rejoin.
  if phase = PAUSING & !isundefined(pauser) then
    if !lane[pauser].active & lane[pauser].running then
      phase := CLEAN;
    end;
  end;
  if phase = CLEAN & faults > 0
     & (RUN_KIND = 2
        | (RUN_KIND = 3 | RUN_KIND = 5) & (isundefined(pauser) | lane[pauser].active)) then
    faults := 0;
  end;
  if phase = CLEAN
     & (faults = 0 | RUN_KIND < 3 | RUN_KIND = 4 | isundefined(pauser) | lane[pauser].active) then
    undefine pauser;
  end;

  -- progress observers, fault-free runs only
  if phase = CLEAN & faults = 0 then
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
  -- agreeing lanes aligned, bounded
  if quiet() & exists l : Lane do agrees(l) & !(lane[l].active & lane[l].align = ALIGNED) end then
    if isundefined(unaligned) then unaligned := 0; end;
    assert unaligned < ALIGN_WAIT - 1 "agreeing lane not aligned in time";
    unaligned := unaligned + 1;
  else
    undefine unaligned;
  end;
end;

-- ----------------------------------------------------------------------------
-- Alignment between edges
-- ----------------------------------------------------------------------------
-- Initial alignment takes as reference the start of the arc of W words that
-- holds the most searching lanes, ties to the shortest span. Lanes outside
-- the arc are dropped.
function arc_offset(l : Lane; start : Lane) : 0..PERIOD-1;
begin
  return (position(l) - position(start) + PERIOD) % PERIOD;
end;

function arc_count(start : Lane) : 0..3;
var
  count : 0..3;
begin
  count := 0;
  for l : Lane do
    if searching(l) & arc_offset(l, start) <= WINDOW then count := count + 1; end;
  end;
  return count;
end;

function arc_span(start : Lane) : 0..PERIOD-1;
var
  span : 0..PERIOD-1;
begin
  span := 0;
  for l : Lane do
    if searching(l) & arc_offset(l, start) <= WINDOW & arc_offset(l, start) > span then
      span := arc_offset(l, start);
    end;
  end;
  return span;
end;

ruleset a : Lane do
  rule "initial alignment"
    searching(a)
    & forall l : Lane do lane[l].align != ALIGNED end
    & forall b : Lane do
        searching(b) ->
          arc_count(b) < arc_count(a) | arc_count(b) = arc_count(a) & arc_span(b) >= arc_span(a)
      end
  ==>
  begin
    for l : Lane do
      if searching(l) then
        if arc_offset(l, a) <= WINDOW then
          lane[l].align := ALIGNED;
          lane[l].delay := WINDOW - arc_offset(l, a);
        else
          lane[l].align := DROP;
        end;
      end;
    end;
  end;
end;

-- A searching lane is aligned against any aligned lane in the mask; every
-- such lane must give the same delay.
ruleset n : Lane do
  rule "rejoining lane aligns"
    searching(n) & exists m : Lane do reference(m) end
  ==>
  var
    offset : -PERIOD..PERIOD;
    other  : -PERIOD..PERIOD;
    found  : boolean;
  begin
    found := false;
    for m : Lane do
      if reference(m) then
        other := wrapped(WINDOW - lane[m].delay + position(n) - position(m));
        if found then
          assert other = offset "aligned lanes disagree on the reference";
        end;
        offset := other;
        found := true;
      end;
    end;
    if offset >= -WINDOW & offset <= WINDOW then
      lane[n].align := ALIGNED;
      lane[n].delay := WINDOW - offset;
    else
      -- A healthy lane may be refused only while no healthy lane with a delay
      -- is counted, when the anchor comes from a late group alone and the vote
      -- corrects it.
      assert !(lane[n].steady
               & exists m : Lane do
                   lane[m].steady & lane[m].referred & counted_group(m)
                 end)
             "returning lane outside the window";
      lane[n].align := DROP;
      if !lane[n].left_late then
        lane[n].refusal := fill(n) + WINDOW - offset;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Traffic between edges
-- ----------------------------------------------------------------------------
-- SKP ordered sets are about 1,480 words apart, so the backlog one of them
-- leaves has drained as far as it can before the next. The gate on the
-- emptiest receiving lane stands for that, and lets a set arrive while a
-- lagging lane holds a backlog on the others.
rule "SKP ordered sets sent"
  forall l : Lane do !skp_outstanding(l) end & emptiest_receiving() <= SKP_GATE
==>
begin
  if forall l : Lane do lane[l].skp_long end then
    for l : Lane do lane[l].skp_long := false; end;
  end;
  -- A paused input sends the set after the pause. A stopped clock loses it
  -- like any other word, so that lane's content moves on by a short set.
  for l : Lane do
    if lane[l].running | phase = PAUSING & !isundefined(pauser) & pauser = l then
      lane[l].skp_due := SHORT_SKP;
    else
      lane[l].lag := lane[l].lag + 2;
    end;
  end;
end;

ruleset l : Lane do
  -- A lane whose last long SKP is not yet matched by the others stays short,
  -- so no lane's content falls more than four words behind another's.
  rule "retimer lengthens the SKP ordered set"
    lane[l].skp_due = SHORT_SKP & !lane[l].skp_long & LONG_SETS
  ==>
  begin
    lane[l].skp_due := LONG_SKP;
  end;
end;

-- ----------------------------------------------------------------------------
-- Faults, pauses and recovery between edges
-- ----------------------------------------------------------------------------
-- A pause run without the stop is a run of kind 1, so kinds 2, 3 and 5 spend
-- the fault at the edge after which the stop can no longer come.
rule "faults end"
  faults > 0 & RUN_KIND = 0
==>
begin
  faults := 0;
  if phase = FAULTY then phase := CLEAN; end;
end;

rule "pauses end"
  phase = PAUSING & forall l : Lane do lane[l].running | isundefined(pauser) | l != pauser end
==>
begin
  phase := CLEAN;
  if RUN_KIND < 3 | RUN_KIND = 4 | faults = 0 then undefine pauser; end;
end;

ruleset l : Lane do
  -- A stopped clock loses the words it did not carry, so the lane keeps its
  -- own skew.
  rule "input stops"
    faults > 0 & lane[l].running
    & (RUN_KIND = 0 | RUN_KIND != 3 & stop_open(l))
  ==>
  begin
    if RUN_KIND >= 2 & !lane[pauser].running then resume_input(pauser); end;
    spend_fault();
    stop_input(lane[l]);
    if RUN_KIND >= 2 then lane[l].ready := false; end;
  end;

  -- A pause keeps the content, an SKP ordered set it cuts included, and the
  -- input resumes where it stopped.
  rule "input pauses"
    phase = PAUSING & lane[l].running & lane[l].active & lane[l].align = ALIGNED
    & (isundefined(pauser) | pauser = l)
    & lane[l].idle + (late_half ? 3 : 2) < ARRIVAL_LIMIT
    & (RUN_KIND < 2 | faults > 0)
  ==>
  begin
    pauser := l;
    lane[l].running := false;
    lane[l].clean := false;
    lane[l].stale := 0;
    lane[l].steady := false;
  end;

  ruleset m : Lane do
    rule "two inputs stop together"
      faults > 0 & l != m & lane[l].running & lane[m].running
      & (RUN_KIND = 0 | RUN_KIND = 3 & stop_open(l) & stop_open(m))
    ==>
    begin
      if RUN_KIND >= 2 & !lane[pauser].running then resume_input(pauser); end;
      spend_fault();
      stop_input(lane[l]);
      stop_input(lane[m]);
      if RUN_KIND >= 2 then
        lane[l].ready := false;
        lane[m].ready := false;
      end;
    end;
  end;

  rule "input resumes"
    !lane[l].running & (RUN_KIND < 2 | paused(l))
  ==>
  begin
    resume_input(l);
  end;

  -- The reset lasts many core cycles with lane_ready low, so the controller
  -- has taken the lane out of the mask before the buffer empties.
  -- In kind 3 a stopped input returns only while the other stopped input is
  -- still out or another healthy lane is counted, to stay within the time
  -- limit.
  rule "group reset while the clock is absent"
    !lane[l].running & !lane[l].ready & !lane[l].active
    & (RUN_KIND != 3
       | exists m : Lane do m != l & !lane[m].running end
       | exists m : Lane do m != l & lane[m].steady & lane[m].counted_q end)
  ==>
  begin
    empty_lane(lane[l]);
    -- In pause runs the clock returns with the reset and the lane is ready.
    if RUN_KIND >= 2 then
      resume_input(l);
      lane[l].ready := true;
    end;
  end;

  rule "lane ready drops"
    lane[l].ready
    & (faults > 0 & RUN_KIND = 0 & lane[l].running
       | !lane[l].running & (isundefined(pauser) | pauser != l))
  ==>
  begin
    if lane[l].running then spend_fault(); end;
    lane[l].ready := false;
  end;

  rule "lane ready rises"
    !lane[l].ready & lane[l].running & (RUN_KIND != 4 | late_counted())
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
