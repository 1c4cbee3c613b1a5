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

**Release 1.0.1 (commit fff9fd1) is signed off: SIGNOFF PASS** for
`anhinga_dsm` in func, shift and capture at SS, TT and FF (doc/release.rst).
Main has moved on to release 1.1 and is not signed off (below). Run release-2 built it from a clean clone of that commit
with `make signoff NUM_CORES=8` as one command: synthesis to GDS with the ECO
stage in 156 minutes, then the sign-off run, which ended `SIGNOFF PASS
anhinga_dsm: 30 passed` with lock and record included, then every own check
and the hand-off views, which all passed. The whole `make signoff` took
280 minutes. `signoff run signoff/anhinga_dsm.toml --release` on the same
build ended `SIGNOFF PASS anhinga_dsm: 30 passed` with the release bars
applied, in 53 minutes. The final database is release-1's and
route-4's after its ECO, byte for byte (runs/README.rst). Release 1.0.1 keeps
1.0's RTL and layout flow, and adds timing models for late and early analysis
with the block's own OCV (F25), a flush window case in the bench (F27), and
removes a superseded RTL file (F28). Main after fff9fd1 adds F26's fix of the
routed ECO, which the release's ECO stage does not use (`ECO_ROUTE` = 0), and
the records.
**RTL freeze** is at commit 539c6b8; a later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

**Release 1.1 is in work on main** (doc/release.rst). It adds clock gating
for power, since the specification now sets a 90 mW goal on the sign-off
power at the workload and release 1.0.1 measures 103.7 mW. The power
breakdown of release-2's final database (runs/power_breakdown.rst) is the
reason for the RTL change: the record FIFO storage and the lane context banks
take 10.9 and 10.2 mW of register and tree power while they load in under 1%
of cycles. Main's RTL has 181 clock gates over 15,391 of its 25,035 flops, and
the tree stage rebuilds each gate in the places of leaf buffers (1,334 gate
copies). The gated design has been routed and judged by the sign-off command
in scratch runs gate-2 to gate-7 (runs/README.rst). **Run gate-7 (flow of
commit 7d998dc) ended SIGNOFF PASS anhinga_dsm: 29 passed**, with no pending
row: power **87.00 mW** at the workload, within the goal, setup +31.4 ps,
hold +1.2 ps, clock pin slew at most 53.7 ps at TT, no routing marker. Its
tree stage (tree-9) puts a last trunk repeater before the st controller,
splits full leaves that spread over more than 35 um and places parent copies
halfway to their leaves; its ECO routing session routes again the held nets
that gate-6's sign-off named in 13 routing markers. The routed clock trees
reach 297.4 ps (cw_clk, func), 319.7 ps (cw_clk, shift) and 348.6 ps
(st_clk, func and capture) at SS, skew at most 70.5 ps; the project's own
checks passed on gate-6's final database, whose netlist gate-7 keeps.
Gate-7 is a scratch run restarted at the tree and ECO stages in one build,
not the release run, so 1.1 is not released and the figures below are still
release-2's unless a row names gate-7. The clean-clone run release-3 (commit
1fc2080) failed sign-off only on four ECO routing markers; with the ECO
routing stage's rule check and passes of e0b6486, scratch run eco-loop-1 on
release-3's build ended SIGNOFF PASS anhinga_dsm: 30 passed, 87.00 mW
(runs/README.rst). The clean-clone release run of main's head is the next
run.

## Targets and results

Figures come from run release-2 (runs/README.rst): `make signoff` from a clean
clone of commit fff9fd1, with the RTL of commit 539c6b8. Its final database is
byte for byte release-1's and route-4's after the ECO, so the hold buffer
count of route-4 stands for it.

