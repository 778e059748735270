SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec

BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

include flow/config.mk
include tools/tools.mk
include scripts/checks.mk
include flow/handoff.mk
SIGNOFF_CONFIG = signoff/toubkal_hdr.toml
# whole runs write their figures to runs/signoff.csv
SIGNOFF_FLAGS ?= --record
SDC_HELPER_DIR = /opt/signoff
comma = ,

# settings that each stage reads, so that a stage is redone when one of its own changes
KIT_SETTINGS = DESIGN FUNC_SDC SDC_HELPER_DIR TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIB FAST_LIB MACRO_SLOW_LIBS \
    MACRO_FAST_LIBS RC_FILE RCX_RULES DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER
SYNTH_SETTINGS = DESIGN FUNC_SDC SDC_HELPER_DIR TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIB MACRO_SLOW_LIBS DONT_USE \
    TIE_HIGH TIE_LOW SYNTH_FILES
FLOORPLAN_SETTINGS = CORE_WIDTH CORE_HEIGHT UTILIZATION GROWTH CORE_MARGIN WEST_STRIP WEST_STRIP_MIN EAST_STRIP_MIN CHANNEL_WIDTH \
    CHANNEL_MIN FRAME_BAND HALO_PIN HALO_OTHER CHANNEL_DENSITY CAPTURE_DEPTH STAGE1_WIDTH BUS_REPEATER BUS_PIN_PITCH \
    SOUTH_PIN_PITCH SIDE_PIN_PITCH SCAN_TWINS
GRID_SETTINGS = HALO_OTHER STRAP_WIDTH STRAP_PITCH STRAP_VDD_X STRAP_VSS_X SRAM_STRAP_WIDTH SRAM_STRAP_PITCH \
    SRAM_STRAP_START
PLACE_SETTINGS = TIE_HIGH TIE_LOW PLACE_DENSITY SETUP_MARGIN SLEW_MARGIN CAP_MARGIN SCAN_CHAINS SCAN_CFG_CHAINS
CTS_SETTINGS = CLOCK_ROOT_CELL CLOCK_BUFFERS CLOCK_CLUSTER_SIZE CTS_ARGS SETUP_MARGIN HOLD_MARGIN
ROUTE_SETTINGS = SETUP_MARGIN ROUTED_SETUP_MARGIN SLOW_CAP_FACTOR HOLD_MARGIN SLEW_MARGIN CAP_MARGIN FILL_CELLS ANTENNA_DIODE
export BUILD SHIFT_SDC SYNTH_THREADS CELL_GDS MACRO_GDS LAYOUT_TECH ASPECT
export $(sort $(KIT_SETTINGS) $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(GRID_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS))
export SYNTH_DIR = $(BUILD)
export SYNTH_FILES = $(RTL_FILES)

STAMPS = $(BUILD)/stamps
LAYOUT_SETUP = flow/setup.tcl $(FUNC_SDC) tools/tools.mk $(ROUTER_HOOK)
stamp = printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))') | scripts/stamp $@ $(1)

.PHONY: all synth floorplan grid place cts route route-report gds equiv early signoff check check-cases script picture unit-picture unit clean FORCE
all: gds equiv check

# synthesis
synth: $(BUILD)/1_synth.v
$(STAMPS)/synth: FORCE
	@$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))
$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(BUILD)/logs
	$(SYNTHESIZE) > $(BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(BUILD)/logs/1_synth.log; false)
	@grep -E "FLOW-040|^cells|^area" $(BUILD)/logs/1_synth.log

# floorplan, pins and scan flops
floorplan: $(BUILD)/2_floorplan.odb
$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	@$(call stamp,$(BUILD)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl $(LAYOUT_SETUP),$(KIT_SETTINGS) $(FLOORPLAN_SETTINGS))
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ROUTER) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl

# power grid
grid: $(BUILD)/3_grid.odb
$(STAMPS)/grid: $(BUILD)/2_floorplan.odb FORCE
	@$(call stamp,$(BUILD)/2_floorplan.odb flow/grid.tcl $(LAYOUT_SETUP),$(KIT_SETTINGS) $(GRID_SETTINGS))
$(BUILD)/3_grid.odb: $(STAMPS)/grid
	$(ROUTER) -log $(BUILD)/logs/3_grid.log flow/grid.tcl

# placement and scan chains
place: $(BUILD)/4_place.odb
$(STAMPS)/place: $(BUILD)/3_grid.odb FORCE
	@$(call stamp,$(BUILD)/3_grid.odb flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_SETUP),$(KIT_SETTINGS) $(PLACE_SETTINGS))
$(BUILD)/4_place.odb: $(STAMPS)/place
	$(ROUTER) -log $(BUILD)/logs/4_place.log flow/place.tcl

# each stage writes its DEF beside its database
$(BUILD)/%.def: $(BUILD)/%.odb ;

# equivalence of the placed netlist with the RTL
equiv: $(BUILD)/equiv.pass

# floorplan and scan targets on the placed design
CHECK_DEF ?= $(BUILD)/4_place.def
export CHECK_DEF
check: $(CHECK_DEF)
	openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v "^\[INFO" | tee $(BUILD)/logs/check.log

