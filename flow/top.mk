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

.PHONY: top-synth top-floorplan top-place top-timing top-check top-check-bad top-cts top-cts-run top-route top-final top-eco \
  top-eco-repair top-eco-repair-run top-eco-clean top-eco-clean-run top-eco-run top-views \
  top-picture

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
	  $(TOP_VIEW_FILES) flow/cachalot_eir/config.mk $(TOP_SDC) $(addprefix flow/cachalot_eir/,outline.tcl floorplan.tcl pdn.tcl upper_grid.tcl) \
	  flow/lookup_partition/scan_swap.tcl -- \
	  $(TOP_ORFS) do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb

# PLACEMENT
top-place: top-floorplan
	$(TOP_STAMP) $(TOP_BUILD)/place.stamp -o $(TOP_RESULTS)/3_place.odb -s '$(TOP_ORFS)' $(TOP_BUILD)/floorplan.stamp \
	  $(addprefix flow/cachalot_eir/,regions.tcl pins.tcl fence_buffers.tcl place_repair.tcl scan.tcl) flow/common/scan_stitch.tcl -- \
	  $(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.odb
	cp $(TOP_WORK)/reports/asap7/cachalot_eir/base/scan_stitch.rpt $(TOP_BUILD)/scan_stitch.rpt
	$(MAKE) --no-print-directory top-timing

# TIMING BY STAGE
# Each mode and corner is read in a session of its own. A stage is placed (ideal clocks), cts or final (extracted
# parasitics).
TOP_STAGE ?= placed
TOP_TIMING_CORNERS ?= slow

top-timing:
	for corner in $(TOP_TIMING_CORNERS); do for mode in func shift; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cachalot_eir/report_timing.tcl \
	    RUN_LOG_NAME_STEM=report_timing_$(TOP_STAGE)_$${mode}_$$corner TIMING_STAGE=$(TOP_STAGE) TIMING_CORNER=$$corner \
	    TIMING_ODB=$(CURDIR)/$(TOP_BUILD)/$(TOP_STAGE).odb TIMING_SPEF=$(CURDIR)/$(TOP_BUILD)/final.spef \
	    TIMING_SDC=$(CURDIR)/constraints/cachalot_eir.$$mode.sdc \
	    TIMING_REPORT=$(CURDIR)/$(TOP_BUILD)/reports/$(TOP_STAGE)_timing_$${mode}_$$corner.rpt || exit 1; \
	done; done

# CLOCK TREE
# The shift stage repairs the tree stage's database in the shift mode and writes the database that global routing
# reads.
top-cts: top-place
	$(TOP_STAMP) $(TOP_BUILD)/cts.stamp -o $(TOP_RESULTS)/4_cts.odb -s '$(TOP_ORFS)' $(TOP_BUILD)/place.stamp \
	  $(addprefix flow/cachalot_eir/,cts_prepare.tcl cts_repair.tcl clock_arrival.tcl shift_repair.tcl) \
	  flow/common/split_leaves.tcl -- \
	  $(MAKE) --no-print-directory top-cts-run
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/cts.odb
	$(MAKE) --no-print-directory top-timing TOP_STAGE=cts TOP_TIMING_CORNERS="slow fast"

top-cts-run:
	$(TOP_ORFS) do-cts
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cachalot_eir/shift_repair.tcl RUN_LOG_NAME_STEM=4_2_shift_repair \
	  SHIFT_ODB=$(TOP_RESULTS)/4_1_cts.odb SHIFT_OUT=$(TOP_RESULTS)/4_cts.odb

# ROUTING
# Detailed routing takes twelve threads. The count is fixed, because the router's result depends on it.
TOP_ROUTE_CORES = 12
# Detailed routing stops at iteration 24, as the ECO's routing does. In run 32 the router was down to seven markers at
# iteration 21, on M2 and M3 beside the VDD and VSS via stacks of the M5 straps at x = 433.6 and 563.0 um. It held six
# from iteration 32 to 52, and its stubborn-tile iteration 53 was still running after about 40 minutes. The ECO's
# routing rounds route that region again, and its cleaning stage moves the cells at the markers that are left
# (eco_clean.tcl).
TOP_ROUTE_END_ITERATION = 24

top-route: top-cts
	$(TOP_STAMP) $(TOP_BUILD)/grt.stamp -o $(TOP_RESULTS)/5_1_grt.odb -s '$(TOP_ORFS)' $(TOP_BUILD)/cts.stamp \
	  flow/cachalot_eir/global_route.tcl flow/cachalot_eir/global_route_final.tcl -- \
	  $(TOP_ORFS) do-5_1_grt
	$(TOP_STAMP) $(TOP_BUILD)/route.stamp -o $(TOP_RESULTS)/5_route.odb -s '$(TOP_ORFS)' \
	  -s 'end iteration $(TOP_ROUTE_END_ITERATION)' $(TOP_BUILD)/grt.stamp -- \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_END_ITERATION) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE, GDS AND NETLIST
