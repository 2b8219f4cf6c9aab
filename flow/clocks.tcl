# CLOCK NETWORK
set clock_fanout 8

proc is_tree_cell {master_name} {
  return [regexp {^sg13g2_(buf|inv)_} $master_name]
}

proc is_clock_gate {master_name} {
  return [regexp {^sg13g2_s?lgcp_} $master_name]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Every net of the clock networks, from the clock ports through tree cells
# and clock gates, as a dict of net to role. A trunk net drives at least one
# cell of a tree; a leaf net drives only registers, clock gates and SRAMs.
proc clock_network {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  set roles {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $roles $net]} {
      continue
    }
    set role leaf
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_tree_cell $master]} {
        set role trunk
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend queue $gated
        }
      }
    }
    dict set roles $net $role
  }
  return $roles
}

# The clock gate or port that a clock net hangs from, through tree cells.
proc gating_domain {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set inst [$driver getInst]
    if {![is_tree_cell [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, so their clock
# pins are taken off before the tree is built.
proc detach_sram_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm A_CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no clock"
    }
    dict set detached $inst [$net getName]
    $iterm disconnect
  }
  return $detached
}

# Read capture registers of an SRAM: the flip-flops on its read data.
proc capture_registers {sram} {
  set flops {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [net_loads $net] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* $master]} {
          lappend flops $inst
        } elseif {[string match sg13g2_buf_* $master]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
  if {![llength $flops]} {
    error "no capture register found behind [$sram getName]"
  }
  return $flops
}

# Each SRAM clock pin joins the ungated register leaf net nearest to its
# capture registers. Those registers sit behind a clock gate, which the tree
# feeds about a gate's delay early, so the gate's own input net, or any leaf
# that holds gates, would clock the SRAM early by that much.
proc attach_sram_clocks {detached} {
  global clock_fanout
  set leaves {}
  dict for {net role} [clock_network] {
    set driver [net_driver $net]
    if {$role ne "leaf" || $driver eq "NULL" || ![is_tree_cell [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers_only 1
    foreach load [net_loads $net] {
      if {![string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
        set registers_only 0
      }
    }
    if {$registers_only} {
      dict set leaves $net [gating_domain $net]
    }
  }
  set report {}
  dict for {sram original} $detached {
    set flops [capture_registers $sram]
    set x 0
    set y 0
    foreach flop $flops {
      lassign [$flop getLocation] flop_x flop_y
      set x [expr {$x + $flop_x / double([llength $flops])}]
      set y [expr {$y + $flop_y / double([llength $flops])}]
    }
    set best ""
    dict for {net domain} $leaves {
      if {$domain ne $original || [llength [net_loads $net]] >= $clock_fanout} {
        continue
      }
      lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
      set gap [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      error "no leaf net of $original has room for [$sram getName]"
    }
    [$sram findITerm A_CLK] connect $best
    lappend report [format "%s clocked from %s, %.1f um from its %d capture registers" \
      [$sram getName] [$best getName] [ord::dbu_to_microns [expr {round($best_gap)}]] [llength $flops]]
  }
  return $report
}

# Registers that drive an SRAM's inputs, through buffers, inverters and
# hold delay cells.
proc launch_registers {sram} {
  set flops {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    for {set depth 0} {$depth < 16 && $driver ne "NULL"} {incr depth} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*df* $master]} {
        lappend flops $inst
        break
      }
      if {![is_tree_cell $master] && ![string match sg13g2_dlygate* $master]} {
        break
      }
      set driver [net_driver [[$inst findITerm A] getNet]]
    }
  }
  return [lsort -unique $flops]
}

# Early or late arrival of a rising clock at a pin in one scene (corner).
proc scene_arrival {pin_name scene side} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin_name]]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at $pin_name in $scene"
  }
  return [expr {$side eq "early" ? $early : $late}]
}

