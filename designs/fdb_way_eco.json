{
  "top": "fdb_way",
  "files": [
    "build/eco/src/rtl/way/fdb_reset_sync.sv",
    "build/eco/src/rtl/way/fdb_sram_256x128.sv",
    "build/eco/src/rtl/way/fdb_sram_256x64.sv",
    "build/eco/src/rtl/way/fdb_way_hash.sv",
    "build/eco/src/rtl/way/fdb_way_ecc_enc.sv",
    "build/eco/src/rtl/way/fdb_way_ecc_dec.sv",
    "build/eco/src/rtl/way/fdb_way_init.sv",
    "build/eco/src/rtl/way/fdb_way_csr.sv",
    "build/eco/src/rtl/way/fdb_way_lane.sv",
    "build/eco/src/rtl/way/fdb_way_replica.sv",
    "build/eco/src/rtl/way/fdb_way_row.sv",
    "build/eco/src/rtl/way/fdb_way_jobstore.sv",
    "build/eco/src/rtl/way/fdb_way_write.sv",
    "build/eco/src/rtl/way/fdb_way_journal.sv",
    "build/eco/src/rtl/way/fdb_way.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fdb_tb",
    "files": [
      "build/eco/src/rtl/fdb_top_pkg.sv",
      "build/eco/src/rtl/fdb.sv",
      "build/eco/src/rtl/fdb_bcast.sv",
      "build/eco/src/rtl/fdb_csr_stage.sv",
      "build/eco/src/rtl/fdb_engine.sv",
      "build/eco/src/rtl/fdb_engine_decide.sv",
      "build/eco/src/rtl/fdb_engine_hist.sv",
      "build/eco/src/rtl/fdb_engine_job.sv",
      "build/eco/src/rtl/fdb_engine_side.sv",
      "build/eco/src/rtl/fdb_frontend.sv",
      "build/eco/src/rtl/fdb_merge.sv",
      "build/eco/src/rtl/fdb_regfile.sv",
      "build/eco/src/rtl/fdb_regport.sv",
      "build/eco/src/rtl/fdb_return.sv",
      "build/eco/src/rtl/fdb_station.sv",
      "build/eco/src/tb/fdb_tb_pkg.sv",
      "build/eco/src/tb/fdb_tb_if.sv",
      "build/eco/src/tb/fdb_tb_key.sv",
      "build/eco/src/tb/fdb_tb_env.sv",
      "build/eco/src/tb/fdb_tb_tests.sv",
      "build/eco/src/tb/fdb_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_way0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=moves",
      "+test=collide",
      "+test=ecc",
      "+test=stash",
      "+test=seeds",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=replay",
      "+test=host"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fdb_way/config.mk",
    "sdc": [
      "constraints/fdb_way.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  }
}
