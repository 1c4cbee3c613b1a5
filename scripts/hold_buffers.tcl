# Hold buffers by stage, mode and kind

# HOLD_STAGES lists the stage databases in flow order, HOLD_ODB the final one.
# Each hold buffer is counted at the first stage whose database has it, and
# its kind is the kind of the loads that it reaches through buffers.
foreach name {HOLD_STAGES HOLD_ODB HOLD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_buffers: $name is not set"
  }
}

# List the hold buffers of each stage
set first_stage [dict create]
foreach path $::env(HOLD_STAGES) {
  if {![file exists $path]} {
    error "hold_buffers: $path is missing"
  }
  set stage [file rootname [file tail $path]]
  puts "Reading $stage"
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {[string match hold* $name] && ![dict exists $first_stage $name]} {
      dict set first_stage $name $stage
    }
  }
  odb::dbDatabase_destroy $db
}

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the kind of one load
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^u_(cw|st|ts)_clock\.} [$inst getName]]} {
    return controller
  }
  if {[string match SDFH* [$master getName]]} {
    if {$pin eq "SI"} {
      return SI
    }
    if {$pin eq "D"} {
      if {[[$inst findITerm D] getNet] eq [[$inst findITerm SI] getNet]} {
        return controller
      }
      return D
    }
  }
  return logic
}

# Follow a buffer's output through buffers to its loads
proc reached_kinds {inst} {
  set kinds {}
  set nets [list [[$inst findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend kinds port
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        lappend kinds [load_kind $iterm]
      }
    }
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] == 0} {
    return none
  }
  return [join $kinds +]
}

# Count by stage and kind
set counts [dict create]
set areas [dict create]
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $first_stage $name]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set key "[dict get $first_stage $name] [reached_kinds $inst]"
  dict incr counts $key
  if {![dict exists $areas $key]} {
    dict set areas $key 0.0
  }
  dict set areas $key [expr {[dict get $areas $key] + $area}]
  incr total
  set total_area [expr {$total_area + $area}]
}

set report [open $::env(HOLD_REPORT) w]
puts $report [format "%-24s %-28s %8s %10s" stage kind cells "area um2"]
foreach key [lsort [dict keys $counts]] {
  lassign $key stage kind
  puts $report [format "%-24s %-28s %8d %10.1f" $stage $kind [dict get $counts $key] [dict get $areas $key]]
}
puts $report [format "%-24s %-28s %8d %10.1f" total "" $total $total_area]
close $report
puts "Hold buffers: $total, [format %.1f $total_area] um2, in $::env(HOLD_REPORT)"
