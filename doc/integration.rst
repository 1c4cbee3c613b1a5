Anhinga-DSM integration notes
=============================

Anhinga-DSM is one hardened block, ``anhinga_dsm``, laid out flat on ASAP7
with ``CONTEXTS`` = 3. It sits in the chip with the PHY's decoder output stage
in the notch of its L-shaped outline, takes the four RF ports' decoder
streams on the notch's inner edges and sends its host streams from the far
edge toward the host fabric. The behaviour at its ports is given in the
Anhinga-DSM interface description, and its sizes and budgets in the
Anhinga-DSM specification.

Figures come from run release-6, the release run of release 1.2: ``make
signoff`` from a clean clone of commit 92c7442.
The open items are listed under *What was not checked*.

Outline and pins
----------------

The outline is an L inside a bounding square of side S = 280.26 um. The notch
is the square of side N = 126.36 um at the lower left, so the L's corners are
(0, 126.36), (0, 280.26), (280.26, 280.26), (280.26, 0), (126.36, 0) and the
inner corner (126.36, 126.36). The core is inset by 1.08 um. In the table,
x and y are in um from the lower left corner of the bounding square, and each
range gives the pin centres from the first pin of the group to the last.

==================================  ==============================  ======  ==========================
Pins                                Edge                            Layer   Range (um)
==================================  ==============================  ======  ==========================
``phy0_*`` (80)                     notch's horizontal inner edge,  M5      x 2.36 to 62.80
                                    y = 126.36
``phy1_*`` (80)                     notch's horizontal inner edge   M5      x 63.56 to 124.00
``cw_clk``                          inner corner of the notch       M5      x 125.34, y = 126.36
``phy2_*`` (80)                     notch's vertical inner edge,    M4      y 124.00 down to 63.56
                                    x = 126.36
``phy3_*`` (80)                     notch's vertical inner edge     M4      y 62.80 down to 2.36
``scan_clk``, ``ts_clk``            top edge, y = 280.26            M5      x 150.40 and 151.40
``st_clk``                          top edge                        M5      x 174.92
``host_rx_*`` (131)                 top edge                        M5, M7  x 175.64 to 226.67
``host_tx_*`` (131)                 top edge                        M5, M7  x 227.02 to 278.10
even ``scan_in`` and ``scan_out``,  left edge, x = 0 (outer end of  M4      y 132.11 to 274.52
``cw_rst_n``, ``ts_rst_n``,         the top arm)
``scan_mode``, ``scan_pulse_st``
odd ``scan_in`` and ``scan_out``,   bottom edge, y = 0 (outer end   M5      x 132.30 to 274.33
``st_rst_n``, ``scan_en``,          of the right arm)
``scan_pulse_cw``
``VDD``, ``VSS``                    M7 straps over the whole L      M7      26 straps each, 10.8 um
                                                                            apart
==================================  ==============================  ======  ==========================

Each PHY port's pins run ``tvalid``, ``tdata[0]`` to ``tdata[63]``,
``tkeep[0]`` to ``tkeep[7]``, ``tlast``, ``tuser`` and ``tid`` from the start of
its range, so port 0 begins at the top arm's outer end and port 2 at the inner
corner. This is the PHY's pin order, and its output stage must follow it.
The host pins run ``host_rx_tvalid`` to ``host_tx_tlast`` in the same way and
alternate between M5 and M7, except that 30 M7 pins beside an M7 supply strap
were moved to M5. No pin other than the PHY ports and cw_clk is on a notch
edge. Routing inside the block uses M1 to M7, so your routing over the block
must stay above M7.

Clocks and resets
-----------------

=========  =========  ======================================  ====================
Clock      Frequency  Source                                  Domain root
=========  =========  ======================================  ====================
cw_clk     1.0 GHz    PHY                                     ``u_cw_clock``
st_clk     800 MHz    host fabric                             ``u_st_clock``
ts_clk     204.8 MHz  the instrument's clock recovery         ``u_ts_clock`` mux
scan_clk   100 MHz    tester, test only                       all three roots
=========  =========  ======================================  ====================

The three functional clocks are asynchronous to each other, and every path
between them inside the block is a synchronized crossing. No clock is divided
or generated inside the block. Each clock controller, or the ts_clk mux, is
the root of its domain's tree. The port budgets below count from the clock's
mean arrival over all of its registers at each corner (the SDC's reference
register is the register nearest that mean), so the PHY and the host fabric
must launch and capture against the clock as it arrives there. The table
gives that reference and the arrivals at the port registers, the registers
that take a port's input or drive an output through logic (``make
port-arrival``, midway between early and late arrival;
``runs/release-6_port_arrival_SS.txt`` and ``_FF.txt``).

==========  ======  ==========  =======================  ==========  =======================
Clock       Port    Reference,  Port registers, SS:      Reference,  Port registers, FF:
            regs    SS (ps)     mean, earliest-latest    FF (ps)     mean, earliest-latest
                                (ps)                                 (ps)
