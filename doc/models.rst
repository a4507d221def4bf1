====================================
Gianfar-DLRX protocol model report
====================================

Two Murphi models check the link protocol and the buffer pipeline of
``dlrx`` against the Gianfar-DLRX interface specification. The message model
follows flits, acknowledgements, replay requests and credits between the
host and the receiver, one message at a time. The pipeline model follows the
staging buffer and the write-data buffer clock cycle by clock cycle. Both are
checked exhaustively by the explicit-state model checker Rumur (Debian
package ``rumur``, version 2025.02.02).

1 Running the models
====================

The make include ``model/model.mk`` provides the target ``model``. For each
model it generates the verifier with Rumur, compiles it with ``cc -O2
-mcx16`` and runs it with two threads, all under ``build/model/``. A model
passes only when its verifier exits with 0 and reports no error. A failed
property prints its message and the rules of the trace that leads to it, and
the full trace is kept in ``build/model/<model>.log``.

Both verifiers report a state with no enabled rule as a deadlock, and each
checks one liveness property. From every reachable state, a state in which
all work is done must still be reachable. Unused fields are undefined in
every state, so that they do not multiply the state count.

The following table gives the measured results on the project's machine
(gcc 12.4, two threads).

======== ==================== ========= ======== ========
Model    File                 States    Run time Result
======== ==================== ========= ======== ========
Message  link_messages.m      1,133,068 13 s     no error
Pipeline buffer_pipeline.m    643,791   46 s     no error
======== ==================== ========= ======== ========

Most of each run is the liveness pass, which Rumur runs on one thread.

2 Message model
===============

2.1 Scope
---------

The host holds its numbered flits until they are acknowledged. On a replay
request it sends a replay flit that carries the requested number and the
remaining run length, and then sends again from that number. After a restart
notice it numbers from 0, restores its credits and sends its whole workload
again. It also sends from its oldest unacknowledged flit when nothing has come
back for a while (section 6, decision M-3).

The link can corrupt a flit or lose it, up to a fixed number of faults, and
a core reset can occur once. The receiver follows sections 2 and 3 of the
interface specification: run typing by count, CRC per run, sequence check,
acknowledgement count, discard and replay request, the replay flit at any
flit boundary, the repeated request after a timeout, protocol errors,
overruns, write-data slots and credits. The scheduler takes commands and
write-data slots in any order the specification allows. Acknowledgements,
replay requests, credits and the restart notice return to the host in order
on one path. A message that the host does not expect in its state is an
error.

The CRC is taken as perfect. A run passes exactly when the flits received
since the last control or replay flit are, bit for bit, the flits that the
closing flit covers.

2.2 Workloads and sizes
-----------------------

A workload is two commands, each a read, a 64-byte write or a 128-byte write,
placed in one control flit or in two, with the data flits they need and an
empty closing control flit when the last run carries data. In half of the
workloads the first control flit is malformed, with a run length one off from
its write slots. This gives 30 workloads of up to 7 numbered flits, so the
sequence numbers wrap within one workload.

The sizes below are the smallest at which the requests meet: sequence numbers
wrap, a replay request is repeated while a replay is under way, stale copies
are still on the link when the receiver has moved on, and both credit kinds
run out.

================================ ===== ====================================
Parameter                        Value Purpose
================================ ===== ====================================
Commands per workload            2     order across two control flits
Longest run                      2     replay that restarts inside a run
Sequence number modulus          4     numbers wrap within a workload
Host window (unacknowledged)     3     one less than the modulus
Write-data slots, write credits  2     slot reuse and credit waits
Staging entries, command credits 1     command credit waits
Link faults                      2     fault during a replay
Core resets                      1     restart with traffic on the link
Flits on the link                3     stale copies behind a replay
Messages on the return path      3     repeated request behind an ack
================================ ===== ====================================

2.3 Properties
--------------

The following table lists the properties, which are checked in every state
or at every step.

================================== ========================================
Property                           Check
================================== ========================================
Every numbered flit acknowledged   each passing run makes good exactly the
exactly once                       flits after the last good control flit,
                                   and each acknowledgement matches them at
                                   the host
Commands released once, in order   each release is the next command of the
                                   workload that is not in a malformed flit
Write data in the named slot       a slot reaches the scheduler only after
                                   its write command, holds the data flit
                                   of that command, and is the slot named
Protocol errors counted once       one protocol error per malformed flit
Unexpected messages                acknowledgement, replay request, restart
                                   notice or credit that the host cannot
                                   match is an error
