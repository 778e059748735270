# revision b: descriptor pins on the north edge and the new port budgets, as an ECO on the
# routed base layout

REVB = build/revb
REVB_FUNC_SDC = constraints/revb/func.sdc
REVB_SHIFT_SDC = constraints/revb/shift.sdc
REVB_CONFIG = signoff/toubkal_hdr_revb.toml
ECO_BUILD = $(REVB)
include tools/eco_tools.mk

# descriptor pins
# neighbouring pins are two tracks apart on alternate vertical layers, so four tracks apart
# on each layer, and the group keeps 20 um from the ends of the north-east strip
DESC_PIN_LAYERS = Metal2 Metal4
DESC_PIN_PITCH = 0.96
DESC_PIN_MARGIN = 20
export DESC_PIN_LAYERS DESC_PIN_PITCH DESC_PIN_MARGIN

# repair
# sign-off read the descriptor ready path 0.12 ns under the router's own extraction in a
# trial, because its slow corner takes 1.12 times the capacitance, so setup repair aims at
# 0.25 ns. The base is padded to a hold margin of 0.1 ns, and padding every end of the
# revision that meets hold by less took 1,692 buffers in a trial, so the ECO mends only
# ends that miss.
ECO_SETUP_MARGIN = 0.25
ECO_HOLD_MARGIN = -0.001
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN

# setup is repaired once more on the slow corner's scaled capacitance, as in the route
# stage. On run 80 an ingress input's inverter into a 380 fF net read 0.26 ns slower at
# sign-off than in the typical extraction, past the margin above. The scaled rules leave
# the extraction's own spread, a few percent on nets not priced exactly.
ECO_SLOW_SETUP_MARGIN = 0.05
export ECO_SLOW_SETUP_MARGIN

.PHONY: revb revb-gds revb-equiv revb-checks revb-checks-cases revb-bench revb-signoff
revb: revb-gds revb-equiv
revb-gds: $(REVB)/6_final.gds
revb-equiv: $(REVB)/equiv.pass

$(REVB)/6_final.odb: $(BUILD)/6_final.odb $(RCX_SLOW_RULES) eco/revb.tcl eco/revb.mk $(ECO_REPAIR_HOOK) $(REVB_FUNC_SDC) $(LAYOUT_SETUP)
	@mkdir -p $(REVB)/logs
	FUNC_SDC=$(REVB_FUNC_SDC) ECO_BASE=$(BUILD)/6_final.odb ECO_BUILD=$(REVB) \
	    $(ROUTER) -log $(REVB)/logs/eco.log eco/revb.tcl
$(REVB)/6_final.def $(REVB)/6_final.v: $(REVB)/6_final.odb ;
$(RCX_SLOW_RULES): $(BUILD)/6_final.odb ;

# project's own checks on the revision
# the synthesized netlist is the base's, and the pin check holds the descriptor pins to
# the north edge
REVB_CHECKS = $(CHECKS_MAKE) FINAL_DEF=$(REVB)/6_final.def FINAL_NETLIST=$(REVB)/6_final.v \
    FUNC_SDC=$(REVB_FUNC_SDC) SHIFT_SDC=$(REVB_SHIFT_SDC) DESCRIPTOR_EDGE=north CHECKS=$(REVB)/checks
revb-checks:
	@$(REVB_CHECKS) checks

# bad inputs of the revision
# besides the base's cases, the pin check must fail on the revision with its descriptor
# pins on the east edge, and on the base layout, whose descriptor pins are there. Both
# cases run under the revision's settings.
revb-checks-cases:
	@failed=""; \
	for case in checks-cases revb-case-pins-east revb-case-base-pins; do \
	    $(REVB_CHECKS) $$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL revision cases:$$failed"; exit 1; fi; \
	echo "PASS revision cases"

revb-case-pins-east:
	@mkdir -p $(CASES_DIR)
	@sh tests/cases/descriptor_pins_east.sh $(FINAL_DEF) $(CASES_DIR)/descriptor_pins_east.def
	@$(call case_run,check-pins FINAL_DEF=$(CASES_DIR)/descriptor_pins_east.def PINS_DIR=$(CASES_DIR)/pins_east,descriptor_pins_east)
	@$(call case_expect,descriptor_pins_east,$(call case_failure,descriptor_pins_east.sh))

revb-case-base-pins:
	@mkdir -p $(CASES_DIR)
	@$(call case_run,check-pins FINAL_DEF=$(BUILD)/6_final.def PINS_DIR=$(CASES_DIR)/base_pins,base_pins)
	@$(call case_expect,base_pins,pin-sides)

# bench on the revision's netlists
revb-bench:
	@$(CHECKS_MAKE) netlist-latency LATENCY_NETLISTS="$(BUILD)/1_synth.v $(REVB)/6_final.v" \
	    LATENCY_DIR=$(REVB)/checks/bench

# whole sign-off run of the revision, then its own checks and bench runs
revb-signoff: revb
	@status=0; \
	$(CHECKS_MAKE) handoff-b || status=1; \
	signoff run $(REVB_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(CHECKS_MAKE) revb-checks || status=1; \
	$(CHECKS_MAKE) revb-bench || status=1; \
	$(CHECKS_MAKE) check-handoff-b || status=1; \
	exit $$status
