CHECKS_BUILD ?= build/checks
CHECKS_TIME_LIMIT ?= 1800
CHECKS_OPENROAD = timeout $(CHECKS_TIME_LIMIT) openroad -exit -no_init -no_splash -threads 1
CHECK_CORNERS = slow fast

.PHONY: checks checks-bad check-xstate check-xstate-bad check-cells check-cells-bad check-clocks check-clocks-bad \
  check-scan check-scan-bad check-bist check-bist-bad flat-timing flat-timing-bad check-floorplan check-floorplan-bad

# RESULTS UNDER CHECK
# A stage is final (routed databases, their netlists and SPEF) or placed (placed databases and synthesized
# netlists, wires estimated).
CHECKS_STAGE ?= final
CHECKS_PARTITION_DIR ?= build/lookup_partition
CHECKS_TOP_DIR ?= build/cachalot_eir
CHECKS_NETLIST_final = final.v
CHECKS_NETLIST_placed = synth.v
CHECKS_SPEF_final = final.spef
CHECKS_SPEF_placed =
CHECKS_PARTITION_ODB ?= $(CHECKS_PARTITION_DIR)/$(CHECKS_STAGE).odb
CHECKS_TOP_ODB ?= $(CHECKS_TOP_DIR)/$(CHECKS_STAGE).odb
CHECKS_PARTITION_NETLIST ?= $(CHECKS_PARTITION_DIR)/$(CHECKS_NETLIST_$(CHECKS_STAGE))
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_DIR)/$(CHECKS_NETLIST_$(CHECKS_STAGE))
CHECKS_PARTITION_SPEF ?= $(if $(CHECKS_SPEF_$(CHECKS_STAGE)),$(CHECKS_PARTITION_DIR)/$(CHECKS_SPEF_$(CHECKS_STAGE)))
CHECKS_TOP_SPEF ?= $(if $(CHECKS_SPEF_$(CHECKS_STAGE)),$(CHECKS_TOP_DIR)/$(CHECKS_SPEF_$(CHECKS_STAGE)))
CHECKS_PARTITION_VIEWS ?= $(CHECKS_PARTITION_DIR)/views

# ALL CHECKS
# Each check runs on its own, with its output in a log, and one line per check tells its verdict and time.
CHECKS_LIST ?= check-xstate check-cells check-clocks check-scan check-bist flat-timing check-floorplan
CHECKS_BAD_LIST ?= check-xstate-bad check-cells-bad check-clocks-bad check-scan-bad check-bist-bad flat-timing-bad \
  check-floorplan-bad
CHECKS_LOGS = $(CHECKS_BUILD)/logs

define run_checks
	@mkdir -p $(CHECKS_LOGS); \
	status=0; \
	summary=(); \
	for check in $(1); do \
	  log=$(CHECKS_LOGS)/$$check.log; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$check >$$log 2>&1 && verdict=PASS || { verdict=FAIL; status=1; }; \
	  seconds=$$(( $$(date +%s) - start )); \
	  case $$check in \
	    *-bad) detail=$$(grep -E '^(PASS|FAIL) bad case' $$log | tail -1) ;; \
	    *) detail="$$(grep -cE '^PASS ' $$log) verdicts passed, $$(grep -cE '^FAIL ' $$log) failed$$(grep -m1 -E '^FAIL ' $$log \
	         | cut -c1-160 | sed 's/^/, first: /')" ;; \
	  esac; \
	  line="$$verdict $$check ($$seconds s): $${detail:-see $$log}"; \
	  echo "$$line"; \
	  summary+=("$$line"); \
	done; \
	echo "SUMMARY on the $(CHECKS_STAGE) results, logs in $(CHECKS_LOGS)"; \
	printf '  %s\n' "$${summary[@]}"; \
	exit $$status
endef

checks:
	$(call run_checks,$(CHECKS_LIST))

# A bad case passes when its check failed on it for the expected reason.
checks-bad:
	$(call run_checks,$(CHECKS_BAD_LIST))

