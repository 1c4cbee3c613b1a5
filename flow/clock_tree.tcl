# Clock trees

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Speed up the clock controllers
# The muxes are instantiated in RVT and the gates at the clock_gate wrapper's
# drive. SLVT muxes and stronger gates shorten every insertion delay.
set faster {
  u_cw_clock.u_mux.u_mux AO22x2_ASAP7_75t_SL
  u_st_clock.u_mux.u_mux AO22x2_ASAP7_75t_SL
  u_ts_clock.u_mux AO22x2_ASAP7_75t_SL
  u_cw_clock.u_gate.u_icg ICGx4_ASAP7_75t_SL
  u_st_clock.u_gate.u_icg ICGx4_ASAP7_75t_SL
}
dict for {name master_name} $faster {
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "cannot give $name the cell $master_name"
  }
  $inst swapMaster $master
}

# Hand the gated registers to the tree builder
# Behind their gates, the registers of a gated group would get a subtree of
# their own below a tree of the gates, which the builder makes several buffer
# levels deeper than the other registers. Each group's clock pins move onto the
# domain root instead, and the gate is taken off the root until the tree
# stands.
set gated_loads [dict create]
foreach root {u_cw_clock.u_mux.u_mux u_st_clock.u_mux.u_mux u_ts_clock.u_mux} {
  set root_net [[[$block findInst $root] findITerm Y] getNet]
  foreach iterm [$root_net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
        error "clock gate [$gate getName] drives another clock gate"
      }
      lappend loads $load
    }
    foreach load $loads {
      $load disconnect
      $load connect $root_net
    }
    if {[llength $loads]} {
      $iterm disconnect
      dict set gated_loads $gate $loads
    }
  }
}
puts "Clock gates held off the tree: [dict size $gated_loads]"

# Move each controller to the root of its tree
# The tree builder moves each domain mux to the centre of the box around the
# clock pins that it drives, and starts the tree there. The controller's gate
# and registers, and with them the end of its clock trunks, go to that point
# first, so that no clock wire runs past the root and back.
foreach {controller root} {u_cw_clock u_cw_clock.u_mux.u_mux u_st_clock u_st_clock.u_mux.u_mux u_ts_clock u_ts_clock.u_mux} {
  set net [[[$block findInst $root] findITerm Y] getNet]
  set x_min inf
  set y_min inf
  set x_max -inf
  set y_max -inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set x_min [expr {min($x_min, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set x_max [expr {max($x_max, $x)}]
      set y_max [expr {max($y_max, $y)}]
    }
  }
  set centre [list [expr {round(($x_min + $x_max) / 2.0)}] [expr {round(($y_min + $y_max) / 2.0)}]]
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match "$controller.*" [$inst getName]]} {
      $inst setLocation {*}$centre
      incr moved
    }
  }
  puts [format "Controller %s: %d cells to (%.1f, %.1f)" $controller $moved \
    [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]
}
source $::env(BLOCK_ROOT)/flow/clock_trunk.tcl
set_placement_padding -global -left 1 -right 1
detailed_placement

# Take the SRAM clock pins off the tree builder
# Left on, the builder gives the macros a tree of their own that arrives well
# before the bank registers. They join the register tree's nearest leaf after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}
puts "SRAM clock pins held off the tree: [llength $sram_clocks]"

# Build the trees below each domain mux
# Clock wires are routed on M5 and up, whose resistance is well below the
# platform's default estimate for clock nets.
set_wire_rc -clock -layer M5
repair_clock_inverters

# Build below the domain muxes only
# The raw clock nets reach only the controller beside its port, and scan_clk
# only the three muxes, so a tree there would add two buffer levels to every
# insertion delay.
# Each root net takes its domain's name, since the tree builder names its
# buffers after the net and cannot look up an escaped name.
set root_names {}
foreach {name domain} {u_cw_clock.u_mux.u_mux cw u_st_clock.u_mux.u_mux st u_ts_clock.u_mux ts} {
  set net [[[$block findInst $name] findITerm Y] getNet]
  if {[$net getName] ne "${domain}_root"} {
    $net rename "${domain}_root"
  }
  lappend root_names "${domain}_root"
}
puts "Clock roots: $root_names"
clock_tree_synthesis -clk_nets [join $root_names] -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)

