# Floorplan and scan check of the placed partition

source flow/common/$::env(PLATFORM).tcl
source flow/tpg_tower/config.tcl
set database $::env(RESULTS_DIR)/7_resize.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database
puts "check: $database"
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0

proc fault {text} {
    global faults
    puts "FAIL $text"
    incr faults
}

proc pass {text} {
    puts "pass $text"
}

proc microns {value} {
    global units
    return [expr {double($value) / $units}]
}

# Utilization of the core by cells and macros
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {$cell_area / $core_area}]
if {$utilization != 0.53 || $growth != 1.20} {
    fault "settings: utilization $utilization and growth $growth, planned 0.53 and 1.20"
}
if {$used > $utilization} {
    fault [format "utilization %.1f%% is over the final %.0f%% already" [expr {100 * $used}] [expr {100 * $utilization}]]
} else {
    pass [format "utilization %.1f%%, final target %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}]]
}

# Shape: the frozen outline
set width [microns [$core dx]]
set height [microns [$core dy]]
if {abs($width - $core_width) > 0.005 || abs($height - $core_height) > 0.005} {
    fault [format "core %.2f x %.2f um, frozen at %.2f x %.2f um" $width $height $core_width $core_height]
} else {
    pass [format "core %.2f x %.2f um, as frozen" $width $height]
}

# SRAMs: one per channel, north edge, centred over the channel's share
set by_channel {}
foreach sram $srams {
    if {![regexp $sram_channel [$sram getName] -> channel]} {
        fault "[$sram getName] is no channel SRAM"
        continue
    }
    dict set by_channel $channel $sram
}
if {[dict size $by_channel] != $sram_count} {
    fault "found [dict size $by_channel] channel SRAMs, planned $sram_count"
}
set share [expr {[$core dx] / double($sram_count)}]
dict for {channel sram} $by_channel {
    set name [$sram getName]
    set box [$sram getBBox]
    if {[$sram getOrient] ne $sram_orientation} {
        fault "$name is turned [$sram getOrient], planned $sram_orientation with its pins to the south"
    }
    if {[$box yMax] != [$core yMax]} {
        fault "$name does not touch the north edge of the core"
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set planned [expr {[$core xMin] + ($channel + 0.5) * $share}]
    if {abs($centre - $planned) > $kit(site_width) * $units} {
        fault [format "%s is centred at %.2f um, channel %d's share at %.2f um" \
            $name [microns $centre] $channel [microns $planned]]
    }
}
pass "[dict size $by_channel] SRAMs checked for orientation, north edge and centring"

# Keep-outs: no row beside the SRAMs or in the strip below them
set halo_x [expr {round($sram_halo * $units)}]
set halo_y [expr {round($sram_keepout * $units)}]
set blocked 0
foreach sram $srams {
    set box [$sram getBBox]
    set xl [expr {[$box xMin] - $halo_x}]
    set xh [expr {[$box xMax] + $halo_x}]
    set yl [expr {[$box yMin] - $halo_y}]
    set yh [$box yMax]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $xh && $xl < [$r xMax] && [$r yMin] < $yh && $yl < [$r yMax]} {
            fault "row [$row getName] enters the keep-out of [$sram getName]"
            incr blocked
        }
    }
}
if {!$blocked} {
    pass "no row enters an SRAM keep-out"
}

# Pin sides, within the logic band below the SRAMs
set band_top [[[lindex $srams 0] getBBox] yMin]
foreach {side patterns edge} [list west $west_pins [$die xMin] east $east_pins [$die xMax]] {
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set wanted 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted 1
            }
        }
        if {!$wanted} continue
        incr count
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] != $edge && [$box xMax] != $edge} {
                    fault "pin $name is not on the $side edge"
                } elseif {[$box yMax] > $band_top} {
                    fault "pin $name lies above the logic band"
                }
            }
        }
    }
    pass "$count pins checked on the $side edge"
}

# Layers: signals up to the top routing layer, supply pins on TopMetal1
set top_level [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
if {[lindex [split $signal_layers -] 1] ne "Metal5"} {
    fault "signal routing reaches [lindex [split $signal_layers -] 1], the partition stops at Metal5"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} {
                    fault "supply pin [$bterm getName] on $layer, not TopMetal1"
                }
            } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fault "pin [$bterm getName] on $layer, above the signal layers"
            }
        }
    }
}
pass "pin layers checked against $signal_layers and TopMetal1"

# Grid: rails joined to the straps only where they cross. A via array between
# Metal1 and Metal5 that runs along a rail closes the upright tracks above it.
set longest_via 10.0
set stacks 0
set walls 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getRoutingLevel] > 4} continue
            incr stacks
            set length [microns [expr {max([$sbox getDX], [$sbox getDY])}]]
            if {$length > $longest_via} {
                incr walls
                if {$walls <= 5} {
                    fault [format "%s via %s runs %.1f um at (%.2f, %.2f)" $net [$via getName] $length \
                        [microns [$sbox xMin]] [microns [$sbox yMin]]]
                }
            }
        }
    }
}
if {$walls} {
    fault "$walls supply via arrays between Metal1 and Metal5 run longer than $longest_via um"
} else {
    pass "$stacks supply via arrays between Metal1 and Metal5, none longer than $longest_via um"
}

# Scan: every flop swapped and on one of the chains
set scan_masters [dict values $kit(scan_map)]
set plain 0
set scanned {}
set spare_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {$master in $scan_masters} { dict set spare_flops [$inst getName] 1 }
        continue
    }
    if {[dict exists $kit(scan_map) $master]} {
        incr plain
    } elseif {$master in $scan_masters} {
        dict set scanned [$inst getName] 0
    }
}
if {$plain} {
    fault "$plain flops have no scan twin"
}
set chains 0
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
    set length 0
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set end ""
    while {$net ne $start} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break

        if {[dict exists $spare_flops [$driver getName]]} {
            fault "spare flop [$driver getName] is on chain $chain"
            break
        }

        # Pass through buffers that repair put on the chain
        if {![dict exists $scanned [$driver getName]]} {
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs [$iterm getNet]
                }
            }
            if {[llength $inputs] != 1} break
            set net [lindex $inputs 0]
            continue
        }
        if {$end eq ""} {
            set end [$driver getName]
        }
        dict set scanned [$driver getName] 1
        incr length
        set net [[$driver findITerm $kit(scan_data)] getNet]
    }
    if {$net ne $start || !$length} {
        fault "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
        continue
    }
    foreach pattern $scan_first_stages {
        if {[string match $pattern $end]} {
            fault "chain $chain ends on the synchronizer stage $end"
        }
    }
    incr chains
    puts "pass chain $chain holds $length flops"
}
if {$chains != $scan_chains} {
    fault "$chains chains, planned $scan_chains"
}
set loose [llength [lsearch -all [dict values $scanned] 0]]
if {$loose} {
    fault "$loose scan flops are on no chain"
}
pass "[dict size $spare_flops] spare flops stand outside the chains"

if {$faults} {
    puts "check_floorplan: $faults faults"
    exit 1
}
puts "check_floorplan: passed"
