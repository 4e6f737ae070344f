# Hand-off files of each level: parasitics and plain SDC at every corner, each SDC checked
# against the sign-off's slack

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# The sign-off run whose reports the package takes: the plain one, or with
# HANDOFF_SIGNOFF_RUN=release the release run's (build/signoff/LEVEL.release).
HANDOFF_SIGNOFF_RUN ?=
handoff_signoff = $(BUILD)/signoff/$(1)$(if $(HANDOFF_SIGNOFF_RUN),.$(HANDOFF_SIGNOFF_RUN))

# The sign-off times the slow corner on the rules' capacitance times 1.12 and the fast one
# on 0.88 of it. Resistance stays nominal.
HANDOFF_SCALE_slow := 1.12
HANDOFF_SCALE_typical := 1
HANDOFF_SCALE_fast := 0.88

handoff_lefs = $(TECH_LEF) $(SC_LEF) $(call macro_lef,$(MACROS_$(1))) $(ADDITIONAL_LEFS_$(1))
handoff_libs = $(call cell_lib,$(2)) $(call macro_lib,$(2),$(MACROS_$(1))) \
  $(if $(filter vpu,$(call design_top,$(1))),$(BUILD)/vpu_lane/views/vpu_lane_$(2).lib)

# $(1) script, $(2) log
run_handoff_session = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

# parasitics
# $(1) level
define handoff_parasitics
$(HANDOFF_WORK)/$(1)/$(1).spef: $(BUILD)/$(1)/final.def flow/common/handoff_extract.tcl
	@mkdir -p $$(@D)
	env THREADS=$(HANDOFF_THREADS) HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_DEF=$$< \
	  HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SPEF=$$@ \
	  $(call run_handoff_session,flow/common/handoff_extract.tcl,$$(@D)/extract.log)

$(HANDOFF_WORK)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/$(1)/$(1).spef flow/common/handoff.py
	python3 flow/common/handoff.py scale-spef $$< $$@ $$(HANDOFF_SCALE_$$*)
endef

# constraints
# The port budgets count from the register nearest the mean clock arrival, which the
# constraints pick on the routed tree at each corner, so every corner has its own file.
# $(1) level, $(2) mode, $(3) corner
define handoff_constraints
$(HANDOFF_WORK)/$(1)/$(1).$(2).$(3).sdc: constraints/$(call design_top,$(1)).$(2).sdc flow/common/long_life.tcl \
  flow/common/handoff_sdc.tcl $(HANDOFF_WORK)/$(1)/$(1)_$(3).spef
	env HANDOFF_CORNER=$(3) HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" HANDOFF_LEFS="$(call handoff_lefs,$(1))" \
	  HANDOFF_DEF=$(BUILD)/$(1)/final.def HANDOFF_SPEF=$(HANDOFF_WORK)/$(1)/$(1)_$(3).spef \
	  HANDOFF_MODE_SDC=$$< HANDOFF_SDC=$$@ HANDOFF_TITLE="$(1), $(2) mode, $(3) corner: constraints for the hand-off" \
	  $(call run_handoff_session,flow/common/handoff_sdc.tcl,$$(@D)/sdc.$(2).$(3).log)

$(HANDOFF_WORK)/$(1)/sdc_check.$(2).$(3).txt: $(HANDOFF_WORK)/$(1)/$(1).$(2).$(3).sdc \
  $(HANDOFF_WORK)/$(1)/$(1)_$(3).spef flow/common/handoff_check.tcl $(call handoff_signoff,$(1))/report.json
	$$(call handoff_check,$(1),$(2),$(3))
endef

# Check of one written SDC, or of a bad copy of it.
# $(1) level, $(2) mode, $(3) corner, $(4) SDC, $(5) log
handoff_check_session = env HANDOFF_LEVEL=$(1) HANDOFF_TOP=$(call design_top,$(1)) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_CORNER_NAME=$(CORNER_$(3)) \
  HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" HANDOFF_NETLIST=$(BUILD)/$(1)/final.v \
  HANDOFF_SPEF=$(HANDOFF_WORK)/$(1)/$(1)_$(3).spef HANDOFF_SDC=$(4) \
  HANDOFF_REPORT=$(call handoff_signoff,$(1))/report.json \
  HANDOFF_ENDPOINTS=$(call handoff_signoff,$(1))/timing/$(2)/$(CORNER_$(3))/sta.tsv HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/common/handoff_check.tcl > $(5) 2>&1

