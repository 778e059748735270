include tools/checks_tools.mk

CHECKS ?= build/checks
CHECKS_TOP ?= Makefile
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1200
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(CHECKS_TOP)
FINAL_DEF ?= $(BUILD)/6_final.def
FINAL_NETLIST ?= $(BUILD)/6_final.v
TYP_LIB = $(subst slow_1p08V_125C,typ_1p20V_25C,$(SLOW_LIB))
MACRO_TYP_LIBS = $(subst slow_1p08V_125C,typ_1p20V_25C,$(MACRO_SLOW_LIBS))
quiet = grep -v -e "^\[INFO" -e "ORD-2011"

# the checks read the flow's results and never build them, and a missing one fails its check
require = for file in $(1); do \
        [ -s $$file ] || { echo "FAIL $(2): no $$file"; exit 1; }; \
        sha256sum $$file; \
    done

# a check passes when its last run ended with status 0 and its log holds a PASS line and no FAIL line
verdict = if [ $$status -eq 0 ] && grep -q "^PASS" $(2) && ! grep -q "^FAIL" $(2); then \
        echo "PASS $(1)"; else echo "FAIL $(1): see $(2)"; exit 1; fi

CHECK_TARGETS = check-scan check-reset check-netlist-reset netlist-latency check-narrow-extractor check-narrow-late-word \
    check-listed check-clock check-outline check-pins
CASE_TARGETS = case-scan case-reset case-netlist-reset case-clock case-outline case-pin-side case-supply-layer \
    case-narrow-late-word
.PHONY: checks checks-cases check-reset-rtl $(CHECK_TARGETS) $(CASE_TARGETS)

