{
  "top": "gce_top",
  "files": [
    "rtl/gce_pkg.sv",
    "rtl/gce_clock_gate.sv",
    "rtl/gce_sync.sv",
    "rtl/gce_reset_sync.sv",
    "rtl/gce_clock_divider.sv",
    "rtl/gce_axil_slave.sv",
    "rtl/gce_regfile.sv",
    "rtl/gce_control.sv",
    "rtl/gce_charge_shift.sv",
    "rtl/gce_mac_column.sv",
    "rtl/gce_tile.sv",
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
    "rtl/gce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gce_tb",
    "files": [
      "tb/gce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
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
      "+test=backpressure",
      "+test=saturation",
      "+test=stall_input"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gce_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "rtl/models/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "rtl/models/fakeram7_128x64.sv"
    },
    {
      "name": "gce_tile"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gce_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_brick_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
