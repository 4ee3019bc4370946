export DESIGN_NAME = nowra_qp
export DESIGN_NICKNAME = nowra_qp
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

# SOURCES
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/func.sdc

# LIBRARIES
# Every SRAM view comes from the kit's SRAM folder. The platform's copy of the
# 64x64 Liberty gives its outputs a max_capacitance of 6.4e-14 pF, which
# stops repair_design, so the sign-off configuration names the kit's files too.
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
                              $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
                             $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
# Without the pads here ABC takes input pads for buffers.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# SYNTHESIS
# Mapping runs against the slow corner, where the 7.14 ns clock is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_INSBUF = 0
export ABC_CLOCK_PERIOD_IN_PS = 7140
# The area script is the one that maps for delay on this kit.
export ABC_AREA = 1
# Constants and unused outputs are propagated across the kept module
# boundaries, so logic behind tied or unread ports is removed.
export SYNTH_OPT_HIER = 1
# The flow's script with the mapping split by module (flow/synth.tcl).
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export ABC_SPEED_MODULES = async_fifo link_rx link_tx jtag_tap mbist result_tx packet_commit

# FLOORPLAN
export REMOVE_ABC_BUFFERS = 1
export CORE_UTILIZATION_TARGET = 52
# The clock tree, tie cells and timing repair grew the synthesized cells
# with scan by 24% to the routed design (run r08).
export CELL_AREA_GROWTH = 1.24
# Core side fixed at RTL freeze (runs/rtl_freeze.rst), die 2,810 um.
export FROZEN_CORE_SIDE = 2100
export CORE_PAD_GAP = 355
export PLACE_SITE = CoreSite
export IO_LENGTH = 180
export IO_WIDTH = 80
export IO_BONDPAD_SIZE = 70
export IO_BONDPAD_NAME = bondpad_70x70
export IO_SEALRING_OFFSET = 70
export IO_FILLER_CELLS = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
export MACRO_HALO = 10
export MACRO_CHANNEL = 80
export ISLAND_CHANNEL = 60
export CHANNEL_MOUTH = 60
# Rows kept open along the pins in a channel closed by another bank (um)
export CHANNEL_PIN_ROWS = 20

# SCAN
export SCAN_CHAINS = 8
export SCAN_CELL_MAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
                       sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2

# POWER GRID
# Metal5 straps over the banks: each lands on the banks' Metal4 supply pins
# through a Via4 array as wide as the strap. At 4 um the worst array, on
# u_reven, carried 1.827 times 70% of the LEF limit read per square micron of
# cut (run r19), so the straps are 8 um wide at the same pitch, which
# doubles the cuts of every array. Routing keeps off Metal5 over the banks
# (r19: no signal wire there), so the wider straps take no tracks.
export MACRO_STRAP_WIDTH = 8.0
export MACRO_STRAP_SPACING = 2.0
export MACRO_STRAP_PITCH = 20.0
export MACRO_STRAP_OFFSET = 4.0
# Bank taps, TopVia1 from TopMetal1 to the Metal5 straps (flow/grid_em.tcl).
# With 3 x 3 cuts and none farther than 305 um from a bank's centre, the
# Via4 arrays under the taps read at most 0.75 of the limit on r29's layout.
# A reach of 190 um left more current to the rail stacks above u_reven (1.01)
# and 300 um would drop the 2P banks' outermost VDD taps, 300.0 um out.
export MACRO_TAP_CUTS = 3
export MACRO_TAP_REACH = 305
# Gaps between rails at each end of a Metal2 strap that get an extra stack
export STRAP_END_GAPS = 10

# PLACEMENT
export PLACE_DENSITY = 0.62
export TIE_GRID = 100
export TIE_LOW_CELL = sg13g2_tielo
export TIE_HIGH_CELL = sg13g2_tiehi
export CORE_UTILIZATION_LIMIT = 70

# TIMING REPAIR
export SETUP_REPAIR_MARGIN = 0.1
export MAX_WIRE_LENGTH = 400
export LINK_OUTPUT_DELAY_CELL = sg13g2_dlygate4sd3_1
export WIRE_CAP_SCALE = 1.30
export SETUP_REPAIR_SECONDS = 300
export ROUTED_SETUP_REPAIR_SECONDS = 1800
export ECO_DRIVER_BUFFER = sg13g2_buf_8
export ECO_BANK_OUTPUT_CAP = 56
export ECO_BANK_BUFFER_REACH = 60
export ECO_BANK_CLOCK_LATE = 0.35
export ECO_BANK_INPUT_SLEW = 0.45
export ECO_PATH_SLEW = 0.6
export ECO_PATH_COUNT = 200
export ECO_CLOCK_SKEW_TARGET = 0.65
export ECO_BANK_CLOCK_DELAY_CELL = sg13g2_buf_8
export ECO_CLOCK_PIN_SLEW = 0.18
export ECO_LEAF_SINK_DISTANCE = 150
export ECO_DOWNSIZE = 1.0 2 0.6 1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
