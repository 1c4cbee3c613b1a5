Anhinga-DSM integration notes
=============================

Anhinga-DSM is one hardened block, ``anhinga_dsm``, laid out flat on ASAP7
with ``CONTEXTS`` = 3. It sits in the chip with the PHY's decoder output stage
in the notch of its L-shaped outline and takes the four RF ports' decoder
streams on the notch's inner edges. Its host streams leave on the far edge
toward the host fabric. The behaviour at its ports is given in the Anhinga-DSM
interface description, and its sizes and budgets in the Anhinga-DSM
specification.

These notes are written ahead of the routed layout. The routing, the views and the
sign-off runs are not built yet, so no figure below is a measured result.
Figures marked as trial values are recomputed from the first synthesis.

Hand-off views
--------------

The views below are planned. The flow reaches detailed placement today, so
no make target writes them yet, and the routing and view steps are the next
work.

=========  =================================  ==============================================
View       File                               Content
=========  =================================  ==============================================
GDS        ``anhinga_dsm.gds``                routed layout, with the kit's cell and macro
                                              layouts merged in
LEF        ``anhinga_dsm.lef``                abstract: outline, signal pins, M7 supply pins
                                              and routing obstructions
Liberty    ``anhinga_dsm_SS.lib``,            timing model of the routed block, one corner
           ``anhinga_dsm_FF.lib``,            per file, written from the functional
           ``anhinga_dsm_TT.lib``             constraints
netlist    ``anhinga_dsm.v``                  final netlist as routed, with scan chains
                                              and clock trees
SPEF       ``anhinga_dsm.spef``               parasitics extracted from the routed layout
SDC        ``func.sdc``, ``shift.sdc``,       the block's constraints by mode, each
           ``capture.sdc``                    exception with its reason, copied from
                                              ``flow/constraints/``
=========  =================================  ==============================================

The capture simulation that shows each clock controller passing exactly two
full-rate pulses per capture is handed over with the views (not run yet).

Note that the LEF describes a square of side S. The notch is not part of the
block and must stay free of the block's obstructions, so the PHY's decoder
output stage can be placed there. Check this on the first abstract that the
flow writes.

Clocks
------

=========  =========  ==================================  ===================================
Clock      Frequency  Source                              Pin and root
=========  =========  ==================================  ===================================
cw_clk     1.0 GHz    PHY                                 inner corner of the notch; its own
                                                          ``clock_ctrl`` in the joint
st_clk     800 MHz    host fabric                         top edge beside the host pins; its
                                                          own ``clock_ctrl`` in the joint
ts_clk     204.8 MHz  the instrument's clock recovery     ``clock_mux`` that selects scan_clk
                      (DOCSIS timestamp rate)             in scan mode
scan_clk   100 MHz    tester, test only                   top edge, nearest both controllers
=========  =========  ==================================  ===================================

The three functional clocks are asynchronous to each other, and every path
between them inside the block is a synchronized crossing. No clock is divided
or generated inside the block. Each controller is the root of its tree, and
the cw_clk and st_clk trees stay within 80 ps of skew and 350 ps of insertion
delay from the clock port in every mode. The port budgets count from the mean
arrival of the clock at the block's registers, so the PHY and the host fabric
must launch and capture against the clock as it arrives there, up to 350 ps
after the clock port.

Resets
------

``cw_rst_n``, ``st_rst_n`` and ``ts_rst_n`` are active low, assert
asynchronously and are released through a ``reset_sync`` in their own
domain. You can assert each one alone or several together, in any order and
at any time. Hold each one low for at least 50 ns. The specification states
what a reset of one domain alone does and derives the 50 ns. While a domain is
in reset, none of its ports accepts a transfer: ``host_rx_tready`` and
``host_tx_tvalid`` stay low until st_rst_n has ended and the lanes have taken
the configuration. The PHY ports have no ``tready``, so beats that arrive
during cw_rst_n are lost. In scan mode the synchronized resets come straight
from their ports, so the tester controls them.

Scan and test
-------------

The block has 16 scan chains, each within one clock domain and balanced within
it, on ``scan_in[15:0]`` and ``scan_out[15:0]``. Clock gates are ICG cells
with their test enable on ``scan_en``. ``scan_mode`` is 1 for the whole test.

