{
  "top": "rlog_slice",
  "files": [
    "build/eco_raw/rtl/rlog_pkg.sv",
    "build/eco_raw/rtl/block_packer.sv",
    "build/eco_raw/rtl/byte_compactor.sv",
    "build/eco_raw/rtl/clock_gate.sv",
    "build/eco_raw/rtl/delta_encoder.sv",
    "build/eco_raw/rtl/media_port.sv",
    "build/eco_raw/rtl/oldline_buffer.sv",
    "build/eco_raw/rtl/replay_decoder.sv",
    "build/eco_raw/rtl/reset_sync.sv",
    "build/eco_raw/rtl/rlog_slice.sv",
    "build/eco_raw/rtl/slice_link.sv",
    "build/eco_raw/rtl/sram_256x64.sv",
    "build/eco_raw/rtl/sram_64x256.sv",
    "build/eco_raw/rtl/staging_banks.sv",
    "build/eco_raw/rtl/sync_bit.sv",
    "build/eco_raw/rtl/tail_allocator.sv"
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
  "bench": {
    "top": "rlog_tb",
    "files": [
      "build/eco_raw/rtl/commit_sequencer.sv",
      "build/eco_raw/rtl/lane_select.sv",
      "build/eco_raw/rtl/register_port.sv",
      "build/eco_raw/rtl/replay_merge.sv",
      "build/eco_raw/rtl/rlog_top.sv",
      "build/eco_raw/rtl/spine_stage.sv",
      "build/eco_raw/rtl/write_ingress.sv",
      "build/eco_raw/tb/models/fakeram7_64x256.sv",
      "build/eco_raw/tb/models/fakeram_256x64.sv",
      "build/eco_raw/model/rlog_ref_pkg.sv",
      "build/eco_raw/tb/media_channel.sv",
      "build/eco_raw/tb/register_driver.sv",
      "build/eco_raw/tb/rlog_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.slice0",
    "plusargs": [
      "+test=raw",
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
  "model": "build/eco_raw/model/rlog_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rlog_slice/config.mk",
    "sdc": [
      "constraints/rlog_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
