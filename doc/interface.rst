Anhinga-DSM interface
=====================

Ports
-----

=====================  ====  ======  ========  ===================================
Port                   Dir   Width   Clock     Meaning
=====================  ====  ======  ========  ===================================
cw_clk                 in    1                 port lane clock, 1.0 GHz
st_clk                 in    1                 statistics clock, 800 MHz
ts_clk                 in    1                 timestamp clock, 204.8 MHz
cw_rst_n               in    1       async     cw_clk domain reset, active low
st_rst_n               in    1       async     st_clk domain reset, active low
ts_rst_n               in    1       async     ts_clk domain reset, active low
phyN_tvalid            in    1       cw_clk    beat valid, N = 0 to 3
phyN_tdata             in    64      cw_clk    beat data, byte 0 in [7:0]
phyN_tkeep             in    8       cw_clk    valid bytes
phyN_tlast             in    1       cw_clk    last beat of a block
phyN_tuser             in    3       cw_clk    block type [1:0], errored [2]
phyN_tid               in    3       cw_clk    channel tag
host_rx_tvalid         in    1       st_clk    command beat valid
host_rx_tready         out   1       st_clk    command beat accepted
host_rx_tdata          in    128     st_clk    command
host_rx_tlast          in    1       st_clk    must be 1 on every command beat
host_tx_tvalid         out   1       st_clk    answer beat valid
host_tx_tready         in    1       st_clk    answer beat accepted
host_tx_tdata          out   128     st_clk    answer
host_tx_tlast          out   1       st_clk    last beat of an answer
scan_clk               in    1                 scan clock, 100 MHz, test only
scan_mode              in    1       static    test mode, 0 in functional use
scan_en                in    1       scan_clk  scan shift enable
scan_in                in    16      scan_clk  scan chain inputs
scan_out               out   16      scan_clk  scan chain outputs
scan_pulse_cw          in    1       static    capture pulses for cw_clk
scan_pulse_st          in    1       static    capture pulses for st_clk
=====================  ====  ======  ========  ===================================

The PHY ports carry no ``tready``. A host stream beat moves when ``tvalid`` and
``tready`` are both 1 at a rising edge of st_clk.

Port timing
~~~~~~~~~~~

The budgets below are the time that the logic outside the block takes. They
count from the mean arrival of the clock at the block's registers, so the
block's own clock insertion delay is not in them. The minimum delay of every
input and output is 0 ps.

============================================  ===========  ============  ========  ========  ========
Ports                                         Input delay  Output delay  func      shift     capture
============================================  ===========  ============  ========  ========  ========
``phyN_*``                                    400 ps                     cw_clk    scan_clk  cw_clk
``host_rx_tvalid``, ``host_rx_tdata``,        680 ps                     st_clk    scan_clk  st_clk
``host_rx_tlast``, ``host_tx_tready``
``host_rx_tready``, ``host_tx_tvalid``,                    680 ps        st_clk    scan_clk  st_clk
``host_tx_tdata``, ``host_tx_tlast``
``scan_in``                                   5 ns                       tied 0    scan_clk  tied 0
``scan_out``                                               5 ns                    scan_clk  static
``scan_en``                                   5 ns                       held 0    scan_clk  scan_clk
``scan_pulse_cw``, ``scan_pulse_st``                                               static    static
============================================  ===========  ============  ========  ========  ========

The last three columns give the clock on which each mode times the port. A
tied or held port is set by case analysis in that mode and is not timed, and
a blank means that the mode does not time the port. A static port is steady
through a pattern, so its path is bounded from or to the pin instead:
``scan_out`` to 5 ns, ``scan_pulse_cw`` to 1 ns and ``scan_pulse_st`` to
1.25 ns. ``scan_en`` changes only in a scan_clk period in which scan_clk has
no pulse, within its 5 ns input delay after the start of that period, and it
rises no earlier than the second period after the one in which it fell.
Every input is driven by a BUFx4_ASAP7_75t_R cell, and every output drives
5 fF. ``scan_mode`` is static. The resets are asynchronous, and each is
released through its own ``reset_sync``.

Commands
--------

Every command is one 128-bit beat with ``tlast`` 1.

============  =========  ==================================================
Bits          Field      Meaning
============  =========  ==================================================
[127:120]     opcode     0x01 WRITE, 0x02 READ, 0x03 READOUT,
                         0x04 READOUT_CLEAR, 0x05 CLEAR_ALL
[119:112]     tag        returned in the answer
[79:64]       address    register address (WRITE, READ), or stream ID in
                         [72:64] (READOUT, READOUT_CLEAR, which ignore
                         [79:73])
[31:0]        data       write data (WRITE)
other                    zero, ignored
============  =========  ==================================================

Answers
-------

The first beat of every answer has this layout.

============  =========  ==================================================
Bits          Field      Meaning
============  =========  ==================================================
[127:120]     opcode     the command's opcode
[119:112]     tag        the command's tag
[111:104]     status     0 done, 1 unknown opcode, 2 unknown or read-only
                         address, 3 command beat without ``tlast``, which
                         takes precedence over 1 and 2
[79:64]       address    the command's [79:64], also for a readout
[31:0]        data       read data (READ), else 0
other                    0
============  =========  ==================================================