top-final: top-route
	$(TOP_STAMP) $(TOP_BUILD)/final.stamp -o $(TOP_RESULTS)/6_final.gds -s '$(TOP_ORFS)' $(TOP_BUILD)/route.stamp \
	  $(TOP_VIEWS)/lookup_partition.gds $(addprefix flow/cachalot_eir/,final_rc.tcl final_report.tcl) -- \
	  $(TOP_ORFS) do-finish do-gds
	for file in odb gds spef v def; do cp $(TOP_RESULTS)/6_final.$$file $(TOP_BUILD)/final.$$file; done
	$(MAKE) --no-print-directory top-timing TOP_STAGE=final TOP_TIMING_CORNERS="slow fast"

# ECO ON THE ROUTED DATABASE
# The balance stage moves the reset synchronizer's second flop and puts delay buffers in front of early samplers and
# partition clock pins. The shift stage then repairs timing in the shift mode. The repair stage repairs setup and
# hold on the extracted wires in the functional mode, and can split long clock leaves and repair slew first, then
# routes the changed nets again, extracts the result and repairs and routes once more. The threshold-voltage stage
# then repairs the last data slew and setup misses by swaps that keep every footprint and wire, and the shift-mode
# swap stage slows cells on the last short shift paths the same way.
# The stub stage takes each V1 via that lies on none of its net's pins out of the wire, and writes the wire back
# otherwise unchanged; it routes nothing.
# The grid stage builds M8 and M9 again from the grid file, which a database routed before that file changed needs.
# The final report and GDS are written from that database in the flow variant eco (TOP_ECO_VARIANT, which a trial
# of the ECO stages sets to a name of its own).
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/cachalot_eir/$(TOP_ECO_VARIANT)

# Splitting the long clock leaves and the slew repair are off: on run 15 they changed 2,438 cells, and the incremental
# global routing of their 11,247 nets had not converged after 45 minutes. Setup and hold repair alone changed 927.
TOP_ECO_SPLIT_LEAVES ?= 0
TOP_ECO_REPAIR_DESIGN ?= 0

# Setup margin of the threshold-voltage swaps, the kit's slew limit at the slow corner and the margin below it at
# which a data driver is swapped to SL, in ps. The stage's own session reads setup about 4 ps more kindly than a
# session in sign-off's order, so the setup margin asks for more than that gap. On run 25's repaired database the
# stage stopped at +4.17 ps in its own session, which was +0.03 ps in sign-off's order.
TOP_ECO_VT_MARGIN ?= 8
# Further setup margin on paths into a partition's inputs, whose views time each pin at an ideal slew (eco_vt.tcl).
TOP_ECO_VT_PIN_MARGIN ?= 30
TOP_ECO_VT_SLEW_LIMIT ?= 320
TOP_ECO_VT_SLEW_MARGIN ?= 20

# Shift hold margin of the slower-threshold swaps, and the functional setup slack that a cell must have to be
# slowed, in ps.
TOP_ECO_SHIFT_HOLD_MARGIN ?= 4
TOP_ECO_SHIFT_VT_SETUP ?= 50

