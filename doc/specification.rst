Anhinga-DSM specification
=========================

Anhinga-DSM measures the downstream latency of the tester's probe frames on
the four RF ports of a DOCSIS 4.0 cable test instrument. Each port's LDPC
decoders deliver codeword payload, NCP and PLC message blocks. Four port lanes
recover the DOCSIS MAC frames, find the probe frames, stamp their arrival and
pass one record per probe to a statistics engine. The engine keeps, for each of
512 streams, a 16-bin latency histogram, a byte count and a maximum latency in
ten SRAM macros. A packet engine on the host's 128-bit streams carries
configuration in and readout out.

You can find the port list, the register map and the command formats in the
interface description. This document states the behaviour behind them, the
structure of each unit, and the sizes and margins that the layout depends on.

Block parameters
----------------

=================  =======  ==============================================
Name               Value    Meaning
=================  =======  ==============================================
``CONTEXTS``       3        channel contexts per port (3 to 6 accepted)
``STREAMS``        512      probe streams, 9-bit stream ID
``BINS``           16       latency bins per stream
``RECORD_BITS``    95       width of a probe record
``FIFO_DEPTH``     16       entries of each record FIFO
=================  =======  ==============================================

The block was first planned at about 50,000 cells. Synthesis at
``CONTEXTS`` = 4 gave 160,628 cells, so the default is the smallest accepted
value, 3, and the planned size is about 130,000 cells. The flat synthesis of
the frozen RTL (run route-4) gives 131,005 cells, and the routed block holds
135,927.

The RTL is frozen at commit 539c6b8. It moved there from 4663f90 for two
reasons from route-3's reports: the lane's emission decision and a bins bank's
forward select were the worst setup paths, and the comparison of RTL and
netlist differed because synthesis merged duplicated RTL registers. A later
RTL change needs a reason from a report, a review or a failing test, named in
its commit.

The table below splits that size by unit. The counts come from a second
synthesis of the same RTL with the same script, libraries and excluded cells,
which keeps one level of hierarchy for each unit. It gives 131,082 cells, 2.0%
more than the flat netlist, because constants and unused outputs are not
propagated across the unit boundaries. The statistics engine count includes its
ten ``stat_bank`` instances and the ten SRAM macros.

=======================================  =========  ================  ===========
Unit                                     Instances  Cells each        Cells total
=======================================  =========  ================  ===========
Port lane (``port_lane``)                4          12,973 to 13,395  52,848
Record FIFO (``record_fifo``)            4          8,595             34,380
Statistics engine (``stat_engine``)      1          22,911            22,911
Packet engine (``packet_engine``)        1          6,400             6,400
Time unit (``time_unit``)                1          5,588             5,588
Time link (``time_link``)                1          721               721
Time import (``time_import``)            1          635               635
Configuration sync (``cfg_sync``)        1          530               530
Counter synchronizer (``count_sync``)    21         330               6,930
Reset synchronizer (``reset_sync``)      3          7 to 43           86
Clock controller (``clock_ctrl``)        2          17                34
ts_clk mux (``clock_mux``)               1          2                 2
Top-level glue                                                         17
Total                                                                 131,082
=======================================  =========  ================  ===========

Clocks and resets
-----------------

==========  ============  ======================================================
Clock       Period        Logic
==========  ============  ======================================================
cw_clk      1.000 ns      port lanes, write side of the record FIFOs, lane side
                          of ``cfg_sync``, time synchronizer
st_clk      1.250 ns      statistics engine, packet engine, read side of the
                          record FIFOs, host side of ``cfg_sync``
ts_clk      4.8828125 ns  time unit (204.8 MHz, the DOCSIS timestamp rate)
scan_clk    10.000 ns     scan shift in every domain, capture in the ts_clk
                          domain
==========  ============  ======================================================

The three functional clocks are asynchronous to each other. Each reset
(``cw_rst_n``, ``st_rst_n``, ``ts_rst_n``) is active low, asserts
asynchronously and is released through a ``reset_sync`` in its own domain.
Every other register has a synchronous reset. A reset must be held low for at
least 50 ns, which covers ten ts_clk cycles. That length is set by the
longest exchange that a reset must finish while it is asserted (see *Minimum
reset length*).

Data formats
------------

Port streams
~~~~~~~~~~~~

Each PHY port is a 64-bit AXI4-Stream with no ``tready``. Byte *k* of a beat is
``tdata[8k+7:8k]``, and byte 0 is the earliest on the wire. ``tkeep`` marks
the valid bytes, which are always contiguous from byte 0. Only the last beat of
a block may have fewer than eight valid bytes. ``tlast`` marks the last beat
of a block. ``tid`` is the channel tag.

==============  ======================================================
``tuser`` bits  Meaning
==============  ======================================================
[1:0]           block type: 0 payload, 1 NCP, 2 PLC, 3 reserved
[2]             codeword errored (LDPC failure), the same on every beat
                of a payload block, ignored on NCP and PLC blocks
==============  ======================================================

The PHY must not deliver an NCP or PLC block whose decoding failed, because
the lane takes every such block as good and a failed timestamp message would
load the time.

A beat whose ``tid`` is ``CONTEXTS`` or more, or whose block type is reserved,
is dropped and counted in the lane's ``beats_dropped`` counter.

NCP block
~~~~~~~~~

An NCP block is one beat, which holds at least its first two bytes. It
announces the next payload codeword of its channel.

==============  =========================================================
Bits            Field
==============  =========================================================
[13:0]          codeword length in bytes, pointer field included (3 or more)
[63:14]         reserved, ignored
==============  =========================================================

Payload codeword
~~~~~~~~~~~~~~~~

A payload block carries one codeword's data. Its length must equal the length
that the channel's last NCP announced, with ``tlast`` on the beat that holds
the last byte. The codeword is treated as errored when it is marked errored,
when no NCP announced it, or when its ``tlast`` does not fall where the length
says. Every such codeword counts once in ``codewords_errored``.

