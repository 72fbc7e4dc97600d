-- Rushlight-CTB message model: one 128-byte line of two sectors

-- BREAK 0 checks the specified rules. BREAK 1 to 13 each put back one rule
-- of the first plan, and the model must then fail (model/run.sh does this).
const
  BREAK: 0;
  CREDITS: 1;
  LINK_DEPTH: 3;

type
  sector_t: 0..1;
  link_index_t: 0..LINK_DEPTH - 1;
  link_count_t: 0..LINK_DEPTH;
  credit_t: 0..CREDITS;

  -- CURRENT is the last value written to the sector. OLD is any earlier one,
  -- FOREIGN is the other sector's data and NC_NEW a non-caching write that has
  -- not reached memory yet.
  value_t: enum { OLD, CURRENT, FOREIGN, NC_NEW };

  cpu_state_t: enum { CPU_I, CPU_SC, CPU_UC, CPU_UD };
  dir_state_t: enum { DIR_I, DIR_S, DIR_U };
  cpu_op_t: enum { OP_NONE, OP_READ_SHARED, OP_READ_UNIQUE, OP_CLEAN_UNIQUE, OP_WRITE_BACK, OP_EVICT };
  kind_t: enum { SHARED, UNIQUE };
  response_t: enum { RSP_NONE, RSP_COMP_DATA, RSP_COMP_UC, RSP_COMP_DBID, RSP_COMP };
  snoop_t: enum { SNP_NONE, SNP_SHARED, SNP_UNIQUE, SNP_CLEAN_INVALID };
  snoop_resp_t: enum { SNPRESP_NONE, SNPRESP_I, SNPRESP_SC, SNPRESP_I_PD, SNPRESP_SC_PD };
  nc_op_t: enum { NC_NONE, NC_READ, NC_WRITE };
  entry_t: enum { ENTRY_FREE, ENTRY_READ, ENTRY_WRITE };
  sector_progress_t: enum { SECTOR_NONE, SECTOR_WAIT, SECTOR_SERVED, SECTOR_DONE };
  evict_t: enum { EVICT_NONE, EVICT_SNOOP, EVICT_WRITE };
  snoop_entry_t: enum { SNOOP_NONE, SNOOP_MATCH, SNOOP_ISSUED };
  link_state_t: enum { LINK_UP, LINK_RESET };
  local_op_t: enum { LOCAL_NONE, LOCAL_READ, LOCAL_WRITE };
  message_type_t: enum { MSG_READ, MSG_WRITE, MSG_SNOOP_RESP, MSG_READ_DATA, MSG_WRITE_ACK,
                         MSG_SNOOP, MSG_ALIGN, MSG_LINK_ERROR };

  message_t: record
    kind: message_type_t;
    grant: kind_t;
    mask: array[sector_t] of boolean;
    data: array[sector_t] of value_t;
    keep: boolean;
    credits: credit_t;
  end;

  link_t: record
    count: link_count_t;
    slot: array[link_index_t] of message_t;
  end;

var
  -- CPU cluster and its CHI channels, one slot per sector and channel
  cpu_state: array[sector_t] of cpu_state_t;
  cpu_data: array[sector_t] of value_t;
  cpu_op: array[sector_t] of cpu_op_t;
  req_pending: array[sector_t] of boolean;
  response: array[sector_t] of response_t;
  response_state: array[sector_t] of cpu_state_t;
  response_data: array[sector_t] of value_t;
  comp_ack: array[sector_t] of boolean;
  snoop: array[sector_t] of snoop_t;
  snoop_resp: array[sector_t] of snoop_resp_t;
  snoop_data: array[sector_t] of value_t;
  wb_data_valid: array[sector_t] of boolean;
  wb_dirty: array[sector_t] of boolean;
  wb_data: array[sector_t] of value_t;

  -- non-caching requester
  nc_op: nc_op_t;
  nc_sector: sector_t;
  nc_req_pending: boolean;

  -- bridge: sector directory, tracker entry, eviction and snoop entries
  dir_present: boolean;
  dir: array[sector_t] of dir_state_t;
  entry: entry_t;
  entry_nc: boolean;
  read_grant: kind_t;
  read_sent: boolean;
  read_data_in: boolean;
  line_data: array[sector_t] of value_t;
  line_dirty: array[sector_t] of boolean;
  progress: array[sector_t] of sector_progress_t;
  progress_op: array[sector_t] of cpu_op_t;
  credits: credit_t;
  evict: evict_t;
  evict_out: array[sector_t] of boolean;
  evict_dirty: array[sector_t] of boolean;
  evict_data: array[sector_t] of value_t;
  snoop_entry: snoop_entry_t;
  snoop_grant: kind_t;
  snoop_out: array[sector_t] of boolean;
  snoop_dirty: array[sector_t] of boolean;
  snoop_buffer: array[sector_t] of value_t;
  snoop_replay_wait: boolean;
  link: link_state_t;
  fatal: boolean;

  -- link: transmit (bridge to accelerator) and receive lanes
  tx: link_t;
  tx_link_reset: boolean;
  rx: link_t;

  -- accelerator home
  home_dir: dir_state_t;
  memory: array[sector_t] of value_t;
  home_snoop_out: boolean;
  home_snoop_grant: kind_t;
  home_op: local_op_t;
  home_write_sector: sector_t;
  home_held: boolean;
  home_held_grant: kind_t;
  home_acks_owed: credit_t;
  home_fatal: boolean;

