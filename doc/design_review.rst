Anhinga-DSM design review
=========================

The architecture was reviewed against the requirements before design work
began. Ordinary traffic, the limits, errors and mode changes, and the budgets
were each walked through the plan with concrete cases, and only faults shown
by a failing case were kept. The plan was fixed for every finding, and the
specification states the result. Findings R10 to R14 come from a second
reading of the fixed plan.

Covering runs are runs of the top-level testbench, selected by ``+test=NAME``,
unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - The hunt and the realignment used the channel's previous beat and
       codeword position, which only the L2 context held. When one channel
       sends two beats back to back with a header at byte 6 of the first,
       L1 pairs the second beat with a stale tail or with another channel's
       beat, the HCS fails and the lane hunts until the next pointer. Five of
       the eight offsets straddle a beat, and every codeword boundary fails in
       the same way.
     - high
     - L1 has its own alignment bank per channel, read and written back in L1
       in one cycle. The hunt window moves down the pipeline with its beat.
     - ``hunt_offsets``, ``channel_interleave``
   * - R2
     - The probe fields were computed in L3 to L5 but stored in the L2
       context. With one channel at full rate, beat m+1 reads the context in
       the cycle in which the signature of beat m is matched, and its
       write-back overwrites the result. Back-to-back 128-byte probes give no
       records.
     - high
     - The probe state has its own bank per channel, read and written in L3.
       L2 passes the frame position and length down, and no stage reads state
       that a later stage writes.
     - ``workload`` (back-to-back 128-byte probes on one channel and on every
       channel, no record lost)
   * - R3
     - The plan treated DOCSIS extended time as a binary ts_clk count. The
       step from phase 19 to the next 10.24 MHz tick changes five Gray bits at
       once, so a cw_clk sample can decode to 32 values, and a true latency of
       one tick (sent at phase 19, arrived at phase 0 of the next tick) comes
       out as 493.
     - high
     - The time unit keeps a binary count of 204.8 MHz ticks, and transmit
       times are converted to ticks by the same rule before the subtraction.
     - ``time_wrap`` (10.24 MHz tick boundaries and the 2^32 wrap, against
       the model)
   * - R4
     - A readout needs five beats on the 128-bit return bus, but a bank's read
       register holds its word for two cycles. A readout of stream 10
       followed by a record for stream 301 returns the byte count and maximum
       of stream 301 in the last beat.
     - high
     - Each bank loads its part of the readout (576 bits in all) into a hold
       register, which drains over five cycles. Readout slots are at least
       three slots apart.
     - ``readout_collide`` (readout followed at once by records to the same
       row and to other rows, against the model)
   * - R5
     - Nothing was said about a full record FIFO, and clearing 256 rows after
       st_rst_n takes 320 to 640 ns. At full rate 20 to 40 records per lane
       arrive in that time against 16 entries, and up to 96 records are lost
       without a count after the reset has ended.
     - medium
     - A valid bit per row is cleared in one cycle, so records are accepted in
       the first slot after the reset. A full FIFO drops the record and counts
       it in ``RECORDS_DROPPED``. The depth of 16 is derived in the
       specification.
     - ``reset_st_traffic``, ``fifo_full`` (drop counts against the model)
   * - R6
     - The time step and the valid flag could settle in a different cw_clk
       cycle from the Gray bits. A probe stamped in that cycle after a load
       gets a mixed time, and a latency near 2^31 ticks can become the
       stream's maximum. ts_rst_n alone has the same race.
     - medium
     - A guard rises two ts_clk cycles before the count jumps and falls two
       cycles after it is steady. The exported Gray register has no reset and
       holds while the guard is high. Records stamped under the guard are
       untimed.
     - ``time_load_traffic`` (loads and ts_rst_n in mid-traffic, no timed
       record across a step)
   * - R7
     - st_rst_n alone reset the register file but not the lanes' copy of the
       configuration. The lanes went on extracting probes and loading time
       from the old source while register reads showed reset values.
     - medium
     - ``cfg_sync`` resets as a unit and sends the whole configuration after
       st_rst_n. ``host_rx_tready`` stays low until the lanes acknowledge.
     - ``reset_config`` (st_rst_n and cw_rst_n alone with a non-default
       configuration, lane behaviour against register reads)
   * - R8
     - With S = 228 um and N = 103 um the joint of the L is 125.6 um square
       and holds at most two macro pairs of 57.4 um. The ten macros did not
       fit there, and the packet engine had no place under the host pins.
     - medium
     - Three bins pairs are placed along the top edge, the fourth pair and the
       64-bit pair down the right edge, and the packet engine under a 56 um
       host pin window. The farthest macro is about 220 um from the arbiter,
       so each pair has a register stage on the slot broadcast and on the
       return bus.
     - floorplan run with macro legality, lane-strip density and
       macro-to-arbiter distance (not run yet)
   * - R9
     - A 16-byte hunt window holds an 11-byte header only at offsets 0 to 5,
       so such a header at offset 6 or 7 is never checked.
     - medium
     - The specification limits the hunt to the plain 6-byte header, which the
       L1 window covers at all eight offsets. Longer headers are found by
       walking.
     - ``hunt_offsets`` (longest hunted header at every offset)
   * - R10
     - The plan converted all of T[8:0] as the 0 to 19 count. T[8:4] is that
       count and T[3:0] is a fraction of a tick, so a time with T[63:9] = 1000
       at phase 19 converts to 20,304 ticks or more instead of 20,019.
     - high
     - A time is worth 20 x T[63:9] + T[8:4] ticks, and T[3:0] is dropped.
     - ``time_phase`` (phase 19 with a nonzero fraction)
   * - R11
     - The exported Gray time made its multi-bit jump after the guard had
       fallen, so the race of R6 remained.
     - medium
     - The Gray register takes the new value while the guard is high, and the
       guard falls two ts_clk cycles after the register is steady.
     - ``time_load_traffic`` (reload case), time unit testbench
   * - R12
     - Bytes held in the alignment remainder were stamped with the arrival
       time of the channel's next codeword, so a probe that starts in the
       remainder gets a late arrival time.
     - medium
     - The held bytes keep the arrival times of their input beats, by
       segment: two times in the remainder and three in an aligned beat,
       exact while every codeword carries at least 8 MAC bytes, never later
       than the true arrival with shorter codewords.
     - ``realign_stamp`` (a probe whose first bytes are in the remainder)
   * - R13
     - Every PLC timestamp message raised the guard, so each periodic message
       of a steady source cost about five untimed records at full rate.
     - medium
     - After the first load, a message within 64 ticks of the running count
       changes nothing.
     - ``workload`` (with periodic timestamp messages, no untimed record after
       the first load)
   * - R14
     - A reset of cw_clk alone cleared the write pointer, which could reach
       the read side before the reset did. The read side then saw an empty
       FIFO as holding data and popped a stale record.
     - medium
     - Each side of the FIFO asks the other by request and acknowledge, pops
       and pushes stop before either pointer is cleared, and the exchange
       ends within the minimum reset length.
     - ``reset_cw_fifo`` (cw_rst_n in each cycle of a transfer), record FIFO
       testbench

