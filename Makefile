NUM_CORES ?= 4

TABLE_BUILD = build/adf_table
TABLE_RESULTS = $(TABLE_BUILD)/results/asap7/adf_table/base
TABLE_FLOW = flow/adf_table

TABLE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TABLE_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(TABLE_BUILD) \
  NUM_CORES=$(NUM_CORES)

# the platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has
# no scan twin, and without it the flops map to DFFHQN (twin SDFH) in every Vt.
TABLE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# synthesis maps to RVT alone, which leaves LVT and SLVT to timing repair
TABLE_SYNTH_DONT_USE = $(TABLE_DONT_USE) *_ASAP7_75t_L *_ASAP7_75t_SL

FLOW_LIBRARY = $(wildcard flow/lib/*.tcl)

# a stage reruns when the hash of its inputs changes, whatever their dates
define hash_inputs
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth-adf_table floorplan-adf_table place-adf_table abstract-adf_table FORCE

synth-adf_table: $(TABLE_BUILD)/synth.done
floorplan-adf_table: $(TABLE_BUILD)/floorplan.done
place-adf_table: $(TABLE_BUILD)/place.done
abstract-adf_table: $(TABLE_BUILD)/abstract.done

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
	  $(TABLE_FLOW)/config.mk $(addprefix $(TABLE_FLOW)/,outline.tcl floorplan.tcl pdn.tcl pdn_check.tcl) \
	  $(FLOW_LIBRARY),$(TABLE_DONT_USE))

# floorplan.tcl places the SRAMs, and the stock macro placer stops with MPL-0065 when every
# macro is fixed, so its step is replaced by a copy
$(TABLE_BUILD)/floorplan.done: $(TABLE_BUILD)/floorplan.hash
	$(TABLE_ORFS) DONT_USE_CELLS='$(TABLE_DONT_USE)' do-2_1_floorplan
	cp $(TABLE_RESULTS)/2_1_floorplan.odb $(TABLE_RESULTS)/2_2_floorplan_macro.odb
	$(TABLE_ORFS) DONT_USE_CELLS='$(TABLE_DONT_USE)' \
	  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

# global placement and its report
$(TABLE_BUILD)/place.hash: $(TABLE_BUILD)/floorplan.done FORCE
	$(call hash_inputs,$(TABLE_RESULTS)/2_floorplan.odb $(TABLE_RESULTS)/2_floorplan.sdc \
	  $(TABLE_FLOW)/config.mk $(TABLE_FLOW)/place_check.tcl $(TABLE_FLOW)/report.tcl \
	  $(FLOW_LIBRARY) flow/sdc/adf_table.sdc,$(TABLE_DONT_USE))

$(TABLE_BUILD)/place.done: $(TABLE_BUILD)/place.hash
	$(TABLE_ORFS) DONT_USE_CELLS='$(TABLE_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(TABLE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TABLE_FLOW)/report.tcl RUN_LOG_NAME_STEM=3_report
	touch $@

# abstract views, one corner a session
$(TABLE_BUILD)/abstract.hash: $(TABLE_BUILD)/place.done FORCE
	$(call hash_inputs,$(TABLE_RESULTS)/3_3_place_gp.odb flow/sdc/adf_table.sdc \
	  $(TABLE_FLOW)/abstract.tcl $(TABLE_FLOW)/config.mk,)

$(TABLE_BUILD)/abstract.done: $(TABLE_BUILD)/abstract.hash
	for corner in slow typical fast; do \
	  $(TABLE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TABLE_FLOW)/abstract.tcl ABSTRACT_CORNER=$$corner \
	    RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	touch $@

FORCE:

include ci.mk
include flow/percheron_adf/top.mk

# SRAM input hold and setup and the read data cycle at the placed partition, one corner a session
.PHONY: sram-timing-adf_table
sram-timing-adf_table: $(TABLE_BUILD)/place.done
	$(TABLE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TABLE_FLOW)/sram_timing.tcl CORNER=BC
	$(TABLE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TABLE_FLOW)/sram_timing.tcl CORNER=WC

include signoff.mk
