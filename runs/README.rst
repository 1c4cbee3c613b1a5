Anhinga-DSM runs
================

Each row is one run of the flow on the full design. Timing is the flow's
own, at the SS corner in the functional mode on placement parasitics: with
ideal clocks for the placement runs, and after the clock tree for the route
runs. The sign-off runs of route-2 and route-3 are recorded below them.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - cw_clk WNS / TNS (ps)
     - st_clk WNS / TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - place-1
     - ``CONTEXTS`` = 4, a time for every held byte
     - detailed placement
     - 162,629
     - not timed (66,247 endpoints unclocked)
     - not timed
     - not run
     - not run
     - not run
     - 24,647
   * - place-2
     - ``CONTEXTS`` = 3, times by segment
     - detailed placement
     - 125,623
     - +5.1 / 0
     - +28.1 / 0
     - not run
     - not run
     - not run
     - 18,719
   * - route-1
     - e02cb11, reset copies, kept pair registers
     - global routing, stopped
     - 129,387 (synthesis)
     - +51.6 placed (both clocks)
     - see cw_clk
     - not judged
     - not reached
     - not run
     - 19,305 before the tree
   * - route-2
     - RTL of e02cb11, flow of 2698d60
     - GDS
     - 129,387 (synthesis)
     - +10.0 after the tree (both clocks)
     - see cw_clk
     - -7.6 after the tree, placement parasitics
     - 0
     - 6 router markers (M4)
     - 19,305 before the tree
   * - route-3
     - RTL of cdc95ea, flow of 4b8b0e3
     - GDS, ECO routing off
     - 128,538 (synthesis), 135,563 placed
     - +0.1 after the tree (both clocks)
     - see cw_clk
     - +10.0 after the tree, placement parasitics
     - 0
     - 0 router markers
     - 20,061 routed
   * - route-4
     - RTL of 539c6b8, flow of b5a3ed2, ECO of 9f5d00b
     - GDS, ECO by cell swap, SIGNOFF PASS
     - 131,005 (synthesis), 135,927 routed
     - +60.4 placed, ideal clocks; +34.7 after the tree
     - +71.3 placed, ideal clocks
     - -3.0 after the tree in func; +10.0 in shift and capture on global routing
     - 0
     - 0 router markers
     - 20,116 routed
   * - release-1
     - RTL of 539c6b8, release commit e96e3b5
     - GDS with the ECO stage, SIGNOFF PASS, one ``make signoff``
     - 131,005 (synthesis), 135,927 routed
     - the same as route-4 (every stage database equal)
     - the same as route-4
     - the same as route-4
     - 0
     - 0 router markers
     - 20,116 routed

place-1: first synthesis and placement
--------------------------------------

The first synthesis of the full RTL, at ``CONTEXTS`` = 4, gave 160,628 cells in
the synthesis report and 162,629 in the flow's netlist, against a planned size
of about 50,000. Of its 33,323 flops, about 4,850 were in each lane and 1,660
in each record FIFO. The lane kept a 33-bit arrival time for each of the 15
bytes that a channel holds, which was 60% of the lane's flops.

The outline came out at S = 302.94 um and N = 136.08 um, with 51.4% utilization
over the L after placement. Nothing was placed in the notch, and the floorplan
check passed all its items.

The timing report was not meaningful. The constraint check found 66,247
unconstrained endpoints::

    cw_clk      825.9        0.0  0
    st_clk     1070.9        0.0  0

Only the clock controllers' own flops were timed. The controllers' clock gates
are held open in the functional mode by case analysis, and the kit's Liberty
gives the gate a falling-only arc whose condition then disables the default
arc, so no rising edge reaches the lanes or the engines.

Fixes that followed:

- The lane keeps arrival times by segment and holds them as 24 bits, which
  cut it from 20,200 to 13,873 cells at four contexts.
- ``CONTEXTS`` was set to 3, the accepted value nearest the planned size.
- The flow reads a copy of the sequential Liberty files, made at run time, in
  which the clock gate's arc carries no condition, as the sign-off timer does.

place-2: three contexts, clocks through the controllers
-------------------------------------------------------

The RTL at three contexts gave 125,623 cells in the synthesis report, 24,270
of them flops, with 10.0% SLVT. The cell area with every flop at its scan twin
is 18,719 um2, so the outline came out at S = 278.10 um and N = 125.28 um, with
51.9% utilization over the L at the floorplan and 51.4% after detailed
placement.

The flow now reads sequential Liberty files in which the clock gate's falling
arc has no condition. The constraint check then found no unconstrained
endpoint after synthesis, after global placement and after detailed placement.
Timing at SS, with ideal clocks and placement parasitics:

======================  ================  ================
stage                   cw_clk WNS (ps)   st_clk WNS (ps)
======================  ================  ================
place-1, placed         825.9 (untimed)   1070.9 (untimed)
place-2, global         +13.6             +29.1
place-2, placed         +5.1              +28.1
======================  ================  ================

Timing repair after global placement found no setup violation. These figures
include the SDC's 5% derates and 3% setup uncertainty, but no clock tree, scan
stitching or routed parasitics.

The worst paths (``place-2_worst_paths.txt``) are in the logic:

- cw_clk, placed: the synchronized ``cw_rst_n`` (``u_cw_reset.stage[1]``)
  fans out through five buffers to the record FIFOs' drop counters
  (``g_lane[3].u_fifo.drop_bin[2]``), 12 stages. A registered copy of the
  reset or of the drop qualifier near each FIFO removes it.
- cw_clk, after global placement: the Gray to binary conversion of the
  synchronized time in ``u_time_import`` is a chain of 24 XOR stages into
  ``time_ticks``. A prefix XOR, or one more register stage, removes it.
