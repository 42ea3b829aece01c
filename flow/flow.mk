# Layout flow

PROJECT_DIR := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))))
include $(PROJECT_DIR)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PICTURE_EXE ?= openroad
LAYOUT_DIR ?= $(PROJECT_DIR)/build/flow
LAYOUT_NETLIST ?= $(PROJECT_DIR)/build/synth/maitland_gpe.v
LAYOUT_SDC ?= $(PROJECT_DIR)/constraints/flow.sdc
LAYOUT_CONSTRAINTS := $(LAYOUT_SDC) $(PROJECT_DIR)/constraints/func.sdc
RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/maitland_gpe/base
REPORTS := $(LAYOUT_DIR)/reports/ihp-sg13g2/maitland_gpe/base
LOGS := $(LAYOUT_DIR)/logs/ihp-sg13g2/maitland_gpe/base
PLACE_SCRIPTS := $(addprefix $(PROJECT_DIR)/flow/,bands.tcl die_size.tcl floorplan.tcl pdn.tcl pins.tcl \
	place_setup.tcl release_slices.tcl reset_tree.tcl rows.tcl scan_stitch.tcl scan_swap.tcl \
	seed_place.tcl slices.tcl tracks.tcl config.mk)

# The stock flow takes the netlist as its synthesis result. Its synthesis
# outputs are named old, so that no later call builds them again.
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) \
	SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
	OPENROAD_EXE=$(PLACE_ROUTE_EXE) PLACE_ROUTE_CTS_ARGS="$(PLACE_ROUTE_CTS_ARGS)" \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Run a script of ours in the flow's settings: $(call RUN,SCRIPT,LOG,VARIABLES)
