Release-2 power breakdown
=========================

The release-2 database (release 1.0.1) was measured before any RTL change
for clock gating. The figures are the sign-off run's own instance powers on
the final database, in the functional mode at TT with the extracted TT
parasitics and the activity of the gate-level workload run of the locked
testbench (``+test=workload``, 17,419.75 ns, the whole run). Every pin was
annotated. ``scripts/power_connectivity.tcl`` wrote the connectivity of the
final database, and ``scripts/power_breakdown.py`` sorted each instance into
a group and a unit. The full report, with the register groups and the
check against the sign-off figures, is ``release-2_power_breakdown.txt``.

Clock-network cells are the 1,050 buffers, inverters, ICGs and controller
muxes traced from the clock ports to the 25,054 clock pins. Registers and
macros carry their unit in their names. Each unnamed combinational cell
belongs to the units of the nearest registers or macros that its output
reaches, split evenly between units. A cell that reaches only ports takes
the unit of the nearest register behind it. Each clock cell is split over
units in proportion to the sinks below it. The controllers' own ICG and mux
stay with the controllers.

Groups and units
----------------

.. list-table:: Power by unit (mW); leakage is its own column
   :header-rows: 1

   * - Unit
     - Clock network
     - Registers
     - Combinational
     - Macro Liberty
     - Macro fixed
     - Leakage
     - Total
   * - ``g_lane[0..3].u_lane``, each
     - 1.45 to 1.50
     - 3.78 to 3.80
     - 1.65 to 1.77
     -
     -
     - 0.015
     - 6.91 to 7.08
   * - ``g_lane[0..3].u_fifo``, each
     - 0.93 to 1.00
     - 2.02
     - 0.04 to 0.10
     -
     -
     - 0.007
     - 2.99 to 3.10
   * - lane counters (``count_sync``)
     - 0.569
     - 1.291
     - 0.000
     -
     -
     - 0.016
     - 1.877
   * - ``u_stat_engine`` with its banks
     - 2.396
     - 4.917
     - 0.654
     - 21.563
     - 28.000
     - 1.334
     - 58.863
   * - ``u_packet_engine``
     - 0.466
     - 1.058
     - 0.131
     -
     -
     - 0.005
     - 1.660
   * - time unit, link and import
     - 0.225
     - 0.468
     - 0.008
     -
     -
     - 0.018
     - 0.719
   * - ``u_cfg_sync``
     - 0.066
     - 0.137
     - 0.000
     -
     -
     - 0.001
     - 0.204
   * - clock controllers
     - 0.019
     - 0.011
     - 0.000
     -
     -
     - 0.000
     - 0.030
   * - top glue
     - 0.053
     - 0.119
     - 0.057
     -
     -
     - 0.001
     - 0.229
   * - **total**
     - 13.540
     - 31.240
     - 7.921
     - 21.563
     - 28.000
     - 1.466
     - 103.730

The units add up to the group totals to within 1e-13 mW, and the total is
75.730 mW of Liberty power plus the 28 mW of fixed macro power, within
1e-6 mW of the sign-off figure of 103.73 mW. With each group's leakage folded
back in, the groups match the report's clock (13.567 against 13.566 mW),
sequential (31.304), combinational (8.007 against 8.008) and macro (50.852)
figures. The 0.7 uW that moves between clock and combinational belongs to
cells that this trace counts in the clock network and the report does not.

Register groups
---------------

