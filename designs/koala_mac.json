{
  "top": "koala_mac",
  "files": [
    "rtl/koala_pkg.sv",
    "rtl/koala_clock_gate.sv",
    "rtl/koala_gf64_hash.sv",
    "rtl/koala_mac.sv",
    "rtl/koala_mac_input.sv",
    "rtl/koala_prince.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "koala_tb",
    "files": [
      "rtl/koala_pkg.sv",
      "rtl/koala_axi_regs.sv",
      "rtl/koala_bank.sv",
      "rtl/koala_bank_holds.sv",
      "rtl/koala_bank_lookup.sv",
      "rtl/koala_bank_store.sv",
      "rtl/koala_fill_station.sv",
      "rtl/koala_format_count.sv",
      "rtl/koala_mie.sv",
      "rtl/koala_minor_update.sv",
      "rtl/koala_repack.sv",
      "rtl/koala_reset_sync.sv",
      "rtl/koala_response_merge.sv",
      "rtl/koala_router.sv",
      "rtl/koala_seq_init.sv",
      "rtl/koala_seq_overflow.sv",
      "rtl/koala_seq_purge.sv",
      "rtl/koala_sequencer.sv",
      "rtl/koala_sram_data.sv",
      "rtl/koala_sram_tag.sv",
      "rtl/koala_sync.sv",
      "rtl/koala_writeback_station.sv",
      "tb/koala_tb_pkg.sv",
      "tb/koala_tb_reference_pkg.sv",
      "tb/koala_tb_axi.sv",
      "tb/koala_tb_memory.sv",
      "tb/koala_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_mac",
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=evict",
      "+test=format",
      "+test=overflow",
      "+test=tamper",
      "+test=credits",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=region"
    ]
  },
  "macros": [],
  "flow": {
    "config": "flow/koala_mac/config.mk",
    "sdc": [
      "flow/koala_mac/koala_mac.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "model/koala_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}