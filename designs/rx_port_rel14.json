{
  "top": "rx_port",
  "files": [
    "build/rel14/rtl/common/clock_gate.sv",
    "build/rel14/rtl/common/clock_mux.sv",
    "build/rel14/rtl/common/sync_cell.sv",
    "build/rel14/rtl/common/reset_sync.sv",
    "build/rel14/rtl/common/ebuf_ram.sv",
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
    "build/rel14/rtl/rx_port/rx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "frm_clk", "period_ns": 3.764, "target_ns": 3.764},
    {"port": "scan_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "rx_lclk_0", "period_ns": 3.763, "target_ns": 3.763},
    {"port": "rx_lclk_1", "period_ns": 3.763, "target_ns": 3.763}
  ],
  "reset": {"port": "frm_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rx_rst_n_0", "active": "low", "sync": false},
    {"port": "rx_rst_n_1", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gbx_top_tb",
    "files": [
      "build/rel14/rtl/common/remap_ram.sv",
      "build/rel14/rtl/gbx_top/top_clocking.sv",
      "build/rel14/rtl/gbx_top/sysref_capture.sv",
      "build/rel14/rtl/gbx_top/frame_timing.sv",
      "build/rel14/rtl/gbx_top/gearbox_in.sv",
      "build/rel14/rtl/gbx_top/remap.sv",
      "build/rel14/rtl/gbx_top/gearbox_out.sv",
      "build/rel14/rtl/gbx_top/framer_66b.sv",
      "build/rel14/rtl/gbx_top/reg_port.sv",
      "build/rel14/rtl/gbx_top/gbx_top.sv",
      "tb/gbx_tb_pkg.sv",
      "tb/gbx_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 25,
    "instance": "dut.u_port_0",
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
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/rx_port/config.mk", "sdc": ["constraints/rx_port.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
