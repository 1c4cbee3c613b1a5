# Mode constraints for the views

set sdc $::env(VIEW_SDC)
set view_sdc $::env(VIEW_OUT)
puts "views_sdc: $sdc on $::env(VIEW_ODB)"

# Read the routed design and its parasitics
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints with the tree built
# The port delays count from a reference register that the flow's SDC picks
# by its clock arrival, so the parasitics are read first.
set ::clock_tree_built 1
source $sdc

# Write the evaluated constraints
# The view holds plain SDC commands with numbers and object names, and none of
# the flow's Tcl or the files that it sources.
write_sdc -no_timestamp -digits 4 $view_sdc
puts "views_sdc: wrote $view_sdc"
