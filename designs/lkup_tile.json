{
  "top": "lkup_tile",
  "files": [
    "rtl/lkup_pkg.sv",
    "rtl/lkup_clock_gate.sv",
    "rtl/lkup_sram_256x128.sv",
    "rtl/lkup_sram_256x64.sv",
    "rtl/lkup_secded64_enc.sv",
    "rtl/lkup_secded64_dec.sv",
    "rtl/lkup_secded32_enc.sv",
    "rtl/lkup_secded32_dec.sv",
    "rtl/lkup_bank.sv",
    "rtl/lkup_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lkup_tb",
    "files": [
      "rtl/lkup_sync.sv",
      "rtl/lkup_reset_sync.sv",
      "rtl/lkup_hash.sv",
      "rtl/lkup_key_port.sv",
      "rtl/lkup_queue.sv",
      "rtl/lkup_matcher.sv",
      "rtl/lkup_bank_port.sv",
      "rtl/lkup_stash.sv",
      "rtl/lkup_delay.sv",
      "rtl/lkup_merge.sv",
      "rtl/lkup_reorder.sv",
      "rtl/lkup_mover.sv",
      "rtl/lkup_apb_core.sv",
      "rtl/lkup_apb.sv",
      "rtl/lkup_top.sv",
      "tb/lkup_soft_error_pkg.sv",
      "tb/lkup_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_n0",
    "plusargs": [
      "+test=workload",
      "+test=apb_basic",
      "+test=displace",
      "+test=stash",
      "+test=relocate",
      "+test=ecc",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=repeat_key",
      "+test=rmw_pass_through"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lkup_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.tcl",
    "sdc": [
      "constraints/lkup_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