-- Queues

function link_space(var queue: link_t; need: link_count_t): boolean;
begin
  return queue.count + need <= LINK_DEPTH;
end;

procedure push(var queue: link_t; message: message_t);
begin
  queue.slot[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: link_t);
begin
  for i: link_index_t do
    if i < LINK_DEPTH - 1 then
      queue.slot[i] := queue.slot[i + 1];
    end;
  end;
  undefine queue.slot[LINK_DEPTH - 1];
  queue.count := queue.count - 1;
end;

function new_message(kind: message_type_t): message_t;
var message: message_t;
begin
  undefine message;
  message.kind := kind;
  for s: sector_t do
    message.mask[s] := false;
  end;
  return message;
end;

-- Data tracking

procedure stale_value(var value: value_t);
begin
  if !isundefined(value) then
    if value = CURRENT then
      value := OLD;
    end;
  end;
end;

procedure stale_link(var queue: link_t; s: sector_t);
begin
  for i: link_index_t do
    if i < queue.count then
      if queue.slot[i].mask[s] then
        stale_value(queue.slot[i].data[s]);
      end;
    end;
  end;
end;

-- A write of sector s: every copy of it other than the writer's is now old
procedure write_sector(s: sector_t);
begin
  stale_value(cpu_data[s]);
  stale_value(response_data[s]);
  stale_value(snoop_data[s]);
  stale_value(wb_data[s]);
  stale_value(line_data[s]);
  stale_value(evict_data[s]);
  stale_value(snoop_buffer[s]);
  stale_value(memory[s]);
  stale_link(tx, s);
  stale_link(rx, s);
end;

function cpu_line_invalid(): boolean;
begin
  return forall s: sector_t do cpu_state[s] = CPU_I end;
end;

-- Match rules

function grant_serves(grant: kind_t; op: cpu_op_t): boolean;
begin
  if BREAK = 11 then
    return true;
  end;
  return grant = UNIQUE | op = OP_READ_SHARED;
end;

function snoop_waiting(): boolean;
begin
  return snoop_entry = SNOOP_MATCH & entry = ENTRY_READ & read_data_in;
end;

function entry_busy(): boolean;
begin
  return exists s: sector_t do progress[s] = SECTOR_WAIT | progress[s] = SECTOR_SERVED end;
end;

procedure release_entry();
begin
  entry := ENTRY_FREE;
  undefine entry_nc;
  undefine read_grant;
  undefine read_sent;
  undefine read_data_in;
  for s: sector_t do
    undefine line_data[s];
    undefine line_dirty[s];
    progress[s] := SECTOR_NONE;
    undefine progress_op[s];
  end;
end;

-- An eviction is matched by requests and snoops until its line write is
-- launched. BREAK 1 drops it once the back-invalidation is done, and BREAK
-- 12 never enters it.
function evict_matches(): boolean;
begin
  if BREAK = 12 then
    return false;
  end;
  if BREAK = 1 then
    return evict = EVICT_SNOOP;
  end;
  return evict != EVICT_NONE;
end;

-- Upstream read kind: unique whenever the other sector is held unique
function read_kind(op: cpu_op_t; s: sector_t): kind_t;
begin
  if op = OP_READ_SHARED | op = OP_NONE then
    if BREAK != 7 & dir_present & dir[1 - s] = DIR_U then
      return UNIQUE;
    end;
    return SHARED;
  end;
  return UNIQUE;
