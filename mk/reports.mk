# HIERARCHY REPORTS
# Each sta session loads one corner of both levels and runs on one thread.
STA ?= sta
REPORTS ?= build/reports
REPORT_JOBS ?= 4
REPORT_LEVEL ?= mahogany_ffc
REPORT_LIMITS ?= scripts/hierarchy_limits.tcl
# Netlists and parasitics of the sign-off runs, so the reports time what sign-off extracted.
SIGNOFF_OUT ?= build/signoff
SPEF_CORNER_slow := slow_1p08V_125C
SPEF_CORNER_fast := fast_1p32V_m40C
# TOP_SIGNOFF names the top's sign-off run, mahogany_ffc_ECO for a functional ECO (mk/eco.mk).
TOP_SIGNOFF ?= mahogany_ffc
NETLIST_mahogany_ffc ?= $(SIGNOFF_OUT)/$(TOP_SIGNOFF)/layout/final.v
NETLIST_ffc_stripe ?= $(SIGNOFF_OUT)/ffc_stripe/layout/final.v
SPEF_mahogany_ffc = $(SIGNOFF_OUT)/$(TOP_SIGNOFF)/parasitics/$(SPEF_CORNER_$(1)).spef
SPEF_ffc_stripe = $(SIGNOFF_OUT)/ffc_stripe/parasitics/$(SPEF_CORNER_$(1)).spef
UTILIZATION_ODB ?= build/ffc_stripe/final.odb

FLAT_RUNS := func-slow func-fast shift-slow shift-fast
TREE_RUNS := slow fast
GRAY_RUNS := slow fast

# One sta session: script, level, mode, corner, report. Its messages go beside the report.
define sta_session
	@mkdir -p $(dir $(5))
	@rm -f $(5)
	LEVEL=$(2) MODE=$(3) CORNER=$(4) REPORT=$(5) \
	  TOP_NETLIST=$(NETLIST_mahogany_ffc) TOP_SPEF=$(call SPEF_mahogany_ffc,$(4)) \
	  PARTITION_NETLIST=$(NETLIST_ffc_stripe) PARTITION_SPEF=$(call SPEF_ffc_stripe,$(4)) \
	  SDC_DIR=constraints LIMITS=$(REPORT_LIMITS) CROSSINGS=signoff/ffc_stripe.toml PYTHON=$(PYTHON) \
	  $(STA) -no_init -no_splash -exit scripts/$(1).tcl > $(basename $(5)).log 2>&1 \
	  || { grep '^FAIL\|^ERROR\|^Error' $(basename $(5)).log | head -20; exit 1; }
endef

# Title, header and rows of every session's table, then every FAIL line. A session that wrote
# no report fails here too.
define join_reports
	@{ echo "$(2)"; echo; \
	  for file in $(3); do if test -s $$file; then head -n 1 $$file; break; fi; done; \
	  for file in $(3); do test -s $$file && awk 'NR > 1 && /^$$/ { exit } NR > 1' $$file || true; done; \
	  echo; \
	  for file in $(3); do \
	    if test -s $$file; then grep '^FAIL' $$file || true; else echo "FAIL  no report $$file, see its log"; fi; \
	  done; } > $(1)
	@cat $(1)
endef

# Runs the sessions side by side and carries on past a failed one, so every report is written.
define run_sessions
	@status=0; $(MAKE) --no-print-directory -k -j $(REPORT_JOBS) $(1) || status=1; \
	$(MAKE) --no-print-directory $(2) || status=1; exit $$status
endef

.PHONY: flat-timing clock-tree-report gray-table utilization
.PHONY: $(addprefix flat-timing-,$(FLAT_RUNS)) $(addprefix clock-tree-,$(TREE_RUNS)) $(addprefix gray-table-,$(GRAY_RUNS))
.PHONY: flat-timing-join clock-tree-join gray-table-join

# FLAT TIMING
flat-timing:
	$(call run_sessions,$(addprefix flat-timing-,$(FLAT_RUNS)),flat-timing-join)

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	$(call sta_session,flat_timing,$(REPORT_LEVEL),$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(REPORTS)/flat_timing/$*.rpt)

