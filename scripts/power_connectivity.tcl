# Netlist connectivity for the power breakdown

# Writes one line per logic instance (I name master type) followed by one line
# per connected signal pin (P pin direction net), and one line per port
# (T port direction net). Fill, tap and end cells are left out, here and in
# the optional Verilog netlist.
set source_odb $::env(CONNECTIVITY_ODB)
set output $::env(CONNECTIVITY_OUT)

read_db $source_odb
set block [ord::get_db_block]
set file [open $output w]
fconfigure $file -buffersize 1000000

# List the ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $file "T [$bterm getName] [$bterm getIoType] [$net getName]"
}

# List the instances and their pins
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] && $type ne "BLOCK"} {
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins "P [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
  }
  if {[llength $pins] == 0} {
    continue
  }
  puts $file "I [$inst getName] [$master getName] $type"
  puts $file [join $pins \n]
  incr count
}
close $file
puts "connectivity: $count instances written to $output"

# Write the logic netlist for simulation
if {[info exists ::env(CONNECTIVITY_VERILOG)]} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(CONNECTIVITY_VERILOG)
  puts "connectivity: netlist written to $::env(CONNECTIVITY_VERILOG) without [llength $physical] physical cells"
}
