CHECKS_BUILD ?= build/checks
CHECKS_TIME_LIMIT ?= 1800
CHECKS_OPENROAD = timeout $(CHECKS_TIME_LIMIT) openroad -exit -no_init -no_splash
CHECK_CORNERS = slow fast
CHECK_SIGNOFF_CORNER_slow = SS
CHECK_SIGNOFF_CORNER_fast = FF

.PHONY: check-xstate check-xstate-bad check-cells check-cells-bad check-clocks check-clocks-bad flat-timing

# RESET UNKNOWNS
# The top runs with the partition RTL unless XSTATE_STAND_IN names a partition netlist.
XSTATE_PARTITION_NETLIST ?= build/lookup_partition/synth.v
XSTATE_TOP_NETLIST ?= build/cachalot_eir/synth.v
XSTATE_STAND_IN ?=

check-xstate:
	XSTATE_DIR=$(CHECKS_BUILD)/xstate/lookup_partition scripts/xstate_reset.sh $(XSTATE_PARTITION_NETLIST)
	XSTATE_DIR=$(CHECKS_BUILD)/xstate/cachalot_eir scripts/xstate_reset.sh $(XSTATE_TOP_NETLIST) $(XSTATE_STAND_IN)

# The bad copy drops the reset of the partition's command count, so the queue and its responses stay unknown.
check-xstate-bad:
	mkdir -p $(CHECKS_BUILD)/bad
	python3 tests/cases/xstate_lost_reset.py --netlist $(XSTATE_PARTITION_NETLIST) \
	  --output $(CHECKS_BUILD)/bad/lost_reset.v --flop 'count[0]$$_SDFF_PN0_'
	XSTATE_DIR=$(CHECKS_BUILD)/bad/xstate scripts/xstate_reset.sh $(CHECKS_BUILD)/bad/lost_reset.v \
	  > $(CHECKS_BUILD)/bad/xstate.log; test $$? -ne 0
	grep -E '^XSTATE mnt_rsp_credit: [1-9][0-9]* unknown' $(CHECKS_BUILD)/bad/xstate.log \
	  || { echo "bad case: no unknown credit reported"; exit 1; }
	@echo "bad case: the check failed on the flop without reset"

# CELL MIX AND UTILIZATION
CELLS_ODBS ?= build/lookup_partition/placed.odb build/cachalot_eir/placed.odb
CELLS_BAD_SOURCE ?= build/lookup_partition/placed.odb

check-cells:
	status=0; \
	for odb in $(CELLS_ODBS); do \
	  CHECK_ODB=$$odb $(CHECKS_OPENROAD) scripts/check_cells.tcl || status=1; \
	done; \
	exit $$status

# The bad case breaks all three rules, and the check must name each of them.
check-cells-bad:
	CHECK_SOURCE=$(CELLS_BAD_SOURCE) CHECK_BAD=$(CHECKS_BUILD)/bad/cells.odb $(CHECKS_OPENROAD) tests/cases/cells_bad.tcl
	CHECK_ODB=$(CHECKS_BUILD)/bad/cells.odb $(CHECKS_OPENROAD) scripts/check_cells.tcl > $(CHECKS_BUILD)/bad/cells.log; \
	  test $$? -ne 0
	for rule in slvt_share hold_buffers utilization; do \
	  grep "^FAIL $$rule:" $(CHECKS_BUILD)/bad/cells.log || { echo "bad case: $$rule not caught"; exit 1; }; \
	done
	@echo "bad case: the check failed on every broken rule"

# CLOCK TREES
# Each corner and mode is read in a session of its own. Without a SPEF the wires are estimated from placement.
CLOCKS_LEVELS ?= partition top
CLOCKS_PARTITION_ODB ?= build/orfs/results/asap7/lookup_partition/base/4_cts.odb
CLOCKS_TOP_ODB ?= build/orfs/results/asap7/cachalot_eir/base/4_cts.odb
CLOCKS_PARTITION_VIEWS ?= build/lookup_partition/views
CLOCKS_SPEF_DIR_partition ?=
CLOCKS_SPEF_DIR_top ?=
CLOCKS_MODES_partition = func
CLOCKS_MODES_top = func shift
CLOCKS_ODB_partition = $(CLOCKS_PARTITION_ODB)
CLOCKS_ODB_top = $(CLOCKS_TOP_ODB)
CLOCKS_DESIGN_partition = lookup_partition
CLOCKS_DESIGN_top = cachalot_eir

check-clocks:
	status=0; \
	$(foreach level,$(CLOCKS_LEVELS),$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CLOCKS_MODES_$(level)), \
	CHECK_ODB=$(CLOCKS_ODB_$(level)) CHECK_SDC=constraints/$(CLOCKS_DESIGN_$(level)).$(mode).sdc \
	  CHECK_CORNER=$(corner) CHECK_MODE=$(mode) CHECK_PARTITION_LIB=$(CLOCKS_PARTITION_VIEWS)/lookup_partition_$(corner).lib \
	  CHECK_SPEF=$(if $(CLOCKS_SPEF_DIR_$(level)),$(CLOCKS_SPEF_DIR_$(level))/$(CHECK_SIGNOFF_CORNER_$(corner)).spef) \
	  $(CHECKS_OPENROAD) scripts/check_clocks.tcl || status=1; ))) \
	exit $$status

# The bad case delays one register of the partition by eight buffers, past its insertion limit.
check-clocks-bad:
	CHECK_SOURCE=$(CLOCKS_PARTITION_ODB) CHECK_BAD=$(CHECKS_BUILD)/bad/clocks.odb $(CHECKS_OPENROAD) tests/cases/clocks_bad.tcl
	CHECK_ODB=$(CHECKS_BUILD)/bad/clocks.odb CHECK_SDC=constraints/lookup_partition.func.sdc CHECK_CORNER=fast \
	  CHECK_MODE=func $(CHECKS_OPENROAD) scripts/check_clocks.tcl > $(CHECKS_BUILD)/bad/clocks.log; test $$? -ne 0
	grep '^FAIL insertion: .*latest .*/CLK' $(CHECKS_BUILD)/bad/clocks.log || { echo "bad case: late sink not caught"; exit 1; }
	@echo "bad case: the check failed on the delayed clock pin"

# FLAT TIMING
# Both levels' final netlists and parasitics as signoff wrote them. FLAT_SKIP_SPEF=1 times netlists without wires.
FLAT_TOP_OUT ?= build/signoff/cachalot_eir
FLAT_PARTITION_OUT ?= build/signoff/lookup_partition
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION_OUT)/layout/final.v
FLAT_SKIP_SPEF ?= 0
FLAT_MODES ?= func shift
FLAT_TIME_LIMIT ?= 3600

flat-timing:
	status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(FLAT_MODES), \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$(CHECK_SIGNOFF_CORNER_$(corner)).spef \
	  FLAT_PARTITION_SPEF=$(FLAT_PARTITION_OUT)/parasitics/$(CHECK_SIGNOFF_CORNER_$(corner)).spef \
	  FLAT_SKIP_SPEF=$(FLAT_SKIP_SPEF) FLAT_SDC=constraints/cachalot_eir.$(mode).sdc FLAT_CORNER=$(corner) \
	  FLAT_MODE=$(mode) FLAT_REPORT=$(CHECKS_BUILD)/flat/$(mode)_$(corner).rpt \
	  timeout $(FLAT_TIME_LIMIT) sta -exit -no_init scripts/flat_timing.tcl || status=1; )) \
	exit $$status
