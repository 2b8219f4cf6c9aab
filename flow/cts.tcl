set scripts [file dirname [file normalize [info script]]]
set out $::env(STAGE_DIR)
source $scripts/rules.tcl
source $scripts/checks.tcl
source $scripts/clocks.tcl
source $scripts/scan.tcl
set_thread_count $::env(THREADS)
source $scripts/load.tcl
apply_cell_padding
estimate_parasitics -placement

# SRAM CLOCK PINS OFF
set sram_clocks [detach_sram_clocks]

# CLOCK TREES
# Clusters stay within the fanout limit and 160 um across. At 120 um half the
# leaves held five registers or fewer, and the core clock took 1,452 buffers
# against 1,310. At 200 um it took 1,270, but the longer leaf nets raised the
# workload's power by 0.5 mW, over release 1.0's. A 220 um leaf along an
# SRAM's pin registers once gave 151 ps of clock slew at the typical corner,
# over the 150 ps that sign-off allows. The skew bound of 0.3 ns leaves room
# under the aim of 0.35 ns for routing.
build_clock_trees $clock_fanout 160 0.3
report_cts -out_file $out/cts.rpt

# SRAM CLOCK PINS ON THEIR CAPTURE CLUSTERS
set file [open $out/sram_clocks.rpt w]
puts $file [join [attach_sram_clocks $sram_clocks] \n]

# SRAM CLOCK TAPS
estimate_parasitics -placement
set slow_offsets [string map {: { }} $::env(SRAM_OFFSETS_SLOW)]
set fast_offsets [string map {: { }} $::env(SRAM_OFFSETS_FAST)]
puts $file [join [advance_sram_clocks $slow_offsets $fast_offsets $::env(SRAM_TAP_MARGIN)] \n]
close $file

# SCAN CHAINS BY CLOCK LEAF
lassign [stitch_by_leaf] pieces moved before after
puts "scan chains: $pieces stretches restitched, $moved scan inputs moved, leaf changes along the chains $before -> $after"

# CLOCK RULE
# Trunk and branch nets, from the ports through the last cluster buffers,
# take the double width and spacing rule and keep to its layers.
set trunks 0
dict for {net role} [clock_network] {
  if {$role eq "trunk"} {
    assign_ndr -ndr $clock_rule_name -net [$net getName]
    keep_net_on_layers [$net getName] [join $clock_rule_layers -]
    incr trunks
  }
}
# The SRAM tap nets run up to 1.5 mm to a single pin: they take the rule too.
foreach net [[ord::get_db_block] getNets] {
  if {[string match clknet_sram_* [$net getName]]} {
    assign_ndr -ndr $clock_rule_name -net [$net getName]
    keep_net_on_layers [$net getName] [join $clock_rule_layers -]
    incr trunks
  }
}
puts "clock rule: $trunks trunk, branch and SRAM tap nets"

# PORT BUDGETS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency -digits 3 > $out/clock_latency.rpt

# TIMING REPAIR
# Hold is repaired without margin here, since global routing repairs it again
# on its own wires, and a cell added for the placement's estimate stays.
repair_timing -setup
repair_timing -hold
detailed_placement
global_connect
check_placement -verbose
check_constraints $out/check_setup.rpt
check_supplies

# TIMING
estimate_parasitics -placement
report_corner_slacks $out/timing.rpt
report_tns -digits 3 >> $out/timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 >> $out/timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $out/timing.rpt
report_clock_skew -digits 3 >> $out/timing.rpt
report_design_area
report_cell_counts $out/cells.rpt

# RESULTS
write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