# SRAM CLOCK TAPS
# Each SRAM clock pin gets a buffer of its own at a tap on the SRAM's branch
# of the tree, beside the tapped net's pin nearest to the SRAM. The tap is the
# lowest net with room under the fanout limit at which the SRAM's late clock
# comes before the early clock of every register that drives the SRAM's
# inputs by the offset for the SRAM's size and a margin, at the slow and at
# the fast corner. Where no net brings both, the one that comes nearest is
# taken and the report says so. A second buffer beside the SRAM cost about
# 0.1 ns of the offset at the slow corner, more than the sharper edge gave
# back in hold time.
set sram_tap_cell sg13g2_buf_16

proc tap_sram_clock {tap net sram} {
  lassign [$sram getLocation] sram_x sram_y
  set best ""
  foreach iterm [net_loads $net] {
    if {[$iterm getInst] eq $tap} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set gap [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best [list $x $y]
      set best_gap $gap
    }
  }
  set iterm [$tap findITerm A]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $tap setLocation {*}$best
  $tap setPlacementStatus PLACED
  estimate_parasitics -placement
}

# The offset for an SRAM's size, from a dict of size to offset.
proc sram_offset {inst offsets} {
  if {![regexp {_(\d+x\d+)_} [[$inst getMaster] getName] -> size] || ![dict exists $offsets $size]} {
    error "no clock offset for [$inst getName] ([[$inst getMaster] getName])"
  }
  return [dict get $offsets $size]
}

proc advance_sram_clocks {slow_offsets fast_offsets margin} {
  global clock_fanout sram_tap_cell
  set block [ord::get_db_block]
  set report {}
  set taps 0

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set registers [launch_registers $inst]
    if {![llength $registers]} {
      error "no register drives the inputs of [$inst getName]"
    }
    set slow_offset [expr {[sram_offset $inst $slow_offsets] + $margin}]
    set fast_offset [expr {[sram_offset $inst $fast_offsets] + $margin}]
    set launch {}
    foreach scene {slow fast} {
      dict set launch $scene [tcl::mathfunc::min {*}[lmap flop $registers {scene_arrival "[$flop getName]/CLK" $scene early}]]
    }
    set clock_pin [$inst findITerm A_CLK]
    set pin_name "[$inst getName]/A_CLK"
    set before [scene_arrival $pin_name slow late]

    # The branch from the SRAM's net up to the last net that a tree cell drives
    set branch {}
    set net [$clock_pin getNet]
    while 1 {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![is_tree_cell [[[$driver getInst] getMaster] getName]]} {
        break
      }
      lappend branch $net
      set net [[[$driver getInst] findITerm A] getNet]
    }

    incr taps
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $sram_tap_cell] "clkbuf_sram_$taps"]
    set tap_net [odb::dbNet_create $block "clknet_sram_$taps"]
    [$tap findITerm X] connect $tap_net
    $clock_pin disconnect
    $clock_pin connect $tap_net

    set chosen ""
    set tried {}
    foreach net $branch level [lsearch -all $branch *] {
      if {[llength [net_loads $net]] >= $clock_fanout} {
        continue
      }
      tap_sram_clock $tap $net $inst
      set slow_ahead [expr {[dict get $launch slow] - [scene_arrival $pin_name slow late]}]
      set fast_ahead [expr {[dict get $launch fast] - [scene_arrival $pin_name fast late]}]
      set short [expr {min($slow_ahead - $slow_offset, $fast_ahead - $fast_offset)}]
      lappend tried [list $net $level $slow_ahead $fast_ahead $short]
      if {$short >= 0} {
        set chosen [lindex $tried end]
        break
      }
    }
    if {$chosen eq ""} {
      if {![llength $tried]} {
        error "no net on the clock branch of [$inst getName] has room for a tap"
      }
      set chosen [lindex [lsort -real -index 4 $tried] end]
      tap_sram_clock $tap [lindex $chosen 0] $inst
    }
    lassign $chosen net level slow_ahead fast_ahead short
    lappend report [format "%s tapped on %s, %d levels up: %.3f ns late at slow before, %.3f ns after; ahead of its %d input registers by %.3f ns slow and %.3f ns fast%s" \
      [$inst getName] [$net getName] $level $before [scene_arrival $pin_name slow late] \
      [llength $registers] $slow_ahead $fast_ahead [expr {$short < 0 ? " (short of the offsets)" : ""}]]
  }
  return $report
}