# RESET UNKNOWNS
# The top runs with the partition RTL unless XSTATE_STAND_IN names a partition netlist.
XSTATE_PARTITION_NETLIST ?= $(CHECKS_PARTITION_NETLIST)
XSTATE_TOP_NETLIST ?= $(CHECKS_TOP_NETLIST)
XSTATE_STAND_IN ?= $(CHECKS_PARTITION_NETLIST)

check-xstate:
	status=0; \
	XSTATE_DIR=$(CHECKS_BUILD)/xstate/lookup_partition scripts/xstate_reset.sh $(XSTATE_PARTITION_NETLIST) || status=1; \
	XSTATE_DIR=$(CHECKS_BUILD)/xstate/cachalot_eir scripts/xstate_reset.sh $(XSTATE_TOP_NETLIST) $(XSTATE_STAND_IN) \
	  || status=1; \
	exit $$status

# The bad copy drops the reset of the partition's command count, so the queue and its responses stay unknown.
check-xstate-bad:
	mkdir -p $(CHECKS_BUILD)/bad
	python3 tests/cases/xstate_lost_reset.py --netlist $(XSTATE_PARTITION_NETLIST) \
	  --output $(CHECKS_BUILD)/bad/lost_reset.v --flop 'count[0]$$_SDFF_PN0_'
	XSTATE_DIR=$(CHECKS_BUILD)/bad/xstate scripts/xstate_reset.sh $(CHECKS_BUILD)/bad/lost_reset.v \
	  > $(CHECKS_BUILD)/bad/xstate.log; test $$? -ne 0
	grep -E '^XSTATE mnt_rsp_credit: [1-9][0-9]* unknown' $(CHECKS_BUILD)/bad/xstate.log \
	  || { echo "FAIL bad case: no unknown credit reported"; exit 1; }
	@echo "PASS bad case: the check failed on the flop without reset"

# CELL MIX AND UTILIZATION
CELLS_ODBS ?= $(CHECKS_PARTITION_ODB) $(CHECKS_TOP_ODB)
CELLS_BAD_SOURCE ?= $(CHECKS_PARTITION_ODB)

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
	  grep "^FAIL $$rule:" $(CHECKS_BUILD)/bad/cells.log || { echo "FAIL bad case: $$rule not caught"; exit 1; }; \
	done
	@echo "PASS bad case: the check failed on every broken rule"

# CLOCK TREES
# Each corner and mode is read in a session of its own. Without a SPEF the wires are estimated from placement. The
# flow extracts one SPEF a level, which serves both corners.
CLOCKS_LEVELS ?= partition top
CLOCKS_PARTITION_ODB ?= $(CHECKS_PARTITION_ODB)
CLOCKS_TOP_ODB ?= $(CHECKS_TOP_ODB)
CLOCKS_PARTITION_VIEWS ?= $(CHECKS_PARTITION_VIEWS)
CLOCKS_SPEF_partition ?= $(CHECKS_PARTITION_SPEF)
CLOCKS_SPEF_top ?= $(CHECKS_TOP_SPEF)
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
	  CHECK_PARTITION_ODB=$(CLOCKS_PARTITION_ODB) CHECK_SPEF=$(CLOCKS_SPEF_$(level)) \
	  $(CHECKS_OPENROAD) scripts/check_clocks.tcl || status=1; ))) \
	exit $$status

# The bad case delays one register of the partition by eight buffers, past its insertion limit at SS.
check-clocks-bad:
	CHECK_SOURCE=$(CLOCKS_PARTITION_ODB) CHECK_BAD=$(CHECKS_BUILD)/bad/clocks.odb $(CHECKS_OPENROAD) tests/cases/clocks_bad.tcl
	CHECK_ODB=$(CHECKS_BUILD)/bad/clocks.odb CHECK_SDC=constraints/lookup_partition.func.sdc CHECK_CORNER=slow \
	  CHECK_MODE=func $(CHECKS_OPENROAD) scripts/check_clocks.tcl > $(CHECKS_BUILD)/bad/clocks.log; test $$? -ne 0
	grep '^FAIL insertion: .*latest .*/CLK' $(CHECKS_BUILD)/bad/clocks.log \
	  || { echo "FAIL bad case: late sink not caught"; exit 1; }
	@echo "PASS bad case: the check failed on the delayed clock pin"

