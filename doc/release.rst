Anhinga-DSM releases
====================

Release 1.3
-----------

Release 1.3 is signed off. Its design files are those of commit 98cc558;
the commits after it change only documents and ``runs/`` records. It
repairs three faults of the RTL and one of the constraints that release 1.2
had shipped, takes the lock's reference model and testbench, which express
the repaired header rule, and mends the clock tree stage where the L's notch
had stranded two branch buffers. Run release-9, ``make signoff
NUM_CORES=8`` from a clean clone of 58828a3 with an empty build folder, built
it as one command to ``SIGNOFF PASS anhinga_dsm: 30 passed``, every own
check and every view read back, status 0, and its ``--release`` sign-off
run ended ``SIGNOFF PASS anhinga_dsm: 30 passed`` with the release bars and
the record (*The release run, release-9*, below). Run release-8, the first
layout of these design files, went on from the ECO stages at 2a5f53e and
again at 98cc558 while its ECO settings were written (*The first layout,
release-8*, below).

What changed
~~~~~~~~~~~~

- RTL (specification, *Frame walk* and *Statistics engine*; runs/README.rst,
  *Lane, engine and scan_en repairs after release 1.2*): a locked channel
  follows every codeword's pointer and takes the pointer's frame start when
  its walk has lost step, counting one sync loss; the hunt takes a plain
  header whose HCS checks when it begins in the last one to five bytes of an
  errored codeword; a command that may issue waits at most three slots
  (6 st_clk cycles) more than with no records, whatever the record load.
  Each repair came with a test of the project's own that failed on the RTL
  of 92c7442.
- Constraints (interface description, port timing; specification, *Clock
  control and test*): ``scan_en`` is timed on scan_clk with its 5 ns budget
  in shift and capture, with a buffer tree of its own built in the shift
  repair, and shift holds each controller mux's gated fast clock input at 0
  by case analysis.
- Lock: ``model/anhinga_model.sv`` and ``tb/anhinga_dsm_tb.sv`` are the
  lock's, which record a probe whose plain header begins in the last one to
  five bytes of an errored or unannounced codeword; ``signoff/pending`` has
  no row.
- Clock trees (specification, *Clock trees*): a branch buffer that stands
  more than 40 um from the centre of its loads, and farther than half its
  driver's distance to that centre, moves halfway between its driver and
  the centre, on the builder's tree and again after the gates are placed.
- ECO (``flow/config.mk``, ECO section with its own stamp): the settings of
  release 1.2's netlist moved to ``flow/eco_release_1_2.mk``, which runs at
  92c7442 and which no stage reads; ``ECO_HOLD_PINS`` names three SI pins
  of this netlist for the shift session, and ``ECO_SPLIT_DRIVERS`` takes
  clock gates and names one.

Why
~~~

Release 1.2's lane ignored the pointer field while locked, so a walk out of
step lost up to 64 KB of its channel, and its hunt refused a header that
straddled an errored codeword although its HCS checked; its engine gave a
readout, and every command behind it, a slot only when no record waited.
``scan_en`` was timed in no mode. The locked files recorded no probe behind
a straddling header until the lock took the rule. Laid out once with the
repairs (release-7), the cw_clk tree grew to 78.2 ps of skew and 349.2 ps
of insertion in shift at SS, 0.8 ps inside the 350 ps limit: two level-6
branch buffers, whose H-tree points fell in the notch of the L, stood on the
notch's edge, 75.8 and 110 um from their farthest loads.

