# SETTINGS FROM MAKE
set top $::env(TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# Scan flip-flops come in by swap after the floorplan, and the only clock gate
# is the one that clock_gate instantiates. Pads, latches, three-state drivers,
# delay cells and cells without logic must never be chosen.
read_liberty -dont_use {
  sg13g2_IOPad* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_ebufn* sg13g2_einvn*
  sg13g2_sighold sg13g2_antennanp sg13g2_decap* sg13g2_fill*
} $::env(STD_LIB_SLOW)
foreach lib $::env(SRAM_LIBS_SLOW) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(STD_LEF) {*}$::env(SRAM_LEFS)

# REGISTERS
# Registers keep their names and are never joined or dropped as constant, so
# that each RTL register pairs with one flip-flop in the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# DESIGN
foreach dir $::env(RTL_INCLUDES) {
  read_rtl -include $dir
}
read_rtl -top $top {*}$::env(RTL_FILES)
link_design
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $::env(SDC)

# An always-enabled clock gate would be dissolved without this.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# BUILD
synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat $out/$top.v
