# Wire values by corner

# Sign-off extracts once with the kit's rules and the technology LEF's via
# resistances, then scales the wire capacitance by corner: maximum at the
# slow corner, minimum at the fast one. The flow takes the same figures in
# its estimates, in its extraction and in every view that it writes.
set rc_scale {slow 1.12 typ 1.00 fast 0.88}
set extract_script [file normalize [file join [file dirname [info script]] extract.tcl]]

# Read the cut resistances of the technology LEF in ohms
proc lef_cut_resistance {} {
    global kit
    set file [open $kit(tech_lef)]
    set text [read $file]
    close $file
    set found {}
    foreach {- name body} [regexp -all -inline -line {^LAYER\s+(\S+)\s*\n((?:(?!^END\s).*\n)*?)^END\s+\1} $text] {
        if {![regexp -line {^\s*TYPE\s+CUT\s*;} $body]} continue
        if {![regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
            error "parasitics: cut layer $name has no resistance in $kit(tech_lef)"
        }
        dict set found $name $ohms
    }
    if {![dict size $found]} {
        error "parasitics: no cut layer read from $kit(tech_lef)"
    }
    return $found
}

# Record the platform's wire values, then set them at each corner with its
# capacitance scale and the LEF's via resistances. A session of one corner
# takes them without -corner.
namespace eval platform_rc {
    variable calls {}
    proc set_layer_rc {args} { variable calls; lappend calls [list set_layer_rc $args] }
    proc set_wire_rc {args} { variable calls; lappend calls [list set_wire_rc $args] }
}

proc corner_estimates {corners} {
    global kit rc_scale
    set platform_rc::calls {}
    namespace eval platform_rc [list source $::env(FLOW_HOME)/platforms/$kit(name)/setRC.tcl]
    set cuts [lef_cut_resistance]
    foreach corner $corners {
        set scale [dict get $rc_scale $corner]
        foreach call $platform_rc::calls {
            lassign $call command arguments
            set flags {}
            set options {}
            for {set i 0} {$i < [llength $arguments]} {incr i} {
                set key [lindex $arguments $i]
                if {$key in {-signal -clock}} {
                    lappend flags $key
                } else {
                    dict set options $key [lindex $arguments [incr i]]
                }
            }
            if {[dict exists $options -via]} {
                set ohms [dict get $cuts [dict get $options -via]]
                dict set options -resistance [expr {$ohms / 1000.0}]
            }
            if {[dict exists $options -capacitance]} {
                dict set options -capacitance [expr {[dict get $options -capacitance] * $scale}]
            }
            if {[llength $corners] > 1} {
                $command -corner $corner {*}$flags {*}$options
            } else {
                $command {*}$flags {*}$options
            }
        }
    }
}

# Extract as sign-off does, with OpenROAD's extractor on the DEF, then
# write one SPEF per corner with its capacitance scale in the header. The
# place-and-route tool's own extractor read 3% more capacitance and up to
# 0.12 ns less slack than sign-off. Returns the files.
proc corner_spefs {stem corners} {
    global kit rc_scale
    set def ${stem}_extract.def
    set nominal ${stem}_nominal.spef
    write_def $def
    set lefs [concat [list $kit(tech_lef) $kit(cell_lef)] $kit(macro_lefs)]
    if {[info exists ::extraction_lefs]} {
        lappend lefs {*}$::extraction_lefs
    }
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    set ::env(EXTRACT_LEFS) $lefs
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_CUTS) [lef_cut_resistance]
    set ::env(EXTRACT_RULES) $kit(platform)/rcx_patterns.rules
    set ::env(EXTRACT_SPEF) $nominal
    set ::env(EXTRACT_THREADS) $threads
    exec $openroad -no_init -exit $::extract_script >@ stdout 2>@ stderr
    file delete $def

    set file [open $nominal]
    set text [read $file]
    close $file
    if {![regexp -line -indices {^\*C_UNIT 1 PF$} $text range]} {
        error "parasitics: no capacitance unit of 1 PF in $nominal"
    }
    set files {}
    foreach corner $corners {
        set spef ${stem}_$corner.spef
        set file [open $spef w]
        puts -nonewline $file [string replace $text {*}$range "*C_UNIT [dict get $rc_scale $corner] PF"]
        close $file
        dict set files $corner $spef
    }
    file delete $nominal
    return $files
}

# Read each corner's extraction, or the estimates where nothing is routed
proc corner_parasitics {stem corners} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        estimate_parasitics -placement
        return
    }
    dict for {corner spef} [corner_spefs $stem $corners] {
        if {[llength $corners] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
        file delete $spef
    }
}

# Write the worst setup and hold slack of each endpoint at each corner, for
# the comparison with sign-off
proc write_endpoint_slacks {file corners {count 500}} {
    set out [open $file w]
    puts $out "corner\tcheck\tendpoint\tslack_ns"
    foreach corner $corners {
        foreach {side check} {max setup min hold} {
            set options [list -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
            if {[llength $corners] > 1} {
                lappend options -corner $corner
            }
            foreach path [find_timing_paths {*}$options] {
                puts $out [format "%s\t%s\t%s\t%.4f" $corner $check [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]]
            }
        }
    }
    close $out
    puts "report: endpoint slacks in $file"
}
