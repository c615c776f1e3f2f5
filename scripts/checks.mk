# Project checks beyond sign-off

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/asap7_m7/venc/$(or $(FLOW_VARIANT),base)
CHECKS_DB ?= $(CHECKS_RESULTS)/6_final.odb
CHECKS_GDS ?= $(CHECKS_RESULTS)/6_final.gds
CHECKS_SELFTEST_DB ?= $(CHECKS_RESULTS)/3_place.odb
CHECKS_PYTHON ?= python3
CHECKS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

CHECKS_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
CHECKS_PLATFORM ?= $(CHECKS_ROOT)/build/platform/asap7_m7

.PHONY: scan-shift four-state gds-layers cell-count checks-selftest

# Shift patterns through every chain of the netlist
scan-shift:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/scan_shift.py $(CHECKS_DB) --work build/checks/scan

# No unknown control output after reset
four-state:
	cd $(CHECKS_ROOT) && bash scripts/four_state.sh

# Nothing above M7 in the GDS
gds-layers:
	cd $(CHECKS_ROOT) && $(CHECKS_KLAYOUT_PYTHON) scripts/check_gds_layers.py $(CHECKS_GDS)

# Cells of the final netlist by unit and kind
cell-count:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/cell_count.py $(CHECKS_NETLIST) \
		--lef '$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef' \
		$(CHECKS_PLATFORM)/lef/fakeram_256x128.lef $(CHECKS_PLATFORM)/lef/fakeregfile_128x64.lef \
		--csv build/checks/cell_count/units.csv

# Each check seen failing on a bad input
checks-selftest:
	@cd $(CHECKS_ROOT) && failed=0 && \
	CHECKS_DB=$(CHECKS_SELFTEST_DB) bash tests/scan/run.sh || failed=1; \
	bash tests/four_state/run.sh || failed=1; \
	PYTHON_EXE=$(CHECKS_KLAYOUT_PYTHON) bash tests/gds/run.sh || failed=1; \
	PLATFORM_DIR=$(CHECKS_PLATFORM) bash tests/cell_count/run.sh || failed=1; \
	ODB_FILE=$(CHECKS_SELFTEST_DB) PLATFORM_DIR=$(CHECKS_PLATFORM) bash tests/scan_enable/run.sh || failed=1; \
	exit $$failed
