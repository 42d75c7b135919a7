-- ============================================================================
-- record_ring.m : record slots from trace to host across three domains
-- ============================================================================

-- Every rule is one step of one clock domain, one synchronizer sample or one
-- event of the environment. The record crossing (core to SDRAM) and the stream
-- crossing (SDRAM to host) are one-word FIFOs with toggle pointers, so a full
-- or empty flag is seen only after the other side's pointer is sampled.
-- Counts of committed and freed slots leave the SDRAM domain as Gray codes,
-- modelled as copies that a sample rule overwrites. Resets assert at once on
-- both halves of every crossing they take, and each half is released by a step
-- of its own domain once the request has dropped.
--
-- A record is WORDS words and takes one slot. One reset of the core, SDRAM or
-- host domain may occur per run (FAULTS). The host may stall at any point.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  SLOTS   : 2;
  RECORDS : 5;
  WORDS   : 2;
  FAULTS  : 2;

type
  Slot    : 0..SLOTS-1;
  Count   : 0..3;               -- slot counts modulo four
  RecId   : 0..RECORDS-1;
  WordIx  : 0..WORDS-1;
  Tstate  : enum { T_IDLE, T_DRAIN };

  Word : record
    id  : RecId;
    ix  : WordIx;
  end;

  SlotState : record
    full : boolean;             -- holds a committed record
    id   : RecId;
  end;

var
  faults      : 0..FAULTS;

  -- reference domain reset requests
  core_pulse  : boolean;
  sdram_pulse : boolean;
  host_pulse  : boolean;

  -- core domain
  t_state     : Tstate;
  t_id        : RecId;
  t_ix        : WordIx;
  built       : 0..RECORDS;
  reserved    : Count;
  commit_sync : Count;
  free_sync   : Count;
  dropped     : 0..RECORDS;
  drop_seen   : boolean;        -- SDRAM reset seen by the drop counter
  unfreed     : Count;          -- reserved less freed, held through the reset

  -- record crossing
  rx_core_rst : boolean;
  rx_sdram_rst: boolean;
  rx_wp       : boolean;
  rx_rp       : boolean;
  rx_rp_sync  : boolean;        -- core copy
  rx_wp_sync  : boolean;        -- SDRAM copy
  rx_word     : Word;

  -- SDRAM domain
  s_rst       : boolean;
  ring        : array [Slot] of SlotState;
  w_slot      : Slot;
  w_active    : boolean;
  w_id        : RecId;
  w_ix        : WordIx;
  committed   : Count;
  freed       : Count;
  f_slot      : Slot;           -- next slot to fetch for the host
  f_ix        : WordIx;
  f_pending   : 0..SLOTS;       -- records fetched and not yet freed
  r_slot      : Slot;           -- oldest unfreed slot
  done_sync   : Count;          -- SDRAM copy of the host's done count
  done_seen   : Count;

  -- stream crossing
  sx_sdram_rst: boolean;
  sx_host_rst : boolean;
  sx_wp       : boolean;
  sx_rp       : boolean;
  sx_rp_sync  : boolean;        -- SDRAM copy
  sx_wp_sync  : boolean;        -- host copy
  sx_word     : Word;

  -- host domain
  h_rst       : boolean;
  h_active    : boolean;        -- a record is being received
  h_id        : RecId;
  h_ix        : WordIx;
  h_done      : Count;

  -- observers
  delivered   : array [RecId] of boolean;
  last_done   : 0..RECORDS;     -- records delivered in order, next expected id
  resets_sdram: 0..FAULTS;
  core_reset_seen : boolean;    -- a core reset cleared the drop count

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function in_use() : Count;
begin
  return (reserved + 4 - free_sync) % 4;
end;

function stored() : Count;
begin
  return (committed + 4 - freed) % 4;
end;

function rx_req() : boolean;
begin
  return core_pulse | sdram_pulse;
end;

function sx_req() : boolean;
begin
  return sdram_pulse | host_pulse;
end;

procedure assert_record_crossing();
begin
  rx_core_rst := true;
  rx_sdram_rst := true;
  rx_wp := false;
  rx_rp := false;
  rx_rp_sync := false;
  rx_wp_sync := false;
  undefine rx_word;
  w_active := false;
  undefine w_id;
  undefine w_ix;
