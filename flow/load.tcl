# TOOL STEPS
source $::env(LAYOUT_HOOKS)

# LIBRARIES
# Stages up to placement time the slow corner alone. From the clock tree on,
# CORNERS names the slow and fast corners, and repairs see both.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set kind [string toupper $corner]
  foreach lib [list $::env(STD_LIB_$kind) {*}$::env(SRAM_LIBS_$kind)] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# DATABASE OF THE LAST STAGE
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $::env(RC_FILE)

# VIA RESISTANCE
# The platform's RC script sets every cut layer from Via1 up to a tenth of
# the technology LEF's resistance, and extraction reads the layers' figures.
# Sign-off extracts with the LEF's (20 ohm a cut from Via1 to Via4), and on
# release 1.0's layout clock nets read up to seven times the resistance there,
# so the LEF's figures are put back.
set file [open $::env(TECH_LEF)]
set layer ""
set cut 0
foreach line [split [read $file] \n] {
  set line [regsub {#.*$} $line ""]
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [[ord::get_db_tech] findLayer $name]
    set cut 0
  } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && $layer ne "" && $layer ne "NULL" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> resistance]} {
    $layer setResistance $resistance
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
  }
}
close $file

# With the slow and fast corners loaded, their wire estimates take the kit's
# capacitance scaled as sign-off's max and min RC corners scale the
# extraction, so that hold is repaired against the fast corner's lighter wires.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
if {[llength $corners] > 1} {
  set file [open $::env(RC_FILE)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(set_layer_rc -layer \S+|set_wire_rc -\w+) -resistance (\S+) -capacitance (\S+)} $line -> command resistance capacitance]} {
      foreach corner $corners {
        {*}$command -corner $corner -resistance $resistance -capacitance [expr {$capacitance * [dict get $capacitance_scale $corner]}]
      }
    }
  }
  close $file
}

# CELLS
# Pads, latches, three-state drivers and the clock gates never serve as new
# cells. Delay cells stay free for hold repair.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_sdfbbp_1}

# ROUTING LAYERS
# Signals use Metal2 to Metal5, and tree nets that reach no register keep to
# the clock rule's layers. Metal2 and Metal3 lose most capacity to pin access
# in the dense rows. Placement reads the same capacities for its room.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