The first two bytes of a codeword are the pointer field. Bit 7 of byte 0 is
the pointer-valid flag. Bits 5:0 of byte 0 and all of byte 1 form a 14-bit
pointer, the offset from byte 2 of the codeword to the first byte of the first
MAC frame that starts in it. The remaining bytes continue the channel's MAC byte
stream, which runs on across codewords.

PLC timestamp message
~~~~~~~~~~~~~~~~~~~~~

A PLC block of two beats whose byte 0 of the first beat is 0x01 is a timestamp
message. Its second beat holds eight valid bytes, the 64-bit DOCSIS extended
time T, most significant byte in byte 0. Other PLC blocks are ignored. Only the
PLC blocks of the port and channel that ``CONFIG.TIME_PORT`` and
``CONFIG.TIME_CHANNEL`` select load the time.

MAC frames
~~~~~~~~~~

A MAC frame starts with the DOCSIS MAC header: FC (one byte), MAC_PARM (one
byte), LEN (two bytes, most significant first), the extended header of
MAC_PARM bytes when FC bit 0 (EHDR_ON) is set, and the HCS (two bytes). The
frame is 6 + LEN bytes long. An FC byte of 0xFF between frames is a stuff byte
and starts no frame. The HCS is the 16-bit CRC of ITU-T X.25 over the header
from FC to the end of the extended header: polynomial x^16 + x^12 + x^5 + 1,
initial value 0xFFFF, bits taken least significant first, result inverted,
sent low byte first. Its check value for the nine ASCII bytes "123456789" is
0x906E.

Probe frame
~~~~~~~~~~~

A probe is a MAC frame with FC 0x00 or 0x01 (packet PDU, without or with an
extended header) whose PDU is an Ethernet frame
with these fields, counted in bytes from the first byte of the PDU, the byte
after the HCS.

==========  ======================================================
Bytes       Field
==========  ======================================================
0 to 11     destination and source addresses, not checked
12 to 13    EtherType, equal to ``ETHERTYPE`` (default 0x88B5)
14 to 17    signature, equal to ``SIGNATURE`` (default 0x414E4847)
18 to 19    stream ID, bits 15:9 zero, bits 8:0 the stream
20 to 27    transmit time, 64-bit DOCSIS extended time
==========  ======================================================

Multi-byte fields are most significant byte first. The probe is recognized
when all of bytes 12 to 19 match and the frame's last byte arrives before the
channel loses lock. Its record is built after the frame's last byte.

DOCSIS extended time
~~~~~~~~~~~~~~~~~~~~

Bits 63:9 of DOCSIS extended time count at 10.24 MHz. Bits 8:4 count 0 to 19 at
204.8 MHz within each 10.24 MHz tick, and bits 3:0 are a fraction of a
204.8 MHz tick. The block works in 204.8 MHz ticks, and a time T is worth
20 x T[63:9] + T[8:4] ticks. Bits 3:0 are dropped, which truncates a time by
less than one tick.

Probe record
~~~~~~~~~~~~

==========  ==========  =================================================
Bits        Field       Meaning
==========  ==========  =================================================
[8:0]       stream      stream ID
[45:9]      transmit    T[40:9] and T[8:4] of the transmit time
[77:46]     arrival     arrival time in ticks, modulo 2^32
[93:78]     length      frame length in bytes, 6 + LEN, clamped to 65535
[94]        untimed     time not valid when the frame arrived
==========  ==========  =================================================

Only the 37 bits that set the transmit time modulo 2^32 ticks are carried.

Port lane
---------

A lane serves ``CONTEXTS`` channels on one datapath. The state of each channel
is kept in register banks indexed by ``tid``. A channel's next beat can follow
in the next cycle, so each bank is read and written back within the one stage
that owns it, and no stage reads state that a later stage writes.

=====  ==============  ===================================================
Stage  Bank            Work
=====  ==============  ===================================================
L0     none            input register at the pins, arrival time sampled
L1     alignment       NCP length, codeword byte count, pointer, byte
                       realignment into aligned 8-byte MAC beats, the
                       previous aligned beat; in a second cycle, eight HCS
                       checks over the registered window
L2     walk            frame walk: bytes left in the frame, locked or
                       hunting, candidate select among the pointer start,
                       the eight checks and the walk position, write-back
L3     probe           PDU byte position, field capture and compare,
                       stream ID and transmit time
L4     none            record build
L5     none            record register at the FIFO write port
=====  ==============  ===================================================

Alignment
~~~~~~~~~

L1 removes the pointer field and joins the MAC bytes of successive codewords
of one channel into aligned 8-byte beats. Bytes that do not fill a beat are
held in the channel's alignment bank as the remainder, up to seven bytes. The
held bytes keep the arrival times of the input beats that brought them, so a
frame is stamped with the time at which its first byte reached the port,
however long the byte waits for the next codeword of its channel.

To keep the banks small, times are kept by segment rather than by byte. The
remainder keeps at most two arrival times and a split index. Held bytes below
the split carry the first time and the others the second. An input beat that
completes an aligned beat gives its own time to all of its bytes, so the bytes
that it leaves in the remainder carry one time. An input beat that adds bytes
without completing an aligned beat gives them its own time if the remainder
holds at most one time, and otherwise the remainder's newer time. An aligned
beat therefore carries at most three times and two split indexes. A byte is
never stamped later than it reached the port, and every stamp is exact while
every codeword carries at least 8 MAC bytes.

Held times are the untimed flag, a 2-bit count of time loads and bits 23 to 0
of the tick count. The time synchronizer counts the rises of the guard and
keeps the last time sampled before the latest rise as the reference. The
record stage rebuilds bits 31 to 24 as {base[31:24] - b, held[23:0]}, where b
is 1 if held[23:0] is greater than base[23:0]. The base is the current time
sample when no load came between the first byte and the record, and the
reference when one did, so the record keeps the old time as the interface
description states. A record whose first byte waited across two or three loads
is untimed. The arrival is exact while the first byte waits less than 2^24
ticks (81.92 ms). A byte held across exactly four loads is not detected, which
needs four time steps while one byte waits in a lane.