end;

-- CPU cluster

ruleset s: sector_t do

  rule "cpu ReadShared"
    cpu_state[s] = CPU_I & cpu_op[s] = OP_NONE & !(nc_op != NC_NONE & nc_sector = s)
  ==>
    cpu_op[s] := OP_READ_SHARED;
    req_pending[s] := true;
  end;

  rule "cpu ReadUnique"
    cpu_state[s] = CPU_I & cpu_op[s] = OP_NONE & !(nc_op != NC_NONE & nc_sector = s)
  ==>
    cpu_op[s] := OP_READ_UNIQUE;
    req_pending[s] := true;
  end;

  rule "cpu CleanUnique"
    cpu_state[s] = CPU_SC & cpu_op[s] = OP_NONE
  ==>
    cpu_op[s] := OP_CLEAN_UNIQUE;
    req_pending[s] := true;
  end;

  rule "cpu WriteBackFull"
    cpu_state[s] = CPU_UD & cpu_op[s] = OP_NONE
  ==>
    cpu_op[s] := OP_WRITE_BACK;
    req_pending[s] := true;
  end;

  rule "cpu Evict"
    (cpu_state[s] = CPU_SC | cpu_state[s] = CPU_UC) & cpu_op[s] = OP_NONE
  ==>
    cpu_state[s] := CPU_I;
    undefine cpu_data[s];
    cpu_op[s] := OP_EVICT;
    req_pending[s] := true;
  end;

  rule "cpu store"
    (cpu_state[s] = CPU_UC | cpu_state[s] = CPU_UD) & cpu_op[s] = OP_NONE
  ==>
    write_sector(s);
    cpu_state[s] := CPU_UD;
    cpu_data[s] := CURRENT;
  end;

  rule "cpu silent SC to I"
    cpu_state[s] = CPU_SC & cpu_op[s] = OP_NONE
  ==>
    cpu_state[s] := CPU_I;
    undefine cpu_data[s];
  end;

  rule "cpu receives response"
    response[s] != RSP_NONE
  ==>
    switch response[s]
    case RSP_COMP_DATA:
      assert (cpu_op[s] = OP_READ_SHARED | cpu_op[s] = OP_READ_UNIQUE) "CompData without a read";
      assert response_data[s] = CURRENT "read returned an old value";
      cpu_state[s] := response_state[s];
      cpu_data[s] := response_data[s];
      comp_ack[s] := true;
    case RSP_COMP_UC:
      assert cpu_op[s] = OP_CLEAN_UNIQUE "Comp_UC without CleanUnique";
      if cpu_state[s] = CPU_SC then
        cpu_state[s] := CPU_UC;
      end;
      comp_ack[s] := true;
    case RSP_COMP_DBID:
      assert cpu_op[s] = OP_WRITE_BACK "CompDBIDResp without a write-back";
      wb_data_valid[s] := true;
      wb_dirty[s] := cpu_state[s] = CPU_UD;
      if cpu_state[s] = CPU_UD then
        wb_data[s] := cpu_data[s];
      end;
      cpu_state[s] := CPU_I;
      undefine cpu_data[s];
    case RSP_COMP:
      assert cpu_op[s] = OP_EVICT "Comp without Evict";
    end;
    cpu_op[s] := OP_NONE;
    response[s] := RSP_NONE;
    undefine response_state[s];
    undefine response_data[s];
  end;

  rule "cpu answers snoop"
    snoop[s] != SNP_NONE & snoop_resp[s] = SNPRESP_NONE
  ==>
    switch cpu_state[s]
    case CPU_I:
      snoop_resp[s] := SNPRESP_I;
    case CPU_SC:
      if snoop[s] = SNP_SHARED then
        snoop_resp[s] := SNPRESP_SC;
      else
        snoop_resp[s] := SNPRESP_I;
        cpu_state[s] := CPU_I;
        undefine cpu_data[s];
      end;
    case CPU_UC:
      if snoop[s] = SNP_SHARED then
        snoop_resp[s] := SNPRESP_SC;
        cpu_state[s] := CPU_SC;
      else
        snoop_resp[s] := SNPRESP_I;
        cpu_state[s] := CPU_I;
        undefine cpu_data[s];
      end;
    case CPU_UD:
      snoop_data[s] := cpu_data[s];
      if snoop[s] = SNP_SHARED then
        snoop_resp[s] := SNPRESP_SC_PD;
        cpu_state[s] := CPU_SC;
      else
        snoop_resp[s] := SNPRESP_I_PD;
        cpu_state[s] := CPU_I;
        undefine cpu_data[s];
      end;
    end;
    snoop[s] := SNP_NONE;
  end;