==========  ======  ==========  =======================  ==========  =======================
cw_clk      576     249.5       241.3, 233.1-259.8       166.9       161.9, 153.7-176.8
st_clk      852     272.7       296.0, 251.2-306.8       189.8       212.1, 168.3-223.5
==========  ======  ==========  =======================  ==========  =======================

st_clk's port registers, in the packet engine under the host pins and far from
the centre of the st_clk sinks, are clocked about 23 ps after the reference at
both corners. The block's own timing, which sign-off checked, counts that
arrival against budgets taken from the reference, so your side of the budget
needs no correction for it.

Inside the block, each clock port drives a trunk of BUFx12f repeaters, one at
the port and then one at most every 80 um, to its domain's root; the scan_clk
trunk splits at its port buffer toward all three roots. The roots of cw_clk
and st_clk are their clock controllers (``u_cw_clock``, ``u_st_clock``): a
clock gate that passes the two capture pulses, then the mux that selects
scan_clk in shift. The cw controller sits at the centre of its registers, and
the st controller 0.2 of the way from there toward the st_clk port. The root
of ts_clk is a mux. Below each root the tree
builder's buffers reach leaves of at most 32 registers. Since release 1.1,
15,391 of the 25,035 flops run on gated clocks (the specification's *Clock
gating* lists the groups and their enables): the RTL has 181 ``clock_gate``
cells, each an SLVT ICG, and the clock tree stage puts a copy of a group's
gate, with the same enable, in the place of each leaf buffer of that group,
with at most 16 registers on each copy, so that a gated register passes as
many cells from the root as an ungated one (specification, *Clock trees*). The
trees hold 1,517 ICGs: the 181 of the RTL, 1,334 copies and the two
controllers'. Every datapath gate has ``scan_en`` as its test enable, so all
of them are open in shift, and in capture they follow their functional
enables. Each enable comes from the block's own registers in the gate's
domain, so a gate needs nothing from the chip. The mean arrivals above count
gated and ungated registers alike.

``cw_rst_n``, ``st_rst_n`` and ``ts_rst_n`` are active low, assert
asynchronously and are released through a ``reset_sync`` in their own domain.
You can assert and release them in any order, alone or together, and at any
time. Hold each one low for at least 50 ns, and keep all three clocks running
while any reset is low, because every register except the reset synchronizers
takes its reset value on a clock edge and the crossings reset by a handshake.
After a reset port rises, the ts_clk domain takes its first transfer at the
third rising edge of ts_clk, and the cw_clk and st_clk domains at the fourth
rising edge of their clocks, so the lanes take PHY beats from the fourth rising
edge of cw_clk. While a domain is in reset, none of its ports accepts a
transfer. ``host_rx_tready`` and ``host_tx_tvalid`` stay low until st_rst_n has
ended and the lanes have taken the configuration, and ``host_rx_tready`` is
also low from cw_rst_n until the lanes have acknowledged the configuration
after its release. The PHY ports have no ``tready``, so beats that arrive
during cw_rst_n are lost. The specification states what each reset does alone
and derives the 50 ns.

Ports and timing budgets
------------------------

The budgets are the time that the logic outside the block may take, counted
from the mean clock arrival above. The minimum delay of every input and
output is 0 ps, every input is driven by a BUFx4_ASAP7_75t_R cell and every
output drives 5 fF.

============================================  ===========  ============  ========  ========  ========
Ports                                         Input delay  Output delay  func      shift     capture
============================================  ===========  ============  ========  ========  ========
``phyN_*``                                    400 ps                     cw_clk    scan_clk  cw_clk
``host_rx_tvalid``, ``host_rx_tdata``,        680 ps                     st_clk    scan_clk  st_clk
``host_rx_tlast``, ``host_tx_tready``
``host_rx_tready``, ``host_tx_tvalid``,                    680 ps        st_clk    scan_clk  st_clk
``host_tx_tdata``, ``host_tx_tlast``
``scan_in``                                   5 ns                       tied 0    scan_clk  tied 0
``scan_out``                                               5 ns                    scan_clk  static
``scan_en``                                   5 ns                       held 0    scan_clk  scan_clk
``scan_pulse_cw``, ``scan_pulse_st``                                               static    static
============================================  ===========  ============  ========  ========  ========

The 400 ps of the PHY ports assume that its output stage sits in the notch next
to the pins. The mode columns give the clock of each port as the interface
description defines them. ``scan_mode`` is static, the pulse selects are held
through a pattern, ``scan_en`` changes only in scan_clk periods without a pulse
(*Test*), and the resets are asynchronous. On release-6, setup is met in every
mode at every corner (+18.3 ps at SS), and hold in every mode (+4.0 ps at FF).

Power
-----

The block has one supply pair, VDD and VSS, with no power domains. Its grid
ends on M7, and the 26 M7 straps of each net are its supply pins along their
whole length (VDD centred at x = 3.85 + 10.8 k um, VSS at x = 3.08 + 10.8 k
um). Feed them from your M8 straps, which run across the block in rows 21.6 um
apart, the first 10.8 um above the bottom edge, with a VDD and a VSS strap in
each row. The drop is counted from the crossings of those rows with the M7
straps of the same net, 266 on each rail.

