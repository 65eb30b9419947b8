# Reload check of the hand-off views

source flow/common/$::env(PLATFORM).tcl
if {[info commands set_thread_count] ne ""} {
    set_thread_count 4
}
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set folder $::env(CHECK_DIR)
set report $::env(CHECK_REPORT)
set limit 0.010
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
puts "check_views: $level in $mode at $corner"

proc require {file} {
    if {![file exists $file] || [file size $file] == 0} {
        puts "check_views: FAIL, $file is missing or empty"
        exit 1
    }
    return $file
}

# Read sign-off's figures first, so that a missing one stops the check early
set file [open [require $report]]
set text [read $file]
close $file
set signoff {}
foreach side {setup hold} {
    set key ${side}_slack_${mode}_[dict get $corner_names $corner]_ns
    if {![regexp "\"$key\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $text -> value]} {
        puts "check_views: FAIL, $report has no figure $key"
        exit 1
    }
    dict set signoff $side $value
}

# Load the hand-off files of the level alone, with the kit's libraries of
# this corner and, at the top, the partitions' hand-off views
set libs [concat $kit(${corner}_libs) $kit(${corner}_macro_libs)]
if {[info exists ::env(CHECK_BLOCK_LIBS)]} {
    foreach pattern $::env(CHECK_BLOCK_LIBS) {
        lappend libs [string map [list % $corner] $pattern]
    }
}
foreach lib $libs {
    read_liberty [require $lib]
}
read_verilog [require $folder/$level.v]
link_design $level
read_spef [require $folder/${level}_$corner.spef]
read_sdc [require $folder/${level}_$mode.sdc]

# Compare the worst slacks with sign-off's
set faults 0
puts [format "check_views: %-9s %-6s %-6s %-6s %10s %10s %10s" level mode corner check signoff reload difference]
foreach {side check} {max setup min hold} {
    set reload [worst_slack -$side]
    if {![string is double -strict $reload]} {
        puts "check_views: FAIL, no $check slack read"
        exit 1
    }
    set expected [dict get $signoff $check]
    set difference [expr {$reload - $expected}]
    set verdict [expr {abs($difference) <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr faults
    }
    puts [format "check_views: %-9s %-6s %-6s %-6s %10.4f %10.4f %+10.4f %s" \
        $level $mode $corner $check $expected $reload $difference $verdict]
    if {[info exists ::env(CHECK_ROW)]} {
        set row [open $::env(CHECK_ROW) a]
        puts $row [join [list $level $mode $corner $check [format %.4f $expected] [format %.4f $reload] \
            [format %+.4f $difference] $verdict] \t]
        close $row
    }
}
if {$faults} {
    puts "check_views: FAIL, $faults figures differ from sign-off by more than [expr {$limit * 1000}] ps"
    exit 1
}
puts "check_views: PASS"
