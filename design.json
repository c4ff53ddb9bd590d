{
  "top": "dtf_top",
  "files": [
    "rtl/dtf_pkg.sv",
    "rtl/dtf_sync.sv",
    "rtl/dtf_clock_gate.sv",
    "rtl/dtf_delay_line.sv",
    "rtl/dtf_crossbar.sv",
    "rtl/dtf_match_array.sv",
    "rtl/dtf_sequencer.sv",
    "rtl/dtf_hub_port.sv",
    "rtl/dtf_ring_stop.sv",
    "rtl/dtf_tile_regs.sv",
    "rtl/dtf_tile.sv",
    "rtl/dtf_async_fifo.sv",
    "rtl/dtf_ring_node.sv",
    "rtl/dtf_control_pipe.sv",
    "rtl/dtf_hub_link.sv",
    "rtl/dtf_clamp.sv",
    "rtl/dtf_cond_pipe.sv",
    "rtl/dtf_recovery.sv",
    "rtl/dtf_sram_256x64.sv",
    "rtl/dtf_capture.sv",
    "rtl/dtf_mbist.sv",
    "rtl/dtf_power_seq.sv",
    "rtl/dtf_top_regs.sv",
    "rtl/dtf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "fab_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "fab_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dtf_tb",
    "files": ["model/dtf_model.sv", "tb/dtf_tb_pkg.sv", "tb/dtf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=hub", "+test=ring", "+test=registers +fab_period_ns=2.0", "+test=capture", "+test=bist +sram_stuck", "+test=power", "+test=resets", "+test=sram_users", "+test=sequencer", "+test=datapath +fab_period_ns=2.0"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dtf_model.sv",
  "macros": ["fakeram_256x64", "dtf_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/dtf_top/config.mk", "sdc": ["sdc/dtf_top/func.sdc"]},
  "goal": {"figure": "bench_snapshots_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Phoenix: Detecting and Recovering from Permanent Processor Design Bugs with Programmable Hardware, sections 3.2 and 3.4"]}
}
