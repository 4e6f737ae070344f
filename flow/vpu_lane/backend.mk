# Lane back end: clock tree, routing, repair on the routed design and finish, then the
# GDS, the views for the top and the hand-off files

STAGES_vpu_lane += 7_cts:flow/vpu_lane/cts.tcl 8_route:flow/vpu_lane/route.tcl \
  8_eco:flow/vpu_lane/eco.tcl 9_finish:flow/vpu_lane/finish.tcl

LANE := $(BUILD)/vpu_lane

# settings of the layout tool for these stages
include tools/backend.mk

# bank views
# The banks' Liberty gives the read data pins a capacitance limit of 6.4e-14 in a
# library whose unit is the picofarad. The layout tool takes that as no load at all, so
# every repair left a 1x buffer at each pin, which lost 0.6 ns on the read path. The
# back-end stages read a copy with the limit in picofarads, 64 fF as the sign-off reads it.
LANE_BACKEND := $(foreach stage,7_cts 8_route 8_eco 9_finish,$(LANE)/$(stage).odb) \
  $(LANE)/views/vpu_lane.lef $(LANE)/views/vpu_lane_$(FLOW_CORNER).lib
$(LANE_BACKEND): private macro_lib = $(foreach macro,$(2),$(BUILD)/kit/lib/$(macro)_$(or $(MACRO_CORNER_$(1)),$(CORNER_$(1))).lib)
$(LANE_BACKEND): $(patsubst $(PLATFORM_DIR)/lib/%,$(BUILD)/kit/lib/%,$(call macro_lib,$(FLOW_CORNER),$(MACROS_vpu_lane)))

$(BUILD)/kit/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

# GDS
# The finish stage writes the final database, DEF, netlist and SPEF beside its own. The
# kit's layouts take the place of the cells' and banks' LEF views.
$(LANE)/final.gds: $(LANE)/9_finish.odb flow/common/merge_gds.py
	klayout -b -r flow/common/merge_gds.py -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(call macro_lef,$(MACROS_vpu_lane))" \
	  -rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS_vpu_lane),$(PLATFORM_DIR)/gds/$(macro).gds)" \
	  -rd def_file=$(LANE)/final.def -rd top_cell=vpu_lane -rd gds_out=$@ > $(LANE)/logs/gds.log 2>&1 \
	  || { tail -5 $(LANE)/logs/gds.log; exit 1; }

# views for the top
# The routed lane's views replace those of the placed lane. A corner named on the
# command line takes its view from the final SPEF by its date alone, because the
# stages' signatures hold the corner and would build the whole lane again at it:
# make FLOW_CORNER=fast build/vpu_lane/views/vpu_lane_fast.lib
# Each corner's Liberty comes from a session of its own.
LANE_VIEW_FROM := $(if $(filter command line,$(origin FLOW_CORNER)),$(LANE)/final.spef,$(LANE)/9_finish.odb)

$(LANE)/views/vpu_lane.lef: $(LANE_VIEW_FROM) flow/vpu_lane/views.tcl
	$(call run_layout,vpu_lane,views/lef,flow/vpu_lane/views.tcl,$(LANE)/9_finish.odb)

$(LANE)/views/vpu_lane_$(FLOW_CORNER).lib: $(LANE_VIEW_FROM) flow/vpu_lane/views.tcl
	$(call run_layout,vpu_lane,views/lib_$(FLOW_CORNER),flow/vpu_lane/views.tcl,$(LANE)/9_finish.odb)

# hand-off views: GDS, abstract and the Liberty of every corner, which make handoff packages
lane-handoff: $(LANE)/final.gds $(LANE)/views/vpu_lane.lef
	$(MAKE) FLOW_CORNER=slow $(LANE)/views/vpu_lane_slow.lib
	$(MAKE) FLOW_CORNER=typical $(LANE)/views/vpu_lane_typical.lib
	$(MAKE) FLOW_CORNER=fast $(LANE)/views/vpu_lane_fast.lib

# picture of the routed lane for the README
# The final DEF has no rule of its own, so lane-final draws the picture once the finish
# stage has run, and any finished build can be drawn. At 500 pixels the bank stack, the
# side channel and the datapath can be told apart.
doc/images/vpu_lane.png: $(LANE)/final.def flow/common/picture.py
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen klayout -b -r flow/common/picture.py -rd def_file=$< \
	  -rd block_defs= -rd lef_files="$(SC_LEF) $(call macro_lef,$(MACROS_vpu_lane))" \
	  -rd highlight='^spare_g' -rd highlight_label="spare groups" -rd png=$@ -rd width=500

# lane through to its GDS and views, and its full sign-off
lane-final: lane-handoff
	$(MAKE) doc/images/vpu_lane.png

signoff-vpu_lane: $(LANE)/final.gds
	@mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run signoff/vpu_lane.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/vpu_lane \
	  2>&1 | tee $(BUILD)/signoff/vpu_lane.txt

.PHONY: lane-handoff lane-final signoff-vpu_lane
