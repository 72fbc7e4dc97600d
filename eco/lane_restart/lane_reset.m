-- Rushlight-CTB lane reset model: one receive lane's reset handshake across
-- rx_fclk and core_clk, one clock edge per rule

-- BREAK 0 checks the release 1.3 handshake at every ratio of the two clocks,
-- and so does BREAK 7. Every other variant allows at most two edges of either
-- clock between two edges of the other, which holds at 1.0 GHz against
-- 937.5 MHz. BREAK 6 is
-- the 1.3 handshake under that limit. BREAK 1 is the release 1.2 logic under
-- the liveness property alone and BREAK 5 the same logic under the bound
-- check alone. BREAK 2 to 4 and 7 to 9 each take out one part of the 1.3
-- handshake. Each acknowledge flop carries the number of the reset in which
-- the read half set reset_seen, so that a done flag raised by an acknowledge
-- of an earlier reset fails (BREAK 8). BREAK 4 is equivalent to the fix:
-- the write half's reset shifts reset_seen through both acknowledge flops.
const
  BREAK: 0;
  RESETS: 3;
  STOPS: 3;
  ROUNDS: 10;
  RATIO_LIMIT: 2;

type
  reset_number_t: 0..RESETS;
  reset_count_t: 0..RESETS;
  stop_count_t: 0..STOPS;
  hold_t: 0..2;
  settle_t: 0..2;
  round_t: 0..ROUNDS;
  edge_count_t: 0..RATIO_LIMIT;

var
  -- Link controller
  lane_reset_n: boolean;
  hold_cycles: hold_t;
  resets_left: reset_count_t;
  stops_left: stop_count_t;
  reset_number: reset_number_t;
  clock_running: boolean;

  -- Write half
  write_sync_first: boolean;
  write_sync_second: boolean;
  write_done: boolean;
  ack_first: boolean;
  ack_second: boolean;
  ack_first_epoch: reset_number_t;
  ack_second_epoch: reset_number_t;
  write_epoch: reset_number_t;
  write_reset_applied: boolean;

  -- Read half
  read_sync_first: boolean;
  read_sync_second: boolean;
  settle: settle_t;
  reset_seen: boolean;
  seen_epoch: reset_number_t;
  ready: boolean;
  done_first: boolean;
  done_second: boolean;
  pointer_first: reset_number_t;
  pointer_second: reset_number_t;
  read_epoch: reset_number_t;

  -- Progress after a lane reset release: a round ends once both clocks
  -- have had an edge since the last round ended
  rounds: round_t;
  core_ticked: boolean;
  rx_ticked: boolean;

  -- Edges of each clock since the last edge of the other
  rx_edges: edge_count_t;
  core_edges: edge_count_t;

function fixed_write_sync(): boolean;
begin
  return BREAK != 1 & BREAK != 2 & BREAK != 5;
end;

function has_acknowledge(): boolean;
begin
  return BREAK != 1 & BREAK != 5;
end;

function bound_checked(): boolean;
begin
  return BREAK != 1;
end;

function safety_checked(): boolean;
begin
  return BREAK != 1 & BREAK != 5;
end;

function liveness_checked(): boolean;
begin
  return BREAK != 5;
end;

function ratio_limited(): boolean;
begin
  return BREAK != 0 & BREAK != 7;
end;

-- Rounds are counted only while the lane is released and not yet ready
procedure count_round(core_edge: boolean);
begin
  if !lane_reset_n | ready then
    undefine rounds;
    undefine core_ticked;
    undefine rx_ticked;
  else
    if core_edge then
      core_ticked := true;
    else
      rx_ticked := true;
    end;
    if core_ticked & rx_ticked then
      if rounds < ROUNDS then
        rounds := rounds + 1;
      end;
      core_ticked := false;
      rx_ticked := false;
    end;
  end;
end;

-- Clock edges

rule "core_clk edge"
  !ratio_limited() | !clock_running | core_edges < RATIO_LIMIT
==>
  var read_rst_n: boolean;
  var read_run: boolean;
  var old_done: boolean;
begin
  read_rst_n := read_sync_second;
  read_run := read_rst_n & ready;
  old_done := done_second;

  -- Pointer synchronizer, reset while the read half does not run
  if read_run then
    if isundefined(pointer_first) then
      undefine pointer_second;
    else
      pointer_second := pointer_first;
    end;
    pointer_first := write_epoch;
  else
    undefine pointer_first;
    undefine pointer_second;
  end;

  -- Handshake
  if !read_rst_n then
    read_epoch := reset_number;
    ready := false;
    -- BREAK 3 keeps reset_seen through the reset
    if settle < 2 then
      if BREAK != 3 then
        reset_seen := false;
        undefine seen_epoch;
      end;
    elsif !old_done then
      reset_seen := true;
      seen_epoch := read_epoch;
    end;
    -- BREAK 7 counts on through a new lane reset, as the first 1.3 patch did
    if !lane_reset_n & BREAK != 7 then
      settle := 0;
    elsif settle < 2 then
      settle := settle + 1;
    end;
  else
    settle := 0;
    if reset_seen & old_done then
      ready := true;
    end;
    if !old_done then
      reset_seen := true;
      seen_epoch := read_epoch;
    end;
  end;

  -- Done and reset synchronizers
  done_second := done_first;
  done_first := write_done;
  read_sync_second := read_sync_first;
  read_sync_first := lane_reset_n;

  if !lane_reset_n & hold_cycles < 2 then
    hold_cycles := hold_cycles + 1;
  end;

  if ratio_limited() then
    rx_edges := 0;
    if clock_running & core_edges < RATIO_LIMIT then
      core_edges := core_edges + 1;
    end;
  end;

  count_round(true);
