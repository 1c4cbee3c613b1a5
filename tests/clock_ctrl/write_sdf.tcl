# Delays of the routed block for one corner

foreach name {SDF_ODB SDF_SPEF SDF_CORNER SDF_OUT} {
  if {![info exists ::env($name)]} {
    error "write_sdf.tcl: $name is not set"
  }
}
set corner $::env(SDF_CORNER)
if {$corner ni {SS FF}} {
  error "write_sdf.tcl: SDF_CORNER is $corner, expected SS or FF"
}

# Read the kit's views of the corner in place
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group ${vt}_${corner}_nldm]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# Load the routed database and the sign-off parasitics
read_db $::env(SDF_ODB)
read_spef $::env(SDF_SPEF)

# Drive the inputs as the chip does
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

puts "writing $::env(SDF_OUT)"
write_sdf -divider / -no_timestamp -no_version $::env(SDF_OUT)
