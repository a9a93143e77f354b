export DESIGN_NAME = percheron_adf
export DESIGN_NICKNAME = percheron_adf
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
export FLOW_LIB_DIR = $(PROJECT_DIR)/flow/lib

# partition views
# The four tables are one hardened adf_table, read through the abstract of its own run.
# TABLE_NETLIST gives the partition's synthesized cells for the flat utilization.
TABLE_VIEWS ?= $(PROJECT_DIR)/build/adf_table/views
TABLE_LEF = $(TABLE_VIEWS)/adf_table.lef
TABLE_LIB_SLOW = $(TABLE_VIEWS)/adf_table_slow.lib
TABLE_LIB_FAST = $(TABLE_VIEWS)/adf_table_fast.lib
export TABLE_NETLIST ?= $(PROJECT_DIR)/build/adf_table/results/asap7/adf_table/base/1_synth.odb

FORMAT_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
FORMAT_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# synthesis
TOP_RTL ?= $(addprefix $(PROJECT_DIR)/rtl/,adf_pkg.sv adf_clock_gate.sv adf_format_ram.sv \
  adf_format_collar.sv adf_hit_stage.sv adf_config_agent.sv adf_bist_controller.sv \
  adf_operand_register.sv percheron_adf.sv)
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE ?= $(PROJECT_DIR)/flow/sdc/percheron_adf.sdc
export TOP_SDC := $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export GDS_ALLOW_EMPTY = fake.*

export ADDITIONAL_LEFS = $(FORMAT_LEF) $(TABLE_LEF)
export ADDITIONAL_LIBS = $(FORMAT_LIB) $(TABLE_LIB_SLOW)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FORMAT_LIB) $(TABLE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FORMAT_LIB) $(TABLE_LIB_FAST)

# floorplan
export TOP_OUTLINE ?= 312 208
export TOP_UTILIZATION = 0.53
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAX_ROUTING_LAYER = M7
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