The release run, release-9
~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clean clone of 58828a3 (design files of 98cc558; the later commits change only the
views' SDC check, documents and records) with an empty build folder
and 8 threads, ``make signoff NUM_CORES=8`` ran as one command, with no
stop: synthesis to GDS with the ECO stages (detailed routing 47.3 minutes,
ECO routing in two passes), the sign-off run, which ended ``SIGNOFF PASS
anhinga_dsm: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
with lock and record included, every own check, and the views, each read
back by another tool, the SDC of each mode and the port timing of the
timing models included. It ended with status 0 after 225.6 minutes
(runs/release-9_stage_times.txt). ``signoff run signoff/anhinga_dsm.toml
--release --out build/signoff/release -j 8`` on the same build, started
once the make's sign-off report existed and run beside the own checks and
views, ended ``SIGNOFF PASS anhinga_dsm: 30 passed`` in 53.8 minutes
(runs/release-9_signoff.txt).

Release-9's final netlist, DEF and chain list equal release-8's byte for
byte; its GDS differs from release-8's in 848 bytes, all in the date fields
of the library and structure headers. Its sign-off figures equal
release-8's (runs/release-9_figures.json), and its clock tree check,
floorplan check, hold buffer, scan wire, port arrival, power breakdown,
view and tree gate records equal release-8's line for line apart from
their headings and paths.

The first layout, release-8
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clean clone of 47af0bd beside the lock folder, with an empty build
folder and 8 threads, ``make signoff NUM_CORES=8`` ran synthesis to
detailed routing (47.1 minutes of it) as one command. It was stopped twice
at the ECO stages, and each time the clone moved to a commit that changes
only the ECO settings and script, and ``make signoff`` went on from the ECO
stages, whose stamps alone had changed (runs/README.rst, *release-8*):

- at 2a5f53e, which names two chain links of bank 0 of the bins in
  ``ECO_HOLD_PINS``: they read +0.5 and +0.7 ps of hold at FF in shift on
  the routed database, and the shift ECO session repairs nothing but the
  named pins. Its sign-off ended ``SIGNOFF FAIL``, 29 passed, failed only
  clocks: 61.1 ps of clock slew at TT at three registers of one gate copy,
  against 60 ps.
- at 98cc558, which splits that gate in the ECO. Its sign-off ended
  ``SIGNOFF FAIL anhinga_dsm (not signed off): 29 passed; failed: record``,
  with one figure off the record, 118,738 excepted endpoints against
  118,730: the new gate and the hold buffers before SI pins add excepted
  endpoints. Every measured check passed: slack 63 of 63, clocks 24 of 24
  (clock slew 45.2 ps at TT), crossings 19 of 19, gatesim 24 of 24, bench
  18 of 18, coverage, mutants, routing, drc, lvs, equiv, rtl, ir and power.

``signoff run --record`` on the same build wrote ``runs/signoff.csv`` with
these figures; its own verdict was ``SIGNOFF FAIL``, because its routing
rules check was killed for memory (openroad exit -9) beside the views and
the ``--release`` run. ``signoff run signoff/anhinga_dsm.toml --release``,
started five minutes after it on the same build, ended ``SIGNOFF PASS
anhinga_dsm: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
in 66.7 minutes, with routing 6 of 6 and the record 18 of 18
(runs/release-8_signoff.txt). Every own check passed. ``make views`` wrote
every view; its GDS, LEF, netlist, SPEF and func SDC checks passed, and it
stopped at the SDC check of shift, which failed on OpenSTA's two STA-1551
warnings for the maximum delays on the controller muxes' select pins.
``make signoff`` ended with status 2. The views' SDC check now excuses that
warning on the four select pins only, and only when a timed path ends at
the pin, whose slack the view must then match (030b2b7; a bound to another
mux pin fails it, runs/release-8_sdc_check_1551.txt). ``make views`` on the
same build at 030b2b7 read back the SDC of each mode and the port timing of
the timing models, status 0 (runs/release-8_views.txt,
runs/release-8_view_ports.md).

Figures
~~~~~~~

``make release-table TABLE_BEFORE=release-6 TABLE_BEFORE_HOLD=release-6
TABLE_AFTER=release-9`` writes the comparison with release 1.2
(runs/release-9_against_release-6.txt; release-8's,
runs/release-8_against_release-6.txt, differs only in the make's time): setup +34.1 ps at SS (+18.3), hold
+2.2 ps at FF in every mode (+4.0), 87.41 mW at the workload (86.80),
19,736 um2 of cells (19,655), 128,804 cells (127,272), 9,977 hold buffers
(10,082) and the six that ``ECO_HOLD_PINS`` names, 3,506 before scan inputs
(3,558), clock pin slew 45.2 ps at TT (52.5), IR drop 0.79% (0.84%). The
routed trees at SS: cw_clk 314.0 ps in func and 336.9 ps in shift, skew
64.9 ps (release-6: 298.5, 320.2, 51.6); st_clk 321.1 ps in func and
343.1 ps in shift, skew 62.1 ps (335.6, 329.1, 71.1).

Open items of 1.3
~~~~~~~~~~~~~~~~~

``signoff/pending`` has no row. Open: the hold margin (+2.2 ps at FF); host input
hold +8.5 ps at FF against the 25 ps aim (``make tree-gate
GATE_STAGE=6_final``, runs/release-9_tree_gate.txt: the st_clk reference
register's clock 5.8 ps earlier with the st root moved, and a data path
17 ps shorter than release-6's; host output setup +60.8 ps meets its aim); cw_clk and st_clk over the 330 ps aim in shift
(336.9 and 343.1 ps; the st_clk root's place weighs func only); the items of 1.2 that the README still lists.

Release 1.2
-----------

Release 1.2 (commit 097ba7e, tag v1.2) is signed off. Its design files are
those of commit 92c7442, whose flow is dcb8f74's with the record renewed;
later commits up to the tag change only documents and ``runs/`` records. The
flow recovers most of release 1.1's hold buffers where they arise, at the
clock tree stage, and moves the st_clk root toward its port. The RTL, the
placement, the pins, the outline, the macros, the clock gates, the 16 chains
with their domains, the constraints and every limit are those of 1.1;
release-5's placed DEF is byte for byte release-4's. Run release-6, ``make
signoff NUM_CORES=8`` from a clean clone of 92c7442, ended ``SIGNOFF PASS
anhinga_dsm: 30 passed`` with lock and record, and ``signoff run --release``
on its build ended ``SIGNOFF PASS anhinga_dsm: 30 passed`` (*The release run,
release-6*, below). Release-5, the first clean-clone run of dcb8f74, had
failed only the record, because ``runs/signoff.csv`` still held release 1.1's
figures.

Why
~~~

Release-4 signed off with 20,910 hold buffers, twice release 1.0.1's 9,184,
and 11,929 of them sat before scan inputs (runs/release-4_hold_buffers.txt).
Every one of those repairs shift hold on a chain link. The chains are
stitched in 5.4 um bands of location at placement, before the trees exist,
and the tree stage then hangs chain neighbours on leaves up to 70 ps apart.
The trial runs found a second cause: the test mode repairs at the tree stage
estimated clock wires with the platform's default resistance, 2.7 times the
M5 value that the tree stage and its hold margin rest on, so they saw more
skew between leaves than sign-off does and buffered links that were met.
st_clk reached 348.6 ps at SS in func and capture, 1.4 ps inside its 350 ps
limit, because its tree starts at the centre of its registers, 144 um from
the port, and its latest sinks sit in the corner nearest the port.

What changed
~~~~~~~~~~~~

Only the clock tree stage changed (specification, *Clock trees*):

- Chain order (``flow/scan_order.tcl``). With the trees built and before any
  hold repair, each chain link's hold slack at FF is read with ``scan_en``
  at 1, and the band order changes only at links below the hold margin:
  neighbours swapped, a run reversed or a flop moved by at most eight
  positions. Each chain keeps its flops, ends and ports. On release 1.1's
  placement the failing links fell from 6,710 to 1,719 and the repair delay
  that they need from 33,226 to 4,955 ps, while the scan wire fell 1.3%.
  The new order is written to the chain list that the scan shift simulation,
  the chain check and the integration notes read.
- Mode repairs (``flow/mode_repair.tcl``) estimate clock wires on M5, as the
  tree stage does. The shift repair at the tree stage added 8 buffers
  instead of 4,567.
- st_clk root (``flow/clock_root.tcl``). The st controller and the root
  buffer are tried at 0 to 0.7 of the way from the centre of the st
  registers toward the st_clk port, and the place with the earliest latest
  sink is kept among those that spend at most 23 ps of host input setup or
  output hold and keep the skew within 75 ps at SS. Every place from 0.3 of
  the way on exceeded the skew bound, so the root moved 0.2 of the way,
  23 um toward the port.
- The hold repair margin stays at 10 ps, now on a measured basis: from the
  tree stage's estimate to sign-off at FF, 0.1% of release-4's endpoints
  below 30 ps lost 10.4 ps or more, with scan links and register D pins
  alike (runs/release-4_hold_drift.txt, ``make hold-drift``).
- New measures: ``make tree-gate``, ``make scan-wire``, ``make hold-drift``,
  and ``make hold-report`` and ``make port-arrival`` for a tree-stage
  database.

The design review's R19 to R21 (doc/design_review.rst) shaped these
changes: no SI exception was added (R19), the root's place is judged with
the host port slacks (R20), and the chain order changes the band order only
where a link fails (R21).

The tree-stage trials
~~~~~~~~~~~~~~~~~~~~~

Each trial restarted from release-4's placed database and was judged at
``4_3_cts_capture`` on placement parasitics with M5 clock wires
(runs/README.rst, tree-13 to tree-16; runs/tree-13_trials.txt):

===============================  ===============  ===============  ===============  ===============
At the tree stage                release-4        tree-13          tree-15          tree-16
===============================  ===============  ===============  ===============  ===============
what changed                     none             chain order      tree-13, M5 in   tree-15, root
                                                                   mode repairs,    0.2 of the way
                                                                   root 0.5 of
                                                                   the way
hold buffers                     20,298           15,050           8,429            8,360
of them before scan inputs       11,595           5,518            2,451            2,446
st_clk latest, func / shift      359.1 / 320.9    359.2 / 320.9    331.8 / 331.0    345.7 / 339.6
st_clk skew, SS / FF             69.1 / 63.3      69.1 / 63.3      79.0 / 72.9      70.7 / 64.8
cw_clk latest, func / shift      315.7 / 345.2    315.7 / 345.2    315.7 / 344.5    315.7 / 345.5
scan wire (um)                   69,894           68,788           68,953           69,001
power estimate (mW)              87.09            not run          86.86            86.87
===============================  ===============  ===============  ===============  ===============

tree-15's root took 27 ps off the latest st_clk sink, but the bins banks
near the new root became the earliest sinks and the skew reached 79.0 ps, so
tree-16 bounds the skew. Release 1.2 is tree-16.

The release run, release-5
~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clean clone of dcb8f74 beside the lock folder, with an empty build
folder and 8 threads, ``make signoff NUM_CORES=8`` ran as one command:
synthesis to GDS with the ECO stages in 166.9 minutes (58.8 of them in
detailed routing, and two passes of ECO routing, whose first left 15 markers
against held nets and whose second left none), then the sign-off run, which
ended ``SIGNOFF FAIL anhinga_dsm (not signed off): 29 passed; failed:
record`` in 68.8 minutes (runs/release-5_signoff.txt). Every measured item
passed: slack 63 of 63, clocks, routing, drc, lvs, ir, gatesim 24 of 24,
equiv, rtl, mutants, coverage and the goals. The record failed on
``cell_area_um2: 19655, recorded as 20444 (within 409)``. The ``--release``
run was stopped, since it compares with the same record, and sign-off
refuses ``--release`` and ``--record`` in one run. A sign-off run of its own
with ``--record`` on the same build then ended ``SIGNOFF PASS anhinga_dsm:
29 passed`` (record not applicable) and wrote ``runs/signoff.csv`` with
release-5's figures (runs/release-5_record_signoff.txt). Every own check
passed: the four-state reset simulation, the unit tests, the scan shift
cases, the scan shift through all 16 chains of the final netlist with the
new chain list, the constraint check, the floorplan and chain check (50.5%
at the floorplan, 52.6% over the L after placement; every chain balanced),
the clock tree check in every mode at SS and FF, the shift exclusion check
(25,025 D pins), both clock controller simulations and the exceptions
tables. ``make views`` wrote every view and read each back, with the SDC
check of each mode and the port comparison of the timing models passing
(runs/release-5_views.txt, runs/release-5_view_ports.md). The command ended
with status 2, from the sign-off run's FAIL alone, after 311.9 minutes
(runs/release-5_stage_times.txt).

The release run, release-6
~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clean clone of 92c7442 beside the lock folder, with an empty build
folder and 8 threads, ``make signoff NUM_CORES=8`` ran as one command and
ended with status 0 after 255.0 minutes (runs/release-6_stage_times.txt):
synthesis to GDS with the ECO stages in 150.8 minutes (52.4 of them in
detailed routing), the sign-off run in 53.3 minutes, then the own checks and
the views. The sign-off run ended ``SIGNOFF PASS anhinga_dsm: 30 passed;
not applicable: frozen, antenna, rebuilt, levels``, with lock and record
passing (runs/release-6_signoff.txt). ``signoff run
signoff/anhinga_dsm.toml --release --out build/signoff/release -j 8``,
started on the same build when the own checks started, ended ``SIGNOFF PASS
anhinga_dsm: 30 passed`` in 53.2 minutes with the release bars applied
(runs/release-6_release_signoff.txt). Every own check passed and every view
was read back (runs/release-6_views.txt, runs/release-6_view_ports.md).

Release-6 repeated release-5's layout. The ECO routing stage again needed
two passes (15 markers against 9 held nets after the first, none after the
second; runs/release-6_route_check.txt), and every sign-off figure equals
release-5's: power 86.798 mW, cell area 19,655 um2, setup +18.3 ps at SS,
hold +4.0 ps at FF, 830,704 um of wire, 127,272 cells. The clock tree check,
the floorplan check, the views' port comparison, the hold buffer count
(10,082) and the scan wire (68,999 um) read the same line for line. The
figures below are therefore release-6's as well as release-5's.

Figures
~~~~~~~

=================================  ===========================  =====================================
Target                             Specification or aim         release-6 (release-4)
=================================  ===========================  =====================================
power, workload, func, TT          at most 90 mW                86.80 mW (87.00)
setup, every mode and corner       at least 0; +25 ps aimed     +18.3 ps at SS (+31.4)
hold, every mode and corner        at least 0                   +4.0 ps at FF (+1.2); shift +5.3 (+5.6)
clock pin slew, TT                 60 ps                        52.5 ps (53.7)
static IR drop                     3%                           0.84% (0.83%)
cell area                          below release-4's (aim)      19,655 um2 (20,444)
cells placed and routed            none set                     127,272 (138,092)
hold buffers                       at most 12,000 (aim)         10,082 (20,910)
of them before scan inputs         at most 3,000 (aim)          3,558 (11,929)
scan wire, QN to SI                at most 5% over release-4    68,999 um (69,893), -1.3%
wire length                        none set                     8.307e5 um (8.401e5)
mutants, all / control             85% / 70%                    28 of 30 / 19 of 20
=================================  ===========================  =====================================

The routed trees at SS (clock tree check with the sign-off parasitics,
latest sink and skew in ps):

===================  ============  ============
figure               release-4     release-6
===================  ============  ============
cw_clk, func, SS     297.4 / 50.3  298.5 / 51.6
cw_clk, shift, SS    319.7 / 50.3  320.2 / 51.6
st_clk, func, SS     348.6 / 70.5  335.6 / 71.1
st_clk, shift, SS    304.9 / 70.5  329.1 / 71.1
===================  ============  ============

Capture reads as func. At FF the skew is at most 69.2 ps (st_clk).

Against release-4
~~~~~~~~~~~~~~~~~

``make release-table TABLE_BEFORE=release-4 TABLE_BEFORE_HOLD=release-4
TABLE_AFTER=release-6`` writes this table from the runs' records
(runs/release-6_against_release-4.txt, of which this is a copy). The table
of release-5 (runs/release-5_against_release-4.txt) differs only in the
``make signoff`` time, 311.9 minutes, which included tree trials, CI runs
and the record run beside it::

    Generated by scripts/release_table.py from runs/release-4_* and runs/release-6_*; do not edit.

    Power at the workload, func, TT (mW):

    ================================  =========  =========
    figure                            release-4  release-6
    ================================  =========  =========
    clock network                     13.69      13.66
    registers                         14.65      14.66
    combinational                     7.56       7.37
    macro Liberty                     21.56      21.56
    macro fixed                       28.00      28.00
    leakage                           1.54       1.54
    total                             87.00      86.80
    unit: lane 0                      5.67       5.64
    unit: lane 1                      5.63       5.61
    unit: lane 2                      5.39       5.35
    unit: lane 3                      5.36       5.33
    unit: record_fifo 0               1.18       1.17
    unit: record_fifo 1               1.20       1.20
    unit: record_fifo 2               0.93       0.93
    unit: record_fifo 3               0.98       0.98
    unit: lane counters (count_sync)  2.07       2.06
    unit: stat_engine with banks      56.82      56.78
    unit: packet_engine               0.57       0.57
    unit: time unit, link, import     0.84       0.83
    unit: cfg_sync                    0.09       0.09
    unit: clock controllers           0.02       0.02
    unit: top glue                    0.25       0.25
    ================================  =========  =========

    Size, slack and run time:

    =============================  =========  =========
    figure                         release-4  release-6
    =============================  =========  =========
    cells at synthesis             119,039    119,039
    cells placed and routed        138,092    127,272
    standard cell area (um2)       20,444.2   19,655.0
    utilization over the L (%)     53.9       52.6
    hold buffers                   20,910     10,082
    worst setup, func, SS (ps)     31.4       18.3
    worst setup, func, FF (ps)     189.0      199.4
    worst hold, func, FF (ps)      1.2        4.0
    worst hold, func, SS (ps)      22.5       20.9
    worst setup, shift, SS (ps)    664.3      683.5
    worst setup, shift, FF (ps)    817.2      831.6
    worst hold, shift, FF (ps)     5.6        5.3
    worst hold, shift, SS (ps)     22.5       20.9
    worst setup, capture, SS (ps)  31.4       18.3
    worst setup, capture, FF (ps)  189.0      199.4
    worst hold, capture, FF (ps)   1.2        4.0
    worst hold, capture, SS (ps)   22.5       20.9
    make signoff (minutes)         236.1      255.0
    =============================  =========  =========

    Clock trees, latest sink and skew (ps):

    ===================  ============  ============
    figure               release-4     release-6
    ===================  ============  ============
    cw_clk, func, SS     297.4 / 50.3  298.5 / 51.6
    cw_clk, func, FF     200.9 / 41.8  201.6 / 43.1
    cw_clk, shift, SS    319.7 / 50.3  320.2 / 51.6
    cw_clk, shift, FF    220.8 / 41.8  220.9 / 43.1
    cw_clk, capture, SS  297.4 / 50.3  298.5 / 51.6
    cw_clk, capture, FF  200.9 / 41.8  201.6 / 43.1
    st_clk, func, SS     348.6 / 70.5  335.6 / 71.1
    st_clk, func, FF     256.5 / 68.7  244.0 / 69.2
    st_clk, shift, SS    304.9 / 70.5  329.1 / 71.1
    st_clk, shift, FF    226.4 / 68.7  237.9 / 69.2
    st_clk, capture, SS  348.6 / 70.5  335.6 / 71.1
    st_clk, capture, FF  256.5 / 68.7  244.0 / 69.2
    ===================  ============  ============

    Hold buffers by stage and load:

    ===================================  =========  =========
    figure                               release-4  release-6
    ===================================  =========  =========
    4_1_cts, before scan inputs          7,551      2,438
    4_1_cts, other loads                 5,434      5,912
    4_2_cts_shift, before scan inputs    3,953      8
    4_2_cts_shift, other loads           1,323      0
    4_3_cts_capture, before scan inputs  91         0
    4_3_cts_capture, other loads         1,946      2
    4_4_grt_shift, before scan inputs    217        723
    4_4_grt_shift, other loads           24         102
    4_5_grt_capture, before scan inputs  11         59
    4_5_grt_capture, other loads         4          88
    5_1_grt, before scan inputs          102        319
    5_1_grt, other loads                 248        408
    5_4_eco_shift, before scan inputs    3          7
    5_4_eco_shift, other loads           2          6
    5_5_eco_capture, before scan inputs  1          3
    5_5_eco_capture, other loads         0          5
    5_6_eco_func, before scan inputs     0          1
    5_6_eco_func, other loads            0          1
    all stages, before scan inputs       11,929     3,558
    ===================================  =========  =========

    Port registers against the reference register, mean / earliest / latest (ps):

    ==========  ===================  ===================
    figure      release-4            release-6
    ==========  ===================  ===================
    cw_clk, SS  -8.1 / -16.5 / 11.3  -8.2 / -16.4 / 10.3
    cw_clk, FF  -5.0 / -13.4 / 10.7  -5.0 / -13.2 / 9.9
    st_clk, SS  21.6 / -19.0 / 33.1  23.3 / -21.5 / 34.1
    st_clk, FF  20.9 / -19.2 / 32.8  22.3 / -21.5 / 33.7
    ==========  ===================  ===================

    Scan chains:

    ========================  =========  =========
    figure                    release-4  release-6
    ========================  =========  =========
    scan wire, QN to SI (um)  69,893     68,999
    ========================  =========  =========

Open items of 1.2
~~~~~~~~~~~~~~~~~

``signoff/pending`` has no row for release 1.2. These aims of 1.2 were
missed, each after the attempts recorded:

- Setup +18.3 ps at SS against the +25 ps aim (release-4 +31.4 ps). The
  worst path runs from the PHY input ``phy1_tid[0]`` to lane 1's
  ``pointer_left_read[6]``. The func repair on global routing parasitics
  (``5_1_grt``) put a hold buffer, ``hold24855``, on that port ahead of its
  input buffer, so the long path to this register carries 42.8 ps of hold
  delay ahead of its input buffer; release-4's worst path to the same
  register had +45.3 ps. One attempt is left to make: a hold repair that
  delays only the short branch of a port's fanout.
- Hold buffers before scan inputs: 3,558 against the 3,000 aim (10,082 in
  all, within 12,000). The tree stage left 2,446; the repairs on global
  routing parasitics added 1,101 (723 in shift, 59 in capture, 319 in
  func), because the chain order stops at the 10 ps margin and global
  routing reads many of those links a few ps lower. The next attempt orders
  the chains to the margin plus the scan links' drift from the tree stage
  to global routing, measured as ``make hold-drift`` measures the drift to
  sign-off.
- The 330 ps insertion aim: st_clk reaches 335.6 ps at SS in func and
  capture (release-4: 348.6 ps) and 329.1 ps in shift. Three attempts aimed
  at its cause, the root's place, are recorded: at 0.5 of the way to the
  port the tree stage read 327.8 ps but 79.0 ps of skew (tree-15); with a
  75 ps skew bound the root stays 0.2 of the way (tree-16, released flow);
  with the early branches delayed at 0.5 of the way the skew bound holds,
  but the host input setup falls 23.8 ps, over R20's 23 ps allowance
  (tree-17). The aim and the host port budget pull the packet engine in
  opposite directions, and only a tree that is faster as a whole meets both.
- cw_clk not later than release-4's: 298.5 ps in func and 320.2 ps in shift
  at SS, 1.1 and 0.5 ps later. The cw_clk tree is the same at the tree stage
  (315.7 ps on the estimate in both runs); the difference comes from
  detailed routing, which does not repeat between runs (release-3 and
  release-4 differed by tenths of a ps with the same inputs).
- Host port slacks of at least +25 ps (``make tree-gate GATE_STAGE=6_final``
  with the sign-off parasitics): input setup +38.3 ps and output setup
  +34.3 ps at SS and output hold +58.7 ps at FF meet it; input hold at FF
  reads +20.9 ps (release-4: +27.9 ps the same way), since st_clk's port
  registers sit 1.7 ps later against the reference and nothing in the flow
  aims host input hold above its 10 ps margin.
- Port delays at the tree stage: the flow's tree stage and the root
  candidates of ``flow/clock_root.tcl`` read the SDC before estimating the
  parasitics, and the SDC sets the port delays from the clock arrivals it
  finds when it is read. The root's choice therefore compared host port
  slacks on delays without wires. After routing the move spent none of the
  budget (st_clk's port registers 23.3 ps after the reference at SS,
  release-4 21.6 ps), but the next root trial should estimate first.
- As in 1.1: the ECO routing session holds other wires as special wiring
  (release-5 needed its second pass for 15 markers); detailed routing does
  not repeat between runs; a netlist-only user of the flow's SDC sees port
  delays up to 0.7 ps off; the mutant survivors; the timing models compared
  only at 5 fF.

Release 1.1
-----------

Release 1.1 is commit 3945ec0 (tag v1.1). It gates the clocks of the
register groups that are idle in most cycles, so that the sign-off power at
the workload meets the specification's 90 mW goal: release-4, its release
run, measures 87.00 mW against release 1.0.1's 103.73 mW. Everything else of
1.0.1 stays: the function at the ports, the pins, the outline, the macro
placement, the 16 scan chains, the three modes' constraints and every limit.
Both sign-off runs of release-4 ended SIGNOFF PASS (*The release run,
release-4*, below).

Why
~~~

Release-2's final database measures 103.73 mW at TT with the workload's
activity (runs/power_breakdown.rst). The macros' fixed figures are 28 mW and
their Liberty clock-pin power 21.6 mW. Of the remaining 54.2 mW, the 25,044
flops take 31.2 mW and the clock network 13.5 mW, and a flop that never
changes still takes 1.26 uW for its clock pin. The record FIFO storage (5,952
flops, 10.9 mW with its share of the tree) and the lane context banks (5,700
flops, 10.2 mW) load in under 1% of cycles, and the statistics banks' write
and readout registers and the packet engine's answer entries add about
3.7 mW.

What changed
~~~~~~~~~~~~

- RTL: 181 ``clock_gate`` cells over 15,391 of the 25,035 flops
  (specification, *Clock gating*). The wrapper's ICG is now the SLVT cell
  (design review R17). A register whose load condition is its gate's enable
  loses its hold mux, so synthesis gives 119,049 cells and 28,891 um2
  against 131,005 cells and 29,963 um2.
- Constraints: the shift constraints pass over cells with SE but no D or SI
  (R18). On gate-1's placed database, release 1.0.1's shift constraints stop
  with ``get_property  is not an object`` at the first gate, and the new ones
  read and cut the D pins of 25,025 scan flops
  (runs/gate-1_shift_constraints.txt). On gate-4's routed layout the shift
  exclusion check passes (25,025 D pins) and sign-off times shift at every
  corner.
- Tests: the port lane unit test has a directed case for the pointer and
  byte bank fields on the second beat after an idle cycle, which the new
  control survivor (below) fails with 15 errors. The reset and unit
  simulations model the SLVT gate.
- Flow: the clock tree stage rebuilds each gate in the places of leaf
  buffers (*Layout of the gated design*, below). The ECO stage routes its
  repairs (``ECO_ROUTE`` = 1, with F26's fix of the ECO session's
  extraction), and the ECO routing stage checks its own result with the
  router's rule checker and routes again the held nets that a marker names
  (``ECO_REROUTE_NETS``, ``ECO_RECHECK_PASSES``). The views' SDC check
  evaluates the flow's constraints in openroad on the routed database, as
  the flow does.

Verification on the gated RTL (``signoff run --only
lock,design,bench,coverage,mutants,faults`` on commit e6757f8): the locked testbench passes 18 of 18 items, 0 records lost at
0.311 records per st_clk cycle; coverage 99.6% of lines and 99.0% of
branches; mutants 28 of 30 and control 19 of 20; the three fault patches are
seen. The survivors are ``in_tkeep[5]`` and the FIFO acknowledge
synchronizer as in 1.0.1, and a new control survivor: the first-beat
condition of context 0's pointer and byte fields inverted. The locked
testbench never leaves an idle cycle after a codeword's first beat, so the
same-channel bypass hides it; the port lane unit test kills it. The four-state
reset simulation (2,512 checks), the unit tests, the clock controller
simulation (606 checks) and the scan shift cases pass. The bench's R15 and
R16 failing cases were each seen to fail it: without the drain term 10 of 12
runs fail, and a walk bank enable of ``walk_channel`` alone fails 9 of the
bench's 18 items.

Layout of the gated design
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage rebuilds each clock gate in the places of leaf buffers, with
at most 16 registers on each ICGx5 copy, copies of a parent buffer where its
pin count grew, and BUFx12f on leaves of more than 20 registers
(specification, *Clock trees*; runs/README.rst, tree-3 to tree-7). The tree
holds 1,517 ICGs. At the tree stage, on the M5 clock wire estimate at SS,
cw_clk reaches 316.2 ps in func and capture and 345.7 ps in shift, and st_clk
356.8 ps in func and capture, with skew up to 70.8 ps.

Run gate-2 routed it (detailed routing 58 minutes, 0 violations), and runs
gate-3 and gate-4 restarted at the ECO stage. Gate-3's sign-off run measured
86.71 mW at the workload (clock network 13.56, registers 14.73,
combinational 7.57, macros 50.85, leakage 1.54 mW), setup +9.6 ps and hold
+4.9 ps over every mode and corner, and passed gatesim, equiv, rtl, drc,
lvs, ir, mutants and faults. It failed slew (the packet engine's answer
select, 137 loads, 334.3 ps at SS), clock pin slew at TT (up to 64.7 ps on 26
registers, against 60 ps), three end-of-line markers left by the ECO routing
session, and the power goal's pending row, which is now stale. The flow now
routes the ECO repairs (``ECO_ROUTE`` = 1), splits that select net, gives the
three clock drivers BUFx16f, and puts two hold buffers before the one scan
input that gate-4's sign-off found 4.9 ps short of hold at FF (gate-5).

Gate-4's hold, clock slew and insertion misses came from the tree, so the
tree stage changed instead of the ECO (runs/README.rst, tree-8 to tree-12):
a last trunk repeater 25 um before the st controller, full leaves that
spread over more than 35 um split in two, and parent copies halfway between
the parent and their leaves. The ECO stage no longer resizes clock drivers
or adds hold buffers by name. Run gate-6 took that tree (tree-9) to sign-off:
hold, clock slew and insertion now pass, and its only misses were 13 routing
markers of the ECO routing session against wires that it held. Gate-7 routes
the ten held nets named in them again in that session
(``ECO_REROUTE_NETS``) and ended **SIGNOFF PASS anhinga_dsm: 29 passed**
with no pending row: 87.00 mW at the workload (clock network 13.79,
registers 14.72, combinational 7.64, macros 50.85, leakage 1.54 mW), setup
+31.4 ps, hold +1.2 ps, clock pin slew at most 53.7 ps at TT. The routed
clock trees reach, at SS, cw_clk 297.4 ps in func and capture and 319.7 ps in
shift, st_clk 348.6 ps in func and capture and 304.9 ps in shift, skew at
most 70.5 ps; 20,910 hold buffers. The project's own checks passed on
gate-6's final database.

Gate-2 to gate-7 were scratch runs restarted at the tree and ECO stages in
one build. Release-3, ``make signoff`` from a clean clone of 1fc2080, failed
only routing on four corner spacing markers of the ECO routing session
against held nets, and release-3b, the same build restarted at ECO routing
with those nets named (fb8b774), on two new ones. Since e0b6486 the ECO
routing stage checks its own result with the router's rule checker and
routes the held nets that a marker names again, up to three passes; on
release-3's build its check found exactly both runs' markers and its third
pass left none (eco-loop-1, SIGNOFF PASS, runs/README.rst). Release-4 is the
clean-clone run of a commit with that stage.

The release run, release-4
~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clean clone of 3945ec0 beside the lock folder, with an empty build
folder and 8 threads:

1. ``make signoff NUM_CORES=8``, one command: synthesis to GDS with the ECO
   stages in 128 minutes (56 of them in detailed routing), then the sign-off
   run, which ended ``SIGNOFF PASS anhinga_dsm: 30 passed; not applicable:
   frozen, antenna, rebuilt, levels`` in 54 minutes, with lock and record
   passing. Every own check passed, and every view was written and read back
   (runs/release-4_views.txt, runs/release-4_view_ports.md). The command took
   236 minutes and ended with status 0.
2. ``signoff run signoff/anhinga_dsm.toml --release``, on the same build,
   started when the own checks did, ended ``SIGNOFF PASS anhinga_dsm: 30
   passed; not applicable: frozen, antenna, rebuilt, levels`` in 55 minutes;
   its report gives release = true, and no check was left unrun
   (runs/release-4_release_signoff.txt).

Release-4's placement is release-3's and gate-6's (the placed DEF is the
same file). Its ECO routing stage routed 93 nets in one pass, with the
sixteen held nets of ``ECO_REROUTE_NETS`` among them, and its rule check
found no marker between a routed and a held net. runs/README.rst has the
run's record, and runs/release-4_figures.json every figure of the sign-off
run.

Figures
~~~~~~~

=================================  ===========================  =====================================
Target                             Specification                release-4
=================================  ===========================  =====================================
power, workload, func, TT          at most 90 mW                87.00 mW
setup, every mode and corner       at least 0                   +31.4 ps (func and capture, SS)
hold, every mode and corner        at least 0                   +1.2 ps (func and capture, FF);
                                                                shift +5.6 ps (FF)
clock pin slew, TT                 60 ps                        53.7 ps
cw_clk skew / insertion, SS        80 ps / 350 ps (330 aimed)   50.3 / 297.4 ps; 319.7 ps in shift
st_clk skew / insertion, SS        80 ps / 350 ps (330 aimed)   70.5 / 348.6 ps; 304.9 ps in shift
static IR drop, VDD / VSS          3%                           0.83% / 0.83%
die area                           at most 78,546 um2           78,546 um2 (S = 280.26 um)
cells                              about 130,000                119,039 synthesized, 138,092 routed
cell area                          none set                     20,444 um2
utilization over the L             sized at 52%                 50.5% at the floorplan, 53.9% placed
wire length                        none set                     8.4011e5 um
hold buffers                       none set                     20,910
records per st_clk cycle           at least 0.30                0.311, none lost
coverage, lines / branches         90%                          99.6% / 99.0%
mutants, all / control             85% / 70%                    28 of 30 / 19 of 20
=================================  ===========================  =====================================

Against release-2
~~~~~~~~~~~~~~~~~

``make release-table TABLE_AFTER=release-4`` writes this table from the
runs' records (runs/release-4_against_release-2.txt, of which this is a
copy). Power groups and units come from ``make power-breakdown`` on each
release run's final database, clock figures from the clock tree check with
the sign-off parasitics, and release-2's hold buffers from route-4, whose
final database it rebuilt byte for byte::

    Generated by scripts/release_table.py from runs/release-2_* and runs/release-4_*; do not edit.

    Power at the workload, func, TT (mW):

    ================================  =========  =========
    figure                            release-2  release-4
    ================================  =========  =========
    clock network                     13.54      13.69
    registers                         31.24      14.65
    combinational                     7.92       7.56
    macro Liberty                     21.56      21.56
    macro fixed                       28.00      28.00
    leakage                           1.47       1.54
    total                             103.73     87.00
    unit: lane 0                      7.08       5.67
    unit: lane 1                      7.01       5.63
    unit: lane 2                      6.93       5.39
    unit: lane 3                      6.91       5.36
    unit: record_fifo 0               3.05       1.18
    unit: record_fifo 1               3.10       1.20
    unit: record_fifo 2               3.06       0.93
    unit: record_fifo 3               2.99       0.98
    unit: lane counters (count_sync)  1.88       2.07
    unit: stat_engine with banks      58.86      56.82
    unit: packet_engine               1.66       0.57
    unit: time unit, link, import     0.72       0.84
    unit: cfg_sync                    0.20       0.09
    unit: clock controllers           0.03       0.02
    unit: top glue                    0.23       0.25
    ================================  =========  =========

    Size, slack and run time:

    =============================  =========  =========
    figure                         release-2  release-4
    =============================  =========  =========
    cells at synthesis             130,995    119,039
    cells placed and routed        135,917    138,092
    standard cell area (um2)       20,116.1   20,444.2
    utilization over the L (%)     53.4       53.9
    hold buffers                   9,184      20,910
    worst setup, func, SS (ps)     41.3       31.4
    worst hold, func, FF (ps)      4.9        1.2
    worst hold, func, SS (ps)      26.0       22.5
    worst setup, shift, SS (ps)    681.6      664.3
    worst hold, shift, FF (ps)     4.9        5.6
    worst hold, shift, SS (ps)     13.9       22.5
    worst setup, capture, SS (ps)  41.3       31.4
    worst hold, capture, FF (ps)   4.9        1.2
    worst hold, capture, SS (ps)   26.0       22.5
    make signoff (minutes)         280.3      236.1
    =============================  =========  =========

    Clock trees, latest sink and skew (ps):

    ===================  ============  ============
    figure               release-2     release-4
    ===================  ============  ============
    cw_clk, func, SS     312.7 / 38.0  297.4 / 50.3
    cw_clk, func, FF     210.3 / 34.4  200.9 / 41.8
    cw_clk, shift, SS    347.2 / 38.0  319.7 / 50.3
    cw_clk, shift, FF    240.6 / 34.4  220.8 / 41.8
    cw_clk, capture, SS  312.7 / 38.0  297.4 / 50.3
    cw_clk, capture, FF  210.3 / 34.4  200.9 / 41.8
    st_clk, func, SS     336.6 / 54.3  348.6 / 70.5
    st_clk, func, FF     234.0 / 49.7  256.5 / 68.7
    st_clk, shift, SS    318.1 / 54.3  304.9 / 70.5
    st_clk, shift, FF    226.6 / 49.7  226.4 / 68.7
    st_clk, capture, SS  336.6 / 54.3  348.6 / 70.5
    st_clk, capture, FF  234.0 / 49.7  256.5 / 68.7
    ===================  ============  ============

The registers' power fell from 31.24 to 14.65 mW: each record FIFO takes 1.9
to 2.1 mW less, each lane 1.4 to 1.6 mW and the packet engine 1.1 mW. The
clock network's power is about the same (13.54 and 13.69 mW), and the lane
counters and the time unit, which have no gates, take 0.2 and 0.1 mW more.
Cells grew from 135,917 to 138,092 routed, although synthesis gives 11,956
fewer, since the hold buffers rose from 9,184 to 20,910, 11,929
of them before scan inputs (runs/release-4_hold_buffers.txt).

Open items of 1.1
~~~~~~~~~~~~~~~~~

``signoff/pending`` has no row: nothing of the sign-off is open. These items
are open outside it:

- The 330 ps insertion aim: st_clk reaches 348.6 ps in func and capture at SS,
  within the 350 ps limit by 1.4 ps. Its latest sinks are the packet engine's
  entries under the host pins in the top right corner, reached from the tree's
  root at the centre of the st_clk sinks, 144 um from the port. Stronger trunk
  or tree buffers made it later (runs/README.rst, tree-10 to tree-12). cw_clk
  meets the aim in every mode.
- Hold margin: +1.2 ps at FF in func and capture, against the flow's 10 ps
  aim; flat timing of a chip that holds the block can read hold inside it a
  few ps worse. Hold buffers rose from 9,184 to 20,910.
- The ECO routing session holds every other wire as fixed special wiring,
  against which the router applies neither the corner spacing nor the
  end-of-line rule. The stage's rule check and further passes repair what
  that leaves, but only in boxes around the routed nets (a whole-block check
  needed more than 32 GB) and only between a routed and a held signal net;
  ``ECO_REROUTE_NETS`` seeds the first pass with the sixteen held nets that
  gate-6's, release-3's and release-3b's sign-off runs named.
- Detailed routing did not repeat between two clean-clone runs at 8
  threads: release-3 and release-4 had the same placed DEF and the same
  global routing guides, and 1,415,242 and 1,415,997 vias. The ECO sessions
  then differ (one hold buffer or two in capture), and a rebuild's figures
  can differ from release-4's by tenths of a ps (release-3: setup +31.9 ps).
  The ECO routing stage's check covers the markers that this can move.
- A user who reads the flow's own SDC (not the SDC view) on the netlist
  without the routed database gets port delays up to 0.7 ps from the flow's,
  because the sign-off SDC library's clock arrival helper counts the SRAM
  macros' clock pins into st_clk's mean there.
- Mutant survivors: ``in_tkeep[5]`` in the reach term of remainder 4, which
  no contiguous tkeep reaches; a record FIFO's acknowledge synchronizer stuck
  at 1, which needs a reset below the 50 ns minimum; and among the control
  mutants, the first-beat condition of context 0's pointer and byte fields
  inverted, which the locked testbench cannot reach and the port lane unit
  test kills.
- The timing models were compared with the block only at the functional
  constraints' 5 fF output load.

Release 1.0.1
-------------

Release 1.0.1 is commit fff9fd1. It keeps the RTL, the floorplan and the
layout flow of 1.0, so its final database is release-1's byte for byte, and it
changes what a chip team receives and how the bench reads the record FIFO's
flush.

- F25, timing models: each corner has a max and a min library
  (``anhinga_dsm_SS_max.lib``, ``anhinga_dsm_SS_min.lib`` and the same at
  FF) with the block's OCV in their arcs, the longest clock-to-output paths
  in the max library and the shortest in the min library. Read them with
  ``read_liberty -max`` and ``-min``, and do not derate them again (the
  integration notes' *Hand-off views*). The port comparison of ``make views``
  now fails on any port that a model reads more than 1 ps optimistic. 1.0's
  models fail it on 13 items, with host-output hold up to 268.0 ps optimistic
  at SS; the new ones agree with the block within 0.2 ps at every PHY and host
  port. The advice to time host-output hold with the netlist is withdrawn.
- F27, bench: +test=reset_sweep sweeps each edge of cw_rst_n through the end
  of the read side's flush request in 0.25 ns steps and checks every lane's
  records exactly. The acknowledge synchronizer's survivor stays, because it
  shows only with st_rst_n held low for less than about 5 ns.
- F28: ``rtl/port_lane.sv.orig``, a superseded file, is removed.

F26's fix of the routed ECO came after 1.0.1 (commit 2004733). 1.0.1's ECO
stage swaps cells as 1.0's did, and its repair sessions still extract in the
session that they time (their databases are not used, since ``ECO_ROUTE`` is
0).

The release run, release-2
~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clean clone of fff9fd1 beside the lock folder, with an empty build
folder:

1. ``make signoff NUM_CORES=8``, one command: synthesis to GDS with the ECO
   stage in 156 minutes, then the sign-off run, which ended ``SIGNOFF PASS
   anhinga_dsm: 30 passed; not applicable: frozen, antenna, rebuilt,
   levels`` in 60 minutes, with lock and record passing. Every own check
   passed, and every view was written and read back, the port comparison of
   the new models included (runs/release-2_views.txt,
   runs/release-2_view_ports.md). The command took 280 minutes and ended
   with status 0.
2. ``signoff run signoff/anhinga_dsm.toml --release``, on the same build,
   started when the own checks did, ended ``SIGNOFF PASS anhinga_dsm: 30
   passed; not applicable: frozen, antenna, rebuilt, levels`` in 53
   minutes; its report gives release = true, and no check was left unrun
   (runs/release-2_release_signoff.txt).

The final database is release-1's byte for byte (MD5
db240e49887ca8b32f0134c570f6fe0a), and every figure of the sign-off run
equals release-1's, so the figures table under 1.0 stands for 1.0.1 and the
README's targets table was not corrected. The mutant check gives 28 of 30
and 19 of 20, as before.

Open items of 1.0.1
~~~~~~~~~~~~~~~~~~~

- F21, room at the 350 ps insertion limit, unchanged (cw_clk 347.2 ps in
  shift, st_clk 336.6 ps in func at SS); it needs a layout run from the
  floorplan.
- Hold margin: +4.9 ps at FF against the flow's 10 ps aim. Flat timing of a
  chip that holds the block can read hold inside it a few ps worse.
- Mutant survivors: ``in_tkeep[5]`` in the reach term of remainder 4, which
  no contiguous tkeep reaches; the codeword state's reset and a record
  FIFO's acknowledge synchronizer stuck at 1, which both need a reset below
  the 50 ns minimum.
- The timing models were compared with the block only at the functional
  constraints' 5 fF output load.

Release 1.0
-----------

Release 1.0 is commit e96e3b5. Every figure below comes from its release
run, release-1, made from a clean clone of that commit; runs/README.rst has
the run's record.

What 1.0 holds
~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~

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
