-- ============================================================================
-- lane_join.m : lane leave and rejoin across clock and reset domains
-- ============================================================================

-- Every rule is one step of one clock domain, one synchronizer sample or one
-- event of the environment, so all orders of arrival are explored. Reset
-- requests come from the reset controller as levels. Assertion is
-- asynchronous and is applied in the rule that raises the request, release is
-- a step of the domain that owns the reset. Synchronized copies are
-- overwritten by a sample rule at any later point, as a two-flop cell would.
--
-- Faults (one group clock or both stopping, a core, host or group reset, lock
-- loss, an alignment failure) draw on a budget of FAULTS per run, and the host
-- issues at most WRITES ordinary register writes. Recovery is free. Once both
-- are spent the run is quiet, and the liveness properties are checked there.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  FAULTS   : 1;
  WRITES   : 1;

type
  Group   : scalarset(2);
  Ptr     : 0..1;
  GroupSeq : enum { GS_RUN, GS_ABSENT, GS_RESTART, GS_PULSE };
  LaneSt  : enum { NO_CLOCK, HUNT, WAIT_JOIN, SEARCH, IN_SYNC };
  Command : enum { CMD_WRITE, CMD_RESET_CORE, CMD_RESET_HOST, CMD_RESET_GROUP };
  Adapter : enum { AD_IDLE, AD_REQ, AD_DONE };

  GroupState : record
    -- environment
    clk_on       : boolean;
    -- reference domain
    present      : boolean;   -- clock monitor verdict
    seq          : GroupSeq;  -- reset controller
    wr_seen      : boolean;   -- write side reset as seen by the controller
    rd_seen      : boolean;   -- read side reset as seen by the controller
    soft_seen    : boolean;   -- soft reset request as seen by the controller
    soft_ack     : boolean;
    -- group domain
    wr_rst       : boolean;
    locked       : boolean;
    wp           : Ptr;
    -- core domain
    rd_rst       : boolean;
    present_sync : boolean;
    locked_sync  : boolean;
    wp_sync      : Ptr;
    rp           : Ptr;
    state        : LaneSt;
    active       : boolean;
    soft_req     : boolean;
    soft_ack_seen : boolean;
    -- observers
    words        : 0..2;
    soft_wanted  : boolean;
  end;

var
  grp        : array [Group] of GroupState;
  faults     : 0..FAULTS;
  writes     : 0..WRITES;
  -- reference domain, core and host resets
  core_pulse : boolean;
  host_pulse : boolean;
  core_soft_seen : boolean;
  core_soft_ack  : boolean;
  host_soft_seen : boolean;
  host_soft_ack  : boolean;
  -- core domain
  core_rst   : boolean;
  core_soft_req  : boolean;
  core_soft_ack_seen : boolean;
  host_soft_req  : boolean;
  host_soft_ack_seen : boolean;
  -- register bus crossing
  xrst_core  : boolean;
  xrst_host  : boolean;
  creq       : boolean;   -- core half, synchronized request
  cack       : boolean;   -- core half, acknowledge
  cpending   : boolean;   -- soft reset written, waiting for the handshake
  chold      : boolean;   -- core soft reset issued, accesses held
  hreq       : boolean;   -- host half, request
  hack       : boolean;   -- host half, synchronized acknowledge
  -- host domain
  host_rst   : boolean;
  ad         : Adapter;
  areq       : boolean;   -- adapter request to the crossing
  cmd        : Command;
  target     : Group;
  performed  : 0..1;
  -- observers
  core_soft_wanted : boolean;
  host_soft_wanted : boolean;

-- ----------------------------------------------------------------------------
-- Reset requests and lane_ready
-- ----------------------------------------------------------------------------
function group_rst_req(g : Group) : boolean;
begin
  return grp[g].seq != GS_RUN | core_pulse;
end;

function xing_rst_req() : boolean;
begin
  return core_pulse | host_pulse;
end;

function lane_ready(g : Group) : boolean;
begin
  return grp[g].present_sync & grp[g].locked_sync & !grp[g].rd_rst;
end;

