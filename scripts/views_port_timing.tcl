# Port timing of the block and of its timing model

# VIEW_ROLE is block (the final database and its parasitics under the
# functional SDC, in openroad) or model (the max and min Liberty views in a
# test top, in sta). Each writes one line for each port: its worst setup and
# hold slack with the block's OCV, and the clocks that its checks count
# against.
set role $::env(VIEW_ROLE)
set report_file $::env(VIEW_REPORT)
set clock_names {cw_clk st_clk ts_clk}
puts "port_timing: $role at $::env(VIEW_CORNER_NAME)"

# Read the design
if {$role eq "block"} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_db $::env(VIEW_ODB)
  read_spef $::env(VIEW_SPEF)
} elseif {$role eq "model"} {
  read_liberty -max $::env(VIEW_MAX_LIB)
  read_liberty -min $::env(VIEW_MIN_LIB)
  read_verilog $::env(VIEW_TOP_V)
  link_design views_top
} else {
  error "VIEW_ROLE is $role, expected block or model"
}

# Read a reference register's clock arrival, late and early
proc anchor {clock} {
  set pin [lindex [at_mean_arrival $clock] end]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Constrain the block by its functional SDC
# The driving cell is left out as in the views. The port delays count from a
# register near each clock's mean arrival, which OpenSTA takes late in setup
# and early in hold, and these arrivals go into the report for the model.
if {$role eq "block"} {
  set ::clock_tree_built 1
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {}
  source $::env(VIEW_SDC)
  set arrivals {}
  foreach clock $clock_names {
    dict set arrivals means $clock [mean_clock_arrival $clock]
  }
  foreach clock {cw_clk st_clk} {
    dict set arrivals ocv $clock [anchor $clock]
  }
}

# Constrain the model's ports as the functional SDC does
# The clocks are propagated, as at a top after its tree. With ideal clocks
# OpenSTA takes the model's clock tree path out of every arc, which moves
# input hold by the whole insertion delay. Port delays count from the block's
# reference registers, as the block's own SDC counts them. The top sets no
# derate, because the model's arcs carry the block's own.
if {$role eq "model"} {
  set source [open $::env(VIEW_BLOCK_REPORT) r]
  set arrivals [string range [gets $source] 2 end]
  close $source
  create_clock -name cw_clk -period 1000 [get_ports cw_clk]
  create_clock -name st_clk -period 1250 [get_ports st_clk]
  create_clock -name ts_clk -period 4882.8125 [get_ports ts_clk]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 30 [get_clocks cw_clk]
  set_clock_uncertainty -setup 37.5 [get_clocks st_clk]
  set_clock_uncertainty -setup 146.5 [get_clocks ts_clk]
  set_clock_uncertainty -hold 10 [all_clocks]
  set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]
  set_load 5 [all_outputs]

  # Port delays
  lassign [dict get $arrivals ocv cw_clk] cw_late cw_early
  set_input_delay -clock cw_clk -max [expr {400 + $cw_late}] [get_ports phy*]
  set_input_delay -clock cw_clk -min $cw_early [get_ports phy*]

  lassign [dict get $arrivals ocv st_clk] st_late st_early
  set host_inputs [get_ports {host_rx_tvalid host_rx_tdata* host_rx_tlast host_tx_tready}]
  set host_outputs [get_ports {host_rx_tready host_tx_tvalid host_tx_tdata* host_tx_tlast}]
  set_input_delay -clock st_clk -max [expr {680 + $st_late}] $host_inputs
  set_input_delay -clock st_clk -min $st_early $host_inputs
  set_output_delay -clock st_clk -max [expr {680 - $st_late}] $host_outputs
  set_output_delay -clock st_clk -min [expr {-$st_early}] $host_outputs

  # Scan outputs
  set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]

  # Resets
  # The block bounds each reset to its synchronizer without clock latency. The
  # model can only check a reset against its clock, so each is clocked here
  # from its domain's mean arrival, with the same bound and no hold check.
  foreach {port clock period} {cw_rst_n cw_clk 1000 st_rst_n st_clk 1250 ts_rst_n ts_clk 4882.8125} {
    set_input_delay -clock $clock [dict get $arrivals means $clock] [get_ports $port]
    set_max_delay $period -ignore_clock_latency -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
  }
}

# Find the clocks that a port's checks count against
proc port_clocks {port} {
  set input [expr {[get_property $port direction] eq "input"}]
  set ends [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay min_max \
    -group_path_count 10 -endpoint_path_count 10]
  set found {}
  foreach end $ends {
    set clock [get_property $end [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]
    if {$clock ne "" && $clock ne "NULL"} {
      lappend found [get_name $clock]
    }
  }
  return [expr {[llength $found] ? [join [lsort -unique $found] ,] : "-"}]
}

# Read a port's slack, none where no path is timed
proc slack_text {port side clocks} {
  set slack [get_property $port slack_$side]
  return [expr {$clocks eq "-" || $slack eq "INF" || $slack eq "" ? "-" : [format %.2f $slack]}]
}

# Time the ports
# The database lists the supply pins as ports too, which the model lacks.
set skipped [concat $clock_names scan_clk]
if {$role eq "block"} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend skipped [$bterm getName]
    }
  }
}
set report [open $report_file w]
puts $report "# $arrivals"
puts $report "port\tdirection\tsetup\thold\tclocks"
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped} {
    continue
  }
  set clocks [port_clocks $port]
  puts $report [join [list $name [get_property $port direction] [slack_text $port max $clocks] [slack_text $port min $clocks] $clocks] \t]
  incr count
}
close $report
puts "port_timing: worst setup [format %.2f [worst_slack -max]], hold [format %.2f [worst_slack -min]] with OCV"
puts "port_timing: clock arrivals $arrivals"
puts "port_timing: wrote $count ports to $report_file"
