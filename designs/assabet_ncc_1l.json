{
  "top": "assabet_ncc",
  "files": [
    "rtl/assabet_pkg.sv",
    "rtl/assabet_ncc.sv",
    "rtl/back_end.sv",
    "rtl/cfg_cdc.sv",
    "rtl/cfg_core.sv",
    "rtl/cfg_ring.sv",
    "rtl/chord_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/col_sum.sv",
    "rtl/divider.sv",
    "rtl/front_end.sv",
    "rtl/line_slice.sv",
    "rtl/mbist.sv",
    "rtl/nms.sv",
    "rtl/normalizer.sv",
    "rtl/peak_out.sv",
    "rtl/pix_in.sv",
    "rtl/pixel_square.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/row0_prefix.sv",
    "rtl/row_chord.sv",
    "rtl/score_rows.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/subpixel_fit.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "defines": [
    "ASSABET_ONE_LANE"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "assabet_ncc_tb",
    "files": [
      "tb/assabet_tb_pkg.sv",
      "tb/assabet_ncc_tb.sv"
    ],
    "inc": [],
    "defines": [
      "ASSABET_ONE_LANE"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=frames +seed=2",
      "+test=settings +seed=3",
      "+test=resets +seed=4",
      "+test=transfer_resets +seed=5",
      "+test=bist",
      "+test=bist_race +seed=6",
      "+test=overflow +seed=7",
      "+test=gating +seed=8",
      "+test=ring +seed=9",
      "+test=threshold_boundary"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ncc_model.py",
  "macros": [
    {
      "name": "RM_IHPSG13_2P_256x32_c2_bm_bist"
    }
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/assabet_ncc.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
