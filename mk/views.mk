# HAND-OFF VIEWS
# Written from the final database into $(VIEWS_DIR), never committed.
VIEWS_DIR = $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func scan_shift
VIEW_SDC := constraints/views.sdc
PYTHON ?= $(or $(PYTHON_EXE),python3)

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
VIEW_LIBS_slow_1p08V_125C = $(SLOW_LIB) $(MACRO_SLOW_LIBS)
VIEW_LIBS_typ_1p20V_25C = $(TYP_LIB) $(MACRO_TYP_LIBS)
VIEW_LIBS_fast_1p32V_m40C = $(FAST_LIB) $(MACRO_FAST_LIBS)

# The mode constraints are written at the first corner.
SDC_CORNER = $(firstword $(VIEW_CORNERS))

VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_MODE_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_FILES = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v \
	$(VIEW_SPEFS) $(VIEW_LIBERTY) $(VIEW_MODE_SDCS)

.PHONY: views check-views check-views-faults pin-table

views: $(VIEW_FILES)

# LAYOUT
$(VIEWS_DIR)/$(TOP).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v &: $(BUILD)/6_final.odb flow/views_abstract.tcl
	@mkdir -p $(VIEWS_DIR) $(BUILD)/logs
	VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN) -log $(BUILD)/logs/views_abstract.log flow/views_abstract.tcl >/dev/null

# PARASITICS
# The final stage writes the nominal SPEF and one for each of the slow and fast corners, with the
# capacitance scaled as sign-off scales it, so the views take those.
VIEW_SPEF_SOURCE_slow_1p08V_125C = $(BUILD)/6_final_slow.spef
VIEW_SPEF_SOURCE_typ_1p20V_25C = $(BUILD)/6_final.spef
VIEW_SPEF_SOURCE_fast_1p32V_m40C = $(BUILD)/6_final_fast.spef

$(VIEWS_DIR)/$(TOP)_%.spef: $(BUILD)/6_final.odb
	@test -n "$(VIEW_SPEF_SOURCE_$*)" || { echo "no SPEF for corner $*"; exit 1; }
	@mkdir -p $(@D)
	cp $(VIEW_SPEF_SOURCE_$*) $@

# TIMING MODELS
# One session for each corner, with that corner's Liberty and SPEF alone, because a session with several
# corners can give the fast model the slow clock-to-output, which hides hold misses at the top.
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef $(BUILD)/6_final.odb $(VIEW_SDC) $(SYNTH_SDC) flow/views_model.tcl
	@test -n "$(VIEW_LIBS_$*)" || { echo "no Liberty files for corner $*"; exit 1; }
	VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SPEF=$< VIEW_SDC=$(VIEW_SDC) \
		$(PNR_RUN) -log $(BUILD)/logs/views_$*.log flow/views_model.tcl >/dev/null

# MODE CONSTRAINTS
$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(VIEWS_DIR)/$(TOP)_$(SDC_CORNER).spef $(BUILD)/6_final.odb flow/views_sdc.tcl
	VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$* VIEW_LIBS="$(VIEW_LIBS_$(SDC_CORNER))" \
		VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$(SDC_CORNER).spef \
		$(PNR_RUN) -log $(BUILD)/logs/views_$*_sdc.log flow/views_sdc.tcl >/dev/null

# PIN TABLE
# Rewrites the committed table of pin positions from the final DEF.
pin-table: $(BUILD)/6_final.def scripts/pin_table.py scripts/check_views.py
	$(PYTHON) scripts/pin_table.py --def $< --out doc/pin_table.rst

# VIEW CHECK
VIEW_CHECKS_DIR ?= build/checks_views
VIEW_CHECK = $(PYTHON) scripts/check_views.py --top $(TOP) --def $(BUILD)/6_final.def --settings flow/settings.tcl \
	--corners $(VIEW_CORNERS) --modes $(VIEW_MODES)

check-views: views
	@$(VIEW_CHECK) --views $(VIEWS_DIR) --rtl rtl/$(TOP).sv

# FAULTS
# Each case plants one fault in a copy of the views, and passes only where the check fails on it with
# the item that the fault breaks.
VIEW_FAULTS := \
	views_lef_size:lef_size \
	views_lef_pin_side:lef_sides \
	views_lef_supply_layer:lef_supply \
	views_lib_pin_missing:liberty_pins \
	views_lib_arc_missing:liberty_arcs \
	views_lib_corner_swapped:liberty_corner \
	views_spef_net_missing:spef_nets \
	views_spef_unscaled:spef_scale \
	views_spef_empty:spef_nets \
	views_rtl_port_added:lef_pins \
	views_head_gate_open:liberty_arcs \
	views_file_missing:lef_size

check-views-faults: views
	@mkdir -p $(VIEW_CHECKS_DIR)/faults
	@$(PYTHON) tests/cases/views_faults.py --top $(TOP) --views $(VIEWS_DIR) --rtl rtl/$(TOP).sv \
		--corners $(VIEW_CORNERS) --out $(VIEW_CHECKS_DIR)/faults >$(VIEW_CHECKS_DIR)/faults/plant.log
	@passed=0; failed=0; \
	for fault in $(VIEW_FAULTS); do \
	  name=$${fault%%:*}; expected=$${fault#*:}; folder=$(VIEW_CHECKS_DIR)/faults/$$name; log=$$folder.log; \
	  rtl=$$folder/$(TOP).sv; [ -f $$rtl ] || rtl=rtl/$(TOP).sv; \
	  $(VIEW_CHECK) --views $$folder --rtl $$rtl >$$log 2>&1; status=$$?; \
	  line=$$(grep -E "^FAIL  $$expected\b" $$log | head -1 | cut -c1-140); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	    echo "PASS  $$name: $$line"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$name: exit $$status, no FAIL line for $$expected (see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "view faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
