{
  "top": "sagebrush_gw",
  "files": [
    "rtl/sagebrush_pkg.sv",
    "rtl/allocator.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_regions.sv",
    "rtl/config_handshake.sv",
    "rtl/credit_counters.sv",
    "rtl/crossbar.sv",
    "rtl/enable_merge.sv",
    "rtl/event_counter.sv",
    "rtl/global_egress.sv",
    "rtl/global_ingress.sv",
    "rtl/input_port.sv",
    "rtl/output_port.sv",
    "rtl/register_copy.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_unit.sv",
    "rtl/ring_registers.sv",
    "rtl/ring_target.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/round_robin_pair.sv",
    "rtl/route_costs.sv",
    "rtl/route_unit.sv",
    "rtl/sagebrush_gw.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x64_2clk.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_gl",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_gl_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sagebrush_tb",
    "files": [
      "model/ref/sagebrush_ref_pkg.sv",
      "tb/sagebrush_tb_pkg.sv",
      "tb/sagebrush_bench_pkg.sv",
      "tb/sagebrush_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_random +reset=all +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_random +reset=core +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_random +reset=gl +verilator+rand+reset+2 +verilator+seed+13",
      "+test=sparse,egress_full,ring",
      "+test=routing",
      "+test=reset_traffic,ring_reset_alone,reset_costs,reset_window",
      "+test=port_enable",
      "+test=contention",
      "+test=routing +seed=2",
      "+test=line_rate,discard",
      "+test=fair_share,claim_wait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ref/sagebrush_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
