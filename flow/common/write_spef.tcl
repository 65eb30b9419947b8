# Hand-off parasitics of a final layout

source flow/common/$::env(PLATFORM).tcl
source flow/common/parasitics.tcl
set_thread_count 4
set stage $::env(SPEF_STAGE)

# Take one corner or a list of them, each with sign-off's capacitance scale
if {[info exists ::env(SPEF_CORNERS)] && $::env(SPEF_CORNERS) ne ""} {
    set corners $::env(SPEF_CORNERS)
} else {
    set corners [list $::env(SPEF_CORNER)]
}
foreach corner $corners {
    if {![dict exists $rc_scale $corner]} {
        error "spef: sign-off has no capacitance scale for corner $corner"
    }
}
if {[info exists ::env(SPEF_STEM)] && $::env(SPEF_STEM) ne ""} {
    set stem $::env(SPEF_STEM)
} else {
    set stem $::env(RESULTS_DIR)/$stage
}

read_db $::env(RESULTS_DIR)/$stage.odb

# Give the extractor the abstract of every hardened block that the kit
# lacks. At the top that is the partition's LEF, from SPEF_LEFS or else from
# the flow's TOWER_LEF.
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $kit(macros)} {
        dict set blocks [$master getName] 1
    }
}
if {[dict size $blocks]} {
    if {[info exists ::env(SPEF_LEFS)] && $::env(SPEF_LEFS) ne ""} {
        set extraction_lefs $::env(SPEF_LEFS)
    } elseif {[info exists ::env(TOWER_LEF)] && $::env(TOWER_LEF) ne ""} {
        set extraction_lefs [list $::env(TOWER_LEF)]
    } else {
        error "spef: no LEF given for the blocks [dict keys $blocks]; set SPEF_LEFS"
    }
    foreach lef $extraction_lefs {
        if {![file exists $lef]} {
            error "spef: $lef is missing"
        }
    }
}

# Extract once as sign-off does and write each corner's file
dict for {corner spef} [corner_spefs $stem $corners] {
    puts "spef: wrote $spef"
}