-- Both sides of the elastic buffer crossing assert together.
procedure assert_group_reset(g : Group);
begin
  alias s : grp[g] do
    s.wr_rst := true;
    s.locked := false;
    s.wp := 0;
    s.rd_rst := true;
    s.locked_sync := false;
    s.wp_sync := 0;
    s.rp := 0;
    s.words := 0;
  end;
end;

-- The bridge still holds its request, which starts again after the release.
procedure assert_crossing_reset();
begin
  xrst_core := true;
  creq := false;
  cack := false;
  cpending := false;
  xrst_host := true;
  hreq := false;
  hack := false;
end;

-- Core flops reset asynchronously, the soft reset requests among them.
procedure assert_core_reset();
begin
  core_pulse := true;
  core_rst := true;
  core_soft_req := false;
  core_soft_ack_seen := false;
  host_soft_req := false;
  host_soft_ack_seen := false;
  chold := false;
  for g : Group do
    assert_group_reset(g);
    grp[g].soft_req := false;
    grp[g].soft_ack_seen := false;
    grp[g].present_sync := false;
    grp[g].state := NO_CLOCK;
    grp[g].active := false;
  end;
  assert_crossing_reset();
end;

procedure assert_host_reset();
begin
  host_pulse := true;
  host_rst := true;
  ad := AD_IDLE;
  areq := false;
  undefine cmd;
  undefine target;
  undefine performed;
  assert_crossing_reset();
end;

function quiet() : boolean;
begin
  return faults = 0 & writes = 0;
end;

procedure use_fault();
begin
  faults := faults - 1;
end;

-- ----------------------------------------------------------------------------
-- Power on
-- ----------------------------------------------------------------------------
startstate "power on"
begin
  for g : Group do
    alias s : grp[g] do
      s.clk_on := true;
      s.present := true;
      s.seq := GS_RUN;
      s.wr_seen := false;
      s.rd_seen := false;
      s.soft_seen := false;
      s.soft_ack := false;
      s.wr_rst := false;
      s.locked := false;
      s.wp := 0;
      s.rd_rst := false;
      s.present_sync := true;
      s.locked_sync := false;
      s.wp_sync := 0;
      s.rp := 0;
      s.state := HUNT;
      s.active := false;
      s.soft_req := false;
      s.soft_ack_seen := false;
      s.words := 0;
      s.soft_wanted := false;
    end;
  end;
  core_soft_wanted := false;
  host_soft_wanted := false;
  faults := FAULTS;
  writes := WRITES;
  core_pulse := false;
  host_pulse := false;
  core_soft_seen := false;
  core_soft_ack := false;
  host_soft_seen := false;
  host_soft_ack := false;
  core_rst := false;
  core_soft_req := false;
  core_soft_ack_seen := false;
  host_soft_req := false;
  host_soft_ack_seen := false;
  xrst_core := false;
  xrst_host := false;
  creq := false;
  cack := false;
  cpending := false;
  chold := false;
  hreq := false;
  hack := false;
  host_rst := false;
  ad := AD_IDLE;
  areq := false;
  undefine cmd;
  undefine target;
  undefine performed;
end;

-- ----------------------------------------------------------------------------
-- Environment
-- ----------------------------------------------------------------------------
rule "faults end"
  !quiet()
==>
begin
  faults := 0;
  writes := 0;
end;

rule "core reset from outside (PLL lock lost)"
  faults > 0 & !core_pulse
==>
begin
  use_fault();
  assert_core_reset();
  -- An access cut by this reset runs again against the reset state.
  if ad != AD_IDLE then performed := 0; end;
end;

rule "host reset from outside"
  faults > 0 & !host_pulse
==>
begin
  use_fault();
  assert_host_reset();
end;

