ifndef hash_inputs
$(error flow/percheron_adf/top.mk is included by the root Makefile, which defines hash_inputs)
endif

NUM_CORES ?= 4

TOP_BUILD = build/percheron_adf
TOP_RESULTS = $(TOP_BUILD)/results/asap7/percheron_adf/base
TOP_FINAL = $(TOP_BUILD)/results/asap7/percheron_adf/eco
TOP_FLOW = flow/percheron_adf

# DONT_USE_CELLS goes on the command line, because the platform overwrites it. DFFHQx4 stays
# out since it has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

# A setting of the top's flow as ORFS sees it, for the stage hashes.
top_setting = $$($(TOP_ORFS) print-$(1) | sed -n 's/^$(1): //p')

# The partition is read through its views, netlist and GDS, which every stage that uses them
# hashes, so a missing file stops the hash. Without TABLE_VIEWS the early views of the placed
# partition are built first. 'make top' reads the views of the routed partition, which
# 'make table' writes.
TOP_ROUTED_VIEWS = build/adf_table/abstract
ifdef TABLE_VIEWS
TOP_EARLY_VIEWS =
else
TOP_EARLY_VIEWS = $(TABLE_BUILD)/abstract.done
endif

TOP_TABLE_INPUTS = $(call top_setting,ADDITIONAL_LEFS) $(call top_setting,SLOW_LIB_FILES) \
  $(call top_setting,FAST_LIB_FILES) $(call top_setting,TABLE_ARRIVALS)

.PHONY: top synth-percheron_adf floorplan-percheron_adf place-percheron_adf \
  cts-percheron_adf grt-percheron_adf route-percheron_adf final-percheron_adf eco-percheron_adf

top:
	$(MAKE) --no-print-directory eco-percheron_adf TABLE_VIEWS=$(CURDIR)/$(TOP_ROUTED_VIEWS)

synth-percheron_adf: $(TOP_BUILD)/synth.done
floorplan-percheron_adf: $(TOP_BUILD)/floorplan.done
place-percheron_adf: $(TOP_BUILD)/place.done
cts-percheron_adf: $(TOP_BUILD)/cts.done
grt-percheron_adf: $(TOP_BUILD)/grt.done
route-percheron_adf: $(TOP_BUILD)/route.done
final-percheron_adf: $(TOP_BUILD)/final.done
eco-percheron_adf: $(TOP_BUILD)/eco.done

# synthesis, which reads the partition through its slow view
$(TOP_BUILD)/synth.hash: $(TOP_EARLY_VIEWS) FORCE
	$(call hash_inputs,$(call top_setting,VERILOG_FILES) $(call top_setting,ADDITIONAL_LIBS) \
	  $(call top_setting,TOP_SDC) $(TOP_FLOW)/config.mk,$(TOP_DONT_USE))

$(TOP_BUILD)/synth.done: $(TOP_BUILD)/synth.hash
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# scan flops, floorplan, macros, pins and power grid
$(TOP_BUILD)/floorplan.hash: $(TOP_BUILD)/synth.done FORCE
	$(call hash_inputs,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc \
	  $(call top_setting,TOP_SDC) $(TOP_TABLE_INPUTS) $(call top_setting,TABLE_NETLIST) \
	  $(TOP_FLOW)/config.mk rtl/adf_pkg.sv \
	  $(addprefix $(TOP_FLOW)/,scan_flops.tcl outline.tcl floorplan.tcl pdn.tcl pdn_check.tcl floorplan_late.tcl \
	  parasitics.tcl) $(FLOW_LIBRARY),$(TOP_DONT_USE) $(TOP_OUTLINE))

