# Top level: layout stages, the lane's views and the placed report

STAGES_vpu := 1_floorplan:flow/vpu/floorplan.tcl 2_grid:flow/vpu/grid.tcl \
  3_scan:flow/common/scan_swap.tcl 4_place:flow/vpu/place.tcl \
  5_stitch:flow/common/scan_stitch.tcl 6_detail:flow/vpu/detail.tcl

# lane views
# The views follow the lane's latest layout by the date of its DEF. Once that exists,
# asking for a view never starts a lane stage, whose signature holds the corner. Each
# corner's Liberty comes from a session of its own:
# make FLOW_CORNER=fast build/vpu_lane/views/vpu_lane_fast.lib
LANE_VIEW_STAGE ?= 6_detail
LANE_VIEW_SOURCE := $(BUILD)/vpu_lane/$(LANE_VIEW_STAGE)
LANE_VIEW_INPUT := $(or $(wildcard $(LANE_VIEW_SOURCE).def),$(LANE_VIEW_SOURCE).odb)

$(BUILD)/vpu_lane/views/vpu_lane.lef: $(LANE_VIEW_INPUT) flow/vpu/lane_views.tcl
	$(call run_layout,vpu_lane,views/lef,flow/vpu/lane_views.tcl,$(LANE_VIEW_SOURCE).odb)

$(BUILD)/vpu_lane/views/vpu_lane_$(FLOW_CORNER).lib: $(LANE_VIEW_INPUT) flow/vpu/lane_views.tcl
	$(call run_layout,vpu_lane,views/lib_$(FLOW_CORNER),flow/vpu/lane_views.tcl,$(LANE_VIEW_SOURCE).odb)

lane-views: $(ADDITIONAL_LEFS_vpu) $(ADDITIONAL_LIBS_vpu)
.PHONY: lane-views

# The floorplan reads the lane's views, so a new view starts the top again.
$(BUILD)/vpu/1_floorplan.odb: $(ADDITIONAL_LEFS_vpu) $(ADDITIONAL_LIBS_vpu)

# placed top with its reports
$(BUILD)/vpu/reports/placed.txt: $(BUILD)/vpu/6_detail.odb flow/vpu/report.tcl
	$(call run_layout,vpu,report,flow/vpu/report.tcl,$<)

top-placed: $(BUILD)/vpu/reports/placed.txt
.PHONY: top-placed

# The README's picture of the top, drawn from the last stage that exists
PICTURE_STAGE_vpu ?= 6_detail
doc/images/vpu.png: $(BUILD)/vpu/$(PICTURE_STAGE_vpu).def flow/common/picture.tcl
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	  MACRO_LEFS="$(call macro_lef,$(MACROS_vpu)) $(ADDITIONAL_LEFS_vpu)" \
	  PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=5 \
	  openroad -no_init -exit flow/common/picture.tcl > $(BUILD)/vpu/logs/picture.log 2>&1

picture: doc/images/vpu.png
.PHONY: picture
