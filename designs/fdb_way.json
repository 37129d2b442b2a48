{
  "top": "fdb_way",
  "files": [
    "rtl/way/fdb_clock_gate.sv",
    "rtl/way/fdb_reset_sync.sv",
    "rtl/way/fdb_sram_256x128.sv",
    "rtl/way/fdb_sram_256x64.sv",
    "rtl/way/fdb_way_hash.sv",
    "rtl/way/fdb_way_ecc_enc.sv",
    "rtl/way/fdb_way_ecc_dec.sv",
    "rtl/way/fdb_way_init.sv",
    "rtl/way/fdb_way_csr.sv",
    "rtl/way/fdb_way_lane.sv",
    "rtl/way/fdb_way_replica.sv",
    "rtl/way/fdb_way_row.sv",
    "rtl/way/fdb_way_jobstore.sv",
    "rtl/way/fdb_way_write.sv",
    "rtl/way/fdb_way_journal.sv",
    "rtl/way/fdb_way.sv"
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
      "rtl/fdb_top_pkg.sv",
      "rtl/fdb.sv",
      "rtl/fdb_bcast.sv",
      "rtl/fdb_csr_stage.sv",
      "rtl/fdb_engine.sv",
      "rtl/fdb_engine_decide.sv",
      "rtl/fdb_engine_hist.sv",
      "rtl/fdb_engine_job.sv",
      "rtl/fdb_engine_side.sv",
      "rtl/fdb_frontend.sv",
      "rtl/fdb_merge.sv",
      "rtl/fdb_regfile.sv",
      "rtl/fdb_regport.sv",
      "rtl/fdb_return.sv",
      "rtl/fdb_station.sv",
      "tb/fdb_tb_pkg.sv",
      "tb/fdb_tb_if.sv",
      "tb/fdb_tb_key.sv",
      "tb/fdb_tb_env.sv",
      "tb/fdb_tb_tests.sv",
      "tb/fdb_tb.sv"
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