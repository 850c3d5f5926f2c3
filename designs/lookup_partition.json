{
  "top": "lookup_partition",
  "files": [
    "rtl/eir_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/lookup_hash.sv",
    "rtl/bucket_ram.sv",
    "rtl/stash.sv",
    "rtl/slot_select.sv",
    "rtl/profile_table.sv",
    "rtl/result_stage.sv",
    "rtl/maint_port.sv",
    "rtl/lookup_partition.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cachalot_eir_tb",
    "files": ["rtl/clock_mux.sv", "rtl/sync_2ff.sv", "rtl/reset_pipe.sv", "rtl/insert_engine.sv", "rtl/maint_bus.sv",
              "rtl/bist_controller.sv", "rtl/reg_bridge.sv", "rtl/control_regs.sv", "rtl/cachalot_eir.sv",
              "tb/eir_ref_model.sv", "tb/cachalot_eir_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition_0",
    "plusargs": ["+test=workload", "+test=moves", "+test=profile", "+test=profile_table", "+test=stash",
                 "+test=clear", "+test=bist +sram_fault", "+test=core_reset", "+test=reg_reset", "+test=shift",
                 "+test=regs"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/eir_ref_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/lookup_partition/config.mk", "sdc": ["constraints/lookup_partition.func.sdc", "constraints/lookup_partition.shift.sdc"]},
  "goal": {"figure": "bench_pipe_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
