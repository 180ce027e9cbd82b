{
  "top": "sdm",
  "files": [
    "build/src/rtl/sdm_axi_regs.sv",
    "build/src/rtl/sdm_cand_ram.sv",
    "build/src/rtl/sdm_cand_store.sv",
    "build/src/rtl/sdm_clock_gate.sv",
    "build/src/rtl/sdm_frame_ctrl.sv",
    "build/src/rtl/sdm_input.sv",
    "build/src/rtl/sdm_interleaver.sv",
    "build/src/rtl/sdm_lane.sv",
    "build/src/rtl/sdm_llr_bank.sv",
    "build/src/rtl/sdm_noise_est.sv",
    "build/src/rtl/sdm_point_fifo.sv",
    "build/src/rtl/sdm_reset_sync.sv",
    "build/src/rtl/sdm_resolver.sv",
    "build/src/rtl/sdm_skid_buffer.sv",
    "build/src/rtl/sdm_slicer.sv",
    "build/src/rtl/sdm_store_skid.sv",
    "build/src/rtl/sdm_toggle_pulse.sv",
    "build/src/rtl/sdm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833333, "target_ns": 0.833333},
    {"port": "aclk", "period_ns": 1.666667, "target_ns": 1.666667}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "sdm_tb",
    "files": ["build/src/tb/sdm_tb_pkg.sv", "build/src/tb/sdm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=spare", "+test=stalls +seed=3", "+test=stalls +seed=4", "+test=allowance", "+test=decoder_errors",
                 "+test=core_reset", "+test=axi_reset", "+test=slicer_edges", "+test=overrun", "+test=expiry",
                 "+test=reset_ports +then=resolver"]
  },
  "spec": "doc/spec.rst",
  "model": "model/sdm_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/sdm_func.sdc"]},
  "goal": {"figure": "bench_frame_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
