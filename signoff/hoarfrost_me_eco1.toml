include = ["signoff/hoarfrost_me_eco1.limits.toml", "signoff/hoarfrost_me.power.toml"]
design = "build/eco1/design.json"
patience = 3

# The ECO's build folder and its start, release 1.1's final database.
[vars]
flow = "build/eco1"
start = "build/flow"

[files]
synth = "$flow/synth/hoarfrost_me.v"
def = "$flow/final/final.def"
gds = "$flow/final/hoarfrost_me.gds"

# FROZEN LAYOUT
[frozen]
start = "$start/final/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "eco1 adds the frame-end decision counts and the new ID; the cells below are the old record and read-back logic of the changed register inputs, which the netlist delta leaves without loads and removes (build/eco1/delta/delta.rpt)"
except = [
  "_28090_", "_29359_", "_29362_", "_29365_", "_29373_", "_29376_",
  "_29379_", "_29382_", "_29385_", "_29388_", "_29395_", "_29399_",
  "_29404_", "_29408_", "_29412_", "_29415_", "_29419_", "_29423_",
  "_29427_", "_29430_", "_29435_", "_29439_", "_29442_", "_29446_",
  "_29451_", "_29455_", "_29460_", "_29465_", "_29469_", "_29470_",
  "_29471_", "_29472_", "_29558_", "_29712_", "_29714_", "_29715_",
  "_29716_", "_29717_", "_29718_", "_29719_", "_29720_", "_29723_",
  "_29724_", "_29727_", "_29728_"
]

# TARGETS OF THE ECO
# The plan's estimate is 380 added cells, from the netlist delta and the
# repairs that follow it.
[[goal]]
figure = "cells_added"
max = 760

[[goal]]
figure = "cells_moved"
max = 0

# two percent of the start's 35,670 nets
[[goal]]
figure = "nets_rerouted"
max = 713

# FAULTS
[[fault]]
patch = "eco/faults/intra_as_unchanged.patch"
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

