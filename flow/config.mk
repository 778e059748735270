# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(2)/$(1)$(3) $(SRAM_DIR)/$(2)/$(1)$(3)))
MACRO_LEFS = $(foreach m,$(MACROS),$(call macro_view,$(m),lef,.lef))
# Liberty comes from the kit first. The platform's copies of the single-port views give the
# read data's load limit as "6.4e-14", farads in a library whose unit is the picofarad, which
# the timer takes as a limit of almost nothing. The kit's own files give 0.064 pF.
macro_lib = $(firstword $(wildcard $(SRAM_DIR)/lib/$(1)$(2) $(PLATFORM_DIR)/lib/$(1)$(2)))
MACRO_SLOW_LIBS = $(foreach m,$(MACROS),$(call macro_lib,$(m),_slow_1p08V_125C.lib))
MACRO_FAST_LIBS = $(foreach m,$(MACROS),$(call macro_lib,$(m),_fast_1p32V_m55C.lib))
RC_FILE = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS = $(foreach m,$(MACROS),$(call macro_view,$(m),gds,.gds))
LAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
TIE_HIGH = sg13g2_tiehi L_HI
TIE_LOW = sg13g2_tielo L_LO

# synthesis
DESIGN = toubkal_hdr
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc

# floorplan
# the outline fixed at RTL freeze, 1.3 to 1 at 52% utilization of the routed layout
CORE_WIDTH = 2307.84
CORE_HEIGHT = 1776.60
ASPECT = 1.3
UTILIZATION = 0.52
CORE_MARGIN = 10
# growth of the cell area from the netlist with scan flops to the routed layout, as the
# first routed passes measured it, for the expected utilization
GROWTH = 1.14
WEST_STRIP = 100
WEST_STRIP_MIN = 90
EAST_STRIP_MIN = 160
CHANNEL_WIDTH = 160
CHANNEL_MIN = 150
FRAME_BAND = 150
HALO_PIN = 40
HALO_OTHER = 10
CHANNEL_DENSITY = 30
CAPTURE_DEPTH = 15.12
STAGE1_WIDTH = 320
BUS_REPEATER = sg13g2_buf_4

# pins
BUS_PIN_PITCH = 0.48
SOUTH_PIN_PITCH = 1.92
SIDE_PIN_PITCH = 1.68

# routing layers
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5

# power grid
STRAP_WIDTH = 8.0
STRAP_PITCH = 60
STRAP_VDD_X = 25
STRAP_VSS_X = 55
SRAM_STRAP_WIDTH = 2.0
SRAM_STRAP_PITCH = 20
SRAM_STRAP_START = 5

# scan
SCAN_CHAINS = 8
SCAN_CFG_CHAINS = 1
SCAN_TWINS = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2

# placement
# repairs keep part of each slew and load limit in hand for what routing adds
# cells packed to 0.80 shortened the wires of the walker's loop: the placement repair
# then spent less area, at less global-route congestion than at 0.70 (run record 26)
PLACE_DENSITY = 0.80
SLEW_MARGIN = 30
CAP_MARGIN = 20
SETUP_MARGIN = 0.1
HOLD_MARGIN = 0.1

# clock tree
CLOCK_ROOT_CELL = sg13g2_buf_16
CLOCK_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CLOCK_CLUSTER_SIZE = 8

# routing
# sign-off times the slow corner with 1.12 times the capacitance of the extraction
# rules, which the repair on extracted wires does not apply. It read setup 0.13 to
# 0.30 ns better than sign-off, so that repair aims 0.2 ns above the placement margin
ROUTED_SETUP_MARGIN = 0.3
# a second repair reads the routed loads with that capacitance, so that no load is
# over its limit at sign-off's slow corner
SLOW_CAP_FACTOR = 1.12
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# a gate that the routed repairs leave over an antenna ratio gets a diode (route stage's ECO)
ANTENNA_DIODE = sg13g2_antennanp
