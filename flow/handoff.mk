# revision
HANDOFF_REVISION ?= a
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_FUNC_SDC ?= $(FUNC_SDC)
HANDOFF_SHIFT_SDC ?= $(SHIFT_SDC)
HANDOFF_DIR ?= build/handoff/$(HANDOFF_REVISION)
HANDOFF_PINS ?= doc/pins_$(HANDOFF_REVISION).csv
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS ?= slow typ fast
HANDOFF_SIGNAL_PINS = 1083

# revision B comes from the routed ECO, in a build folder of its own with the flow's file names
REVB_BUILD ?= build/revb
REVB_FUNC_SDC ?= constraints/revb/func.sdc
REVB_SHIFT_SDC ?= constraints/revb/shift.sdc
REVB_SETTINGS = HANDOFF_REVISION=b HANDOFF_BUILD=$(REVB_BUILD) HANDOFF_FUNC_SDC=$(REVB_FUNC_SDC) \
    HANDOFF_SHIFT_SDC=$(REVB_SHIFT_SDC)

HANDOFF_INPUTS = $(HANDOFF_BUILD)/6_final.def $(HANDOFF_BUILD)/6_final.gds $(HANDOFF_BUILD)/6_final.v \
    $(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC) $(FUNC_SDC) $(SHIFT_SDC)
HANDOFF_SETTINGS = HANDOFF_REVISION TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIB TYP_LIB FAST_LIB MACRO_SLOW_LIBS MACRO_TYP_LIBS \
    MACRO_FAST_LIBS RCX_RULES
HANDOFF_STAMP = $(HANDOFF_DIR)/logs/inputs
HANDOFF_VIEW = $(HANDOFF_DIR)/$(DESIGN)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_VIEW),.gds .lef .v _func.sdc _shift.sdc _pins.csv \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_CELLS_slow = $(SLOW_LIB)
HANDOFF_CELLS_typ = $(TYP_LIB)
HANDOFF_CELLS_fast = $(FAST_LIB)
HANDOFF_LIBS_slow = $(SLOW_LIB) $(MACRO_SLOW_LIBS)
HANDOFF_LIBS_typ = $(TYP_LIB) $(MACRO_TYP_LIBS)
HANDOFF_LIBS_fast = $(FAST_LIB) $(MACRO_FAST_LIBS)
HANDOFF_CAP_SCALE_slow = 1.12
HANDOFF_CAP_SCALE_typ = 1.0
HANDOFF_CAP_SCALE_fast = 0.88
HANDOFF_TOOL = openroad -threads $(HANDOFF_THREADS) -no_splash -exit

.PHONY: handoff handoff-b check-handoff check-handoff-b check-abstract check-timing-views check-parasitics \
    check-pin-order check-sdc-views handoff-cases case-pin-order case-abstract case-timing-views case-view-arc \
    case-parasitics case-sdc-view
handoff: $(HANDOFF_VIEWS)

# the views read the revision's routed results and never build them
$(HANDOFF_STAMP): FORCE
	@for file in $(HANDOFF_INPUTS); do \
	    [ -s $$file ] || { echo "FAIL handoff $(HANDOFF_REVISION): no $$file"; exit 1; }; \
	done
	@$(call stamp,$(HANDOFF_INPUTS),$(HANDOFF_SETTINGS))

# copies
$(HANDOFF_VIEW).gds: $(HANDOFF_STAMP)
	cp $(HANDOFF_BUILD)/6_final.gds $@
$(HANDOFF_VIEW).v: $(HANDOFF_STAMP)
	cp $(HANDOFF_BUILD)/6_final.v $@

# each constraint view is one file, with the project files that the mode sources written in
$(HANDOFF_VIEW)_func.sdc: $(HANDOFF_STAMP) scripts/sdc_view.tcl
	tclsh scripts/sdc_view.tcl $(HANDOFF_FUNC_SDC) $@
$(HANDOFF_VIEW)_shift.sdc: $(HANDOFF_STAMP) scripts/sdc_view.tcl
	tclsh scripts/sdc_view.tcl $(HANDOFF_SHIFT_SDC) $@

# pin order
$(HANDOFF_VIEW)_pins.csv: $(HANDOFF_STAMP) scripts/pin_order.py
	python3 scripts/pin_order.py $(HANDOFF_BUILD)/6_final.def $@

# abstract
$(HANDOFF_VIEW).lef: $(HANDOFF_STAMP) flow/handoff_lef.tcl
	HANDOFF_DEF=$(HANDOFF_BUILD)/6_final.def HANDOFF_LEF=$@.tmp \
	    $(HANDOFF_TOOL) flow/handoff_lef.tcl > $(HANDOFF_DIR)/logs/lef.log 2>&1 || (tail -20 $(HANDOFF_DIR)/logs/lef.log; false)
	mv $@.tmp $@