Two further points were raised without a failing case. A beat whose ``tid`` is
``CONTEXTS`` or more is now dropped and counted in ``beats_dropped``. The
scan_clk insertion delay to the farther clock controller was estimated at 70 to
150 ps of wire from an arm end, so scan_clk now enters on the top edge nearest
both controllers, within the clock tree budget given in the specification
(section Floorplan and clocking).

Clock gating review
-------------------

Release 1.1 gates the clocks of register groups that are idle most cycles.
That plan was reviewed in the same way before its RTL was written, and R15
to R18 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R15
     - A bins bank's readout hold register loads in the readout slot and then
       shifts toward pair 0 for four cycles while ``drain_count`` is not
       zero. With the readout load alone as its gate enable, the gate is shut
       during the drain, so return beats 2 to 5 repeat bins 0 to 3, and
       bins 4 to 15, the byte count and the maximum are lost, already cleared
       in the SRAMs by the read and clear.
     - high
     - A gate's enable is the OR of every condition under which release 1.0
       loads any register of its group. For the bins banks that is the
       readout load or ``drain_count`` not zero.
     - ``stats``, ``workload`` and every other run that reads out streams
       (each bin, byte count and maximum compared with the model), on the
       RTL and both netlists
   * - R16
     - The lane banks' registered channel selects (``channel1``,
       ``walk_channel``, ``channel3``) are ``tid`` compares without valid or
       block type. With a select alone as an enable and the hold muxes
       removed, channel 0's NCP beat between two payload beats loads the
       walk bank, decrements the frame's bytes left, misses the next header
       and drops probes.
     - high
     - Each bank's enable is its 1.0 write condition for the context
       (``payload1[c]``, ``channel1[c]`` with ``is_ncp`` or ``is_plc``,
       ``walk_valid`` with ``walk_channel[c]``, ``valid2`` with
       ``channel3[c]``) or the lane's reset. A select alone is never an
       enable.
     - ``framing``, ``lanes`` and ``workload``, with NCP and PLC beats
       between one channel's payload beats, and no record lost
   * - R17
     - An RVT ICG takes about 65 ps at SS (90 ps at 23 fF) against 33 ps for
       the SLVT buffer that it replaces, so lane 3's gated banks reach about
       343 ps in func and 377 ps in shift against 350 ps. It also speeds up
       from SS to FF more than the SLVT tree, which costs about 10 ps of hold
       against a margin of 4.9 ps. Moving the scan_clk pin onto the notch is
       no cure, since that edge is the PHY's.
     - high
     - The ``clock_gate`` wrapper holds an SLVT ICG, which takes the place of
       a buffer level. Pins stay, and the shift room comes from the
       controllers' placement, the scan_clk trunk and the first branches. A
       group that cannot fit 330 ps stays ungated and is listed.
     - clock tree check on the clock tree trial and on the final database,
       every mode, SS and FF; hold at FF in sign-off
   * - R18
     - The shift constraints walk the loads of ``scan_en`` and compare the
       nets on each SE pin's cell's D and SI. A datapath ICG's SE is on
       ``scan_en`` and it has neither pin, so the constraints stop with an
       error, and shift timing, the shift exclusion check and sign-off in
       shift fail.
     - medium
     - The search passes over cells without D and SI. No exception is added.
     - the shift constraints read on the gated netlist, the shift exclusion
       check, and sign-off timing in shift