| target | specification | measured | source |
|---|---|---|---|
| setup in every mode and corner | slack at least 0 | +41.3 ps (func and capture, SS) | release-2 sign-off |
| hold, 10 ps uncertainty | slack at least 0, SS and FF | +4.9 ps (FF, every mode); shift at SS +13.9 ps | release-2 sign-off |
| slew, capacitance | 0.32 ns, Liberty | met, every port meets a buffer | release-2 sign-off |
| gate-level simulation | every run on both netlists | passes, 24 of 24, random and all-ones starts | release-2 sign-off |
| RTL against final netlist | equal | passes (random comparison and proof) | release-2 sign-off |
| cw_clk skew / insertion, SS, routed | 80 ps / 350 ps in every mode | 38.0 / 312.7 ps func and capture; 38.0 / 347.2 ps in shift | release-2, own check |
| st_clk skew / insertion, SS, routed | 80 ps / 350 ps in every mode | 54.3 / 336.6 ps func and capture; 54.3 / 318.1 ps in shift | release-2, own check |
| clock pin slew at TT | 60 ps | 58.7 ps | release-2 sign-off |
| utilization over the L | the outline was sized at 52% | 52.2% of 61,373 um2; gated design (gate-6) 50.5% at the floorplan and 53.9% over the L after placement, against 53.4% for release-2 | release-2 and gate-6, own check |
| outline | L, notch 0.45 S, die area at most 78,546 um2 | S = 280.26 um, N = 126.36 um, bounding box 78,546 um2 | release-2 sign-off |
| routing | M1 to M7, no violation | 0 overflow, 0 markers, 0 shorts, 0 opens | release-2 sign-off |
| DRC | no class beyond a stock block's | clean | release-2 sign-off |
| LVS | clean | clean (traced; the kit has no LVS deck) | release-2 sign-off |
| power | at most 90 mW at the workload (func, TT) | 103.7 mW, not met; gated design 87.00 mW (gate-7) | release-2 and gate-7 sign-off |
| static IR drop per rail | 3% | VDD 0.83%, VSS 0.86% | release-2 sign-off |
| scan | 16 chains, per domain, balanced | cw 10 x 1,701-1,702, st 5 x 1,534-1,535, ts 1 x 341; shift simulation passes | release-2, own check |
| size | about 130,000 cells | 131,005 cells at synthesis, 135,927 routed | release-2 |
| hold buffers | none set | 9,184 (669.5 um2), none in shift on a D pin | route-4, make hold-report (same database) |
| records lost at full line rate | 0 | 0 | release-2 sign-off, workload run |
| records per st_clk cycle | at least 0.30 | 0.311 | release-2 sign-off, workload run |
| coverage | 90% of lines and branches | 99.6% / 99.1% | release-2 sign-off |
| mutants | 85% of all, 70% of control | 28 of 30, control 19 of 20 | release-2 sign-off |

## What is closed and what is open

Closed:

- Release 1.0.1 (doc/release.rst): `make signoff` from a clean clone of
  fff9fd1 ran as one command through the ECO stage to SIGNOFF PASS, with lock
  and record passing, every own check passing and every view read back;
  `signoff run --release` on its build ended SIGNOFF PASS, 30 passed.
  Release 1.0 (e96e3b5, run release-1) had done the same.
- Route-3's misses: setup (the lane's emission decision and the bins forward
  select, F14), shift hold at the crossings' D pins (F15), slew (F17) and the
  RTL comparison (merged RTL registers, F18), and one command from a clean
  clone to the signed-off layout (F23).
- Own checks, all on release-2's final database: reset_x, unit tests, scan
  shift cases and scan shift through all 16 chains, the floorplan and chain
  check, the constraint check, the shift exclusion check, the clock tree
  check in every mode at SS and FF, both clock controller simulations, the
  exceptions tables.
- `make views` on release-2's final database: every view read back by
  another tool. Each corner has a max and a min timing model with the
  block's OCV in its arcs, and the models time every PHY and host port within
  0.2 ps of the block (F25, runs/release-2_view_ports.md). 1.0's models
  fail that comparison on 13 items (runs/f25_old_models_fail.txt).
