=====================================
Gianfar-DLRX interface specification
=====================================

Gianfar-DLRX (level ``dlrx``) receives the downstream link of the buffer
chip's host port. This document states everything that is seen at its ports
and registers, so that a testbench can be written from it alone. The internal
pipeline, floorplan and budgets are in the implementation plan.

1 Ports
=======

1.1 Clocks and resets
---------------------

The block has three clocks, asynchronous to each other, and one active-low
reset for each.

========== ===== ============================== ===========================
Port       Dir   Function                       Notes
========== ===== ============================== ===========================
clk        in    core clock, 1.1 GHz            period 0.909 ns
phy_clk    in    PHY word clock, 800 MHz        period 1.25 ns
ring_clk   in    register ring clock, 100 MHz   period 10 ns
rst_n      in    core reset                     asynchronous, active low
phy_rst_n  in    PHY-side reset                 asynchronous, active low
ring_rst_n in    ring reset                     asynchronous, active low
========== ===== ============================== ===========================

1.2 PHY interface (west edge, ``phy_clk``)
------------------------------------------

The PHY delivers one aligned 256-bit word at each rising edge of ``phy_clk``
at which ``phy_rx_valid`` is 1. There is no backpressure.

================== ===== ===== =========================================
Port               Dir   Width Function
================== ===== ===== =========================================
phy_rx_valid       in    1     a word is present
phy_rx_data        in    256   the word
================== ===== ===== =========================================

1.3 Scheduler interface (east edge, ``clk``)
--------------------------------------------

Three valid/ready channels lead to the DRAM scheduler. A transfer takes place
at a rising edge of ``clk`` at which valid and ready are both 1. Once valid is
1, the payload is held and valid stays 1 until the transfer, except when the
core reset is asserted (section 6).

================== ===== ===== =========================================
Port               Dir   Width Function
================== ===== ===== =========================================
sch_rd_valid       out   1     read command present
sch_rd_ready       in    1     scheduler takes the read command
sch_rd_cmd         out   64    read command, as received (section 2.4)
sch_rd_order       out   16    release order number
sch_wr_valid       out   1     write command present
sch_wr_ready       in    1     scheduler takes the write command
sch_wr_cmd         out   64    write command, as received
sch_wr_slot        out   8     first write-data slot of the command
sch_wr_order       out   16    release order number
sch_wd_valid       out   1     write-data beat present
sch_wd_ready       in    1     scheduler takes the beat
sch_wd_data        out   256   write-data beat
sch_wd_last        out   1     second (last) beat of a slot
================== ===== ===== =========================================

1.4 Framer interface (north edge, ``clk``, outputs only)
--------------------------------------------------------

The framer is the upstream transmit block. Every strobe below is 1 for
exactly one ``clk`` cycle per event.

================== ===== ===== =========================================
Port               Dir   Width Function
================== ===== ===== =========================================
frm_ack_valid      out   1     strobe, a run has passed
frm_ack_count      out   3     numbered flits made good by that run (1 to 5)
frm_replay_req     out   1     strobe, replay request
frm_replay_seq     out   12    first sequence number to be sent again
frm_link_restart   out   1     level, link restart requested (section 6.2)
frm_wr_credit      out   1     strobe, one write-data slot freed
frm_cmd_credit     out   1     strobe, one staging entry freed
frm_proto_err      out   1     strobe, a malformed control flit was received
================== ===== ===== =========================================

``frm_ack_count`` and ``frm_replay_seq`` are valid only with their strobe and
are 0 otherwise.

1.5 Pass-through bus (``clk``)
------------------------------

The upstream transmit block's read-return bus enters on the south edge and
leaves on the north edge after exactly two ``clk`` cycles. No reset of this
block affects it.

================== ===== ===== =========================================
Port               Dir   Width Function
================== ===== ===== =========================================
pt_in_data         in    256   read-return data, south edge
pt_in_side         in    16    sideband, south edge
pt_out_data        out   256   ``pt_in_data`` two cycles earlier, north
pt_out_side        out   16    ``pt_in_side`` two cycles earlier, north
================== ===== ===== =========================================

1.6 Register ring (north edge, ``ring_clk``)
--------------------------------------------

