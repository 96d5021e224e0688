# ============================================================================
# tools.mk : tool commands behind the flow targets
# ============================================================================

SYNTHESIZE     = gatesyn tools/synth.tcl
LAYOUT         = laypnr -exit
EQUIVALENCE    = tools/equiv.sh
SIMULATE       = poppy sim

# The same inputs, options and thread count give the same result.
TOOL_VERSIONS  = gatesyn --version | head -1; laypnr -version; eqcheck --version; poppy --version