# each case spoils the placed design and must fail the check named in its second line
CASES = $(wildcard tests/cases/*.sed)
check-cases: $(BUILD)/4_place.def
	@mkdir -p $(BUILD)/cases
	@for case in $(CASES); do \
	    name=$$(basename $$case .sed); \
	    expected=$$(sed -n 's/^# fails: //p' $$case); \
	    sed -f $$case $(BUILD)/4_place.def > $(BUILD)/cases/$$name.def; \
	    if CHECK_DEF=$(BUILD)/cases/$$name.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/cases/$$name.log 2>&1; then \
	        echo "case $$name: the check passed a spoiled design"; exit 1; \
	    fi; \
	    grep "^FAIL $$expected:" $(BUILD)/cases/$$name.log || { echo "case $$name: no failure of $$expected"; exit 1; }; \
	done

# early sign-off on the placed design, and the whole run on the routed one
early: $(BUILD)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def
# both revisions: the base, then revision b as an ECO on it
signoff: all
	@status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-handoff || status=1; \
	$(MAKE) --no-print-directory revb-signoff || status=1; \
	exit $$status

# picture of a stage
PICTURE_DEF ?= $(BUILD)/4_place.def
PICTURE_PNG ?= $(basename $(PICTURE_DEF)).png
PICTURE_WIDTH ?= 1200
export PICTURE_DEF PICTURE_PNG PICTURE_WIDTH
picture: $(PICTURE_DEF)
	python3 scripts/picture.py

# placed cells coloured by unit, with the macros labelled
UNIT_PICTURE_PNG ?= $(basename $(PICTURE_DEF))_units.png
export UNIT_PICTURE_PNG
unit-picture: $(PICTURE_DEF)
	python3 scripts/unit_picture.py

# unit testbenches, each as top:file list under tests/unit; every one runs, and the target
# fails if one of them does not build, does not end with TEST PASS or exits with an error
UNIT_DIR = $(BUILD)/unit
UNIT_SEED ?= 1
UNIT_THREADS ?= 4
UNIT_BENCHES = tb_flow:flow/files.f tb_io_datapath:io/datapath.f tb_io_cfg:io/cfg.f tb_io_top:io/top.f tb_parse:parse/files.f
unit:
	@mkdir -p $(UNIT_DIR)
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
	    top=$${bench%%:*}; list=tests/unit/$${bench#*:}; out=$(UNIT_DIR)/$$top; \
	    config=$$(dirname $$list)/lint.vlt; [ -f $$config ] || config=""; \
	    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(UNIT_THREADS) \
	        --top-module $$top -f $$list $$config --Mdir $$out -o tb > $$out.build.log 2>&1; then \
	        echo "FAIL $$top: no build, see $$out.build.log"; failed="$$failed $$top"; continue; \
	    fi; \
	    status=0; \
	    timeout 900 $$out/tb +verilator+seed+$(UNIT_SEED) +seed=$(UNIT_SEED) > $$out.log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "^TEST PASS" $$out.log; then \
	        echo "PASS $$top, seed $(UNIT_SEED)"; \
	    else \
	        grep -m3 -E "ERROR|%Error" $$out.log || true; \
	        echo "FAIL $$top, seed $(UNIT_SEED): see $$out.log"; failed="$$failed $$top"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL unit:$$failed"; exit 1; fi; \
	echo "PASS unit"

# clock tree and hold repair
cts: $(BUILD)/5_cts.odb
$(STAMPS)/cts: $(BUILD)/4_place.odb FORCE
	@$(call stamp,$(BUILD)/4_place.odb flow/cts.tcl $(LAYOUT_SETUP),$(KIT_SETTINGS) $(CTS_SETTINGS))
$(BUILD)/5_cts.odb: $(STAMPS)/cts
	$(ROUTER) -log $(BUILD)/logs/5_cts.log flow/cts.tcl

# routing and fill
route: $(BUILD)/6_final.odb
$(STAMPS)/route: $(BUILD)/5_cts.odb FORCE
	@$(call stamp,$(BUILD)/5_cts.odb flow/route.tcl scripts/scale_rcx.py $(ROUTE_HOOK) $(LAYOUT_SETUP),$(KIT_SETTINGS) $(ROUTE_SETTINGS))
$(BUILD)/6_final.odb: $(STAMPS)/route
	python3 scripts/scale_rcx.py $(RCX_RULES) $(RCX_SLOW_RULES) $(SLOW_CAP_FACTOR)
	$(ROUTER) -log $(BUILD)/logs/6_route.log flow/route.tcl
	$(ROUTE_REPORT)

# the route's closing report, on the routed DEF extracted as sign-off extracts it
ROUTE_REPORT = openroad -threads $(LAYOUT_THREADS) -no_splash -exit flow/route_report.tcl > $(BUILD)/logs/6_route_report.log 2>&1 \
    || (tail -20 $(BUILD)/logs/6_route_report.log; false); grep -E "^(worst slack|tns) " $(BUILD)/logs/6_route_report.log
route-report:
	@[ -s $(BUILD)/6_final.def ] || { echo "route-report: no $(BUILD)/6_final.def"; exit 1; }
	$(ROUTE_REPORT)

# extraction rules with sign-off's slow-corner capacitance, made for each route
RCX_SLOW_RULES = $(BUILD)/rcx_slow.rules
export RCX_SLOW_RULES

# layout stream
gds: $(BUILD)/6_final.gds

# a script of one's own in the flow's setting, such as a look at a stage's database
script:
	$(ROUTER) $(SCRIPT)

clean:
	rm -rf $(BUILD)

FORCE:

# revisions built as ECOs on the routed base
include eco/revb.mk