L1 also holds the channel's previous aligned beat. When the next aligned beat
of the channel is complete, L1 passes the previous one down, with eight HCS
checks, one for a plain 6-byte header starting at each of its byte offsets. The
window of the previous beat and the five first bytes of the new one covers such a
header at all eight offsets, also when it straddles two codewords or is split
by the next codeword's pointer field. The hunt therefore recognizes plain
headers (EHDR_ON = 0) of 6 bytes. Frames with an extended header are found by
walking. The pointer field of each codeword marks a frame start that L2 takes
as well.

Frame walk
~~~~~~~~~~

A locked channel walks from frame to frame by LEN. After a frame ends, stuff
bytes are skipped and the next byte starts a frame. A plain header whose HCS
fails, a frame shorter than 8 bytes, or an errored codeword makes the channel
lose lock, which counts in ``sync_losses``. A hunting channel takes the first
byte offset at which a plain header checks, or the frame start given by the
next valid pointer, whichever comes first, and is locked again. A frame that
is in progress when lock is lost yields no record.

The lane takes at most one frame start in each aligned beat. When that start
is refused, because its HCS fails or its LEN is below 2, the channel hunts
from the next aligned beat. A refusal met while hunting does not count in
``sync_losses``.

The walk follows these rules where errors meet frames:

- A length error marks the bytes bad from the beat where it shows, the beat
  with an early ``tlast``, the beat that reaches the announced length without
  ``tlast``, or a last beat whose byte count differs from the announced
  length. Bytes already passed on stay good. A beat other than the last one
  of a codeword with fewer than eight valid bytes makes the codeword errored.
- An NCP that announces fewer than 3 bytes announces nothing and cancels an
  earlier announcement, so the next codeword is unannounced. An NCP that
  arrives inside a codeword of its channel applies to the next codeword. A PLC
  block may come between two beats of a codeword of its channel, and it
  leaves the codeword intact.
- Any bad byte in an aligned beat makes a locked channel lose lock. A frame
  that ended before the bad bytes of that beat still gives its record.
- A hunt candidate must have no bad byte from its offset to the end of its
  beat, and a plain-header candidate needs its six header bytes good, except
  that a plain header whose HCS checks may begin in the last one to five
  bytes of an errored codeword when those bytes are all bad. Its bytes from
  that codeword's end to the end of the header, and to the end of the beat,
  must then be good, and once the channel has taken the header, its bad bytes
  do not make the channel lose lock again. A frame start that a pointer marks is taken
  without an HCS check when the header is extended, and when it is plain only
  if its HCS checks.
- A locked channel follows the pointer of every codeword. When a valid
  pointer marks a frame start that the walk does not reach as its next frame
  start, for example one inside the frame being walked, the channel takes the
  pointer's frame start under the hunt's rules, so it loses lock if a plain
  header there fails its HCS. A frame that has not ended before the aligned
  beat of that start gives no record, and the event counts once in
  ``sync_losses``. In an aligned beat that holds a pointer's frame start, no
  other byte starts a frame, whether the channel is locked or hunting.
  Extended headers are walked without an HCS check, so a walk out of step runs
  on until the next valid pointer at the latest.
- A probe needs 6 + LEN of at least its header length plus 28 bytes.
  The lane compares ``ETHERTYPE`` and ``SIGNATURE`` with PDU bytes 12 to 19
  as they pass, and samples ``PROBE_EN`` at the frame's last byte.

L1 passes a channel's aligned beat down only when the channel's next aligned
beat is complete, so the record of a probe appears once its channel sends more
bytes. A DOCSIS channel sends continuously, with stuff bytes when idle, so
this delays a record by at most one codeword of its channel.

Probe extraction and stamp
~~~~~~~~~~~~~~~~~~~~~~~~~~

L3 follows the PDU byte position of each frame, compares bytes 12 to 19 with
``ETHERTYPE``, ``SIGNATURE`` and the zero bits of the stream ID, and captures
the stream ID and the transmit time. At the frame's last byte it passes the
fields down with the arrival time of the frame's first byte. The record's
untimed flag is set when the synchronized time was not valid at that arrival.
The record is offered to the lane's FIFO. A record offered while the FIFO is
full, or while its read side is in reset, is dropped and counted. Probe
extraction stops while ``CONFIG.PROBE_EN`` is 0.

Time
----

``time_unit`` runs on ts_clk. It keeps the extended time as a 55-bit count of
10.24 MHz ticks and a phase of 0 to 19, and next to it a 32-bit binary count of
204.8 MHz ticks. A timestamp message T from the selected channel is passed from
cw_clk by a request and acknowledge handshake. The first message after reset,
and any later one whose tick value, plus the transfer delay that a load adds,
differs from the running count by more than the tolerance of 64 ticks, loads
the time. A message within the tolerance changes nothing, so periodic messages
of a steady source never disturb the stamps. Each load counts in
``time_loads``. A load adds the fixed transfer delay of the handshake, 7 ticks
from the time link's request register, so that the count equals the message's
time within 0 to +1 tick. A message whose T[8:4] is 20 or more is ignored, and
so is a message that arrives while the previous one is still being transferred.

A load changes many bits at once, so it is guarded. The guard rises, the count
and the exported Gray register take the new value two ts_clk cycles later, and
the guard falls two cycles after the Gray register is steady, so it is high for
about 20 ns at every load. It is also high from reset until the first load. The
low 32 bits of the tick count leave the unit in Gray code from a register
without reset, next to the guard. Both are synchronized once into cw_clk near
the lanes and converted to binary there. A lane stamps a beat with that time
and marks the stamp untimed while the synchronized guard is high.

The host reads the extended time by a snapshot: a write to ``TIME_SNAP`` asks
the time unit for its time, which comes back by handshake into
``TIME_SNAP_HI`` and ``TIME_SNAP_LO`` and sets ``TIME_STATUS.SNAP_DONE``.

Record FIFO
-----------

