{
  "top": "sukhona_zgw",
  "files": [
    "rtl/zgw_pkg.sv",
    "rtl/sukhona_zgw.sv",
    "rtl/zgw_ahb.sv",
    "rtl/zgw_buf_write.sv",
    "rtl/zgw_cdc_fifo.sv",
    "rtl/zgw_clock_control.sv",
    "rtl/zgw_clock_gate.sv",
    "rtl/zgw_complete.sv",
    "rtl/zgw_context.sv",
    "rtl/zgw_counter_port.sv",
    "rtl/zgw_desc_ring.sv",
    "rtl/zgw_egress.sv",
    "rtl/zgw_egress_port.sv",
    "rtl/zgw_fifo.sv",
    "rtl/zgw_gf_product.sv",
    "rtl/zgw_gf_reduce.sv",
    "rtl/zgw_ingress.sv",
    "rtl/zgw_init_sweep.sv",
    "rtl/zgw_regfile.sv",
    "rtl/zgw_reset_sync.sv",
    "rtl/zgw_row_arbiter.sv",
    "rtl/zgw_select.sv",
    "rtl/zgw_slot_table.sv",
    "rtl/zgw_sram_32x256.sv",
    "rtl/zgw_sram_32x512.sv",
    "rtl/zgw_sram_8x1024.sv",
    "rtl/zgw_sync2.sv",
    "rtl/zgw_term.sv",
    "rtl/zgw_verify.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "can_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "can_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sukhona_zgw_tb",
    "files": [
      "tb/zgw_tb_pkg.sv",
      "tb/sukhona_zgw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_can",
      "+test=reset_ahb",
      "+test=can_block",
      "+test=short",
      "+test=random_ready",
      "+test=errors",
      "+test=same_id",
      "+test=ahb",
      "+test=murphi_cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zgw_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/sukhona_zgw_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_verify_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
