# Hand-off parasitics of a final layout

source flow/common/$::env(PLATFORM).tcl
set_thread_count 4
set stage $::env(SPEF_STAGE)
set corner $::env(SPEF_CORNER)
if {![info exists kit(${corner}_libs)]} {
    error "spef: the kit has no corner $corner"
}
set spef $::env(RESULTS_DIR)/${stage}_$corner.spef

# Extract as the timing views do. The kit's rules hold a single model, so
# every corner's file carries the same wires, named for the corner it is
# handed off with.
read_db $::env(RESULTS_DIR)/$stage.odb
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $spef
puts "spef: wrote $spef"
