# Knotweed-VPU build: synthesis, layout stages and checks for the lane and the top
#
# Every stage writes build/LEVEL/STAGE.odb, .def and .v. A stage runs again only when
# the content of its inputs changes: its .sig file holds their hashes and is rewritten
# only when they differ.

SHELL := /bin/bash
THREADS ?= 6

# Thread count of each level's synthesis and layout. The tools give the same result
# again only at the same count, and the stages' signatures hold it, so it is pinned
# here to the count that built the layouts of record; THREADS sets the checks' jobs.
LAYOUT_THREADS_vpu_lane := 5
LAYOUT_THREADS_vpu := 8
FLOW_CORNER ?= slow
BUILD := build

# kit
# Sign-off reads the IHP SG13G2 views of the installed flow's platform, which differ from
# the kit's own in a few technology rules and via names, so the flow reads the same files.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CORNER_slow := slow_1p08V_125C
CORNER_fast := fast_1p32V_m40C
MACRO_CORNER_fast := fast_1p32V_m55C
CORNER_typical := typ_1p20V_25C
cell_lib = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_$(1)).lib
macro_lib = $(foreach macro,$(2),$(PLATFORM_DIR)/lib/$(macro)_$(or $(MACRO_CORNER_$(1)),$(CORNER_$(1))).lib)
macro_lef = $(foreach macro,$(1),$(PLATFORM_DIR)/lef/$(macro).lef)

# extraction at maximum RC
# Sign-off times the slow corner on the rules' capacitance times 1.12, and read the spine's
# worst paths 0.4 ns slower than the router's extraction did. Repair on a routed level
# reads a copy of the rules with every capacitance scaled alike; resistance stays.
export MAX_RC_RULES := $(BUILD)/kit/rcx_max.rules
$(MAX_RC_RULES): $(PLATFORM_DIR)/IHP_rcx_patterns.rules
	@mkdir -p $(@D)
	awk -v factor=1.12 '/^Metal / { resistance = ($$3 == "RESOVER") } \
	  NF == 4 && $$1 ~ /^[0-9.]+$$/ && !resistance { $$2 *= factor; $$3 *= factor } { print }' $< > $@

MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5

# The kit's plain clock gate, signal holder and double-drive flop stay out; the scan-ready
# clock gate is used throughout.
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp

# sources, as the design files list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
design_bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/$(1).json)
RTL_vpu_lane_listed := $(call design_files,vpu_lane)
RTL_vpu_listed := $(call design_files,vpu)

# levels
RTL_vpu_lane ?= $(RTL_vpu_lane_listed)
MACROS_vpu_lane := RM_IHPSG13_1P_256x48_c2_bm_bist
BLACKBOX_vpu_lane :=
STAGES_vpu_lane := 1_floorplan:flow/vpu_lane/floorplan.tcl 2_grid:flow/vpu_lane/grid.tcl \
  3_scan:flow/common/scan_swap.tcl 4_place:flow/vpu_lane/place.tcl \
  5_stitch:flow/common/scan_stitch.tcl 6_detail:flow/vpu_lane/detail.tcl

RTL_vpu ?= $(RTL_vpu_listed)
MACROS_vpu := RM_IHPSG13_1P_64x64_c2_bm_bist
BLACKBOX_vpu := vpu_lane
STAGES_vpu :=

# The top places the lanes as hardened blocks, from the views that the lane's flow writes.
ADDITIONAL_LEFS_vpu := $(BUILD)/vpu_lane/views/vpu_lane.lef
ADDITIONAL_LIBS_vpu = $(BUILD)/vpu_lane/views/vpu_lane_$(FLOW_CORNER).lib

# A build folder names its level, or a variant of a level that sets TOP_ and SDC_.
design_top = $(or $(TOP_$(1)),$(1))
design_sdc = $(or $(SDC_$(1)),constraints/$(1).func.sdc)

# the top's own stages, views and reports
include flow/vpu/vpu.mk
include flow/vpu_lane/backend.mk
include flow/checks/checks.mk
include model/model.mk

LEVELS := vpu_lane vpu
COMMON_TCL := flow/common/open.tcl flow/common/save.tcl flow/common/long_life.tcl flow/common/root_buffer.tcl flow/common/lef_rc.tcl flow/common/trunk_reroute.tcl flow/common/slew_repair.tcl flow/common/constant_trees.tcl flow/common/trunk_patch.tcl flow/common/spares.tcl flow/common/gate_clusters.tcl

