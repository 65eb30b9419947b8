# Cells added by layout

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow common ihp-sg13g2.tcl]
set level $::env(CELLS_LEVEL)
set database $::env(CELLS_DB)
set netlist $::env(CELLS_NETLIST)
set stage_files $::env(CELLS_STAGES)
set signoff $::env(CELLS_SIGNOFF)
set output $::env(CELLS_OUT)
set surplus [expr {[info exists ::env(CELLS_SURPLUS)] ? $::env(CELLS_SURPLUS) : 0.1}]
set faults {}

proc progress {text} {
    puts "cell_classes: $text"
}

proc fault {text} {
    lappend ::faults $text
    puts "cell_classes: FAIL $text"
}

proc plain {name} {
    string map {\\ ""} $name
}

# Class added cells by name, then by master. The first matching rule gives
# the class, so the spare rule comes before the delay and tie masters, and
# the hold and clock rules before the general buffer names.
set rules {
    spare                           name   spare_*
    {clock tree}                    name   clkbuf_*
    {clock tree}                    name   clkload*
    {clock tree}                    name   clkinv*
    {clock tree}                    name   clk_ro_delay*
    {clock tree}                    name   clk_core_delay*
    {clock tree}                    name   clk_*_sink_delay*
    {hold repair}                   name   hold*
    {hold repair}                   master sg13g2_dlygate*
    {port buffers}                  name   input*
    {port buffers}                  name   output*
    {port buffers}                  name   rst_*_buffer*
    {repeaters and timing repair}   name   fanout*
    {repeaters and timing repair}   name   max_length*
    {repeaters and timing repair}   name   load_slew*
    {repeaters and timing repair}   name   max_cap*
    {repeaters and timing repair}   name   wire*
    {repeaters and timing repair}   name   split*
    {repeaters and timing repair}   name   rebuffer*
    {repeaters and timing repair}   name   remap*
    {repeaters and timing repair}   name   clone*
    {repeaters and timing repair}   name   raw_bus_driver*
    {antenna diodes}                name   ANTENNA*
    {tie cells}                     master sg13g2_tiehi
    {tie cells}                     master sg13g2_tielo
}
set class_order {{clock tree} {repeaters and timing repair} {hold repair} {port buffers} {antenna diodes}
    {tie cells} spare}

proc classify {name master} {
    foreach {class field pattern} $::rules {
        set value [expr {$field eq "name" ? $name : $master}]
        if {[string match $pattern $value]} { return [list $class $pattern] }
    }
    return {}
}