# parasitics of each corner
$(HANDOFF_VIEW)_%.spef: $(HANDOFF_STAMP) flow/handoff_spef.tcl
	HANDOFF_DEF=$(HANDOFF_BUILD)/6_final.def HANDOFF_CAP_SCALE=$(HANDOFF_CAP_SCALE_$*) HANDOFF_SPEF=$@.tmp \
	    $(HANDOFF_TOOL) flow/handoff_spef.tcl > $(HANDOFF_DIR)/logs/spef_$*.log 2>&1 || (tail -20 $(HANDOFF_DIR)/logs/spef_$*.log; false)
	mv $@.tmp $@

# timing model of each corner
# each corner is written in a session that loads that corner alone, because with several
# loaded the fast model takes the slow corner's delays
$(HANDOFF_VIEW)_%.lib: $(HANDOFF_VIEW)_%.spef flow/handoff_liberty.tcl
	HANDOFF_DEF=$(HANDOFF_BUILD)/6_final.def HANDOFF_SPEF=$< HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_CORNER=$* \
	    HANDOFF_SDC=$(HANDOFF_FUNC_SDC) HANDOFF_LIBERTY=$@.tmp \
	    $(HANDOFF_TOOL) flow/handoff_liberty.tcl > $(HANDOFF_DIR)/logs/liberty_$*.log 2>&1 || (tail -20 $(HANDOFF_DIR)/logs/liberty_$*.log; false)
	mv $@.tmp $@
	@grep "^worst slack" $(HANDOFF_DIR)/logs/liberty_$*.log

# revision B
handoff-b:
	@[ -d $(REVB_BUILD) ] || { echo "FAIL handoff b: no routed revision B in $(REVB_BUILD)"; exit 1; }
	@$(MAKE) --no-print-directory handoff $(REVB_SETTINGS)
check-handoff-b:
	@$(MAKE) --no-print-directory check-handoff $(REVB_SETTINGS)

# checks of the views
# like the other checks they read the views without building them, and a missing view fails
HANDOFF_CHECKS = $(CHECKS)/handoff_$(HANDOFF_REVISION)
check-handoff:
	@failed=""; \
	for check in check-abstract check-timing-views check-parasitics check-pin-order check-sdc-views; do \
	    $(CHECKS_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL handoff $(HANDOFF_REVISION):$$failed"; exit 1; fi; \
	echo "PASS handoff $(HANDOFF_REVISION)"

CHECK_LEF ?= $(HANDOFF_VIEW).lef
CHECK_PIN_TABLE ?= $(HANDOFF_VIEW)_pins.csv
check-abstract:
	@$(call require,$(CHECK_LEF) $(CHECK_PIN_TABLE),abstract)
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	CHECK_LEF=$(CHECK_LEF) CHECK_PINS=$(CHECK_PIN_TABLE) CHECK_SIGNAL_PINS=$(HANDOFF_SIGNAL_PINS) \
	    CHECK_TRIAL=tests/handoff/chip_trial.v timeout $(CHECK_TIMEOUT) \
	    openroad -no_splash -exit scripts/check_lef.tcl > $(HANDOFF_CHECKS)/abstract.log 2>&1 || status=$$?; \
	$(quiet) $(HANDOFF_CHECKS)/abstract.log | grep -v "^PASS" || true; \
	$(call verdict,abstract,$(HANDOFF_CHECKS)/abstract.log)

# a case replaces the view or the parasitics of one corner with CHECK_VIEW_<corner> or CHECK_SPEF_<corner>
check_view = $(or $(CHECK_VIEW_$(1)),$(HANDOFF_VIEW)_$(1).lib)
check_spef = $(or $(CHECK_SPEF_$(1)),$(HANDOFF_VIEW)_$(1).spef)
CHECK_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(call check_view,$(corner)))

