{
  "top": "hwb_bank",
  "files": [
    "rtl/hwb_pkg.sv",
    "rtl/hwb_clock_gate.sv",
    "rtl/hwb_sram_256x64.sv",
    "rtl/hwb_slot.sv",
    "rtl/hwb_bank_crc.sv",
    "rtl/hwb_bank_write.sv",
    "rtl/hwb_bank_drain.sv",
    "rtl/hwb_bank_lookup.sv",
    "rtl/hwb_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hwb_tb",
    "instance": "dut.u_bank_0",
    "files": [
      "rtl/hwb_sync2.sv",
      "rtl/hwb_reset_sync.sv",
      "rtl/hwb_regfile_64x64.sv",
      "rtl/hwb_wr_fifo.sv",
      "rtl/hwb_beat_buffer.sv",
      "rtl/hwb_gearbox.sv",
      "rtl/hwb_config.sv",
      "rtl/hwb_hazard_table.sv",
      "rtl/hwb_journal.sv",
      "rtl/hwb_sequencer.sv",
      "rtl/hwb_drain_out.sv",
      "rtl/hwb_lookup.sv",
      "rtl/hwb_status.sv",
      "rtl/hwb_top.sv",
      "tb/hwb_ref_model.sv",
      "tb/hwb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=merge_lookup +host_ps=2236",
      "+test=remap_age",
      "+test=forced",
      "+test=journal",
      "+test=errors +regfile_fault",
      "+test=core_reset",
      "+test=host_reset",
      "+test=power_fail",
      "+test=random +seed=26",
      "+test=random +seed=34",
      "+test=model"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "tb/models/fakeregfile_64x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hwb_bank/settings.tcl",
    "sdc": [
      "constraints/hwb_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
