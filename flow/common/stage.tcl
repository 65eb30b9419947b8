# Stage helpers

source flow/common/$::env(PLATFORM).tcl
source flow/common/checks.tcl
source flow/common/parasitics.tcl
source flow/common/repair.tcl
file mkdir $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# Read both timing corners
proc read_libraries {} {
    global kit
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [concat $kit(${corner}_libs) $kit(${corner}_macro_libs)] {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use [concat $kit(dont_use) $kit(hold_cells)]
    unset_dont_use $kit(clock_gate)
}

# Read constraints and wire values. The flow's own mode leaves the scan
# controls free; func and shift are sign-off's modes.
proc read_constraints {{mode flow}} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc_strict $::env(SDC_FILE)
    corner_estimates {slow fast}
}

# Start from the synthesized netlist
proc load_netlist {} {
    global kit
    read_libraries
    read_lef $kit(tech_lef)
    read_lef $kit(cell_lef)
    foreach lef $kit(macro_lefs) {
        read_lef $lef
    }
    read_verilog $::env(SYNTH_NETLIST_FILES)
    link_design $::env(DESIGN_NAME)
    read_constraints
}

# Start from the database of an earlier stage. Behind the clock tree the
# port budgets count from the tree's mean arrival.
proc load_stage {name {mode flow}} {
    read_libraries
    read_db $::env(RESULTS_DIR)/$name.odb
    if {[info exists ::tree_stages] && $name in $::tree_stages} {
        set ::clock_tree_built 1
    }
    read_constraints $mode
    puts "stage: read $name"
}

# Apply the place-and-route tool's own settings, where the flow has them
proc tool_settings {} {
    if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
        source $::env(PNR_SETTINGS)
    }
}

# Wire values for timing: extracted once the design is routed, else estimated
proc stage_parasitics {} {
    corner_parasitics $::env(RESULTS_DIR)/parasitics_[pid] {slow fast}
}

# Save the database and its DEF
proc save_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
    puts "stage: wrote $name"
}
