# Layout tool settings of the top's back-end stages

# The tree builder bounds skew only when told. The sink slew aim keeps the clock pins
# under 150 ps at the typical corner, as in the lane.
export TOP_CLOCK_TREE_ARGS := -max_skew 0.15 -max_sink_slew 0.22

# Procedures of the layout tool's own commands
export TOP_BACKEND_HOOKS := tools/top_backend_hooks.tcl

# The stages read these, so a change starts them again.
TOP_BACKEND_TOOL_FILES := tools/top_backend.mk $(TOP_BACKEND_HOOKS)
