# Own sign-off checks, for what the sign-off command doesn't measure

include tools/checks.mk

# Static IR drop has no script here. The sign-off command's own ir check judges every
# level against the 1.5% share that each level's limits set.

CHECKS_DIR := $(BUILD)/checks
CHECK_SCRIPTS := flow/checks/sessions.tcl flow/checks/flat_session.tcl flow/checks/open_layout.tcl

# layouts
# Every check reads a level's final layout, or else its latest placed stage, whose figures
# the verdict then marks as not final.
# $(1) level
check_def = $(or $(wildcard $(BUILD)/$(1)/final.def),$(lastword $(sort $(wildcard $(BUILD)/$(1)/[0-9]_*.def))))
check_layout_final = $(if $(wildcard $(BUILD)/$(1)/final.def),1,0)
check_lefs = $(TECH_LEF) $(SC_LEF) $(call macro_lef,$(MACROS_$(1))) $(ADDITIONAL_LEFS_$(1))

# Netlists and parasitics come from the sign-off run of a final layout. Until then the
# placed netlist is timed with OpenROAD's placement estimate, written from the DEF.
# With CHECK_PARASITICS=flow the checks take the netlist and the single SPEF of the flow's
# finish stage instead, at both corners. The copy that the sign-off makes to plant a fault
# holds none of the sign-off's own output, so its fault entries time the layout this way.
CHECK_PARASITICS ?= signoff
signoff_spef = $(if $(filter flow,$(CHECK_PARASITICS)),$(BUILD)/$(1)/final.spef,$(BUILD)/signoff/$(1)/parasitics/$(CORNER_$(2)).spef)
signoff_netlist = $(if $(filter flow,$(CHECK_PARASITICS)),$(BUILD)/$(1)/final.v,$(BUILD)/signoff/$(1)/layout/final.v)
check_timing_final = $(if $(and $(wildcard $(BUILD)/$(1)/final.def),$(wildcard $(call signoff_spef,$(1),slow)),$(wildcard $(call signoff_spef,$(1),fast))),1,0)
check_netlist = $(if $(filter 1,$(call check_timing_final,$(1))),$(call signoff_netlist,$(1)),$(basename $(call check_def,$(1))).v)
check_spef = $(if $(filter 1,$(call check_timing_final,$(1))),$(call signoff_spef,$(1),$(2)),$(CHECKS_DIR)/$(1)/estimate.spef)
check_final_vpu_lane = $(call check_timing_final,vpu_lane)
check_final_vpu = $(if $(filter 1,$(call check_timing_final,vpu)),$(call check_timing_final,vpu_lane),0)

CHECK_MACROS := $(MACROS_vpu_lane) $(MACROS_vpu)
check_libs = $(call cell_lib,$(1)) $(call macro_lib,$(1),$(CHECK_MACROS))

# $(1) level
define estimate_rule
$(CHECKS_DIR)/$(1)/estimate.spef: $(call check_def,$(1)) flow/checks/estimate_parasitics.tcl
	@mkdir -p $$(@D)
	env CHECK_DEF=$$< CHECK_SPEF=$$@ TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LEFS="$(call macro_lef,$(MACROS_$(1))) $(ADDITIONAL_LEFS_$(1))" \
	  LIB_FILES="$(call check_libs,slow) $(ADDITIONAL_LIBS_$(1))" \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/checks/estimate_parasitics.tcl \
	  > $(CHECKS_DIR)/$(1)/estimate.log 2>&1 || { tail -20 $(CHECKS_DIR)/$(1)/estimate.log; exit 1; }
endef
$(foreach level,vpu_lane vpu,$(eval $(call estimate_rule,$(level))))