flat-timing-join:
	$(call join_reports,$(REPORTS)/flat_timing.rpt,Flat timing of $(REPORT_LEVEL)$(comma) worst slack in ns by path group,$(foreach run,$(FLAT_RUNS),$(REPORTS)/flat_timing/$(run).rpt))
	@! grep -q '^FAIL' $(REPORTS)/flat_timing.rpt

# CLOCK TREES
clock-tree-report:
	$(call run_sessions,$(addprefix clock-tree-,$(TREE_RUNS)),clock-tree-join)

clock-tree-slow clock-tree-fast: clock-tree-%:
	$(call sta_session,clock_tree,$(REPORT_LEVEL),func,$*,$(REPORTS)/clock_tree/$*.rpt)

clock-tree-join:
	$(call join_reports,$(REPORTS)/clock_tree.rpt,Clock trees of $(REPORT_LEVEL)$(comma) nominal latency of the rising edge in ns,$(foreach run,$(TREE_RUNS),$(REPORTS)/clock_tree/$(run).rpt))
	@! grep -q '^FAIL' $(REPORTS)/clock_tree.rpt

# GRAY POINTERS
gray-table:
	$(call run_sessions,$(addprefix gray-table-,$(GRAY_RUNS)),gray-table-join)

gray-table-slow gray-table-fast: gray-table-%:
	$(call sta_session,gray_table,$(REPORT_LEVEL),func,$*,$(REPORTS)/gray_table/$*.txt)

gray-table-join:
	$(call join_reports,$(REPORTS)/gray_table.txt,Gray pointers of $(REPORT_LEVEL)$(comma) launch clock pin to first synchronizer D in ns,$(foreach run,$(GRAY_RUNS),$(REPORTS)/gray_table/$(run).txt))
	@! grep -q '^FAIL' $(REPORTS)/gray_table.txt

# GRAY POINTER DOCUMENT
# RUN and COMMIT name the build that the gray-table reports come from.
GRAY_DOC ?= doc/gray_table.rst
GRAY_PARTITIONS := $(shell sed -n 's/^set partitions {\(.*\)}/\1/p' flow/mahogany_ffc/config.tcl)
gray_doc = $(PYTHON) -B scripts/gray_doc.py --run "$(RUN)" --commit "$(COMMIT)" --limits $(REPORT_LIMITS) \
  --partitions "$(GRAY_PARTITIONS)" --output $(2) $(foreach run,$(GRAY_RUNS),$(run)=$(1)/$(run).txt)

.PHONY: gray-doc
gray-doc:
	$(call gray_doc,$(REPORTS)/gray_table,$(GRAY_DOC))

# UTILIZATION
utilization:
	@mkdir -p $(REPORTS)
	FLOW_DIR=$(FLOW_DIR) LIMITS=$(REPORT_LIMITS) $(OPENROAD) -python -exit -no_splash \
	  scripts/utilization.py $(UTILIZATION_ODB) $(REPORTS)/utilization.txt

# CLOCK CELLS
# Buffers, inverters and gates that drive each level's clock nets, and the tree builder's dummy loads
.PHONY: clock-cells
clock-cells: $(foreach level,$(LEVELS),$(REPORTS)/clock_cells_$(level).txt)

$(REPORTS)/clock_cells_%.txt: build/%/final.odb scripts/clock_cells.py
	@mkdir -p $(@D)
	$(OPENROAD) -python -exit -no_splash scripts/clock_cells.py $< > $@.new
	mv $@.new $@
	@cat $@

# ANTENNAS ACROSS THE PARTITIONS' EDGES
# Sign-off judges each level on its own, where a partition's pin stands in for its driver. This reads
# the top's merged GDS with a stricter copy of the kit's antenna deck.
ANTENNA_GDS ?= build/mahogany_ffc/final.gds
.PHONY: antenna-gds antenna-gds-fault
antenna-gds:
	@mkdir -p $(REPORTS)
	$(PYTHON) -B scripts/antenna_gds.py --gds $(ANTENNA_GDS) --top mahogany_ffc --out $(REPORTS)/antenna \
	  --threads $(THREADS) > $(REPORTS)/antenna_gds.txt || { cat $(REPORTS)/antenna_gds.txt; exit 1; }
	@cat $(REPORTS)/antenna_gds.txt

