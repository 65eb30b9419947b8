# Top global placement

# Time the placement in the functional mode. In the flow's own mode scan_mode is free,
# and its paths into the reset pins, which never switch in use, would take the weights.
set ::env(SIGNOFF_MODE) func
source [file join [file dirname [info script]] settings.tcl]
load_stage 5_raw_bus
set block [ord::get_db_block]
set_routing_layers -signal $layers(signal)

# Find the east region's columns from the placed macros
set towers [towers]
set srams [by_height [insts_of $history_master]]
lassign [box_um [$block getCoreArea]] - - core_x1
lassign [box_um [[lindex $towers 0] getBBox]] - - tower_x1
lassign [box_um [[lindex $srams 0] getBBox]] sram_x0 - - sram_south_y1
lassign [box_um [[lindex $srams 1] getBBox]] - sram_north_y0
set logic_x0 [expr {$tower_x1 + $plan(tower_halo_x)}]
set logic_x1 [expr {$sram_x0 - $plan(sram_corridor)}]
proc band {tower} { lrange [box_um [$tower getBBox]] 1 3 }

# Guide each tower's capture, sum and reciprocal into the logic column beside its
# partition. A guide is a name, instance patterns and a box.
set guides {}
set k 0
foreach tower $towers {
    lassign [band $tower] y0 - y1
    set patterns [list [format {u_result%d[./]*} $k]]
    lappend guides [list tower$k $patterns [list $logic_x0 $y0 $logic_x1 $y1]]
    incr k
}

# Guide the AHB slave and reset synchronizers to the south pins, and the formatter, the
# readout and the frame and configuration logic between the history SRAMs, whence they
# reach all four partitions. The placer keeps all other cells out of every guide, so the
# AHB box takes only the outer half of its band.
lassign [band [lindex $towers 0]] y0 - y1
lappend guides [list configuration {u_ahb_slave[./]* u_reset_*[./]*} \
    [list $logic_x1 $y0 $core_x1 [expr {($y0 + $y1) / 2}]]]
lappend guides [list middle {u_primitive[./]* u_readout[./]* u_history*[./]* u_frame[./]* u_config_core[./]*} \
    [list $logic_x1 [expr {$sram_south_y1 + $plan(sram_halo)}] $core_x1 [expr {$sram_north_y0 - $plan(sram_halo)}]]]

# Label cells by name. Flat synthesis keeps module names on registers alone, so the gates
# take labels by the spread below, which registers of unguided modules bound as free.
set label {}
set registers {}
foreach cell [all_registers -cells] { dict set registers [[sta::sta_to_db_inst $cell] getName] 1 }
foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    set name [$inst getName]
    foreach guide $guides {
        foreach pattern [lindex $guide 1] {
            if {[string match $pattern $name]} { dict set label $name [lindex $guide 0] }
        }
    }
    if {![dict exists $label $name] && [dict exists $registers $name]} { dict set label $name free }
}

# Leave the gates between the towers' result registers and the primitive registers
# unguided, so that the placer lays them along the data flow from the result columns
# to the primitive registers. The spread below would give them the result column's
# guide, and the primitive word's adders then end in one long wire.
proc gate_cone {starts direction registers} {
    set seen {}
    set front $starts
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 16} continue
                foreach other [$net getITerms] {
                    if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                    set peer [$other getInst]
                    set name [$peer getName]
                    if {[$peer isFixed] || [dict exists $registers $name] || [dict exists $seen $name]} continue
                    dict set seen $name 1
                    lappend next $peer
                }
            }
        }
        set front $next
    }
    return $seen
}
set results {}
set primitives {}
foreach inst [$block getInsts] {
    if {![dict exists $registers [$inst getName]]} continue
    if {[string match {u_result[0-9].*} [$inst getName]]} { lappend results $inst }
    if {[string match {u_primitive.*} [$inst getName]]} { lappend primitives $inst }
}
set from_results [gate_cone $results forward $registers]
set to_primitives [gate_cone $primitives backward $registers]
set between 0
foreach name [dict keys $from_results] {
    if {[dict exists $to_primitives $name] && ![dict exists $label $name]} {
        dict set label $name free
        incr between
    }
}
puts "hcal_tpg: $between gates between the result and primitive registers left unguided"

