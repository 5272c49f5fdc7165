{
  "top": "autofocus",
  "files": [
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/twiddle_rom.sv",
    "build/eco/src/rtl/cordic.sv",
    "build/eco/src/rtl/phase_out.sv",
    "build/eco/src/rtl/config_ring.sv",
    "build/eco/src/rtl/ingest.sv",
    "build/eco/src/rtl/line_buffer.sv",
    "build/eco/src/rtl/shift_unit.sv",
    "build/eco/src/rtl/mac_lane.sv",
    "build/eco/src/rtl/normalize.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/autofocus.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "autofocus_tb",
    "files": [
      "build/eco/src/tb/models/sky130_fd_sc_hd__sdlclkp_4.v",
      "build/eco/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "build/eco/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "build/eco/src/tb/autofocus_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=lengths +seed=2",
      "+test=long_tile +seed=3",
      "+test=windows",
      "+test=malformed +seed=4",
      "+test=extremes +seed=5",
      "+test=sequencing +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_ring +seed=8",
      "+test=reset_both +seed=9",
      "+test=reset_core +seed=10 +sweep_last=-1",
      "+test=reset_both +seed=11 +sweep_last=-1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/autofocus_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": 520
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
