# Top floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read views and netlist
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) { read_lef $lef }
read_lef $paths(tower_lef)
read_libraries
read_verilog $paths(netlist)
link_design $top_name
read_sdc $paths(sdc)

# Derive the die from the partition view
plan_floorplan
puts [format "hcal_tpg: %d partitions of %.2f x %.2f um, channels %.2f um" \
    $fp(towers) $fp(tower_w) $fp(tower_h) $fp(channel)]

# Make die, core and rows, with a row's height between the cells and the edge pins
set inset_x [snap_up $kit(row_height) $grid(x)]
set inset_y $kit(row_height)
set core [list $inset_x $inset_y [expr {$fp(die_w) - $inset_x}] [expr {$fp(die_h) - $inset_y}]]
initialize_floorplan -die_area [list 0 0 $fp(die_w) $fp(die_h)] -core_area $core -site $kit(site)
puts [format "hcal_tpg: die %.2f x %.2f um, aspect ratio %.3f, east region %.2f um" \
    $fp(die_w) $fp(die_h) [expr {$fp(die_w) / $fp(die_h)}] $fp(east_w)]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $grid(x) -x_offset 0 -y_pitch $grid(y) -y_offset 0
}
make_tracks TopMetal1 -x_pitch 3.28 -x_offset 1.64 -y_pitch 3.28 -y_offset 1.64
make_tracks TopMetal2 -x_pitch 4.0 -x_offset 2.0 -y_pitch 4.0 -y_offset 2.0

# Swap the flops for their scan twins before the grid is built
source [file join $root flow common scan.tcl]
scan_swap scan_en

save_stage 1_floorplan
