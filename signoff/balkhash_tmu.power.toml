# ============================================================================
# balkhash_tmu.power.toml : feed points of the three-way block
# ============================================================================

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
