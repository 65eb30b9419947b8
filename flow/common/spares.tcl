# Spare cells

# Free spans of every row, as {y orient x0 site spans} with spans a sorted list of
# {from to} in database units. Cells, macros and hard blockages take their
# span out of each row that they cover.
proc spare_rows {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box yMax] [$row getOrient] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    }
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set result {}
    foreach row [lsort -integer -index 0 $rows] {
        lassign $row y0 y1 orient x0 x1 site
        set used {}
        foreach box $taken {
            lassign $box bx0 by0 bx1 by1
            if {$by0 < $y1 && $by1 > $y0 && $bx0 < $x1 && $bx1 > $x0} {
                lappend used [list [expr {max($bx0, $x0)}] [expr {min($bx1, $x1)}]]
            }
        }
        set spans {}
        set from $x0
        foreach span [lsort -integer -index 0 $used] {
            lassign $span u0 u1
            if {$u0 > $from} { lappend spans [list $from $u0] }
            set from [expr {max($from, $u1)}]
        }
        if {$from < $x1} { lappend spans [list $from $x1] }
        lappend result [list $y0 $orient $x0 $site $spans]
    }
    return $result
}

# Put one new cell on the free site nearest a point, and take its span from
# the rows. Returns the distance from the point to the cell's centre.
proc spare_place {inst x y} {
    global spare_free
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set order {}
    set index 0
    foreach row $spare_free {
        lappend order [list [expr {abs([lindex $row 0] + $height / 2 - $y)}] $index]
        incr index
    }
    set best {}
    set best_distance Inf
    foreach pair [lsort -integer -index 0 $order] {
        lassign $pair dy index
        if {$dy >= $best_distance} break
        lassign [lindex $spare_free $index] row_y orient row_x site spans
        set span_index 0
        foreach span $spans {
            lassign $span from to
            set first [expr {$from + ($site - ($from - $row_x) % $site) % $site}]
            set last [expr {$to - $width - ($to - $width - $row_x) % $site}]
            if {$last >= $first} {
                set cx [expr {$x - $width / 2}]
                set cx [expr {$cx - ($cx - $row_x) % $site}]
                set cx [expr {min(max($cx, $first), $last)}]
                set distance [expr {hypot($cx + $width / 2 - $x, $dy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $index $span_index $cx $row_y $orient]
                }
            }
            incr span_index
        }
    }
    if {$best eq ""} {
        error "spares: no free site for [$inst getName]"
    }
    lassign $best index span_index cx row_y orient
    $inst setOrient $orient
    $inst setLocation $cx $row_y
    $inst setPlacementStatus FIRM

    # Split the span around the new cell
    set row [lindex $spare_free $index]
    lassign [lindex $row 4 $span_index] from to
    set pieces {}
    if {$cx > $from} { lappend pieces [list $from $cx] }
    if {$cx + $width < $to} { lappend pieces [list [expr {$cx + $width}] $to] }
    set spans [lreplace [lindex $row 4] $span_index $span_index {*}$pieces]
    lset spare_free $index 4 $spans
    return $best_distance
}

# Add one cluster at a point in um: one spare of every kind and the tie cells
# that hold their inputs low, at most the fanout limit on each tie
proc spare_cluster {name x y kinds tie_cell tie_pin fanout} {
    global spare_listing
    set block [ord::get_db_block]
    set db [ord::get_db]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]

    # Create the spares, largest first, so that the small ones fill round them
    set spares {}
    foreach {kind master_name} $kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        lappend spares [list $kind $master [expr {[$master getWidth] * [$master getHeight]}]]
    }
    set inputs {}
    set created {}
    foreach spare [lsort -integer -decreasing -index 2 $spares] {
        lassign $spare kind master
        set inst [odb::dbInst_create $block $master spare_${kind}_$name]
        spare_place $inst $x $y
        lappend created [list $kind $inst]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$inst getITerm $mterm] }
        }
    }

    # Tie the inputs, the pins of each tie cell together
    set ties [expr {([llength $inputs] + $fanout - 1) / $fanout}]
    set share [expr {([llength $inputs] + $ties - 1) / $ties}]
    set tie_master [$db findMaster $tie_cell]
    for {set k 0} {$k < $ties} {incr k} {
        set tie [odb::dbInst_create $block $tie_master spare_tie${k}_$name]
        spare_place $tie $x $y
        set net [odb::dbNet_create $block spare_tie${k}_${name}_net]
        $net setSigType SIGNAL
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs [expr {$k * $share}] [expr {($k + 1) * $share - 1}]] {
            $iterm connect $net
        }
        lappend created [list tie $tie]
    }

    # Record each cell with its place and the net on each input
    foreach entry $created {
        lassign $entry kind inst
        set pins {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            lappend pins [$mterm getName]=[[$iterm getNet] getName]
        }
        if {![llength $pins]} { set pins - }
        lassign [$inst getLocation] px py
        set orient [dict get {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW} [$inst getOrient]]
        lappend spare_listing [list [$inst getName] $kind $name [[$inst getMaster] getName] \
            [format %.2f [ord::dbu_to_microns $px]] [format %.2f [ord::dbu_to_microns $py]] \
            $orient [join [lsort $pins] ,]]
    }
    return [llength $created]
}

# Keep the spares as they are through repair, the tree and the ECO. A flop
# marked so would stop the tree builder, and no repair touches a flop without
# a clock or a load, so the flops stay unmarked.
proc spare_protect {} {
    global spare_listing
    set block [ord::get_db_block]
    set count 0
    foreach entry $spare_listing {
        lassign $entry name kind
        set inst [$block findInst $name]
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
            incr count
        }
        if {$kind eq "tie"} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { $net setDoNotTouch 1 }
            }
        }
    }
    return $count
}

# Write the listing that the spares check compares every later layout with
proc spare_write {file level stage} {
    global spare_listing
    set out [open $file w]
    puts $out "# Spare cells of $level, written by flow/common/spares.tcl at stage $stage"
    puts $out "# instance\tkind\tcluster\tmaster\tx\ty\torient\tinputs"
    foreach entry [lsort -index 0 $spare_listing] {
        puts $out [join $entry \t]
    }
    close $out
}

# Sum the area of the spares and of the other standard cells, without fill
proc spare_report {} {
    global spare_listing
    set block [ord::get_db_block]
    set spares {}
    foreach entry $spare_listing { dict set spares [lindex $entry 0] 1 }
    set spare_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[dict exists $spares [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    puts [format "spares: %d cells, %.1f um2, %.2f%% of %.0f um2 of standard cells" \
        [llength $spare_listing] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
}