Hold and scan order review
--------------------------

Release 1.2 recovers the hold buffers of release 1.1 at the tree stage and
moves the st_clk root toward its port. That plan was reviewed in the same
way, and R19 to R21 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R19
     - The first plan cut SI timing in ``func`` and ``capture`` to remove the
       functional repair's 7,551 SI buffers. The flow frees ``scan_en``
       before that repair, so those buffers repair the scan links on the same
       tree below the controller muxes as in ``shift``, where common-path
       pessimism removal gives the same slack. The shift repair would put
       every one of them back, and a target of no functional SI buffer would
       pass while the 11,929 SI buffers, their area and their power stayed.
     - high
     - One cause, shift hold on chain links, is treated at the tree stage by
       the chain order. No SI exception is added. SI buffers are counted over
       all stages against at most 3,000 (12,000 in all).
     - ``make hold-report`` on the tree trial and on the release run, and
       shift hold at FF in sign-off
   * - R20
     - Moving the st_clk root to lower the latest arrival takes at least
       18.6 ps off the packet engine's registers. The host port delays count
       from st_clk's mean arrival, and those registers sit 21.6 ps (mean) to
       33.1 ps (latest) after the reference at SS. Balanced 30 ps earlier
       against the mean, well inside the 80 ps skew limit, host input setup
       falls to about -3 ps, which a tree-stage gate of insertion and skew
       alone would pass.
     - high
     - The root moves along the port-to-root trunk. Each candidate place is
       timed with the host port slacks, and a place that takes more than
       20 ps off the host input setup or output hold slack is not taken. The
       tree-stage gate reads the port register arrivals and the host port
       slacks at SS and FF in every mode, each at least +25 ps.
     - ``make tree-gate`` and ``make port-arrival`` on the tree trial, and
       the release run's sign-off port checks and the port read-back of the
       views
   * - R21
     - Keeping the registers of one leaf consecutive, leaves in order of
       location and every meeting from the later-clocked leaf to the earlier
       cannot all hold. A meeting left early-into-late is buffered once the
       capture leaf is more than about 10 ps later at FF, and keeping a gate
       copy's registers together across the record FIFO's interleaved rows
       (copies up to 35 um across) lengthens SI wires that toggle with their
       launchers in the workload.
     - medium
     - The band order stays and changes only at links that fail the hold
       room: swap neighbours, reverse a run or move a flop within eight
       positions. Hold room wins, and the scan wire may grow by at most 5%
       over release 1.1's.
     - each tree trial's failing links, scan wire and power estimate; the
       scan shift through all 16 chains and the chain check on the final
       database

