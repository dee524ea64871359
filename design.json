{
  "top": "prax",
  "files": [
    "rtl/prax_clock_gate.v",
    "rtl/prax_reset_sync.v",
    "rtl/prax_sram_128x64.v",
    "rtl/prax_sram_256x128.v",
    "rtl/prax_nco_table.v",
    "rtl/prax_nco.v",
    "rtl/prax_mixer.v",
    "rtl/prax_cic.v",
    "rtl/prax_fir.v",
    "rtl/prax_prach_capture.v",
    "rtl/prax_srs_select.v",
    "rtl/prax_bank_gather.v",
    "rtl/prax_bank_arbiter.v",
    "rtl/prax_occasion_table.v",
    "rtl/prax_dispatch.v",
    "rtl/prax_axil_slave.v",
    "rtl/prax_regs.v",
    "rtl/prax.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk",  "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "prax_tb",
    "files": ["tb/prax_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=srs", "+test=refusals",
                 "+test=core_reset", "+test=cfg_reset", "+test=backpressure",
                 "+test=discard", "+test=align", "+test=order",
                 "+test=entries", "+test=release", "+test=skew"]
  },
  "spec": "doc/interface.rst",
  "model": "model/prax_model.py",
  "macros": ["sim/fakeram_256x128.v", "sim/fakeram7_128x64.v"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/prax_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