The ring is a daisy chain of nodes. This block is one node, with the node
number given by the parameter ``RING_NODE_ID`` (default 8'h2A).

================== ===== ===== =========================================
Port               Dir   Width Function
================== ===== ===== =========================================
ring_in_valid      in    1     a packet arrives
ring_in_data       in    64    the packet
ring_out_valid     out   1     a packet leaves
ring_out_data      out   64    the packet
================== ===== ===== =========================================

1.7 Scan (south edge)
---------------------

================== ===== ===== =========================================
Port               Dir   Width Function
================== ===== ===== =========================================
scan_en            in    1     shift enable, also the clock gates' test enable
scan_mode          in    1     bypasses the reset synchronizers
scan_in            in    16    chain inputs
scan_out           out   16    chain outputs
================== ===== ===== =========================================

In functional operation ``scan_en`` and ``scan_mode`` are 0. Chains 0 to 11
are clocked by ``clk``, 12 to 14 by ``phy_clk`` and 15 by ``ring_clk``. In the
RTL the chain outputs are tied to 0, and the chains are stitched in the
layout.

2 Link format
=============

2.1 Words and flits
-------------------

A flit is 512 bits sent as two words, word 0 first. Bit ``n`` of a word is
``phy_rx_data[n]``. There are three kinds of flit.

============ =============================================================
Kind         Content
============ =============================================================
control      up to two commands, a link field, a CRC over its run
data         512 bits of write data (word 0 holds bytes 0 to 31)
replay       a control flit whose CRC covers itself alone, with no commands
============ =============================================================

The receiver tells data flits from control flits by counting. After a control
or replay flit with run length ``n``, the next ``n`` flits are data flits, and
the flit after them is a control or replay flit.

2.2 Control and replay flit layout
----------------------------------

The fields are placed as follows. Reserved bits are sent as 0, are covered by
the CRC, and are otherwise ignored.

========================= ======= =========================================
Bits                      Field   Meaning
========================= ======= =========================================
word 0 [63:0]             cmd0    first command slot
word 0 [127:64]           cmd1    second command slot
word 0 [255:128]          --      reserved
word 1 [191:0]            --      reserved
word 1 [227:192]          crc     36-bit CRC (section 2.3)
word 1 [239:228]          seq     12-bit sequence number
word 1 [242:240]          runlen  data flits that follow (0 to 4)
word 1 [243]              --      reserved
word 1 [245:244]          type    2'b01 control, 2'b10 replay
word 1 [255:246]          --      reserved
========================= ======= =========================================

2.3 CRC
-------

The CRC is 36 bits wide with the generator polynomial 36'h8_F6CB_4C53 (the
coefficients of x^35 down to x^0, with x^36 implied). The register starts at
all ones. Words are taken in the order sent, and each word from bit 255 down to
bit 0. For each message bit ``b`` the register is shifted left by one, and the
polynomial is XORed in when ``b`` XOR the register's old bit 35 is 1. There is
no reflection and no final XOR.

A run is the data flits that follow one control flit, together with the next
control flit, which closes the run. The closing flit's ``crc`` field holds the
CRC of the run's words in order, with the ``crc`` field itself taken as zero.
A replay flit's ``crc`` field holds the CRC of its own two words, with the
field taken as zero. A run passes when the received field equals the computed
value.

Note that a control flit's commands are covered by its own CRC, and its write
data by the CRC of the next control flit.

2.4 Commands
------------

Each command slot holds one 64-bit command.

=========== ========== ====================================================
Bits        Field      Meaning
=========== ========== ====================================================
[1:0]       opcode     2'b00 empty slot, 2'b01 read, 2'b10 write,
                       2'b11 unknown
[2]         size       0 for 64 bytes, 1 for 128 bytes
[7:3]       --         reserved
[15:8]      tag        host tag, passed through
[55:16]     address    address bits 45:6
[63:56]     --         reserved
=========== ========== ====================================================

A 64-byte write needs one write-data slot and a 128-byte write needs two. The
run length of a control flit must equal the slots that its write commands need.
Commands are released in slot order (cmd0 before cmd1), and an empty slot is
skipped.

2.5 Sequence numbers and acknowledgement
----------------------------------------

Every control and data flit takes the next 12-bit sequence number, modulo 4096.
A replay flit takes none. A control flit carries its own number in ``seq``, and
the receiver compares it with its own count. After a core reset the receiver
expects number 0.

When a control flit passes its CRC, carries the expected number and finds room
(section 3.3), its run is good. The receiver then strobes ``frm_ack_valid``
with ``frm_ack_count`` equal to the numbered flits that this control flit makes
good, which are the data flits received since the last good control flit and
the control flit itself. Every numbered flit is acknowledged exactly once.

