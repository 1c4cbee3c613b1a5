# ECO routing

# The repair sessions removed the wires of every net that they touched, gave
# those nets new guides and listed them. The detailed router routes exactly
# those nets here, and every other wire is held unchanged.
source $::env(SCRIPTS_DIR)/load.tcl

# Swap cells for another flavour of the same footprint
# ECO_SWAP_CELLS lists instance and master pairs. The pins keep their shapes,
# so every wire stays as routed.
proc swap_cells {} {
  foreach {name master_name} $::env(ECO_SWAP_CELLS) {
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "ECO: cannot swap $name to $master_name"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      error "ECO: $master_name does not share the footprint of [$old getName]"
    }
    $inst swapMaster $master
    puts "ECO: $name from [$old getName] to $master_name"
  }
}

# Keep the routed database when ECO routing is off
# The repairs are then only reported, and the routed database is filled and
# goes on unchanged.
if {!$::env(ECO_ROUTE)} {
  load_design $::env(ECO_BASE).odb $::env(ECO_FROM).sdc
  swap_cells
  set list_file [open $::env(RESULTS_DIR)/eco_nets.txt r]
  set listed [llength [lsort -unique [split [string trim [read $list_file]] "\n"]]]
  close $list_file
  puts "ECO routing is off: $listed nets that the repair sessions touched are left as routed before them"
  close [open $::env(RESULTS_DIR)/eco_routed_nets.txt w]
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
  orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_TO).sdc
  exit
}
load_design $::env(ECO_FROM).odb $::env(ECO_FROM).sdc
swap_cells
set block [ord::get_db_block]

# Stop on wires that an extraction ordered
# An ordered wire has lost the router's patch rectangles, and the GDS merge
# reads some of its paths shorter than the database holds them.
set ordered 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net isWireOrdered]} {
    incr ordered
  }
}
if {$ordered} {
  error "ECO routing: $ordered routed nets of $::env(ECO_FROM) have ordered wires"
}

# Route held nets again
# The router holds its new wires to every rule against the nets that it
# routes, but not against held wiring: in gate-4, sign-off found 9 M2 corner
# spacing and 3 M3 end-of-line markers between nets of this session and held
# ones. The held nets of ECO_REROUTE_NETS, and those that the rule check of
# earlier passes found (ECO_REROUTE_FOUND, flow/eco_route_check.tcl), lose
# their wires here and are routed on their global routes with the touched
# nets.
# Names are split on white space, so that a backslash in a name stays.
set reroute [regexp -all -inline {\S+} $::env(ECO_REROUTE_NETS)]
if {[info exists ::env(ECO_REROUTE_FOUND)] && [file exists $::env(ECO_REROUTE_FOUND)]} {
  set stream [open $::env(ECO_REROUTE_FOUND) r]
  set found [split [string trim [read $stream]] "\n"]
  close $stream
  puts "ECO routing: [llength $found] held nets from the rule check of earlier passes"
  set reroute [lsort -unique [concat $reroute $found]]
}
set rerouted 0
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getGuides]] == 0} {
    error "ECO routing: no net $name with guides to route again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO routing: [llength $reroute] nets of ECO_REROUTE_NETS and the rule check, $rerouted of them unrouted to route again"

# Find the nets to route
# The incremental global routes of the repair sessions can also reroute nets
# that the repairs left alone, and remove their wires, so every signal net
# without a wire is routed, not only the listed ones.
set list_file [open $::env(RESULTS_DIR)/eco_nets.txt r]
set listed [lsort -unique [split [string trim [read $list_file]] "\n"]]
close $list_file
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getTermCount] > 1
      && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] 1
  }
}
puts "ECO routing: [dict size $touched] nets without wires, [llength $listed] listed by the repair sessions"
set stream [open $::env(RESULTS_DIR)/eco_routed_nets.txt w]
puts -nonewline $stream [join [dict keys $touched] "\n"]
close $stream

# Route only when a repair session touched a net
if {[dict size $touched] > 0} {

  # Keep the guides of the touched nets alone
  # The track assigner works on every net that has guides and lays tracks
  # over routed wires too, which left the whole block to route again.
  set unguided 0
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
      $net clearGuides
    } elseif {[llength [$net getGuides]] == 0 && [$net getTermCount] > 1} {
      puts "No guides on touched net [$net getName]"
      incr unguided
    }
  }
  if {$unguided} {
    error "ECO routing: $unguided touched nets have no guides"
  }

  # Hold every other wire as special wiring
  # Even without guides, the first pass of the detailed router takes every
  # routed net in each window into its workers, and on this block that needs
  # over 40 GB. A special net is a fixed obstacle instead. Its own wire is
  # detached, because the router rewrites the wire of every net at its end.
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set path_itr [odb::new_dbWirePathItr]
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y COREWIRE
          continue
        }
        set x1 [$shape xMax]
        # The router reads a box as a centre line and a width, and stops on a
        # box whose sides are both odd, so such a patch is widened by a unit.
        if {([$shape xMax] - [$shape xMin]) % 2 && ([$shape yMax] - [$shape yMin]) % 2} {
          incr x1
        }
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] $x1 [$shape yMax] COREWIRE
      }
    }
    $net setSpecial
    $wire detach
    lappend held $net $wire
  }
  puts "ECO routing: [expr {[llength $held] / 2}] routed nets held"

  # Drop the stored pin access
  # The access points in the database were found with every net routable.
  # Left in place, the router rewrites some that its own loaded copies still
  # point to, and stops when it writes them back.
  set top 0
  foreach inst [$block getInsts] {
    set top [expr {max($top, [$inst getPinAccessIdx])}]
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      for {set index 0} {$index <= $top} {incr index} {
        $master clearPinAccess $index
      }
    }
  }

  # Route the touched nets
  set_propagated_clock [all_clocks]
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]

  # Give the held nets their wires back
  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
  puts "ECO routing: [dict size $touched] nets routed, $violations violations left"
  if {![design_is_routed -verbose]} {
    error "ECO routing left nets unrouted"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.log
}

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_TO).sdc
