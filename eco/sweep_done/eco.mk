# Release 2.2: IRQ_STATUS.SWEEP_DONE, as a metal-only ECO on release 2.1's routed top
# It runs in a checkout of 99f9e4c, whose Makefile includes it; the RTL now holds the change.
#
# Release 2.1's sources stay as they are. The patches make a copy of them under
# build/eco/sweep_done/src, which the ECO's synthesis, bench and sign-off read.

ECO := $(BUILD)/eco/sweep_done
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/sweep_done/rtl.patch $(wildcard eco/sweep_done/bench.patch)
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

# CI runs the design and bench checks of the release 2.2 configuration. The sign-off
# run covers its coverage and mutants.
bench-vpu_sweep_done: eco-source
	signoff run -j $(CI_JOBS) signoff/vpu_sweep_done.toml --only lock,design,bench --out $(BUILD)/signoff/vpu_sweep_done.source

# proof of SWEEP_DONE on the patched configuration registers
# The interface's rules for the new bit, its enable and irq, from every state of the
# configuration registers, reachable or not (tests/proofs/sweep_done_check.sv). It reaches
# what the bench cannot: SCRUB_SWEEPS at saturation, a sweep lost in a core reset, and a set
# and a clear in every cycle. Each bad case must fail it.
SWEEP_PROOF := $(BUILD)/proofs/sweep_done
SWEEP_CSR = rtl/top/vpu_csr.sv rtl/top/vpu_csr_perf.sv
SWEEP_CSR_OTHERS = $(filter-out $(SWEEP_CSR),$(filter rtl/top/vpu_csr%,$(RTL_vpu_listed)))
SWEEP_PROOF_SCRIPT = prep -top vpu_csr; flatten; chformal -lower; async2sync; dffunmap; opt_clean; sat -seq 2 -prove-skip 1 -prove-asserts -verify
# $(1) folder holding rtl/top/vpu_csr.sv and rtl/top/vpu_csr_perf.sv, $(2) log
sweep_proof = yosys -p "read_slang $(ECO_SRC)/rtl/common/vpu_pkg.sv $(addprefix $(1)/,$(SWEEP_CSR)) \
  $(addprefix $(ECO_SRC)/,$(SWEEP_CSR_OTHERS)) tests/models/tie_cells.sv tests/proofs/sweep_done_check.sv --top vpu_csr; \
  $(SWEEP_PROOF_SCRIPT)" > $(2) 2>&1

sweep-proof: $(ECO_SRC)/applied
	@mkdir -p $(SWEEP_PROOF)
	@$(call sweep_proof,$(ECO_SRC),$(SWEEP_PROOF)/proof.log); status=$$?; \
	  asserts=$$(grep -c '^Import proof for assert' $(SWEEP_PROOF)/proof.log); \
	  if [ $$status -eq 0 ] && [ $$asserts -gt 0 ] && grep -q 'SAT proof finished - no model found: SUCCESS' $(SWEEP_PROOF)/proof.log; then \
	    echo "SWEEP PROOF PASS: $$asserts assertions; IRQ_STATUS.SWEEP_DONE, its enable and irq follow the interface from every state"; \
	  else \
	    echo "SWEEP PROOF FAIL: see $(SWEEP_PROOF)/proof.log"; exit 1; \
	  fi

# Each case patches one file of a copy of the patched registers; the proof must refuse it.
SWEEP_BAD_CASES := sweep_done_saturated:rtl/top/vpu_csr_perf.sv sweep_done_clear_wins:rtl/top/vpu_csr.sv