# Write a table to the report and the terminal
set report_lines {}
proc table {title header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set lines [list "" $title ""]
    set rule [join [lmap width $widths { string repeat - $width }] "  "]
    foreach row [list $header {} {*}$rows] {
        if {![llength $row]} {
            lappend lines $rule
            continue
        }
        set cells [list [format "%-*s" [lindex $widths 0] [lindex $row 0]]]
        foreach cell [lrange $row 1 end] width [lrange $widths 1 end] {
            lappend cells [format "%*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    foreach line $lines { puts $line }
    lappend ::report_lines {*}$lines
}

proc area {value} { format "%.1f" $value }
proc signed {value} { format "%+.1f" $value }

# Read the synthesized netlist
progress "reading $netlist"
if {![file readable $netlist]} {
    fault "no synthesized netlist $netlist"
    exit 1
}
set channel [open $netlist]
set text [read $channel]
close $channel
set synthesized {}
foreach {match master name} [regexp -all -inline -line {^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    dict set synthesized [plain $name] $master
}
unset text
progress "[dict size $synthesized] instances in the synthesized netlist"
if {![dict size $synthesized]} {
    fault "no instance found in $netlist"
    exit 1
}

# Read the final database
progress "reading $database"
if {![file readable $database]} {
    fault "no final database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]
if {[$block getName] ne $level} {
    fault "$database holds [$block getName], not $level"
    exit 1
}
set units [expr {double([$block getDefUnits])}]
proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / $::units / $::units}
}

# Size every synthesized master from the library in the database
set master_of {}
dict for {name master} $synthesized {
    if {![dict exists $master_of $master]} {
        set object [$db findMaster $master]
        if {$object eq "NULL"} {
            fault "synthesized master $master is not in the database's libraries"
            dict set master_of $master {}
        } else {
            dict set master_of $master $object
        }
    }
}
if {[llength $faults]} { exit 1 }

# Sort the final instances against the netlist
set final {}
set added {}
set kept 0
set kept_area 0.0
set resized {}
set swapped {}
set fill_count 0
set fill_area 0.0
set tap_count 0
set tap_area 0.0
set blocks 0
set scan_masters [dict values $kit(scan_map)]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    set type [$master getType]
    set cell [$master getName]
    set size [master_area $master]
    dict set final $name $inst
    if {[$master isBlock]} {
        incr blocks
        if {![dict exists $synthesized $name]} { fault "macro $name is not in the synthesized netlist" }
        continue
    }
    if {$type eq "CORE_SPACER"} {
        incr fill_count
        set fill_area [expr {$fill_area + $size}]
        continue
    }
    if {$type eq "CORE_WELLTAP"} {
        incr tap_count
        set tap_area [expr {$tap_area + $size}]
        continue
    }
    if {![dict exists $synthesized $name]} {
        dict set added $name [list $cell $type $size]
        continue
    }
    incr kept
    set kept_area [expr {$kept_area + $size}]
    set before [dict get $synthesized $name]
    if {$before eq $cell} continue
    set change [expr {$size - [master_area [dict get $master_of $before]]}]
    if {$cell in $scan_masters && [dict exists $kit(scan_map) $before]} {
        dict set swapped $name [list $before $cell $change]
    } else {
        dict set resized $name [list $before $cell $change]
    }
}

# Collect the synthesized cells that layout took out
set synthesized_count 0
set synthesized_area 0.0
set removed {}
dict for {name master} $synthesized {
    set object [dict get $master_of $master]
    if {[$object isBlock]} continue
    incr synthesized_count
    set synthesized_area [expr {$synthesized_area + [master_area $object]}]
    if {![dict exists $final $name]} {
        dict set removed $name [list $master [master_area $object]]
    }
}
progress "[dict size $final] instances in the final database, $blocks macros, $fill_count fill cells"

# Find the stage whose database first holds each added cell and last holds
# each removed one
set stages {}
foreach file $stage_files {
    set stage [file rootname [file tail $file]]
    lappend stages $stage
    if {![file readable $file]} {
        fault "no stage DEF $file"
        continue
    }
    set channel [open $file]
    set inside 0
    set names {}
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [string match "COMPONENTS *" $line]
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} { dict set names [plain $name] 1 }
    }
    close $channel
    if {!$inside || ![dict size $names]} { fault "no components in $file" }
    set held($stage) $names
    progress "$stage holds [dict size $names] instances"
}
if {[llength $faults]} { exit 1 }
if {[lindex $stages end] ne [file rootname [file tail $database]]} {
    fault "the last stage is [lindex $stages end], not the final database"
    exit 1
}
proc first_stage {name} {
    foreach stage $::stages {
        if {[dict exists $::held($stage) $name]} { return $stage }
    }
    return none
}
proc removed_at {name} {
    foreach stage $::stages {
        if {![dict exists $::held($stage) $name]} { return $stage }
    }
    return none
}

# Read sign-off's figures and its hold timing at the fast corner
set report_file [file join $signoff report.json]
set figures {}
if {![file readable $report_file]} {
    fault "no sign-off report $report_file"
} else {
    set channel [open $report_file]
    set text [read $channel]
    close $channel
    foreach key {placed_cells cell_area_um2 synth_cells} {
        if {[regexp "\"$key\":\\s*(\[0-9.eE+-\]+)" $text -> value]} {
            dict set figures $key $value
        } else {
            fault "sign-off report $report_file has no $key"
        }
    }
}
set timing_files {}
set modes [glob -nocomplain -type d [file join $signoff timing *]]
if {![llength $modes]} { fault "no sign-off timing under $signoff/timing" }
foreach mode $modes {
    set files [glob -nocomplain [file join $mode fast* sta.tsv]]
    if {[llength $files] != 1} { fault "no single fast corner timing table under $mode" }
    lappend timing_files {*}$files
}
set endpoint_slack {}
set endpoint_start {}
set endpoint_check {}
set register_clock {}
set port_clock {}
set clock_sources {}
foreach file $timing_files {
    set channel [open $file]
    set rows 0
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            slack {
                lassign $fields - side check - slack endpoint start
                if {$side ne "min"} continue
                incr rows
                if {![string is double -strict $slack]} {
                    fault "unreadable slack in $file: $line"
                    continue
                }
                if {![dict exists $endpoint_slack $endpoint] || $slack < [dict get $endpoint_slack $endpoint]} {
                    dict set endpoint_slack $endpoint $slack
                    dict set endpoint_start $endpoint $start
                    dict set endpoint_check $endpoint $check
                }
            }
            sink {
                lassign $fields - clock pin
                dict set register_clock [file dirname $pin] $clock
            }
            clock {
                foreach source [lindex $fields end] { dict set clock_sources $source [lindex $fields 1] }
            }
            sdc {
                if {[lindex $fields 1] ne "set_input_delay"} continue
                set clock [string map {clocks: ""} [lindex $fields [expr {[lsearch $fields -clock] + 1}]]]
                foreach port [string map {ports: ""} [lindex $fields end]] { dict set port_clock $port $clock }
            }
        }
    }
    close $channel
    if {!$rows} { fault "no hold slack in $file" }
    progress "read $rows hold endpoints from $file"
}
if {[llength $faults]} { exit 1 }