- F26: the routed ECO's lost wire pieces came from the ECO session's
  extraction, which ordered every wire that it wrote. On main since 2004733
  the extraction has a session of its own, and the routed ECO passes lvs,
  drc, routing and slack on release-1's database. The swap ECO stays, since
  FF hold is the same with either.

Open (doc/release.rst lists each with its cause):

- Release 1.1's release run. Run release-3, `make signoff NUM_CORES=8`
  from a clean clone of 1fc2080 with an empty build folder, reached GDS in
  119 minutes on gate-6's placement and its sign-off run ended **SIGNOFF
  FAIL**, 29 passed, failed only routing: four corner spacing markers (3 M2,
  1 M4), each between a net of the ECO routing session and a held net
  (runs/release-3_signoff.txt); power 87 mW, setup +31.9 ps, hold +1.2 ps.
  Release-3b, the same build restarted at ECO routing with those four held
  nets named, failed routing again on two new markers against one of them
  (runs/release-3b_signoff.txt). Since e0b6486 the ECO routing stage checks
  its own result with the router's rule checker in boxes around the nets
  that it routed, and routes the held nets that a marker names again, for up
  to three passes; on release-3's build its check named exactly the nets of
  both sign-off runs' markers and its third pass left none (run eco-loop-1,
  runs/README.rst). Eco-loop-1's sign-off run ended **SIGNOFF PASS
  anhinga_dsm: 30 passed** (87.00 mW, setup +31.9 ps, hold +1.2 ps;
  runs/eco-loop-1_signoff.txt), a scratch run in a copied build folder
  without the own checks and views. A clean-clone release run of a commit
  with this stage has not been run.
- The views' SDC check failed on gate-7 (runs/gate-7_views.txt: 524 port
  slacks 0.7 ps from the flow's). Cause: the check evaluated the flow's
  constraints in sta on the netlist, where the sign-off SDC library's clock
  arrival helper cannot tell the ten SRAM macros from registers and counts
  their clock pins into st_clk's mean arrival; its reference register then
  moved to another one 0.02 ps away. Since 1fc2080 the check evaluates the
  flow's constraints in openroad on the routed database, as the flow does,
  and the view in sta on the netlist view. On gate-7 all three modes' SDC
  checks and the port timing comparison now pass
  (runs/gate-7_views_1fc2080.txt). The helper's two readings of the mean
  stay: a netlist-only user of the flow's SDC (not of the view) gets port
  delays up to 0.7 ps away from the flow's.
- Gated clock trees (gate-6, routed): st_clk's 348.6 ps in func and capture
  is within the 350 ps limit by 1.4 ps and over the 330 ps aim; its latest
  sinks are the packet engine's entries in the far corner of the right arm,
  reached from the tree's root at the centre of the st_clk sinks, 144 um
  from the port. Stronger trunk or tree buffers made it later (tree-10 to
  tree-12, and a what-if on the routed database). cw_clk meets the aim in
  every mode.
- Hold buffers rose from 9,184 to 20,910, 11,929 of them before scan inputs
  between gated and ungated registers (runs/gate-6_hold_buffers.txt), and
  worst hold is +1.2 ps at FF.
- The ECO routing session still holds every other wire as fixed special
  wiring, against which the router applies neither the corner spacing nor
  the end-of-line rule. The stage's rule check and further passes (above)
  repair what that leaves, within three passes; the check reads boxes only,
  since a whole-block check needed more than 32 GB, and it acts only on
  markers between a routed and a held signal net. `ECO_REROUTE_NETS` holds
  the sixteen held nets that gate-6's, release-3's and release-3b's
  sign-off runs named, to seed the first pass.
- F21: cw_clk insertion in shift is 347.2 ps and st_clk's in func 336.6 ps,
  against 350 ps, so the next layout change can tip them. The cause is
  traced (design review), and the fixes need a run from the floorplan.