top-eco-repair: top-final
	$(TOP_STAMP) $(TOP_BUILD)/eco_repair.stamp -o $(TOP_ECO_RESULTS)/6_0_eco.odb -s '$(TOP_ORFS)' $(TOP_BUILD)/final.stamp \
	  $(addprefix flow/cachalot_eir/,eco_balance.tcl clock_arrival.tcl eco_shift.tcl eco.tcl extract.tcl) flow/common/split_leaves.tcl -- \
	  $(MAKE) --no-print-directory top-eco-repair-run

top-eco-repair-run:
	mkdir -p $(TOP_ECO_RESULTS)
	rm -f $(TOP_ECO_RESULTS)/6_0_eco_drc_*.rpt
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/cachalot_eir/eco_balance.tcl RUN_LOG_NAME_STEM=6_0_eco_balance \
	  ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef ECO_OUT=$(TOP_ECO_RESULTS)/6_0_eco_balance.odb \
	  ECO_BALANCE_CELLS=$(TOP_ECO_RESULTS)/6_0_eco_balance.cells ECO_BALANCE_NETS=$(TOP_ECO_RESULTS)/6_0_eco_balance.nets
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/cachalot_eir/eco_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_shift \
	  ECO_ODB=$(TOP_ECO_RESULTS)/6_0_eco_balance.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef \
	  ECO_OUT=$(TOP_ECO_RESULTS)/6_0_eco_shift.odb ECO_SHIFT_CELLS=$(TOP_ECO_RESULTS)/6_0_eco_shift.cells
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/cachalot_eir/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_ODB=$(TOP_ECO_RESULTS)/6_0_eco_shift.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef \
	  ECO_SHIFT_CELLS=$(TOP_ECO_RESULTS)/6_0_eco_shift.cells ECO_BALANCE_CELLS=$(TOP_ECO_RESULTS)/6_0_eco_balance.cells \
	  ECO_BALANCE_NETS=$(TOP_ECO_RESULTS)/6_0_eco_balance.nets ECO_OUT=$(TOP_ECO_RESULTS)/6_0_eco.odb ECO_ROUTE_CORES=$(TOP_ROUTE_CORES) \
	  ECO_SPLIT_LEAVES=$(TOP_ECO_SPLIT_LEAVES) ECO_REPAIR_DESIGN=$(TOP_ECO_REPAIR_DESIGN)

# The cleaning stage and its extraction have a stamp of their own, and so have the swap stages and the grid, so that
# a change to a later stage leaves the routed work before it as it is.
top-eco-clean: top-eco-repair
	$(TOP_STAMP) $(TOP_BUILD)/eco_clean.stamp -o $(TOP_ECO_RESULTS)/6_0_eco_clean.odb -o $(TOP_ECO_RESULTS)/6_0_eco_extract.spef \
	  -s '$(TOP_ORFS)' $(TOP_BUILD)/eco_repair.stamp $(addprefix flow/cachalot_eir/,eco_clean.tcl eco_clean.pins extract.tcl global_route.tcl) -- \
	  $(MAKE) --no-print-directory top-eco-clean-run

top-eco: top-eco-clean
	$(TOP_STAMP) $(TOP_BUILD)/eco.stamp -o $(TOP_ECO_RESULTS)/6_final.gds -s '$(TOP_ORFS)' $(TOP_BUILD)/eco_clean.stamp \
	  $(addprefix flow/cachalot_eir/,eco_trim.tcl clock_arrival.tcl extract.tcl global_route.tcl eco_vt.tcl threshold_swap.tcl eco_shift_vt.tcl eco_stub.tcl eco_grid.tcl pdn.tcl upper_grid.tcl final_rc.tcl) -- \
	  $(MAKE) --no-print-directory top-eco-run
	for file in odb gds spef v def; do cp $(TOP_ECO_RESULTS)/6_final.$$file $(TOP_BUILD)/final.$$file; done
	$(MAKE) --no-print-directory top-timing TOP_STAGE=final TOP_TIMING_CORNERS="slow fast"

