const
  SEQ_MOD: 8;
  WINDOW: 4;
  NUM_CMDS: 4;
  CMD_RING: 3;
  DATA_RING: 3;
  CMD_POOL: 3;
  DATA_POOL: 3;
  LINE_WORDS: 3;
  FLIT_WORDS: 2;
  NUM_DATA: 3;
  TAGS: 1;

  -- a ring counts as empty for the bypass only when no read of it is in flight
  BYPASS_SEES_READ: true;

  -- A returned credit reaches the host at the earliest RETURN_DELAY cycles after the cycle in which the
  -- command layer took the flit (1: in any later cycle). A host that sends in SEND_RUN consecutive cycles sends
  -- nothing in the next (0: no limit). The run with a pool of the ring depth plus one sets both.
  RETURN_DELAY: 1;
  SEND_RUN: 0;

type
  seq_t: 0..SEQ_MOD-1;
  cmd_t: 1..NUM_CMDS;
  data_t: 1..NUM_DATA;
  kind_t: enum { COMMAND, DATA };
  read_t: enum { NO_READ, CMD_READ, DATA_READ };
  action_t: enum { QUIET, SEND_ONE, SEND_TWO, SEND_DATA, REPLAY, TIMEOUT };
  feedback_t: enum { NO_FEEDBACK, FEEDBACK, NAK_LOST };

  flit_t: record
    kind: kind_t;
    first: cmd_t;
    count: 1..2;
    index: data_t;
  end;

  slot_t: record
    valid: boolean;
    flit: flit_t;
  end;

var
  -- host
  host_next: seq_t;
  host_oldest: seq_t;
  host_replaying: boolean;
  host_replay_ptr: seq_t;
  host_buffer: array [seq_t] of flit_t;
  host_cmd_credit: 0..CMD_POOL;
  host_data_credit: 0..DATA_POOL;
  host_next_cmd: 1..NUM_CMDS+1;
  host_next_data: 1..NUM_DATA+1;

  -- receive link, register 3
  expected: seq_t;
  nak_sent: boolean;
  nak_waiting: boolean;
  reg3: slot_t;

  -- staging
  cmd_ring: array [0..CMD_RING-1] of flit_t;
  cmd_count: 0..CMD_RING;
  data_ring: array [0..DATA_RING-1] of flit_t;
  data_count: 0..DATA_RING;
  reading: read_t;
  read_cmd_first: boolean;
  cmd_reg4: slot_t;
  data_reg4: slot_t;
  cmd_returns: 0..CMD_POOL;
  data_returns: 0..DATA_POOL;
  -- cycles since each returned credit was freed, oldest first, up to RETURN_DELAY
  cmd_ages: array [0..CMD_POOL-1] of 1..RETURN_DELAY;
  data_ages: array [0..DATA_POOL-1] of 1..RETURN_DELAY;

  -- host's consecutive cycles with a flit on the link
  send_run: 0..SEND_RUN;

  -- command layer
  decode_next: 0..NUM_CMDS;
  decode_last: 0..NUM_CMDS;
  decoded: 0..NUM_CMDS;
  data_taken: 0..NUM_DATA;
  writes_issued: 0..NUM_CMDS;
  port_valid: boolean;
  port_cmd: cmd_t;
  tags_used: 0..TAGS;

  -- controller
  last_taken: 0..NUM_CMDS;

function is_write(c: cmd_t): boolean;
begin
  return c % 2 = 1;
end;

function distance(start: seq_t; finish: seq_t): seq_t;
begin
  return (finish + SEQ_MOD - start) % SEQ_MOD;
end;

function behind(seq: seq_t): boolean;
begin
  return seq != expected & distance(seq, expected) <= SEQ_MOD / 2;
end;

function words_ready(): 0..NUM_DATA*FLIT_WORDS;
begin
  return data_taken * FLIT_WORDS - writes_issued * LINE_WORDS;
end;

function cmd_waiting(): 0..CMD_RING;
begin
  if !BYPASS_SEES_READ & reading = CMD_READ then
    return cmd_count - 1;
  end;
  return cmd_count;
end;

function data_waiting(): 0..DATA_RING;
begin
  if !BYPASS_SEES_READ & reading = DATA_READ then
    return data_count - 1;
  end;
  return data_count;
end;