end;

-- Non-caching requester: it touches a sector only while the CPU holds
-- no copy of it and has no request on it (software rule)

ruleset s: sector_t do
  rule "nc ReadNoSnp"
    nc_op = NC_NONE & cpu_state[s] = CPU_I & cpu_op[s] = OP_NONE
  ==>
    nc_op := NC_READ;
    nc_sector := s;
    nc_req_pending := true;
  end;

  rule "nc WriteNoSnpFull"
    nc_op = NC_NONE & cpu_state[s] = CPU_I & cpu_op[s] = OP_NONE
  ==>
    nc_op := NC_WRITE;
    nc_sector := s;
    nc_req_pending := true;
  end;
end;

-- Bridge: CPU requests

ruleset s: sector_t do

  rule "bridge takes read"
    req_pending[s] & !fatal & !evict_matches() & !snoop_waiting() &
    (cpu_op[s] = OP_READ_SHARED | cpu_op[s] = OP_READ_UNIQUE | cpu_op[s] = OP_CLEAN_UNIQUE) &
    (entry = ENTRY_FREE |
     (entry = ENTRY_READ & !entry_nc & progress[s] = SECTOR_NONE & grant_serves(read_grant, cpu_op[s])))
  ==>
    if entry = ENTRY_FREE then
      entry := ENTRY_READ;
      entry_nc := false;
      read_grant := read_kind(cpu_op[s], s);
      read_sent := false;
      read_data_in := false;
      dir_present := true;
    end;
    progress[s] := SECTOR_WAIT;
    progress_op[s] := cpu_op[s];
    req_pending[s] := false;
  end;

  -- A write waits for a live snoop on the line to send its response, else
  -- one overtakes the other upstream (BREAK 13 does not wait)
  rule "bridge takes WriteBackFull"
    req_pending[s] & !fatal & !evict_matches() & cpu_op[s] = OP_WRITE_BACK &
    (snoop_entry = SNOOP_NONE | BREAK = 13) &
    (entry = ENTRY_FREE | (entry = ENTRY_WRITE & !entry_nc & progress[s] = SECTOR_NONE)) &
    response[s] = RSP_NONE
  ==>
    if entry = ENTRY_FREE then
      entry := ENTRY_WRITE;
      entry_nc := false;
    end;
    progress[s] := SECTOR_WAIT;
    progress_op[s] := OP_WRITE_BACK;
    response[s] := RSP_COMP_DBID;
    req_pending[s] := false;
  end;

  rule "bridge takes Evict"
    req_pending[s] & !fatal & !evict_matches() & cpu_op[s] = OP_EVICT & entry = ENTRY_FREE &
    response[s] = RSP_NONE
  ==>
    if dir_present then
      dir[s] := DIR_I;
    end;
    response[s] := RSP_COMP;
    req_pending[s] := false;
  end;

  rule "bridge serves sector"
    entry = ENTRY_READ & !entry_nc & read_data_in & progress[s] = SECTOR_WAIT & response[s] = RSP_NONE
  ==>
    if progress_op[s] = OP_CLEAN_UNIQUE then
      response[s] := RSP_COMP_UC;
    else
      response[s] := RSP_COMP_DATA;
      response_data[s] := line_data[s];
      if progress_op[s] = OP_READ_SHARED then
        response_state[s] := CPU_SC;
      else
        response_state[s] := CPU_UC;
      end;
    end;

    -- BREAK 3: the line was evicted while its read was live, so the update
    -- lands in a way that now belongs to another line
    if dir_present then
      if progress_op[s] = OP_READ_SHARED then
        dir[s] := DIR_S;
      else
        dir[s] := DIR_U;
      end;
    end;
    progress[s] := SECTOR_SERVED;
  end;

  rule "bridge receives CompAck"
    comp_ack[s]
  ==>
    assert entry = ENTRY_READ & progress[s] = SECTOR_SERVED "CompAck without a served read";
    comp_ack[s] := false;
    progress[s] := SECTOR_DONE;
    if !entry_busy() then
      release_entry();
    end;
  end;

  rule "bridge receives write data"
    wb_data_valid[s]
  ==>
    var target: sector_t;
  begin
    -- BREAK 10: without the sector bit in the DBID, data is filed under the
    -- first sector that waits for it
    target := s;
    if BREAK = 10 & s = 1 & progress[0] = SECTOR_WAIT then
      target := 0;
    end;
    assert entry = ENTRY_WRITE & progress[target] = SECTOR_WAIT "write data without a DBID";
    line_dirty[target] := wb_dirty[s];
    if wb_dirty[s] then
      if target = s then
        line_data[target] := wb_data[s];
      else
        line_data[target] := FOREIGN;
      end;
    end;
    progress[target] := SECTOR_DONE;

    -- The CPU keeps its copy and answers snoops until CompDBIDResp, so the
    -- sector leaves the directory with the data, not at the grant
    if dir_present then
      dir[s] := DIR_I;
    end;
    wb_data_valid[s] := false;
    undefine wb_dirty[s];
    undefine wb_data[s];
  end;

  rule "bridge receives snoop response"
    snoop_resp[s] != SNPRESP_NONE
  ==>
    var dirty: boolean;
    var keep_shared: boolean;
  begin
    dirty := snoop_resp[s] = SNPRESP_I_PD | snoop_resp[s] = SNPRESP_SC_PD;
    keep_shared := snoop_resp[s] = SNPRESP_SC | snoop_resp[s] = SNPRESP_SC_PD;
    if evict_out[s] then
      evict_out[s] := false;
      evict_dirty[s] := dirty;
      if dirty then
        evict_data[s] := snoop_data[s];
      end;
    else
      assert snoop_out[s] "snoop response without a snoop";
      snoop_out[s] := false;
      snoop_dirty[s] := dirty;
      if dirty then
        snoop_buffer[s] := snoop_data[s];
      end;
      if dir_present then
        if keep_shared then
          dir[s] := DIR_S;
        else
          dir[s] := DIR_I;
        end;
      end;
    end;
    snoop_resp[s] := SNPRESP_NONE;
    undefine snoop_data[s];
  end;

