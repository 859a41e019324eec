SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

LEVELS := ffc_stripe mahogany_ffc
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

export PDK_ROOT ?= /opt/pdk
export FLOW_DIR := $(CURDIR)/flow
export THREADS
export PYTHONPATH := $(FLOW_DIR)

design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# LEVELS
RTL_FILES_ffc_stripe ?= $(call design_files,ffc_stripe)
RTL_FILES_mahogany_ffc ?= $(call design_files,mahogany_ffc)
SDC_ffc_stripe ?= constraints/ffc_stripe.func.sdc
SDC_mahogany_ffc ?= constraints/mahogany_ffc.func.sdc
BLACKBOXES_ffc_stripe :=
BLACKBOXES_mahogany_ffc := ffc_stripe
export RTL_FILES_ffc_stripe

ABSTRACT := build/ffc_stripe/ffc_stripe.lef $(foreach corner,slow fast typ,build/ffc_stripe/ffc_stripe_$(corner).lib) \
  build/ffc_stripe/ffc_stripe_latency.tcl
BLOCK_VIEWS_ffc_stripe :=
BLOCK_VIEWS_mahogany_ffc := $(ABSTRACT)

# The last routed database of each level. Each level takes a second ECO round on the extraction of its
# first, so that no net that repair changes is timed without its wires.
ROUTED_ffc_stripe := 11_round
ROUTED_mahogany_ffc := 11_round

COMMON := flow/common.tcl flow/rc.tcl
# Every stage sources the level's settings and reads its SDC, so both are inputs of every stage.
STAGE_INPUTS_ffc_stripe := build/ffc_stripe/func.sdc flow/ffc_stripe/config.tcl $(COMMON)
STAGE_INPUTS_mahogany_ffc := build/mahogany_ffc/func.sdc flow/mahogany_ffc/config.tcl $(COMMON)
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

.PHONY: all place abstract FORCE
all: place
place: place-ffc_stripe place-mahogany_ffc
abstract: $(ABSTRACT)

# A stage reruns only when the content of its inputs changes: each stamp holds their checksums
# and keeps its time stamp while they stay the same.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define level_rules
B_$(1) := build/$(1)
.PHONY: synth-$(1) floorplan-$(1) scan-$(1) pdn-$(1) gpl-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) gds-$(1)
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
scan-$(1): build/$(1)/3_scan.odb
pdn-$(1): build/$(1)/4_pdn.odb
gpl-$(1): build/$(1)/5_gpl.odb
place-$(1): build/$(1)/6_place.odb build/$(1)/6_place.png build/$(1)/6_place.grt.log
cts-$(1): build/$(1)/7_cts.odb
grt-$(1): build/$(1)/8_grt.odb
route-$(1): build/$(1)/9_route.odb
gds-$(1): build/$(1)/final.gds build/$(1)/final.png

# SYNTHESIS
build/$(1)/1_synth.stamp: $$(RTL_FILES_$(1)) $$(foreach block,$$(BLACKBOXES_$(1)),$$(RTL_FILES_$$(block))) \
    flow/synth.tcl flow/abc.script flow/synth_report.py flow/$(1)/config.tcl FORCE
	$$(stamp)

build/$(1)/1_synth.v: build/$(1)/1_synth.stamp
	DESIGN=$(1) OUT_DIR=build/$(1) RTL_FILES="$$(RTL_FILES_$(1))" BLACKBOXES="$$(BLACKBOXES_$(1))" \
	  $$(YOSYS) -c flow/synth.tcl > build/$(1)/1_synth.log 2>&1 || { tail -20 build/$(1)/1_synth.log; exit 1; }
	$$(PYTHON) flow/synth_report.py build/$(1)/1_synth.stat.json build/$(1)/1_synth.stat.txt $$(KIT_LIBS)

# CONSTRAINTS
build/$(1)/func.sdc.stamp: $$(SDC_$(1)) FORCE
	$$(stamp)

build/$(1)/func.sdc: build/$(1)/func.sdc.stamp
	cp $$(SDC_$(1)) $$@