Each lane writes its records into a ``record_fifo`` of 16 entries with Gray
pointers. A crossing resets as a unit. When either side enters reset it raises
a request to the other side, which stops its own pops or pushes and
acknowledges. Only then are the pointers cleared, and the request falls once
both pointers are at zero and have had time to pass their synchronizers. No
record is popped from an emptied FIFO, and no stale record reaches the engine.
The pointers are cleared and seen through both synchronizers at most 15.25 ns
after the reset asserts, which the 50 ns minimum reset length covers. The
side that was reset drops its request after the reset ends, and both sides run
again at most 9.25 ns after the release. Records offered in that time are dropped
and counted.

FIFO depth
~~~~~~~~~~

The depth is set by the worst burst at the largest ``CONTEXTS`` of 6. A lane
produces at most one aligned MAC beat per cw_clk cycle, and a 128-byte probe
spans at least 16 aligned beats of its channel. A lane can therefore end a
probe on each of its channels in ``CONTEXTS`` consecutive cycles, and after
that at most one more per 16 cycles. At full line rate every lane can do this
at once, so the four FIFOs receive 4 x ``CONTEXTS`` records within a few
cycles. The engine has one pop cycle per two st_clk cycles (2.5 ns) and takes
records round robin, so it serves each busy FIFO in one pop of four. A pop
cycle is skipped to keep a slot for a waiting command (see Statistics engine),
and every skipped pop cycle follows three pops in a row.

The FIFO that the arbiter serves last waits longest for its first pop.

=========================================================  ==================
Step                                                       Time
=========================================================  ==================
write pointer register, then two synchronizer stages in    1 + 3 x 1.25 =
st_clk with up to one cycle of phase                       4.75 ns
three other FIFOs served first                             3 x 2.5 = 7.5 ns
two pop cycles skipped for waiting commands, one before    2 x 2.5 = 5 ns
and one after the other FIFOs' pops
slot phase                                                 2.5 ns
first pop, after the FIFO's first write                    19.75 ns
later pops of the same FIFO, no command waiting            one per 10 ns
later pops of the same FIFO, two skipped pop cycles        one per 15 ns
between them
=========================================================  ==================

Within 19.75 ns the lane can add at most one record beyond its burst, so the
FIFO holds at most ``CONTEXTS`` + 1 records at its first pop. After that it
loses a record at least every 15 ns and gains at most one per 16 ns, so this
is the peak. The write side sees each pop through its own synchronizer up to
three cw_clk cycles late, which can hide one free entry. The FIFO must
therefore hold ``CONTEXTS`` + 2 entries, 5 at the default ``CONTEXTS`` of 3
and 8 at 6. The depth of 16 is twice the need at 6.

The st_clk to cw_clk ratio sets how fast the burst drains. Together the lanes
offer at most 4 records per 16 ns, which is 0.3125 records per st_clk cycle
or 0.625 per slot. The engine retires one record per slot, and three in four
slots while a command waits. With no command waiting, the spare 0.375 of a
slot drains the 24 records of a burst at ``CONTEXTS`` = 6 in 64 slots
(160 ns). A command that waits through the whole drain takes one slot in four,
which leaves a spare 0.125 of a slot and stretches the drain to 192 slots
(480 ns). During the drain a command waits for its kept slot, at most three
slots longer than it would with no records.

Statistics engine
-----------------

The arbiter takes records round robin from the four FIFOs and issues one slot
every two st_clk cycles. A slot is a record update or a command (``READOUT``,
``READOUT_CLEAR`` or ``CLEAR_ALL``). A readout can issue three slots after the
previous readout at the earliest, and a ``CLEAR_ALL`` at once. Records take
precedence, but a command that can issue loses at most three slots in a row
to records and takes the fourth. The arbiter keeps that slot free by skipping
the FIFO pop that would feed it, so no popped record is dropped, and records
that are not popped wait in their FIFOs. A command therefore issues at most
three slots (6 st_clk cycles) later than it would with no records, whatever
the record load. While records wait, at least three pop cycles in four still
take a record. Above the load that the engine is sized for, the FIFOs fill
and drop records as described under Record FIFO.

The engine converts the transmit time into ticks as
20 x T[40:9] + T[8:4] modulo 2^32, and the latency is arrival minus transmit
modulo 2^32. A record that is untimed, or whose latency is 2^31 ticks or more,
is counted in ``records_untimed`` and changes no stream.

The bin is the position m of the most significant set bit of the latency,
minus ``CONFIG.BIN_SHIFT``, limited to 0 to 15 (a latency of 0 gives bin 0).
With the default shift of 6, bin 0 holds latencies under 128 ticks and bin 15
those of 2^21 ticks (about 10.2 ms) or more.

A record adds one to its bin, adds its length to the stream's byte count and
raises the stream's maximum latency. Counts and byte counts saturate at
2^32 - 1.

==============  ======  ======  ========================================
Macros          Rows    Word    Content of row r
==============  ======  ======  ========================================
banks 0 to 7    256     128     bank j: [31:0] bin 2j and [63:32] bin
                                2j+1 of stream 2r; [95:64] and
                                [127:96] the same of stream 2r+1
bytes bank      256     64      [31:0] byte count of stream 2r,
                                [63:32] of stream 2r+1
max bank        256     64      maximum latency, the same way
==============  ======  ======  ========================================

A slot reads at cycle 2k and writes back at cycle 2k+3. Each bank forwards its
own pending write word to a slot that reads the same row before the write has
landed, for records and readouts alike. A valid bit for each row is cleared in
one cycle by ``st_rst_n`` or ``CLEAR_ALL``. A slot that finds its row invalid
takes every word of the row as zero, writes all ten banks at that row and sets
the bit. Records are therefore accepted in the first slot after a reset.

A readout reads all ten banks at one row in one slot, so a stream's histogram
is a consistent snapshot, and a readout with clear writes the stream's half of
each word back as zero in the same slot. The 576 bits are loaded into a hold
register in each bank and drained over the registered 128-bit return bus in
five cycles.

Packet engine
-------------

