{
  "top": "tfm_top",
  "files": [
    "build/fabric_reset_seen/src/rtl/common/tfm_pkg.sv",
    "build/fabric_reset_seen/src/rtl/common/clock_gate.sv",
    "build/fabric_reset_seen/src/rtl/common/regfile_128x64.sv",
    "build/fabric_reset_seen/src/rtl/common/reset_sync.sv",
    "build/fabric_reset_seen/src/rtl/common/revision.sv",
    "build/fabric_reset_seen/src/rtl/common/sram_256x32.sv",
    "build/fabric_reset_seen/src/rtl/common/sram_256x64.sv",
    "build/fabric_reset_seen/src/rtl/common/sync_2ff.sv",
    "build/fabric_reset_seen/src/rtl/slice/ascan_capture.sv",
    "build/fabric_reset_seen/src/rtl/slice/ascan_port.sv",
    "build/fabric_reset_seen/src/rtl/slice/cfg_port.sv",
    "build/fabric_reset_seen/src/rtl/slice/corner_turn_port.sv",
    "build/fabric_reset_seen/src/rtl/slice/depth_sequencer.sv",
    "build/fabric_reset_seen/src/rtl/slice/depth_unit.sv",
    "build/fabric_reset_seen/src/rtl/slice/fft_butterfly.sv",
    "build/fabric_reset_seen/src/rtl/slice/fft_engine.sv",
    "build/fabric_reset_seen/src/rtl/slice/fft_sequencer.sv",
    "build/fabric_reset_seen/src/rtl/slice/freq_sum.sv",
    "build/fabric_reset_seen/src/rtl/slice/rotation_lane.sv",
    "build/fabric_reset_seen/src/rtl/slice/row_butterfly.sv",
    "build/fabric_reset_seen/src/rtl/slice/row_end_regs.sv",
    "build/fabric_reset_seen/src/rtl/slice/row_multiplier.sv",
    "build/fabric_reset_seen/src/rtl/slice/row_transform.sv",
    "build/fabric_reset_seen/src/rtl/slice/slice_ctrl.sv",
    "build/fabric_reset_seen/src/rtl/slice/state_banks.sv",
    "build/fabric_reset_seen/src/rtl/slice/table_banks.sv",
    "build/fabric_reset_seen/src/rtl/slice/tfm_slice.sv",
    "build/fabric_reset_seen/src/rtl/top/ascan_rx.sv",
    "build/fabric_reset_seen/src/rtl/top/corner_turn_xbar.sv",
    "build/fabric_reset_seen/src/rtl/top/host_core.sv",
    "build/fabric_reset_seen/src/rtl/top/host_fabric.sv",
    "build/fabric_reset_seen/src/rtl/top/host_if.sv",
    "build/fabric_reset_seen/src/rtl/top/host_queue.sv",
    "build/fabric_reset_seen/src/rtl/top/image_tx.sv",
    "build/fabric_reset_seen/src/rtl/top/pass_through.sv",
    "build/fabric_reset_seen/src/rtl/top/pipe_chain.sv",
    "build/fabric_reset_seen/src/rtl/top/pipe_stage.sv",
    "build/fabric_reset_seen/src/rtl/top/row_reduce.sv",
    "build/fabric_reset_seen/src/rtl/top/shot_ctrl.sv",
    "build/fabric_reset_seen/src/rtl/top/tfm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "fabric_clk",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "pass_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pass_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfm_tb",
    "files": [
      "build/fabric_reset_seen/src/tb/ahb_checker.sv",
      "build/fabric_reset_seen/src/tb/ahb_master.sv",
      "build/fabric_reset_seen/src/tb/ascan_driver.sv",
      "build/fabric_reset_seen/src/tb/axis_checker.sv",
      "build/fabric_reset_seen/src/tb/image_monitor.sv",
      "build/fabric_reset_seen/src/tb/pass_checker.sv",
      "build/fabric_reset_seen/src/tb/pass_dma.sv",
      "build/fabric_reset_seen/src/tb/pass_frontend.sv",
      "build/fabric_reset_seen/src/tb/tfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fabric_reset_seen/src/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=gaps",
      "+test=framing",
      "+test=host",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_pass",
      "+test=reset_all",
      "+test=pass",
      "+test=tables",
      "+test=clamps"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tfm_model.py",
  "macros": [
    "tfm_slice",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tfm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
