{
  "top": "gce_tile",
  "files": [
    "rtl/gce_pkg.sv",
    "rtl/gce_clock_gate.sv",
    "rtl/gce_charge_shift.sv",
    "rtl/gce_mac_column.sv",
    "rtl/gce_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gce_tb",
    "files": [
      "rtl/models/fakeram_256x64.sv",
      "rtl/models/fakeram7_128x64.sv",
      "rtl/gce_sync.sv",
      "rtl/gce_reset_sync.sv",
      "rtl/gce_clock_divider.sv",
      "rtl/gce_axil_slave.sv",
      "rtl/gce_regfile.sv",
      "rtl/gce_control.sv",
      "rtl/sram_256x64.sv",
      "rtl/sram_128x64.sv",
      "rtl/gce_stream_in.sv",
      "rtl/gce_charge_writer.sv",
      "rtl/gce_charge_bank.sv",
      "rtl/gce_bank_read.sv",
      "rtl/gce_sequencer.sv",
      "rtl/gce_stall_ctrl.sv",
      "rtl/gce_drain.sv",
      "rtl/gce_potential.sv",
      "rtl/gce_stream_out.sv",
      "rtl/gce_top.sv",
      "tb/gce_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=slow_input",
      "+test=levels",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=both_reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=registers",
      "+test=backpressure"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gce_model.py",
  "macros": [
    {"name": "fakeram_256x64", "model": "rtl/models/fakeram_256x64.sv"},
    {"name": "fakeram7_128x64", "model": "rtl/models/fakeram7_128x64.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/gce_tile_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
