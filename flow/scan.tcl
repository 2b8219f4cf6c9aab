# SCAN REPLACEMENT

set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_gate sg13g2_and2_1
set scan_out_buffer sg13g2_buf_2

proc scan_twin {master_name} {
  if {![regexp {^(sg13g2_)(df\w+)$} $master_name -> prefix rest]} {
    return ""
  }
  set twin [[ord::get_db] findMaster "${prefix}s$rest"]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Every plain flip-flop becomes its scan twin under the same name and on the
# same nets, with its test enable on the scan enable port. SCD stays open
# until the chains are stitched after placement.
proc scan_swap {} {
  global scan_enable_port
  set block [ord::get_db_block]
  set enable [port_net $scan_enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      set iterm [$scan findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name: [$twin getName] has no pin $pin"
      }
      $iterm connect $net
    }
    [$scan findITerm SCE] connect $enable
    if {$status ne "NONE"} {
      $scan setLocation {*}$location
      $scan setOrient $orient
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  return $swapped
}

# SCAN STITCHING

# Spare flip-flops designed in at the floorplan (named spare_) hold no state
# of the design and stay off the chains.
proc is_scan_flop {inst} {
  return [expr {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  return {}
}

# The clock port behind a clock pin, through clock gates, buffers and
# inverters.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "iterm"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {gcp_} $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# A flip-flop whose data comes from a port, a constant or a register of the
# other clock is the first stage of a synchronizer, and must not end a chain.
proc is_first_stage {inst domain domains} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  lassign [driver_of $net] kind driver
  if {$kind eq "port"} {
    return 1
  }
  if {$kind ne "iterm"} {
    return 1
  }
  set source [$driver getInst]
  if {[regexp {^sg13g2_tie} [[$source getMaster] getName]]} {
    return 1
  }
  if {[dict exists $domains [$source getName]] && [dict get $domains [$source getName]] ne $domain} {
    return 1
  }
  return 0
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Flip-flops in a serpentine over horizontal bands, from the south edge up.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $item 3}]
}

# Chains are cut from the serpentine of each clock: seven on core_clk and one
# on ring_clk, numbered as the scan ports.
proc scan_stitch {chains_by_clock band_um} {
  global scan_enable_port scan_in_port scan_out_port scan_out_gate scan_out_buffer
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $band_um]

  set domains {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains_by_clock $clock]} {
      error "[$inst getName] is clocked from '$clock', which has no scan chain"
    }
    dict set domains [$inst getName] $clock
    dict lappend flops $clock $inst
  }

  set report {}
  set chain 0
  dict for {clock count} $chains_by_clock {
    if {![dict exists $flops $clock]} {
      error "no scan flip-flop on $clock"
    }
    set ordered [serpentine [dict get $flops $clock] $band]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      set members [lrange $ordered $first $last]

      # A synchronizer's first stage never ends a chain: it trades places with
      # the nearest flip-flop before it that is no first stage.
      set end [expr {[llength $members] - 1}]
      for {set index $end} {$index >= 0} {incr index -1} {
        if {![is_first_stage [lindex $members $index] $clock $domains]} {
          break
        }
      }
      if {$index < 0} {
        error "chain $chain on $clock holds only synchronizer first stages"
      }
      if {$index != $end} {
        set last_member [lindex $members $end]
        lset members $end [lindex $members $index]
        lset members $index $last_member
      }

      set previous [port_net "$scan_in_port\[$chain\]"]
      foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
      }

      # The tied-low scan output gives way to an AND of the chain's end with
      # the scan enable, so the output stays low in functional mode as the
      # RTL ties it, and never shows the unreset data flops at the chain ends.
      set out_net [port_net "$scan_out_port\[$chain\]"]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
          $iterm disconnect
          if {[regexp {^sg13g2_tie} [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
          }
        }
      }
      # The port buffer is added here, because the port buffering of the
      # placement stage left these outputs behind their gates unbuffered.
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain"]
      set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect [port_net $scan_enable_port]
      [$gate findITerm X] connect $gated_net
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $gated_net
      [$buffer findITerm X] connect $out_net
      set tail [lindex $members end]
      foreach inst [list $gate $buffer] {
        $inst setLocation {*}[$tail getLocation]
        $inst setPlacementStatus PLACED
      }

      lappend report [list $chain $clock [llength $members] [[lindex $members 0] getName] [$tail getName]]
      incr chain
    }
  }
  return $report
}

