# IHP SG13G2 kit settings

set kit(name) ihp-sg13g2

# Take the views from the flow's platform, which sign-off reads as well. Its
# technology LEF differs from the PDK's in vias and TopMetal1 pitch, so a
# layout made on the PDK's LEF can't be read there. The platform lacks the
# history SRAMs, whose views come from the PDK.
set kit(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(srams) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit(tech_lef) $kit(platform)/lef/sg13g2_tech.lef
set kit(cell_lef) $kit(platform)/lef/sg13g2_stdcell.lef
foreach corner {slow fast typ} suffix {slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C} {
    set kit(${corner}_libs) [list $kit(platform)/lib/sg13g2_stdcell_$suffix.lib]
}

# Take an SRAM view from the platform where it has one. The SRAMs' fast view
# is characterized at -55 C, the cells' at -40 C.
proc kit_view {folder file} {
    global kit
    if {[file exists $kit(platform)/$folder/$file]} {
        return $kit(platform)/$folder/$file
    }
    return $kit(srams)/$folder/$file
}
set kit(macros) {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set kit(macro_lefs) [lmap macro $kit(macros) { kit_view lef $macro.lef }]
foreach corner {slow fast typ} suffix {slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C} {
    set kit(${corner}_macro_libs) [lmap macro $kit(macros) { kit_view lib ${macro}_$suffix.lib }]
}

# Cells kept out of synthesis and repair. Scan flops come in by the swap after
# the floorplan, delay cells only in hold repair. The kit's own flow bars
# sg13g2_dfrbp_2.
set kit(dont_use) {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2}
set kit(hold_cells) {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Cells that the wrappers place by hand. The library marks the clock gate
# don't-use, so both steps free it again.
set kit(clock_gate) sg13g2_slgcp_1
set kit(sync_flop) sg13g2_dfrbp_1

# Ports and ties
set kit(driver) sg13g2_buf_4
set kit(tie_high) {sg13g2_tiehi L_HI}
set kit(tie_low) {sg13g2_tielo L_LO}

# Tie sharing. The library's fanout limit of 8 binds a tie cell too. A shared
# tie's wire stays below the input capacitance that it holds, so at most a
# quarter of the net couples to its neighbours, well below the switching
# threshold. That gives 200 um for eight RESET_B pins (4.7 fF each, at
# 0.17 fF/um) and 13 um a pin for macro inputs (2.3 fF at the least).
set kit(tie_fanout) 8
set kit(tie_wire) 200
set kit(tie_macro_wire) 13

# Rows and tracks
set kit(site) CoreSite
set kit(site_width) 0.48
set kit(row_height) 3.78
set kit(grid) 0.005

# Scan flop for each plain flop
set kit(scan_map) {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set kit(scan_data) SCD
set kit(scan_enable) SCE