sweep-proof-bad: $(ECO_SRC)/applied
	@failed=0; for entry in $(SWEEP_BAD_CASES); do \
	  case=$${entry%%:*}; file=$${entry#*:}; bad=$(SWEEP_PROOF)/bad/$$case; \
	  rm -rf $$bad && mkdir -p $$bad/rtl/top; \
	  for source in $(SWEEP_CSR); do cp $(ECO_SRC)/$$source $$bad/$$source; done; \
	  sed -f tests/cases/$$case.sed $(ECO_SRC)/$$file > $$bad/$$file; \
	  if cmp -s $(ECO_SRC)/$$file $$bad/$$file; then echo "sweep-proof-bad: $$case changed nothing"; failed=1; continue; fi; \
	  $(call sweep_proof,$$bad,$$bad/proof.log); \
	  if grep -q 'SAT proof finished - model found: FAIL' $$bad/proof.log; then \
	    echo "sweep-proof-bad: the proof refused $$case, as it must"; \
	  else \
	    echo "sweep-proof-bad: the proof did not refuse $$case"; failed=1; \
	  fi; \
	done; exit $$failed

.PHONY: sweep-proof sweep-proof-bad

# synthesis of the patched copy, with the release top's settings
# The sign-off compares the changed layout with this netlist. The layout does not come
# from it: no cell of release 2.1 is added, removed or moved.
ECO_LEVEL := vpu_sweep_done
TOP_vpu_sweep_done := vpu
SDC_vpu_sweep_done := constraints/vpu.func.sdc
RTL_vpu_sweep_done = $(addprefix $(ECO_SRC)/,$(RTL_vpu_listed))
MACROS_vpu_sweep_done := $(MACROS_vpu)
BLACKBOX_vpu_sweep_done := $(BLACKBOX_vpu)
LAYOUT_THREADS_vpu_sweep_done := $(LAYOUT_THREADS_vpu)
ADDITIONAL_LEFS_vpu_sweep_done = $(ADDITIONAL_LEFS_vpu)
ADDITIONAL_LIBS_vpu_sweep_done = $(ADDITIONAL_LIBS_vpu)

$(BUILD)/$(ECO_LEVEL)/synth.sig: $(ECO_SRC)/applied
$(BUILD)/$(ECO_LEVEL)/synth.sig: FORCE
	$(call write_signature,$(RTL_vpu_sweep_done) $(SDC_vpu_sweep_done) $(SYNTH_SCRIPT) flow/common/long_life.tcl,$(RTL_vpu_listed) $(MACROS_vpu) $(BLACKBOX_vpu) $(PLATFORM_DIR) $(FLOW_CORNER) $(LAYOUT_THREADS_vpu) $(DONT_USE_CELLS))

$(BUILD)/$(ECO_LEVEL)/synth.v: $(BUILD)/$(ECO_LEVEL)/synth.sig
	$(call run_synthesis,$(ECO_LEVEL))

synth-$(ECO_LEVEL): $(BUILD)/$(ECO_LEVEL)/synth.v
.PHONY: synth-$(ECO_LEVEL)

# signals of the change in release 2.1's routed netlist
ECO_SIGNALS := $(BUILD)/$(ECO_LEVEL)/signals.txt

$(BUILD)/$(ECO_LEVEL)/signals.sig: FORCE | $(BUILD)/vpu/final.v
	@mkdir -p $(BUILD)/$(ECO_LEVEL)/logs
	$(call write_signature,$(BUILD)/vpu/final.v eco/sweep_done/signals.txt flow/eco/signatures.py $(call cell_lib,slow),)

$(ECO_SIGNALS): $(BUILD)/$(ECO_LEVEL)/signals.sig
	python3 flow/eco/signatures.py --netlist $(BUILD)/vpu/final.v --liberty $(call cell_lib,slow) \
	  --want-file eco/sweep_done/signals.txt --table $@.new > $(BUILD)/$(ECO_LEVEL)/logs/signals.log; \
	  status=$$?; cat $(BUILD)/$(ECO_LEVEL)/logs/signals.log; [ $$status -eq 0 ] && mv $@.new $@

# stages on release 2.1's routed top, each saved
STAGES_vpu_sweep_done := 1_rewire:flow/eco/rewire.tcl 2_finish:flow/eco/finish.tcl

# $(1) stage, $(2) script, $(3) input database
define eco_stage
$(BUILD)/$(ECO_LEVEL)/$(1).sig: FORCE | $(3)
	$$(call write_signature,$(2) $(COMMON_TCL) flow/vpu/finish.tcl flow/vpu/output_margin.tcl $(SDC_vpu_sweep_done) $(basename $(3)).def \
	  eco/sweep_done/change.txt $(ECO_SIGNALS) $(BUILD)/vpu/final.spef \
	  $$(ADDITIONAL_LEFS_vpu) $$(ADDITIONAL_LIBS_vpu) $(TOP_BACKEND_TOOL_FILES),$(MACROS_vpu) $(PLATFORM_DIR) $(FLOW_CORNER) $(LAYOUT_THREADS_vpu) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE_CELLS))