=======================================  ==============  ============================
Figure                                   Limit           release-6 sign-off
=======================================  ==============  ============================
power at the workload, func, TT          90 mW (goal)    86.80 mW
of it: the ten macros                                    50.85 mW (28 mW fixed)
of it: clock network                                     13.77 mW
of it: registers                                         14.73 mW
of it: combinational cells                               7.44 mW
leakage, within the four rows above                      1.54 mW
static drop on VDD from the feed points  3% (21 mV)      0.84% (5.85 mV)
static drop on VSS from the feed points  3% (21 mV)      0.82% (5.77 mV)
=======================================  ==============  ============================

Release 1.0.1 measured 103.7 mW at the same workload; release 1.1's clock
gates take 16.6 mW off the registers (runs/release-6_power_breakdown.txt
splits the figure by unit and register group). The 3% is the block's own
share. The chip's drop down to the M7 straps adds to it, so budget your grid
to keep the sum within the chip's limit. The macros have an abstract model
with 3 mW for each 256x128 macro and 2 mW for each 256x64 macro, and the
workload's activity comes from a simulation without cell delays, so both power
and drop are estimates.

Hand-off views
--------------

``make views``, the last step of ``make signoff``, writes the views into
``build/flow/views/`` from the final database, and reads each one back with
another tool. On release-6's final database every read-back passed.

================================================  ============================================
File                                              Content and read-back
================================================  ============================================
``anhinga_dsm.gds``                               routed layout with the kit's cell layouts and
                                                  the SRAM abstracts; KLayout finds one top,
                                                  no empty or missing cell, and the L outline
``anhinga_dsm.lef``                               abstract with the bounding square as its size,
                                                  signal pins, M7 supply pins and obstructions
                                                  on M1 to M7 cut to the L, so the notch stays
                                                  free; OpenROAD places it in a small top and
                                                  finds all 625 pins on their edges
``anhinga_dsm.v``, ``anhinga_dsm.pg.v``           final netlist without and with supplies;
                                                  Yosys reads both with no unknown cell
``anhinga_dsm_SS_max.lib``                        timing model of the routed block at SS for
                                                  late analysis, with the block's OCV in its
                                                  arcs; each corner's pair is written in a
                                                  session of its own from the functional
                                                  constraints
``anhinga_dsm_SS_min.lib``                        the same for early analysis
``anhinga_dsm_FF_max.lib``                        the same at FF for late analysis
``anhinga_dsm_FF_min.lib``                        the same at FF for early analysis
``anhinga_dsm_SS.spef``, ``anhinga_dsm_FF.spef``  parasitics; every net with a load is annotated
``func.sdc``, ``shift.sdc``, ``capture.sdc``      each mode's constraints as the timer resolves
                                                  them, with no file sourced; their slacks equal
                                                  the flow's within 0.5 ps at every port
================================================  ============================================

Read the two timing models of a corner together, the max library for late
analysis and the min library for early analysis. Both hold the cell
``anhinga_dsm`` with the same pins and arcs. In OpenSTA, for SS:

.. code-block:: tcl

   read_liberty -max anhinga_dsm_SS_max.lib
   read_liberty -min anhinga_dsm_SS_min.lib

Read FF's pair in the same way, in a session of its own. The arcs carry the
block's on-chip variation, 5% on its cells and nets and 10% on the SRAM
macros. Each setup constraint comes from the longest path behind the input,
with the late derate on the data and the early derate on the capturing
clock, and each hold constraint from the shortest path with the opposite
derates. The max library's clock-to-output arcs come from the longest path to
each output with the late derate, and the min library's from the shortest
path with the early derate. The two libraries have the same setup and hold
constraints and the same clock tree path arcs, and differ only in the
clock-to-output arcs. Do not derate the block again: where your level sets a
derate for all cells, set the block's instance back to 1.0 with
``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0``.

The clock tree path arcs give the clock's latency from each clock pin to the
block's registers. ``max_clock_tree_path`` is the latest, with the late
derate, and ``min_clock_tree_path`` the earliest, with the early derate (288.3
ps and 15.7 ps for cw_clk at SS). OpenSTA uses them in no check, because every
constraint and clock-to-output arc already counts the tree inside the block,
and they serve your clock tree builder and latency reports.
The earliest arrivals are at the clock controllers' own flops beside the tree
roots, so balance your tree to the reference arrival that the port budgets
count from (*Clocks and resets*), not to these arcs.

The models leave out the ports' driving cell, so your own drivers time the
inputs. Each clock-to-output table was measured on the block at every load of
its axis, which counts the output's net inside the block (the pin's
capacitance in the model) as part of the load. On release-6's final
database, against the block's own timing with the same parasitics and
derates, the PHY and host ports agree within 0.2 ps in setup and
hold at both corners (``runs/release-6_view_ports.md`` has the table). The
resets read 1.0 to 40.4 ps and ``scan_out`` 108.5 to 317.4 ps pessimistic, because the block bounds them
without clock latency and a Liberty arc always counts it.
The port delays of the SDC views keep their reference pin, a register of the
block whose clock arrival follows the corner. The flow also writes
``scan_chains.tsv`` beside the final netlist, with the order of every chain
from ``scan_in`` to ``scan_out``.