No flit of an earlier session      nothing sent before a core reset is made
                                   good after it
No deadlock, no livelock           the link can always return to a state in
                                   which every flit is acknowledged, every
                                   command released and every credit back
================================== ========================================

Cover points confirm that the run reaches a replay that restarts inside a
write run, a replay flit that arrives when none is awaited, a replay flit
with another number, a malformed flit and an overrun.

2.4 Left out
------------

The link carries whole flits, so the boundary search over word pairs after a
lost word is not modelled. A lost flit stands for it. The replay timeout
fires at any time while the receiver discards, and the guard time after a
core reset (finding F-1) is modelled by its effect. Commands are released in
the step in which their run passes, so staging entries are not modelled
here. Opcode 2'b11, control flits of another type and run lengths over 4 are
never sent. The ring, the registers and the counters other than the
protocol-error count are not modelled.

3 Pipeline model
================

3.1 Cycle timing
----------------

One rule is one ``clk`` cycle. In each cycle the host offers one word or
none, the scheduler is ready or not on its command queues and on the write
data, and the receiver updates every register at once. The following table
gives the cycle of each event, counted from the cycle in which a word is in
the word register.

================================================ ===========================
Event                                            Cycle
================================================ ===========================
Flit typed as data, control or discarded         word 0 + 1
Staging write of a control flit with a command   word 0 + 2
Data flit written to the write-data buffer       word 1
Speculative staging read of the flit's entry     word 1 + 2
CRC result, commit or rollback                   word 1 + 2
Read data qualified, unpacker loads the entry    word 1 + 3
One command per cycle into its queue             from word 1 + 4
================================================ ===========================

The CRC result acts before the writes of its cycle. A data write in the cycle
of a replay acceptance therefore lands on the commit pointer, and one in the
cycle of a failed run is dropped, because its flit is discarded. A staging
write comes at least one cycle after the last CRC result that can discard its
flit, so it never meets a rollback. The speculative read takes the entry
whatever the CRC result, and its data are used only if the entry has been
committed. Backlog reads take the staging port only in a cycle with no write
and no speculative read. A slot is read for the scheduler only in a cycle
without a data write, after its run has passed and after its write command
has been transferred. It leaves as two beats and is freed with the second.

3.2 Environment and sizes
-------------------------

The host sends control flits of four shapes: no command, one read, one
128-byte write, and a read followed by a 64-byte write. It spends its
credits, corrupts any data or control flit at will, and answers a failed run
at once with the replay flit, with or without one more flit in between. It
can also send a replay flit at any flit boundary when none is awaited.
Credits come back in the cycle in which they are strobed. Faults are not
bounded. The following table gives the sizes.

============================ ===== ========================================
Parameter                    Value Purpose
============================ ===== ========================================
Staging entries              4     backlog behind a busy unpacker
Write-data slots             3     a 128-byte write straddles the wrap
Queue depth                  1     the unpacker stalls on a full queue
Command numbers, modulus     8     order of release
Data flit numbers, modulus   8     data identity in host order
============================ ===== ========================================

Each state is stored with both buffers turned so that their free pointer is
0, and with command and data numbers counted from the next one due. This
changes no outcome, and all rotations of a state are stored once.

3.3 Properties
--------------

The following table lists the properties.

================================== ========================================
Property                           Check
================================== ========================================
Entry or slot ownership            no write to an entry or slot that holds
                                   a committed, unreleased command or data,
                                   or data of the current run
Room                               no write finds the buffer full while the
                                   host keeps its credits
Single port                        no staging or write-data macro sees a
                                   read and a write in one cycle
Staging write timing               no staging write in the cycle of a
                                   rollback
Order                              commands enter their queues in host order
Data                               the slot read for the scheduler is the
                                   one named, its run passed, its command
                                   was transferred, and it holds the data
                                   flit sent for it
Unpacker                           loads only committed entries
Credits                            the host never holds more credits than
                                   free places
No deadlock, no livelock           the buffers can always drain with every
                                   credit back at the host
================================== ========================================

Cover points confirm a data write on the commit pointer in the cycle of a
replay acceptance, a backlog read held back by a write, a replay flit in
place of a data flit with no free slot, and an unpacker that takes its next
entry as its last command leaves.

3.4 Left out
------------

Sequence numbers, acknowledgements and timeouts are left to the message
model. Every replay flit names the right number, and a corrupted replay flit
is sent only while the receiver discards. Malformed flits, the PHY FIFO and
the CRC logic are not modelled, and a data flit carries its number in the
host's data order instead of 512 bits. The read and write queues share one
ready.

