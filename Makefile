SHELL := /bin/bash
.DEFAULT_GOAL := help
CORES ?= $(shell nproc)

# FLOW
include flow/partition.mk
include flow/top.mk
include flow/checks.mk
include flow/handoff.mk

.PHONY: help model ci ci-function ci-flow ci-early signoff signoff-partition signoff-partition-run signoff-top \
  signoff-top-run top-bumps ir-maps

help:
	@echo "make ci           the landing checks (function at both levels, partition through global placement, early sign-off)"
	@echo "make model        Murphi models of the maintenance protocol"
	@echo "make signoff      both levels from RTL to GDS, sign-off of both workloads, and the own checks (hours)"
	@echo "make partition-place, top-place, partition-check, top-check   flow stages and floorplan checks"

model:
	$(MAKE) -C model

# CONTINUOUS INTEGRATION
# The function checks and the flow run side by side; the flow holds four threads.
SIGNOFF_CI = build/signoff_ci
SIGNOFF_CORES = $(shell echo $$(( $(CORES) > 8 ? $(CORES) - 4 : 4 )))
PARTITION_PLACED_VIEWS = build/lookup_partition/views_placed

# The two run as separate processes rather than under make -j, whose job server would reach the flow's own make and
# run its synthesis steps out of order.
ci:
	$(MAKE) --no-print-directory ci-function & function=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	wait $$function; function=$$?; \
	echo "ci: function checks exit $$function, flow exit $$flow"; \
	test $$function -eq 0 && test $$flow -eq 0

ci-function:
	signoff run signoff/lookup_partition.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_CI)/lookup_partition
	signoff run signoff/cachalot_eir.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_CI)/cachalot_eir

ci-flow: partition-gpl
	$(MAKE) --no-print-directory partition-check PARTITION_CHECK_ODB=build/lookup_partition/gpl.odb
	$(MAKE) --no-print-directory partition-check-bad PARTITION_CHECK_ODB=build/lookup_partition/gpl.odb
	signoff run signoff/lookup_partition.toml --early build/lookup_partition/gpl.odb -j 4 --out $(SIGNOFF_CI)/lookup_partition.early
	$(MAKE) --no-print-directory ci-partition-views
	$(MAKE) --no-print-directory partition-views-check-bad
	$(MAKE) --no-print-directory top-synth TOP_VIEWS=$(PARTITION_PLACED_VIEWS)
	signoff run signoff/cachalot_eir.toml --early build/cachalot_eir/synth.v -D views=$(PARTITION_PLACED_VIEWS) -j 4 \
	  --out $(SIGNOFF_CI)/cachalot_eir.early

# Views of the placed partition, with estimated wires and ideal clocks, so that the top can be synthesized and its
# constraints judged without routing the partition.
ci-partition-views: partition-place
	mkdir -p $(PARTITION_PLACED_VIEWS)
	for corner in slow fast typical; do \
	  $(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lookup_partition/abstract.tcl RUN_LOG_NAME_STEM=abstract_placed_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$(CURDIR)/build/lookup_partition/placed.odb \
	    ABSTRACT_SDC=$(CURDIR)/constraints/lookup_partition.func.sdc VIEWS_DIR=$(CURDIR)/$(PARTITION_PLACED_VIEWS) \
	    || exit 1; \
	done

# SIGN-OFF
# Both levels are built to GDS, and each runs the whole sign-off with the functional workload and its power and IR
# with the shift workload. The own checks follow. Every step runs, and the target fails at the end if any failed.
# The partition's sign-off runs beside the top's build (four threads each until the top's detailed routing), and the
# own checks beside the top's sign-off; each side's output goes to its log under $(SIGNOFF_OUT).
SIGNOFF_OUT = build/signoff
SIGNOFF_SIDE_CORES = 4
SIGNOFF_TOP_CORES = $(shell echo $$(( $(CORES) > 8 ? $(CORES) - 4 : 4 )))

signoff:
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) --no-print-directory partition || status=1; \
	$(MAKE) --no-print-directory signoff-partition-run SIGNOFF_PARTITION_CORES=$(SIGNOFF_SIDE_CORES) \
	  > $(SIGNOFF_OUT)/signoff-partition.log 2>&1 & partition=$$!; \
	$(MAKE) --no-print-directory top-views top-bumps || status=1; \
	wait $$partition || { status=1; echo "signoff: the partition's sign-off failed, see $(SIGNOFF_OUT)/signoff-partition.log"; }; \
	$(MAKE) --no-print-directory checks > $(SIGNOFF_OUT)/checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory signoff-top-run SIGNOFF_TOP_RUN_CORES=$(SIGNOFF_TOP_CORES) || status=1; \
	wait $$checks || { status=1; echo "signoff: an own check failed, see $(SIGNOFF_OUT)/checks.log"; }; \
	sed -n '/^SUMMARY/,$$p' $(SIGNOFF_OUT)/checks.log; \
	$(MAKE) --no-print-directory ir-maps || status=1; \
	echo "signoff: exit $$status"; \
	exit $$status

