# ONE MODE
# Both corners' parasitics are loaded so that the port budgets take the same
# reference register as the layout stages and sign-off.
set out $::env(OUTPUT)
set_thread_count $::env(THREADS)

define_corners slow fast
foreach corner {slow fast} {
  set kind [string toupper $corner]
  foreach lib [list $::env(STD_LIB_$kind) {*}$::env(SRAM_LIBS_$kind)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT_DB)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# The writer folds derates that are equal across delay kinds into one line
# without a kind, which reads back as a derate on checks too. The derates are
# therefore kept as the mode gives them, with their values.
set ::mode_derates {}
rename set_timing_derate ::mode_sdc_set_timing_derate
proc set_timing_derate {args} {
  lappend ::mode_derates [concat set_timing_derate $args]
  uplevel 1 [list ::mode_sdc_set_timing_derate {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
rename set_timing_derate {}
rename ::mode_sdc_set_timing_derate set_timing_derate

write_sdc -no_timestamp -digits 6 $out.written

# The written lines, less the writer's derates, with the mode's own derates,
# and the driving cells free of the library of one corner.
set in [open $out.written]
set text [read $in]
close $in
set lines {}
set derates_placed 0
foreach line [split $text "\n"] {
  if {[string match "set_timing_derate *" $line]} {
    if {!$derates_placed} {
      lappend lines {*}$::mode_derates
      set derates_placed 1
    }
    continue
  }
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  lappend lines $line
}
if {[llength $::mode_derates] && !$derates_placed} {
  error "the written constraints have no derate, the mode has [llength $::mode_derates]"
}
foreach forbidden {source proc {$::env} {::env(} at_mean_arrival mean_clock_arrival clock_arrival} {
  foreach line $lines {
    if {[string first $forbidden $line] >= 0 && ![string match "#*" $line]} {
      error "the written constraints still hold '$forbidden': $line"
    }
  }
}
set file [open $out w]
puts $file "# Constraints of mode [file rootname [file tail $::env(MODE_SDC)]] for $::env(TOP), written from the final database."
puts -nonewline $file [join $lines "\n"]
close $file
file delete $out.written
puts "mode constraints: $out, [llength $lines] lines, [llength $::mode_derates] derates"
