# Extraction of a database's routed wires into a SPEF, in a session of its own
# extract_parasitics changes the database that it reads: a database written after it in
# the same session showed the detailed router 1,988,273 violations by 30% of its check
# pass, where the database as routed shows a few hundred (design review F17). The ECO
# stages therefore extract in this separate session and read the SPEF back, and never
# write a database from a session that has extracted.
# Usage: EXTRACT_DB=in.odb EXTRACT_SPEF=out.spef openroad ... flow/extract_spef.tcl
source [file join [file dirname [info script]] tct_setup.tcl]
read_db $::env(EXTRACT_DB)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
