{
  "top": "dtf_tile",
  "files": [
    "rtl/dtf_pkg.sv",
    "rtl/dtf_clock_gate.sv",
    "rtl/dtf_delay_line.sv",
    "rtl/dtf_crossbar.sv",
    "rtl/dtf_match_array.sv",
    "rtl/dtf_sequencer.sv",
    "rtl/dtf_hub_port.sv",
    "rtl/dtf_ring_stop.sv",
    "rtl/dtf_tile_regs.sv",
    "rtl/dtf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "fab_clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "tile_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dtf_tb",
    "files": [
      "rtl/dtf_sync.sv",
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
      "rtl/dtf_top.sv",
      "sim/fakeram_256x64.v",
      "model/dtf_model.sv",
      "tb/dtf_tb_pkg.sv",
      "tb/dtf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": ["+test=workload", "+test=latency", "+test=hub", "+test=ring", "+test=registers +fab_period_ns=2.0", "+test=capture", "+test=bist +sram_stuck", "+test=power", "+test=resets", "+test=sram_users", "+test=sequencer", "+test=datapath +fab_period_ns=2.0"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dtf_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/dtf_tile/config.mk", "sdc": ["sdc/dtf_tile/flow.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Phoenix: Detecting and Recovering from Permanent Processor Design Bugs with Programmable Hardware, sections 3.2 and 3.4"]}
}