end;

-- The count of records taken at the pins is reset only with the SDRAM, so a
-- record completed just before a host reset is still freed.
procedure assert_stream_crossing(with_sdram : boolean);
begin
  sx_sdram_rst := true;
  sx_host_rst := true;
  sx_wp := false;
  sx_rp := false;
  sx_rp_sync := false;
  sx_wp_sync := false;
  undefine sx_word;
  h_active := false;
  undefine h_id;
  undefine h_ix;
  if with_sdram then
    h_done := 0;
    done_sync := 0;
    done_seen := 0;
  end;
end;

procedure clear_ring();
begin
  for s : Slot do
    ring[s].full := false;
    undefine ring[s].id;
  end;
  w_slot := 0;
  committed := 0;
  freed := 0;
  r_slot := 0;
  f_slot := 0;
  f_ix := 0;
  f_pending := 0;
end;

-- ----------------------------------------------------------------------------
-- Power on
-- ----------------------------------------------------------------------------
startstate "power on"
begin
  faults := FAULTS;
  core_pulse := false;
  sdram_pulse := false;
  host_pulse := false;
  t_state := T_IDLE;
  undefine t_id;
  undefine t_ix;
  built := 0;
  reserved := 0;
  commit_sync := 0;
  free_sync := 0;
  dropped := 0;
  drop_seen := false;
  unfreed := 0;
  rx_core_rst := false;
  rx_sdram_rst := false;
  rx_wp := false;
  rx_rp := false;
  rx_rp_sync := false;
  rx_wp_sync := false;
  undefine rx_word;
  s_rst := false;
  clear_ring();
  w_active := false;
  undefine w_id;
  undefine w_ix;
  done_sync := 0;
  done_seen := 0;
  sx_sdram_rst := false;
  sx_host_rst := false;
  sx_wp := false;
  sx_rp := false;
  sx_rp_sync := false;
  sx_wp_sync := false;
  undefine sx_word;
  h_rst := false;
  h_active := false;
  undefine h_id;
  undefine h_ix;
  h_done := 0;
  for r : RecId do delivered[r] := false; end;
  last_done := 0;
  resets_sdram := 0;
  core_reset_seen := false;
end;

-- ----------------------------------------------------------------------------
-- Environment: one reset per run, a pulse the reference domain ends later
-- ----------------------------------------------------------------------------
rule "core reset"
  faults > 0
==>
begin
  faults := faults - 1;
  core_pulse := true;
  -- the trace and the drop counter are core flops
  core_reset_seen := true;
  unfreed := 0;
  t_state := T_IDLE;
  undefine t_id;
  undefine t_ix;
  dropped := 0;
  drop_seen := true;
  assert_record_crossing();
end;

-- A record taken at the pins reaches the drop counter's copy within a few
-- cycles, less than one record's time at the pins, so at most one record
-- completion is still on its way when the reset strikes.
rule "SDRAM reset"
  faults > 0 & (h_done + 4 - done_seen) % 4 + (freed + 4 - free_sync) % 4 <= 1
==>
begin
  faults := faults - 1;
  sdram_pulse := true;
  resets_sdram := resets_sdram + 1;
  s_rst := true;
  clear_ring();
  assert_record_crossing();
  assert_stream_crossing(true);
end;

rule "host reset"
  faults > 0
==>
begin
  faults := faults - 1;
  host_pulse := true;
  h_rst := true;
  assert_stream_crossing(false);
end;

rule "reset pulse ends"
  core_pulse | sdram_pulse | host_pulse
==>
begin
  core_pulse := false;
  sdram_pulse := false;
  host_pulse := false;
end;

-- ----------------------------------------------------------------------------
-- Domain and crossing releases
-- ----------------------------------------------------------------------------
rule "SDRAM domain released"
  s_rst & !sdram_pulse
==>
begin
  s_rst := false;
end;

rule "host domain released"
  h_rst & !host_pulse
==>
begin
  h_rst := false;
end;

