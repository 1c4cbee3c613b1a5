# Shift exclusion check

# Load the layout and the shift constraints
foreach name {DB SHIFT_SDC LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
source $::env(SHIFT_SDC)
set block [ord::get_db_block]
puts "Loaded [llength [$block getInsts]] instances and $::env(SHIFT_SDC)"

# Take the excluded D pins from a list, or else from the constraints
if {[info exists ::env(EXCLUSIONS)]} {
  set excluded {}
  set file [open $::env(EXCLUSIONS)]
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      lappend excluded [string trim $line]
    }
  }
  close $file
  puts "Read [llength $excluded] excluded pins from $::env(EXCLUSIONS)"
} elseif {[info exists ::shifted_data_pins]} {
  set excluded [lmap pin $::shifted_data_pins { get_full_name $pin }]
  puts "Took [llength $excluded] excluded pins from the shift constraints"
} else {
  puts "FAIL: the shift constraints set no shifted_data_pins"
  exit 1
}
if {[llength $excluded] == 0} {
  puts "FAIL: no excluded pin to check"
  exit 1
}
if {[info exists ::env(WRITE_LIST)]} {
  set file [open $::env(WRITE_LIST) w]
  puts $file [join $excluded \n]
  close $file
}

# Walk a net back through buffers to its source
proc enable_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "no net"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "no driver on [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} {
      return "[$driver getName] ($master)"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "a buffer chain deeper than 64"
}

# Check each excluded pin
# The SE pins are first read for their setup check from scan_en, and then for
# their value with scan_en held at 1 here, as it is at every shift edge.
set se_slack {}
foreach name $excluded {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set se_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/SE"]
    if {[llength $se_pin] == 1} {
      dict set se_slack $name [get_property $se_pin slack_max]
    }
  }
}
set_case_analysis 1 [get_ports scan_en]
set failures 0
set checked 0
foreach name $excluded {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "FAIL: $name is not one pin of the layout"
    incr failures
    continue
  }
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  set problems {}
  if {[get_property $pin lib_pin_name] ne "D"} {
    lappend problems "pin is [get_property $pin lib_pin_name], not D"
  }
  set se [$inst findITerm SE]
  set si [$inst findITerm SI]
  set d [$inst findITerm D]
  if {$se eq "NULL" || $si eq "NULL" || $d eq "NULL"} {
    lappend problems "$master is not a scan flop"
  } else {
    set source [enable_source [$se getNet]]
    if {$source ne "port scan_en"} {
      lappend problems "SE comes from $source, not from scan_en through buffers"
    }
    if {![dict exists $se_slack $name] || abs([dict get $se_slack $name]) > 1e20} {
      lappend problems "SE has no setup check from scan_en in shift"
    }
    set value [sta::pin_sim_logic_value [get_pins $cell_name/SE]]
    if {$value ne "1"} {
      lappend problems "SE is '$value' with scan_en at 1, not 1"
    }
    if {[$d getNet] eq [$si getNet]} {
      lappend problems "D and SI share net [[$d getNet] getName], so the D path is a shift path"
    }
  }
  if {[regexp {^u_(cw|st|ts)_clock\.} $cell_name]} {
    lappend problems "flop belongs to a clock controller"
  }
  if {[llength $problems]} {
    puts "FAIL: $name: [join $problems {; }]"
    incr failures
  }
  incr checked
  if {$checked % 5000 == 0} {
    puts "Checked $checked of [llength $excluded] pins"
  }
}

# Report
if {$failures} {
  puts "FAIL: $failures of [llength $excluded] excluded D pins are not on flops whose SE follows scan_en, timed in shift"
  exit 1
}
puts "PASS: all [llength $excluded] excluded D pins are on scan flops whose SE is scan_en through buffers, timed from it in shift"
