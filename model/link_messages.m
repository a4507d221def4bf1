-- ==========================================================================
-- link_messages.m      Flit, acknowledgement and replay message model
-- ==========================================================================
--
-- Left out of this model
--
--   Words. The link carries whole flits, so a lost word and the search for
--   the flit boundary by word pairs are not modelled. A lost flit stands for
--   both. The CRC is taken as perfect: a run passes exactly when the flits
--   received are the flits its closing flit covers, bit for bit.
--   Timing. The replay timeout may fire at any time while the receiver
--   discards, and the host's acknowledgement timeout once both directions
--   of the link are empty. The guard time after a core reset (see the
--   reset rule) is modelled by its effect.
--   Staging buffer. Commands are released when their run passes, in the
--   same step, so the staging entry never outlives the step. The buffer
--   pipeline model covers entries cycle by cycle.
--   Queues are deep enough for every command of a workload, and overruns
--   come only from stale copies. Opcode 2'b11, a type other than 2'b01 on a
--   control flit, and run lengths over 4 are not sent. The ring, registers
--   and counters other than the protocol-error count are not modelled.

-- --------------------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------------------

const
  CMDS:     2;      -- commands in a workload
  MAXRUN:   2;      -- longest run of data flits
  FLITS:    7;      -- longest workload, in numbered flits
  MAXDATA:  4;      -- data flits in a workload
  MOD:      4;      -- sequence numbers are counted modulo MOD
  WINDOW:   3;      -- numbered flits the host holds unacknowledged
  SLOTS:    2;      -- write-data slots, the host's write credits
  ENTRIES:  1;      -- staging entries, the host's command credits
  FAULTS:   2;      -- corrupted or lost flits
  RESETS:   1;      -- core resets
  LINK:     3;      -- flits in flight to the receiver
  BACK:     3;      -- messages in flight to the host

type
  cmd_t:    0..CMDS-1;
  cmd_ref:  0..CMDS;          -- CMDS stands for an empty command slot
  index_t:  0..FLITS;         -- host's flit number before the modulo
  seq_t:    0..MOD-1;
  run_t:    0..MAXRUN;
  slot_t:   0..SLOTS-1;
  epoch_t:  0..RESETS;

  op_t:     enum { READ, WRITE64, WRITE128 };
  kind_t:   enum { CONTROL, DATA, REPLAY };

  line_t: record
    kind:     kind_t;
    runlen:   run_t;          -- data flits that follow a control flit
    prevrun:  run_t;          -- data flits that its CRC covers
    ahead:    run_t;          -- data flits from here to the next control flit
    cmd0:     cmd_ref;
    cmd1:     cmd_ref;
  end;

  flit_t: record
    kind:     kind_t;
    index:    index_t;        -- replay flit: the number it names
    runlen:   run_t;          -- replay flit only
    epoch:    epoch_t;        -- host session that sent it
    corrupt:  boolean;
  end;

  msg_kind_t: enum { ACK, REQ, RESTART, CREDIT };

  msg_t: record
    kind:     msg_kind_t;
    count:    0..MAXRUN+1;    -- ACK
    seq:      seq_t;          -- REQ
    upto:     index_t;        -- ACK, flits made good so far (checking only)
    wr:       run_t;          -- CREDIT
    cmd:      0..ENTRIES;     -- CREDIT
    epoch:    epoch_t;
  end;

  content_t: record
    index:    index_t;
    epoch:    epoch_t;
    bad:      boolean;
  end;

  name_t: record
    slot:     slot_t;
    index:    index_t;        -- data flit the slot must hold
  end;

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  -- workload
  script:     array [index_t] of line_t;
  total:      index_t;
  op:         array [cmd_t] of op_t;
  first_data: array [cmd_t] of index_t;
  dropped:    array [cmd_t] of boolean;

  -- host
  tx: record
    epoch:       epoch_t;
    sent:        index_t;
    acked:       index_t;
    resend:      index_t;
    replay_due:  boolean;
    wr_credits:  0..SLOTS;
    cmd_credits: 0..ENTRIES;
  end;

  -- channels
  link:       array [0..LINK-1] of flit_t;
  link_len:   0..LINK;
  back:       array [0..BACK-1] of msg_t;
  back_len:   0..BACK;
  faults:     0..FAULTS;
  resets:     0..RESETS;

  -- receiver
  rx: record
    epoch:       epoch_t;
    restart:     boolean;
    discarding:  boolean;
    replay_seq:  seq_t;       -- number after the last good control flit
    expect:      seq_t;
    left:        run_t;       -- data flits due before the next control flit
    run_count:   run_t;
    run_first:   index_t;     -- CRC abstraction
    run_ok:      boolean;     -- CRC abstraction
    drop_data:   boolean;     -- run of a malformed flit
    made_good:   index_t;
    proto_errs:  0..CMDS;
  end;

  -- write-data buffer
  wd: record
    slot:        array [slot_t] of content_t;
    head:        slot_t;
    used:        0..SLOTS;
    committed:   0..SLOTS;
    name_ptr:    slot_t;
    ready:       0..MAXDATA;  -- slots named by transferred write commands
  end;

  -- queues and scheduler
  rdq:        array [0..CMDS-1] of cmd_t;
  rdq_len:    0..CMDS;
  wrq:        array [0..CMDS-1] of cmd_t;
  wrq_len:    0..CMDS;
  named:      array [0..MAXDATA-1] of name_t;
  named_len:  0..MAXDATA;
  next_cmd:   cmd_ref;

