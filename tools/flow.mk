# Tool command lines: synthesis (gatesyn), layout (laypnr), equivalence (eqcheck), simulation (poppy)

SYNTH_SCRIPT := tools/synth.tcl


# $(1) level
define run_synthesis
	@mkdir -p $(BUILD)/$(1)/logs
	env DESIGN_TOP=$(call design_top,$(1)) SYNTH_DIR=$(BUILD)/$(1) THREADS=$(LAYOUT_THREADS_$(1)) \
	  LIB_FILES="$(call cell_lib,$(FLOW_CORNER)) $(call macro_lib,$(FLOW_CORNER),$(MACROS_$(1)))" \
	  LEF_FILES="$(TECH_LEF) $(SC_LEF) $(call macro_lef,$(MACROS_$(1)))" \
	  RTL_FILES="$(RTL_$(1))" RTL_INCLUDES="" SYNTH_BLACKBOX="$(BLACKBOX_$(1))" \
	  SDC_FILE=$(call design_sdc,$(1)) FLOW_CORNER=$(FLOW_CORNER) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  gatesyn --run-record $(BUILD)/$(1)/logs/synth.record.json $(SYNTH_SCRIPT) \
	  > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(BUILD)/$(1)/logs/synth.log
endef

# The timer's warnings for a name that matches nothing and for an exception left empty.
UNMATCHED_CONSTRAINT := STA-036[0-9]\].* not found|STA-0471

# Timing-driven global placement also times the ports against the clock tree still to be
# built. On the lane that took placed slack from -2.16 ns to +0.22 ns.
GLOBAL_PLACEMENT_ARGS := -virtual_cts

# $(1) level, $(2) stage, $(3) script, $(4) input database or netlist
define run_layout
	@mkdir -p $(dir $(BUILD)/$(1)/logs/$(2)) $(dir $(BUILD)/$(1)/$(2)) $(BUILD)/$(1)/reports
	env FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_INPUT=$(4) FLOW_CORNER=$(FLOW_CORNER) THREADS=$(LAYOUT_THREADS_$(1)) \
	  RESULTS_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	  MACRO_LEFS="$(call macro_lef,$(MACROS_$(1))) $(ADDITIONAL_LEFS_$(1))" \
	  LIB_FILES="$(call cell_lib,$(FLOW_CORNER)) $(call macro_lib,$(FLOW_CORNER),$(MACROS_$(1))) $(ADDITIONAL_LIBS_$(1))" \
	  SDC_FILE=$(call design_sdc,$(1)) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" GLOBAL_PLACEMENT_ARGS="$(GLOBAL_PLACEMENT_ARGS)" \
	  laypnr -no_init -no_splash -threads $(LAYOUT_THREADS_$(1)) -exit $(3) \
	  > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(BUILD)/$(1)/logs/$(2).log; then \
	  echo "$(2): a constraint matches nothing"; exit 1; fi
endef

# Equivalence of a layout netlist with the RTL, in functional mode with scan held off.
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the
# real build folder with its inputs one level down.
# $(1) level, $(2) netlist
define run_equivalence
	@rm -rf $(BUILD)/$(1)/eq && mkdir -p $(BUILD)/$(1)/eq/in $(dir $@)
	gatesyn ref --top $(call design_top,$(1)) $(foreach lib,$(call cell_lib,$(FLOW_CORNER)) $(call macro_lib,$(FLOW_CORNER),$(MACROS_$(1))),--lib $(lib)) \
	  --remove-port scan_out --threads $(THREADS) -o $(BUILD)/$(1)/eq/in/ref.v $(RTL_$(1)) \
	  > $(BUILD)/$(1)/logs/eq_ref.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/eq_ref.log; exit 1; }
	tclsh tools/drop_port.tcl scan_out $(2) $(BUILD)/$(1)/eq/in/net.v
	cp -r $(BUILD)/$(1)/hints $(BUILD)/$(1)/eq/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(call design_top,$(1))'"; \
	  echo "verilog_design2_top: '$(call design_top,$(1))'"; \
	  echo "liberty_files: [$(call quoted_list,$(call cell_lib,$(FLOW_CORNER)) $(call macro_lib,$(FLOW_CORNER),$(MACROS_$(1))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: report.json"; } > $(BUILD)/$(1)/eq/job.yaml
	cd $$(realpath $(BUILD)/$(1)/eq) && eqcheck --config job.yaml > ../logs/equivalence.log 2>&1; \
	  status=$$?; tail -5 ../logs/equivalence.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: eqcheck exit $$status"; exit 1; fi
	tail -5 $(BUILD)/$(1)/logs/equivalence.log > $@
endef
comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# testbench in the four-state simulator
# The kit's behavioural SRAM and cell models stand in for the macros and the clock gate.
SIM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(MACROS_vpu_lane) $(MACROS_vpu),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_FILES = $(RTL_vpu) $(call design_bench_files,vpu)
SIM_TEST ?= workload
sim:
	@mkdir -p $(BUILD)/sim
	poppy sim -DFUNCTIONAL -nospecify --threads $(THREADS) --top vpu_tb --seed 1 \
	  $(SIM_MODELS) $(SIM_FILES) +test=$(SIM_TEST) > $(BUILD)/sim/$(SIM_TEST).log 2>&1; \
	  status=$$?; tail -5 $(BUILD)/sim/$(SIM_TEST).log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(BUILD)/sim/$(SIM_TEST).log

# Tools that the flow and CI call and that no package install brings
REQUIRED_TOOLS := signoff gatesyn laypnr poppy eqcheck verilator yosys openroad klayout

tools-present:
	@for tool in $(REQUIRED_TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools present: $(REQUIRED_TOOLS)"
.PHONY: tools-present