Test
----

The block has 16 scan chains, each within one clock domain and balanced
within it. The order within each chain follows the clock trees as well as
location (specification, *Clock trees*), so take the order from
``scan_chains.tsv`` of the release that you integrate, never from another
one. Hold ``scan_mode`` at 1 for the whole test. Clock gates are ICG
cells with their test enable on ``scan_en``, except the gate inside each
clock controller, and in scan mode each synchronized reset comes straight
from its port.

=======  ======  ===============  ===============
Domain   Chains  Flops a chain    Chain numbers
=======  ======  ===============  ===============
cw_clk   10      1,701 or 1,702   0 to 9
st_clk   5       1,534 or 1,535   10 to 14
ts_clk   1       341              15
=======  ======  ===============  ===============

A pattern runs in periods of scan_clk at 100 MHz, each of which starts with
the rising edge of its pulse, as follows:

1. Set exactly one of ``scan_pulse_cw`` and ``scan_pulse_st`` for an at-speed
   pattern, or neither, and hold it until the pattern ends.
2. Shift with ``scan_en`` at 1 and a scan_clk pulse in every period. Every
   domain runs on scan_clk. The scan flop has only an inverted output, so a
   chain of odd length delivers the complement of what was shifted in.
3. Give scan_clk no pulse in the next period, and drop ``scan_en`` within
   5 ns of its start. The selected controller synchronizes the fall into its
   fast clock and passes exactly two full-rate pulses. cw_clk and st_clk must
   run throughout.
4. Pulse scan_clk in the period after that, once, for the ts_clk domain,
   which captures on it.
5. Give scan_clk no pulse in a later period, and raise ``scan_en`` within
   5 ns of its start. Shift the result out from the next period on.

``scan_en`` changes only in a period without a pulse because the controller
muxes take it as their select without a synchronizer. The rise comes at
least 15 ns after the fall, after the second pulse of either controller
(table below). The specification (*Clock control and test*) derives the
bounds that the constraints set on ``scan_en`` from these steps.

Drive each reset on a scan_clk edge and hold it through the pattern. Paths
between cw_clk and st_clk are not tested at speed, because each pattern
pulses one domain. The ten flops of the two controllers run on the raw fast
clocks and are in no chain.

The clock controllers were simulated on the routed netlist
(``tests/clock_ctrl/run_netlist.sh``, part of ``make signoff``) with delays
that OpenSTA wrote from release-6's final database and sign-off parasitics,
at each corner with the early and the late delays; each of the four runs
passed its 1,218 items. Every capture gave exactly two pulses, as wide and as
far apart as the free-running clock's, and no fast pulse came during shift.
The widths are at each controller's mux output, which drives its tree root;
each figure spans the early and the late run.

==========  ======  =================  =================  =====================  =========================
Root        Corner  Narrowest high     Narrowest low      Insertion from the     Second pulse ends after
                    (ps)               (ps)               clock port, rise (ps)  the fall of scan_en (ns)
==========  ======  =================  =================  =====================  =========================
cw_root     SS      501.6              498.2              64.5 to 69.0           at most 6.87
cw_root     FF      499.0              500.6              41.7 to 44.1           at most 6.46
st_root     SS      629.6              620.0              113.5 to 119.3         at most 8.67
st_root     FF      625.9              623.5              76.4 to 79.6           at most 8.15
==========  ======  =================  =================  =====================  =========================

Icarus applies no conditional delay, so each controller's clock gate takes
its default arc, the worst of its conditions; on release-4 the conditional
arcs differ from it by at most 0.07 ps at SS and 0.06 ps at FF, and the
second pulse of a capture may differ from the table by that much. In shift,
the high phase at cw_root and st_root is 5.004 to 5.007 ns.

Timing exceptions
-----------------

Each exception has a reason in a comment above it, and an exception inside
one clock needs a proof or a testbench assertion. The crossings are bounded
to the period of the faster of their two clocks, measured from flop to flop
without clock latency, and have no hold check because the clocks are
asynchronous. The rows marked *none written* have no proof or assertion yet.

.. Generated by scripts/exceptions_table.py; do not edit by hand.

The two tables below are generated by ``scripts/exceptions_table.py`` from the reason
comments in ``flow/constraints`` and from the entries of ``signoff/anhinga_dsm.toml``.
Run it with ``--write`` after you change either, and CI runs it with ``--check``.