-- The core half leaves reset only with its reservation equal to the stored
-- count, which the SDRAM half cannot change while it is in reset. The reset
-- lasts 64 reference cycles, so by then the trace has seen the abort and the
-- synchronized count has caught up.
rule "record crossing core half released"
  rx_core_rst & !rx_req() & commit_sync = committed & free_sync = freed &
  reserved = commit_sync &
  t_state = T_IDLE & drop_seen
==>
begin
  rx_core_rst := false;
  drop_seen := false;
  unfreed := (reserved + 4 - free_sync) % 4;
end;

rule "record crossing SDRAM half released"
  rx_sdram_rst & !rx_req()
==>
begin
  rx_sdram_rst := false;
end;

-- The fetch starts again from the oldest unfreed record once every record
-- taken before the reset has been freed; the reset outlasts that crossing.
rule "stream crossing SDRAM half released"
  sx_sdram_rst & !sx_req() & done_sync = h_done & done_seen = done_sync
==>
begin
  sx_sdram_rst := false;
  f_slot := r_slot;
  f_ix := 0;
  f_pending := 0;
end;

rule "stream crossing host half released"
  sx_host_rst & !sx_req()
==>
begin
  sx_host_rst := false;
end;

-- ----------------------------------------------------------------------------
-- Core domain
-- ----------------------------------------------------------------------------
rule "core samples the committed count"
  commit_sync != committed
==>
begin
  commit_sync := committed;
end;

-- The drop counter's copy is a flop that stops while the crossing is in
-- reset, so it keeps the count from before an SDRAM reset.
rule "core samples the freed count"
  free_sync != freed
==>
begin
  free_sync := freed;
  if !rx_core_rst then unfreed := (reserved + 4 - free_sync) % 4; end;
end;

-- While the crossing is in reset no record can be stored, so the
-- reservation follows the stored count.
rule "reservation follows the committed count"
  rx_core_rst & drop_seen & reserved != commit_sync
==>
begin
  reserved := commit_sync;
end;

-- Outside a core reset the record crossing is reset only by an SDRAM reset,
-- which drops every record not yet freed, the one in progress included.
rule "drop counter sees the crossing reset"
  rx_core_rst & !drop_seen
==>
begin
  drop_seen := true;
  dropped := dropped + unfreed;
end;

rule "drop counter rearms"
  drop_seen & !rx_core_rst
==>
begin
  drop_seen := false;
end;

rule "trigger accepted"
  !core_pulse & t_state = T_IDLE & built < RECORDS & !rx_core_rst & in_use() < SLOTS
==>
begin
  reserved := (reserved + 1) % 4;
  unfreed := (reserved + 4 - free_sync) % 4;
  t_id := built;
  t_ix := 0;
  built := built + 1;
  t_state := T_DRAIN;
end;

rule "trace writes a word"
  !core_pulse & t_state = T_DRAIN & !rx_core_rst & rx_wp = rx_rp_sync
==>
begin
  rx_word.id := t_id;
  rx_word.ix := t_ix;
  rx_wp := !rx_wp;
  if t_ix = WORDS-1 then
    t_state := T_IDLE;
    undefine t_id;
    undefine t_ix;
  else
    t_ix := t_ix + 1;
  end;
end;

rule "trace abandons its record"
  t_state = T_DRAIN & rx_core_rst
==>
begin
  t_state := T_IDLE;
  undefine t_id;
  undefine t_ix;
end;

rule "core samples the record read pointer"
  !rx_core_rst & rx_rp_sync != rx_rp
==>
begin
  rx_rp_sync := rx_rp;
end;

-- ----------------------------------------------------------------------------
-- SDRAM domain: drain into the ring
-- ----------------------------------------------------------------------------
rule "SDRAM samples the record write pointer"
  !rx_sdram_rst & rx_wp_sync != rx_wp
==>
begin
  rx_wp_sync := rx_wp;
end;

rule "drain writes a word"
  !s_rst & !rx_sdram_rst & rx_rp != rx_wp_sync
==>
begin
  assert !ring[w_slot].full "record written into a slot that is not free";
  if rx_word.ix = 0 then
    assert !w_active "record started before the previous one ended";
    w_active := true;
    w_id := rx_word.id;
  else
    assert w_active & w_id = rx_word.id & w_ix + 1 = rx_word.ix "record words out of order";
  end;
  w_ix := rx_word.ix;
  rx_rp := !rx_rp;
  if rx_word.ix = WORDS-1 then
    ring[w_slot].full := true;
    ring[w_slot].id := w_id;
    w_slot := (w_slot + 1) % SLOTS;
    committed := (committed + 1) % 4;
    w_active := false;
    undefine w_id;
    undefine w_ix;
  end;
