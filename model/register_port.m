-- DESIGN CHOICES

const
  -- The port logic records that reg_req was low since the management reset
  -- and gates the request before the synchronizer. Set false for the clk side
  -- to wait for a low itself, which loses a request raised right after the
  -- release.
  LOW_SEEN_BY_PORT: true;

  -- The synchronized management reset is asserted asynchronously in clk.
  -- Set false for a plain two-flop crossing, which lets an access start
  -- after mgmt_rst_n has fallen.
  MGMT_RESET_ASYNC_IN_CLK: true;

  -- The clk side of the handshake is not on rst_n. Set true to clear it with
  -- the core, which performs an acknowledged request a second time.
  CORE_RESET_CLEARS_PORT: false;

-- TYPES

type
  MasterState: enum { M_IDLE, M_WAIT_ACK, M_WAIT_ACK_LOW, M_ABANDONED };
  CoreState: enum { C_IDLE, C_BUSY, C_BUSY_ABANDONED, C_DONE, C_WAIT_LOW };
  CoreReset: enum { R_RUN, R_RESET, R_CLEAR };

-- STATE

var
  -- master
  master: MasterState;
  reg_req: boolean;
  performed: 0 .. 1;              -- accesses completed for the current request

  -- port logic on mgmt_clk
  mgmt_rst: boolean;              -- mgmt_rst_n asserted
  port_rst: boolean;              -- port logic held by its reset synchronizer
  seen_low: boolean;              -- reg_req low at an edge since the reset
  req_out: boolean;               -- gated request into the synchronizer
  reg_ack: boolean;

  -- core side on clk
  req_sync: boolean;
  core_mrst: boolean;             -- management reset as seen in clk
  core: CoreState;
  core_current: boolean;          -- the access belongs to the master's request
  core_ack: boolean;
  core_rst: CoreReset;

  -- environment
  quiet: boolean;                 -- no further resets

-- FUNCTIONS

function gated_request(): boolean;
begin
  return reg_req & (seen_low | !LOW_SEEN_BY_PORT);
end;

function core_reacted(): boolean;
begin
  return !core_mrst | (core != C_DONE & core != C_BUSY & (LOW_SEEN_BY_PORT | core != C_IDLE));
end;

-- The port and the clk side have seen the master's current level.
function levels_settled(): boolean;
begin
  return (reg_req | seen_low) & (port_rst | req_out = gated_request()) & req_sync = req_out;
end;

procedure complete_access();
begin
  if core_current & (master = M_WAIT_ACK | master = M_WAIT_ACK_LOW) then
    assert performed = 0 "request performed twice";
    performed := 1;
  endif;
  undefine core_current;
end;

startstate "idle"
begin
  master := M_IDLE;
  reg_req := false;
  undefine performed;
  mgmt_rst := false;
  port_rst := false;
  seen_low := true;
  req_out := false;
  reg_ack := false;
  req_sync := false;
  core_mrst := false;
  core := C_IDLE;
  undefine core_current;
  core_ack := false;
  core_rst := R_RUN;
  quiet := false;
end;

-- MASTER

-- Every level of reg_req lasts at least one mgmt_clk period (four clk
-- periods), so the port and the clk side see it before the master can change
-- it again.
rule "master raises request"
  master = M_IDLE & !reg_req & !reg_ack & !mgmt_rst & levels_settled()
==>
begin
  reg_req := true;
  master := M_WAIT_ACK;
  performed := 0;
  if core = C_BUSY | core = C_BUSY_ABANDONED then
    core_current := false;
  endif;
end;

rule "master lowers request after acknowledge"
  master = M_WAIT_ACK & reg_ack & levels_settled()
==>
begin
  reg_req := false;
  master := M_WAIT_ACK_LOW;
end;

rule "master drops abandoned request"
  master = M_ABANDONED & levels_settled()
==>
begin
  reg_req := false;
  master := M_IDLE;
  undefine performed;
end;

-- PORT LOGIC ON MGMT_CLK

rule "port sees request low"
  !reg_req & !seen_low
==>
begin
  seen_low := true;
end;

rule "port forwards request"
  !port_rst & req_out != gated_request() & req_sync = req_out
==>
begin
  req_out := gated_request();
end;

rule "acknowledge crosses into mgmt_clk"
  !port_rst & reg_ack != core_ack
==>
begin
  reg_ack := core_ack;
  if reg_ack then
    assert master = M_WAIT_ACK "acknowledge without a live request";
    assert performed = 1 "acknowledge before the access";
  else
    assert master = M_WAIT_ACK_LOW "acknowledge dropped while the request is high";
    master := M_IDLE;
    undefine performed;
  endif;
