PARTITION_RTL ?= $(addprefix rtl/,eir_pkg.sv clock_gate.sv lookup_hash.sv bucket_ram.sv stash.sv slot_select.sv \
  profile_table.sv result_stage.sv maint_port.sv lookup_partition.sv)
PARTITION_BUILD = build/lookup_partition
PARTITION_WORK = $(CURDIR)/build/orfs
PARTITION_RESULTS = $(PARTITION_WORK)/results/asap7/lookup_partition/base
PARTITION_SDC = constraints/lookup_partition.func.sdc flow/lookup_partition/flow.sdc
STAMP = flow/common/stamp.sh

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
PARTITION_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/lookup_partition/config.mk WORK_HOME=$(PARTITION_WORK) NUM_CORES=4 \
  VERILOG_FILES="$(abspath $(PARTITION_RTL))" \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

.PHONY: partition partition-synth partition-floorplan partition-gpl partition-place partition-timing partition-check \
  partition-check-bad partition-views-check-bad partition-cts partition-route partition-final partition-eco partition-eco-run partition-abstract \
  partition-picture

# SYNTHESIS
partition-synth:
	$(STAMP) $(PARTITION_BUILD)/synth.stamp -o $(PARTITION_RESULTS)/1_synth.odb -s '$(PARTITION_ORFS)' \
	  $(PARTITION_RTL) flow/lookup_partition/config.mk constraints/lookup_partition.func.sdc flow/lookup_partition/flow.sdc -- \
	  $(PARTITION_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(PARTITION_RESULTS)/1_2_yosys.v $(PARTITION_BUILD)/synth.v
	@echo "synthesis: $$(grep -cE '^ +[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' $(PARTITION_BUILD)/synth.v) cells," \
	  "$$(grep -cE '^ +DFF[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' $(PARTITION_BUILD)/synth.v) flops," \
	  "$$(grep -cE '^ +[A-Za-z0-9]+_ASAP7_75t_SL ' $(PARTITION_BUILD)/synth.v) SLVT"

# FLOORPLAN, POWER GRID AND SCAN FLOPS
partition-floorplan: partition-synth
	$(STAMP) $(PARTITION_BUILD)/floorplan.stamp -o $(PARTITION_RESULTS)/2_floorplan.odb -s '$(PARTITION_ORFS)' \
	  $(PARTITION_RESULTS)/1_2_yosys.v flow/lookup_partition/config.mk $(PARTITION_SDC) \
	  $(addprefix flow/lookup_partition/,floorplan.tcl pins.tcl pdn.tcl scan_swap.tcl) -- \
	  $(PARTITION_ORFS) do-floorplan
	cp $(PARTITION_RESULTS)/2_floorplan.odb $(PARTITION_BUILD)/floorplan.odb

# GLOBAL PLACEMENT (CI)
partition-gpl: partition-floorplan
	$(STAMP) $(PARTITION_BUILD)/gpl.stamp -o $(PARTITION_RESULTS)/3_3_place_gp.odb -s '$(PARTITION_ORFS)' \
	  $(PARTITION_BUILD)/floorplan.stamp flow/lookup_partition/pins.tcl flow/lookup_partition/connect_supplies.tcl \
	  flow/common/scan_stitch.tcl -- \
	  $(PARTITION_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lookup_partition/check_gpl.tcl RUN_LOG_NAME_STEM=check_gpl_func \
	  CHECK_SDC=$(CURDIR)/constraints/lookup_partition.func.sdc CHECK_ENDPOINTS=1
	$(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lookup_partition/check_gpl.tcl RUN_LOG_NAME_STEM=check_gpl_shift \
	  CHECK_SDC=$(CURDIR)/constraints/lookup_partition.shift.sdc CHECK_ENDPOINTS=0
	$(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lookup_partition/check_gpl.tcl RUN_LOG_NAME_STEM=check_gpl_flow \
	  CHECK_SDC=$(CURDIR)/flow/lookup_partition/flow.sdc CHECK_ENDPOINTS=1
	cp $(PARTITION_RESULTS)/3_3_place_gp.odb $(PARTITION_BUILD)/gpl.odb

# PLACEMENT
partition-place: partition-floorplan
	$(STAMP) $(PARTITION_BUILD)/place.stamp -o $(PARTITION_RESULTS)/3_place.odb -s '$(PARTITION_ORFS)' \
	  $(PARTITION_BUILD)/floorplan.stamp flow/lookup_partition/pins.tcl flow/lookup_partition/connect_supplies.tcl \
	  flow/common/scan_stitch.tcl flow/lookup_partition/place_repair.tcl -- \
	  $(PARTITION_ORFS) do-place
	cp $(PARTITION_RESULTS)/3_place.odb $(PARTITION_BUILD)/placed.odb
	cp $(PARTITION_WORK)/reports/asap7/lookup_partition/base/scan_stitch.rpt $(PARTITION_BUILD)/scan_stitch.rpt
	$(MAKE) --no-print-directory partition-timing

# TIMING BY STAGE
# One corner a session, as at sign-off. A stage is placed (ideal clocks), cts or final (extracted parasitics).
PARTITION_STAGE ?= placed
PARTITION_TIMING_CORNERS ?= slow

partition-timing:
	for corner in $(PARTITION_TIMING_CORNERS); do \
	  $(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lookup_partition/report_timing.tcl \
	    RUN_LOG_NAME_STEM=report_timing_$(PARTITION_STAGE)_$$corner TIMING_STAGE=$(PARTITION_STAGE) TIMING_CORNER=$$corner \
	    TIMING_ODB=$(CURDIR)/$(PARTITION_BUILD)/$(PARTITION_STAGE).odb TIMING_SPEF=$(CURDIR)/$(PARTITION_BUILD)/final.spef \
	    TIMING_SDC=$(CURDIR)/constraints/lookup_partition.func.sdc \
	    TIMING_REPORT=$(CURDIR)/$(PARTITION_BUILD)/reports/$(PARTITION_STAGE)_timing_$$corner.rpt || exit 1; \
	done

# CLOCK TREE
partition-cts: partition-place
	$(STAMP) $(PARTITION_BUILD)/cts.stamp -o $(PARTITION_RESULTS)/4_cts.odb -s '$(PARTITION_ORFS)' \
	  $(PARTITION_BUILD)/place.stamp flow/lookup_partition/cts_prepare.tcl flow/lookup_partition/cts_repair.tcl -- \
	  $(PARTITION_ORFS) do-cts
	cp $(PARTITION_RESULTS)/4_cts.odb $(PARTITION_BUILD)/cts.odb
	$(MAKE) --no-print-directory partition-timing PARTITION_STAGE=cts PARTITION_TIMING_CORNERS="slow fast typical"

# ROUTING
# Detailed routing takes eight threads. The count is fixed, because the router's result depends on it.
PARTITION_ROUTE_CORES = 8

partition-route: partition-cts
	$(STAMP) $(PARTITION_BUILD)/grt.stamp -o $(PARTITION_RESULTS)/5_1_grt.odb -s '$(PARTITION_ORFS)' \
	  $(PARTITION_BUILD)/cts.stamp -- \
	  $(PARTITION_ORFS) do-5_1_grt
	$(STAMP) $(PARTITION_BUILD)/route.stamp -o $(PARTITION_RESULTS)/5_route.odb -s '$(PARTITION_ORFS)' \
	  $(PARTITION_BUILD)/grt.stamp -- \
	  $(PARTITION_ORFS) NUM_CORES=$(PARTITION_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE, GDS AND NETLIST
partition-final: partition-route
	$(STAMP) $(PARTITION_BUILD)/final.stamp -o $(PARTITION_RESULTS)/6_final.gds -s '$(PARTITION_ORFS)' \
	  $(PARTITION_BUILD)/route.stamp flow/lookup_partition/final_report.tcl -- \
	  $(PARTITION_ORFS) do-finish do-gds
	for file in odb gds spef v def; do cp $(PARTITION_RESULTS)/6_final.$$file $(PARTITION_BUILD)/final.$$file; done
	$(MAKE) --no-print-directory partition-timing PARTITION_STAGE=final PARTITION_TIMING_CORNERS="slow fast typical"

# ECO ON THE ROUTED DATABASE
# The last slew, setup and hold misses are repaired on the extracted wires, the changed nets are routed again, and
# the final report and GDS are written from that database in the flow variant eco.
PARTITION_ECO_RESULTS = $(PARTITION_WORK)/results/asap7/lookup_partition/eco

partition-eco: partition-final
	$(STAMP) $(PARTITION_BUILD)/eco.stamp -o $(PARTITION_ECO_RESULTS)/6_final.gds -s '$(PARTITION_ORFS)' \
	  $(PARTITION_BUILD)/final.stamp flow/lookup_partition/eco.tcl flow/common/split_leaves.tcl -- \
	  $(MAKE) --no-print-directory partition-eco-run
	for file in odb gds spef v def; do cp $(PARTITION_ECO_RESULTS)/6_final.$$file $(PARTITION_BUILD)/final.$$file; done
	$(MAKE) --no-print-directory partition-timing PARTITION_STAGE=final PARTITION_TIMING_CORNERS="slow fast typical"

partition-eco-run:
	mkdir -p $(PARTITION_ECO_RESULTS)
	cp $(PARTITION_RESULTS)/5_route.sdc $(PARTITION_RESULTS)/6_1_fill.sdc $(PARTITION_ECO_RESULTS)/
	$(PARTITION_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/lookup_partition/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_ODB=$(PARTITION_RESULTS)/6_final.odb ECO_SPEF=$(PARTITION_RESULTS)/6_final.spef ECO_ROUTE_CORES=$(PARTITION_ROUTE_CORES)
	$(PARTITION_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# SCAN SHIFT ON THE FINAL NETLIST
partition-scan-check: partition-eco
	scripts/scan_shift_sim.sh $(PARTITION_BUILD)/final.v $(PARTITION_BUILD)/scan_stitch.rpt

# LAYOUT PICTURE
partition-picture: partition-eco
	klayout -zz -r scripts/layout_picture.py -rd input=$(PARTITION_BUILD)/final.def -rd output=runs/lookup_partition.png \
	  -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef" \
	  -rd height=600

# FLOORPLAN AND SCAN TARGETS
PARTITION_CHECK_ODB ?= $(PARTITION_BUILD)/placed.odb

partition-check:
	CHECK_ODB=$(PARTITION_CHECK_ODB) CHECK_CONFIG=flow/lookup_partition/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_partition_floorplan.tcl

# The bad case breaks one rule of each kind, and the check must name every one of them.
PARTITION_BAD_RULES = routing_layers row_halo orientation_way1 halo_rows pin_sides scan_flops

partition-check-bad:
	CHECK_SOURCE=$(PARTITION_CHECK_ODB) CHECK_BAD=$(PARTITION_BUILD)/bad/placed.odb \
	  openroad -exit -no_init -no_splash tests/cases/partition_floorplan_bad.tcl
	CHECK_ODB=$(PARTITION_BUILD)/bad/placed.odb CHECK_CONFIG=tests/cases/partition_floorplan_bad.mk \
	  openroad -exit -no_init -no_splash scripts/check_partition_floorplan.tcl > $(PARTITION_BUILD)/bad/check.log; \
	  test $$? -ne 0
	for rule in $(PARTITION_BAD_RULES); do \
	  grep -q "^FAIL $$rule:" $(PARTITION_BUILD)/bad/check.log || { echo "bad case: $$rule not caught"; exit 1; }; \
	done
	@echo "bad case: the check failed on every broken rule"

# ABSTRACT
# One corner a session: with both loaded, the fast view gets the slow clock-to-output.
partition-abstract: partition-eco
	mkdir -p $(PARTITION_BUILD)/views
	for corner in slow fast typical; do \
	  $(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lookup_partition/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$(CURDIR)/$(PARTITION_BUILD)/final.odb \
	    ABSTRACT_SPEF=$(CURDIR)/$(PARTITION_BUILD)/final.spef \
	    ABSTRACT_SDC=$(CURDIR)/constraints/lookup_partition.func.sdc VIEWS_DIR=$(CURDIR)/$(PARTITION_BUILD)/views \
	    || exit 1; \
	done
	for file in gds v spef; do cp $(PARTITION_BUILD)/final.$$file $(PARTITION_BUILD)/views/lookup_partition.$$file; done
	for mode in func shift; do cp constraints/lookup_partition.$$mode.sdc $(PARTITION_BUILD)/views/lookup_partition.$$mode.sdc; done

# The derated checks of a view must stop on a value that no longer equals its path timed without derates.
partition-views-check-bad: partition-place
	mkdir -p $(PARTITION_BUILD)/bad
	$(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/derated_checks_bad.tcl RUN_LOG_NAME_STEM=derated_checks_bad \
	  ABSTRACT_ODB=$(CURDIR)/$(PARTITION_BUILD)/placed.odb ABSTRACT_SDC=$(CURDIR)/constraints/lookup_partition.func.sdc \
	  VIEWS_DIR=$(CURDIR)/$(PARTITION_BUILD)/bad/views > $(PARTITION_BUILD)/bad/derated_checks.log 2>&1; test $$? -ne 0
	grep '^FAIL derated checks: rst_n setup' $(PARTITION_BUILD)/bad/derated_checks.log || \
	  { echo "bad case: the derated checks passed a raised value, see $(PARTITION_BUILD)/bad/derated_checks.log"; exit 1; }
	@echo "bad case: the derated checks stopped on the raised value"

# GDS AND HAND-OFF VIEWS
# LEF, Liberty of each corner, GDS, netlist, SPEF and the SDC of each mode.
partition: partition-abstract
