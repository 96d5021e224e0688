# ============================================================================
# balkhash_tmu.common.toml : sign-off settings shared by base and change
# ============================================================================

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
what   = "unread_input"
names  = ["hsize", "haddr[0]", "haddr[1]", "htrans[0]"]
reason = "writes take all 32 bits whatever hsize says, the slave decodes haddr[11:2], and NONSEQ and SEQ are served alike"

[[allow]]
what   = "unread_input"
names  = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register field reaches above bit 15"

# The spare cells need no entry: their inputs are tied and their outputs
# drive nothing, which the structure check does not count as a constant
# output.

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The chip feeds the block at its TopMetal1 supply pins. Each strap is taken
# as fed at its north and south ends only, 3 um inside the strap.
[power]
sources.VDD = [
    ["TopMetal1", 60.08, 14.12], ["TopMetal1", 60.08, 1172.80],
    ["TopMetal1", 120.08, 14.12], ["TopMetal1", 120.08, 1172.80],
    ["TopMetal1", 180.08, 14.12], ["TopMetal1", 180.08, 1172.80],
    ["TopMetal1", 240.08, 14.12], ["TopMetal1", 240.08, 1172.80],
    ["TopMetal1", 300.08, 14.12], ["TopMetal1", 300.08, 1172.80],
    ["TopMetal1", 360.08, 14.12], ["TopMetal1", 360.08, 1172.80],
    ["TopMetal1", 420.08, 14.12], ["TopMetal1", 420.08, 1172.80],
    ["TopMetal1", 480.08, 14.12], ["TopMetal1", 480.08, 1172.80],
    ["TopMetal1", 540.08, 14.12], ["TopMetal1", 540.08, 1172.80],
    ["TopMetal1", 600.08, 14.12], ["TopMetal1", 600.08, 1172.80],
    ["TopMetal1", 660.08, 14.12], ["TopMetal1", 660.08, 1172.80],
    ["TopMetal1", 720.08, 14.12], ["TopMetal1", 720.08, 1172.80],
    ["TopMetal1", 780.08, 14.12], ["TopMetal1", 780.08, 1172.80],
    ["TopMetal1", 840.08, 14.12], ["TopMetal1", 840.08, 1172.80],
    ["TopMetal1", 900.08, 14.12], ["TopMetal1", 900.08, 1172.80],
    ["TopMetal1", 960.08, 14.12], ["TopMetal1", 960.08, 1172.80],
    ["TopMetal1", 1020.08, 14.12], ["TopMetal1", 1020.08, 1172.80],
    ["TopMetal1", 1080.08, 14.12], ["TopMetal1", 1080.08, 1172.80],
    ["TopMetal1", 1140.08, 14.12], ["TopMetal1", 1140.08, 1172.80],
    ["TopMetal1", 1200.08, 14.12], ["TopMetal1", 1200.08, 1172.80],
    ["TopMetal1", 1260.08, 14.12], ["TopMetal1", 1260.08, 1172.80],
    ["TopMetal1", 1320.08, 14.12], ["TopMetal1", 1320.08, 1172.80],
    ["TopMetal1", 1380.08, 14.12], ["TopMetal1", 1380.08, 1172.80],
    ["TopMetal1", 1440.08, 14.12], ["TopMetal1", 1440.08, 1172.80],
    ["TopMetal1", 1500.08, 14.12], ["TopMetal1", 1500.08, 1172.80],
    ["TopMetal1", 1560.08, 14.12], ["TopMetal1", 1560.08, 1172.80],
    ["TopMetal1", 1620.08, 14.12], ["TopMetal1", 1620.08, 1172.80],
    ["TopMetal1", 1680.08, 14.12], ["TopMetal1", 1680.08, 1172.80],
    ["TopMetal1", 1740.08, 14.12], ["TopMetal1", 1740.08, 1172.80],
    ["TopMetal1", 1800.08, 14.12], ["TopMetal1", 1800.08, 1172.80],
    ["TopMetal1", 1860.08, 14.12], ["TopMetal1", 1860.08, 1172.80],
]
sources.VSS = [
    ["TopMetal1", 30.08, 13.71], ["TopMetal1", 30.08, 1173.21],
    ["TopMetal1", 90.08, 13.71], ["TopMetal1", 90.08, 1173.21],
    ["TopMetal1", 150.08, 13.71], ["TopMetal1", 150.08, 1173.21],
    ["TopMetal1", 210.08, 13.71], ["TopMetal1", 210.08, 1173.21],
    ["TopMetal1", 270.08, 13.71], ["TopMetal1", 270.08, 1173.21],
    ["TopMetal1", 330.08, 13.71], ["TopMetal1", 330.08, 1173.21],
    ["TopMetal1", 390.08, 13.71], ["TopMetal1", 390.08, 1173.21],
    ["TopMetal1", 450.08, 13.71], ["TopMetal1", 450.08, 1173.21],
    ["TopMetal1", 510.08, 13.71], ["TopMetal1", 510.08, 1173.21],
    ["TopMetal1", 570.08, 13.71], ["TopMetal1", 570.08, 1173.21],
    ["TopMetal1", 630.08, 13.71], ["TopMetal1", 630.08, 1173.21],
    ["TopMetal1", 690.08, 13.71], ["TopMetal1", 690.08, 1173.21],
    ["TopMetal1", 750.08, 13.71], ["TopMetal1", 750.08, 1173.21],
    ["TopMetal1", 810.08, 13.71], ["TopMetal1", 810.08, 1173.21],
    ["TopMetal1", 870.08, 13.71], ["TopMetal1", 870.08, 1173.21],
    ["TopMetal1", 930.08, 13.71], ["TopMetal1", 930.08, 1173.21],
    ["TopMetal1", 990.08, 13.71], ["TopMetal1", 990.08, 1173.21],
    ["TopMetal1", 1050.08, 13.71], ["TopMetal1", 1050.08, 1173.21],
    ["TopMetal1", 1110.08, 13.71], ["TopMetal1", 1110.08, 1173.21],
    ["TopMetal1", 1170.08, 13.71], ["TopMetal1", 1170.08, 1173.21],
    ["TopMetal1", 1230.08, 13.71], ["TopMetal1", 1230.08, 1173.21],
    ["TopMetal1", 1290.08, 13.71], ["TopMetal1", 1290.08, 1173.21],
    ["TopMetal1", 1350.08, 13.71], ["TopMetal1", 1350.08, 1173.21],
    ["TopMetal1", 1410.08, 13.71], ["TopMetal1", 1410.08, 1173.21],
    ["TopMetal1", 1470.08, 13.71], ["TopMetal1", 1470.08, 1173.21],
    ["TopMetal1", 1530.08, 13.71], ["TopMetal1", 1530.08, 1173.21],
    ["TopMetal1", 1590.08, 13.71], ["TopMetal1", 1590.08, 1173.21],
    ["TopMetal1", 1650.08, 13.71], ["TopMetal1", 1650.08, 1173.21],
    ["TopMetal1", 1710.08, 13.71], ["TopMetal1", 1710.08, 1173.21],
    ["TopMetal1", 1770.08, 13.71], ["TopMetal1", 1770.08, 1173.21],
    ["TopMetal1", 1830.08, 13.71], ["TopMetal1", 1830.08, 1173.21],
]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules are left out, as at a release. The block has about
# 41,000 cells on 2.2 mm2, and the extra rules run on one core, which would
# take well over an hour for each deck run.
[decks]
extra_rules = false
