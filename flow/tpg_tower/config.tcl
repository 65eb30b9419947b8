# Tower partition settings

# Outline of each configuration, frozen with the RTL. The core was derived
# from the configuration's first synthesis: cells with 20% growth for scan,
# the tree and repair, plus the SRAMs, at 53% utilization, shaped so that the
# top die is 2:1. The floorplan fails where a netlist, with the same growth,
# would fill the frozen core beyond the top of the 52% to 54% band. Each
# partition keeps the pins of its configuration's first release.
set utilization 0.53
set utilization_limit 0.54
set growth 1.20
set margin_x 4.8
set margin_y 3.78
switch $::env(DESIGN_NAME) {
    tpg_tower {
        set core_width 2809.92
        set core_height 427.14
        set sram_count 3
        set frozen_pinout signoff/pinout/tpg_tower.pins
        set spare_columns 9
    }
    tpg_tower_d4 {
        set core_width 3268.80
        set core_height 483.84
        set sram_count 4
        set frozen_pinout signoff/pinout/tpg_tower_d4.pins
        set spare_columns 11
    }
    default {
        error "config: no outline for $::env(DESIGN_NAME)"
    }
}

# Coefficient SRAMs, one per depth channel, found by the channel's wrapper
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_channel {^g_channel\\?\[([0-9]+)\\?\]\.u_channel\.u_coef_ram\.}
set sram_orientation R0
set sram_halo 5.0
set sram_keepout 7.56

# Spare cells, in clusters on a grid of about 300 um by 100 to 120 um over
# the logic band
set spare_rows 3
set spare_kinds {
    inv_small sg13g2_inv_1
    inv_large sg13g2_inv_4
    buf_small sg13g2_buf_1
    buf_large sg13g2_buf_4
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1
    mux2 sg13g2_mux2_1
    xnor2 sg13g2_xnor2_1
    delay sg13g2_dlygate4sd3_1
    flop sg13g2_sdfrbpq_1
}

# Pins
set west_pins {smp_*}
set east_pins {clk_core rst_n frame_* cfg_* fit_* scan_*}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Placement and routing
set place_density 0.55
set signal_layers Metal2-Metal5

# Global-route capacity held back for detailed routing. Metal2 gives up the
# most, because a crowded Metal2 slows the detailed router. Metal3 keeps more
# than the usual half, since the long east-west routes need it and the grid
# takes a quarter of Metal5. At 0.5 a few gcells below the middle SRAM
# overflowed.
set route_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15}

# Repair buffers wires longer than 1.5 mm. With the platform's wire values a
# buffer on a shorter wire slows it at the slow corner (repair puts the break
# even at 1.47 mm).
set max_wire_length 1500

# Clock tree. The cells' fanout limit of 8 binds the tree's leaves as well.
# The skew bound keeps the tree builder from spending skew on timing, and
# stays under 2% of the functional period. The tree takes buffers of drive 4
# to 16 alone, whose rise and fall match, and no inverters, so that both
# edges and the core and readout trees of the top scale alike over corners.
# Trunk nets, which reach no register or SRAM, run on Metal4 and Metal5 at
# twice the width and spacing, which halves their resistance and their
# coupling. The slew aim comes from the constraints' clock-path limit.
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_trunk_layers Metal4-Metal5
set cts_trunk_rule {Metal4:Metal5 *2}

# A tree cell is upsized after routing where a clock pin that it drives is
# slower than 0.225 ns, nine tenths of the constraints' limit
set cts_slew_aim 0.225

# Hold is repaired to 0.07 ns of slack behind the tree and on the global
# routes. The SRAMs' hold time grows as the data edge gets sharper, and the
# estimates before routing read their inputs up to 0.045 ns better than
# extraction does. The flow reads within 17 ps of sign-off on the routed
# layout, so 0.07 ns leaves both with a few picoseconds to spare.
set hold_margin 0.07

# ECO on the extracted wires. Setup is repaired by sizes and buffers up to
# 0.6 ns of slack, which covers the slow configuration read-back paths that
# the tree stage sized for area on estimated wires. Hold is held at 0.03 ns,
# which covers the 17 ps between the flow and sign-off once both extract.
set eco_setup_margin 0.6
set eco_hold_margin 0.03

# Detailed routing, antenna diodes and fill. The router's result depends on
# its thread count, so the count is fixed. Decap cells break rule M1.b, so
# the rows get plain fill cells alone.
set route_threads 8
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Stages that stand behind the clock tree, and the routed stage that the
# views are written from
set tree_stages {9_cts 10_route 10_eco 11_finish}
set final_stage 11_finish

# Scan
set scan_chains 8
set scan_first_stages {*u_first}

# Sum the cell and SRAM areas of the open block, and the core that they
# need at the final utilization with the growth on the cells
proc needed_core {} {
    global utilization growth
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set cell_area 0.0
    set sram_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set sram_area [expr {$sram_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {($growth * $cell_area + $sram_area) / $utilization}]
    return [dict create cell_area $cell_area sram_area $sram_area core_area $core_area]
}