RUN = $(LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/flow/$(1) RUN_LOG_NAME_STEM=$(2) $(3)

.PHONY: floorplan place cts grt route ci-place picture slice-figure timing timing-cts timing-grt \
	timing-detail-route timing-final routed-picture routed-slice-figure eco views check-floorplan check-flow

floorplan: $(RESULTS)/2_floorplan.def
place: $(RESULTS)/3_place.def
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/6_final.gds
ci-place: $(RESULTS)/3_3_place_gp.def check-flow check-floorplan

# Stages, each database kept
$(RESULTS)/1_synth.odb: $(LAYOUT_NETLIST) $(LAYOUT_CONSTRAINTS)
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	cp $(LAYOUT_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(PLACE_SCRIPTS)
	$(LAYOUT) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb
	$(LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(addprefix $(PROJECT_DIR)/flow/,clock_tree.tcl clock_report.tcl)
	$(LAYOUT) do-4_1_cts do-4_cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(addprefix $(PROJECT_DIR)/flow/,global_route.tcl reroute.tcl)
	$(LAYOUT) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(addprefix $(PROJECT_DIR)/flow/,detail_route.tcl decap.tcl)
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist and parasitics, then the merged GDS
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb
	@test -f $@

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(LAYOUT) do-gds

# Write a database as DEF, which every tool reads
$(RESULTS)/%.def: $(RESULTS)/%.odb
	$(LAYOUT) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_$* \
		ODB_FILE=$< DEF_FILE=$@

# Checks on the placed design
check-flow: $(RESULTS)/3_3_place_gp.odb
	$(call RUN,check_flow.tcl,check_flow,CHECK_ODB=$<)

check-floorplan: $(RESULTS)/3_3_place_gp.def
	$(call RUN,check_floorplan.tcl,check_floorplan,CHECK_DEF=$< CHECK_CHAINS=$(RESULTS)/scan_chains.txt FLOORPLAN_REPORT=$(REPORTS)/floorplan.rpt)

slice-figure: $(RESULTS)/3_place.def
	$(call RUN,slice_figure.tcl,slice_figure,SLICE_DEF=$< SLICE_REPORT=$(RESULTS)/slices.txt)

timing: $(RESULTS)/3_place.odb
	$(call RUN,timing.tcl,timing,TIMING_ODB=3_place.odb)

# Time a stage at each corner, one corner a session as sign-off does
define STAGE_TIMING
timing-$(1): $(RESULTS)/$(2).odb
	$$(call RUN,timing.tcl,timing_$(2)_slow,TIMING_ODB=$(2).odb CORNERS=slow)
	$$(call RUN,timing.tcl,timing_$(2)_fast,TIMING_ODB=$(2).odb CORNERS=fast)
endef
$(eval $(call STAGE_TIMING,cts,4_cts))
$(eval $(call STAGE_TIMING,grt,5_1_grt))
$(eval $(call STAGE_TIMING,detail-route,5_route))

# Timing ECO on the routed layout. The script writes the fill stage of the
# ECO variant, from which the stock steps make the final database and GDS.
FINAL := $(LAYOUT_DIR)/results/ihp-sg13g2/maitland_gpe/eco
FINAL_RUN = $(call RUN,$(1),$(2),FLOW_VARIANT=eco $(3))
$(FINAL)/6_final.gds: $(RESULTS)/6_final.odb $(PROJECT_DIR)/flow/eco.tcl
	$(call RUN,eco.tcl,eco,ECO_ODB=$(RESULTS)/6_final.odb ECO_RESULTS=$(FINAL))
	cp $(FINAL)/6_1_fill.sdc $(FINAL)/6_final.sdc
	$(LAYOUT) FLOW_VARIANT=eco do-6_report do-gds

$(FINAL)/6_final.def $(FINAL)/6_final.v $(FINAL)/6_final.spef: $(FINAL)/6_final.gds
	@test -f $@

eco: $(FINAL)/6_final.gds

# Time the final layout in each mode of sign-off
FINAL_TIMING = $(call FINAL_RUN,timing.tcl,timing_6_final_$(1)_$(2),TIMING_ODB=6_final.odb CORNERS=$(2) \
	TIMING_SDC=$(PROJECT_DIR)/constraints/$(1).sdc TIMING_SPEF=$(FINAL)/6_final.spef)
timing-final: $(FINAL)/6_final.spef
	$(call FINAL_TIMING,func,slow)
	$(call FINAL_TIMING,func,fast)
	$(call FINAL_TIMING,shift,slow)
	$(call FINAL_TIMING,shift,fast)

# Draw the placed and the final layout
PICTURE = QT_QPA_PLATFORM=offscreen $(LAYOUT) run OPENROAD_EXE=$(PICTURE_EXE) \
	RUN_SCRIPT=$(PROJECT_DIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture_$(1) \
	PICTURE_DEF=$(2) PICTURE_FILE=$(REPORTS)/$(1).png
picture: $(RESULTS)/3_place.def
	$(call PICTURE,placed,$<)

routed-picture: $(FINAL)/6_final.def
	$(call PICTURE,routed,$<)

# Count the slice registers on the final layout
routed-slice-figure: $(FINAL)/6_final.def
	$(call FINAL_RUN,slice_figure.tcl,slice_figure_routed,SLICE_DEF=$< SLICE_REPORT=$(RESULTS)/slices.txt)

# Hand-off views: GDS, abstract, timing models at each corner, netlist,
# parasitics and the constraints of each mode
HANDOFF := $(LAYOUT_DIR)/handoff
VIEWS = $(call FINAL_RUN,views.tcl,views_$(1)_$(2)_$(3),VIEW=$(1) VIEW_MODE=$(2) VIEW_DIR=$(HANDOFF) CORNERS=$(3))
views: $(FINAL)/6_final.gds $(FINAL)/6_final.v $(FINAL)/6_final.spef $(PROJECT_DIR)/flow/views.tcl
	mkdir -p $(HANDOFF)
	$(call VIEWS,liberty,func,slow)
	$(call VIEWS,liberty,func,fast)
	$(call VIEWS,constraints,func,slow)
	$(call VIEWS,constraints,shift,slow)
	cp $(FINAL)/6_final.gds $(HANDOFF)/maitland_gpe.gds
	cp $(FINAL)/6_final.def $(HANDOFF)/maitland_gpe.def
	cp $(FINAL)/6_final.v $(HANDOFF)/maitland_gpe.v
	cp $(FINAL)/6_final.spef $(HANDOFF)/maitland_gpe.spef
