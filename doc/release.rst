Anhinga-DSM release 1.0
=======================

Release 1.0 is commit e96e3b5. Every figure below comes from its release
run, release-1, made from a clean clone of that commit; runs/README.rst has
the run's record.

What 1.0 holds
--------------

- The RTL frozen at commit 539c6b8: four port lanes at 1.0 GHz, the
  statistics engine with ten SRAM macros at 800 MHz, the time unit at
  204.8 MHz, the packet engine, the clock controllers and 16 scan chains,
  in the func, shift and capture modes.
- The flow that builds the block from that RTL to GDS on the L outline,
  including the ECO stage, which closes a shift hold path by swapping two
  scan_clk delay cells to SLVT (``ECO_SWAP_CELLS`` in ``flow/config.mk``).
- The sign-off configuration, the project's own checks and the hand-off
  views: GDS, abstract LEF, Liberty and SPEF at SS and FF, netlists with and
  without supplies, and one SDC for each mode.
- The specification, the interface description, the integration notes, the
  design review and the run records.

The release run
---------------

From a clean clone of e96e3b5 beside the lock folder, with an empty build
folder:

1. ``make signoff NUM_CORES=8``, one command: synthesis to GDS with the ECO
   stage in 159 minutes, then the sign-off run, which ended
   ``SIGNOFF PASS anhinga_dsm: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels`` in 58 minutes, with lock and record passing. Every own
   check passed, and every view was written and read back (runs/release-1_views.txt). The
   command took 269 minutes and ended with status 0.
2. ``signoff run signoff/anhinga_dsm.toml --release``, on the same build,
   started when the own checks did, ended
   ``SIGNOFF PASS anhinga_dsm: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels`` in 54 minutes; its report gives release = true, and no
   check was left unrun (runs/release-1_release_signoff.txt).

The final database is byte for byte route-4's after its ECO, so the path
reports, pictures and hold buffer counts recorded for route-4 describe 1.0.
The figures below match the README's targets table, which was not changed by
the run.

Figures
-------

=================================  ===========================  =====================================
Target                             Specification                release-1
=================================  ===========================  =====================================
setup, every mode and corner       at least 0                   +41.3 ps (func and capture, SS)
hold, every mode and corner        at least 0                   +4.9 ps (FF); shift at SS +13.9 ps
clock pin slew, TT                 60 ps                        58.7 ps
port register skew, SS             cw 50 ps, st 62.5 ps         11.8 ps, 15.3 ps
cw_clk skew / insertion, SS        80 ps / 350 ps               38.0 / 312.7 ps; 347.2 ps in shift
st_clk skew / insertion, SS        80 ps / 350 ps               54.3 / 336.6 ps
power, workload, TT                workload                     103.7 mW
static IR drop, VDD / VSS          3%                           0.83% / 0.86%
die area                           at most 78,546 um2           78,546 um2 (S = 280.26 um)
cells                              about 130,000                131,005 synthesized, 135,927 routed
cell area                          none set                     20,116 um2
wire length                        none set                     8.4023e5 um
records per st_clk cycle           at least 0.30                0.311, none lost
coverage, lines / branches         90%                          99.6% / 99.1%
mutants, all / control             85% / 70%                    28 of 30 / 19 of 20
=================================  ===========================  =====================================

Open items
----------

``signoff/pending`` has no row: nothing of the sign-off is open. These items
are open outside it, each with its figure, cause and the work done on it:

- F21, room at the 350 ps insertion limit: cw_clk inserts 347.2 ps in shift
  and st_clk 336.6 ps in func at SS. The cw figure is the func insertion
  plus the scan_clk trunk from the top edge to the cw mux; the st figure
  comes from a tree that reaches sinks near its root through an upper
  branch. The design review lists the proposed fixes; none was tried,
  since each needs a layout run from the floorplan. Both figures are met,
  and the flow rebuilds them exactly at a fixed thread count.
- Hold margin: the worst hold slack is +4.9 ps at FF, against the flow's
  10 ps aim. Flat timing of a chip that holds the block can read hold inside
  it a few ps worse than the block alone; time hold flat with the netlist
  and SPEF.
- F16, routed ECO: routing only the touched nets worked on one net, but on
  route-4 its GDS lacked 14 wire pieces of the database, so it is off; the
  ECO stage swaps cells and keeps every wire.
- Mutant survivors: ``in_tkeep[5]`` in the reach term of remainder 4, which
  no contiguous tkeep reaches; the codeword state's reset, which needs a
  reset shorter than the 50 ns minimum; an acknowledge synchronizer of a
  record FIFO stuck at 1, which matters only when a flush request ends
  within about 6 ns of the write side's reset, and for which no test was
  written.
- The timing models carry no on-chip variation inside the block, and each
  clock-to-output arc holds the longest path, so output hold read from them
  is optimistic.

What a chip team must know
--------------------------

- The integration notes give the outline, pins, clocks and their arrivals,
  port budgets, resets, test modes, exceptions, power and the views.
- The PHY port budgets assume the PHY's output stage sits in the notch.
  Launch and capture against the clocks' mean arrival at the port registers.
- Hold each reset low for at least 50 ns with all three clocks running.
- Time hold at the host ports with the netlist and SPEF, not the Liberty
  models.
- The SRAM figures rest on the platform's macro views, which are estimates.
- The power figure is the workload test at TT, with the SRAMs at the
  abstract model's 3 mW and 2 mW each and activity from a simulation without
  cell delays, so it is an estimate. The drop is counted from 266 feed points
  a rail where your M8 rows cross the block's M7 straps; the chip's drop down
  to those straps comes on top of the block's 3% share.
