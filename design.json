{
  "top": "rlog_top",
  "files": [
    "rtl/rlog_pkg.sv",
    "rtl/block_packer.sv",
    "rtl/byte_compactor.sv",
    "rtl/clock_gate.sv",
    "rtl/commit_sequencer.sv",
    "rtl/delta_encoder.sv",
    "rtl/lane_select.sv",
    "rtl/media_port.sv",
    "rtl/oldline_buffer.sv",
    "rtl/register_port.sv",
    "rtl/replay_decoder.sv",
    "rtl/replay_merge.sv",
    "rtl/reset_sync.sv",
    "rtl/rlog_slice.sv",
    "rtl/rlog_top.sv",
    "rtl/slice_link.sv",
    "rtl/spine_stage.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/staging_banks.sv",
    "rtl/sync_bit.sv",
    "rtl/tail_allocator.sv",
    "rtl/write_ingress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rlog_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram_256x64.sv",
      "model/rlog_ref_pkg.sv",
      "tb/media_channel.sv",
      "tb/register_driver.sv",
      "tb/rlog_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_line,hint_retire,oldest_epochs,oldest_latest",
      "+test=commit,protocol_errors",
      "+test=light_commit,reorder",
      "+test=replay,record_start",
      "+test=resets,core_reset_outputs,register_reset_outputs",
      "+test=mode_change,replay_exit",
      "+test=rewrite_often,served_entries,hints",
      "+test=rewrite_rate,log_full,rate_mixes",
      "+test=registers,free_entries",
      "+test=murphi",
      "+test=power_up_reset +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rlog_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "rlog_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rlog_top/config.mk",
    "sdc": [
      "constraints/rlog_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_lines_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