end;

-- CORE SIDE ON CLK

rule "request crosses into clk"
  req_sync != req_out
==>
begin
  req_sync := req_out;
end;

ruleset table_operation: boolean do
  rule "core starts access"
    core = C_IDLE & req_sync & !core_mrst & core_rst = R_RUN
  ==>
  begin
    assert !mgmt_rst "access started during the management reset";
    assert master = M_WAIT_ACK "access started without a live request";
    core_current := true;
    if table_operation then
      core := C_BUSY;
    else
      complete_access();
      core := C_DONE;
      core_ack := true;
    endif;
  end;
endruleset;

rule "core completes table operation"
  core = C_BUSY & !core_mrst & core_rst = R_RUN
==>
begin
  complete_access();
  core := C_DONE;
  core_ack := true;
end;

rule "core completes abandoned table operation"
  core = C_BUSY_ABANDONED & core_rst = R_RUN
==>
begin
  complete_access();
  if LOW_SEEN_BY_PORT then
    core := C_IDLE;
  else
    core := C_WAIT_LOW;
  endif;
end;

rule "core ends handshake"
  core = C_DONE & !req_sync & !core_mrst
==>
begin
  core := C_IDLE;
  core_ack := false;
end;

rule "core reacts to management reset"
  core_mrst & !core_reacted()
==>
begin
  if core = C_BUSY then
    core := C_BUSY_ABANDONED;
  elsif LOW_SEEN_BY_PORT then
    core := C_IDLE;
  else
    core := C_WAIT_LOW;
  endif;
  core_ack := false;
end;

rule "core sees request low after management reset"
  core = C_WAIT_LOW & !core_mrst & !req_sync
==>
begin
  core := C_IDLE;
end;

-- MANAGEMENT RESET ALONE

rule "management reset asserted"
  !quiet & !mgmt_rst & !port_rst & !core_mrst & core_rst = R_RUN
==>
begin
  mgmt_rst := true;
  port_rst := true;
  reg_ack := false;
  req_out := false;
  seen_low := !reg_req;
  if MGMT_RESET_ASYNC_IN_CLK then
    core_mrst := true;
  endif;
  if master = M_WAIT_ACK | master = M_WAIT_ACK_LOW then
    if reg_req then
      master := M_ABANDONED;
    else
      master := M_IDLE;
      undefine performed;
    endif;
  endif;
end;

rule "management reset reaches clk late"
  !MGMT_RESET_ASYNC_IN_CLK & mgmt_rst & !core_mrst
==>
begin
  core_mrst := true;
end;

rule "management reset released"
  mgmt_rst
==>
begin
  mgmt_rst := false;
end;

-- The port reset is held for two mgmt_clk edges after the release, longer
-- than the clk side takes to react, so it waits for that reaction here.
rule "port logic leaves reset"
  port_rst & !mgmt_rst & core_reacted()
==>
begin
  port_rst := false;
end;

-- The clk side is released two clk edges after the port logic, by which time
-- the synchronizer shows the gated request that the reset cleared.
rule "management reset leaves clk"
  core_mrst & !port_rst & core_reacted() & req_sync = req_out
==>
begin
  core_mrst := false;
end;

-- CORE RESET ALONE

rule "core reset asserted"
  !quiet & core_rst = R_RUN & !mgmt_rst & !port_rst & !core_mrst
==>
begin
  core_rst := R_RESET;
  if core = C_BUSY then
    core := C_IDLE;
    undefine core_current;
  endif;
  if CORE_RESET_CLEARS_PORT then
    core := C_IDLE;
    undefine core_current;
    core_ack := false;
    req_sync := false;
  endif;
end;

rule "core reset released"
  core_rst = R_RESET
==>
begin
  core_rst := R_CLEAR;
end;

rule "table clear ends"
  core_rst = R_CLEAR
==>
begin
  core_rst := R_RUN;
end;

rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;

-- PROPERTIES

invariant "request held while waiting for the acknowledge"
  master = M_WAIT_ACK -> reg_req;

invariant "request low after the acknowledge"
  master = M_WAIT_ACK_LOW -> !reg_req;

invariant "acknowledge only in the handshake"
  reg_ack -> (master = M_WAIT_ACK | master = M_WAIT_ACK_LOW);

liveness "port returns to idle once resets stop"
  quiet & master = M_IDLE & core = C_IDLE & !reg_ack & !core_ack
    & core_rst = R_RUN & !port_rst & !core_mrst;

liveness "port serves a request once resets stop"
  quiet & master = M_WAIT_ACK_LOW;
