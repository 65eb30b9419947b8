# Hand-off views of a final layout

source flow/common/$::env(PLATFORM).tcl
set_thread_count 4
set level $::env(VIEW_LEVEL)
set step $::env(VIEW_STEP)
set folder $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
file mkdir $folder $work

# Hand-off timing views of the hardened blocks at a corner. VIEW_BLOCK_LIBS
# lists them with % for the corner.
proc block_libs {corner} {
    if {![info exists ::env(VIEW_BLOCK_LIBS)]} {
        return {}
    }
    lmap pattern $::env(VIEW_BLOCK_LIBS) { string map [list % $corner] $pattern }
}

proc require {file} {
    if {![file exists $file]} {
        error "views: $file is missing"
    }
}

proc json_strings {words} {
    set quoted [lmap word $words { format {"%s"} [string map {\\ \\\\ \" \\\" \n \\n \t \\t} $word] }]
    return "\[[join $quoted {, }]\]"
}

# Name each timer object in a command's arguments by its kind, so that the
# call can be matched to what write_sdc writes back
proc object_words {value} {
    set words {}
    foreach item $value {
        if {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
            switch $kind {
                Clock { lappend words clock:[get_name $item] }
                Port { lappend words port:[get_full_name $item] }
                Pin { lappend words pin:[get_full_name $item] }
                Instance { lappend words cell:[get_full_name $item] }
                Net { lappend words net:[get_full_name $item] }
                LibertyCell { lappend words lib_cell:[get_name $item] }
                LibertyPort { lappend words lib_pin:[get_full_name $item] }
                default { lappend words $kind:$item }
            }
        } else {
            lappend words $item
        }
    }
    return $words
}

# Record every exception that the constraints apply, with the file and line
# of the call, then pass it on to the timer
set exception_commands {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
                        set_disable_timing set_clock_groups}
set exception_calls {}
proc record_exceptions {} {
    foreach command $::exception_commands {
        rename ::$command {}
        proc ::$command {args} [format {
            set frame [info frame -1]
            set file [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]
            set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
            lappend ::exception_calls [list %1$s $file $line [lmap word $args { object_words $word }]]
            uplevel 1 [list ::sta::%1$s {*}$args]
        } $command]
    }
}

proc write_exception_calls {file} {
    set out [open $file w]
    foreach call $::exception_calls {
        lassign $call command source line arguments
        set words [lmap argument $arguments { json_strings $argument }]
        puts $out [format {{"command": "%s", "file": "%s", "line": %d, "args": [%s]}} \
            $command $source $line [join $words {, }]]
    }
    close $out
}

switch $step {
    sdc {
        # Load every corner. Each port budget then counts from the register
        # nearest the mean clock arrival at all of them, so that one file
        # serves every corner.
        set mode $::env(VIEW_MODE)
        set corners {slow typ fast}
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [concat $kit(${corner}_libs) $kit(${corner}_macro_libs) [block_libs $corner]] {
                require $lib
                read_liberty -corner $corner $lib
            }
        }
        read_db $::env(VIEW_DB)
        foreach corner $corners {
            set spef $folder/${level}_$corner.spef
            require $spef
            read_spef -corner $corner $spef
        }

        # Apply the constraints on the final layout
        record_exceptions
        set ::clock_tree_built 1
        set ::env(SIGNOFF_MODE) $mode
        unset -nocomplain ::SIGNOFF_MODE
        foreach sdc $::env(VIEW_SDC) {
            require $sdc
            uplevel #0 [list source $sdc]
        }
        foreach clock [all_clocks] {
            if {![$clock is_virtual]} {
                set_propagated_clock $clock
            }
        }

        # Write them back with the exception calls
        write_sdc -no_timestamp -digits 6 $work/${level}_$mode.raw.sdc
        write_exception_calls $work/${level}_$mode.calls.json
        puts "views: wrote the constraints of $level in $mode, [llength $exception_calls] exception calls"
    }
    netlist {
        # Write netlists, plain and with supply pins
        read_db $::env(VIEW_DB)
        write_verilog $folder/$level.v
        write_verilog -include_pwr_gnd $folder/${level}_pg.v
        puts "views: wrote the netlists of $level"
    }
    lef {
        # Block every used layer over the whole outline
        read_db $::env(VIEW_DB)
        write_abstract_lef -bloat_occupied_layers $folder/$level.lef

        # Check the owned layers
        set file [open $folder/$level.lef]
        set text [read $file]
        close $file
        if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> obstructions]} {
            error "views: $folder/$level.lef has no obstructions"
        }
        set blocked [lmap {- name} [regexp -all -inline {LAYER\s+(\S+)\s*;} $obstructions] { set name }]
        foreach layer $::env(VIEW_LAYERS) {
            if {$layer ni $blocked} {
                error "views: $folder/$level.lef leaves $layer unblocked"
            }
        }
        puts "views: wrote $folder/$level.lef, blocked on $::env(VIEW_LAYERS)"
    }
    liberty {
        # Read this corner's libraries alone. With several corners loaded,
        # every view would get the slow corner's clock-to-output delays.
        set corner $::env(VIEW_CORNER)
        foreach lib [concat $kit(${corner}_libs) $kit(${corner}_macro_libs) [block_libs $corner]] {
            require $lib
            read_liberty $lib
        }
        read_db $::env(VIEW_DB)
        set spef $folder/${level}_$corner.spef
        require $spef
        read_spef $spef

        # Read the constraints without port drivers, which the model would
        # count into every arc, and with the scan controls free, so that the
        # model keeps the shift arcs. Read the wires again after them, since
        # the port budgets' arrival queries keep the wires that they met.
        set ::clock_tree_built 1
        set ::env(SIGNOFF_MODE) flow
        unset -nocomplain ::SIGNOFF_MODE
        require $::env(VIEW_SDC)
        read_sdc $::env(VIEW_SDC)
        read_spef $spef

        # Write the model
        write_timing_model -library_name ${level}_$corner $folder/${level}_$corner.lib
        puts "views: wrote $folder/${level}_$corner.lib"
    }
    default {
        error "views: no step $step"
    }
}
