ifndef hash_inputs
$(error flow/percheron_adf/top.mk is included by the root Makefile, which defines hash_inputs)
endif

NUM_CORES ?= 4

TOP_BUILD = build/percheron_adf
TOP_RESULTS = $(TOP_BUILD)/results/asap7/percheron_adf/base
TOP_FLOW = flow/percheron_adf

# DONT_USE_CELLS goes on the command line, because the platform overwrites it. DFFHQx4 stays
# out since it has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

# A setting of the top's flow as ORFS sees it, for the stage hashes.
top_setting = $$($(TOP_ORFS) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: synth-percheron_adf floorplan-percheron_adf place-percheron_adf

synth-percheron_adf: $(TOP_BUILD)/synth.done
floorplan-percheron_adf: $(TOP_BUILD)/floorplan.done
place-percheron_adf: $(TOP_BUILD)/place.done

# synthesis, which reads the partition through its abstract views
$(TOP_BUILD)/synth.hash: $(TABLE_BUILD)/abstract.done FORCE
	$(call hash_inputs,$(call top_setting,VERILOG_FILES) $(call top_setting,ADDITIONAL_LIBS) \
	  $(call top_setting,TOP_SDC) $(TOP_FLOW)/config.mk,$(TOP_DONT_USE))

$(TOP_BUILD)/synth.done: $(TOP_BUILD)/synth.hash
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# floorplan, macros, pins and power grid
$(TOP_BUILD)/floorplan.hash: $(TOP_BUILD)/synth.done FORCE
	$(call hash_inputs,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc \
	  $(call top_setting,TOP_SDC) $(call top_setting,ADDITIONAL_LEFS) \
	  $(call top_setting,SLOW_LIB_FILES) $(call top_setting,FAST_LIB_FILES) \
	  $(call top_setting,TABLE_NETLIST) $(TOP_FLOW)/config.mk \
	  $(addprefix $(TOP_FLOW)/,outline.tcl floorplan.tcl pdn.tcl pdn_check.tcl) \
	  $(FLOW_LIBRARY),$(TOP_DONT_USE) $(TOP_OUTLINE))

# floorplan.tcl places every macro, and the stock macro placer stops on the keep-outs over
# them (MPL-0065), so its step is replaced by a copy.
$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/floorplan.hash
	$(TOP_ORFS) do-2_1_floorplan
	cp $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/2_2_floorplan_macro.odb
	$(TOP_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

# placement and its report at the slow corner
$(TOP_BUILD)/place.hash: $(TOP_BUILD)/floorplan.done FORCE
	$(call hash_inputs,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
	  $(TOP_FLOW)/config.mk $(addprefix $(TOP_FLOW)/,place.tcl report.tcl picture.tcl) \
	  $(FLOW_LIBRARY),$(TOP_DONT_USE))

$(TOP_BUILD)/place.done: $(TOP_BUILD)/place.hash
	$(TOP_ORFS) do-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/report.tcl CORNERS=slow \
	  RUN_LOG_NAME_STEM=3_report
	touch $@
