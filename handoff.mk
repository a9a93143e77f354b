HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_TOP ?= $(TOP_FINAL)
HANDOFF_TABLE ?= $(TABLE_FINAL)
HANDOFF_TABLE_VIEWS ?= $(TABLE_BUILD)/abstract
HANDOFF_RUN ?=
HANDOFF_SIGNOFF ?= build/signoff/percheron_adf
PIN_ORDER_FILE ?= doc/pins.rst

HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func bist shift

HANDOFF_INPUTS = $(addprefix $(HANDOFF_TOP)/,6_final.odb 6_final.gds 6_final.v 6_final.spef) \
  $(addprefix $(HANDOFF_TABLE)/,6_final.v 6_final.spef) \
  $(addprefix $(HANDOFF_TABLE_VIEWS)/,adf_table_slow.lib adf_table_typical.lib adf_table_fast.lib)

# one openroad session a view, in the top's flow setup, with the inputs named by absolute path
HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk WORK_HOME=$(abspath $(HANDOFF_WORK)) \
  NUM_CORES=$(NUM_CORES) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
  HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) HANDOFF_TOP=$(abspath $(HANDOFF_TOP)) \
  HANDOFF_TABLE_VIEWS=$(abspath $(HANDOFF_TABLE_VIEWS)) CLOCK_GATE_VIEWS=$(abspath $(CLOCK_GATE_VIEWS)) run

# the Liberty views from both levels flat, in OpenSTA as flat timing reads them
HANDOFF_STA = HANDOFF_TOP=$(abspath $(HANDOFF_TOP)) HANDOFF_TABLE=$(abspath $(HANDOFF_TABLE)) \
  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
  CLOCK_GATE_VIEWS=$(abspath $(CLOCK_GATE_VIEWS)) sta -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: handoff handoff-check handoff-check-fault handoff-check-fault-sdc handoff-check-fault-spef pin-order

# views of the routed top, rebuilt whole on every call
handoff: clock-gate-views
	@for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: missing $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)

	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF_DIR)/percheron_adf.gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF_DIR)/percheron_adf.v
	cp $(HANDOFF_TABLE)/6_final.v $(HANDOFF_DIR)/adf_table.v