.. list-table:: Exceptions in the mode constraints
   :header-rows: 1
   :widths: 8 12 18 22 28 12

   * - Modes
     - Exception
     - From
     - To
     - Reason
     - Proof or assertion
   * - shift, capture
     - held at 1
     - port ``scan_mode``
     - not applicable
     - Hold scan_mode high, so the ts_clk mux selects scan_clk and the resets bypass their synchronizers.
     - none needed, mode setting
   * - capture
     - held at 0
     - ports ``scan_in*``
     - not applicable
     - Tie scan_in low through capture, since no flop takes it with scan_en low.
     - none needed, mode setting
   * - capture
     - arc B1 to Y disabled
     - cells ``u_cw_clock.u_mux.u_mux``, ``u_st_clock.u_mux.u_mux``
     - not applicable
     - Leave scan_en free, so that its paths are timed, and stop scan_clk at the controller muxes instead. The tester gives scan_clk no pulse in the period in which scan_en falls, and the select settles within that period, so the capture pulse of scan_clk never passes these muxes.
     - the bounds on the mux selects, and by the clock controller testbenches on the RTL and on the routed netlist, which pulse scan_clk in capture and assert that only the ts_clk root passes it
   * - shift, capture
     - arc A2 to Y disabled; arc B2 to Y disabled
     - cells ``u_cw_clock.u_mux.u_mux``, ``u_st_clock.u_mux.u_mux``
     - not applicable
     - Cut the select arcs of the same muxes, because the select only picks a clock, so no check lies behind them, and the tree measurements would read the arrival of scan_en through them as clock latency.
     - the bounds on the mux selects, which end at the select pins ahead of these arcs
   * - capture
     - max delay 5000 ps, no clock latency; no hold check
     - any
     - ports ``scan_out*``
     - Bound scan_out as a static output, because the tester strobes the chains only in the next shift.
     - none written
   * - capture
     - max delay 7000 ps, no clock latency; no hold check
     - port ``scan_en``
     - clock ``cw_clk``
     - Bound the fall of scan_en to every SE pin and test enable of a fast domain within two periods of its clock after the tester's change, since the controller passes its first capture pulse three periods or more after the fall reaches it. The period between covers the synchronizer's setup window and the mux.
     - the clock controller testbenches on the RTL and on the routed netlist, which assert that the first capture pulse comes at least three fast periods after scan_en falls and that the second ends within one scan_clk period of the fall, ahead of the rise, which the tester gives at least 15 ns after the fall
   * - capture
     - max delay 7500 ps, no clock latency; no hold check
     - port ``scan_en``
     - clock ``st_clk``
     - Bound the fall of scan_en to every SE pin and test enable of a fast domain within two periods of its clock after the tester's change, since the controller passes its first capture pulse three periods or more after the fall reaches it. The period between covers the synchronizer's setup window and the mux.
     - the clock controller testbenches on the RTL and on the routed netlist, which assert that the first capture pulse comes at least three fast periods after scan_en falls and that the second ends within one scan_clk period of the fall, ahead of the rise, which the tester gives at least 15 ns after the fall
   * - capture
     - max delay 10000 ps
     - port ``scan_en``
     - pins ``u_cw_clock.u_mux.u_mux/B2``, ``u_st_clock.u_mux.u_mux/B2``
     - Bound the select of each controller's mux to the next rising edge of scan_clk after the tester's change, since the mux must have left scan_clk before the capture pulse of scan_clk.
     - the clock controller testbenches on the RTL and on the routed netlist, which change scan_en at either end of its 5 ns window and assert that only the ts_clk root passes the capture pulse of scan_clk
   * - capture
     - max delay 7000 ps, no clock latency
     - port ``scan_en``
     - pin ``u_cw_clock.u_mux.u_mux/A2``
     - Bound the inverted select, which opens the gated fast clock into each mux, as the SE pins of its domain, since it must be steady before the first capture pulse.
     - the clock controller testbenches on the RTL and on the routed netlist, which assert that the first capture pulse comes at least three fast periods after scan_en falls and at full width
   * - capture
     - max delay 7500 ps, no clock latency
     - port ``scan_en``
     - pin ``u_st_clock.u_mux.u_mux/A2``
     - Bound the inverted select, which opens the gated fast clock into each mux, as the SE pins of its domain, since it must be steady before the first capture pulse.
     - the clock controller testbenches on the RTL and on the routed netlist, which assert that the first capture pulse comes at least three fast periods after scan_en falls and at full width
   * - shift, capture
     - max delay 6000 ps, no clock latency; no hold check
     - port ``scan_en``
     - cells ``u_cw_clock.armed*``, ``u_cw_clock.window*``, ``u_cw_clock.u_shift_sync.*``
     - Bound scan_en to the flops of each controller as an asynchronous input, within the 5 ns window of the tester and one period of the fast clock. It reaches the first stage of the synchronizer on D and SI, and the SE of every controller flop, whose D and SI share one net.
     - the clock controller testbenches on the RTL and on the routed netlist, which change scan_en at random phases of the fast clocks
   * - shift, capture
     - max delay 6250 ps, no clock latency; no hold check
     - port ``scan_en``
     - cells ``u_st_clock.armed*``, ``u_st_clock.window*``, ``u_st_clock.u_shift_sync.*``
     - Bound scan_en to the flops of each controller as an asynchronous input, within the 5 ns window of the tester and one period of the fast clock. It reaches the first stage of the synchronizer on D and SI, and the SE of every controller flop, whose D and SI share one net.
     - the clock controller testbenches on the RTL and on the routed netlist, which change scan_en at random phases of the fast clocks
   * - shift, capture
     - max delay 1000 ps, no clock latency; no hold check
     - port ``scan_pulse_cw``
     - any
     - Bound each pulse select to one period of its fast clock, since it is static through a pattern and the controller samples it unsynchronized.
     - the clock controller testbenches on the RTL and on the routed netlist, which hold each select through a pattern and assert two capture pulses, or none, at full width
   * - shift, capture
     - max delay 1250 ps, no clock latency; no hold check
     - port ``scan_pulse_st``
     - any
     - Bound each pulse select to one period of its fast clock, since it is static through a pattern and the controller samples it unsynchronized.
     - the clock controller testbenches on the RTL and on the routed netlist, which hold each select through a pattern and assert two capture pulses, or none, at full width
   * - shift, capture
     - max delay 10000 ps, no clock latency; no hold check
     - port ``cw_rst_n``
     - any
     - The tester drives each reset on a scan_clk edge in scan mode, where it bypasses the synchronizer, and holds it through the pattern. Each reset is bounded to one scan_clk period from its port.
     - none written
   * - shift, capture
     - max delay 10000 ps, no clock latency; no hold check
     - port ``st_rst_n``
     - any
     - The tester drives each reset on a scan_clk edge in scan mode, where it bypasses the synchronizer, and holds it through the pattern. Each reset is bounded to one scan_clk period from its port.
     - none written
   * - shift, capture
     - max delay 10000 ps, no clock latency; no hold check
     - port ``ts_rst_n``
     - any
     - The tester drives each reset on a scan_clk edge in scan mode, where it bypasses the synchronizer, and holds it through the pattern. Each reset is bounded to one scan_clk period from its port.
     - none written
   * - func, capture
     - max delay 1000 ps, no clock latency; no hold check
     - any
     - pins ``*u_fifo.u_wr_gray_sync.stage*/D``, ``*u_fifo.u_wr_req_sync.stage*/D``, ``*u_fifo.u_wr_ack_sync.stage*/D``
     - Write pointer in Gray code and the write side's flush handshake, sampled on st_clk.
     - none needed, asynchronous clocks
   * - func, capture
     - max delay 1000 ps, no clock latency; no hold check
     - cells ``*u_fifo.storage*``
     - cells ``*u_fifo.rd_data*``
     - Stored records, read on st_clk only after the write pointer has passed its synchronizer.
     - none needed, asynchronous clocks
   * - func, capture
     - max delay 1000 ps, no clock latency; no hold check
     - any
     - pins ``*u_fifo.u_rd_gray_sync.stage*/D``, ``*u_fifo.u_rd_req_sync.stage*/D``, ``*u_fifo.u_rd_ack_sync.stage*/D``
     - Read pointer in Gray code and the read side's flush handshake, sampled on cw_clk.
     - none needed, asynchronous clocks
   * - func, capture
     - max delay 1000 ps, no clock latency; no hold check
     - any
     - pins ``*u_count.u_gray_sync.stage*/D``, ``*u_drops_count.u_gray_sync.stage*/D``
     - Free-running Gray counts of the lanes and of the FIFO drops, sampled bit by bit on st_clk.
     - none needed, asynchronous clocks
   * - func, capture
     - max delay 1000 ps, no clock latency; no hold check
     - any
     - pins ``u_cfg_sync.u_cw_sync.stage*/D``
     - Request of the configuration handshake, sampled on cw_clk.
     - none needed, asynchronous clocks
   * - func, capture
     - max delay 1000 ps, no clock latency; no hold check
     - cells ``u_cfg_sync.word_held*``
     - cells ``u_cfg_sync.cfg_probe_en*``, ``u_cfg_sync.cfg_signature*``, ``u_cfg_sync.cfg_ethertype*``, ``u_cfg_sync.cfg_time_*``
     - Configuration word, held steady on st_clk while the request is up and loaded on cw_clk after it has been synchronized.
     - none needed, asynchronous clocks
   * - func, capture
     - max delay 1000 ps, no clock latency; no hold check
     - any
     - pins ``u_cfg_sync.u_st_sync.stage*/D``
     - Acknowledge and the lanes' request for a new word, sampled on st_clk.
     - none needed, asynchronous clocks
   * - func, capture
     - max delay 1000 ps, no clock latency; no hold check
     - any
     - pins ``u_time_import.u_time_sync.stage*/D``
     - Tick count in Gray code and the guard, sampled on cw_clk once for all lanes.
     - none needed, asynchronous clocks
   * - func, capture
     - max delay 1000 ps, no clock latency; no hold check
     - any
     - pins ``u_time_link.u_ack_sync.stage*/D``
     - Acknowledge of the timestamp load, sampled on cw_clk.
     - none needed, asynchronous clocks
   * - func, capture
     - max delay 1000 ps, no clock latency; no hold check
     - any
     - pins ``u_time_unit.u_req_sync.stage*/D``
     - Request of the timestamp load, sampled on the ts_clk domain's clock.
     - none needed, asynchronous clocks
   * - func, capture
     - max delay 1000 ps, no clock latency; no hold check
     - cells ``u_time_link.load_time*``
     - cells ``u_time_unit.message*``
     - Timestamp message, held on cw_clk while the request is up and taken by the time unit after it has been synchronized.
     - none needed, asynchronous clocks
   * - func, capture
     - max delay 1250 ps, no clock latency; no hold check
     - any
     - pins ``u_time_unit.u_snap_req_sync.stage*/D``
     - Snapshot request, sampled on the ts_clk domain's clock.
     - none needed, asynchronous clocks
   * - func, capture
     - max delay 1250 ps, no clock latency; no hold check
     - any
     - pins ``u_time_unit.u_st_sync.stage*/D``
     - Snapshot acknowledge and the guard for TIME_VALID, sampled on st_clk.
     - none needed, asynchronous clocks
   * - func, capture
     - max delay 1250 ps, no clock latency; no hold check
     - cells ``u_time_unit.snap_hold*``
     - cells ``u_time_unit.snap_time*``
     - Snapshot time, held on the ts_clk side while the acknowledge is up and loaded on st_clk after it has been synchronized.
     - none needed, asynchronous clocks
   * - func, capture
     - max delay 1250 ps, no clock latency; no hold check
     - any
     - pins ``u_loads_count.u_gray_sync.stage*/D``
     - Free-running Gray count of the time loads, sampled bit by bit on st_clk.
     - none needed, asynchronous clocks
   * - func
     - held at 0
     - port ``scan_mode``
     - not applicable
     - Hold scan_mode low, so the controllers and the ts_clk mux pass the fast clocks and the reset synchronizers drive their domains.
     - none needed, mode setting
   * - func
     - held at 0
     - port ``scan_en``
     - not applicable
     - Hold scan_en low, so every scan flop takes its D input.
     - none needed, mode setting
   * - func
     - held at 0
     - ports ``scan_in*``
     - not applicable
     - Tie scan_in low as the chip does in functional use, since no flop takes it with scan_en low.
     - none needed, mode setting
   * - func
     - max delay 5000 ps, no clock latency; no hold check
     - any
     - ports ``scan_out*``
     - Bound scan_out as a static output, because nothing strobes it in functional use.
     - none written
   * - func
     - max delay 1000 ps, no clock latency; no hold check
     - port ``cw_rst_n``
     - cells ``u_cw_reset.stage*``
     - Bound each reset to its reset_sync as an asynchronous input within one period of its domain, since only its release is synchronized.
     - the sign-off crossing check, which finds each reset released through the reset_sync of its own domain
   * - func
     - max delay 1250 ps, no clock latency; no hold check
     - port ``st_rst_n``
     - cells ``u_st_reset.stage*``
     - Bound each reset to its reset_sync as an asynchronous input within one period of its domain, since only its release is synchronized.
     - the sign-off crossing check, which finds each reset released through the reset_sync of its own domain
   * - func
     - max delay 4882.8125 ps, no clock latency; no hold check
     - port ``ts_rst_n``
     - cells ``u_ts_reset.stage*``
     - Bound each reset to its reset_sync as an asynchronous input within one period of its domain, since only its release is synchronized.
     - the sign-off crossing check, which finds each reset released through the reset_sync of its own domain
   * - shift
     - held at 0
     - pins ``u_cw_clock.u_mux.u_mux/A1``, ``u_st_clock.u_mux.u_mux/A1``
     - not applicable
     - Leave scan_en free, so that its paths are timed, and hold the gated fast clock low at each controller mux instead. A controller opens its gate only after its synchronizer has taken the fall of scan_en, so no fast pulse reaches its mux while scan_en is 1. The constant, unlike a disabled arc, also holds the mux for a search of clock domains by case analysis, which then finds every register on scan_clk.
     - the clock controller testbenches on the RTL and on the routed netlist, which assert that no fast pulse passes in shift
   * - shift
     - max delay 10000 ps
     - port ``scan_en``
     - pins ``u_cw_clock.u_mux.u_mux/B2``, ``u_st_clock.u_mux.u_mux/B2``
     - Bound the select of each controller's mux to the next rising edge of scan_clk after the tester's change, since the mux must have taken scan_clk before its first shift pulse.
     - the clock controller testbenches on the RTL and on the routed netlist, which change scan_en at either end of its 5 ns window and assert that every shift pulse passes at full width
   * - shift
     - false path
     - any
     - ``$shifted_data_pins``
     - Shifted scan flops never capture D.
     - the shift exclusion check, which proves that each pin's SE is scan_en through buffers and timed from it in shift, and by the scan shift simulation of the final netlist

