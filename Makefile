# ----------------------------------------------------------------------
# Makefile    PRAX build, test and sign-off targets
# ----------------------------------------------------------------------

SHELL      := /bin/bash
SIGNOFF    ?= signoff
CONFIG     := signoff/prax.toml
PYTHON     ?= python3

# The GDS check imports KLayout's module klayout.db, so it runs under
# ORFS's own interpreter where one is set
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: all test mutants coverage early model cases check-floorplan ci signoff clean

all: test

# ----------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------

test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/test

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

cases:
	$(PYTHON) tests/cases/gen_cases.py

model:
	bash model/murphi/run_models.sh

.PHONY: four-state
four-state:
	bash tests/four_state/run.sh

# ----------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------

-include flow/flow.mk

.PHONY: scan-shift
scan-shift: place-global
	SCAN_DB=$(FLOW_RESULTS)/3_3_place_gp.odb bash scripts/scan_shift.sh

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# A whole run writes its figures to runs/signoff.csv
SIGNOFF_RECORD ?= --record

SIGNOFF_OUT    := build/signoff/prax
SIGNOFF_VT_OUT := build/signoff/prax_vt
VERDICTS       := build/signoff/verdicts.txt

# Three lanes run side by side, each step in a lane after the one before
# it: the block's sign-off, the project's own checks on the final
# database, and the Vt ECO with its sign-off. Each sign-off run takes 7
# of the 15 cores, since neither keeps more busy for long.
SIGNOFF_LANE_1 := signoff-run
SIGNOFF_LANE_2 := four-state scan-shift-final clock-report clock-report-bad check-floorplan-final
SIGNOFF_LANE_3 := signoff-vt vt-mix vt-mix-bad
SIGNOFF_STEPS  := $(SIGNOFF_LANE_1) $(SIGNOFF_LANE_2) $(SIGNOFF_LANE_3)
SIGNOFF_CORES  ?= 7

.PHONY: signoff signoff-run signoff-vt scan-shift-final clock-report clock-report-bad check-floorplan-final

# Every step runs even when one before it fails. Each lane writes its own
# log, and the verdicts, in the order of the steps, end the output.
signoff: gds
	@mkdir -p $(dir $(VERDICTS))
	@rm -f $(VERDICTS) $(dir $(VERDICTS))lane_*
	@for lane in 1 2 3; do \
	    case $$lane in 1) steps="$(SIGNOFF_LANE_1)";; 2) steps="$(SIGNOFF_LANE_2)";; 3) steps="$(SIGNOFF_LANE_3)";; esac; \
	    ( for step in $$steps; do \
	        if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; fi; \
	        printf '%-6s %s\n' $$verdict $$step >> $(dir $(VERDICTS))lane_$$lane.txt; \
	      done ) > $(dir $(VERDICTS))lane_$$lane.log 2>&1 & \
	done; wait
	@for step in $(SIGNOFF_STEPS); do \
	    grep -h " $$step$$" $(dir $(VERDICTS))lane_*.txt || printf '%-6s %s\n' FAIL $$step; \
	done > $(VERDICTS)
	@echo; echo "Verdicts (logs in $(dir $(VERDICTS))lane_*.log)"; cat $(VERDICTS)
	@! grep -q '^FAIL' $(VERDICTS)

signoff-run: gds
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)

# The ECO's own configuration, with its start where make took it from
signoff-vt: vt-gds
	$(SIGNOFF) run signoff/prax_vt.toml -D start=$(patsubst $(CURDIR)/%,%,$(abspath $(VT_START))) \
	    -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_VT_OUT)

scan-shift-final: final
	SCAN_DB=$(FLOW_RESULTS)/6_final.odb bash scripts/scan_shift.sh

clock-report: final
	bash scripts/clock_report.sh $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef

# The same report must refuse a copy with one SRAM clocked late
clock-report-bad: cts
	bash scripts/clock_report.sh --bad $(FLOW_RESULTS)/4_cts.odb

check-floorplan-final: final
	FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_DB=$(FLOW_RESULTS)/6_final.odb \
	    FLOW_CONFIG=flow/config.mk $(OPENROAD_BATCH) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

CI_FLOW     := place-global early reset-hold reset-hold-bad check-floorplan check-floorplan-bad
CI_FUNCTION := test mutants coverage four-state

.PHONY: ci-function

# The function checks need nothing from the flow and run beside it, and
# the checks on the placed database run together. Each target's output
# is printed whole when it ends.
ci:
	$(MAKE) --no-print-directory --jobs=4 --output-sync=target $(CI_FLOW) ci-function

# One after another at low priority, so that the flow, which sets the
# time, keeps its core while the mutant check fills the others
ci-function:
	nice $(MAKE) --no-print-directory --eval=.NOTPARALLEL: $(CI_FUNCTION)

clean:
	rm -rf build/signoff build/flow