SIGNOFF_PARTITION_CORES ?= $(CORES)
SIGNOFF_TOP_RUN_CORES ?= $(CORES)

signoff-partition: partition
	$(MAKE) --no-print-directory signoff-partition-run

signoff-partition-run:
	status=0; \
	signoff run signoff/lookup_partition.toml -j $(SIGNOFF_PARTITION_CORES) --out $(SIGNOFF_OUT)/lookup_partition || status=1; \
	signoff run signoff/lookup_partition.toml --only power,ir -D workload=shift -D variant=-shift -j $(SIGNOFF_PARTITION_CORES) \
	  --out $(SIGNOFF_OUT)/lookup_partition-shift || status=1; \
	exit $$status

signoff-top: top-views top-bumps
	$(MAKE) --no-print-directory signoff-top-run

signoff-top-run:
	status=0; \
	signoff run signoff/cachalot_eir.toml -j $(SIGNOFF_TOP_RUN_CORES) --out $(SIGNOFF_OUT)/cachalot_eir || status=1; \
	signoff run signoff/cachalot_eir.toml --only power,ir -D workload=shift -D variant=-shift -j $(SIGNOFF_TOP_RUN_CORES) \
	  --out $(SIGNOFF_OUT)/cachalot_eir-shift || status=1; \
	exit $$status

# The IR sources of the top follow its grid. The committed file must equal the one written from the final database.
top-bumps: top-eco
	mkdir -p $(TOP_BUILD)
	BUMPS_ODB=$(TOP_BUILD)/final.odb BUMPS_TOML=$(TOP_BUILD)/bumps.toml openroad -exit -no_init -no_splash scripts/bump_sources.tcl
	diff signoff/cachalot_eir.bumps.toml $(TOP_BUILD)/bumps.toml || \
	  { echo "signoff/cachalot_eir.bumps.toml differs from the final grid: copy $(TOP_BUILD)/bumps.toml"; exit 1; }

# IR MAPS
# Drawn from sign-off's voltage files, VDD on the left and VSS on the right, with the level's limit at the top of the
# scale (0.6% for a partition and 1.8% for the top, at the simulated power).
IR_MAP_partition = lookup_partition 0.6 111.24 164.7 0.5
IR_MAP_top = cachalot_eir 1.8 993.6 198.72 1.0

ir-maps:
	status=0; \
	for level in "$(IR_MAP_partition)" "$(IR_MAP_top)"; do \
	  set -- $$level; \
	  for variant in "" -shift; do \
	    python3 scripts/ir_map.py --vdd $(SIGNOFF_OUT)/$$1$$variant/ir/VDD.voltage.csv \
	      --vss $(SIGNOFF_OUT)/$$1$$variant/ir/VSS.voltage.csv --limit-pct $$2 --width $$3 --height $$4 --pixel $$5 \
	      --output runs/ir_$$1$$variant.png || status=1; \
	  done; \
	done; \
	exit $$status
