include = ["signoff/hoarfrost_me_portrait_eco3.limits.toml", "signoff/hoarfrost_me_portrait_eco3.power.toml"]
design = "build/portrait_eco3/design.json"
patience = 3

# The ECO's build folder and its start, the portrait derivative's final
# database.
[vars]
flow = "build/portrait_eco3"
start = "build/portrait"

[files]
synth = "$flow/synth/hoarfrost_me.v"
def = "$flow/final/final.def"
gds = "$flow/final/hoarfrost_me.gds"

# FROZEN LAYOUT
# A metal-only change: the base layers and the plan's kept masks, Via4,
# Metal5 and above, stay as the portrait derivative has them.
[frozen]
start = "$start/final/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# TARGETS OF THE ECO
# Rerouted nets at most twice the plan's estimate of 90, and power on the workload
# at typical within 1% of the portrait derivative's 51.42 mW.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 180

[[goal]]
figure = "power_mw"
max = 51.9

# FAULTS
[[fault]]
patch = "eco/faults/record_held_without_valid.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/eco3_snapshot_answer_after_core_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/eco3_status_request_through_ring_reset.patch"
fails = "bench"

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched by location after the first placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset pin is asserted at any time and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.first_stage", "u_ring_reset.second_stage"]
modes = ["func"]
reason = "the ring reset pin is asserted at any time and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
to = ["u_core_running_reset.first_stage", "u_core_running_reset.second_stage"]
modes = ["func"]
reason = "the core reset as the ring sees it is a two-stage reset synchronizer in the ring domain, asserted by either reset at once and released two ring clock edges after both have ended"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.second_stage"]
to = ["u_ring.u_ring_running_sync.first_stage"]
modes = ["func"]
reason = "the ring reset state is passed to the core domain through a sync_bit, so a ring reset alone is seen by the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.shape_acknowledge_core", "u_ring.shape_request_ring", "u_ring.snapshot_acknowledge_ring", "u_ring.snapshot_request_core", "u_ring.status_acknowledge_ring", "u_ring.status_request_core"]
reason = "request and acknowledge levels of the four-phase handshakes for the snapshot, the cursor shape writes and the status; the snapshot and status requests enter their synchronizers gated by the core as the ring sees it"
gated_by = ["u_core_running_reset.second_stage"]

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.shape_idle_core"]
reason = "level that tells the ring the core side of the shape handshake holds no write, so the ring counts a write as pending until it is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_holding"]
to = ["u_input.next_config"]
reason = "ring-side holding registers loaded on the snapshot request and held until the core has taken them after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shape_holding"]
to = ["u_ring.shape_copy"]
reason = "ring-side holding register of a cursor shape write, copied into a core register when the core first sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_holding"]
to = ["u_ring.status_copy"]
reason = "core-side holding register of the status, taken by the ring domain after the synchronized request"

# The mapping keeps the spare flops' names: spare_055_flop is bit 23's
# holding register (u_ring.record_held_holding in the RTL) and spare_058_flop
# its ring copy (u_ring.record_held_copy).
[[crossing]]
scheme = "qualified"
from = ["spare_055_flop"]
to = ["spare_058_flop"]
reason = "core-side holding register of STATUS bit 23, loaded with the status holding register and taken by the ring domain on the same synchronized request"