# The cleaning stage moves the cells at the routing markers that the repair stage left and routes their nets again
# (eco_clean.tcl). The result is extracted in a session that never writes it (extract.tcl says why).
# When detailed routing stops with DRT-1231, the stage runs again in a new session with the failing pins' nets
# routed from the start as well, at most three times. eco_clean.pins holds the pins found so far.
TOP_ECO_CLEAN_PINS = $(TOP_ECO_RESULTS)/6_0_eco_clean.pins
TOP_ECO_CLEAN_LOG = $(TOP_WORK)/logs/asap7/cachalot_eir/$(TOP_ECO_VARIANT)/6_0_eco_clean.log

top-eco-clean-run:
	rm -f $(TOP_ECO_CLEAN_PINS)
	for attempt in 1 2 3; do \
	  pins=$(CURDIR)/flow/cachalot_eir/eco_clean.pins; \
	  test -f $(TOP_ECO_CLEAN_PINS) && pins="$$pins $(TOP_ECO_CLEAN_PINS)"; \
	  $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/cachalot_eir/eco_clean.tcl RUN_LOG_NAME_STEM=6_0_eco_clean \
	    ECO_ODB=$(TOP_ECO_RESULTS)/6_0_eco.odb ECO_OUT=$(TOP_ECO_RESULTS)/6_0_eco_clean.odb ECO_CLEAN_REACH=1 \
	    ECO_DRC_REPORTS="$(TOP_ECO_RESULTS)/6_0_eco_drc_1.rpt $(TOP_ECO_RESULTS)/6_0_eco_drc_2.rpt" ECO_ROUTE_CORES=$(TOP_ROUTE_CORES) \
	    ECO_CLEAN_PIN_FILES="$$pins" && break; \
	  test $$attempt -lt 3 || exit 1; \
	  new=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(TOP_ECO_CLEAN_LOG)); \
	  test -n "$$new" || { echo "cleaning stage: stopped without DRT-1231, see $(TOP_ECO_CLEAN_LOG)"; exit 1; }; \
	  ! cat $$pins | grep -qxF "$$new" || { echo "cleaning stage: DRT-1231 again on $$new"; exit 1; }; \
	  echo "$$new" >> $(TOP_ECO_CLEAN_PINS); \
	  cp $(TOP_ECO_CLEAN_LOG) $(TOP_ECO_CLEAN_LOG:.log=_$$attempt.log); \
	done
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/cachalot_eir/extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract \
	  EXTRACT_ODB=$(TOP_ECO_RESULTS)/6_0_eco_clean.odb EXTRACT_SPEF=$(TOP_ECO_RESULTS)/6_0_eco_extract.spef

# The clock trim mends the clock limits on the cleaned database's extracted wires (eco_trim.tcl), in ps at SS. The
# port skew limit is sign-off's, 5% of the core clock's period.
TOP_ECO_TRIM_MARGIN ?= 10
TOP_ECO_TRIM_PIN_SPREAD ?= 12
TOP_ECO_TRIM_HOLD_FLOOR ?= 3