-- --------------------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------------------

function slots_of(o: op_t): run_t;
begin
  if o = WRITE128 then
    return 2;
  elsif o = WRITE64 then
    return 1;
  else
    return 0;
  end;
end;

function cmd_slots(c: cmd_ref): run_t;
begin
  if c = CMDS then
    return 0;
  else
    return slots_of(op[c]);
  end;
end;

function has_cmd(i: index_t): boolean;
begin
  return script[i].cmd0 != CMDS | script[i].cmd1 != CMDS;
end;

function live_from(c: cmd_ref): cmd_ref;
var n: cmd_ref;
begin
  n := c;
  while n != CMDS do
    if !dropped[n] then
      return n;
    end;
    n := n + 1;
  end;
  return CMDS;
end;

procedure push_flit(kind: kind_t; index: index_t; runlen: run_t);
begin
  assert link_len < LINK "link overflow";
  undefine link[link_len];
  link[link_len].kind := kind;
  link[link_len].index := index;
  if kind = REPLAY then
    link[link_len].runlen := runlen;
  end;
  link[link_len].epoch := tx.epoch;
  link[link_len].corrupt := false;
  link_len := link_len + 1;
end;

procedure pop_flit();
begin
  for i := 0 to LINK - 2 do
    if i + 1 < link_len then
      link[i] := link[i + 1];
    end;
  end;
  link_len := link_len - 1;
  undefine link[link_len];
end;

procedure push_msg(m: msg_t);
begin
  assert back_len < BACK "return path overflow";
  back[back_len] := m;
  back_len := back_len + 1;
end;

procedure pop_msg();
begin
  for i := 0 to BACK - 2 do
    if i + 1 < back_len then
      back[i] := back[i + 1];
    end;
  end;
  back_len := back_len - 1;
  undefine back[back_len];
end;

procedure send_req();
var m: msg_t;
begin
  undefine m;
  m.kind := REQ;
  m.seq := rx.replay_seq;
  m.epoch := rx.epoch;
  push_msg(m);
end;

-- --------------------------------------------------------------------------
-- Workload
-- --------------------------------------------------------------------------

procedure add_line(var n: index_t; kind: kind_t; runlen: run_t;
                   c0: cmd_ref; c1: cmd_ref; var prev: run_t);
begin
  script[n].kind := kind;
  script[n].runlen := runlen;
  script[n].cmd0 := c0;
  script[n].cmd1 := c1;
  script[n].ahead := 0;
  if kind = CONTROL then
    script[n].prevrun := prev;
    prev := 0;
  else
    script[n].prevrun := 0;
    prev := prev + 1;
  end;
  n := n + 1;
