# ============================================================================
# Makefile : build, test and sign-off targets of hwc
# ============================================================================

SHELL  := /bin/bash
LEVELS := hwc hwc_dict
LEVEL  ?= hwc
BUILD  := build/$(LEVEL)

DEFINES_hwc      :=
DEFINES_hwc_dict := HWC_DICT_SHARING
DEFINES          := $(DEFINES_$(LEVEL))

.DEFAULT_GOAL := help

include tools/flow.mk
include flow/handoff.mk

.PHONY: help ci test designs check-designs lock bench bench-all model model-fault \
        signoff-function signoff

help:
	@echo "make ci                 what CI runs on every landing"
	@echo "make bench LEVEL=L      the testbench on RTL in the simulator (L = hwc or hwc_dict)"
	@echo "make model              the protocol models"
	@echo "make model-fault        the message model must fail with a read let past a spill"
	@echo "make synth|floorplan|place|cts|route|eco|eco-rc|final|gds LEVEL=L"
	@echo "make signoff            both levels from a clean checkout to GDS, then both sign-offs"

# ----------------------------------------------------------------------------
# Design descriptions
# ----------------------------------------------------------------------------

designs:
	python3 designs/make_designs.py

check-designs:
	python3 designs/make_designs.py --check

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

lock:
	signoff lock

# A slot count other than the default of 16 (NUM_SLOTS, shared with synthesis)
# is passed to the build as a define and builds in a folder of its own.
BENCH_SLOTS := $(filter-out 16,$(NUM_SLOTS))
BENCH_BUILD := build/bench/$(LEVEL)$(if $(BENCH_SLOTS),_$(BENCH_SLOTS))
BENCH_ARGS  := $(strip $(if $(BENCH_SLOTS),-D HWC_NUM_SLOTS=$(BENCH_SLOTS)) $(BENCH_BUILD) designs/$(LEVEL).json)

bench:
	tb/run_bench.sh $(BENCH_ARGS)

bench-all:
	for level in $(LEVELS); do $(MAKE) bench LEVEL=$$level || exit 1; done

model:
	$(MAKE) -C model

# The message model with its DRAM reads let past earlier spills must fail.
model-fault:
	$(MAKE) -C model fault

SIGNOFF_JOBS ?= 4

signoff-function:
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/function_$(LEVEL)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The layout of one level to GDS, at the release runs' eight threads so that
# CI repeats their results, then the flow's checks on it: floorplan and early
# sign-off on the placement, then the flow gate (unconstrained ends, unmatched
# constraints, macros, supplies, unrouted nets, router markers and slack),
# equivalence and the scan shift on the final netlist, the SLVT share and the
# clock report (insertion delay, skew, port registers and hold buffers). The function checks of
# both levels run first, side by side, so that the bench's 40 s budget is not
# shared with the layouts' threads.
CI_THREADS := 8

ci-flow-%:
	$(MAKE) gds LEVEL=$* FLOW_THREADS=$(CI_THREADS)
	$(MAKE) pin-order-check LEVEL=$*
	$(MAKE) check-floorplan check-floorplan-fault LEVEL=$* FLOW_THREADS=$(CI_THREADS)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --early build/$*/3_place.def --out build/signoff/early_$*
	$(MAKE) flow-gate flow-gate-fault LEVEL=$* FLOW_THREADS=$(CI_THREADS)
	$(MAKE) equiv LEVEL=$* CHECK_STAGE=6_final FLOW_THREADS=$(CI_THREADS) || grep -q "^flow-equiv-$* " signoff/pending
	$(MAKE) scan-sim scan-sim-fault LEVEL=$* CHECK_STAGE=6_final FLOW_THREADS=$(CI_THREADS)
	$(MAKE) slvt slvt-fault clock-report clock-report-fault LEVEL=$* FLOW_THREADS=$(CI_THREADS)

ci-function-%:
	$(MAKE) signoff-function LEVEL=$*
	$(MAKE) xcheck xcheck-fault LEVEL=$*