# SCAN SHIFT
# The top's chains run through eight copies of the partition netlist, which only Verilator simulates in minutes.
SCAN_PARTITION_NETLIST ?= $(CHECKS_PARTITION_NETLIST)
SCAN_PARTITION_REPORT ?= $(CHECKS_PARTITION_DIR)/scan_stitch.rpt
SCAN_PARTITION_ODB ?= $(CHECKS_PARTITION_ODB)
SCAN_TOP_NETLIST ?= $(CHECKS_TOP_NETLIST)
SCAN_TOP_REPORT ?= $(CHECKS_TOP_DIR)/scan_stitch.rpt
SCAN_PARTITION_TOOL ?= icarus
SCAN_TOP_TOOL ?= verilator

check-scan:
	status=0; \
	SCAN_SIM_TOOL=$(SCAN_PARTITION_TOOL) SCAN_SIM_DIR=$(CHECKS_BUILD)/scan/lookup_partition scripts/scan_shift_sim.sh \
	  $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_REPORT) || status=1; \
	SCAN_SIM_TOOL=$(SCAN_TOP_TOOL) SCAN_SIM_DIR=$(CHECKS_BUILD)/scan/cachalot_eir scripts/scan_shift_sim.sh \
	  $(SCAN_TOP_NETLIST) $(SCAN_TOP_REPORT) $(SCAN_PARTITION_REPORT) $(SCAN_PARTITION_NETLIST) || status=1; \
	exit $$status

# The bad copy leaves one flop of a partition chain without its scan input, and both simulators must fail on it.
check-scan-bad:
	SCAN_SIM_TOOL=icarus SCAN_CUT_DIR=$(CHECKS_BUILD)/bad/scan_icarus tests/cases/scan_chain_cut.sh \
	  $(SCAN_PARTITION_ODB) $(SCAN_PARTITION_REPORT) 2
	SCAN_SIM_TOOL=verilator SCAN_CUT_DIR=$(CHECKS_BUILD)/bad/scan_verilator tests/cases/scan_chain_cut.sh \
	  $(SCAN_PARTITION_ODB) $(SCAN_PARTITION_REPORT) 1
	@echo "PASS bad case: the check failed on the cut chain in Icarus and in Verilator"

# MEMORY BIST OF THE WHOLE NETLIST
BIST_TOP_NETLIST ?= $(CHECKS_TOP_NETLIST)
BIST_PARTITION_NETLIST ?= $(CHECKS_PARTITION_NETLIST)

check-bist:
	BIST_SIM_DIR=$(CHECKS_BUILD)/bist scripts/netlist_bist_sim.sh $(BIST_TOP_NETLIST) $(BIST_PARTITION_NETLIST)

# The bad copy holds one fail bit of every partition at 1, so a clean march must end in a failing BIST.
check-bist-bad:
	python3 tests/cases/bist_stuck_fail.py --netlist $(BIST_PARTITION_NETLIST) --output $(CHECKS_BUILD)/bad/bist_stuck.v
	BIST_SIM_DIR=$(CHECKS_BUILD)/bad/bist BIST_SIM_RUNS=+test=bist scripts/netlist_bist_sim.sh $(BIST_TOP_NETLIST) \
	  $(CHECKS_BUILD)/bad/bist_stuck.v > $(CHECKS_BUILD)/bad/bist.log; test $$? -ne 0
	grep -E '^BENCH ERROR .*BIST_(STATUS|FAIL)' $(CHECKS_BUILD)/bad/bist.log \
	  || { echo "FAIL bad case: the stuck fail bit was not reported"; exit 1; }
	@echo "PASS bad case: the check failed on the stuck fail bit"

