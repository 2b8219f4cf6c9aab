# SPARE ISLANDS
# A layout that designs its spare cells in gets them at the floorplan, before
# global placement, as fixed islands round the plan's centres. Each island
# holds the spare mix and its tie cells in three rows round the row of its
# centre, each row centred on it with the ties at its ends, a site off any
# placed cell and a padded cell a site further, as the placer pads it.
# Every input is held low, the flop's reset is held inactive from the high
# tie, and the flop's clock is on the core clock's port net, so that the
# clock tree takes it as a sink. The names begin with spare_, which keeps the
# flops off the scan chains. The map lists every cell that was placed.

proc spare_signal_inputs {master} {
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND CLOCK} && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
      lappend inputs [$mterm getName]
    }
  }
  return $inputs
}

# Free spans of each row, as sorted lists of {x1 x2} in database units,
# with every placed standard cell taken out.
proc spare_row_spans {block} {
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $spans $y]} {
      continue
    }
    dict set spans $y [spare_take [dict get $spans $y] [$box xMin] [$box xMax]]
  }
  return $spans
}

proc spare_take {spans x1 x2} {
  set left {}
  foreach span $spans {
    lassign $span a b orient
    if {$b <= $x1 || $a >= $x2} {
      lappend left $span
      continue
    }
    if {$a < $x1} {
      lappend left [list $a $x1 $orient]
    }
    if {$b > $x2} {
      lappend left [list $x2 $b $orient]
    }
  }
  return $left
}

# The first free place at or after x in the row's spans for a cell of the
# given width, a site off its neighbours and another site when padded, or
# nothing when the row has no room before limit.
proc spare_fit {spans x width padded site limit} {
  set gap [expr {$padded ? 2 * $site : $site}]
  foreach span $spans {
    lassign $span a b orient
    set start [expr {max($x, $a + $gap)}]
    set start [expr {$a + (($start - $a + $site - 1) / $site) * $site}]
    if {$start + $width + $gap <= $b && $start + $width <= $limit} {
      return [list $start $orient]
    }
  }
  return ""
}

