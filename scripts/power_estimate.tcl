# Power estimate on placement parasitics

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(POWER_OUT)

# Read the TT libraries and the database
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_*]] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(POWER_ODB)

# Estimate the wires as the clock tree stage does
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Load the functional constraints with propagated clocks
set ::clock_tree_built 1
source $::env(POWER_SDC)

# Annotate the workload's activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_power

# Write each instance's power and each pin's activity
set table [open $out/instances.tsv w]
set pins [open $out/pins.tsv w]
fconfigure $table -buffersize 1000000
fconfigure $pins -buffersize 1000000
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $pins "pin rate duty origin"
set scene [sta::cmd_scene]
set annotated 0
set total 0
set missing {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin net] ne "NULL"} {
        lappend missing $cell
        break
      }
    }
    continue
  }
  puts $table [join [list $name $cell {*}[sta::instance_power $inst $scene]] \t]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr total
    set activity [get_property $pin activity]
    if {[lindex $activity 2] in {saif vcd user}} {
      incr annotated
    }
    puts $pins "[string map {\\ {} / .} [get_full_name $pin]] [join $activity { }]"
  }
}
close $table
close $pins

# Fail on a poor annotation
if {[llength $missing] > 0} {
  puts "Error: [llength $missing] connected instances have no Liberty cell, for example [lrange [lsort -unique $missing] 0 4]"
  exit 1
}
set percent [expr {$total ? 100.0 * $annotated / $total : 0.0}]
puts [format "annotated: %d of %d pins (%.2f%%)" $annotated $total $percent]
if {$percent < 95.0} {
  puts "Error: only [format %.2f $percent]% of pins are annotated from $::env(POWER_SAIF) under scope $::env(POWER_SCOPE), fewer than 95%"
  exit 1
}
