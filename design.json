{
  "top": "cachalot_eir",
  "files": [
    "rtl/eir_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_pipe.sv",
    "rtl/lookup_hash.sv",
    "rtl/bucket_ram.sv",
    "rtl/stash.sv",
    "rtl/slot_select.sv",
    "rtl/profile_table.sv",
    "rtl/result_stage.sv",
    "rtl/maint_port.sv",
    "rtl/lookup_partition.sv",
    "rtl/insert_engine.sv",
    "rtl/maint_bus.sv",
    "rtl/bist_controller.sv",
    "rtl/reg_bridge.sv",
    "rtl/control_regs.sv",
    "rtl/cachalot_eir.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk0", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk1", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk2", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk3", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cachalot_eir_tb",
    "files": ["tb/eir_ref_model.sv", "tb/cachalot_eir_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=moves", "+test=profile", "+test=profile_table", "+test=stash",
                 "+test=clear", "+test=bist +sram_fault", "+test=core_reset", "+test=reg_reset", "+test=shift",
                 "+test=regs", "+test=bridge_reset"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/eir_ref_model.sv",
  "macros": ["fakeram_256x128", "lookup_partition"],
  "platform": "asap7",
  "flow": {"config": "flow/cachalot_eir/config.mk", "sdc": ["constraints/cachalot_eir.func.sdc", "constraints/cachalot_eir.shift.sdc"]},
  "goal": {"figure": "bench_pipe_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