proc place_spare_islands {centres mix tie_low tie_high tie_fanout clock_port map_file} {
  set spare_rows 3
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  set clock_net [[$block findBTerm $clock_port] getNet]
  if {$clock_net eq "NULL"} {
    error "spares: the clock port $clock_port has no net"
  }
  set spans [spare_row_spans $block]
  set padded_masters [padded_masters]
  set cells_of_island [concat $mix [list [list tielo0 [lindex $tie_low 0]] [list tielo1 [lindex $tie_low 0]] \
    [list tielo2 [lindex $tie_low 0]] [list tiehi [lindex $tie_high 0]]]]
  set map {}
  set number 0
  set placed 0
  foreach centre $centres {
    lassign $centre cx cy
    set cx [ord::microns_to_dbu $cx]
    set cy [ord::microns_to_dbu $cy]
    # The island's rows: the flop, the widest spare, in the middle row, the
    # other spares shared between the rows above and below so that their
    # widths stay even, and the ties at the rows' ends, since the distance
    # to an island is taken to its farthest spare. Each row is centred on
    # the centre's x.
    set lines [list {} {} {}]
    set widths [list 0 0 0]
    foreach item $cells_of_island {
      lassign $item kind master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      set w [expr {[$master getWidth] + ($master_name in $padded_masters ? 4 : 2) * $site}]
      if {[lindex $lines 1] eq ""} {
        set r 1
      } elseif {[string match tie* $kind]} {
        set r [lindex [lsort -integer -indices $widths] 0]
      } else {
        set r [expr {[lindex $widths 0] <= [lindex $widths 2] ? 0 : 2}]
      }
      if {[string match tie* $kind] && [llength [lsearch -all -glob -index 0 [lindex $lines $r] tie*]] % 2 == 1} {
        lset lines $r [linsert [lindex $lines $r] 0 $item]
      } elseif {[string match tie* $kind]} {
        lset lines $r [concat [lindex $lines $r] [list $item]]
      } else {
        set line [lindex $lines $r]
        set ties [lsearch -all -inline -glob -index 0 $line tie*]
        set others [lsearch -all -inline -not -glob -index 0 $line tie*]
        lset lines $r [concat $others [list $item] $ties]
      }
      lset widths $r [expr {[lindex $widths $r] + $w}]
    }
    set home [expr {[$core yMin] + (($cy - [$core yMin]) / $row_height) * $row_height}]
    set found ""
    # The nearest three rows that all exist and have room across the island.
    foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8 -9 9 -10 10} {
      set rows {}
      for {set index 0} {$index < $spare_rows} {incr index} {
        lappend rows [expr {$home + ($step + $index - $spare_rows / 2) * $row_height}]
      }
      if {[llength [lmap y $rows {expr {[dict exists $spans $y] ? $y : [continue]}}]] != $spare_rows} {
        continue
      }
      foreach shift {0 -10 10 -20 20 -30 30 -40 40} {
        set trial $spans
        set spots {}
        set ok 1
        foreach r {0 1 2} {
          set ry [lindex $rows $r]
          set x [expr {$cx - [lindex $widths $r] / 2 + [ord::microns_to_dbu $shift]}]
          set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
          set limit [expr {$x + [lindex $widths $r] + 8 * $site}]
          foreach item [lindex $lines $r] {
            lassign $item kind master_name
            set master [$db findMaster $master_name]
            set w [$master getWidth]
            set padded [expr {$master_name in $padded_masters}]
            set fit [spare_fit [dict get $trial $ry] $x $w $padded $site $limit]
            if {$fit eq ""} {
              set ok 0
              break
            }
            lassign $fit fx orient
            set gap [expr {$padded ? 2 * $site : $site}]
            dict set trial $ry [spare_take [dict get $trial $ry] [expr {$fx - $gap}] [expr {$fx + $w + $gap}]]
            set x [expr {$fx + $w + $gap}]
            lappend spots [list $kind $master_name $fx $ry $orient]
          }
          if {!$ok} {
            break
          }
        }
        if {$ok} {
          set found $spots
          set spans $trial
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found eq ""} {
      error "spares: no room for an island round ([ord::dbu_to_microns $cx], [ord::dbu_to_microns $cy]) um"
    }

    # CELLS
    set names {}
    foreach spot $found {
      lassign $spot kind master_name x y orient
      set name [format "spare_%03d_%s" $number $kind]
      set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set names $kind $inst
      lappend map [format "%s %s %d %.3f %.3f %s" $name $master_name $number \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient]
      incr placed
    }

    # TIES
    set lows [lmap kind {tielo0 tielo1 tielo2} {dict get $names $kind}]
    set low_nets [lmap tie $lows index {0 1 2} {
      set net [odb::dbNet_create $block [format "spare_%03d_low%d" $number $index]]
      [$tie findITerm [lindex $tie_low 1]] connect $net
      set net
    }]
    set high_net [odb::dbNet_create $block [format "spare_%03d_high" $number]]
    [[dict get $names tiehi] findITerm [lindex $tie_high 1]] connect $high_net
    set slot 0
    foreach item $mix {
      set kind [lindex $item 0]
      set inst [dict get $names $kind]
      foreach pin [spare_signal_inputs [$inst getMaster]] {
        if {$pin eq "RESET_B"} {
          [$inst findITerm $pin] connect $high_net
          continue
        }
        set index [expr {$slot / $tie_fanout}]
        if {$index >= [llength $low_nets]} {
          error "spares: island $number has more tied inputs than its ties can drive"
        }
        [$inst findITerm $pin] connect [lindex $low_nets $index]
        incr slot
      }
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL"} {
        $clock connect $clock_net
      }
    }
    incr number
  }

  set file [open $map_file w]
  puts $file "# Generated by flow/spares.tcl at the floorplan: spare cells and ties, designed in."
  puts $file "# name, master, island, x and y of the lower left corner (um), orientation"
  puts $file [join $map \n]
  close $file
  return [list $number $placed]
}
