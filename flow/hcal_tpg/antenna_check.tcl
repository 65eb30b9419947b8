# Antenna check of the routed top

# The place-and-route tool's own checker credits a net with its driver's
# diffusion even where the driver joins the net only above the layer that
# breaks the rule, so it passed a partition input that OpenROAD's checker,
# which sign-off runs, fails. This script runs OpenROAD's checker on the
# stage's DEF and lists each gate pin in breach, with its net.
source [file join [file dirname [info script]] .. common ihp-sg13g2.tcl]
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) { read_lef $lef }
read_lef $::env(TOWER_LEF)
read_def $::env(ANTENNA_DEF)
set report $::env(ANTENNA_REPORT)
check_antennas -report_file $report

# List the pins whose rule is broken
set file [open $report]
set found {}
set net ""
set pin ""
while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && [list $net $pin] ni $found} {
        lappend found [list $net $pin]
    }
}
close $file
set output [open $::env(ANTENNA_PINS) w]
foreach item $found {
    puts $output [join $item " "]
    puts "antenna: [lindex $item 1] on net [lindex $item 0] breaks a rule"
}
close $output
puts "antenna: [llength $found] gate pins break a rule in $::env(ANTENNA_DEF)"
if {[llength $found] && [info exists ::env(ANTENNA_FAIL)]} {
    error "antenna: [llength $found] gate pins still break a rule"
}
