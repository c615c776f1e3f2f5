# Coucal-VENC build

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/venc.toml

.PHONY: all cases model-test signoff-ci signoff early check ci clean

all: place

# Reference model and test cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/model

include tests/bench.mk
include flow/flow.mk
include scripts/checks.mk

# Sign-off on sources (lock, design, bench, mutants)
signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants

# Sign-off: build every stage to GDS and the hand-off views, then run the command and the project's own checks
# Release 1.0's database comes first, then the strap track ECO on a copy of it, with its own views,
# sign-off configuration and checks. Every step runs even after a failure, so one run shows every
# miss, and the target fails at the end.
SIGNOFF_OUT ?= build/signoff/venc
SIGNOFF_LOGS := build/signoff-logs
STRAP_CONFIG := signoff/venc_straps.toml
STRAP_SIGNOFF_OUT := build/signoff/venc-straps

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) flow-gds
	@failed=""; \
	run() { name=$$1; shift; echo "=== $$name"; \
	        if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then echo "PASS $$name"; \
	        else echo "FAIL $$name (see $(SIGNOFF_LOGS)/$$name.log)"; failed="$$failed $$name"; fi; \
	        tail -n 3 $(SIGNOFF_LOGS)/$$name.log; }; \
	run handoff $(MAKE) handoff; \
	run signoff signoff run $(CONFIG) --out $(SIGNOFF_OUT); \
	run scan-shift $(MAKE) scan-shift; \
	run four-state $(MAKE) four-state; \
	run gds-layers $(MAKE) gds-layers; \
	run final-floorplan $(MAKE) check-final; \
	run cell-count $(MAKE) cell-count; \
	run clock-tree $(MAKE) clock-tree; \
	run scan-enable $(MAKE) scan-enable; \
	run handoff-timing $(MAKE) check-handoff; \
	run handoff-timing-fault $(MAKE) check-handoff-fault; \
	run read-back $(MAKE) check-readback; \
	run strap-tracks-base $(MAKE) strap-tracks-base; \
	run eco-straps $(MAKE) eco-straps; \
	run handoff-straps $(MAKE) handoff FLOW_VARIANT=straps; \
	run signoff-straps signoff run $(STRAP_CONFIG) --out $(STRAP_SIGNOFF_OUT); \
	run strap-tracks-straps $(MAKE) strap-tracks FLOW_VARIANT=straps; \
	run scan-shift-straps $(MAKE) scan-shift FLOW_VARIANT=straps; \
	run gds-layers-straps $(MAKE) gds-layers FLOW_VARIANT=straps; \
	run final-floorplan-straps $(MAKE) check-final FLOW_VARIANT=straps; \
	run cell-count-straps $(MAKE) cell-count FLOW_VARIANT=straps; \
	run clock-tree-straps $(MAKE) clock-tree FLOW_VARIANT=straps; \
	run scan-enable-straps $(MAKE) scan-enable FLOW_VARIANT=straps; \
	run handoff-timing-straps $(MAKE) check-handoff FLOW_VARIANT=straps SIGNOFF_OUT=$(STRAP_SIGNOFF_OUT); \
	run handoff-timing-fault-straps $(MAKE) check-handoff-fault FLOW_VARIANT=straps SIGNOFF_OUT=$(STRAP_SIGNOFF_OUT); \
	run read-back-straps $(MAKE) check-readback FLOW_VARIANT=straps; \
	if [ -n "$$failed" ]; then echo "SIGNOFF TARGET: misses:$$failed"; exit 1; fi; \
	echo "SIGNOFF TARGET: every step passed"

clean:
	rm -rf build/*
