# Partition timing view at one corner

source flow/common/$::env(PLATFORM).tcl
source flow/common/parasitics.tcl
set_thread_count $::env(NUM_CORES)
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set folder $::env(RESULTS_DIR)/views

# Read this corner's libraries alone. With several corners loaded, every
# view would get the slow corner's clock-to-output delays.
foreach lib [concat $kit(${corner}_libs) $kit(${corner}_macro_libs)] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
source $::env(FLOW_DIR)/config.tcl

# Read the constraints without port drivers, which the model would count
# into every arc. The flow's mode leaves the scan controls free, so the
# model keeps the shift arcs beside the functional ones. Behind the clock
# tree the port budgets count from its mean arrival.
if {[info exists tree_stages] && $::env(VIEW_STAGE) in $tree_stages} {
    set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) flow
read_sdc $::env(VIEW_SDC)
corner_estimates [list $corner]
set_routing_layers -signal $signal_layers

# Take this corner's wires from extraction once the partition is routed
corner_parasitics $folder/${design}_view [list $corner]

write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib
puts "views: wrote $folder/${design}_$corner.lib from $::env(VIEW_STAGE)"
