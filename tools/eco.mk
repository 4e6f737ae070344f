# Layout tool settings of the ECO stages

export ECO_HOOKS := tools/eco_hooks.tcl
ECO_TOOL_FILES := tools/eco.mk $(ECO_HOOKS)
