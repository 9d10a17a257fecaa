TOP := tds_core
BUILD ?= build/$(TOP)
THREADS ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# KIT VIEWS
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LEFS := $(SRAM_DIR)/lef/$(SRAM).lef
MACRO_SLOW_LIBS := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
MACRO_FAST_LIBS := $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
MACRO_TYP_LIBS := $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
SDC_HELPER_DIR := /opt/signoff

SYNTH_SDC := constraints/func.sdc
EQUIV_DIR = $(realpath $(BUILD))/equiv
STAGES_DIR = $(BUILD)/stages
REPORT_DIR = $(BUILD)/reports

export TOP BUILD THREADS RTL_FILES PLATFORM_DIR SRAM_DIR TECH_LEF SC_LEF SLOW_LIB FAST_LIB
export MACRO_LEFS MACRO_SLOW_LIBS MACRO_FAST_LIBS SDC_HELPER_DIR SYNTH_SDC STAGES_DIR REPORT_DIR

# Extraction as sign-off runs it, by OpenROAD, for the ECO rounds and the final stage
export SIGNOFF_EXTRACT = openroad -threads $(THREADS) -no_init -no_splash -exit flow/signoff_extract.tcl

include tools/tools.mk
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
include $(wildcard mk/*.mk)

.PHONY: all synth floorplan place cts route eco eco-hold final schedule clock-picture equiv image clean FORCE
all: final schedule

# CONTENT STAMPS
# A stage depends on the stamp of its inputs, which is rewritten only when their content changes.
define stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@{ sha256sum $(1); echo "$(THREADS) $(TOP)"; } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SETUP_SCRIPTS := flow/setup.tcl flow/settings.tcl

# SYNTHESIS
synth: $(BUILD)/1_synth.v

$(BUILD)/synth.sum: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl)

$(BUILD)/1_synth.v: $(BUILD)/synth.sum
	rm -rf $(STAGES_DIR)
	NETLIST=$@ $(SYNTH_RUN)
	grep -E '^(Cells|Area|Registers)' $(REPORT_DIR)/synth_results.txt || true

# FLOORPLAN, SCAN SWAP, MACROS, PINS, GRID
floorplan: $(BUILD)/2_floorplan.odb

FLOORPLAN_SCRIPTS := $(SETUP_SCRIPTS) flow/floorplan.tcl flow/columns.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl

$(BUILD)/floorplan.sum: $(BUILD)/1_synth.v $(SYNTH_SDC) $(FLOORPLAN_SCRIPTS) FORCE
	$(call stamp,$(BUILD)/1_synth.v $(SYNTH_SDC) $(FLOORPLAN_SCRIPTS))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sum
	$(PNR_RUN) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl >/dev/null

# PLACEMENT AND SCAN STITCH
place: $(BUILD)/3_place.def $(BUILD)/reports/3_place.png

PLACE_SCRIPTS := $(SETUP_SCRIPTS) flow/channels.tcl flow/place.tcl flow/scan_stitch.tcl flow/channel_pull.tcl flow/reset_tree.tcl flow/report_place.tcl flow/skew_schedule.tcl

$(BUILD)/place.sum: $(BUILD)/2_floorplan.odb $(SYNTH_SDC) $(PLACE_SCRIPTS) FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb $(SYNTH_SDC) $(PLACE_SCRIPTS))

$(BUILD)/3_place.odb $(BUILD)/3_place.def: $(BUILD)/place.sum
	$(PNR_RUN) -log $(BUILD)/logs/3_place.log flow/place.tcl >/dev/null

# PICTURE
# The picture is drawn by OpenROAD from the DEF, without a display.
$(BUILD)/reports/3_place.png: $(BUILD)/3_place.def flow/image.tcl
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit \
		flow/image.tcl >$(BUILD)/logs/3_image.log 2>&1

# CLOCK TREE, SKEW SCHEDULE AND REPAIR
cts: $(BUILD)/4_cts.odb

LAYOUT_SCRIPTS := flow/corners.tcl flow/spef_corners.tcl flow/signoff_extract.tcl flow/settings.tcl flow/channels.tcl flow/report_stage.tcl tools/tools.mk
CTS_SCRIPTS := $(LAYOUT_SCRIPTS) flow/cts.tcl flow/gate_hoist.tcl flow/tree_sizing.tcl flow/skew_build.tcl flow/branch_delay.tcl flow/scan_balance.tcl flow/scan_order.tcl constraints/scan_shift.sdc $(CTS_TREE_HOOK)

$(BUILD)/cts.sum: $(BUILD)/3_place.odb $(SYNTH_SDC) $(CTS_SCRIPTS) FORCE
	$(call stamp,$(BUILD)/3_place.odb $(SYNTH_SDC) $(CTS_SCRIPTS))

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def: $(BUILD)/cts.sum
	$(PNR_RUN) -log $(BUILD)/logs/4_cts.log flow/cts.tcl >/dev/null

# ROUTING
route: $(BUILD)/5_route.odb

ROUTE_SCRIPTS := $(LAYOUT_SCRIPTS) flow/route.tcl

$(BUILD)/route.sum: $(BUILD)/4_cts.odb $(SYNTH_SDC) $(ROUTE_SCRIPTS) FORCE
	$(call stamp,$(BUILD)/4_cts.odb $(SYNTH_SDC) $(ROUTE_SCRIPTS))

$(BUILD)/5_route.odb: $(BUILD)/route.sum
	$(PNR_RUN) -log $(BUILD)/logs/5_route.log flow/route.tcl >/dev/null

# ECO ON EXTRACTED WIRES
# Hold and electrical limits are repaired on the extracted routes, and only the touched nets are
# routed again.
eco: $(BUILD)/5_eco.odb

ECO_SCRIPTS := $(LAYOUT_SCRIPTS) flow/eco.tcl flow/eco_route.tcl flow/branch_delay.tcl constraints/scan_shift.sdc

$(BUILD)/eco.sum: $(BUILD)/5_route.odb $(SYNTH_SDC) $(ECO_SCRIPTS) FORCE
	$(call stamp,$(BUILD)/5_route.odb $(SYNTH_SDC) $(ECO_SCRIPTS))

$(BUILD)/5_eco.odb: $(BUILD)/eco.sum
	$(PNR_RUN) -log $(BUILD)/logs/5_eco.log flow/eco.tcl >/dev/null

# SECOND ECO ROUND
# Hold in both modes and the electrical limits are read again on the first round's routes, and what
# they left is mended the same way.
eco-hold: $(BUILD)/5_eco_hold.odb

ECO_HOLD_SCRIPTS := $(LAYOUT_SCRIPTS) flow/eco_hold.tcl flow/eco_route.tcl flow/branch_delay.tcl constraints/scan_shift.sdc

$(BUILD)/eco_hold.sum: $(BUILD)/5_eco.odb $(SYNTH_SDC) $(ECO_HOLD_SCRIPTS) FORCE
	$(call stamp,$(BUILD)/5_eco.odb $(SYNTH_SDC) $(ECO_HOLD_SCRIPTS))

$(BUILD)/5_eco_hold.odb: $(BUILD)/eco_hold.sum
	$(PNR_RUN) -log $(BUILD)/logs/5_eco_hold.log flow/eco_hold.tcl >/dev/null

# FINAL DATABASE, DEF, GDS AND PICTURE
# The DEF is written before extraction, and the GDS is merged from it with the kit's cell and SRAM views.
final: $(BUILD)/6_final.gds $(BUILD)/reports/6_final.png

FINAL_SCRIPTS := $(LAYOUT_SCRIPTS) flow/final.tcl flow/final_report.tcl constraints/scan_shift.sdc

$(BUILD)/final.sum: $(BUILD)/5_eco_hold.odb $(SYNTH_SDC) $(FINAL_SCRIPTS) FORCE
	$(call stamp,$(BUILD)/5_eco_hold.odb $(SYNTH_SDC) $(FINAL_SCRIPTS))

# The database and DEF, then the extraction that sign-off runs (OpenROAD's; the router's own read 3.7%
# more capacitance on R16's layout), then the reports on it.
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.spef &: $(BUILD)/final.sum
	$(PNR_RUN) -log $(BUILD)/logs/6_final.log flow/final.tcl >/dev/null
	DEF=$(BUILD)/6_final.def SPEF=$(BUILD)/6_final.spef $(SIGNOFF_EXTRACT) \
		>$(BUILD)/logs/6_final_extract.log 2>&1 || { tail -20 $(BUILD)/logs/6_final_extract.log; exit 1; }
	$(PNR_RUN) -log $(BUILD)/logs/6_final_report.log flow/final_report.tcl >/dev/null

CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS := $(SRAM_DIR)/gds/$(SRAM).gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/merge_gds.py
	DEF=$< GDS=$@ LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" CELL_GDS="$(CELL_GDS) $(MACRO_GDS)" \
		LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map klayout -zz -r flow/merge_gds.py >$(BUILD)/logs/6_gds.log 2>&1

$(BUILD)/reports/6_final.png: $(BUILD)/6_final.def flow/image.tcl
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit \
		flow/image.tcl >$(BUILD)/logs/6_image.log 2>&1

# README PICTURE
# The final layout at 4 um a pixel, about 440 px wide and under 400 kB.
README_IMAGE ?= doc/layout.png

image: $(BUILD)/6_final.def flow/image.tcl
	DEF=$< IMAGE=$(README_IMAGE) IMAGE_RESOLUTION=4.0 QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) \
		-no_init -no_splash -exit flow/image.tcl >$(BUILD)/logs/readme_image.log 2>&1

# SKEW SCHEDULE TABLE
# Measured on the final database with its extracted parasitics at the slow corner. The table is
# rewritten on every run, and the target fails when a figure is outside its limit.
SCHEDULE_SOURCE ?= the build of commit $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . ':!doc' || echo ' with uncommitted changes')

schedule: $(BUILD)/6_final.odb
	SCHEDULE_SOURCE="$(SCHEDULE_SOURCE)" $(PNR_RUN) -log $(BUILD)/logs/schedule.log scripts/clock_schedule.tcl >/dev/null

# CLOCK PICTURE
# Sinks coloured by latency, from the sink list that the schedule table writes
CLOCK_IMAGE ?= doc/clock_tree.png

clock-picture:
	test -s $(BUILD)/reports/clock_sinks.csv || $(MAKE) --no-print-directory schedule || test -s $(BUILD)/reports/clock_sinks.csv
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/clock_picture.py $(BUILD)/reports/clock_sinks.csv $(CLOCK_IMAGE)

# EQUIVALENCE
equiv: $(BUILD)/equiv/result.txt

$(BUILD)/equiv.sum: $(BUILD)/1_synth.v $(RTL_FILES) $(EQUIV_TEMPLATE) FORCE
	$(call stamp,$(BUILD)/1_synth.v $(RTL_FILES) $(EQUIV_TEMPLATE))

$(BUILD)/equiv/result.txt: $(BUILD)/equiv.sum
	rm -rf $(BUILD)/equiv && mkdir -p $(BUILD)/equiv/in
	cp $(BUILD)/1_synth.v $(BUILD)/equiv/in/net.v
	cp -r $(STAGES_DIR) $(BUILD)/equiv/in/stages
	$(EQUIV_REF) >$(BUILD)/logs/equiv_ref.log 2>&1
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@SLOW_LIB@|$(SLOW_LIB)|g' -e 's|@MACRO_LIB@|$(MACRO_SLOW_LIBS)|g' \
		-e 's|@THREADS@|$(THREADS)|g' $(EQUIV_TEMPLATE) >$(BUILD)/equiv/job.yaml
	$(EQUIV_RUN) >$(abspath $(BUILD))/logs/equiv.log 2>&1; echo "exit $$?" >$(abspath $(BUILD))/equiv/status.txt
	tail -5 $(BUILD)/logs/equiv.log >$@
	grep -qx 'exit 0' $(BUILD)/equiv/status.txt

clean:
	rm -rf $(BUILD)

.DELETE_ON_ERROR:

FORCE:
