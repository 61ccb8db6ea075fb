{
 "bench": {
  "top": "mrg_tb",
  "files": [
   "sim/fakeram7_64x256.sv",
   "tb/mrg_tb_pkg.sv",
   "tb/mrg_tb_ports.sv",
   "tb/mrg_tb_bench.sv",
   "tb/mrg_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/generated"
  ],
  "timescale": "1ns/1ps",
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=hazard",
   "+test=chain",
   "+test=forward_stall",
   "+test=mac_fail",
   "+test=keys",
   "+test=backpressure",
   "+test=reset_core",
   "+test=reset_all",
   "+test=mbist",
   "+test=tap",
   "+test=backpressure +seed=2"
  ]
 }
}