# the views are compared with the routed layout timed alone at each corner, with the same
# clocks, port delays and load, within the tolerance
CHECK_TOLERANCE = 0.01
CHECK_LOAD = 0.020
check-timing-views:
	@$(call require,$(HANDOFF_BUILD)/6_final.def $(CHECK_VIEWS) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(call check_spef,$(corner))),timing views)
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	$(foreach corner,$(HANDOFF_CORNERS), \
	    CHECK_LIBS="$(HANDOFF_LIBS_$(corner))" CHECK_DEF=$(HANDOFF_BUILD)/6_final.def CHECK_SPEF=$(call check_spef,$(corner)) \
	        CHECK_LOAD=$(CHECK_LOAD) CHECK_FIGURES=$(HANDOFF_CHECKS)/layout_$(corner).txt timeout $(CHECK_TIMEOUT) \
	        openroad -threads $(HANDOFF_THREADS) -no_splash -exit scripts/check_views_flat.tcl \
	        > $(HANDOFF_CHECKS)/layout_$(corner).log 2>&1 || status=$$?;) \
	if [ $$status -ne 0 ]; then echo "FAIL timing views: the routed layout was not timed, see $(HANDOFF_CHECKS)"; exit 1; fi
	@status=0; \
	CHECK_CORNERS="$(HANDOFF_CORNERS)" CHECK_VIEWS="$(CHECK_VIEWS)" \
	    CHECK_CELLS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CELLS_$(corner)))" \
	    CHECK_FLAT="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/layout_$(corner).txt)" \
	    CHECK_TOLERANCE=$(CHECK_TOLERANCE) CHECK_LOAD=$(CHECK_LOAD) \
	    CHECK_WRAPPER=tests/handoff/toubkal_hdr_wrapper.v timeout $(CHECK_TIMEOUT) \
	    sta -no_splash -exit scripts/check_liberty.tcl > $(HANDOFF_CHECKS)/timing_views.log 2>&1 || status=$$?; \
	grep -v "^PASS" $(HANDOFF_CHECKS)/timing_views.log | grep -v "^Warning" || true; \
	$(call verdict,timing views,$(HANDOFF_CHECKS)/timing_views.log)

check-parasitics:
	@$(call require,$(HANDOFF_BUILD)/6_final.def $(foreach corner,$(HANDOFF_CORNERS),$(call check_spef,$(corner))),parasitics)
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	$(foreach corner,$(HANDOFF_CORNERS), \
	    CHECK_LIBS="$(HANDOFF_LIBS_$(corner))" CHECK_DEF=$(HANDOFF_BUILD)/6_final.def CHECK_SPEF=$(call check_spef,$(corner)) \
	        timeout $(CHECK_TIMEOUT) openroad -threads $(HANDOFF_THREADS) -no_splash -exit scripts/check_spef.tcl \
	        > $(HANDOFF_CHECKS)/parasitics_$(corner).log 2>&1 || status=$$?; \
	    $(quiet) $(HANDOFF_CHECKS)/parasitics_$(corner).log | sed "s/^/$(corner): /" || true;) \
	cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/parasitics_$(corner).log) > $(HANDOFF_CHECKS)/parasitics.log; \
	if [ $$(grep -c "^PASS" $(HANDOFF_CHECKS)/parasitics.log) -ne $(words $(HANDOFF_CORNERS)) ]; then status=1; fi; \
	$(call verdict,parasitics,$(HANDOFF_CHECKS)/parasitics.log)

# the committed pin table must equal the one built from the revision's layout
check-pin-order:
	@$(call require,$(HANDOFF_PINS) $(CHECK_PIN_TABLE),pin order)
	@mkdir -p $(HANDOFF_CHECKS)
	@if diff $(HANDOFF_PINS) $(CHECK_PIN_TABLE) > $(HANDOFF_CHECKS)/pin_order.diff; then \
	    echo "PASS pin order: $(HANDOFF_PINS) equals $(CHECK_PIN_TABLE)"; \
	else \
	    head -6 $(HANDOFF_CHECKS)/pin_order.diff; \
	    echo "FAIL pin order: $(HANDOFF_PINS) differs from $(CHECK_PIN_TABLE)"; exit 1; \
	fi

