{
  "top": "gbx_top",
  "files": [
    "build/rel14/rtl/common/clock_gate.sv",
    "build/rel14/rtl/common/clock_mux.sv",
    "build/rel14/rtl/common/sync_cell.sv",
    "build/rel14/rtl/common/reset_sync.sv",
    "build/rel14/rtl/common/ebuf_ram.sv",
    "build/rel14/rtl/common/remap_ram.sv",
    "build/rel14/rtl/rx_port/comma_align.sv",
    "build/rel14/rtl/rx_port/dec_8b10b.sv",
    "build/rel14/rtl/rx_port/cgs_sync.sv",
    "build/rel14/rtl/rx_port/octet_align.sv",
    "build/rel14/rtl/rx_port/char_restore.sv",
    "build/rel14/rtl/rx_port/ilas_check.sv",
    "build/rel14/rtl/rx_port/descrambler.sv",
    "build/rel14/rtl/rx_port/elastic_buffer.sv",
    "build/rel14/rtl/rx_port/port_clocking.sv",
    "build/rel14/rtl/rx_port/rx_lane.sv",
    "build/rel14/rtl/rx_port/rx_port.sv",
    "build/rel14/rtl/gbx_top/top_clocking.sv",
    "build/rel14/rtl/gbx_top/sysref_capture.sv",
    "build/rel14/rtl/gbx_top/frame_timing.sv",
    "build/rel14/rtl/gbx_top/gearbox_in.sv",
    "build/rel14/rtl/gbx_top/remap.sv",
    "build/rel14/rtl/gbx_top/gearbox_out.sv",
    "build/rel14/rtl/gbx_top/framer_66b.sv",
    "build/rel14/rtl/gbx_top/reg_port.sv",
    "build/rel14/rtl/gbx_top/gbx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "dev_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "rx_lclk_0", "period_ns": 3.763, "target_ns": 3.763},
    {"port": "rx_lclk_1", "period_ns": 3.763, "target_ns": 3.763},
    {"port": "rx_lclk_2", "period_ns": 3.763, "target_ns": 3.763},
    {"port": "rx_lclk_3", "period_ns": 3.763, "target_ns": 3.763},
    {"port": "rx_lclk_4", "period_ns": 3.763, "target_ns": 3.763},
    {"port": "rx_lclk_5", "period_ns": 3.763, "target_ns": 3.763},
    {"port": "rx_lclk_6", "period_ns": 3.763, "target_ns": 3.763},
    {"port": "rx_lclk_7", "period_ns": 3.763, "target_ns": 3.763},
    {"port": "rx_lclk_8", "period_ns": 3.763, "target_ns": 3.763},
    {"port": "rx_lclk_9", "period_ns": 3.763, "target_ns": 3.763},
    {"port": "rx_lclk_10", "period_ns": 3.763, "target_ns": 3.763},
    {"port": "rx_lclk_11", "period_ns": 3.763, "target_ns": 3.763},
    {"port": "rx_lclk_12", "period_ns": 3.763, "target_ns": 3.763},
    {"port": "rx_lclk_13", "period_ns": 3.763, "target_ns": 3.763},
    {"port": "rx_lclk_14", "period_ns": 3.763, "target_ns": 3.763},
    {"port": "rx_lclk_15", "period_ns": 3.763, "target_ns": 3.763}
  ],
  "reset": {"port": "dev_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "rx_rst_n_0", "active": "low", "sync": false},
    {"port": "rx_rst_n_1", "active": "low", "sync": false},
    {"port": "rx_rst_n_2", "active": "low", "sync": false},
    {"port": "rx_rst_n_3", "active": "low", "sync": false},
    {"port": "rx_rst_n_4", "active": "low", "sync": false},
    {"port": "rx_rst_n_5", "active": "low", "sync": false},
    {"port": "rx_rst_n_6", "active": "low", "sync": false},
    {"port": "rx_rst_n_7", "active": "low", "sync": false},
    {"port": "rx_rst_n_8", "active": "low", "sync": false},
    {"port": "rx_rst_n_9", "active": "low", "sync": false},
    {"port": "rx_rst_n_10", "active": "low", "sync": false},
    {"port": "rx_rst_n_11", "active": "low", "sync": false},
    {"port": "rx_rst_n_12", "active": "low", "sync": false},
    {"port": "rx_rst_n_13", "active": "low", "sync": false},
    {"port": "rx_rst_n_14", "active": "low", "sync": false},
    {"port": "rx_rst_n_15", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gbx_top_tb",
    "files": ["tb/gbx_tb_pkg.sv", "tb/gbx_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=reset_dev",
      "+test=reset_lane",
      "+test=reset_cfg",
      "+test=align",
      "+test=octet",
      "+test=charrep",
      "+test=late_dev",
      "+test=errors",
      "+test=table",
      "+test=idle +replay_seeds=2,3,4,5",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gbx_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_32x46", "rx_port"],
  "platform": "asap7",
  "flow": {"config": "flow/gbx_top/config.mk", "sdc": ["constraints/gbx_top.func.sdc"]},
  "goal": {"figure": "bench_throughput_bits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