# environment of the layout scripts
# $(1) level, $(2) levels whose netlists are linked
check_environment = CHECK_LEVEL=$(1) CHECK_TOP=$(call design_top,$(1)) CHECK_OUT=$(CHECKS_DIR)/$(1) THREADS=$(THREADS) \
  CHECK_DEF=$(call check_def,$(1)) CHECK_LEFS="$(call check_lefs,$(1))" CHECK_PARTITIONS=vpu_lane \
  CHECK_NETLISTS="$(foreach level,$(2),$(call check_netlist,$(level)))" \
  CHECK_LIBS_slow="$(call check_libs,slow)" CHECK_LIBS_fast="$(call check_libs,fast)" \
  $(foreach level,$(2),$(foreach corner,slow fast,CHECK_SPEF_$(level)_$(corner)=$(call check_spef,$(level),$(corner))))

# Run a check, keep its log and its verdict line. The result is kept only on a pass, so a
# failed check runs again next time. A log without a verdict line is a failure.
# $(1) command, $(2) log
define own_check
	@mkdir -p $(@D)
	@rm -f $@
	@$(1); status=$$?; \
	  grep -E '^[A-Z0-9 ]+ (PASS|FAIL) ' $(2) | tail -1 > $@.line; \
	  if [ ! -s $@.line ]; then echo "$(notdir $(basename $@)) FAIL: no verdict, see $(2)" | tee $@.line; tail -5 $(2); exit 1; fi; \
	  cat $@.line; \
	  if [ $$status -eq 0 ] && grep -q ' PASS ' $@.line; then cp $@.line $@; else exit 1; fi
endef

# layout checks of each level
# $(1) level, $(2) check, $(3) levels linked, $(4) final flag, $(5) modes
define layout_check
$(CHECKS_DIR)/$(1)/$(2).txt: flow/checks/$(2).tcl $(CHECK_SCRIPTS) $(call check_def,$(1)) \
  $(foreach level,$(3),$(call check_netlist,$(level)) $(call check_spef,$(level),slow) $(call check_spef,$(level),fast))
	$$(call own_check,env $(call check_environment,$(1),$(3)) CHECK_FINAL=$(4) CHECK_MODES="$(5)" \
	  CHECK_CORNERS="slow fast" $$(call run_check_layout,flow/checks/$(2).tcl,$(CHECKS_DIR)/$(1)/$(2).log),$(CHECKS_DIR)/$(1)/$(2).log)
endef

OWN_CHECKS :=
define level_checks
$(eval $(call layout_check,$(1),flat_timing,$(2),$(check_final_$(1)),func shift))
$(eval $(call layout_check,$(1),clock_insertion,$(2),$(check_final_$(1)),func))
$(eval $(call layout_check,$(1),clock_slew,$(2),$(check_final_$(1)),func shift))
$(eval $(call layout_check,$(1),clock_trunk,,$(call check_layout_final,$(1)),))
$(eval $(call layout_check,$(1),utilization,,$(call check_layout_final,$(1)),))
$(eval $(call layout_check,$(1),topmetal2_spacing,,$(call check_layout_final,$(1)),))
endef
$(eval $(call level_checks,vpu_lane,vpu_lane))
$(eval $(call level_checks,vpu,vpu_lane vpu))

# Flat timing belongs to the hierarchy, so the lane alone has the other checks only.
OWN_CHECKS += $(foreach check,clock_insertion clock_slew clock_trunk utilization topmetal2_spacing scan_shift antenna_strict spare_check,$(CHECKS_DIR)/vpu_lane/$(check).txt)
OWN_CHECKS += $(foreach check,flat_timing clock_insertion clock_slew clock_trunk utilization topmetal2_spacing scan_shift reset_x routed_faults antenna_strict spare_check,$(CHECKS_DIR)/vpu/$(check).txt)

# stricter antenna reading of each level's GDS
# $(1) level, $(2) log, $(3) output folder, $(4) further options
antenna_reading = python3 flow/checks/antenna_strict.py --level $(1) --top $(call design_top,$(1)) --gds $(BUILD)/$(1)/final.gds --out $(3) \
  --threads $(THREADS) $(4) > $(2) 2>&1

# $(1) level
define antenna_rule
$(CHECKS_DIR)/$(1)/antenna_strict.txt: $(BUILD)/$(1)/final.gds flow/checks/antenna_strict.py
	$$(call own_check,$(call antenna_reading,$(1),$(CHECKS_DIR)/$(1)/antenna_strict.log,$(CHECKS_DIR)/$(1)),$(CHECKS_DIR)/$(1)/antenna_strict.log)