- st_clk: ``u_stat_engine.g_bins[0].u_bank.s5_invalid`` drives bank 3's
  ``sram_wdata`` over a fanout of 35 and 32, followed by an AND chain of the
  32-bit saturating increment, 26 stages. Flat synthesis merged the equal
  ``s5_invalid`` registers of all banks into one, so the register stage at
  each pair is lost. Keeping the per-bank registers, and taking the all-ones
  test of the count from the read stage, removes it.

The bank pairs now run from pair 2 at the top arm's outer end to pair 0
beside the packet engine, so the return bus ends next to the packet engine.
The arbiter's flops (``pop_*``, ``last_grant``, ``issue_phase``) are held at
the joint's centre through global placement and end at (172.2, 159.2),
inside the joint from (125.3, 125.3) to (219.6, 193.0).

===============================  ======================  ======================
figure                           place-1                 place-2
===============================  ======================  ======================
arbiter (um)                     (240.8, 152.3) outside  (172.2, 159.2) inside
farthest macro pin edge (um)     330.5                   230.3 (bank 4)
pair 0 pin edge (um)             330.5                   113.3
top arm strip density            42.5%                   40.2%
right arm strip density          48.6%                   47.6%
===============================  ======================  ======================

Lanes 0 and 1 have 83% and 70% of their named cells in the top strip, and
lanes 2 and 3 have 95% each in the right strip. The floorplan check passed
every item on the placed database.

place-2 ran on the RTL of commit dd3e726. The next commit, 7a10455, changed
``port_lane``, ``time_import`` and the top level (the time base of a held
record across a time load), so these figures belong to the RTL before that
change, and the flow must be run again from synthesis.

route-1: first clock trees, stopped at global routing
-----------------------------------------------------

Run route-1 took the RTL of commit e02cb11 (reset copies, kept pair
registers, prefix XOR) from synthesis through the first clock trees and
into global routing. Synthesis gave 129,387 cells, 25,032 of them flops
swapped to scan, and the chains were stitched after global placement (cw_clk
10 chains of 1,704 or 1,705 flops, st_clk 5 of 1,524 or 1,525, ts_clk 1 of
356). After detailed placement the worst setup slack at SS was +51.6 ps.

Four faults stopped it:

- Global routing met a net of 25,038 pins::

      [WARNING GRT-0281] Net scan_en has a large fanout of 25038 terminals.

  The functional constraints hold ``scan_en`` at 0, so repair saw no slew or
  load on it and left the SE pins on one unbuffered net.
- Shift and capture, which the flow had not repaired, missed setup by up to
  494.8 ps on 3,621 paths from ``cw_rst_n`` and ``st_rst_n``. In scan mode
  each reset bypasses its synchronizer, and the constraints bounded it to one
  fast-clock period, where the tester drives it on a scan_clk edge.
- The project's clock tree check, on placement parasitics, found the
  insertion far over 350 ps at SS (cw_clk 414 ps, st_clk 548 ps) and st_clk
  skew at 128 ps. The raw clocks got two buffer levels ahead of each
  controller, the st_clk gate stood 100 um from its mux, and each SRAM hung
  on a register leaf, which put it 140 ps late.
- After freeing ``scan_en``, 433 paths from the port to the SE pins of
  synchronizer stages failed the crossing bounds, which named the whole cell
  rather than its D pin.

Fixes that followed: ``scan_en`` free from global placement on, so repair
builds its tree; the crossing bounds on D pins; resets bounded to one
scan_clk period in the test modes; slew, setup and hold repair in each test
mode; and the clock tree changes below.

Clock tree trials
~~~~~~~~~~~~~~~~~

Each trial rebuilt only the trees on route-1's placed database and was
judged by the project's check in the functional mode, with placement
parasitics and clock wires on M5.

==========================================  ==========  ==========  ==========  ==========
change                                      cw ins. SS  cw skew SS  st ins. SS  st skew SS
==========================================  ==========  ==========  ==========  ==========
route-1 as built                            378.1       38.7        474.4       87.9
SLVT mux and gate, controllers centred,     359.6       45.6        390.1       61.2
own buffer for each SRAM, clusters of 32
trees only below the domain muxes           328.6       45.6        363.4       61.2
==========================================  ==========  ==========  ==========  ==========

All figures are in ps. After the tree is built, each mux stands beside its
root buffer rather than where the controller was moved, so the st_clk gate
ends about 80 um from its mux and the mux output arrives at 134 ps, against
95 ps for cw_clk. That wire is what keeps st_clk
above 350 ps at SS.

route-2: first routed layout and GDS
------------------------------------

Run route-2 took the same RTL (commit e02cb11) through the whole flow of commit
2698d60 to GDS: the fixes of route-1, the clock trees of the last trial, and
port pins moved onto their routing tracks before global routing.

=========================================  ==================================
stage                                      result
=========================================  ==================================
synthesis                                  129,387 cells, 25,032 flops
scan stitching                             16 chains, 25,022 flops; the ten
                                           controller flops stay out
placement, SS func, ideal clocks           +51.6 ps setup
clock trees, SS func, placement RC         +10.0 ps setup, -7.6 ps hold
                                           (4,801 hold buffers)
shift repair                               hold -122.9 to -6.0 ps
                                           (4,138 hold buffers)
capture repair                             setup -22.1 to +6.6 ps, hold +4.8
global routing                             0 overflow, 18.3% of the tracks,
                                           1.09 m
detailed routing                           826,549 um, 1,418,472 vias, 6
                                           markers after 64 passes
=========================================  ==================================

The first detailed routing of this run stopped after its first pass::

    Error: phy2_tdata[40] 1 pin not visited #guides = 13
    [ERROR DRT-0206] checkConnectivity error.

