Gate-1: clock tree trials on the gated RTL
==========================================

Run gate-1 took the gated RTL of commit e6757f8 through synthesis and
placement with the flow as released (``make place NUM_CORES=8``). Synthesis
gives 119,049 cells and 28,891 um2 (131,005 and 29,963 um2 before gating),
global placement reports 49.4% utilization, and placed setup is +37.0 ps. The
netlist holds 181 datapath clock gates above 15,391 of its 25,035 flops.

The released clock tree stage (``flow/clock_tree.tcl``) names the three
domain muxes as the only roots. The tree builder then treats every clock
gate's CLK pin as a macro sink in a tree of its own and leaves each gate's
output net unbuffered, so a payload bank gate drives 317 flops directly. The
first tree stage on gate-1 was stopped in its setup repair at -828.9 ps. The
trials below changed only the tree script, each in a scratch copy, and were
judged with ``make check-clocks CHECK_STAGE=4_1_<trial>`` on placement
parasitics with the platform's default clock wire estimate (the check's
default), before any repair. For comparison, the released flow on release-2's
placement gives 378.6 ps and 58.8 ps skew for cw_clk in func at SS at the
same point, against 312.7 ps after routing.

.. list-table:: Worst insertion / skew at SS (ps), func, and cw_clk in shift
   :header-rows: 1

   * - Trial
     - What changed
     - cw_clk func
     - st_clk func
     - cw_clk shift
   * - g1
     - every gate's output net given to the builder as a root of its own, gates
       at their registers' centre, ``-balance_levels``
     - 511.1 / 175.3
     - 523.0 / 193.3
     - 580.7
   * - g3
     - gates held off the build, one leaf buffer per 32 registers under each
       gate, each gate then hung on the input net of the nearest register leaf
     - 506.0 / 201.5
     - 492.8 / 193.0
     - 575.5
   * - g2
     - as g3, one level higher
     - 654.3 / 347.6
     - 602.1 / 293.6
     - 723.7
   * - g4
     - a copy of the gate (ICGx2) for every 24 registers at their centre,
       copies held off a build of the ungated registers, then hung on the
       input net of the nearest register leaf
     - 745.4 / 437.5
     - 559.3 / 258.2
     - 814.8
   * - g5
     - as g4 with an ICGx4 copy for every 32 registers
     - 584.0 / 279.4
     - 547.0 / 246.1
     - 653.4
   * - g8
     - a build with every register, then below each leaf buffer one gate copy
       per gate on the leaf's input net (4,368 copies)
     - 592.3 / 284.8
     - 626.6 / 292.4
     - 662.6
   * - g6
     - a copy of the gate (ICGx4) for every 32 registers at their centre, the
       copies left to the builder as macro sinks in clusters of 32 within
       50 um, ``-balance_levels``
     - 454.9 / 132.4
     - 498.6 / 170.2
     - 524.7
   * - h0
     - copies as in g6, each held off by a flop of the same footprint in its
       place during the build, then put on that flop's leaf net
     - 464.4 / 172.0
     - 481.6 / 133.4
     - 534.1
   * - h1
     - as h0, with each copy on its leaf buffer's input net
     - 553.0 / 253.3
     - 518.2 / 162.5
     - 622.6
   * - h2
     - as h0, one ICGx4 copy for every 12 registers (1,347 copies)
     - 453.1 / 159.7
     - 482.5 / 137.7
     - 523.2
   * - h3
     - as h2 with ICGx2 copies
     - 462.0 / 166.7
     - 542.2 / 198.9
     - 531.9

