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

![Routed layout](runs/anhinga_dsm_route.png)

The design is **not signed off**. Run route-2 has taken it through scan
stitching, clock trees, routing and GDS, and its first full sign-off run ended with
SIGNOFF FAIL (the rows of `signoff/pending` and the record in
runs/README.rst). Setup meets in every mode at every corner; the misses are
listed in `signoff/pending`. The largest is gate-level simulation, which
fails on both netlists because the time loads count and the lanes' event
counts have no reset while the interface description gives them a reset
value of 0. That calls for an RTL change, so RTL freeze is **not** declared.

## Targets and results

Figures come from run route-2 (runs/README.rst): the RTL of commit e02cb11,
laid out by the flow of commit 2698d60. Flow figures are the flow's own
timing on placement parasitics; sign-off figures are marked as such.

| target | specification | measured | source |
|---|---|---|---|
| hold, 10 ps uncertainty | slack at least 0, SS and FF | -0.09 ps func and capture at FF (1 endpoint); shift -0.3 ps SS, -3.9 ps TT, -9.4 ps FF (30 endpoints) | route-2 sign-off |
| setup in every mode and corner | slack at least 0 | met everywhere; least +17.5 ps (func and capture, SS, lane 1 segment bank) | route-2 sign-off |
| slew | 0.32 ns | 118 pins over at SS, worst 1.42 ns; 5 ports without a buffer | route-2 sign-off |
| gate-level simulation | every run on both netlists | fails: counters without reset read random values | route-2 sign-off |
| cw_clk skew / insertion, SS, routed | 80 ps / 350 ps in every mode | 42.4 / 299.3 ps func and capture; 42.4 / 367.6 ps in shift (missed) | route-2, own check on sign-off parasitics |
| st_clk skew / insertion, SS, routed | 80 ps / 350 ps in every mode | 43.8 / 309.3 ps func and capture; 43.8 / 343.1 ps in shift | route-2, own check on sign-off parasitics |
| SLVT share | at most 35% | 5.6% of cells after global placement | route-1 |
| utilization over the L | 52% at the floorplan | 52.1% of 61,373 um2 | route-2 |
| outline | L, notch 0.45 S | S = 280.26 um, N = 126.36 um | route-2 |
| routing | M1 to M7, no violation | 0 overflow; 6 spacing markers and 15 shorts to VDD at PHY pins on the notch edges | route-2 sign-off |
| DRC | no class beyond a stock block's | 22 markers at the notch edges (M4.AUX.3, M4.S.1, M5.S.1) | route-2 sign-off |
| power | workload | 103.4 mW | route-2 sign-off |
| LVS | clean | 1 short, VDD to three PHY pins at the notch edge | route-2 sign-off |
| scan | 16 chains, per domain, balanced | cw 10 x 1,704-1,705, st 5 x 1,524-1,525, ts 1 x 356 | route-2 |
| static IR drop per rail | 3% | VDD 0.76%, VSS 0.89% (5.4 and 6.3 mV) from the 266 feed points of each rail | route-2 sign-off |
| size | about 50,000 cells | 129,387 cells at CONTEXTS = 3 | route-2 |
| records lost at full line rate | 0 | 0 | bench, workload run |
| records per st_clk cycle | at least 0.30 | 0.311 | bench, workload run |
| coverage | 90% of lines and branches | 99.4% / 98.5% | sign-off coverage check |
| mutants | bar of 26 of 30 | 26 of 30, control logic 19 of 20 | sign-off mutant check |


## What is closed and what is open

Closed:

- The specification, the interface description, the design review table
  and the integration notes.
- The full RTL at CONTEXTS = 3 and the self-checking testbench of ten runs,
  which passes on the RTL; coverage and mutants meet their bars.
- Sign-off checks that pass on route-2: lock, size, design, structure,
  equiv, bench, coverage, mutants, crossings, placement, macros, grid,
  antenna (the kit has no rules), power, static IR drop, parasitics and
  corners.
- The own checks: the four-state reset simulation passes; the scan shift
  simulation shifts a random stream through all 16 chains of the final
  netlist without a wrong bit; the floorplan and scan chain check passes on
  the placed database; the clock tree check passes in func and capture.
- Crossings: the sign-off crossing check passes on the final netlist.
- The flow from RTL to GDS: synthesis, the L floorplan, macros in pairs, pins
  on their tracks, the power grid on M1 to M7, scan swap and stitching,
  placement, clock trees with the controller muxes at their roots, repair in
  every mode, routing, fill, GDS, and the hand-off views target.
- The power feed points on the M7 straps, stated in the specification and in
  the sign-off configuration.

Open (each is a row in `signoff/pending`):

