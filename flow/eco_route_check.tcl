# Rule check around the ECO routing session's nets
#
# The ECO routing session holds every other wire as special wiring, and the
# router does not hold its new wires to corner spacing or end-of-line rules
# against such wiring: gate-4, gate-6 and release-3 each ended with sign-off
# markers between a net of that session and a held net. This session reads
# the routed database, runs the router's own rule checker in boxes around
# the nets that the ECO routing session routed, and writes each held net that
# a marker names together with a routed net, one name a line, with the
# routed nets that it meets.
#
# CHECK_ODB is the routed database, CHECK_NETS a file with the names of the
# nets that the session routed, CHECK_OUT the file of held nets, and
# CHECK_REPORT the checker's markers. The boxes are the nets' global routes
# grown by 2 um, merged while a merged box stays within CHECK_BOX_AREA um2.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {2 * $dbu}]
set limit [expr {$::env(CHECK_BOX_AREA) * $dbu * $dbu}]

# The routed nets and their boxes
set stream [open $::env(CHECK_NETS) r]
set names [lsort -unique [split [string trim [read $stream]] "\n"]]
close $stream
if {![llength $names]} {
  close [open $::env(CHECK_OUT) w]
  close [open $::env(CHECK_REPORT) w]
  puts "eco_route_check: $::env(CHECK_NETS) names no routed net"
  puts "eco_route_check: 0 markers between a routed and a held net, 0 held nets in them"
  exit
}
set routed [dict create]
set boxes {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route_check: no net $name in $::env(CHECK_ODB)"
  }
  set guides [$net getGuides]
  if {[$net getWire] eq "NULL" || ![llength $guides]} {
    error "eco_route_check: net $name has no wire or no global route"
  }
  dict set routed $name 1
  set x1 inf
  set y1 inf
  set x2 -inf
  set y2 -inf
  foreach guide $guides {
    set box [$guide getBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  lappend boxes [list [expr {int($x1) - $margin}] [expr {int($y1) - $margin}] \
    [expr {int($x2) + $margin}] [expr {int($y2) + $margin}]]
}

# Merge boxes that overlap, while the merged box stays within the limit
proc area {box} {
  lassign $box x1 y1 x2 y2
  return [expr {double($x2 - $x1) * ($y2 - $y1)}]
}
proc union {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
}
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}
set merged 1
while {$merged} {
  set merged 0
  set out {}
  foreach box $boxes {
    set placed 0
    for {set index 0} {$index < [llength $out]} {incr index} {
      set other [lindex $out $index]
      if {[overlap $box $other]} {
        set joined [union $box $other]
        if {[area $joined] <= $limit} {
          lset out $index $joined
          set placed 1
          set merged 1
          break
        }
      }
    }
    if {!$placed} {
      lappend out $box
    }
  }
  set boxes $out
}
puts "eco_route_check: [dict size $routed] routed nets in [llength $boxes] boxes"

# Check each box and keep the markers between a routed and a held net
set partners [dict create]
set markers 0
set report [open $::env(CHECK_REPORT) w]
set part $::env(CHECK_REPORT).box
set count 0
foreach box $boxes {
  incr count
  file delete $part
  set start [clock seconds]
  drt::check_drc -box $box -output_file $part
  if {![file exists $part]} {
    error "eco_route_check: the checker wrote no report for box $count"
  }
  set stream [open $part r]
  set text [read $stream]
  close $stream
  puts "eco_route_check: box $count of [llength $boxes], [format %.1f [expr {[area $box] / $dbu / $dbu}]] um2,\
    [regexp -all -line {^violation type:} $text] markers, [expr {[clock seconds] - $start}] s"
  set type ""
  foreach line [split $text "\n"] {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set nets {}
    foreach source [regexp -all -inline {net:\S+} $sources] {
      lappend nets [string range $source 4 end]
    }
    set mine {}
    set held {}
    foreach name [lsort -unique $nets] {
      if {[dict exists $routed $name]} {
        lappend mine $name
        continue
      }
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend held $name
      }
    }
    if {![llength $mine] || ![llength $held]} {
      continue
    }
    incr markers
    puts $report "$type: [join $mine] against held [join $held]"
    foreach name $held {
      foreach other $mine {
        dict lappend partners $name $other
      }
    }
  }
}
close $report
file delete $part

set stream [open $::env(CHECK_OUT) w]
dict for {name others} $partners {
  puts $stream "$name [lsort -unique $others]"
}
close $stream
puts "eco_route_check: $markers markers between a routed and a held net, [dict size $partners] held nets in them"
