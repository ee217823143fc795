{
  "top": "fde_engine",
  "files": [
    "build/release-1.3.1/src/rtl/fde_pkg.sv",
    "build/release-1.3.1/src/rtl/clock_gate.sv",
    "build/release-1.3.1/src/rtl/clock_mux.sv",
    "build/release-1.3.1/src/rtl/fde_bin.sv",
    "build/release-1.3.1/src/rtl/fde_cfg.sv",
    "build/release-1.3.1/src/rtl/fde_cmul.sv",
    "build/release-1.3.1/src/rtl/fde_commutator.sv",
    "build/release-1.3.1/src/rtl/fde_datapath.sv",
    "build/release-1.3.1/src/rtl/fde_delay.sv",
    "build/release-1.3.1/src/rtl/fde_dif_stage.sv",
    "build/release-1.3.1/src/rtl/fde_discard.sv",
    "build/release-1.3.1/src/rtl/fde_dit_stage.sv",
    "build/release-1.3.1/src/rtl/fde_engine.sv",
    "build/release-1.3.1/src/rtl/fde_errbuf.sv",
    "build/release-1.3.1/src/rtl/fde_fft.sv",
    "build/release-1.3.1/src/rtl/fde_ifft.sv",
    "build/release-1.3.1/src/rtl/fde_inbuf.sv",
    "build/release-1.3.1/src/rtl/fde_lms.sv",
    "build/release-1.3.1/src/rtl/fde_outbuf.sv",
    "build/release-1.3.1/src/rtl/fde_rndsat.sv",
    "build/release-1.3.1/src/rtl/fde_slicer.sv",
    "build/release-1.3.1/src/rtl/fde_twiddle.sv",
    "build/release-1.3.1/src/rtl/reset_sync.sv",
    "build/release-1.3.1/src/rtl/sram_rf32x46.sv",
    "build/release-1.3.1/src/rtl/sram_rf64x64.sv",
    "build/release-1.3.1/src/rtl/sram_sp128x64.sv",
    "build/release-1.3.1/src/rtl/sram_sp64x28.sv",
    "build/release-1.3.1/src/rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "config": "build/release-1.3.1/src/flow/config.mk",
    "sdc": [
      "build/release-1.3.1/src/constraints/fde_engine.func.sdc"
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