# The verdict is kept only on a pass, so that a failed check runs again next time.
# $(1) level, $(2) mode, $(3) corner
define handoff_check
	@rm -f $@
	@$(call handoff_check_session,$(1),$(2),$(3),$<,$(basename $@).log); status=$$?; \
	  grep -E '^HANDOFF SDC (PASS|FAIL) ' $(basename $@).log | tail -1 > $@.line; \
	  if [ ! -s $@.line ]; then echo "HANDOFF SDC FAIL $(1) $(2) $(3): no verdict" | tee $@.line; tail -5 $(basename $@).log; fi; \
	  grep '^Over the limit: ' $(basename $@).log | head -5; \
	  cat $@.line; \
	  if [ $$status -eq 0 ] && grep -q ' PASS ' $@.line; then cp $@.line $@; else exit 1; fi
endef

# $(1) level
define handoff_level
$(eval $(call handoff_parasitics,$(1)))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraints,$(1),$(mode),$(corner)))))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))
HANDOFF_CHECKS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/$(level)/sdc_check.$(mode).$(corner).txt)))

# Every check runs, and the summary lists their verdicts.
handoff-sdc-check:
	@$(MAKE) --no-print-directory -s -k $(HANDOFF_CHECKS); status=$$?; \
	  for check in $(HANDOFF_CHECKS); do \
	    if [ -s $$check.line ]; then cat $$check.line; else echo "$$check: not run"; status=1; fi; \
	  done; \
	  exit $$status

# everything that the package takes from this folder
handoff-parts: handoff-sdc-check
	@$(MAKE) --no-print-directory $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)/$(level)_$(corner).spef))
	@for level in $(HANDOFF_LEVELS); do cat $(HANDOFF_WORK)/$$level/sdc_check.*.txt > $(HANDOFF_WORK)/$$level/sdc_check.txt; done

# bad cases
# The check must refuse each copy of a written SDC, and name the changed slack first.
# $(1) target, $(2) level, $(3) mode, $(4) corner, $(5) sed script, $(6) first slack over the limit
HANDOFF_BAD := $(HANDOFF_WORK)/bad
define handoff_bad
$(1): $(HANDOFF_WORK)/$(2)/$(2).$(3).$(4).sdc $(HANDOFF_WORK)/$(2)/$(2)_$(4).spef
	@mkdir -p $(HANDOFF_BAD)
	sed -f $(5) $$< > $(HANDOFF_BAD)/$(1).sdc
	@if cmp -s $$< $(HANDOFF_BAD)/$(1).sdc; then echo "$(1): the case changed nothing"; exit 1; fi
	@$$(call handoff_check_session,$(2),$(3),$(4),$(HANDOFF_BAD)/$(1).sdc,$(HANDOFF_BAD)/$(1).log) || true
	@grep '^Over the limit: ' $(HANDOFF_BAD)/$(1).log | head -5
	@line=$$$$(grep -E '^HANDOFF SDC (PASS|FAIL) ' $(HANDOFF_BAD)/$(1).log | tail -1); echo "$$$$line"; \
	  if echo "$$$$line" | grep -qF ' over the limit, first $(6)'; then \
	    echo "$(1): the check refused the changed delay, as it must"; \
	  else \
	    echo "$(1): the check did not refuse the changed delay"; exit 1; \
	  fi
endef

# The lane's functional SDC with chk_fail's early output delay lowered by 0.2 ns, which
# takes 0.2 ns from the worst output hold slack.
$(eval $(call handoff_bad,handoff-bad-case,vpu_lane,func,slow,tests/cases/handoff_sdc_output_hold.sed,chk_fail (hold)))

# The top's functional SDC with csr_araddr[2]'s late input delay lowered by 0.5 ns. No
# endpoint's worst path starts at that port, before or after, so only the input port
# comparison sees it.
$(eval $(call handoff_bad,handoff-bad-input,vpu,func,slow,tests/cases/handoff_sdc_input_delay.sed,input csr_araddr[2] (setup)))

.PHONY: handoff-sdc-check handoff-parts handoff-bad-case handoff-bad-input
