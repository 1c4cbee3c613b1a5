# Anhinga-DSM

Anhinga-DSM is the downstream flow-latency monitor of a DOCSIS 4.0 cable test
instrument. Four port lanes at 1.0 GHz recover the DOCSIS MAC frames from the
LDPC decoders of the four RF ports, find the tester's probe frames and stamp
their arrival. A statistics engine at 800 MHz keeps a 16-bin latency
histogram, a byte count and a maximum latency for each of 512 streams in ten
SRAM macros, and a packet engine carries configuration and readout over the
host's 128-bit streams. A time unit at 204.8 MHz keeps DOCSIS extended time
from PLC timestamp messages. The block is one flat level, `anhinga_dsm`, on
ASAP7, with an L-shaped outline around the PHY's decoder output stage.

![Placed cells of run route-4, the placement that release-1 and release-2 rebuilt unchanged, coloured by unit](runs/anhinga_dsm_place.png)

![Routed layout of run release-4, release 1.1, with its clock trees](runs/release-4_route.png)

![Routed layout of run release-6, release 1.2, with its clock trees and the st mux moved toward the st_clk port](runs/release-6_route.png)

![Routed layout of run release-7, the repairs after release 1.2, not signed off, with its clock trees](runs/release-7_route.png)

![Routed layout of run release-9, release 1.3 built as one command, with its clock trees (the same picture as release-8's, byte for byte)](runs/release-9_route.png)

**Release 1.2 (commit 097ba7e, tag v1.2) is signed off: SIGNOFF PASS** for
`anhinga_dsm` in func, shift and capture at SS, TT and FF (doc/release.rst,
*Release 1.2*). Its design files are those of commit 92c7442; run release-6
built them from a clean clone with `make signoff NUM_CORES=8` as one
command: synthesis to GDS with the ECO stages in 150.8 minutes, then the
sign-off run, which ended `SIGNOFF PASS anhinga_dsm: 30 passed` with lock
and record included, then every own check and the hand-off views, which all
passed. The whole `make signoff` took 255.0 minutes and ended with status 0.
`signoff run signoff/anhinga_dsm.toml --release` on the same build ended
`SIGNOFF PASS anhinga_dsm: 30 passed` with the release bars applied, in 53.2
minutes. Release 1.2 orders the scan chains against the built clock trees,
gives the test mode repairs the tree stage's M5 clock wire estimate and
moves the st_clk root 0.2 of the way toward its port. Against release 1.1
(run release-4) it has 10,082 hold buffers (20,910), 3,558 of them before
scan inputs (11,929), **86.80 mW** at the workload (87.00), hold +4.0 ps at
FF (+1.2), setup +18.3 ps at SS (+31.4), clock pin slew 52.5 ps at TT, and
the routed trees reach 298.5 ps (cw_clk, func), 320.2 ps (cw_clk, shift) and
335.6 ps (st_clk, func and capture) at SS, skew at most 71.1 ps. Release-6
repeated the layout of release-5, 1.2's first clean-clone run, figure for
figure; release-5 had failed only the record, which then held 1.1's figures.
Releases 1.1 (3945ec0, run release-4), 1.0.1 (fff9fd1, run release-2) and
1.0 (e96e3b5, run release-1) stay as released; release 1.2 is superseded by 1.3.

**Release 1.3 (design files of commit 98cc558) is signed off: SIGNOFF PASS**
for `anhinga_dsm` in func, shift and capture at SS, TT and FF
(doc/release.rst, *Release 1.3*). It repairs three faults of the RTL and one of the constraints,
each stated as a rule in the specification and each with a test of the
project's own that fails before the repair (runs/README.rst, *Lane, engine
and scan_en repairs after release 1.2*). A locked channel follows every
codeword's pointer and takes the pointer's frame start when its walk has
lost step (*Frame walk*). The hunt takes a plain header whose HCS checks
when it begins in the last one to five bytes of an errored codeword. A
command that may issue waits at most three slots (6 st_clk cycles) more
than with no records, whatever the record load (*Statistics engine*).
`scan_en` is timed in shift and capture with its 5 ns budget, with a buffer
tree of its own built in the shift repair (*Clock control and test*).

The lock's reference model and testbench, copied unchanged, record a probe
whose plain header begins in the last one to five bytes of an errored
codeword, and `signoff/pending` has no row. Run release-9 built release 1.3
as one command: `make signoff NUM_CORES=8` from a clean clone of 58828a3
(whose design files are those of 98cc558) with an empty build folder ran
synthesis to GDS with the ECO stages, the sign-off run, which ended
`SIGNOFF PASS anhinga_dsm: 30 passed` with lock and record included, every
own check and the hand-off views, every one read back, in 225.6 minutes,
and ended with status 0. `signoff run signoff/anhinga_dsm.toml --release`
on the same build ended `SIGNOFF PASS anhinga_dsm: 30 passed` with the
release bars applied, in 53.8 minutes (runs/release-9_signoff.txt). Its
final netlist, DEF and chain list equal those of run release-8 byte for
byte, its GDS differs only in the date fields of its headers, and every
recorded sign-off figure and own record equals release-8's. Release-8, the
first layout of these design files, had needed two restarts at the ECO
stages while its ECO settings were written, a separate `--record` run, and
`make views` after its make (runs/README.rst, *release-8*). Against release
1.2 (run release-6): setup +34.1 ps at SS (+18.3), hold +2.2 ps at FF (+4.0), **87.41 mW** at the workload (86.80),
clock pin slew 45.2 ps at TT, 9,977 hold buffers (10,082), and the routed
trees reach 314.0 ps (cw_clk, func), 336.9 ps (cw_clk, shift), 321.1 ps
(st_clk, func) and 343.1 ps (st_clk, shift) at SS, skew at most 64.9 ps.
Release-7's cw_clk tree had grown (skew 78.2 ps, 349.2 ps in shift) because
two branch buffers stood on the notch's edge, up to 110 um from their loads;
the tree stage now brings such buffers halfway back (47af0bd,
specification, *Clock trees*).

**RTL freeze** is at commit 539c6b8; the clock gating of 1.1 came under it
with the power breakdown as its reason, and a later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures come from run release-4 (runs/README.rst), the release run of
release 1.1: `make signoff` from a clean clone of commit 3945ec0, then from
run release-6, the release run of release 1.2: `make signoff` from a clean
clone of commit 92c7442, and in the last column from run release-9, the
release run of release 1.3: `make signoff NUM_CORES=8` from a clean clone of
58828a3 as one command, sign-off with `--release` on its build; run
release-8 (clean clone of 47af0bd, ECO stages and GDS at 98cc558) gave the
same figures.
Release-7's figures are in runs/README.rst. Release 1.0.1's figures (run release-2)
are in doc/release.rst.

| target | specification | release 1.1 (release-4) | source | release 1.2 (release-6) | release 1.3 (release-9) |
|---|---|---|---|---|---|
| setup in every mode and corner | slack at least 0 | +31.4 ps (func and capture, SS) | release-4 sign-off | +18.3 ps (func and capture, SS); aim +25 ps missed | +34.1 ps (func, SS); capture +35.2 ps; shift +206.7 ps (SS) |
| hold, 10 ps uncertainty | slack at least 0, SS and FF | +1.2 ps (FF, func and capture); shift +5.6 ps (FF) | release-4 sign-off | +4.0 ps (FF, func and capture); shift +5.3 ps (FF) | +2.2 ps (FF, every mode) |
| slew, capacitance | 0.32 ns, Liberty | met, every port meets a buffer | release-4 sign-off | met | met |
| gate-level simulation | every run on both netlists | passes, 24 of 24, random and all-ones starts | release-4 sign-off | passes, 24 of 24 | passes, 24 of 24 |
| RTL against final netlist | equal | passes (random comparison and proof) | release-4 sign-off | equal | equal |
| cw_clk skew / insertion, SS, routed | 80 ps / 350 ps in every mode (330 ps aimed) | 50.3 / 297.4 ps func and capture; 50.3 / 319.7 ps in shift | release-4, own check | 51.6 / 298.5 ps func and capture; 51.6 / 320.2 ps in shift | 64.9 / 314.0 ps func, 312.9 capture; 64.9 / 336.9 ps in shift, over the aim |
| st_clk skew / insertion, SS, routed | 80 ps / 350 ps in every mode (330 ps aimed) | 70.5 / 348.6 ps func and capture, over the aim; 70.5 / 304.9 ps in shift | release-4, own check | 71.1 / 335.6 ps func and capture, over the aim; 71.1 / 329.1 ps in shift | 62.1 / 321.1 ps func, 320.2 capture; 62.1 / 343.1 ps in shift, over the aim |
| clock pin slew at TT | 60 ps | 53.7 ps | release-4 sign-off | 52.5 ps | 45.2 ps |
| utilization over the L | the outline was sized at 52% | sized at 52.2% at the floorplan for the frozen RTL (release-2); release 1.1: 50.5% at the floorplan and 53.9% over the L after placement | release-2 and release-4, own check | 50.5% at the floorplan, 52.6% over the L after placement | 50.6% at the floorplan, 52.8% over the L after placement |
| outline | L, notch 0.45 S, die area at most 78,546 um2 | S = 280.26 um, N = 126.36 um, bounding box 78,546 um2 | release-4 sign-off | unchanged | unchanged |
| routing | M1 to M7, no violation | 0 overflow, 0 markers, 0 shorts, 0 opens | release-4 sign-off | 6 of 6 routing items pass | 6 of 6 routing items pass |
| DRC | no class beyond a stock block's | clean | release-4 sign-off | clean | clean |
| LVS | clean | clean (traced; the kit has no LVS deck) | release-4 sign-off | clean (traced) | clean (traced) |
| power | at most 90 mW at the workload (func, TT) | 87.00 mW (release 1.0.1: 103.7 mW) | release-4 sign-off | 86.80 mW | 87.41 mW |
| static IR drop per rail | 3% | VDD 0.83%, VSS 0.83% | release-4 sign-off | VDD 0.84%, VSS 0.82% | VDD 0.79%, VSS 0.78% |
| scan | 16 chains, per domain, balanced | cw 10 x 1,701-1,702, st 5 x 1,534-1,535, ts 1 x 341; shift simulation passes | release-4, own check | as release-4, ordered against the trees; shift simulation passes | cw 10 x 1,717-1,718, st 5 x 1,534-1,535, ts 1 x 341; shift simulation passes |
| size | about 130,000 cells | 119,039 cells at synthesis, 138,092 routed | release-4 | 119,039 at synthesis, 127,272 routed | 119,874 at synthesis, 128,804 routed |
| hold buffers | none set | 20,910 | release-4, make hold-report | 10,082, 3,558 before scan inputs (aims 12,000 and 3,000) | 9,977 and 6 named in the ECO, 3,506 before scan inputs (aims 12,000 and 3,000) |
| records lost at full line rate | 0 | 0 | release-4 sign-off, workload run | 0 | 0 |
| records per st_clk cycle | at least 0.30 | 0.311 | release-4 sign-off, workload run | 0.311 | 0.311 |
| coverage | 90% of lines and branches | 99.6% / 99.0% | release-4 sign-off | 99.6% / 99.0% | 99.6% / 99.0% |
| mutants | 85% of all, 70% of control | 28 of 30, control 19 of 20 | release-4 sign-off | 28 of 30, control 19 of 20 | 28 of 30, control 19 of 20 |

## What is closed and what is open

Closed:

- Release 1.3 (doc/release.rst): `make signoff NUM_CORES=8` from a clean
  clone of 58828a3 (run release-9) ran as one command to SIGNOFF PASS, with
  lock and record passing, every own check passing and every view read
  back, status 0; `signoff run --release` on its build ended SIGNOFF PASS,
  30 passed. Its final netlist and DEF equal release-8's byte for byte.
- Release 1.2 (doc/release.rst): `make signoff` from a clean clone of
  92c7442 (run release-6) ran as one command to SIGNOFF PASS, with lock and
  record passing, every own check passing and every view read back;
  `signoff run --release` on its build ended SIGNOFF PASS, 30 passed. Hold
  buffers 10,082 (release 1.1: 20,910), within the 12,000 aim.
- Release 1.1 (doc/release.rst), issue of the 90 mW power goal: `make
  signoff` from a clean clone of 3945ec0 (run release-4) ran as one command
  through the ECO stages to SIGNOFF PASS, with lock and record passing, every
  own check passing and every view read back; `signoff run --release` on its
  build ended SIGNOFF PASS, 30 passed. Power 87.00 mW at the workload
  against the 90 mW goal. Releases 1.0.1 (fff9fd1, run release-2) and 1.0
  (e96e3b5, run release-1) had done the same.
- The clock gating review's R15 to R18 (doc/design_review.rst), each with
  its covering test or run, all passing on release-4.
- The ECO routing stage's markers against held wires (release-3 and
  release-3b): the stage checks its own result and routes the named held
  nets again; on release-4 its check found none, and sign-off's routing
  passed 6 of 6.