# Bring stranded branch buffers back towards their loads
# A branch point of the tree that falls in the notch of the outline is
# legalised onto the notch's edge, which can lie far from the buffer's own
# loads. In release-7, clkbuf_6_11__f_cw_root stood at the notch's inner
# corner, 90.9 um from the centre of its loads and 110 um from the farthest,
# so its lane gates saw 122.8 ps of slew and set cw_clk's latest insertion
# (326.8 ps at SS, against 298.5 ps in release-6). A buffer driven by another
# clock buffer whose loads' centre lies more than CTS_BRANCH_REACH um from it,
# and farther than half its driver's distance to that centre, moves halfway
# between its driver and the centre, which shares the wire between its input
# net and its own, as the parent copies below. Its dummy loads, which the
# builder set beside it, count in no centre and move with it. The root
# buffers stay beside their muxes, whose drive is weak. This runs on the
# builder's tree and again once the gates have taken the leaves' places,
# since that gives the branches new loads.
proc box_centre {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc bring_branch_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(CTS_BRANCH_REACH) * $dbu)}]
  set brought 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} {
      continue
    }
    set driver NULL
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set load_points {}
    set dummies {}
    foreach iterm [$out_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      } else {
        lappend load_points [lrange [$iterm getAvgXY] 1 2]
      }
    }
    if {$load_points eq {}} {
      continue
    }
    set centre [box_centre $load_points]
    set driver_point [lrange [$driver getAvgXY] 1 2]
    set from_here [manhattan [lrange [$inst getLocation] 0 1] $centre]
    if {$from_here <= $reach || 2 * $from_here <= [manhattan $driver_point $centre]} {
      continue
    }
    set target [list [expr {([lindex $driver_point 0] + [lindex $centre 0]) / 2}] \
      [expr {([lindex $driver_point 1] + [lindex $centre 1]) / 2}]]
    foreach moved [concat [list $inst] $dummies] {
      $moved setLocation {*}$target
      $moved setPlacementStatus PLACED
    }
    incr brought
    puts [format "Branch buffer %s: %.1f um from its loads' centre, moved to (%.1f, %.1f)" \
      [$inst getName] [expr {$from_here / double($dbu)}] \
      [expr {[lindex $target 0] / double($dbu)}] [expr {[lindex $target 1] / double($dbu)}]]
  }
  puts "Branch buffers brought towards their loads: $brought"
}
bring_branch_buffers

# Put the clock gates in the places of leaf buffers
# The leaves under every parent that reaches a gated group are built again by
# gate. The parent's registers are split by the gate that they belong to, and
# each part into clusters of the tree builder's size and diameter. An ungated
# cluster gets a leaf buffer and a gated cluster a gate of its own, so the gate
# takes the place of a leaf buffer and adds no level. A gate takes
# CTS_GATE_CELL and at most CTS_GATE_CLUSTER_SIZE registers, where its delay
# is near a full leaf buffer's. The netlist's gate serves its group's first
# cluster, and the others get copies with the same enables. The rebuilt
# leaves lose their dummy loads, since their loads change.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Give the clock pins below a leaf buffer, or "branch" for any other buffer
proc leaf_loads {buffer} {
  set net [[$buffer findITerm Y] getNet]
  if {$net eq "NULL"} {
    return branch
  }
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]} {
      return branch
    }
    lappend loads $load
  }
  return $loads
}