top-eco-run:
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/cachalot_eir/eco_trim.tcl RUN_LOG_NAME_STEM=6_0_eco_trim \
	  ECO_ODB=$(TOP_ECO_RESULTS)/6_0_eco_clean.odb ECO_SPEF=$(TOP_ECO_RESULTS)/6_0_eco_extract.spef ECO_OUT=$(TOP_ECO_RESULTS)/6_0_eco_trim.odb \
	  ECO_TRIM_INSERTION_LIMIT=595 ECO_TRIM_PORT_SKEW=41.65 ECO_TRIM_MARGIN=$(TOP_ECO_TRIM_MARGIN) ECO_TRIM_HOLD_FLOOR=$(TOP_ECO_TRIM_HOLD_FLOOR) ECO_TRIM_PIN_SPREAD=$(TOP_ECO_TRIM_PIN_SPREAD) ECO_ROUTE_CORES=$(TOP_ROUTE_CORES)
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/cachalot_eir/extract.tcl RUN_LOG_NAME_STEM=6_0_eco_trim_extract \
	  EXTRACT_ODB=$(TOP_ECO_RESULTS)/6_0_eco_trim.odb EXTRACT_SPEF=$(TOP_ECO_RESULTS)/6_0_eco_trim.spef
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/cachalot_eir/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt \
	  ECO_ODB=$(TOP_ECO_RESULTS)/6_0_eco_trim.odb ECO_SPEF=$(TOP_ECO_RESULTS)/6_0_eco_trim.spef ECO_OUT=$(TOP_ECO_RESULTS)/6_0_eco_vt.odb ECO_VT_MARGIN=$(TOP_ECO_VT_MARGIN) \
	  ECO_VT_PIN_MARGIN=$(TOP_ECO_VT_PIN_MARGIN) \
	  ECO_VT_SLEW_LIMIT=$(TOP_ECO_VT_SLEW_LIMIT) ECO_VT_SLEW_MARGIN=$(TOP_ECO_VT_SLEW_MARGIN) \
	  ECO_SETUP_SLACK=$(TOP_ECO_RESULTS)/6_0_eco_vt.setup
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/cachalot_eir/eco_shift_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_shift_vt \
	  ECO_ODB=$(TOP_ECO_RESULTS)/6_0_eco_vt.odb ECO_SPEF=$(TOP_ECO_RESULTS)/6_0_eco_trim.spef \
	  ECO_SETUP_SLACK=$(TOP_ECO_RESULTS)/6_0_eco_vt.setup ECO_OUT=$(TOP_ECO_RESULTS)/6_0_eco_shift_vt.odb \
	  ECO_SHIFT_HOLD_MARGIN=$(TOP_ECO_SHIFT_HOLD_MARGIN) ECO_SHIFT_VT_SETUP=$(TOP_ECO_SHIFT_VT_SETUP)
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/cachalot_eir/eco_stub.tcl RUN_LOG_NAME_STEM=6_0_eco_stub \
	  ECO_ODB=$(TOP_ECO_RESULTS)/6_0_eco_shift_vt.odb ECO_OUT=$(TOP_ECO_RESULTS)/6_0_eco_stub.odb ECO_ROUTE_CORES=$(TOP_ROUTE_CORES)
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/cachalot_eir/eco_grid.tcl RUN_LOG_NAME_STEM=6_0_eco_grid \
	  ECO_ODB=$(TOP_ECO_RESULTS)/6_0_eco_stub.odb ECO_OUT=$(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_final.sdc do-6_report do-gds

# VIEWS
# One corner a session: with both loaded, the fast view gets the slow clock-to-output.
top-views: top-eco
	mkdir -p $(TOP_BUILD)/views
	for corner in slow fast typical; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cachalot_eir/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$(CURDIR)/$(TOP_BUILD)/final.odb \
	    ABSTRACT_SPEF=$(CURDIR)/$(TOP_BUILD)/final.spef ABSTRACT_SDC=$(CURDIR)/constraints/cachalot_eir.func.sdc \
	    VIEWS_DIR=$(CURDIR)/$(TOP_BUILD)/views || exit 1; \
	done
	for file in gds v spef; do cp $(TOP_BUILD)/final.$$file $(TOP_BUILD)/views/cachalot_eir.$$file; done
	for mode in func shift; do cp constraints/cachalot_eir.$$mode.sdc $(TOP_BUILD)/views/cachalot_eir.$$mode.sdc; done

# LAYOUT PICTURE
top-picture: top-eco
	klayout -zz -r scripts/layout_picture.py -rd input=$(TOP_BUILD)/final.def -rd output=runs/cachalot_eir.png \
	  -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(abspath $(TOP_VIEWS))/lookup_partition.lef" \
	  -rd height=300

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