4 Checks seen to fail
=====================

Each fault in the table below changes one line of a model, and each made its
model fail. No fault is left in the models. The table gives the property
that caught each fault, and the finding of the design review that a fault
brings back, where there is one.

========= ===================================== ============================
Model     Fault                                 Failure
========= ===================================== ============================
Message   acknowledgement count leaves out the  acknowledgement not expected
          closing control flit (OP-2)           after five steps
Message   replay flit always has run length 0   liveness (the replay loops),
          (OP-3)                                and the cover of a replay
                                                inside a run is not reached
Pipeline  rollback does not restore the         write-data overrun although
          write-data allocate pointer           the host kept its credits
Pipeline  backlog reads do not yield to writes  staging port read and written
          (OP-5)                                in one cycle
Pipeline  read data not qualified by the commit unpacker loads an entry that
                                                is not committed
Pipeline  slot read before its write command is slot read before its write
          transferred                           command
Pipeline  flit typed before the CRC result of   command released out of
          its cycle                             order
========= ===================================== ============================

The make target itself was seen to fail on a faulty model and on a missing
Rumur.

5 Findings
==========

Run on the interface specification as written, the models fail in the cases
below. F-2 is settled by the current text of section 2.7, and the models
check that rule. For the others each model includes the proposed fix, so
that the remaining checks can pass. Each case becomes a testbench case,
listed in section 5.6.

5.1 F-1 Stale replay flit ends a link restart
---------------------------------------------

The host sends the replay flit with number 0 and a control flit with a read
at link start, and the core is reset while both are on the link. After the
reset the receiver takes the old replay flit as the one that ends the
restart (section 6.2), drops ``frm_link_restart``, and makes the control flit
good. A command of the old session is released in the new one, and the
acknowledgement reaches the host after the restart notice, where it is
counted against the host's new flit 0. The host can then drop that flit,
which the receiver never took.
The same happens whenever a replay from number 0 (after a wrap of the
sequence numbers, for example) is on the link at a core reset.

The proposed fix is a guard time in section 6.2. After the release of a core
reset, the receiver discards every word for at least one link round trip,
from ``frm_link_restart`` rising to the first word that the host sends after
seeing it, before it accepts the replay flit with number 0. The guard time
must be stated as a parameter of the block.

5.2 F-2 Credits of a malformed flit
-----------------------------------

The first control flit carries two reads and a run length of 1. It is
acknowledged with a protocol error, its commands are dropped and its data
flit is not written. The host spent one command credit on the flit and one
write credit on the data flit. Without the rule of section 2.7 that a
malformed flit returns both, a staging entry is freed only when its last
command has entered its queue and a slot only after its second beat, so
neither credit comes back. The message model then ends the workload one
credit short of each kind and stops in a deadlock, and it passes with the
rule.

5.3 F-3 Sequence numbers alias with a full window
-------------------------------------------------

With as many unacknowledged flits as sequence numbers (4 of 4 in the model),
a corrupted control flit leads to a replay, a timeout repeats the request,
and the host answers it with a second replay after the receiver has moved on
by four flits. The second replay flit names the receiver's current number
modulo 4 and is accepted, a stale data flit enters the run, and the link
stops. Nothing in section 2.5 bounds the number of unacknowledged flits.
Control flits without commands take no credit, so the credits do not bound
it either.

The proposed fix adds to section 2.5 that the host holds at most 4095
numbered flits sent and not acknowledged. With one less than the modulus the
model passes.

5.4 F-4 A repeated replay flit reads as a malformed control flit
----------------------------------------------------------------