=====================  ========  ================================================
Step                   scan_en   What happens
=====================  ========  ================================================
shift                  1         every domain runs on scan_clk at 100 MHz, and
                                 every chain shifts
capture of cw_clk      0         with ``scan_pulse_cw`` 1, the cw_clk controller
                                 synchronizes the fall of ``scan_en`` and passes
                                 two full-rate cw_clk pulses
capture of st_clk      0         with ``scan_pulse_st`` 1, the st_clk controller
                                 does the same with two st_clk pulses
ts_clk domain          0         captures on scan_clk
=====================  ========  ================================================

The chains are stitched by location after global placement. Each domain's
scan flops are ordered along bands 5.4 um high and cut into chains of equal
length, so the chain count of a domain follows its flop count:

=======  ======  ===============  ===============
Domain   Chains  Flops a chain    Chain numbers
=======  ======  ===============  ===============
cw_clk   10      1,704 or 1,705   0 to 9
st_clk   5       1,524 or 1,525   10 to 14
ts_clk   1       356              15
=======  ======  ===============  ===============

The scan flop has only an inverted output, so each flop inverts the stream:
a chain of odd length delivers the complement of what was shifted in. The
flow writes the order of every chain, from ``scan_in`` to ``scan_out``, to
``scan_chains.tsv`` beside the final netlist. The ten flops of the two clock
controllers run on the raw fast clocks and are not in any chain. Chain ``i``
has both its ports at the same arm end: even chains at the top arm's outer
end, odd chains at the right arm's.

Set exactly one of ``scan_pulse_cw`` and ``scan_pulse_st`` for each at-speed
pattern and hold it steady through the pattern. cw_clk and st_clk must be
running during capture. A controller never truncates a pulse and passes no
fast-clock pulse while ``scan_en`` is 1. Paths between cw_clk and st_clk are
not tested at speed, because each pattern pulses one domain. The time that a
controller needs from the fall of ``scan_en`` to its second pulse is shown by
the capture simulation, which is not run yet.

Power
-----

The block has one supply pair, VDD and VSS, with no power domains. Its grid
ends on M7, and the M7 straps are its supply pins along their whole length.
Feed the block from the chip's grid by vias onto those straps. The block's
static drop is held to 3% of the supply on each rail, counted from the M7
straps, with 3 mW for each 256x128 macro and 2 mW for each 256x64 macro.
Because drops add through the levels, that 3% is the block's own share, and
the chip's drop down to the M7 straps comes on top of it. Budget the chip's
grid so that the sum stays within the chip's limit. The block's power at the
workload is measured on its final netlist (not run yet).

Outline and pins
----------------

The outline is an L. Its bounding box is a square of side S, and the notch is
a square of side N = 0.45 S at its lower left. With the trial cell area,
S is about 228 um and N about 103 um. The specification gives the formula,
the placement of the macros and the trial coordinates (section Floorplan and
clocking).

==================================  ===========================================
Edge                                Pins
==================================  ===========================================
notch's horizontal inner edge       PHY ports 0 and 1, port 0 from the top
                                    arm's outer end
inner corner                        cw_clk
notch's vertical inner edge         PHY ports 2 and 3, port 2 from the inner
                                    corner
top edge, right end                 host streams on M5 and M7, st_clk
top edge, above the joint           scan_clk
outer ends of the two arms          scan data, other test pins, resets
==================================  ===========================================

Routing inside the block uses M1 to M7, so the chip's own routing over the
block must stay above M7.

PHY and host interfaces
-----------------------

Each PHY port is a 64-bit AXI4-Stream on cw_clk with ``tkeep``, ``tlast``, a
3-bit ``tuser`` and a 3-bit channel tag ``tid``, one beat per cycle and no
``tready``. The PHY must meet an input delay of 400 ps at the block, which
assumes that its output stage sits in the notch next to the pins. Channel tags
0 to 3 are served on each port, and beats with other tags are dropped and
counted.

The host interface is a pair of 128-bit AXI4-Streams on st_clk. Each command
is one beat, and each answer is one beat, or six for a readout. The host
fabric is across the die, so both directions have 680 ps of input and output
delay. ``host_rx_tready`` can stay low for a while after st_rst_n and after
each configuration write, until the lanes have taken the configuration.
