# Top floorplan check

source [file join [file dirname [info script]] .. flow hcal_tpg settings.tcl]
set stage [setting CHECK_STAGE 7_resize]
read_db [file join $paths(build) $stage.odb]
set block [ord::get_db_block]
set failures 0

proc check {ok what} {
    global failures
    if {$ok} {
        puts "$::top_name check: ok    $what"
    } else {
        puts "$::top_name check: FAIL  $what"
        incr failures
    }
}

# Die about 2:1, long side east-west
lassign [box_um [$block getDieArea]] - - die_w die_h
set aspect [expr {$die_w / $die_h}]
check [expr {$aspect >= 1.9 && $aspect <= 2.1}] [format "die %.2f x %.2f um, aspect ratio %.3f" $die_w $die_h $aspect]

# Partitions stacked south to north, unturned, with channels of at most the planned width
set towers [towers]
set names [lmap inst $towers { $inst getName }]
check [expr {$names eq {u_tower0 u_tower1 u_tower2 u_tower3}}] "partitions $names from south to north"
foreach inst $towers {
    check [expr {[$inst getOrient] eq "R0" && [$inst isFixed]}] "[$inst getName] fixed in R0"
}
set channels [channels]
foreach channel $channels {
    lassign $channel y0 y1
    check [expr {$y1 - $y0 <= $plan(channel) + 1e-6}] [format "channel at y %.2f is %.2f um wide" $y0 [expr {$y1 - $y0}]]
}

# History SRAMs inside partition bands, with their pin edges facing each other
set srams [by_height [insts_of $history_master]]
check [expr {[llength $srams] == 2}] "two history SRAMs"
set bands [lmap inst $towers { lrange [box_um [$inst getBBox]] 1 end }]
foreach inst $srams facing {north south} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set inside 0
    foreach band $bands {
        if {$y0 >= [lindex $band 0] && $y1 <= [lindex $band 2]} { set inside 1 }
    }
    check $inside "[$inst getName] within a partition band"
    set pin [[$inst findITerm A_ADDR\[0\]] getBBox]
    set edge [expr {abs([um [$pin yMax]] - $y1) < abs([um [$pin yMin]] - $y0) ? "north" : "south"}]
    check [expr {$edge eq $facing}] "[$inst getName] pins on its $edge edge"
}

# Keep-outs around every macro
set keepouts {}
foreach inst $towers {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [$inst getName] [expr {$x0 - $plan(tower_halo_x)}] [expr {$y0 - $plan(tower_halo_y)}] \
        [expr {$x1 + $plan(tower_halo_x)}] [expr {$y1 + $plan(tower_halo_y)}]]
}
foreach inst $srams {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [$inst getName] [expr {$x0 - $plan(sram_corridor)}] [expr {$y0 - $plan(sram_halo)}] \
        [expr {$x1 + $plan(sram_halo)}] [expr {$y1 + $plan(sram_halo)}]]
}
foreach keepout $keepouts {
    lassign $keepout name kx0 ky0 kx1 ky1
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$x0 < $kx1 - 1e-3 && $x1 > $kx0 + 1e-3 && $y0 < $ky1 - 1e-3 && $y1 > $ky0 + 1e-3} { incr intruders }
    }
    check [expr {$intruders == 0}] "$intruders cells in the keep-out of $name"
}

# Pin sides
set sides {smp_* west raw_in* west raw_out* east prim_* east ro_* east ahb_* south clk_* south rst_* south scan_* south}
foreach {pattern side} $sides {
    set wrong 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
        set at [expr {$x0 <= 0 ? "west" : $x1 >= $die_w ? "east" : $y0 <= 0 ? "south" : "north"}]
        if {$at ne $side} { incr wrong }
    }
    check [expr {$wrong == 0}] "$pattern pins on the $side edge ($wrong elsewhere)"
}