ruleset g : Group do
  rule "group clock stops"
    faults > 0 & grp[g].clk_on
  ==>
  begin
    use_fault();
    grp[g].clk_on := false;
  end;

  ruleset h : Group do
    rule "both group clocks stop"
      faults > 0 & g != h & grp[g].clk_on & grp[h].clk_on
    ==>
    begin
      use_fault();
      grp[g].clk_on := false;
      grp[h].clk_on := false;
    end;
  end;

  rule "group clock returns"
    !grp[g].clk_on
  ==>
  begin
    grp[g].clk_on := true;
  end;

  rule "receiver loses lock"
    faults > 0 & grp[g].locked & grp[g].clk_on
  ==>
  begin
    use_fault();
    grp[g].locked := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reference domain: clock monitors and reset controller
-- ----------------------------------------------------------------------------
ruleset g : Group do
  -- The verdict is held while the front end restarts.
  rule "monitor declares the clock lost"
    grp[g].present & !grp[g].clk_on & grp[g].seq != GS_RESTART
  ==>
  begin
    grp[g].present := false;
  end;

  rule "monitor declares the clock present"
    !grp[g].present & grp[g].clk_on & grp[g].seq != GS_RESTART
  ==>
  begin
    grp[g].present := true;
  end;

  rule "controller samples the crossing resets"
    grp[g].wr_seen != grp[g].wr_rst | grp[g].rd_seen != grp[g].rd_rst
  ==>
  begin
    grp[g].wr_seen := grp[g].wr_rst;
    grp[g].rd_seen := grp[g].rd_rst;
  end;

  rule "controller samples the group soft reset request"
    grp[g].soft_seen != grp[g].soft_req
  ==>
  begin
    grp[g].soft_seen := grp[g].soft_req;
  end;

  rule "register file samples the group soft reset acknowledge"
    !core_rst & grp[g].soft_ack_seen != grp[g].soft_ack
  ==>
  begin
    grp[g].soft_ack_seen := grp[g].soft_ack;
  end;

  rule "register file drops the acknowledged group request"
    !core_rst & grp[g].soft_req & grp[g].soft_ack_seen
  ==>
  begin
    grp[g].soft_req := false;
  end;

  rule "group sequence step"
    true
  ==>
  begin
    alias s : grp[g] do
      switch s.seq
        case GS_RUN :
          if !s.present then
            s.seq := GS_ABSENT;
            assert_group_reset(g);
          elsif s.soft_seen & !s.soft_ack then
            assert s.soft_wanted "group soft reset without a request";
            s.soft_wanted := false;
            s.soft_ack := true;
            s.seq := GS_PULSE;
            assert_group_reset(g);
          elsif !s.soft_seen & s.soft_ack then
            s.soft_ack := false;
          end;
        case GS_ABSENT :
          if s.present then s.seq := GS_RESTART; end;
        case GS_RESTART, GS_PULSE :
          assert s.present | s.seq = GS_PULSE "monitor changed its verdict during a restart";
          if !s.present then
            s.seq := GS_ABSENT;
          elsif s.wr_seen & s.rd_seen then
            s.seq := GS_RUN;
          end;
      end;
    end;
  end;
end;

rule "controller samples the core and host soft reset requests"
  core_soft_seen != core_soft_req | host_soft_seen != host_soft_req
==>
begin
  core_soft_seen := core_soft_req;
  host_soft_seen := host_soft_req;
end;

rule "controller drops the core and host acknowledges"
  core_soft_ack & !core_soft_seen | host_soft_ack & !host_soft_seen
==>
begin
  if !core_soft_seen then core_soft_ack := false; end;
  if !host_soft_seen then host_soft_ack := false; end;
end;

rule "register file samples the core and host acknowledges"
  !core_rst
  & (core_soft_ack_seen != core_soft_ack | host_soft_ack_seen != host_soft_ack)
==>
begin
  core_soft_ack_seen := core_soft_ack;
  host_soft_ack_seen := host_soft_ack;
end;

rule "register file drops the acknowledged requests"
  !core_rst
  & (core_soft_req & core_soft_ack_seen | host_soft_req & host_soft_ack_seen)
==>
begin
  if core_soft_ack_seen then core_soft_req := false; end;
  if host_soft_ack_seen then host_soft_req := false; end;
end;

rule "core reset pulse starts"
  !core_pulse & core_soft_seen & !core_soft_ack