.. list-table:: Entries of the sign-off configuration
   :header-rows: 1
   :widths: 12 8 30 12 38

   * - Entry
     - Modes
     - From
     - To
     - Reason
   * - ``[[allow]]`` unread_input
     - every mode
     - ``host_rx_tdata[63:32]``, ``host_rx_tdata[111:80]``
     - not named
     - Command bits 111 to 80 and 63 to 32 are zero and ignored, as the interface description's command layout states.
   * - ``[[crossing]]`` synchroniser
     - every mode
     - ``g_lane*.u_fifo.wr_gray``, ``g_lane*.u_fifo.rd_gray``
     - not named
     - Record FIFO pointers in Gray code, each into a sync_2ff on the far side.
   * - ``[[crossing]]`` synchroniser
     - every mode
     - ``g_lane*.u_fifo.wr_req``, ``g_lane*.u_fifo.wr_ack``, ``g_lane*.u_fifo.rd_req``, ``g_lane*.u_fifo.rd_ack``
     - not named
     - Record FIFO flush handshake, request and acknowledge levels.
   * - ``[[crossing]]`` qualified
     - every mode
     - ``g_lane*.u_fifo.storage*``
     - not named
     - Records are read on st_clk only behind the synchronized write pointer.
   * - ``[[crossing]]`` synchroniser
     - every mode
     - ``g_lane*.u_lane.beats_dropped_gray``, ``g_lane*.u_lane.codewords_errored_gray``, ``g_lane*.u_lane.probes_seen_gray``, ``g_lane*.u_lane.sync_losses_gray``, ``g_lane*.u_fifo.wr_drops_gray``, ``u_time_unit.time_loads_gray``
     - not named
     - free-running event counters held in one Gray-code register each, synchronized bit by bit into st_clk.
   * - ``[[crossing]]`` synchroniser
     - every mode
     - ``u_cfg_sync.link_req``, ``u_cfg_sync.link_ack``, ``u_cfg_sync.want``
     - not named
     - Configuration handshake levels between st_clk and cw_clk.
   * - ``[[crossing]]`` qualified
     - every mode
     - ``u_cfg_sync.word_held``
     - not named
     - Configuration word held while the request is up and loaded on cw_clk after its synchronizer.
   * - ``[[crossing]]`` synchroniser
     - every mode
     - ``u_time_unit.time_gray``, ``u_time_unit.time_guard``
     - not named
     - Tick count in Gray code from a register that holds while the guard is high, and the guard level.
   * - ``[[crossing]]`` synchroniser
     - every mode
     - ``u_time_link.load_req``, ``u_time_unit.load_ack``
     - not named
     - Timestamp load handshake levels between cw_clk and ts_clk.
   * - ``[[crossing]]`` qualified
     - every mode
     - ``u_time_link.load_time``
     - not named
     - Timestamp message held while the request is up and taken on ts_clk after its synchronizer.
   * - ``[[crossing]]`` synchroniser
     - every mode
     - ``u_time_unit.snap_link_req``, ``u_time_unit.snap_link_ack``
     - not named
     - Time snapshot handshake levels between st_clk and ts_clk.
   * - ``[[crossing]]`` qualified
     - every mode
     - ``u_time_unit.snap_hold``
     - not named
     - Snapshot time held while the acknowledge is up and loaded on st_clk after its synchronizer.
   * - ``[[crossing]]`` reset
     - func
     - ``cw_rst_n``, ``st_rst_n``, ``ts_rst_n``
     - not named
     - Each reset asserts asynchronously and is released through the reset_sync of its domain.
   * - ``[[crossing]]`` other
     - shift, capture
     - ``cw_rst_n``, ``st_rst_n``, ``ts_rst_n``
     - not named
     - scan_mode bypasses the reset synchronizers, so the tester drives each domain's reset directly and holds it through a pattern.
   * - ``[[inserted]]`` layout
     - every mode
     - ``scan_in*``, ``scan_out*``
     - scan_en held at 0
     - Scan flops and chains are stitched after synthesis, and with scan_en low the chains are idle.