$(BUILD)/$(ECO_LEVEL)/$(1).odb: $(BUILD)/$(ECO_LEVEL)/$(1).sig $(ECO_SIGNALS)
	$$(call run_layout,$(ECO_LEVEL),$(1),$(2),$(3))

$(ECO_LEVEL)-$(1): $(BUILD)/$(ECO_LEVEL)/$(1).odb
.PHONY: $(ECO_LEVEL)-$(1)
endef
eco_previous := $(BUILD)/vpu/9_finish.odb
$(foreach stage,$(STAGES_vpu_sweep_done),\
  $(eval $(call eco_stage,$(call stage_name,$(stage)),$(call stage_script,$(stage)),$(eco_previous)))\
  $(eval eco_previous := $(BUILD)/$(ECO_LEVEL)/$(call stage_name,$(stage)).odb))

# The stages read the same views as the top's back end, the release's extracted
# parasitics and the change.
ECO_ODBS = $(foreach stage,$(STAGES_vpu_sweep_done),$(BUILD)/$(ECO_LEVEL)/$(call stage_name,$(stage)).odb)
$(ECO_ODBS): private macro_lib = $(kit_macro_lib)
$(ECO_ODBS): export ECO_CHANGE := eco/sweep_done/change.txt
$(ECO_ODBS): export ECO_SIGNALS := $(ECO_SIGNALS)
$(ECO_ODBS): export ECO_BASE_SPEF := $(BUILD)/vpu/final.spef
$(ECO_ODBS): $(call kit_macro_lib,$(FLOW_CORNER),$(MACROS_vpu)) $(call kit_macro_lib,fast,$(MACROS_vpu)) $(MAX_RC_RULES)

# The finish stage writes the final database, DEF, netlist, SDC and SPEF beside its own.
ECO_TOP := $(BUILD)/$(ECO_LEVEL)

# GDS, merged with the lanes as in the release
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(BUILD)/vpu_lane/final.gds flow/common/merge_gds.py
	klayout -b -r flow/common/merge_gds.py -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(call macro_lef,$(MACROS_vpu)) $(ADDITIONAL_LEFS_vpu)" \
	  -rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS_vpu),$(PLATFORM_DIR)/gds/$(macro).gds) $(BUILD)/vpu_lane/final.gds" \
	  -rd def_file=$(ECO_TOP)/final.def -rd top_cell=vpu -rd gds_out=$@ > $(ECO_TOP)/logs/gds.log 2>&1 \
	  || { tail -5 $(ECO_TOP)/logs/gds.log; exit 1; }

# views of the changed top, as the release's
# The views depend on the finish stage's outputs, which have no rule of their own, so
# that a view at another corner, whose session changes every stage's signature, reads
# them as they are and starts no stage.
$(ECO_TOP)/views/$(ECO_LEVEL).lef: $(ECO_TOP)/final.spef flow/vpu_lane/views.tcl
	$(call run_layout,$(ECO_LEVEL),views/lef,flow/vpu_lane/views.tcl,$(ECO_TOP)/2_finish.odb)

$(ECO_TOP)/views/$(ECO_LEVEL)_$(FLOW_CORNER).lib: $(ECO_TOP)/final.spef flow/vpu_lane/views.tcl
	$(call run_layout,$(ECO_LEVEL),views/lib_$(FLOW_CORNER),flow/vpu_lane/views.tcl,$(ECO_TOP)/2_finish.odb)

eco-handoff: $(ECO_TOP)/2_finish.odb
	$(MAKE) $(ECO_TOP)/final.gds $(ECO_TOP)/views/$(ECO_LEVEL).lef
	$(MAKE) FLOW_CORNER=slow $(ECO_TOP)/views/$(ECO_LEVEL)_slow.lib
	$(MAKE) FLOW_CORNER=typical $(ECO_TOP)/views/$(ECO_LEVEL)_typical.lib
	$(MAKE) FLOW_CORNER=fast $(ECO_TOP)/views/$(ECO_LEVEL)_fast.lib

