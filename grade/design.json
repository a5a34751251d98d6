{
  "top": "aclr_sem",
  "files": [
    "build/grade/rtl/aclr_accum.sv",
    "build/grade/rtl/aclr_accum_add.sv",
    "build/grade/rtl/aclr_async_fifo.sv",
    "build/grade/rtl/aclr_clock_gate.sv",
    "build/grade/rtl/aclr_db.sv",
    "build/grade/rtl/aclr_db_log2_rom.sv",
    "build/grade/rtl/aclr_fft.sv",
    "build/grade/rtl/aclr_fft_butterfly.sv",
    "build/grade/rtl/aclr_fft_stage.sv",
    "build/grade/rtl/aclr_fft_stage_sram.sv",
    "build/grade/rtl/aclr_fft_twiddle.sv",
    "build/grade/rtl/aclr_fft_twiddle_rom.sv",
    "build/grade/rtl/aclr_fma.sv",
    "build/grade/rtl/aclr_fma_lzc.sv",
    "build/grade/rtl/aclr_framer.sv",
    "build/grade/rtl/aclr_mapper.sv",
    "build/grade/rtl/aclr_power.sv",
    "build/grade/rtl/aclr_readout.sv",
    "build/grade/rtl/aclr_regs.sv",
    "build/grade/rtl/aclr_reset_sync.sv",
    "build/grade/rtl/aclr_ring.sv",
    "build/grade/rtl/aclr_seq.sv",
    "build/grade/rtl/aclr_sram256.sv",
    "build/grade/rtl/aclr_sram512.sv",
    "build/grade/rtl/aclr_sync.sv",
    "build/grade/rtl/aclr_sem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aclr_sem_tb",
    "files": [
      "tb/aclr_tb_pkg.sv",
      "tb/aclr_tb_if.sv",
      "tb/aclr_tb_test_pkg.sv",
      "tb/aclr_tb_clocks.sv",
      "tb/aclr_tb_ring_master.sv",
      "tb/aclr_tb_iq_driver.sv",
      "tb/aclr_tb_lo_model.sv",
      "tb/aclr_tb_readout.sv",
      "tb/aclr_tb_monitor.sv",
      "tb/aclr_sem_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +ring_phase_ns=0.0",
      "+test=bpp +ring_phase_ns=5.1",
      "+test=fastack +ring_phase_ns=9.7",
      "+test=channels +ring_phase_ns=2.3",
      "+test=ring +ring_phase_ns=1.1",
      "+test=readout +ring_phase_ns=12.9",
      "+test=reset_clk +ring_phase_ns=7.4",
      "+test=reset_ring +ring_phase_ns=3.9",
      "+test=errors +ring_phase_ns=11.6",
      "+test=spanstart +ring_phase_ns=6.2",
      "+test=stress +ring_phase_ns=8.3",
      "+test=scan +ring_phase_ns=10.4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aclr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "grade/settings.tcl",
    "sdc": [
      "constraints/aclr_sem_83mhz.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_bin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Split-path Fused Floating Point Multiply Accumulate (FPMAC)"
    ]
  }
}
