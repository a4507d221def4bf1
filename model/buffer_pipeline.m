-- ==========================================================================
-- buffer_pipeline.m    Staging and write-data buffers, cycle by cycle
-- ==========================================================================
--
-- Left out of this model
--
--   Sequence numbers, acknowledgements and timeouts, which the message
--   model covers. Every replay flit names the right number, and every run
--   whose flits arrive unharmed passes. A corrupted replay flit is sent
--   only while the receiver discards.
--   The host answers a failed run at once (at most one more flit, then the
--   replay flit), and credits return in the cycle in which they are
--   strobed. Both are the hardest case for the buffers.
--   Malformed flits, overruns and the PHY side. Data flits carry a tag
--   instead of 512 bits, and the CRC is a flag per run.
--   The workload is four control flit shapes: no command, one read, one
--   128-byte write, and a read with a 64-byte write.

-- --------------------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------------------

const
  ENTRIES:  4;      -- staging entries, the host's command credits
  SLOTS:    4;      -- write-data slots, the host's write credits
  QUEUE:    1;      -- read and write queue depth
  MAXRUN:   2;
  TAGS:     8;      -- command numbers are counted modulo TAGS
  NAMED:    6;      -- slots named and not yet read

type
  entry_t:  0..ENTRIES-1;
  slot_t:   0..SLOTS-1;
  tag_t:    0..TAGS-1;
  run_t:    0..MAXRUN;
  part_t:   0..1;

  shape_t:  enum { EMPTY, READ, WRITE, PAIR };
  kind_t:   enum { CONTROL, DATA, REPLAY, JUNK };
  pos_t:    enum { P_DATA, P_CONTROL, P_DISCARD };

  input_t:  enum { IDLE, NEXT, CORRUPT, SEND_EMPTY, SEND_READ, SEND_WRITE,
                   SEND_PAIR, SEND_REPLAY, SEND_JUNK };

  flit_t: record
    kind:     kind_t;
    shape:    shape_t;        -- control flit
    tag:      tag_t;          -- control: first command; data: its command
    part:     part_t;         -- data flit
    runlen:   run_t;          -- replay flit
    corrupt:  boolean;
  end;

  entry_data_t: record
    tag:      tag_t;
    shape:    shape_t;
  end;

  slot_data_t: record
    tag:      tag_t;
    part:     part_t;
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
    tag:      tag_t;
    part:     part_t;
  end;

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  -- host
  h: record
    half:       part_t;
    flit:       flit_t;       -- flit whose word 1 is due
    shape:      shape_t;      -- last good control flit
    tag:        tag_t;
    pos:        run_t;        -- next data flit of its run
    paid:       run_t;        -- data flits of the run that took a credit
    nxt_valid:  boolean;      -- closing flit chosen
    nxt_shape:  shape_t;
    nxt_tag:    tag_t;
    nxt_paid:   boolean;
    disc:       boolean;      -- receiver discards until a replay flit
    bad:        boolean;      -- run holds a corrupted flit
    junk:       boolean;      -- a flit was sent after the failed one
    next_tag:   tag_t;
    wr_credits: 0..SLOTS;
    cmd_credits: 0..ENTRIES;
  end;

  -- flit assembly and check
  fr: record
    valid:      boolean;      -- word 0 taken, word 1 due
    typed:      boolean;
    pos:        pos_t;
    flit:       flit_t;
    has_entry:  boolean;
    entry:      entry_t;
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
  spec_rd: record
    valid:      boolean;
    entry:      entry_t;
  end;
  rr: record
    valid:      boolean;
    entry:      entry_t;
    data:       entry_data_t;
  end;

  -- unpacker and queues
  unp: record
    valid:      boolean;
    entry:      entry_t;
    data:       entry_data_t;
    next:       part_t;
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
  ready:      0..NAMED;       -- named by transferred write commands
  named:      array [0..NAMED-1] of name_t;
  named_len:  0..NAMED;
  wdr: record
    valid:      boolean;
    slot:       slot_t;
    beat:       part_t;
  end;

  released:   boolean;
  presented:  boolean;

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

