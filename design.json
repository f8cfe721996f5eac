{
  "top": "mauve_rmw",
  "files": ["rtl/rmw_clock_gate.sv", "rtl/rmw_sync.sv", "rtl/rmw_gated_register.sv", "rtl/rmw_sram_64x256.sv", "rtl/rmw_sram_256x32.sv", "rtl/rmw_sram_128x64.sv", "rtl/rmw_handshake.sv", "rtl/rmw_ahb_slave.sv", "rtl/rmw_registers.sv", "rtl/rmw_event_counters.sv", "rtl/rmw_fill_control.sv", "rtl/rmw_clear_control.sv", "rtl/rmw_control.sv", "rtl/rmw_bist.sv", "rtl/rmw_unpack.sv", "rtl/rmw_pack.sv", "rtl/rmw_range.sv", "rtl/rmw_width_choice.sv", "rtl/rmw_skew_buffer.sv", "rtl/rmw_ingress.sv", "rtl/rmw_tag_ctrl.sv", "rtl/rmw_job_table.sv", "rtl/rmw_journal.sv", "rtl/rmw_header_table.sv", "rtl/rmw_merge.sv", "rtl/rmw_merge_buffer.sv", "rtl/rmw_replay.sv", "rtl/rmw_egress.sv", "rtl/rmw_core.sv", "rtl/mauve_rmw.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {"top": "mauve_rmw_tb",
            "files": ["tb/rmw_format_pkg.sv", "tb/rmw_tb_pkg.sv", "tb/rmw_ahb_master.sv", "tb/rmw_tag_pipeline.sv", "tb/rmw_data_array.sv", "tb/mauve_rmw_tb.sv"],
            "inc": [], "data": ["tests/cases/codec_vectors.hex"], "seconds": 4,
            "plusargs": ["+test=workload", "+test=codec,same_tile,lone_write_burst", "+test=poison,decode_map,fault_in_reset,lone_return_parity", "+test=abort,decode_sticky,lone_starts,lone_return_tail,missing_run", "+test=resets,decode_resets,forward_after_hole +verilator+rand+reset+2", "+test=clear_resets,clear_first_access,decode_meets,late_mark_hole +verilator+rand+reset+2", "+test=ahb,clear_id,clear_in_reset,clear_fill,clear_bist,clear_color_change", "+test=protocol,clear_traffic,clear_repeat,cut_job_reset,lone_write_reread", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=bist_fault +stuck_macro=u_jb_ram +stuck_bit=5 +stuck_value=1"]},
  "spec": "doc/interface.rst",
  "model": "model/mauve_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_256x32", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/mauve_rmw_func.sdc"]},
  "goal": {"figure": "cycles_per_tile", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": []}
}
