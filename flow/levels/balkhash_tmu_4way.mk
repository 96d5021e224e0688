# ============================================================================
# balkhash_tmu_4way.mk : make settings of the four-way derivative
# ============================================================================

WAYS         = 4
DEFINES      = BALKHASH_TMU_4WAY=1
FLOW_DIR     = build/flow_4way
SIGNOFF_OUT  = build/signoff/full_4way
LEVEL_BUILD  = build/4way
LEVEL_SUFFIX = _4way
SPARE_SITES  = flow/spare_sites_4way.tcl
STAGE_SLACK  = runs/stage_slack_4way.rst
ROUTED_PICTURE = runs/routed_4way.png
SPARE_MAP    = runs/spare_map_4way.rst
