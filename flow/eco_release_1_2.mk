# ECO settings of release 1.2's layout
# These name nets and cells of the netlist of commit 92c7442 (release 1.2),
# where flow/config.mk sets them, and apply to that layout only. No stage of
# a later netlist reads this file.

# Held nets to route again in the first ECO routing pass
# Gate-6's sign-off named the first ten (13 markers), release-3's the next
# four (4 corner spacing markers) and release-3b's the last two (2 corner
# spacing markers), each exactly as the rule check did on the same database.
export ECO_REROUTE_NETS     = _096542_ _093264_ _093305_ _096074_ _096237_ \
                              _096245_ net11139 net14438 net10279 _103551_ \
                              net13412 _089172_ _096139_ clknet_gate_parent_121 \
                              _002226_ clonenet_483_g_lane\[2\].u_lane.g_align\[2\].codeword_clk

# Buffer split in the shift repair session
# In gate-2, place12815 drove the packet engine's answer select from
# read_index[1], 137 loads that reached 334 ps of slew at SS on extracted
# wires. Placement repair names its buffers in order, so in the builds of
# 92c7442 (release-5 and release-6) the name fell on a buffer of 45 loads,
# whose far 23 loads took the copy.
export ECO_SPLIT_MODE       = shift
export ECO_SPLIT_DRIVERS    = place12815
