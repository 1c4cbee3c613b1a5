# Clock arrival at one pin

# Gives the rising clock arrival of one corner at a pin, in ps: the earliest
# for min and the latest for max, over propagated clock paths only.
proc clock_rise_arrival {pin corner min_max} {
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set iterator [$vertex path_iterator rise $min_max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {[regexp "^\\d+ $corner " [$path tag]] && [regexp {\(clock prop\)} [$path tag]]} {
      set value [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || ($min_max eq "min" ? $value < $arrival : $value > $arrival)} {
        set arrival $value
      }
    }
  }
  $iterator finish
  if {$arrival eq ""} {
    error "no $corner clock arrival at [get_full_name $pin]"
  }
  return $arrival
}