# Split clock pins {iterm x y} along the longer side of their box
proc split_clusters {pins size diameter} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $pins]
  if {$count <= $size && max($width, $height) <= $diameter} {
    return [list $pins]
  }
  set parts [expr {max(2, int(ceil(double($count) / $size)))}]
  set cut [expr {max(1, ($count * ($parts / 2)) / $parts)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  return [concat [split_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size $diameter] \
    [split_clusters [lrange $sorted $cut end] $size $diameter]]
}

# Find each gated register's gate and the parent of its leaf
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set cluster_size $::env(CTS_CLUSTER_SIZE)
set gate_cluster_size $::env(CTS_GATE_CLUSTER_SIZE)
set cluster_diameter [expr {round($::env(CTS_CLUSTER_DIAMETER) * $dbu)}]
set gate_of [dict create]
set parents [dict create]
dict for {gate loads} $gated_loads {
  $gate swapMaster $gate_master
  foreach load $loads {
    dict set gate_of $load $gate
    set net [$load getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "gated register [[$load getInst] getName] hangs on no leaf buffer"
    }
    set leaf [$driver getInst]
    dict set parents [[$leaf findITerm A] getNet] 1
  }
}

set unused [dict keys $gated_loads]
set copies 0
set new_leaves 0
set leaves_before 0
set drivers_after 0
set parent_copies 0
foreach parent [dict keys $parents] {

  # Gather the parent's registers by gate
  set fanout_before [expr {[llength [$parent getITerms]] - 1}]
  set parent_drivers {}
  set leaves {}
  set parts [dict create]
  foreach iterm [$parent getITerms] {
    set leaf [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set loads [leaf_loads $leaf]
    if {$loads eq "branch"} {
      continue
    }
    lappend leaves $leaf
    foreach load $loads {
      if {[string match clkload* [[$load getInst] getName]]} {
        odb::dbInst_destroy [$load getInst]
        continue
      }
      lassign [$load getAvgXY] found x y
      set key [expr {[dict exists $gate_of $load] ? [dict get $gate_of $load] : ""}]
      dict lappend parts $key [list $load $x $y]
    }
  }
  set leaf_master [[lindex $leaves 0] getMaster]
  incr leaves_before [llength $leaves]

  # Drive each cluster from a leaf buffer or a gate
  dict for {key pins} $parts {
    set size [expr {$key eq "" ? $cluster_size : $gate_cluster_size}]
    foreach cluster [split_clusters $pins $size $cluster_diameter] {
      if {$key eq "" && [llength $leaves]} {
        set driver [lindex $leaves 0]
        set leaves [lrange $leaves 1 end]
        set net [[$driver findITerm Y] getNet]
      } elseif {$key eq ""} {
        incr new_leaves
        set driver [odb::dbInst_create $block $leaf_master "clkbuf_gate_leaf_$new_leaves"]
        set net [odb::dbNet_create $block "clknet_gate_leaf_$new_leaves"]
        $net setSigType CLOCK
        [$driver findITerm A] connect $parent
        [$driver findITerm Y] connect $net
      } elseif {[lsearch -exact $unused $key] >= 0} {
        set driver $key
        set unused [lsearch -all -inline -not -exact $unused $key]
        set net [[$driver findITerm GCLK] getNet]
        [$driver findITerm CLK] connect $parent
      } else {
        incr copies
        set driver [odb::dbInst_create $block $gate_master "clone_${copies}_[$key getName]"]
        foreach pin {ENA SE} {
          [$driver findITerm $pin] connect [[$key findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "clonenet_${copies}_[[[$key findITerm GCLK] getNet] getName]"]
        $net setSigType CLOCK
        [$driver findITerm GCLK] connect $net
        [$driver findITerm CLK] connect $parent
      }
      foreach pin $cluster {
        [lindex $pin 0] disconnect
        [lindex $pin 0] connect $net
      }
      set xs [lmap pin $cluster {lindex $pin 1}]
      set ys [lmap pin $cluster {lindex $pin 2}]
      $driver setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      $driver setPlacementStatus PLACED
      lappend parent_drivers [list [$driver findITerm [expr {$key eq "" ? "A" : "CLK"}]] \
        {*}[lrange [$driver getLocation] 0 1]]
      incr drivers_after
    }
  }

  # Remove the leaf buffers left over
  foreach leaf $leaves {
    set net [[$leaf findITerm Y] getNet]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
  }

  # Share the parent's new drivers among copies of it
  # Split by gate, a parent's registers need more drivers than before, and a
  # parent with twice its former load set the latest insertion of each clock.
  # Copies of the parent, on the same input net, keep each at its former load
  # and add no level. Each copy sits halfway between the parent and the centre
  # of its own leaves, which shares the wire between the net above and its
  # own: placed at the centre of its leaves, a copy 86 um from the buffer
  # above took 135 ps of slew at its input (gate-4); placed beside the
  # parent, its far leaves lay 48 um from it and the latest st_clk insertion
  # rose from 356.8 to 361.5 ps at SS on the tree's estimate.
  set parent_buffer [driver_of $parent]
  set fanout_after [expr {[llength [$parent getITerms]] - 1}]
  if {$fanout_after <= $fanout_before || $parent_buffer eq "NULL"
      || ![string match BUF* [[[$parent_buffer getInst] getMaster] getName]]} {
    continue
  }
  set parent_buffer [$parent_buffer getInst]
  set groups [expr {int(ceil(double($fanout_after) / $fanout_before))}]
  set size [expr {int(ceil(double([llength $parent_drivers]) / $groups))}]
  set parts [split_clusters $parent_drivers $size [expr {1 << 30}]]
  foreach part [lrange $parts 1 end] {
    incr parent_copies
    set copy [odb::dbInst_create $block [$parent_buffer getMaster] "clkbuf_gate_parent_$parent_copies"]
    set net [odb::dbNet_create $block "clknet_gate_parent_$parent_copies"]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$parent_buffer findITerm A] getNet]
    [$copy findITerm Y] connect $net
    foreach pin $part {
      [lindex $pin 0] disconnect
      [lindex $pin 0] connect $net
    }
    set xs [lmap pin $part {lindex $pin 1}]
    set ys [lmap pin $part {lindex $pin 2}]
    lassign [$parent_buffer getLocation] parent_x parent_y
    $copy setLocation \
      [expr {($parent_x + ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2) / 2}] \
      [expr {($parent_y + ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2) / 2}]
    $copy setPlacementStatus PLACED
  }
}
puts "Clock gates in leaf places: [dict size $gated_loads] gates and $copies copies;\
  $leaves_before leaf buffers under [dict size $parents] parents rebuilt as $drivers_after drivers;\
  $parent_copies parent copies"

# Upsize or split the fullest leaf buffers
# The tree builder gives BUFx8 to leaves of 30 registers, which then take
# 60 ps or more, against 35 ps for the larger buffer. A full leaf whose
# registers also spread over more than CTS_LEAF_SPLIT_SPAN um (half-perimeter)
# is split in two along its longer side, each half on a large buffer from the
# same parent: one such leaf of 29 registers over 36.7 um still gave 66 ps of
# clock slew at SS on BUFx16f (gate-4).
set large_leaf [[ord::get_db] findMaster $::env(CTS_LEAF_LARGE_BUF)]
set split_span [expr {round($::env(CTS_LEAF_SPLIT_SPAN) * $dbu)}]
set upsized 0
set split 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} {
    continue
  }
  set loads [leaf_loads $inst]
  if {$loads eq "branch" || [llength $loads] <= $::env(CTS_LEAF_LARGE_LOAD)} {
    continue
  }
  set pins {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend pins [list $load $x $y]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[$inst getMaster] ne $large_leaf} {
    $inst swapMaster $large_leaf
    incr upsized
  }
  if {$span <= $split_span} {
    continue
  }
  incr split
  set halves [split_clusters $pins [expr {([llength $pins] + 1) / 2}] [expr {1 << 30}]]
  set parent [[$inst findITerm A] getNet]
  set drivers [list $inst]
  foreach half [lrange $halves 1 end] {
    set copy [odb::dbInst_create $block $large_leaf "clkbuf_leaf_split_${split}_[llength $drivers]"]
    set net [odb::dbNet_create $block "clknet_leaf_split_${split}_[llength $drivers]"]
    $net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $net
    foreach pin $half {
      [lindex $pin 0] disconnect
      [lindex $pin 0] connect $net
    }
    lappend drivers $copy
  }
  foreach driver $drivers half $halves {
    set xs [lmap pin $half {lindex $pin 1}]
    set ys [lmap pin $half {lindex $pin 2}]
    $driver setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $driver setPlacementStatus PLACED
  }
}
puts "Leaf buffers of more than $::env(CTS_LEAF_LARGE_LOAD) registers on $::env(CTS_LEAF_LARGE_BUF):\
  $upsized upsized, $split split in two"