end;

-- Bridge: non-caching requests, never snooped and never in the directory

rule "bridge takes ReadNoSnp"
  nc_req_pending & nc_op = NC_READ & !fatal & !evict_matches() & entry = ENTRY_FREE
==>
  entry := ENTRY_READ;
  entry_nc := true;
  read_grant := read_kind(OP_NONE, nc_sector);
  read_sent := false;
  read_data_in := false;
  progress[nc_sector] := SECTOR_WAIT;
  nc_req_pending := false;
end;

rule "bridge takes WriteNoSnpFull"
  nc_req_pending & nc_op = NC_WRITE & !fatal & !evict_matches() & entry = ENTRY_FREE &
  (snoop_entry = SNOOP_NONE | BREAK = 13)
==>
  entry := ENTRY_WRITE;
  entry_nc := true;
  progress[nc_sector] := SECTOR_DONE;
  line_dirty[nc_sector] := true;
  line_data[nc_sector] := NC_NEW;
  nc_req_pending := false;
  nc_op := NC_NONE;
  undefine nc_sector;
end;

-- Bridge: upstream

rule "bridge sends line read"
  entry = ENTRY_READ & !read_sent & link = LINK_UP & link_space(tx, 1)
==>
  var message: message_t;
begin
  message := new_message(MSG_READ);
  message.grant := read_grant;
  push(tx, message);
  read_sent := true;
end;

rule "bridge launches line write"
  entry = ENTRY_WRITE & !entry_busy() & link = LINK_UP & credits > 0 & link_space(tx, 1)
==>
  var message: message_t;
begin
  message := new_message(MSG_WRITE);
  for s: sector_t do
    if progress[s] = SECTOR_DONE then
      if line_dirty[s] then
        message.mask[s] := true;
        message.data[s] := line_data[s];
      end;
    end;
  end;
  if exists s: sector_t do message.mask[s] end then
    push(tx, message);
    credits := credits - 1;
  end;
  release_entry();
end;

-- Bridge: directory eviction. Another line takes the way. The victim must
-- have no live tracker entry (BREAK 3 allows one).
rule "bridge evicts line"
  dir_present & evict = EVICT_NONE & snoop_entry = SNOOP_NONE &
  (entry = ENTRY_FREE | (BREAK = 3 & entry = ENTRY_READ & !entry_nc)) &
  forall s: sector_t do snoop[s] = SNP_NONE & snoop_resp[s] = SNPRESP_NONE end
