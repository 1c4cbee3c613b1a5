# Mode session loading

# Load a database under one mode's constraints
# The flow copies an SDC into its results folder, where a mode file would lose
# the files that it sources beside itself, so a wrapper sources it in place.
proc load_mode_design {mode from to} {
  set wrapper [open $::env(RESULTS_DIR)/$to.sdc w]
  puts $wrapper "set ::clock_tree_built 1"
  puts $wrapper "source $::env(BLOCK_ROOT)/flow/constraints/$mode.sdc"
  close $wrapper
  load_design $from.odb $to.sdc
  set_dont_use $::env(DONT_USE_CELLS)
}