# FLAT TIMING
# Sign-off's layout netlists and parasitics when they are newer than the flow's databases, the flow's final
# netlists and SPEF otherwise. FLAT_SKIP_SPEF=1 times netlists without wires.
# CHECKS_FROM_HANDOFF=1 takes the netlists, SPEF and SDC from the hand-off folder instead. The flat analysis reads
# the kit's cell libraries only, so the folder's Liberty is checked by make handoff-check.
ifeq ($(CHECKS_FROM_HANDOFF),1)
FLAT_TOP_NETLIST ?= $(HANDOFF_DIR)/cachalot_eir.v
FLAT_PARTITION_NETLIST ?= $(HANDOFF_DIR)/lookup_partition.v
FLAT_TOP_SPEF_slow ?= $(HANDOFF_DIR)/cachalot_eir_slow.spef
FLAT_TOP_SPEF_fast ?= $(HANDOFF_DIR)/cachalot_eir_fast.spef
FLAT_PARTITION_SPEF_slow ?= $(HANDOFF_DIR)/lookup_partition_slow.spef
FLAT_PARTITION_SPEF_fast ?= $(HANDOFF_DIR)/lookup_partition_fast.spef
FLAT_SKIP_SPEF ?= 0
FLAT_SDC_DIR ?= $(HANDOFF_DIR)
endif
FLAT_SDC_DIR ?= constraints
FLAT_TOP_OUT ?= build/signoff/cachalot_eir
FLAT_PARTITION_OUT ?= build/signoff/lookup_partition
flat_signoff = $(shell test -s $(1)/layout/final.v -a -s $(1)/parasitics/SS.spef -a -s $(1)/parasitics/FF.spef \
  -a $(1)/layout/final.v -nt $(2) && echo yes)
FLAT_TOP_SIGNOFF := $(call flat_signoff,$(FLAT_TOP_OUT),$(CHECKS_TOP_ODB))
FLAT_PARTITION_SIGNOFF := $(call flat_signoff,$(FLAT_PARTITION_OUT),$(CHECKS_PARTITION_ODB))
FLAT_TOP_NETLIST ?= $(if $(FLAT_TOP_SIGNOFF),$(FLAT_TOP_OUT)/layout/final.v,$(CHECKS_TOP_NETLIST))
FLAT_PARTITION_NETLIST ?= $(if $(FLAT_PARTITION_SIGNOFF),$(FLAT_PARTITION_OUT)/layout/final.v,$(CHECKS_PARTITION_NETLIST))
FLAT_TOP_SPEF_slow ?= $(if $(FLAT_TOP_SIGNOFF),$(FLAT_TOP_OUT)/parasitics/SS.spef,$(CHECKS_TOP_SPEF))
FLAT_TOP_SPEF_fast ?= $(if $(FLAT_TOP_SIGNOFF),$(FLAT_TOP_OUT)/parasitics/FF.spef,$(CHECKS_TOP_SPEF))
FLAT_PARTITION_SPEF_slow ?= $(if $(FLAT_PARTITION_SIGNOFF),$(FLAT_PARTITION_OUT)/parasitics/SS.spef,$(CHECKS_PARTITION_SPEF))
FLAT_PARTITION_SPEF_fast ?= $(if $(FLAT_PARTITION_SIGNOFF),$(FLAT_PARTITION_OUT)/parasitics/FF.spef,$(CHECKS_PARTITION_SPEF))
FLAT_SKIP_SPEF ?= $(if $(CHECKS_SPEF_$(CHECKS_STAGE)),0,1)
FLAT_MODES ?= func shift
FLAT_TIME_LIMIT ?= 3600
FLAT_BAD_SDC ?= tests/cases/flat_timing_bad.sdc

flat-timing:
	status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(FLAT_MODES), \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(corner)) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(corner)) \
	  FLAT_SKIP_SPEF=$(FLAT_SKIP_SPEF) FLAT_SDC=$(FLAT_SDC_DIR)/cachalot_eir.$(mode).sdc FLAT_CORNER=$(corner) \
	  FLAT_MODE=$(mode) FLAT_REPORT=$(CHECKS_BUILD)/flat/$(mode)_$(corner).rpt \
	  timeout $(FLAT_TIME_LIMIT) sta -exit -no_init -threads 1 scripts/flat_timing.tcl || status=1; )) \
	exit $$status

