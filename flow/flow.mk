# Coucal-VENC physical flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_WORK := $(CURDIR)/build/flow
FLOW_PLATFORM := $(CURDIR)/build/platform/asap7_m7
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7_m7/venc/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7_m7/venc/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS with "=", so the list goes on the command line. DFFHQx4 is barred
# because it has no scan equivalent, and SDF* is allowed so that repair can size the scan flops.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: platform synth floorplan place cts grt route final gds flow-gds eco eco-straps check-final handoff views release-manifest check-handoff check-handoff-fault clock-tree scan-enable check-readback flow-counts flow-picture flow-route-picture flow-layout-picture flow-strap-picture flow-ci check-floorplan check-floorplan-fault

# Build the seven-metal platform
platform: $(FLOW_PLATFORM)/config.mk

$(FLOW_PLATFORM)/config.mk: scripts/make_platform.tcl
	tclsh scripts/make_platform.tcl $(FLOW_HOME)/platforms/asap7 $(FLOW_PLATFORM)

# Run a stage of the flow
synth floorplan place: platform
	$(ORFS) $@

# Run a later stage from the results of the one before
# A checkout leaves the hooks newer than the results, and ORFS would then rebuild from the floorplan,
# so these targets call its do- steps, which read only the previous stage's database.
cts: platform
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

# The flow's repair at global route times the functional mode only, and the tree's clock pin slew was
# last estimated on placement wires, so each mode gets a repair session on the global routes.
grt: platform
	$(ORFS) do-5_1_grt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_1_1_shift_repair \
		VENC_REPAIR_MODE=shift
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_1_2_func_repair \
		VENC_REPAIR_MODE=func

route: platform
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: platform
	$(ORFS) do-finish

gds: platform
	$(ORFS) do-gds

# Build every stage in order, from synthesis to GDS
flow-gds:
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) grt
	$(MAKE) route
	$(MAKE) eco
	$(MAKE) final
	$(MAKE) gds

# Repair the last timing misses on the routed and filled database
# The ECO reads the routing stage's last database and writes the one that the final stage reads, so
# it can run again on the same routing. Its repair with a new route runs only with VENC_ECO_REROUTE=1.
# The swaps go into the routed database in a session of their own, since extraction in the timing
# session drops the router's patches from every wire.
eco: platform
	rm -f $(FLOW_RESULTS)/5_4_eco_swaps.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(if $(filter 1,$(VENC_ECO_REROUTE)),,$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_apply)

# Strap track ECO: keep the top's M7 strap tracks clear, metal only, on the final database of the
# base variant, which it reads and never writes
# Each round routes in a session of its own, since a second detailed route in one session stops
# with DRT-0053, and its result is checked in another before the next round.
STRAP_VARIANT := straps
STRAP_RESULTS := $(FLOW_WORK)/results/asap7_m7/venc/$(STRAP_VARIANT)
BASE_RESULTS := $(FLOW_WORK)/results/asap7_m7/venc/base
STRAP_TRACK_UM := 1.2
STRAP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(STRAP_VARIANT) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

