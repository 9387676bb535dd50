THREADS ?= 4
PLACE_DENSITY ?= 0.60
MAX_FANOUT ?= 16
PERIOD_PS := 909

# partition side from the first synthesis, for 53% of cells and memories on a square core
PART_SIDE := 155.52

KIT := build/kit
PART := build/conv_part
TOP := build/conv_top
VIEWS := $(PART)/views
STAGE := flow/stage.sh

PART_RTL := rtl/conv_pkg.sv $(sort $(wildcard rtl/mem_*.sv rtl/part_*.sv rtl/cell_*.sv)) rtl/conv_part.sv
TOP_RTL := rtl/conv_pkg.sv $(sort $(wildcard rtl/mem_*.sv rtl/part_*.sv rtl/cell_*.sv)) $(filter-out rtl/conv_pkg.sv,$(sort $(wildcard rtl/conv_*.sv)))

PART_ENV := LEVEL=conv_part OUT=$(PART) KIT=$(KIT) THREADS=$(THREADS) PERIOD_PS=$(PERIOD_PS) \
  PART_SIDE=$(PART_SIDE) PLACE_DENSITY=$(PLACE_DENSITY) MAX_FANOUT=$(MAX_FANOUT) \
  SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6
TOP_ENV := LEVEL=conv_top OUT=$(TOP) KIT=$(KIT) THREADS=$(THREADS) PERIOD_PS=$(PERIOD_PS) \
  PART_SIDE=$(PART_SIDE) PLACE_DENSITY=$(PLACE_DENSITY) MAX_FANOUT=$(MAX_FANOUT) \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 PART_VIEWS=$(VIEWS)

PART_SYNTH := LEVEL=conv_part OUT=$(PART) KIT=$(KIT) PERIOD_PS=$(PERIOD_PS)
TOP_SYNTH := LEVEL=conv_top OUT=$(TOP) KIT=$(KIT) PERIOD_PS=$(PERIOD_PS)

OPENROAD := openroad -no_init -exit
SESSION := flow/load.tcl $(KIT)/grade.tcl
PART_SDC := constraints/conv_part.func.sdc constraints/conv_part.shift.sdc
TOP_SDC := constraints/conv_top.func.sdc constraints/conv_top.shift.sdc
PART_VIEW_FILES := $(VIEWS)/conv_part.lef $(VIEWS)/conv_part_SS.lib $(VIEWS)/conv_part_TT.lib $(VIEWS)/conv_part_FF.lib

LEVEL ?= conv_part
CHECK_STAGE ?= place
CHECK_DB ?= build/$(LEVEL)/$(CHECK_STAGE).odb

.PHONY: all kit synth-part floorplan-part scan-part pdn-part global-part place-part picture-part views-part \
  synth-top floorplan-top scan-top pdn-top global-top place-top picture-top ci-flow check-floorplan

all: place-top

# graded kit
kit:
	@$(STAGE) $(KIT)/grade "flow/grade_kit.tcl" "" tclsh flow/grade_kit.tcl $(KIT)

# partition
synth-part: kit
	@$(STAGE) $(PART)/synth "flow/synth.tcl flow/cell_map.v $(KIT)/grade.tcl $(PART_RTL)" "$(PART_SYNTH) RTL=$(PART_RTL)" \
	  env $(PART_SYNTH) RTL="$(PART_RTL)" yosys -c flow/synth.tcl

floorplan-part: synth-part
	@$(STAGE) $(PART)/floorplan "flow/floorplan.tcl $(SESSION) $(PART_SDC) $(PART)/synth.v" "$(PART_ENV)" \
	  env $(PART_ENV) $(OPENROAD) flow/floorplan.tcl

scan-part: floorplan-part
	@$(STAGE) $(PART)/scan "flow/scan_swap.tcl $(SESSION) $(PART)/floorplan.odb" "$(PART_ENV)" \
	  env $(PART_ENV) $(OPENROAD) flow/scan_swap.tcl

pdn-part: scan-part
	@$(STAGE) $(PART)/pdn "flow/pdn.tcl $(SESSION) $(PART)/scan.odb" "$(PART_ENV)" \
	  env $(PART_ENV) $(OPENROAD) flow/pdn.tcl

global-part: pdn-part
	@$(STAGE) $(PART)/global "flow/global_place.tcl $(SESSION) $(PART_SDC) $(PART)/pdn.odb" "$(PART_ENV)" \
	  env $(PART_ENV) $(OPENROAD) flow/global_place.tcl

place-part: global-part
	@$(STAGE) $(PART)/place "flow/place.tcl $(SESSION) $(PART_SDC) $(PART)/global.odb" "$(PART_ENV)" \
	  env $(PART_ENV) $(OPENROAD) flow/place.tcl
	@$(MAKE) --no-print-directory picture-part