Each command is one beat on ``host_rx``. The engine answers each command on
``host_tx``, in command order, with ``tlast`` on the last beat. A readout
answer is six beats, every other answer one. ``host_rx_tready`` is low while
the answer buffer cannot take a full answer, while ``st_rst_n`` or
``cw_rst_n`` is asserted, and until the lanes have acknowledged the
configuration that ``cfg_sync`` sends after either reset or a configuration
write.

Configuration transfer
----------------------

``cfg_sync`` carries ``CONFIG``, ``SIGNATURE`` and ``ETHERTYPE`` from st_clk to
cw_clk as one word by request and acknowledge, with the data held steady
while the request is up. It sends the whole word once the engine leaves reset
and after each write to one of these registers. After ``cw_rst_n`` alone the
lanes ask for the word again, and they hold probe extraction off until it has
arrived. ``BIN_SHIFT`` is used only in st_clk.

Counters
--------

Counters of events in cw_clk and ts_clk are free-running 16-bit Gray counters
without reset in their own domain, synchronized bit by bit into st_clk. The
packet engine reads each as its difference from a baseline that is taken when
``st_rst_n`` ends and at each ``COUNTER_CLEAR``. They are therefore cleared by
``st_rst_n`` and ``COUNTER_CLEAR`` alone and wrap at 2^16. Counters kept in
st_clk are 32 bits, saturate, and clear the same way.

What a reset of one domain does
-------------------------------

============  ==========================================================
Reset         Effect
============  ==========================================================
cw_rst_n      Lanes drop all channel state and hunt on every channel. The
              record FIFOs are emptied by their handshake, so records not
              yet popped are lost, and they are not counted in
              ``RECORDS_DROPPED``. The lanes ask ``cfg_sync`` for the
              configuration again and extract no probe until it arrives. A
              PLC transfer in progress is abandoned. ``host_rx_tready`` is
              low from the reset until the lanes have acknowledged the
              configuration after its release. Statistics, registers and
              counters are kept.
st_rst_n      Registers return to their reset values, every row of the
              statistics becomes invalid (all streams read as zero), st_clk
              counters and counter baselines are cleared, the FIFOs are
              emptied and records offered meanwhile are dropped and counted.
              The lanes take the reset configuration when ``cfg_sync``
              sends it. ``host_rx_tready`` and ``host_tx_tvalid`` are low
              until the reset has ended and the lanes have acknowledged.
ts_rst_n      The time becomes invalid (guard high) until the next
              timestamp message loads it. Records stamped meanwhile are
              untimed. A snapshot request in progress is answered with the
              time as it stands after the reset.
============  ==========================================================

Minimum reset length
--------------------

A reset asserts at once through its ``reset_sync``. In the ts_clk domain the
registers take their reset values at the next clock edge. In the cw_clk and
st_clk domains the synchronized reset reaches every unit through a
distribution register of its own (one for each lane, each side of each record
FIFO and each larger unit), so the registers take their reset values at the
second clock edge. ``host_rx_tready`` and ``host_tx_tvalid`` are gated by the
synchronized reset itself and fall at once. A register behind a clock gate
sees its reset edge only if its gate is open, so every clock gate is enabled
while its domain is in reset. The reset must then stay low until every
crossing that it resets has returned to idle, so that the first transfer
after the release is served normally. The release passes the two
``reset_sync`` stages, and in cw_clk and st_clk the distribution register as
well. After the reset port rises, the ts_clk domain therefore takes its first
transfer at the third rising edge of ts_clk, and the cw_clk and st_clk domains
at the fourth rising edge of their clocks. The lanes take PHY beats from the
fourth rising edge of cw_clk.

A crossing resets as a unit by a four-phase exchange. The side in reset raises
a request, the other side stops its pushes, pops or transfer and acknowledges,
the request falls, and the acknowledge falls. The record FIFO also waits,
before the request falls, until both cleared pointers have passed their
synchronizers. A pass through a two-stage synchronizer, with the register that
acts on it, takes at most three cycles of the receiving clock: 3.0 ns in
cw_clk, 3.75 ns in st_clk and 14.65 ns in ts_clk. Each exchange adds the
cycles of the reset side up to the edge at which the request is raised: two
cycles in cw_clk and st_clk, because of the distribution register, and one in
ts_clk.

==========  =====================  ====================================  ========
Reset       Exchange               Sum                                   Time
==========  =====================  ====================================  ========
cw_rst_n    registers              2.0                                   2.0 ns
            record FIFO            2.0 + 3.75 + 3.0 + 3.75 + 3.75 + 3.0  19.25 ns
            ``cfg_sync``           2.0 + 3.75 + 3.0 + 3.75 + 3.0         15.5 ns
            PLC time transfer      2.0 + 14.65 + 3.0 + 14.65 + 3.0       37.3 ns
st_rst_n    registers, row valid   2.5                                   2.5 ns
            bits
            record FIFO            2.5 + 3.0 + 3.75 + 3.0 + 3.0 + 3.75   19.0 ns
            ``cfg_sync``           2.5 + 3.0 + 3.75 + 3.0 + 3.75         16.0 ns
            time snapshot          2.5 + 14.65 + 3.75 + 14.65 + 3.75     39.3 ns
ts_rst_n    registers              4.88                                  4.88 ns
            PLC time transfer      4.88 + 3.0 + 14.65 + 3.0 + 14.65      40.18 ns
            time snapshot          4.88 + 3.75 + 14.65 + 3.75 + 14.65    41.68 ns
==========  =====================  ====================================  ========

The record FIFO's request falls after the first four terms (12.5 ns from
cw_rst_n, 12.25 ns from st_rst_n), and the last two terms return the
acknowledge to idle. The longest exchange is the time snapshot after
ts_rst_n, 41.68 ns, which the 50 ns minimum covers with 8.3 ns to spare. When
resets on both sides of a crossing overlap, the exchanges run in both
directions at once and end no later. A snapshot that ts_rst_n interrupts
stays pending on the st_clk side and is requested again once the crossing is
idle.