eco-straps: platform
	rm -rf $(STRAP_RESULTS)
	mkdir -p $(STRAP_RESULTS)
	cp $(BASE_RESULTS)/6_final.sdc $(STRAP_RESULTS)/5_route.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(STRAP_RESULTS)/6_1_fill.sdc
	$(STRAP_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/strap_check.tcl RUN_LOG_NAME_STEM=6_0_strap_check_0 \
		VENC_ECO_ROUND=0 VENC_ECO_START=$(BASE_RESULTS)/6_final.odb
	start=$(BASE_RESULTS)/6_final.odb; \
	for round in 1 2 3 4 5; do \
		$(STRAP_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/strap_tracks.tcl RUN_LOG_NAME_STEM=6_0_strap_eco_$$round \
			VENC_ECO_START=$$start VENC_ECO_ROUND=$$round VENC_STRAP_TRACK_UM=$(STRAP_TRACK_UM) || exit 1; \
		$(STRAP_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/strap_check.tcl RUN_LOG_NAME_STEM=6_0_strap_check_$$round \
			VENC_ECO_ROUND=$$round || exit 1; \
		[ -f $(STRAP_RESULTS)/6_1_fill.odb ] && break; \
		start=$(STRAP_RESULTS)/6_0_strap_eco_$$round.odb; \
	done; \
	[ -f $(STRAP_RESULTS)/6_1_fill.odb ] || { echo "strap ECO: markers left after five rounds"; exit 1; }
	$(STRAP_ORFS) do-6_final.sdc do-6_report
	$(STRAP_ORFS) do-gds

# Hand-off views for integration: GDS, abstract, netlist, parasitics, timing views, constraints and
# the technology script
FLOW_HANDOFF := $(FLOW_WORK)/handoff/$(FLOW_VARIANT)
CHECK_SUFFIX := $(if $(filter base,$(FLOW_VARIANT)),,_$(FLOW_VARIANT))
HANDOFF_ENV = PLATFORM_DIR=$(FLOW_PLATFORM) VENC_RESULTS=$(FLOW_RESULTS) VENC_HANDOFF=$(FLOW_HANDOFF) \
	RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	VENC_STRAP_TRACK_UM=$(if $(filter $(STRAP_VARIANT),$(FLOW_VARIANT)),$(STRAP_TRACK_UM))

# The parasitics are extracted with the kit's rules, as sign-off extracts them. The constraints are
# written for all corners together and for each corner alone, four sessions at a time.
handoff:
	mkdir -p $(FLOW_HANDOFF)
	$(HANDOFF_ENV) VENC_STEP=views openroad -threads 4 -exit -no_init scripts/handoff.tcl
	for corner in SS TT FF; do \
		$(HANDOFF_ENV) VENC_STEP=timing VENC_CORNER=$$corner VENC_SDC=$(CURDIR)/constraints/venc_func.sdc \
			openroad -threads 4 -exit -no_init scripts/handoff.tcl || exit 1; \
	done
	for mode in func shift; do \
		for corner in "" SS TT FF; do \
			$(HANDOFF_ENV) VENC_STEP=constraints VENC_CORNER=$$corner VENC_SDC=$(CURDIR)/constraints/venc_$$mode.sdc \
				openroad -threads 2 -exit -no_init scripts/handoff.tcl > $(FLOW_HANDOFF)/constraints_$$mode$$corner.log 2>&1 & \
		done; \
		failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
		tail -n 2 $(FLOW_HANDOFF)/constraints_$$mode*.log; \
		[ $$failed -eq 0 ] || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_HANDOFF)/venc.gds
	cp scripts/make_platform.tcl $(FLOW_HANDOFF)/
	ls -l $(FLOW_HANDOFF)

# Copy the text views of the hand-off into views/, for a commit after a run that changed them
# Sign-off compares the committed copies with the ones that make handoff has just written.
HANDOFF_TEXT_VIEWS = venc.lef venc_outline.def venc_SS.lib venc_TT.lib venc_FF.lib \
	venc_func.sdc venc_func_SS.sdc venc_func_TT.sdc venc_func_FF.sdc \
	venc_shift.sdc venc_shift_SS.sdc venc_shift_TT.sdc venc_shift_FF.sdc

VIEWS_DIR = views$(if $(filter base,$(FLOW_VARIANT)),,/$(FLOW_VARIANT))

views:
	mkdir -p $(VIEWS_DIR)
	cd $(FLOW_HANDOFF) && cp $(HANDOFF_TEXT_VIEWS) $(CURDIR)/$(VIEWS_DIR)/

# List the size, checksum and GDS layers of every hand-off view for the release record
RELEASE_MANIFEST ?= runs/release_manifest.rst
RELEASE_TITLE ?= Release manifest
RELEASE_COMMIT ?= $(shell git rev-parse --short HEAD)

release-manifest:
	$(or $(PYTHON_EXE),python3) scripts/release_manifest.py $(FLOW_HANDOFF) $(RELEASE_MANIFEST) \
		--commit $(RELEASE_COMMIT) --title "$(RELEASE_TITLE)" --layers $(FLOW_PLATFORM)/KLayout/asap7.lyp

# Time the hand-off netlist, parasitics and constraints in plain OpenSTA against sign-off's figures
check-handoff:
	VENC_HANDOFF=$(FLOW_HANDOFF) PLATFORM_DIR=$(FLOW_PLATFORM) SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json \
		HANDOFF_WORK=$(FLOW_WORK)/checks/handoff$(CHECK_SUFFIX) bash tests/handoff/run.sh

# The same comparison with one delay changed, where it must fail
check-handoff-fault:
	VENC_HANDOFF=$(FLOW_HANDOFF) PLATFORM_DIR=$(FLOW_PLATFORM) SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json \
		HANDOFF_WORK=$(FLOW_WORK)/checks/handoff_fault$(CHECK_SUFFIX) bash tests/handoff/fault.sh

# Clock insertion delay, global skew and tree size at SS and TT, on the hand-off parasitics
clock-tree:
	PLATFORM_DIR=$(FLOW_PLATFORM) ODB_FILE=$(FLOW_RESULTS)/6_final.odb VENC_SPEF=$(FLOW_HANDOFF)/venc.spef \
		VENC_CLOCK_OUT=$(FLOW_WORK)/clock_tree$(CHECK_SUFFIX) bash tests/clock_tree/run.sh

# Timing of scan_en at every SE pin after a capture, at SS and FF, on the hand-off parasitics
scan-enable:
	@failed=0; for corner in SS FF; do \
		echo "scan enable timing at $$corner"; \
		ODB_FILE=$(FLOW_RESULTS)/6_final.odb PLATFORM_DIR=$(FLOW_PLATFORM) PARASITICS=spef \
			SPEF_FILE=$(FLOW_HANDOFF)/venc.spef CORNER=$$corner SCAN_ENABLE_OUT=$(FLOW_WORK)/scan_enable$(CHECK_SUFFIX) \
			openroad -threads 4 -exit -no_init scripts/scan_enable_timing.tcl || failed=1; \
	done; exit $$failed

# Read the hand-off views back in a top-level session, on the grid and off it
# Each corner's timing view is compared with the flat netlist timed at that corner.
check-readback:
	PLATFORM_DIR=$(FLOW_PLATFORM) VENC_VIEWS=$(FLOW_HANDOFF) READBACK_WORK=$(FLOW_WORK)/integration$(CHECK_SUFFIX) \
		bash tests/integration/run.sh

# Count cells at both lane counts
flow-counts: platform
	$(ORFS) synth
	$(ORFS) FLOW_VARIANT=lanes2 LANES=2 synth
	@for variant in base lanes2; do \
		echo "$$variant: $$(grep -E 'cells$$|Chip area' $(FLOW_WORK)/reports/asap7_m7/venc/$$variant/synth_stat.txt | tr -s ' ' | tr '\n' ' ')"; \
	done

# Draw the placed design
flow-picture: place
	VENC_DB=$(FLOW_RESULTS)/3_place.odb VENC_PICTURE=$(FLOW_WORK)/venc_placed.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# Draw the routed design
flow-route-picture:
	VENC_DB=$(FLOW_RESULTS)/6_final.odb VENC_PICTURE=$(FLOW_WORK)/venc_routed.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/route_picture.tcl

# Draw the routed design with its macros, notch and pin edges labelled
flow-layout-picture:
	VENC_DB=$(FLOW_RESULTS)/6_final.odb VENC_PICTURE=$(FLOW_WORK)/venc_layout.png \
		QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -exit flow/layout_picture.tcl

# Draw M7 over three strap pairs in release 1.0 and after the strap track ECO, side by side
STRAP_PICTURE_AREA := 176 50 212 74

flow-strap-picture:
	for variant in base $(STRAP_VARIANT); do \
		VENC_DB=$(FLOW_WORK)/results/asap7_m7/venc/$$variant/6_final.odb VENC_AREA="$(STRAP_PICTURE_AREA)" \
			VENC_PICTURE=$(FLOW_WORK)/strap_tracks_$$variant.png \
			QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -exit flow/strap_picture.tcl || exit 1; \
	done
	convert $(FLOW_WORK)/strap_tracks_base.png $(FLOW_WORK)/strap_tracks_$(STRAP_VARIANT).png +append \
		$(FLOW_WORK)/strap_tracks.png

# Run the flow through global placement in a variant of its own for CI, then the checks
# Global placement there is not timing driven, which saves about seven minutes, and setup is not
# repaired after detailed placement, which saves about four. Neither changes a check. The verdict is
# also read from the log, so that a check script that stops early can never pass.
FLOW_CI = $(ORFS) FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 VENC_PLACE_REPAIR=0
FLOW_CI_LOGS := $(FLOW_WORK)/logs/asap7_m7/venc/ci

FLOW_CI_RESULTS := $(FLOW_WORK)/results/asap7_m7/venc/ci

flow-ci: platform
	$(FLOW_CI) synth
	$(FLOW_CI) floorplan
	$(FLOW_CI) 3_3_place_gp
	rm -f $(FLOW_CI_LOGS)/ci_check.log
	$(FLOW_CI) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check \
		VENC_CI_DB=3_3_place_gp.odb
	grep -q '^venc ci: PASS' $(FLOW_CI_LOGS)/ci_check.log
	$(FLOW_CI) place

# Floorplan and scan targets on the legal placement of the CI variant, and the check seen failing
check-floorplan:
	ODB_FILE=$(FLOW_CI_RESULTS)/3_place.odb PLATFORM_DIR=$(FLOW_PLATFORM) SCAN_STITCHED=1 \
		openroad -exit -no_init scripts/check_floorplan.tcl

# The same targets on the final database, with the routed layers
check-final:
	ODB_FILE=$(FLOW_RESULTS)/6_final.odb PLATFORM_DIR=$(FLOW_PLATFORM) SCAN_STITCHED=1 \
		openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-fault:
	ODB_FILE=$(FLOW_CI_RESULTS)/3_place.odb PLATFORM_DIR=$(FLOW_PLATFORM) \
		BAD_ODB_FILE=$(FLOW_WORK)/bad/bad_floorplan.odb bash tests/floorplan/run.sh