==>
  evict := EVICT_SNOOP;
  for s: sector_t do
    if dir[s] != DIR_I then
      snoop[s] := SNP_CLEAN_INVALID;
      evict_out[s] := true;
    end;
    dir[s] := DIR_I;
  end;
  dir_present := false;
end;

rule "bridge eviction snoops done"
  evict = EVICT_SNOOP & forall s: sector_t do !evict_out[s] end
==>
  if exists s: sector_t do evict_dirty[s] end then
    evict := EVICT_WRITE;
  else
    evict := EVICT_NONE;
    for s: sector_t do
      evict_dirty[s] := false;
    end;
  end;
end;

rule "bridge launches eviction write"
  evict = EVICT_WRITE & link = LINK_UP & credits > 0 & link_space(tx, 1)
==>
  var message: message_t;
begin
  message := new_message(MSG_WRITE);
  for s: sector_t do
    if evict_dirty[s] then
      message.mask[s] := true;
      message.data[s] := evict_data[s];
    end;
    evict_dirty[s] := false;
    undefine evict_data[s];
  end;
  push(tx, message);
  credits := credits - 1;
  evict := EVICT_NONE;
end;

-- Bridge: receive lanes

rule "bridge receives read data"
  rx.count > 0 & link = LINK_UP & rx.slot[0].kind = MSG_READ_DATA
==>
  assert entry = ENTRY_READ & read_sent & !read_data_in "read data without a read";
  read_data_in := true;
  for s: sector_t do
    line_data[s] := rx.slot[0].data[s];
  end;
  pop(rx);
  if entry_nc then
    assert line_data[nc_sector] = CURRENT "ReadNoSnp returned an old value";
    nc_op := NC_NONE;
    undefine nc_sector;
    release_entry();
  end;
end;

rule "bridge receives write acknowledge"
  rx.count > 0 & link = LINK_UP & rx.slot[0].kind = MSG_WRITE_ACK
==>
  assert credits < CREDITS "write credit overflow";
  credits := credits + 1;
  pop(rx);
end;

rule "bridge receives snoop"
  rx.count > 0 & link = LINK_UP & rx.slot[0].kind = MSG_SNOOP
==>
  if snoop_replay_wait then
    snoop_replay_wait := false;
  else
    assert snoop_entry = SNOOP_NONE "second snoop to the line";
    snoop_entry := SNOOP_MATCH;
    snoop_grant := rx.slot[0].grant;
    for s: sector_t do
      snoop_out[s] := false;
      snoop_dirty[s] := false;
    end;
  end;
  pop(rx);
end;

-- A snoop passes a read entry whose upstream data is not in yet. Otherwise it
-- waits for the entry to finish, and no sector joins meanwhile.
rule "bridge snoop lookup"
  snoop_entry = SNOOP_MATCH & !evict_matches() & entry != ENTRY_WRITE &
  (entry = ENTRY_FREE | entry_nc | !read_data_in | BREAK = 8) &
  forall s: sector_t do snoop[s] = SNP_NONE & snoop_resp[s] = SNPRESP_NONE end
==>
  snoop_entry := SNOOP_ISSUED;
  if dir_present then
    for s: sector_t do
      if snoop_grant = SHARED then
        if dir[s] = DIR_U then
          snoop[s] := SNP_SHARED;
          snoop_out[s] := true;
        end;
      else
        if dir[s] != DIR_I then
          snoop[s] := SNP_UNIQUE;
          snoop_out[s] := true;
        end;
      end;
    end;
  end;
end;

rule "bridge sends snoop response"
  snoop_entry = SNOOP_ISSUED & !snoop_replay_wait & link = LINK_UP & link_space(tx, 1) &
  forall s: sector_t do !snoop_out[s] end
==>
  var message: message_t;
begin
  message := new_message(MSG_SNOOP_RESP);
  for s: sector_t do
    if snoop_dirty[s] then
      message.mask[s] := true;
      message.data[s] := snoop_buffer[s];
    end;
  end;
  message.keep := snoop_grant = SHARED & dir_present & exists s: sector_t do dir[s] != DIR_I end;
  push(tx, message);
  snoop_entry := SNOOP_NONE;
  undefine snoop_grant;
  for s: sector_t do
    undefine snoop_out[s];
    undefine snoop_dirty[s];
    undefine snoop_buffer[s];
  end;
end;

-- Link reset: receive messages are lost, transmit messages are not
rule "link reset"
  link = LINK_UP & !fatal & !home_fatal