# A gate under a Metal1 plate with no diffusion on its net
antenna-gds-fault:
	@mkdir -p $(REPORT_FAULTS)/antenna_plate
	$(KLAYOUT_PYTHON) scripts/faults/antenna_plate.py $(REPORT_FAULTS)/antenna_plate/plate.gds
	$(call expect_rejection,antenna_plate,$(PYTHON) -B scripts/antenna_gds.py --gds $(REPORT_FAULTS)/antenna_plate/plate.gds \
	  --top plate --out $(REPORT_FAULTS)/antenna_plate --threads 1,FAIL  antenna-gds: 1 nets over a ratio of 220 in plate)

# BAD INPUTS
# Each fault is built from the placed partition and timed alone with placement parasitics.
# A fault passes only when its check fails with the message that names it.
REPORT_FAULTS := $(REPORTS)/faults
PLACED_PARTITION ?= build/ffc_stripe/6_place.odb

.PHONY: report-faults flat-timing-fault clock-tree-fault gray-table-fault utilization-fault
report-faults: flat-timing-fault clock-tree-fault gray-table-fault utilization-fault

$(REPORT_FAULTS)/placed.odb: $(PLACED_PARTITION)
	@mkdir -p $(@D)
	cp $< $@

$(REPORT_FAULTS)/%.odb: $(PLACED_PARTITION) scripts/faults/%.py
	@mkdir -p $(@D)
	$(OPENROAD) -python -exit -no_splash scripts/faults/$*.py $< $@

$(REPORT_FAULTS)/%/ffc_stripe.v: $(REPORT_FAULTS)/%.odb scripts/estimated_views.tcl
	DESIGN=ffc_stripe BUILD_DIR=$(@D) ODB=$< OUT_DIR=$(@D) $(OPENROAD) -no_init -exit \
	  -threads $(REPORT_JOBS) scripts/estimated_views.tcl > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }

# Fault name, the command that must fail, the message it must print.
define expect_rejection
	@if $(2) > $(REPORT_FAULTS)/$(1).log 2>&1; then \
	  echo "fault $(1): the check passed a bad input"; exit 1; \
	fi
	@grep -m1 -E '$(3)' $(REPORT_FAULTS)/$(1).log | sed 's/^/fault $(1) rejected: /' | grep . \
	  || { tail -5 $(REPORT_FAULTS)/$(1).log; echo "fault $(1): failed without the expected message"; exit 1; }
endef

# The partition alone, one corner: fault name, script, netlist, SPEF.
fault_session = LEVEL=ffc_stripe MODE=func CORNER=slow REPORT=$(REPORT_FAULTS)/$(1).rpt \
  PARTITION_NETLIST=$(3) PARTITION_SPEF=$(4) SDC_DIR=constraints LIMITS=$(REPORT_LIMITS) \
  CROSSINGS=signoff/ffc_stripe.toml PYTHON=$(PYTHON) $(STA) -no_init -no_splash -exit scripts/$(2).tcl

# A cell whose view is missing, a missing SPEF, and a SPEF without the net of Gray read bit 0.
flat-timing-fault: $(REPORT_FAULTS)/placed/ffc_stripe.v
	sed 's/^ sg13g2_sdfrbpq_1 \\u_buffer\.read_gray\[0\]_reg / sg13g2_sdfrbpq_9 \\u_buffer.read_gray[0]_reg /' \
	  $< > $(REPORT_FAULTS)/unknown_cell.v
	@grep -q sg13g2_sdfrbpq_9 $(REPORT_FAULTS)/unknown_cell.v
	awk '/^\*D_NET / { skip = ($$2 == "u_buffer.g_read_gray\\[0\\].u_sync.d") } !skip' \
	  $(REPORT_FAULTS)/placed/ffc_stripe_slow.spef > $(REPORT_FAULTS)/missing_net.spef
	@! cmp -s $(REPORT_FAULTS)/placed/ffc_stripe_slow.spef $(REPORT_FAULTS)/missing_net.spef
	$(call expect_rejection,unknown_cell,$(call fault_session,unknown_cell,flat_timing,$(REPORT_FAULTS)/unknown_cell.v,$(REPORT_FAULTS)/placed/ffc_stripe_slow.spef),unlinked instances.*read_gray\[0\]_reg)
	$(call expect_rejection,absent_spef,$(call fault_session,absent_spef,flat_timing,$<,$(REPORT_FAULTS)/absent.spef),missing input files.*absent\.spef)
	$(call expect_rejection,missing_net,$(call fault_session,missing_net,flat_timing,$<,$(REPORT_FAULTS)/missing_net.spef),loaded nets without parasitics.*read_gray\[0\]_reg/Q)

