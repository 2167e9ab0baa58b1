-- Staging port model: the shortest link round trip at which a grant of the ring depth plus one holds.
--
-- One staging ring (X) is followed with its credits; the other ring (Y) shares the macros' single port and is
-- driven by a host that needs no credits, so any traffic of the other kind is covered. Both rings follow the
-- staging RTL cycle by cycle: the bypass into an empty output register, the write of every other arrival, reads
-- issued whenever the ring holds a flit and no read of it is in flight, a read's data loaded one cycle after its
-- grant only into an output register that is empty or taken in that cycle, the count and the full test on the
-- registered count, and the port given to writes first, then to the ring whose output register is empty, then
-- in turn. The host sends a flit in at most SEND_RUN consecutive cycles (at 833 ps, one flit a nanosecond gives
-- at most five in any six cycles). A credit that the command layer frees in cycle t can bring a flit to X at
-- the earliest in cycle t + TAKE_TO_ARRIVAL.
--
-- The block's fixed part of that delay is 7 cycles (take to credit pulse 1, pulse to header 1, header to the
-- transmit pins 2, receive pins to staging 3), so TAKE_TO_ARRIVAL is 7 plus the link round trip in cycles, from
-- the transmit pins to the receive pins with the host's own time. make model runs this file with X as the
-- command ring and as the data ring, at the shortest round trip that the interface states, and requires that
-- no credited flit ever finds X full; make model-bad runs it one cycle shorter and requires the checker to find
-- the drop.

const
  X_DEPTH: 2;
  X_POOL: X_DEPTH + 1;
  Y_DEPTH: 12;
  X_IS_CMD: true;
  TAKE_TO_ARRIVAL: 13;
  SEND_RUN: 5;

type
  source_t: enum { NONE, X, Y };

var
  x_count: 0..X_DEPTH;
  x_valid: boolean;
  y_count: 0..Y_DEPTH;
  y_valid: boolean;
  pending: source_t;
  last_read_cmd: boolean;
  arriving: source_t;

  -- credits of X at the host, and freed credits on their way back, oldest first, with the cycles since each
  -- was freed (up to TAKE_TO_ARRIVAL - 1, when the host gets it)
  x_credit: 0..X_POOL;
  x_returns: 0..X_POOL;
  x_ages: array [0..X_POOL-1] of 1..TAKE_TO_ARRIVAL-1;

  send_run: 0..SEND_RUN;

startstate
begin
  x_count := 0;
  x_valid := false;
  y_count := 0;
  y_valid := false;
  pending := NONE;
  last_read_cmd := false;
  arriving := NONE;
  x_credit := X_POOL;
  x_returns := 0;
  undefine x_ages;
  send_run := 0;
end;

ruleset send: source_t; x_ready: boolean; y_ready: boolean do
rule "cycle"
  (send != X | x_credit > 0)
  & (send = NONE | send_run < SEND_RUN)
==>
var
  x_take, y_take: boolean;
  x_arrive, y_arrive: boolean;
  x_empty, y_empty, x_full, y_full: boolean;
  x_bypass, y_bypass, x_late, y_late: boolean;
  x_write, y_write, x_commit, y_commit: boolean;
  x_load, y_load: boolean;
  x_read, y_read: boolean;
  cmd_read, data_read, cmd_valid, data_valid, cmd_first, cmd_grant, data_grant: boolean;
  matured: 0..X_POOL;
begin
  x_take := x_valid & x_ready;
  y_take := y_valid & y_ready;
  x_arrive := arriving = X;
  y_arrive := arriving = Y;

  x_empty := x_count = 0;
  y_empty := y_count = 0;
  x_full := x_count = X_DEPTH;
  y_full := y_count = Y_DEPTH;

  x_bypass := x_arrive & x_empty & !x_valid;
  y_bypass := y_arrive & y_empty & !y_valid;
  x_late := x_arrive & x_empty & x_valid & x_take;
  y_late := y_arrive & y_empty & y_valid & y_take;
  x_write := x_arrive & !x_bypass & !x_full;
  y_write := y_arrive & !y_bypass & !y_full;
  x_commit := x_write & !x_late;
  y_commit := y_write & !y_late;

  -- a credited flit that finds X full is dropped; the other ring's host keeps no credits, so its drops are
  -- its own
  if x_arrive & x_full then
    error "a credited flit found its ring full";
  end;

  -- a read granted in the last cycle loads the output register if it is empty or taken now
  x_load := pending = X & (!x_valid | x_take);
  y_load := pending = Y & (!y_valid | y_take);

  -- port: writes first, then the ring whose output register is empty, then in turn
  x_read := !x_empty & pending != X;
  y_read := !y_empty & pending != Y;
  if X_IS_CMD then
    cmd_read := x_read;
    data_read := y_read;
    cmd_valid := x_valid;
    data_valid := y_valid;
  else
    cmd_read := y_read;
    data_read := x_read;
    cmd_valid := y_valid;
    data_valid := x_valid;
  end;
  if !data_read then
    cmd_first := true;
  elsif cmd_valid = data_valid then
    cmd_first := !last_read_cmd;
  else
    cmd_first := data_valid;
  end;
  cmd_grant := !(x_write | y_write) & cmd_read & cmd_first;
  data_grant := !(x_write | y_write) & data_read & !(cmd_read & cmd_first);
  if cmd_grant | data_grant then
    last_read_cmd := cmd_grant;
  end;

  -- registers
  if x_commit & !x_load then
    x_count := x_count + 1;
  elsif x_load & !x_commit then
    x_count := x_count - 1;
  end;
  if y_commit & !y_load then
    y_count := y_count + 1;
  elsif y_load & !y_commit then
    y_count := y_count - 1;
  end;
  x_valid := x_bypass | x_late | x_load | (x_valid & !x_take);
  y_valid := y_bypass | y_late | y_load | (y_valid & !y_take);
  if (cmd_grant & X_IS_CMD) | (data_grant & !X_IS_CMD) then
    pending := X;
  elsif cmd_grant | data_grant then
    pending := Y;
  else
    pending := NONE;
  end;

  -- the host's flit arrives at staging in the next cycle
  if send = X then
    x_credit := x_credit - 1;
  end;
  arriving := send;
  if send = NONE then
    send_run := 0;
  else
    send_run := send_run + 1;
  end;

  -- freed credits age; one freed now starts at one cycle; those old enough reach the host
  for i: 0..X_POOL-1 do
    if i < x_returns then
      if x_ages[i] < TAKE_TO_ARRIVAL - 1 then
        x_ages[i] := x_ages[i] + 1;
      end;
    end;
  end;
  if x_take then
    x_ages[x_returns] := 1;
    x_returns := x_returns + 1;
  end;
  matured := 0;
  for i: 0..X_POOL-1 do
    if i < x_returns then
      if x_ages[i] = TAKE_TO_ARRIVAL - 1 then
        matured := matured + 1;
      end;
    end;
  end;
  for i: 0..X_POOL-1 do
    if i + matured < x_returns then
      x_ages[i] := x_ages[i + matured];
    else
      undefine x_ages[i];
    end;
  end;
  x_returns := x_returns - matured;
  x_credit := x_credit + matured;
end;
end;

invariant "X's credits are conserved"
  x_credit + x_returns + x_count + (x_valid ? 1 : 0) + (arriving = X ? 1 : 0) = X_POOL;
