# FUNCTIONAL ECO
# An RTL change kept as patches in eco/ (applied in name order to a copy of the sources), carried into
# the routed top of the last release in ECO_BASE. The base's sources, scripts and build stay as they
# are: its files are read as they stand and are hashed into the stamps without being prerequisites,
# so that no ECO target can rebuild the base. Release 1.1 was made this way as ECO eco1 on release
# 1.0 (README, Releases). For the next one: write eco/*.patch, a design file
# designs/mahogany_ffc_ECO.json that names the copy under build/ECO/src, and a configuration
# signoff/mahogany_ffc_ECO.toml with the base's routed database as its frozen start; then
# make eco-final ECO=NAME and signoff run on it. ECO_CHAIN is the top's scan chain that takes the new flops.
ECO ?= eco2
ECO_SRC := build/$(ECO)/src
ECO_DIR := build/mahogany_ffc_$(ECO)
ECO_BASE ?= build/mahogany_ffc
ECO_THREADS ?= 4
ECO_CHAIN ?= 12
ECO_TREES := rtl tb model tests designs
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell find $(ECO_TREES) -type f -not -name '*.pyc' | sort)
ECO_ENV := DESIGN=mahogany_ffc BUILD_DIR=$(ECO_DIR) THREADS=$(ECO_THREADS) ECO=$(ECO)
ECO_PARTITION := $(foreach corner,slow fast typ,build/ffc_stripe/ffc_stripe_$(corner).lib) build/ffc_stripe/ffc_stripe.lef

eco_files = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/designs/$(1).json"))["files"]))'))

define eco_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: eco-src eco-synth eco-patch eco-place eco-route eco-repair eco-final
eco-src: build/$(ECO)/src.sha256
eco-synth: $(ECO_DIR)/1_synth.v
eco-patch: $(ECO_DIR)/2_patch.odb
eco-place: $(ECO_DIR)/3_place.odb
eco-route: $(ECO_DIR)/4_route.odb
eco-repair: $(ECO_DIR)/5_repair.odb
eco-final: $(ECO_DIR)/final.odb $(ECO_DIR)/final.v $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final.png \
  $(foreach name,.spef _slow.spef _fast.spef,$(ECO_DIR)/$(ROUTED_mahogany_ffc)$(name))

# SOURCE COPY
# Every patch applies in name order to a fresh copy. The checksums of the patched files key the stages below.
build/$(ECO)/src.stamp: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(stamp)

build/$(ECO)/src.sha256: build/$(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$file; done
	cd $(ECO_SRC) && find . -type f | sort | xargs sha256sum > ../src.sha256

# SYNTHESIS
build/$(ECO)/synth.stamp: build/$(ECO)/src.sha256 flow/synth.tcl flow/abc.script flow/synth_report.py \
    flow/mahogany_ffc/config.tcl FORCE
	$(stamp)

$(ECO_DIR)/1_synth.v: build/$(ECO)/synth.stamp
	@mkdir -p $(@D)
	DESIGN=mahogany_ffc OUT_DIR=$(ECO_DIR) RTL_FILES="$(call eco_files,mahogany_ffc)" \
	  BLACKBOXES="$(BLACKBOXES_mahogany_ffc)" RTL_FILES_ffc_stripe="$(call eco_files,ffc_stripe)" \
	  $(YOSYS) -c flow/synth.tcl > $(ECO_DIR)/1_synth.log 2>&1 || { tail -20 $(ECO_DIR)/1_synth.log; exit 1; }
	$(PYTHON) flow/synth_report.py $(ECO_DIR)/1_synth.stat.json $(ECO_DIR)/1_synth.stat.txt $(KIT_LIBS)

$(ECO_DIR)/func.sdc: $(SDC_mahogany_ffc)
	@mkdir -p $(@D)
	cp $< $@

# PATCH
# Changed cones of the new netlist copied into the base's last routed database, new flops clocked and
# stitched into the top's core chain, dead gates swept.
$(ECO_DIR)/2_patch.stamp: $(ECO_DIR)/1_synth.v flow/eco_patch.py flow/eco_netlist.py FORCE
	$(call eco_stamp,$(ECO_BASE)/$(ROUTED_mahogany_ffc).odb $(ECO_BASE)/1_synth.v $(ECO_PARTITION))

$(ECO_DIR)/2_patch.odb: $(ECO_DIR)/2_patch.stamp
	$(ECO_ENV) BASE_DIR=$(ECO_BASE) BASE_ODB=$(ROUTED_mahogany_ffc).odb HARD_BLOCKS="$(BLACKBOXES_mahogany_ffc)" \
	  SCAN_CHAIN=$(ECO_CHAIN) YOSYS=$(YOSYS) $(OPENROAD) -python -exit -threads $(ECO_THREADS) \
	  flow/eco_patch.py 2>&1 | tee $(ECO_DIR)/2_patch.log

$(ECO_DIR)/2_patch.nets $(ECO_DIR)/2_patch.cells: $(ECO_DIR)/2_patch.odb
	@test -s $@

# PLACEMENT OF THE NEW CELLS
$(ECO_DIR)/3_place.stamp: $(ECO_DIR)/2_patch.odb $(ECO_DIR)/2_patch.cells flow/eco_place.tcl $(COMMON) \
    flow/mahogany_ffc/config.tcl FORCE
	$(stamp)

$(ECO_DIR)/3_place.odb: $(ECO_DIR)/3_place.stamp
	$(ECO_ENV) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) flow/eco_place.tcl 2>&1 | tee $(ECO_DIR)/3_place.log