# The top's bound on the lane resets, cut to 0.3 ns in a copy of its SDC, must fail at the cell
# behind a partition's lane_rst_n pin. It needs the sign-off netlists of both levels, so it runs
# with the sign-off reports and not in CI.
.PHONY: flat-timing-lane-fault
flat-timing-lane-fault:
	@mkdir -p $(REPORT_FAULTS)/lane_bound
	sed 's/^\( *set_max_delay\) 4\.0 \(.*lane_rst_n\]\)$$/\1 0.3 \2/' constraints/mahogany_ffc.func.sdc \
	  > $(REPORT_FAULTS)/lane_bound/mahogany_ffc.func.sdc
	@! cmp -s constraints/mahogany_ffc.func.sdc $(REPORT_FAULTS)/lane_bound/mahogany_ffc.func.sdc
	$(call expect_rejection,lane_bound,LEVEL=mahogany_ffc MODE=func CORNER=slow REPORT=$(REPORT_FAULTS)/lane_bound.rpt \
	  TOP_NETLIST=$(NETLIST_mahogany_ffc) TOP_SPEF=$(call SPEF_mahogany_ffc,slow) \
	  PARTITION_NETLIST=$(NETLIST_ffc_stripe) PARTITION_SPEF=$(call SPEF_ffc_stripe,slow) \
	  SDC_DIR=$(REPORT_FAULTS)/lane_bound LIMITS=$(REPORT_LIMITS) CROSSINGS=signoff/ffc_stripe.toml PYTHON=$(PYTHON) \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl,FAIL  setup slack -[0-9.]+ ns in path delay at u_stripe[0-3]/input[0-9]+/A)

clock-tree-fault: $(REPORT_FAULTS)/delay_lane_clock/ffc_stripe.v
	$(call expect_rejection,delay_lane_clock,$(call fault_session,delay_lane_clock,clock_tree,$<,$(<D)/ffc_stripe_slow.spef),FAIL  lane_clk insertion .* at u_buffer\.u_capture\.word_index\[3\]_reg/CLK)

gray-table-fault: $(REPORT_FAULTS)/move_gray_launch/ffc_stripe.v
	$(call expect_rejection,move_gray_launch,$(call fault_session,move_gray_launch,gray_table,$<,$(<D)/ffc_stripe_slow.spef),FAIL  ffc_stripe read spread .* bit 2 at)

# The slow report without the read pointer of u_stripe2. Needs the reports of gray-table.
.PHONY: gray-doc-fault
gray-doc-fault: RUN = missing-bus
gray-doc-fault: COMMIT = none
gray-doc-fault:
	@mkdir -p $(REPORT_FAULTS)/gray_doc
	cp $(REPORTS)/gray_table/fast.txt $(REPORT_FAULTS)/gray_doc/fast.txt
	grep -v '^u_stripe2 \+read ' $(REPORTS)/gray_table/slow.txt > $(REPORT_FAULTS)/gray_doc/slow.txt
	@! cmp -s $(REPORTS)/gray_table/slow.txt $(REPORT_FAULTS)/gray_doc/slow.txt
	$(call expect_rejection,missing_bus,$(call gray_doc,$(REPORT_FAULTS)/gray_doc,$(REPORT_FAULTS)/gray_doc/gray_table.rst),missing at slow: u_stripe2 read pointer)

utilization-fault: $(REPORT_FAULTS)/crowd_partition.odb
	$(call expect_rejection,crowd_partition,FLOW_DIR=$(FLOW_DIR) LIMITS=$(REPORT_LIMITS) $(OPENROAD) -python -exit -no_splash \
	  scripts/utilization.py $< $(REPORT_FAULTS)/crowd_partition.txt,FAIL  utilization .* above)