.. list-table:: Register groups (mW); changes is the mean fraction of clock cycles on which a flop changes, gate open the least fraction for which a gate per row, bank or context must open
   :header-rows: 1

   * - Group
     - Flops
     - Registers
     - Tree share
     - Of it leaf
     - Changes
     - Gate open
   * - ``record_fifo`` storage, each of four
     - 1,488
     - 1.851
     - 0.84 to 0.90
     - 0.71 to 0.73
     - 0.0002
     - 0.0007
   * - lane context banks (``*_bank``), each of four
     - 1,425
     - 1.766
     - 0.78 to 0.80
     - 0.66
     - 0.0034
     - 0.0093
   * - ``stat_bank`` ``hold``
     - 576
     - 0.583
     - 0.273
     - 0.227
     - 0.0077
     - 0.0345
   * - ``stat_bank`` ``sram_wdata``
     - 1,152
     - 1.168
     - 0.579
     - 0.474
     - 0.0009
     - 0.0127
   * - ``stat_bank`` other
     - 2,048
     - 2.264
     - 0.976
     - 0.798
     - 0.0553
     - 0.1564
   * - packet engine ``entry_data``
     - 768
     - 0.771
     - 0.341
     - 0.299
     - 0.0005
     - 0.0105
   * - packet engine ``reg_*`` and ``cfg_sync`` ``cfg_*``
     - 114
     - 0.129
     - 0.060
     - 0.049
     - 0.0000
     - 0.0001
   * - everything else
     - 8,734
     - 11.857
     - 4.548
     - 3.805
     - 0.1005
     -
   * - macro clock pins
     - 10
     -
     - 0.139
     - 0.138
     -
     -

A cw_clk flop that never changes still takes 1.26 uW, all of it at its clock
pin, so the register power of an idle group is its clock power. The tree's
13.54 mW and the registers' 31.24 mW, nearly all of it clock-pin power, make
59% of the Liberty power, as the first estimate said. The macros' 28 mW of fixed
power and their 21.6 mW of Liberty clock-pin power cannot be gated by this
release.

What to gate
------------

The four ``record_fifo`` storage arrays and the lanes' context banks are the
large idle groups, 2.7 mW and 2.6 mW each with their tree share. The
activity confirms how seldom they are written over the run: 0.012 pushes per
cw_clk cycle into each FIFO (the sum of the ``wr_gray`` bit rates), so about
0.00075 per row, and ``payload1[c]``, the most frequent bank write condition,
is high on 8.9% of cycles. The ``stat_bank`` ``hold`` registers open for
readout loads and drains, on 7% to 18% of st_clk cycles by the bits of
``drain_count``, and the configuration
copies are almost never written. Two groups outside the plan's list are idle
as well: the packet engine's ``entry_data`` (1.1 mW, values change on 0.05%
of cycles) and the ``count`` and ``baseline`` registers of the 20
``count_sync`` instances (640 flops, about 0.9 mW). The lanes' other 1,216
flops each are pipeline registers that take a beat every cycle at line
rate and stay ungated.

Estimated savings
-----------------

A gated group saves its register power and its leaf tree share on the
cycles with the gate closed. The upper tree levels still drive the ICGs, and
each ICG costs about 3 uW. Gate duties are taken from the activity above.

.. list-table:: Estimated savings at TT with the workload's activity
   :header-rows: 1

   * - Group
     - Gate duty
     - ICGs
     - Saved (mW)
   * - ``record_fifo`` storage, four FIFOs
     - 0.00075
     - 64
     - 10.3
   * - lane context banks, four lanes
     - 0.089
     - about 48
     - 8.9
   * - ``stat_bank`` ``hold``
     - 0.15
     - 10
     - 0.7
   * - configuration registers and ``cfg_sync`` copies
     - 0.001
     - about 4
     - 0.2
   * - ICG cost
     -
     - about 126
     - -0.4
   * - **net**
     -
     -
     - **19.6**

The planned groups bring 103.7 mW to about 84 mW, inside the 90 mW goal with
about 6 mW to spare. If the far lane's banks stay ungated for the clock tree
budget, the figure is about 86 mW. Adding ``entry_data`` and the counters
would take about 2 mW more. These are estimates. The enable of a lane bank
is the OR of its write conditions, which opens more often than the values
change, and the freed hold muxes and any tree changes are not counted. The
workload is the whole testbench run, including start-up, readout of all
streams and the reset steps, so the line-rate window alone would show the
FIFOs written about five times as often.
