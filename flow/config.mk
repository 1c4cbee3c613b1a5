# Anhinga-DSM flow settings

export DESIGN_NAME     = anhinga_dsm
export DESIGN_NICKNAME = anhinga_dsm
export PLATFORM        = asap7

# Sources
# Read the file list from design.json so that RTL and flow agree.
TOP_DIR           := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_FILES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DIR)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(TOP_DIR)/,$(DESIGN_FILES))
export SDC_FILE      ?= $(TOP_DIR)/flow/constraints/func.sdc

# Macros
# The bins and the two 64-bit banks use the platform's fakeram views.
MACRO_NAMES            = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Synthesis
# Map against SS, since the default corner of the platform is FF.
export CORNER             = WC
export SYNTH_HDL_FRONTEND = slang
# The first Vt gives the flops and clock buffers. LVT first and SLVT last keeps
# the SLVT share under the 35% limit while the lane loop still closes at 1 GHz.
export ASAP7_USE_VT       = LVT RVT SLVT
# The stock adder map (FAx1, HAxp5) is slow at SS, so leave adders to ABC.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
# The SDC is read through a wrapper, so give ABC the fastest clock directly.
export ABC_CLOCK_PERIOD_IN_PS = 1000
# The block is laid out flat. Register names survive flattening, which the
# scan stitching and the floorplan queries rely on.
export SYNTH_HIERARCHICAL = 0

