# Equivalence of a netlist and the RTL with eqcheck

set top $::env(EQUIV_TOP)
set netlist $::env(EQUIV_NETLIST)
set removed $::env(EQUIV_REMOVE)
source $::env(EQUIV_KIT)
puts "equiv: $netlist against the RTL of $top"

# Work in the real folder, since eqcheck refuses paths through a link and
# inputs beside its job file
file mkdir $::env(EQUIV_DIR)
set folder [exec realpath $::env(EQUIV_DIR)]
file delete -force $folder/in $folder/job.yaml $folder/report.json
file mkdir $folder/in

# Write the reference without the outputs that the check leaves out
set libraries [concat $kit(slow_libs) $kit(slow_macro_libs)]
set command [list gatesyn ref --top $top --threads $::env(EQUIV_THREADS) --findings $folder/in/findings.txt -o $folder/in/ref.v]
foreach library $libraries {
    lappend command --lib $library
}
foreach port $removed {
    lappend command --remove-port $port
}
foreach module $::env(EQUIV_BLACKBOX) {
    lappend command --blackbox $module
}
foreach define [expr {[info exists ::env(EQUIV_DEFINES)] ? $::env(EQUIV_DEFINES) : {}}] {
    lappend command -D $define
}
exec {*}$command {*}$::env(EQUIV_FILES) >@ stdout 2>@ stderr
puts "equiv: wrote the reference"

# Let an x of the reference take any value where the RTL leaves values open
set golden_x free
set file [open $folder/in/findings.txt]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        puts "equiv: the reference leaves values open: $line"
        set golden_x dont_care
    }
}
close $file

# Copy the netlist with the removed outputs turned into wires
set file [open $netlist]
set text [read $file]
close $file
set head_end [string first ");" $text]
set head [string range $text 0 $head_end]
set body [string range $text [expr {$head_end + 1}] end]
foreach port $removed {
    if {![regsub "\\s*\\m$port\\M,?" $head "" head]} {
        error "equiv: $netlist has no port $port"
    }
    if {![regsub "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port;" $body "wire\\1 $port;" body]} {
        error "equiv: $netlist declares no output $port"
    }
}
regsub {,(\s*)\)$} $head {\1)} head
set file [open $folder/in/netlist.v w]
puts -nonewline $file $head$body
close $file

# Copy the stages of synthesis, which guide the search
file copy $::env(EQUIV_STAGES) $folder/in/stages

# Write the job
set constants [lmap pair $::env(EQUIV_CONSTANTS) { string map {= ": "} $pair }]
set file [open $folder/job.yaml w]
puts $file "input_paths:"
puts $file "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $file "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $file "verilog_design1_top: '$top'"
puts $file "verilog_design2_top: '$top'"
puts $file "liberty_files: \['[join $libraries "', '"]'\]"
puts $file "mode: replace"
puts $file "golden_x: $golden_x"
puts $file "coarse_cells: true"
puts $file "clock: \['[join $::env(EQUIV_CLOCKS) "', '"]'\]"
if {[llength $constants]} {
    puts $file "constants: {[join $constants ", "]}"
}
if {[llength $::env(EQUIV_CLOCKS)] > 1} {
    puts $file "control_rule: off"
}
puts $file "hints: \['in/stages'\]"
puts $file "threads: $::env(EQUIV_THREADS)"
puts $file "budget_wall_s: $::env(EQUIV_BUDGET)"
puts $file "report_json: 'report.json'"
puts $file "log_file: 'eqcheck.log'"
close $file

# Prove; only exit 0 passes, and 2 (no answer) fails too
puts "equiv: running eqcheck in $folder"
cd $folder
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    puts "equiv: FAIL, eqcheck ended with $code"
    exit 1
}
puts "equiv: PASS, $netlist equals the RTL of $top"
