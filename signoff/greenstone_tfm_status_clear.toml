include = ["signoff/greenstone_tfm.limits.toml", "signoff/greenstone_tfm.settings.toml"]
name = "greenstone_tfm-status_clear"
design = "designs/greenstone_tfm_status_clear.json"

# the patched RTL synthesized, and the ECO's layout
[files]
synth = "build/status_clear/synth/greenstone_tfm.v"
def = "build/status_clear/final/greenstone_tfm.def"
gds = "build/status_clear/final/greenstone_tfm.gds"

[frozen]
start = "build/greenstone_tfm/final/greenstone_tfm.def"
keep = ["placement", "base_layers", "pins", "outline"]
reason = "a metal-only ECO on the routed top of release 1.1: spare cells take the patch, and every cell, fill included, keeps its place and size"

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
