set out $::env(STAGE_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# ONE CORNER
# A session holds one corner, or the fast model would take the slow corner's
# clock to output.
set kind [string toupper $corner]
foreach lib [list $::env(STD_LIB_$kind) {*}$::env(SRAM_LIBS_$kind)] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

# CONSTRAINTS
# The hand-off constraints of the functional mode without the input drivers,
# which the model would count into every arc; the chip gives its own.
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF)

# TIMING
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/timing_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/timing_$corner.rpt
report_worst_slack -max -digits 3 >> $out/timing_$corner.rpt
report_worst_slack -min -digits 3 >> $out/timing_$corner.rpt
report_tns -digits 3 >> $out/timing_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/timing_$corner.rpt

# TIMING MODEL
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $out/$::env(TOP)_$corner.lib
