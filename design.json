{
  "top": "csu",
  "files": [
    "rtl/csu_clock_gate.sv",
    "rtl/csu_reset_sync.sv",
    "rtl/csu_atom_skid.sv",
    "rtl/csu_transform.sv",
    "rtl/csu_index.sv",
    "rtl/csu_wrap.sv",
    "rtl/csu_weights.sv",
    "rtl/csu_lane.sv",
    "rtl/csu_crossbar.sv",
    "rtl/csu_front.sv",
    "rtl/csu_bank_ram.sv",
    "rtl/csu_acc_slice.sv",
    "rtl/csu_readout.sv",
    "rtl/csu_ctrl.sv",
    "rtl/csu_regs.sv",
    "rtl/csu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "clk_reg", "period_ns": 1.778, "target_ns": 1.778}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "csu_tb",
    "files": ["tb/csu_tb_reference.sv", "tb/csu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=idle", "+test=odd", "+test=kz56",
                 "+test=backpressure", "+test=regs", "+test=flush", "+test=reset_core",
                 "+test=reset_reg", "+test=weights", "+test=forward", "+test=vectors"]
  },
  "spec": "doc/specification.rst",
  "model": "model/csu_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/csu.sdc"]},
  "goal": {"figure": "bench_updates_per_cycle", "claimed": 4},
  "lineage": {"kind": "own", "documents": []}
}
