SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

export FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
STAMP := flow/common/stamp.sh

.PHONY: all slice-place ci-slice-place ci model bench signoff clean-slice FORCE
all: slice-place

FORCE:

# PLATFORM COPIES
PLATFORM_COPY := build/platform
PLATFORM_FILES := flow/common/platform.sh flow/common/platform.tcl

$(PLATFORM_COPY)/lib.hash: $(PLATFORM_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PLATFORM_COPY)/lib.done: $(PLATFORM_COPY)/lib.hash
	flow/common/platform.sh $(PLATFORM_COPY)
	touch $@

# GDS MERGE
# The platform's layer map and the kit's cell layouts. The SRAMs have no
# layout in the kit, so their cells stay empty.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
CELL_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach m,fakeram7_128x64 fakeram7_64x256 fakeram_256x128,$(ASAP7_DIR)/lef/$(m).lef)
CELL_GDS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_MERGE_ARGS := --lyt $(ASAP7_DIR)/KLayout/asap7.lyt --empty 'fakeram.*'

# SRAM VIEWS FOR SIGN-OFF
# Sign-off adds the specification's SRAM power to each instance, so it reads
# copies of the kit's SRAM Liberty without their power groups.
SRAM_VIEWS := build/sram_views
SRAM_LIBS := $(foreach m,fakeram7_128x64 fakeram7_64x256 fakeram_256x128,$(ASAP7_DIR)/lib/NLDM/$(m).lib)

$(SRAM_VIEWS)/views.hash: scripts/sram_views.py $(SRAM_LIBS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SRAM_VIEWS)/views.done: $(SRAM_VIEWS)/views.hash
	python3 scripts/sram_views.py $(SRAM_VIEWS) $(SRAM_LIBS)
	touch $@

sram-views: $(SRAM_VIEWS)/views.done

.PHONY: sram-views

