SIM_DIR ?= build/sim
FOURSTATE_DESIGN ?= designs/mahogany_ffc.json
FOURSTATE_FAULT := $(SIM_DIR)/fourstate-fault
SCAN_FAULT := $(SIM_DIR)/scan-shift-fault
SCAN_NETLIST_ffc_stripe := build/ffc_stripe/final.v
SCAN_NETLIST_mahogany_ffc := build/mahogany_ffc/final.v build/ffc_stripe/final.v

.PHONY: fourstate fourstate-fault scan-shift-fault $(addprefix scan-shift-,$(LEVELS)) buffer-occupancy \
  buffer-occupancy-fault

# FOUR-STATE RESET CHECK
fourstate:
	$(PYTHON) -B scripts/fourstate.py --design $(FOURSTATE_DESIGN) --out $(SIM_DIR)/fourstate

# The reset of field timing's flushing register is dropped from a copy of the RTL.
# STATUS.FLUSHING then stays unknown, and the check must say so.
fourstate-fault:
	@rm -rf $(FOURSTATE_FAULT)
	@mkdir -p $(FOURSTATE_FAULT)
	@cp -r rtl $(FOURSTATE_FAULT)/rtl
	@sed -i "0,/^      flushing <= 1'b0;/{//d}" $(FOURSTATE_FAULT)/rtl/ffc_field_timing.sv
	@! cmp -s rtl/ffc_field_timing.sv $(FOURSTATE_FAULT)/rtl/ffc_field_timing.sv \
	  || { echo "the fault did not change ffc_field_timing.sv"; exit 1; }
	@if $(PYTHON) -B scripts/fourstate.py --design designs/mahogany_ffc.json --root $(FOURSTATE_FAULT) \
	    --out $(FOURSTATE_FAULT)/sim > $(FOURSTATE_FAULT)/fourstate.log 2>&1; then \
	  cat $(FOURSTATE_FAULT)/fourstate.log; echo "the four-state check passed RTL without the reset of flushing"; exit 1; \
	fi
	@grep -m1 '^UNKNOWN' $(FOURSTATE_FAULT)/fourstate.log \
	  || { cat $(FOURSTATE_FAULT)/fourstate.log; echo "the four-state check failed without reporting an unknown"; exit 1; }
	@echo "the four-state check rejected RTL without the reset of flushing, as it must"

# NETLISTS OF SAVED STAGES
# For example build/sim/ffc_stripe/3_scan.v, until the flow writes final.v.
$(SIM_DIR)/%.v: build/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	ODB=$< NETLIST=$@ $(OPENROAD) -exit -no_init -no_splash scripts/write_netlist.tcl

# SCAN SHIFT
# NETLIST takes a list, the top's netlist first and then those of its partitions.
# UNSTITCHED=1 accepts flops whose scan input is still their own output.
scan_shift = $(PYTHON) -B scripts/scan_shift.py --design designs/$(1).json --out $(2) --threads $(THREADS) \
  $(if $(UNSTITCHED),--allow-unstitched) $(3)

define scan_shift_rule
scan-shift-$(1): $$(or $$(NETLIST),$$(SCAN_NETLIST_$(1)))
	$$(call scan_shift,$(1),$$(SIM_DIR)/scan-shift-$(1),$$^)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift_rule,$(level))))

# Chain 0 of the partition is broken in its middle flop. A lost scan enable, or one that a
# functional input can turn off, must fail the shift itself, and a scan input tied low must stop
# the trace of the chain.
define scan_fault
	$(PYTHON) -B tests/faults/scan_netlist.py --design designs/ffc_stripe.json $(1) $< $(SCAN_FAULT)/$(1).v
	@if $(call scan_shift,ffc_stripe,$(SCAN_FAULT)/$(1),$(SCAN_FAULT)/$(1).v) > $(SCAN_FAULT)/$(1).log 2>&1; then \
	  cat $(SCAN_FAULT)/$(1).log; echo "the scan shift check passed the fault $(1)"; exit 1; \
	fi
	@grep -m1 '$(2)' $(SCAN_FAULT)/$(1).log \
	  || { cat $(SCAN_FAULT)/$(1).log; echo "the scan shift check missed the fault $(1)"; exit 1; }
	@echo "the scan shift check rejected the fault $(1), as it must"
endef

scan-shift-fault: $(or $(NETLIST),$(SCAN_NETLIST_ffc_stripe))
	@mkdir -p $(SCAN_FAULT)
	$(call scan_fault,enable,^chain 0 .* FAIL)
	$(call scan_fault,data,^FAIL chain 0 stops)
	$(call scan_fault,input,^chain 0 .* FAIL)

# BUFFER OCCUPANCY
# The sign-off bench may not reach inside the design, so a wrapper of it reads every partition's
# buffer pointers in the two skew runs and holds the writer's view to the specification's 29 words.
# Since release 1.1 folded its bench into tb/ffc_tb.sv, the bench takes about ten minutes to build
# (scripts/buffer_occupancy.py compiles it at -O0 for that reason).
OCCUPANCY_DIR := $(SIM_DIR)/buffer-occupancy
OCCUPANCY_FAULT := $(SIM_DIR)/buffer-occupancy-fault

buffer-occupancy:
	$(PYTHON) -B scripts/buffer_occupancy.py --design designs/mahogany_ffc.json --out $(OCCUPANCY_DIR) --threads $(THREADS) \
	  --timeout 5400

# Eleven words of skew still pass the bench but leave the writer one word of margin, which the
# check must reject. It reuses the bench that buffer-occupancy built.
buffer-occupancy-fault: buffer-occupancy
	@mkdir -p $(OCCUPANCY_FAULT)
	@if $(PYTHON) -B scripts/buffer_occupancy.py --design designs/mahogany_ffc.json --out $(OCCUPANCY_FAULT) \
	    --bench $(OCCUPANCY_DIR)/obj/buffer_occupancy --skew 11 > $(OCCUPANCY_FAULT)/check.log 2>&1; then \
	  cat $(OCCUPANCY_FAULT)/check.log; echo "the occupancy check passed eleven words of skew"; exit 1; \
	fi
	@grep -m1 'OCCUPANCY FAIL: 3[0-2] words' $(OCCUPANCY_FAULT)/check.log \
	  || { cat $(OCCUPANCY_FAULT)/check.log; echo "the occupancy check failed without a peak over its limit"; exit 1; }
	@echo "the occupancy check rejected eleven words of skew, as it must"