end;

procedure add_control(var n: index_t; c0: cmd_ref; c1: cmd_ref;
                      runlen: run_t; var prev: run_t);
var d: run_t;
begin
  add_line(n, CONTROL, runlen, c0, c1, prev);
  d := 0;
  while d < runlen do
    if c0 != CMDS & d = 0 then
      first_data[c0] := n;
    end;
    if c1 != CMDS & d = cmd_slots(c0) then
      first_data[c1] := n;
    end;
    add_line(n, DATA, 0, CMDS, CMDS, prev);
    d := d + 1;
  end;
end;

-- One workload is two commands, in one control flit or in two, with the
-- data flits they need and a closing control flit when the last run
-- carries data. A malformed workload gives the first control flit a run
-- length one off from its write slots.
procedure build(op0: op_t; op1: op_t; together: boolean; malformed: boolean);
var
  n:      index_t;
  prev:   run_t;
  runlen: run_t;
begin
  op[0] := op0;
  op[1] := op1;
  for c: cmd_t do
    first_data[c] := 0;
    dropped[c] := false;
  end;
  n := 0;
  prev := 0;

  if together then
    runlen := slots_of(op0) + slots_of(op1);
  else
    runlen := slots_of(op0);
  end;
  if malformed then
    dropped[0] := true;
    if together then
      dropped[1] := true;
    end;
    if runlen < MAXRUN then
      runlen := runlen + 1;
    else
      runlen := runlen - 1;
    end;
  end;

  if together then
    add_control(n, 0, 1, runlen, prev);
  else
    add_control(n, 0, CMDS, runlen, prev);
    add_control(n, 1, CMDS, slots_of(op1), prev);
  end;
  if prev > 0 then
    add_control(n, CMDS, CMDS, 0, prev);
  end;
  total := n;

  -- sentinel after the last flit, named by a replay after the last ack
  script[n].kind := CONTROL;
  script[n].runlen := 0;
  script[n].prevrun := 0;
  script[n].ahead := 0;
  script[n].cmd0 := CMDS;
  script[n].cmd1 := CMDS;
  for i := FLITS - 1 to 0 by -1 do
    if i < total then
      if script[i].kind = DATA then
        script[i].ahead := script[i + 1].ahead + 1;
      end;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- Host
-- --------------------------------------------------------------------------

procedure tx_restart();
begin
  tx.sent := 0;
  tx.acked := 0;
  tx.resend := 0;
  tx.replay_due := true;
  tx.wr_credits := SLOTS;
  tx.cmd_credits := ENTRIES;
end;

function can_send_new(): boolean;
begin
  if tx.sent = total | tx.sent - tx.acked = WINDOW then
    return false;
  elsif script[tx.sent].kind = DATA then
    return tx.wr_credits > 0;
  elsif has_cmd(tx.sent) then
    return tx.cmd_credits > 0;
  else
    return true;
  end;
end;

rule "host sends"
  link_len < LINK & (tx.replay_due | tx.resend < tx.sent | can_send_new())
==>
begin
  if tx.replay_due then
    push_flit(REPLAY, tx.acked, script[tx.acked].ahead);
    tx.replay_due := false;
  elsif tx.resend < tx.sent then
    push_flit(script[tx.resend].kind, tx.resend, 0);
    tx.resend := tx.resend + 1;
  else
    if script[tx.sent].kind = DATA then
      tx.wr_credits := tx.wr_credits - 1;
    elsif has_cmd(tx.sent) then
      tx.cmd_credits := tx.cmd_credits - 1;
    end;
    push_flit(script[tx.sent].kind, tx.sent, 0);
    tx.sent := tx.sent + 1;
    tx.resend := tx.sent;
  end;
end;

-- A flit that was lost with nothing behind it is never answered, so the
-- host sends from its oldest unacknowledged flit again after a while.
rule "host acknowledgement timeout"
  tx.acked < tx.sent & !tx.replay_due & tx.resend = tx.sent &
  link_len = 0 & back_len = 0 & !can_send_new()
