source flow/common.tcl

# EXTRACTION
# The kit's rules hold one extraction corner, so a level has one SPEF, which every Liberty corner reads.
read_db $::env(DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)