- Route-3's misses: setup (the lane's emission decision and the bins forward
  select, F14), shift hold at the crossings' D pins (F15), slew (F17) and the
  RTL comparison (merged RTL registers, F18), and one command from a clean
  clone to the signed-off layout (F23).
- Own checks, all passing inside release-9's make (release 1.3), on its
  RTL, final netlist and final database: reset_x, unit tests, scan shift
  cases and scan shift through all 16 chains, the floorplan and chain
  check, the constraint check, the shift exclusion check, the clock tree
  check in every mode at SS and FF, both clock controller simulations, the
  exceptions tables.
- `make views` inside release-9's make: every view read back by another
  tool, and the SDC check of each mode and the port comparison of the
  timing models pass (runs/release-9_views.txt,
  runs/release-9_view_ports.md).
- F25 (timing models for late and early analysis) and F26 (the routed ECO's
  lost wire pieces, from the ECO session's extraction) as in 1.0.1.

Open (doc/release.rst lists release 1.2's items with their causes):

- The sign-off crossing search no longer reports `scan_pulse_cw` and
  `scan_pulse_st` into the controllers' `armed` flops, since `scan_en` is
  free in shift and capture and those flops' D and SI share one net; their
  static entry was removed (it matched nothing). Their 1 ns bound is still
  timed, and the clock controller testbenches hold each select through a
  pattern.
- The clock trees after release 1.2. Release-7's cw_clk skew 78.2 ps and
  insertion 326.8 ps in func and 349.2 ps in shift at SS (release-6: 51.6,
  298.5 and 320.2 ps) came from two branch buffers that the tree builder's
  legaliser had put on the notch's edge, 75.8 and 110 um from their
  farthest loads; with the branch buffer rule (47af0bd) release-8 and
  release-9 read 64.9 ps, 314.0 ps and 336.9 ps, 13.1 ps inside the 350 ps limit but over
  the 330 ps aim, and the left arm's lane registers still hang on a branch
  that runs down round the notch. st_clk's 343.1 ps in shift (release-6:
  329.1 ps) comes from its root's place: the root went 0.5 of the way to
  the st_clk port (release-6: 0.2, where 0.5 broke the 75 ps skew bound),
  which took 22.3 ps off the mux's arrival in func and added 5.9 ps in
  shift, where the clock comes from scan_clk; the root's choice weighs func
  only.
- Host input hold misses its aim on release 1.3: +8.5 ps at FF in func and
  +8.8 ps in capture (aim +25 ps; release-7 +7.4 ps, release-6 +20.9 ps),
  at `u_packet_engine.command_data[6]`, on the sign-off parasitics (`make
  tree-gate GATE_STAGE=6_final` on release-8 at 030b2b7 and on release-9,
  runs/release-8_tree_gate.txt and runs/release-9_tree_gate.txt, equal line
  for line; status 2 on that aim alone). Host output setup now meets its aim (+60.8 ps
  at SS; release-7 +22.8 ps). Read on the FF parasitics against release-6:
  the input delay counts from the st_clk reference register, whose clock
  arrives 5.8 ps earlier with the st root moved toward its port, while the
  capturing register's clock is 0.9 ps later, and the data path from
  `host_rx_tdata[6]` (input buffer, AND3, AO21) is 17 ps shorter. The hold
  repair works to the sign-off margin, not to the port aim; not changed.
- ECO settings that name cells or nets belong to one netlist. Release 1.2's
  seed list of held nets and its buffer split stay in
  `flow/eco_release_1_2.mk`, which runs at 92c7442 and which no stage reads;
  the pins of `ECO_HOLD_PINS` and the gate of `ECO_SPLIT_DRIVERS` name cells
  of main's netlist.
- Extended headers are still walked without an HCS check, so a walk out of
  step on an extended header runs on until the next valid pointer. A frame
  that such a walk ends in the aligned beat before the pointer's beat still
  gives its record.
- The statistics engine's unit test had not run before these repairs:
  `tests/unit/run.sh` built only the port lane test, and the engine test
  had waited on an unconnected `port_rst_n` since that port was added. Both
  run now.
- `scan_en`: met after routing on release-7 (tightest +221.9 ps, the
  controller flops in shift at SS); release 1.3's sign-off reads shift setup
  +206.7 ps at SS. The
  hold cut from `scan_en` to the fast domains in capture rests on the tester
  protocol and the controller testbench's assertion, not on a timing check.
  OpenSTA warns that the mux select pins are not valid endpoints
  (STA-1551), yet times their maximum delays as internal path endpoints:
  on release-8 at SS, +3,989.1 / +4,016.2 ps at the cw / st select in shift
  and +966.6 / +1,494.9 ps at the inverted select in capture
  (runs/release-8_views.txt). The views' SDC check excuses that warning on
  those four pins only, and only when a timed path ends at the pin; a bound
  to another mux pin fails it (runs/release-8_sdc_check_1551.txt).
- Release 1.2's missed aims, each after the attempts that doc/release.rst
  records: setup +18.3 ps at SS (aim +25 ps; a hold buffer that the global
  routing repair put on `phy1_tid[0]` ahead of its input buffer), 3,558 hold
  buffers before scan inputs (aim 3,000; 1,101 of them from the repairs on
  global routing parasitics), st_clk 335.6 ps in func and capture at SS
  (aim 330 ps, within the 350 ps limit; three attempts at the root's place
  recorded), cw_clk 1.1 ps later than release-4's, host input hold +20.9 ps
  at FF (aim +25 ps).
- Hold margin: +2.2 ps at FF in every mode on release 1.3 (release 1.2:
  +4.0 ps), and +2.2 ps (func and capture) and +1.8 ps (shift, a scan
  input) on eco-7,
  against the flow's 10 ps margin. Flat timing of a chip that holds the
  block can read hold inside it a few ps worse.
- The ECO routing session still holds every other wire as fixed special
  wiring, against which the router applies neither the corner spacing nor
  the end-of-line rule. The stage's rule check and further passes repair what
  that leaves, within three passes; the check reads boxes around the routed
  nets only, since a whole-block check needed more than 32 GB, and it acts
  only on markers between a routed and a held signal net. Release-7 and
  eco-7 needed all three passes, since `ECO_REROUTE_NETS` now starts empty
  for main's netlist.
- Detailed routing did not repeat between two clean-clone runs at 8
  threads of release 1.1: release-3 and release-4 had the same placed DEF
  and the same global routing guides, and 1,415,242 and 1,415,997 vias, and
  a rebuild's figures can differ by tenths of a ps (release-3: setup
  +31.9 ps). Release 1.2's two clean-clone runs, release-5 and release-6,
  gave equal figures. The ECO routing stage's check covers the markers that
  this can move.
