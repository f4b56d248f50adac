source flow/common/open.tcl

# EXTRACTION
# The platform's rules hold one RC set, which serves every corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_SPEF)
