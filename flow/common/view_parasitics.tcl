# Hand-off parasitics

set_thread_count $::env(VIEW_THREADS)

# Extract the final wires
read_db $::env(VIEW_ODB)
puts "views: extracting $::env(VIEW_ODB) with $::env(VIEW_RULES)"
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_OUTPUT)
puts "views: wrote $::env(VIEW_OUTPUT)"