==>
  clear rx;
  for i: link_index_t do
    undefine rx.slot[i];
  end;
  link := LINK_RESET;
  tx_link_reset := true;
end;

rule "bridge discards during link reset"
  rx.count > 0 & link = LINK_RESET & rx.slot[0].kind != MSG_ALIGN & rx.slot[0].kind != MSG_LINK_ERROR
==>
  pop(rx);
end;

-- After alignment the bridge re-sends reads without data and holds the
-- response of every live snoop until the accelerator re-sends that snoop
rule "bridge receives alignment"
  rx.count > 0 & link = LINK_RESET & rx.slot[0].kind = MSG_ALIGN
==>
  link := LINK_UP;
  credits := rx.slot[0].credits;
  pop(rx);
  if entry = ENTRY_READ then
    if read_sent & !read_data_in then
      read_sent := false;
    end;
  end;
  if snoop_entry != SNOOP_NONE & BREAK != 4 then
    snoop_replay_wait := true;
  end;
end;

rule "bridge receives link error"
  rx.count > 0 & rx.slot[0].kind = MSG_LINK_ERROR
==>
  fatal := true;
  pop(rx);
end;

-- Accelerator home

procedure home_serve_read(grant: kind_t);
var message: message_t;
begin
  message := new_message(MSG_READ_DATA);
  for s: sector_t do
    message.mask[s] := true;
    message.data[s] := memory[s];
  end;
  push(rx, message);
  home_dir := (grant = UNIQUE) ? DIR_U : DIR_S;
end;

procedure home_local_write(s: sector_t);
begin
  assert cpu_line_invalid() "accelerator writes while the CPU holds the line";
  write_sector(s);
  memory[s] := CURRENT;
end;

procedure home_local_read();
begin
  for s: sector_t do
    assert memory[s] = CURRENT "accelerator reads an old value";
  end;
end;

rule "home takes line read"
  tx.count > 0 & !home_fatal & tx.slot[0].kind = MSG_READ & link_space(rx, 1)
==>
  if home_snoop_out then
    assert !home_held "second read held";
    home_held := true;
    home_held_grant := tx.slot[0].grant;
  else
    home_serve_read(tx.slot[0].grant);
  end;
  pop(tx);
end;

rule "home takes line write"
  tx.count > 0 & !home_fatal & tx.slot[0].kind = MSG_WRITE & link_space(rx, 1)
==>
  for s: sector_t do
    if tx.slot[0].mask[s] then
      if tx.slot[0].data[s] = NC_NEW then
        write_sector(s);
        memory[s] := CURRENT;
      else
        memory[s] := tx.slot[0].data[s];
      end;
    end;
  end;
  if BREAK = 6 then
    home_dir := DIR_I;
  end;

  -- BREAK 2: credit returned only when no snoop to the bridge is outstanding
  if BREAK = 2 & home_snoop_out then
    home_acks_owed := home_acks_owed + 1;
  else
    push(rx, new_message(MSG_WRITE_ACK));
  end;
  pop(tx);
end;

rule "home takes snoop response"
  tx.count > 0 & !home_fatal & tx.slot[0].kind = MSG_SNOOP_RESP
==>
  assert home_snoop_out "snoop response without a snoop";
  for s: sector_t do
    if tx.slot[0].mask[s] then
      memory[s] := tx.slot[0].data[s];
    end;
  end;
  home_dir := tx.slot[0].keep ? DIR_S : DIR_I;
  home_snoop_out := false;
  undefine home_snoop_grant;
  pop(tx);
  if home_op = LOCAL_READ then
    home_local_read();
  else
    home_local_write(home_write_sector);
  end;
  home_op := LOCAL_NONE;
  undefine home_write_sector;
end;

rule "home serves held read"
  home_held & !home_snoop_out & !home_fatal & link_space(rx, 1)
==>
  home_serve_read(home_held_grant);
  home_held := false;
  undefine home_held_grant;
end;

rule "home returns withheld credit"
  home_acks_owed > 0 & !home_snoop_out & !home_fatal & link_space(rx, 1)
==>
  push(rx, new_message(MSG_WRITE_ACK));
  home_acks_owed := home_acks_owed - 1;
end;

rule "home local read"
  home_op = LOCAL_NONE & !home_snoop_out & !home_fatal & link_space(rx, 1)
==>
  var message: message_t;