ci: check-designs lock compare-revisions-fault pin-order-check-fault
	$(MAKE) -j2 ci-function-hwc ci-function-hwc_dict
	$(MAKE) -j2 ci-flow-hwc ci-flow-hwc_dict
	$(MAKE) compare-revisions COMPARE_STAGE=6_final
	$(MAKE) model model-fault

test: ci

# ----------------------------------------------------------------------------
# Release runs
# ----------------------------------------------------------------------------

# Both levels from RTL to GDS side by side at eight threads each, their flow
# checks and hand-off views, the revision comparison, then both whole
# sign-offs side by side. At seven jobs a level the two sign-offs ran eight
# timing sessions of about 4.3 GB at once beside their own 9 GB each, and the
# machine's 47 GB ran out after 13 minutes (run 16). At two and three jobs a
# level they fit, but each level's shift-mode timing audit began only when the
# functional mode's had ended, about 140 minutes later (run 18). At four jobs
# a level both audits can run at once; the peak (eight timing sessions and
# two sign-off processes, about 53 GB) needs swap beside the 47 GB.
RELEASE_JOBS ?= 4

release-flow-%:
	@echo "release: $* flow from $$(date -u +%FT%TZ)"
	$(MAKE) gds final-picture LEVEL=$* FLOW_THREADS=8
	$(MAKE) check-floorplan LEVEL=$* FLOW_THREADS=8
	$(MAKE) handoff pin-order-check LEVEL=$* FLOW_THREADS=8
	$(MAKE) flow-gate LEVEL=$* FLOW_THREADS=8
	$(MAKE) equiv LEVEL=$* CHECK_STAGE=6_final FLOW_THREADS=8 || grep -q "^flow-equiv-$* " signoff/pending
	$(MAKE) scan-sim slvt clock-report LEVEL=$* CHECK_STAGE=6_final FLOW_THREADS=8
	@echo "release: $* flow done $$(date -u +%FT%TZ)"

release-check-%:
	@echo "release: $* sign-off from $$(date -u +%FT%TZ)"
	signoff run signoff/$*.toml -j $(RELEASE_JOBS) --record --out build/signoff/release_$*
	@echo "release: $* sign-off done $$(date -u +%FT%TZ)"

signoff:
	$(MAKE) -j2 release-flow-hwc release-flow-hwc_dict
	$(MAKE) compare-revisions COMPARE_STAGE=6_final
	$(MAKE) -j2 release-check-hwc release-check-hwc_dict

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

COMPARE_STAGE ?= 3_place

compare-revisions:
	python3 checks/compare_revisions.py build/hwc/$(COMPARE_STAGE).def build/hwc_dict/$(COMPARE_STAGE).def

# The comparison must fail on a pin moved by one track.
compare-revisions-fault:
	python3 checks/compare_revisions.py tests/cases/compare_revisions/base.def tests/cases/compare_revisions/base.def
	! python3 checks/compare_revisions.py tests/cases/compare_revisions/base.def tests/cases/compare_revisions/moved_pin.def

# SLVT share of the last netlist and the floorplan check's utilization
SLVT_NETLIST = $(firstword $(wildcard $(CHECK_FROM)/6_final.v $(CHECK_FROM)/5_route.def $(CHECK_FROM)/4_cts.def))

slvt:
	python3 checks/slvt_share.py $(or $(SLVT_NETLIST),$(CHECK_FROM)/6_final.v) \
	  --utilization-log $(CHECK_FROM)/logs/check_floorplan.log

# The check must fail on a netlist with a third of its cells SLVT.
slvt-fault:
	! python3 checks/slvt_share.py tests/cases/slvt/netlist.v --utilization-log tests/cases/slvt/check_floorplan.log

# Insertion delay and skew by clock, port registers and hold buffers
clock-report:
	python3 checks/clock_report.py $(CHECK_FROM)

# The report must be refused when a macro row and the hold buffer line are missing.
clock-report-fault:
	! python3 checks/clock_report.py tests/cases/clock_report
