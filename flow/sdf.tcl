# SDF OF A ROUTED NETLIST
# Cell and wire delays at one corner from the layout's parasitics, for the
# timed netlist run of the snapshot load (tests/netlist/snapshot_hold_timed.sh).
# NETLIST, SPEF, SDF, LIBS (the corner's cell and SRAM libraries) and TOP come
# from the environment.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
write_sdf -digits 4 $::env(SDF)
