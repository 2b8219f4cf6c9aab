set scripts [file dirname [file normalize [info script]]]
set out $::env(STAGE_DIR)
source $scripts/rules.tcl
source $scripts/checks.tcl
set_thread_count $::env(THREADS)
source $scripts/load.tcl
apply_cell_padding
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The router's own antenna cure moves wires to lower layers, clock trunks
# too. Antennas are cured with diodes first, then with a bridge up to the
# next layer. The repair leaves the clock trunks' double-width Metal4 alone,
# so a diode is placed by hand beside each gate that is still over its ratio,
# one more in each round, since one diode did not cover a long trunk. A net
# with a new diode is routed again from incremental guides, because the
# detailed router alone leaves a pin without guides unconnected.
proc cure_antennas {out} {
  foreach method {-diode_only -diode_only -jumper_only hand hand hand hand} {
    if {![check_antennas -report_file $out/antenna_left.rpt]} {
      return
    }
    if {$method eq "hand"} {
      global_route -start_incremental
      set nets [place_diodes $out/antenna_left.rpt]
      detailed_placement
      foreach net $nets {
        odb::dbWire_destroy [$net getWire]
      }
      global_route -end_incremental
    } else {
      repair_antennas sg13g2_antennanp $method
      detailed_placement
    }
    global_connect
    route_in_detail $out/drc.rpt
  }
  if {[check_antennas -report_file $out/antenna_left.rpt]} {
    error "antenna violations remain after every cure, see $out/antenna_left.rpt"
  }
}

set hand_diodes 0
proc place_diodes {report} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set net ""
  set placed 0
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net [$block findNet [string map {\\ ""} $name]]
    } elseif {[regexp {^\s+Pin:\s+(\S+)/\S+} $line -> owner]} {
      set gate [$block findInst [string map {\\ ""} $owner]]
    } elseif {[string match *VIOLATED* $line] && $net ne "NULL" && $gate ne "NULL"} {
      incr placed
      set inst [odb::dbInst_create $block $diode "antenna_hand_[incr ::hand_diodes]"]
      $inst setLocation {*}[$gate getLocation]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
      set gate NULL
    }
  }
  close $file
  puts "antennas: $placed diodes placed by hand"
  return $nets
}

# DETAILED ROUTE
route_in_detail $out/drc.rpt
cure_antennas $out

# TIMING REPAIR ON EXTRACTED WIRES
# Hold keeps a margin of 0.1 ns because sign-off's extraction read fast-corner
# hold up to 0.065 ns below the flow's own on the same layout.
repair_routed 0.1 $::env(RCX_RULES) $out/drc.rpt
cure_antennas $out
check_antennas -report_file $out/antenna.rpt
report_layer_misses $out/net_routing.rpt
report_corner_slacks $out/timing.rpt
report_cell_counts $out/cells.rpt

# RESULTS
write_db $out/drt.odb
write_def $out/drt.def
