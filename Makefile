# ldpc_slice build

PROJECT_DIR := $(CURDIR)
FLOW_HOME   ?= /opt/orfs/flow
PORTS       ?=
THREADS     ?= 8

# Levels
# The two-port derivative is built by the same stage scripts from its own settings, into a build
# folder of its own: make LEVEL=ldpc_slice_2port TARGET, or the *-2port targets below.
LEVEL ?= ldpc_slice
ifeq ($(LEVEL),ldpc_slice)
BUILD       ?= build/flow
FLOW_CONFIG := flow/config.mk
LEVEL_TAG   :=
else ifeq ($(LEVEL),ldpc_slice_2port)
BUILD       ?= build/flow_2port
FLOW_CONFIG := flow/ldpc_slice_2port.mk
LEVEL_TAG   := _2port
else
$(error unknown LEVEL $(LEVEL): ldpc_slice or ldpc_slice_2port)
endif
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
RTL_FILES   ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
PYTHON      ?= python3
SHELL       := /bin/bash

export PROJECT_DIR FLOW_HOME PORTS THREADS RTL_FILES
export BUILD_DIR := $(abspath $(BUILD))
export TMPDIR := /tmp
include $(FLOW_CONFIG)

.PHONY: all synth floorplan global-place place check-floorplan test-check-floorplan early flow-ci cells FORCE
.DELETE_ON_ERROR:

all: place

# Content keys
# Each result depends on a key file in the build folder that lists what its stage reads: the digest
# of the result it starts from, the sha256 of its scripts and constraints, and its settings and tool
# version. A key is rewritten only when that list changes, so make compares only dates inside the
# build folder. A new checkout of the same sources rebuilds nothing, and a stage whose result comes
# out the same stops the rebuild there.
KEYS := $(BUILD)/keys
RTL := $(patsubst $(PROJECT_DIR)/%,%,$(RTL_FILES))
LOAD := flow/load.tcl
SDC_FILES := constraints/ldpc_slice_func.sdc constraints/ldpc_slice_common.sdc /opt/signoff/sdc.tcl
OPENROAD_VERSION := $(strip $(shell openroad -version 2>/dev/null))
YOSYS_VERSION := $(strip $(shell yosys -V 2>/dev/null))

# A stage's settings are the names its scripts read with env(), found here so that a new one is
# never missed. Folders and names that a recipe sets itself are left out.
RECIPE_SETTINGS := PROJECT_DIR BUILD_DIR RTL_FILES COUNT_OUT COUNT_PORTS
settings_of = $(if $(1),$(filter-out $(RECIPE_SETTINGS),$(patsubst env(%),%,$(sort $(shell grep -ho 'env([A-Za-z0-9_]*)' $(1))))))
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))