==>
begin
  assert core_soft_wanted "core soft reset without a request";
  core_soft_wanted := false;
  core_soft_ack := true;
  assert_core_reset();
end;

rule "core reset pulse ends"
  core_pulse
==>
begin
  core_pulse := false;
end;

rule "host reset pulse starts"
  !host_pulse & host_soft_seen & !host_soft_ack
==>
begin
  assert host_soft_wanted "host soft reset without a request";
  host_soft_wanted := false;
  host_soft_ack := true;
  assert_host_reset();
end;

rule "host reset pulse ends"
  host_pulse
==>
begin
  host_pulse := false;
end;

-- ----------------------------------------------------------------------------
-- Group domains
-- ----------------------------------------------------------------------------
ruleset g : Group do
  rule "group reset releases"
    grp[g].wr_rst & !group_rst_req(g) & grp[g].clk_on
  ==>
  begin
    grp[g].wr_rst := false;
  end;

  rule "receiver locks"
    !grp[g].wr_rst & grp[g].clk_on & !grp[g].locked
  ==>
  begin
    grp[g].locked := true;
  end;

  -- One word per reset is enough to expose a pointer that missed the reset.
  rule "receiver writes a word"
    grp[g].clk_on & grp[g].locked & grp[g].wp = 0
  ==>
  begin
    assert !grp[g].wr_rst "elastic buffer written in reset";
    grp[g].wp := 1 - grp[g].wp;
    grp[g].words := grp[g].words + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core domain
-- ----------------------------------------------------------------------------
rule "core reset releases"
  core_rst & !core_pulse
==>
begin
  core_rst := false;
end;

ruleset g : Group do
  rule "read side reset releases"
    grp[g].rd_rst & !group_rst_req(g) & !core_rst
  ==>
  begin
    grp[g].rd_rst := false;
  end;

  rule "core samples the clock monitor"
    !core_rst & grp[g].present_sync != grp[g].present
  ==>
  begin
    grp[g].present_sync := grp[g].present;
  end;

  rule "read side samples lock and write pointer"
    !grp[g].rd_rst
    & (grp[g].locked_sync != grp[g].locked | grp[g].wp_sync != grp[g].wp)
  ==>
  begin
    grp[g].locked_sync := grp[g].locked;
    grp[g].wp_sync := grp[g].wp;
  end;

  -- lane state and the active mask
  rule "lane state step"
    !core_rst
  ==>
  begin
    alias s : grp[g] do
      if s.active & !lane_ready(g) then
        s.active := false;
      end;
      if !s.present_sync | s.rd_rst then
        s.state := NO_CLOCK;
      elsif !s.locked_sync then
        s.state := HUNT;
      else
        switch s.state
          case NO_CLOCK, HUNT :
            s.state := WAIT_JOIN;
          case SEARCH, IN_SYNC :
            assert s.active "lane left the mask while ready";
        end;
      end;
    end;
  end;

  rule "controller joins the lane"
    !core_rst & grp[g].state = WAIT_JOIN & !grp[g].active & lane_ready(g)
  ==>
  begin
    grp[g].active := true;
    grp[g].state := SEARCH;
  end;

  rule "lane forwards a word"
    !core_rst & grp[g].active & lane_ready(g) & grp[g].wp_sync != grp[g].rp
  ==>
  begin
    assert !grp[g].wr_rst & !grp[g].rd_rst "lane forwards while its group is in reset";
    assert grp[g].words > 0 "lane forwards a word that was never written";
    grp[g].rp := 1 - grp[g].rp;
    grp[g].words := grp[g].words - 1;
  end;

  rule "alignment found"
    !core_rst & grp[g].state = SEARCH & grp[g].active
  ==>
  begin
    grp[g].state := IN_SYNC;
  end;

  rule "alignment fails and the lane is dropped"
    faults > 0 & !core_rst & (grp[g].state = SEARCH | grp[g].state = IN_SYNC)
    & grp[g].active
  ==>
  begin
    use_fault();
    grp[g].active := false;
    grp[g].state := WAIT_JOIN;
  end;
