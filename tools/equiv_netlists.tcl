# Equivalence of two netlists with eqcheck

package require json

set top $::env(EQUIV_TOP)
set golden $::env(EQUIV_GOLDEN)
set netlist $::env(EQUIV_NETLIST)
source $::env(EQUIV_KIT)
puts "equiv: $netlist against $golden"

# Work in the real folder, since eqcheck refuses paths through a link and
# inputs beside its job file
file mkdir $::env(EQUIV_DIR)
set folder [exec realpath $::env(EQUIV_DIR)]
file delete -force $folder/in $folder/job.yaml $folder/report.json $folder/eqcheck.log
file mkdir $folder/in

# Find the cells without an output. The extra Liberty holds the hardened
# partitions, which are then compared at their pins like the SRAMs.
set extra [lmap library $::env(EQUIV_EXTRA_LIBS) { exec realpath $library }]
set libraries [concat $kit(slow_libs) $kit(slow_macro_libs) $extra]
set passive {}
foreach library $libraries {
    set file [open $library]
    set cell ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            if {$cell ne "" && !$driven} {
                lappend passive $cell
            }
            set cell $name
            set driven 0
        } elseif {[regexp {^\s*direction\s*:\s*"?(output|inout)} $line]} {
            set driven 1
        }
    }
    if {$cell ne "" && !$driven} {
        lappend passive $cell
    }
    close $file
}
puts "equiv: cells without an output: [lsort $passive]"

# Copy a netlist without instances of those cells (fill, decap and antenna
# diodes). eqcheck would otherwise drop them by guess, which the job forbids.
proc copy_netlist {source target passive} {
    set input [open $source]
    set output [open $target w]
    set skipping 0
    set dropped [dict create]
    while {[gets $input line] >= 0} {
        if {!$skipping && [regexp {^\s*(\S+)\s+\S+\s*\(} $line -> cell] && $cell in $passive} {
            dict incr dropped $cell
            set skipping 1
        }
        if {!$skipping} {
            puts $output $line
        } elseif {[regexp {\);\s*$} $line]} {
            set skipping 0
        }
    }
    close $input
    close $output
    if {$skipping} {
        error "equiv: $source ends inside an instance"
    }
    set total 0
    dict for {cell count} $dropped {
        incr total $count
    }
    puts "equiv: $source without $total passive instances ([lsort -stride 2 [dict get $dropped]])"
}
copy_netlist $golden $folder/in/golden.v $passive
copy_netlist $netlist $folder/in/netlist.v $passive

# Write the job with registers paired by name and no guesses
set constants [lmap pair $::env(EQUIV_CONSTANTS) { string map {= ": "} $pair }]
set file [open $folder/job.yaml w]
puts $file "input_paths: \['in/golden.v', 'in/netlist.v'\]"
puts $file "verilog_design1_top: '$top'"
puts $file "verilog_design2_top: '$top'"
puts $file "liberty_files: \['[join $libraries "', '"]'\]"
puts $file "mode: strict"
puts $file "registers: paired"
puts $file "no_guess: true"
puts $file "clock: \['[join $::env(EQUIV_CLOCKS) "', '"]'\]"
if {[llength $constants]} {
    puts $file "constants: {[join $constants ", "]}"
}
if {[llength $::env(EQUIV_CLOCKS)] > 1} {
    puts $file "control_rule: off"
}
puts $file "threads: $::env(EQUIV_THREADS)"
puts $file "budget_wall_s: $::env(EQUIV_BUDGET)"
puts $file "report_json: 'report.json'"
puts $file "log_file: 'eqcheck.log'"
close $file

# Prove; only exit 0 passes, and 2 (no answer) fails too
puts "equiv: running eqcheck in $folder"
cd $folder
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]

# Show the figures of the report
if {[file exists report.json]} {
    set file [open report.json]
    set report [json::json2dict [read $file]]
    close $file
    foreach {label keys} {
        "compare points" {comparison compare_points_compared}
        "differences" {comparison differences_found}
        "registers paired" {registers paired}
        "wall time (s)" {resources wall_s}
    } {
        if {[dict exists $report {*}$keys]} {
            puts "equiv: $label [dict get $report {*}$keys]"
        }
    }
}

if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    puts "equiv: FAIL, eqcheck ended with $code"
    exit 1
}
puts "equiv: PASS, $netlist equals $golden"
