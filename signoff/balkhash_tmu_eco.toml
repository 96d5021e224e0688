# ============================================================================
# balkhash_tmu_eco.toml : sign-off of release 1.2's metal-only change
# ============================================================================
# Run from the patched copy, whose RTL, model and tests carry the change.

include = ["signoff/balkhash_tmu.limits.toml", "signoff/balkhash_tmu.common.toml"]
name    = "balkhash_tmu-eco"
design  = "design.json"

# The patched RTL synthesized again, and the base's routed layout with the
# change wired through spare cells
[files]
synth = "build/eco_synth/1_synth.v"
def   = "build/flow/14_spare_eco.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# Every cell keeps its master and place and the clock tree its cells and
# sinks. Sign-off holds the layers that [frozen] names, so the list holds the
# layers above Metal5, and Metal1 to Metal5 with their vias may change.
[frozen]
start  = "build/flow/13a_func_hold.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 is a metal-only change on the base's routed layout"

# ----------------------------------------------------------------------------
# Goals of release 1.2
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "setup_slack_ns"
min    = 0.100

[[goal]]
figure = "hold_slack_ns"
min    = 0.017

# Release 1.1's 33.18 mW with room for the spare flops and the change
[[goal]]
figure = "power_mw"
max    = 33.6

# Release 1.1's latency, held exactly
[[goal]]
figure = "bench_max_latency_cycles"
min    = 14
max    = 14
