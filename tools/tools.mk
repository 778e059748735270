# synthesis
SYNTH_THREADS ?= 4
SYNTHESIZE = gatesyn tools/synth.tcl

# layout
LAYOUT_THREADS ?= 8
ROUTER = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
ROUTER_HOOK = tools/router_setup.tcl
ROUTE_HOOK = tools/route_repair.tcl
export ROUTER_HOOK ROUTE_HOOK

# equivalence
EQUIV_THREADS ?= 4
EQUIV = eqcheck
REFERENCE = gatesyn ref

# the checker refuses paths through links and inputs in its working folder, and the RTL's
# x values (reads past the end of an array, an undriven wire) may take any value
EQUIV_DIR = $(realpath $(BUILD))/equiv
export EQUIV_DIR
$(BUILD)/equiv.pass: $(BUILD)/4_place.odb tools/equiv_netlist.tcl
	rm -rf $(EQUIV_DIR) $@
	mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE) --top $(DESIGN) --lib $(SLOW_LIB) $(addprefix --lib ,$(MACRO_SLOW_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(BUILD)/logs/equiv_reference.log 2>&1
	$(ROUTER) -log $(BUILD)/logs/equiv_netlist.log tools/equiv_netlist.tcl > /dev/null
	cp -r $(BUILD)/stages $(EQUIV_DIR)/in/stages
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(eval) ,$(comma) ,$(SLOW_LIB) $(MACRO_SLOW_LIBS))]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: [clk, cfg_clk]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(EQUIV_THREADS)" \
	    "budget_wall_s: 1500" \
	    "report_json: report.json" \
	    "log_file: equiv.log" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > $(abspath $(BUILD))/logs/equiv.log 2>&1 || (tail -30 $(abspath $(BUILD))/logs/equiv.log; false)
	@grep -m1 Verdict $(BUILD)/logs/equiv.log
	touch $@

# clock tree options of the router beyond OpenROAD's
CTS_ARGS ?=

# layout stream
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb tools/gds.tcl
	$(ROUTER) -log $(BUILD)/logs/6_gds.log tools/gds.tcl

# installed tools
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
