# Synthesis with gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $out] $reports
source $::env(SYNTH_KIT)
set_thread_count $::env(SYNTH_THREADS)
puts "synth: $top on $kit(name)"

# Read the slow corner, macros last
foreach lib $kit(slow_libs) {
    read_liberty $lib
}
foreach lib [concat $kit(slow_macro_libs) $::env(SYNTH_EXTRA_LIBS)] {
    read_liberty $lib
}
read_lef $kit(tech_lef) $kit(cell_lef)
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
set_dont_use $kit(dont_use)
unset_dont_use $kit(clock_gate)
set_tie_cells -high $kit(tie_high) -low $kit(tie_low)

# Keep registers as written, so the RTL check and the scan swap see them all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, hardened partitions as black boxes
set options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
    lappend options -blackbox $module
}
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : {}}] {
    lappend options -define $define
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Keep the clock gates and synchronizer flops that the wrappers place as
# they are. Without dont_touch, synthesis may resize a synchronizer flop or
# drop a clock gate that is always enabled.
proc placed_cells {} {
    global kit
    set cells {}
    foreach master [list $kit(clock_gate) $kit(sync_flop)] {
        lappend cells {*}[get_cells -quiet -hierarchical -filter "defined(liberty_cell) && ref_name == $master"]
    }
    return $cells
}
set placed {}
foreach cell [placed_cells] {
    dict set placed [get_full_name $cell] [get_property $cell ref_name]
}
if {[dict size $placed]} {
    set_dont_touch [placed_cells]
}

# Constraints of the functional mode
set SIGNOFF_MODE func
set DRIVER_CELL $kit(driver)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the inner stages for the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages

# Fail if a placed clock gate or synchronizer flop was lost or changed
set kept {}
foreach cell [placed_cells] {
    dict set kept [get_full_name $cell] [get_property $cell ref_name]
}
set lost 0
dict for {name master} $placed {
    if {![dict exists $kept $name]} {
        puts "synth: $master $name is missing or resized"
        incr lost
    }
}
if {$lost} {
    error "synth: $lost of [dict size $placed] placed cells are missing from the netlist"
}
puts "synth: kept all [dict size $placed] placed clock gates and synchronizer flops"

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate > $reports/estimate.txt
write_netlist $out
puts "synth: wrote $out"