bring_branch_buffers

# Give each SRAM a leaf of its own
# A new buffer beside the SRAM's clock pin hangs on the parent of the nearest
# register leaf of the SRAM's own tree, so the macro is clocked at the level of
# the bank registers.
proc root_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}
set leaves {}
foreach net [$block getNets] {
  set driver NULL
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && $driver ne "NULL" && [string match clkbuf* [[$driver getInst] getName]]} {
    lappend leaves [list [$driver getInst] [root_net $net]]
  }
}
set leaf_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUF)]
set sram_index 0
foreach entry $sram_clocks {
  lassign $entry pin root
  set box [$pin getBBox]
  set px [$box xMin]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf buffer leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of [$root getName] for [[$pin getInst] getName]"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sram_$sram_index"]
  set net [odb::dbNet_create $block "clknet_sram_$sram_index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [[$pin getInst] getBBox]
  if {$px - [$macro_box xMin] < [$macro_box xMax] - $px} {
    set bx [expr {[$macro_box xMin] - 4 * $dbu}]
  } else {
    set bx [expr {[$macro_box xMax] + 3 * $dbu}]
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  puts [format "%s clk from %s beside %s" [[$pin getInst] getName] [$buffer getName] [$best getName]]
  incr sram_index
}
source $::env(BLOCK_ROOT)/flow/clock_root.tcl
global_connect
detailed_placement

# Read the constraints again on the built tree
# The port budgets are taken at the mean arrival of each clock's registers.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(MODE_SDC)
estimate_parasitics -placement
source $::env(BLOCK_ROOT)/flow/scan_order.tcl
estimate_parasitics -placement
source $::env(BLOCK_ROOT)/flow/repair_constants.tcl
set tree_sdc [open $::env(RESULTS_DIR)/4_1_cts_repair.sdc w]
puts $tree_sdc "set ::clock_tree_built 1\nsource $::env(MODE_SDC)"
close $tree_sdc
repair_design_with_constants $::env(RESULTS_DIR)/4_1_cts_repair.sdc
unset_case_analysis [get_ports scan_en]
report_clock_skew -setup
report_clock_min_period

# Repair setup, then hold
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $::env(TREE_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20 -verbose

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