# Classify the added cells
set unclassified {}
dict for {name record} $added {
    lassign $record cell type size
    set match [classify $name $cell]
    if {![llength $match]} {
        lappend unclassified "$name ($cell)"
        continue
    }
    lassign $match class pattern
    dict set added $name [list $cell $type $size $class $pattern [first_stage $name]]
}
if {[llength $unclassified]} {
    foreach item [lrange $unclassified 0 29] { puts "cell_classes: unclassified $item" }
    fault "[llength $unclassified] added cells fall into no class"
}

# Follow a net back through buffers and inverters, and on request through
# clock gates, to its first other driver: an instance, or a port as "port NAME"
proc origin {net {through_gates 0}} {
    for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return {} }
        set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {$through_gates && [[$driver getMaster] getName] eq $::kit(clock_gate)} {
            set inputs [list [$driver findITerm CLK]]
        }
        if {[llength $inputs] != 1 || [[$driver getMaster] isBlock]} { return [list inst $driver] }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

proc input_net {inst} {
    if {[[$inst getMaster] getName] eq $::kit(clock_gate)} { return [[$inst findITerm CLK] getNet] }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Find the clock of each partition back through the tree from its inputs
set block_clock {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [lsearch -exact $kit(macros) [[$inst getMaster] getName]] >= 0} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [origin [$iterm getNet] 1] kind object
        if {$kind eq "port" && [dict exists $clock_sources $object]} {
            dict set block_clock [plain [$inst getName]] [dict get $clock_sources $object]
        }
    }
}

proc clock_of {point} {
    if {[dict exists $::port_clock $point]} { return [dict get $::port_clock $point] }
    set inst [file dirname $point]
    foreach table [list $::register_clock $::block_clock] {
        if {[dict exists $table $inst]} { return [dict get $table $inst] }
    }
    return ?
}

# Name the kind of an endpoint by its pin and its worst hold path at sign-off
proc endpoint_kind {endpoint} {
    global kit final
    set start [dict get $::endpoint_start $endpoint]
    set pin [file tail $endpoint]
    set inst [file dirname $endpoint]
    if {$pin in [list $kit(scan_data) $kit(scan_enable)] || [string match scan_* $pin]} { return scan }
    if {[dict get $::endpoint_check $endpoint] eq "removal"} { return {reset removal} }
    if {$inst ne "." && [dict exists $final $inst]} {
        set master [[dict get $final $inst] getMaster]
        if {[$master isBlock]} {
            return [expr {[$master getName] in $kit(macros) ? {SRAM input} : {partition input}}]
        }
    }
    if {$inst eq "."} { return {output port} }
    if {[string first / $start] < 0} { return {input port} }
    set from [clock_of $start]
    set to [clock_of $endpoint]
    if {$from eq "?" || $to eq "?"} { return {unknown clock} }
    if {$from ne $to} { return {clock crossing} }
    return register
}

# Collect the timed endpoints that a cell leads to, through any logic
proc reached {inst} {
    set found {}
    set untimed 0
    set nets [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
    set seen {}
    while {[llength $nets] && [dict size $seen] < 2000} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[dict exists $::endpoint_slack [$bterm getName]]} { dict set found [$bterm getName] 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set pin "[plain [$load getName]]/[[$iterm getMTerm] getName]"
            if {[dict exists $::endpoint_slack $pin]} {
                dict set found $pin 1
                continue
            }
            if {[[$load getMaster] isBlock]} {
                incr untimed
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal]} { lappend nets [$output getNet] }
            }
        }
    }
    return [list [dict keys $found] $untimed]
}

