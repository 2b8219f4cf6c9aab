set scripts [file dirname [file normalize [info script]]]
set flow [file normalize [file join $scripts .. flow]]
set out $::env(STAGE_DIR)
source $flow/rules.tcl
source $flow/checks.tcl
source $flow/clocks.tcl
source $flow/scan.tcl
set_thread_count $::env(THREADS)
source $flow/load.tcl
apply_cell_padding
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set start_insts [$block getInsts]
set eco_cells {}
set touched_nets {}

# OBJECTS BY NAME
# Names that came from escaped identifiers keep their brackets escaped in the
# database, bus bits of declared wires do not.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no [string tolower $kind] $name"
}

proc mark_touched {net} {
  if {$net ne "NULL" && $net ni $::touched_nets} {
    lappend ::touched_nets $net
  }
}

# Nets held against repairs, the scan enable and resets among them, are
# released for the moment of each edit.
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

# EDIT COMMANDS
proc add_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master [string map {[ \\[ ] \\]} $name]]
  lappend ::eco_cells $inst
  return $inst
}

proc add_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc connect_pin_to {inst_name pin net_name} {
  set iterm [[find_object Inst $inst_name] findITerm $pin]
  set net [find_object Net $net_name]
  attach $iterm $net
  mark_touched $net
}

