# LIBRARIES OF ONE CORNER
set corner $::env(CORNER)
set kind [string toupper $corner]
foreach lib [list $::env(STD_LIB_$kind) {*}$::env(SRAM_LIBS_$kind)] {
  read_liberty $lib
}

# DESIGN BEHIND ITS TREE
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_FILE)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set judged_clock $::env(JUDGED_CLOCK)
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
set sram_offsets [string map {: { }} $::env(SRAM_OFFSETS)]
set sram_count $::env(SRAM_COUNT)
source [file dirname [file normalize [info script]]]/clocks.tcl

# ARRIVALS
# Every rising-edge register and every SRAM clock pin counts, at the middle of
# its early and late arrival. Clock gates are no sinks, and neither are spare
# flip-flops, whose scan enable comes from a tie cell: they hang on the
# nearest leaf, gated or not, and hold no state of the design.
proc is_spare_flop {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set driver [net_driver [$iterm getNet]]
  return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc arrivals {clock} {
  set head "([get_name $clock] ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    if {[is_spare_flop $cell]} {
      incr ::spare_flops
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      set sram [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
      dict set found [string map {\\ ""} [get_full_name $pin]] [list [expr {($early + $late) / 2}] $sram $early $late]
    }
  }
  return $found
}

set failures {}
set spare_flops 0
set file [open $::env(REPORT) w]
puts $file "corner $corner, parasitics [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? [file tail $::env(SPEF)] : "estimated from placement"}]"
puts $file "limits for $judged_clock: insertion $insertion_limit ns, register skew $skew_limit ns, SRAM clock offsets by size $sram_offsets ns"
puts $file ""
foreach clock [all_clocks] {
  set name [get_name $clock]
  set found [arrivals $clock]
  set registers [lsort -real -index 1 [lmap {pin item} $found {expr {[lindex $item 1] ? [continue] : [list $pin [lindex $item 0]]}}]]
  set srams [lsort -real -index 1 [lmap {pin item} $found {expr {[lindex $item 1] ? [list $pin [lindex $item 0] [lindex $item 3]] : [continue]}}]]
  if {![llength $registers]} {
    lappend failures "$name reaches no register"
    continue
  }

  # Register skew is judged alone. The SRAM clock pins are tapped early on
  # purpose: each SRAM's late clock must come the planned offset before the
  # early clock of every register that drives its inputs.
  set earliest [lindex $registers 0]
  set latest [lindex [lsort -real -index 1 [concat $registers $srams]] end]
  set insertion [lindex $latest 1]
  set skew [expr {[lindex $registers end 1] - [lindex $earliest 1]}]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $registers {lindex $item 1}]] / [llength $registers]}]
  puts $file [format "%-10s registers %5d  SRAM pins %d  insertion %.3f ns  earliest register %.3f ns  mean %.3f ns  register skew %.3f ns" \
    $name [llength $registers] [llength $srams] $insertion [lindex $earliest 1] $mean $skew]
  foreach item [lrange $registers 0 4] {
    puts $file [format "    early %.3f %s" [lindex $item 1] [lindex $item 0]]
  }
  foreach item [lrange $registers end-4 end] {
    puts $file [format "    late  %.3f %s" [lindex $item 1] [lindex $item 0]]
  }
  set offsets_found {}
  foreach item $srams {
    lassign $item pin middle late
    set sram [[ord::get_db_block] findInst [get_full_name [[get_pins $pin] instance]]]
    set registers_of [launch_registers $sram]
    set needed [sram_offset $sram $sram_offsets]
    set launches [lmap flop $registers_of {
      set key [string map {\\ ""} "[$flop getName]/CLK"]
      expr {[dict exists $found $key] ? [lindex [dict get $found $key] 2] : [continue]}
    }]
    if {![llength $registers_of]} {
      lappend failures "$pin: no register found behind its inputs"
      continue
    }
    if {[llength $launches] != [llength $registers_of]} {
      lappend failures "$pin: the clock of [expr {[llength $registers_of] - [llength $launches]}] of its [llength $registers_of] input registers was not found"
      continue
    }
    set offset [expr {[tcl::mathfunc::min {*}$launches] - $late}]
    dict set offsets_found $pin [list $offset $needed]
    puts $file [format "    SRAM  %.3f %s, late clock %.3f ns before the earliest of its %d input registers (at least %.3f)" \
      $middle $pin $offset [llength $registers_of] $needed]
  }
  if {$name eq $judged_clock} {
    if {$insertion > $insertion_limit} {
      lappend failures [format "%s insertion %.3f ns is over %.3f ns" $name $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s register skew %.3f ns is over %.3f ns" $name $skew $skew_limit]
    }
    if {[llength $srams] != $sram_count} {
      lappend failures "$name reaches [llength $srams] SRAM clock pins, not $sram_count"
    }
    dict for {pin found} $offsets_found {
      lassign $found offset needed
      if {$offset < $needed} {
        lappend failures [format "%s: late clock only %.3f ns before its input registers, under %.3f ns" $pin $offset $needed]
      }
    }
  }
}
if {[lsearch -exact [lmap clock [all_clocks] {get_name $clock}] $judged_clock] < 0} {
  lappend failures "no clock $judged_clock"
}
if {$spare_flops} {
  puts $file "spare flip-flops left out: $spare_flops clock pins"
}
puts $file ""
foreach line $failures {
  puts $file "FAIL: $line"
}
puts $file [expr {[llength $failures] ? "clock report: FAIL" : "clock report: PASS"}]
close $file
puts [expr {[llength $failures] ? "clock report $corner: FAIL, [join $failures {; }]" : "clock report $corner: PASS"}]
if {[llength $failures]} {
  exit 1
}
