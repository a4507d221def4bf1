-- ==========================================================================
-- buffer_pipeline.m    Staging and write-data buffers, cycle by cycle
-- ==========================================================================
--
-- Left out of this model
--
--   Sequence numbers, acknowledgements and timeouts, which the message
--   model covers. Every replay flit names the right number, and a run
--   passes when none of its flits was corrupted.
--   The host answers a failed run at once (at most one more flit, then the
--   replay flit), and credits come back in the cycle in which they are
--   strobed. Both are the hardest case for the buffers.
--   Malformed flits, overruns other than the one noted at the write-data
--   write, the PHY FIFO and the CRC itself. A data flit carries its number
--   in the host's data order instead of 512 bits.
--   The workload is made of four control flit shapes: no command, one
--   read, one 128-byte write, and a read followed by a 64-byte write.
--   The read and write queues are one entry deep and share one ready.

-- --------------------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------------------

const
  ENTRIES:  4;      -- staging entries, the host's command credits
  SLOTS:    3;      -- write-data slots, the host's write credits
  QUEUE:    1;      -- read and write queue depth
  MAXRUN:   2;
  TAGS:     8;      -- command numbers, modulo
  NUMS:     8;      -- data flit numbers, modulo
  NAMED:    SLOTS + MAXRUN;   -- slots named and not yet read

type
  entry_t:  0..ENTRIES-1;
  slot_t:   0..SLOTS-1;
  tag_t:    0..TAGS-1;
  num_t:    0..NUMS-1;
  run_t:    0..MAXRUN;
  bit_t:    0..1;

  shape_t:  enum { EMPTY, READ, WRITE, PAIR };
  kind_t:   enum { CONTROL, DATA, REPLAY, JUNK };
  pos_t:    enum { P_DATA, P_CONTROL, P_DISCARD };

  input_t:  enum { IDLE, NEXT, CORRUPT, SEND_EMPTY, SEND_READ, SEND_WRITE,
                   SEND_PAIR, SEND_REPLAY, SEND_JUNK };

  flit_t: record
    kind:     kind_t;
    shape:    shape_t;        -- control flit
    tag:      tag_t;          -- control flit, number of its first command
    num:      num_t;          -- data flit
    runlen:   run_t;          -- replay flit
    corrupt:  boolean;
  end;

  entry_data_t: record
    tag:      tag_t;
    shape:    shape_t;
  end;

  slot_data_t: record
    num:      num_t;
    bad:      boolean;
  end;

  check_t: record
    valid:    boolean;
    replay:   boolean;
    ok:       boolean;
    runlen:   run_t;
  end;

  name_t: record
    slot:     slot_t;
    num:      num_t;
  end;

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  -- host
  h: record
    half:        bit_t;
    flit:        flit_t;      -- flit whose word 1 is due
    shape:       shape_t;     -- last good control flit
    num:         num_t;       -- its first data flit
    pos:         run_t;       -- next data flit of its run
    paid:        run_t;       -- data flits of the run that took a credit
    nxt_valid:   boolean;     -- closing flit chosen
    nxt_shape:   shape_t;
    nxt_tag:     tag_t;
    nxt_num:     num_t;
    nxt_paid:    boolean;
    disc:        boolean;     -- receiver discards until a replay flit
    bad:         boolean;     -- run holds a corrupted flit
    junk:        boolean;     -- a flit went out after the failed one
    next_tag:    tag_t;
    next_num:    num_t;
    wr_credits:  0..SLOTS;
    cmd_credits: 0..ENTRIES;
  end;

  -- flit assembly and check
  fr: record
    valid:       boolean;     -- word 0 taken, word 1 due
    typed:       boolean;
    pos:         pos_t;
    flit:        flit_t;
    staged:      boolean;     -- takes a staging entry
  end;
  left:       run_t;
  disc:       boolean;
  run_bad:    boolean;
  chk1:       check_t;
  chk2:       check_t;

  -- staging buffer
  stage:      array [entry_t] of entry_data_t;
  s_free:     entry_t;
  s_used:     0..ENTRIES;     -- allocated, counted from s_free
  s_comm:     0..ENTRIES;     -- committed, counted from s_free
  s_spec:     array [entry_t] of boolean;
  s_held:     array [entry_t] of boolean;
  stage_due: record            -- staging write of the next cycle
    valid:       boolean;
    data:        entry_data_t;
  end;
  last_entry: entry_t;        -- written last, read speculatively
  spec_a:     boolean;        -- speculative read in two cycles
  spec_b:     boolean;        -- speculative read in the next cycle
  rr: record
    valid:       boolean;
    entry:       entry_t;
    data:        entry_data_t;
  end;

  -- unpacker and queues
  unp: record
    valid:       boolean;
    entry:       entry_t;
    data:        entry_data_t;
    next:        bit_t;
  end;
  rdq_len:    0..QUEUE;
  wrq_len:    0..QUEUE;
  wrq_size:   array [0..QUEUE-1] of run_t;
  next_rel:   tag_t;

  -- write-data buffer
  wdata:      array [slot_t] of slot_data_t;
  d_free:     slot_t;
  d_used:     0..SLOTS;
  d_comm:     0..SLOTS;
  d_read:     0..SLOTS;       -- read for the scheduler, counted from d_free
  d_spec:     array [slot_t] of boolean;
  d_held:     array [slot_t] of boolean;
  name_ptr:   slot_t;
  name_num:   num_t;
  ready:      0..NAMED;       -- named by transferred write commands
  named:      array [0..NAMED-1] of name_t;
  named_len:  0..NAMED;
  next_num:   num_t;          -- data flit due at the next slot read
  wdr: record
    valid:       boolean;
    slot:        slot_t;
    beat:        bit_t;
  end;