# FLOORPLAN
build/$(1)/2_floorplan.stamp: build/$(1)/1_synth.v build/$(1)/func.sdc $$(BLOCK_VIEWS_$(1)) $$(COMMON) \
    flow/floorplan.py flow/macros.py flow/$(1)/config.tcl FORCE
	$$(stamp)

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.stamp
	DESIGN=$(1) BUILD_DIR=build/$(1) $$(OPENROAD) -python -exit -threads $$(THREADS) \
	  flow/floorplan.py 2>&1 | tee build/$(1)/2_floorplan.log

# Every stage that times the design reads the partition's views at the top, so it reruns when they change.

# SCAN REPLACEMENT
build/$(1)/3_scan.stamp: build/$(1)/2_floorplan.odb $$(BLOCK_VIEWS_$(1)) flow/scan.tcl $$(STAGE_INPUTS_$(1)) FORCE
	$$(stamp)

build/$(1)/3_scan.odb: build/$(1)/3_scan.stamp
	DESIGN=$(1) BUILD_DIR=build/$(1) $$(OPENROAD) -exit -no_init -threads $$(THREADS) \
	  flow/scan.tcl 2>&1 | tee build/$(1)/3_scan.log

# POWER GRID
build/$(1)/4_pdn.stamp: build/$(1)/3_scan.odb $$(BLOCK_VIEWS_$(1)) flow/pdn.tcl flow/$(1)/pdn.tcl $$(STAGE_INPUTS_$(1)) FORCE
	$$(stamp)

build/$(1)/4_pdn.odb: build/$(1)/4_pdn.stamp
	DESIGN=$(1) BUILD_DIR=build/$(1) $$(OPENROAD) -exit -no_init -threads $$(THREADS) \
	  flow/pdn.tcl 2>&1 | tee build/$(1)/4_pdn.log

# GLOBAL PLACEMENT
build/$(1)/5_gpl.stamp: build/$(1)/4_pdn.odb $$(BLOCK_VIEWS_$(1)) flow/gpl.tcl $$(STAGE_INPUTS_$(1)) FORCE
	$$(stamp)

build/$(1)/5_gpl.odb: build/$(1)/5_gpl.stamp
	DESIGN=$(1) BUILD_DIR=build/$(1) $$(OPENROAD) -exit -no_init -threads $$(THREADS) \
	  flow/gpl.tcl 2>&1 | tee build/$(1)/5_gpl.log

# DETAILED PLACEMENT
build/$(1)/6_place.stamp: build/$(1)/5_gpl.odb $$(BLOCK_VIEWS_$(1)) flow/place.tcl flow/stitch.tcl flow/repair.tcl $$(STAGE_INPUTS_$(1)) FORCE
	$$(stamp)

build/$(1)/6_place.odb: build/$(1)/6_place.stamp
	DESIGN=$(1) BUILD_DIR=build/$(1) $$(OPENROAD) -exit -no_init -threads $$(THREADS) \
	  flow/place.tcl 2>&1 | tee build/$(1)/6_place.log

# CLOCK TREE
build/$(1)/7_cts.stamp: build/$(1)/6_place.odb $$(BLOCK_VIEWS_$(1)) flow/cts.tcl flow/clock_balance.tcl flow/repair.tcl flow/legalize.tcl \
    $$(wildcard flow/$(1)/skew.tcl) $$(STAGE_INPUTS_$(1)) FORCE
	$$(stamp)

build/$(1)/7_cts.odb: build/$(1)/7_cts.stamp
	DESIGN=$(1) BUILD_DIR=build/$(1) $$(OPENROAD) -exit -no_init -threads $$(THREADS) \
	  flow/cts.tcl 2>&1 | tee build/$(1)/7_cts.log

# GLOBAL ROUTE, REPAIR AND ANTENNAS
build/$(1)/8_grt.stamp: build/$(1)/7_cts.odb $$(BLOCK_VIEWS_$(1)) flow/grt.tcl flow/routed.tcl flow/repair.tcl flow/legalize.tcl $$(STAGE_INPUTS_$(1)) FORCE
	$$(stamp)