# The platform has one set of extraction rules, so the flow's own extraction serves every
# corner and is copied under each corner's name.
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF_DIR)/percheron_adf_$$corner.spef && \
	  cp $(HANDOFF_TABLE)/6_final.spef $(HANDOFF_DIR)/adf_table_$$corner.spef || exit 1; \
	done

	$(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/flow/handoff/lef.tcl RUN_LOG_NAME_STEM=handoff_lef

# one corner a session, since with several corners loaded the fast view gets the slow delays
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(HANDOFF_STA) flow/handoff/liberty.tcl \
	    > $(HANDOFF_WORK)/handoff_liberty_$$corner.log 2>&1 || \
	    { tail -5 $(HANDOFF_WORK)/handoff_liberty_$$corner.log; exit 1; }; \
	done

# one mode and corner a session
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/flow/handoff/sdc.tcl HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      HANDOFF_SIGNOFF=$(abspath $(HANDOFF_SIGNOFF)) RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$corner || exit 1; \
	  done; \
	done

	tclsh flow/handoff/readme.tcl $(HANDOFF_DIR) "$(HANDOFF_RUN)" $(HANDOFF_INPUTS)
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-harness

# the views, then every SDC file timed as at sign-off, one session a mode and corner
handoff-check: clock-gate-views
	$(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/flow/handoff/check.tcl HANDOFF_SIGNOFF=$(abspath $(HANDOFF_SIGNOFF)) \
	  RUN_LOG_NAME_STEM=handoff_check
	@mkdir -p $(HANDOFF_WORK)
	@status=0; count=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    count=$$((count + 1)); \
	    log=$(HANDOFF_WORK)/check_sdc_$${mode}_$$corner.log; \
	    $(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/flow/handoff/check_sdc.tcl HANDOFF_MODE=$$mode \
	      HANDOFF_CORNER=$$corner HANDOFF_SIGNOFF=$(abspath $(HANDOFF_SIGNOFF)) \
	      RUN_LOG_NAME_STEM=handoff_check_sdc_$${mode}_$$corner > $$log 2>&1 || status=1; \
	    grep -h '^SDC \|^fault: \|^Error' $$log || { echo "HANDOFF FAIL: timing stopped, see $$log"; status=1; }; \
	  done; \
	done; \
	if [ $$status = 0 ]; then echo "HANDOFF PASS $$count SDC files, worst slacks within 1 ps of sign-off"; \
	else echo "HANDOFF FAIL: SDC files against sign-off"; fi; \
	exit $$status

# the check must reject a fast view written with the slow delays
handoff-check-fault:
	rm -rf $(HANDOFF_WORK)/fault
	mkdir -p $(HANDOFF_WORK)/fault
	ln -s $(abspath $(HANDOFF_DIR))/* $(HANDOFF_WORK)/fault/
	rm $(HANDOFF_WORK)/fault/percheron_adf_FF.lib
	sed 's/library (percheron_adf_SS)/library (percheron_adf_FF)/' $(HANDOFF_DIR)/percheron_adf_SS.lib \
	  > $(HANDOFF_WORK)/fault/percheron_adf_FF.lib
	! $(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_WORK)/fault \
	  > $(HANDOFF_WORK)/fault.log 2>&1
	grep -q "percheron_adf_FF.lib is not faster than percheron_adf_TT.lib" $(HANDOFF_WORK)/fault.log
	@echo "handoff-check rejects the slow fast view"

# the check must reject the shift SDC of release 1.0, written with all three corners loaded.
# The link is removed first, so that the generator does not write through it into the views.
handoff-check-fault-sdc:
	rm -rf $(HANDOFF_WORK)/fault_sdc
	mkdir -p $(HANDOFF_WORK)/fault_sdc
	ln -s $(abspath $(HANDOFF_DIR))/* $(HANDOFF_WORK)/fault_sdc/
	rm $(HANDOFF_WORK)/fault_sdc/percheron_adf_shift_FF.sdc
	$(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/tests/cases/three_corner_sdc.tcl HANDOFF_MODE=shift \
	  FAULT_SDC=$(abspath $(HANDOFF_WORK))/fault_sdc/percheron_adf_shift_FF.sdc \
	  RUN_LOG_NAME_STEM=handoff_three_corner_sdc > $(HANDOFF_WORK)/three_corner_sdc.log 2>&1
	! $(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_WORK)/fault_sdc \
	  > $(HANDOFF_WORK)/fault_sdc.log 2>&1
	grep -q "fault: percheron_adf_shift_FF.sdc gives a worst hold slack of -[0-9.]* ps at FF" \
	  $(HANDOFF_WORK)/fault_sdc.log
	@echo "handoff-check rejects the three-corner shift SDC"

# the check must reject a top SPEF that is not the extraction sign-off timed
handoff-check-fault-spef:
	rm -rf $(HANDOFF_WORK)/fault_spef
	mkdir -p $(HANDOFF_WORK)/fault_spef
	ln -s $(abspath $(HANDOFF_DIR))/* $(HANDOFF_WORK)/fault_spef/
	rm $(HANDOFF_WORK)/fault_spef/percheron_adf_FF.spef
	sed '0,/^\*D_NET /s/^\(\*D_NET [^ ]*\) /\1 1/' $(HANDOFF_DIR)/percheron_adf_FF.spef \
	  > $(HANDOFF_WORK)/fault_spef/percheron_adf_FF.spef
	! $(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_WORK)/fault_spef \
	  > $(HANDOFF_WORK)/fault_spef.log 2>&1
	grep -q "percheron_adf_FF.spef is not the one sign-off timed" $(HANDOFF_WORK)/fault_spef.log
	@echo "handoff-check rejects a top SPEF that sign-off did not time"

pin-order:
	@test -s $(HANDOFF_TOP)/6_final.odb || { echo "pin-order: missing $(HANDOFF_TOP)/6_final.odb"; exit 1; }
	mkdir -p $(HANDOFF_WORK)
	PIN_ORDER_DB=$(abspath $(HANDOFF_TOP))/6_final.odb PIN_ORDER_FILE=$(abspath $(PIN_ORDER_FILE)) \
	  PIN_ORDER_SOURCE="$(if $(HANDOFF_RUN),the routed top of run $(HANDOFF_RUN),$(HANDOFF_TOP)/6_final.odb)" \
	  $(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/flow/handoff/pin_order.tcl RUN_LOG_NAME_STEM=pin_order

# the abstract placed and routed in a small harness, and the timing views on its paths
HARNESS_WORK ?= $(HANDOFF_WORK)/harness
HARNESS_LEF ?= $(HANDOFF_DIR)/percheron_adf.lef
HARNESS_CORNERS = SS FF
# mean clock arrival at the top's registers in run C6 (integration notes, Measured figures)
HARNESS_LATENCY_SS = 482.2
HARNESS_LATENCY_FF = 284.5
HARNESS_OPENROAD = HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HARNESS_WORK=$(abspath $(HARNESS_WORK)) \
  HARNESS_LEF=$(abspath $(HARNESS_LEF)) HARNESS_NETLIST=$(CURDIR)/flow/handoff/harness/harness.v \
  HARNESS_LATENCY_SS=$(HARNESS_LATENCY_SS) HARNESS_LATENCY_FF=$(HARNESS_LATENCY_FF) \
  timeout 1800 openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: handoff-harness handoff-harness-fault

handoff-harness:
	@for file in $(HARNESS_LEF) $(foreach corner,$(HARNESS_CORNERS),$(HANDOFF_DIR)/percheron_adf_$(corner).lib); do \
	  test -s $$file || { echo "HARNESS FAIL missing $$file"; exit 1; }; \
	done
	rm -rf $(HARNESS_WORK)
	mkdir -p $(HARNESS_WORK)

	@log=$(HARNESS_WORK)/route.log; \
	$(HARNESS_OPENROAD) flow/handoff/harness/route.tcl > $$log 2>&1; status=$$?; \
	grep -h '^HARNESS \|^harness: \|^\[ERROR\|^Error' $$log; \
	grep -q '^HARNESS PASS route' $$log && [ $$status = 0 ] || \
	  { echo "HARNESS FAIL route, exit $$status, see $$log"; exit 1; }

	@log=$(HARNESS_WORK)/drc.log; \
	$(HARNESS_OPENROAD) flow/handoff/harness/drc.tcl > $$log 2>&1; status=$$?; \
	grep -h '^HARNESS \|^harness: \|^\[ERROR\|^Error' $$log; \
	grep -q '^HARNESS PASS drc' $$log && [ $$status = 0 ] || \
	  { echo "HARNESS FAIL drc, exit $$status, see $$log"; exit 1; }

	@for corner in $(HARNESS_CORNERS); do \
	  log=$(HARNESS_WORK)/timing_$$corner.log; \
	  HARNESS_CORNER=$$corner $(HARNESS_OPENROAD) flow/handoff/harness/timing.tcl > $$log 2>&1; status=$$?; \
	  grep -h '^HARNESS \|^harness: \|^\[ERROR\|^Error' $$log; \
	  grep -q "^HARNESS PASS $$corner timing" $$log && [ $$status = 0 ] || \
	    { echo "HARNESS FAIL $$corner timing, exit $$status, see $$log"; exit 1; }; \
	done
	@echo "HARNESS PASS route, drc and timing at $(HARNESS_CORNERS)"

# the harness must reject an abstract whose cfg_in_data[35] lies under the obstructions
handoff-harness-fault:
	rm -rf $(HARNESS_WORK)/fault
	mkdir -p $(HARNESS_WORK)/fault
	python3 tests/cases/buried_pin.py $(HARNESS_LEF) $(HARNESS_WORK)/fault/percheron_adf.lef
	! $(MAKE) --no-print-directory handoff-harness HARNESS_LEF=$(HARNESS_WORK)/fault/percheron_adf.lef \
	  HARNESS_WORK=$(HARNESS_WORK)/fault/run > $(HARNESS_WORK)/fault.log 2>&1
	grep -q "No access point for u_block/cfg_in_data\[35\]" $(HARNESS_WORK)/fault.log
	@echo "handoff-harness rejects a pin under the obstructions"

# Liberty views against flat timing of the netlists and SPEF beside them, every corner
VIEWS_WORK ?= $(HANDOFF_WORK)/views
VIEWS_COMPARE = CLOCK_GATE_VIEWS=$(abspath $(CLOCK_GATE_VIEWS)) python3 scripts/compare_views.py --doc doc/integration.rst --threads $(NUM_CORES)

.PHONY: handoff-views handoff-views-fault

handoff-views: clock-gate-views
	$(VIEWS_COMPARE) --views $(HANDOFF_DIR) --work $(VIEWS_WORK)

# the comparison must reject an SS view whose rst_n setup arc is 20 ps late
handoff-views-fault: clock-gate-views
	rm -rf $(HANDOFF_WORK)/slow_arc
	mkdir -p $(HANDOFF_WORK)/slow_arc/views
	ln -s $(abspath $(HANDOFF_DIR))/* $(HANDOFF_WORK)/slow_arc/views/
	rm $(HANDOFF_WORK)/slow_arc/views/percheron_adf_SS.lib
	python3 tests/cases/slow_arc.py $(HANDOFF_DIR)/percheron_adf_SS.lib \
	  $(HANDOFF_WORK)/slow_arc/views/percheron_adf_SS.lib
	! $(VIEWS_COMPARE) --views $(HANDOFF_WORK)/slow_arc/views --work $(HANDOFF_WORK)/slow_arc/work \
	  --corners SS > $(HANDOFF_WORK)/slow_arc.log 2>&1
	grep -q "VIEWS FAIL SS rst_n setup: view minus flat" $(HANDOFF_WORK)/slow_arc.log
	@echo "handoff-views rejects the late rst_n setup arc"