# The digest of a result is kept in the keys folder with its size and date, and is computed again
# when either differs. Both files are written under a name of the writer's own and then moved into
# place, since the checks of the placed database run side by side in CI and each refreshes the keys.
# In a dry run a result older than its own key is still to be rebuilt, so its digest is written as
# pending. A dry run also keeps the old key beside a changed one, and when the
# next real run finds the old inputs again, the old key comes back with its old date, so that a dry
# run costs no rebuild.
define STAGE_KEY_SCRIPT
set -eo pipefail
key=$$1 dry_run=$$2 result=$$3 result_key=$$4
shift 4
new=$$key.new.$$$$
trap 'rm -f "$$new"' EXIT
{
  if [ -n "$$result" ]; then
    name=$${result##*/}
    if [ -f "$$result" ] && [ "$$result" -nt "$$result_key" ]; then
      stamp=$$(stat -c '%s %y' "$$result")
      cache=$${key%/*}/$$name.sha256
      [ "$$(sed -n 2p "$$cache" 2>/dev/null)" = "$$stamp" ] \
        || { { sha256sum < "$$result" | cut -c1-64; echo "$$stamp"; } > "$$cache.$$$$"; mv -f "$$cache.$$$$" "$$cache"; }
      echo "from $$name $$(head -1 "$$cache")"
    else
      echo "from $$name pending"
    fi
  fi
  while [ "$$1" != -- ]; do sha256sum "$$1"; shift; done
  shift
  printf '%s\n' "$$@"
} > "$$new"
if cmp -s "$$new" "$$key"; then
  rm "$$new"
elif cmp -s "$$new" "$$key.kept"; then
  mv "$$key.kept" "$$key"
  rm "$$new"
else
  [ ! -f "$$key" ] || { diff "$$key" "$$new" || true; } | sed -n "s/^> \([0-9a-f]\{64\}  \)\{0,1\}/key $${key##*/}: /p"
  [ -z "$$dry_run" ] || [ -f "$$key.kept" ] || [ ! -f "$$key" ] || cp -p "$$key" "$$key.kept"
  mv "$$new" "$$key"
fi
[ -n "$$dry_run" ] || rm -f "$$key.kept"
endef
export STAGE_KEY_SCRIPT

# $(1) key, $(2) result the stage starts from, $(3) the key of that result, $(4) files, $(5) settings
# beyond those of the files. The recipe runs under make -n as well, so that a dry run shows what a
# real one would rebuild. Settings are expanded when the recipe runs, after every variable is set.
define key
$(KEYS)/$(1): $(2) FORCE
	+@mkdir -p $$(@D) && bash -c "$$$$STAGE_KEY_SCRIPT" key $$@ '$$(DRY_RUN)' '$(2)' '$(3)' $(4) -- \
	  $$(foreach name,$(call settings_of,$(4)) $(5),'$$(name)=$$($$(name))')
endef

# Synthesis
# The platform sets DONT_USE_CELLS itself, so DFFHQx4, which has no scan twin, and the cells barred
# for their pin shapes (flow/load.tcl) are added on the command line.
# The netlist's source paths are made relative to the checkout, because the databases keep them and
# would otherwise differ between two checkouts of the same sources.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* AO221x1_ASAP7* AO32x1_ASAP7* OAI22x1_ASAP7* AOI22x1_ASAP7*
ORFS_WORK := $(BUILD_DIR)/orfs
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)"
SYNTH_NETLIST := $(BUILD)/synth/ldpc_slice.v
SYNTH_SETTINGS := DESIGN_NAME PLATFORM PORTS VERILOG_TOP_PARAMS VERILOG_DEFINES CORNER ASAP7_USE_VT SYNTH_ARGS ADDER_MAP_FILE \
	ABC_CLOCK_PERIOD_IN_PS SYNTH_HIERARCHICAL ADDITIONAL_LEFS ADDITIONAL_LIBS SYNTH_DONT_USE FLOW_HOME YOSYS_VERSION

synth: $(SYNTH_NETLIST)

$(eval $(call key,synth,,,$(RTL) $(SDC_FILES),$(SYNTH_SETTINGS)))
$(SYNTH_NETLIST): $(KEYS)/synth
	mkdir -p $(BUILD)/logs $(@D)
	$(ORFS) clean_synth
	start=$$(date +%s); \
	$(ORFS) $(ORFS_WORK)/results/asap7/ldpc_slice/base/1_2_yosys.v > /dev/null || exit 1; \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
	sed 's|$(PROJECT_DIR)/||g' $(ORFS_WORK)/results/asap7/ldpc_slice/base/1_2_yosys.v > $@
	cp $(ORFS_WORK)/reports/asap7/ldpc_slice/base/synth_stat.txt $(BUILD)/synth/synth_stat.txt

# Floorplan, macros, pins, taps and grid
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
define stage
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	start=$$(date +%s); \
	$(or $(3),$(OPENROAD)) flow/$(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s at $(or $(4),$(THREADS)) threads" | tee -a $(BUILD)/logs/times.txt
endef

# The detailed router runs with jemalloc where it is installed, which took a fifth off its first
# iteration on run r08 at the same thread count. Its peak memory stays about the same (33 GB by half
# way at 14 threads, against 40 GB at the end at 7 threads with the C library's allocator).
JEMALLOC := $(wildcard /lib/x86_64-linux-gnu/libjemalloc.so.2)
ROUTE_THREADS ?= 14
OPENROAD_ROUTE = LD_PRELOAD=$(JEMALLOC) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)

floorplan: $(BUILD)/2_6_pdn.odb

$(eval $(call key,2_1_scan,$(SYNTH_NETLIST),$(KEYS)/synth,flow/scan_swap.tcl $(LOAD),OPENROAD_VERSION))
$(BUILD)/2_1_scan.odb: $(KEYS)/2_1_scan
	$(call stage,2_1_scan,scan_swap.tcl)

$(eval $(call key,2_2_floorplan,$(BUILD)/2_1_scan.odb,$(KEYS)/2_1_scan,flow/floorplan.tcl $(LOAD),OPENROAD_VERSION))
$(BUILD)/2_2_floorplan.odb: $(KEYS)/2_2_floorplan
	$(call stage,2_2_floorplan,floorplan.tcl)

$(eval $(call key,2_3_macros,$(BUILD)/2_2_floorplan.odb,$(KEYS)/2_2_floorplan,flow/macros.tcl $(LOAD),OPENROAD_VERSION))
$(BUILD)/2_3_macros.odb: $(KEYS)/2_3_macros
	$(call stage,2_3_macros,macros.tcl)

$(eval $(call key,2_4_pins,$(BUILD)/2_3_macros.odb,$(KEYS)/2_3_macros,flow/pins.tcl $(LOAD),OPENROAD_VERSION))
$(BUILD)/2_4_pins.odb: $(KEYS)/2_4_pins
	$(call stage,2_4_pins,pins.tcl)

$(eval $(call key,2_5_taps,$(BUILD)/2_4_pins.odb,$(KEYS)/2_4_pins,flow/taps.tcl $(LOAD),OPENROAD_VERSION))
$(BUILD)/2_5_taps.odb: $(KEYS)/2_5_taps
	$(call stage,2_5_taps,taps.tcl)

$(eval $(call key,2_6_pdn,$(BUILD)/2_5_taps.odb,$(KEYS)/2_5_taps,flow/pdn.tcl $(LOAD),OPENROAD_VERSION))
$(BUILD)/2_6_pdn.odb: $(KEYS)/2_6_pdn
	$(call stage,2_6_pdn,pdn.tcl)

# Placement
global-place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_2_detail_place.odb

$(eval $(call key,3_1_global_place,$(BUILD)/2_6_pdn.odb,$(KEYS)/2_6_pdn,flow/global_place.tcl flow/ties.tcl $(LOAD) $(SDC_FILES),\
	THREADS OPENROAD_VERSION))
$(BUILD)/3_1_global_place.odb: $(KEYS)/3_1_global_place
	$(call stage,3_1_global_place,global_place.tcl)

$(eval $(call key,3_2_detail_place,$(BUILD)/3_1_global_place.odb,$(KEYS)/3_1_global_place,flow/detail_place.tcl flow/layout_image.py $(LOAD) $(SDC_FILES),\
	OPENROAD_VERSION))
$(BUILD)/3_2_detail_place.odb: $(KEYS)/3_2_detail_place
	$(call stage,3_2_detail_place,detail_place.tcl)
	IMAGE_ODB=$@ IMAGE_PNG=$(BUILD)/reports/3_2_detail_place/layout.png \
	  openroad -python -exit flow/layout_image.py > $(BUILD)/logs/layout_image.log 2>&1

# Clock tree, scan chains and routing
# The chains are stitched on the built tree, so that a chain can take the flops of one leaf together.
cts: $(BUILD)/4_1_cts.odb
chains: $(BUILD)/4_2_scan_stitch.odb
repair: $(BUILD)/4_3_repair.odb
global-route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_2_detail_route.odb
eco: $(BUILD)/5_3_eco.odb
swap: $(BUILD)/5_4_swap.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

$(eval $(call key,4_1_cts,$(BUILD)/3_2_detail_place.odb,$(KEYS)/3_2_detail_place,flow/clock_tree.tcl $(LOAD) $(SDC_FILES),\
	OPENROAD_VERSION))
$(BUILD)/4_1_cts.odb: $(KEYS)/4_1_cts
	$(call stage,4_1_cts,clock_tree.tcl)

$(eval $(call key,4_2_scan_stitch,$(BUILD)/4_1_cts.odb,$(KEYS)/4_1_cts,flow/scan_stitch.tcl $(LOAD),OPENROAD_VERSION))
$(BUILD)/4_2_scan_stitch.odb: $(KEYS)/4_2_scan_stitch
	$(call stage,4_2_scan_stitch,scan_stitch.tcl)

$(eval $(call key,4_3_repair,$(BUILD)/4_2_scan_stitch.odb,$(KEYS)/4_2_scan_stitch,flow/repair.tcl $(LOAD) $(SDC_FILES),\
	OPENROAD_VERSION))
$(BUILD)/4_3_repair.odb: $(KEYS)/4_3_repair
	$(call stage,4_3_repair,repair.tcl)

$(eval $(call key,5_1_global_route,$(BUILD)/4_3_repair.odb,$(KEYS)/4_3_repair,flow/global_route.tcl $(LOAD) $(SDC_FILES),\
	OPENROAD_VERSION))
$(BUILD)/5_1_global_route.odb: $(KEYS)/5_1_global_route
	$(call stage,5_1_global_route,global_route.tcl)

$(eval $(call key,5_2_detail_route,$(BUILD)/5_1_global_route.odb,$(KEYS)/5_1_global_route,flow/detail_route.tcl $(LOAD),\
	ROUTE_THREADS OPENROAD_VERSION))
$(BUILD)/5_2_detail_route.odb: $(KEYS)/5_2_detail_route
	$(call stage,5_2_detail_route,detail_route.tcl,$(OPENROAD_ROUTE),$(ROUTE_THREADS))

# ECO=0 passes the routed database on unchanged, for a verdict on the layout as routed.
ECO ?= 1
# The repaired database is written before its changed nets are routed, so that the router can be
# run again alone.
$(eval $(call key,5_3_eco_repair,$(BUILD)/5_2_detail_route.odb,$(KEYS)/5_2_detail_route,flow/eco.tcl $(LOAD) $(SDC_FILES),\
	OPENROAD_VERSION))
$(BUILD)/5_3_eco_repair.odb: $(KEYS)/5_3_eco_repair
	$(call stage,5_3_eco,eco.tcl,$(OPENROAD_ROUTE),$(ROUTE_THREADS))

ifeq ($(ECO),1)
$(eval $(call key,5_3_eco,$(BUILD)/5_3_eco_repair.odb,$(KEYS)/5_3_eco_repair,flow/eco_route.tcl $(LOAD) $(SDC_FILES),\
	ECO OPENROAD_VERSION))
$(BUILD)/5_3_eco.odb: $(KEYS)/5_3_eco
	$(call stage,5_3_eco_route,eco_route.tcl,$(OPENROAD_ROUTE),$(ROUTE_THREADS))
else
$(eval $(call key,5_3_eco,$(BUILD)/5_2_detail_route.odb,$(KEYS)/5_2_detail_route,,ECO))
$(BUILD)/5_3_eco.odb: $(KEYS)/5_3_eco
	cp $(BUILD)/5_2_detail_route.odb $@
endif

$(eval $(call key,5_4_swap,$(BUILD)/5_3_eco.odb,$(KEYS)/5_3_eco,flow/swap.tcl $(LOAD) $(SDC_FILES),OPENROAD_VERSION))
$(BUILD)/5_4_swap.odb: $(KEYS)/5_4_swap
	$(call stage,5_4_swap,swap.tcl)

$(eval $(call key,6_final,$(BUILD)/5_4_swap.odb,$(KEYS)/5_4_swap,flow/final.tcl flow/layout_image.py $(LOAD) $(SDC_FILES),\
	OPENROAD_VERSION))
$(BUILD)/6_final.odb: $(KEYS)/6_final
	$(call stage,6_final,final.tcl)
	IMAGE_ODB=$@ IMAGE_PNG=$(BUILD)/reports/6_final/layout.png \
	  openroad -python -exit flow/layout_image.py > $(BUILD)/logs/layout_image_final.log 2>&1

# The GDS is streamed by the flow's own KLayout script, from the DEF placed where that script
# expects it, so that the layer properties find their LEF files.
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/ldpc_slice/base
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	mkdir -p $(ORFS_RESULTS) $(ORFS_WORK)/logs/asap7/ldpc_slice/base
	cp $(BUILD)/6_final.def $(ORFS_RESULTS)/6_final.def
	$(ORFS) do-gds > $(BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/logs/6_gds.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.gds $@

.PHONY: cts chains repair global-route route eco final gds

include flow/views.mk

# Sign-off
# The signoff command judges both modes at both corners, then the project's own checks run on the
# final layout. Revision B is built from revision A's final database meanwhile, and is judged, with
# its own checks, as soon as it is built, beside revision A's checks: on this machine each sign-off
# takes about two hours, most of it in two single-process items, so judging the revisions one after
# the other made the run about 1.5 hours longer. Revision B's sign-off prints to REVB_SIGNOFF_LOG,
# which is shown when it ends. The hand-off views of both are written too. Every part runs even after
# a failure, and the target fails if any did. RECORD=--record writes each run's figures to
# runs/signoff.csv.
RECORD ?=
FINAL_CHECKS ?= check-final check-vt clock-report clock-report-final scan-sim four-state-sim
REVB_LOG = $(dir $(BUILD))revb.log
REVB_SIGNOFF_LOG = $(dir $(BUILD))revb_signoff.log
REVB_VIEWS_LOG = $(dir $(BUILD))views_revb.log
REVB_SIGNOFF_JOBS ?= 8

ifeq ($(LEVEL),ldpc_slice)
signoff: $(BUILD)/6_final.gds $(BUILD)/6_final.odb $(SYNTH_NETLIST)
	status=0; rm -f $(REVB_SIGNOFF_LOG); \
	( $(MAKE) --no-print-directory revb > $(REVB_LOG) 2>&1 || { tail -20 $(REVB_LOG); exit 1; }; \
	  $(MAKE) --no-print-directory views-revb > $(REVB_VIEWS_LOG) 2>&1 & revb_views=$$!; \
	  revb_status=0; \
	  $(MAKE) --no-print-directory revb-signoff SIGNOFF_JOBS=$(REVB_SIGNOFF_JOBS) > $(REVB_SIGNOFF_LOG) 2>&1 || revb_status=1; \
	  wait $$revb_views || { tail -20 $(REVB_VIEWS_LOG); revb_status=1; }; \
	  exit $$revb_status ) & revb=$$!; \
	signoff run signoff/ldpc_slice.toml -j $(SIGNOFF_JOBS) $(RECORD) || status=1; \
	for check in $(FINAL_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory views || status=1; \
	wait $$revb || status=1; \
	echo "revision B sign-off and checks ($(REVB_SIGNOFF_LOG)):"; \
	cat $(REVB_SIGNOFF_LOG) 2>/dev/null || { echo "no revision B sign-off log"; status=1; }; \
	exit $$status
else
# The derivative has no revision B yet and no hand-off views.
signoff: $(BUILD)/6_final.gds $(BUILD)/6_final.odb $(SYNTH_NETLIST)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(RECORD) || status=1; \
	for check in $(FINAL_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
endif

# Two-port derivative
# The sign-off of both levels in one make would run past a working day, and their routes do not fit in
# memory side by side, so the derivative has targets of its own.
signoff-2port function-2port early-2port place-2port check-floorplan-2port:
	$(MAKE) --no-print-directory LEVEL=ldpc_slice_2port $(patsubst %-2port,%,$@)

.PHONY: signoff-2port function-2port early-2port place-2port check-floorplan-2port

check-final: $(BUILD)/6_final.odb
	CHECK_FINAL=1 $(MAKE) --no-print-directory check-floorplan PLACED_ODB=$<

# SLVT share, clock skew and latency, and the chip-side feed points of the grid
CTS_ODB ?= $(BUILD)/4_1_cts.odb
FINAL_ODB ?= $(BUILD)/6_final.odb
OPENROAD_CHECK = openroad -no_init -no_splash -exit

check-vt: $(FINAL_ODB)
	CHECK_ODB=$< $(OPENROAD_CHECK) scripts/check_vt.tcl 2>&1 \
	  | grep -v '^\[INFO\|^OpenROAD\|^Features\|license'; exit $${PIPESTATUS[0]}

clock-report: $(CTS_ODB)
	CHECK_ODB=$< $(OPENROAD_CHECK) scripts/clock_report.tcl 2>&1 \
	  | grep -v '^\[INFO\|^OpenROAD\|^Features\|license'; exit $${PIPESTATUS[0]}

# The same report on the final layout with its extracted parasitics
clock-report-final: $(FINAL_ODB)
	mkdir -p $(BUILD)/reports/6_final
	CHECK_ODB=$< CHECK_SPEF=$(BUILD)/6_final.spef $(OPENROAD_CHECK) scripts/clock_report.tcl 2>&1 \
	  | grep -v '^\[INFO\|^OpenROAD\|^Features\|license' | tee $(BUILD)/reports/6_final/clock_report.txt; exit $${PIPESTATUS[0]}

test-check-vt: $(FINAL_ODB)
	tests/check_vt.sh $< $(BUILD)/tests/check_vt

test-clock-report: $(CTS_ODB)
	tests/clock_report.sh $< $(BUILD)/tests/clock_report

PLACED_ODB ?= $(BUILD)/3_2_detail_place.odb

# Static drop of a placed database with every net at IR_ACTIVITY, fed at the level's feed points. The
# figure only means something against another database analysed alike.
IR_ACTIVITY ?= 0.5
ir-estimate: $(PLACED_ODB)
	IR_ODB=$< IR_FEED=signoff/$(LEVEL).feed.toml IR_ACTIVITY=$(IR_ACTIVITY) $(OPENROAD_CHECK) -threads $(THREADS) \
	  scripts/ir_estimate.tcl 2>&1 | grep -v '^\[INFO\|^OpenROAD\|^Features\|license'; exit $${PIPESTATUS[0]}

# Revision B's payload pins spread over the south edge's east half, routed globally with the tree built
south-pin-trial: $(BUILD)/4_3_repair.odb
	mkdir -p $(BUILD)/reports
	TRIAL_ODB=$< TRIAL_REPORT=$(BUILD)/reports/south_pin_trial.txt $(OPENROAD_CHECK) -threads $(THREADS) \
	  scripts/south_pin_trial.tcl > $(BUILD)/logs/south_pin_trial.log 2>&1 || { tail -20 $(BUILD)/logs/south_pin_trial.log; exit 1; }
	cat $(BUILD)/reports/south_pin_trial.txt

power-feed: $(BUILD)/2_6_pdn.odb scripts/power_feed.tcl
	FEED_ODB=$< FEED_OUT=signoff/$(LEVEL).feed.toml $(OPENROAD_CHECK) scripts/power_feed.tcl

.PHONY: check-vt clock-report clock-report-final test-check-vt test-clock-report power-feed ir-estimate south-pin-trial

.PHONY: signoff check-final

# Floorplan and scan targets, constraints and taps
# Both read the detailed placement by default (PLACED_ODB, set above); CI points them at the global
# placement.

check-floorplan: $(PLACED_ODB)
	CHECK_ODB=$< CHECK_SCAN_ODB=$(BUILD)/2_1_scan.odb CHECK_LIMITS=signoff/$(LEVEL).limits.toml openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 \
	  | grep -v '^\[INFO\|^OpenROAD\|^Features\|license'; exit $${PIPESTATUS[0]}

test-check-floorplan: $(PLACED_ODB)
	CHECK_LIMITS=signoff/$(LEVEL).limits.toml tests/check_floorplan.sh $< $(BUILD)/2_1_scan.odb $(BUILD)/tests/check_floorplan

early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early$(LEVEL_TAG)

flow-ci: $(BUILD)/3_1_global_place.odb
	$(MAKE) check-floorplan early PLACED_ODB=$<

# Cells by unit at PORTS = 1 and 2
CELLS := $(BUILD)/cells

cells: $(CELLS)/cells.txt

$(eval $(call key,cells,,,$(RTL) flow/cell_count.tcl flow/cell_table.py,YOSYS_VERSION))
$(CELLS)/ports%.stat.json: $(KEYS)/cells
	mkdir -p $(CELLS)
	COUNT_PORTS=$* COUNT_OUT=$(CELLS)/ports$* yosys -c flow/cell_count.tcl > $(CELLS)/ports$*.log 2>&1 || { tail -20 $(CELLS)/ports$*.log; exit 1; }

$(CELLS)/cells.txt: $(CELLS)/ports1.stat.json $(CELLS)/ports2.stat.json
	$(PYTHON) flow/cell_table.py $(CELLS)/ports1 $(CELLS)/ports2 | tee $@

# Model checks and vectors
model-check:
	for check in cycles degrees encoder frame_end; do $(PYTHON) -B model/check_$$check.py || exit 1; done

cases-check:
	$(PYTHON) -B model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# Bench and mutants on the RTL
SIGNOFF_JOBS ?= 8

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function$(LEVEL_TAG)

# Snapshot capture held across a decoder reset, at one and two ports. The bench looks inside the
# design, so it runs beside the sign-off bench and not in it.
SNAPSHOT_RESET_WORK ?= build/snapshot_reset

snapshot-reset-sim:
	tb/snapshot_reset.sh $(SNAPSHOT_RESET_WORK)

# Continuous integration: the flow stops at global placement
# The testbench runs beside synthesis and placement, and the three checks of the placed database run
# side by side. The derivative's testbench runs beside them too, and its synthesized netlist is held
# to its constraints. Each step writes its own log, which is shown when the step ends, with its time.
CI_LOGS := build/ci
ci_step = ( start=$$(date +%s); $(MAKE) --no-print-directory $(2) > $(CI_LOGS)/$(1).log 2>&1; code=$$?; \
	cat $(CI_LOGS)/$(1).log; echo "ci step $(1): exit $$code after $$(( $$(date +%s) - start )) s"; exit $$code )
CI_PLACED := PLACED_ODB=$(BUILD)/3_1_global_place.odb
CI_2PORT_NETLIST := PLACED_ODB=build/flow_2port/synth/ldpc_slice.v

ci: model-check cases-check
	mkdir -p $(CI_LOGS)
	status=0; \
	$(call ci_step,function,function SIGNOFF_JOBS=4) & bench=$$!; \
	$(call ci_step,snapshot-reset-sim,snapshot-reset-sim) & snapshot=$$!; \
	( code=0; \
	  $(call ci_step,function-2port,function-2port SIGNOFF_JOBS=4) || code=1; \
	  $(call ci_step,early-2port,early-2port $(CI_2PORT_NETLIST) THREADS=2) || code=1; \
	  exit $$code ) & derivative=$$!; \
	$(call ci_step,place,$(BUILD)/3_1_global_place.odb) || status=1; \
	if [ $$status -eq 0 ]; then \
	  $(call ci_step,early,early $(CI_PLACED)) & early=$$!; \
	  $(call ci_step,check-floorplan,check-floorplan $(CI_PLACED)) & floorplan=$$!; \
	  $(call ci_step,test-check-floorplan,test-check-floorplan $(CI_PLACED)) || status=1; \
	  wait $$early || status=1; \
	  wait $$floorplan || status=1; \
	fi; \
	wait $$bench || status=1; \
	wait $$snapshot || status=1; \
	wait $$derivative || status=1; \
	exit $$status

# Proofs behind the mutants that the bench cannot catch (about 27 minutes, outside CI)
mutant-proofs:
	tb/mutant_proofs.sh build/mutant_proofs

.PHONY: model-check cases-check function snapshot-reset-sim ci mutant-proofs

# Scan shift and four-state simulations of a netlist
NETLIST     ?= $(BUILD)/6_final.v
SCAN_CHAINS ?= $(BUILD)/reports/4_2_scan_stitch/chains.txt

scan-sim:
	$(PYTHON) -B scripts/scan_shift.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) --work build/dft$(LEVEL_TAG)/scan_shift

four-state-sim:
	$(PYTHON) -B scripts/four_state.py --netlist $(NETLIST) --work build/dft$(LEVEL_TAG)/four_state

# Planted faults: each bad copy must fail its simulation
test-scan-sim:
	$(PYTHON) -B tests/scan_faults.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) --work build/dft/scan_faults; \
	scan=$$?; \
	$(PYTHON) -B tests/four_state_faults.py --netlist $(NETLIST) --work build/dft/four_state_faults && [ $$scan -eq 0 ]

.PHONY: scan-sim four-state-sim test-scan-sim

include eco/revb.mk