# SLICE
# Each stage reads the database of the one before. A stage reruns when the hash
# of its inputs changes, and its stamp is rewritten only then.
SLICE_BUILD ?= build/slice
SLICE_RTL ?= $(sort $(wildcard rtl/common/*.v rtl/slice/*.v))
SLICE_SDC := constraints/dsa_slice.func.sdc
OPENROAD_COMMON := flow/common/openroad.tcl flow/common/platform.tcl $(PLATFORM_COPY)/lib.hash
B := $(SLICE_BUILD)
SLICE_ENV := BUILD_DIR=$(B)

$(B)/1_synth.hash: flow/slice/1_synth.tcl flow/common/synth.tcl flow/common/platform.tcl $(PLATFORM_COPY)/lib.hash $(SLICE_RTL) FORCE | $(PLATFORM_COPY)/lib.done
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(B)/1_synth.v: $(B)/1_synth.hash
	$(SLICE_ENV) RTL_FILES="$(SLICE_RTL)" $(YOSYS) -q -l $(B)/1_synth.log -c flow/slice/1_synth.tcl

$(B)/2_floorplan.hash: $(B)/1_synth.v flow/slice/2_floorplan.tcl $(SLICE_SDC) $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(B)/2_floorplan.odb: $(B)/2_floorplan.hash
	$(SLICE_ENV) $(OPENROAD) flow/slice/2_floorplan.tcl 2>&1 | tee $(B)/2_floorplan.log

$(B)/3_pdn.hash: $(B)/2_floorplan.odb flow/slice/3_pdn.tcl $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(B)/3_pdn.odb: $(B)/3_pdn.hash
	$(SLICE_ENV) $(OPENROAD) flow/slice/3_pdn.tcl 2>&1 | tee $(B)/3_pdn.log

$(B)/4_scan.hash: $(B)/3_pdn.odb flow/slice/4_scan.tcl $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(B)/4_scan.odb: $(B)/4_scan.hash
	$(SLICE_ENV) $(OPENROAD) flow/slice/4_scan.tcl 2>&1 | tee $(B)/4_scan.log

$(B)/5_1_global_place.hash: $(B)/4_scan.odb flow/slice/5_1_global_place.tcl $(SLICE_SDC) $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(B)/5_1_global_place.odb: $(B)/5_1_global_place.hash
	$(SLICE_ENV) $(OPENROAD) flow/slice/5_1_global_place.tcl 2>&1 | tee $(B)/5_1_global_place.log

$(B)/5_place.hash: $(B)/5_1_global_place.odb flow/slice/5_place.tcl $(SLICE_SDC) $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(B)/5_place.odb: $(B)/5_place.hash
	$(SLICE_ENV) $(OPENROAD) flow/slice/5_place.tcl 2>&1 | tee $(B)/5_place.log

slice-synth: $(B)/1_synth.v
slice-floorplan: $(B)/2_floorplan.odb
slice-pdn: $(B)/3_pdn.odb
slice-scan: $(B)/4_scan.odb
slice-global-place: $(B)/5_1_global_place.odb
slice-place: $(B)/5_place.odb
	CHECK_DB=$(B)/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(B)/check_floorplan.log

# CLOCK TREE AND GLOBAL ROUTE
# Both stages run OpenROAD on 8 threads, set in their scripts.
$(B)/6_cts.hash: $(B)/5_place.odb flow/slice/6_cts.tcl flow/common/sram_clock.tcl $(SLICE_SDC) $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(B)/6_cts.odb: $(B)/6_cts.hash
	$(SLICE_ENV) $(OPENROAD) flow/slice/6_cts.tcl 2>&1 | tee $(B)/6_cts.log

$(B)/7_grt.hash: $(B)/6_cts.odb flow/slice/7_grt.tcl $(SLICE_SDC) $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(B)/7_grt.odb: $(B)/7_grt.hash
	$(SLICE_ENV) $(OPENROAD) flow/slice/7_grt.tcl 2>&1 | tee $(B)/7_grt.log

$(B)/8_route.hash: $(B)/7_grt.odb flow/slice/8_route.tcl $(SLICE_SDC) $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(B)/8_route.odb: $(B)/8_route.hash
	$(SLICE_ENV) $(OPENROAD) flow/slice/8_route.tcl 2>&1 | tee $(B)/8_route.log

# ECO
# Where the ECO's repair or routing stops, the routed database goes on with
# the threshold swaps made in place (or unrepaired, if it stopped before
# them), with the failure written in the stage's report and log, so that the
# final timing and sign-off show what is left.
ECO_FAILED = { echo "ECO FAILED: the routed database goes on with the threshold swaps alone" | tee -a $(@D)/8_eco.log; \
  echo "eco_status failed" > $(@D)/8_eco.rpt; if [ -f $(@D)/8_eco_swapped.odb ]; then cp $(@D)/8_eco_swapped.odb $@; else cp $(@D)/8_route.odb $@; fi; }

# The last setup and hold misses are repaired on the routed database, with
# parasitics extracted in a session of their own. The slice takes the
# threshold swaps only: its routed repair stopped with DRT-1231 on an
# untouched pin in all three attempts on slice run 12,
# the last one after 45 minutes, with the neighbours' nets released too.
$(B)/8_eco.hash: $(B)/8_route.odb flow/common/eco.tcl flow/common/extract.tcl $(SLICE_SDC) $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(B)/8_eco.odb: $(B)/8_eco.hash
	rm -f $(B)/8_eco_swapped.odb
	EXTRACT_DB=$(B)/8_route.odb EXTRACT_SPEF=$(B)/8_route.spef $(OPENROAD) flow/common/extract.tcl > $(B)/8_route_extract.log 2>&1
	$(SLICE_ENV) TOP_LAYER=M6 ECO_ROUTE=0 ECO_SDC=$(SLICE_SDC) $(OPENROAD) flow/common/eco.tcl 2>&1 | tee $(B)/8_eco.log || $(ECO_FAILED)

# FINAL DATABASE, NETLIST, PARASITICS AND GDS
$(B)/9_final.hash: $(B)/8_eco.odb flow/slice/9_final.tcl flow/common/gds_merge.py $(SLICE_SDC) $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(B)/9_final.odb: $(B)/9_final.hash
	$(SLICE_ENV) $(OPENROAD) flow/slice/9_final.tcl 2>&1 | tee $(B)/9_final.log
	$(PYTHON_EXE) flow/common/gds_merge.py dsa_slice $(B)/9_final.def $(B)/9_final.gds $(GDS_MERGE_ARGS) \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) 2>&1 | tee $(B)/9_final_gds.log

$(B)/9_final.gds $(B)/9_final.v $(B)/9_final.spef: $(B)/9_final.odb ;

slice-cts: $(B)/6_cts.odb
slice-grt: $(B)/7_grt.odb
slice-route: $(B)/8_route.odb
slice-eco: $(B)/8_eco.odb
# The SRAM views come too, so that sign-off can run on the result.
slice-final: $(B)/9_final.odb $(SRAM_VIEWS)/views.done

.PHONY: slice-cts slice-grt slice-route slice-eco slice-final

# CI
# Through global placement, then the flow's own checks on that database. The
# floorplan check must also reject each bad copy made by tests/cases.
ci-slice-place: $(B)/5_1_global_place.odb
	PLACE_DB=$(B)/5_1_global_place.odb $(OPENROAD) flow/slice/check_place.tcl 2>&1 | tee $(B)/check_place.log
	CHECK_DB=$(B)/5_1_global_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(B)/check_floorplan.log
	$(MAKE) --no-print-directory check-place-cases check-floorplan-cases

PLACE_CASES := $(wildcard tests/cases/place_*.tcl)
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.tcl)

# Each case script writes a faulty copy of the database, which the check
# named by $(2) and $(3) must reject with a FAIL line.
define reject_cases
	mkdir -p $(B)/cases
	for case in $(1); do \
	  bad=$(B)/cases/$$(basename $$case .tcl).odb; \
	  GOOD_DB=$< BAD_DB=$$bad $(OPENROAD) $$case > $$bad.make.log 2>&1 || exit 1; \
	  if $(2)=$$bad $(OPENROAD) $(3) > $$bad.log 2>&1; then \
	    echo "$$case: $(3) passed a faulty database"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $$bad.log || { echo "$$case: $(3) did not run"; exit 1; }; \
	  echo "$$case: rejected, $$(grep -m 1 '^FAIL' $$bad.log)"; \
	done
endef

check-place-cases: $(B)/5_1_global_place.odb
	$(call reject_cases,$(PLACE_CASES),PLACE_DB,flow/slice/check_place.tcl)

check-floorplan-cases: $(B)/5_1_global_place.odb
	$(call reject_cases,$(FLOORPLAN_CASES),CHECK_DB,scripts/check_floorplan.tcl)

# ROUTED LAYOUT PICTURES
# Drawn from each level's final database: macros in grey, flops coloured by
# unit, filler and decap left out.
runs/dsa_slice_route.png: $(B)/9_final.odb flow/top/image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ IMAGE_WIDTH=400 $(OPENROAD) flow/top/image.tcl > $(B)/image.log 2>&1

runs/dsa_top_route.png: build/top/9_final.odb flow/top/image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ IMAGE_WIDTH=1000 $(OPENROAD) flow/top/image.tcl > build/top/image.log 2>&1

# LAYOUT PICTURE
# Drawn from the placed slice with the supply nets hidden, at twice the final
# size so that the cells show, then reduced.
runs/dsa_slice_place.png: $(B)/5_place.odb flow/slice/picture.tcl
	PICTURE_DB=$< PICTURE=$(B)/picture.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/slice/picture.tcl
	convert $(B)/picture.png -resize 50% -colors 64 $@

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-global-place check-place-cases check-floorplan-cases

# TOP LEVEL
# The top's stages and targets live in their own file.
include flow/top/top.mk

# MODELS AND BENCH
model:
	model/murphi/run_models.sh

# LANDING CHECKS
# Sign-off's function groups at both levels, the slice through global
# placement with the flow's own checks, and sign-off's early constraint checks.
ci:
	scripts/ci.sh

# SIGN-OFF
# Both levels to GDS and hand-off views, sign-off at each level, and the
# project's own checks, summed up in build/signoff_all/summary.txt.
signoff:
	scripts/signoff_all.sh

bench:
	tb/run_bench.sh

clean-slice:
	rm -rf $(B)