-- --------------------------------------------------------------------------
-- Shapes
-- --------------------------------------------------------------------------

function runlen_of(s: shape_t): run_t;
begin
  switch s
  case WRITE: return 2;
  case PAIR:  return 1;
  else        return 0;
  end;
end;

function cmds_of(s: shape_t): 0..2;
begin
  switch s
  case EMPTY: return 0;
  case PAIR:  return 2;
  else        return 1;
  end;
end;

-- --------------------------------------------------------------------------
-- Host
-- --------------------------------------------------------------------------

function at_control(): boolean;
begin
  return h.pos = runlen_of(h.shape);
end;

function allowed(i: input_t): boolean;
begin
  if h.half = 1 then
    switch i
    case IDLE, NEXT:
      return true;
    case CORRUPT:
      return h.flit.kind = DATA | h.flit.kind = CONTROL |
             (h.flit.kind = REPLAY & h.disc);
    else
      return false;
    end;
  end;

  switch i
  case IDLE, SEND_REPLAY:
    return true;
  case SEND_JUNK:
    return h.disc & !h.junk;
  case NEXT:
    if h.disc then
      return false;
    elsif !at_control() then
      return h.pos < h.paid | h.wr_credits > 0;
    elsif h.nxt_valid then
      return h.nxt_paid | cmds_of(h.nxt_shape) = 0 | h.cmd_credits > 0;
    else
      return false;
    end;
  case SEND_EMPTY:
    return !h.disc & at_control() & !h.nxt_valid;
  case SEND_READ, SEND_WRITE, SEND_PAIR:
    return !h.disc & at_control() & !h.nxt_valid & h.cmd_credits > 0;
  else
    return false;
  end;
end;

-- Word 0 of a new flit. The host's view of the receiver moves on when
-- word 1 goes out.
procedure host_word0(i: input_t; var w: flit_t);
var s: shape_t;
begin
  undefine w;
  switch i
  case SEND_REPLAY:
    w.kind := REPLAY;
    w.runlen := runlen_of(h.shape);
  case SEND_JUNK:
    w.kind := JUNK;
    w.shape := READ;
    w.tag := h.next_tag;
    h.junk := true;
  case NEXT:
    if !at_control() then
      if h.pos = h.paid then
        h.wr_credits := h.wr_credits - 1;
        h.paid := h.paid + 1;
      end;
      w.kind := DATA;
      w.num := (h.num + h.pos) % NUMS;
    else
      if !h.nxt_paid & cmds_of(h.nxt_shape) > 0 then
        h.cmd_credits := h.cmd_credits - 1;
        h.nxt_paid := true;
      end;
      w.kind := CONTROL;
      w.shape := h.nxt_shape;
      w.tag := h.nxt_tag;
    end;
  else
    switch i
    case SEND_READ:  s := READ;
    case SEND_WRITE: s := WRITE;
    case SEND_PAIR:  s := PAIR;
    else             s := EMPTY;
    end;
    h.nxt_valid := true;
    h.nxt_shape := s;
    h.nxt_tag := h.next_tag;
    h.nxt_num := h.next_num;
    h.next_tag := (h.next_tag + cmds_of(s)) % TAGS;
    h.next_num := (h.next_num + runlen_of(s)) % NUMS;
    h.nxt_paid := cmds_of(s) > 0;
    if h.nxt_paid then
      h.cmd_credits := h.cmd_credits - 1;
    end;
    w.kind := CONTROL;
    w.shape := s;
    w.tag := h.nxt_tag;
  end;
  w.corrupt := false;
  h.flit := w;
  h.half := 1;