347 port nets were open. The pin rows are spread evenly along each edge, so
most pins lay between two tracks of their layer (``phy2_tdata[40]`` on M4 at
y = 92.611 to 92.635 um, between tracks at 92.604 and 92.652 um). A step
before global routing now puts every signal pin on its nearest track, and
moves the 30 M7 host pins that lie beside an M7 supply strap to M5. The rerun
routed every net. Its first pass left 33,595 markers, mostly end-of-line and
spacing on M2, and the count fell to 10 by the fourth pass and to 6 at the
last. All six are M4 spacing between a PHY pin of ports 0 and 1 and VDD at
the top notch edge (y = 126.46 um), for example::

    violation type: Metal Spacing
        srcs: net:phy0_tdata[13] net:VDD
        bbox = (13.0730, 126.4560) - (13.0910, 126.5250) on Layer M4

The sign-off LVS trace reads them as a short between VDD and three of these
pins. The next step is to take those pins' access off the grid's M4 landing
at the notch edge, by an ECO on the routed database.

The flow's stock final report stopped on the obstructions that the notch of
the L brings, which the database reserves::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

The final stage is now the project's own, and keeps them.

The project's clock tree check on the routed database, with the sign-off
run's extracted SS and FF parasitics (``route-2_clock_tree.txt``)::

    func slow cw on cw_clk: 17047 sinks, insertion 217.7 to 299.3 ps, skew 42.4 ps late ...
    func slow st on st_clk: 7633 sinks, insertion 224.0 to 309.3 ps, skew 43.8 ps late ...
    shift slow cw on scan_clk: 17047 sinks, insertion 278.6 to 367.6 ps, skew 42.4 ps late ...
    FAIL: shift cw_slow_insertion (367.6 ps from scan_clk, limit 350 ps)

Every domain, mode and corner meets 80 ps of skew and 350 ps of insertion
but cw_clk in shift at SS. The trees are built below the muxes only, so
scan_clk reaches the three muxes unbuffered, and the cw_clk mux stands about
170 um from the scan_clk pin on the top edge. A buffered scan_clk trunk is
the next change to the clock tree stage.

The scan shift simulation of the final netlist (``route-2_scan_shift.txt``)
shifted 1,769 cycles through all 16 chains::

    chain 15 ts: 356 flops, first known bit after 356 cycles, 0 of 1414 bits wrong, 0 of 2848 flop reads wrong  PASS
    16 chains passed, 0 failed

The first full sign-off run on route-2 (``route-2_worst_paths.txt`` has the
path of least slack in each mode, corner and check)::

    PASS  design       14 of 14 items passed
    OPEN  lvs          6 of 7 items passed
            fail shorts: 1 shorts: VDD to phy0_tdata[13] to phy0_tdata[20] to phy0_tdata[6]
    OPEN  electrical   9 of 19 items passed
            fail slew/func/SS: 118 pins over; worst _127155_/A 1.42 ns (at most 0.32)
            fail port_buffers: 5 ports meet logic with no buffer or pad between: cw_clk, scan_in[11], scan_in[8], scan_out[1], st_clk
    OPEN  slack        58 of 63 items passed
            fail hold/shift/FF: -0.009396 ns (at least 0), g_lane[1].u_fifo.rd_gray[1]$_SDFFE_PP0P_/QN to g_lane[1].u_fifo.u_rd_gray_sync.stage[1]$_DFF_P_/D; 30 of 51317 endpoints miss
    OPEN  gatesim      4 of 20 items passed
            fail synth/test=lanes: fails from seed1, seed2, seed3, ones: BENCH FAIL: lanes: 5 checks failed, first: schedules: TIME_LOADS 58884, expected 1

Setup meets in every mode at SS, TT and FF, least +17.5 ps in func at SS,
from ``g_lane[1].u_lane.keep0[2]`` to the segment bank. Hold misses by
0.09 ps at one SRAM write-data pin in func and capture at FF, and in shift by
up to 9.4 ps at FF at 30 endpoints, most of them synchronizer first stages
whose crossing paths the shift mode times on scan_clk.

Gate-level simulation fails on both netlists. The time unit's count of time
loads and the lanes' event counts count freely and have no reset, but the
interface description gives TIME_LOADS and the lane counters a reset value
of 0, and the testbench expects it. Verilator starts the RTL's registers at 0,
so the RTL runs pass; the netlists start from random values and from all
ones, so TIME_LOADS reads 58884 and the workload bins 833 of 840 records. The
four-state reset simulation had taken these counters as data and did not
check them. The counters need a reset, which is an RTL change, so RTL freeze
is not declared.

The structure check's 64 unread inputs and the crossing check's 256 unlisted
lane counter crossings were entries of the configuration, mended after this
run; a rerun of each of the two checks alone passed.

The run ended::

    OPEN  routing      4 of 6 items passed
            fail shorts: 15 shorts: VDD to phy3_tid[2] on M4 at 126.496 2.356 um, VDD to phy3_tkeep[7] on M4 at 126.496 7.744 um, ...
    OPEN  drc          3 of 6 items passed
            fail rule/M4.AUX.3: 14 of 'M4 may not bend' at (126.47, 72.72) in anhinga_dsm, ...
    OPEN  clocks       15 of 21 items passed
            fail slew/func/TT: 89.118 ps (at most 60), u_st_clock.armed$_DFF_P_/CLK; 6 of 25038 pins over
    SIGNOFF FAIL anhinga_dsm (not signed off): 10 passed; ...

with power at 103.4 mW and static drop of 0.76% on VDD and 0.89% on VSS. Its
figures are in ``signoff.csv``, written by the run. The faults left are at
the notch edges, where the PHY pins' access wires meet the grid's M4
landings, and at the controllers' raw clock wires, which the trees no longer
buffer. Both, the shift-mode hold and slew misses and the counter resets are
the next work; the counter resets call for a new run from synthesis.

route-3: counters in one Gray register, pin bands, clock trunks
---------------------------------------------------------------