begin
  if home_dir = DIR_U then
    message := new_message(MSG_SNOOP);
    message.grant := SHARED;
    push(rx, message);
    home_snoop_out := true;
    home_snoop_grant := SHARED;
    home_op := LOCAL_READ;
  else
    home_local_read();
  end;
end;

ruleset s: sector_t do
  rule "home local write"
    home_op = LOCAL_NONE & !home_snoop_out & !home_fatal & link_space(rx, 1)
  ==>
    var message: message_t;
  begin
    if home_dir != DIR_I then
      message := new_message(MSG_SNOOP);
      message.grant := UNIQUE;
      push(rx, message);
      home_snoop_out := true;
      home_snoop_grant := UNIQUE;
      home_op := LOCAL_WRITE;
      home_write_sector := s;
    else
      home_local_write(s);
    end;
  end;
end;

-- At the link reset message the home cancels held reads (the bridge
-- re-sends them), restates its credits and re-sends its live snoop
rule "home takes link reset"
  tx.count = 0 & tx_link_reset & !home_fatal & link_space(rx, 2)
==>
  var message: message_t;
begin
  tx_link_reset := false;
  if BREAK != 5 then
    home_held := false;
    undefine home_held_grant;
  end;
  message := new_message(MSG_ALIGN);
  message.credits := CREDITS - home_acks_owed;
  push(rx, message);
  if home_snoop_out then
    message := new_message(MSG_SNOOP);
    message.grant := home_snoop_grant;
    push(rx, message);
  end;
end;

-- Uncorrectable error on a transmit lane: the home drops the frame and
-- reports a link error, and the bridge stops. BREAK 9 answers it with a
-- link reset instead.
rule "transmit lane uncorrectable error"
  tx.count > 0 & !home_fatal & link = LINK_UP & link_space(rx, 1)
==>
  pop(tx);
  if BREAK = 9 then
    clear rx;
    for i: link_index_t do
      undefine rx.slot[i];
    end;
    link := LINK_RESET;
    tx_link_reset := true;
  else
    home_fatal := true;
    push(rx, new_message(MSG_LINK_ERROR));
  end;
end;

-- Start

startstate "reset"
begin
  undefine cpu_data;
  undefine response_state;
  undefine response_data;
  undefine snoop_data;
  undefine wb_dirty;
  undefine wb_data;
  for s: sector_t do
    cpu_state[s] := CPU_I;
    cpu_op[s] := OP_NONE;
    req_pending[s] := false;
    response[s] := RSP_NONE;
    comp_ack[s] := false;
    snoop[s] := SNP_NONE;
    snoop_resp[s] := SNPRESP_NONE;
    wb_data_valid[s] := false;
    dir[s] := DIR_I;
    evict_out[s] := false;
    evict_dirty[s] := false;
    memory[s] := CURRENT;
  end;
  undefine evict_data;
  nc_op := NC_NONE;
  undefine nc_sector;
  nc_req_pending := false;
  dir_present := false;
  undefine progress;
  release_entry();
  credits := CREDITS;
  evict := EVICT_NONE;
  snoop_entry := SNOOP_NONE;
  undefine snoop_grant;
  undefine snoop_out;
  undefine snoop_dirty;
  undefine snoop_buffer;
  snoop_replay_wait := false;
  link := LINK_UP;
  fatal := false;
  undefine tx;
  tx.count := 0;
  tx_link_reset := false;
  undefine rx;
  rx.count := 0;
  home_dir := DIR_I;
  home_snoop_out := false;
  undefine home_snoop_grant;
  home_op := LOCAL_NONE;
  undefine home_write_sector;
  home_held := false;
  undefine home_held_grant;
  home_acks_owed := 0;
  home_fatal := false;
end;

-- Properties

invariant "single writer"
  forall s: sector_t do
    (cpu_state[s] = CPU_UC | cpu_state[s] = CPU_UD) -> home_dir = DIR_U
  end;

invariant "cached data is the last written"
  forall s: sector_t do
    cpu_state[s] != CPU_I -> cpu_data[s] = CURRENT
  end;

liveness "every transaction completes"
  fatal | home_fatal |
  (forall s: sector_t do cpu_op[s] = OP_NONE & !comp_ack[s] end &
   nc_op = NC_NONE & entry = ENTRY_FREE & evict = EVICT_NONE & snoop_entry = SNOOP_NONE &
   !home_snoop_out & !home_held & link = LINK_UP & tx.count = 0 & rx.count = 0);
