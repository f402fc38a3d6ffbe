# Canal-RMF build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

LEVEL ?= rmf_part
CONFIG_rmf_part ?= flow/config/rmf_part.tcl
CONFIG_rmf_top ?= flow/config/rmf_top.tcl
THREADS := 8
export TMPDIR := /tmp
export PYTHONDONTWRITEBYTECODE := 1

OPENROAD := openroad -no_init -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -exit -threads $(THREADS)
YOSYS := yosys -q
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
STAMP := python3 flow/stamp.py
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_VIEWS := $(wildcard $(KIT)/sg13g2_stdcell/lef/*.lef $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_?P_256x32_c2_bm_bist.lef $(KIT)/sg13g2_sram/lib/RM_IHPSG13_?P_256x32_c2_bm_bist_*.lib)
COMMON := flow/load_config.tcl flow/setup.tcl flow/config_dump.tcl flow/flowconfig.py
STAGES := tech synth floorplan pdn place_global spares scan place abstract cts route_global route_detail route_eco gds \
  extract route_timing
CORNERS := slow typ fast

# Settings that make needs from a level's configuration
setting = $(shell LEVEL=$(1) CONFIG=$(CONFIG_$(1)) tclsh flow/config_dump.tcl $(2))

.PHONY: FORCE all final signoff base-check pin-check lines-wrap spare-check eco2-src eco2-synth eco2-function eco2 signoff-eco2 eco2-checks eco2-floorplan eco2-spares eco2-guards eco2-scan eco2-flat eco2-insertion eco2-liberty eco2-bad level-checks signoff-part signoff-top xcheck scan-shift-part scan-shift-top flat-timing clock-insertion rc-correlation path-margins handoff liberty-check assertions stage-margins stage-margins-bad ci check-setup check-setup-bad check-floorplan check-floorplan-bad antenna-guards antenna-strict antenna-strict-bad \
  early-part early-top clean \
  $(STAGES)
all: build/rmf_part/reports/place.png build/rmf_top/reports/place.png

# Stages of one level
# Each stage reads the database of the one before and is redone only when
# the content of its inputs changes, as its stamp records. A stage depends
# on the sections of the configuration that it reads.
define level_rules
$(1)_config := $$(CONFIG_$(1))
$(1)_json := $$(call setting,$(1),design_json)
$(1)_sdc := $$(wildcard constraints/$(1).*.sdc)
$(1)_blocks := $$(call setting,$(1),blocks)
$(1)_rc := $$(or $$(call setting,$(1),layer_rc_file),build/$(1)/layer_rc.tcl)
$(1)_rtl := $$(shell python3 flow/design_files.py $$($(1)_json))
$(1)_block_views := $$(foreach block,$$($(1)_blocks),build/$$(block)/abstract/$$(block).lef \
  $$(foreach corner,$(CORNERS),build/$$(block)/abstract/$$(block).$$(corner).lib))
$(1)_views := build/$(1)/abstract/$(1).lef $$(foreach corner,$(CORNERS),build/$(1)/abstract/$(1).$$(corner).lib)
$(1)_run := LEVEL=$(1) CONFIG=$$($(1)_config)
$(1)_log := build/$(1)/logs

build/$(1)/stamps/tech: FORCE
	@$(STAMP) $$@ flow/tech.tcl flow/load_config.tcl $$($(1)_config)@Design,Technology $(KIT_VIEWS)
build/$(1)/tech.odb: build/$(1)/stamps/tech
	@mkdir -p $$($(1)_log)
	$$($(1)_run) $(OPENROAD) -log $$($(1)_log)/tech.log flow/tech.tcl
build/$(1)/tech.tcl build/$(1)/layer_rc.tcl: build/$(1)/tech.odb

build/$(1)/stamps/synth: build/$(1)/tech.odb FORCE
	@$(STAMP) $$@ flow/synth.tcl flow/load_config.tcl $$($(1)_config)@Design,Synthesis build/$(1)/tech.tcl \
	  $$($(1)_json) $$($(1)_rtl)
build/$(1)/synth.v: build/$(1)/stamps/synth
	$$($(1)_run) $(YOSYS) -l $$($(1)_log)/synth.log -c flow/synth.tcl

build/$(1)/stamps/floorplan: build/$(1)/synth.v $$($(1)_block_views) FORCE
	@$(STAMP) $$@ flow/floorplan.tcl flow/floorplan.py $(COMMON) build/$(1)/tech.odb build/$(1)/tech.tcl \
	  $$($(1)_config)@Design,Outline,Macros,Partitions,Pins build/$(1)/synth.v \
	  $$($(1)_sdc) $$($(1)_block_views)
build/$(1)/floorplan.odb: build/$(1)/stamps/floorplan
	$$($(1)_run) $(OPENROAD) -log $$($(1)_log)/outline.log flow/floorplan.tcl
	$$($(1)_run) $(OPENROAD_PYTHON) -log $$($(1)_log)/floorplan.log flow/floorplan.py

build/$(1)/stamps/pdn: build/$(1)/floorplan.odb FORCE
	@$(STAMP) $$@ flow/pdn.tcl $(COMMON) build/$(1)/floorplan.odb \
	  $$($(1)_config)@Design,Macros,Partitions,Power
build/$(1)/pdn.odb: build/$(1)/stamps/pdn
	$$($(1)_run) $(OPENROAD) -log $$($(1)_log)/pdn.log flow/pdn.tcl

build/$(1)/stamps/place_global: build/$(1)/pdn.odb FORCE
	@$(STAMP) $$@ flow/place_global.tcl $(COMMON) build/$(1)/pdn.odb $$($(1)_sdc) $$($(1)_rc) \
	  $$($(1)_block_views) $$($(1)_config)@Design,Technology,Placement,Routing,Antennas flow/antenna.tcl flow/rows.tcl
build/$(1)/place_global.odb: build/$(1)/stamps/place_global
	$$($(1)_run) $(OPENROAD) -log $$($(1)_log)/place_global.log flow/place_global.tcl

build/$(1)/stamps/spares: build/$(1)/place_global.odb FORCE
	@$(STAMP) $$@ flow/spares.py $(COMMON) build/$(1)/place_global.odb $$($(1)_config)@Design,Spares
build/$(1)/spares.odb: build/$(1)/stamps/spares
	$$($(1)_run) $(OPENROAD_PYTHON) -log $$($(1)_log)/spares.log flow/spares.py

build/$(1)/stamps/scan: build/$(1)/spares.odb FORCE
	@$(STAMP) $$@ flow/scan_stitch.py $(COMMON) build/$(1)/spares.odb $$($(1)_config)@Design,Scan
build/$(1)/scan.odb: build/$(1)/stamps/scan
	$$($(1)_run) $(OPENROAD_PYTHON) -log $$($(1)_log)/scan.log flow/scan_stitch.py

build/$(1)/stamps/place: build/$(1)/scan.odb FORCE
	@$(STAMP) $$@ flow/place.tcl flow/rows.tcl $(COMMON) build/$(1)/scan.odb $$($(1)_sdc) $$($(1)_rc) \
	  $$($(1)_block_views) $$($(1)_config)@Design,Technology,Placement,Routing
build/$(1)/place.odb: build/$(1)/stamps/place
	$$($(1)_run) $(OPENROAD) -log $$($(1)_log)/place.log flow/place.tcl

build/$(1)/reports/place.png: build/$(1)/place.odb flow/image.py
	$$($(1)_run) STAGE=place $(OPENROAD_PYTHON) -log $$($(1)_log)/image.log flow/image.py

build/$(1)/stamps/cts: build/$(1)/place.odb FORCE
	@$(STAMP) $$@ flow/cts.tcl flow/rows.tcl flow/report.tcl flow/antenna.tcl $(COMMON) build/$(1)/place.odb \
	  $$($(1)_sdc) $$($(1)_rc) $$($(1)_block_views) '$$($(1)_config)@Design,Technology,Routing,Clock tree,Antennas'
build/$(1)/cts.odb: build/$(1)/stamps/cts
	$$($(1)_run) $(OPENROAD) -log $$($(1)_log)/cts.log flow/cts.tcl

build/$(1)/stamps/route_global: build/$(1)/cts.odb FORCE
	@$(STAMP) $$@ flow/route_global.tcl flow/report.tcl flow/antenna.tcl flow/rows.tcl $(COMMON) build/$(1)/cts.odb \
	  $$($(1)_sdc) $$($(1)_rc) $$($(1)_block_views) '$$($(1)_config)@Design,Technology,Routing,Global route,Antennas'
build/$(1)/route_global.odb: build/$(1)/stamps/route_global
	$$($(1)_run) $(OPENROAD) -log $$($(1)_log)/route_global.log flow/route_global.tcl

build/$(1)/stamps/route_detail: build/$(1)/route_global.odb FORCE
	@$(STAMP) $$@ flow/route_detail.tcl $(COMMON) build/$(1)/route_global.odb $$($(1)_block_views) \
	  '$$($(1)_config)@Design,Routing,Detailed route'
build/$(1)/routed.odb: build/$(1)/stamps/route_detail
	$$($(1)_run) $(OPENROAD) -log $$($(1)_log)/route_detail.log flow/route_detail.tcl
build/$(1)/routed.def: build/$(1)/routed.odb

# Parasitics of the routed database, for the post-route repair
build/$(1)/stamps/extract_routed: build/$(1)/routed.odb FORCE
	@$(STAMP) $$@ flow/extract.tcl $(COMMON) build/$(1)/routed.odb $$($(1)_config)@Design,Extraction
$$(foreach corner,$(CORNERS),build/$(1)/routed.$$(corner).spef) &: build/$(1)/stamps/extract_routed
	$$($(1)_run) STAGE=routed $(OPENROAD) -log $$($(1)_log)/extract_routed.log flow/extract.tcl

# Post-route repair, which writes the final database, DEF and netlist
build/$(1)/stamps/route_eco: $$(foreach corner,$(CORNERS),build/$(1)/routed.$$(corner).spef) FORCE
	@$(STAMP) $$@ flow/route_eco.tcl flow/report.tcl flow/antenna.tcl flow/rows.tcl $(COMMON) build/$(1)/routed.odb \
	  $$(foreach corner,$(CORNERS),build/$(1)/routed.$$(corner).spef) $$($(1)_sdc) $$($(1)_rc) $$($(1)_block_views) \
	  '$$($(1)_config)@Design,Technology,Global route,Detailed route,Extraction,Route ECO,Routing,Antennas'
build/$(1)/final.odb: build/$(1)/stamps/route_eco
	$$($(1)_run) $(OPENROAD) -log $$($(1)_log)/route_eco.log flow/route_eco.tcl
build/$(1)/final.def build/$(1)/final.v: build/$(1)/final.odb

build/$(1)/stamps/gds: build/$(1)/final.def $$(foreach block,$$($(1)_blocks),build/$$(block)/final.gds) FORCE
	@$(STAMP) $$@ flow/gds.py flow/flowconfig.py build/$(1)/final.def $$($(1)_config)@Design \
	  $$(foreach block,$$($(1)_blocks),build/$$(block)/final.gds build/$$(block)/abstract/$$(block).lef)
build/$(1)/final.gds: build/$(1)/stamps/gds
	set -o pipefail; $$($(1)_run) $(KLAYOUT_PYTHON) flow/gds.py 2>&1 | tee $$($(1)_log)/gds.log

# Layout picture of the GDS
build/$(1)/reports/final.png: build/$(1)/final.gds flow/layout_image.py
	$$($(1)_run) $(KLAYOUT_PYTHON) flow/layout_image.py

build/$(1)/stamps/extract: build/$(1)/final.odb FORCE
	@$(STAMP) $$@ flow/extract.tcl $(COMMON) build/$(1)/final.odb $$($(1)_config)@Design,Extraction
$$(foreach corner,$(CORNERS),build/$(1)/final.$$(corner).spef) &: build/$(1)/stamps/extract
	$$($(1)_run) STAGE=final $(OPENROAD) -log $$($(1)_log)/extract.log flow/extract.tcl

build/$(1)/route_global.typ.spef: build/$(1)/route_global.odb flow/rc_estimate.tcl $$($(1)_rc)
	$$($(1)_run) $(OPENROAD) -log $$($(1)_log)/rc_estimate.log flow/rc_estimate.tcl

build/$(1)/reports/route_detail_timing.txt: $$(foreach corner,$(CORNERS),build/$(1)/final.$$(corner).spef) \
    flow/route_timing.tcl flow/report.tcl $$($(1)_sdc) $$($(1)_block_views)
	$$($(1)_run) $(OPENROAD) -log $$($(1)_log)/route_timing.log flow/route_timing.tcl

build/$(1)/reports/check_setup.%.txt: build/$(1)/scan.odb flow/check_setup.tcl $(COMMON) constraints/$(1).%.sdc
	$$($(1)_run) MODE=$$* $(OPENROAD) -log $$($(1)_log)/check_setup.$$*.log flow/check_setup.tcl
endef
$(foreach level,rmf_part rmf_top,$(eval $(call level_rules,$(level))))

# Abstract views of the partition
# The LEF follows the planned outline and pins, the timing models come
# from the placed partition, one corner a session.
part_abstract_source := $(call setting,rmf_part,abstract_source)
part_abstract_timing := $(call setting,rmf_part,abstract_timing_source)
build/rmf_part/stamps/abstract: build/rmf_part/$(part_abstract_source).odb build/rmf_part/$(part_abstract_timing).odb FORCE
	@$(STAMP) $@ flow/abstract.tcl $(COMMON) build/rmf_part/$(part_abstract_source).odb \
	  build/rmf_part/$(part_abstract_timing).odb $(rmf_part_sdc) $(rmf_part_rc) \
	  $(rmf_part_config)@Design,Technology,Abstract
ifeq ($(part_abstract_source),final)
# The routed partition writes its abstract with TopMetal1 open to the top
build/rmf_part/abstract/rmf_part.lef: build/rmf_part/stamps/abstract flow/views.tcl
	$(rmf_part_run) VIEW=lef $(OPENROAD) -log $(rmf_part_log)/views_lef.log flow/views.tcl
else
build/rmf_part/abstract/rmf_part.lef: build/rmf_part/stamps/abstract
	$(rmf_part_run) VIEW=lef $(OPENROAD) -log $(rmf_part_log)/abstract_lef.log flow/abstract.tcl
endif
ifeq ($(part_abstract_timing),final)
# The routed partition writes its models from its extracted parasitics
build/rmf_part/abstract/rmf_part.%.lib: build/rmf_part/stamps/abstract build/rmf_part/final.%.spef flow/views.tcl
	$(rmf_part_run) VIEW=$* $(OPENROAD) -log $(rmf_part_log)/views_$*.log flow/views.tcl
else
build/rmf_part/abstract/rmf_part.%.lib: build/rmf_part/stamps/abstract
	$(rmf_part_run) VIEW=$* $(OPENROAD) -log $(rmf_part_log)/abstract_$*.log flow/abstract.tcl
endif

# Stage targets for LEVEL, and part- and top- for either level
stage_files_tech = build/$(1)/tech.odb
stage_files_synth = build/$(1)/synth.v
stage_files_place = build/$(1)/place.odb build/$(1)/reports/place.png
stage_files_abstract = $($(1)_views)
stage_files_route_detail = build/$(1)/routed.odb
stage_files_route_eco = build/$(1)/final.odb
stage_files_gds = build/$(1)/final.gds
stage_files_extract = $(foreach corner,$(CORNERS),build/$(1)/final.$(corner).spef)
stage_files_route_timing = build/$(1)/reports/route_detail_timing.txt
stage_file = $(if $(filter undefined,$(origin stage_files_$(2))),build/$(1)/$(2).odb,$(call stage_files_$(2),$(1)))
$(STAGES):
	$(MAKE) $(call stage_file,$(LEVEL),$@)
part-%:
	$(MAKE) $(call stage_file,rmf_part,$*)
top-%:
	$(MAKE) $(call stage_file,rmf_top,$*)

# Both levels to GDS, and the sign-off command on each
# The top is built from the routed partition's views, so it follows the
# partition.
final: build/rmf_part/final.gds build/rmf_part/reports/route_detail_timing.txt $(rmf_part_views) \
  build/rmf_top/final.gds build/rmf_top/reports/route_detail_timing.txt \
  build/rmf_part/reports/final.png build/rmf_top/reports/final.png
# SIGNOFF_ARGS=--record writes each level's figures into runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff-part: build/rmf_part/final.gds build/rmf_part/reports/route_detail_timing.txt $(rmf_part_views)
	signoff run signoff/rmf_part.toml $(SIGNOFF_ARGS)
# The top's sign-off reads the partition's, which make signoff runs first.
# It does not wait on the partition's result, so that make -k measures the
# top even where the partition's run fails.
signoff-top: build/rmf_top/final.gds build/rmf_top/reports/route_detail_timing.txt \
  build/rmf_part/final.gds $(rmf_part_views)
	signoff run signoff/rmf_top.toml $(SIGNOFF_ARGS)

# Wire capacitance of global routing against extraction, on nets of 100 um
# and more. Both sides describe the routed database before the post-route
# repair, whose new nets global routing never saw.
# The figures by layer and by cause come first, and the share decides.
rc-correlation: build/$(LEVEL)/route_global.typ.spef build/$(LEVEL)/routed.typ.spef
	python3 flow/rc_decompose.py $($(LEVEL)_rc) build/$(LEVEL)/routed.def build/$(LEVEL)/route_global.typ.spef \
	  build/$(LEVEL)/routed.typ.spef
	python3 flow/rc_correlation.py build/$(LEVEL)/routed.def build/$(LEVEL)/route_global.typ.spef \
	  build/$(LEVEL)/routed.typ.spef

# Worst setup and hold paths of a routed level, by cell, wire and clock
path-margins: build/$(LEVEL)/reports/route_detail_timing.txt
	LEVEL=$(LEVEL) CONFIG=$(CONFIG_$(LEVEL)) python3 scripts/margins/path_margins.py

# Stage setup margins of the last run of a level against its extracted timing
stage-margins: build/$(LEVEL)/reports/route_detail_timing.txt
	LEVEL=$(LEVEL) CONFIG=$(CONFIG_$(LEVEL)) python3 flow/stage_margins.py build/$(LEVEL)/reports

# The margin check must fail on a run whose endpoint drops through its margins
stage-margins-bad:
	@if LEVEL=rmf_part python3 flow/stage_margins.py tests/cases/stage_margins_drop > /dev/null; then \
	  echo "stage-margins-bad: the check passed tests/cases/stage_margins_drop"; exit 1; \
	fi
	@echo "stage-margins-bad: the check failed on tests/cases/stage_margins_drop, as it must"

# Four-state reset simulation of the RTL, and its bad inputs
xcheck:
	python3 scripts/xcheck/xcheck.py
	python3 scripts/xcheck/xcheck.py --case no_reset
	python3 scripts/xcheck/xcheck.py --case stepping_reset
	@if python3 scripts/xcheck/xcheck.py --id 524D4601 --name id_release_1_0; then \
	  echo "xcheck: the run passed with release 1.0's ID"; exit 1; \
	fi
	@echo "xcheck: the run failed on release 1.0's ID, as it must"

# Unit testbench of LINES through its wrap, and its bad input
lines-wrap:
	python3 scripts/lines_wrap/lines_wrap.py
	python3 scripts/lines_wrap/lines_wrap.py --case release_1_0

# Testbench with the bound assertions, and its bad input
assertions:
	python3 scripts/assertions/assertions.py
	python3 scripts/assertions/assertions.py --case phase_gate

# Scan shift through every chain of the routed netlists, and its bad input
scan-shift-part: build/rmf_part/final.v
	python3 scripts/scanshift/scan_shift.py --netlist build/rmf_part/final.v
	python3 scripts/scanshift/scan_shift.py --netlist build/rmf_part/final.v --case broken
scan-shift-top: build/rmf_top/final.v build/rmf_part/final.v
	python3 scripts/scanshift/scan_shift.py --netlist build/rmf_top/final.v --netlist build/rmf_part/final.v

# Flat timing and clock insertion through the hierarchy, and their bad inputs
hier_views := $(foreach level,rmf_top rmf_part,build/$(level)/final.v \
  $(foreach corner,$(CORNERS),build/$(level)/final.$(corner).spef))
# Hand-off views of each level, written from its final database
# The top's LEF takes the antenna figures of the partition's pins from the
# partition's hand-off LEF, so the top follows the partition.
handoff_inputs = build/$(1)/final.odb build/$(1)/final.v build/$(1)/final.gds \
  $(foreach corner,$(CORNERS),build/$(1)/final.$(corner).spef) $($(1)_sdc) flow/handoff.tcl flow/handoff.py $(COMMON)
build/rmf_part/handoff/manifest.json: $(call handoff_inputs,rmf_part) $(rmf_part_views)
	set -o pipefail; $(rmf_part_run) THREADS=$(THREADS) python3 flow/handoff.py 2>&1 | tee $(rmf_part_log)/handoff.log
build/rmf_top/handoff/manifest.json: $(call handoff_inputs,rmf_top) $(rmf_part_views) build/rmf_part/handoff/manifest.json
	set -o pipefail; $(rmf_top_run) THREADS=$(THREADS) python3 flow/handoff.py 2>&1 | tee $(rmf_top_log)/handoff.log
handoff: build/rmf_part/handoff/manifest.json build/rmf_top/handoff/manifest.json

# Timing model of the top against flat timing, and its bad input
liberty-check: build/rmf_top/handoff/manifest.json $(hier_views)
	python3 scripts/liberty_check/liberty_check.py
	python3 scripts/liberty_check/liberty_check.py --case altered_arc --corners slow

flat-timing: $(hier_views)
	python3 scripts/flat_timing/flat_timing.py
	python3 scripts/flat_timing/flat_timing.py --case tight --corners slow
	python3 scripts/flat_timing/flat_timing.py --case port_mean --modes func --corners slow
clock-insertion: $(hier_views)
	python3 scripts/clock_insertion/clock_insertion.py
	python3 scripts/clock_insertion/clock_insertion.py --case tight --corners slow

# ECO 2: the patched RTL and testbench, and their synthesis
# The patches apply to a copy under the ECO's build folder, so that rtl/
# and tb/ stay those of the base.
ECO2 := build/rmf_top_eco2
eco2_patches := eco/rtl.patch eco/tb.patch
$(ECO2)/stamps/src: FORCE
	@$(STAMP) $@ $(eco2_patches) $(wildcard rtl/*.sv tb/*)
$(ECO2)/src/patched: $(ECO2)/stamps/src
	rm -rf $(ECO2)/src
	mkdir -p $(ECO2)/src
	cp -r rtl tb $(ECO2)/src/
	for patch in $(eco2_patches); do patch -d $(ECO2)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
eco2-src: $(ECO2)/src/patched

$(ECO2)/stamps/synth: build/rmf_top/tech.odb $(ECO2)/src/patched FORCE
	@$(STAMP) $@ flow/synth.tcl flow/load_config.tcl $(rmf_top_config)@Design,Synthesis flow/config/rmf_top_eco2.tcl \
	  build/rmf_top/tech.tcl designs/rmf_top_eco2.json $(wildcard $(ECO2)/src/rtl/*.sv)
$(ECO2)/synth.v: $(ECO2)/stamps/synth
	@mkdir -p $(ECO2)/logs $(ECO2)/reports
	cp build/rmf_top/tech.tcl $(ECO2)/tech.tcl
	LEVEL=rmf_top CONFIG=flow/config/rmf_top_eco2.tcl BUILD_DIR=$(ECO2) $(YOSYS) -l $(ECO2)/logs/synth.log -c flow/synth.tcl
eco2-synth: $(ECO2)/synth.v

# The metal-only stage on the base's routed top
# eco_metal.py finds the nets and spare cells and rewires them; eco_route.py
# routes the touched nets with every other wire held, round by round (exit
# status 3 asks for another round with more nets released), and copies the
# new wires into the rewired database. The partitions are not touched.
eco2_config := flow/config/rmf_top_eco2.tcl
eco2_run := LEVEL=rmf_top CONFIG=$(eco2_config) BUILD_DIR=$(ECO2)
$(ECO2)/stamps/eco: build/rmf_top/final.odb FORCE
	@mkdir -p $(ECO2)/stamps
	@$(STAMP) $@ flow/eco_metal.py $(COMMON) $(eco2_config) $(rmf_top_config) build/rmf_top/final.odb \
	  build/rmf_top/spares.json build/rmf_top/tech.tcl
$(ECO2)/rewired.odb: $(ECO2)/stamps/eco
	@mkdir -p $(ECO2)/logs $(ECO2)/reports
	cp build/rmf_top/tech.tcl $(ECO2)/tech.tcl
	$(eco2_run) $(OPENROAD_PYTHON) -log $(ECO2)/logs/eco.log flow/eco_metal.py
$(ECO2)/stamps/eco_route: $(ECO2)/rewired.odb FORCE
	@$(STAMP) $@ flow/eco_route.py $(COMMON) $(eco2_config) $(rmf_top_config) $(ECO2)/rewired.odb \
	  build/rmf_top/tech.odb $(rmf_top_block_views)
$(ECO2)/final.odb: $(ECO2)/stamps/eco_route
	rm -f $(ECO2)/eco_release.txt $(ECO2)/eco_rounds.txt
	round=0; while :; do round=$$((round + 1)); \
	  $(eco2_run) THREADS=$(THREADS) $(OPENROAD_PYTHON) -log $(ECO2)/logs/eco_route_$$round.log flow/eco_route.py; \
	  status=$$?; [ $$status -eq 3 ] || exit $$status; \
	done
$(ECO2)/final.def $(ECO2)/final.v &: $(ECO2)/final.odb flow/eco_views.tcl
	$(eco2_run) $(OPENROAD) -log $(ECO2)/logs/eco_views.log flow/eco_views.tcl
$(ECO2)/stamps/extract: $(ECO2)/final.odb FORCE
	@$(STAMP) $@ flow/extract.tcl $(COMMON) $(ECO2)/final.odb $(rmf_top_config)@Design,Extraction
$(foreach corner,$(CORNERS),$(ECO2)/final.$(corner).spef) &: $(ECO2)/stamps/extract
	$(eco2_run) STAGE=final $(OPENROAD) -log $(ECO2)/logs/extract.log flow/extract.tcl
$(ECO2)/reports/eco_timing.txt: $(foreach corner,$(CORNERS),$(ECO2)/final.$(corner).spef) \
    flow/eco_timing.tcl flow/report.tcl $(rmf_top_sdc) $(rmf_top_block_views)
	$(eco2_run) $(OPENROAD) -log $(ECO2)/logs/eco_timing.log flow/eco_timing.tcl
$(ECO2)/stamps/gds: $(ECO2)/final.def build/rmf_part/final.gds FORCE
	@$(STAMP) $@ flow/gds.py flow/flowconfig.py $(ECO2)/final.def $(rmf_top_config)@Design \
	  build/rmf_part/final.gds build/rmf_part/abstract/rmf_part.lef
$(ECO2)/final.gds: $(ECO2)/stamps/gds
	set -o pipefail; $(eco2_run) $(KLAYOUT_PYTHON) flow/gds.py 2>&1 | tee $(ECO2)/logs/gds.log
$(ECO2)/reports/final.png: $(ECO2)/final.gds flow/layout_image.py
	$(eco2_run) $(KLAYOUT_PYTHON) flow/layout_image.py
eco2: $(ECO2)/final.gds $(ECO2)/final.v $(ECO2)/reports/eco_timing.txt $(ECO2)/reports/final.png

# The ECO's own checks on bad inputs: a term that no net carries stops the
# net search, and a clock that no path meets stops the timing check
eco2-bad: $(ECO2)/reports/eco_timing.txt
	@mkdir -p $(ECO2)/bad_case/reports $(ECO2)/bad_case/logs
	@cp build/rmf_top/tech.tcl $(ECO2)/bad_case/tech.tcl
	@if $(eco2_run) BUILD_DIR=$(ECO2)/bad_case ECO_CASE=no_term $(OPENROAD_PYTHON) flow/eco_metal.py \
	    > $(ECO2)/logs/eco_bad.log 2>&1; then \
	  echo "eco2-bad: the net search passed a term that no net carries"; exit 1; \
	fi
	@grep -q "no net carries the term addr_lines" $(ECO2)/bad_case/reports/eco.txt || \
	  { echo "eco2-bad: the net search stopped for another reason"; exit 1; }
	@echo "eco2-bad: the net search stopped on a term that no net carries, as it must"
	@if $(eco2_run) ECO_CASE=tight $(OPENROAD) flow/eco_timing.tcl > $(ECO2)/logs/eco_timing_bad.log 2>&1; then \
	  echo "eco2-bad: the timing check passed with 7 ns of uncertainty"; exit 1; \
	fi
	@grep -q "eco_timing: .* misses" $(ECO2)/logs/eco_timing_bad.log || \
	  { echo "eco2-bad: the timing check failed for another reason"; exit 1; }
	@echo "eco2-bad: the timing check failed with 7 ns of uncertainty, as it must"

# Sign-off of the ECO top, which reads the partition's views
signoff-eco2: eco2 $(ECO2)/synth.v build/rmf_part/final.gds $(rmf_part_views)
	signoff run signoff/rmf_top_eco2.toml $(SIGNOFF_ARGS)

# The project's checks on the ECO top: floorplan, spare cells (the ECO's in
# use), scan shift, flat timing and clock insertion through the hierarchy,
# and the hand-off views with their Liberty check
eco2_hier := --netlist $(ECO2)/final.v build/rmf_part/final.v --spef '$(ECO2)/final.{corner}.spef' \
  'build/rmf_part/final.{corner}.spef'
$(ECO2)/handoff/manifest.json: $(call handoff_inputs,rmf_top_eco2) $(rmf_top_sdc) $(rmf_part_views) \
    build/rmf_part/handoff/manifest.json
	set -o pipefail; $(eco2_run) THREADS=$(THREADS) python3 flow/handoff.py 2>&1 | tee $(ECO2)/logs/handoff.log
eco2-checks: eco2-floorplan eco2-spares eco2-guards eco2-scan eco2-flat eco2-insertion eco2-liberty
eco2-floorplan: eco2
	$(eco2_run) STAGE=final FLOORPLAN_DIR=build/rmf_top $(OPENROAD_PYTHON) -log $(ECO2)/logs/check_floorplan.log \
	  scripts/check_floorplan.py
eco2-spares: eco2
	$(rmf_top_run) $(OPENROAD_PYTHON) -log $(ECO2)/logs/spare_check.log scripts/spares/spare_check.py \
	  --odb $(ECO2)/final.odb --used $(ECO2)/eco.json
eco2-guards: eco2
	$(rmf_top_run) DB=$(ECO2)/final.odb REPORT=$(ECO2)/reports/final_guards.txt $(OPENROAD) \
	  -log $(ECO2)/logs/guard_check.log scripts/antenna/guard_check.tcl
eco2-scan: eco2
	python3 scripts/scanshift/scan_shift.py --netlist $(ECO2)/final.v --netlist build/rmf_part/final.v \
	  --work build/scanshift/rmf_top_eco2 --name rmf_top_eco2
eco2-flat: eco2
	python3 scripts/flat_timing/flat_timing.py $(eco2_hier) --out build/hier/flat_timing_eco2
eco2-insertion: eco2
	python3 scripts/clock_insertion/clock_insertion.py $(eco2_hier) --out build/hier/clock_insertion_eco2
eco2-liberty: eco2 eco2-bad $(ECO2)/handoff/manifest.json
	python3 scripts/liberty_check/liberty_check.py $(eco2_hier) --liberty '$(ECO2)/handoff/rmf_top.{corner}.lib' \
	  --out build/hier/liberty_check_eco2

# Function of the patched sources: four-state run with the new ID and
# release 1.1's ID as its bad input, and the LINES unit testbench
eco2-function: $(ECO2)/src/patched
	python3 scripts/xcheck/xcheck.py --design designs/rmf_top_eco2.json --id 524D4603 --name eco2_rtl
	@if python3 scripts/xcheck/xcheck.py --design designs/rmf_top_eco2.json --name eco2_base_id; then \
	  echo "xcheck: the ECO's RTL passed with the base's ID"; exit 1; \
	fi
	@echo "xcheck: the ECO's RTL failed on the base's ID, as it must"
	python3 scripts/lines_wrap/lines_wrap.py --source $(ECO2)/src --work build/lines_wrap/eco2

# Everything from a clean checkout: both levels to GDS, the sign-off
# command on each, and the project's own checks. Run it with make -k to see
# every miss in one pass.
signoff: signoff-part signoff-top signoff-eco2 eco2-checks base-check eco2-function xcheck lines-wrap assertions scan-shift-part scan-shift-top flat-timing clock-insertion \
  handoff liberty-check stage-margins-bad check-floorplan-bad antenna-strict antenna-strict-bad level-checks \
  build/rmf_part/reports/final.png \
  build/rmf_top/reports/final.png

# Checks of each level's final database
level-checks: final
	@failed=0; \
	for level in rmf_part rmf_top; do \
	  $(MAKE) -k LEVEL=$$level CHECK_STAGE=final check-floorplan spare-check antenna-guards stage-margins path-margins rc-correlation || failed=1; \
	done; \
	exit $$failed

# The base's final netlists and DEFs rebuilt exactly, and the bad input
base-check: build/rmf_part/final.def build/rmf_top/final.def
	grep -v '^#' runs/base.sha256 | sha256sum --strict -c -
	@if grep -v '^#' tests/cases/base_altered.sha256 | sha256sum --strict -c - > /dev/null 2>&1; then \
	  echo "base-check: tests/cases/base_altered.sha256 passed"; exit 1; \
	fi
	@echo "base-check: the altered record failed, as it must"

# Pins of both levels against release 1.1, and the bad input
# PIN_REFERENCE is the build folder of a clone of commit 8d25ca6 (release
# 1.1) built through the floorplan at both levels, whose floorplan
# databases are the reference, because pins do not move after the
# floorplan. Each level's final database and hand-off LEF are compared
# with them.
PIN_REFERENCE ?=
pin-check: build/rmf_part/handoff/manifest.json build/rmf_top/handoff/manifest.json
	@test -n "$(PIN_REFERENCE)" || { echo "pin-check: set PIN_REFERENCE to the build folder of release 1.1"; exit 1; }
	@failed=0; \
	for level in rmf_part rmf_top; do \
	  for view in build/$$level/final.odb build/$$level/handoff/$$level.lef; do \
	    $(OPENROAD_PYTHON) scripts/pins/pin_compare.py $(PIN_REFERENCE)/$$level/floorplan.odb $$view || failed=1; \
	  done; \
	done; \
	exit $$failed
	@if $(OPENROAD_PYTHON) scripts/pins/pin_compare.py $(PIN_REFERENCE)/rmf_part/floorplan.odb build/rmf_part/final.odb \
	    --case shifted > build/rmf_part/logs/pin_compare_shifted.log 2>&1; then \
	  echo "pin-check: the comparison passed a pin moved by one track"; exit 1; \
	fi
	@grep -q "differs: .* shapes" build/rmf_part/logs/pin_compare_shifted.log || \
	  { echo "pin-check: the comparison with a pin moved failed for another reason"; exit 1; }
	@echo "pin-check: the comparison failed on a pin moved by one track, as it must"

# Checks of the placed design against the floorplan and scan targets
CHECK_STAGE ?= scan
check-floorplan: build/$(LEVEL)/$(CHECK_STAGE).odb
	LEVEL=$(LEVEL) CONFIG=$(CONFIG_$(LEVEL)) STAGE=$(CHECK_STAGE) $(OPENROAD_PYTHON) \
	  -log build/$(LEVEL)/logs/check_floorplan.log scripts/check_floorplan.py

# Spare cells of a level: kept, tied, open and within reach of every cell,
# and the bad input (a recorded cell moved)
spare-check: build/$(LEVEL)/$(CHECK_STAGE).odb
	LEVEL=$(LEVEL) CONFIG=$(CONFIG_$(LEVEL)) $(OPENROAD_PYTHON) -log build/$(LEVEL)/logs/spare_check.log \
	  scripts/spares/spare_check.py --stage $(CHECK_STAGE)
	LEVEL=$(LEVEL) CONFIG=$(CONFIG_$(LEVEL)) $(OPENROAD_PYTHON) -log build/$(LEVEL)/logs/spare_check_bad.log \
	  scripts/spares/spare_check.py --stage $(CHECK_STAGE) --case moved

# Antenna guards of a level's final database, and the bad input
# Every pin whose antenna check_antennas cannot read has a diode or a tie
# cell beside it, and every clock pin of a macro its driver (flow/antenna.tcl).
# The bad inputs take the diodes of one guarded pin off the database, or
# move the driver of one macro clock pin away, in memory, and the check must
# then fail.
antenna-guards: build/$(LEVEL)/$(CHECK_STAGE).odb
	LEVEL=$(LEVEL) CONFIG=$(CONFIG_$(LEVEL)) DB=$< REPORT=build/$(LEVEL)/reports/$(CHECK_STAGE)_guards.txt \
	  $(OPENROAD) -log build/$(LEVEL)/logs/guard_check.log scripts/antenna/guard_check.tcl
	@if LEVEL=$(LEVEL) CONFIG=$(CONFIG_$(LEVEL)) DB=$< REPORT=build/$(LEVEL)/reports/$(CHECK_STAGE)_guards_bad.txt \
	    CASE=unguarded $(OPENROAD) -log build/$(LEVEL)/logs/guard_check_bad.log scripts/antenna/guard_check.tcl \
	    > /dev/null; then \
	  echo "antenna-guards: the check passed with the diodes of a guarded pin taken off"; exit 1; \
	fi
	@echo "antenna-guards: the check failed with the diodes of a guarded pin taken off, as it must"
	@if LEVEL=$(LEVEL) CONFIG=$(CONFIG_$(LEVEL)) DB=$< REPORT=build/$(LEVEL)/reports/$(CHECK_STAGE)_guards_far.txt \
	    CASE=far_clock $(OPENROAD) -log build/$(LEVEL)/logs/guard_check_far.log scripts/antenna/guard_check.tcl \
	    > /dev/null; then \
	  echo "antenna-guards: the check passed with a macro clock pin's driver moved 100 um away"; exit 1; \
	fi
	@grep -q "^far driver" build/$(LEVEL)/reports/$(CHECK_STAGE)_guards_far.txt || \
	  { echo "antenna-guards: the check with a moved clock driver failed without naming it"; exit 1; }
	@echo "antenna-guards: the check failed with a macro clock pin's driver moved 100 um away, as it must"

# Antennas on the GDS, with the metal and gates inside the macros
# The kit's antenna deck counts a gate as protected by any diffusion on its
# net, whatever metal joins the two. The strict copy, written at run time
# into the build folder, counts a diode or a driver only for the layers
# from which it is joined to the gate, and the deck reads the flattened
# GDS, SRAMs and partitions included, which check_antennas does not see.
# Each edit of the copy must take exactly once.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS := 4
antenna_top = $(if $(filter rmf_part,$(1)),rmf_part,rmf_top)
build/antenna/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 4
	grep -q "put('has_diode', 0)" $@
	grep -q '{ "d" => diode, var => eval(layer.to_s) }' $@
	grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $@
build/antenna/%.lyrdb: build/%/final.gds build/antenna/strict.drc
	rm -f $@
	klayout -b -r $(abspath build/antenna/strict.drc) -rd input=$(abspath $<) -rd topcell=$(call antenna_top,$*) \
	  -rd report=$(abspath $@) -rd threads=$(ANTENNA_THREADS) > build/antenna/$*.log 2>&1
	! grep -n 'ERROR' build/antenna/$*.log
	test -s $@
antenna-strict: build/antenna/rmf_top.lyrdb build/antenna/rmf_top_eco2.lyrdb build/rmf_top/final.odb \
  $(ECO2)/final.odb build/rmf_part/final.odb
	@failed=0; \
	for level in rmf_top rmf_top_eco2; do \
	  $(OPENROAD_PYTHON) -log build/antenna/$$level.report.log scripts/antenna/strict_report.py \
	    --lyrdb build/antenna/$$level.lyrdb --odb build/$$level/final.odb --block rmf_part=build/rmf_part/final.odb \
	    --report build/antenna/$$level.txt > /dev/null || failed=1; \
	  cat build/antenna/$$level.txt; \
	done; \
	exit $$failed

# The strict deck must flag a gate on a Metal1 plate with no diffusion, and
# only that one of the two gates of the case
antenna-strict-bad: build/antenna/strict.drc
	$(KLAYOUT_PYTHON) scripts/antenna/plate_case.py build/antenna/plate_case.gds
	rm -f build/antenna/plate_case.lyrdb
	klayout -b -r $(abspath build/antenna/strict.drc) -rd input=$(abspath build/antenna/plate_case.gds) \
	  -rd topcell=plate_case -rd report=$(abspath build/antenna/plate_case.lyrdb) -rd threads=1 \
	  > build/antenna/plate_case.log 2>&1
	! grep -n 'ERROR' build/antenna/plate_case.log
	test -s build/antenna/plate_case.lyrdb
	@if $(OPENROAD_PYTHON) -log build/antenna/plate_case.report.log scripts/antenna/strict_report.py \
	    --lyrdb build/antenna/plate_case.lyrdb --report build/antenna/plate_case.txt > /dev/null; then \
	  echo "antenna-strict-bad: the deck passed the plate case"; exit 1; \
	fi
	grep -q ': 7 items on 1 gates, 1 over 220 or on another rule, 0 marginal$$' build/antenna/plate_case.txt
	grep -q '^(0.500, 0.500) worst Ant.b_Metal1 ' build/antenna/plate_case.txt
	@echo "antenna-strict-bad: the deck flagged the plate case's unprotected gate alone, as it must"

# The check must fail on a configuration with the pin edge swapped
check-floorplan-bad: build/rmf_part/scan.odb
	@if LEVEL=rmf_part CONFIG=tests/cases/rmf_part_pins_north.tcl $(OPENROAD_PYTHON) \
	    -log build/rmf_part/logs/check_floorplan_bad.log scripts/check_floorplan.py; then \
	  echo "check-floorplan-bad: the check passed a configuration with the pins on the north edge"; exit 1; \
	else \
	  echo "check-floorplan-bad: the check failed on the swapped pin edge, as it must"; \
	fi

# The constraint check must fail on a name that matches nothing and on
# unconstrained endpoints, and the macro and supply checks on a macro moved
# onto another and on a supply pin taken off its net
check-setup-bad: build/rmf_part/scan.odb
	@for case in unmatched unconstrained; do \
	  if LEVEL=rmf_part CONFIG=$(CONFIG_rmf_part) MODE=$$case SDC=tests/cases/rmf_part_$$case.sdc $(OPENROAD) \
	      -log build/rmf_part/logs/check_setup_bad.$$case.log flow/check_setup.tcl > /dev/null 2>&1; then \
	    echo "check-setup-bad: the check passed tests/cases/rmf_part_$$case.sdc"; exit 1; \
	  fi; \
	  echo "check-setup-bad: the check failed on tests/cases/rmf_part_$$case.sdc, as it must"; \
	  grep -m1 "MISS\|WARNING STA" build/rmf_part/logs/check_setup_bad.$$case.log; \
	done
	@for case in macro_overlap supply_open; do \
	  if LEVEL=rmf_part CONFIG=$(CONFIG_rmf_part) MODE=$$case SDC=constraints/rmf_part.func.sdc \
	      DAMAGE=tests/cases/rmf_part_$$case.tcl $(OPENROAD) \
	      -log build/rmf_part/logs/check_setup_bad.$$case.log flow/check_setup.tcl > /dev/null 2>&1; then \
	    echo "check-setup-bad: the check passed tests/cases/rmf_part_$$case.tcl"; exit 1; \
	  fi; \
	  echo "check-setup-bad: the check failed on tests/cases/rmf_part_$$case.tcl, as it must"; \
	  grep -m1 "MISS" build/rmf_part/logs/check_setup_bad.$$case.log; \
	done

check-setup: $(foreach mode,$(call setting,$(LEVEL),sdc_modes),build/$(LEVEL)/reports/check_setup.$(mode).txt)

# Early sign-off on the placed partition and the synthesized top
early-part: build/rmf_part/scan.odb
	signoff run signoff/rmf_part.toml --early build/rmf_part/scan.odb
early-top: build/rmf_top/synth.v
	signoff run signoff/rmf_top.toml --early build/rmf_top/synth.v

# Continuous integration
# The partition runs through global placement and scan stitching, and is
# held to its constraints, macros, supplies, floorplan and scan targets.
# Continuous integration: model, cases, function and mutants at both
# levels, four-state simulation, the partition through global placement,
# and both levels' constraints early.
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/rmf_part build/rmf_top
