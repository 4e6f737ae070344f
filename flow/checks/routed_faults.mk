# Replay latency on the routed netlists of the whole unit

# The sign-off's gate-level runs keep the lanes as RTL at the top level and make only one
# lane a netlist at the lane level. Here the bench's fault test runs on the routed top,
# whose four lanes are all the routed lane, so the replay path is counted in cycles through
# the layout's own logic. The bench pokes no name inside the unit and serves unchanged.
ROUTED_FAULTS_LANE := $(BUILD)/vpu_lane/final.v
ROUTED_FAULTS_TOP := $(BUILD)/vpu/final.v
ROUTED_FAULTS_NETLISTS := $(ROUTED_FAULTS_LANE) $(ROUTED_FAULTS_TOP)
ROUTED_FAULTS_BENCH := rtl/common/vpu_pkg.sv $(call design_bench_files,vpu)
ROUTED_FAULTS_SOURCES := $(CHECKS_DIR)/cells.v flow/checks/scan_clock_gate.v $(SRAM_MODELS)
ROUTED_FAULTS_STARTS := 1 2 3
ROUTED_FAULTS_LIMIT := 13
ROUTED_FAULTS_SECONDS := 1200

# Each start state is a seed of the unit's random two-state start, which the bench's reset
# must clear. A run takes about half a minute, so a time-out means a hung simulation.
# $(1) netlists, $(2) log, $(3) start states, $(4) bench files if not the release's
routed_faults_log = $(basename $(1)).start$(2).log
routed_faults = rm -f $(basename $(2)).start*.log; \
  $(foreach start,$(3),began=$$(date +%s); \
  timeout $(ROUTED_FAULTS_SECONDS) $(call run_check_netlist_bench,vpu_tb,$(ROUTED_FAULTS_SOURCES) $(1) \
  $(or $(4),$(ROUTED_FAULTS_BENCH)) +test=faults,vpu,$(start),$(call routed_faults_log,$(2),$(start))); \
  echo "run exit $$? after $$(( $$(date +%s) - began )) s" >> $(call routed_faults_log,$(2),$(start));) \
  python3 flow/checks/routed_faults_verdict.py --level vpu --limit $(ROUTED_FAULTS_LIMIT) --netlists "$(1)" \
  $(foreach start,$(3),$(call routed_faults_log,$(2),$(start))) > $(2) 2>&1

$(CHECKS_DIR)/vpu/routed_faults.txt: $(wildcard $(ROUTED_FAULTS_NETLISTS)) $(CHECKS_DIR)/cells.v \
  flow/checks/scan_clock_gate.v flow/checks/routed_faults_verdict.py $(ROUTED_FAULTS_BENCH)
	$(call own_check,$(call routed_faults,$(ROUTED_FAULTS_NETLISTS),$(CHECKS_DIR)/vpu/routed_faults.log,$(ROUTED_FAULTS_STARTS)),$(CHECKS_DIR)/vpu/routed_faults.log)

# bad case
# The lane's check report (chk_fail, chk_seq, chk_bank) passes two extra flops, so every
# rewind comes two cycles late and each replay costs two cycles more than the routed one.
bad-routed_faults: $(CHECKS_DIR)/cells.v tests/cases/routed_faults_late_check.sed
	@mkdir -p $(BAD_DIR)
	sed -f tests/cases/routed_faults_late_check.sed $(ROUTED_FAULTS_LANE) > $(BAD_DIR)/routed_faults_lane.v
	$(call expect_failure,routed_faults,$(call routed_faults,$(BAD_DIR)/routed_faults_lane.v $(ROUTED_FAULTS_TOP),$(call bad_log,routed_faults),1),replay_extra_cycles 1[4-9] over the quiet [0-9]+ exceeds,a replay in lane [0-3] at delay [0-7] took the vadd)

.PHONY: bad-routed_faults
