set scripts [file dirname [file normalize [info script]]]
set out $::env(STAGE_DIR)
source $scripts/rules.tcl
source $scripts/checks.tcl
source $scripts/clocks.tcl
set_thread_count $::env(THREADS)
source $scripts/load.tcl
apply_cell_padding
set ::clock_tree_built 1
read_sdc $::env(SDC)

# GLOBAL ROUTE
global_route -congestion_report_file $out/congestion.rpt -verbose

# TIMING REPAIR ON GLOBAL ROUTES
# Setup repair here changes the cells of failing paths alone. Its sizing of
# every cell at once added about 290 buffers on paths that met, while the
# extracted wires read setup about 0.3 ns better than these estimates.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -few_cells

# Hold is repaired without margin, since the rounds after detailed routing
# repair it on the extracted wires of each corner.
repair_timing -hold
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
global_connect
check_placement -verbose
check_antennas -report_file $out/antenna.rpt

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_corner_slacks $out/timing.rpt
report_tns -digits 3 >> $out/timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 >> $out/timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $out/timing.rpt
report_cell_counts $out/cells.rpt

# RESULTS
write_guides $out/grt.guide
write_db $out/grt.odb
write_def $out/grt.def