# every check runs, and the summary fails if one of them failed
checks:
	@failed=""; \
	for check in $(CHECK_TARGETS); do \
	    $(CHECKS_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; \
	echo "PASS checks"

# scan shift through every chain of the routed netlist
SCAN_DIR ?= $(CHECKS)/scan
check-scan:
	@$(call require,$(FINAL_NETLIST),scan shift)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@status=0; \
	SCAN_NETLIST=$(FINAL_NETLIST) SCAN_CHAIN_FILE=$(SCAN_DIR)/chains.f timeout $(CHECK_TIMEOUT) \
	    openroad -no_splash -exit scripts/scan_chains.tcl > $(SCAN_DIR)/trace.log 2>&1 || status=$$?; \
	$(quiet) $(SCAN_DIR)/trace.log | grep -E "^(chain|[0-9]+ of|FAIL)" || true; \
	$(call verdict,scan chain trace,$(SCAN_DIR)/trace.log)
	@status=0; \
	cd $(SCAN_DIR) && timeout $(CHECK_TIMEOUT) $(SIMULATE) -f $(CURDIR)/tests/scan/cells.f $(abspath $(FINAL_NETLIST)) \
	    $(CURDIR)/tests/scan/scan_shift_tb.sv --top scan_shift_tb -f chains.f > shift.log 2>&1 || status=$$?; \
	cd $(CURDIR) && grep -E "^(chain|  first|FAIL)" $(SCAN_DIR)/shift.log || true; \
	$(call verdict,scan shift,$(SCAN_DIR)/shift.log)

# control outputs after both resets, four-state from an unknown start
RESET_DIR ?= $(CHECKS)/reset
RESET_SOURCES ?= $(FINAL_NETLIST)
check-reset:
	@$(call require,$(RESET_SOURCES),reset x)
	@rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	@status=0; \
	cd $(RESET_DIR) && timeout $(CHECK_TIMEOUT) $(SIMULATE) -f $(CURDIR)/tests/scan/cells.f $(abspath $(RESET_SOURCES)) \
	    $(CURDIR)/tests/scan/reset_x_tb.sv --top reset_x_tb > reset.log 2>&1 || status=$$?; \
	cd $(CURDIR) && grep -E "^(unknown|[0-9]+ cycles|[a-z_]+ unknown in|FAIL)" $(RESET_DIR)/reset.log || true; \
	$(call verdict,reset x,$(RESET_DIR)/reset.log)

check-reset-rtl:
	@$(CHECKS_MAKE) check-reset RESET_SOURCES="$(RTL_FILES)" RESET_DIR=$(CHECKS)/reset_rtl

# the bench's reset run on the synthesized and the routed netlist in the four-state
# simulator, in place of the sign-off command's gate-level run of it, whose
# two-state compile left a reset select net stale once test_mode rose
NETLIST_RESET_DIR ?= $(CHECKS)/netlist_reset
NETLIST_RESET_NETLISTS ?= $(BUILD)/1_synth.v $(FINAL_NETLIST)
BENCH_SOURCES = $(sort $(wildcard tests/bench/*.sv))
check-netlist-reset:
	@$(call require,$(NETLIST_RESET_NETLISTS),netlist reset run)
	@rm -rf $(NETLIST_RESET_DIR) && mkdir -p $(NETLIST_RESET_DIR)
	@status=0; \
	for netlist in $(NETLIST_RESET_NETLISTS); do \
	    log=$(NETLIST_RESET_DIR)/$$(basename $$netlist .v).log; \
	    timeout $(CHECK_TIMEOUT) $(SIMULATE) -f tests/scan/cells.f $$netlist $(BENCH_SOURCES) \
	        --top toubkal_hdr_tb --seed 1 +test=reset_both +period_ns=8.138 > $$log 2>&1 || status=1; \
	    if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "PASS reset run on $$netlist"; \
	    else echo "FAIL reset run on $$netlist"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS netlist reset run"; else echo "FAIL netlist reset run"; exit 1; fi

# clock tree of the routed layout with extracted wires, at each corner and mode
CLOCK_DIR ?= $(CHECKS)/clock
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= slow typ fast
CLOCK_SKEW_LIMIT = 0.6
CLOCK_INSERTION_LIMIT = 2.7
CLOCK_LIBS_slow = $(SLOW_LIB) $(MACRO_SLOW_LIBS)
CLOCK_LIBS_typ = $(TYP_LIB) $(MACRO_TYP_LIBS)
CLOCK_LIBS_fast = $(FAST_LIB) $(MACRO_FAST_LIBS)
CLOCK_SDC_func = $(FUNC_SDC)
CLOCK_SDC_shift = $(SHIFT_SDC)
CLOCK_RUNS = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(mode)_$(corner)))
check-clock:
	@$(call require,$(FINAL_DEF),clock tree)
	@rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	@status=0; \
	CLOCK_DEF=$(FINAL_DEF) CLOCK_DB=$(CLOCK_DIR)/final.odb CLOCK_SPEF=$(CLOCK_DIR)/final.spef timeout $(CHECK_TIMEOUT) \
	    openroad -no_splash -exit scripts/extract_parasitics.tcl > $(CLOCK_DIR)/extract.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || [ ! -s $(CLOCK_DIR)/final.spef ]; then echo "FAIL clock tree: no extraction, see $(CLOCK_DIR)/extract.log"; exit 1; fi
	@printf '%s\n' $(foreach run,$(CLOCK_RUNS),"$(run) $(CLOCK_SDC_$(firstword $(subst _, ,$(run)))) $(CLOCK_LIBS_$(lastword $(subst _, ,$(run))))") | \
	    xargs -P $(CHECK_THREADS) -L 1 sh -c 'sdc=$$1; shift; CLOCK_MODE=$${0%_*} CLOCK_CORNER=$${0#*_} CLOCK_SDC=$$sdc CLOCK_LIBS="$$*" \
	        CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	        CLOCK_DB=$(CLOCK_DIR)/final.odb CLOCK_SPEF=$(CLOCK_DIR)/final.spef timeout $(CHECK_TIMEOUT) \
	        openroad -no_splash -exit scripts/clock_tree.tcl > $(CLOCK_DIR)/$$0.log 2>&1 || true'
	@status=0; \
	for run in $(CLOCK_RUNS); do \
	    $(quiet) $(CLOCK_DIR)/$$run.log | grep -E "^(func|shift|  )" || true; \
	    grep -q "^PASS" $(CLOCK_DIR)/$$run.log || { grep "^FAIL" $(CLOCK_DIR)/$$run.log || echo "FAIL clock tree $$run: no result"; status=1; }; \
	done; \
	grep -h -E "^(PASS|FAIL)" $(addprefix $(CLOCK_DIR)/,$(addsuffix .log,$(CLOCK_RUNS))) > $(CLOCK_DIR)/results.log || true; \
	if [ $$(grep -c "^PASS" $(CLOCK_DIR)/results.log) -ne $(words $(CLOCK_RUNS)) ]; then status=1; fi; \
	$(call verdict,clock tree,$(CLOCK_DIR)/results.log)

# utilization and aspect ratio of the routed layout
OUTLINE_DIR ?= $(CHECKS)/outline
OUTLINE_UTILIZATION = 52
OUTLINE_UTILIZATION_TOLERANCE = 1.0
OUTLINE_ASPECT = 1.3
OUTLINE_ASPECT_TOLERANCE = 1.0
check-outline:
	@$(call require,$(FINAL_DEF),outline)
	@rm -rf $(OUTLINE_DIR) && mkdir -p $(OUTLINE_DIR)
	@status=0; \
	CHECK_DEF=$(FINAL_DEF) OUTLINE_UTILIZATION=$(OUTLINE_UTILIZATION) OUTLINE_UTILIZATION_TOLERANCE=$(OUTLINE_UTILIZATION_TOLERANCE) \
	    OUTLINE_ASPECT=$(OUTLINE_ASPECT) OUTLINE_ASPECT_TOLERANCE=$(OUTLINE_ASPECT_TOLERANCE) timeout $(CHECK_TIMEOUT) \
	    openroad -no_splash -exit scripts/outline.tcl > $(OUTLINE_DIR)/outline.log 2>&1 || status=$$?; \
	$(quiet) $(OUTLINE_DIR)/outline.log | grep -v "^PASS" || true; \
	$(call verdict,outline,$(OUTLINE_DIR)/outline.log)

# pin sides and layers of the routed layout
# the floorplan check's own pin-side and routing-layer results are read from its run on the
# routed layout, and the supply pins and the chip's layer are checked beside it
# DESCRIPTOR_EDGE is east for the base layout and north for revision b
PINS_DIR ?= $(CHECKS)/pins
DESCRIPTOR_EDGE ?= east
check-pins:
	@$(call require,$(FINAL_DEF),pins)
	@rm -rf $(PINS_DIR) && mkdir -p $(PINS_DIR)
	@status=0; \
	CHECK_DEF=$(FINAL_DEF) DESCRIPTOR_EDGE=$(DESCRIPTOR_EDGE) timeout $(CHECK_TIMEOUT) \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(PINS_DIR)/floorplan.log 2>&1 || true; \
	grep -E "^(PASS|FAIL) (pin-sides|routing-layers)" $(PINS_DIR)/floorplan.log > $(PINS_DIR)/results.log || true; \
	cat $(PINS_DIR)/results.log; \
	for name in pin-sides routing-layers; do \
	    grep -q "^PASS $$name" $(PINS_DIR)/results.log || { grep -q "^FAIL $$name" $(PINS_DIR)/results.log || echo "FAIL $$name: no result"; status=1; }; \
	done; \
	CHECK_DEF=$(FINAL_DEF) timeout $(CHECK_TIMEOUT) openroad -no_splash -exit scripts/supply_layers.tcl \
	    > $(PINS_DIR)/supply.log 2>&1 || status=1; \
	$(quiet) $(PINS_DIR)/supply.log || true; \
	grep -q "^PASS supply layers" $(PINS_DIR)/supply.log || status=1; \
	grep -h -E "^(PASS|FAIL)" $(PINS_DIR)/supply.log >> $(PINS_DIR)/results.log || true; \
	$(call verdict,pins,$(PINS_DIR)/results.log)

# bad inputs
# each case spoils a copy of a result, or stands in for one, and passes only when its check
# fails on it with the failure that the case names on its own fails line
CASES_DIR = $(CHECKS)/cases
case_expect = [ -n "$(2)" ] || { echo "FAIL case $(1): no expected failure in the case"; exit 1; }; \
    grep -q "^FAIL $(2)" $(CASES_DIR)/$(1).log || { echo "FAIL case $(1): no failure of $(2)"; exit 1; }; \
    echo "PASS case $(1): $$(grep -m1 "^FAIL $(2)" $(CASES_DIR)/$(1).log)"
case_run = if $(CHECKS_MAKE) $(1) > $(CASES_DIR)/$(2).log 2>&1; then echo "FAIL case $(2): the check passed"; exit 1; fi
case_failure = $(shell sed -n '1,2s/^[^a-z]*fails: //p' tests/cases/$(1))

checks-cases:
	@failed=""; \
	for case in $(CASE_TARGETS); do \
	    $(CHECKS_MAKE) $$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL cases:$$failed"; exit 1; fi; \
	echo "PASS cases"

case-scan:
	@mkdir -p $(CASES_DIR)
	@sh tests/cases/scan_enable_cut.sh $(FINAL_NETLIST) $(CASES_DIR)/scan_enable_cut.v
	@$(call case_run,check-scan FINAL_NETLIST=$(CASES_DIR)/scan_enable_cut.v SCAN_DIR=$(CASES_DIR)/scan,scan_enable_cut)
	@$(call case_expect,scan_enable_cut,$(call case_failure,scan_enable_cut.sh))

case-reset:
	@mkdir -p $(CASES_DIR)
	@$(call case_run,check-reset RESET_SOURCES=tests/cases/reset_x_unreset_error.v RESET_DIR=$(CASES_DIR)/reset,reset_x_unreset_error)
	@$(call case_expect,reset_x_unreset_error,$(call case_failure,reset_x_unreset_error.v))

case-netlist-reset:
	@mkdir -p $(CASES_DIR)
	@sh tests/cases/core_reset_tied.sh $(FINAL_NETLIST) $(CASES_DIR)/core_reset_tied.v
	@$(call case_run,check-netlist-reset NETLIST_RESET_NETLISTS=$(CASES_DIR)/core_reset_tied.v \
	    NETLIST_RESET_DIR=$(CASES_DIR)/netlist_reset,core_reset_tied)
	@$(call case_expect,core_reset_tied,$(call case_failure,core_reset_tied.sh))

case-clock:
	@mkdir -p $(CASES_DIR)
	@sh tests/cases/clock_leaf_delayed.sh $(FINAL_DEF) $(CASES_DIR)/clock_leaf_delayed.def
	@$(call case_run,check-clock FINAL_DEF=$(CASES_DIR)/clock_leaf_delayed.def CLOCK_DIR=$(CASES_DIR)/clock \
	    CLOCK_MODES=func CLOCK_CORNERS=slow,clock_leaf_delayed)
	@$(call case_expect,clock_leaf_delayed,$(call case_failure,clock_leaf_delayed.sh))

case-outline:
	@mkdir -p $(CASES_DIR)
	@sh tests/cases/outline_widened.sh $(FINAL_DEF) $(CASES_DIR)/outline_widened.def
	@$(call case_run,check-outline FINAL_DEF=$(CASES_DIR)/outline_widened.def OUTLINE_DIR=$(CASES_DIR)/outline,outline_widened)
	@$(call case_expect,outline_widened,$(call case_failure,outline_widened.sh))

case-pin-side:
	@mkdir -p $(CASES_DIR)
	@sh tests/cases/descriptor_pin_west.sh $(FINAL_DEF) $(CASES_DIR)/descriptor_pin_west.def
	@$(call case_run,check-pins FINAL_DEF=$(CASES_DIR)/descriptor_pin_west.def PINS_DIR=$(CASES_DIR)/pin_side,descriptor_pin_west)
	@$(call case_expect,descriptor_pin_west,$(call case_failure,descriptor_pin_west.sh))

case-supply-layer:
	@mkdir -p $(CASES_DIR)
	@sh tests/cases/supply_pin_topmetal2.sh $(FINAL_DEF) $(CASES_DIR)/supply_pin_topmetal2.def
	@$(call case_run,check-pins FINAL_DEF=$(CASES_DIR)/supply_pin_topmetal2.def PINS_DIR=$(CASES_DIR)/supply_layer,supply_pin_topmetal2)
	@$(call case_expect,supply_pin_topmetal2,$(call case_failure,supply_pin_topmetal2.sh))

case-narrow-late-word:
	@rm -rf $(CASES_DIR)/extractor_late_flag && mkdir -p $(CASES_DIR)/extractor_late_flag
	@sh tests/cases/extractor_late_flag.sh rtl/thdr_extractor.v $(NARROW_LATE_LIST) $(CASES_DIR)/extractor_late_flag
	@$(call case_run,check-narrow-late-word NARROW_LATE_LIST=$(CASES_DIR)/extractor_late_flag/sim.f \
	    NARROW_LATE_DIR=$(CASES_DIR)/narrow_late_word,extractor_late_flag)
	@$(call case_expect,extractor_late_flag,$(call case_failure,extractor_late_flag.sh))

# the latency run on the synthesized and the routed netlist, which must
# pass, keep the descriptor latency within 14 cycles and check the crossing bus every cycle
LATENCY_DIR ?= $(CHECKS)/netlist_latency
LATENCY_NETLISTS ?= $(BUILD)/1_synth.v $(FINAL_NETLIST)
DESC_LATENCY_LIMIT = 14
netlist-latency:
	@$(call require,$(LATENCY_NETLISTS),netlist latency run)
	@rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR)
	@status=0; \
	for netlist in $(LATENCY_NETLISTS); do \
	    log=$(LATENCY_DIR)/$$(basename $$netlist .v).log; \
	    timeout $(CHECK_TIMEOUT) $(SIMULATE) -f tests/scan/cells.f $$netlist $(BENCH_SOURCES) \
	        --top toubkal_hdr_tb --seed 1 +test=latency +period_ns=8.138 > $$log 2>&1 || status=1; \
	    latency=$$(sed -n 's/^FIGURE desc_latency_max //p' $$log); \
	    words=$$(sed -n 's/^run .*, \([0-9]*\) bus words$$/\1/p' $$log); \
	    echo "$$netlist: descriptor latency at most $${latency:-none} cycles, $${words:-no} bus words out after two cycles"; \
	    if [ "$$(tail -1 $$log)" = "BENCH PASS" ] && [ -n "$$latency" ] && [ "$$latency" -le $(DESC_LATENCY_LIMIT) ] \
	        && [ "$${words:-0}" -gt 0 ]; then echo "PASS latency run on $$netlist"; \
	    else echo "FAIL latency run on $$netlist"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS netlist latency run"; else echo "FAIL netlist latency run"; exit 1; fi


# the bench built a second time with six extractor slots, so that a section
# of a nine-field program takes two extractor cycles; the latency, rate and
# review runs must pass on it as they do with nine slots
NARROW_DIR ?= $(CHECKS)/narrow_extractor
NARROW_RUNS = narrow_extractor two_pass_latency latency two_pass_rate review
check-narrow-extractor:
	@rm -rf $(NARROW_DIR) && mkdir -p $(NARROW_DIR)
	@status=0; \
	for run in $(NARROW_RUNS); do \
	    log=$(NARROW_DIR)/$$run.log; \
	    timeout $(CHECK_TIMEOUT) $(SIMULATE) -f tests/bench/sim.f tests/narrow/toubkal_hdr_narrow.sv \
	        --top toubkal_hdr_narrow --seed 1 +test=$$run +period_ns=8.138 > $$log 2>&1 || status=1; \
	    grep -E "^(narrow_extractor:|two_pass_latency: worst|CASE .* fail$$|run .*: worst|REVIEW .* fail$$|ERROR .* carried at .*)" $$log || true; \
	    if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "PASS $$run run with six extractor slots"; \
	    else echo "FAIL $$run run with six extractor slots, see $$log"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS narrow extractor"; else echo "FAIL narrow extractor"; exit 1; fi

# the bench's sections whose descriptors need a timing word from a later beat
# (its late_word run), built with six extractor slots, where such a descriptor
# takes the word at the head of the descriptor queue; the run must pass, and it
# runs from a file list that a case can swap for one with a spoiled unit
NARROW_LATE_DIR ?= $(CHECKS)/narrow_late_word
NARROW_LATE_LIST ?= tests/bench/sim.f
check-narrow-late-word:
	@$(call require,$(NARROW_LATE_LIST),late timing word run with six extractor slots)
	@rm -rf $(NARROW_LATE_DIR) && mkdir -p $(NARROW_LATE_DIR)
	@status=0; \
	log=$(NARROW_LATE_DIR)/late_word.log; \
	timeout $(CHECK_TIMEOUT) $(SIMULATE) -f $(NARROW_LATE_LIST) tests/narrow/toubkal_hdr_narrow.sv \
	    --top toubkal_hdr_narrow +test=late_word +period_ns=8.138 > $$log 2>&1 || status=$$?; \
	grep -E "^(G3 .*: (pass|fail)$$|REVIEW |ERROR )" $$log | cut -c1-160 | head -40 || true; \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	    echo "PASS late timing word run with six extractor slots"; \
	else echo "FAIL late timing word run with six extractor slots, status $$status, see $$log"; exit 1; fi

# the review's listed cases, run apart from the sign-off's bench runs; each
# prints its figures and verdict, and the check passes once all six pass
LISTED_DIR ?= $(CHECKS)/listed
LISTED_CASES = Q3 Z8 L1 L4 M7 N1
check-listed:
	@rm -rf $(LISTED_DIR) && mkdir -p $(LISTED_DIR)
	@status=0; \
	log=$(LISTED_DIR)/listed.log; \
	timeout $(CHECK_TIMEOUT) $(SIMULATE) -f tests/bench/sim.f --top toubkal_hdr_tb --seed 1 +test=listed \
	    +period_ns=8.138 > $$log 2>&1 || status=1; \
	grep -E "^(Q3|Z8|L4|M7|N1): |^(L1 [a-z ]*|N1 [0-9,]+ bytes[^:]*): |^REVIEW" $$log || true; \
	for case in $(LISTED_CASES); do \
	    grep -q "^REVIEW $$case .* pass$$" $$log || { echo "FAIL listed case $$case"; status=1; }; \
	done; \
	[ "$$(tail -1 $$log)" = "BENCH PASS" ] || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS listed cases"; else echo "FAIL listed cases, see $$log"; exit 1; fi
