{
  "top": "gce",
  "files": [
    "build/gce_eco/src/rtl/gce_pkg.sv",
    "build/gce_eco/src/rtl/gce_tables_pkg.sv",
    "build/gce_eco/src/rtl/gce_clock_gate.sv",
    "build/gce_eco/src/rtl/gce_sync.sv",
    "build/gce_eco/src/rtl/gce_reset_sync.sv",
    "build/gce_eco/src/rtl/gce_matrix.sv",
    "build/gce_eco/src/rtl/gce_chroma.sv",
    "build/gce_eco/src/rtl/gce_recip.sv",
    "build/gce_eco/src/rtl/gce_hue.sv",
    "build/gce_eco/src/rtl/gce_param_table.sv",
    "build/gce_eco/src/rtl/gce_compress.sv",
    "build/gce_eco/src/rtl/gce_gain.sv",
    "build/gce_eco/src/rtl/gce_pixel_path.sv",
    "build/gce_eco/src/rtl/gce_hist_ram.sv",
    "build/gce_eco/src/rtl/gce_hist_bank.sv",
    "build/gce_eco/src/rtl/gce_hist.sv",
    "build/gce_eco/src/rtl/gce_divider.sv",
    "build/gce_eco/src/rtl/gce_solver.sv",
    "build/gce_eco/src/rtl/gce_ring_node.sv",
    "build/gce_eco/src/rtl/gce_regs.sv",
    "build/gce_eco/src/rtl/gce_pix_config.sv",
    "build/gce_eco/src/rtl/gce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_pix", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_pix_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "gce_tb",
    "files": ["build/gce_eco/src/tb/gce_tb_pkg.sv", "build/gce_eco/src/tb/gce_tb_ring_node.sv", "build/gce_eco/src/tb/gce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 12,
    "plusargs": ["+test=workload", "+test=pixels", "+test=histogram", "+test=solver", "+test=ring", "+test=commit",
                 "+test=resets", "+test=histogram +seed=2", "+test=resets +seed=3 +verilator+rand+reset+2",
                 "+test=frame_skipped"]
  },
  "spec": "doc/spec.rst",
  "model": "build/gce_eco/src/model/gce_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gce_func.sdc", "constraints/gce_shift.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
