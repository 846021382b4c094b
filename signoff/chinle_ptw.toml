include = ["signoff/chinle_ptw.limits.toml", "signoff/chinle_ptw.common.toml", "signoff/chinle_ptw.sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/chinle_ptw.v"
odb = "build/pnr/6_final.odb"
gds = "build/pnr/6_final.gds"

# the two faults the bench must catch
[[fault]]
patch = "tests/faults/extra_select_register.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/late_wake.patch"
fails = "bench"

# die outline at RTL freeze
[[goal]]
figure = "die_width_um"
max = 331.344

[[goal]]
figure = "die_height_um"
max = 113.130

# setup at SS on the extracted base, so that a metal-only ECO, which can
# neither resize nor swap a base cell, starts with margin
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.004
