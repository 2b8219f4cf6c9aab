set scripts [file dirname [file normalize [info script]]]
set flow [file normalize [file join $scripts .. flow]]
set out $::env(STAGE_DIR)
source $flow/rules.tcl
source $flow/checks.tcl
set_thread_count $::env(THREADS)
source $flow/load.tcl
apply_cell_padding
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The start's cells are locked for the stage, so that repairs and their
# legalization move none of them. The edit stage's new cells stay free to
# be sized and moved.
set file [open $::env(NEW_CELLS)]
set new_cells {}
foreach line [split [string trim [read $file]] \n] {
  dict set new_cells [lindex [split $line " "] 0] 1
}
close $file
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# ANTENNAS
# Diodes first, then a bridge up to the next layer, each followed by a
# detailed route of what changed.
proc cure_antennas {out} {
  foreach method {-diode_only -diode_only -jumper_only} {
    if {![check_antennas -report_file $out/antenna_left.rpt]} {
      return
    }
    repair_antennas sg13g2_antennanp $method
    detailed_placement
    global_connect
    route_in_detail $out/drc.rpt
  }
  if {[check_antennas -report_file $out/antenna_left.rpt]} {
    error "antenna violations remain after every cure, see $out/antenna_left.rpt"
  }
}

proc count_insts {pattern} {
  return [llength [lmap inst [[ord::get_db_block] getInsts] {expr {[string match $pattern [$inst getName]] ? 1 : [continue]}}]]
}

# The wires of the round are extracted and scaled for each corner as
# sign-off scales them.
proc read_corner_wires {out} {
  global corners capacitance_scale
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/nominal.spef
  set file [open $out/nominal.spef]
  set nominal [read $file]
  close $file
  foreach corner $corners {
    set file [open $out/$corner.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF} $nominal "*C_UNIT [dict get $capacitance_scale $corner] PF"]
    close $file
    read_spef -corner $corner $out/$corner.spef
  }
}

# TIMING BEFORE REPAIR
cure_antennas $out
read_corner_wires $out
report_corner_slacks $out/timing_before.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/timing_before.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/timing_before.rpt

# SETUP AND HOLD ON EXTRACTED WIRES
repair_routed 0.0 $::env(RCX_RULES) $out/drc.rpt
cure_antennas $out

# A round's new and resized cells are legalized among the locked ones and
# routed from incremental guides.
proc route_repairs {out} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  global_connect
  route_in_detail $out/drc.rpt
  cure_antennas $out
}

# SETUP ON THE CORNERS' WIRES
# The routed repair times its extraction unscaled, while sign-off's slow
# corner takes the capacitance 1.12 times, so setup is repaired again on
# the corners' scaled wires until it is met.
for {set round 1} {$round <= 3} {incr round} {
  read_corner_wires $out
  set slack [worst_slack -max]
  puts "setup on the corners' wires, round $round: worst slack [format %.3f $slack] ns"
  if {$slack >= 0} {
    break
  }
  repair_timing -setup -setup_margin 0.02
  route_repairs $out
}
for {set round 1} {$round <= 3} {incr round} {
  read_corner_wires $out
  set before [count_insts hold*]
  repair_timing -hold -hold_margin 0.02
  set added [expr {[count_insts hold*] - $before}]
  puts "hold on the corners' wires, round $round: $added cells added"
  if {!$added} {
    break
  }
  route_repairs $out
}
if {$added} {
  read_corner_wires $out
}
check_antennas -report_file $out/antenna.rpt
report_layer_misses $out/net_routing.rpt
report_corner_slacks $out/timing.rpt
report_cell_counts $out/cells.rpt

# RESULTS
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
write_db $out/repair.odb
write_def $out/repair.def
