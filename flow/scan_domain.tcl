# Scan domains

# A scan flop belongs to the domain whose mux drives its clock tree. The walk
# passes buffers, inverters and clock gates, and stops at any other driver.
set domain_roots {
  u_cw_clock.u_mux.u_mux cw
  u_st_clock.u_mux.u_mux st
  u_ts_clock.u_mux ts
}

# Each net's domain is kept, since a clock net has thousands of pins.
set domain_of_net [dict create]
proc clock_domain {net} {
  if {$net eq "NULL"} {
    return ""
  }
  if {![dict exists $::domain_of_net $net]} {
    dict set ::domain_of_net $net [trace_domain $net]
  }
  return [dict get $::domain_of_net $net]
}

proc trace_domain {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $::domain_roots $name]} {
      return [dict get $::domain_roots $name]
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB\d|INV|CKINV|ICG)} $master]} {
      return ""
    }
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

# Tell a synchronizer's first stage by its register name
proc first_stage {inst} {
  return [regexp {\.stage(\[\d+\])?\$_} [string map {\\ ""} [$inst getName]]]
}