# Trace each hold cell to its endpoints, and take the kind and slack of the
# tightest one
set hold_kinds {scan {SRAM input} {partition input} {reset removal} {output port} {input port} {clock crossing} register
    {unknown clock} {no timed endpoint}}
set hold_rows {}
set hold_endpoint {}
set mixed 0
dict for {name record} $added {
    if {[lindex $record 3] ne "hold repair"} continue
    lassign [reached [dict get $final $name]] endpoints untimed
    if {![llength $endpoints]} {
        dict lappend hold_rows {no timed endpoint} [list $name {} [lindex $record 2] [lindex $record 5] {}]
        continue
    }
    set tightest [lindex [lsort -real -index 1 [lmap endpoint $endpoints {
        list $endpoint [dict get $endpoint_slack $endpoint] }]] 0]
    lassign $tightest endpoint slack
    set kinds [lsort -unique [lmap endpoint $endpoints { endpoint_kind $endpoint }]]
    if {[llength $kinds] > 1} { incr mixed }
    dict lappend hold_rows [endpoint_kind $endpoint] [list $name $slack [lindex $record 2] [lindex $record 5] $endpoint]
    dict set hold_endpoint $name [list [endpoint_kind $endpoint] $endpoint $slack]
}

# Summarize the classes
set placed_count [expr {$kept + [dict size $added]}]
set placed_area $kept_area
set rows {}
lappend rows [list "synthesized cells" $synthesized_count [area $synthesized_area] ""]
lappend rows [list "synthesized cells, sign-off" [dict get $figures synth_cells] "" ""]
set removed_area 0.0
dict for {name record} $removed { set removed_area [expr {$removed_area + [lindex $record 1]}] }
lappend rows [list "removed by layout" -[dict size $removed] [signed -$removed_area] ""]
foreach label {"resized (same instance)" "swapped to scan flops"} changes [list $resized $swapped] {
    set change 0.0
    dict for {name record} $changes { set change [expr {$change + [lindex $record 2]}] }
    lappend rows [list $label "([dict size $changes])" [signed $change] ""]
}
foreach class $class_order {
    set count 0
    set sum 0.0
    dict for {name record} $added {
        if {[lindex $record 3] ne $class} continue
        incr count
        set sum [expr {$sum + [lindex $record 2]}]
    }
    set placed_area [expr {$placed_area + $sum}]
    lappend rows [list "added: $class" +$count [signed $sum] [format "%.1f%%" [expr {100.0 * $count / $synthesized_count}]]]
}
if {[llength $unclassified]} {
    set sum 0.0
    dict for {name record} $added {
        if {[llength $record] == 3} { set sum [expr {$sum + [lindex $record 2]}] }
    }
    set placed_area [expr {$placed_area + $sum}]
    lappend rows [list "added: unclassified" +[llength $unclassified] [signed $sum] ""]
}
lappend rows [list "placed cells" $placed_count [area $placed_area] \
    [format "%+.1f%%" [expr {100.0 * ($placed_count - $synthesized_count) / $synthesized_count}]]]
lappend rows [list "placed cells, sign-off" [dict get $figures placed_cells] [area [dict get $figures cell_area_um2]] ""]
lappend rows [list "fill, apart" $fill_count [area $fill_area] ""]
lappend rows [list "taps, apart" $tap_count [area $tap_area] ""]
table "$level: cells from synthesis to the final layout (area in um2; counts in parentheses are not added)" \
    {Class Cells Area "Of synthesized"} $rows
if {$placed_count != round([dict get $figures placed_cells])} {
    fault "placed cells $placed_count differ from sign-off's [dict get $figures placed_cells]: its run is of another layout"
}
if {abs($placed_area - [dict get $figures cell_area_um2]) > 1.0} {
    fault [format "cell area %.1f um2 differs from sign-off's %.1f um2" $placed_area [dict get $figures cell_area_um2]]
}