picture-part:
	@$(STAGE) $(PART)/picture "flow/picture.py $(PART)/reports/place_boxes.txt" "" \
	  klayout -b -r flow/picture.py -rd boxes=$(PART)/reports/place_boxes.txt -rd png=$(PART)/place.png

# Each corner's view is written in a session of its own, so that no corner takes another's clock-to-output.
views-part: place-part
	@$(STAGE) $(PART)/views "flow/views.tcl $(SESSION) $(PART_SDC) $(PART)/place.odb" "$(PART_ENV)" \
	  sh -c 'for corner in SS TT FF; do env $(PART_ENV) CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done'

# top
synth-top: kit
	@$(STAGE) $(TOP)/synth "flow/synth.tcl flow/cell_map.v $(KIT)/grade.tcl $(TOP_RTL)" "$(TOP_SYNTH) RTL=$(TOP_RTL)" \
	  env $(TOP_SYNTH) RTL="$(TOP_RTL)" yosys -c flow/synth.tcl

floorplan-top: synth-top views-part
	@$(STAGE) $(TOP)/floorplan "flow/floorplan.tcl $(SESSION) $(TOP_SDC) $(TOP)/synth.v $(PART_VIEW_FILES)" "$(TOP_ENV)" \
	  env $(TOP_ENV) $(OPENROAD) flow/floorplan.tcl

scan-top: floorplan-top
	@$(STAGE) $(TOP)/scan "flow/scan_swap.tcl $(SESSION) $(TOP)/floorplan.odb" "$(TOP_ENV)" \
	  env $(TOP_ENV) $(OPENROAD) flow/scan_swap.tcl

pdn-top: scan-top
	@$(STAGE) $(TOP)/pdn "flow/pdn.tcl $(SESSION) $(TOP)/scan.odb $(PART_VIEW_FILES)" "$(TOP_ENV)" \
	  env $(TOP_ENV) $(OPENROAD) flow/pdn.tcl

global-top: pdn-top
	@$(STAGE) $(TOP)/global "flow/global_place.tcl $(SESSION) $(TOP_SDC) $(TOP)/pdn.odb $(PART_VIEW_FILES)" "$(TOP_ENV)" \
	  env $(TOP_ENV) $(OPENROAD) flow/global_place.tcl

place-top: global-top
	@$(STAGE) $(TOP)/place "flow/place.tcl $(SESSION) $(TOP_SDC) $(TOP)/global.odb $(PART_VIEW_FILES)" "$(TOP_ENV)" \
	  env $(TOP_ENV) $(OPENROAD) flow/place.tcl
	@$(MAKE) --no-print-directory picture-top

picture-top:
	@$(STAGE) $(TOP)/picture "flow/picture.py $(TOP)/reports/place_boxes.txt" "" \
	  klayout -b -r flow/picture.py -rd boxes=$(TOP)/reports/place_boxes.txt -rd png=$(TOP)/place.png

# the partition through global placement, held to the floorplan targets
ci-flow: global-part
	@$(MAKE) --no-print-directory check-floorplan LEVEL=conv_part CHECK_STAGE=global

check-floorplan:
	@env $(if $(filter conv_top,$(LEVEL)),$(TOP_ENV),$(PART_ENV)) CHECK_DB=$(CHECK_DB) CHECK_STAGE=$(CHECK_STAGE) \
	  $(OPENROAD) flow/check_floorplan.tcl

# continuous integration: model, generated cases, bench and mutants at both levels, the partition
# through global placement held to the floorplan targets, and the early sign-off of each level
SIGNOFF_CORES ?= 4

ci: ci-model
	@$(MAKE) --no-print-directory -j 3 ci-part ci-top ci-place

ci-model:
	python3 -m pytest -q model
	rm -rf build/ci/cases
	python3 model/make_cases.py --quiet --out build/ci/cases
	diff -r -x '*.pyc' build/ci/cases tests/cases
	for document in doc/*.rst; do python3 -m docutils --halt=warning $$document build/ci/$$(basename $$document .rst).html || exit 1; done

ci-part:
	signoff run signoff/conv_part.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_conv_part

ci-top:
	signoff run signoff/conv_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_conv_top

ci-place: ci-flow synth-top
	signoff run signoff/conv_part.toml --early $(PART)/global.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_conv_part_early
	signoff run signoff/conv_top.toml --early $(TOP)/synth.v -j $(SIGNOFF_CORES) --out build/signoff/ci_conv_top_early

.PHONY: ci ci-model ci-part ci-top ci-place