.PHONY: all lane top synth sim ci ci-all ci-lane early-vpu_lane early-vpu check-bad-case clean FORCE
all: lane

include tools/flow.mk

# content signature of files and settings
# $(1) files, $(2) settings
define write_signature
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis of each level
define synthesis
$(BUILD)/$(1)/synth.sig: FORCE
	$$(call write_signature,$$(RTL_$(1)) constraints/$(1).func.sdc $(SYNTH_SCRIPT) flow/common/long_life.tcl,$$(RTL_$(1)) $(MACROS_$(1)) $(BLACKBOX_$(1)) $(PLATFORM_DIR) $(FLOW_CORNER) $(LAYOUT_THREADS_$(1)) $(DONT_USE_CELLS))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sig
	$$(call run_synthesis,$(1))

synth-$(1): $(BUILD)/$(1)/synth.v
.PHONY: synth-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis,$(level))))

# layout stages of each level, in order
# $(1) level, $(2) stage, $(3) script, $(4) input database or netlist
define layout_stage
$(BUILD)/$(1)/$(2).sig: FORCE | $(4)
	$$(call write_signature,$(3) $(COMMON_TCL) constraints/$(1).func.sdc $(basename $(4)).$(if $(filter %.odb,$(4)),def,v) \
	  $$(wildcard $$(ADDITIONAL_LEFS_$(1)) $$(ADDITIONAL_LIBS_$(1))),$(MACROS_$(1)) $(PLATFORM_DIR) $(FLOW_CORNER) $(LAYOUT_THREADS_$(1)) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE_CELLS) $(GLOBAL_PLACEMENT_ARGS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sig
	$$(call run_layout,$(1),$(2),$(3),$(4))

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
.PHONY: $(1)-$(2)
endef
stage_name = $(word 1,$(subst :, ,$(1)))
stage_script = $(word 2,$(subst :, ,$(1)))
define layout_level
$(eval previous := $(BUILD)/$(1)/synth.v)
$(foreach stage,$(STAGES_$(1)),
$(eval $(call layout_stage,$(1),$(call stage_name,$(stage)),$(call stage_script,$(stage)),$(previous)))
$(eval previous := $(BUILD)/$(1)/$(call stage_name,$(stage)).odb))
endef
$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))

synth: synth-vpu_lane synth-vpu

# top through its last stage so far
top: $(if $(STAGES_vpu),$(BUILD)/vpu/$(call stage_name,$(lastword $(STAGES_vpu))).odb,synth-vpu)

# lane through detailed placement, with its reports
lane: $(BUILD)/vpu_lane/reports/placed.txt

$(BUILD)/vpu_lane/reports/placed.txt: $(BUILD)/vpu_lane/6_detail.odb flow/vpu_lane/report.tcl
	$(call run_layout,vpu_lane,report,flow/vpu_lane/report.tcl,$<)

# checks for CI on the lane: the flow through global placement and scan stitching, its
# constraint and supply checks, the floorplan and scan targets (and that they still refuse
# a bad floorplan), equivalence with the RTL, and the early sign-off of both levels
CI_LANE := $(BUILD)/vpu_lane/5_stitch.odb

ci: ci-lane early-vpu

ci-lane: $(BUILD)/vpu_lane/ci/placed_checks.txt $(BUILD)/vpu_lane/ci/targets.txt check-bad-case \
  $(BUILD)/vpu_lane/ci/equivalence.txt early-vpu_lane

$(BUILD)/vpu_lane/ci/placed_checks.txt: $(CI_LANE) flow/checks/placed.tcl
	$(call run_layout,vpu_lane,ci/placed_checks,flow/checks/placed.tcl,$<)
	@cat $@

$(BUILD)/vpu_lane/ci/targets.txt: $(CI_LANE) flow/checks/targets.tcl
	$(call run_layout,vpu_lane,ci/targets,flow/checks/targets.tcl,$<)
	@cat $@

$(BUILD)/vpu_lane/ci/equivalence.txt: $(CI_LANE)
	$(call run_equivalence,vpu_lane,$(basename $<).v)

