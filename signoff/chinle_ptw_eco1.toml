include = ["signoff/chinle_ptw.limits.toml", "signoff/chinle_ptw.common.toml", "signoff/chinle_ptw.sources.toml"]
name = "chinle_ptw_eco1"
design = "eco/design_eco1.json"
patience = 3

# patched copy (make eco1_src eco1_synth) and ECO layout (make eco1 eco1_gds)
[files]
synth = "build/eco1/synth/chinle_ptw.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

# release 1.4 base layout, run 16
[frozen]
start = "build/pnr/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "ECO 1 binds spare cells of the release 1.4 base layout (run 16) and changes only its metal and via layers, so the block keeps its ports, pins, pin order, outline and clock tree, and every cell, fill included, keeps its master and place"

# acknowledge into clk_walk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.cfg_ack"]
reason = "cfg_ack enters clk_walk through the two-flop ptw_sync u_cfg_bridge.u_cfg_ack_sync of the patched RTL, whose stages are bound to the two clk_walk spare flops of one spare group and keep the spare names"

# released faults, planted in rtl/ and carried into the copy
[[fault]]
patch = "tests/faults/extra_select_register.patch"
build = "make eco1_src"
fails = "bench"

[[fault]]
patch = "tests/faults/late_wake.patch"
build = "make eco1_src"
fails = "bench"

# the fix taken out of the copy
[[fault]]
name = "eco1_reverted_bridge"
build = "make eco1_src ECO1_EXTRA_PATCH=tests/faults/eco1_reverted_bridge.patch"
fails = "bench"

# a metal-only ECO, hold cells included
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

# timing after the ECO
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

# hand-off views of release 1.3, committed for chip integration (make eco1_update_views)
[[rebuilt]]
committed = "views/chinle_ptw.lef"
built = "build/eco1/handoff/chinle_ptw.lef"

[[rebuilt]]
committed = "views/chinle_ptw_ss_early.lib"
built = "build/eco1/handoff/chinle_ptw_ss_early.lib"

[[rebuilt]]
committed = "views/chinle_ptw_ss_late.lib"
built = "build/eco1/handoff/chinle_ptw_ss_late.lib"

[[rebuilt]]
committed = "views/chinle_ptw_tt_early.lib"
built = "build/eco1/handoff/chinle_ptw_tt_early.lib"

[[rebuilt]]
committed = "views/chinle_ptw_tt_late.lib"
built = "build/eco1/handoff/chinle_ptw_tt_late.lib"

[[rebuilt]]
committed = "views/chinle_ptw_ff_early.lib"
built = "build/eco1/handoff/chinle_ptw_ff_early.lib"

[[rebuilt]]
committed = "views/chinle_ptw_ff_late.lib"
built = "build/eco1/handoff/chinle_ptw_ff_late.lib"

[[rebuilt]]
committed = "views/chinle_ptw.pins"
built = "build/eco1/handoff/chinle_ptw.pins"
