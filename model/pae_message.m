-- Message model of one transmit association at a sender and its receive
-- association at a receiver. The sequence space is cut from 2^32 to 8 with the
-- same serial comparison: half range 4 in place of 2^31, and a window of two
-- numbers below the highest in place of 31.

const
  SEQ_SIZE: 8;
  HALF: 4;
  WINDOW: 2;
  BURST: 4;
  WIRE: 2;
  COPIES: 2;
  FORGERIES: 1;

  -- 0 is the engine as specified. The others put back a known fault so that
  -- make model-faults can show each check failing: 1 SA_WRITE clears sequence
  -- state, 2 SA_RESET does not wait for verdicts, 3 replay keyed on the PTP
  -- sequenceId, 4 key match ignores the valid bit, 5 a restarted peer keeps
  -- its key ID.
  FAULT: 0;

type
  seq_t: 0..SEQ_SIZE-1;
  age_t: 1..WINDOW;
  key_t: 0..3;
  epoch_t: 0..1;
  index_t: 0..BURST-1;
  count_t: 0..BURST;
  phase_t: 0..1;
  slot_t: scalarset(WIRE);

  reference_t: record
    valid: boolean;
    key: key_t;
  end;

  message_t: record
    full: boolean;
    genuine: boolean;
    epoch: epoch_t;
    index: index_t;
    seq: seq_t;
    key: key_t;
  end;

var
  -- sender
  tx_next: seq_t;
  tx_phase: phase_t;
  tx_ref: array [phase_t] of reference_t;
  tx_epoch: epoch_t;
  tx_sent: count_t;

  -- network
  wire: array [slot_t] of message_t;
  copies: 0..COPIES;
  forgeries: 0..FORGERIES;

  -- receiver
  rx_ref: array [phase_t] of reference_t;
  rx_high: seq_t;
  rx_window: array [age_t] of boolean;
  rx_started: boolean;
  held: message_t;

  -- configuration steps taken
  rx_next_installed: boolean;
  tx_next_installed: boolean;
  switched: boolean;
  rx_old_retired: boolean;
  restarted: boolean;
  rx_reset_done: boolean;

  -- ghost state: what an ideal receiver has accepted
  rx_epoch: epoch_t;
  accepted: array [epoch_t] of array [index_t] of boolean;
  newest: array [epoch_t] of index_t;
  seen_any: array [epoch_t] of boolean;

procedure clear_message(var m: message_t);
begin
  m.full := false;
  undefine m.genuine;
  undefine m.epoch;
  undefine m.index;
  undefine m.seq;
  undefine m.key;
end;

-- the specified judgement of number s against (h, window, started)
function judge(s: seq_t): boolean;
var
  d: seq_t;
  a: seq_t;
begin
  if !rx_started then
    return true;
  end;
  d := (s + SEQ_SIZE - rx_high) % SEQ_SIZE;
  if d = 0 then
    return false;
  end;
  if d < HALF then
    return true;
  end;
  a := (rx_high + SEQ_SIZE - s) % SEQ_SIZE;
  return a <= WINDOW & !rx_window[a];
end;

procedure record_number(s: seq_t);
var
  d: seq_t;
  a: seq_t;
begin
  if !rx_started then
    rx_high := s;
    for i: age_t do
      rx_window[i] := false;
    end;
    rx_started := true;
    return;
  end;
  d := (s + SEQ_SIZE - rx_high) % SEQ_SIZE;
  if d < HALF then
    for i := WINDOW to 1 by -1 do
      if i > d then
        rx_window[i] := rx_window[i - d];
      elsif i = d then
        rx_window[i] := true;
      else
        rx_window[i] := false;
      end;
    end;
    rx_high := s;
  else
    a := (rx_high + SEQ_SIZE - s) % SEQ_SIZE;
    rx_window[a] := true;
  end;
end;

function ideal_accepts(m: message_t): boolean;
begin
  if !seen_any[m.epoch] then
    return true;
  end;
  if m.index > newest[m.epoch] then
    return true;
  end;
  return newest[m.epoch] - m.index <= WINDOW & !accepted[m.epoch][m.index];
end;