Smaller copies (h2, h3) gain little, since the gated registers' late end
follows the base tree's own late end (378.6 ps before any gate) plus the
gate. No trial comes near the 330 ps aim or the 80 ps skew limit, so gate-1 was not
routed. Two causes show in the arrival of each gate's CLK and GCLK pins
(trial h1, a timing session on the trial's database):

- A gate copy that drives 25 to 32 registers takes 50 to 75 ps at SS,
  against about 30 ps for the leaf buffer it replaces, so a gated register
  sits 20 to 45 ps behind its ungated neighbours even where the gate takes a
  buffer's place.
- The builder's leaf nets and their parents were sized for their own loads.
  Gates added to them after the build slow them down and spread their
  arrival from 261 to 373 ps (h1), and hanging gates higher adds wire from
  the branch point (g2, h1).

The tree stage therefore needs the gates inside the build, with the gate's
delay counted where a leaf buffer's would be, rather than gates added to a
finished tree. That led to the second series below, whose script is now the flow's tree
stage (records tree-1 and tree-2 in runs/README.rst).

Second series: gates in place of leaf buffers
---------------------------------------------

A second series of scratch trials changed the released tree settings first,
on release-2's placement: each controller moves to the centre of the box
around the clock pins that its mux drives (where the builder starts the
tree), the clock trunks lose the repeater at their far end, and
``CLOCK_TRUNK_STEP`` is 80 um. Then, on a placement of an intermediate RTL
state that holds only the port lanes' 60 gates (synthesized before the FIFO,
statistics, packet engine and cfg_sync gates were merged), the
leaves under every parent that reaches a gated group were rebuilt by gate:
the parent's registers are split by gate and clustered at the builder's size
and diameter, an ungated cluster gets a leaf buffer and a gated cluster a copy
of its gate, so a gate adds no level. The check's lines are at the end of
``gate-1_clock_tree_trials.txt``.

The second series was judged with the clock wires estimated on M5
(``CHECK_CLOCK_LAYER=M5``), as the tree stage builds them. That estimate lies
closer to the routed figures: release-2's own tree stage reads 336.8 ps for
cw_clk with it, 378.6 ps with the default, and 312.7 ps routed.

.. list-table:: Worst insertion / skew at SS (ps), clock wires on M5
   :header-rows: 1

   * - Trial
     - Netlist, stage
     - cw_clk func
     - st_clk func
     - cw_clk shift
   * - t0
     - 1.0.1, released settings, whole tree stage (4_cts)
     - 336.8 / 35.9
     - 353.8 / 54.9
     - 375.3
   * - t6
     - 1.0.1, new settings, whole tree stage (4_cts)
     - 297.4 / 30.9
     - 335.1 / 46.8
     - 330.1
   * - g15
     - lane gates only, new settings and gates in place of leaves, tree built
     - 310.2 / 67.6
     - 336.3 / 50.3
     - 343.2
   * - gfull
     - lane gates only, as g15, whole tree stage (4_cts)
     - 310.1 / 67.6
     - 336.3 / 50.3
     - 343.2

The new settings alone take 39 ps off cw_clk in func and 45 ps in shift on
1.0.1's netlist, and 19 ps off st_clk. With the lane gates in place of leaf
buffers, gfull passes the clock tree check in func, shift and capture at SS
and FF after the whole tree stage, under the 350 ps limit but above the
330 ps aim (cw_clk 343.2 ps in shift, st_clk 336.3 ps), with skew up to
67.6 ps. The FIFO rows' 64 gates at the joint and the statistics and packet
engine gates were not in this series, so it has still to be repeated on the
full gated netlist. The power estimate of g15 is 95.7 mW (96.3 mW for gfull),
the saving of the lane gates alone.

Power at the tree stage
-----------------------

``scripts/power_estimate.sh`` on trial h2's database, where every one of the
181 gates is in place, gives 82.5 mW at the workload (func, TT, placement
parasitics) against 103.8 mW for the same script on release-2's tree stage
(``gate-1_power_estimate.txt``, ``power_estimate.rst``). Registers fall from
31.0 to 14.8 mW and the clock network from 13.9 to 9.9 mW, and each record
FIFO falls from about 3.0 to 0.8 mW. Trial h2 is taken before the tree
stage's repairs, so its hold buffers are not in the figure, and its tree
fails the limits, so the figure shows what the gating saves rather than a
release figure.

The trial scripts were scratch copies of ``flow/clock_tree.tcl`` and are not
kept. ``gate-1_clock_tree_trials.txt`` holds the check's lines for each trial.
