{
  "top": "mieres_pbd",
  "files": [
    "rtl/pbd_icg.sv",
    "rtl/pbd_sync.sv",
    "rtl/pbd_reset_sync.sv",
    "rtl/pbd_sram_256x128.sv",
    "rtl/pbd_slot_mem.sv",
    "rtl/pbd_lane.sv",
    "rtl/pbd_combiner.sv",
    "rtl/pbd_addr_gen.sv",
    "rtl/pbd_dmrs_det.sv",
    "rtl/pbd_hyp_mgr.sv",
    "rtl/pbd_readout.sv",
    "rtl/pbd_ahb_regs.sv",
    "rtl/mieres_pbd.sv"
  ],
  "inc": [],
  "defines": ["PBD_SRAM_WIDTH=128"],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "ahb_hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "mieres_pbd_tb",
    "files": ["model/pbd_model_pkg.sv", "tb/pbd_bench_pkg.sv", "tb/mieres_pbd_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=rv_sequences", "+test=chains", "+test=crc_pass", "+test=wraps",
                 "+test=errors", "+test=stalls +seed=7", "+test=compute_reset", "+test=fabric_reset",
                 "+test=registers", "+test=one_carrier", "+test=idle"]
  },
  "spec": "doc/spec.rst",
  "model": "model/pbd_model_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mieres_pbd.sdc"]},
  "goal": {"figure": "bench_llr_per_lane_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