function data_flit(s: shape_t; t: tag_t; p: run_t): flit_t;
var f: flit_t;
begin
  undefine f;
  f.kind := DATA;
  f.corrupt := false;
  if s = WRITE then
    f.tag := t;
    f.part := p;
  else
    f.tag := (t + 1) % TAGS;
    f.part := 0;
  end;
  return f;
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
  case IDLE:
    return true;
  case SEND_REPLAY:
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

-- Word 0 of a new flit. The host's view of the receiver is brought up to
-- date when word 1 goes out.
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
    h.junk := true;
  case NEXT:
    if !at_control() then
      if h.pos = h.paid then
        h.wr_credits := h.wr_credits - 1;
        h.paid := h.paid + 1;
      end;
      w := data_flit(h.shape, h.tag, h.pos);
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
    h.next_tag := (h.next_tag + cmds_of(s)) % TAGS;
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
      h.tag := h.nxt_tag;
      h.pos := 0;
      h.paid := 0;
      h.nxt_valid := false;
      undefine h.nxt_shape;
      undefine h.nxt_tag;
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
-- the commit pointer.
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

-- Flit type by count, one cycle after word 0.
procedure type_flit(var stage_write: boolean);
begin
  stage_write := false;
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
    stage_write := fr.flit.kind = CONTROL & cmds_of(fr.flit.shape) > 0;
  end;
end;

procedure stage_write_now();
var e: entry_t;
begin
  assert s_used < ENTRIES "staging overrun although the host kept its credits";
  e := (s_free + s_used) % ENTRIES;
  assert !s_held[e] & !s_spec[e] "staging entry written while owned";
  stage[e].tag := fr.flit.tag;
  stage[e].shape := fr.flit.shape;
  s_spec[e] := true;
  s_used := s_used + 1;
  fr.has_entry := true;
  fr.entry := e;
end;

procedure data_write_now(f: flit_t; freed: boolean);
var s: slot_t;
begin
  assert d_used < SLOTS & !(freed & d_used + 1 = SLOTS)
    "write-data overrun although the host kept its credits";
  s := (d_free + d_used) % SLOTS;
  assert !d_held[s] & !d_spec[s] "write-data slot written while owned";
  if f.kind = DATA then
    wdata[s].tag := f.tag;
    wdata[s].part := f.part;
    wdata[s].bad := f.corrupt;
  else
    wdata[s].tag := 0;
    wdata[s].part := 0;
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
      undefine c.runlen;
    end;
    if f.kind = CONTROL then
      left := runlen_of(f.shape);
    end;
    run_bad := false;
    if fr.has_entry then
      spec_rd.valid := true;
      spec_rd.entry := fr.entry;
    end;
  case P_DISCARD:
  end;
  chk1 := c;
end;

-- One command per cycle into its queue, the entry freed with its last.
procedure unpack(rd_full: boolean; wr_full: boolean);
var
  read:  boolean;
  num:   tag_t;
  last:  boolean;
begin
  if !unp.valid then
    return;
  end;
  read := unp.data.shape = READ | (unp.data.shape = PAIR & unp.next = 0);
  if (read & rd_full) | (!read & wr_full) then
    return;
  end;

  num := (unp.data.tag + unp.next) % TAGS;
  assert num = next_rel "command released out of order";
  next_rel := (next_rel + 1) % TAGS;
  released := true;

  if read then
    rdq_len := rdq_len + 1;
  else
    wrq_size[wrq_len] := runlen_of(unp.data.shape);
    wrq_len := wrq_len + 1;
    for p: part_t do
      if p < runlen_of(unp.data.shape) then
        assert named_len < NAMED "named slots overflow";
        named[named_len].slot := name_ptr;
        named[named_len].tag := num;
        named[named_len].part := p;
        named_len := named_len + 1;
        name_ptr := (name_ptr + 1) % SLOTS;
      end;
    end;
  end;

  last := unp.next + 1 = cmds_of(unp.data.shape);
  if last then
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

