# ============================================================================
# balkhash_tmu.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/balkhash_tmu.limits.toml"
design  = "design.json"

# The layout ends at placement for now; def moves to the routed DEF with it.
[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/8_place.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/balkhash_tmu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/balkhash_tmu.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "compute reset, released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer so that the reset pin controls every compute flop in test"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_config.request", "u_cdc_snapshot.request"]
reason = "request of the four-phase handshake into the compute domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_config.acknowledge", "u_cdc_snapshot.acknowledge"]
reason = "acknowledge of the four-phase handshake into the fabric domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_flush.config_refresh"]
reason = "refresh request, a level held until the update arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_config.transfer_data", "u_cdc_snapshot.held"]
reason = "data held stable from request to acknowledge, captured behind the synchronized request or acknowledge"

# ----------------------------------------------------------------------------
# Allowed structures
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["hreadyout", "hresp"]
reason = "every transfer completes with no wait state and an OKAY response"

[[allow]]
what   = "unread_input"
names  = ["hsize", "haddr[0]", "haddr[1]"]
reason = "writes take all 32 bits whatever hsize says, and the slave decodes haddr[11:2]"