On run release-5, the first clean-clone run of release 1.2's flow: make
hold-report counts 3,558 buffers before scan inputs over all stages against
release 1.1's 11,929 (2,446 of them at the tree stage), and sign-off passes
shift hold at FF (+5.3 ps) (R19); st_clk's port registers sit 23.3 ps (mean)
after the reference at SS against 21.6 ps in release 1.1, and the host ports
read +38.3 ps input setup at SS and +58.7 ps output hold at FF (R20); the
scan wire is 1.3% shorter than release 1.1's, and the scan shift through all
16 chains and the chain check pass on the final database (R21). The
trials' figures are in the runs' records (tree-13 to tree-17).

Later findings
--------------

The review of run route-2 (the first full pass to GDS and sign-off) found
F1 to F13 below, and the review of route-3 found F14 to F24. Each is closed by the run named in the last column, or
stays open in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 5 38 35 22

   * - ID
     - Finding
     - Fix
     - Closed by
   * - F1
     - Gate-level simulation from random and all-ones starts read TIME_LOADS
       as 58884 and counted 7 records untimed. The time unit and the record
       FIFO kept a binary count beside its Gray copy with no reset, so the
       two started apart, and the lanes' split points, which choose each
       byte's segment time, had no reset either. The four-state reset
       simulation had a hand-written register list that classed the
       counters as data.
     - Each crossing count lives in one Gray register and stays
       free-running, as the Counters section states. The split points reset
       with the remainder count. The four-state simulation derives its list
       from the netlist's reset flops and the register table, and its fault
       case fails on the old time unit.
     - commit cdc95ea (RTL), 4663f90 (checks); route-3 sign-off
   * - F2
     - The PHY pins' access wires met the M4 and M5 landings of the strap
       pair that pdngen draws in the margin along both notch edges: 15
       shorts to VDD, 6 router markers, an LVS short and 22 DRC markers.
     - Supply shapes on a pin's layer and the layers beside it stay out of a
       band 2 um deep and 0.2 um to each side of every signal pin. The
       floorplan check's pin_access item fails on route-2's floorplan (369
       of 625 pins) and passes on route-3's.
     - route-3
   * - F3
     - The controllers' registers hung on the unbuffered clock port wires
       (89.1 ps of clock slew at TT against 60 ps).
     - A buffer at each clock port and a repeater every 60 um to the
       controllers.
     - route-3
   * - F4
     - scan_clk reached the three muxes over an unbuffered wire of about
       170 um, so cw_clk insertion in shift was 367.6 ps against 350 ps.
     - A buffered scan_clk trunk with one branch a mux.
     - route-3
   * - F5
     - Hold missed by 9.4 ps in shift at FF and 0.09 ps in func. The ts_clk
       tree is far smaller than the others, so in shift its registers were
       clocked about 200 ps before the other domains', and every functional
       path from them needed hold buffers.
     - Delay cells on the scan_clk branch of each faster domain bring the
       domains' mean arrivals within one cell (7 cells on ts in route-3).
       The repair margin before routing is 10 ps, and an ECO stage repairs
       what is left on extracted parasitics in each mode.
     - route-3
   * - F6
     - 118 pins over the 0.32 ns slew limit, worst on the inverted
       scan_mode net, which repair passed over because case analysis held
       it constant. Three scan ports met logic with no buffer.
     - Design repair lifts the case-analysis holds while it runs, and every
       signal port gets a buffer after scan stitching.
     - route-3
   * - F7
     - The specification's floorplan section still showed the trial outline
       (S about 228 um).
     - The section states the held outline and utilization.
     - commit of route-3's record
   * - F8
     - runs/ had no full path report, and the layout pictures showed nothing
       useful.
     - Path reports of every clock's worst setup and hold path in each mode
       at SS and FF, and a placed picture coloured by unit.
     - route-3
   * - F9
     - The reset sweep ran minimum-length resets at spread phases only.
     - reset_sweep and reset_steps step each reset, alone and all together,
       through every cycle of each crossing's handshake. This found F13.
     - commit 4663f90
   * - F10
     - CI took about 30 minutes.
     - The function step runs beside the placement steps.
     - commit 4b8b0e3
   * - F11
     - The lock gained the shift uncertainty of cw_clk and st_clk and the
       die area goal.
     - The limits were copied and the project's own shift entries removed;
       the floorplan holds the outline.
     - commit cdc95ea
   * - F12
     - Four mutants survived.
     - +test=wrap and a longer counts run kill the two counter mutants. The
       equivalent one is no longer drawn, and the one that needs a reset
       shorter than the minimum survives, as argued in runs/README.rst.
     - commit 4663f90 (29 of 30, control 19 of 20)
   * - F13
     - A timestamp load request raised just before ts_rst_n stayed up
       through the reset and was loaded after it with a stale time.
     - The time unit acknowledges a request met in reset and does not load
       it.
     - commit 4663f90 (RTL); laid out in route-4
   * - F14
     - Setup missed by 25.8 ps at SS. The lane's emission decision came 12
       levels after the byte enables and then selected about 160 remainder
       bits across three contexts; a bins bank's forward flag selected all
       128 bits of its write data.
     - The reach of each beat is registered with it, so only the choice by
       the remainder count is left to stage 0. Each 32-bit lane of a bins
       word, the lane operand and the write-lane select take a kept copy of
       the forward flag and lane.
     - commit 539c6b8; route-4 (setup +41.3 ps at SS)
   * - F15
     - In shift, the D checks of scan flops held in shift by scan_en timed
       functional paths and crossings as paths of scan_clk, which gave
       route-3's -36.2 ps hold miss and about 800 hold buffers.
     - shift.sdc cuts the D checks of every scan flop whose SE is scan_en
       through buffers. The shift exclusion check proves the structure,
       and the scan shift simulation the chains.
     - commit b5a3ed2; route-4 (no shift hold buffer on a D pin; one SI port path closed by the ECO of b529b5d)
   * - F16
     - Repair before routing had no setup margin and repaired the test modes
       only on placement parasitics. The ECO's routing session routed the
       whole block again.
     - Setup margin of 30 ps in the tree stages and 15 ps on global routing,
       where each test mode now has a repair session of its own. The ECO
       routes only the touched nets while every other wire is held.
     - route-4 for the margins and the repairs on global routing. The routed ECO left route-4's GDS 14 wire pieces short (F26); with F26's fix it passes sign-off, and the swap ECO stays
   * - F17
     - Two pins ended 0.1 ps over the 0.32 ns slew limit at SS.
     - Slew and capacitance are repaired 10% below their limits.
     - route-4 (electrical passes)
   * - F18
     - The RTL and the final netlist differed on 128 outputs from matching
       starts. Synthesis had merged RTL registers that duplicated another's
       next state and recoded a register whose code 3 a power-up state can
       hold.
     - Each duplicate is removed from the RTL, and the register keeps its
       encoding.
     - commit 539c6b8; route-4 (rtl passes)
   * - F19
     - The faults check's lane-lock case failed in one sign-off run and
       passed in others: two cases shared one build folder.
     - Each case builds in a temporary folder of its own.
     - commit 7dbde7d
   * - F20
     - The clock controller simulation on the routed netlist rounded each SDF
       delay to 1 ps and failed its insertion item by 2.1 ps.
     - The simulation runs at 1 fs with the kit's models copied at that
       precision.
     - commit ae2ff8e
   * - F21
     - cw_clk insertion in shift was 346.1 ps against 350 ps, and the st_clk
       spread of late arrivals 67.9 ps against 80 ps.
     - Earliest and latest sinks are listed by the clock tree check, and
       traced on route-4's final database. st_clk: the latest sinks (lane
       1's FIFO read data and the slot registers, near (187, 199) um) lie
       72 um from the st root at (148, 166) um, but the tree reaches them
       through five levels whose wire runs about 257 um, north to a level-3
       buffer at (151, 258) um and back south, because the tree builder's
       partition put them in an upper branch; the earliest (bins bank 2's
       write data) sit beside their level-3 buffer. cw_clk in shift: the
       scan_clk pin on the top edge at (150, 280) um is 143 um from the cw
       mux at (134, 137) um, while the cw_clk pin is 12 um from it, so shift
       adds about 35 ps of trunk to the func insertion (312.7 ps). The st
       spread fell to 54.3 ps. The tree builder had also moved each mux
       away from its controller, which the flow had placed at the register
       nearest the domain's mean, leaving 44 um (cw) and 80 um (st) of wire
       from the controller's gate to its mux. Each controller now goes to
       the centre of its domain's clock pins, where the builder puts the
       mux, each trunk ends there without a repeater, repeaters stand every
       80 um, and leaf clusters are 35 um across. The pins stay.
     - open: st_clk insertion 336.6 ps, cw_clk in shift 347.2 ps (route-4);
       tree-1 on release-2's placement, before routing: cw_clk in shift
       375.3 to 330.1 ps, st_clk 353.8 to 335.1 ps, no route yet
   * - F22
     - Route-3 held 11,115 hold buffers (810 um2).
     - Counted by stage and kind (make hold-report); F15 removes the shift
       buffers of the D pins.
     - route-4: 9,184 buffers, 669.5 um2, none in shift on a D pin
   * - F23
     - Route-3's final database was written by hand after the ECO routing
       session was stopped.
     - make signoff runs from a clean clone as one command, with stage times
       in the build's stage_times.log.
     - release-1: ``make signoff`` from a clean clone of e96e3b5, one
       command through the ECO stage, the sign-off run (SIGNOFF PASS), the
       own checks and the views
   * - F24
     - 24 repeated passages in route-3's additions.
     - The bench helpers, pin_band's walks and the mode sessions' loading
       are factored.
     - commit 95e4b26
   * - F25
     - Release-1's timing models read host-output hold up to 245.4 ps
       optimistic at SS, since each clock-to-output arc held the longest
       path, and the PHY and host input checks up to 34.0 ps, since the arcs
       carried none of the block's OCV. The port comparison printed these as
       not judged and passed.
     - Each corner gets a max and a min library, measured on the derated
       block, with the shortest clock-to-output paths in the min library.
       The port comparison times the models with no derate of their own and
       fails on any port that reads more than 1 ps optimistic. Release-1's
       models fail it on 13 items.
     - make views on release-1's final database, then release-2: every PHY
       and host port within 0.2 ps
   * - F26
     - Route-4's routed ECO left a GDS that lacked 14 wire pieces of the
       database (6 nm each on M2), so it was off.
     - The ECO session's extraction ordered every wire of the database that
       it wrote, which dropped the router's patches and joined segments into
       paths that the GDS merge draws short. The extraction runs in a
       session of its own and hands the ECO session a SPEF, and the ECO
       routing session stops on an ordered wire. The repeat of route-4's ECO
       also failed drc with 40,495 markers.
     - scripted on release-1's routed database: lvs, drc, routing and slack
       pass; the swap ECO stays, since FF hold is the same
   * - F27
     - Survivor 15 of the mutant check, lane 3's record FIFO with its write
       side's acknowledge synchronizer stuck at 1, had no test. It was
       thought to show when the read side's flush request ends within about
       6 ns of the write side's reset.
     - +test=reset_sweep moves each edge of cw_rst_n from 3 ns before to
       12 ns after the release of st_rst_n in 0.25 ns steps (122 steps) and
       checks every lane's counters and records exactly. A scratch FIFO
       whose flush leaves the read pointer set fails it. The mutant passes
       it: the acknowledge is high whenever the read side reads it, unless
       st_rst_n is held low for less than about 5 ns. A side-by-side
       simulation of the correct and the mutant FIFO (not kept) found no
       difference under legal resets and a difference for every st_rst_n
       pulse up to 5.0 ns, below the 50 ns minimum, so the survivor stays.
     - commit 050fbbd; gatesim passes on release-1's netlists; mutants 28 of
       30, survivor 15 listed
   * - F28
     - ``rtl/port_lane.sv.orig``, an older port lane, had stood beside the
       RTL since the RTL freeze commit.
     - It is removed. design.json and no script named it.
     - commit e502b88