function action_allowed(choice: action_t): boolean;
begin
  if choice = SEND_ONE | choice = SEND_TWO | choice = SEND_DATA then
    if host_replaying | distance(host_oldest, host_next) >= WINDOW then
      return false;
    end;
  end;
  if choice = SEND_ONE then
    return host_cmd_credit > 0 & host_next_cmd <= NUM_CMDS;
  elsif choice = SEND_TWO then
    return host_cmd_credit > 0 & host_next_cmd < NUM_CMDS;
  elsif choice = SEND_DATA then
    return host_data_credit > 0 & host_next_data <= NUM_DATA;
  elsif choice = REPLAY then
    return host_replaying;
  elsif choice = TIMEOUT then
    return host_oldest != host_next;
  end;
  return true;
end;

function cmd_matured(): 0..CMD_POOL;
var
  count: 0..CMD_POOL;
begin
  count := 0;
  for i: 0..CMD_POOL-1 do
    if i < cmd_returns then
      if cmd_ages[i] = RETURN_DELAY then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function data_matured(): 0..DATA_POOL;
var
  count: 0..DATA_POOL;
begin
  count := 0;
  for i: 0..DATA_POOL-1 do
    if i < data_returns then
      if data_ages[i] = RETURN_DELAY then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure pop_cmd_ring();
begin
  for i: 0..CMD_RING-1 do
    if i + 1 < cmd_count then
      cmd_ring[i] := cmd_ring[i + 1];
    end;
  end;
  undefine cmd_ring[cmd_count - 1];
  cmd_count := cmd_count - 1;
end;

procedure pop_data_ring();
begin
  for i: 0..DATA_RING-1 do
    if i + 1 < data_count then
      data_ring[i] := data_ring[i + 1];
    end;
  end;
  undefine data_ring[data_count - 1];
  data_count := data_count - 1;
end;

procedure host_take_ack(value: seq_t);
begin
  if host_replaying then
    if distance(host_oldest, host_replay_ptr) < distance(host_oldest, value) then
      host_replay_ptr := value;
    end;
  end;
  while host_oldest != value do
    undefine host_buffer[host_oldest];
    host_oldest := (host_oldest + 1) % SEQ_MOD;
  end;
  if host_replaying then
    if host_replay_ptr = host_next then
      host_replaying := false;
      undefine host_replay_ptr;
    end;
  end;
end;

startstate
begin
  host_next := 0;
  host_oldest := 0;
  host_replaying := false;
  undefine host_replay_ptr;
  undefine host_buffer;
  host_cmd_credit := CMD_POOL;
  host_data_credit := DATA_POOL;
  host_next_cmd := 1;
  host_next_data := 1;

  expected := 0;
  nak_sent := false;
  nak_waiting := false;
  undefine reg3;
  reg3.valid := false;

  undefine cmd_ring;
  cmd_count := 0;
  undefine data_ring;
  data_count := 0;
  reading := NO_READ;
  read_cmd_first := true;
  undefine cmd_reg4;
  cmd_reg4.valid := false;
  undefine data_reg4;
  data_reg4.valid := false;
  cmd_returns := 0;
  data_returns := 0;
  undefine cmd_ages;
  undefine data_ages;
  send_run := 0;

  decode_next := 0;
  decode_last := 0;
  decoded := 0;
  data_taken := 0;
  writes_issued := 0;
  port_valid := false;
  undefine port_cmd;
  tags_used := 0;

  last_taken := 0;
end;

-- one core clock cycle, with the host, the controller and the tag release as inputs

ruleset action: action_t; corrupt: boolean; feedback: feedback_t; mc_ready: boolean; tag_release: boolean do
rule "cycle"
  action_allowed(action)
  & !(corrupt & (action = TIMEOUT))
  & (feedback != NAK_LOST | nak_waiting)
  & (!tag_release | tags_used > 0)
  & (SEND_RUN = 0 | send_run < SEND_RUN
     | !(action = SEND_ONE | action = SEND_TWO | action = SEND_DATA | action = REPLAY | corrupt))
==>
var
  head: cmd_t;
  port_free: boolean;
  cmd_take: boolean;
  data_take: boolean;
  cmd_reg4_next: slot_t;
  data_reg4_next: slot_t;
  staging_write: boolean;
  arriving: slot_t;
  sent: boolean;
  flit: flit_t;
  seq: seq_t;
  nak_value: seq_t;
  deliver_nak: boolean;
  acked: seq_t;
  returned_cmd: 0..CMD_POOL;
  returned_data: 0..DATA_POOL;
  cmd_empty: boolean;
  data_empty: boolean;
  cmd_start: 0..CMD_RING;
  data_start: 0..DATA_RING;
  cmd_aged: 0..CMD_POOL;
  data_aged: 0..DATA_POOL;
