set scripts [file dirname [file normalize [info script]]]
set out $::env(STAGE_DIR)
source $scripts/rules.tcl
source $scripts/scan.tcl
source $scripts/checks.tcl
source $scripts/pin_registers.tcl
set_thread_count $::env(THREADS)

# KIT AND NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_liberty $::env(STD_LIB_SLOW)
foreach lib $::env(SRAM_LIBS_SLOW) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
source $::env(RC_FILE)
check_constraints $out/check_setup.rpt

# OUTLINE
source $::env(PLAN_TCL)
initialize_floorplan -die_area $plan_die -core_area $plan_core -site CoreSite

# TRACKS
# Every routing layer gets tracks in both directions on the cells' grid: the
# vertical layers' pitch across and the horizontal layers' pitch up.
set tech [ord::get_db_tech]
set pitch_x [[$tech findLayer Metal2] getPitch]
set pitch_y [[$tech findLayer Metal1] getPitch]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $name -x_offset 0 -x_pitch [ord::dbu_to_microns $pitch_x] -y_offset 0 -y_pitch [ord::dbu_to_microns $pitch_y]
}
set topmetal1 [$tech findLayer TopMetal1]
make_tracks TopMetal1 -x_offset [ord::dbu_to_microns [$topmetal1 getOffset]] -x_pitch [ord::dbu_to_microns [$topmetal1 getPitch]] \
  -y_offset [ord::dbu_to_microns [$topmetal1 getOffset]] -y_pitch [ord::dbu_to_microns [$topmetal1 getPitch]]

# MACROS
# Each SRAM is found by its master and by the wrapper instance in its path.
set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach item $plan_macros {
  lassign $item key master x y orient
  set found [lmap inst $srams {
    expr {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${key}(\[./\]|$)" [$inst getName]] ? $inst : [continue]}
  }]
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $key"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
check_macros

# KEEP-OUTS
# Rows stop one halo short of each SRAM, so no rail runs over one, and a hard
# blockage covers the halo. Where an SRAM stands less than three halos from
# a core edge, the blockage reaches that edge and leaves a routing channel.
# The clock corridor gets a soft blockage, which keeps logic out but lets the
# tree's buffers in.
cut_rows -halo_width_x $plan_halo -halo_width_y $plan_halo
set halo [ord::microns_to_dbu $plan_halo]
set core [$block getCoreArea]
foreach inst $srams {
  set box [$inst getBBox]
  set x1 [expr {max([$core xMin], [$box xMin] - $halo)}]
  set y1 [expr {max([$core yMin], [$box yMin] - $halo)}]
  set x2 [expr {min([$core xMax], [$box xMax] + $halo)}]
  set y2 [expr {min([$core yMax], [$box yMax] + $halo)}]
  if {[$box xMin] - [$core xMin] < 3 * $halo} {
    set x1 [$core xMin]
  }
  if {[$box yMin] - [$core yMin] < 3 * $halo} {
    set y1 [$core yMin]
  }
  if {[$core xMax] - [$box xMax] < 3 * $halo} {
    set x2 [$core xMax]
  }
  if {[$core yMax] - [$box yMax] < 3 * $halo} {
    set y2 [$core yMax]
  }
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
lassign [lmap value $plan_corridor {ord::microns_to_dbu $value}] x1 y1 x2 y2
[odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft

# PINS
# A layout that must fit an earlier one's place in the chip takes each pin
# from that layout's table, since the pin placer orders pins by the netlist's
# connections. A plan for another outline writes its own table, moved from
# an earlier layout's.
set pin_table [expr {[info exists plan_pin_table] ? $plan_pin_table : ""}]
if {[info exists ::env(PIN_POSITIONS)] && $::env(PIN_POSITIONS) ne ""} {
  set pin_table $::env(PIN_POSITIONS)
}
if {$pin_table ne ""} {
  set file [open $pin_table]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  }
  close $file
} else {
  foreach region $plan_pins {
    lassign $region edge from to patterns
    set names [lsort -unique [lmap port [get_ports $patterns] {get_full_name $port}]]
    if {![llength $names]} {
      error "no port matches $patterns"
    }
    set_io_pin_constraint -pin_names $names -region $edge:$from-$to
  }
  place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# SCAN
puts "scan: [scan_swap] flip-flops replaced by scan flip-flops"

# SRAM PIN REGISTERS
set free_pin_registers [expr {[info exists ::env(FREE_PIN_REGISTERS)] ? $::env(FREE_PIN_REGISTERS) : {}}]
puts "pins: [place_pin_registers $plan_halo $free_pin_registers] SRAM registers placed at their pins"

# RESET SYNCHRONIZERS
puts "pins: [place_reset_synchronizers] reset synchronizer cells placed at their pins"

# SPARE ISLANDS
# A plan that designs spares in gives their centres; the islands are fixed
# before global placement, round the registers already fixed.
if {[info exists plan_spare_centres]} {
  source $scripts/spares.tcl
  lassign $plan_spare_ties tie_low tie_high tie_fanout
  lassign [place_spare_islands $plan_spare_centres $plan_spare_mix $tie_low $tie_high $tie_fanout core_clk $out/spare_map.txt] \
    islands cells
  puts "spares: $islands islands, $cells cells with their ties, fixed"
}

# RULES
puts "rules: padding on [llength [apply_cell_padding]] masters"
puts "rules: [block_reserved_tracks] reserved tracks blocked"
puts "rules: clock rule [create_clock_rule] created"

# CLOCK PINS
# Each clock port moves onto the clock rule's layers, so that its trunk
# leaves the pin at double width: Metal4 on the south and north edges,
# Metal5 on the west and east, on the middle track between two reserved ones.
set metal5_pitch [[[ord::get_db_tech] findLayer Metal5] getPitch]
set reserved [reserved_track_positions]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set die [$block getDieArea]
    if {$y == [$die yMin] || $y == [$die yMax] || [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
      place_pin -pin_name $name -layer Metal4 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -force_to_die_boundary
    } else {
      set track [lindex [lsort -integer -index 1 [lmap position $reserved {
        list [expr {$position + 2 * $metal5_pitch}] [expr {abs($position + 2 * $metal5_pitch - $y)}]
      }]] 0 0]
      place_pin -pin_name $name -layer Metal5 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $track]] \
        -force_to_die_boundary
    }
  }
}

# POWER GRID
source $scripts/pdn.tcl
check_supplies

# RESULTS
report_design_area
write_db $out/floorplan.odb
write_def $out/floorplan.def
write_verilog $out/floorplan.v
