# CLOCK TREE
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUFFER_DISTANCE = 200
# A bank clock gate may move to a tree net whose buffer stands this far away (um).
export CTS_BANK_TAP_REACH = 450
export HOLD_REPAIR_MARGIN = 0.08
# The shift-mode hold repair leaves alone every net on a path with less
# setup slack than this in the functional constraints (ns, flow/cts.tcl).
export SHIFT_HOLD_SETUP_GUARD = 3.0
# Delay cells on the link clock mux's test input (flow/shift_hold.tcl).
export SHIFT_LINK_CLOCK_DELAY_CELLS = 2

# ROUTING STAGES
export MIN_CLOCK_ROUTING_LAYER = Metal3
export GLOBAL_ROUTE_ARGS ?=
export GLOBAL_ROUTE_ITERATIONS ?= 30
export MACRO_PIN_ACCESS = 1.0
export DIODE_CELL = sg13g2_antennanp
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export ROUTE_ITERATIONS ?= 40

# ECO
# Delay cells for late register clocks: name, slow and fast delay (ns).
export ECO_SKEW_DELAY_CELLS = sg13g2_dlygate4sd1_1 0.19 0.10 sg13g2_dlygate4sd2_1 0.27 0.15 sg13g2_dlygate4sd3_1 0.55 0.29
export ECO_SKEW_GAIN_MARGIN = 0.03
export ECO_SKEW_SLACK = 0.02
export ECO_SKEW_SETUP_MARGIN = 0.20
export ECO_SKEW_HOLD_MARGIN = 0.15
export ECO_SKEW_OWN_SLEW = 0.4

# GDS
export FILL_OPTIONS = -rd threads=4
# The SRAM views hold empty bit-cell frames, which the stream may leave empty.
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# HAND-OFF VIEWS
# The platform's extraction rules hold the nominal corner only, so the slow
# and fast parasitics take its capacitance times 1.12 and 0.88, as the
# sign-off extraction does.
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export SPEF_CAP_SCALE = typ 1.0 slow 1.12 fast 0.88
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift mbist
