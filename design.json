{
  "top": "ranging_rx",
  "files": [
    "rtl/models/fakeram_256x128.sv",
    "rtl/models/fakeram_256x64.sv",
    "rtl/models/fakeregfile_128x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_128x64.sv",
    "rtl/ahb_slave.sv",
    "rtl/beam_accumulate.sv",
    "rtl/burst_buffer_port.sv",
    "rtl/burst_sched.sv",
    "rtl/cordic.sv",
    "rtl/corr_array.sv",
    "rtl/corr_lane.sv",
    "rtl/decimator.sv",
    "rtl/dump_arbiter.sv",
    "rtl/fifo_read.sv",
    "rtl/front_end.sv",
    "rtl/halfband.sv",
    "rtl/host_port.sv",
    "rtl/job_engine.sv",
    "rtl/job_results.sv",
    "rtl/lane_rx.sv",
    "rtl/loop_proc.sv",
    "rtl/loop_state.sv",
    "rtl/loop_update.sv",
    "rtl/meas_stream.sv",
    "rtl/nco_phase.sv",
    "rtl/pi_filter.sv",
    "rtl/pss_replica.sv",
    "rtl/reg_bank.sv",
    "rtl/replica_port.sv",
    "rtl/requantizer.sv",
    "rtl/sample_pacer.sv",
    "rtl/window_channel.sv",
    "rtl/window_writer.sv",
    "rtl/ranging_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx0_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "rx1_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ranging_rx_tb",
    "files": [
      "tb/model/ranging_model_pkg.sv",
      "tb/ranging_tb_pkg.sv",
      "tb/ranging_check_pkg.sv",
      "tb/lane_source.sv",
      "tb/ahb_master.sv",
      "tb/stream_sink.sv",
      "tb/ranging_rx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lane_timing",
      "+test=pacing",
      "+test=reset_core",
      "+test=reset_domains",
      "+test=stream",
      "+test=windows"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/ranging_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "macs_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Creating a Custom 32-bit Pipelined RISC-V SoC with a hardware accelerated Field Oriented Control (FOC) Engine"
    ]
  }
}