# Design repair on nets held by case analysis

# Every mode holds scan_mode, and func and capture hold scan_in, by case
# analysis. repair_design passes over a net held constant, so the inverted
# scan_mode (an INVx1 driving 31 gates across the die) kept a 1.42 ns slew on
# route-2, which sign-off counts in every mode. The holds are lifted for the
# repair and read again from the mode's constraints after it.
proc repair_design_with_constants {sdc_file} {
  unset_case_analysis [get_ports {scan_mode scan_en scan_in*}]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  read_sdc $sdc_file
}