end;

procedure host_word1(corrupt: boolean);
begin
  h.flit.corrupt := corrupt;
  switch h.flit.kind
  case DATA:
    h.pos := h.pos + 1;
    if corrupt then
      h.bad := true;
    end;
  case CONTROL:
    if corrupt | h.bad then
      h.disc := true;
      h.junk := false;
    else
      h.shape := h.nxt_shape;
      h.num := h.nxt_num;
      h.pos := 0;
      h.paid := 0;
      h.nxt_valid := false;
      undefine h.nxt_shape;
      undefine h.nxt_tag;
      undefine h.nxt_num;
      h.nxt_paid := false;
    end;
  case REPLAY:
    if !corrupt then
      h.disc := false;
      h.bad := false;
      h.junk := false;
      h.pos := 0;
    end;
  case JUNK:
  end;
  h.half := 0;
end;

-- --------------------------------------------------------------------------
-- Receiver steps
-- --------------------------------------------------------------------------

procedure rollback();
begin
  while s_used > s_comm do
    s_used := s_used - 1;
    undefine stage[(s_free + s_used) % ENTRIES];
  end;
  while d_used > d_comm do
    d_used := d_used - 1;
    undefine wdata[(d_free + d_used) % SLOTS];
  end;
  for e: entry_t do
    s_spec[e] := false;
  end;
  for s: slot_t do
    d_spec[s] := false;
  end;
end;

-- CRC result of the flit whose word 1 came two cycles ago. It acts before
-- the writes of this cycle, so a write in the cycle of a rollback lands on
-- the commit pointer, and a write in the cycle of a failure is dropped.
procedure check_result();
begin
  if !chk2.valid then
    return;
  end;
  if chk2.replay then
    rollback();
    disc := false;
    left := chk2.runlen;
    run_bad := false;
  elsif chk2.ok then
    s_comm := s_used;
    d_comm := d_used;
    for e: entry_t do
      if s_spec[e] then
        s_held[e] := true;
        s_spec[e] := false;
      end;
    end;
    for s: slot_t do
      if d_spec[s] then
        d_held[s] := true;
        d_spec[s] := false;
      end;
    end;
  else
    rollback();
    disc := true;
  end;
end;

-- Flit type by count, one cycle after word 0. A control flit with a
-- command is written to the staging buffer one cycle later.
procedure type_flit();
begin
  if !fr.valid | fr.typed then
    return;
  end;
  fr.typed := true;
  if disc then
    fr.pos := P_DISCARD;
  elsif left > 0 then
    fr.pos := P_DATA;
    left := left - 1;
  else
    fr.pos := P_CONTROL;
    if (fr.flit.kind = CONTROL | fr.flit.kind = JUNK) &
       cmds_of(fr.flit.shape) > 0 then
      fr.staged := true;
      stage_due.valid := true;
      stage_due.data.tag := fr.flit.tag;
      stage_due.data.shape := fr.flit.shape;
    end;
  end;
end;

procedure stage_write_now(d: entry_data_t);
var e: entry_t;
begin
  assert s_used < ENTRIES "staging overrun although the host kept its credits";
  e := (s_free + s_used) % ENTRIES;
  assert !s_held[e] & !s_spec[e] "staging entry written while owned";
  stage[e] := d;
  s_spec[e] := true;
  s_used := s_used + 1;
  last_entry := e;