Clock control and test
----------------------

Each ``clock_ctrl`` is the root of its tree. In functional mode
(``scan_mode`` 0) it passes its fast clock. With ``scan_mode`` 1 it passes
``scan_clk`` while ``scan_en`` is 1. When ``scan_en`` falls, a controller whose
``scan_pulse_cw`` or ``scan_pulse_st`` input is 1 synchronizes the fall into
its fast clock and then opens its clock gate for exactly two full-rate pulses,
never truncated. A controller passes no fast-clock pulse while ``scan_en`` is 1,
and none at all in a pattern whose pulse input is 0. The ts_clk domain runs on
``scan_clk`` whenever ``scan_mode`` is 1. In scan mode each synchronized reset
comes straight from its port.

The three modes share one layout and have their own constraints.

=======  =========  =======  =========================  =========================  ================
Mode     scan_mode  scan_en  cw_clk domain              st_clk domain              ts_clk domain
=======  =========  =======  =========================  =========================  ================
func     0          0        cw_clk                     st_clk                     ts_clk
shift    1          1        scan_clk through its       scan_clk through its       scan_clk through
                             ``clock_ctrl``             ``clock_ctrl``             ``clock_mux``
capture  1          0        two cw_clk pulses when     two st_clk pulses when     scan_clk
                             ``scan_pulse_cw`` is 1,    ``scan_pulse_st`` is 1,
                             else none                  else none
=======  =========  =======  =========================  =========================  ================

In ``capture`` each pattern pulses one fast domain, so paths between cw_clk
and st_clk are not timed at speed. They stay crossings, bounded as in every
mode.

Scan uses 16 chains, each within one clock domain and balanced within it,
stitched by location and then ordered against the clock trees (see Clock
trees). No chain ends on a synchronizer's first stage. Clock
gates are the ICG cell with its test enable on ``scan_en``, except the gate
inside each ``clock_ctrl``. That gate's test enable is tied low, because on
``scan_en`` it would pass the fast clock during shift and the mux would cut a
running pulse when ``scan_en`` falls. The controller's own flops run on the raw
fast clock and stay out of the scan chains.

Each controller's mux takes ``scan_mode & scan_en`` as its select without a
synchronizer, so ``scan_en`` may change only while both mux inputs are low.
The controller's gate is shut whenever ``scan_en`` changes, and the tester
gives scan_clk no pulse in the period in which ``scan_en`` changes, within
its 5 ns input delay after the start of that period (interface description,
Port timing). The constraints time
``scan_en`` in ``shift`` and ``capture`` against these edges:

===============================  ===============================  =================================
Load of ``scan_en``              Settles before                   Check
===============================  ===============================  =================================
controller mux select            the next rising edge of          10 ns after the period start
                                 scan_clk
SE pins and test enables on      the next rising edge of          input delay of 5 ns, one-period
scan_clk (the rise in every      scan_clk                         setup and hold
domain, the fall in ts_clk)
SE pins, test enables and the    the first capture pulse          7 ns (cw_clk) and 7.5 ns (st_clk)
inverted mux select of cw_clk                                     after the period start, no hold
and st_clk (the fall)                                             check
controller flops                 asynchronous, into the           6 ns (cw_clk) and 6.25 ns
                                 synchronizer                     (st_clk), no hold check
===============================  ===============================  =================================

A controller passes its first capture pulse on the third fast edge after its
synchronizer takes the fall, so at least three fast periods after the fall
reaches it. The bound for the fast domains ends two of their periods after
the latest change at 5 ns, which leaves one period for the synchronizer's
setup window and the mux. The second capture pulse ends within one scan_clk
period of the fall. The rise is given no earlier than the second period after
the fall's, so at least 15 ns after the fall, and it reaches every SE pin
after the last capture edge with about 5 ns to spare. These paths therefore
have no hold check in ``capture``. On scan_clk, the rise and the fall keep
the ordinary hold check against the edge at the start of their own period,
which is pessimistic, since that edge has no pulse. The controller
testbenches assert the three periods and the one scan_clk period.

``scan_en`` reaches its 26,555 loads through a tree of its own, which the
shift repair builds below the port buffer at the outer end of the right arm:
leaves of at most 32 loads within 35 um on BUFx4, and branches of at most 16
on BUFx8. In run scan-3, on the tree stage's placement parasitics, its
tightest bound, that of the cw_clk controller's flops, keeps 121.9 ps at SS.

Clock gating
------------

Registers that are idle in most cycles run on gated clocks. Each group of at
least 16 flops has one ``clock_gate`` (an SLVT ICG), and the gate passes a
clock edge only in the cycles in which the group can load. Registers that take
a beat in every cycle at line rate, the synchronizers and the clock
controllers' flops stay on their domain's clock.

=================================  ========  =============  ===========================================
Group                              Gates     Flops each     Gate enable
=================================  ========  =============  ===========================================
FIFO storage row                   16 per    93             write pointer on the row, FIFO neither
                                   FIFO                     full nor blocked
FIFO output register               1 per     93             ``rd_load``
                                   FIFO
FIFO drop counter                  1 per     16             FIFO full or blocked
                                   FIFO
Lane codeword state, per context   3 per     32             lane reset, ``payload1[c]``, or
                                   lane                     ``channel1[c]`` with ``is_ncp`` or ``is_plc``
Lane payload bank, per context     3 per     317            ``payload1[c]``
                                   lane
Lane walk bank, per context        3 per     23             ``walk_valid`` and ``walk_channel[c]``
                                   lane
Lane probe bank, per context       3 per     57             ``valid2`` and ``channel3[c]``
                                   lane
Lane frame bank, per context       3 per     46             ``valid2``, ``channel3[c]`` and ``start2``
                                   lane
Bank write word and last row       1 per     up to 136      ``write_now``
                                   bank
Bank readout hold                  1 per     up to 64       readout load, or ``drain_count`` not zero
                                   bank                     in a bins bank
=================================  ========  =============  ===========================================

