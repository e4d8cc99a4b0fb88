{
 "top": "ccl_top",
 "files": [
  "rtl/ccl_pkg.sv",
  "rtl/ccl_cdc.sv",
  "rtl/ccl_fold.sv",
  "rtl/ccl_format.sv",
  "rtl/ccl_label_choice.sv",
  "rtl/ccl_merge.sv",
  "rtl/ccl_merge_engine.sv",
  "rtl/ccl_merge_queue.sv",
  "rtl/ccl_pe.sv",
  "rtl/ccl_regs.sv",
  "rtl/ccl_reset_sync.sv",
  "rtl/ccl_row_prefetch.sv",
  "rtl/ccl_row_writer.sv",
  "rtl/ccl_run_accumulator.sv",
  "rtl/ccl_sequencer.sv",
  "rtl/ccl_sync.sv",
  "rtl/ccl_table.sv",
  "rtl/ccl_tap.sv",
  "rtl/ccl_top.sv",
  "rtl/ccl_xbar.sv",
  "rtl/ihp/ccl_clock_gate.sv",
  "rtl/ihp/ccl_sram_2p512x32.sv",
  "rtl/ihp/ccl_sram_sp256x64.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "apb_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ccl_tb",
  "files": [
   "tb/ccl_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random",
   "+test=cases +case=scratches,frame_cut,boundary,runs,exhaustion",
   "+test=malformed",
   "+test=comb",
   "+test=whole",
   "+test=resets",
   "+test=apb",
   "+test=queue_depth",
   "+test=one_beat",
   "+test=records"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/ccl_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/ccl/setup.tcl",
  "sdc": [
   "constraints/ccl_func.sdc",
   "constraints/ccl_shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_line_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}