endef
$(foreach level,vpu_lane vpu,$(eval $(call antenna_rule,$(level))))

# scan shift simulation
# Flops and gates come from the typical Liberty, since the kit's flop models update in the
# active region and race once a clock gate or tree delays part of a chain. The scan clock
# gate has no function in Liberty and gets a model of its own.
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(CHECK_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v)

$(CHECKS_DIR)/cells.v: $(call cell_lib,typical)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(CHECKS_DIR)/cells.log 2>&1

scan_chains = $(shell echo $$(( $$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' $(1)) + 1 )))

# $(1) top, $(2) netlists, $(3) log
scan_simulation = $(call run_check_simulation,scan_shift_tb,$(CHECKS_DIR)/cells.v flow/checks/scan_clock_gate.v \
  $(SRAM_MODELS) $(2) flow/checks/scan_shift_tb.sv $(call check_define,SCAN_TOP=$(call design_top,$(1))) \
  $(call check_define,SCAN_CHAINS=$(call scan_chains,$(lastword $(2)))) \
  $(if $(filter vpu,$(call design_top,$(1))),$(call check_define,SCAN_CONFIG_RESET)),$(3))

scan_netlist_vpu_lane = $(basename $(call check_def,vpu_lane)).v
scan_netlist_vpu = $(scan_netlist_vpu_lane) $(basename $(call check_def,vpu)).v

# $(1) level
define scan_rule
$(CHECKS_DIR)/$(1)/scan_shift.txt: $(scan_netlist_$(1)) $(CHECKS_DIR)/cells.v flow/checks/scan_shift_tb.sv flow/checks/scan_clock_gate.v
	$$(call own_check,$$(call scan_simulation,$(1),$(scan_netlist_$(1)),$(CHECKS_DIR)/$(1)/scan_shift.log),$(CHECKS_DIR)/$(1)/scan_shift.log)
endef
$(foreach level,vpu_lane vpu,$(eval $(call scan_rule,$(level))))

# spare cells of each level
# $(1) level, $(2) DEF, $(3) report, $(4) log
spare_reading = python3 flow/checks/spare_check.py --level $(1) --def $(2) $(addprefix --lef ,$(call check_lefs,$(1))) \
  --distance 250 --channel-distance 1000 --halo 10 $(SPARES_USED_$(1)) --report $(3) > $(4) 2>&1

# $(1) level
define spare_rule
$(CHECKS_DIR)/$(1)/spare_check.txt: $(call check_def,$(1)) flow/checks/spare_check.py
	$$(call own_check,$(call spare_reading,$(1),$(call check_def,$(1)),$(CHECKS_DIR)/$(1)/spare_check.rpt,$(CHECKS_DIR)/$(1)/spare_check.log),$(CHECKS_DIR)/$(1)/spare_check.log)
endef
$(foreach level,vpu_lane vpu,$(eval $(call spare_rule,$(level))))

# control outputs after reset, on the unit's RTL
SIM_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(1) RTL files, $(2) log
reset_simulation = $(call run_check_simulation,reset_x_tb,$(SRAM_MODELS) $(SIM_CELL_MODELS) $(1) flow/checks/reset_x_tb.sv,$(2))

$(CHECKS_DIR)/vpu/reset_x.txt: $(RTL_vpu) flow/checks/reset_x_tb.sv
	$(call own_check,$(call reset_simulation,$(RTL_vpu),$(CHECKS_DIR)/vpu/reset_x.log),$(CHECKS_DIR)/vpu/reset_x.log)

# every check, with a summary of their verdicts
own-checks:
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS); status=$$?; \
	  echo "own checks:"; \
	  for check in $(OWN_CHECKS); do \
	    if [ -s $$check.line ]; then cat $$check.line; else echo "$$check: not run"; status=1; fi; \
	  done; \
	  exit $$status
.PHONY: own-checks

# one check at a time (own-check-vpu_lane/clock_slew)
# The kept result goes first, so the check runs again on the files as they now are even
# where nothing it depends on is newer.
OWN_CHECK_TARGETS := $(patsubst $(CHECKS_DIR)/%.txt,own-check-%,$(OWN_CHECKS))

$(OWN_CHECK_TARGETS): own-check-%:
	@rm -f $(CHECKS_DIR)/$*.txt
	@$(MAKE) --no-print-directory $(CHECKS_DIR)/$*.txt
.PHONY: $(OWN_CHECK_TARGETS)

# bad cases
# Each check must refuse its case with a verdict that names the fault put into it. The
# timing cases add constraints to the lane's own layout, the others are small layouts,
# a netlist and an RTL patch of their own.
BAD_DIR := $(CHECKS_DIR)/bad
CASE_LEFS := $(TECH_LEF) $(SC_LEF)
bad_log = $(BAD_DIR)/$(1).log

# $(1) case, $(2) command that writes the case's log, $(3) pattern that the verdict line
# must match, $(4) pattern that the log must hold besides
define expect_failure
	@mkdir -p $(BAD_DIR)
	@$(2); status=$$?; \
	  line=$$(grep -E '^[A-Z0-9 ]+ (PASS|FAIL) ' $(call bad_log,$(1)) | tail -1); \
	  echo "$(1): $$line"; \
	  if [ $$status -ne 0 ] && echo "$$line" | grep -Eq ' FAIL .*$(3)' && grep -Eq '$(4)' $(call bad_log,$(1)); then \
	    echo "$(1): refused its bad case, as it must"; \
	  else \
	    echo "$(1): did not refuse its bad case (exit $$status), see $(call bad_log,$(1))"; exit 1; \
	  fi
endef

# $(1) script, $(2) extra constraints, $(3) modes
bad_timing_case = env $(call check_environment,vpu_lane,vpu_lane) CHECK_OUT=$(BAD_DIR) CHECK_FINAL=0 \
  CHECK_MODES="$(3)" CHECK_CORNERS=slow CHECK_EXTRA_SDC=$(2) \
  $(call run_check_layout,flow/checks/$(1).tcl,$(call bad_log,$(1)))
# $(1) script, $(2) DEF
bad_layout_case = env CHECK_LEVEL=case CHECK_OUT=$(BAD_DIR) CHECK_FINAL=1 CHECK_DEF=$(2) CHECK_LEFS="$(CASE_LEFS)" \
  CHECK_PARTITIONS=vpu_lane $(call run_check_layout,flow/checks/$(1).tcl,$(call bad_log,$(1)))

bad-flat_timing: $(call check_netlist,vpu_lane) $(call check_spef,vpu_lane,slow)
	$(call expect_failure,flat_timing,$(call bad_timing_case,flat_timing,tests/cases/flat_timing_uncertainty.sdc,func),worst setup -[7-9]\.,.)

bad-clock_insertion: $(call check_netlist,vpu_lane) $(call check_spef,vpu_lane,slow)
	$(call expect_failure,clock_insertion,$(call bad_timing_case,clock_insertion,tests/cases/clock_insertion_late_source.sdc,func),insertion [2-9][0-9]\.,.)

bad-clock_slew: $(call check_netlist,vpu_lane) $(call check_spef,vpu_lane,slow)
	$(call expect_failure,clock_slew,$(call bad_timing_case,clock_slew,tests/cases/clock_slew_slow_edge.sdc,func),worst [0-9.]+ ns at clkbuf_0_clk/A,.)

bad-clock_trunk:
	$(call expect_failure,clock_trunk,$(call bad_layout_case,clock_trunk,tests/cases/clock_trunk_on_metal2.def),: 0\.000 %,.)

bad-utilization:
	$(call expect_failure,utilization,$(call bad_layout_case,utilization,tests/cases/utilization_crowded.def),80\.0 %,.)

bad-topmetal2_spacing:
	$(call expect_failure,topmetal2_spacing,$(call bad_layout_case,topmetal2_spacing,tests/cases/topmetal2_close_straps.def),: 1 violations,.)

bad-scan_shift: $(CHECKS_DIR)/cells.v
	$(call expect_failure,scan_shift,$(call scan_simulation,scan_broken_chain,tests/cases/scan_broken_chain.v,$(call bad_log,scan_shift)),scan_broken_chain: 2 chains,chain 1: no marker)

# The patched copy of the RTL is the unit's, with the interrupt status left without reset.
bad-reset_x:
	@rm -rf $(BAD_DIR)/rtl && mkdir -p $(BAD_DIR)
	@cp -r rtl $(BAD_DIR)/rtl
	patch -s -d $(BAD_DIR) -p1 < tests/cases/reset_x_unreset_irq.patch
	$(call expect_failure,reset_x,$(call reset_simulation,$(addprefix $(BAD_DIR)/,$(RTL_vpu)),$(call bad_log,reset_x)),cycles with an unknown,irq is x)

# The lane's layout without its antenna diodes.
bad-antenna_strict: $(BUILD)/vpu_lane/final.gds
	$(call expect_failure,antenna_strict,$(call antenna_reading,vpu_lane,$(call bad_log,antenna_strict),$(BAD_DIR)/antenna_strict,--strip-cell sg13g2_antennanp),: [1-9][0-9]* violations,removed [1-9][0-9]* instances)

# The lane's final layout without spare group 01, whose nets still name its cells.
bad-spare_check: $(call check_def,vpu_lane) tests/cases/spares_group_removed.sed
	@mkdir -p $(BAD_DIR)
	sed -f tests/cases/spares_group_removed.sed $(call check_def,vpu_lane) > $(BAD_DIR)/spares_group_removed.def
	$(call expect_failure,spare_check,$(call spare_reading,vpu_lane,$(BAD_DIR)/spares_group_removed.def,$(BAD_DIR)/spare_check.rpt,$(call bad_log,spare_check)),not components: group 01,.)

BAD_CASES := flat_timing clock_insertion clock_slew clock_trunk utilization topmetal2_spacing scan_shift reset_x routed_faults antenna_strict spare_check
own-checks-bad: $(addprefix bad-,$(BAD_CASES))
.PHONY: own-checks-bad $(addprefix bad-,$(BAD_CASES))

# replay latency on the routed netlists of the whole unit
include flow/checks/routed_faults.mk

# power by cell class, unit and register group (power-breakdown-vpu)
# A sign-off run of another name is given as POWER_SIGNOFF_vpu=$(BUILD)/signoff/NAME, with its
# netlist as POWER_NETLIST_vpu.
POWER_SIGNOFF_vpu_lane ?= $(BUILD)/signoff/vpu_lane
POWER_SIGNOFF_vpu ?= $(BUILD)/signoff/vpu
POWER_NETLIST_vpu_lane ?= $(BUILD)/vpu_lane/final.v
POWER_NETLIST_vpu ?= $(BUILD)/vpu/final.v
POWER_PARTITIONS_vpu := $(BUILD)/vpu_lane/final.v

# $(1) level
define power_breakdown_rule
$(BUILD)/$(1)/power_breakdown.rst: flow/common/power_breakdown.py $(POWER_NETLIST_$(1)) $(POWER_PARTITIONS_$(1)) \
  $(POWER_SIGNOFF_$(1))/power/instances.tsv $(POWER_SIGNOFF_$(1))/activity/activity.tcl $(RTL_$(1))
	@mkdir -p $$(@D)
	python3 flow/common/power_breakdown.py --level $(1) --signoff $(POWER_SIGNOFF_$(1)) --netlist $(POWER_NETLIST_$(1)) \
	  $(addprefix --partition ,$(POWER_PARTITIONS_$(1))) $(addprefix --rtl ,$(RTL_$(1))) --out $$(basename $$@)

power-breakdown-$(1): $(BUILD)/$(1)/power_breakdown.rst
.PHONY: power-breakdown-$(1)
endef
$(foreach level,vpu_lane vpu,$(eval $(call power_breakdown_rule,$(level))))