# SCAN ENABLE TREE
# The scan enable is constant in functional mode and shifts at 25 MHz, so
# its tree is planned for fanout and slew alone. The loads are taken in runs
# of the fanout limit along a serpentine, each run under a buffer at its
# middle, and the buffers the same way level by level up to the port. The
# bands widen with each level so that a run stays about square.
set scan_enable_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc build_scan_enable_tree {fanout bands_um} {
  global scan_enable_port scan_enable_cells
  set block [ord::get_db_block]
  set root [port_net $scan_enable_port]
  set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set buffers 0
  set level 0
  while {[llength $loads] > $fanout} {
    set band [ord::microns_to_dbu [lindex $bands_um [expr {min($level, [llength $bands_um] - 1)}]]]
    set master [[ord::get_db] findMaster [lindex $scan_enable_cells [expr {min($level, [llength $scan_enable_cells] - 1)}]]]
    set by_inst {}
    foreach iterm $loads {
      dict lappend by_inst [$iterm getInst] $iterm
    }
    set ordered {}
    foreach inst [serpentine [dict keys $by_inst] $band] {
      lappend ordered {*}[dict get $by_inst $inst]
    }

    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set run [lrange $ordered $first [expr {$first + $fanout - 1}]]
      incr buffers
      set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$buffers"]
      set net [odb::dbNet_create $block "scan_enable_$buffers"]
      set x 0
      set y 0
      foreach iterm $run {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root
      lappend next [$buffer findITerm A]
    }
    set loads $next
    incr level
  }
  return [list $buffers $level]
}

# CHAINS BY CLOCK LEAF
# Neighbours on a chain that hang on different clock leaves need hold cells
# on the shift path. Once the tree is built, each chain is stitched again so
# that the flip-flops of one leaf follow one another, the leaves in the order
# in which the chain first reached them. Where repair put inverters on a
# scan path, the chain is taken as stretches between them. Each stretch keeps
# its first and last flip-flop, so the chain ends stay, and the last is no
# synchronizer stage. Each scan input is moved to the net that fed the old
# successor of its new predecessor, so no net's fanout changes.
proc scan_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind ne "iterm"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return $inst
    }
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc stitch_by_leaf {} {
  set block [ord::get_db_block]
  set next {}
  set heads {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set source [scan_source [[$inst findITerm SCD] getNet]]
    if {$source eq ""} {
      lappend heads $inst
    } else {
      dict set next $source $inst
    }
  }

  set moved 0
  set transitions_before 0
  set transitions_after 0
  foreach head $heads {
    set old [list $head]
    while {[dict exists $next [lindex $old end]]} {
      lappend old [dict get $next [lindex $old end]]
    }
    set groups {}
    foreach inst [lrange $old 0 end-1] {
      set clock [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $clock $inst
    }
    set order [concat {*}[dict values $groups] [list [lindex $old end]]]

    set feeds [list [[$head findITerm SCD] getNet]]
    for {set index 1} {$index < [llength $old]} {incr index} {
      dict set feed [lindex $old [expr {$index - 1}]] [[[lindex $old $index] findITerm SCD] getNet]
    }
    set previous ""
    foreach inst $order {
      set net [expr {$previous eq "" ? [lindex $feeds 0] : [dict get $feed $previous]}]
      set pin [$inst findITerm SCD]
      if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
        incr moved
      }
      set previous $inst
    }
    foreach chain [list $old $order] counter {transitions_before transitions_after} {
      for {set index 1} {$index < [llength $chain]} {incr index} {
        if {[[[lindex $chain $index] findITerm CLK] getNet] ne [[[lindex $chain [expr {$index - 1}]] findITerm CLK] getNet]} {
          incr $counter
        }
      }
    }
  }
  return [list [llength $heads] $moved $transitions_before $transitions_after]
}