- Gate-level simulation fails on the synthesized and the final netlist from
  random starts: TIME_LOADS reads 58884 where 1 is expected, and the workload
  bins 833 of 840 records. The time loads count and the lanes' event counts
  have no reset, against the interface description's reset value of 0; RTL
  simulation passes only because Verilator starts them at 0. The four-state
  reset simulation had taken these counters as data and left them out.
- The sign-off comparison of the RTL with the final netlist by random
  simulation finds 128 of 131 outputs and 940 registers differing; the
  registers without reset are the likely cause, which is not yet shown.
- Hold misses of up to 9.4 ps in shift at FF, mostly at synchronizer first
  stages that shift times across domains on scan_clk, and of 0.09 ps in func
  and capture at FF; 118 pins over the slew limit; five ports without a
  buffer.

- Routing, DRC and LVS at the notch edges: the PHY pins' access wires meet
  the power grid's M4 landings along both notch edges (6 spacing markers, 15
  shorts to VDD, 22 DRC markers). An ECO on the routed database, or pins kept
  clear of the grid's landings, is the next step.
- Clocks: the controllers' own registers hang on the raw clock wires with no
  buffer, which gives them 89 ps of clock slew at TT against 60 ps.
- cw_clk insertion in shift at SS is 367.6 ps from scan_clk against 350 ps:
  scan_clk reaches the cw_clk mux over an unbuffered wire from the top edge.
  Every other domain, mode and corner meets the skew and insertion limits on
  the routed database.
- Size: 129,387 cells against a planned 50,000.
- Four mutants survive: one equivalent, one that needs a reset shorter than
  the specified minimum, and two that need 2^15 and 2^16 events on one
  counter.


## Building and testing

The project needs these tools on the machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, and the sign-off command `signoff`, which judges the
design against the specification's limits in `signoff/anhinga_dsm.limits.toml`.
Only its `SIGNOFF PASS` counts as signed off.

The test command is

    bash .ci/run

which installs what it needs and runs `make ci`: `signoff run
signoff/anhinga_dsm.toml --only lock,design,bench,mutants,coverage`, the
four-state reset simulation and the scan shift simulation's own cases, the
flow from synthesis through global placement and scan stitching on the L
floorplan, `signoff run --early` on the placed database, and the floorplan,
scan chain and SLVT checks. It ends with a line `N passed, M failed`.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the whole
sign-off command on it, and then the project's own checks (`make own-checks`),
which cover what the command does not measure:

| check | target | what it judges |
|---|---|---|
| `scripts/scan_shift_sim.sh` | `make scan-shift` | a random stream through every one of the 16 chains of the final netlist, with each chain's length and inversion |
| `tests/reset_x/run.sh` | `make reset-x` | four-state RTL simulation in Icarus: no control output or listed control register unknown after reset |
| `scripts/check_clock_tree.tcl` | `make check-clocks` | cw_clk and st_clk skew (80 ps) and insertion (350 ps) over registers and SRAM clock pins, in func, shift and capture, at SS and FF |
| `scripts/check_floorplan.tcl` | `make checks` | L outline and notch, utilization over the L, pins, macros, keep-outs, scan flops and chains, SLVT share, routing layers, supplies |
| `scripts/check_vt_share.py` | `make checks` | SLVT share of the synthesized cells (35%) |
| `scripts/check_constraints.tcl` | `make check-constraints` | every endpoint constrained, every exception matched |

Each of them has been seen to fail on a bad input (runs/README.rst says how).
The stages, the sign-off run and these checks have been run one by one on
route-2; `make signoff` as one command from a clean checkout has not been run
yet, nor has `make views` on the routed block.
The block has one level, so its flat timing is the sign-off command's own
timing; no separate flat timing run exists.

Other targets:

| target | result |
|---|---|
| `make synth` | synthesized netlist in `build/flow/results/asap7/anhinga_dsm/base/` |
| `make floorplan` | L outline, macros, pins, power grid, scan flop swap |
| `make place` | global placement with scan stitching, repair, detailed placement |
| `make cts` | clock trees, functional repair, then shift and capture repair |
| `make route` | global and detailed routing, fill |
| `make final` | final database, netlist and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC |
| `make sources` | the power feed points of the sign-off configuration |
| `make picture`, `make route-picture` | placed and routed layout pictures in `runs/` |
| `bash tests/clock_ctrl/run.sh` | clock controller simulation: two full-rate pulses per capture |
| `bash tests/record_fifo/run.sh` | record FIFO across two clocks, resets in mid-traffic |
| `bash tests/time_unit/run.sh` | time unit loads, tolerance, guard order and snapshots |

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