# floorplan.tcl places every macro, and the stock macro placer stops on the keep-outs over
# them (MPL-0065), so its step is replaced by a copy.
$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/floorplan.hash
	$(TOP_ORFS) do-2_1_floorplan
	cp $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/2_2_floorplan_macro.odb
	$(TOP_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

# placement with the scan chains stitched after global placement, and its report at SS
$(TOP_BUILD)/place.hash: $(TOP_BUILD)/floorplan.done FORCE
	$(call hash_inputs,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
	  $(TOP_FLOW)/config.mk $(addprefix $(TOP_FLOW)/,scan_chains.tcl place.tcl report.tcl \
	  picture.tcl) $(FLOW_LIBRARY),$(TOP_DONT_USE))

$(TOP_BUILD)/place.done: $(TOP_BUILD)/place.hash
	$(TOP_ORFS) do-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/report.tcl CORNERS=slow \
	  RUN_LOG_NAME_STEM=3_report
	touch $@

# clock tree balanced against the partitions' insertion delay, format SRAM taps, and timing
# repair against the budgets that follow the tree
$(TOP_BUILD)/cts.hash: $(TOP_BUILD)/place.done FORCE
	$(call hash_inputs,$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc \
	  $(call top_setting,TOP_SDC) $(TOP_TABLE_INPUTS) $(TOP_FLOW)/config.mk \
	  $(addprefix $(TOP_FLOW)/,clock_prepare.tcl clock.tcl stage_report.tcl parasitics.tcl) \
	  $(FLOW_LIBRARY),$(TOP_DONT_USE))

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/cts.hash
	$(TOP_ORFS) do-4_1_cts do-4_cts
	touch $@

# global route, which stops on any overflow left after its congestion passes
$(TOP_BUILD)/grt.hash: $(TOP_BUILD)/cts.done FORCE
	$(call hash_inputs,$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc \
	  $(TOP_FLOW)/config.mk $(addprefix $(TOP_FLOW)/,route_setup.tcl route_check.tcl \
	  stage_report.tcl parasitics.tcl) $(FLOW_LIBRARY),$(TOP_DONT_USE))

$(TOP_BUILD)/grt.done: $(TOP_BUILD)/grt.hash
	$(TOP_ORFS) do-5_1_grt
	touch $@

# detailed route on M1 to M7 and filler cells
$(TOP_BUILD)/route.hash: $(TOP_BUILD)/grt.done FORCE
	$(call hash_inputs,$(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc \
	  $(TOP_FLOW)/config.mk,$(TOP_DONT_USE))

$(TOP_BUILD)/route.done: $(TOP_BUILD)/route.hash
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# final database, extraction, GDS with the partitions' own layout, and the routed report
$(TOP_BUILD)/final.hash: $(TOP_BUILD)/route.done FORCE
	$(call hash_inputs,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
	  $(call top_setting,TOP_SDC) $(call top_setting,TABLE_GDS) $(TOP_FLOW)/config.mk \
	  $(addprefix $(TOP_FLOW)/,final.tcl route_report.tcl picture.tcl stage_report.tcl) \
	  $(FLOW_LIBRARY),$(TOP_DONT_USE))

$(TOP_BUILD)/final.done: $(TOP_BUILD)/final.hash
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_ORFS) do-gds
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/route_report.tcl RUN_LOG_NAME_STEM=6_route_report
	touch $@

# ECO on the routed top with its extracted wires, then its final database, extraction, GDS and
# routed report again, as the flow variant eco
$(TOP_BUILD)/eco.hash: $(TOP_BUILD)/final.done FORCE
	$(call hash_inputs,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
	  $(call top_setting,TOP_SDC) $(TOP_TABLE_INPUTS) $(call top_setting,TABLE_GDS) \
	  $(TOP_FLOW)/config.mk $(addprefix $(TOP_FLOW)/,eco.tcl eco_swap.tcl route_setup.tcl final.tcl \
	  route_report.tcl picture.tcl stage_report.tcl) $(FLOW_LIBRARY) $(ECO_LIBRARY),$(TOP_DONT_USE))

$(TOP_BUILD)/eco.done: $(TOP_BUILD)/eco.hash
	rm -rf $(TOP_FINAL)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/eco.tcl ECO_RESULTS=$(CURDIR)/$(TOP_FINAL) \
	  RUN_LOG_NAME_STEM=6_eco
	cp $(TOP_FINAL)/6_1_fill.sdc $(TOP_FINAL)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/eco_swap.tcl \
	  RUN_LOG_NAME_STEM=6_eco_swap
	$(TOP_ORFS) FLOW_VARIANT=eco do-gds
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/route_report.tcl \
	  RUN_LOG_NAME_STEM=6_route_report
	touch $@
