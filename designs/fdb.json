{
 "top": "fdb",
 "files": [
  "rtl/way/fdb_clock_gate.sv",
  "rtl/way/fdb_reset_sync.sv",
  "rtl/way/fdb_sram_256x128.sv",
  "rtl/way/fdb_sram_256x64.sv",
  "rtl/way/fdb_sync2.sv",
  "rtl/way/fdb_way.sv",
  "rtl/way/fdb_way_csr.sv",
  "rtl/way/fdb_way_ecc_dec.sv",
  "rtl/way/fdb_way_ecc_enc.sv",
  "rtl/way/fdb_way_hash.sv",
  "rtl/way/fdb_way_init.sv",
  "rtl/way/fdb_way_jobstore.sv",
  "rtl/way/fdb_way_journal.sv",
  "rtl/way/fdb_way_lane.sv",
  "rtl/way/fdb_way_replica.sv",
  "rtl/way/fdb_way_row.sv",
  "rtl/way/fdb_way_write.sv",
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
  "rtl/fdb_station.sv"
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
   "tb/fdb_tb_pkg.sv",
   "tb/fdb_tb_if.sv",
   "tb/fdb_tb_key.sv",
   "tb/fdb_tb_env.sv",
   "tb/fdb_tb_tests.sv",
   "tb/fdb_tb.sv"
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