-- Both buffers are turned so that their free pointer is 0, and command
-- numbers so that the next one due is 0. This keeps one state for each
-- rotation, and changes no outcome.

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
  if fr.valid & fr.has_entry then
    fr.entry := (fr.entry + ENTRIES - 1) % ENTRIES;
  end;
  if spec_rd.valid then
    spec_rd.entry := (spec_rd.entry + ENTRIES - 1) % ENTRIES;
  end;
  if rr.valid then
    rr.entry := (rr.entry + ENTRIES - 1) % ENTRIES;
  end;
  if unp.valid then
    unp.entry := (unp.entry + ENTRIES - 1) % ENTRIES;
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
    wdr.slot := (wdr.slot + SLOTS - 1) % SLOTS;
  end;
  for n := 0 to NAMED - 1 do
    if n < named_len then
      named[n].slot := (named[n].slot + SLOTS - 1) % SLOTS;
    end;
  end;
  name_ptr := (name_ptr + SLOTS - 1) % SLOTS;
  d_free := 0;
end;

function back(t: tag_t): tag_t;
begin
  return (t + TAGS - 1) % TAGS;
end;

function has_tag(f: flit_t): boolean;
begin
  return f.kind = CONTROL | f.kind = DATA;
end;

procedure turn_tags();
begin
  h.tag := back(h.tag);
  h.next_tag := back(h.next_tag);
  if h.nxt_valid then
    h.nxt_tag := back(h.nxt_tag);
  end;
  if h.half = 1 then
    if has_tag(h.flit) then
      h.flit.tag := back(h.flit.tag);
    end;
  end;
  if fr.valid then
    if has_tag(fr.flit) then
      fr.flit.tag := back(fr.flit.tag);
    end;
  end;
  for e := 0 to ENTRIES - 1 do
    if e < s_used then
      stage[e].tag := back(stage[e].tag);
    end;
  end;
  if rr.valid then
    rr.data.tag := back(rr.data.tag);
  end;
  if unp.valid then
    unp.data.tag := back(unp.data.tag);
  end;
  for s := 0 to SLOTS - 1 do
    if s < d_used then
      if !wdata[s].bad then
        wdata[s].tag := back(wdata[s].tag);
      end;
    end;
  end;
  for n := 0 to NAMED - 1 do
    if n < named_len then
      named[n].tag := back(named[n].tag);
    end;
  end;
  next_rel := 0;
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
end;

-- --------------------------------------------------------------------------
-- Clock cycle
-- --------------------------------------------------------------------------

procedure cycle(i: input_t; cmd_ready: boolean; wd_ready: boolean);
var
  word:         flit_t;
  have_word:    boolean;
  word_half:    part_t;
  stage_write:  boolean;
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
  old_dcomm:    0..SLOTS;
  old_ready:    0..NAMED;
  old_wdr:      boolean;
  target:       entry_t;
  offset:       0..1;
  s:            slot_t;
  q:            0..QUEUE;
  slot_freed:   boolean;