build/$(1)/8_grt.odb: build/$(1)/8_grt.stamp
	DESIGN=$(1) BUILD_DIR=build/$(1) $$(OPENROAD) -exit -no_init -threads $$(THREADS) \
	  flow/grt.tcl 2>&1 | tee build/$(1)/8_grt.log

# FILL AND DETAILED ROUTE
build/$(1)/9_route.stamp: build/$(1)/8_grt.odb flow/route.tcl $$(STAGE_INPUTS_$(1)) FORCE
	$$(stamp)

build/$(1)/9_route.odb: build/$(1)/9_route.stamp
	DESIGN=$(1) BUILD_DIR=build/$(1) $$(OPENROAD) -exit -no_init -threads $$(THREADS) \
	  flow/route.tcl 2>&1 | tee build/$(1)/9_route.log

# ECO ON THE ROUTED DATABASE
build/$(1)/10_eco.stamp: build/$(1)/9_route.odb $$(BLOCK_VIEWS_$(1)) flow/eco.tcl flow/clock_balance.tcl flow/routed.tcl flow/extract.tcl \
    $$(wildcard flow/$(1)/eco_skew.tcl) $$(STAGE_INPUTS_$(1)) FORCE
	$$(stamp)

build/$(1)/10_eco.odb: build/$(1)/10_eco.stamp
	DESIGN=$(1) BUILD_DIR=build/$(1) $$(OPENROAD) -exit -no_init -threads $$(THREADS) \
	  flow/eco.tcl 2>&1 | tee build/$(1)/10_eco.log

# ECO ROUND ON THE EXTRACTED ECO
build/$(1)/11_round.stamp: build/$(1)/10_eco.odb $$(BLOCK_VIEWS_$(1)) flow/round.tcl flow/routed.tcl flow/extract.tcl \
    $$(wildcard flow/$(1)/reroute.tcl) $$(STAGE_INPUTS_$(1)) FORCE
	$$(stamp)

build/$(1)/11_round.odb: build/$(1)/11_round.stamp
	DESIGN=$(1) BUILD_DIR=build/$(1) $$(OPENROAD) -exit -no_init -threads $$(THREADS) \
	  flow/round.tcl 2>&1 | tee build/$(1)/11_round.log

# HAND-OFF VIEWS
build/$(1)/final.stamp: build/$(1)/$$(ROUTED_$(1)).odb flow/final.tcl $$(STAGE_INPUTS_$(1)) FORCE
	$$(stamp)

build/$(1)/final.odb: build/$(1)/final.stamp
	ROUTED=$$(ROUTED_$(1)) DESIGN=$(1) BUILD_DIR=build/$(1) $$(OPENROAD) -exit -no_init -threads $$(THREADS) \
	  flow/final.tcl 2>&1 | tee build/$(1)/final.log

build/$(1)/final.v build/$(1)/final.def: build/$(1)/final.odb
	@test -s $$@

build/$(1)/final.gds: build/$(1)/final.def flow/gds.py $$(foreach block,$$(BLACKBOXES_$(1)),build/$$(block)/final.gds)
	DESIGN=$(1) BUILD_DIR=build/$(1) HARD_BLOCKS="$$(BLACKBOXES_$(1))" klayout -b -zz -r flow/gds.py \
	  2>&1 | tee build/$(1)/final.gds.log
	@test -s $$@

build/$(1)/final.png: build/$(1)/final.odb flow/image.tcl
	ODB=final.odb DESIGN=$(1) BUILD_DIR=build/$(1) QT_QPA_PLATFORM=offscreen $$(OPENROAD) -exit -no_init \
	  -threads $$(THREADS) flow/image.tcl 2>&1 | tee build/$(1)/final.image.log