end;

procedure data_write_now(f: flit_t; freed: boolean);
var s: slot_t;
begin
  assert d_used < SLOTS & !(freed & d_used + 1 = SLOTS)
    "write-data overrun although the host kept its credits";
  s := (d_free + d_used) % SLOTS;
  assert !d_held[s] & !d_spec[s] "write-data slot written while owned";
  if f.kind = DATA then
    wdata[s].num := f.num;
    wdata[s].bad := f.corrupt;
  else
    wdata[s].num := 0;
    wdata[s].bad := true;
  end;
  d_spec[s] := true;
  d_used := d_used + 1;
end;

-- Word 1: the flit is complete.
procedure take_word1(f: flit_t; var data_write: boolean);
var c: check_t;
begin
  data_write := false;
  undefine c;
  c.valid := false;

  if f.kind = REPLAY & !f.corrupt then
    c.valid := true;
    c.replay := true;
    c.ok := true;
    c.runlen := f.runlen;
  end;

  switch fr.pos
  case P_DATA:
    data_write := true;
    run_bad := run_bad | f.kind != DATA | f.corrupt;
  case P_CONTROL:
    if !c.valid then
      c.valid := true;
      c.replay := false;
      c.ok := !run_bad & f.kind = CONTROL & !f.corrupt;
    end;
    if f.kind = CONTROL then
      left := runlen_of(f.shape);
    end;
    run_bad := false;
    spec_a := fr.staged;
  case P_DISCARD:
  end;
  chk1 := c;
end;

-- One command per cycle into its queue, the entry freed with its last.
procedure unpack(rd_full: boolean; wr_full: boolean);
var
  read:  boolean;
  tag:   tag_t;
begin
  if !unp.valid then
    return;
  end;
  read := unp.data.shape = READ | (unp.data.shape = PAIR & unp.next = 0);
  if (read & rd_full) | (!read & wr_full) then
    return;
  end;

  tag := (unp.data.tag + unp.next) % TAGS;
  assert tag = next_rel "command released out of order";
  next_rel := (next_rel + 1) % TAGS;

  if read then
    rdq_len := rdq_len + 1;
  else
    wrq_size[wrq_len] := runlen_of(unp.data.shape);
    wrq_len := wrq_len + 1;
    for p: bit_t do
      if p < runlen_of(unp.data.shape) then
        assert named_len < NAMED "named slots overflow";
        named[named_len].slot := name_ptr;
        named[named_len].num := name_num;
        named_len := named_len + 1;
        name_ptr := (name_ptr + 1) % SLOTS;
        name_num := (name_num + 1) % NUMS;
      end;
    end;
  end;

  if unp.next + 1 = cmds_of(unp.data.shape) then
    s_held[unp.entry] := false;
    undefine stage[unp.entry];
    s_free := (s_free + 1) % ENTRIES;
    s_used := s_used - 1;
    s_comm := s_comm - 1;
    h.cmd_credits := h.cmd_credits + 1;
    undefine unp;
    unp.valid := false;
  else
    unp.next := unp.next + 1;
  end;
end;

-- --------------------------------------------------------------------------
-- Canonical form
-- --------------------------------------------------------------------------

-- Both buffers are turned so that their free pointer is 0, and command and
-- data numbers so that the next ones due are 0. Each rotation of a state
-- is then stored once, and no outcome changes.

function prev_entry(e: entry_t): entry_t;
begin
  return (e + ENTRIES - 1) % ENTRIES;
end;

function prev_slot(s: slot_t): slot_t;
begin
  return (s + SLOTS - 1) % SLOTS;
end;

function prev_tag(t: tag_t): tag_t;
begin
  return (t + TAGS - 1) % TAGS;
end;

function prev_num(n: num_t): num_t;
begin
  return (n + NUMS - 1) % NUMS;
end;

procedure turn_entries();
var
  first: entry_data_t;
  spec:  boolean;
  held:  boolean;
