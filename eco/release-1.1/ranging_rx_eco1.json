{
  "top": "ranging_rx",
  "files": [
    "build/eco1/rtl/models/fakeram_256x128.sv",
    "build/eco1/rtl/models/fakeram_256x64.sv",
    "build/eco1/rtl/models/fakeregfile_128x64.sv",
    "build/eco1/rtl/sync_2ff.sv",
    "build/eco1/rtl/reset_sync.sv",
    "build/eco1/rtl/clock_mux.sv",
    "build/eco1/rtl/clock_gate.sv",
    "build/eco1/rtl/sram_256x128.sv",
    "build/eco1/rtl/sram_256x64.sv",
    "build/eco1/rtl/regfile_128x64.sv",
    "build/eco1/rtl/ahb_slave.sv",
    "build/eco1/rtl/beam_accumulate.sv",
    "build/eco1/rtl/burst_buffer_port.sv",
    "build/eco1/rtl/burst_sched.sv",
    "build/eco1/rtl/cordic.sv",
    "build/eco1/rtl/corr_array.sv",
    "build/eco1/rtl/corr_lane.sv",
    "build/eco1/rtl/decimator.sv",
    "build/eco1/rtl/dump_arbiter.sv",
    "build/eco1/rtl/fifo_read.sv",
    "build/eco1/rtl/front_end.sv",
    "build/eco1/rtl/halfband.sv",
    "build/eco1/rtl/host_port.sv",
    "build/eco1/rtl/job_engine.sv",
    "build/eco1/rtl/job_results.sv",
    "build/eco1/rtl/lane_rx.sv",
    "build/eco1/rtl/loop_proc.sv",
    "build/eco1/rtl/loop_state.sv",
    "build/eco1/rtl/loop_update.sv",
    "build/eco1/rtl/meas_stream.sv",
    "build/eco1/rtl/nco_phase.sv",
    "build/eco1/rtl/pi_filter.sv",
    "build/eco1/rtl/pss_replica.sv",
    "build/eco1/rtl/reg_bank.sv",
    "build/eco1/rtl/replica_port.sv",
    "build/eco1/rtl/requantizer.sv",
    "build/eco1/rtl/sample_pacer.sv",
    "build/eco1/rtl/window_channel.sv",
    "build/eco1/rtl/window_writer.sv",
    "build/eco1/rtl/ranging_rx.sv"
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