# each constraint view is read from an empty folder outside the repository, whose
# constraints/ holds files that stop any view that sources a path relative to it
CHECK_SDC_VIEWS ?= $(HANDOFF_VIEW)_func.sdc $(HANDOFF_VIEW)_shift.sdc
check-sdc-views:
	@$(call require,$(HANDOFF_BUILD)/6_final.def $(CHECK_SDC_VIEWS),sdc views)
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	folder=$$(mktemp -d /tmp/sdc_views.XXXXXX); \
	mkdir -p $$folder/constraints/revb; \
	for name in func shift revb/func revb/shift; do \
	    echo 'error "read constraints/'$$name'.sdc of the working folder"' > $$folder/constraints/$$name.sdc; \
	done; \
	rm -f $(HANDOFF_CHECKS)/sdc_views.log; \
	for view in $(abspath $(CHECK_SDC_VIEWS)); do \
	    (cd $$folder && CHECK_LIBS="$(HANDOFF_LIBS_slow)" CHECK_DEF=$(abspath $(HANDOFF_BUILD)/6_final.def) CHECK_SDC=$$view \
	        timeout $(CHECK_TIMEOUT) openroad -no_splash -exit $(CURDIR)/scripts/check_sdc_view.tcl) \
	        >> $(HANDOFF_CHECKS)/sdc_views.log 2>&1 || status=$$?; \
	done; \
	rm -rf $$folder; \
	grep -e "^PASS" -e "^FAIL" $(HANDOFF_CHECKS)/sdc_views.log || true; \
	if [ $$(grep -c "^PASS" $(HANDOFF_CHECKS)/sdc_views.log) -ne $(words $(CHECK_SDC_VIEWS)) ]; then status=1; fi; \
	$(call verdict,sdc views,$(HANDOFF_CHECKS)/sdc_views.log)

# bad inputs
handoff-cases:
	@failed=""; \
	for case in case-pin-order case-abstract case-timing-views case-view-arc case-parasitics case-sdc-view; do \
	    $(CHECKS_MAKE) $$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL handoff cases:$$failed"; exit 1; fi; \
	echo "PASS handoff cases"

case-pin-order:
	@mkdir -p $(CASES_DIR)
	@sh tests/cases/pin_table_edited.sh $(HANDOFF_PINS) $(CASES_DIR)/pin_table_edited.csv
	@$(call case_run,check-pin-order HANDOFF_PINS=$(CASES_DIR)/pin_table_edited.csv HANDOFF_CHECKS=$(CASES_DIR)/pin_order,pin_table_edited)
	@$(call case_expect,pin_table_edited,$(call case_failure,pin_table_edited.sh))

case-abstract:
	@mkdir -p $(CASES_DIR)
	@sh tests/cases/abstract_supply_topmetal2.sh $(HANDOFF_VIEW).lef $(CASES_DIR)/abstract_supply_topmetal2.lef
	@$(call case_run,check-abstract CHECK_LEF=$(CASES_DIR)/abstract_supply_topmetal2.lef HANDOFF_CHECKS=$(CASES_DIR)/abstract,abstract_supply_topmetal2)
	@$(call case_expect,abstract_supply_topmetal2,$(call case_failure,abstract_supply_topmetal2.sh))

case-timing-views:
	@mkdir -p $(CASES_DIR)
	@sh tests/cases/fast_view_slow_delays.sh $(HANDOFF_VIEW)_slow.lib $(CASES_DIR)/fast_view_slow_delays.lib
	@$(call case_run,check-timing-views CHECK_VIEW_fast=$(CASES_DIR)/fast_view_slow_delays.lib HANDOFF_CHECKS=$(CASES_DIR)/timing_views,fast_view_slow_delays)
	@$(call case_expect,fast_view_slow_delays,$(call case_failure,fast_view_slow_delays.sh))

case-view-arc:
	@mkdir -p $(CASES_DIR)
	@sh tests/cases/view_arc_late.sh $(HANDOFF_VIEW)_slow.lib $(CASES_DIR)/view_arc_late.lib
	@$(call case_run,check-timing-views CHECK_VIEW_slow=$(CASES_DIR)/view_arc_late.lib HANDOFF_CHECKS=$(CASES_DIR)/view_arc,view_arc_late)
	@$(call case_expect,view_arc_late,$(call case_failure,view_arc_late.sh))

case-parasitics:
	@mkdir -p $(CASES_DIR)
	@sh tests/cases/spef_net_dropped.sh $(HANDOFF_VIEW)_slow.spef $(CASES_DIR)/spef_net_dropped.spef
	@$(call case_run,check-parasitics CHECK_SPEF_slow=$(CASES_DIR)/spef_net_dropped.spef HANDOFF_CHECKS=$(CASES_DIR)/parasitics,spef_net_dropped)
	@$(call case_expect,spef_net_dropped,$(call case_failure,spef_net_dropped.sh))

case-sdc-view:
	@mkdir -p $(CASES_DIR)
	@sh tests/cases/sdc_view_sourced.sh $(HANDOFF_VIEW)_func.sdc $(CASES_DIR)/sdc_view_sourced.sdc
	@$(call case_run,check-sdc-views CHECK_SDC_VIEWS=$(CASES_DIR)/sdc_view_sourced.sdc HANDOFF_CHECKS=$(CASES_DIR)/sdc_views,sdc_view_sourced)
	@$(call case_expect,sdc_view_sourced,$(call case_failure,sdc_view_sourced.sh))