begin
  first := stage[0];
  spec := s_spec[0];
  held := s_held[0];
  for e := 0 to ENTRIES - 2 do
    stage[e] := stage[e + 1];
    s_spec[e] := s_spec[e + 1];
    s_held[e] := s_held[e + 1];
  end;
  stage[ENTRIES - 1] := first;
  s_spec[ENTRIES - 1] := spec;
  s_held[ENTRIES - 1] := held;
  if !isundefined(last_entry) then
    last_entry := prev_entry(last_entry);
  end;
  if rr.valid then
    rr.entry := prev_entry(rr.entry);
  end;
  if unp.valid then
    unp.entry := prev_entry(unp.entry);
  end;
  s_free := 0;
end;

procedure turn_slots();
var
  first: slot_data_t;
  spec:  boolean;
  held:  boolean;
begin
  first := wdata[0];
  spec := d_spec[0];
  held := d_held[0];
  for s := 0 to SLOTS - 2 do
    wdata[s] := wdata[s + 1];
    d_spec[s] := d_spec[s + 1];
    d_held[s] := d_held[s + 1];
  end;
  wdata[SLOTS - 1] := first;
  d_spec[SLOTS - 1] := spec;
  d_held[SLOTS - 1] := held;
  if wdr.valid then
    wdr.slot := prev_slot(wdr.slot);
  end;
  for n := 0 to NAMED - 1 do
    if n < named_len then
      named[n].slot := prev_slot(named[n].slot);
    end;
  end;
  name_ptr := prev_slot(name_ptr);
  d_free := 0;
end;

procedure turn_tags();
begin
  h.next_tag := prev_tag(h.next_tag);
  if h.nxt_valid then
    h.nxt_tag := prev_tag(h.nxt_tag);
  end;
  if h.half = 1 & (h.flit.kind = CONTROL | h.flit.kind = JUNK) then
    h.flit.tag := prev_tag(h.flit.tag);
  end;
  if fr.valid & (fr.flit.kind = CONTROL | fr.flit.kind = JUNK) then
    fr.flit.tag := prev_tag(fr.flit.tag);
  end;
  if stage_due.valid then
    stage_due.data.tag := prev_tag(stage_due.data.tag);
  end;
  for e := 0 to ENTRIES - 1 do
    if e < s_used then
      stage[e].tag := prev_tag(stage[e].tag);
    end;
  end;
  if rr.valid then
    rr.data.tag := prev_tag(rr.data.tag);
  end;
  if unp.valid then
    unp.data.tag := prev_tag(unp.data.tag);
  end;
  next_rel := 0;
end;

procedure turn_nums();
begin
  h.num := prev_num(h.num);
  h.next_num := prev_num(h.next_num);
  if h.nxt_valid then
    h.nxt_num := prev_num(h.nxt_num);
  end;
  if h.half = 1 & h.flit.kind = DATA then
    h.flit.num := prev_num(h.flit.num);
  end;
  if fr.valid & fr.flit.kind = DATA then
    fr.flit.num := prev_num(fr.flit.num);
  end;
  for s := 0 to SLOTS - 1 do
    if s < d_used then
      if !wdata[s].bad then
        wdata[s].num := prev_num(wdata[s].num);
      end;
    end;
  end;
  for n := 0 to NAMED - 1 do
    if n < named_len then
      named[n].num := prev_num(named[n].num);
    end;
  end;
  name_num := prev_num(name_num);
  next_num := 0;
end;

procedure normalize();
begin
  if s_free != 0 then
    turn_entries();
  end;
  if d_free != 0 then
    turn_slots();
  end;
  if next_rel != 0 then
    turn_tags();
  end;
  if next_num != 0 then
    turn_nums();
  end;
end;

-- --------------------------------------------------------------------------
-- Clock cycle
-- --------------------------------------------------------------------------

procedure cycle(i: input_t; cmd_ready: boolean; wd_ready: boolean);
var
  word:         flit_t;
  have_word:    boolean;
  word_half:    bit_t;
  stage_write:  boolean;
  write_data:   entry_data_t;
  read_data:    entry_data_t;
  stage_read:   boolean;
  backlog:      boolean;
  data_write:   boolean;
  data_read:    boolean;
  read_entry:   entry_t;
  rd_full:      boolean;
  wr_full:      boolean;
  old_rr:       boolean;
  old_unp:      boolean;
  old_comm:     0..ENTRIES;
  old_s_free:   entry_t;
  old_d_comm:   0..SLOTS;
  old_ready:    0..NAMED;
  old_wdr:      boolean;
  slot_freed:   boolean;
  accepted:     boolean;
  offset:       bit_t;
  s:            slot_t;
  q:            0..QUEUE;
