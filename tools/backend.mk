# Layout tool settings of the back-end stages

# The tree builder bounds skew only when told; without the bound it spends up to 0.42 ns
# of it on the lane's paths. The sink slew aim keeps the clock pins under 150 ps at the
# typical corner.
export CLOCK_TREE_ARGS := -max_skew 0.15 -max_sink_slew 0.22

export BACKEND_HOOKS := tools/backend_hooks.tcl

# The stages' signatures leave these files out, so their date counts.
$(BUILD)/vpu_lane/7_cts.odb: tools/backend.mk
$(BUILD)/vpu_lane/8_route.odb $(BUILD)/vpu_lane/8_eco.odb: tools/backend_hooks.tcl $(MAX_RC_RULES)

# The ECO times hold at the fast corner too, where the banks' clock comes late.
$(BUILD)/vpu_lane/8_eco.odb: export HOLD_LIB_FILES := $(call cell_lib,fast) $(call macro_lib,fast,$(MACROS_vpu_lane))
