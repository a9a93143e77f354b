# whole sign-off of both levels, and the project's own checks beside it

TABLE_RUN = build/signoff/adf_table
TOP_RUN = build/signoff/percheron_adf
TABLE_SCAN_NETLIST = $(TABLE_FINAL)/6_final.v
TOP_SCAN_NETLIST = $(TOP_FINAL)/6_final.v
TOP_PLACED = $(TOP_RESULTS)/3_place.odb
SIGNOFF_CHECKS = build/signoff_checks
SCAN_REPORT = build/scan/report.txt
FAULTS = build/faults
FLAT_STA = CLOCK_GATE_VIEWS=$(abspath $(CLOCK_GATE_VIEWS)) sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/flat_timing.tcl

.PHONY: signoff xcheck xcheck-netlist scan-chains flat-timing floorplan-targets signoff-targets
.PHONY: signoff-faults xcheck-fault scan-chains-fault flat-timing-fault signoff-targets-fault

# every check runs even when one before it fails, so that one pass shows them all
signoff: table top
	status=0; \
	$(SIGNOFF) run -j $(NUM_CORES) signoff/adf_table.toml || status=1; \
	$(SIGNOFF) run -j $(NUM_CORES) signoff/percheron_adf.toml || status=1; \
	for check in xcheck xcheck-netlist joined-sim scan-chains flat-timing signoff-targets; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# four-state reset check
xcheck:
	scripts/xcheck.sh

xcheck-netlist:
	scripts/xcheck.sh --netlist $(TOP_RUN)/layout/final.v $(TABLE_RUN)/layout/final.v

# scan chains of both levels, traced and shifted flat
scan-chains:
	@mkdir -p $(dir $(SCAN_REPORT))
	python3 scripts/scan_chains.py $(TABLE_SCAN_NETLIST) --top $(TOP_SCAN_NETLIST) \
	  --out build/scan --report $(SCAN_REPORT)

# the kit's SEQ libraries with the clock gate arcs that the timer can read in shift
CLOCK_GATE_VIEWS = build/liberty

.PHONY: clock-gate-views
clock-gate-views:
	scripts/clock_gate_views.sh $(CLOCK_GATE_VIEWS)

# flat timing, one mode and corner a session
flat-timing: clock-gate-views
	@mkdir -p build/flat_timing
	@rm -f build/flat_timing/slack.txt
	status=0; \
	for corner in SS FF; do \
	  for mode in func bist shift; do \
	    SIGNOFF_MODE=$$mode SIGNOFF_CORNER=$$corner TABLE_OUT=$(TABLE_RUN) TOP_OUT=$(TOP_RUN) \
	      REPORT=build/flat_timing/slack.txt $(FLAT_STA) > build/flat_timing/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h '^FLAT' build/flat_timing/$${mode}_$$corner.log || { echo "FLAT FAIL $$mode $$corner: sta stopped"; status=1; }; \
	  done; \
	done; \
	printf '%-6s %-6s %9s %9s\n' mode corner setup hold; \
	cat build/flat_timing/slack.txt 2>/dev/null; \
	exit $$status

