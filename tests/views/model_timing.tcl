# ONE CORNER, FLAT OR THROUGH THE MODEL
set session $::env(SESSION)
set corner $::env(CORNER)
set kind [string toupper $corner]
set_thread_count $::env(THREADS)

if {$session eq "flat"} {
  foreach lib [list $::env(STD_LIB_$kind) {*}$::env(SRAM_LIBS_$kind)] {
    read_liberty $lib
  }
  read_db $::env(INPUT_DB)
  read_spef $::env(SPEF)
} elseif {$session eq "wrapper"} {
  read_liberty $::env(STD_LIB_$kind)
  read_liberty $::env(MODEL_LIB)
  read_lef $::env(TECH_LEF)
  read_lef $::env(BLOCK_LEF)
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_TOP)
} else {
  error "SESSION is $session, not flat or wrapper"
}
read_sdc $::env(VIEW_SDC)

set ns 1e9
set out [open $::env(OUTPUT) w]
puts $out "session $session corner $corner sdc [file tail $::env(VIEW_SDC)]"

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc worst {args} {
  set found {}
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {![llength $found] || [$end slack] < [lindex $found 0]} {
      set found [list [$end slack] [$end check_crpr] [$end data_arrival_time]]
    }
  }
  return $found
}

set count 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    puts $out "clock $name"
    continue
  }
  foreach side {max min} {
    set found [expr {$direction eq "input" ? [worst -from $port -path_delay $side] : [worst -to $port -path_delay $side]}]
    if {[llength $found]} {
      lassign $found slack crpr arrival
      puts $out [format "port %s %s %s %.6f %.6f %.6f" $name $direction $side [expr {$slack * $ns}] [expr {$crpr * $ns}] [expr {$arrival * $ns}]]
    } else {
      puts $out "port $name $direction $side none"
    }
  }
  incr count
}

# The rise arrival at a pin as "early late" in ns, or nothing.
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

if {$session eq "flat"} {
  set in [open $::env(VIEW_SDC)]
  set text [read $in]
  close $in
  foreach {- clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $pin $clock
  }
  if {[info exists references]} {
    dict for {pin clock} $references {
      set times [arrival [get_pins $pin] $clock]
      if {![llength $times]} {
        error "no $clock arrival at the reference pin $pin"
      }
      puts $out "reference $clock $pin [join $times]"
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
      set times [arrival $pin $name]
      if {[llength $times]} {
        lappend early [lindex $times 0]
        lappend late [lindex $times 1]
      }
    }
    if {[llength $early]} {
      puts $out [format "insertion %s %d %.6f %.6f" $name [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }
} else {
  foreach name $clock_ports {
    foreach pin [get_pins -of_objects [get_nets $name]] {
      puts $out [format "clock_pin_slew %s %.6f" $name [get_property $pin slew_max]]
    }
  }
}
close $out
puts "model timing: $session $corner, $count ports written to $::env(OUTPUT)"
if {!$count} {
  error "no port timed"
}
