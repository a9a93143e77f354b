export DESIGN_NAME = adf_table
export DESIGN_NICKNAME = adf_table
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
export FLOW_LIB_DIR = $(PROJECT_DIR)/flow/lib

# synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/,adf_pkg.sv adf_clock_gate.sv \
  adf_action_ram.sv adf_bank_collar.sv adf_rotator.sv adf_extractor.sv adf_table.sv)
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/adf_table.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
# RVT comes first for the flops, ties and clock buffers, and the Makefile keeps LVT and SLVT
# out of mapping so that they enter only through timing repair
export ASAP7_USE_VT = RVT LVT SLVT

# the stock adder map (FAx1, HAxp5) gives slow carry chains at this period
export ADDER_MAP_FILE =

# the SRAM views are read in place from the kit
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# timing
# The stock flow repairs one corner, so every stage from the floorplan on times SS and FF.
# The SRAM has a typical view only, which both corners read with the SDC's wider derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
export HOLD_SLACK_MARGIN = 10

# Routing took 13 ps of setup slack and pushed some 60 extractor inputs past the 320 ps slew
# limit that global routing had met, so repair works to these margins (ps and percent).
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20

# The ECO routes the whole block again, which moved the rotator's worst path by 34 ps after
# the repair had brought it to +22.8 ps (run C1), so the ECO repairs setup to a wider margin.
# 224 endpoints lie below it after routing. Paths still under the swap margin after the
# ECO's extraction get SLVT cells, which keep the routing.
export ECO_SETUP_SLACK_MARGIN = 50
export ECO_HOLD_SLACK_MARGIN = 10
export ECO_SWAP_MARGIN = 10

# The flow reads the SDC with scan_en free, since repair_design skips the enable's
# 1,578-load net while it is constant and the flow would then ship it unbuffered.
export SIGNOFF_MODE = flow

# floorplan
# scan_flops.tcl swaps in the scan flops before outline.tcl sizes the channel from the area
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_flops.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAX_ROUTING_LAYER = M6
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_chains.tcl

# clock tree
# SDC_FILE is erased before the CTS step, so clock.tcl gets the path under its own name
export ADF_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_report.tcl
