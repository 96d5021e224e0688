# ============================================================================
# balkhash_tmu.mk : make settings of the three-way block
# ============================================================================

WAYS         = 3
DEFINES      =
FLOW_DIR     = build/flow
SIGNOFF_OUT  = build/signoff/full
LEVEL_BUILD  = build
LEVEL_SUFFIX =
SPARE_SITES  = flow/spare_sites.tcl
STAGE_SLACK  = runs/stage_slack.rst
ROUTED_PICTURE = runs/routed.png
SPARE_MAP    = runs/spare_map.rst
