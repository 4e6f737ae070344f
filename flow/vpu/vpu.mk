# Top level: layout stages, the lane's views and the placed report

STAGES_vpu := 1_floorplan:flow/vpu/floorplan.tcl 2_grid:flow/vpu/grid.tcl \
  3_scan:flow/common/scan_swap.tcl 4_place:flow/vpu/place.tcl \
  5_stitch:flow/common/scan_stitch.tcl 6_detail:flow/vpu/detail.tcl

# lane views
# The top places the routed lane from its views, which the lane's back end writes
# (flow/vpu_lane/backend.mk), each corner's Liberty in a session of its own.

# The floorplan reads the lane's views, so a new view starts the top again.
$(BUILD)/vpu/1_floorplan.odb: $(ADDITIONAL_LEFS_vpu) $(ADDITIONAL_LIBS_vpu)

# placed top with its reports
$(BUILD)/vpu/reports/placed.txt: $(BUILD)/vpu/6_detail.odb flow/vpu/report.tcl
	$(call run_layout,vpu,report,flow/vpu/report.tcl,$<)

top-placed: $(BUILD)/vpu/reports/placed.txt
.PHONY: top-placed

# The README's picture of the top, drawn from the last stage that exists, with the
# lane's own final layout in each lane's place
PICTURE_STAGE_vpu ?= 6_detail
doc/images/vpu.png: $(BUILD)/vpu/$(PICTURE_STAGE_vpu).def $(BUILD)/vpu_lane/final.def flow/common/picture.py
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen klayout -b -r flow/common/picture.py -rd def_file=$< \
	  -rd block_defs=$(BUILD)/vpu_lane/final.def \
	  -rd lef_files="$(SC_LEF) $(call macro_lef,$(MACROS_vpu) $(MACROS_vpu_lane))" \
	  -rd highlight='^spare_g' -rd highlight_label="spare groups" -rd png=$@ -rd width=1000

picture: doc/images/vpu.png doc/images/vpu_lane.png
.PHONY: picture

# back end
include tools/top_backend.mk

STAGES_vpu += 7_cts:flow/vpu/cts.tcl 8_route:flow/vpu/route.tcl 9_finish:flow/vpu/finish.tcl

# load buffer views
# The load buffers' Liberty states the read data pins' capacitance limit in farads, which
# the router's timer takes as no load at all, so repair left a 1x buffer at each pin. The
# back-end stages read the lane's corrected copies of the kit's views (64 fF).
kit_macro_lib = $(foreach macro,$(2),$(BUILD)/kit/lib/$(macro)_$(or $(MACRO_CORNER_$(1)),$(CORNER_$(1))).lib)
TOP_BACKEND := $(foreach stage,7_cts 8_route 9_finish,$(BUILD)/vpu/$(stage).odb)
$(TOP_BACKEND): private macro_lib = $(kit_macro_lib)
$(TOP_BACKEND): $(call kit_macro_lib,$(FLOW_CORNER),$(MACROS_vpu)) $(call kit_macro_lib,fast,$(MACROS_vpu))

# Repair holds both corners in one session, so the fast views join the slow ones that
# the stage passes.
export TOP_FAST_LIB_FILES = $(call cell_lib,fast) $(call kit_macro_lib,fast,$(MACROS_vpu)) \
  $(BUILD)/vpu_lane/views/vpu_lane_fast.lib
$(TOP_BACKEND): $(BUILD)/vpu_lane/views/vpu_lane_fast.lib $(TOP_BACKEND_TOOL_FILES)

$(TOP_BACKEND): $(MAX_RC_RULES) flow/vpu/output_margin.tcl

# The finish stage writes the final database, DEF, netlist, SDC and SPEF beside its own.
# They have no rule of their own, so that a view at another corner, whose session
# changes every stage's signature, reads them as they are and starts no stage.
TOP := $(BUILD)/vpu

# GDS
# The kit's layouts take the place of the cells' and load buffers' LEF views, and the
# routed lane's GDS that of its abstract.
$(TOP)/final.gds: $(TOP)/final.def $(BUILD)/vpu_lane/final.gds flow/common/merge_gds.py
	klayout -b -r flow/common/merge_gds.py -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(call macro_lef,$(MACROS_vpu)) $(ADDITIONAL_LEFS_vpu)" \
	  -rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS_vpu),$(PLATFORM_DIR)/gds/$(macro).gds) $(BUILD)/vpu_lane/final.gds" \
	  -rd def_file=$< -rd top_cell=vpu -rd gds_out=$@ > $(TOP)/logs/gds.log 2>&1 \
	  || { tail -5 $(TOP)/logs/gds.log; exit 1; }

# views of the routed top
# The lane's view script serves any level: abstract LEF, or the Liberty of this
# session's corner from the final SPEF.
$(TOP)/views/vpu.lef: $(TOP)/final.spef flow/vpu_lane/views.tcl
	$(call run_layout,vpu,views/lef,flow/vpu_lane/views.tcl,$(TOP)/9_finish.odb)

$(TOP)/views/vpu_$(FLOW_CORNER).lib: $(TOP)/final.spef flow/vpu_lane/views.tcl
	$(call run_layout,vpu,views/lib_$(FLOW_CORNER),flow/vpu_lane/views.tcl,$(TOP)/9_finish.odb)

# hand-off views: GDS, abstract and the Liberty of every corner, which make handoff packages
top-handoff: $(TOP)/9_finish.odb
	$(MAKE) $(TOP)/final.gds $(TOP)/views/vpu.lef
	$(MAKE) FLOW_CORNER=slow $(TOP)/views/vpu_slow.lib
	$(MAKE) FLOW_CORNER=typical $(TOP)/views/vpu_typical.lib
	$(MAKE) FLOW_CORNER=fast $(TOP)/views/vpu_fast.lib

# top through to its GDS, views and picture
top-final: top-handoff
	$(MAKE) picture PICTURE_STAGE_vpu=final

# full sign-off of the top
signoff-vpu: $(TOP)/final.gds
	@mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run signoff/vpu.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/vpu \
	  2>&1 | tee $(BUILD)/signoff/vpu.txt

.PHONY: top-handoff top-final signoff-vpu
