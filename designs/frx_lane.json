{
  "top": "frx_lane",
  "files": [
    "rtl/common/frx_pkg.sv",
    "rtl/lane/frx_lane_pkg.sv",
    "rtl/common/frx_sync.sv",
    "rtl/common/frx_handshake.sv",
    "rtl/common/frx_control_crossing.sv",
    "rtl/common/frx_ring_node.sv",
    "rtl/lane/frx_lane_input.sv",
    "rtl/lane/frx_deskew_fifo.sv",
    "rtl/lane/frx_lane_partials.sv",
    "rtl/lane/frx_lane_registers.sv",
    "rtl/lane/frx_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_lane",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_flit",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_lane",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_flit",
      "active": "high",
      "sync": true
    },
    {
      "port": "rst_ring",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "chasm_frx_tb",
    "files": [
      "rtl/common/frx_clock_gate.sv",
      "rtl/common/frx_clock_hold.sv",
      "rtl/top/frx_clock_copy.sv",
      "rtl/top/frx_reset_control.sv",
      "rtl/top/frx_clock_entry.sv",
      "rtl/top/frx_clock_region.sv",
      "rtl/top/frx_deskew_control.sv",
      "rtl/top/frx_fec_decode.sv",
      "rtl/top/frx_correction_crc.sv",
      "rtl/top/frx_flit_assembly.sv",
      "rtl/top/frx_flit_check.sv",
      "rtl/top/frx_decision.sv",
      "rtl/top/frx_slot_table.sv",
      "rtl/top/frx_acknak_port.sv",
      "rtl/top/frx_sram_256x128.sv",
      "rtl/top/frx_hold_channel.sv",
      "rtl/top/frx_hold_buffer.sv",
      "rtl/top/frx_top_registers.sv",
      "rtl/top/chasm_frx.sv",
      "tb/frx_tb_pkg.sv",
      "tb/chasm_frx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/flit_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=positions +power_up_check +ring_phase=9.5 +verilator+rand+reset+2 +verilator+seed+14",
      "+test=errors",
      "+test=replay",
      "+test=skew",
      "+test=resets +power_up_check +ring_phase=6.5 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=control_reset +ring_start=16 +ring_reset=8 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ring",
      "+test=sram +ring_start=60 +ring_reset=15 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=backpressure +ring_start=37 +ring_reset=11 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/frx_lane.func.sdc",
      "constraints/frx_lane.scan_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