early-vpu_lane: $(CI_LANE)
	signoff run -j $(THREADS) signoff/vpu_lane.toml --early $(basename $<).def --out $(BUILD)/signoff/vpu_lane.early

early-vpu: $(BUILD)/vpu/synth.v
	signoff run -j $(THREADS) signoff/vpu.toml --early $< --out $(BUILD)/signoff/vpu.early

# The targets check must refuse this case: bank 2 turned by 90 degrees and a port moved
# to the north edge.
check-bad-case: $(CI_LANE)
	-$(call run_layout,vpu_lane,ci/bad_case,tests/cases/lane_bad_floorplan.tcl,$<)
	@if grep -q '^TARGETS FAIL' $(BUILD)/vpu_lane/ci/bad_case.txt; then \
	  echo "check-bad-case: the targets check refused the bad floorplan"; \
	else \
	  echo "check-bad-case: the targets check passed the bad floorplan"; exit 1; \
	fi

# The whole CI set: the sign-off command's source checks on both levels, then the lane's
# flow through placement with its checks, equivalence and the early sign-off. Every step
# runs, and the last line counts them.
CI_JOBS ?= 12
CI_STEPS := bench-vpu bench-vpu_lane ci limit-proof limit-proof-bad isolation-proof isolation-proof-bad \
  sweep-proof sweep-proof-bad

ci-all:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci step failed: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off of the whole unit: each level built from its sources to GDS and views, the
# sign-off command on each, then the own checks on every signed-off layout. Every step runs, the last line counts them, and only SIGNOFF
# PASS on every configuration signs off.
# SIGNOFF_ARGS=--record adds the runs' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := lane-final signoff-vpu_lane top-final signoff-vpu own-checks

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff step failed: $$step"; fi; \
	done; \
	for level in vpu_lane vpu; do \
	  echo "$$level: $$(tail -1 $(BUILD)/signoff/$$level.txt 2>/dev/null || echo 'no verdict')"; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
.PHONY: signoff

# Hand-off package: both levels' signed-off views, the grade set-up, parasitics at every
# corner, plain SDC of each mode checked against the sign-off's slack, the clock and
# supply reports, and a manifest. A build without sign-off reports is signed off first.
# HANDOFF_SIGNOFF_RUN=release takes the release runs' reports instead.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_TOLERANCE_PS ?= 5
HANDOFF_LEVELS ?= $(LEVELS)
include flow/common/handoff.mk

handoff:
	@for level in $(HANDOFF_LEVELS); do \
	  test -f $(BUILD)/signoff/$$level$(if $(HANDOFF_SIGNOFF_RUN),.$(HANDOFF_SIGNOFF_RUN))/report.json || \
	    { $(if $(HANDOFF_SIGNOFF_RUN),echo "handoff: no $(HANDOFF_SIGNOFF_RUN) run of $$level"; exit 1,$(MAKE) --no-print-directory signoff || true; break); }; \
	done
	$(MAKE) --no-print-directory handoff-parts
	python3 flow/common/handoff.py package --build $(BUILD) --work $(HANDOFF_WORK) --out $(HANDOFF) \
	  --levels $(HANDOFF_LEVELS) $(if $(HANDOFF_SIGNOFF_RUN),--signoff-run $(HANDOFF_SIGNOFF_RUN))
.PHONY: handoff

bench-%:
	signoff run -j $(CI_JOBS) signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$*.source

clean:
	rm -rf $(BUILD)/vpu_lane $(BUILD)/vpu

FORCE:

# proof of the correctable-error limit
# The set condition of IRQ_STATUS.CE_LIMIT, over every value of the registers and inputs,
# against the interface's rule in plain arithmetic. Counters can't be preloaded, so no
# bench reaches the words near saturation.
LIMIT_PROOF := $(BUILD)/proofs/ce_limit
CSR_SOURCES = $(filter rtl/top/vpu_csr%,$(RTL_vpu_listed))
LIMIT_PROOF_SCRIPT = prep -top vpu_csr; flatten; chformal -lower; async2sync; dffunmap; expose -evert-dff; opt_clean; sat -prove-asserts -verify

