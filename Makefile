# Langres-LRC build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE

# Tools and kit
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3
export TMPDIR := /tmp
export KIT_COPY := build/kit
export THREADS := 8
KIT := $(FLOW_HOME)/platforms/asap7
PYTHON := python3
HASH := $(PYTHON) flow/common/input_hash.py
RUN_STAGE := bash flow/common/run_stage.sh
OPENROAD := openroad -no_init -no_splash -exit
YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)

# Sign-off configurations and the checks that CI runs on the sources
SLICE_SIGNOFF ?= signoff/lrc_slice.toml
ENGINE_SIGNOFF ?= signoff/lrc_engine.toml
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all ci kit-libs clean-slice

all: slice-place

# Unpacked cell libraries
# Yosys and ABC read plain Liberty, so the kit's compressed views are unpacked under build/.
KIT_GROUPS := AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120 SEQ:220123
KIT_LIBS := $(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT,$(foreach group,$(KIT_GROUPS),\
	$(KIT_COPY)/lib/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(vt)_$(corner)_nldm_$(word 2,$(subst :, ,$(group))).lib)))

kit-libs: $(KIT_LIBS)

$(KIT_COPY)/lib/%.lib: $(KIT)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

$(KIT_COPY)/lib/%.lib: $(KIT)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Partition flow
include flow/slice/slice.mk

# Top-level flow
-include flow/engine/engine.mk

# Continuous integration
# The top's early check reads the netlist or database that engine.mk names, and
# engine.mk may name further files that the check reads in ENGINE_EARLY_NEEDS.
ENGINE_EARLY_INPUT ?= $(ENGINE_NETLIST)
ENGINE_EARLY_NEEDS ?= $(ENGINE_VIEWS)/lrc_slice.lef $(ENGINE_SLICE_LIBS)

# Run every step, so that one failure still shows the others
CI_STEPS := ci-function slice-place ci-slice-early ci-engine-early check-floorplan check-floorplan-bad \
	check-chains check-chains-bad xcheck xcheck-bad metrics-slice kit-update kit-update-bad

ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: every step passed"

ci-function:
	$(MAKE) --no-print-directory --output-sync=target -j2 ci-function-slice ci-function-engine

.PHONY: ci-function ci-function-slice ci-function-engine ci-slice-early ci-engine-early

ci-function-slice:
	signoff run $(SLICE_SIGNOFF) --only $(FUNCTION_CHECKS)

ci-function-engine:
	signoff run $(ENGINE_SIGNOFF) --only $(FUNCTION_CHECKS)

ci-slice-early: $(SLICE)/place/lrc_slice.odb
	signoff run $(SLICE_SIGNOFF) --early $<

ci-engine-early:
	@if [ -z "$(ENGINE_EARLY_INPUT)" ]; then echo "ci: flow/engine/engine.mk names no top-level netlist or database"; exit 1; fi
	$(MAKE) --no-print-directory $(ENGINE_EARLY_INPUT) $(ENGINE_EARLY_NEEDS)
	signoff run $(ENGINE_SIGNOFF) --early $(ENGINE_EARLY_INPUT)
-include flow/common/checks.mk
-include flow/common/scan_flush.mk
-include flow/common/flat_sta.mk
-include flow/common/withdrawn.mk
include flow/eco/eco.mk
include flow/common/views.mk

# Full sign-off of both levels and their ECOs with the project's own checks
# Every level and its ECO is rebuilt from its sources to GDS first, in the order and
# lanes of flow/common/signoff.mk. The command's verdicts and figures go to
# runs/signoff.csv; each own check runs even when an earlier one fails.
SIGNOFF_OWN_CHECKS := scan-flush-slice scan-flush-engine flat-sta-slice flat-sta-engine clock-report-slice \
	clock-report-engine metrics-slice metrics-engine xcheck withdrawn-slice withdrawn-engine
SIGNOFF_OWN_ECO_CHECKS := eco-scan-flush-slice eco-scan-flush-engine eco-flat-sta-slice eco-flat-sta-engine \
	eco-clock-report-slice eco-clock-report-engine eco-metrics-slice eco-metrics-engine eco-withdrawn-slice \
	eco-withdrawn-engine

include flow/common/signoff.mk

# One level's sign-off or own checks alone
.PHONY: signoff-slice signoff-engine signoff-own signoff-own-eco

signoff-slice: slice-final
	signoff run $(SLICE_SIGNOFF) -j 8 --record

signoff-engine: engine-final
	signoff run $(ENGINE_SIGNOFF) -j 12 --record

signoff-own: slice-final engine-final
	@failed=""; \
	for step in $(SIGNOFF_OWN_CHECKS); do \
		echo "signoff-own: $$step"; \
		$(MAKE) --no-print-directory $$step METRICS_SLICE_ODB=build/lrc_slice/final/lrc_slice.odb \
			METRICS_ENGINE_ODB=build/lrc_engine/final/lrc_engine.odb || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own: failed:$$failed"; exit 1; fi; \
	echo "signoff-own: every check passed"

signoff-own-eco: eco-slice eco-engine
	@failed=""; \
	for step in $(SIGNOFF_OWN_ECO_CHECKS); do \
		echo "signoff-own-eco: $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own-eco: failed:$$failed"; exit 1; fi; \
	echo "signoff-own-eco: every check passed"

# Release bars on the four configurations, after make signoff
# Each run writes under build/release, apart from build/signoff, where the top's levels
# check reads the partition's sign-off; a failed release run there would stand in for it.
.PHONY: release
RELEASE := build/release
RELEASE_CONFIGS = $(SLICE_SIGNOFF) $(ENGINE_SIGNOFF) $(ECO_SLICE_SIGNOFF) $(ECO_ENGINE_SIGNOFF)

release:
	@failed=""; \
	for config in $(RELEASE_CONFIGS); do \
		name=$$(basename $$config .toml); \
		echo "release: $$name"; \
		signoff run $$config --release -j 12 --out $(RELEASE)/$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "release: failed:$$failed"; exit 1; fi; \
	echo "release: every configuration passed its release bars"
