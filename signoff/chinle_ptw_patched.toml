include = ["signoff/chinle_ptw.limits.toml", "signoff/chinle_ptw.common.toml", "signoff/chinle_ptw.sources.toml"]
name = "chinle_ptw_patched"
design = "eco/design_patched.json"
patience = 3

# patched copy (make patched_src patched_synth) and its layout (make patched_gds)
[files]
synth = "build/patched/synth/chinle_ptw.v"
odb = "build/patched/pnr/6_final.odb"
gds = "build/patched/pnr/6_final.gds"

# base layout in the same floorplan
[frozen]
start = "build/pnr/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the patched RTL is laid out by the base flow in the base's frozen floorplan, so the block keeps the base's ports, pins, pin order and outline, and the chip keeps its abstract"

# acknowledge into clk_walk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.cfg_ack"]
reason = "cfg_ack enters clk_walk through the two-flop ptw_sync u_cfg_bridge.u_cfg_ack_sync of the patched RTL"

# released faults, planted in rtl/ and carried into the copy
[[fault]]
patch = "tests/faults/extra_select_register.patch"
build = "make patched_src"
fails = "bench"

[[fault]]
patch = "tests/faults/late_wake.patch"
build = "make patched_src"
fails = "bench"

# the fixes taken out of the copy
[[fault]]
name = "reverted_bridge"
build = "make patched_src EXTRA_PATCH=tests/faults/reverted_bridge.patch"
fails = "bench"

[[fault]]
name = "reverted_probe_wait"
build = "make patched_src EXTRA_PATCH=tests/faults/reverted_probe_wait.patch"
fails = "bench"

# timing of the layout
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.004

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# die outline at RTL freeze
[[goal]]
figure = "die_width_um"
max = 331.344

[[goal]]
figure = "die_height_um"
max = 113.130

# hand-off views of the patched layout, committed for chip integration (make patched_update_views)
[[rebuilt]]
committed = "views/chinle_ptw.lef"
built = "build/patched/handoff/chinle_ptw.lef"

[[rebuilt]]
committed = "views/chinle_ptw_ss_early.lib"
built = "build/patched/handoff/chinle_ptw_ss_early.lib"

[[rebuilt]]
committed = "views/chinle_ptw_ss_late.lib"
built = "build/patched/handoff/chinle_ptw_ss_late.lib"

[[rebuilt]]
committed = "views/chinle_ptw_tt_early.lib"
built = "build/patched/handoff/chinle_ptw_tt_early.lib"

[[rebuilt]]
committed = "views/chinle_ptw_tt_late.lib"
built = "build/patched/handoff/chinle_ptw_tt_late.lib"

[[rebuilt]]
committed = "views/chinle_ptw_ff_early.lib"
built = "build/patched/handoff/chinle_ptw_ff_early.lib"

[[rebuilt]]
committed = "views/chinle_ptw_ff_late.lib"
built = "build/patched/handoff/chinle_ptw_ff_late.lib"

[[rebuilt]]
committed = "views/chinle_ptw.pins"
built = "build/patched/handoff/chinle_ptw.pins"
