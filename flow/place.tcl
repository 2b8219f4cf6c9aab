set scripts [file dirname [file normalize [info script]]]
set out $::env(STAGE_DIR)
source $scripts/rules.tcl
source $scripts/scan.tcl
source $scripts/checks.tcl
source $scripts/clocks.tcl
source $scripts/pin_registers.tcl
set_thread_count $::env(THREADS)
source $scripts/load.tcl
apply_cell_padding

# TIE CELLS
# Synthesis drives every constant from one tie cell, which placement would
# buffer across the die. Each load first gets a tie of its own.
set tie_fanout 8
repair_tie_fanout

# The router will not share the ties of SRAM pins, so the tied pins of each
# SRAM are taken in runs of eight of one value along its pin edge, and each
# run keeps the first of its ties. dont_touch keeps these nets whole.
set block [ord::get_db_block]
set shared_ties 0
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $srams {
  set tied {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
        lassign [$iterm getAvgXY] found x y
        dict lappend tied [$master getName] [list $x $iterm [$load getInst]]
      }
    }
  }
  dict for {master pins} $tied {
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set run [lrange $pins $first [expr {$first + $tie_fanout - 1}]]
      set net [[lindex $run 0 1] getNet]
      foreach pin [lrange $run 1 end] {
        lassign $pin x iterm tie
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
        incr shared_ties
      }
      set_dont_touch [get_nets [$net getName]]
    }
  }
}
puts "ties: $shared_ties SRAM pins moved onto a shared tie"

# RESET TREES
# A reset net reaches thousands of register reset pins. Timing-driven
# placement strung buffers on the core reset one after another, 60 deep, so
# the reset nets are left alone through placement and get their fanout tree
# from the repair below, which later repairs then keep.
set reset_nets {}
foreach net [$block getNets] {
  set resets 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
  }
  if {$resets > 64} {
    lappend reset_nets [$net getName]
  }
}
puts "reset trees: [llength $reset_nets] nets held through placement"
foreach name $reset_nets {
  set_dont_touch [get_nets $name]
}

# FIRST PLACEMENT
# The scan enable net is held, so that placement's repairs leave it to the
# planned tree below.
set_dont_touch [get_nets $scan_enable_port]
global_placement -timing_driven -routability_driven -density 0.6 -random_seed 1

# PIN REGISTERS BY THEIR DRIVERS
# SRAM pin registers that the floorplan left free stand on the row nearest the
# gate that drives them, past any buffers, and are held there until the last
# legalization, so that the long wire to the SRAM pin comes after the
# register, where the path has slack.
set free_pin_registers [expr {[info exists ::env(FREE_PIN_REGISTERS)] ? $::env(FREE_PIN_REGISTERS) : {}}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set sram_pin_registers {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    foreach register [register_through_buffers $net [expr {[$iterm isOutputSignal] ? "load" : "driver"}]] {
      dict set sram_pin_registers [$register getName] 1
    }
  }
}
set held_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set left_free 0
  if {[dict exists $sram_pin_registers $name]} {
    foreach pattern $free_pin_registers {
      if {[string match $pattern $name]} {
        set left_free 1
      }
    }
  }
  if {!$left_free} {
    continue
  }
  set driver [net_driver [[$inst findITerm D] getNet]]
  while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  lassign [[$driver getInst] getLocation] x y
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend held_registers $inst
}
puts "pin registers: [llength $held_registers] placed by their drivers"

# SCAN CHAINS
# Seven chains on core_clk and one on ring_clk, cut from a serpentine of the
# first placement, then placed again with their new wires.
unset_dont_touch [get_nets $scan_enable_port]
set chains [scan_stitch {core_clk 7 ring_clk 1} 40]
set_dont_touch [get_nets $scan_enable_port]
set file [open $out/scan_chains.rpt w]
foreach chain $chains {
  lassign $chain index clock length head tail
  puts $file [format "%d %s %d %s %s" $index $clock $length $head $tail]
}
close $file
global_connect
global_placement -incremental -timing_driven -density 0.6 -random_seed 1