==>
begin
  tx.replay_due := true;
  tx.resend := tx.acked;
end;

rule "host takes message"
  back_len > 0
==>
var m: msg_t;
begin
  m := back[0];
  pop_msg();
  switch m.kind
  case ACK:
    if m.epoch != tx.epoch | m.count = 0 | tx.acked + m.count > tx.sent then
      error "acknowledgement not expected";
    end;
    tx.acked := tx.acked + m.count;
    assert script[tx.acked - 1].kind = CONTROL
      "acknowledgement ends inside a run";
    assert m.upto = tx.acked
      "acknowledgement does not match the flits made good";
    if tx.resend < tx.acked then
      tx.resend := tx.acked;
    end;
  case REQ:
    if m.epoch != tx.epoch | m.seq != tx.acked % MOD then
      error "replay request not expected";
    end;
    tx.replay_due := true;
    tx.resend := tx.acked;
  case RESTART:
    if m.epoch != tx.epoch + 1 then
      error "restart not expected";
    end;
    tx.epoch := m.epoch;
    tx_restart();
  case CREDIT:
    if m.epoch != tx.epoch | tx.wr_credits + m.wr > SLOTS |
       tx.cmd_credits + m.cmd > ENTRIES then
      error "credit not expected";
    end;
    tx.wr_credits := tx.wr_credits + m.wr;
    tx.cmd_credits := tx.cmd_credits + m.cmd;
  end;
end;

-- --------------------------------------------------------------------------
-- Link
-- --------------------------------------------------------------------------

rule "link corrupts a flit"
  link_len > 0 & faults < FAULTS & !link[0].corrupt
==>
begin
  link[0].corrupt := true;
  faults := faults + 1;
end;

rule "link loses a flit"
  link_len > 0 & faults < FAULTS
==>
begin
  pop_flit();
  faults := faults + 1;
end;

-- --------------------------------------------------------------------------
-- Receiver
-- --------------------------------------------------------------------------

procedure clear_run();
begin
  undefine rx.left;
  undefine rx.run_count;
  undefine rx.run_first;
  undefine rx.run_ok;
end;

procedure start_run(runlen: run_t);
begin
  rx.left := runlen;
  rx.run_count := 0;
  rx.run_ok := true;
  undefine rx.run_first;
end;

procedure rollback();
begin
  while wd.used > wd.committed do
    wd.used := wd.used - 1;
    undefine wd.slot[(wd.head + wd.used) % SLOTS];
  end;
end;

procedure fail_run();
begin
  rollback();
  rx.discarding := true;
  rx.expect := rx.replay_seq;
  clear_run();
  send_req();
end;

procedure release(c: cmd_ref);
begin
  if c = CMDS then
    return;
  end;
  assert c = next_cmd "command released out of order or twice";
  next_cmd := live_from(c + 1);
  if op[c] = READ then
    rdq[rdq_len] := c;
    rdq_len := rdq_len + 1;
  else
    wrq[wrq_len] := c;
    wrq_len := wrq_len + 1;
    for part := 0 to 1 do
      if part < slots_of(op[c]) then
        named[named_len].slot := wd.name_ptr;
        named[named_len].index := first_data[c] + part;
        named_len := named_len + 1;
        wd.name_ptr := (wd.name_ptr + 1) % SLOTS;
      end;
    end;
  end;
end;

procedure pass_run(f: flit_t);
var
  m:         msg_t;
  credit:    msg_t;
  malformed: boolean;
