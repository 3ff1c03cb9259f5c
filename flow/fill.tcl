# Filler cells on the routed and repaired database
source [file join [file dirname [info script]] tct_setup.tcl]
read_db $out/eco_routed.odb

# Filler cells
# The kit's fillers carry only the supply rails, so they go in after routing. Each gap
# takes a filler of its neighbours' threshold flavour (DPL-0050 with LVT fillers alone).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $out/route.odb
write_def $out/route.def
