# Project checks beyond sign-off

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/asap7_m7/venc/$(or $(FLOW_VARIANT),base)
CHECKS_DB ?= $(CHECKS_RESULTS)/6_final.odb
CHECKS_GDS ?= $(CHECKS_RESULTS)/6_final.gds
CHECKS_SELFTEST_DB ?= $(CHECKS_RESULTS)/3_place.odb
CHECKS_PYTHON ?= python3
CHECKS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

CHECKS_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
CHECKS_ABSTRACT ?= $(CHECKS_ROOT)/build/flow/handoff/$(or $(FLOW_VARIANT),base)/venc.lef
CHECKS_BASE_RESULTS := $(CHECKS_ROOT)/build/flow/results/asap7_m7/venc/base
CHECKS_PLATFORM ?= $(CHECKS_ROOT)/build/platform/asap7_m7

.PHONY: scan-shift four-state gds-layers cell-count strap-tracks strap-tracks-base checks-selftest

# Shift patterns through every chain of the netlist
scan-shift:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/scan_shift.py $(CHECKS_DB) --work build/checks/scan$(if $(filter-out base,$(or $(FLOW_VARIANT),base)),_$(FLOW_VARIANT))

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

# Top strap tracks on M7 free of signal shapes, in the final layout and the abstract
strap-tracks:
	cd $(CHECKS_ROOT) && openroad -python -exit -no_init -threads 1 scripts/check_strap_tracks.py \
		--odb $(CHECKS_DB) --abstract $(CHECKS_ABSTRACT)

# The same check on release 1.0's layout and abstract, which leave signal wires in the strap tracks
# and obstruct all of M7, so that it must fail there
strap-tracks-base:
	@cd $(CHECKS_ROOT) && mkdir -p build/checks/strap_tracks && \
	openroad -python -exit -no_init -threads 1 scripts/check_strap_tracks.py \
		--odb $(CHECKS_BASE_RESULTS)/6_final.odb --abstract build/flow/handoff/base/venc.lef \
		> build/checks/strap_tracks/base.log 2>&1; status=$$?; \
	grep "^strap tracks" build/checks/strap_tracks/base.log; \
	if [ $$status -ne 1 ] || ! grep -q "^strap tracks: FAIL$$" build/checks/strap_tracks/base.log || \
		! grep -q "in a strap's keep-out" build/checks/strap_tracks/base.log || \
		! grep -q "obstructions cover" build/checks/strap_tracks/base.log; then \
		echo "FAIL the strap track check did not fail on release 1.0's layout and abstract"; exit 1; fi; \
	echo "PASS the strap track check fails on release 1.0's layout and abstract"

# Each check seen failing on a bad input
checks-selftest:
	@cd $(CHECKS_ROOT) && failed=0 && \
	CHECKS_DB=$(CHECKS_SELFTEST_DB) bash tests/scan/run.sh || failed=1; \
	bash tests/four_state/run.sh || failed=1; \
	PYTHON_EXE=$(CHECKS_KLAYOUT_PYTHON) bash tests/gds/run.sh || failed=1; \
	PLATFORM_DIR=$(CHECKS_PLATFORM) bash tests/cell_count/run.sh || failed=1; \
	ODB_FILE=$(CHECKS_SELFTEST_DB) PLATFORM_DIR=$(CHECKS_PLATFORM) bash tests/scan_enable/run.sh || failed=1; \
	PLATFORM_DIR=$(CHECKS_PLATFORM) bash tests/strap_tracks/run.sh || failed=1; \
	exit $$failed
