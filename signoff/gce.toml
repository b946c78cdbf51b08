include = ["signoff/gce.limits.toml", "signoff/gce_block.toml"]
design = "design.json"

[files]
synth = "build/gce/results/1_2_yosys.v"
odb = "build/gce/results/6_final.odb"
gds = "build/gce/results/6_final.gds"

# clock domain crossings between clk_ring and clk_pix
[[crossing]]
scheme = "synchroniser"
from = ["regs.commit_req", "regs.access_req", "regs.ring_hold", "pix_config.commit_ack", "pix_config.access_ack",
        "pix_config.swap_toggle", "pix_config.late_sof_toggle", "pix_config.frame_skipped_toggle",
        "pix_config.status_frame_counted", "pix_config.status_hist_held", "pix_config.status_solver_busy",
        "pix_config.status_table_ready"]
reason = "request and acknowledge toggles, the reset hold and single status bits, each through a two-flop gce_sync"
