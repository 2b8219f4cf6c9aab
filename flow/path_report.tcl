# ONE CORNER
# A routed design is timed on its extracted wires behind the tree. A placed
# one is loaded as its stage loads it and timed on the placement's estimates
# with ideal clocks, so that the SRAMs' early clocks are not yet counted.
set corner $::env(CORNER)
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$routed} {
  set kind [string toupper $corner]
  foreach lib [list $::env(STD_LIB_$kind) {*}$::env(SRAM_LIBS_$kind)] {
    read_liberty $lib
  }
  read_db $::env(INPUT_DB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
} else {
  set ::env(CORNERS) $corner
  source [file join [file dirname [file normalize [info script]]] load.tcl]
  estimate_parasitics -placement
}

# CLASSES
# Each class is a pair of from and to lists; an empty list leaves that side
# open. SRAMs are found by their masters, registers are the other
# edge-triggered cells.
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set sram_names [lmap cell $srams {get_full_name $cell}]
set flops {}
foreach cell [all_registers -edge_triggered] {
  if {[get_full_name $cell] ni $sram_names && ![get_property $cell is_clock_gate]} {
    lappend flops $cell
  }
}
set flop_data [get_pins -of_objects $flops -filter "direction == input && name != CLK && name != RESET_B"]
set flop_resets [get_pins -of_objects $flops -filter "name == RESET_B"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != A_CLK"]
set bank_addresses [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] -filter "name =~ A_ADDR*"]
set address_registers [get_fanin -to $bank_addresses -startpoints_only -only_cells]
set address_register_data [get_pins -of_objects $address_registers -filter "direction == input && name != CLK && name != RESET_B"]

proc data_pins {patterns} {
  global flops
  set cells {}
  foreach cell $flops {
    foreach pattern $patterns {
      if {[string match $pattern [get_full_name $cell]]} {
        lappend cells $cell
        break
      }
    }
  }
  if {![llength $cells]} {
    error "no register matches $patterns"
  }
  get_pins -of_objects $cells -filter "direction == input && name != CLK && name != RESET_B"
}

set classes [list \
  "register to register" [list $flops $flop_data] \
  "sequencer context" [list {} [data_pins {u_seq.context_*}]] \
  "slice accumulate" [list {} [data_pins {u_sad.g_position*.sum*}]] \
  "best of eight" [list {} [data_pins {u_sad.pair_* u_sad.result_sad* u_sad.result_index*}]] \
  "decision cost add" [list {} [data_pins {u_decision.cost* u_decision.total*}]] \
  "SRAM read" [list $srams $flop_data] \
  "SRAM inputs" [list {} $sram_inputs] \
  "bank address registers" [list {} $address_register_data] \
  "fabric inputs" [list [get_ports {fab_arready fab_rvalid fab_rdata[*] fab_rresp[*] fab_rlast}] {}] \
  "fabric outputs" [list {} [get_ports {fab_arvalid fab_araddr[*] fab_arlen[*] fab_rready}]] \
  "capture inputs" [list [get_ports {cap_tvalid cap_tdata[*] cap_tlast cap_tuser}] {}] \
  "capture output" [list {} [get_ports cap_tready]] \
  "record input" [list [get_ports rec_tready] {}] \
  "record outputs" [list {} [get_ports {rec_tvalid rec_tdata[*] rec_tlast}]] \
  "ring inputs" [list [get_ports {ring_in_valid ring_in_sop ring_in_data[*]}] {}] \
  "ring outputs" [list {} [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]] \
  "reset ports" [list [get_ports {core_rst_n ring_rst_n}] {}] \
  "register resets" [list {} $flop_resets] \
]

# WORST PATH OF EACH CLASS
proc worst {from to delay} {
  set arguments [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $from]} {
    lappend arguments -from $from
  }
  if {[llength $to]} {
    lappend arguments -to $to
  }
  set paths [find_timing_paths {*}$arguments]
  if {![llength $paths]} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set file [open $::env(REPORT) w]
puts $file "corner $corner, constraints $::env(SDC), parasitics [expr {$routed ? [file tail $::env(SPEF)] : "estimated from placement"}]"
puts $file ""
puts $file [format "%-24s %9s %9s  %s" class setup hold "worst setup path (start -> end); worst hold endpoint"]
set missing {}
foreach {name pair} $classes {
  lassign $pair from to
  lassign [worst $from $to max] setup setup_start setup_end
  lassign [worst $from $to min] hold hold_start hold_end
  if {$setup eq "" && $hold eq ""} {
    lappend missing $name
  }
  puts $file [format "%-24s %9s %9s  %s -> %s; %s" $name $setup $hold $setup_start $setup_end $hold_end]
}

# BANK ADDRESS FANOUT
# The full worst path into the bank address registers shows each net's fanout.
puts $file ""
puts $file "bank address registers: [llength $address_registers] cells drive [llength $bank_addresses] bank address pins"
close $file
set arguments [list -path_delay max -to $address_register_data -fields {fanout cap slew} -digits 3]
with_output_to_variable text [list report_checks {*}$arguments]
set file [open $::env(REPORT) a]
puts $file $text
close $file

if {[llength $missing]} {
  puts "path classes with no path: [join $missing {, }]"
  exit 1
}