# ROUTE OF THE CHANGED NETS
$(ECO_DIR)/4_route.stamp: $(ECO_DIR)/3_place.odb $(ECO_DIR)/2_patch.nets $(ECO_DIR)/func.sdc flow/eco_route.tcl \
    flow/eco_routing.tcl flow/routed.tcl flow/extract.tcl $(COMMON) flow/mahogany_ffc/config.tcl FORCE
	$(call eco_stamp,$(ECO_PARTITION))

$(ECO_DIR)/4_route.odb: $(ECO_DIR)/4_route.stamp
	$(ECO_ENV) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) flow/eco_route.tcl 2>&1 | tee $(ECO_DIR)/4_route.log

# REPAIR ON THE EXTRACTION
$(ECO_DIR)/5_repair.stamp: $(ECO_DIR)/4_route.odb $(ECO_DIR)/2_patch.nets $(ECO_DIR)/func.sdc flow/eco_repair.tcl \
    flow/eco_routing.tcl flow/routed.tcl flow/extract.tcl $(COMMON) flow/mahogany_ffc/config.tcl FORCE
	$(call eco_stamp,$(ECO_PARTITION))

$(ECO_DIR)/5_repair.odb: $(ECO_DIR)/5_repair.stamp
	$(ECO_ENV) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) flow/eco_repair.tcl 2>&1 | tee $(ECO_DIR)/5_repair.log

$(ECO_DIR)/5_repair.spef $(ECO_DIR)/5_repair_slow.spef $(ECO_DIR)/5_repair_fast.spef: $(ECO_DIR)/5_repair.odb
	@test -s $@

# HAND-OFF VIEWS
# As the base makes them. The hand-off rules read the last extraction under the base's stage name.
$(ECO_DIR)/final.stamp: $(ECO_DIR)/5_repair.odb flow/final.tcl $(COMMON) flow/mahogany_ffc/config.tcl FORCE
	$(stamp)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.stamp
	ROUTED=5_repair $(ECO_ENV) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) flow/final.tcl 2>&1 \
	  | tee $(ECO_DIR)/final.log

$(ECO_DIR)/final.v $(ECO_DIR)/final.def: $(ECO_DIR)/final.odb
	@test -s $@

$(ECO_DIR)/final.gds.stamp: $(ECO_DIR)/final.def flow/gds.py FORCE
	$(call eco_stamp,$(foreach block,$(BLACKBOXES_mahogany_ffc),build/$(block)/final.gds build/$(block)/$(block).lef))

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.gds.stamp
	DESIGN=mahogany_ffc BUILD_DIR=$(ECO_DIR) HARD_BLOCKS="$(BLACKBOXES_mahogany_ffc)" klayout -b -zz -r flow/gds.py \
	  2>&1 | tee $(ECO_DIR)/final.gds.log
	@test -s $@

$(ECO_DIR)/final.png: $(ECO_DIR)/final.odb flow/image.tcl
	ODB=final.odb $(ECO_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) \
	  flow/image.tcl 2>&1 | tee $(ECO_DIR)/final.image.log

$(ECO_DIR)/$(ROUTED_mahogany_ffc)%spef: $(ECO_DIR)/5_repair%spef
	cp $< $@

# SCAN SHIFT
# The project's shift check on the ECO's netlist and the partition's, in a simulation folder of its own.
.PHONY: eco-scan-shift
eco-scan-shift: $(ECO_DIR)/final.v
	$(MAKE) --no-print-directory scan-shift-mahogany_ffc NETLIST="$< build/ffc_stripe/final.v" \
	  SIM_DIR=build/$(ECO)/sim THREADS=$(ECO_THREADS)
