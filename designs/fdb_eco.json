{
 "top": "fdb",
 "files": [
  "build/eco/src/rtl/way/fdb_reset_sync.sv",
  "build/eco/src/rtl/way/fdb_sram_256x128.sv",
  "build/eco/src/rtl/way/fdb_sram_256x64.sv",
  "build/eco/src/rtl/way/fdb_sync2.sv",
  "build/eco/src/rtl/way/fdb_way.sv",
  "build/eco/src/rtl/way/fdb_way_csr.sv",
  "build/eco/src/rtl/way/fdb_way_ecc_dec.sv",
  "build/eco/src/rtl/way/fdb_way_ecc_enc.sv",
  "build/eco/src/rtl/way/fdb_way_hash.sv",
  "build/eco/src/rtl/way/fdb_way_init.sv",
  "build/eco/src/rtl/way/fdb_way_jobstore.sv",
  "build/eco/src/rtl/way/fdb_way_journal.sv",
  "build/eco/src/rtl/way/fdb_way_lane.sv",
  "build/eco/src/rtl/way/fdb_way_replica.sv",
  "build/eco/src/rtl/way/fdb_way_row.sv",
  "build/eco/src/rtl/way/fdb_way_write.sv",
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
  "build/eco/src/rtl/fdb_station.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.714,
   "target_ns": 0.714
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
  "top": "fdb_tb",
  "files": [
   "build/eco/src/tb/fdb_tb_pkg.sv",
   "build/eco/src/tb/fdb_tb_if.sv",
   "build/eco/src/tb/fdb_tb_key.sv",
   "build/eco/src/tb/fdb_tb_env.sv",
   "build/eco/src/tb/fdb_tb_tests.sv",
   "build/eco/src/tb/fdb_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency +reg_period_ns=2.5",
   "+test=moves +reg_period_ns=2.5",
   "+test=collide +reg_period_ns=2.5",
   "+test=ecc +reg_period_ns=2.5",
   "+test=stash +reg_period_ns=2.5",
   "+test=seeds +reg_period_ns=2.5",
   "+test=core_reset",
   "+test=reg_reset",
   "+test=both_resets",
   "+test=replay +reg_period_ns=2.5",
   "+test=host +reg_period_ns=2.5"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/fdb_model.py",
 "macros": [
  "fdb_way",
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/fdb/config.mk",
  "sdc": [
   "constraints/fdb.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_insert_interval_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