end;

-- ----------------------------------------------------------------------------
-- SDRAM domain: fetch for the host and free
-- ----------------------------------------------------------------------------
rule "SDRAM samples the stream read pointer"
  !sx_sdram_rst & sx_rp_sync != sx_rp
==>
begin
  sx_rp_sync := sx_rp;
end;

rule "fetch sends a word"
  !s_rst & !sx_sdram_rst & sx_wp = sx_rp_sync & ring[f_slot].full & f_pending < SLOTS
==>
begin
  sx_word.id := ring[f_slot].id;
  sx_word.ix := f_ix;
  sx_wp := !sx_wp;
  if f_ix = WORDS-1 then
    f_ix := 0;
    f_slot := (f_slot + 1) % SLOTS;
    f_pending := f_pending + 1;
  else
    f_ix := f_ix + 1;
  end;
end;

rule "SDRAM samples the host's done count"
  !s_rst & done_sync != h_done
==>
begin
  done_sync := h_done;
end;

rule "slot freed"
  !s_rst & done_seen != done_sync
==>
begin
  assert ring[r_slot].full & f_pending > 0 "slot freed that holds no sent record";
  ring[r_slot].full := false;
  undefine ring[r_slot].id;
  r_slot := (r_slot + 1) % SLOTS;
  freed := (freed + 1) % 4;
  f_pending := f_pending - 1;
  done_seen := (done_seen + 1) % 4;
end;

-- ----------------------------------------------------------------------------
-- Host domain
-- ----------------------------------------------------------------------------
rule "host samples the stream write pointer"
  !sx_host_rst & sx_wp_sync != sx_wp
==>
begin
  sx_wp_sync := sx_wp;
end;

-- The host may stall at any point, so this rule need not fire.
rule "host takes a word at the pins"
  !h_rst & !sx_host_rst & sx_rp != sx_wp_sync
==>
begin
  if sx_word.ix = 0 then
    h_active := true;
    h_id := sx_word.id;
  else
    assert h_active & h_id = sx_word.id & h_ix + 1 = sx_word.ix "stream words out of order";
  end;
  h_ix := sx_word.ix;
  sx_rp := !sx_rp;
  if sx_word.ix = WORDS-1 then
    assert !delivered[h_id] "record delivered twice";
    assert h_id >= last_done "record delivered out of order";
    delivered[h_id] := true;
    last_done := h_id + 1;
    h_done := (h_done + 1) % 4;
    h_active := false;
    undefine h_id;
    undefine h_ix;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
function delivered_count() : 0..RECORDS;
var n : 0..RECORDS;
begin
  n := 0;
  for r : RecId do
    if delivered[r] then n := n + 1; end;
  end;
  return n;
end;

invariant "reservation never below the slots in use"
  rx_core_rst | s_rst | rx_sdram_rst | sx_sdram_rst |
  in_use() >= stored()

invariant "slots in use within the ring"
  stored() <= SLOTS & (rx_core_rst | in_use() <= SLOTS)

-- At rest every accepted record was delivered or counted as dropped, unless
-- a core reset cleared the count. A record delivered in the last crossing
-- delay before an SDRAM reset can be counted as dropped too, once per reset.
invariant "records delivered or dropped"
  faults > 0 | core_pulse | sdram_pulse | host_pulse | s_rst | h_rst |
  rx_core_rst | rx_sdram_rst | sx_sdram_rst | sx_host_rst |
  t_state != T_IDLE | rx_wp != rx_rp | sx_wp != sx_rp | stored() != 0 |
  built != RECORDS | done_seen != h_done |
  ((core_reset_seen | delivered_count() + dropped >= RECORDS) &
   delivered_count() + dropped <= RECORDS + resets_sdram)

liveness "every accepted record leaves the ring"
  built = RECORDS & t_state = T_IDLE & stored() = 0 & !s_rst & !h_rst