begin
  -- values seen by the host this cycle
  acked := expected;
  nak_value := expected;
  deliver_nak := feedback = FEEDBACK & nak_waiting;
  returned_cmd := cmd_matured();
  returned_data := data_matured();
  cmd_aged := cmd_returns;
  data_aged := data_returns;
  cmd_start := cmd_count;
  data_start := data_count;
  if feedback != NO_FEEDBACK then
    nak_waiting := false;
  end;
  cmd_empty := cmd_waiting() = 0;
  data_empty := data_waiting() = 0;

  -- controller port
  if port_valid & mc_ready then
    assert port_cmd = last_taken + 1 "controller took a command out of host order";
    last_taken := port_cmd;
    port_valid := false;
    undefine port_cmd;
  end;
  port_free := !port_valid;

  -- issue from the slot decoder
  if decode_next != 0 & port_free then
    head := decode_next;
    if is_write(head) then
      if words_ready() >= LINE_WORDS then
        writes_issued := writes_issued + 1;
        port_valid := true;
        port_cmd := head;
      end;
    elsif tags_used < TAGS then
      tags_used := tags_used + 1;
      port_valid := true;
      port_cmd := head;
    end;
    if port_valid then
      if decode_next = decode_last then
        decode_next := 0;
        decode_last := 0;
      else
        decode_next := decode_next + 1;
      end;
    end;
  end;

  -- command layer takes flits from register 4
  cmd_take := cmd_reg4.valid & decode_next = 0;
  if cmd_take then
    assert cmd_reg4.flit.first = decoded + 1 "command flit out of order at the command layer";
    decode_next := cmd_reg4.flit.first;
    decode_last := cmd_reg4.flit.first + cmd_reg4.flit.count - 1;
    decoded := decode_last;
    cmd_ages[cmd_returns] := 1;
    cmd_returns := cmd_returns + 1;
  end;
  data_take := data_reg4.valid & words_ready() < LINE_WORDS;
  if data_take then
    assert data_reg4.flit.index = data_taken + 1 "data flit out of order at the command layer";
    data_taken := data_taken + 1;
    data_ages[data_returns] := 1;
    data_returns := data_returns + 1;
  end;
  cmd_reg4_next := cmd_reg4;
  if cmd_take then
    cmd_reg4_next.valid := false;
    undefine cmd_reg4_next.flit;
  end;
  data_reg4_next := data_reg4;
  if data_take then
    data_reg4_next.valid := false;
    undefine data_reg4_next.flit;
  end;

  -- staging read issued last cycle lands in register 4
  if reading = CMD_READ then
    assert !cmd_reg4_next.valid "staged command flit overwrites register 4";
    cmd_reg4_next.valid := true;
    cmd_reg4_next.flit := cmd_ring[0];
    pop_cmd_ring();
  elsif reading = DATA_READ then
    assert !data_reg4_next.valid "staged data flit overwrites register 4";
    data_reg4_next.valid := true;
    data_reg4_next.flit := data_ring[0];
    pop_data_ring();
  end;
  reading := NO_READ;

  -- accepted flit from register 3: bypass or staging write
  staging_write := false;
  if reg3.valid then
    if reg3.flit.kind = COMMAND then
      if cmd_empty & (!cmd_reg4.valid | cmd_take) then
        assert !cmd_reg4_next.valid "bypassed command flit collides in register 4";
        cmd_reg4_next := reg3;
      else
        if cmd_start = CMD_RING then
          error "command ring overflow";
        end;
        cmd_ring[cmd_count] := reg3.flit;
        cmd_count := cmd_count + 1;
        staging_write := true;
      end;
    else
      if data_empty & (!data_reg4.valid | data_take) then
        assert !data_reg4_next.valid "bypassed data flit collides in register 4";
        data_reg4_next := reg3;
      else
        if data_start = DATA_RING then
          error "data ring overflow";
        end;
        data_ring[data_count] := reg3.flit;
        data_count := data_count + 1;
        staging_write := true;
      end;
    end;
  end;

  -- staging read in a cycle without a write, into a register 4 that is free
  if !staging_write then
    if read_cmd_first then
      if cmd_count > 0 & !cmd_reg4_next.valid then
        reading := CMD_READ;
      elsif data_count > 0 & !data_reg4_next.valid then
        reading := DATA_READ;
      end;
    else
      if data_count > 0 & !data_reg4_next.valid then
        reading := DATA_READ;
      elsif cmd_count > 0 & !cmd_reg4_next.valid then
        reading := CMD_READ;
      end;
    end;
    if reading != NO_READ then
      read_cmd_first := reading = DATA_READ;
    end;
  end;
  cmd_reg4 := cmd_reg4_next;
  data_reg4 := data_reg4_next;

  -- host transmit
  sent := false;
  undefine flit;
  if action = SEND_ONE | action = SEND_TWO then
    flit.kind := COMMAND;
    flit.first := host_next_cmd;
    if action = SEND_ONE then
      flit.count := 1;
    else
      flit.count := 2;
    end;
    host_next_cmd := host_next_cmd + flit.count;
    host_cmd_credit := host_cmd_credit - 1;
  elsif action = SEND_DATA then
    flit.kind := DATA;
    flit.index := host_next_data;
    host_next_data := host_next_data + 1;
    host_data_credit := host_data_credit - 1;
  end;
  if action = SEND_ONE | action = SEND_TWO | action = SEND_DATA then
    seq := host_next;
    host_buffer[host_next] := flit;
    host_next := (host_next + 1) % SEQ_MOD;
    sent := true;
  elsif action = REPLAY then
    seq := host_replay_ptr;
    flit := host_buffer[host_replay_ptr];
    host_replay_ptr := (host_replay_ptr + 1) % SEQ_MOD;
    if host_replay_ptr = host_next then
      host_replaying := false;
      undefine host_replay_ptr;
    end;
    sent := true;
  elsif action = TIMEOUT then
    host_replaying := true;
    host_replay_ptr := host_oldest;
  end;

  -- register 3: CRC, sequence check and accept
  undefine arriving;
  arriving.valid := false;
  if corrupt then
    if !nak_sent then
      nak_sent := true;
      nak_waiting := true;
    end;
  elsif sent then
    if seq = expected then
      arriving.valid := true;
      arriving.flit := flit;
      expected := (expected + 1) % SEQ_MOD;
      nak_sent := false;
    elsif !behind(seq) & !nak_sent then
      nak_sent := true;
      nak_waiting := true;
    end;
  end;
  reg3 := arriving;

  -- credits returned before this cycle age by one cycle
  for i: 0..CMD_POOL-1 do
    if i < cmd_aged then
      if cmd_ages[i] < RETURN_DELAY then
        cmd_ages[i] := cmd_ages[i] + 1;
      end;
    end;
  end;
  for i: 0..DATA_POOL-1 do
    if i < data_aged then
      if data_ages[i] < RETURN_DELAY then
        data_ages[i] := data_ages[i] + 1;
      end;
    end;
  end;

  -- the host's run of cycles with a flit on the link
  if SEND_RUN > 0 then
    if action = SEND_ONE | action = SEND_TWO | action = SEND_DATA | action = REPLAY | corrupt then
      send_run := send_run + 1;
    else
      send_run := 0;
    end;
  end;

  -- acknowledgement, NAK and credits reach the host
  if feedback = FEEDBACK then
    host_take_ack(acked);
    if deliver_nak then
      host_replaying := nak_value != host_next;
      if host_replaying then
        host_replay_ptr := nak_value;
      else
        undefine host_replay_ptr;
      end;
    end;
    if host_cmd_credit + returned_cmd > CMD_POOL then
      error "host command credits exceed the pool";
    end;
    if host_data_credit + returned_data > DATA_POOL then
      error "host data credits exceed the pool";
    end;
    host_cmd_credit := host_cmd_credit + returned_cmd;
    host_data_credit := host_data_credit + returned_data;
    -- the credits that reach the host are the oldest
    for i: 0..CMD_POOL-1 do
      if i + returned_cmd < cmd_returns then
        cmd_ages[i] := cmd_ages[i + returned_cmd];
      else
        undefine cmd_ages[i];
      end;
    end;
    for i: 0..DATA_POOL-1 do
      if i + returned_data < data_returns then
        data_ages[i] := data_ages[i + returned_data];
      else
        undefine data_ages[i];
      end;
    end;
    cmd_returns := cmd_returns - returned_cmd;
    data_returns := data_returns - returned_data;
  end;

  -- read responses free their tags
  if tag_release then
    tags_used := tags_used - 1;
  end;
end;
end;

liveness "every command reaches the controller"
  last_taken = NUM_CMDS;