A READOUT or READOUT_CLEAR answer with status 0 has five more beats. Beats 1
to 4 hold the bins, bin 4(k-1)+i of the stream in bits [32i+31:32i] of beat k.
Beat 5 holds the byte count in [31:0] and the maximum latency in [63:32]. Only
the last beat of an answer has ``tlast`` 1.

Registers
---------

Registers are 32 bits wide at word addresses. Bits not listed read as 0 and
are ignored when written. A READ of a write-only register (``COUNTER_CLEAR``,
``TIME_SNAP``) answers status 0 with data 0.

=======  =================  ====  ============  =====================================
Address  Name               Kind  Reset         Content
=======  =================  ====  ============  =====================================
0x0000   IDENT              RO    0x4144534D    block identifier
0x0001   CONFIG             RW    0x00000601    [0] PROBE_EN, [2:1] TIME_PORT,
                                                [5:3] TIME_CHANNEL, [11:8] BIN_SHIFT
0x0002   SIGNATURE          RW    0x414E4847    probe signature
0x0003   ETHERTYPE          RW    0x000088B5    [15:0] probe EtherType
0x0004   STATUS             RO    0             [0] TIME_VALID, 0 while the time
                                                guard is high, [1] CFG_ACKED
0x0005   COUNTER_CLEAR      WO    0             writing 1 to bit 0 clears every counter
0x0008   TIME_SNAP          WO    0             any write requests a time snapshot
0x0009   TIME_SNAP_HI       RO    0             T[63:32] of the last snapshot
0x000A   TIME_SNAP_LO       RO    0             T[31:0] of the last snapshot,
                                                T[3:0] reading 0
0x000B   TIME_STATUS        RO    0             [0] SNAP_DONE, cleared by TIME_SNAP
0x0010+  LANE_COUNTERS      RO    0             address 0x0010 + 4p + k for lane p:
                                                k = 0 beats_dropped,
                                                1 codewords_errored, 2 sync_losses,
                                                3 probes_seen (16 bits each)
0x0020+  RECORDS_DROPPED    RO    0             address 0x0020 + p, lane p's FIFO
                                                drops (16 bits)
0x0030   RECORDS_BINNED     RO    0             records that changed a stream
0x0031   RECORDS_UNTIMED    RO    0             records counted but not binned
0x0032   TIME_LOADS         RO    0             loads of the time (16 bits)
=======  =================  ====  ============  =====================================

Where requests meet
-------------------

The engine executes commands in the order in which they are accepted. The
table gives the outcome wherever a command and other traffic use the same
address, row or resource. Where it says that the order is free, the testbench
must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - READOUT and records of the same row (streams 2r and 2r+1)
     - The answer includes exactly the records whose slots came before the
       readout's slot, also those whose write has not reached the macro yet,
       because each bank forwards its pending write. Records in later slots
       are not included. Whether a record that is still in a FIFO comes
       before the readout is free.
   * - READOUT_CLEAR and records of the same row
     - Records in earlier slots are in the answer and are cleared with it.
       Records of the stream in later slots count from zero. The other stream
       of the row keeps every count, also one from the slot just before.
   * - CLEAR_ALL with records in flight
     - Records whose slots precede the clear are erased, also those whose
       write is still in a bank. Records in later slots count, and records
       still in a FIFO when the clear takes effect count after it. The answer
       is sent after the clear has taken effect.
   * - Write to ``CONFIG``, ``SIGNATURE`` or ``ETHERTYPE`` during traffic
     - Once ``cfg_sync`` delivers the word, all four lanes switch to it in
       the same cw_clk cycle, at a beat boundary. The write's answer is sent
       after the lanes acknowledge, so every beat that reaches a PHY port
       after the answer is judged by the new word. A probe in progress at the
       switch may be judged by the old word or the new one, so whether it
       gives a record is free. The same holds for a timestamp message at a
       change of ``TIME_PORT`` or ``TIME_CHANNEL``, and for a probe at a
       change of ``PROBE_EN``. A new ``BIN_SHIFT`` applies to the slots
       issued after the write.
   * - PLC timestamp load while probes are stamped
     - Records stamped while the guard is high are untimed. They change no
       stream and count in ``RECORDS_UNTIMED``. Records stamped before the
       guard rises carry the old time, and records stamped after it falls
       carry the new time. A message whose tick value plus the 7-tick
       transfer delay is within 64 ticks of the running count changes
       nothing and does not count in ``TIME_LOADS``.
   * - WRITE then READ of the same register
     - The read returns the value written.
   * - Two commands back to back
     - The second command takes effect after the first, and the answers
       leave in command order.
   * - ``COUNTER_CLEAR`` while events are counted
     - An event in the cycles in which the clear takes effect may be counted
       before or after it. The order is free.
   * - READ of ``TIME_SNAP_HI`` or ``TIME_SNAP_LO`` before ``SNAP_DONE``
     - The read can return the previous snapshot. Both registers are loaded
       in the same cycle, so read them after ``SNAP_DONE`` is 1 to get two
       halves of one snapshot.
   * - st_rst_n while an answer is being sent
     - The answer stops without its ``tlast`` beat, and commands that have
       not been answered are lost.