begin
  assert f.epoch = rx.epoch "flit of an earlier session made good";
  assert f.index = rx.made_good + rx.run_count
    "acknowledgement skips or repeats a flit";
  rx.made_good := f.index + 1;

  undefine m;
  m.kind := ACK;
  m.count := rx.run_count + 1;
  m.upto := rx.made_good;
  m.epoch := rx.epoch;
  push_msg(m);

  -- The data flits of a malformed flit's run took no slot, so their
  -- credits are returned as the run passes. A staging entry is freed as
  -- its flit passes, also when the flit is malformed and its commands
  -- are dropped.
  undefine credit;
  credit.kind := CREDIT;
  credit.wr := 0;
  credit.cmd := 0;
  credit.epoch := rx.epoch;
  if rx.drop_data then
    credit.wr := rx.run_count;
  end;
  wd.committed := wd.used;

  alias c: script[f.index] do
    malformed := c.runlen != cmd_slots(c.cmd0) + cmd_slots(c.cmd1);
  end;
  if malformed then
    cover "malformed flit acknowledged" true;
    rx.proto_errs := rx.proto_errs + 1;
    rx.drop_data := true;
  else
    rx.drop_data := false;
    release(script[f.index].cmd0);
    release(script[f.index].cmd1);
  end;
  if has_cmd(f.index) then
    credit.cmd := 1;
  end;
  if credit.wr + credit.cmd > 0 then
    push_msg(credit);
  end;

  rx.expect := (rx.expect + 1) % MOD;
  rx.replay_seq := rx.expect;
  start_run(script[f.index].runlen);
end;

-- A data flit that finds no slot is not written, and its run fails at the
-- closing control flit.
procedure take_data(f: flit_t);
begin
  if !rx.drop_data then
    if wd.used = SLOTS then
      cover "overrun" true;
      rx.run_ok := false;
    else
      undefine wd.slot[(wd.head + wd.used) % SLOTS];
      wd.slot[(wd.head + wd.used) % SLOTS].index := f.index;
      wd.slot[(wd.head + wd.used) % SLOTS].epoch := f.epoch;
      wd.slot[(wd.head + wd.used) % SLOTS].bad := f.kind != DATA | f.corrupt;
      wd.used := wd.used + 1;
    end;
  end;

  if f.kind != DATA | f.corrupt then
    rx.run_ok := false;
  elsif rx.run_count = 0 then
    rx.run_first := f.index;
  elsif rx.run_ok then
    if rx.run_first + rx.run_count != f.index then
      rx.run_ok := false;
    end;
  end;
  rx.run_count := rx.run_count + 1;
  rx.left := rx.left - 1;
  rx.expect := (rx.expect + 1) % MOD;
end;

function crc_passes(f: flit_t): boolean;
begin
  if !rx.run_ok | f.kind != CONTROL | f.corrupt then
    return false;
  elsif script[f.index].prevrun != rx.run_count then
    return false;
  elsif rx.run_count = 0 then
    return true;
  else
    return rx.run_first + rx.run_count = f.index;
  end;
end;

procedure take_flit(f: flit_t);
begin
  -- replay flit, looked for at every flit boundary
  if f.kind = REPLAY & !f.corrupt then
    if f.index % MOD = rx.replay_seq & (!rx.restart | f.epoch = rx.epoch) then
      cover "replay inside a run" f.runlen > 0;
      cover "replay while no replay was awaited" !rx.discarding;
      rollback();
      rx.discarding := false;
      rx.restart := false;
      rx.expect := rx.replay_seq;
      start_run(f.runlen);
    elsif !rx.discarding then
      cover "replay flit with another number" true;
      rx.left := 0;
    end;
    return;
  end;

  if rx.discarding then
    return;
  end;

  if rx.left > 0 then
    take_data(f);
  elsif crc_passes(f) & f.index % MOD = rx.expect then
    pass_run(f);
  else
    fail_run();
  end;
end;

rule "receiver takes flit"
  link_len > 0 & back_len + 2 <= BACK
==>
var f: flit_t;
begin
  f := link[0];
  pop_flit();
  take_flit(f);
end;

rule "replay timeout"
  rx.discarding & !rx.restart & back_len < BACK
==>
begin
  send_req();
end;

-- --------------------------------------------------------------------------
-- Scheduler
-- --------------------------------------------------------------------------

rule "scheduler takes read"
  rdq_len > 0
==>
begin
  for i := 0 to CMDS - 2 do
    if i + 1 < rdq_len then
      rdq[i] := rdq[i + 1];
    end;
  end;
  rdq_len := rdq_len - 1;
  undefine rdq[rdq_len];
