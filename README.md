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

![Placed cells of run route-3, coloured by unit](runs/anhinga_dsm_place.png)

The design is **not signed off**. Run route-3 took the RTL of commit cdc95ea
through the flow of commits 4b8b0e3 and 67c6f6c to GDS, and its full sign-off
run ended SIGNOFF FAIL on setup (-25.8 ps), shift-mode hold (-36.2 ps), slew at
two pins (0.3201 ns against 0.32 ns) and the random comparison of RTL and
netlist (the rows of `signoff/pending` and the record in runs/README.rst).
Routing, DRC, LVS, clocks, crossings, power, IR drop and gate-level simulation
pass. **RTL freeze** is declared at commit 4663f90, which differs from
route-3's RTL only in the time unit's acknowledge of a timestamp load met in
ts_rst_n; the outline is held at the locked size. Later RTL changes need a
reason from a report, a review or a failing test, named in the commit.

## Targets and results

Figures come from run route-3 (runs/README.rst): the RTL of commit cdc95ea,
laid out by the flow of commit 4b8b0e3 with the final database written from
the routed one (ECO routing off, commit 67c6f6c). Sign-off figures are from
the full sign-off run on it; own-check figures use that run's parasitics.

| target | specification | measured | source |
|---|---|---|---|
| setup in every mode and corner | slack at least 0 | -25.8 ps in func and capture at SS (49 endpoints, lane 2 remainder path); met at TT and FF and in shift | route-3 sign-off |
| hold, 10 ps uncertainty | slack at least 0, SS and FF | met in func and capture; shift -36.2 ps SS, -20.7 ps TT, -8.6 ps FF (40 endpoints, time snapshot request into ts_clk) | route-3 sign-off |
| slew | 0.32 ns | 2 pins at 0.3201 ns (SS), 4 at 0.321 ns (FF); every port meets a buffer | route-3 sign-off |
| gate-level simulation | every run on both netlists | passes, 20 of 20, random and all-ones starts | route-3 sign-off |
| RTL against final netlist | equal | 128 of 131 outputs differ in random simulation (open) | route-3 sign-off |
| cw_clk skew / insertion, SS, routed | 80 ps / 350 ps in every mode | 42.7 / 306.5 ps func and capture; 42.7 / 346.1 ps in shift | route-3, own check |
| st_clk skew / insertion, SS, routed | 80 ps / 350 ps in every mode | 67.9 / 327.7 ps func and capture; 67.9 / 311.7 ps in shift | route-3, own check |
| clock pin slew at TT | 60 ps | met | route-3 sign-off |
| SLVT share | at most 35% | 4.6% of the routed cells | route-3, own check |
| utilization over the L | 52% at the floorplan | 51.9% of 61,373 um2 | route-3 |
| outline | L, notch 0.45 S, die area at most 78,546 um2 | S = 280.26 um, N = 126.36 um, bounding box 78,546 um2 | route-3 sign-off |
| routing | M1 to M7, no violation | 0 overflow, 0 markers, 0 shorts, 0 opens | route-3 sign-off |
| DRC | no class beyond a stock block's | clean | route-3 sign-off |
| LVS | clean | clean (traced; the kit has no LVS deck) | route-3 sign-off |
| power | workload | 103.5 mW | route-3 sign-off |
| static IR drop per rail | 3% | VDD 0.89%, VSS 0.87% | route-3 sign-off |
| scan | 16 chains, per domain, balanced | cw 10 x 1,698-1,699, st 5 x 1,524-1,525, ts 1 x 341; shift simulation passes | route-3 |
| size | about 130,000 cells | 128,538 cells at synthesis | route-3 |
| records lost at full line rate | 0 | 0 | bench, workload run |
| records per st_clk cycle | at least 0.30 | 0.311 | bench, workload run |
| coverage | 90% of lines and branches | 99.6% / 99.0% | sign-off coverage check, commit 4b8b0e3 |
| mutants | 85% of all, 70% of control | 29 of 30, control 19 of 20 | sign-off mutant check, commit 4b8b0e3 |

## What is closed and what is open

Closed:

- RTL freeze at 4663f90: the counters that cross into st_clk each live in one
  Gray register, the lanes' split points reset, and a timestamp load met in
  ts_rst_n is acknowledged and dropped. The testbench passes its twelve runs
  from zero, random and all-ones starts, and steps every reset through every
  cycle of each crossing's handshake.
- Layout classes of route-2: notch-edge shorts, DRC and LVS (pin access
  bands), raw clocks (trunks and port buffers), scan_clk insertion (346.1 ps),
  slew from case-analysis holds, port buffers.
- Sign-off checks that pass on route-3: lock, size, design, structure, equiv,
  bench, coverage, mutants, faults, gatesim, crossings, placement, macros,
  grid, routing, power, IR drop, DRC, LVS, clocks, corners, parasitics, sdc,
  constrained, exceptions and goals.
