{
  "top": "rcc_reqtab",
  "files": [
    "rtl/rcc_pkg.sv",
    "rtl/rcc_reqtab.sv",
    "rtl/rcc_reqtab_credit_counter.sv",
    "rtl/rcc_reqtab_open_queue.sv",
    "rtl/rcc_reqtab_request.sv",
    "rtl/rcc_reqtab_response.sv",
    "rtl/rcc_reqtab_slot_table.sv",
    "rtl/rcc_reqtab_store.sv",
    "rtl/rcc_clock_gate.sv",
    "rtl/rcc_sram_2p_128x64.sv"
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
    "top": "rcc_tb",
    "files": [
      "rtl/rcc_bank.sv",
      "rtl/rcc_bank_input_buffer.sv",
      "rtl/rcc_bank_lookup.sv",
      "rtl/rcc_bank_miss_queue.sv",
      "rtl/rcc_bank_spill.sv",
      "rtl/rcc_bank_update.sv",
      "rtl/rcc_sram_1p_64x28.sv",
      "rtl/rcc_sram_2p_64x64.sv",
      "rtl/rcc_top.sv",
      "rtl/rcc_top_axil_slave.sv",
      "rtl/rcc_top_completion_buffer.sv",
      "rtl/rcc_top_counters.sv",
      "rtl/rcc_top_fifo.sv",
      "rtl/rcc_top_fill_input.sv",
      "rtl/rcc_top_merger.sv",
      "rtl/rcc_top_register_file.sv",
      "rtl/rcc_top_spill_buffer.sv",
      "tb/rcc_reset_checker.sv",
      "tb/rcc_axil_checker.sv",
      "tb/rcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_reqtab",
    "plusargs": [
      "+test=workload",
      "+test=missq",
      "+test=opens",
      "+test=reqfrag",
      "+test=fillrace",
      "+test=collide",
      "+test=errors",
      "+test=reset",
      "+test=axil",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=model"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rcc_ref.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rcc_reqtab/config.mk",
    "sdc": [
      "constraints/rcc_reqtab.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