# The bad case times the functional mode at the fast corner with half a period more setup uncertainty on clk.
flat-timing-bad:
	mkdir -p $(CHECKS_BUILD)/bad
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_fast) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_fast) \
	  FLAT_SKIP_SPEF=$(FLAT_SKIP_SPEF) FLAT_SDC=$(FLAT_BAD_SDC) FLAT_CORNER=fast FLAT_MODE=func \
	  timeout $(FLAT_TIME_LIMIT) sta -exit -no_init -threads 1 scripts/flat_timing.tcl > $(CHECKS_BUILD)/bad/flat.log; \
	  test $$? -ne 0
	grep '^FAIL setup: ' $(CHECKS_BUILD)/bad/flat.log || { echo "FAIL bad case: setup failure not caught"; exit 1; }
	@echo "PASS bad case: the check failed on the added uncertainty"

# FLOORPLANS
FLOORPLAN_PARTITION_ODB ?= $(CHECKS_PARTITION_ODB)
FLOORPLAN_TOP_ODB ?= $(CHECKS_TOP_ODB)
FLOORPLAN_TOP_BAD_RULES = routing_layers orientation_2 channel_45 pin_sides

check-floorplan:
	status=0; \
	CHECK_ODB=$(FLOORPLAN_PARTITION_ODB) CHECK_CONFIG=flow/lookup_partition/config.mk \
	  $(CHECKS_OPENROAD) scripts/check_partition_floorplan.tcl || status=1; \
	CHECK_ODB=$(FLOORPLAN_TOP_ODB) CHECK_CONFIG=flow/cachalot_eir/config.mk \
	  $(CHECKS_OPENROAD) scripts/check_top_floorplan.tcl || status=1; \
	exit $$status

# Each level's bad copy breaks rules of each kind, and the check must name them.
check-floorplan-bad:
	CHECK_SOURCE=$(FLOORPLAN_PARTITION_ODB) CHECK_BAD=$(CHECKS_BUILD)/bad/partition_floorplan.odb \
	  $(CHECKS_OPENROAD) tests/cases/partition_floorplan_bad.tcl
	CHECK_ODB=$(CHECKS_BUILD)/bad/partition_floorplan.odb CHECK_CONFIG=tests/cases/partition_floorplan_bad.mk \
	  $(CHECKS_OPENROAD) scripts/check_partition_floorplan.tcl > $(CHECKS_BUILD)/bad/partition_floorplan.log; \
	  test $$? -ne 0
	CHECK_SOURCE=$(FLOORPLAN_TOP_ODB) CHECK_BAD=$(CHECKS_BUILD)/bad/top_floorplan.odb \
	  $(CHECKS_OPENROAD) tests/cases/top_floorplan_bad.tcl
	CHECK_ODB=$(CHECKS_BUILD)/bad/top_floorplan.odb CHECK_CONFIG=tests/cases/top_floorplan_bad.mk \
	  $(CHECKS_OPENROAD) scripts/check_top_floorplan.tcl > $(CHECKS_BUILD)/bad/top_floorplan.log; \
	  test $$? -ne 0
	for rule in $(PARTITION_BAD_RULES); do \
	  grep "^FAIL $$rule:" $(CHECKS_BUILD)/bad/partition_floorplan.log \
	    || { echo "FAIL bad case: partition $$rule not caught"; exit 1; }; \
	done
	for rule in $(FLOORPLAN_TOP_BAD_RULES); do \
	  grep "^FAIL $$rule:" $(CHECKS_BUILD)/bad/top_floorplan.log \
	    || { echo "FAIL bad case: top $$rule not caught"; exit 1; }; \
	done
	@echo "PASS bad case: both floorplan checks failed on every broken rule"
