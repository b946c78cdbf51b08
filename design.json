{
  "top": "gce",
  "files": [
    "rtl/gce_pkg.sv",
    "rtl/gce_tables_pkg.sv",
    "rtl/gce_clock_gate.sv",
    "rtl/gce_sync.sv",
    "rtl/gce_reset_sync.sv",
    "rtl/gce_matrix.sv",
    "rtl/gce_chroma.sv",
    "rtl/gce_recip.sv",
    "rtl/gce_hue.sv",
    "rtl/gce_param_table.sv",
    "rtl/gce_compress.sv",
    "rtl/gce_gain.sv",
    "rtl/gce_pixel_path.sv",
    "rtl/gce_hist_ram.sv",
    "rtl/gce_hist_bank.sv",
    "rtl/gce_hist.sv",
    "rtl/gce_divider.sv",
    "rtl/gce_solver.sv",
    "rtl/gce_ring_node.sv",
    "rtl/gce_regs.sv",
    "rtl/gce_pix_config.sv",
    "rtl/gce.sv"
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
    "files": ["tb/gce_tb_pkg.sv", "tb/gce_tb_ring_node.sv", "tb/gce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 12,
    "plusargs": ["+test=workload", "+test=pixels", "+test=histogram", "+test=solver", "+test=ring", "+test=commit",
                 "+test=resets", "+test=histogram +seed=2", "+test=resets +seed=3 +verilator+rand+reset+2",
                 "+test=frame_skipped", "+test=sof_without_de", "+test=load_at_sof"]
  },
  "spec": "doc/spec.rst",
  "model": "model/gce_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gce_func.sdc", "constraints/gce_shift.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
