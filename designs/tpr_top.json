{
 "top": "tpr_top",
 "files": [
  "rtl/lib/tpr_clock_gate.sv",
  "rtl/lib/tpr_ram_256x32.sv",
  "rtl/lib/tpr_ram_256x64.sv",
  "rtl/lib/tpr_ram_512x64.sv",
  "rtl/lib/tpr_ram_64x64.sv",
  "rtl/lib/tpr_reset_sync.sv",
  "rtl/lib/tpr_sync.sv",
  "rtl/lib/tpr_word_select.sv",
  "rtl/port/tpr_port.sv",
  "rtl/port/tpr_port_bitmap.sv",
  "rtl/port/tpr_port_cam.sv",
  "rtl/port/tpr_port_credit.sv",
  "rtl/port/tpr_port_delay.sv",
  "rtl/port/tpr_port_record_fifo.sv",
  "rtl/port/tpr_port_reset.sv",
  "rtl/port/tpr_port_row_valid.sv",
  "rtl/port/tpr_port_session.sv",
  "rtl/port/tpr_port_settings.sv",
  "rtl/port/tpr_port_walker.sv",
  "rtl/top/tpr_block_table.sv",
  "rtl/top/tpr_config.sv",
  "rtl/top/tpr_counters.sv",
  "rtl/top/tpr_credit_feeder.sv",
  "rtl/top/tpr_e2e_checker.sv",
  "rtl/top/tpr_message_output.sv",
  "rtl/top/tpr_pool.sv",
  "rtl/top/tpr_readout.sv",
  "rtl/top/tpr_record_engine.sv",
  "rtl/top/tpr_record_intake.sv",
  "rtl/top/tpr_row_fifo.sv",
  "rtl/top/tpr_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "clk_p0",
   "period_ns": 7.999,
   "target_ns": 7.999
  },
  {
   "port": "clk_p1",
   "period_ns": 7.999,
   "target_ns": 7.999
  },
  {
   "port": "clk_p2",
   "period_ns": 7.999,
   "target_ns": 7.999
  },
  {
   "port": "clk_p3",
   "period_ns": 7.999,
   "target_ns": 7.999
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "tpr_tb",
  "files": [
   "tb/tpr_tb_port.sv",
   "tb/tpr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 30,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=overrate +seed=2",
   "+test=restart +seed=3",
   "+test=resets +seed=4",
   "+test=minreset +seed=5",
   "+test=sweep +seed=6",
   "+test=drops +seed=7",
   "+test=pool +seed=8",
   "+test=e2e +seed=9",
   "+test=late_alloc +seed=10",
   "+test=bitmap +seed=11",
   "+test=queue +seed=12"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/tpr_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "tpr_port"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/tpr_top.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
