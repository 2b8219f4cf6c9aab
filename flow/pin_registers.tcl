# SRAM PIN REGISTERS
# Every SRAM is read into capture registers and written from address, data
# and enable registers. These are placed in rows in front of the SRAM's pin
# edge, each near its pin, and fixed, so that the read access has only a
# short wire after it and no write bus goes round a macro.

proc register_through_buffers {net direction} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$direction eq "load" && [$iterm isInputSignal]} {
        if {[string match sg13g2_*df* $master] && $pin eq "D"} {
          lappend found $inst
        } elseif {[string match sg13g2_buf_* $master]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      } elseif {$direction eq "driver" && [$iterm isOutputSignal]} {
        if {[string match sg13g2_*df* $master]} {
          lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
          lappend nets [[$inst findITerm A] getNet]
        }
      }
    }
  }
  return $found
}

# The orientation of the row that holds a box of the given x span at height
# y, or nothing.
proc row_covering {rows y x1 x2} {
  foreach row $rows {
    lassign $row row_y row_x1 row_x2 orient
    if {$row_y == $y && $row_x1 <= $x1 && $x2 <= $row_x2} {
      return $orient
    }
  }
  return ""
}

# Registers whose names match a pattern in free are left to the placer.
proc place_pin_registers {halo_um {free {}}} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]
  }]
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu $halo_um]
  set placed 0

  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
      continue
    }
    set box [$sram getBBox]
    set targets {}
    set targets_y {}
    set pin_y {}
    set pin_x {}
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "A_CLK"} {
        continue
      }
      set registers [register_through_buffers $net [expr {[$iterm isOutputSignal] ? "load" : "driver"}]]
      if {![llength $registers]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend pin_y $y
      lappend pin_x $x
      foreach register $registers {
        set left_free 0
        foreach pattern $free {
          if {[string match $pattern [$register getName]]} {
            set left_free 1
          }
        }
        if {!$left_free && [$register getPlacementStatus] in {NONE UNPLACED}} {
          dict lappend targets $register $x
          dict lappend targets_y $register $y
        }
      }
    }
    if {![dict size $targets]} {
      continue
    }

    # An SRAM turned R90 has its pin edge standing east or west. Its
    # registers go into the rows level with their pins, beyond the halo,
    # each row filling outward from the SRAM.
    set first_x [lindex $pin_x 0]
    set first_y [lindex $pin_y 0]
    set to_side [expr {min(abs($first_x - [$box xMin]), abs($first_x - [$box xMax]))}]
    if {$to_side < min(abs($first_y - [$box yMin]), abs($first_y - [$box yMax]))} {
      incr placed [place_side_registers $block $rows $core $box $halo $site_width $row_height \
        [expr {abs($first_x - [$box xMax]) < abs($first_x - [$box xMin])}] $targets_y]
      continue
    }

    # Rows step away from the pin edge, beyond the halo.
    set facing_up [expr {abs([lindex $pin_y 0] - [$box yMax]) < abs([lindex $pin_y 0] - [$box yMin])}]
    if {$facing_up} {
      set first_y [expr {[$core yMin] + (([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
      set step $row_height
    } else {
      set first_y [expr {[$core yMin] + (([$box yMin] - $halo - [$core yMin]) / $row_height - 1) * $row_height}]
      set step [expr {-$row_height}]
    }

    # A register with several pins goes to their middle. Cells fill the rows
    # from west to east, a padded cell one site off each neighbour, and go
    # one row out when they would stand too far from their pin.
    set order [lsort -integer -index 1 [lmap {register xs} $targets {
      list $register [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    }]]
    set tolerance [ord::microns_to_dbu 20]
    set cursors {}
    foreach item $order {
      lassign $item register target
      set width [[$register getMaster] getWidth]
      set gap [expr {[llength [padded_masters_of $register]] ? $site_width : 0}]
      for {set row 0} {$row < 40} {incr row} {
        set y [expr {$first_y + $row * $step}]
        set cursor [expr {[dict exists $cursors $row] ? [dict get $cursors $row] : [$core xMin]}]
        set x [expr {max($cursor + $gap, $target - $width / 2)}]
        set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
        set orient [row_covering $rows $y $x [expr {$x + $width}]]
        if {$x - $target > $tolerance || $orient eq ""} {
          continue
        }
        $register setOrient $orient
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        dict set cursors $row [expr {$x + $width + $gap}]
        incr placed
        break
      }
    }
  }
  return $placed
}

# Registers of an SRAM whose pin edge stands vertical, in the rows level with
# their pins: a row's cells run outward from the SRAM's side, a padded cell
# one site off its neighbours, and a register goes to the next row up or
# down, twelve at most, when its own is full to 60 um.
proc place_side_registers {block rows core box halo site_width row_height facing_east targets} {
  set order [lsort -integer -index 1 [lmap {register ys} $targets {
    list $register [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }]]
  set depth [ord::microns_to_dbu 60]
  set reach 12
  set cursors {}
  set placed 0
  foreach item $order {
    lassign $item register target
    set width [[$register getMaster] getWidth]
    set gap [expr {[llength [padded_masters_of $register]] ? $site_width : 0}]
    set home [expr {([$core yMin] <= $target ? ($target - [$core yMin]) / $row_height : -1)}]
    set done 0
    for {set step 0} {$step <= 2 * $reach && !$done} {incr step} {
      set row [expr {$home + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
      set y [expr {[$core yMin] + $row * $row_height}]
      if {$facing_east} {
        set edge [expr {[$core xMin] + (([$box xMax] + $halo - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
        set x [expr {[dict exists $cursors $row] ? [dict get $cursors $row] + $gap : $edge}]
        set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
        set far [expr {$x + $width - $edge}]
      } else {
        set edge [expr {[$core xMin] + (([$box xMin] - $halo - [$core xMin]) / $site_width) * $site_width}]
        set x [expr {([dict exists $cursors $row] ? [dict get $cursors $row] - $gap : $edge) - $width}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        set far [expr {$edge - $x}]
      }
      set orient [row_covering $rows $y $x [expr {$x + $width}]]
      if {$far > $depth || $orient eq ""} {
        continue
      }
      $register setOrient $orient
      $register setLocation $x $y
      $register setPlacementStatus FIRM
      dict set cursors $row [expr {$facing_east ? $x + $width + $gap : $x - $gap}]
      incr placed
      set done 1
    }
  }
  return $placed
}

proc padded_masters_of {inst} {
  global padded_pin_count
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  return [expr {$signal_pins >= $padded_pin_count ? [list [[$inst getMaster] getName]] : {}}]
}

# RESET SYNCHRONIZERS
# The flip-flops and test-mode multiplexer that a reset port drives directly
# stand next to its pin and are fixed there. Left to the placer, they went to
# the middle of their fanout and the raw pin net crossed the die through a
# chain of buffers, which bound the port's delay.
proc place_reset_synchronizers {} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set placed 0

  # Cells already placed, by row height.
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set cells {}
    set flops 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_*df* $master] && $pin eq "RESET_B"} {
        lappend cells $inst
        incr flops
      } elseif {[string match sg13g2_mux2_* $master]} {
        lappend cells $inst
      }
    }
    if {!$flops} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Each cell takes the free spot nearest the pin, in any row.
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
      set width [[$inst getMaster] getWidth]
      set gap [expr {[llength [padded_masters_of $inst]] ? $site_width : 0}]
      set best ""
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        set low [expr {[$row_box xMin] + $gap}]
        set high [expr {[$row_box xMax] - $width - $gap}]
        if {$high < $low} {
          continue
        }
        set x [expr {max($low, min($pin_x - $width / 2, $high))}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        if {$x > $high} {
          continue
        }
        set y [$row_box yMin]
        set clear 1
        if {[dict exists $taken $y]} {
          foreach span [dict get $taken $y] {
            lassign $span x1 x2
            if {$x2 > $x - $gap && $x1 < $x + $width + $gap} {
              set clear 0
              break
            }
          }
        }
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y - $pin_y)}]
        if {$clear && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $row $x]
        }
      }
      if {$best eq ""} {
        error "no free spot near [$bterm getName] for [$inst getName]"
      }
      lassign $best distance row x
      set y [[$row getBBox] yMin]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      incr placed
    }
  }
  return $placed
}