begin
  -- registered values that this cycle's decisions read
  old_rr := rr.valid;
  old_unp := unp.valid;
  old_comm := s_comm;
  old_s_free := s_free;
  old_ready := ready;
  old_wdr := wdr.valid;
  rd_full := rdq_len = QUEUE;
  wr_full := wrq_len = QUEUE;
  slot_freed := false;
  data_write := false;

  -- staging port: the write two cycles after word 0, the speculative read
  -- two cycles after word 1, and backlog reads when the port is free. The
  -- read takes the macro's content before anything else in the cycle.
  stage_write := stage_due.valid;
  write_data := stage_due.data;
  undefine stage_due;
  stage_due.valid := false;

  stage_read := spec_b;
  spec_b := spec_a;
  spec_a := false;
  if stage_read then
    read_entry := last_entry;
    undefine last_entry;
  end;

  if old_unp then
    offset := 1;
  else
    offset := 0;
  end;
  backlog := !stage_write & !stage_read & !old_rr & old_comm > offset;
  cover "backlog read waits for a write"
    stage_write & !stage_read & !old_rr & old_comm > offset;
  if backlog then
    read_entry := (old_s_free + offset) % ENTRIES;
  end;
  assert !(stage_write & (stage_read | backlog))
    "staging port read and written in one cycle";
  if stage_read | backlog then
    read_data := stage[read_entry];
  end;

  -- host word
  have_word := i != IDLE;
  word_half := h.half;
  if have_word then
    if h.half = 0 then
      host_word0(i, word);
    else
      host_word1(i = CORRUPT);
      word := h.flit;
    end;
  end;

  -- scheduler transfers
  if cmd_ready & rdq_len > 0 then
    rdq_len := rdq_len - 1;
  end;
  if cmd_ready & wrq_len > 0 then
    ready := ready + wrq_size[0];
    q := 0;
    while q + 1 < wrq_len do
      wrq_size[q] := wrq_size[q + 1];
      q := q + 1;
    end;
    wrq_len := wrq_len - 1;
    undefine wrq_size[wrq_len];
  end;
  if wd_ready & wdr.valid then
    if wdr.beat = 0 then
      wdr.beat := 1;
    else
      d_held[wdr.slot] := false;
      undefine wdata[wdr.slot];
      d_free := (d_free + 1) % SLOTS;
      d_used := d_used - 1;
      d_comm := d_comm - 1;
      d_read := d_read - 1;
      h.wr_credits := h.wr_credits + 1;
      slot_freed := true;
      undefine wdr;
      wdr.valid := false;
    end;
  end;

  -- CRC result, then the flit typed one cycle after its word 0
  old_d_comm := d_comm;
  accepted := chk2.valid & chk2.replay;
  assert !(stage_write & chk2.valid & (chk2.replay | !chk2.ok))
    "staging write in the cycle of a rollback";
  check_result();
  chk2 := chk1;
  undefine chk1;
  chk1.valid := false;
  type_flit();

  if have_word & word_half = 0 then
    assert !fr.valid "word 0 while a flit is open";
    undefine fr;
    fr.valid := true;
    fr.typed := false;
    fr.flit := word;
    fr.staged := false;
  end;
  if stage_write then
    stage_write_now(write_data);
  end;

  -- word 1, the data write and the start of the CRC check
  if have_word & word_half = 1 then
    assert fr.valid & fr.typed "word 1 before its flit is typed";
    take_word1(word, data_write);
    if data_write & chk1.valid &
       (d_used = SLOTS | (slot_freed & d_used + 1 = SLOTS)) then
      -- A replay flit sent in place of a data flit finds no slot once the
      -- host has spent its credits. Its own CRC result accepts it two
      -- cycles later, so it does not count as an overrun.
      cover "replay flit finds no slot" true;
      data_write := false;
    end;
    if data_write then
      cover "data write on the commit pointer of a replay" accepted;
      data_write_now(word, slot_freed);
    end;
    undefine fr;
    fr.valid := false;
  end;

  -- unpacker: release, then load from the read register
  unpack(rd_full, wr_full);
  if rr.valid & !unp.valid & rr.entry = s_free & s_comm > 0 then
    assert s_held[rr.entry] "unpacker loads an entry that is not committed";
    cover "unpacker loads as its last command leaves" old_unp;
    unp.valid := true;
    unp.entry := rr.entry;
    unp.data := rr.data;
    unp.next := 0;
  end;
  undefine rr;
  rr.valid := false;
  if stage_read | backlog then
    rr.valid := true;
    rr.entry := read_entry;
    rr.data := read_data;
  end;

  -- write-data port: a slot is read when the port is free, after its run
  -- passed and its write command was transferred
  data_read := !data_write & !old_wdr & d_read < old_d_comm & old_ready > 0;
  assert !(data_write & data_read)
    "write-data port read and written in one cycle";
  if data_read then
    s := (d_free + d_read) % SLOTS;
    assert old_ready > 0 & named_len > 0 "slot read before its write command";
    assert d_held[s] "slot read before its run passed";
    assert named[0].slot = s & !wdata[s].bad & wdata[s].num = next_num
      "slot data differ from what its write command names";
    for n := 0 to NAMED - 2 do
      if n + 1 < named_len then
        named[n] := named[n + 1];
      end;
    end;
    named_len := named_len - 1;
    undefine named[named_len];
    next_num := (next_num + 1) % NUMS;
    ready := ready - 1;
    d_read := d_read + 1;
    wdr.valid := true;
    wdr.slot := s;
    wdr.beat := 0;
  end;

  normalize();