begin
  released := false;
  slot_freed := false;
  presented := false;

  -- registered values that this cycle's decisions read
  old_rr := rr.valid;
  old_unp := unp.valid;
  old_comm := s_comm;
  old_s_free := s_free;
  old_ready := ready;
  old_wdr := wdr.valid;
  rd_full := rdq_len = QUEUE;
  wr_full := wrq_len = QUEUE;

  -- host word
  have_word := false;
  word_half := h.half;
  if i != IDLE then
    have_word := true;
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
      presented := true;
      slot_freed := true;
      undefine wdr;
      wdr.valid := false;
    end;
  end;

  -- CRC result, then the flit typed one cycle after its word 0
  old_dcomm := d_comm;
  check_result();
  chk2 := chk1;
  undefine chk1;
  chk1.valid := false;
  type_flit(stage_write);

  -- incoming word
  data_write := false;
  if have_word then
    if word_half = 0 then
      assert !fr.valid "word 0 while a flit is open";
      undefine fr;
      fr.valid := true;
      fr.typed := false;
      fr.flit := word;
      fr.has_entry := false;
    else
      assert fr.valid & fr.typed "word 1 before its flit is typed";
    end;
  end;

  -- staging port: the write of a control flit, its speculative read one
  -- cycle after word 1, and backlog reads when the port is free
  stage_read := spec_rd.valid;
  if stage_read then
    read_entry := spec_rd.entry;
    spec_rd.valid := false;
    undefine spec_rd.entry;
  end;
  if stage_write then
    stage_write_now();
  end;

  if old_unp then
    offset := 1;
  else
    offset := 0;
  end;
  target := (old_s_free + offset) % ENTRIES;
  backlog := !stage_write & !stage_read & !old_rr & old_comm > offset;
  if backlog then
    read_entry := target;
  end;
  assert !(stage_write & (stage_read | backlog)) "staging port read and written in one cycle";

  -- word 1 after the staging port, so its speculative read is next cycle
  if have_word & word_half = 1 then
    take_word1(word, data_write);
    if data_write & (d_used = SLOTS | (slot_freed & d_used + 1 = SLOTS)) & chk1.valid then
      -- A replay flit in place of a data flit finds no slot when the host
      -- has spent its credits. Its overrun is decided by its own CRC
      -- result, which accepts it.
      data_write := false;
    end;
    if data_write then
      data_write_now(word, slot_freed);
    end;
    undefine fr;
    fr.valid := false;
  end;

  -- unpacker: release, then load from the read register
  unpack(rd_full, wr_full);
  if rr.valid & !unp.valid then
    if rr.entry = s_free & s_comm > 0 then
      assert s_held[rr.entry] "unpacker loads an entry that is not committed";
      unp.valid := true;
      unp.entry := rr.entry;
      unp.data := rr.data;
      unp.next := 0;
    end;
  end;
  undefine rr;
  rr.valid := false;
  if stage_read | backlog then
    rr.valid := true;
    rr.entry := read_entry;
    rr.data := stage[read_entry];
  end;

  -- write-data port: a slot is read when the port is free, committed and
  -- named by a transferred write command
  data_read := !data_write & !old_wdr & d_read < old_dcomm & old_ready > 0;
  assert !(data_write & data_read) "write-data port read and written in one cycle";
  if data_read then
    s := (d_free + d_read) % SLOTS;
    assert named_len > 0 "slot read before its write command";
    assert d_held[s] "slot read before its run passed";
    assert named[0].slot = s & !wdata[s].bad & wdata[s].tag = named[0].tag &
           wdata[s].part = named[0].part
      "slot data differ from what its write command names";
    for n := 0 to NAMED - 2 do
      if n + 1 < named_len then
        named[n] := named[n + 1];
      end;
    end;
    named_len := named_len - 1;
    undefine named[named_len];
    ready := ready - 1;
    d_read := d_read + 1;
    wdr.valid := true;
    wdr.slot := s;
    wdr.beat := 0;
  end;

  normalize();
end;

ruleset i: input_t; cmd_ready: boolean; wd_ready: boolean do
  rule "cycle"
    allowed(i)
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
  h.tag := 0;
  h.pos := 0;
  h.paid := 0;
  h.nxt_valid := false;
  h.nxt_paid := false;
  h.disc := false;
  h.bad := false;
  h.junk := false;
  h.next_tag := 0;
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
  undefine spec_rd;
  spec_rd.valid := false;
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
  ready := 0;
  undefine named;
  named_len := 0;
  undefine wdr;
  wdr.valid := false;

  released := false;
  presented := false;
end;

invariant "host credits never exceed free places"
  h.cmd_credits + s_comm <= ENTRIES & h.wr_credits + d_comm <= SLOTS;

liveness "commands keep being released"
  released;

liveness "write data keep being presented"
  presented;