The statistics engine's row valid bits (16 gates of 16 rows), return data and
record counters, the packet engine's answer beat, answer entries and
configuration registers, and the two copies in ``cfg_sync`` have gates of
their own in the same way.

These rules hold for every gate:

* The enable is the OR of every condition under which an ungated register of
  the group would load. A finer condition for a field or a byte stays as a
  hold mux under the gate.
* A group with a synchronous reset has its domain's synchronized reset in the
  enable, so the reset reaches the group while the gate would otherwise be
  shut.
* The enable is built from registers through a few gates and is known during
  reset. A write condition that comes late in the cycle, such as the FIFO push
  after the lane's emission decision, is not an enable. Its gate opens on an
  earlier condition from registers, and the late condition stays as the hold
  mux.
* The test enable is ``scan_en``. In ``shift`` every gate is open, so the
  chains shift as without gating. In ``capture`` the enables are functional,
  and a gated group takes the controller's two pulses only when its enable is
  set.

The gating changes no cycle at the ports, no count and no reset window.
Flop counts in the table are those of the synthesized netlist, in which two
bits of every record are constant. The flat synthesis of the gated RTL gives
119,049 cells and 28,891 um2 of cell area, against 131,005 cells and
29,963 um2 before gating, because a register whose load condition is its
gate's enable loses its hold mux.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The block is an L around the PHY's decoder output stage. Its bounding box is a
square of side S, and the notch is a square of side N = 0.45 S at the lower
left. In this section x and y run from 0 to S, and the notch is where both are
below N. The PHY ports enter on the notch's two inner edges, and the host
streams on the top edge, the far side from the PHY.

The outline was sized once for the RTL at freeze and is now held: S =
280.26 um and N = 126.36 um (N/S = 0.451), a bounding box of 78,545.7 um²
and a die of 62,578.8 um² over the L. The core keeps 1.08 um from every edge
of the L, a multiple of the 0.54 um rail pair pitch, which gives 61,372.8 um².
The synthesis of the frozen RTL (run route-4) gives about 19,400 um² of cells with
every flop at its scan twin, and the macros add 12,640 um², so the
utilization over the L is 52.2% at the floorplan and 53.4% once routed. The macros are eight 256x128 macros of 16.72 um x
84 um and two 256x64 macros of 16.72 um x 42 um.

Macros
~~~~~~

The macros' signal pins are all on their west edge on M4, which is
horizontal, so no macro is rotated by 90 degrees. Macros are placed in pairs.
A pair is a macro mirrored about the y axis (MY) on the left and an R0 macro
on the right, with their pins facing each other across a channel of about
24 um. A pair of 256x128 macros is 57.4 um wide and 84 um tall, and the pair
of 256x64 macros is 42 um tall. The channel holds the ``stat_bank`` logic of
both macros, their register stage on the slot broadcast and the return bus,
and the delay cells that the macros' 50 ps hold time calls for, about three
on each macro input.

==============================  ====================================================
Region (um)                     Contents
==============================  ====================================================
x 1 to 175, y 195 to 279        bins pairs 2, 1 and 0 (banks 4 and 5, 2 and 3,
                                0 and 1), along the top edge
x 222 to 279, y 110 to 194      bins pair 3 (banks 6 and 7), on the right edge
x 222 to 279, y 67 to 109       the 64-bit pair (bytes and max banks)
x 176 to 279, y 195 to 279      packet engine, under the host pins
x 0 to 126, y 126 to 195        top arm strip: lane 0 at the outer end, lane 1 near
                                the inner corner
x 126 to 222, y 0 to 126        right arm strip: lane 2 near the inner corner, lane 3
                                at the outer end
x 126 to 222, y 126 to 195      joint: record FIFOs, arbiter, Gray time synchronizer,
                                ``time_unit``
==============================  ====================================================

Each clock controller is moved after placement to the centre of the box
around the clock pins of its domain, where the tree builder starts the tree and
places the controller's mux (cw at about (134, 138) and st at about (148, 166)
on the placement of release 1.0.1). Its clock trunks end there too.

The records cross the corner of the L from the lanes to the joint on the
registered path of L6 and L7. The farthest macro pins are about 220 um from
the arbiter, which is why each pair has its own register stage. Placement
runs at a target density of 0.62, above the 52% floorplan utilization, which
leaves room for the repair and hold buffers.

Pins
~~~~

The PHY's pin order runs around the notch from the outer end of the top arm to
the outer end of the right arm. No pin other than the PHY ports and cw_clk is
placed on a notch edge.

==============================  =====================================================
Pins                            Place
==============================  =====================================================
``phy0_*``, ``phy1_*``          notch's horizontal inner edge (y = N), port 0 from
                                the top arm's outer end, then port 1 toward the
                                inner corner
cw_clk                          the inner corner, next to the lanes' tree root
``phy2_*``, ``phy3_*``          notch's vertical inner edge (x = N), port 2 from the
                                inner corner, then port 3 toward the right arm's
                                outer end
``host_rx_*``, ``host_tx_*``    top edge over the packet engine, x 176 to 278, on the
                                vertical layers M5 and M7 (263 pins with st_clk),
                                M7 pins beside a supply strap moved to M5
st_clk                          top edge, beside the host pins
scan_clk                        top edge, at the point nearest both clock controllers
scan data, other test pins,     the outer ends of the two arms (x = 0 and y = 0)
resets
==============================  =====================================================

Clock trees
~~~~~~~~~~~

Each ``clock_ctrl`` is the root of its tree, and its last cell is the mux that
selects scan_clk in ``shift``. The cw_clk and st_clk trees must keep a skew of
at most 80 ps and an insertion delay of at most 350 ps from the clock port,
controller included, in every mode. In ``shift`` the delay counts from
scan_clk, which is why scan_clk enters at the top-edge point nearest both
controllers.

A clock gate takes the place of a leaf buffer in its domain's tree, so a gated
register passes as many cells from the mux as an ungated one. The tree is
built with the gated registers on the domain root. Under each parent of a leaf
that holds gated registers, the registers are then split by gate and into
clusters, and each gated cluster gets a gate of its own, a copy of the
netlist's gate with the same enables, fed from that parent:

