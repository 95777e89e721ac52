{
  "top": "hwb_bank",
  "files": [
    "rtl/hwb_pkg.sv",
    "rtl/hwb_clock_gate.sv",
    "rtl/hwb_sram_256x64.sv",
    "rtl/hwb_slot.sv",
    "rtl/hwb_bank_write.sv",
    "rtl/hwb_bank_drain.sv",
    "rtl/hwb_bank_lookup.sv",
    "rtl/hwb_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "hwb_tb",
    "instance": "dut.u_bank_0",
    "files": [],
    "inc": [],
    "data": [],
    "plusargs": []
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    {"name": "fakeram_256x64", "model": ["tb/models/fakeram_256x64.sv"]}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hwb_bank/settings.tcl",
    "sdc": ["constraints/hwb_bank.func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