end;

rule "rx_fclk edge"
  clock_running & (!ratio_limited() | rx_edges < RATIO_LIMIT)
==>
  var write_rst_n: boolean;
  var old_ack: boolean;
  var old_ack_epoch: reset_number_t;
  var old_done: boolean;
begin
  write_rst_n := write_sync_second;
  if has_acknowledge() then
    old_ack := ack_second;
    if !isundefined(ack_second_epoch) then
      old_ack_epoch := ack_second_epoch;
    end;
  end;
  old_done := write_done;

  if !write_rst_n then
    write_done := false;
    write_epoch := reset_number;
    write_reset_applied := true;
    -- BREAK 4 does not reset the acknowledge synchronizer, and BREAK 8
    -- holds it through the write half's reset
    if has_acknowledge() & BREAK != 4 & BREAK != 8 then
      -- BREAK 9 resets the acknowledge flops to 1, which carries no reset's number
      ack_first := BREAK = 9;
      ack_second := BREAK = 9;
      undefine ack_first_epoch;
      undefine ack_second_epoch;
    end;
  else
    if !has_acknowledge() then
      write_done := true;
    elsif old_ack then
      write_done := true;
    end;
  end;

  if has_acknowledge() & (write_rst_n | BREAK = 4) then
    ack_second := ack_first;
    if isundefined(ack_first_epoch) then
      undefine ack_second_epoch;
    else
      ack_second_epoch := ack_first_epoch;
    end;
    ack_first := reset_seen;
    if reset_seen & !isundefined(seen_epoch) then
      ack_first_epoch := seen_epoch;
    else
      undefine ack_first_epoch;
    end;
  end;

  -- The done flag rises only after the write half's own reset
  if safety_checked() & !old_done & write_done then
    assert write_reset_applied "done flag rose before the write half's own reset";
    -- and only on an acknowledge of the reset that the write half went through
    if isundefined(old_ack_epoch) then
      assert false "done flag rose on an acknowledge without a reset number";
    else
      assert old_ack_epoch = write_epoch "done flag rose on an acknowledge from an earlier reset";
    end;
  end;

  -- Reset synchronizer, first stage cleared asynchronously
  if fixed_write_sync() then
    write_sync_second := write_sync_first & lane_reset_n;
  else
    write_sync_second := write_sync_first;
  end;
  write_sync_first := lane_reset_n;

  if ratio_limited() then
    core_edges := 0;
    rx_edges := rx_edges + 1;
  end;

  count_round(false);
end;

-- Forwarded clock

rule "rx_fclk stops"
  clock_running & stops_left > 0
==>
begin
  clock_running := false;
  stops_left := stops_left - 1;
end;

rule "rx_fclk restarts"
  !clock_running
==>
begin
  clock_running := true;
  if ratio_limited() then
    core_edges := 0;
  end;
end;

-- Lane reset from the link controller, between clock edges

rule "lane reset asserted"
  lane_reset_n & resets_left > 0
==>
begin
  lane_reset_n := false;
  resets_left := resets_left - 1;
  reset_number := reset_number + 1;
  hold_cycles := 0;
  write_reset_applied := false;
  write_sync_first := false;
  if fixed_write_sync() then
    write_sync_second := false;
  end;
  read_sync_first := false;
  undefine rounds;
  undefine core_ticked;
  undefine rx_ticked;
end;

rule "lane reset released"
  !lane_reset_n & hold_cycles = 2
==>
begin
  lane_reset_n := true;
  undefine hold_cycles;
  rounds := 0;
  core_ticked := false;
  rx_ticked := false;
end;

-- The lane starts up and ready, on reset number 0
startstate "lane up"
begin
  lane_reset_n := true;
  undefine hold_cycles;
  resets_left := RESETS;
  stops_left := STOPS;
  reset_number := 0;
  clock_running := true;

  write_sync_first := true;
  write_sync_second := true;
  write_done := true;
  if has_acknowledge() then
    ack_first := true;
    ack_second := true;
    ack_first_epoch := 0;
    ack_second_epoch := 0;
  else
    undefine ack_first;
    undefine ack_second;
    undefine ack_first_epoch;
    undefine ack_second_epoch;
  end;
  write_epoch := 0;
  write_reset_applied := true;

  read_sync_first := true;
  read_sync_second := true;
  settle := 0;
  reset_seen := true;
  seen_epoch := 0;
  ready := true;
  done_first := true;
  done_second := true;
  pointer_first := 0;
  pointer_second := 0;
  read_epoch := 0;

  undefine rounds;
  undefine core_ticked;
  undefine rx_ticked;
  if ratio_limited() then
    rx_edges := 0;
    core_edges := 0;
  else
    undefine rx_edges;
    undefine core_edges;
  end;
end;

-- The read half runs only on a write pointer of the reset that it went
-- through itself
invariant "read half runs on a current write pointer"
  safety_checked() ->
    ((read_sync_second & ready & !isundefined(pointer_second)) -> pointer_second = read_epoch);

invariant "lane ready within a bound of rounds"
  bound_checked() -> (isundefined(rounds) | rounds < ROUNDS);

liveness "lane comes up unless a reset is left"
  !liveness_checked() | resets_left > 0 | ready;