The host must hold at most 4095 numbered flits unacknowledged. Otherwise a
replay flit sent again after a repeated request could arrive exactly 4096
flits later and be taken as a current one.

2.6 Errors and replay
---------------------

A run fails when its closing control flit fails its CRC, when that flit's
``seq`` differs from the expected number (a sequence gap), or when a flit of
the run found no room in its buffer (an overrun). The run fails at its closing
control flit in every case. A failed run is counted once, as a CRC error or
else as a sequence gap, by the first check that fails in that order. A run
that fails only by an overrun is counted by neither. The overrun counter
counts each flit that found no room, whatever becomes of its run, and never
counts a replay flit.
On a failed run the receiver does the following.

1. Every command and data slot written since the last good control flit is
   discarded. Nothing of the failed run reaches the scheduler.
2. ``frm_replay_req`` is strobed with ``frm_replay_seq`` equal to the number
   that follows the last good control flit.
3. Every following word is discarded until a replay flit arrives that passes
   its own CRC and carries that number in ``seq``.
4. If no such replay flit has arrived ``REPLAY_TIMEOUT`` core cycles after
   the last strobe (section 5), the request is strobed again with the same
   number. With ``REPLAY_TIMEOUT`` at 1 the request is strobed in every
   cycle while the replay is awaited. A new value applies from the next
   strobe.

While discarding, the receiver checks every pair of consecutive words as a
possible replay flit, so it finds the flit boundary again after a reset or a
lost word. The replay flit's ``runlen`` gives the data flits that follow it,
which are the rest of the last good control flit's run, and the receiver's
flit count restarts from it. A replay flit is exempt from the run-length rule
of section 2.4, and its command slots are ignored. A replay flit with
``runlen`` over 4 is handled as one with another number.

A flit of type 2'b10 that passes its own CRC is always handled as a replay
flit, never as a control or data flit, even where the CRC of a run over it
would also pass. It takes no buffer place and is never an overrun. A replay
flit that carries the number that follows the last good control flit is
accepted at any flit boundary, also when no replay is awaited. Any partly received run is then discarded without a replay request,
because the host sends it again. A replay flit with any other number is
discarded, and the flit after it is taken as a control flit. Where such a flit
stands in place of a data flit, the data flits received before it stay in the
run, which the next flit then closes.

A type 2'b10 flit that fails its own CRC is not a replay flit. Where it closes
a run whose CRC passes, it is handled as a control flit and is not malformed.

The replay flit that ends a link restart (section 6.2) should carry run length
0. Data flits that follow it are dropped without credits, since no control
flit names them.

A write command names its slots when it is released. Replayed data therefore
land in the slots that the released commands named.

2.7 Protocol errors
-------------------

A control flit that passes its CRC and carries the expected number is
malformed when ``type`` is 2'b00 or 2'b11, when a command has opcode 2'b11, when
``runlen`` is over 4, or when ``runlen`` differs from the slots its write
commands need. A malformed flit is acknowledged like a good one and strobes
``frm_proto_err``, and the protocol-error counter counts it. Both of its
commands are dropped. Its ``runlen`` (or 4, when over 4) still counts the data
flits that follow, and those data flits are acknowledged by the next good
control flit but are not written to the write-data buffer. They take no slot
and are never an overrun. Credits are kept
whole: a malformed flit that holds a command returns one command credit, and
each of its dropped data flits returns one write credit when the next good
control flit acknowledges it.

3 Transfers at the scheduler
============================

3.1 Commands
------------

Each good control flit's commands are released in order. A read enters the
read queue and a write enters the write queue, each ``CMD_QUEUE_DEPTH`` (32)
entries deep, the output register included. The two queues drain
independently, but release is in order, so a full queue holds back the
release of every later command, read or write. Every released command
carries a 16-bit release order number, which starts at 0 after a core reset
and increases by one for each command released, read or write, modulo 65536.

A write command carries in ``sch_wr_slot`` the first slot of its data. Slots
are given in release order, starting at slot 0 after a core reset, and a
128-byte write takes two consecutive slots (modulo 256).

3.2 Write data
--------------

Each slot is presented as two beats on ``sch_wd``, bytes 0 to 31 first, with
``sch_wd_last`` on the second. Slots are presented in slot order. A slot is
presented only after its run has passed and after the write command that names
it has been transferred on ``sch_wr``. The data of a write therefore never
reach the scheduler ahead of its command. A slot is freed when its second beat
is transferred, and ``frm_wr_credit`` is strobed once for it.