-- each life sends Sync, Follow_Up, Announce and Delay_Resp in turn, and PTP
-- keeps one sequenceId per message type (a Follow_Up takes its Sync's)
function ptp_id(index: index_t): seq_t;
begin
  switch index
  case 0:
    return 5;
  case 1:
    return 5;
  case 2:
    return 2;
  else
    return 3;
  end;
end;

function matches(r: reference_t; key: key_t): boolean;
begin
  if FAULT = 4 then
    return r.key = key;
  end;
  return r.valid & r.key = key;
end;

-- Key 3 stands for a key ID of 65,536 or more, which no reference holds.
-- A restarted peer comes back under key 2 because SA_RESET clears started, and
-- a copy of an earlier message under a key that stays valid would be accepted
-- again.
function restart_key(): key_t;
begin
  if FAULT = 5 then
    return 0;
  end;
  return 2;
end;

-- the first life crosses the wrap from 7 to 0
startstate "traffic starts"
begin
  tx_next := 6;
  tx_phase := 0;
  tx_ref[0].valid := true;
  tx_ref[0].key := 0;
  tx_ref[1].valid := false;
  tx_ref[1].key := 1;
  tx_epoch := 0;
  tx_sent := 0;

  for i: slot_t do
    clear_message(wire[i]);
  end;
  copies := 0;
  forgeries := 0;

  rx_ref[0].valid := true;
  rx_ref[0].key := 0;
  rx_ref[1].valid := false;
  rx_ref[1].key := 1;
  undefine rx_high;
  undefine rx_window;
  rx_started := false;
  clear_message(held);

  rx_next_installed := false;
  tx_next_installed := false;
  switched := false;
  rx_old_retired := false;
  restarted := false;
  rx_reset_done := false;

  rx_epoch := 0;
  for e: epoch_t do
    for i: index_t do
      accepted[e][i] := false;
    end;
    undefine newest[e];
    seen_any[e] := false;
  end;
end;

-- sender
ruleset slot: slot_t do
  rule "transmit tagged"
    !wire[slot].full & tx_sent < BURST & tx_ref[tx_phase].valid
  ==>
  begin
    wire[slot].full := true;
    wire[slot].genuine := true;
    wire[slot].epoch := tx_epoch;
    wire[slot].index := tx_sent;
    wire[slot].seq := tx_next;
    wire[slot].key := tx_ref[tx_phase].key;
    tx_next := (tx_next + 1) % SEQ_SIZE;
    tx_sent := tx_sent + 1;
  end;
end;

-- network: reordering comes from delivering any slot
ruleset source: slot_t; target: slot_t do
  rule "wire duplicates"
    wire[source].full & !wire[target].full & copies < COPIES
  ==>
  begin
    wire[target] := wire[source];
    copies := copies + 1;
  end;
end;

ruleset slot: slot_t do
  rule "wire loses"
    wire[slot].full
  ==>
  begin
    clear_message(wire[slot]);
  end;
end;

-- a forged ICV fails before the number is judged, so its number is left open
ruleset slot: slot_t; key: key_t do
  rule "wire forges"
    !wire[slot].full & forgeries < FORGERIES
  ==>
  begin
    wire[slot].full := true;
    wire[slot].genuine := false;
    wire[slot].key := key;
    forgeries := forgeries + 1;
  end;
end;

-- receiver dispatch: key reference lookup
ruleset slot: slot_t do
  rule "receiver dispatches"
    wire[slot].full & !held.full
  ==>
  var
    m: message_t;
  begin
    m := wire[slot];
    clear_message(wire[slot]);
    if matches(rx_ref[0], m.key) | matches(rx_ref[1], m.key) then
      assert (rx_ref[0].valid & rx_ref[0].key = m.key) | (rx_ref[1].valid & rx_ref[1].key = m.key)
        "message dispatched under an invalid key reference";
      -- the receiver expects no genuine message from another life of the peer
      assert !m.genuine | m.epoch = rx_epoch "message from another life of the peer matches a valid key";
      held := m;
    end;
  end;
end;

-- receiver verdict: a forged ICV fails and leaves sequence state alone,
-- a genuine one goes to the replay window
rule "receiver verdict"
  held.full
==>
var
  number: seq_t;
  accept: boolean;
begin
  if held.genuine then
    if FAULT = 3 then
      number := ptp_id(held.index);
    else
      number := held.seq;
    end;
    accept := judge(number);

    if accept then
      assert held.epoch = rx_epoch "message of a restarted peer's earlier life accepted";
      assert !accepted[held.epoch][held.index] "genuine message accepted twice";
    end;
    if held.epoch = rx_epoch then
      assert accept = ideal_accepts(held) "verdict differs from the ideal receiver";
    end;

    if accept then
      record_number(number);
      accepted[held.epoch][held.index] := true;
      if !seen_any[held.epoch] | held.index > newest[held.epoch] then
        newest[held.epoch] := held.index;
      end;
      seen_any[held.epoch] := true;
    end;
  end;
  clear_message(held);
end;

-- key rollover: install the next reference at both ends, switch, retire
rule "receiver installs next key"
  !rx_next_installed & !restarted
==>
begin
  rx_ref[1].valid := true;
  if FAULT = 1 then
    rx_started := false;
    undefine rx_high;
    undefine rx_window;
  end;
  rx_next_installed := true;
end;

rule "sender installs next key"
  !tx_next_installed & !restarted
==>
begin
  tx_ref[1].valid := true;
  tx_next_installed := true;
end;

rule "key switch"
  !switched & !restarted
==>
begin
  tx_phase := 1;
  switched := true;
end;

rule "receiver retires old key"
  rx_next_installed & !rx_old_retired & !restarted
==>
begin
  rx_ref[0].valid := false;
  rx_old_retired := true;
end;

-- peer restart with a new key, then SA_RESET at the receiver
rule "peer restarts"
  !restarted
==>
begin
  tx_epoch := 1;
  tx_sent := 0;
  tx_next := 0;
  tx_phase := 0;
  tx_ref[0].valid := true;
  tx_ref[0].key := restart_key();
  tx_ref[1].valid := false;
  tx_ref[1].key := 1;
  restarted := true;
end;

rule "receiver SA_RESET"
  restarted & !rx_reset_done & (!held.full | FAULT = 2)
==>
begin
  rx_ref[0].valid := true;
  rx_ref[0].key := restart_key();
  rx_ref[1].valid := false;
  rx_ref[1].key := 1;
  rx_started := false;
  undefine rx_high;
  undefine rx_window;
  rx_epoch := 1;
  rx_reset_done := true;
end;
