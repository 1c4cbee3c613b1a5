# Hold slack by endpoint

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set script_file [file normalize [info script]]
set block_root [file dirname [file dirname $script_file]]
set modes [setting DRIFT_MODES {shift func}]
set stage [setting DRIFT_STAGE ""]
set out_dir [setting DRIFT_DIR ""]
if {$stage eq "" || $out_dir eq ""} {
  fail "give DRIFT_STAGE (the table's name) and DRIFT_DIR"
}

# Run each mode in a session of its own
# OpenSTA cannot unload an SDC, so no case setting or exception of one mode
# may stay behind for the next.
if {![info exists ::env(DRIFT_MODE)]} {
  set openroad [setting OPENROAD_EXE openroad]
  set threads [setting DRIFT_THREADS 4]
  if {![llength $modes]} {
    fail "no mode to time"
  }
  set failed {}
  foreach mode $modes {
    puts "Hold slack of $stage in $mode"
    set ::env(DRIFT_MODE) $mode
    set session [open "|[list $openroad -exit -no_init -no_splash -threads $threads $script_file] 2>@1" r]
    while {[gets $session line] >= 0} {
      if {![string match {*STA-1212*} $line]} {
        puts $line
      }
    }
    if {[catch {close $session}]} {
      lappend failed $mode
    }
  }
  if {[llength $failed]} {
    fail "hold slack of $stage failed in: $failed"
  }
  puts "Hold slack of $stage written for: $modes"
  exit 0
}

set mode $::env(DRIFT_MODE)
set odb_file [setting DRIFT_ODB ""]
set parasitics [setting DRIFT_PARASITICS ""]
set sdc_file [file join [setting DRIFT_SDC_DIR [file join $block_root flow constraints]] $mode.sdc]
set lib_files [setting DRIFT_LIBS ""]
set started [clock seconds]

# Refuse anything but the fast corner
if {![llength $lib_files]} {
  fail "$stage/$mode has no libraries (DRIFT_LIBS)"
}
foreach lib_file $lib_files {
  if {![file readable $lib_file]} {
    fail "$stage/$mode cannot read $lib_file"
  }
  set name [file tail $lib_file]
  if {![string match *_FF_* $name] && ![string match fakeram_* $name]} {
    fail "$stage/$mode library $name is not of the FF corner"
  }
}
if {![file readable $odb_file]} {
  fail "$stage/$mode cannot read the database '$odb_file' (DRIFT_ODB)"
}
if {![file readable $sdc_file]} {
  fail "$stage/$mode cannot read $sdc_file"
}
if {$parasitics ne "placement" && ![file readable $parasitics]} {
  fail "$stage/$mode cannot read the parasitics '$parasitics' (DRIFT_PARASITICS: placement or a SPEF)"
}

# Read the design
suppress_message STA 1212
foreach lib_file $lib_files {
  read_liberty $lib_file
}
read_db $odb_file
puts "$stage/$mode: read $odb_file in [expr {[clock seconds] - $started}] s"

# Read the mode's constraints on the built tree
# The SDC picks its port reference registers from the clock arrivals that it
# finds, and the timer then keeps each net's reduced model and misses the
# later set_load on the outputs. The extracted wires are therefore read before
# the SDC and again after it, as sign-off reads them. The placement estimate
# comes after the SDC, as in the tree stage, since only then are the clock
# nets known and given the M5 resistance.
if {$parasitics eq "placement"} {
  source [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 setRC.tcl]
  set_wire_rc -clock -layer M5
} else {
  read_spef $parasitics
}
set ::clock_tree_built 1
if {[catch {source $sdc_file} message]} {
  fail "$stage/$mode constraints $sdc_file do not read: $message"
}
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
foreach name {cw_outside st_outside scan_outside} {
  if {[info exists ::$name]} {
    puts "$stage/$mode: port reference $name [get_full_name [lindex [set ::$name] end]]"
  }
}
suppress_message STA 1010

# Find the worst hold path at every endpoint
set path_ends [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
puts "$stage/$mode: [llength $path_ends] hold path ends in [expr {[clock seconds] - $started}] s"
if {![llength $path_ends]} {
  fail "$stage/$mode found no hold path"
}
set worst [dict create]
foreach path_end $path_ends {
  set name [get_full_name [$path_end pin]]
  if {![dict exists $worst $name] || [$path_end slack] < [[dict get $worst $name] slack]} {
    dict set worst $name $path_end
  }
}

# Name a pin's cell with its master
proc stage_name {pin} {
  set instance [$pin instance]
  return "[get_full_name $instance]:[[$instance cell] name]"
}

# List the cells along a path, each once
proc path_cells {pins} {
  set cells {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [stage_name $pin]
    if {[lindex $cells end] ne $cell} {
      lappend cells $cell
    }
  }
  return $cells
}

# List the loads on a driver's net
proc load_names {pin} {
  set names {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load]} {
      lappend names [expr {[$other is_top_level_port] ? [get_full_name $other] : [stage_name $other]}]
    }
  }
  $pins finish
  return [lsort $names]
}

