{
  "top": "conv_top",
  "files": [
    "rtl/conv_pkg.sv",
    "rtl/mem_lbuf.sv",
    "rtl/mem_tap.sv",
    "rtl/mem_wgt.sv",
    "rtl/mem_csum.sv",
    "rtl/part_seq.sv",
    "rtl/part_linebuf.sv",
    "rtl/part_dwconv.sv",
    "rtl/part_pwconv.sv",
    "rtl/part_check.sv",
    "rtl/part_wload.sv",
    "rtl/conv_part.sv",
    "rtl/cell_clkgate.sv",
    "rtl/conv_pipe.sv",
    "rtl/conv_skid.sv",
    "rtl/conv_clkrst.sv",
    "rtl/conv_regs.sv",
    "rtl/conv_wgt.sv",
    "rtl/conv_dist.sv",
    "rtl/conv_merge.sv",
    "rtl/conv_check.sv",
    "rtl/conv_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "conv_tb",
    "files": [
      "tb/axil_master.sv",
      "tb/stream_source.sv",
      "tb/conv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cin8 +then=pointwise_odd +verilator+rand+reset+2 +verilator+seed+20",
      "+test=replay16 +then=pointwise_stall +verilator+rand+reset+2 +verilator+seed+145",
      "+test=residue +verilator+rand+reset+2 +verilator+seed+70",
      "+test=column +then=element",
      "+test=segment +then=segment_even",
      "+test=weight +verilator+rand+reset+2 +verilator+seed+45",
      "+test=tap +then=replay_taps",
      "+test=backpressure +then=reload",
      "+test=layers +then=frame_start +verilator+rand+reset+2 +verilator+seed+39",
      "+test=resets",
      "+test=axil +then=axil_order +verilator+rand+reset+2 +verilator+seed+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/conv_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeram7_64x256",
    "fakeregfile_32x46",
    "conv_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/conv_top.func.sdc",
      "constraints/conv_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
