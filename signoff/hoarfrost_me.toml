include = ["signoff/hoarfrost_me.limits.toml", "signoff/hoarfrost_me.power.toml"]
design = "build/handshake_reset/design.json"
patience = 3

# The flow's build folder, which a trial build may change with -D.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/hoarfrost_me.v"
def = "$flow/final/final.def"
gds = "$flow/final/hoarfrost_me.gds"

# FAULTS
[[fault]]
patch = "eco/faults/snapshot_answer_after_core_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/status_request_through_ring_reset.patch"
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