- Own checks on route-3: scan shift through all 16 chains, the floorplan and
  chain check (pin access bands included), the clock tree check in every mode
  at SS and FF, the four-state reset simulation, the clock controller
  simulation on the RTL, and the generated exceptions tables. The clock
  controller simulation on the routed netlist gives two full pulses per
  capture but fails one consistency item at SS (listed in runs/README.rst).

Open (each is a row in `signoff/pending`):

- Setup: -25.8 ps in func and capture at SS; the tree stage's repair left
  +0.1 ps on placement parasitics after 6,957 hold buffers.
- Hold in shift: -36.2 ps at SS; the ECO stage fixes every hold miss on
  extracted wires, but its routing session routed the whole block again, so
  it is off and its repairs are not in the layout.
- Slew: 2 pins 0.1 ps over at SS.
- The random comparison of RTL and netlist: 128 outputs differ; the unreset
  counters were not the cause.
- Route-3 predates the RTL freeze by one register's reset behaviour, so the
  next run starts from synthesis. `make signoff` has not been run as one
  command from a clean checkout, and `make views` has not been run on the
  routed block.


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
sign-off command on it, and then the project's own checks (`make own-checks`),
which cover what the command does not measure:

| check | target | what it judges |
|---|---|---|
| `scripts/scan_shift_sim.sh` | `make scan-shift` | a random stream through every one of the 16 chains of the final netlist, with each chain's length and inversion |
| `tests/reset_x/run.sh` | `make reset-x` | four-state RTL simulation in Icarus: no output, reset register or register of the interface description unknown or off its reset value after reset |
| `scripts/check_clock_tree.tcl` | `make check-clocks` | cw_clk and st_clk skew (80 ps) and insertion (350 ps) over registers and SRAM clock pins, in func, shift and capture, at SS and FF |
| `scripts/check_floorplan.tcl` | `make checks` | L outline and notch, utilization over the L, pins, macros, keep-outs, scan flops and chains, SLVT share, routing layers, supplies |
| `scripts/check_vt_share.py` | `make checks` | SLVT share of the synthesized cells (35%) |
| `scripts/check_constraints.tcl` | `make check-constraints` | every endpoint constrained, every exception matched |
| `scripts/check_shift_exclusions.tcl` | `make check-shift-exclusions` | every D pin that shift.sdc cuts sits on a scan flop whose SE is scan_en through buffers, held at 1 in shift, with D and SI apart |
| `tests/unit/run.sh`, `tests/record_fifo/run.sh`, `tests/time_unit/run.sh` | `make unit-tests` | the port lane's records against a model, the record FIFO across two clocks with resets in mid-traffic, the time unit's loads, guard and snapshots |
| `tests/clock_ctrl/run.sh`, `run_netlist.sh` | `make clock-ctrl`, `make clock-ctrl-netlist` | two full-rate capture pulses, none in shift, on the RTL and on the routed netlist with SDF |
| `scripts/exceptions_table.py` | `make exceptions-table` | the generated exceptions tables of the integration notes match the constraint files |
| `scripts/path_reports.tcl` | `make path-reports` | full path reports of each clock's worst setup and hold path, each mode, SS and FF |

Each of them has been seen to fail on a bad input (runs/README.rst says how).
The stages, the sign-off run and these checks have been run one by one on
route-3; `make signoff` as one command from a clean checkout has not been run
yet, nor has `make views` on the routed block.
The block has one level, so its flat timing is the sign-off command's own
timing; no separate flat timing run exists.

Other targets:

| target | result |
|---|---|
| `make synth` | synthesized netlist in `build/flow/results/asap7/anhinga_dsm/base/` |
| `make floorplan` | L outline, macros, pins, power grid, scan flop swap |
| `make place` | global placement with scan stitching, repair, detailed placement |
| `make cts` | clock trees, functional repair, shift and capture repair, then each test mode's repair on global routing parasitics |
| `make route` | global routing with the functional repair, detailed routing, then the ECO stage (`make eco`: repair sessions in each mode, then routing of the touched nets with every other wire held, and fill; the routing is off with `ECO_ROUTE` = 0) |
| `make hold-report` | hold buffers by stage and by the kind of load they reach |
| `make final` | final database, netlist and GDS |
| `make views` | hand-off views: GDS, abstract LEF, Liberty and SPEF per corner, netlists with and without supplies, one SDC per mode written by the timer, each read back by another tool |
| `make sources` | the power feed points of the sign-off configuration |
| `make picture`, `make route-picture` | placed and routed layout pictures in `runs/` |
| `bash tests/clock_ctrl/run.sh` | clock controller simulation: two full-rate pulses per capture |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, commands and answers
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/integration.rst`: notes for chip integration
- `runs/README.rst`: the table of runs and a record of each run that decided
  something
- `signoff/pending`: every open sign-off item with its figure
