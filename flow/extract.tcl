set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)
source [file dirname [file normalize [info script]]]/load.tcl

# PARASITICS
# One extraction by the kit's rules. The corners' files scale its
# capacitance, as sign-off does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/nominal.spef

# ABSTRACT
# The router's abstract gives the pins with their antenna figures. Its
# obstructions close Metal5 over the reserved tracks, so flow/abstract.py
# draws the obstructions of the hand-off abstract anew.
write_abstract_lef $out/abstract_written.lef