# Spread the labels over the gates. A gate whose labelled neighbours all agree takes their
# label. Wide nets such as clocks, resets and scan enables make no neighbours.
set neighbours {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [dict exists $label [$inst getName]]} continue
    set near {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 16} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && ![$peer isFixed]} { lappend near [$peer getName] }
        }
    }
    dict set neighbours [$inst getName] [lsort -unique $near]
}
for {set pass 0} {$pass < 50} {incr pass} {
    set changed 0
    dict for {name near} $neighbours {
        if {[dict exists $label $name]} continue
        set seen [lsort -unique [lmap peer $near { expr {[dict exists $label $peer] ? [dict get $label $peer] : [continue]} }]]
        if {[llength $seen] == 1} {
            dict set label $name [lindex $seen 0]
            incr changed
        }
    }
    if {!$changed} break
}

# Give a gate between two guides the one with most of its neighbours, so that none is
# stranded between the boxes
dict for {name near} $neighbours {
    if {[dict exists $label $name]} continue
    set votes {}
    foreach peer $near {
        if {[dict exists $label $peer] && [dict get $label $peer] ne "free"} { dict incr votes [dict get $label $peer] }
    }
    if {[dict size $votes]} {
        dict set label $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
}

# Fence each guide's cells into its box
foreach guide $guides {
    lassign $guide name patterns box
    set members [dict keys [dict filter $label value $name]]
    if {![llength $members]} {
        puts "hcal_tpg: guide $name matches no cells ($patterns)"
        continue
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    foreach member $members { $region addInst [$block findInst $member] }
    puts [format "hcal_tpg: guide %s holds %d cells in (%.0f %.0f) (%.0f %.0f)" \
        $name [llength $members] $x0 $y0 $x1 $y1]
}

# Place for routes and timing. Timing weights the nets and leaves the netlist alone,
# since a buffer that timed placement adds joins no guide and is pushed round the boxes.
global_placement -routability_driven -timing_driven -keep_resize_below_overflow 0 -density 0.6

# Stitch the scan chains on the flops' places
source [file join [file dirname [info script]] scan.tcl]
stitch_top

# Give each tied pin a tie cell of its own, then let one tie serve the pins
# near it
repair_tie_fanout -separation 2.0 [get_lib_pins */[lindex $kit(tie_high) 0]/[lindex $kit(tie_high) 1]]
repair_tie_fanout -separation 2.0 [get_lib_pins */[lindex $kit(tie_low) 0]/[lindex $kit(tie_low) 1]]
share_ties

# Move each tie to its first load, as the tie repair leaves some on the far side of a macro or
# outside the load's guide. A tie joins its load's guide, or the guide that faces its
# macro pin, since the legalizer keeps it out of every other box. The ties of the fixed
# bus registers are fixed in the gap beside them.
set ties [list [lindex $kit(tie_high) 0] [lindex $kit(tie_low) 0]]
set reach [dbu [expr {$plan(sram_halo) + $kit(row_height)}]]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $ties} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set load [lindex [lmap pin [$net getITerms] {
            if {[$pin getInst] eq $inst} continue
            set pin
        }] 0]
        if {$load ne ""} {
            set cell [$load getInst]
            incr moved
            if {![[$cell getMaster] isBlock]} {
                lassign [$cell getLocation] x y
                if {[$cell isFixed]} {
                    $inst setOrient [$cell getOrient]
                    $inst setLocation [expr {$x + [[$cell getMaster] getWidth] + [dbu $grid(x)]}] $y
                    $inst setPlacementStatus FIRM
                } else {
                    $inst setLocation $x $y
                    if {[$cell getRegion] ne "NULL"} { [$cell getRegion] addInst $inst }
                }
                continue
            }
            set pin [$load getBBox]
            $inst setLocation [$pin xMin] [$pin yMin]
            foreach region [$block getRegions] {
                foreach box [$region getBoundaries] {
                    if {[$pin xMin] >= [$box xMin] - $reach && [$pin xMax] <= [$box xMax] + $reach &&
                        [$pin yMin] >= [$box yMin] - $reach && [$pin yMax] <= [$box yMax] + $reach} {
                        $region addInst $inst
                    }
                }
            }
        }
    }
}
puts "hcal_tpg: $moved tie cells moved beside their loads"

detailed_placement
check_placement -verbose
report_design_area

save_stage 6_place