# List the added cells by name rule, first stage and master
set groups {}
dict for {name record} $added {
    lassign $record cell type size class pattern stage
    dict update groups [list $class $pattern $stage] entry {
        if {![info exists entry]} { set entry [list 0 0.0 {}] }
        lassign $entry count sum masters
        dict incr masters $cell
        set entry [list [incr count] [expr {$sum + $size}] $masters]
    }
}
set rows {}
foreach key [lsort -command {apply {{a b} {
    set order [list [lsearch $::class_order [lindex $a 0]] [lsearch $::class_order [lindex $b 0]]]
    if {[lindex $order 0] != [lindex $order 1]} { return [expr {[lindex $order 0] - [lindex $order 1]}] }
    string compare [lrange $a 1 end] [lrange $b 1 end]
}}} [dict keys $groups]] {
    lassign $key class pattern stage
    lassign [dict get $groups $key] count sum masters
    set names [lmap {cell number} [lsort -stride 2 -index 1 -integer -decreasing $masters] { format "%s %d" [string map {sg13g2_ ""} $cell] $number }]
    lappend rows [list $class $pattern $stage $count [area $sum] [join [lrange $names 0 3] ", "]]
}
table "$level: added cells by name, first stage that holds them, and master" \
    {Class Name Stage Cells Area Masters} $rows

# List the removed cells by kind and stage
set groups {}
dict for {name record} $removed {
    lassign $record master size
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set kind "buffers and inverters"
    } elseif {$master in [list [lindex $kit(tie_high) 0] [lindex $kit(tie_low) 0]]} {
        set kind "tie cells"
    } else {
        set kind "other logic"
    }
    dict update groups [list $kind [removed_at $name]] entry {
        if {![info exists entry]} { set entry {0 0.0} }
        set entry [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $size}]]
    }
}
set rows [lmap key [lsort [dict keys $groups]] { list {*}$key {*}[lreplace [dict get $groups $key] 1 1 [area [lindex [dict get $groups $key] 1]]] }]
table "$level: synthesized cells removed, by the first stage without them" {Kind Stage Cells Area} $rows

# List the resized and swapped cells
set groups {}
foreach {label changes} [list resized $resized "scan swap" $swapped] {
    dict for {name record} $changes {
        lassign $record before after change
        set direction [expr {$label eq "scan swap" ? $label : ($change > 0 ? "larger" : ($change < 0 ? "smaller" : "same area"))}]
        dict update groups $direction entry {
            if {![info exists entry]} { set entry {0 0.0} }
            set entry [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $change}]]
        }
    }
}
set rows [lmap key [lsort [dict keys $groups]] { list $key [lindex [dict get $groups $key] 0] [signed [lindex [dict get $groups $key] 1]] }]
table "$level: synthesized cells on another master" {Change Cells "Area change"} $rows

# Count the clock tree cells by clock, against the clock pins that sign-off lists
set groups {}
dict for {name record} $added {
    if {[lindex $record 3] ne "clock tree"} continue
    lassign [origin [input_net [dict get $final $name]] 1] kind object
    set clock [expr {$kind eq "port" && [dict exists $clock_sources $object] ? [dict get $clock_sources $object] : "?"}]
    dict update groups $clock entry {
        if {![info exists entry]} { set entry {0 0.0} }
        set entry [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + [lindex $record 2]}]]
    }
}
set sinks {}
dict for {inst clock} $register_clock { dict incr sinks $clock }
set rows {}
foreach clock [lsort [dict keys $groups]] {
    set count [expr {[dict exists $sinks $clock] ? [dict get $sinks $clock] : 0}]
    lappend rows [list $clock {*}[lreplace [dict get $groups $clock] 1 1 [area [lindex [dict get $groups $clock] 1]]] $count]
}
table "$level: clock tree cells by clock" {Clock Cells Area "Clock pins"} $rows
if {[dict exists $groups ?]} { fault "[lindex [dict get $groups ?] 0] clock tree cells lead back to no clock" }

# Count repeaters, timing repair and hold cells by the origin of their nets
set groups {}
dict for {name record} $added {
    set class [lindex $record 3]
    if {$class ni {{repeaters and timing repair} {hold repair}}} continue
    lassign [origin [input_net [dict get $final $name]]] kind object
    if {$kind eq "port"} {
        set source ports
    } elseif {$kind eq "inst"} {
        set source [lindex [split [plain [$object getName]] .] 0]
        if {[string match {_*_} $source] || [string match remap* $source]} {
            set source "unnamed logic"
        } elseif {[string first . [plain [$object getName]]] < 0} {
            set source "top module"
        }
    } else {
        set source none
    }
    dict incr groups [list $class $source]
}
set rows {}
foreach class {{repeaters and timing repair} {hold repair}} {
    set entries [lsort -stride 2 -index 1 -integer -decreasing [dict filter $groups script {key value} { expr {[lindex $key 0] eq $class} }]]
    set other 0
    set index 0
    foreach {key count} $entries {
        if {[incr index] > 6} {
            incr other $count
        } else {
            lappend rows [list $class [lindex $key 1] $count]
        }
    }
    if {$other} { lappend rows [list $class "others" $other] }
}
table "$level: added buffers by the module or port that drives their net" {Class Source Cells} $rows

