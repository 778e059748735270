# revision b: descriptor pins on the north edge and the new port budgets, as an ECO on the
# routed base layout

REVB = build/revb
REVB_FUNC_SDC = constraints/revb/func.sdc
REVB_SHIFT_SDC = constraints/revb/shift.sdc
REVB_CONFIG = signoff/toubkal_hdr_revb.toml
ECO_BUILD = $(REVB)
include tools/eco_tools.mk

# descriptor pins
# neighbouring pins are two tracks apart on alternate layers, four tracks on each layer
DESC_PIN_PITCH = 0.96
DESC_PIN_MARGIN = 20
export DESC_PIN_PITCH DESC_PIN_MARGIN

# repair
# the base is padded to a hold margin of 0.1 ns, and padding every end of the revision that
# meets hold by less took 1,692 buffers in a trial, so the ECO mends only ends that miss
ECO_HOLD_MARGIN = -0.001
export ECO_HOLD_MARGIN

.PHONY: revb revb-gds revb-equiv revb-checks revb-checks-cases revb-bench
revb: revb-gds revb-equiv
revb-gds: $(REVB)/6_final.gds
revb-equiv: $(REVB)/equiv.pass

$(REVB)/6_final.odb: $(BUILD)/6_final.odb eco/revb.tcl $(REVB_FUNC_SDC) $(LAYOUT_SETUP)
	@mkdir -p $(REVB)/logs
	FUNC_SDC=$(REVB_FUNC_SDC) ECO_BASE=$(BUILD)/6_final.odb ECO_BUILD=$(REVB) \
	    $(ROUTER) -log $(REVB)/logs/eco.log eco/revb.tcl
$(REVB)/6_final.def $(REVB)/6_final.v: $(REVB)/6_final.odb ;