# Raw-data bus pins at the channel mouths, 64 bits to a channel
foreach bterm [$block getBTerms] {
    if {![regexp {^raw_(in|out)\[(\d+)\]$} [$bterm getName] -> direction bit]} continue
    lassign [box_um [$bterm getBBox]] - y0 - y1
    lassign [lindex $channels [expr {$bit / 64}]] c0 c1
    if {$y0 < $c0 || $y1 > $c1} { lappend astray [$bterm getName] }
}
check [expr {![info exists astray]}] "raw-data bus pins in their channels"

# Whether a pin leads only to scan data inputs, directly or through buffers
proc scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq $::kit(scan_data)} { return 1 }
    set inputs 0
    set outputs {}
    foreach pin [[$iterm getInst] getITerms] {
        if {[$pin getNet] eq "NULL"} continue
        if {[$pin isInputSignal]} { incr inputs } elseif {[$pin isOutputSignal]} { lappend outputs $pin }
    }
    if {$inputs != 1 || [llength $outputs] != 1} { return 0 }
    foreach load [[[lindex $outputs 0] getNet] getITerms] {
        if {[$load isInputSignal] && ![scan_only $load]} { return 0 }
    }
    return 1
}

# Follow a net through the buffers that repair put on it, toward its loads or its
# driver, leaving out the scan chain's branches. A cell with one signal input and
# one output counts as a buffer. Gives the buffers passed and the cell reached.
proc follow {net toward} {
    set buffers {}
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            if {$toward eq "load" && [$iterm isInputSignal] && [scan_only $iterm]} continue
            if {$toward eq "load" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend next [$iterm getInst] }
        }
        if {[llength $next] != 1} { error "[$net getName] reaches [llength $next] cells, not one" }
        set inst [lindex $next 0]
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {[$iterm isInputSignal]} { lappend inputs $iterm } elseif {[$iterm isOutputSignal]} { lappend outputs $iterm }
        }
        if {[llength $inputs] != 1 || [llength $outputs] != 1} { return [list $buffers $inst] }
        lappend buffers $inst
        set net [[lindex [expr {$toward eq "load" ? $outputs : $inputs}] 0] getNet]
    }
}

# Index of the channel that holds a cell, or -1
proc channel_of {inst} {
    lassign [box_um [$inst getBBox]] - y0 - y1
    lsearch -exact [lmap c [channels] { expr {$y0 >= [lindex $c 0] && $y1 <= [lindex $c 1]} }] 1
}

# Trace each bus bit from pin through both registers to pin
set stages {1 {} 2 {}}
set buffers {}
set broken 0
foreach bterm [$block getBTerms] {
    if {![regexp {^raw_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
    lassign [follow [$bterm getNet] load] passed first
    lappend buffers {*}$passed
    lassign [follow [[$first findITerm Q] getNet] load] passed second
    lappend buffers {*}$passed
    lassign [follow [[$block findBTerm "raw_out\[$bit\]"] getNet] driver] passed last
    lappend buffers {*}$passed
    if {$last ne $second} { incr broken }
    dict lappend stages 1 $first
    dict lappend stages 2 $second
}
check [expr {$broken == 0}] "raw-data bus runs from pin through two registers to pin ($broken bits broken)"

# Bus registers in the channels at a third and two thirds of the die width
foreach number {1 2} {
    set target [expr {$die_w * $number / 3.0}]
    set far 0
    foreach inst [dict get $stages $number] {
        set x [lindex [box_um [$inst getBBox]] 0]
        if {[channel_of $inst] < 0 || abs($x - $target) > 0.1 * $die_w} { incr far }
    }
    check [expr {$far == 0}] "stage $number bus registers in the channels near x $target um ($far astray)"
}

# Bus buffers in the channels
set astray [llength [lmap inst $buffers { expr {[channel_of $inst] < 0 ? 1 : [continue]} }]]
check [expr {$astray == 0}] "[llength $buffers] bus buffers in the channels ($astray astray)"

if {$failures} {
    puts "$top_name check: $failures failed"
    exit 1
}
puts "$top_name check: all passed"
