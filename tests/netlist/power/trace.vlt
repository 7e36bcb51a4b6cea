`verilator_config
// Only the nets of the netlists are dumped: cell and register-file models stay out of the activity files.
tracing_off -file "*/kit_cells.v"
tracing_off -file "*/asap7_icg.v"
tracing_off -file "*/sim/macros/*.v"