end;

-- ----------------------------------------------------------------------------
-- Register bus crossing and register file
-- ----------------------------------------------------------------------------
rule "core half samples the request"
  !xrst_core & creq != hreq
==>
begin
  creq := hreq;
end;

-- After a core soft reset is issued the register file takes no access until
-- the reset, so a held access runs once, after it.
rule "register access performed"
  !xrst_core & creq & !cack & !chold
==>
begin
  assert !core_rst "register access performed in core reset";
  assert ad = AD_REQ "register access without a request";
  assert performed = 0 "register write replayed";
  performed := 1;
  switch cmd
    case CMD_RESET_CORE, CMD_RESET_HOST, CMD_RESET_GROUP :
      cpending := true;
  end;
  cack := true;
end;

-- The soft reset request leaves once the four-phase handshake has closed.
rule "core half closes the handshake"
  !xrst_core & cack & !creq
==>
begin
  cack := false;
  if cpending then
    cpending := false;
    switch cmd
      case CMD_RESET_CORE :
        core_soft_req := true;
        core_soft_wanted := true;
        chold := true;
      case CMD_RESET_HOST :
        host_soft_req := true;
        host_soft_wanted := true;
      case CMD_RESET_GROUP :
        grp[target].soft_req := true;
        grp[target].soft_wanted := true;
    end;
  end;
end;

rule "core half of the crossing releases"
  xrst_core & !xing_rst_req() & !core_rst
==>
begin
  xrst_core := false;
end;

rule "host half samples the acknowledge"
  !xrst_host & hack != cack
==>
begin
  hack := cack;
end;

rule "host half samples the adapter request"
  !xrst_host & hreq != areq
==>
begin
  hreq := areq;
end;

rule "host half of the crossing releases"
  xrst_host & !xing_rst_req() & !host_rst
==>
begin
  xrst_host := false;
end;

-- ----------------------------------------------------------------------------
-- Host domain: bridge adapter
-- ----------------------------------------------------------------------------
rule "host reset releases"
  host_rst & !host_pulse
==>
begin
  host_rst := false;
end;

ruleset c : Command do
  rule "adapter issues a register write"
    !host_rst & !xrst_host & ad = AD_IDLE & c != CMD_RESET_GROUP
    & (c = CMD_WRITE & writes > 0 | c != CMD_WRITE & faults > 0)
  ==>
  begin
    if c = CMD_WRITE then writes := writes - 1; else use_fault(); end;
    ad := AD_REQ;
    areq := true;
    cmd := c;
    performed := 0;
  end;
end;

ruleset g : Group do
  rule "adapter issues a group soft reset"
    !host_rst & !xrst_host & ad = AD_IDLE & faults > 0
  ==>
  begin
    use_fault();
    ad := AD_REQ;
    areq := true;
    cmd := CMD_RESET_GROUP;
    target := g;
    performed := 0;
  end;
end;

rule "adapter sees the acknowledge"
  !host_rst & ad = AD_REQ & hack
==>
begin
  ad := AD_DONE;
  areq := false;
end;

rule "adapter sees the acknowledge drop"
  !host_rst & ad = AD_DONE & !hack
==>
begin
  ad := AD_IDLE;
  undefine cmd;
  undefine target;
  undefine performed;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "read and write sides disagree on the words held"
  forall g : Group do
    grp[g].words <= 1 & (grp[g].wp_sync != grp[g].rp -> grp[g].words = 1)
  end;

invariant "crossing half in reset holds a transfer"
  forall g : Group do
    (grp[g].wr_rst -> grp[g].wp = 0 & !grp[g].locked)
    & (grp[g].rd_rst -> grp[g].rp = 0 & grp[g].wp_sync = 0 & !grp[g].locked_sync)
  end
  & (xrst_core -> !creq & !cack)
  & (xrst_host -> !hreq & !hack);

liveness "every lane rejoins once faults end"
  !quiet() | forall g : Group do grp[g].state = IN_SYNC end;

liveness "every register access completes once faults end"
  !quiet() | ad = AD_IDLE;
