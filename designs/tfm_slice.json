{
  "top": "tfm_slice",
  "files": [
    "rtl/common/tfm_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/revision.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/slice/ascan_capture.sv",
    "rtl/slice/ascan_port.sv",
    "rtl/slice/cfg_port.sv",
    "rtl/slice/corner_turn_port.sv",
    "rtl/slice/depth_sequencer.sv",
    "rtl/slice/depth_unit.sv",
    "rtl/slice/fft_butterfly.sv",
    "rtl/slice/fft_engine.sv",
    "rtl/slice/fft_sequencer.sv",
    "rtl/slice/freq_sum.sv",
    "rtl/slice/rotation_lane.sv",
    "rtl/slice/row_butterfly.sv",
    "rtl/slice/row_end_regs.sv",
    "rtl/slice/row_multiplier.sv",
    "rtl/slice/row_transform.sv",
    "rtl/slice/slice_ctrl.sv",
    "rtl/slice/state_banks.sv",
    "rtl/slice/table_banks.sv",
    "rtl/slice/tfm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tfm_tb",
    "files": [
      "rtl/common/tfm_pkg.sv",
      "rtl/common/clock_gate.sv",
      "rtl/common/regfile_128x64.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/revision.sv",
      "rtl/common/sram_256x32.sv",
      "rtl/common/sram_256x64.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/top/ascan_rx.sv",
      "rtl/top/corner_turn_xbar.sv",
      "rtl/top/host_core.sv",
      "rtl/top/host_fabric.sv",
      "rtl/top/host_if.sv",
      "rtl/top/host_queue.sv",
      "rtl/top/image_tx.sv",
      "rtl/top/pass_through.sv",
      "rtl/top/pipe_chain.sv",
      "rtl/top/pipe_stage.sv",
      "rtl/top/row_reduce.sv",
      "rtl/top/shot_ctrl.sv",
      "rtl/top/tfm_top.sv",
      "build/bench/src/tb/ahb_checker.sv",
      "build/bench/src/tb/ahb_master.sv",
      "build/bench/src/tb/ascan_driver.sv",
      "build/bench/src/tb/axis_checker.sv",
      "build/bench/src/tb/image_monitor.sv",
      "build/bench/src/tb/pass_checker.sv",
      "build/bench/src/tb/pass_dma.sv",
      "build/bench/src/tb/pass_frontend.sv",
      "build/bench/src/tb/tfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bench/src/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=reset_core",
      "+test=tables",
      "+test=clamps"
    ],
    "instance": "dut.u_slice_0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tfm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tfm_slice.func.sdc"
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
