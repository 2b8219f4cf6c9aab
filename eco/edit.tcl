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

set eco_cells {}
set start_pins {}
set branch_pins {}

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

# The pins of each net before its first edit. A net is routed again only
# if its pins differ at the end.
proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $names]
}

proc mark_touched {net} {
  if {$net ne "NULL" && ![dict exists $::start_pins $net]} {
    dict set ::start_pins $net [pin_names $net]
  }
}

proc changed_nets {} {
  set changed {}
  dict for {net pins} $::start_pins {
    if {[pin_names $net] ne $pins} {
      lappend changed $net
    }
  }
  return $changed
}

# Nets held against repairs, the scan enable and resets among them, are
# released for the moment of each edit.
proc attach {iterm net} {
  mark_touched $net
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
  mark_touched $net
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
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::start_pins $net {}
  return $net
}

proc connect_pin_to {inst_name pin net_name} {
  set iterm [[find_object Inst $inst_name] findITerm $pin]
  attach $iterm [find_object Net $net_name]
}

# A clock or reset pin joins a branch of the given net's tree after placement.
proc branch_pin {inst_name pin net_name} {
  lappend ::branch_pins [list [[find_object Inst $inst_name] findITerm $pin] [find_object Net $net_name]]
}

proc move_pin {inst_name pin old_name new_name} {
  set iterm [[find_object Inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne [find_object Net $old_name]} {
    error "$inst_name/$pin is not on $old_name"
  }
  detach $iterm
  attach $iterm [find_object Net $new_name]
}

proc remove_cell {name} {
  set inst [find_object Inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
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
foreach net [dict keys $start_pins] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset start_pins $net
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "edits: [llength $eco_cells] cells added, $removed_nets nets left empty and removed"

# POSITIONS OF THE NEW CELLS
# Each new cell starts at the mean position of the cells that it meets: the
# driver of each input net and the loads of its output. New cells that meet
# only new cells follow them over a few passes. Clock, reset and scan enable
# nets are left out, since their branches are chosen after placement.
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
      if {[$iterm isOutputSignal]} {
        set others [net_loads $net]
      } else {
        set others [net_driver $net]
      }
      foreach other $others {
        if {$other eq "NULL"} {
          continue
        }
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
# A new register hangs on the nearest net of its buffer tree that has room
# under the fanout limit. Where none lies within reach, a copy of the
# nearest branch's buffer is placed beside the register. A clock branch
# goes on the nearest parent with room, so that every clock sink keeps the
# same number of stages. Other trees take the nearest branch's parent if it
# has room, else the buffer goes behind that branch with one of its loads.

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
proc hang_on_branch {iterm tree reach_um} {
  global clock_fanout
  set pin_name [[$iterm getMTerm] getName]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set nets [tree_nets [tree_root $tree]]
  set candidates {}
  foreach net $nets {
    if {[drives_pin $net $pin_name]} {
      lappend candidates [list [distance_to $net $x $y] $net]
    }
  }
  set candidates [lsort -real -index 0 $candidates]
  if {![llength $candidates]} {
    error "no branch for [$inst getName]/$pin_name"
  }
  foreach candidate $candidates {
    lassign $candidate distance net
    if {$distance > [ord::microns_to_dbu $reach_um]} {
      break
    }
    if {[fanout_of $net] < $clock_fanout} {
      attach $iterm $net
      return
    }
  }

  # a new buffer beside the register
  set nearest [lindex $candidates 0 1]
  set master [[[net_driver $nearest] getInst] getMaster]
  set parent ""
  if {$pin_name eq "CLK"} {
    set parents {}
    foreach candidate $candidates {
      set above [[[[net_driver [lindex $candidate 1]] getInst] findITerm A] getNet]
      if {[fanout_of $above] < $clock_fanout} {
        lappend parents [list [distance_to $above $x $y] $above]
      }
    }
    if {![llength $parents]} {
      error "no clock branch with room for [$inst getName]"
    }
    set parent [lindex [lsort -real -index 0 $parents] 0 1]
  } else {
    set above [[[[net_driver $nearest] getInst] findITerm A] getNet]
    if {[fanout_of $above] < $clock_fanout} {
      set parent $above
    }
  }
  set index [llength $::branch_buffers]
  set buffer [odb::dbInst_create [ord::get_db_block] $master "$::env(ECO_NAME)_branch_$index"]
  set output [add_net "$::env(ECO_NAME)_branch_net_$index"]
  lappend ::branch_buffers $buffer
  lappend ::eco_cells $buffer
  attach [$buffer findITerm X] $output
  if {$parent ne ""} {
    attach [$buffer findITerm A] $parent
  } else {
    set moved [lindex [lsort -real -index 0 [lmap load [net_loads $nearest] {
      lassign [[$load getInst] getLocation] lx ly
      list [expr {abs($lx - $x) + abs($ly - $y)}] $load
    }]] 0 1]
    detach $moved
    attach $moved $output
    attach [$buffer findITerm A] $nearest
  }
  attach $iterm $output
  place_new_cells [list $buffer] [dict create $buffer [$inst getLocation]]
}

set new_registers [lmap inst $eco_cells {expr {[is_scan_flop $inst] ? $inst : [continue]}}]
set enable [port_net $scan_enable_port]
foreach inst $new_registers {
  hang_on_branch [$inst findITerm SCE] $enable 100
}
foreach item $branch_pins {
  lassign $item iterm tree
  hang_on_branch $iterm $tree [expr {[[$iterm getMTerm] getName] eq "CLK" ? 60 : 100}]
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

# ROUTING OF THE CHANGED NETS
# Nets whose pins changed lose their wires, and the global router gives them
# new guides alone. A net that an edit left with its start pins keeps its
# wires.
set changed [changed_nets]
set rerouted 0
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "routing: [dict size $start_pins] nets edited, [llength $changed] with new pins, $rerouted of them had wires"
global_route -end_incremental
route_in_detail $out/drc.rpt

# REPORTS
set file [open $out/eco_cells.txt w]
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  puts $file "[$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
close $file
set file [open $out/changed_nets.txt w]
foreach net $changed {
  puts $file [$net getName]
}
close $file


# RESULTS
write_db $out/edit.odb
write_def $out/edit.def