- Release 1.0.1's worst hold is +4.9 ps at FF, under the flow's 10 ps aim.
- The routed ECO (F16, F26) is now on in the flow (`ECO_ROUTE` = 1), since
  the gated layout needs its repairs; whole sign-off runs judged it on gate-3,
  gate-4, gate-6 and gate-7, and release 1.0.1's ECO stage swapped cells only.
- Mutant survivors: `in_tkeep[5]` in the reach term of remainder 4, which no
  contiguous tkeep reaches; the codeword state's reset, which needs a reset
  shorter than the minimum; a record FIFO's write-side acknowledge
  synchronizer stuck at 1, which shows only when st_rst_n is held low for
  less than about 5 ns, against the 50 ns minimum (F27: the bench's flush
  window case passes with it).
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
| `scripts/check_constraints.tcl` | `make check-constraints` | every endpoint constrained, every exception matched |
| `scripts/check_shift_exclusions.tcl` | `make check-shift-exclusions` | every D pin that shift.sdc cuts sits on a scan flop whose SE is scan_en through buffers, held at 1 in shift, with D and SI apart |
| `tests/unit/run.sh`, `tests/record_fifo/run.sh`, `tests/time_unit/run.sh` | `make unit-tests` | the port lane's records against the values its testbench expects, the record FIFO across two clocks with resets in mid-traffic, the time unit's loads, guard and snapshots |
| `tests/clock_ctrl/run.sh`, `run_netlist.sh` | `make clock-ctrl`, `make clock-ctrl-netlist` | two full-rate capture pulses, none in shift, on the RTL and on the routed netlist with SDF |
| `scripts/exceptions_table.py` | `make exceptions-table` | the generated exceptions tables of the integration notes match the constraint files |
| `scripts/path_reports.tcl` | `make path-reports` | full path reports of each clock's worst setup and hold path, each mode, SS and FF |

Each of them has been seen to fail on a bad input (runs/README.rst says how).
On release-2, `make signoff NUM_CORES=8` ran from a clean clone as one
command in 280 minutes (synthesis to GDS in 156), and wrote each stage's
start to `build/flow/stage_times.log` (`scripts/stage_times.py` prints the wall
times; runs/release-2_stage_times.txt).
The block has one level, so its flat timing is the sign-off command's own
timing; no separate flat timing run exists.

Other targets:

| target | result |
|---|---|
| `make synth` | synthesized netlist in `build/flow/results/asap7/anhinga_dsm/base/` |
| `make floorplan` | L outline, macros, pins, power grid, scan flop swap |
| `make place` | global placement with scan stitching, repair, detailed placement |
| `make cts` | clock trees, functional repair, shift and capture repair, then each test mode's repair on global routing parasitics |
| `make route` | global routing with the functional repair, detailed routing, then the ECO stage (`make eco`: repair sessions in each mode with the scripted splits, resizes and hold buffers of `flow/config.mk`, then routing of the touched nets with every other wire held, checked after each pass by the router's rule checker around those nets, with the held nets that a marker names routed again in up to `ECO_RECHECK_PASSES` passes, and fill; `ECO_ROUTE` = 0 keeps the routed database and applies only the cell swaps) |
| `make hold-report` | hold buffers by stage and by the kind of load they reach |
| `make final` | final database, netlist and GDS |
| `make views` | hand-off views: GDS, abstract LEF, Liberty and SPEF per corner, netlists with and without supplies, one SDC per mode written by the timer, each read back by another tool |
| `make port-arrival` | clock arrival at the port registers at SS and FF against the SDC's reference register, for the integration notes' clock table |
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
- `doc/release.rst`: release 1.1 in work, releases 1.0.1 and 1.0, their runs, figures and open items
- `runs/README.rst`: the table of runs and a record of each run that decided
  something
- `signoff/pending`: every open sign-off item with its figure