proc move_pin {inst_name pin old_name new_name} {
  set iterm [[find_object Inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne [find_object Net $old_name]} {
    error "$inst_name/$pin is not on $old_name"
  }
  detach $iterm
  set net [find_object Net $new_name]
  attach $iterm $net
  mark_touched $old
  mark_touched $net
}

proc remove_cell {name} {
  set inst [find_object Inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      mark_touched $net
      detach $iterm
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

# START OF THE ROUND
# The fill comes out and goes back after routing. The global router follows
# every edit from here, so that only the touched nets get new guides.
remove_fillers
global_route -start_incremental

# NETLIST EDITS
source $::env(EDITS)
set removed_nets 0
foreach net $touched_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set touched_nets [lsearch -all -inline -not -exact $touched_nets $net]
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "edits: [llength $eco_cells] cells added, $removed_nets nets left empty and removed"

# POSITIONS OF THE NEW CELLS
# Each new cell starts at the mean position of the placed cells that share
# its data nets, and new cells that meet only new cells follow them over a
# few passes. Clock, reset and scan enable nets are left out, since their
# branches are chosen after placement.
proc data_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

proc placed {inst} {
  return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $eco_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [data_pins $inst] {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 2 * $clock_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst || ![placed $owner] && [lsearch -exact $eco_cells $owner] < 0} {
          continue
        }
        if {![placed $owner] && ![info exists position($owner)]} {
          continue
        }
        if {[placed $owner]} {
          lassign [$owner getLocation] x y
        } else {
          lassign $position($owner) x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      set position($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $eco_cells {
  if {![info exists position($inst)]} {
    error "new cell [$inst getName] shares no data net with a placed cell"
  }
}

# PLACEMENT
# The start cells are locked while the new ones are legalized, so that only
# new cells take free sites, with the padding rule.
proc place_new_cells {cells positions} {
  foreach inst $cells {
    $inst setLocation {*}[dict get $positions $inst]
    $inst setPlacementStatus PLACED
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells $eco_cells [array get position]

# BRANCHES OF CLOCK, RESET AND SCAN ENABLE
# A new register hangs on the nearest net of the same buffer tree that has
# room under the fanout limit. Where none lies within reach, a copy of the
# nearest branch's buffer is placed beside the register, on the parent of
# that branch if the parent has room.
proc fanout_of {net} {
  return [llength [net_loads $net]]
}

proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "no root above [$net getName]"
}

proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [net_loads [lindex $nets $index]] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc drives_pin {net pin_name} {
  foreach iterm [net_loads $net] {
    if {[[$iterm getMTerm] getName] eq $pin_name && [is_scan_flop [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc distance_to {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![placed $inst]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return [expr {$best eq "" ? 1e12 : $best}]
}

set branch_buffers {}
proc hang_on_branch {iterm reach_um} {
  global clock_fanout
  set pin_name [[$iterm getMTerm] getName]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set current [$iterm getNet]
  set candidates {}
  foreach net [tree_nets [tree_root $current]] {
    if {$net ne $current && [drives_pin $net $pin_name]} {
      lappend candidates [list [distance_to $net $x $y] $net]
    }
  }
  set candidates [lsort -real -index 0 $candidates]
  if {![llength $candidates]} {
    error "no branch for [$inst getName]/$pin_name"
  }
  detach $iterm
  mark_touched $current
  foreach candidate $candidates {
    lassign $candidate distance net
    if {$distance > [ord::microns_to_dbu $reach_um]} {
      break
    }
    if {[fanout_of $net] < $clock_fanout} {
      attach $iterm $net
      mark_touched $net
      return
    }
  }

  # a new buffer beside the register
  set nearest [lindex $candidates 0 1]
  set driver [net_driver $nearest]
  set master [[$driver getInst] getMaster]
  set parent [[[$driver getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create [ord::get_db_block] $master "$::env(ECO_NAME)_branch_[llength $::branch_buffers]"]
  set output [odb::dbNet_create [ord::get_db_block] "$::env(ECO_NAME)_branch_net_[llength $::branch_buffers]"]
  lappend ::branch_buffers $buffer
  lappend ::eco_cells $buffer
  attach [$buffer findITerm X] $output
  if {[fanout_of $parent] < $clock_fanout} {
    attach [$buffer findITerm A] $parent
    mark_touched $parent
  } else {
    # one load of the full branch moves behind the new buffer
    set moved [lindex [lsort -real -index 0 [lmap load [net_loads $nearest] {
      lassign [[$load getInst] getLocation] lx ly
      list [expr {abs($lx - $x) + abs($ly - $y)}] $load
    }]] 0 1]
    detach $moved
    attach $moved $output
    attach [$buffer findITerm A] $nearest
    mark_touched $nearest
  }
  attach $iterm $output
  mark_touched $output
  place_new_cells [list $buffer] [dict create $buffer [$inst getLocation]]
}

set new_registers [lmap inst $eco_cells {expr {[is_scan_flop $inst] ? $inst : [continue]}}]
set enable [port_net $scan_enable_port]
foreach inst $new_registers {
  # a scan flip-flop of the start as the first enable branch
  set nearest ""
  lassign [$inst getLocation] x y
  foreach net [tree_nets $enable] {
    if {[drives_pin $net SCE]} {
      set distance [distance_to $net $x $y]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net]
      }
    }
  }
  attach [$inst findITerm SCE] [lindex $nearest 1]
  hang_on_branch [$inst findITerm SCE] 100
  hang_on_branch [$inst findITerm RESET_B] 100
  hang_on_branch [$inst findITerm CLK] 60
}
puts "branches: [llength $branch_buffers] buffers added"

# SCAN CHAINS
# A new flip-flop goes into the chain after a flip-flop of its own clock
# leaf, or else the nearest one on the same clock, that is not the last of
# its chain, so the chain ends stay.
# The flip-flop that feeds a scan input, through buffers, inverters and hold
# delay cells.
proc chain_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc chain_successors {} {
  set next {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst] && [[$inst findITerm SCD] getNet] ne "NULL"} {
      set source [chain_source [[$inst findITerm SCD] getNet]]
      if {$source ne ""} {
        dict set next $source $inst
      }
    }
  }
  return $next
}

set next [chain_successors]
foreach inst $new_registers {
  set leaf [[$inst findITerm CLK] getNet]
  set root [tree_root $leaf]
  lassign [$inst getLocation] x y
  set best ""
  foreach candidate [dict keys $next] {
    if {[lsearch -exact $new_registers $candidate] >= 0} {
      continue
    }
    set candidate_leaf [[$candidate findITerm CLK] getNet]
    if {[tree_root $candidate_leaf] ne $root} {
      continue
    }
    lassign [$candidate getLocation] cx cy
    set score [expr {($candidate_leaf eq $leaf ? 0 : 1e12) + abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $candidate]
    }
  }
  if {$best eq ""} {
    error "no chain position for [$inst getName]"
  }
  set previous [lindex $best 1]
  set successor [dict get $next $previous]
  set feed [[$successor findITerm SCD] getNet]
  attach [$inst findITerm SCD] $feed
  detach [$successor findITerm SCD]
  attach [$successor findITerm SCD] [output_net $inst]
  mark_touched $feed
  mark_touched [output_net $inst]
  dict set next $previous $inst
  dict set next $inst $successor
  puts "scan: [$inst getName] after [$previous getName]"
}

# Each chain walked again from its head, which must still reach its tail.
set file [open $::env(START_CHAINS)]
set lines [split [string trim [read $file]] \n]
close $file
set file [open $out/scan_chains.rpt w]
foreach line $lines {
  lassign [split $line " "] index clock length head tail
  set inst [find_object Inst [string map {\\ ""} $head]]
  set count 1
  while {[dict exists $next $inst]} {
    set inst [dict get $next $inst]
    incr count
  }
  if {[$inst getName] ne $tail} {
    error "chain $index now ends on [$inst getName], not on $tail"
  }
  puts $file [format "%d %s %d %s %s" $index $clock $count $head $tail]
  puts "scan: chain $index has $count flip-flops, $length before"
}
close $file

global_connect
check_placement -verbose

# ROUTING OF THE TOUCHED NETS
# Their old wires go, and the global router gives them new guides alone.
set rerouted 0
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "routing: [llength $touched_nets] nets touched, $rerouted had wires"
global_route -end_incremental
route_in_detail $out/drc.rpt

# REPORTS
set file [open $out/eco_cells.txt w]
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  puts $file "[$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
close $file
set file [open $out/touched_nets.txt w]
foreach net $touched_nets {
  puts $file [$net getName]
}
close $file

# RESULTS
write_db $out/edit.odb
write_def $out/edit.def
