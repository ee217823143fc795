{
  "top": "fde_engine",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/fde_bin.sv",
    "rtl/fde_cfg.sv",
    "rtl/fde_cmul.sv",
    "rtl/fde_commutator.sv",
    "rtl/fde_datapath.sv",
    "rtl/fde_delay.sv",
    "rtl/fde_dif_stage.sv",
    "rtl/fde_discard.sv",
    "rtl/fde_dit_stage.sv",
    "rtl/fde_engine.sv",
    "rtl/fde_errbuf.sv",
    "rtl/fde_fft.sv",
    "rtl/fde_ifft.sv",
    "rtl/fde_inbuf.sv",
    "rtl/fde_lms.sv",
    "rtl/fde_outbuf.sv",
    "rtl/fde_rndsat.sv",
    "rtl/fde_slicer.sv",
    "rtl/fde_twiddle.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_rf32x46.sv",
    "rtl/sram_rf64x64.sv",
    "rtl/sram_sp128x64.sv",
    "rtl/sram_sp64x28.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fe_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "fec_clk",
      "period_ns": 1.5059,
      "target_ns": 1.5059
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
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
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fec_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fde_tb",
    "files": [
      "tb/fde_ref_pkg.sv",
      "tb/fde_bench_pkg.sv",
      "tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=golden +case=golden,step,flags,keep +seed=2",
      "+test=packets +seed=5",
      "+test=tapstep +seed=6",
      "+test=credits +seed=7",
      "+test=resets_fe +seed=8",
      "+test=resets_core +seed=9",
      "+test=resets_fec +seed=10",
      "+test=linkup +seed=11",
      "+test=malformed +seed=12",
      "+test=smallstep +seed=13",
      "+test=testmode +seed=14"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fde_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x28",
    "fakeregfile_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/derivative/src/flow/config.mk",
    "sdc": [
      "build/derivative/src/constraints/fde_engine_1100.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_32_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