# Count the pins that the added tie cells hold
set groups {}
dict for {name record} $added {
    if {[lindex $record 3] ne "tie cells"} continue
    foreach iterm [[dict get $final $name] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            regsub {\[\d+\]$} [[$load getMTerm] getName] {} pin
            dict incr groups "[[[$load getInst] getMaster] getName]/$pin"
        }
    }
}
set rows {}
foreach {pin count} [lsort -stride 2 -index 1 -integer -decreasing $groups] { lappend rows [list $pin $count] }
table "$level: pins held by the added tie cells" {"Master/pin" Pins} [lrange $rows 0 11]

# Count the hold cells by the kind of their tightest endpoint, with sign-off's slack
set rows {}
set beyond_total 0
set far_total 0
set cells_total 0
foreach kind $hold_kinds {
    if {![dict exists $hold_rows $kind]} continue
    set entries [dict get $hold_rows $kind]
    set sum 0.0
    set beyond 0
    set far 0
    set slacks {}
    set stage_counts {}
    set endpoints {}
    foreach entry $entries {
        lassign $entry name slack size stage endpoint
        set sum [expr {$sum + $size}]
        dict incr stage_counts $stage
        if {$slack eq ""} continue
        dict set endpoints $endpoint 1
        lappend slacks $slack
        if {$slack > $surplus} { incr beyond }
        if {$slack > 2 * $surplus} { incr far }
    }
    incr beyond_total $beyond
    incr far_total $far
    incr cells_total [llength $entries]
    set range -
    set median -
    if {[llength $slacks]} {
        set slacks [lsort -real $slacks]
        set range [format "%.3f to %.3f" [lindex $slacks 0] [lindex $slacks end]]
        set median [format "%.3f" [lindex $slacks [expr {[llength $slacks] / 2}]]]
    }
    set by_stage [join [lmap {stage count} $stage_counts { format "%s %d" $stage $count }] ", "]
    lappend rows [list $kind [llength $entries] [dict size $endpoints] [area $sum] $range $median $beyond $far $by_stage]
}
lappend rows [list total $cells_total "" "" "" "" $beyond_total $far_total ""]
table "$level: hold cells by their tightest endpoint (slack in ns at sign-off's fast corner, worst of its modes)" \
    [list Endpoint Cells Endpoints Area Slack Median "Over $surplus" "Over [expr {2 * $surplus}]" Stages] $rows
progress "$mixed hold cells reach endpoints of more than one kind, and count under their tightest"
lappend report_lines "" "$mixed hold cells reach endpoints of more than one kind, and count under their tightest."

# Write the report and one line per changed instance
file mkdir [file dirname $output]
set channel [open $output.txt w]
puts $channel [join [lrange $report_lines 1 end] \n]
close $channel
set channel [open $output.tsv w]
puts $channel [join {instance change class rule stage synthesized final area endpoint kind slack} \t]
dict for {name record} $added {
    lassign $record cell type size class pattern stage
    set hold {- - -}
    if {[dict exists $hold_endpoint $name]} {
        lassign [dict get $hold_endpoint $name] kind endpoint slack
        set hold [list $endpoint $kind $slack]
    }
    puts $channel [join [list $name added $class $pattern $stage - $cell [area $size] {*}$hold] \t]
}
dict for {name record} $removed {
    lassign $record master size
    puts $channel [join [list $name removed - - [removed_at $name] $master - [signed -$size] - - -] \t]
}
foreach {change changes} [list resized $resized swapped $swapped] {
    dict for {name record} $changes {
        lassign $record before after delta
        puts $channel [join [list $name $change - - - $before $after [signed $delta] - - -] \t]
    }
}
close $channel
progress "wrote $output.txt and $output.tsv"

if {[llength $faults]} {
    progress "[llength $faults] faults"
    exit 1
}
progress "every added cell has a class"
