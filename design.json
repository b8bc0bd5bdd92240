{
  "top": "bilby_m2l",
  "files": [
    "rtl/m2l_clock_gate.sv",
    "rtl/m2l_sync.sv",
    "rtl/m2l_reset_sync.sv",
    "rtl/m2l_sram_bank.sv",
    "rtl/m2l_sram_scale.sv",
    "rtl/m2l_sram_charge.sv",
    "rtl/m2l_factor_loader.sv",
    "rtl/m2l_charge_queue.sv",
    "rtl/m2l_control_port.sv",
    "rtl/m2l_operand_queue.sv",
    "rtl/m2l_mac_lane.sv",
    "rtl/m2l_mac_array.sv",
    "rtl/m2l_scale_unit.sv",
    "rtl/m2l_sequencer.sv",
    "rtl/m2l_output_formatter.sv",
    "rtl/bilby_m2l.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bilby_m2l_tb",
    "files": [
      "tb/bilby_m2l_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=ranks",
      "+test=random",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=review",
      "+test=control",
      "+test=errors",
      "+test=resets",
      "+test=xcheck",
      "+test=workload_fwd_off"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/m2l_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bilby_m2l_1250_func.sdc"
    ]
  },
  "goal": {
    "figure": "pair_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
