NUM_CORES ?= 4

TABLE_BUILD = build/adf_table
TABLE_RESULTS = $(TABLE_BUILD)/results/asap7/adf_table/base
TABLE_FINAL = $(TABLE_BUILD)/results/asap7/adf_table/eco
TABLE_FLOW = flow/adf_table

TABLE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TABLE_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(TABLE_BUILD) \
  NUM_CORES=$(NUM_CORES)

# the platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has
# no scan twin, and without it the flops map to DFFHQN (twin SDFH) in every Vt.
TABLE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# synthesis maps to RVT alone, which leaves LVT and SLVT to timing repair
TABLE_SYNTH_DONT_USE = $(TABLE_DONT_USE) *_ASAP7_75t_L *_ASAP7_75t_SL

# the ECO procedures change no earlier stage, so only the ECO stages hash them
ECO_LIBRARY = flow/lib/eco.tcl
FLOW_LIBRARY = $(filter-out $(ECO_LIBRARY),$(wildcard flow/lib/*.tcl))

# a stage reruns when the hash of its inputs changes, whatever their dates
define hash_inputs
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: table synth-adf_table floorplan-adf_table place-adf_table abstract-adf_table \
  cts-adf_table grt-adf_table route-adf_table final-adf_table eco-adf_table views-adf_table FORCE

table: views-adf_table

synth-adf_table: $(TABLE_BUILD)/synth.done
floorplan-adf_table: $(TABLE_BUILD)/floorplan.done
place-adf_table: $(TABLE_BUILD)/place.done
abstract-adf_table: $(TABLE_BUILD)/abstract.done
cts-adf_table: $(TABLE_BUILD)/cts.done
grt-adf_table: $(TABLE_BUILD)/grt.done
route-adf_table: $(TABLE_BUILD)/route.done
final-adf_table: $(TABLE_BUILD)/final.done
eco-adf_table: $(TABLE_BUILD)/eco.done
views-adf_table: $(TABLE_BUILD)/views.done

# synthesis
$(TABLE_BUILD)/synth.hash: FORCE
	$(call hash_inputs,$$($(TABLE_ORFS) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p') \
	  $(TABLE_FLOW)/config.mk flow/sdc/adf_table.sdc flow/lib/cells.tcl,$(TABLE_SYNTH_DONT_USE))

$(TABLE_BUILD)/synth.done: $(TABLE_BUILD)/synth.hash
	$(TABLE_ORFS) DONT_USE_CELLS='$(TABLE_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	$(TABLE_ORFS) run-yosys RUN_YOSYS_ARGS='-q -c $(CURDIR)/flow/lib/cells.tcl'
	touch $@

# floorplan, macros, pins and power grid
$(TABLE_BUILD)/floorplan.hash: $(TABLE_BUILD)/synth.done FORCE
	$(call hash_inputs,$(TABLE_RESULTS)/1_2_yosys.v $(TABLE_RESULTS)/1_synth.sdc \
	  $(TABLE_FLOW)/config.mk $(addprefix $(TABLE_FLOW)/,scan_flops.tcl outline.tcl floorplan.tcl \
	  pdn.tcl pdn_check.tcl) $(FLOW_LIBRARY),$(TABLE_DONT_USE))

# floorplan.tcl places the SRAMs, and the stock macro placer stops with MPL-0065 when every
# macro is fixed, so its step is replaced by a copy
$(TABLE_BUILD)/floorplan.done: $(TABLE_BUILD)/floorplan.hash
	$(TABLE_ORFS) DONT_USE_CELLS='$(TABLE_DONT_USE)' do-2_1_floorplan
	cp $(TABLE_RESULTS)/2_1_floorplan.odb $(TABLE_RESULTS)/2_2_floorplan_macro.odb
	$(TABLE_ORFS) DONT_USE_CELLS='$(TABLE_DONT_USE)' \
	  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

# placement, scan stitching after global placement, and the report of the global placement
$(TABLE_BUILD)/place.hash: $(TABLE_BUILD)/floorplan.done FORCE
	$(call hash_inputs,$(TABLE_RESULTS)/2_floorplan.odb $(TABLE_RESULTS)/2_floorplan.sdc \
	  $(TABLE_FLOW)/config.mk $(addprefix $(TABLE_FLOW)/,scan_chains.tcl place_check.tcl report.tcl \
	  parasitics.tcl) $(FLOW_LIBRARY) flow/sdc/adf_table.sdc,$(TABLE_DONT_USE))

$(TABLE_BUILD)/place.done: $(TABLE_BUILD)/place.hash
	$(TABLE_ORFS) DONT_USE_CELLS='$(TABLE_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop \
	  do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(TABLE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TABLE_FLOW)/report.tcl RUN_LOG_NAME_STEM=3_report
	touch $@

# early views of the placed partition, one corner a session, for the top to start with
$(TABLE_BUILD)/abstract.hash: $(TABLE_BUILD)/place.done FORCE
	$(call hash_inputs,$(TABLE_RESULTS)/3_3_place_gp.odb flow/sdc/adf_table.sdc \
	  $(TABLE_FLOW)/abstract.tcl $(TABLE_FLOW)/config.mk,)

$(TABLE_BUILD)/abstract.done: $(TABLE_BUILD)/abstract.hash
	for corner in slow typical fast; do \
	  $(TABLE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TABLE_FLOW)/abstract.tcl ABSTRACT_CORNER=$$corner \
	    ABSTRACT_STAGE=3_3_place_gp ABSTRACT_DIR=$(CURDIR)/$(TABLE_BUILD)/views \
	    RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	touch $@

# clock tree, SRAM taps and timing repair against the budgets that follow the tree
$(TABLE_BUILD)/cts.hash: $(TABLE_BUILD)/place.done FORCE
	$(call hash_inputs,$(TABLE_RESULTS)/3_place.odb $(TABLE_RESULTS)/3_place.sdc \
	  $(TABLE_FLOW)/config.mk $(addprefix $(TABLE_FLOW)/,clock_prepare.tcl clock.tcl \
	  stage_report.tcl parasitics.tcl) $(FLOW_LIBRARY) flow/sdc/adf_table.sdc,$(TABLE_DONT_USE))

$(TABLE_BUILD)/cts.done: $(TABLE_BUILD)/cts.hash
	$(TABLE_ORFS) DONT_USE_CELLS='$(TABLE_DONT_USE)' do-4_1_cts do-4_cts
	touch $@

# global route, which fails on any overflow left after its congestion passes
$(TABLE_BUILD)/grt.hash: $(TABLE_BUILD)/cts.done FORCE
	$(call hash_inputs,$(TABLE_RESULTS)/4_cts.odb $(TABLE_RESULTS)/4_cts.sdc \
	  $(TABLE_FLOW)/config.mk $(addprefix $(TABLE_FLOW)/,grt_report.tcl stage_report.tcl \
	  parasitics.tcl) $(FLOW_LIBRARY),$(TABLE_DONT_USE))

$(TABLE_BUILD)/grt.done: $(TABLE_BUILD)/grt.hash
	$(TABLE_ORFS) DONT_USE_CELLS='$(TABLE_DONT_USE)' do-5_1_grt
	touch $@

# detailed route on M1 to M6 and filler cells
$(TABLE_BUILD)/route.hash: $(TABLE_BUILD)/grt.done FORCE
	$(call hash_inputs,$(TABLE_RESULTS)/5_1_grt.odb $(TABLE_RESULTS)/5_1_grt.sdc \
	  $(TABLE_FLOW)/config.mk,$(TABLE_DONT_USE))

$(TABLE_BUILD)/route.done: $(TABLE_BUILD)/route.hash
	$(TABLE_ORFS) DONT_USE_CELLS='$(TABLE_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# final database, extraction, GDS and the routed timing report at SS and FF
$(TABLE_BUILD)/final.hash: $(TABLE_BUILD)/route.done FORCE
	$(call hash_inputs,$(TABLE_RESULTS)/5_route.odb $(TABLE_RESULTS)/5_route.sdc \
	  $(TABLE_FLOW)/config.mk $(TABLE_FLOW)/route_report.tcl $(TABLE_FLOW)/stage_report.tcl \
	  $(FLOW_LIBRARY) flow/sdc/adf_table.sdc,$(TABLE_DONT_USE))

$(TABLE_BUILD)/final.done: $(TABLE_BUILD)/final.hash
	$(TABLE_ORFS) DONT_USE_CELLS='$(TABLE_DONT_USE)' do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TABLE_ORFS) DONT_USE_CELLS='$(TABLE_DONT_USE)' do-gds
	$(TABLE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TABLE_FLOW)/route_report.tcl RUN_LOG_NAME_STEM=6_route_report
	touch $@

# ECO on the routed partition with its extracted wires, then its final database, extraction,
# GDS and routed report again, as the flow variant eco
$(TABLE_BUILD)/eco.hash: $(TABLE_BUILD)/final.done FORCE
	$(call hash_inputs,$(TABLE_RESULTS)/6_final.odb $(TABLE_RESULTS)/6_final.spef \
	  $(TABLE_FLOW)/config.mk $(TABLE_FLOW)/eco.tcl $(TABLE_FLOW)/eco_swap.tcl \
	  $(TABLE_FLOW)/route_report.tcl $(TABLE_FLOW)/unique_vias.py \
	  $(TABLE_FLOW)/stage_report.tcl $(FLOW_LIBRARY) $(ECO_LIBRARY) flow/sdc/adf_table.sdc,$(TABLE_DONT_USE))

$(TABLE_BUILD)/eco.done: $(TABLE_BUILD)/eco.hash
	rm -rf $(TABLE_FINAL)
	$(TABLE_ORFS) DONT_USE_CELLS='$(TABLE_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/$(TABLE_FLOW)/eco.tcl \
	  ECO_RESULTS=$(CURDIR)/$(TABLE_FINAL) RUN_LOG_NAME_STEM=6_eco
	cp $(TABLE_FINAL)/6_1_fill.sdc $(TABLE_FINAL)/6_final.sdc
	$(TABLE_ORFS) DONT_USE_CELLS='$(TABLE_DONT_USE)' FLOW_VARIANT=eco do-6_report
	$(TABLE_ORFS) DONT_USE_CELLS='$(TABLE_DONT_USE)' FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/$(TABLE_FLOW)/eco_swap.tcl RUN_LOG_NAME_STEM=6_eco_swap
	$(TABLE_ORFS) DONT_USE_CELLS='$(TABLE_DONT_USE)' FLOW_VARIANT=eco do-gds
	$(TABLE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/$(TABLE_FLOW)/route_report.tcl \
	  RUN_LOG_NAME_STEM=6_route_report
	$(PYTHON_EXE) $(TABLE_FLOW)/unique_vias.py $(TABLE_FINAL)/6_final.gds $(TABLE_FINAL)/6_final_merge.gds adf_table_
	touch $@

# hand-off views of the partition after its ECO, one corner a session
$(TABLE_BUILD)/views.hash: $(TABLE_BUILD)/eco.done FORCE
	$(call hash_inputs,$(TABLE_FINAL)/6_final.odb $(TABLE_FINAL)/6_final.spef \
	  flow/sdc/adf_table.sdc $(TABLE_FLOW)/abstract.tcl $(TABLE_FLOW)/config.mk,)

$(TABLE_BUILD)/views.done: $(TABLE_BUILD)/views.hash
	for corner in slow typical fast; do \
	  $(TABLE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/$(TABLE_FLOW)/abstract.tcl \
	    ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(CURDIR)/$(TABLE_BUILD)/abstract \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	touch $@

FORCE:

include ci.mk
include flow/percheron_adf/top.mk

# SRAM input hold and setup and the read data cycle at the placed partition, one corner a session
.PHONY: sram-timing-adf_table
sram-timing-adf_table: $(TABLE_BUILD)/place.done
	$(TABLE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TABLE_FLOW)/sram_timing.tcl CORNER=BC CORNERS=
	$(TABLE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TABLE_FLOW)/sram_timing.tcl CORNER=WC CORNERS=

include signoff.mk
include handoff.mk
