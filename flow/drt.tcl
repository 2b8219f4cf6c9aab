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
# detailed router alone leaves a pin without guides unconnected. A small tree
# buffer that hangs on a double-width trunk stayed over its ratio with four
# diodes, so a gate still over it at the end is made larger: a buffer becomes
# an sg13g2_buf_8, and any other cell gets one in front of it, whose larger
# input takes the trunk's metal.
proc cure_antennas {out} {
  foreach method {-diode_only -diode_only -jumper_only hand hand hand hand buffer} {
    if {![check_antennas -report_file $out/antenna_left.rpt]} {
      return
    }
    if {$method in {hand buffer}} {
      global_route -start_incremental
      set violations [antenna_violations $out/antenna_left.rpt]
      if {$method eq "hand"} {
        place_diodes $violations
      } else {
        buffer_gates $violations
      }
      detailed_placement
      set nets {}
      foreach item $violations {
        if {[lindex $item 0] ni $nets} {
          lappend nets [lindex $item 0]
        }
      }
      foreach net $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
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

# Net, gate and pin of each gate over its ratio in an antenna report.
proc antenna_violations {report} {
  set block [ord::get_db_block]
  set net NULL
  set gate NULL
  set found {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net [$block findNet [string map {\\ ""} $name]]
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> owner terminal]} {
      set gate [$block findInst [string map {\\ ""} $owner]]
      set pin "$owner/$terminal"
    } elseif {[string match *VIOLATED* $line] && $net ne "NULL" && $gate ne "NULL"} {
      lappend found [list $net $gate $pin]
      set gate NULL
    }
  }
  close $file
  return $found
}

proc buffer_gates {violations} {
  foreach item $violations {
    lassign $item net gate pin
    if {[regexp {^sg13g2_buf_} [[$gate getMaster] getName]]} {
      $gate swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    } else {
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_antenna
    }
  }
  puts "antennas: [llength $violations] gates made larger"
}

set hand_diodes 0
proc place_diodes {violations} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  foreach item $violations {
    lassign $item net gate
    set inst [odb::dbInst_create [ord::get_db_block] $diode "antenna_hand_[incr ::hand_diodes]"]
    $inst setLocation {*}[$gate getLocation]
    $inst setPlacementStatus PLACED
    # Port nets are held against repairs, not against a diode.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $held
  }
  puts "antennas: [llength $violations] diodes placed by hand"
}

# DETAILED ROUTE
route_in_detail $out/drc.rpt
cure_antennas $out

# TIMING REPAIR ON EXTRACTED WIRES
# The routed repair extracts one set of wires for both corners, while
# sign-off scales the extraction's capacitance by 1.12 at the slow corner and
# 0.88 at the fast one. On the release layout the fast corner's lighter wires
# read hold up to 57 ps lower at SRAM enables and long data nets, and under
# 10 ps at most other ends. Hold is therefore repaired here without margin,
# and once more below on the scaled wires.
repair_routed 0.0 $::env(RCX_RULES) $out/drc.rpt
cure_antennas $out

# HOLD ON THE CORNERS' WIRES
# Each round extracts the routed wires, scales them for the two corners,
# repairs hold with a small margin and routes the new cells, until a round
# adds none. The last extraction stays for the reports below.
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

proc count_insts {pattern} {
  return [llength [lmap inst [[ord::get_db_block] getInsts] {expr {[string match $pattern [$inst getName]] ? 1 : [continue]}}]]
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
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  global_connect
  route_in_detail $out/drc.rpt
  cure_antennas $out
}
# CLOCK RULE
# Where the router leaves a trunk on a lower layer or at default width
# outside pin access, the manufacturability check gives the shape. That net
# is routed again with the shape's place blocked on its layer, for up to three
# rounds, and the blockages are taken away afterwards.
proc clock_rule_departures {out} {
  global scripts
  write_def $out/clock_rule.def
  set report $out/clock_rule.rpt
  file delete -force $report $out/clock_rule_departed.txt
  catch {exec python3 $scripts/rules_check.py --def $out/clock_rule.def \
    --lef $::env(TECH_LEF) {*}$::env(STD_LEF) {*}$::env(SRAM_LEFS) \
    --sdc [file join [file dirname $scripts] constraints clocks.sdc] \
    --report $report --departed $out/clock_rule_departed.txt}
  if {![file exists $report] || ![regexp {result: (PASS|FAIL)} [exec cat $report]]} {
    error "the manufacturability check gave no result on $out/clock_rule.def"
  }
  set departed {}
  set file [open $out/clock_rule_departed.txt]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 6} {
      lappend departed $line
    }
  }
  close $file
  return $departed
}

set block [ord::get_db_block]
set rerouted 0
for {set round 1} {$round <= 3} {incr round} {
  set departed [clock_rule_departures $out]
  if {![llength $departed]} {
    break
  }
  set blockages {}
  set nets {}
  foreach item $departed {
    lassign $item name layer x1 y1 x2 y2
    lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [ord::microns_to_dbu [expr {$x1 - 0.2}]] [ord::microns_to_dbu [expr {$y1 - 0.2}]] \
      [ord::microns_to_dbu [expr {$x2 + 0.2}]] [ord::microns_to_dbu [expr {$y2 + 0.2}]]]
    if {$name ni $nets} {
      lappend nets $name
    }
  }
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_in_detail $out/drc.rpt
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  cure_antennas $out
  puts "clock rule, round $round: [join $nets {, }] routed again around [llength $blockages] blocked shapes"
  set rerouted 1
}
if {$added || $rerouted} {
  read_corner_wires $out
}
check_antennas -report_file $out/antenna.rpt
report_layer_misses $out/net_routing.rpt
report_corner_slacks $out/timing.rpt
report_cell_counts $out/cells.rpt

# RESULTS
write_db $out/drt.odb
write_def $out/drt.def
