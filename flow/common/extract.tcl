# Extraction as sign-off makes it

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Set the cut resistances that the caller read from the technology LEF
set tech [ord::get_db_tech]
foreach {name ohms} $::env(EXTRACT_CUTS) {
    [$tech findLayer $name] setResistance $ohms
}

set_thread_count $::env(EXTRACT_THREADS)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
