FLOW_SCRIPTS := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)..)

export PLATFORM = asap7
export DESIGN_NAME = amu
export DESIGN_NICKNAME = amu

# netlist, constraints and libraries
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/amu.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/amu.sdc

# later stages unset SDC_FILE, and the repair after the tree reads the constraints again
export AMU_SDC = $(SDC_FILE)

export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# wire estimates, with the clock's taken from the layers that it routes on
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)wire_rc.tcl

MACRO_MASTERS = fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64
MACRO_LIBS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# the macros have one typical view, which serves both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)outline.tcl
export CORE_TARGET_UTILIZATION = 0.48
export CORE_TARGET_ASPECT = 1.6
export CORE_MARGIN = 2.16
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# scan flops replace the plain ones once the outline is set
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)scan_swap.tcl
export SCAN_FLOP_FROM = ^DFFHQNx([123])_
export SCAN_FLOP_TO = SDFHx\1_
export SCAN_EXCLUDE = *_sync.*

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)blockages.tcl
export BANK_CHANNEL = 12.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0

# taps and power grid
export TAPCELL_TCL = $(FLOW_SCRIPTS)tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(FLOW_SCRIPTS)pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)scan_stitch.tcl
export SCAN_CHAINS = 16
export GPL_KEEP_OVERFLOW = 0
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)place_repair.tcl

# repair: A0 keeps the specification's limits, but repairs to B0's margins
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 25
export TNS_END_PERCENT = 100

# clock tree, in LVT buffers
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)cts_repair.tcl

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)route_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)route_eco.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# final
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)upper_layers.tcl
export GDS_ALLOW_EMPTY = fake.*
