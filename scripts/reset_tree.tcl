# Reset distribution of the routed partition

source flow/common/stage.tcl
source $::env(FLOW_DIR)/config.tcl
load_stage $::env(RESET_STAGE) func
stage_parasitics

# Collect the reset pins that rst_n reaches
set ends {}
foreach path [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {[string match */RESET_B [get_full_name $pin]]} {
        lappend ends $pin
    }
}
if {![llength $ends]} {
    error "reset: rst_n reaches no reset pin"
}

# Report the delay from the port and its spread at each corner
set out [open $::env(RESET_OUT) w]
puts $out "corner\tcheck\tpins\tdelay_min_ns\tdelay_max_ns\tspread_ns\tworst_slack_ns"
foreach corner {slow fast} {
    foreach side {max min} check {recovery removal} {
        set delays {}
        set slacks {}
        foreach path [find_timing_paths -to $ends -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1] {
            set port [lindex [$path points] 0]
            lappend delays [expr {([$path data_arrival_time] - [$port arrival]) * 1e9}]
            lappend slacks [expr {[$path slack] * 1e9}]
        }
        if {[llength $delays] != [llength $ends]} {
            error "reset: $corner $check timed [llength $delays] of [llength $ends] reset pins"
        }
        set delays [lsort -real $delays]
        set line [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $corner $check [llength $delays] [lindex $delays 0] \
            [lindex $delays end] [expr {[lindex $delays end] - [lindex $delays 0]}] [tcl::mathfunc::min {*}$slacks]]
        puts $out $line
        puts "reset: $line"
    }
}
close $out

# Count the buffers between the port and the farthest reset pin
set path [lindex [find_timing_paths -to $ends -path_delay max -corner slow] 0]
set stages 0
foreach point [$path points] {
    set pin [$point pin]
    if {[get_property $pin direction] eq "output"} { incr stages }
}
puts "reset: the latest reset pin is [get_full_name [$path pin]], $stages cells from rst_n"
