# equivalence of an ECO's routed netlist with the RTL, set up as for the base's placed
# netlist in tools.mk; the caller gives ECO_BUILD
ECO_EQUIV_DIR = $(shell realpath -m $(ECO_BUILD))/equiv
$(ECO_BUILD)/equiv.pass: $(ECO_BUILD)/6_final.odb tools/equiv_final_netlist.tcl
	rm -rf $(ECO_EQUIV_DIR) $@
	mkdir -p $(ECO_EQUIV_DIR)/in $(ECO_BUILD)/logs
	$(REFERENCE) --top $(DESIGN) --lib $(SLOW_LIB) $(addprefix --lib ,$(MACRO_SLOW_LIBS)) --remove-port scan_out \
	    --findings $(ECO_EQUIV_DIR)/in/findings.txt -o $(ECO_EQUIV_DIR)/in/reference.v $(RTL_FILES) \
	    > $(ECO_BUILD)/logs/equiv_reference.log 2>&1
	EQUIV_DB=$(ECO_BUILD)/6_final.odb EQUIV_DIR=$(ECO_EQUIV_DIR) \
	    $(ROUTER) -log $(ECO_BUILD)/logs/equiv_netlist.log tools/equiv_final_netlist.tcl > /dev/null
	cp -r $(BUILD)/stages $(ECO_EQUIV_DIR)/in/stages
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
	    "log_file: equiv.log" > $(ECO_EQUIV_DIR)/job.yaml
	cd $(ECO_EQUIV_DIR) && $(EQUIV) --config job.yaml > $(shell realpath -m $(ECO_BUILD))/logs/equiv.log 2>&1 \
	    || (tail -30 $(shell realpath -m $(ECO_BUILD))/logs/equiv.log; false)
	@grep -m1 Verdict $(ECO_BUILD)/logs/equiv.log
	touch $@

# layout stream of an ECO, by the base's stream script
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb tools/gds.tcl
	BUILD=$(ECO_BUILD) $(ROUTER) -log $(ECO_BUILD)/logs/6_gds.log tools/gds.tcl

# repair of an ECO with the router's own options
ECO_REPAIR_HOOK = tools/eco_repair.tcl
export ECO_REPAIR_HOOK