# SCAN ENABLE TREE
# The tree's nets are held, or setup repair takes its buffers for spares.
unset_dont_touch [get_nets $scan_enable_port]
lassign [build_scan_enable_tree 8 {40 120 400 1600}] buffers levels
puts "scan enable: $buffers buffers in $levels levels"
foreach net [[ord::get_db_block] getNets] {
  if {[string match scan_enable_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# TIE SHARING
# The remaining ties, mostly on the reset pins of registers without a reset,
# are merged up to the fanout limit. The pins are static, so a tie net's wire
# may take most of its load.
estimate_parasitics -placement
share_ties $tie_fanout 0.9

foreach name $reset_nets {
  unset_dont_touch [get_nets $name]
}

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that the chip sees one
# known load at each input and one known driver at each output.
buffer_ports

# Timing repair after the tree once took a port's buffer away and left the
# port driving registers, so every signal port's net is held from here on.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set held_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} {
    continue
  }
  set_dont_touch [get_nets [[$bterm getNet] getName]]
  incr held_ports
}
puts "ports: $held_ports port nets held"

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design

# SRAM PIN REGISTER INPUTS
# The registers on the SRAM pins stand at the SRAM edges, away from the logic
# that feeds them, and the Liberty limit of 2.5 ns lets a small gate drive the
# whole way: the bank address mux ends in a nand3_1, the kit's only size of
# it, which reached its register at 1.16 ns. A driver that reaches one of
# these registers slower than 1 ns at the slow corner gets a buffer beside it.
estimate_parasitics -placement
set pin_register_buffers 0
set seen {}
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach register [launch_registers [$block findInst [get_full_name $sram]]] {
    set data [get_pins [$register getName]/D]
    if {[dict exists $seen $register] || [get_property $data slew_max] <= 1.0} {
      continue
    }
    dict set seen $register 1
    set driver [net_driver [[$register findITerm D] getNet]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[[$register findITerm D] getNet] getName]] \
      -location [lmap value [[$driver getInst] getLocation] {ord::dbu_to_microns $value}] -buffer_name pin_register_buffer
    incr pin_register_buffers
  }
}
puts "SRAM pin registers: $pin_register_buffers slow inputs buffered"

# Each reset tree is the net and every buffer net below it.
set held 0
set nets $reset_nets
while {[llength $nets]} {
  set nets [lassign $nets name]
  set_dont_touch [get_nets $name]
  incr held
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend nets [[[$inst findITerm X] getNet] getName]
    }
  }
}
puts "reset trees: $held nets kept"
foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}
detailed_placement
global_connect
check_placement -verbose
check_constraints $out/check_setup.rpt
check_supplies

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $out/timing.rpt
report_wns -digits 3 >> $out/timing.rpt
report_tns -digits 3 >> $out/timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 >> $out/timing.rpt

# SRAM PATHS
# The SRAMs and their pins are found by their masters, whatever the wrapper
# hierarchy is called.
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set banks [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]
set sram_outputs [lmap pin [get_pins -of_objects $srams] {expr {[regexp {/A_DOUT\[} [get_full_name $pin]] ? $pin : [continue]}}]
set bank_address [lmap pin [get_pins -of_objects $banks] {expr {[regexp {/A_ADDR\[} [get_full_name $pin]] ? $pin : [continue]}}]
report_checks -path_delay max -through $sram_outputs -group_path_count 20 -digits 3 > $out/sram_read.rpt
report_checks -path_delay max -through $bank_address -group_path_count 16 -digits 3 > $out/bank_address.rpt

# Bank address registers behind the buffers that placement added, with the
# fanout of each, and the paths into them with the fanout along each path.
proc register_behind {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set master [get_lib_cells -of_objects $cell]
    if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
      return $cell
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  error "no register behind [get_full_name $pin]"
}

set address_registers {}
set file [open $out/bank_address_fanout.rpt w]
foreach pin [lsort -command {apply {{a b} {string compare -nocase [get_full_name $a] [get_full_name $b]}}} $bank_address] {
  set register [register_behind $pin]
  lappend address_registers $register
  set output [get_pins -of_objects $register -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  puts $file [format "%-40s %-44s fanout %d" [get_full_name $pin] [get_full_name $register] [llength $loads]]
}
close $file
report_checks -path_delay max -to $address_registers -group_path_count 16 -fields {fanout cap slew} -digits 3 >> $out/bank_address.rpt

report_design_area
report_cell_counts $out/cells.rpt

# RESULTS
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