3.3 Credits and room
--------------------

The host holds 256 write credits (slots) and 256 command credits (staging
entries) after a core reset. A control flit with at least one command uses one
staging entry, and each data flit uses one slot. A staging entry is freed when
its last command has entered its queue, and ``frm_cmd_credit`` is strobed once
for it. A flit that arrives when its buffer has no free place is an overrun
(section 2.6), and the overrun counter counts it.

3.4 Requests that meet
----------------------

The outcomes where requests meet on one address or resource are these.

=============================================== ==============================
Case                                            Outcome
=============================================== ==============================
read and write to one address                   released in link order; the
                                                queues may present them in
                                                either order, and the order
                                                numbers give the link order
two commands of one flit                        cmd0 takes the lower order
                                                number
write data and its write command                the command is transferred
                                                first (section 3.2)
staging write and staging read                  never in the same cycle; reads
                                                of a backlog wait for writes
failed run and the next allocation              the next flit's data land in
                                                the first slot after the last
                                                good run, in the same cycle as
                                                the discard
=============================================== ==============================

The scheduler orders commands to one address by their order numbers, compared
modulo 65536. Commands outstanding at the scheduler must span fewer than 32768
numbers.

3.5 Release latency
-------------------

Without contention (queues empty and ready held at 1), a command's valid rises
at most 12 ``clk`` cycles after the ``phy_clk`` edge that samples the last word
of the control flit that carries it.

4 Register ring
===============

4.1 Packets
-----------

A packet is 64 bits.

=========== ========== ====================================================
Bits        Field      Meaning
=========== ========== ====================================================
[31:0]      data       write data, or read data in a reply
[39:32]     address    register address
[47:40]     node       node number
[48]        write      1 for a write, 0 for a read
[49]        reply      0 for a request, 1 for a reply
[51:50]     status     reply status: 0 done, 1 core in reset, 2 no register
[63:52]     --         reserved, 0
=========== ========== ====================================================

4.2 Ring rules
--------------

The ring master sends one packet at a time and sends the next only after the
previous one has returned to it or has timed out. A packet for another node,
or any reply, leaves on ``ring_out`` one ``ring_clk`` cycle after it arrives,
unchanged. A request for this node is taken off the ring and turned into a
reply with the same node, address and write fields, ``reply`` at 1, and the
status and data of the access. The reply leaves within 16 ``ring_clk`` cycles.

A packet that arrives while this node's own access is in flight is forwarded if
it is for another node and dropped if it is for this node. If it needs
``ring_out`` in the cycle in which the reply leaves, the reply is sent and the
packet is dropped. These cases break the ring rules and are stated only so that
their outcome is fixed.

A read reply carries the register's value, and a write reply the written
data. A reply with status 1 or 2 carries the written data for a write and 0
for a read. Status 2 answers an address with no register, and the access does
nothing. Status 1 answers every access that meets a core reset, and the access
does nothing.

5 Registers
===========

The registers are in the core domain and are reset by ``rst_n``. Each is 32
bits wide. Counters saturate at 32'hFFFF_FFFF, and a write of any value to a
counter clears it.

============ ================= ====== ============= ================================
Address      Name              Access Reset value   Content
============ ================= ====== ============= ================================
8'h00        ID                RO     32'h444C_5258 block identifier
8'h01        REPLAY_TIMEOUT    RW     32'h0000_0200 replay repeat interval, core
                                                    cycles, bits 15:0 (bits 31:16
                                                    read 0); 0 acts as 1
8'h02        STATUS            RO     32'h0000_0003 bit 0 discarding, bit 1 restart
                                                    requested, bit 2 an
                                                    ERROR_SUMMARY bit is 1 and
                                                    its ERROR_MASK bit is 0
                                                    (release 1.2, mask from
                                                    release 1.4), bits 27:16
                                                    the number that the next
                                                    numbered flit takes
8'h03        SCRATCH           RW     32'h0000_0000 no function
8'h04        CRC_ERRORS        RC     0             runs failed by CRC
8'h05        SEQ_GAPS          RC     0             runs failed by a sequence gap
8'h06        REPLAY_REQUESTS   RC     0             ``frm_replay_req`` strobes
8'h07        PROTOCOL_ERRORS   RC     0             malformed control flits
8'h08        OVERRUNS          RC     0             flits that found no room
8'h09        GOOD_FLITS        RC     0             numbered flits acknowledged
8'h0A        READ_COMMANDS     RC     0             reads released
8'h0B        WRITE_COMMANDS    RC     0             writes released
8'h0C        ERROR_SUMMARY     W1C    0             bit 0 run failed by CRC, bit 1
                                                    run failed by a sequence gap,
                                                    bit 2 malformed control flit,
                                                    bit 3 flit that found no room;
                                                    bits 31:4 read 0 (release 1.2)
