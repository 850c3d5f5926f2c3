SHELL := /bin/bash
.DEFAULT_GOAL := help
CORES ?= $(shell nproc)

# FLOW
include flow/partition.mk
include flow/top.mk
include flow/checks.mk

.PHONY: help model ci ci-function ci-flow ci-early

help:
	@echo "make ci           the landing checks (function at both levels, partition through global placement, early sign-off)"
	@echo "make model        Murphi models of the maintenance protocol"
	@echo "make partition-place, top-place, partition-check, top-check   flow stages and floorplan checks"

model:
	$(MAKE) -C model

# CONTINUOUS INTEGRATION
SIGNOFF_CI = build/signoff_ci

ci: ci-function ci-flow ci-early

ci-function:
	signoff run signoff/lookup_partition.toml --only lock,design,bench -j $(CORES) --out $(SIGNOFF_CI)/lookup_partition
	signoff run signoff/cachalot_eir.toml --only lock,design,bench,coverage,mutants -j $(CORES) --out $(SIGNOFF_CI)/cachalot_eir

ci-flow: partition-gpl
	$(MAKE) --no-print-directory partition-check PARTITION_CHECK_ODB=build/lookup_partition/gpl.odb
	$(MAKE) --no-print-directory partition-check-bad PARTITION_CHECK_ODB=build/lookup_partition/gpl.odb

ci-early: partition-gpl top-synth-blackbox
	signoff run signoff/lookup_partition.toml --early build/lookup_partition/gpl.odb -j $(CORES) --out $(SIGNOFF_CI)/lookup_partition.early
	signoff run signoff/cachalot_eir.toml --early build/cachalot_eir/synth_blackbox.v -j $(CORES) --out $(SIGNOFF_CI)/cachalot_eir.early