end;

rule "scheduler takes write"
  wrq_len > 0
==>
begin
  wd.ready := wd.ready + slots_of(op[wrq[0]]);
  for i := 0 to CMDS - 2 do
    if i + 1 < wrq_len then
      wrq[i] := wrq[i + 1];
    end;
  end;
  wrq_len := wrq_len - 1;
  undefine wrq[wrq_len];
end;

rule "scheduler takes write data"
  wd.committed > 0 & wd.ready > 0 & back_len < BACK
==>
var credit: msg_t;
begin
  alias s: wd.slot[wd.head] do
    assert named[0].slot = wd.head & !s.bad & s.epoch = rx.epoch &
           s.index = named[0].index
      "write data delivered to a slot that its command does not name";
  end;
  for i := 0 to MAXDATA - 2 do
    if i + 1 < named_len then
      named[i] := named[i + 1];
    end;
  end;
  named_len := named_len - 1;
  undefine named[named_len];
  undefine wd.slot[wd.head];
  wd.head := (wd.head + 1) % SLOTS;
  wd.used := wd.used - 1;
  wd.committed := wd.committed - 1;
  wd.ready := wd.ready - 1;

  undefine credit;
  credit.kind := CREDIT;
  credit.wr := 1;
  credit.cmd := 0;
  credit.epoch := rx.epoch;
  push_msg(credit);
end;

-- --------------------------------------------------------------------------
-- Reset
-- --------------------------------------------------------------------------

procedure rx_reset();
begin
  rx.restart := true;
  rx.discarding := true;
  rx.replay_seq := 0;
  rx.expect := 0;
  rx.drop_data := false;
  rx.made_good := 0;
  rx.proto_errs := 0;
  clear_run();

  undefine wd.slot;
  wd.head := 0;
  wd.used := 0;
  wd.committed := 0;
  wd.name_ptr := 0;
  wd.ready := 0;

  undefine rdq;
  rdq_len := 0;
  undefine wrq;
  wrq_len := 0;
  undefine named;
  named_len := 0;
  next_cmd := live_from(0);
end;

-- The receiver ignores the link for a guard time after a core reset, at
-- least one round trip, so no flit sent before the host saw the restart
-- can end it. The model keeps that as the epoch test in take_flit.
rule "core reset"
  resets < RESETS & back_len < BACK
==>
var m: msg_t;
begin
  resets := resets + 1;
  rx.epoch := rx.epoch + 1;
  rx_reset();
  undefine m;
  m.kind := RESTART;
  m.epoch := rx.epoch;
  push_msg(m);
end;

-- --------------------------------------------------------------------------
-- Start, end and properties
-- --------------------------------------------------------------------------

ruleset op0: op_t; op1: op_t; together: boolean; malformed: boolean do
  startstate "workload"
  begin
    assume !together | slots_of(op0) + slots_of(op1) <= MAXRUN;
    undefine script;
    undefine first_data;
    build(op0, op1, together, malformed);

    tx.epoch := 0;
    tx_restart();

    undefine link;
    link_len := 0;
    undefine back;
    back_len := 0;
    faults := 0;
    resets := 0;

    rx.epoch := 0;
    rx_reset();
  end;
end;

function settled(): boolean;
begin
  return tx.epoch = rx.epoch & tx.sent = total & tx.acked = total &
         !tx.replay_due & link_len = 0 & back_len = 0 &
         !rx.discarding & rdq_len = 0 & wrq_len = 0 & wd.used = 0 &
         next_cmd = CMDS & named_len = 0 &
         tx.wr_credits = SLOTS & tx.cmd_credits = ENTRIES;
end;

rule "idle"
  settled()
==>
begin
end;

invariant "host window"
  tx.sent - tx.acked <= WINDOW;

invariant "acknowledged flits were made good"
  tx.epoch = rx.epoch -> tx.acked <= rx.made_good;

invariant "every malformed flit counted once"
  settled() -> rx.proto_errs = (dropped[0] | dropped[1] ? 1 : 0);

liveness "link returns to new traffic"
  settled();