Route-3 takes the RTL of cdc95ea (each crossing count in one Gray register,
the lanes' split points reset) through the flow of 4b8b0e3: the outline held
at S = 280.26 um and N = 126.36 um (51.9% over the L at the floorplan), pin
access bands in the power grid, port buffers after scan stitching, design
repair with the case-analysis holds lifted, clock trunks to the controllers,
balanced scan_clk branches, and a hold margin of 10 ps. Synthesis gave
128,538 cells, and the routed block has 135,563 (20,061 um2).

The floorplan check's new pin_access item fails on route-2's floorplan and
passes on route-3's (``route-3_floorplan_check.txt``)::

    FAIL: pin_access (369 of 625 signal pins meet VDD or VSS within 2.0 um of their edge, 39 on their own layer)
    PASS: pin_access (0 of 625 signal pins meet VDD or VSS within 2.0 um of their edge, 0 on their own layer)

The grid lost 170 vias and 67 strap pieces to the bands, and every rail
stayed connected. The detailed router ended with 0 markers in 76 minutes
(822,480 um of wire, 40 GB at 8 threads), and sign-off finds 0 shorts, 0
opens and a clean LVS trace.

In shift the three domains run on scan_clk. On placement parasitics the ts
domain's registers were clocked 203 ps before the cw domain's mean (ts_clk
has 343 sinks against 16,987), which is why route-2 needed hold buffers on
every path out of it. Seven delay cells on the ts branch brought it within
8 ps; st stayed 28 ps early, less than one cell::

    Scan clock arrivals, round 0: cw 5450.7 st 5422.2 ts 5247.3 ps, target 5450.7 ps
    Scan clock arrivals, round 2: cw 5450.7 st 5422.2 ts 5443.4 ps, target 5450.7 ps

A first version of the balance aimed at the latest domain of each round,
overshot, and added 51 cells, 390 ps on every branch; it was replaced before
routing.

Hold buffers by stage, with the 10 ps margin:

===========================  =======  ===========
stage                        buffers  area (um2)
===========================  =======  ===========
after the tree, func         6,957    about 320
shift repair                 4,023    about 180
capture repair               32       about 1
routed block, all hold*      11,115   810
===========================  =======  ===========

The shift repair placed 4,023 buffers against route-2's 4,138. The endpoints
that its log names are mostly scan links (Q to SI) and the scan inputs; a
count by kind was not made.

The ECO stage repaired every mode on extracted wires: 313 cells in shift
(worst -116.9 ps, scan_in[15] to the ts chain's first flop), 86 in capture
(-14.7 ps at an SRAM write enable) and none in func (+3.3 ps). Its routing
session routed the whole block again, with 2,506,314 markers and 45 GB after
11 minutes, and was stopped. ECO routing is off (``ECO_ROUTE`` = 0), so the
final database is the routed one without the repairs.

The sign-off run (``route-3_worst_paths.txt`` has every clock's worst setup
and hold path in each mode at SS and FF)::

    PASS  crossings    18 of 18 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    OPEN  electrical   13 of 19 items passed
            fail slew/func/SS: 2 pins over; worst _201533_/B 0.3201 ns (at most 0.32)
    OPEN  slack        58 of 63 items passed
            fail setup/func/SS: -0.025805 ns (at least 0), g_lane[2].u_lane.keep0[2]$_DFF_P_/QN to g_lane[2].u_lane.remainder_data_bank[1][19]$_DFFE_PP_/D; 49 of 51145 endpoints miss
            fail hold/shift/SS: -0.036213 ns (at least 0), u_time_unit.snap_link_req$_SDFFE_PN0P_/QN to u_time_unit.u_snap_req_sync.stage$_DFF_P_/D; 40 of 51167 endpoints miss
    OPEN  rtl          4 of 6 items passed
            fail outputs: 128 of 131 outputs differ from the RTL
    SIGNOFF FAIL anhinga_dsm (not signed off): 21 passed; failed: gatesim, routing, drc, lvs, clocks, record; open: rtl, slack, electrical

Gatesim, routing, drc, lvs and clocks failed only on their stale route-2
rows in ``signoff/pending``: every item of theirs passed. Gate-level
simulation passes all 20 runs on the synthesized and the final netlist from
three random starts and all ones, which closes F1. The clock slew at the
controllers is within 60 ps, and every port meets a buffer.

========================  ==========================  ==========================
figure                    route-2                     route-3
========================  ==========================  ==========================
setup, least              +17.5 ps                    -25.8 ps (func, SS)
hold, least               -9.4 ps (shift, FF)         -36.2 ps (shift, SS)
slew over 0.32 ns (SS)    118 pins, worst 1.42 ns     2 pins, worst 0.3201 ns
shorts / router markers   15 / 6                      0 / 0
DRC markers               22                          0
LVS                       1 short                     clean
cw insertion in shift     367.6 ps                    346.1 ps
st skew, func, SS         43.8 ps                     67.9 ps
power                     103.4 mW                    103.5 mW
IR drop VDD / VSS         0.76% / 0.89%               0.89% / 0.87%
gate-level simulation     fails                       passes
========================  ==========================  ==========================

Setup lost 43 ps against route-2. The tree stage left +0.1 ps on placement
parasitics against route-2's +10.0, after 6,957 hold buffers at the 10 ps
margin against 4,801 at 5 ps, and the lane's remainder path is again the
worst. The next run needs a setup margin in the tree stage's repair. The
shift hold misses are the paths that the ECO fixed and that stayed out of
the layout. The rtl check still finds 128 differing outputs with the
counters fixed, so they were not its cause; 1,367 RTL registers have no
partner in the netlist and start from random values only in the RTL, which
is the likely cause and is not yet shown.

The path reports show the setup miss in two clocks at SS: cw_clk -25.8 ps in
lane 2's remainder path and st_clk -3.2 ps from a bank's forward flag to its
SRAM write data (bins pair 3).

The clock controller simulation on route-3's netlist with SDF from the
sign-off parasitics gives exactly two full-rate capture pulses and none in
shift at SS and FF; the narrowest pulse at cw_root is 499.8 ps high and
497.5 ps low, and at st_root 627.6 ps high and 620.5 ps low. One of its four
runs fails its own consistency item: at SS with minimum delays the simulated
ts_clk insertion from scan_clk is 256.9 ps where the SDF sums to 254.8 ps. The
ts branch now has seven more cells, and each delay is rounded to the
simulator's 1 ps step; the item stays failing and listed here::

    ts_root scan_rise: insertion 256.9 ps, the SDF gives 254.8 ps
    1 of 4 runs failed
    clock_ctrl_netlist: FAIL

A second full sign-off run on route-3, with ``--record``, wrote its figures to
``signoff.csv`` (setup -25.8 ps, hold -36.2 ps, power 103.5 mW, 822,480 um of
wire) and gave the same verdicts. It ran from a copy of the checkout without
the lock folder beside it, so lock was not applicable there, and its faults
check failed the lane-lock case of the four-state reset simulation on
route-3's RTL (the command failed without the expected line); the faults
check of the first run and of CI passed all three cases.

Own checks on route-3: the scan shift simulation passes all 16 chains
(``route-3_scan_shift.txt``), the floorplan and chain check passes every
item on the final database, the clock tree check passes in every mode at SS
and FF (``route-3_clock_tree.txt``), and the four-state reset simulation and
the RTL clock controller simulation pass. ``make signoff`` was not run as one
command: the stages, the sign-off run and the own checks were run one by one,
and the final database was written from the routed one by hand once the ECO
routing session was stopped. ``make views`` was not run on route-3.

Review of route-3: findings F14 to F24
--------------------------------------

Each finding keeps its name here and in the later findings of the design
review, with the run or commit that closed it.

F14, setup at SS. Route-3's worst cw_clk path ran from
``g_lane[2].u_lane.keep0[2]`` through 12 levels to ``emit``, which then selects
about 160 remainder bits through two placement buffers (78 and 83 loads, 240 ps
of slew at the second). Whether a beat reaches 8 - r bytes is now registered
with the beat (``reach0``), so stage 0 only picks the decision by the remainder
count. The worst st_clk path had the same shape: ``s5_forward`` of a bins bank
selected all 128 write-data bits. Each 32-bit lane of the word, the lane
operand and the write-lane select now take a kept copy of their own (commit
539c6b8). At placement with ideal clocks the worst paths moved to other
logic (``route-4_place_summary.txt``)::

    cw_clk worst: g_lane[3].u_lane.rec_valid$_SDFF_PN0_/QN -> g_lane[3].u_fifo.storage[0][36]$_DFFE_PP_/D, slack 60.4 ps, 12 stages
    st_clk worst: u_stat_engine.g_bins[6].u_bank.s5_lane[0]$_DFF_P_/QN -> u_stat_engine.g_bins[6].u_bank.sram_wdata[14]$_DFFE_PP_/D, slack 71.3 ps, 25 stages

F18, RTL against the final netlist. The first differing register is not a
constant one. ``g_lane[0].u_fifo.rd_gray[3]`` reads ``rd_bin[4]``, and
``rd_bin[4]`` and ``rd_gray[4]`` load the same value under the same clear and
load, so synthesis kept one flop and the netlist drives ``rd_bin[4]`` from
``rd_gray[4]``'s QN. The RTL's own ``rd_bin[4]`` has no partner and starts on
its own in the comparison. ``u_stat_engine.clear_done`` decodes
``command_kind``, which has no reset and only loads 0, 1 or 2; synthesis
recoded it as a three-state machine, and the RTL's code 3 has no image. The
class is RTL state that synthesis merged or recoded: 364 netlist flops held
934 RTL flops (the FIFOs' binary top bits, each lane's copy of the time, the
frame walk's parameter and length bytes, ``slot_readout``). Each duplicate was
removed so that the RTL holds the state the netlist has, and ``command_kind``
keeps its encoding (commit 539c6b8). On route-4's synthesized netlist the rtl
check passes every item; its only failure was the stale pending row::

    FAIL  rtl          7 of 8 items passed, 514 s
            fail pending/*: nothing fails under the pending row anhinga_dsm:rtl: remove the row

F15, shift hold at the crossings' D pins. Route-3's shift hold buffers and
endpoints by the kind of load they reach (``make hold-report`` and an endpoint
count on the final database with the sign-off parasitics):

=====================================  =========  ==========  ========  ========
kind                                   buffers    area (um2)  SS < 0    FF < 0
=====================================  =========  ==========  ========  ========
D of a scan flop with SE on scan_en    783        57.0        39        1
SI                                     1,472      107.3       1         3
SRAM inputs                            46         3.4         0         0
logic between (not yet an endpoint)    1,721      125.5       0         0
scan ports, controller flops           1          0.1         0         0
=====================================  =========  ==========  ========  ========

All 39 SS misses on D pins were crossings' first stages (``snap_link_req``
-36.2 ps, ``load_req`` -13.6 ps, 37 ``load_time`` bits into the time unit's
message). A scan flop whose SE is held at 1 never takes D, so shift.sdc now
cuts the D checks of the 24,947 scan flops whose SE is scan_en through
buffers; the ten controller flops (D on SI), the ports and every SI path stay
timed. On route-3 with the sign-off parasitics this left shift hold at
-0.82 ps at SS, a real path from ``scan_in[15]`` to the ts chain. Sign-off's
constrained, exceptions and sdc checks pass with the cut, and exceptions notes
that a false path inside one clock needs the project's proof. The proof is
``make check-shift-exclusions``, which passes on route-3 (24,947 pins) and
fails on a copy whose excluded flop has its SE on a tie cell and on a list
that names a controller flop::

    FAIL: u_stat_engine.u_max.s5_invalid$_DFF_P_/D: SE comes from tamper_tie (TIELOx1_ASAP7_75t_R), not from scan_en through buffers; SE is '0' in shift, not 1
    FAIL: u_cw_clock.armed$_DFF_P_/D: D and SI share net _043006_, so the D path is a shift path; flop belongs to a clock controller

together with the scan shift simulation of the final netlist. The scan_clk
balance cells stay: the port budgets of shift are set at the mean arrival of
the scan_clk registers, and the ts chain's scan_in and scan_out registers
would otherwise sit 200 ps from it.

F19, the faults check's lane-lock case. Route-3's second sign-off run ran from
a copy of the checkout whose build link reached the shared build area, so the
lane-lock and time-loads cases, run side by side, elaborated into one reset_x
folder, and the lane-lock case judged the other case's RTL (its log counts 108
reset memory words, the unpatched count, and fails on TIME_LOADS). Each case
now builds in a temporary folder of its own (commit 7dbde7d). Three faults
runs passed all three cases, one from a copy linked to the shared area as the
failing run was, and each case printed its expected failure line.

F20, clock controller simulation precision. The kit's cell models declare
1ns/10ps and the run stretched time tenfold to make up for it, so each SDF
delay was rounded to 1 ps. The run now compiles copies of the models at
1ns/1fs with the SDF unscaled (commit ae2ff8e). On route-3's netlist every
insertion item agrees with the SDF within 0.01 ps and all four runs pass; an
expected value 2.5 ps low still fails the item::

    ts_root scan_rise: insertion 254.83 ps, the SDF gives 252.30 ps
    1217 passed, 1 failed

F24, repeated passages. ``duplicates --change --base cdc95ea^`` listed 24
pairs; the bench's snapshot and reset-step helpers and pin_band's supply-net
and via walks were factored (commit 95e4b26), and the ECO and mode repair
sessions share ``flow/mode_load.tcl``. The twelve bench runs give the same
log and the same count of checks, and pin_band writes a byte-identical DEF on
route-3's floorplan. The pairs left are declaration blocks of separate
testbenches, generated netlists under tests/cases, and pairs across files
whose sharing would need a common include.

Two unit testbenches did not compile, since cdc95ea had folded the binary
counts that they preset: the record FIFO's and the time unit's. Both were
mended and now run in CI with the port lane's (``make unit-tests``).

route-4: frozen RTL, shift data-pin exclusion, repairs on global routing
------------------------------------------------------------------------

Route-4 takes the RTL of 539c6b8 (F14, F18) through the flow of b5a3ed2,
built by ``make signoff NUM_CORES=8`` as one command from a clean clone. The
flow adds the shift data-pin exclusion (F15), a 30 ps setup margin at the
tree stages, a repair session for each test mode on global routing
parasitics ahead of the flow's own repair of func (F16), and a 10% slew and
capacitance margin (F17). Synthesis gave 131,005 cells, and the routed block
has 135,927 (20,116 um2). ``route-4_stage_times.txt`` has the wall time of
each stage: 160 minutes from synthesis to GDS, 82 of them in detailed
routing (0 markers, 41 GB at 8 threads), 53 in the sign-off run and about 40
in the own checks, 243 minutes in all.

The repairs, worst slack in ps as each session reports it (SS setup, FF
hold, both corners loaded):

=============================  =================  =================  ===========
stage                          setup after        hold after         hold cells
=============================  =================  =================  ===========
tree, func, placement RC       +34.7              -3.0               6,202
shift, placement RC            +629.9             +1.9               2,086
capture, placement RC          +21.5              +9.6               591
shift, global routing RC       +643.8             +10.0              131
capture, global routing RC     +15.0 (from +2.4)  +10.0              6
func, global routing RC        met at 15          repaired           168
=============================  =================  =================  ===========

The shift stage took 6 minutes against route-3's 37, and placed 2,086
buffers against 4,023, none of them on a D pin (``route-4_hold_buffers.txt``).
In all the block holds 9,184 hold buffers (669.5 um2) against route-3's
11,115 (810.3 um2), which answers F22:

============================  ========  ==========
first load the buffer drives  buffers   area (um2)
============================  ========  ==========
SI                            3,738     272.6
D (func and capture)          1,497     109.3
macro inputs                  1,230     89.6
other logic                   2,719     198.3
============================  ========  ==========

The sign-off run (``route-4_signoff.txt``) passed 27 checks and failed two::

    FAIL  slack        62 of 63 items passed, 1379 s
            fail hold/shift/SS: -0.004123 ns (at least 0), scan_in[15] to u_time_unit.time_gray[12]$_DFFE_PP_/SI; 1 of 26301 endpoints miss, by 0.004123 ns in all
    FAIL  record       12 of 18 items passed, 0 s
    SIGNOFF FAIL anhinga_dsm (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels

Setup passes in every mode at every corner (+41.3 ps, func and capture at
SS), and electrical (F17), rtl (F18), gatesim, routing, DRC, LVS, clocks,
crossings, constrained and exceptions pass. Record failed because route-4's
figures differ from route-3's in runs/signoff.csv. Lock was not applicable
in the clone, which stands outside the folder that holds the lock; lock
passes on the same limits in the main checkout.

The one hold miss is a real shift path: ``scan_in[15]`` through its port
buffer to the ts chain's first flop. Its budget counts from the mean arrival
of all scan_clk registers at SS, while the ts registers are clocked through
the seven RVT delay cells of the scan_clk balance, which are slower at SS than
the SLVT tree cells that they balance. The flow's sessions load both corners,
and there the port's reference arrival takes fast-corner delays (the ECO
session read this path at -116.5 ps), so its repair did not aim at the miss
that sign-off sees. Three ECOs were tried on the routed database:

1. The ECO stage's repair sessions on extracted wires (the routed ECO is off
   in route-4's flow) reported 303 shift hold endpoints, this path among
   them at -116.5 ps; that view is the two-corner one above, and its repair
   was not applied.
2. Two BUFx2 cells before the SI pin (``ECO_HOLD_PINS``), with the 9 touched
   nets routed by the ECO routing session while every other wire was held:
   0 violations in 4.1 minutes and 8.9 GB. Its sign-off run failed lvs: the
   GDS lacked 14 wire pieces of the database (``gds/wires``, on M2 at
   224.574 21.483 um and 13 more), so it was dropped.
3. Two of the seven balance cells swapped from RVT to SLVT, the same
   footprint with every wire kept (``ECO_SWAP_CELLS``). A one-corner timing
   session with the sign-off parasitics gives the path -4.1 ps to +14.3 ps
   at SS (LVT would give +7.8 ps), scan_out[15] 409.4 to 393.4 ps, and FF
   unchanged at +4.9 ps.

The third ECO went into the layout (``make`` settings ``ECO_SWAP_CELLS`` with
``ECO_ROUTE`` = 0, run as scripted steps on a copy of route-4's build: swap,
fill, final database and GDS in 8 minutes). Its sign-off run, with
``--record``, from a clean clone of 9f5d00b beside the lock folder
(``route-4_eco_signoff.txt``)::

    PASS  lvs          7 of 7 items passed, 609 s
    PASS  slack        63 of 63 items passed, 1588 s
    PASS  routing      6 of 6 items passed, 2973 s
    SIGNOFF PASS anhinga_dsm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... cell_area_um2=20116 wire_length_um=8.4023e+05 power_mw=103.73 period_ns=1 setup_slack_ns=0.041311 hold_slack_ns=0.004928 ...

Its figures are in ``signoff.csv``. Record is not applicable in a run that
writes the figures; a later run compares with them.

The own checks of ``make signoff`` on the database before the ECO passed, but
for the exceptions table of b5a3ed2, which lacked the new shift row (fixed in
9fa29ba): reset_x, the unit tests, the scan shift simulation of all 16 chains
(``route-4_scan_shift.txt``), the floorplan and chain check, the constraint
check, the shift exclusion check (25,028 pins), the clock tree check in every
mode at SS and FF (``route-4_clock_tree.txt``) and both clock controller
simulations.

F21, the own clock limits. The spread of st_clk's late arrivals at SS fell
from 67.9 to 54.3 ps, which leaves 25.7 ps to the 80 ps limit. The earliest
st sinks are bins bank 2's write data and read word registers, next to the
st mux, and the latest are lane 1's FIFO read data and the engine's slot
registers, at the far side of the joint. Insertion has less room: st_clk
336.6 ps in func at SS, and cw_clk 347.2 ps in shift, against 350 ps. The
cw figure is the func insertion (312.7 ps, latest at lane 3's counters in the
far corner of the right arm) plus the scan_clk trunk from the top edge to the
cw mux, three repeaters over about 165 um, 35 ps more than cw_clk's own port
beside the mux. Neither was given room in route-4. The fixes for the next
layout are a scan_clk pin nearer the cw controller, or one repeater less on
that branch, and for st_clk a tree root moved toward the joint's centre.

The mutant check passed at 27 of 30 (control 19 of 20), against route-3's
29 of 30. Two new survivors come from 539c6b8: ``lane_epoch[0]`` inverted in
the top's time register, and ``in_tkeep[5]`` stuck at 0 in lane 0's reach
logic, which matters only for a beat of exactly six bytes at a decisive
remainder. Commit ebb5251 adds a time load in mid-frame to +test=time, which kills the
first (stream 240 bin 3 is 0, expected 1), and six-byte final beats at every
remainder in lane 0 to +test=lanes. The second survivor is the reach term of
remainder 4, ``|in_tkeep[7:3]``, which bit 5 cannot change while tkeep is
contiguous, as the interface description's Port streams section requires, so
no legal input reaches it and it stays listed. The codeword state's reset
(control) needs a reset shorter than the 50 ns minimum, as argued for
route-3. The acknowledge synchronizer stuck at 1 in lane 3's FIFO matters,
by a reading of the record FIFO that was not simulated, only when the read
side's flush request ends within about 6 ns of the write side's reset; no
test was written for it.

Own checks on the database after the ECO, with the parasitics of its sign-off
run, called as scripts on the copied build: reset_x, the unit tests, the scan
shift cases and the scan shift simulation of all 16 chains, the SLVT share,
the constraint check, the shift exclusion check, the clock tree check in every
mode at SS and FF (``route-4_eco_clock_tree.txt``, the same figures as before
the ECO for cw_clk and st_clk) and the clock controller simulation on the
routed netlist, whose four runs pass (1,218 items each; the ts branch from
scan_clk now inserts 237.8 ps at SS against 254.6 ps before the ECO). The
floorplan and chain check first failed there because the copied build lacked
the floorplan database that it reads; with that database copied it passes.

The path reports after the ECO (``route-4_worst_paths.txt``) put the worst
setup path at a PHY input, ``phy0_tid[1]`` to lane 0's ``pointer_left_read[10]``
(+41.3 ps at SS, within the port's 400 ps budget), and st_clk's at a bins
bank's lane select into its write data (+45.7 ps), so neither of route-3's
worst paths is among them. The worst hold path in every mode at FF is
+4.9 ps inside the statistics engine's readout shift (bins bank 0's row into
bank 3's hold register), and +5.9 ps in lane 0 at cw_clk.

A second sign-off run on the same database, without ``--record``, from a
clean clone of 607125b (its ``signoff.csv`` holds the figures above, and its
bench carries ebb5251's new stimuli), ended ``SIGNOFF PASS anhinga_dsm: 30
passed`` in 47 minutes, record included (``route-4_final_signoff.txt``). Its
mutant check caught 28 of 30 (control 19 of 20): the ``lane_epoch[0]``
survivor is killed, and the three listed above remain.

release-1: release 1.0 from one ``make signoff``
------------------------------------------------

Release-1 is the release run of commit e96e3b5, which adds the hand-off
views to ``make signoff``. From a clean clone of that commit, cloned beside
the lock folder with an empty build folder, ``make signoff NUM_CORES=8`` ran
as one command: synthesis to GDS with the ECO stage, the sign-off run, every
own check and the views. ``release-1_stage_times.txt`` has each stage's wall
time: 159 minutes from synthesis to GDS (88 of them in detailed routing), 58
in the sign-off run, 29 in the own checks and 24 in the views, 269 in all. The ``--release`` run below started when the own
checks did, so the two shared the machine for their last part.

Every stage database from the floorplan to detailed routing, and the final
database after the ECO stage, is byte for byte the one of route-4 and its
scripted ECO (MD5 compared; the synthesized netlist differs only in its
header). The ECO stage swapped ``scan_balance_ts_0_0`` and ``_0_1`` to
BUFx2_ASAP7_75t_SL as ``ECO_SWAP_CELLS`` names them, so F23 is met: the
signed-off layout comes from one command. Route-4's path reports, pictures
and hold buffer counts therefore stand for release-1 too.

The sign-off run (``release-1_signoff.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        63 of 63 items passed, 1358 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS anhinga_dsm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: ... cell_area_um2=20116 wire_length_um=8.4023e+05 power_mw=103.73 period_ns=1 setup_slack_ns=0.041311 hold_slack_ns=0.004928 ...

The mutant check caught 28 of 30 (control 19 of 20), with the three
survivors listed under route-4. Every own check passed on the final
database: reset_x, the unit tests, the scan shift cases (each bad case
caught) and the scan shift simulation of all 16 chains, the SLVT share, the
constraint check, the floorplan and chain check, the clock tree check in
every mode at SS and FF (``release-1_clock_tree.txt``: cw_clk 312.7 ps in
func and 347.2 ps in shift, st_clk 336.6 ps in func, at SS), the shift
exclusion check, both clock controller simulations (four netlist runs of
1,218 items each) and the exceptions tables.

``make views`` then wrote every view from the final database and read each
back (``release-1_views.txt``): the GDS in KLayout (209 cells under the top,
the L outline), the LEF placed in a small top in OpenROAD, both netlists in
Yosys (135,927 known cells), each corner's SPEF against the netlist in
OpenSTA (0 partly annotated nets; the 258 unannotated drivers have no load),
the timing models against the block's own port timing
(``release-1_view_ports.md``, the same figures as route-4's) and each mode's
SDC view against the flow's constraints (1,254 slacks within 0.5 ps).

The release run, ``signoff run signoff/anhinga_dsm.toml --release --out
build/signoff/release -j 8`` on the same build, started with the own checks
and ended in 54 minutes (``release-1_release_signoff.txt``)::

    SIGNOFF PASS anhinga_dsm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal the sign-off run's and the README's targets table, so the
README was not corrected. CI on a clean clone of e96e3b5 with an empty HOME
(CI_CORES = 4, beside the run's synthesis and placement): 6 passed, 0
failed, 1,163 s.

F25: timing models for late and early analysis
----------------------------------------------

Release-1's timing models read host-output hold up to 245.4 ps optimistic at
SS and 170.6 ps at FF, and the PHY and host input checks up to 34.0 ps and
19.4 ps optimistic (``release-1_view_ports.md``). write_timing_model leaves
every OCV derate out of its arcs, whatever runs before it: written in a fresh
session, after a timing update or after ``unset_timing_derate``, its setup,
hold and clock tree arcs were the same to 0.01 ps. A timing update between
``read_spef`` and write_timing_model changes only the clock-to-output arcs,
by +9.8 to +14.8 ps at SS, because OpenSTA keeps each output net's reduced
model with the SDC's 5 fF and misses the later change of load, so the model
counts the load twice. Each clock-to-output arc also holds only the longest
path.

Each corner's session now keeps write_timing_model's library as the stock
one, measures every arc again on the derated block and writes a max and a
min library with the stock library's arcs (``flow/views_model.tcl``). The
setup and hold constraints come from the path ends of each input, the
clock-to-output tables from the latest and the earliest arrival and slew at
each output at every load of the table's axis, and the clock tree arcs from
the register clock pins. Measured again without derates, the method gives
write_timing_model's setup, hold and clock tree arcs within 0.01 ps. Its
clock-to-output delays agree within 0.5 ps at the first point of each axis
and 1.6 ps at 5.76 fF, and read up to 19.6 ps more at 92 and 184 fF (100 ps
more slew), where the measurement counts the resistance of the block's output
wire and write_timing_model's lumped estimate leaves it out.

The port read-back now times the block on the final database with the views'
SPEF and the functional SDC, and the models in a test top that reads the max
and the min library of the corner and sets no derate. It fails on any port
that a model reads more than 1 ps optimistic. The column of errors without
derates is gone: the models' arcs hold the block's derates, so timing them
without derates would compare nothing that a chip team reads. Read back
against the same block reports, release-1's models fail 13 items
(``f25_old_models_fail.txt``, each read as both the max and the min library)
and the new ones pass (``f25_view_ports.md``). The largest optimism, in ps:

=====================  ====================  ====================
Port group and check   release-1, SS / FF    max and min, SS / FF
=====================  ====================  ====================
PHY inputs, setup      34.0 / 19.4           0.0 / 0.0
PHY inputs, hold       21.7 / 12.8           0.0 / 0.0
Host inputs, setup     31.8 / 18.6           0.0 / 0.0
Host inputs, hold      23.9 / 14.4           0.0 / 0.0
Host outputs, setup    36.2 / 23.4           0.2 / 0.1
Host outputs, hold     268.0 / 184.8         0.0 / 0.0
=====================  ====================  ====================

Release-1's models also read the statistics reset 1.7 ps optimistic at FF.
The resets read 10 to 26 ps and ``scan_out`` 128 to 306 ps pessimistic in the
new models, because the block bounds them without clock latency and a Liberty
arc always counts it.

``make views -j2`` on release-1's final database took 26 minutes. Each
corner's session took 14 minutes side by side on 4 threads (release-1's took
7): 3 to the stock model and 11 measuring, half of that with the derates and
half without. The block's port timing in openroad took about 4 minutes a
corner.
