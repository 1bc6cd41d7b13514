# Revision B: the payload bus on the east half of the south edge, as an ECO on revision A's final database

REVB              ?= $(dir $(BUILD))revb
REVB_START        ?= $(BUILD)/6_final.odb
# Setup margin of the port repair (ps). The repair works on placement parasitics, which read the port
# paths up to about 10 ps better than the global route and the extracted wires did.
REVB_SETUP_MARGIN ?= 10
# REVB_ROUTE=0 passes the repaired database on with its changed nets routed globally only, for the
# checks that need no wires. The router's iterations run from 0 to REVB_DRT_END_ITER.
REVB_ROUTE         ?= 1
REVB_ROUTE_THREADS ?= 7
REVB_DRT_END_ITER  ?= 64
# Hold repair on the routed database by threshold-voltage swaps (eco/revb_hold.tcl): endpoints below
# REVB_HOLD_MARGIN (ps) are repaired where the setup slack through the swapped cell stays at
# REVB_HOLD_SETUP_MARGIN (ps) or more.
REVB_HOLD_MARGIN       ?= 3
REVB_HOLD_SETUP_MARGIN ?= 10
# Then endpoints below REVB_SETUP_SWAP_MARGIN (ps) of setup slack get faster flavors where the hold
# slack through the cell stays at REVB_HOLD_MARGIN or more.
REVB_SETUP_SWAP_MARGIN ?= 10

REVB_DIR := $(abspath $(REVB))
export REVB_SETUP_MARGIN REVB_DRT_END_ITER REVB_HOLD_MARGIN REVB_HOLD_SETUP_MARGIN REVB_SETUP_SWAP_MARGIN

.PHONY: revb revb-signoff revb-checks check-revb check-revb-sdc test-check-revb test-check-revb-sdc revb-scan-sim \
	revb-four-state-sim revb-check-vt revb-clock-report

revb: $(REVB)/6_final.gds

define revb_stage
	mkdir -p $(REVB)/logs
	start=$$(date +%s); \
	BUILD_DIR=$(REVB_DIR) REVB_START=$(abspath $(REVB_START)) $(3) eco/$(2) > $(REVB)/logs/$(1).log 2>&1 \
	  || { tail -20 $(REVB)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(REVB)/logs/times.txt
endef

$(REVB)/1_eco.odb: $(REVB_START) eco/revb_eco.tcl constraints/ldpc_slice_revb_func.sdc constraints/ldpc_slice_func.sdc \
		constraints/ldpc_slice_common.sdc
	$(call revb_stage,1_eco,revb_eco.tcl,$(OPENROAD))

# The router's elapsed time and peak memory go to logs/2_route.time.
REVB_ROUTE_TIMER = /usr/bin/time -f '%e s elapsed, peak %M kB' -o $(REVB_DIR)/logs/2_route.time
$(REVB)/2_route.odb: $(REVB)/1_eco.odb $(if $(filter 1,$(REVB_ROUTE)),eco/revb_route.tcl)
ifeq ($(REVB_ROUTE),1)
	$(call revb_stage,2_route,revb_route.tcl,$(REVB_ROUTE_TIMER) env LD_PRELOAD=$(JEMALLOC) openroad -no_init -no_splash -exit -threads $(REVB_ROUTE_THREADS))
else
	cp $< $@
endif

$(REVB)/3_hold.odb: $(REVB)/2_route.odb eco/revb_hold.tcl
	$(call revb_stage,3_hold,revb_hold.tcl,$(OPENROAD))

$(REVB)/6_final.odb: $(REVB)/3_hold.odb eco/revb_final.tcl
	$(call revb_stage,6_final,revb_final.tcl,$(OPENROAD))

# The GDS is streamed by the flow's KLayout script from a work folder of its own, as for revision A.
REVB_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(REVB_DIR)/orfs NUM_CORES=$(THREADS)
REVB_ORFS_RESULTS := $(REVB_DIR)/orfs/results/asap7/ldpc_slice/base

$(REVB)/6_final.gds: $(REVB)/6_final.odb
	mkdir -p $(REVB_ORFS_RESULTS) $(REVB_DIR)/orfs/logs/asap7/ldpc_slice/base
	cp $(REVB)/6_final.def $(REVB_ORFS_RESULTS)/6_final.def
	$(REVB_ORFS) do-gds > $(REVB)/logs/6_gds.log 2>&1 || { tail -20 $(REVB)/logs/6_gds.log; exit 1; }
	cp $(REVB_ORFS_RESULTS)/6_final.gds $@

# Sign-off: the signoff command on revision B's files, then the ECO rules, the budgets and the chains
revb-signoff: $(REVB)/6_final.gds $(REVB)/6_final.odb
	status=0; \
	signoff run signoff/ldpc_slice_revb.toml -D revb=$(REVB) -j $(SIGNOFF_JOBS) $(RECORD) --out $(REVB)/signoff || status=1; \
	$(MAKE) --no-print-directory revb-checks || status=1; \
	exit $$status

REVB_CHECKS ?= check-revb check-revb-sdc revb-clock-report revb-scan-sim revb-four-state-sim revb-check-vt

revb-checks:
	status=0; \
	for check in $(REVB_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

check-revb: $(REVB)/6_final.odb
	CHECK_ODB=$< CHECK_START_ODB=$(REVB_START) $(OPENROAD_CHECK) scripts/check_revb.tcl 2>&1 \
	  | grep -v '^\[INFO\|^OpenROAD\|^Features\|license'; exit $${PIPESTATUS[0]}

check-revb-sdc: $(REVB)/6_final.odb
	BUILD_DIR=$(REVB_DIR) CHECK_ODB=$< $(OPENROAD_CHECK) scripts/check_revb_sdc.tcl 2>&1 \
	  | grep -v '^\[INFO\|^\[WARNING STA-1212\|^OpenROAD\|^Features\|license'; exit $${PIPESTATUS[0]}

revb-clock-report: $(REVB)/6_final.odb
	mkdir -p $(REVB)/reports/6_final
	CHECK_ODB=$< CHECK_SPEF=$(REVB)/6_final.spef CHECK_SDC=$(PROJECT_DIR)/constraints/ldpc_slice_revb_func.sdc \
	  $(OPENROAD_CHECK) scripts/clock_report.tcl 2>&1 | grep -v '^\[INFO\|^OpenROAD\|^Features\|license' \
	  | tee $(REVB)/reports/6_final/clock_report.txt; exit $${PIPESTATUS[0]}

revb-scan-sim: $(REVB)/6_final.odb
	$(PYTHON) -B scripts/scan_shift.py --netlist $(REVB)/6_final.v --chains $(REVB)/reports/6_final/chains.txt \
	  --work $(REVB)/dft/scan_shift

revb-four-state-sim: $(REVB)/6_final.odb
	$(PYTHON) -B scripts/four_state.py --netlist $(REVB)/6_final.v --work $(REVB)/dft/four_state

revb-check-vt: $(REVB)/6_final.odb
	$(MAKE) --no-print-directory check-vt FINAL_ODB=$<

# Planted faults: each must fail its check
test-check-revb: $(REVB)/6_final.odb
	tests/check_revb.sh $< $(REVB_START) $(REVB)/tests/check_revb

test-check-revb-sdc: $(REVB)/6_final.odb
	BUILD_DIR=$(REVB_DIR) tests/check_revb_sdc.sh $< $(REVB)/tests/check_revb_sdc
