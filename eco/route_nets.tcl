set out $::env(ROUTE_DIR)

# LIBRARIES AND SCRATCH LAYOUT
foreach lef $::env(ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# CHECK ONLY
# With ROUTE_CHECK set, the DEF is a finished layout: its rule and antenna
# violations are counted and nothing is routed.
if {[info exists ::env(ROUTE_CHECK)] && $::env(ROUTE_CHECK)} {
  drt::check_drc -output_file $out/check_drc.rpt
  set antennas [check_antennas -report_file $out/check_antenna.rpt]
  set file [open $out/check_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  puts "check: $violations rule violations, $antennas antenna violations"
  set file [open $out/check.summary w]
  puts $file "violations $violations"
  puts $file "antennas $antennas"
  close $file
} else {
  # NETS TO ROUTE
  set file [open $::env(ROUTE_NETS)]
  set names [split [string trim [read $file]] \n]
  close $file
  foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
      error "net $name is not in $::env(ROUTE_DEF)"
    }
  }

  # GLOBAL ROUTE
  # Layers closed to new wiring get no capacity.
  set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
  if {[info exists ::env(ROUTE_CLOSED)]} {
    foreach layer $::env(ROUTE_CLOSED) {
      set_global_routing_layer_adjustment $layer 1.0
    }
  }
  global_route -verbose

  # CLOSED BOXES
  # The places where new wiring must not go on a closed layer or into it are
  # blocked after the global route, which plans on the open layers alone, so
  # that the boxes steer the detailed router only.
  if {[info exists ::env(ROUTE_CLOSED)]} {
    set file [open $::env(ROUTE_CLOSED_BOXES)]
    foreach line [split [read $file] \n] {
      if {[llength $line] == 5} {
        lassign $line layer x1 y1 x2 y2
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
      }
    }
    close $file
  }

  # DETAILED ROUTE
  # Every net but the listed ones is special in the scratch layout, so the
  # router takes its wires as fixed metal and routes only the listed nets. The
  # layer range comes from set_routing_layers alone, because OpenROAD no
  # longer takes it on detailed_route. The count includes the markers between
  # held trunks that the scratch layout writes grown, which route_nets.py
  # sets apart.
  detailed_route -output_drc $out/drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]

  # ANTENNAS
  set antennas 0
  set file [open $out/antenna.rpt w]
  close $file
  foreach name $names {
    set count [check_antennas -net $name -report_file $out/antenna_net.rpt]
    if {$count} {
      set report [open $out/antenna.rpt a]
      set part [open $out/antenna_net.rpt]
      puts $report [read $part]
      close $part
      close $report
    }
    incr antennas $count
  }
  file delete $out/antenna_net.rpt

  # RESULTS
  set file [open $out/route.summary w]
  puts $file "violations $violations"
  puts $file "antennas $antennas"
  puts $file "cells_before $cells_before"
  puts $file "cells_after [llength [$block getInsts]]"
  close $file
  write_def $::env(ROUTE_OUT)
}
