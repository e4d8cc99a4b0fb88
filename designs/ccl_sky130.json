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
  "rtl/sky130/ccl_clock_gate.sv",
  "rtl/sky130/ccl_sram_2p512x32.sv",
  "rtl/sky130/ccl_sram_sp256x64.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 12.5,
   "target_ns": 12.5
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
  "sky130_sram_1kbyte_1rw1r_32x256_8",
  "sky130_sram_2kbyte_1rw1r_32x512_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/ccl/setup.tcl",
  "sdc": [
   "constraints/ccl_sky130.sdc"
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