The receiver takes the replay flit with number 0, the following control flit
is lost, and the host sends the replay flit with number 0 again. It arrives
where a control flit is due and no data flit has been received, so its CRC
over the run equals its own CRC and it carries the expected number. By
section 2.7 it is a malformed control flit (type not 2'b01), acknowledged
with a count of 1, and the host drops the lost control flit from its replay
buffer. Its read is never released.

The proposed fix limits section 2.7 to type 2'b00 and 2'b11, and adds to
section 2.6 that a flit of type 2'b10 that passes its own CRC is always
handled as a replay flit.

5.5 F-5 Replay flit in place of a data flit with the slots full
---------------------------------------------------------------

Two control flits with a 128-byte write fill the three slots while the
scheduler takes no write command, and the host then sends a replay flit where
the second write's last data flit is due. The receiver can tell a replay
flit only from its own CRC result, two cycles after its word 1, but the data
write is due in the word-1 cycle and finds no slot. Section 3.3 counts every
flit that finds no free place as an overrun, while section 2.6 accepts the
replay flit two cycles later and discards the run without a failure. The
overrun counter then counts an overrun of a run that never failed.

The proposed fix adds to section 3.3 that a replay flit is not a flit of the
run and never counts as an overrun. The receiver decides at the flit's own
CRC result.

5.6 Testbench cases
-------------------

The following table lists the testbench cases that the findings (F) and the
pipeline's cover points (C) call for.

===== ====================================================================
Case  Stimulus and check
===== ====================================================================
F-1   Core reset while the replay flit with number 0 and a control flit are
      on the link. Nothing is acknowledged or released until the host's new
      replay flit, and no old command reaches the scheduler.
F-2   Malformed flit with a command and one data flit, then good traffic.
      One ``frm_cmd_credit`` and one ``frm_wr_credit`` for it, and both
      credit counts back at 256 when the link is idle.
F-3   4095 numbered flits outstanding, a corrupted flit, and a replay
      timeout shorter than the round trip, so that two replays are on the
      link. Every flit acknowledged once and every command released once.
F-4   The same replay flit twice in a row where a control flit is due.
      No acknowledgement, no protocol error, and the next control flit is
      taken.
F-5   All 256 slots full (``sch_wd_ready`` held at 0), then a replay flit
      in place of a data flit. No overrun count and no replay request.
C-1   Replay flit directly after a failed closing flit of a write run, back
      to back, with the next data flit's write in the cycle of the replay
      acceptance. Data on ``sch_wd_`` as sent.
C-2   Peak rate with two commands per flit and ``sch_wr_ready`` toggling,
      so that staging reads of a backlog meet staging writes. The staging
      macro never sees a read and a write in one cycle.
===== ====================================================================

6 Decisions not stated by the specification
===========================================

The models had to fix the points below, which the interface specification
leaves open. Each should enter the specification.

6.1 Message level
-----------------

===== ====================================================================
No.   Decision
===== ====================================================================
M-1   A flit takes its credit at its first transmission only. Replayed
      flits take none, and a discarded entry or slot returns no credit
      strobe.
M-2   The host restarts its replay on every replay request, also on a
      repeated one with the same number, and sends again from its oldest
      unacknowledged flit.
M-3   The host sends a replay flit with its oldest unacknowledged number
      and sends again when nothing has come back for a while. Without it a
      lost last flit is never detected, because no later flit closes its
      run. An unbroken stream of control flits would serve as well.
M-4   The acknowledgement count is the number of flits from the one after
      the last good control flit up to the passing one. A data flit received
      twice, before and after a replay, counts once.
M-5   A malformed flit is the last good control flit for the replay number.
      A replay that restarts inside its run still writes none of the run's
      data.
M-6   While the receiver discards, a replay flit with another number is
      ignored. The rule that the flit after it is taken as a control flit
      applies only when the receiver is not discarding.
M-7   Replay flits are sent with both command slots empty, so a replay flit
      where a control flit is due takes no staging entry.
M-8   After the restart notice the host sends all of its unfinished
      commands again, from number 0.
M-9   Acknowledgements, replay requests, credits and the restart notice
      reach the host in the order in which they were strobed.
===== ====================================================================

6.2 Pipeline level
------------------

===== ====================================================================
No.   Decision
===== ====================================================================
P-1   A flit is typed one cycle after its word 0, after the CRC result of
      that cycle. A CRC result can change the count (a replay flit) only up
      to that cycle.
P-2   The commit takes the allocate pointers as they were before the writes
      of its cycle, so a data write in that cycle belongs to the next run.
P-3   In the cycle of a failed run, the data write of the following flit
      is dropped. In the cycle of a replay acceptance, it lands on the
      commit pointer. Apart from these, a CRC result acts on the buffers
      only from the next cycle.
P-4   A backlog read also yields to speculative reads, is not issued while
      the read register holds data, and takes its address from registered
      state, so no path runs from the CRC compare to the macro pins. Read
      data that the unpacker cannot take are dropped, and the read is issued
      again.
P-5   The unpacker takes a new entry in the cycle in which its last command
      enters its queue. Otherwise two commands per flit at the peak rate
      would always leave a backlog.
P-6   A queue full at the start of a cycle takes no command in it, a slot
      freed in a cycle is not written or read in it, and a slot is read only
      when the beat register is empty at the start of the cycle.
===== ====================================================================