.. End of the generated exception tables.

What was not checked
--------------------

- The worst hold slack is +4.0 ps at FF, under the 10 ps margin that the
  flow repairs to. Flat timing of a chip that holds a block can read hold
  inside the block a few ps worse than the block alone, so time hold flat
  with the netlist and SPEF. Clock insertion is within 30 ps of the 350 ps
  limit (st_clk 335.6 ps in func and capture at SS, cw_clk 320.2 ps in
  shift).
- No view has been read into a chip-level tool other than the small tops of
  the LEF and timing model read-backs.
- The timing models were compared with the block only at the 5 fF output
  load of the functional constraints. At the largest loads of their axes the
  measured clock-to-output tables read up to 20 ps more delay than
  write_timing_model's estimate, because they count the resistance of the
  block's output wire.
- The controller simulation runs no timing checks, because Icarus does not
  support them, so setup and hold at the controllers' flops and clock gates
  rest on the sign-off timing. The kit has Verilog models only for its RVT
  cells, so the LVT and SLVT cells of the netlist run on their RVT twins'
  logic with their own delays from the SDF. The SDF was written without the
  mode constraints and without OCV derates.
- The exceptions marked *none written* above: scan_out in func and capture,
  and the resets in shift and capture, have no proof or assertion.
- The controller simulation on the routed netlist has not run with the steps
  of *Test* and its assertion on the first capture pulse. Its figures in
  *Test* come from release-4, whose testbench changed ``scan_en`` at any time
  while scan_clk was low.