# Find the clock's arrival at a launching register
# The arrival is that of the edge that launches, less the edge's own time in
# the clock's waveform. A path that starts at a port has no clock pin, and its
# launch is the port's own arrival.
proc launch_arrival {clock_pin start_path clock} {
  if {$clock_pin eq ""} {
    return [expr {[$start_path arrival] * 1e12}]
  }
  set vertex [lindex [$clock_pin vertices] 0]
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  set found nan
  set paths [$vertex path_iterator $active min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark] || $name ne $clock} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $name] time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e12}]
    if {$found eq "nan" || $time < $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Sort an endpoint into its class
proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} {
    return output
  }
  set master [[[$pin instance] cell] name]
  set port [lindex [split [get_full_name $pin] /] end]
  if {[string match fakeram_* $master]} {
    return sram
  }
  if {[string match SDFH* $master] && $port eq "SI"} {
    return chain
  }
  if {([string match SDFH* $master] || [string match DFF* $master]) && $port eq "D"} {
    return register
  }
  return other
}

# Write one row for each endpoint
# Times are in ps. The launch arrival is the clock's at the launching register,
# or the port's own arrival, and required less margin is the capture arrival
# after uncertainty and reconvergence credit, which separates the clock's
# share of a slack change from the data's. The load hash covers every load of
# every net on the data path, since a hold buffer added later on a side branch
# changes the path's delay without touching its cells.
file mkdir $out_dir
set table_file [file join $out_dir ${stage}_$mode.tsv]
set table [open $table_file.tmp w]
puts $table [join {endpoint class check slack startpoint launch_clock capture_clock launch_arrival \
  capture_arrival required margin arrival data_cells clock_hash load_hash data_path} \t]
set written 0
dict for {name path_end} $worst {
  set path [$path_end path]
  set start_path [$path start_path]
  set start [get_property $path_end startpoint]
  set launch_clock [get_property $path_end startpoint_clock]
  set capture_clock [$path_end target_clk]
  set data_pins [lmap point [get_property $path_end points] {$point pin}]
  set clock_pins [lrange [$path pins] [llength $data_pins] end]
  set clock_pin [lindex $clock_pins 0]
  if {$clock_pin ne "" && [$clock_pin instance] ne [$start instance]} {
    fail "$stage/$mode: the path to $name leaves [get_full_name $start] from [get_full_name $clock_pin]"
  }
  set launch_arrival nan
  if {$launch_clock ne "NULL"} {
    set launch_arrival [launch_arrival $clock_pin $start_path [get_name $launch_clock]]
  }
  if {$launch_arrival eq "nan"} {
    fail "$stage/$mode: no launch arrival for the path to $name from [get_full_name $start]"
  }
  set target_path [$path_end target_clk_path]
  if {$target_path ne "NULL"} {
    lappend clock_pins {*}[$target_path pins]
  }
  set data_cells [path_cells $data_pins]
  set loads {}
  foreach pin $data_pins {
    if {[$pin is_driver]} {
      lappend loads [get_full_name $pin] {*}[load_names $pin]
    }
  }
  puts $table [join [list $name [endpoint_class [$path_end pin]] [$path_end check_role] \
    [format %.4f [expr {[$path_end slack] * 1e12}]] [get_full_name $start] \
    [expr {$launch_clock eq "NULL" ? "-" : [get_name $launch_clock]}] \
    [expr {$capture_clock eq "NULL" ? "-" : [get_name $capture_clock]}] \
    [format %.4f $launch_arrival] [format %.4f [expr {[$path_end target_clk_delay] * 1e12}]] \
    [format %.4f [expr {[$path_end data_required_time] * 1e12}]] [format %.4f [expr {[$path_end margin] * 1e12}]] \
    [format %.4f [expr {[$path_end data_arrival_time] * 1e12}]] [llength $data_cells] \
    [format %08x [zlib crc32 [join [path_cells $clock_pins] " "]]] [format %08x [zlib crc32 [join $loads " "]]] \
    [join $data_cells " "]] \t]
  incr written
  if {$written % 10000 == 0} {
    puts "$stage/$mode: $written endpoints written"
  }
}
close $table
file rename -force $table_file.tmp $table_file
puts "$stage/$mode: $written endpoints in $table_file, [expr {[clock seconds] - $started}] s"
