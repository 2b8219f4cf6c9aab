# Steps that the layout scripts in flow/ call by these names, where laypnr
# needs commands or options of its own beyond OpenROAD's.

# Merge the remaining tie cells up to a fanout, with the share of a shared
# tie net's capacitance that its wire may take.
proc share_ties {fanout {wire_share 0.5}} {
  share_tie_cells sg13g2_tiehi/L_HI -max_fanout $fanout -max_wire_share $wire_share
  share_tie_cells sg13g2_tielo/L_LO -max_fanout $fanout -max_wire_share $wire_share
}

# Build the clock trees. The skew bound keeps the builder from spending skew
# on data paths, and no level gets laypnr's own rule: the flow assigns its
# clock rule afterwards.
proc build_clock_trees {cluster_size max_diameter max_skew} {
  clock_tree_synthesis -sink_clustering_size $cluster_size -sink_clustering_max_diameter $max_diameter \
    -apply_ndr none -max_skew $max_skew
}

# Keep a net on a range of layers, FIRST-LAST, in both routers.
proc keep_net_on_layers {net layers} {
  set_net_routing -layers $layers [get_nets $net]
}

# Detailed route without laypnr's own antenna cure, which moves wires to
# lower layers, clock trunks included.
proc route_in_detail {drc_report} {
  detailed_route -skip_antennas -output_drc $drc_report -verbose 1
}

# Repair setup and hold on extracted wires, rerouting and extracting again,
# with a hold margin.
proc repair_routed {hold_margin rules drc_report} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -route_args [list -skip_antennas -output_drc $drc_report]
}

# Nets that the routers could not keep on their layers.
proc report_layer_misses {report} {
  report_net_routing -violators > $report
}