end;

-- A ready with nothing to take changes nothing, so it is tried only as 1.
ruleset i: input_t; cmd_ready: boolean; wd_ready: boolean do
  rule "cycle"
    allowed(i) & (cmd_ready | rdq_len > 0 | wrq_len > 0) &
    (wd_ready | wdr.valid)
  ==>
  begin
    cycle(i, cmd_ready, wd_ready);
  end;
end;

-- --------------------------------------------------------------------------
-- Start and properties
-- --------------------------------------------------------------------------

startstate "after reset"
begin
  undefine h;
  h.half := 0;
  h.shape := EMPTY;
  h.num := 0;
  h.pos := 0;
  h.paid := 0;
  h.nxt_valid := false;
  h.nxt_paid := false;
  h.disc := false;
  h.bad := false;
  h.junk := false;
  h.next_tag := 0;
  h.next_num := 0;
  h.wr_credits := SLOTS;
  h.cmd_credits := ENTRIES;

  undefine fr;
  fr.valid := false;
  left := 0;
  disc := false;
  run_bad := false;
  undefine chk1;
  chk1.valid := false;
  undefine chk2;
  chk2.valid := false;

  undefine stage;
  s_free := 0;
  s_used := 0;
  s_comm := 0;
  for e: entry_t do
    s_spec[e] := false;
    s_held[e] := false;
  end;
  undefine stage_due;
  stage_due.valid := false;
  undefine last_entry;
  spec_a := false;
  spec_b := false;
  undefine rr;
  rr.valid := false;

  undefine unp;
  unp.valid := false;
  rdq_len := 0;
  wrq_len := 0;
  undefine wrq_size;
  next_rel := 0;

  undefine wdata;
  d_free := 0;
  d_used := 0;
  d_comm := 0;
  d_read := 0;
  for s: slot_t do
    d_spec[s] := false;
    d_held[s] := false;
  end;
  name_ptr := 0;
  name_num := 0;
  ready := 0;
  undefine named;
  named_len := 0;
  next_num := 0;
  undefine wdr;
  wdr.valid := false;
end;

invariant "host credits never exceed free places"
  h.cmd_credits + s_comm <= ENTRIES & h.wr_credits + d_comm <= SLOTS;

function drained(): boolean;
begin
  return s_used = 0 & d_used = 0 & !unp.valid & rdq_len = 0 & wrq_len = 0 &
         !wdr.valid & named_len = 0 & !fr.valid & !h.disc &
         h.cmd_credits = ENTRIES & h.wr_credits = SLOTS;
end;

liveness "buffers drain"
  drained();