# picture of the changed top, with the lane's own layout in each lane's place, the spare
# groups in grey and the spares that the change uses in black
ECO_SPARES := $(shell sed -n 's/^\(spare_g[0-9]*_[a-z0-9_]*\) .*/\1/p' eco/sweep_done/change.txt | sort -u | paste -sd '|')
doc/images/$(ECO_LEVEL).png: $(ECO_TOP)/final.def $(BUILD)/vpu_lane/final.def flow/common/picture.py
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen klayout -b -r flow/common/picture.py -rd def_file=$< \
	  -rd block_defs=$(BUILD)/vpu_lane/final.def \
	  -rd lef_files="$(SC_LEF) $(call macro_lef,$(MACROS_vpu) $(MACROS_vpu_lane))" \
	  -rd highlight='^($(ECO_SPARES))$$' -rd highlight_label="spares used by release 2.2" -rd png=$@ -rd width=1000

# release 2.1's top through to its layout, then the change to GDS, views and picture
eco-final: top-final
	$(MAKE) eco-handoff
	$(MAKE) doc/images/$(ECO_LEVEL).png

signoff-$(ECO_LEVEL): $(ECO_TOP)/final.gds $(ECO_SRC)/applied $(BUILD)/$(ECO_LEVEL)/synth.v
	@mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run signoff/$(ECO_LEVEL).toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(ECO_LEVEL) \
	  2>&1 | tee $(BUILD)/signoff/$(ECO_LEVEL).txt

.PHONY: eco-handoff eco-final signoff-$(ECO_LEVEL)

# own checks on the changed layout, as on the release's top
# The spares that the change uses leave their ties.
SPARES_USED_vpu_sweep_done := --used eco/sweep_done/change.txt
check_final_vpu_sweep_done = $(if $(filter 1,$(call check_timing_final,vpu_sweep_done)),$(call check_timing_final,vpu_lane),0)
scan_netlist_vpu_sweep_done = $(scan_netlist_vpu_lane) $(basename $(call check_def,vpu_sweep_done)).v
$(eval $(call estimate_rule,vpu_sweep_done))
$(eval $(call level_checks,vpu_sweep_done,vpu_lane vpu_sweep_done))
$(eval $(call antenna_rule,vpu_sweep_done))
$(eval $(call scan_rule,vpu_sweep_done))
$(eval $(call spare_rule,vpu_sweep_done))

$(CHECKS_DIR)/vpu_sweep_done/reset_x.txt: $(ECO_SRC)/applied flow/checks/reset_x_tb.sv
	$(call own_check,$(call reset_simulation,$(RTL_vpu_sweep_done),$(CHECKS_DIR)/vpu_sweep_done/reset_x.log),$(CHECKS_DIR)/vpu_sweep_done/reset_x.log)

# the bench's fault test on the changed top and the routed lanes
ECO_FAULTS_NETLISTS := $(ROUTED_FAULTS_LANE) $(ECO_TOP)/final.v
ECO_FAULTS_BENCH = $(ECO_SRC)/rtl/common/vpu_pkg.sv $(call design_bench_files,vpu_sweep_done)
$(CHECKS_DIR)/vpu_sweep_done/routed_faults.txt: $(ECO_SRC)/applied $(wildcard $(ECO_FAULTS_NETLISTS)) $(CHECKS_DIR)/cells.v \
  flow/checks/scan_clock_gate.v flow/checks/routed_faults_verdict.py
	$(call own_check,$(call routed_faults,$(ECO_FAULTS_NETLISTS),$(CHECKS_DIR)/vpu_sweep_done/routed_faults.log,$(ROUTED_FAULTS_STARTS),$(ECO_FAULTS_BENCH)),$(CHECKS_DIR)/vpu_sweep_done/routed_faults.log)

ECO_CHECKS := $(foreach check,flat_timing clock_insertion clock_slew clock_trunk utilization topmetal2_spacing scan_shift reset_x routed_faults antenna_strict spare_check,$(CHECKS_DIR)/vpu_sweep_done/$(check).txt)
OWN_CHECKS += $(ECO_CHECKS)
ECO_CHECK_TARGETS := $(patsubst $(CHECKS_DIR)/%.txt,own-check-%,$(ECO_CHECKS))
$(ECO_CHECK_TARGETS): own-check-%:
	@rm -f $(CHECKS_DIR)/$*.txt
	@$(MAKE) --no-print-directory $(CHECKS_DIR)/$*.txt
.PHONY: $(ECO_CHECK_TARGETS)

# hand-off files of the changed top, as of the release's levels
$(eval $(call handoff_level,$(ECO_LEVEL)))