==============================  ==========================================
Tree part                       Rule
==============================  ==========================================
ungated leaf                    at most 32 registers within 35 um; BUFx12f
                                above 20 registers, else the builder's cell;
                                a leaf of more than 20 registers over more
                                than 35 um (half-perimeter) is split in two
                                on the same parent
gated leaf                      at most 16 registers of one gate within
                                35 um, on an ICGx5 copy of the gate
parent of a rebuilt leaf        copies of the parent buffer on its input
                                net, each at the parent's former pin count,
                                halfway between the parent and its leaves
branch buffer off its loads     a buffer fed by another clock buffer that
                                stands more than 40 um from the centre of
                                its loads, and farther than half its
                                driver's distance to that centre, moves
                                halfway between its driver and the centre,
                                with its dummy loads; done on the builder's
                                tree and again after the gates and leaves
                                are rebuilt
trunk to a controller           a BUFx12f at the port, a repeater at most
                                every 80 um, and a last repeater 25 um
                                before the controller's gate and raw-clock
                                registers where the last stretch is longer
st_clk root                     the st controller and root buffer moved
                                from the centre of the st registers toward
                                the st_clk port, its trunks laid again
==============================  ==========================================

The tree builder puts a branch point that falls in the notch of the outline
on the notch's edge, where it can stand far from its own loads: in release-7
a cw_clk branch buffer stood at the notch's inner corner, 110 um from its
farthest clock gate, and set the latest cw_clk insertion. The branch buffer
rule above brings such a buffer back towards its loads.

The tree builder starts each tree at the centre of its registers. For
st_clk that is 144 um from the port, and the packet engine, in the corner
nearest the port, is reached over about 375 um of clock wire. The st
controller and its root buffer are therefore tried at 0, 0.2, 0.3 up to 0.7
of the way from that centre to the port, and the place with the earliest
latest register arrival at SS is kept. Moving the root clocks the packet
engine earlier against the registers' mean arrival, from which the host
port delays count, so a place that takes more than 23 ps of the host input
setup or output hold slack is not taken. That allowance comes from release
1.1, which signed off +48.6 ps of host input setup and +50.8 ps of output hold
against a 25 ps target. The far sinks get later as the root leaves the
centre, so a place whose st_clk skew exceeds 75 ps at SS is not taken either,
which leaves 5 ps of the 80 ps limit for routing (release 1.1's routing added
1.4 ps). The cw_clk and ts_clk roots stay at
their centres.

The chains are first stitched in 5.4 um bands of location, before the trees
exist, so chain neighbours can hang on leaves far apart in time. After the
trees are built and before any hold repair, each link's hold slack at FF is
read on the built tree, and the band order changes only at links whose slack
is below the hold repair margin. There the flow swaps neighbours, reverses a
run or moves a flop by at most eight positions, whichever removes the most
repair delay for the wire it adds. A chain keeps its flops, its ends and its
ports, so its domain and its balance hold, and the scan wire (the sum of the
QN-to-SI distances) grows by at most 4% over the band order, inside the 5%
allowed over release 1.1. The flow writes the new order to the chain list
that the scan shift simulation and the chain check read.

The record FIFO rows are interleaved across the FIFO's columns, so each row
of 93 registers takes about eleven gates (682 for the 64 rows), where the
ungated storage took one leaf buffer for every 32 registers. The tree holds
1,517 ICGs in all: the 181 of the RTL, 1,334 copies and the two controllers'.

==============================  ========
Part of the insertion delay     Budget
==============================  ========
clock port to the controller    60 ps
inside the controller           40 ps
controller to the registers     250 ps
total                           350 ps
==============================  ========

============================  =========================================================
Budget                        Figure
============================  =========================================================
setup uncertainty             3% of each period: 30 ps (cw_clk), 37.5 ps (st_clk),
                              146.5 ps (ts_clk), 300 ps (scan_clk)
hold uncertainty              10 ps
hold repair margin            10 ps above the uncertainty before routing, 3 ps on
                              extracted wires in the ECO. Release 1.1's hold slack
                              at FF drifted from the tree stage to sign-off by
                              10.4 ps or more at 0.1% of the endpoints below 30 ps
                              (scan links and register D pins alike).
OCV                           5% early and late on cells and nets, 10% on the macros,
                              which have a single Liberty view
SLVT cells                    at most 35% of the cells
============================  =========================================================

Macro paths
~~~~~~~~~~~

Read data of either macro arrives 218 ps after its clock, or 240 ps with the
10% derate, and its inputs need 50 ps of setup and 50 ps of hold. The
read-modify-write loop is therefore registered on both sides of each macro,
in the pair's channel. Setup on the macro inputs leaves most of the st_clk
period free. Hold needs the delay cells, because the launching register sits
next to the macro on the same clock. These figures come from the kit's abstract macro model with one
typical view, so every macro path figure is an estimate.

Power grid
~~~~~~~~~~

Routing and the power grid both use M1 to M7. Rails on M1 and M2 follow the
rows, and straps run on M3, M6 and M7. The macros' supply pins are M4 stripes
across the whole macro, so straps over each macro reach them from above. The
chip's grid feeds the block from above at the M7 straps, which are the
block's supply pins along their whole length. The chip's M8 straps run across
the block in rows 21.6 um apart, the first 10.8 um above the bottom edge, with
a VDD and a VSS strap in each row. Every crossing of such a row with an M7
strap of the same supply is a feed point, and the drop is counted from these
points (266 on each rail).

The static drop on each rail must stay within 3% of the supply at the
workload's power, with 3 mW for each 256x128 macro and 2 mW for each 256x64
macro. The drop is checked at the typical corner, where 3% of 0.70 V is 21 mV
per rail. The macros alone draw 28 mW there, about 40 mA, and the cells add
the power that the workload measures on the final netlist. The 3% is the block's
own share, counted from the M7 feed points, and the chip's drop down to those
points adds to it.