8'h0D        ERROR_MASK        RW     0             bits 3:0 mask the ERROR_SUMMARY
                                                    bits of the same numbers from
                                                    STATUS bit 2; bits 31:4 read 0
                                                    (release 1.4)
============ ================= ====== ============= ================================

RO is read-only (a write is done and ignored), RW read and write, RC counts
events and is cleared by a write, and W1C is cleared bit by bit by a write.
Every other address answers with status 2.

A write that clears a counter in the clk cycle in which the counter takes an
event clears it, and that event is not counted.

5.1 Error summary (since release 1.2)
-------------------------------------

The register ERROR_SUMMARY at 8'h0C and bit 2 of STATUS exist since release
1.2. Release 1.2 added them by a functional ECO (level ``dlrx-eco1``), and
they are now part of the base design (level ``dlrx``). In releases 1.0 and
1.1 the address 8'h0C answers with status 2, and STATUS bit 2 reads 0.
Nothing else of the function differs between the releases.

Each bit of ERROR_SUMMARY records one kind of link event, the same events that
a counter counts.

===== ====================== ================= =================================
Bit   Event                  Counter           Defined in
===== ====================== ================= =================================
0     run failed by CRC      CRC_ERRORS        section 2.6
1     run failed by a        SEQ_GAPS          sections 2.6 and 6.3
      sequence gap
2     malformed control flit PROTOCOL_ERRORS   section 2.7
3     flit that found no     OVERRUNS          sections 2.6 and 3.3
      room
===== ====================== ================= =================================

A bit is set to 1 by every event of its kind, at the clk edge at which its
counter takes that event. The bit does not depend on the counter's value, so
an event sets it also when the counter is saturated, and also when a write
clears the counter at that edge. A PHY reset that counts as a sequence gap
(section 6.3) therefore sets bit 1.

A write to ERROR_SUMMARY clears each bit that is written as 1 and leaves each
bit that is written as 0. Where an event of a bit's kind and a write that
clears that bit take effect at the same clk edge, the bit stays 1. The reply to
the write carries the written data (section 4.2), with status 0.

STATUS bit 2 reads 1 while any bit of ERROR_SUMMARY is 1 whose ERROR_MASK bit
is 0, and 0 otherwise (section 5.2). In releases 1.2 and 1.3 no bit is masked.

``rst_n`` clears ERROR_SUMMARY. A PHY reset alone or a ring reset alone keeps
it, as it keeps the counters.

5.2 Error mask (since release 1.4)
----------------------------------

The register ERROR_MASK at 8'h0D exists since release 1.4, which adds it by a
metal-only ECO (level ``dlrx-eco2``) on the layout of release 1.3. In releases
1.0 to 1.3 the address 8'h0D answers with status 2. STATUS bit 2 reads 0 in
releases 1.0 and 1.1, and reads the unmasked summary in releases 1.2 and 1.3.
Nothing else of the function differs between the releases.

Bit n of ERROR_MASK (n = 0 to 3) masks bit n of ERROR_SUMMARY from STATUS bit
2. STATUS bit 2 is therefore the OR over n of ERROR_SUMMARY bit n AND NOT
ERROR_MASK bit n. The mask changes nothing else. ERROR_SUMMARY sets and clears
its bits as section 5.1 states whatever the mask, and the counters count as
before.

A write to ERROR_MASK sets bits 3:0 to the written bits 3:0. The written bits
31:4 are dropped and read 0. The reply to the write carries the whole written
data (section 4.2), with status 0. A read returns the mask in bits 3:0 and 0
in bits 31:4, with status 0.

Where a write of ERROR_MASK and an event or a clear of ERROR_SUMMARY take
effect at the same clk edge, STATUS bit 2 follows both registers as they stand
after that edge. A ring write reaches the core through a synchronizer, so the
ports cannot place it at a chosen clk edge, and this outcome is proved on the
register unit rather than tested at the ports.

``rst_n`` clears ERROR_MASK. A PHY reset alone or a ring reset alone keeps it,
as it keeps ERROR_SUMMARY. A write that meets a core reset answers with status
1 and does nothing (section 4.2).

