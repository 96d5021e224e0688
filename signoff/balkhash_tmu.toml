# ============================================================================
# balkhash_tmu.toml : sign-off configuration of the three-way block
# ============================================================================

include = ["signoff/balkhash_tmu.limits.toml", "signoff/balkhash_tmu.common.toml", "signoff/balkhash_tmu.power.toml"]
design  = "design.json"

# The routed block with its spare cells, after the last repair stage, and its
# merged GDS
[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/13a_func_hold.def"
gds   = "build/flow/final.gds"

# The base's spare cells need no structure exception: their inputs are tied
# and their outputs drive nothing, which the structure check does not count
# as a constant output. The allowed structures of the block are in the
# shared settings.

# ----------------------------------------------------------------------------
# Goals of release 1.3, the 150 MHz grade
# ----------------------------------------------------------------------------
# The compute clock at 6.667 ns, the latency of release 1.2 held exactly, and
# release 1.2's 33.45 mW scaled to 150 MHz (about 35.8 mW) with room, under
# release 1.1's 36.6 mW cap, which it keeps.
[[goal]]
figure = "period_ns"
max    = 6.667

[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.017

[[goal]]
figure = "power_mw"
max    = 36.6

[[goal]]
figure = "bench_max_latency_cycles"
min    = 14
max    = 14