# targets that the sign-off does not measure
floorplan-targets:
	@mkdir -p $(SIGNOFF_CHECKS)
	rm -f $(SIGNOFF_CHECKS)/*_targets.txt
	-LEVEL=adf_table ODB=$(TABLE_PLACED) REPORT=$(SIGNOFF_CHECKS)/adf_table_targets.txt \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_targets.tcl > $(SIGNOFF_CHECKS)/adf_table_targets.log 2>&1
	-LEVEL=percheron_adf ODB=$(TOP_PLACED) TABLE_REPORT=$(SIGNOFF_CHECKS)/adf_table_targets.txt \
	  REPORT=$(SIGNOFF_CHECKS)/percheron_adf_targets.txt \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_targets.tcl > $(SIGNOFF_CHECKS)/percheron_adf_targets.log 2>&1

signoff-targets: floorplan-targets
	python3 scripts/signoff_targets.py --table-run $(TABLE_RUN) --top-run $(TOP_RUN) \
	  --checks $(SIGNOFF_CHECKS) --scan $(SCAN_REPORT)

# the bench on both routed netlists joined, at zero delay, from sign-off's four register starts
JOINED_OUT = build/joined_sim
JOINED_TOP_NETLIST = $(TOP_RUN)/layout/final.v
JOINED_TABLE_NETLIST = $(TABLE_RUN)/layout/final.v
JOINED_SIM = python3 scripts/joined_sim.py --jobs $(NUM_CORES) --table $(JOINED_TABLE_NETLIST)

.PHONY: joined-sim joined-sim-fault

joined-sim:
	$(JOINED_SIM) --top $(JOINED_TOP_NETLIST) --out $(JOINED_OUT)

# each check must reject its bad input with the expected message
signoff-faults: xcheck-fault joined-sim-fault scan-chains-fault flat-timing-fault signoff-targets-fault

xcheck-fault:
	rm -rf $(FAULTS)/lost_reset
	mkdir -p $(FAULTS)/lost_reset
	cp -r rtl $(FAULTS)/lost_reset/
	patch -s -p1 -d $(FAULTS)/lost_reset < tests/cases/lost_reset.patch
	! scripts/xcheck.sh --rtl $(FAULTS)/lost_reset/rtl --out $(FAULTS)/lost_reset/run > $(FAULTS)/lost_reset.log 2>&1
	grep -q "cfg_out_valid is unknown" $(FAULTS)/lost_reset.log

scan-chains-fault:
	@mkdir -p $(FAULTS)
	python3 tests/cases/cross_links.py $(TABLE_SCAN_NETLIST) $(FAULTS)/crossed_links.v
	! python3 scripts/scan_chains.py $(FAULTS)/crossed_links.v --out $(FAULTS)/crossed_links > $(FAULTS)/crossed_links.log 2>&1
	grep -q "scan_out\[0\] is fed from scan_in\[1\]" $(FAULTS)/crossed_links.log

flat-timing-fault: clock-gate-views
	@mkdir -p $(FAULTS)
	rm -f $(FAULTS)/slow_cells.txt
	! SIGNOFF_MODE=func SIGNOFF_CORNER=SS SDC=tests/cases/slow_cells.sdc TABLE_OUT=$(TABLE_RUN) TOP_OUT=$(TOP_RUN) \
	  REPORT=$(FAULTS)/slow_cells.txt $(FLAT_STA) > $(FAULTS)/slow_cells.log 2>&1
	grep -q "FLAT FAIL func SS: negative slack" $(FAULTS)/slow_cells.log

signoff-targets-fault: floorplan-targets
	python3 tests/cases/all_slvt.py $(TABLE_RUN) $(FAULTS)/all_slvt
	! python3 scripts/signoff_targets.py --table-run $(FAULTS)/all_slvt --top-run $(TOP_RUN) \
	  --checks $(SIGNOFF_CHECKS) --scan $(SCAN_REPORT) > $(FAULTS)/all_slvt.log 2>&1
	grep -q "^SLVT share of the cells .* FAIL$$" $(FAULTS)/all_slvt.log

# one bit of u_table2's slice data inverted, and bank 0's BIST fail flag of u_table1 held low
joined-sim-fault:
	@mkdir -p $(FAULTS)
	python3 tests/cases/partition_output.py $(JOINED_TOP_NETLIST) $(FAULTS)/flipped_slice.v u_table2 slice_data 0 invert
	! $(JOINED_SIM) --top $(FAULTS)/flipped_slice.v --out $(FAULTS)/flipped_slice --runs +test=workload \
	  --starts seed1 > $(FAULTS)/flipped_slice.log 2>&1
	grep -q "^test=workload  *seed1  *FAIL .*BENCH FAIL cycle [0-9]*: table 2 hit of cycle .*: slice [0-9a-f]*, expected" \
	  $(FAULTS)/flipped_slice.log
	python3 tests/cases/partition_output.py $(JOINED_TOP_NETLIST) $(FAULTS)/low_bist_fail.v u_table1 bist_fail 0 low
	! $(JOINED_SIM) --top $(FAULTS)/low_bist_fail.v --out $(FAULTS)/low_bist_fail --runs +test=bist_fault_all \
	  --starts seed1 > $(FAULTS)/low_bist_fail.log 2>&1
	grep -q "^test=bist_fault_all  *seed1  *FAIL .*BENCH FAIL cycle [0-9]*: read data flit 0: " $(FAULTS)/low_bist_fail.log

# joined routed netlists of both levels in Icarus with the delays of each level's extraction,
# SS late and FF early, one sta session a corner for the SDF
JOINED_SDF ?= build/joined_sdf
# the block's clock leads the testbench's by the mean clock arrival at the top's registers in run
# C6 (integration notes, Measured figures), in ps
JOINED_SDF_LEAD_SS = 482
JOINED_SDF_LEAD_FF = 285
JOINED_STA = CLOCK_GATE_VIEWS=$(abspath $(CLOCK_GATE_VIEWS)) sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/joined_sdf.tcl

.PHONY: joined-sdf joined-sdf-fault

joined-sdf: clock-gate-views
	@mkdir -p $(JOINED_SDF)
	status=0; \
	for corner in SS FF; do \
	  if ! SDF_CORNER=$$corner SDF_OUT=$(JOINED_SDF) TABLE_OUT=$(TABLE_RUN) TOP_OUT=$(TOP_RUN) \
	      $(JOINED_STA) > $(JOINED_SDF)/sta_$$corner.log 2>&1; then \
	    grep -h '^JOINED' $(JOINED_SDF)/sta_$$corner.log || echo "JOINED SDF FAIL $$corner: sta stopped"; \
	    status=1; continue; \
	  fi; \
	  grep -h '^JOINED' $(JOINED_SDF)/sta_$$corner.log; \
	  lead=$(JOINED_SDF_LEAD_SS); [ $$corner = FF ] && lead=$(JOINED_SDF_LEAD_FF); \
	  scripts/joined_sdf.sh --corner $$corner --sdf $(JOINED_SDF)/joined_$$corner.sdf --lead $$lead \
	    --netlist $(TOP_RUN)/layout/final.v $(TABLE_RUN)/layout/final.v --out $(JOINED_SDF)/$$corner || status=1; \
	done; \
	exit $$status

# the driver of slice_data[0] in u_table0 slowed by 1000 ps in the SS SDF of joined-sdf, with
# the workload window alone
joined-sdf-fault:
	@test -s $(JOINED_SDF)/joined_SS.sdf || { echo "joined-sdf-fault: $(JOINED_SDF)/joined_SS.sdf is missing"; exit 1; }
	@mkdir -p $(FAULTS)
	python3 tests/cases/slow_path.py $(JOINED_SDF)/joined_SS.sdf $(FAULTS)/slow_path.sdf
	! scripts/joined_sdf.sh --corner SS --sdf $(FAULTS)/slow_path.sdf --workload --lead $(JOINED_SDF_LEAD_SS) \
	  --netlist $(TOP_RUN)/layout/final.v $(TABLE_RUN)/layout/final.v --out $(FAULTS)/slow_path > $(FAULTS)/slow_path.log 2>&1
	grep -q "table 0: op_data .*, expected" $(FAULTS)/slow_path.log