build/$(1)/6_place.grt.log: build/$(1)/6_place.odb flow/congestion.tcl
	DESIGN=$(1) BUILD_DIR=build/$(1) $$(OPENROAD) -exit -no_init -threads $$(THREADS) \
	  flow/congestion.tcl 2>&1 | tee $$@.new
	mv $$@.new $$@

build/$(1)/6_place.png: build/$(1)/6_place.odb flow/image.tcl
	ODB=6_place.odb DESIGN=$(1) BUILD_DIR=build/$(1) QT_QPA_PLATFORM=offscreen $$(OPENROAD) -exit -no_init \
	  -threads $$(THREADS) flow/image.tcl 2>&1 | tee build/$(1)/6_place.image.log
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION ABSTRACT
# One corner a session, because a session with several corners writes the slow clock-to-output into every view.
# SIGNOFF_MODE holds test_mode and scan_en at 0 as in sign-off. The flow SDC leaves them free for placement and repair.
# CI writes them from the placed partition, and ABSTRACT_SOURCE=7_cts.odb lets the top start before routing ends.
ABSTRACT_SOURCE ?= final.odb
export ABSTRACT_ODB := $(ABSTRACT_SOURCE)

build/ffc_stripe/abstract.stamp: build/ffc_stripe/$(ABSTRACT_SOURCE) build/ffc_stripe/func.sdc flow/abstract.tcl flow/extract.tcl $(STAGE_INPUTS_ffc_stripe) FORCE
	$(stamp)

build/ffc_stripe/ffc_stripe.lef: build/ffc_stripe/abstract.stamp
	SIGNOFF_MODE=func DESIGN=ffc_stripe BUILD_DIR=build/ffc_stripe CORNER=slow $(OPENROAD) -exit -no_init \
	  -threads $(THREADS) flow/abstract.tcl 2>&1 | tee build/ffc_stripe/abstract_slow.log

build/ffc_stripe/ffc_stripe_slow.lib: build/ffc_stripe/ffc_stripe.lef
	@test -s $@

build/ffc_stripe/ffc_stripe_latency.tcl: build/ffc_stripe/ffc_stripe.lef
	@test -s $@

build/ffc_stripe/ffc_stripe_%.lib: build/ffc_stripe/abstract.stamp
	SIGNOFF_MODE=func DESIGN=ffc_stripe BUILD_DIR=build/ffc_stripe CORNER=$* $(OPENROAD) -exit -no_init \
	  -threads $(THREADS) flow/abstract.tcl 2>&1 | tee build/ffc_stripe/abstract_$*.log

FORCE:

-include mk/*.mk

# STAGE CHECKS ON BAD INPUTS
# Each fault must stop the check that guards against it, with that check's own message.
FAULT_DIR := build/flow/faults

define run_fault
	@if DESIGN=ffc_stripe BUILD_DIR=build/ffc_stripe FAULT_DIR=$(FAULT_DIR) $(OPENROAD) \
	    $(if $(filter %.py,$(2)),-python,-no_init) -exit -threads $(THREADS) $(2) > $(FAULT_DIR)/$(1).log 2>&1; then \
	  echo "fault $(1): the check passed a bad input"; exit 1; \
	fi
	@grep -m1 "$(3)" $(FAULT_DIR)/$(1).log | sed 's/^/fault $(1) rejected: /' | grep . \
	  || { echo "fault $(1): failed without the expected message"; exit 1; }
endef

.PHONY: flow-faults
flow-faults: build/ffc_stripe/2_floorplan.odb build/ffc_stripe/4_pdn.odb
	@mkdir -p $(FAULT_DIR)
	$(call run_fault,unknown_name,flow/faults/unknown_name.tcl,the SDC names objects that do not exist)
	$(call run_fault,unconstrained,flow/faults/unconstrained.tcl,check_setup found unconstrained endpoints)
	$(call run_fault,overlap,flow/faults/overlap.py,overlaps)
	$(call run_fault,stray_cell,flow/faults/stray_cell.tcl,PSM-0069)
	$(call run_fault,floating_supply,flow/faults/floating_supply.tcl,supply pins off their supply net)
