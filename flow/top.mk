TOP_RTL ?= $(addprefix rtl/,eir_pkg.sv clock_gate.sv clock_mux.sv sync_2ff.sv reset_pipe.sv \
  insert_engine.sv maint_bus.sv bist_controller.sv reg_bridge.sv control_regs.sv) \
  $(wildcard rtl/maint_bus_stage.sv rtl/reg_bridge_host.sv rtl/reg_bridge_core.sv) rtl/cachalot_eir.sv
TOP_VIEWS ?= build/lookup_partition/views
TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/,lookup_partition.lef lookup_partition_slow.lib lookup_partition_fast.lib)
TOP_BUILD = build/cachalot_eir
TOP_WORK = $(CURDIR)/build/orfs
TOP_RESULTS = $(TOP_WORK)/results/asap7/cachalot_eir/base
TOP_SDC = constraints/cachalot_eir.func.sdc constraints/cachalot_eir.shift.sdc
TOP_STAMP = flow/common/stamp.sh

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/cachalot_eir/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=4 \
  VERILOG_FILES="$(abspath $(TOP_RTL))" PARTITION_VIEWS=$(abspath $(TOP_VIEWS)) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

.PHONY: top-synth top-floorplan top-place top-timing top-check top-check-bad

# SYNTHESIS
top-synth:
	$(TOP_STAMP) $(TOP_BUILD)/synth.stamp -o $(TOP_RESULTS)/1_2_yosys.v -s '$(TOP_ORFS)' $(TOP_RTL) $(TOP_VIEW_FILES) \
	  flow/cachalot_eir/config.mk constraints/cachalot_eir.func.sdc -- \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v
	grep -A 18 '=== design hierarchy ===' $(TOP_WORK)/reports/asap7/cachalot_eir/base/synth_stat.txt

# FLOORPLAN, POWER GRID AND SCAN FLOPS
top-floorplan: top-synth
	$(TOP_STAMP) $(TOP_BUILD)/floorplan.stamp -o $(TOP_RESULTS)/2_floorplan.odb -s '$(TOP_ORFS)' $(TOP_RESULTS)/1_2_yosys.v \
	  $(TOP_VIEW_FILES) flow/cachalot_eir/config.mk $(TOP_SDC) $(addprefix flow/cachalot_eir/,outline.tcl floorplan.tcl pdn.tcl) \
	  flow/lookup_partition/scan_swap.tcl -- \
	  $(TOP_ORFS) do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb

# PLACEMENT
top-place: top-floorplan
	$(TOP_STAMP) $(TOP_BUILD)/place.stamp -o $(TOP_RESULTS)/3_place.odb -s '$(TOP_ORFS)' $(TOP_BUILD)/floorplan.stamp \
	  $(addprefix flow/cachalot_eir/,regions.tcl pins.tcl fence_buffers.tcl place_repair.tcl) -- \
	  $(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.odb
	$(MAKE) --no-print-directory top-timing

# Each mode is read in a session of its own at the slow corner.
top-timing:
	for mode in func shift; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cachalot_eir/report_timing.tcl RUN_LOG_NAME_STEM=report_timing_$$mode \
	    TIMING_ODB=$(CURDIR)/$(TOP_BUILD)/placed.odb TIMING_SDC=$(CURDIR)/constraints/cachalot_eir.$$mode.sdc \
	    TIMING_REPORT=$(CURDIR)/$(TOP_BUILD)/reports/placed_timing_$${mode}_slow.rpt || exit 1; \
	done

# FLOORPLAN TARGETS
top-check:
	CHECK_ODB=$(TOP_BUILD)/placed.odb CHECK_CONFIG=flow/cachalot_eir/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_top_floorplan.tcl

# The bad case breaks rules of each kind, so the check must fail on it.
top-check-bad:
	CHECK_SOURCE=$(TOP_BUILD)/placed.odb CHECK_BAD=$(TOP_BUILD)/bad/placed.odb \
	  openroad -exit -no_init -no_splash tests/cases/top_floorplan_bad.tcl
	! CHECK_ODB=$(TOP_BUILD)/bad/placed.odb CHECK_CONFIG=tests/cases/top_floorplan_bad.mk \
	  openroad -exit -no_init -no_splash scripts/check_top_floorplan.tcl
