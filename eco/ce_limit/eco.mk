# Release 1.2: the correctable-error limit, as an ECO on release 1.1's routed top
#
# The released sources stay as they are. The patches make a copy of them under
# build/eco/ce_limit/src, which the ECO's synthesis, bench and sign-off read.

include tools/eco.mk

ECO := $(BUILD)/eco/ce_limit
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/ce_limit/rtl.patch $(wildcard eco/ce_limit/bench.patch)
ECO_BASE := $(sort $(wildcard rtl/*/*.sv tb/*.sv model/*.sv))

# patched copy
$(ECO)/src.sig: FORCE
	$(call write_signature,$(ECO_BASE) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO)/src.sig
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@tar cf - $(ECO_BASE) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco-source: $(ECO_SRC)/applied
.PHONY: eco-source

# CI runs the design and bench checks of the release 1.2 configuration. The sign-off
# run covers its coverage and mutants.
bench-vpu_ce_limit: eco-source
	signoff run -j $(CI_JOBS) signoff/vpu_ce_limit.toml --only lock,design,bench --out $(BUILD)/signoff/vpu_ce_limit.source

# synthesis of the patched copy, with the release top's settings
ECO_LEVEL := vpu_ce_limit
TOP_vpu_ce_limit := vpu
SDC_vpu_ce_limit := constraints/vpu.func.sdc
RTL_vpu_ce_limit = $(addprefix $(ECO_SRC)/,$(RTL_vpu_listed))
MACROS_vpu_ce_limit := $(MACROS_vpu)
BLACKBOX_vpu_ce_limit := $(BLACKBOX_vpu)
LAYOUT_THREADS_vpu_ce_limit := $(LAYOUT_THREADS_vpu)
ADDITIONAL_LEFS_vpu_ce_limit = $(ADDITIONAL_LEFS_vpu)
ADDITIONAL_LIBS_vpu_ce_limit = $(ADDITIONAL_LIBS_vpu)

$(BUILD)/$(ECO_LEVEL)/synth.sig: $(ECO_SRC)/applied
$(BUILD)/$(ECO_LEVEL)/synth.sig: FORCE
	$(call write_signature,$(RTL_vpu_ce_limit) $(SDC_vpu_ce_limit) $(SYNTH_SCRIPT) flow/common/long_life.tcl,$(RTL_vpu_listed) $(MACROS_vpu) $(BLACKBOX_vpu) $(PLATFORM_DIR) $(FLOW_CORNER) $(LAYOUT_THREADS_vpu) $(DONT_USE_CELLS))

$(BUILD)/$(ECO_LEVEL)/synth.v: $(BUILD)/$(ECO_LEVEL)/synth.sig
	$(call run_synthesis,$(ECO_LEVEL))

synth-$(ECO_LEVEL): $(BUILD)/$(ECO_LEVEL)/synth.v
.PHONY: synth-$(ECO_LEVEL)

# netlist change
# Derived from the released netlists (synthesized and routed) and the new synthesis.
ECO_LIBERTY = $(call cell_lib,slow) $(call macro_lib,slow,$(MACROS_vpu)) $(BUILD)/vpu_lane/views/vpu_lane_slow.lib
ECO_CHANGE := $(BUILD)/$(ECO_LEVEL)/change.json

$(BUILD)/$(ECO_LEVEL)/change.sig: FORCE | $(BUILD)/$(ECO_LEVEL)/synth.v $(BUILD)/vpu/final.v
	@mkdir -p $(BUILD)/$(ECO_LEVEL)/logs
	$(call write_signature,$(BUILD)/vpu/synth.v $(BUILD)/$(ECO_LEVEL)/synth.v $(BUILD)/vpu/final.v flow/eco/derive.py flow/eco/netlist.py $(ECO_LIBERTY),)

$(ECO_CHANGE): $(BUILD)/$(ECO_LEVEL)/change.sig
	python3 flow/eco/derive.py --released-synth $(BUILD)/vpu/synth.v --new-synth $(BUILD)/$(ECO_LEVEL)/synth.v \
	  --routed $(BUILD)/vpu/final.v --liberty $(ECO_LIBERTY) --prefix eco_ \
	  --scan-twin sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 --scan-twin sg13g2_dfrbp_1 sg13g2_sdfrbp_1 --out $@ \
	  > $(BUILD)/$(ECO_LEVEL)/logs/derive.log; status=$$?; cat $(BUILD)/$(ECO_LEVEL)/logs/derive.log; exit $$status

# stages on the released routed top, each saved
STAGES_vpu_ce_limit := 1_apply:flow/eco/apply.tcl 2_clock:flow/eco/clock.tcl 3_scan:flow/eco/scan.tcl \
  4_repair:flow/eco/repair.tcl 5_route:flow/eco/route.tcl 6_finish:flow/vpu/finish.tcl

# $(1) stage, $(2) script, $(3) input database
define eco_stage
$(BUILD)/$(ECO_LEVEL)/$(1).sig: FORCE | $(3)
	$$(call write_signature,$(2) $(COMMON_TCL) $(ECO_SCRIPTS) $(SDC_vpu_ce_limit) $(basename $(3)).def $(ECO_CHANGE) $(BUILD)/vpu/reports/scan_chains.txt \
	  $$(ADDITIONAL_LEFS_vpu) $$(ADDITIONAL_LIBS_vpu) $(TOP_BACKEND_TOOL_FILES) $(ECO_TOOL_FILES),$(MACROS_vpu) $(PLATFORM_DIR) $(FLOW_CORNER) $(LAYOUT_THREADS_vpu) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE_CELLS))

$(BUILD)/$(ECO_LEVEL)/$(1).odb: $(BUILD)/$(ECO_LEVEL)/$(1).sig $(ECO_CHANGE)
	$$(call run_layout,$(ECO_LEVEL),$(1),$(2),$(3))

$(ECO_LEVEL)-$(1): $(BUILD)/$(ECO_LEVEL)/$(1).odb
.PHONY: $(ECO_LEVEL)-$(1)
endef
ECO_SCRIPTS := flow/eco/eco.tcl flow/eco/session.tcl flow/vpu/output_margin.tcl
eco_previous := $(BUILD)/vpu/final.odb
$(foreach stage,$(STAGES_vpu_ce_limit),\
  $(eval $(call eco_stage,$(call stage_name,$(stage)),$(call stage_script,$(stage)),$(eco_previous)))\
  $(eval eco_previous := $(BUILD)/$(ECO_LEVEL)/$(call stage_name,$(stage)).odb))

# The stages read the same views as the top's back end.
ECO_ODBS = $(foreach stage,$(STAGES_vpu_ce_limit),$(BUILD)/$(ECO_LEVEL)/$(call stage_name,$(stage)).odb)
$(ECO_ODBS): private macro_lib = $(kit_macro_lib)
$(ECO_ODBS): export ECO_CHANGE := $(ECO_CHANGE)
$(ECO_ODBS): $(call kit_macro_lib,$(FLOW_CORNER),$(MACROS_vpu)) $(call kit_macro_lib,fast,$(MACROS_vpu)) $(MAX_RC_RULES)

# The new registers join one of the release's chains, which stays within the specification's 500.
$(ECO_ODBS): export ECO_SCAN_CHAINS := $(BUILD)/vpu/reports/scan_chains.txt
$(ECO_ODBS): export ECO_CHAIN_LIMIT := 500

# The finish stage writes the final database, DEF, netlist, SDC and SPEF beside its own.
# They have no rule of their own, so that a view at another corner, whose session
# changes every stage's signature, reads them as they are and starts no stage.
ECO_TOP := $(BUILD)/$(ECO_LEVEL)

# GDS, merged with the lanes as in the release
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(BUILD)/vpu_lane/final.gds flow/common/merge_gds.py
	klayout -b -r flow/common/merge_gds.py -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(call macro_lef,$(MACROS_vpu)) $(ADDITIONAL_LEFS_vpu)" \
	  -rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS_vpu),$(PLATFORM_DIR)/gds/$(macro).gds) $(BUILD)/vpu_lane/final.gds" \
	  -rd def_file=$< -rd top_cell=vpu -rd gds_out=$@ > $(ECO_TOP)/logs/gds.log 2>&1 \
	  || { tail -5 $(ECO_TOP)/logs/gds.log; exit 1; }

# views of the changed top, as the release's
$(ECO_TOP)/views/$(ECO_LEVEL).lef: $(ECO_TOP)/final.spef flow/vpu_lane/views.tcl
	$(call run_layout,$(ECO_LEVEL),views/lef,flow/vpu_lane/views.tcl,$(ECO_TOP)/6_finish.odb)

$(ECO_TOP)/views/$(ECO_LEVEL)_$(FLOW_CORNER).lib: $(ECO_TOP)/final.spef flow/vpu_lane/views.tcl
	$(call run_layout,$(ECO_LEVEL),views/lib_$(FLOW_CORNER),flow/vpu_lane/views.tcl,$(ECO_TOP)/6_finish.odb)

eco-handoff: $(ECO_TOP)/6_finish.odb
	$(MAKE) $(ECO_TOP)/final.gds $(ECO_TOP)/views/$(ECO_LEVEL).lef
	$(MAKE) FLOW_CORNER=slow $(ECO_TOP)/views/$(ECO_LEVEL)_slow.lib
	$(MAKE) FLOW_CORNER=typical $(ECO_TOP)/views/$(ECO_LEVEL)_typical.lib
	$(MAKE) FLOW_CORNER=fast $(ECO_TOP)/views/$(ECO_LEVEL)_fast.lib

# picture of the changed top, with the lane's own layout in each lane's place and the
# change's cells in black: the derived cells, leaf buffers and ties, and the new registers
ECO_CELLS := ^(eco_|u_csr\.ce_limit|u_csr\.irq_(status|enable).?\[4|u_csr\.u_slave\.data_q.?\[(18|19|23|2[5-9]|3[01]).?\])
doc/images/$(ECO_LEVEL).png: $(ECO_TOP)/final.def $(BUILD)/vpu_lane/final.def flow/common/picture.py
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen klayout -b -r flow/common/picture.py -rd def_file=$< \
	  -rd block_defs=$(BUILD)/vpu_lane/final.def \
	  -rd lef_files="$(SC_LEF) $(call macro_lef,$(MACROS_vpu) $(MACROS_vpu_lane))" \
	  -rd highlight='$(ECO_CELLS)' -rd highlight_label="release 1.2 change" -rd png=$@ -rd width=1000

# release 1.1's top through to its layout, then the change to GDS, views and picture
eco-final: top-final
	$(MAKE) eco-handoff
	$(MAKE) doc/images/$(ECO_LEVEL).png

signoff-$(ECO_LEVEL): $(ECO_TOP)/final.gds
	@mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run signoff/$(ECO_LEVEL).toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(ECO_LEVEL) \
	  2>&1 | tee $(BUILD)/signoff/$(ECO_LEVEL).txt

.PHONY: eco-handoff eco-final signoff-$(ECO_LEVEL)

# own checks on the changed layout, as on the release's top
check_final_vpu_ce_limit = $(if $(filter 1,$(call check_timing_final,vpu_ce_limit)),$(call check_timing_final,vpu_lane),0)
scan_netlist_vpu_ce_limit = $(scan_netlist_vpu_lane) $(basename $(call check_def,vpu_ce_limit)).v
$(eval $(call estimate_rule,vpu_ce_limit))
$(eval $(call level_checks,vpu_ce_limit,vpu_lane vpu_ce_limit))
$(eval $(call antenna_rule,vpu_ce_limit))
$(eval $(call scan_rule,vpu_ce_limit))

$(CHECKS_DIR)/vpu_ce_limit/reset_x.txt: $(ECO_SRC)/applied flow/checks/reset_x_tb.sv
	$(call own_check,$(call reset_simulation,$(RTL_vpu_ce_limit),$(CHECKS_DIR)/vpu_ce_limit/reset_x.log),$(CHECKS_DIR)/vpu_ce_limit/reset_x.log)

# the bench's fault test on the changed top and the routed lanes
ECO_FAULTS_NETLISTS := $(ROUTED_FAULTS_LANE) $(ECO_TOP)/final.v
ECO_FAULTS_BENCH = $(ECO_SRC)/rtl/common/vpu_pkg.sv $(call design_bench_files,vpu_ce_limit)
$(CHECKS_DIR)/vpu_ce_limit/routed_faults.txt: $(ECO_SRC)/applied $(wildcard $(ECO_FAULTS_NETLISTS)) $(CHECKS_DIR)/cells.v \
  flow/checks/scan_clock_gate.v flow/checks/routed_faults_verdict.py
	$(call own_check,$(call routed_faults,$(ECO_FAULTS_NETLISTS),$(CHECKS_DIR)/vpu_ce_limit/routed_faults.log,$(ROUTED_FAULTS_STARTS),$(ECO_FAULTS_BENCH)),$(CHECKS_DIR)/vpu_ce_limit/routed_faults.log)

ECO_CHECKS := $(foreach check,flat_timing clock_insertion clock_slew clock_trunk utilization topmetal2_spacing scan_shift reset_x routed_faults antenna_strict,$(CHECKS_DIR)/vpu_ce_limit/$(check).txt)
OWN_CHECKS += $(ECO_CHECKS)
ECO_CHECK_TARGETS := $(patsubst $(CHECKS_DIR)/%.txt,own-check-%,$(ECO_CHECKS))
$(ECO_CHECK_TARGETS): own-check-%:
	@rm -f $(CHECKS_DIR)/$*.txt
	@$(MAKE) --no-print-directory $(CHECKS_DIR)/$*.txt
.PHONY: $(ECO_CHECK_TARGETS)


# proof of the limit compare
# The set condition of IRQ_STATUS.CE_LIMIT in the patched RTL, over every value of the
# registers and inputs, against the interface's rule in plain arithmetic. Counters can't
# be preloaded, so no bench reaches the words near saturation.
ECO_CSR_SOURCES = $(addprefix $(ECO_SRC)/,$(filter rtl/top/vpu_csr%,$(RTL_vpu_listed)))
ECO_PROOF_SOURCES = $(ECO_SRC)/rtl/common/vpu_pkg.sv $(ECO_CSR_SOURCES) eco/ce_limit/limit_check.sv
eco-proof: $(ECO_SRC)/applied
	@yosys -p "read_slang $(ECO_PROOF_SOURCES) --top vpu_csr; prep -top vpu_csr; flatten; chformal -lower; async2sync; \
	  dffunmap; expose -evert-dff; opt_clean; sat -prove-asserts -verify" > $(ECO)/proof.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q 'SAT proof finished - no model found: SUCCESS' $(ECO)/proof.log; then \
	    echo "LIMIT PROOF PASS: IRQ_STATUS.CE_LIMIT is set exactly as the interface states"; \
	  else \
	    echo "LIMIT PROOF FAIL: see $(ECO)/proof.log"; exit 1; \
	  fi

# The proof must refuse the compare without the one that makes it at or above.
eco-proof-bad: $(ECO_SRC)/applied
	@rm -rf $(ECO)/proof_bad && mkdir -p $(ECO)/proof_bad
	@sed -f tests/cases/ce_limit_compare_above.sed $(ECO_SRC)/rtl/top/vpu_csr.sv > $(ECO)/proof_bad/vpu_csr.sv
	@if cmp -s $(ECO_SRC)/rtl/top/vpu_csr.sv $(ECO)/proof_bad/vpu_csr.sv; then echo "eco-proof-bad: the case changed nothing"; exit 1; fi
	@yosys -p "read_slang $(ECO_SRC)/rtl/common/vpu_pkg.sv $(ECO)/proof_bad/vpu_csr.sv $(filter-out %/vpu_csr.sv,$(ECO_CSR_SOURCES)) \
	  eco/ce_limit/limit_check.sv --top vpu_csr; prep -top vpu_csr; flatten; chformal -lower; async2sync; dffunmap; \
	  expose -evert-dff; opt_clean; sat -prove-asserts -verify" > $(ECO)/proof_bad/proof.log 2>&1; \
	  if grep -q 'SAT proof finished - model found: FAIL' $(ECO)/proof_bad/proof.log; then \
	    echo "eco-proof-bad: the proof refused the compare off by one, as it must"; \
	  else \
	    echo "eco-proof-bad: the proof did not refuse the compare off by one"; exit 1; \
	  fi

.PHONY: eco-proof eco-proof-bad

# hand-off files of the changed top, as of the release's levels
$(eval $(call handoff_level,$(ECO_LEVEL)))