- A netlist-only user of the flow's own SDC (not of the SDC view) gets port
  delays up to 0.7 ps away from the flow's, because the sign-off SDC
  library's clock arrival helper counts the SRAM macros' clock pins into
  st_clk's mean on a netlist and leaves them out on the routed database.
- Mutant survivors: `in_tkeep[5]` in the reach term of remainder 4, which no
  contiguous tkeep reaches; a record FIFO's write-side acknowledge
  synchronizer stuck at 1, which shows only when st_rst_n is held low for
  less than about 5 ns, against the 50 ns minimum (F27: the bench's flush
  window case passes with it); and among the control mutants, the
  first-beat condition of context 0's pointer and byte fields inverted,
  which the locked testbench cannot reach (it leaves no idle cycle after a
  codeword's first beat) and the port lane unit test kills.
- The timing models were compared with the block only at the functional
  constraints' 5 fF output load; at their largest loads the measured
  clock-to-output tables read up to 20 ps more than write_timing_model's
  lumped estimate (doc/integration.rst).

## Building and testing

The project needs these tools on the machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, and the sign-off command `signoff`, which judges the
design against the specification's limits in `signoff/anhinga_dsm.limits.toml`.
Only its `SIGNOFF PASS` counts as signed off.

The test command is

    bash .ci/run

which installs what it needs and runs `make ci`: `signoff run
signoff/anhinga_dsm.toml --only lock,design,bench,mutants,coverage,faults`
beside the other steps, the four-state reset simulation, the unit tests and
the scan shift simulation's own cases, the generated exceptions tables, the flow from
synthesis through global placement and scan stitching on the L floorplan,
`signoff run --early` on the placed database, and the floorplan, scan chain
and SLVT checks. It ends with a line `N passed, M failed`.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the whole
sign-off command on it, then the project's own checks (`make own-checks`),
which cover what the command does not measure, and last writes the hand-off
views and reads each back (`make views`, listed in the integration notes):

| check | target | what it judges |
|---|---|---|
| `scripts/scan_shift_sim.sh` | `make scan-shift` | a random stream through every one of the 16 chains of the final netlist, with each chain's length and inversion |
| `tests/reset_x/run.sh` | `make reset-x` | four-state RTL simulation in Icarus: no output, reset register or register of the interface description unknown or off its reset value after reset |
| `scripts/check_clock_tree.tcl` | `make check-clocks` | cw_clk and st_clk skew (80 ps) and insertion (350 ps) over registers and SRAM clock pins, in func, shift and capture, at SS and FF |
| `scripts/check_floorplan.tcl` | `make checks` | L outline and notch, utilization over the L, pins, macros, keep-outs, scan flops and chains, SLVT share, routing layers, supplies |
| `scripts/check_vt_share.py` | `make checks` | SLVT share of the synthesized cells (35%) |
| `scripts/check_constraints.tcl` | `make check-constraints` | every exception matched and every register clocked in each mode, every endpoint constrained in func, and scan_en timed on scan_clk at every load in shift and capture |
| `scripts/check_shift_exclusions.tcl` | `make check-shift-exclusions` | every D pin that shift.sdc cuts sits on a scan flop whose SE is scan_en through buffers, timed from it in shift, with D and SI apart |
| `tests/unit/run.sh`, `tests/record_fifo/run.sh`, `tests/time_unit/run.sh` | `make unit-tests` | the port lane's records against the values its testbench expects (random traffic and the pointer and straddling header cases), the statistics engine's slots, readouts and command bound under a saturated record load, the record FIFO across two clocks with resets in mid-traffic, the time unit's loads, guard and snapshots |
| `tests/clock_ctrl/run.sh`, `run_netlist.sh` | `make clock-ctrl`, `make clock-ctrl-netlist` | two full-rate capture pulses, none in shift, on the RTL and on the routed netlist with SDF |
| `scripts/exceptions_table.py` | `make exceptions-table` | the generated exceptions tables of the integration notes match the constraint files |
| `scripts/path_reports.tcl` | `make path-reports` | full path reports of each clock's worst setup and hold path, each mode, SS and FF |

Each of them has been seen to fail on a bad input (runs/README.rst says how).
On release-6, `make signoff NUM_CORES=8` ran from a clean clone as one
command in 255.0 minutes (synthesis to GDS in 150.8), and wrote each stage's
start to `build/flow/stage_times.log` (`scripts/stage_times.py` prints the
wall times; runs/release-6_stage_times.txt). It used up to 41 GB
of memory in detailed routing at 8 threads.
The block has one level, so its flat timing is the sign-off command's own
timing; no separate flat timing run exists.

Other targets:

| target | result |
|---|---|
| `make synth` | synthesized netlist in `build/flow/results/asap7/anhinga_dsm/base/` |
| `make floorplan` | L outline, macros, pins, power grid, scan flop swap |
| `make place` | global placement with scan stitching, repair, detailed placement |
| `make cts` | clock trees with the st_clk root moved toward its port and the scan chains ordered against the trees, functional repair, shift and capture repair, then each test mode's repair on global routing parasitics |
| `make route` | global routing with the functional repair, detailed routing, then the ECO stage (`make eco`: repair sessions in each mode with the scripted splits, resizes and hold buffers of `flow/config.mk`, then routing of the touched nets with every other wire held, checked after each pass by the router's rule checker around those nets, with the held nets that a marker names routed again in up to `ECO_RECHECK_PASSES` passes, and fill; `ECO_ROUTE` = 0 keeps the routed database and applies only the cell swaps) |
| `make hold-report` | hold buffers by stage and by the kind of load they reach (`HOLD_LAST` for a tree-stage database) |
| `make tree-gate` | worst setup and hold of each mode at SS and FF and the host port slacks, on a tree-stage database (`GATE_STAGE`) or with the sign-off parasitics on the final one |
| `make hold-drift` | each endpoint's hold slack at FF on the tree stage's estimate against the sign-off parasitics, by path class, the basis of `HOLD_SLACK_MARGIN` |
| `make scan-wire` | the scan wire length of the chain list, QN to SI, on the final or another database (`SCAN_STAGE`) |
| `make final` | final database, netlist and GDS |
| `make views` | hand-off views: GDS, abstract LEF, Liberty and SPEF per corner, netlists with and without supplies, one SDC per mode written by the timer, each read back by another tool |
| `make port-arrival` | clock arrival at the port registers at SS and FF against the SDC's reference register, for the integration notes' clock table (`ARRIVAL_STAGE` for an earlier database, on estimated wires) |
| `make sources` | the power feed points of the sign-off configuration |
| `make power-breakdown` | the sign-off power split by group, unit and register group (runs/power_breakdown.rst) |
| `make power-estimate` | the workload's power on the clock tree stage's database (`POWER_STAGE`), by group and unit, from a gate-level workload run on placement parasitics (runs/power_estimate.rst) |
| `make picture`, `make route-picture` | placed and routed layout pictures in `runs/` |
| `bash tests/clock_ctrl/run.sh` | clock controller simulation: two full-rate pulses per capture |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, commands and answers
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/integration.rst`: notes for chip integration
- `doc/release.rst`: releases 1.3, 1.2, 1.1, 1.0.1 and 1.0, their runs, figures and open items
- `runs/README.rst`: the table of runs and a record of each run that decided
  something
- `signoff/pending`: every open sign-off item with its figure
