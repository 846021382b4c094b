{
  "top": "chinle_ptw",
  "files": ["build/patched/src/rtl/ptw_pkg.sv", "build/patched/src/rtl/ptw_sync.sv",
            "build/patched/src/rtl/ptw_reset_sync.sv", "build/patched/src/rtl/ptw_clock_gate.sv",
            "build/patched/src/rtl/ptw_data_ram.sv", "build/patched/src/rtl/ptw_tag_ram.sv",
            "build/patched/src/rtl/ptw_decode.sv", "build/patched/src/rtl/ptw_fill.sv",
            "build/patched/src/rtl/ptw_read.sv", "build/patched/src/rtl/ptw_lookup.sv",
            "build/patched/src/rtl/ptw_slots.sv", "build/patched/src/rtl/ptw_regs.sv",
            "build/patched/src/rtl/ptw_cfg_bridge.sv", "build/patched/src/rtl/chinle_ptw.sv"],
  "inc": [],
  "clocks": [{"port": "clk_walk", "period_ns": 1.25, "target_ns": 1.25},
             {"port": "clk_cfg", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_walk_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {"top": "chinle_ptw_tb",
            "files": ["build/patched/src/model/ptw_ref.sv", "build/patched/src/tb/ptw_bench_pkg.sv",
                      "build/patched/src/tb/ptw_l2_model.sv", "build/patched/src/tb/ptw_tlb_driver.sv",
                      "build/patched/src/tb/ptw_cfg_driver.sv", "build/patched/src/tb/chinle_ptw_tb.sv"],
            "inc": [], "data": [], "seconds": 10,
            "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=merge", "+test=prefetch", "+test=invalidate", "+test=registers", "+test=axi_errors", "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3", "+test=reset_transfer +seed=4 +verilator+rand+reset+2 +verilator+seed+4", "+test=demand_fault", "+test=evict_interleave"]},
  "spec": "doc/specification.rst",
  "model": "build/patched/src/model/ptw_ref.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/chinle_ptw.sdc"]},
  "goal": {"figure": "bench_hit_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