6 Resets
========

6.1 Rules for every reset
-------------------------

Each reset is asynchronous and active low. Its assertion takes effect at once,
and its release takes effect at the second rising edge of its clock after it
rises. While a reset is asserted, no port behind it completes a transfer,
credit, acknowledgement or replay request. In particular every valid and
strobe toward the scheduler and framer is 0 while ``rst_n`` is 0, and
``ring_out_valid`` is 0 while ``ring_rst_n`` is 0. The scheduler and framer
are in the core reset domain and take ``rst_n`` themselves.
``frm_link_restart`` is a level, not a strobe, and is 1 while ``rst_n`` is 0.

6.2 Core reset alone (``rst_n``)
--------------------------------

A core reset clears every buffer, pointer, queue, sequence count, credit,
configuration register and counter, and empties the PHY FIFO. Acknowledged
commands that had not been released are lost. After the reset the receiver
expects sequence number 0, discards words as in section 2.6, and holds
``frm_link_restart`` at 1 until it accepts a replay flit that carries number 0.
The host then restarts its numbering at 0 and its credits at 256 and 256,
reports its unfinished commands, and sends that replay flit. No replay request
is strobed while ``frm_link_restart`` is 1.

A replay flit sent before the reset may still be on the link. The receiver
therefore accepts the restart replay flit only after ``REPLAY_TIMEOUT`` core
cycles have passed since the reset's release took effect, and discards every
word before then. The guard counts words as they reach the core side of the
PHY FIFO, about three core cycles after the PHY port, and always uses the
register's reset value. The reset value of ``REPLAY_TIMEOUT`` (512 cycles, 465 ns)
must exceed the link's round trip. The host sends the restart replay flit when
it sees ``frm_link_restart`` at 1, and again at each of its own timeouts while
``frm_link_restart`` stays at 1.

Because the guard exceeds the round trip, the host's first restart replay flit
always arrives inside the guard and is discarded, and the restart ends on one
of its repeats. Every core reset therefore costs the host at least one of its
timeouts. The flit is accepted when its word 0 reaches the core side at least
G cycles after the edge at which the release took effect, where G is the
reset value of ``REPLAY_TIMEOUT`` (512). Word 1 reaches the core side one or
two cycles after word 0 when the two words are sent on consecutive
``phy_clk`` edges, and ``frm_link_restart`` falls at the third ``clk`` edge
after the one at which word 1 arrives. For a host that repeats the flit every
T_rep core cycles, rounded up, ``frm_link_restart`` therefore falls R cycles after the
edge at which the release took effect, with

    G + 4 <= R <= G + T_rep + 4, that is 516 <= R <= 516 + T_rep.

The lower bound is met by a flit whose word 0 arrives as the guard ends. A
synchronizer of the PHY FIFO that resolves late can add one cycle to the
upper bound.

6.3 PHY reset alone (``phy_rst_n``)
-----------------------------------

The PHY FIFO is emptied and nothing is written to it while ``phy_rst_n`` is 0.
Words sampled at the first two ``phy_clk`` edges after ``phy_rst_n`` rises
are not written either, and a reset that spans fewer than three edges still
drops the words of the first three edges from its assertion.
The core side then treats the loss as a sequence gap: it discards the partly
received run, strobes a replay request from the last good control flit, and
finds the flit boundary again by the search of section 2.6. Registers,
counters, queues and committed data are kept. A PHY reset while a replay is
already awaited strobes the request again, and one during a link restart
leaves the restart as it is. The sequence-gap counter counts a PHY reset
whenever the receiver is not discarding, also between runs.

6.4 Ring reset alone (``ring_rst_n``)
-------------------------------------

A ring reset aborts the access in flight, whose reply is never sent. A write
that had already reached the core domain may have been done. Registers and
counters keep their values. Packets sampled at the first two ``ring_clk``
edges after ``ring_rst_n`` rises are dropped, whatever their node, so the ring
master sends its first packet at the third edge or later.

6.5 Reset and the ring
----------------------

A ring access that meets a core reset is answered with status 1 and does
nothing. An access that was crossing to the core domain when the core reset
began is answered with status 1 too. An access that the core had done before
the reset began is answered with status 0 and its data, or with status 1.
The ring side sees the core reset through a synchronizer, so an access that
arrives within three ``ring_clk`` cycles of the end of a core reset may be
done normally (status 0).
