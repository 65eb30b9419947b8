# Raw-data bus register placement

source [file join [file dirname [info script]] settings.tcl]
load_stage 4_pdn
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] - - die_w

# Find the two register stages of each bus bit from the ports
set registers {}
foreach cell [all_registers -cells] { dict set registers [[sta::sta_to_db_inst $cell] getName] 1 }
proc register_on {port direction} {
    global block registers
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne $direction} continue
        set inst [$iterm getInst]
        if {[dict exists $registers [$inst getName]]} { return $inst }
    }
    error "no register on $port: the bus must run from port to register with nothing between"
}
set bits [llength [get_ports raw_in*]]
for {set bit 0} {$bit < $bits} {incr bit} {
    set stage(1,$bit) [register_on "raw_in\[$bit\]" INPUT]
    set stage(2,$bit) [register_on "raw_out\[$bit\]" OUTPUT]
}

set channels [channels]
set width [expr {$bits / [llength $channels]}]

# Put the first stage at a third and the second at two thirds of the bus length. Each
# channel's registers fill its free rows in bit order, lowest bit in the southern row.
foreach number {1 2} {
    set centre [expr {$die_w * $number / 3.0}]
    set index 0
    foreach channel $channels {
        incr index
        lassign $channel y0 y1
        set rows {}
        foreach row [$block getRows] {
            lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
            if {$ry0 >= $y0 && $ry1 <= $y1 && $rx0 < $centre && $rx1 > $centre} { lappend rows $row }
        }
        set rows [by_height $rows]
        if {![llength $rows]} { error "no free row in the channel at y $y0" }
        set per_row [expr {int(ceil(double($width) / [llength $rows]))}]
        set first [expr {($index - 1) * $width}]
        set master [$stage($number,$first) getMaster]
        set pitch [snap_up [expr {[um [$master getWidth]] + $plan(bus_gap)}] $grid(x)]
        set left [snap_down [expr {$centre - $per_row * $pitch / 2}] $grid(x)]
        set block_end($number,$index) [expr {$left + $per_row * $pitch}]
        for {set offset 0} {$offset < $width} {incr offset} {
            set row [lindex $rows [expr {$offset / $per_row}]]
            set x [expr {$left + ($offset % $per_row) * $pitch}]
            set inst $stage($number,[expr {$first + $offset}])
            $inst setOrient [$row getOrient]
            $inst setLocation [dbu $x] [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
        }
        puts [format "hcal_tpg: stage %d of channel %d at x %.1f um, %d registers in %d rows" \
            $number $index $centre $width [llength $rows]]
    }
}

# Drive each bus segment with one strong buffer where the configuration names
# a driver. The derivative's segments are 1.45 mm long, and repair otherwise
# strings three small buffers along each, which takes its top past its cell
# limit. The 12-channel top keeps the repair's buffers of its release. The
# drivers of a stage's segments stand in the channel rows just east of its
# registers, those of the input segments at the channel's west end, in the
# registers' bit order. Repair leaves the driven segments alone, since its
# wire-length rule would string buffers along them again.
proc channel_rows {y0 y1 x} {
    global block
    set rows {}
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        if {$ry0 >= $y0 && $ry1 <= $y1 && $rx0 <= $x && $rx1 > $x} { lappend rows $row }
    }
    by_height $rows
}
if {$plan(bus_driver) ne ""} {
    set master [[ord::get_db] findMaster $plan(bus_driver)]
    set pitch [snap_up [expr {[um [$master getWidth]] + $plan(bus_driver_gap)}] $grid(x)]
    set index 0
    set added 0
    foreach channel $channels {
        lassign $channel y0 y1
        set first [expr {$index * $width}]
        incr index
        set west [snap_up [expr {$plan(west) + $plan(bus_driver_gap)}] $grid(x)]
        foreach number {0 1 2} {
            set start [expr {$number ? [snap_up [expr {$block_end($number,$index) + $plan(bus_driver_gap)}] $grid(x)] : $west}]
            set rows [channel_rows $y0 $y1 $start]
            set per_row [expr {int(ceil(double($width) / [llength $rows]))}]
            for {set offset 0} {$offset < $width} {incr offset} {
                set bit [expr {$first + $offset}]
                if {$number} {
                    set net [[$stage($number,$bit) findITerm Q] getNet]
                } else {
                    set net [[$block findBTerm "raw_in\[$bit\]"] getNet]
                }
                set driver [insert_buffer -buffer_cell $plan(bus_driver) -net [$net getName] \
                    -buffer_name raw_bus_driver -net_name raw_bus_segment]
                if {[catch {$driver getName}]} { set driver [sta::sta_to_db_inst $driver] }
                set row [lindex $rows [expr {$offset / $per_row}]]
                $driver setOrient [$row getOrient]
                $driver setLocation [dbu [expr {$start + ($offset % $per_row) * $pitch}]] [[$row getBBox] yMin]
                $driver setPlacementStatus FIRM
                [[$driver findITerm X] getNet] setDoNotTouch 1
                incr added
            }
        }
    }
    puts "hcal_tpg: $added bus segments driven by $plan(bus_driver) beside their registers"
}

save_stage 5_raw_bus
