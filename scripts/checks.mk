# Project checks beyond sign-off

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/asap7_m7/venc/$(or $(FLOW_VARIANT),base)
CHECKS_DB ?= $(CHECKS_RESULTS)/6_final.odb
CHECKS_GDS ?= $(CHECKS_RESULTS)/6_final.gds
CHECKS_SELFTEST_DB ?= $(CHECKS_RESULTS)/3_place.odb
CHECKS_PYTHON ?= python3
CHECKS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: scan-shift four-state gds-layers checks-selftest

# Shift patterns through every chain of the netlist
scan-shift:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/scan_shift.py $(CHECKS_DB) --work build/checks/scan

# No unknown control output after reset
four-state:
	cd $(CHECKS_ROOT) && bash scripts/four_state.sh

# Nothing above M7 in the GDS
gds-layers:
	cd $(CHECKS_ROOT) && $(CHECKS_KLAYOUT_PYTHON) scripts/check_gds_layers.py $(CHECKS_GDS)

# Each check seen failing on a bad input
checks-selftest:
	@cd $(CHECKS_ROOT) && failed=0 && \
	CHECKS_DB=$(CHECKS_SELFTEST_DB) bash tests/scan/run.sh || failed=1; \
	bash tests/four_state/run.sh || failed=1; \
	PYTHON_EXE=$(CHECKS_KLAYOUT_PYTHON) bash tests/gds/run.sh || failed=1; \
	exit $$failed
