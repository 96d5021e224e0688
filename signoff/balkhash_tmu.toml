# ============================================================================
# balkhash_tmu.toml : sign-off configuration of the block
# ============================================================================

include = ["signoff/balkhash_tmu.limits.toml", "signoff/balkhash_tmu.common.toml"]
design  = "design.json"

# The base of release 1.2: release 1.1 with its spare cells, routed after the
# last repair stage, and its merged GDS
[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/13a_func_hold.def"
gds   = "build/flow/final.gds"

# The base's spare cells need no structure exception: their inputs are tied
# and their outputs drive nothing, which the structure check does not count
# as a constant output. The allowed structures of the block are in the
# shared settings.

# ----------------------------------------------------------------------------
# Goals of release 1.1, held by the base
# ----------------------------------------------------------------------------
# Power on the workload at the typical corner, 10% below release 1.0's
# 40.73 mW, with release 1.0's worst setup and hold slack as floors.
[[goal]]
figure = "power_mw"
max    = 36.6

[[goal]]
figure = "setup_slack_ns"
min    = 0.042

[[goal]]
figure = "hold_slack_ns"
min    = 0.017