# Corners
# Timing repair sees SS setup and FF hold in one session.
# The sequential views come from the build's lib folder, where make writes
# copies whose ICG falling arc has no when condition. With that condition
# OpenSTA drops the default arc, so an ICG held open by case analysis passes
# no rising edge and every register behind the clock controllers is untimed.
MENDED_LIB_DIR = $(WORK_HOME)/lib
mended = $(foreach lib,$(1),$(if $(filter asap7sc7p5t_SEQ_%,$(notdir $(lib))),$(MENDED_LIB_DIR)/$(notdir $(lib)),$(lib)))
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(call mended,$(WC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(call mended,$(BC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)

# Floorplan
# The L outline is held at the size that gave 52% utilization at RTL freeze.
export OUTLINE_SIDE      = 280.26
export OUTLINE_NOTCH     = 126.36
export MACRO_HALO        = 2.0
export MACRO_CHANNEL     = 23.96

# Pin access bands
# The grid keeps its shapes on each pin's layer and the two beside it out of a
# band 2 um deep and 0.2 um to each side of the pin, which leaves the router a
# clear way in past the first rows.
export PIN_BAND_DEPTH    = 2.0
export PIN_BAND_SIDE     = 0.2

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Ports that scan stitching joins to a flop get their buffer after it.
export PORT_BUF          = BUFx4_ASAP7_75t_R
# The lane strips reach about 65% local density, so the target sits above the
# 52% floorplan utilization with room for repair and hold buffers.
export PLACE_DENSITY     = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock trees
# SLVT buffers and clock wires on M5 keep the insertion from each clock port
# within 350 ps, the controller included. Leaf clusters of 35 um rather than
# 50 um took 5 to 11 ps off st_clk and moved cw_clk by -6 to +3 ps, estimated
# before routing on the placements of release 1.0.1 and the gated lanes.
# A clock gate takes the place of a leaf buffer, so it gets a drive near the
# leaf buffer's: ICGx5 takes 45 ps at 25 fF against 41 ps for BUFx8 at SS.
# Gated clusters hold at most 16 registers, since ICGx5 took 60 to 80 ps at
# 25 to 31. Leaves of more than 20 registers get BUFx12f, and are split in two
# where their registers spread over more than 35 um. A branch buffer that the
# legaliser left more than 40 um from the centre of its loads moves halfway
# between its driver and them (flow/clock_tree.tcl).
export CTS_BUF_LIST         = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUF         = BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE     = 32
export CTS_CLUSTER_DIAMETER = 35
export CTS_BUF_DISTANCE     = 60
export CTS_SRAM_BUF         = BUFx8_ASAP7_75t_SL
export CTS_GATE_CELL        = ICGx5_ASAP7_75t_SL
export CTS_GATE_CLUSTER_SIZE = 16
export CTS_LEAF_LARGE_BUF   = BUFx12f_ASAP7_75t_SL
export CTS_LEAF_LARGE_LOAD  = 20
export CTS_LEAF_SPLIT_SPAN  = 35
export CTS_BRANCH_REACH     = 40
export SKIP_CTS_REPAIR_TIMING = 1

# Clock trunks
# A buffer at each clock port and a repeater every 80 um carry the clocks to
# the controllers, with a last repeater 25 um before a controller's gate and
# raw-clock registers. In shift, RVT delay cells on the scan_clk branches bring
# the three domains' mean register arrivals within 8 ps.
export CLOCK_TRUNK_BUF      = BUFx12f_ASAP7_75t_SL
export CLOCK_TRUNK_STEP     = 80
export CLOCK_TRUNK_LAST     = 25
export SCAN_BALANCE_BUF     = BUFx2_ASAP7_75t_R
export SCAN_BALANCE_STEP_PS = 8

# st_clk root
# The st controller and root buffer are tried at these shares of the way from
# the centre of the st registers to the st_clk port, and the earliest latest
# arrival is kept among those that take at most 23 ps off the host input setup
# or output hold slack. Release 1.1 signed off +48.6 ps of input setup and
# +50.8 ps of output hold against a 25 ps target.
# Routing added 1.4 ps to the st_clk skew of release-4's tree stage, so a
# place is taken only with a skew of at most 75 ps there, against 80 ps.
export CLOCK_ROOT_SHARES      = 0 0.2 0.3 0.4 0.5 0.6 0.7
export CLOCK_ROOT_PORT_SPEND  = 23
export CLOCK_ROOT_SKEW        = 75

# Scan chain order
# Flops move within 8 positions of a failing link, and the scan wire grows by
# at most 4% over the band order, inside the 5% allowed.
export SCAN_ORDER_WINDOW     = 8
export SCAN_WIRE_BUDGET      = 0.04

# Scan enable tree
# The shift repair gives scan_en a tree of its own: leaves of at most 32 loads
# within 35 um (half-perimeter) on BUFx4, branches of at most 16 on BUFx8 up to
# the port buffer, and BUFx2 delay cells after the port buffer wherever the
# loads on scan_clk would miss hold at FF by the hold margin.
export SCAN_ENABLE_LEAF_BUF     = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_LEAF_LOADS   = 32
export SCAN_ENABLE_LEAF_SPAN    = 35
export SCAN_ENABLE_BRANCH_BUF   = BUFx8_ASAP7_75t_R
export SCAN_ENABLE_BRANCH_LOADS = 16
export SCAN_ENABLE_DELAY_BUF    = BUFx2_ASAP7_75t_R

# Repair margins
# Setup on placement parasitics after the tree read 7.5 ps pessimistic against
# sign-off on route-2 and 25.9 ps optimistic on route-3, so the tree stages
# repair to 30 ps. Global routing parasitics lie closer to the extracted ones,
# and the repairs on them (the test modes' and the flow's own) take 15 ps.
# The hold margin is the drift of hold slack at FF from the tree stage's
# estimate to sign-off on release-4 (make hold-drift), over the endpoints
# below 30 ps whose path no later stage changed: 0.1% of them lose 10.4 ps or
# more, scan links and register D pins alike, so one margin of 10 ps serves
# every class and the ECO on extracted wires takes the few beyond it.
# Slew and capacitance are repaired 10% below their limits, since route-3
# ended with two pins 0.1 ps over the 320 ps slew limit.
export TREE_SETUP_MARGIN    = 30
export SETUP_SLACK_MARGIN   = 15
export HOLD_SLACK_MARGIN    = 10
export SLEW_MARGIN          = 10
export CAP_MARGIN           = 10

# Routing and finishing
export SKIP_REPORT_METRICS  = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/flow/pin_access.tcl

# ECO on the routed database
# The ECO repairs hold on extracted wires to 3 ps, against small differences
# from the sign-off extraction.
export ECO_HOLD_MARGIN      = 3
# Route-4's sign-off found one hold miss, 4.1 ps at SS in shift from scan_in[15]
# to the ts chain's first flop. Two of the seven RVT delay cells on the ts
# branch of scan_clk take their SLVT flavour, which clocks the ts domain
# earlier in shift with every wire kept (-4.1 ps to +14.3 ps at SS,
# scan_out[15] 409.4 to 393.4 ps, FF unchanged at +4.9 ps). Two buffers
# before that pin, routed by the ECO routing session, pass sign-off too and
# give shift 11 ps more at SS, but FF hold is the same, so the swap stays.
export ECO_HOLD_MODE        = shift
# ECO_HOLD_PINS names load pins short of hold in ECO_HOLD_MODE. Release-7's
# sign-off found one, 1.4 ps at FF in shift, from scan_in[7] to the first flop
# of its chain. With the branch buffer rule of the tree stage, two chain links
# in bank 0 of the bins read +0.5 and +0.7 ps at FF in shift on the routed
# database of 47af0bd (one corner loaded, the ECO session's extraction), the
# only links below +2 ps. The shift session repairs nothing else, so they are
# named too. A buffer before an SI pin delays only the shift path.
export ECO_HOLD_PINS        = g_lane[0].u_fifo.storage[1486]$$_DFFE_PP_/SI \
  u_stat_engine.g_bins[0].u_bank.sram_wdata[124]$$_DFF_P_/SI \
  u_stat_engine.g_bins[0].u_bank.last_row[6]$$_DFF_P_/SI
export ECO_HOLD_CELL        = BUFx2_ASAP7_75t_R
export ECO_HOLD_CELLS       = 2
export ECO_SWAP_CELLS       = scan_balance_ts_0_0 BUFx2_ASAP7_75t_SL scan_balance_ts_0_1 BUFx2_ASAP7_75t_SL
# The ECO routing session routes only the touched nets and holds every other
# wire. Two inserted buffers took 3.7 minutes and 9.0 GB. It stops on a
# database whose wires an extraction has ordered, since those lose the
# router's patches and pieces of wire in the GDS.
# Run gate-2 (release 1.1's first routed run) ended with 37 pins up to 14.3 ps
# over the 320 ps slew limit on extracted wires, 33 of them behind one buffer
# of the packet engine's read_index, which the estimates before routing had
# left within the margin. The repair sessions buffer those nets, so their
# changes are routed.
export ECO_ROUTE            = 1
# The ECO routing session holds other wires as special wiring, and the router
# applies no corner spacing or end-of-line rule against them. After each
# pass, the router's rule checker reads boxes around the routed nets
# (flow/eco_route_check.tcl), and the held nets that its markers name are
# routed again with the ECO nets in the next pass, for at most
# ECO_RECHECK_PASSES passes. ECO_REROUTE_NETS can seed the first pass with
# held nets that those passes found on an earlier build of the same netlist.
# Net names follow the netlist, so the list starts empty for a new one.
export ECO_REROUTE_NETS     =
export ECO_RECHECK_PASSES   = 3
# ECO_SPLIT_DRIVERS names buffers or clock gates whose far loads get a copy
# of the driver in the ECO_SPLIT_MODE session. The first sign-off run of
# 2a5f53e read 61.1 ps of clock slew at TT (limit 60 ps) at three registers of
# lane 1's record FIFO, row 6, the only pins over the limit and the three
# farthest of the 15 on one gate copy of the tree stage. The gate's copy takes
# the 7 registers on one side of their box.
export ECO_SPLIT_MODE       = shift
export ECO_SPLIT_DRIVERS    = clone_426_g_lane[1].u_fifo.g_row[6].u_gate.u_icg
# Gate-4's sign-off read 60.4 to 64.7 ps of clock slew at TT, against 60 ps,
# at the registers of two full leaves and of the st controller, whose trunk
# ended 58 um from its farthest register. The tree stage now splits such
# leaves and puts a repeater before the controller; ECO_RESIZE_CELLS names
# cells that take another master in the first repair session.
export ECO_RESIZE_CELLS     =
