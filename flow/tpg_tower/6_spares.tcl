# Tower spare cells

source flow/common/stage.tcl
source flow/tpg_tower/config.tcl
source flow/common/spares.tcl
load_stage 6_place
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Legalize the global placement, so that the spares take free sites
detailed_placement

# Find the logic band below the SRAM row
lassign [list [$block getCoreArea]] core
set band_x0 [ord::dbu_to_microns [$core xMin]]
set band_x1 [ord::dbu_to_microns [$core xMax]]
set band_y0 [ord::dbu_to_microns [$core yMin]]
set band_y1 [ord::dbu_to_microns [$core yMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_y1 [expr {min($band_y1, [ord::dbu_to_microns [[$inst getBBox] yMin]] - $sram_keepout)}]
    }
}
puts [format "spares: logic band (%.2f %.2f) (%.2f %.2f)" $band_x0 $band_y0 $band_x1 $band_y1]

# Put one cluster at the centre of each cell of the grid
set spare_free [spare_rows]
set spare_listing {}
set pitch_x [expr {($band_x1 - $band_x0) / $spare_columns}]
set pitch_y [expr {($band_y1 - $band_y0) / $spare_rows}]
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set row 0} {$row < $spare_rows} {incr row} {
        set x [expr {$band_x0 + ($column + 0.5) * $pitch_x}]
        set y [expr {$band_y0 + ($row + 0.5) * $pitch_y}]
        spare_cluster ${column}_$row $x $y $spare_kinds [lindex $kit(tie_low) 0] [lindex $kit(tie_low) 1] \
            $kit(tie_fanout)
    }
}
puts [format "spares: %d clusters on a pitch of %.1f by %.1f um" \
    [expr {$spare_columns * $spare_rows}] $pitch_x $pitch_y]
puts "spares: [spare_protect] cells kept from repair"
global_connect
spare_report

# Check the placement with its spares
check_placement -verbose
check_constrained
check_supplies {VDD VSS}

save_stage 6_spares
spare_write $::env(RESULTS_DIR)/spares.tsv $::env(DESIGN_NAME) 6_spares