limit-proof:
	@mkdir -p $(LIMIT_PROOF)
	@yosys -p "read_slang rtl/common/vpu_pkg.sv $(CSR_SOURCES) tests/models/tie_cells.sv tests/proofs/ce_limit_check.sv --top vpu_csr; $(LIMIT_PROOF_SCRIPT)" \
	  > $(LIMIT_PROOF)/proof.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q 'SAT proof finished - no model found: SUCCESS' $(LIMIT_PROOF)/proof.log; then \
	    echo "LIMIT PROOF PASS: IRQ_STATUS.CE_LIMIT is set exactly as the interface states"; \
	  else \
	    echo "LIMIT PROOF FAIL: see $(LIMIT_PROOF)/proof.log"; exit 1; \
	  fi

# The proof must refuse the compare without the one that makes it at or above.
limit-proof-bad:
	@rm -rf $(LIMIT_PROOF)/bad && mkdir -p $(LIMIT_PROOF)/bad
	@sed -f tests/cases/ce_limit_compare_above.sed rtl/top/vpu_csr.sv > $(LIMIT_PROOF)/bad/vpu_csr.sv
	@if cmp -s rtl/top/vpu_csr.sv $(LIMIT_PROOF)/bad/vpu_csr.sv; then echo "limit-proof-bad: the case changed nothing"; exit 1; fi
	@yosys -p "read_slang rtl/common/vpu_pkg.sv $(LIMIT_PROOF)/bad/vpu_csr.sv $(filter-out %/vpu_csr.sv,$(CSR_SOURCES)) \
	  tests/models/tie_cells.sv tests/proofs/ce_limit_check.sv --top vpu_csr; $(LIMIT_PROOF_SCRIPT)" > $(LIMIT_PROOF)/bad/proof.log 2>&1; \
	  if grep -q 'SAT proof finished - model found: FAIL' $(LIMIT_PROOF)/bad/proof.log; then \
	    echo "limit-proof-bad: the proof refused the compare off by one, as it must"; \
	  else \
	    echo "limit-proof-bad: the proof did not refuse the compare off by one"; exit 1; \
	  fi

.PHONY: limit-proof limit-proof-bad

# proof of the multiplier's isolation compare
# An upset of the isolation register, in EX1 or in its EX2 copy, must fail that element at
# CK so that it is replayed. Each property spans one clock, and the state before that clock
# is left free, so two steps prove it from every state, reachable or not. The banks' macros
# are read as black boxes and their outputs cut free. The lane's own checks are written for
# simulation after a reset and are dropped here. No bench can upset the register.
ISOLATION_PROOF := $(BUILD)/proofs/isolation
ISOLATION_MACROS = $(call macro_lib,slow,$(MACROS_vpu_lane) $(MACROS_vpu))
ISOLATION_PROOF_SCRIPT = prep -top vpu_lane; chformal -remove t:\$$check n:u_isolation_check.* %d; memory_map; \
  chformal -lower; async2sync; dffunmap; cutpoint -blackbox; opt_clean; sat -seq 2 -prove-skip 1 -prove-asserts -verify

isolation-proof:
	@mkdir -p $(ISOLATION_PROOF)
	@yosys -p "read_liberty -lib $(ISOLATION_MACROS); read_slang --threads 1 $(RTL_vpu_lane_listed) tests/proofs/isolation_check.sv \
	  --top vpu_lane; $(ISOLATION_PROOF_SCRIPT)" > $(ISOLATION_PROOF)/proof.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q 'SAT proof finished - no model found: SUCCESS' $(ISOLATION_PROOF)/proof.log; then \
	    echo "ISOLATION PROOF PASS: an element whose isolation register differs from its operation fails at CK and is replayed"; \
	  else \
	    echo "ISOLATION PROOF FAIL: see $(ISOLATION_PROOF)/proof.log"; exit 1; \
	  fi

