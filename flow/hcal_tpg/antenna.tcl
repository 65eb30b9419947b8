# Top antenna diodes after the ECO

source [file join [file dirname [info script]] settings.tcl]
source [file join $root flow common checks.tcl]
load_tree_stage 10_eco
tool_settings
set_routing_layers -signal $layers(signal) -clock $tree(trunk_layers)
source [file join [file dirname [info script]] route_layers.tcl]
set_thread_count $route(threads)
set block [ord::get_db_block]

# Read the gate pins that OpenROAD's checker lists
set pins {}
set file [open [file join $paths(build) 10_antenna_pins.txt]]
while {[gets $file line] >= 0} {
    if {[llength $line] == 2} { lappend pins $line }
}
close $file
puts "hcal_tpg: [llength $pins] gate pins need a diode"

# Put a diode beside each such pin, outside its instance, on the pin's net
if {[llength $pins]} {
    remove_fillers
    global_route -start_incremental
    set master [[ord::get_db] findMaster $route(diode)]
    set index 0
    foreach item $pins {
        lassign $item net_name pin_name
        set inst_name [file dirname $pin_name]
        set inst [$block findInst $inst_name]
        set iterm [$inst findITerm [file tail $pin_name]]
        set net [$block findNet $net_name]
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        lassign [box_um [$inst getBBox]] ix0 iy0 ix1 iy1
        set x [expr {($px0 + $px1) / 2}]
        set y [expr {($py0 + $py1) / 2}]

        # Step out of the instance across its edge nearest the pin
        set gaps [list [expr {$x - $ix0}] [expr {$ix1 - $x}] [expr {$y - $iy0}] [expr {$iy1 - $y}]]
        set nearest [lsearch -real $gaps [tcl::mathfunc::min {*}$gaps]]
        switch $nearest {
            0 { set x [expr {$ix0 - 3.0}] }
            1 { set x [expr {$ix1 + 3.0}] }
            2 { set y [expr {$iy0 - 4.0}] }
            3 { set y [expr {$iy1 + 4.0}] }
        }
        set diode [odb::dbInst_create $block $master ANTENNA_top_[incr index]]
        $diode setLocation [dbu $x] [dbu $y]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        puts [format "hcal_tpg: diode %s at (%.2f, %.2f) for %s" [$diode getName] $x $y $pin_name]
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [file join $paths(build) 10_antenna_drc.rpt] -verbose 0

    # Fill the rows again and join the fill cells to the supplies
    filler_placement $route(fill)
    global_connect
    check_placement -verbose
    check_supplies {VDD VSS}
}

save_stage 10_antenna
