# EXTRACTION
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $::env(RC_RULES)
if {![info exists spef]} { set spef $::env(OUTPUT).spef }
write_spef $spef
read_spef $spef