# The proof must refuse the lane with the EX2 compare tied off.
isolation-proof-bad:
	@rm -rf $(ISOLATION_PROOF)/bad && mkdir -p $(ISOLATION_PROOF)/bad
	@sed -f tests/cases/isolation_compare_off.sed rtl/lane/vpu_lane.sv > $(ISOLATION_PROOF)/bad/vpu_lane.sv
	@if cmp -s rtl/lane/vpu_lane.sv $(ISOLATION_PROOF)/bad/vpu_lane.sv; then echo "isolation-proof-bad: the case changed nothing"; exit 1; fi
	@yosys -p "read_liberty -lib $(ISOLATION_MACROS); read_slang --threads 1 $(filter-out %/vpu_lane.sv,$(RTL_vpu_lane_listed)) \
	  $(ISOLATION_PROOF)/bad/vpu_lane.sv tests/proofs/isolation_check.sv --top vpu_lane; $(ISOLATION_PROOF_SCRIPT)" \
	  > $(ISOLATION_PROOF)/bad/proof.log 2>&1; \
	  if grep -q 'SAT proof finished - model found: FAIL' $(ISOLATION_PROOF)/bad/proof.log; then \
	    echo "isolation-proof-bad: the proof refused the compare tied off, as it must"; \
	  else \
	    echo "isolation-proof-bad: the proof did not refuse the compare tied off"; exit 1; \
	  fi

.PHONY: isolation-proof isolation-proof-bad

# proof of IRQ_STATUS.SWEEP_DONE
# The interface's rules for the bit, its enable and irq, from every state of the
# configuration registers, reachable or not (tests/proofs/sweep_done_check.sv). It reaches
# what the bench cannot: SCRUB_SWEEPS at saturation, a sweep lost in a core reset, and a set
# and a clear in every cycle. Each bad case must fail it.
SWEEP_PROOF := $(BUILD)/proofs/sweep_done
SWEEP_CSR = rtl/top/vpu_csr.sv rtl/top/vpu_csr_perf.sv
SWEEP_CSR_OTHERS = $(filter-out $(SWEEP_CSR),$(CSR_SOURCES))
SWEEP_PROOF_SCRIPT = prep -top vpu_csr; flatten; chformal -lower; async2sync; dffunmap; opt_clean; sat -seq 2 -prove-skip 1 -prove-asserts -verify
# $(1) folder holding rtl/top/vpu_csr.sv and rtl/top/vpu_csr_perf.sv, $(2) log
sweep_proof = yosys -p "read_slang rtl/common/vpu_pkg.sv $(addprefix $(1)/,$(SWEEP_CSR)) \
  $(SWEEP_CSR_OTHERS) tests/models/tie_cells.sv tests/proofs/sweep_done_check.sv --top vpu_csr; \
  $(SWEEP_PROOF_SCRIPT)" > $(2) 2>&1

sweep-proof:
	@mkdir -p $(SWEEP_PROOF)
	@$(call sweep_proof,.,$(SWEEP_PROOF)/proof.log); status=$$?; \
	  asserts=$$(grep -c '^Import proof for assert' $(SWEEP_PROOF)/proof.log); \
	  if [ $$status -eq 0 ] && [ $$asserts -gt 0 ] && grep -q 'SAT proof finished - no model found: SUCCESS' $(SWEEP_PROOF)/proof.log; then \
	    echo "SWEEP PROOF PASS: $$asserts assertions; IRQ_STATUS.SWEEP_DONE, its enable and irq follow the interface from every state"; \
	  else \
	    echo "SWEEP PROOF FAIL: see $(SWEEP_PROOF)/proof.log"; exit 1; \
	  fi

# Each case patches one file of a copy of the registers; the proof must refuse it.
SWEEP_BAD_CASES := sweep_done_saturated:rtl/top/vpu_csr_perf.sv sweep_done_clear_wins:rtl/top/vpu_csr.sv

sweep-proof-bad:
	@failed=0; for entry in $(SWEEP_BAD_CASES); do \
	  case=$${entry%%:*}; file=$${entry#*:}; bad=$(SWEEP_PROOF)/bad/$$case; \
	  rm -rf $$bad && mkdir -p $$bad/rtl/top; \
	  for source in $(SWEEP_CSR); do cp $$source $$bad/$$source; done; \
	  sed -f tests/cases/$$case.sed $$file > $$bad/$$file; \
	  if cmp -s $$file $$bad/$$file; then echo "sweep-proof-bad: $$case changed nothing"; failed=1; continue; fi; \
	  $(call sweep_proof,$$bad,$$bad/proof.log); \
	  if grep -q 'SAT proof finished - model found: FAIL' $$bad/proof.log; then \
	    echo "sweep-proof-bad: the proof refused $$case, as it must"; \
	  else \
	    echo "sweep-proof-bad: the proof did not refuse $$case"; failed=1; \
	  fi; \
	done; exit $$failed

.PHONY: sweep-proof sweep-proof-bad
