{
  "top": "pec_tile",
  "files": ["rtl/pec_pkg.sv", "rtl/pec_clkgate.sv", "rtl/pec_tile_alu.sv", "rtl/pec_tile_colbox.sv", "rtl/pec_tile_operand.sv", "rtl/pec_tile_decode.sv", "rtl/pec_tile_intake.sv", "rtl/pec_tile_kbuf.sv", "rtl/pec_tile_mac.sv", "rtl/pec_tile_mailbox.sv", "rtl/pec_tile_regfile.sv", "rtl/pec_tile_threads.sv", "rtl/pec_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "pec_cluster_tb", "files": ["rtl/pec_pkg.sv", "rtl/pec_clkgate.sv", "rtl/pec_tile_alu.sv", "rtl/pec_tile_colbox.sv", "rtl/pec_tile_operand.sv", "rtl/pec_tile_decode.sv", "rtl/pec_tile_intake.sv", "rtl/pec_tile_kbuf.sv", "rtl/pec_tile_mac.sv", "rtl/pec_tile_mailbox.sv", "rtl/pec_tile_regfile.sv", "rtl/pec_tile_threads.sv", "rtl/pec_tile.sv", "rtl/pec_sync.sv", "rtl/pec_reset_sync.sv", "rtl/pec_sram_256x128.sv", "rtl/pec_sram_256x64.sv", "rtl/pec_handshake_request.sv", "rtl/pec_handshake_response.sv", "rtl/pec_apb.sv", "rtl/pec_bcast_rep.sv", "rtl/pec_stall.sv", "rtl/pec_rowctl.sv", "rtl/pec_colctl.sv", "rtl/pec_link_in.sv", "rtl/pec_link_out.sv", "rtl/pec_frontend.sv", "rtl/pec_cluster.sv", "tb/pec_tb_pkg.sv", "tb/pec_link_source.sv", "tb/pec_link_sink.sv", "tb/pec_apb_master.sv", "tb/pec_protocol_checker.sv", "tb/pec_cluster_tb.sv"], "instance": "dut.u_tile_r0c0", "data": ["tests/cases"], "plusargs": ["+test=workload", "+test=cases +cases=smoke_mimd,smoke_simd,isa_mimd,mailbox_mimd +seed=1", "+test=cases +cases=simd_stall,simd_group,model_cases,simd_hold,simd_resume +seed=2", "+test=cases +cases=loading,regfile_mimd,mailbox_pressure,column_fifo,thread_restart,mailbox_reset,mailbox_reset +seed=3", "+test=cases +cases=mailbox_mimd,simd_group,simd_stall,smoke_simd,simd_hold +seed=7 +stall_pct=80", "+test=resets +cases=isa_mimd,simd_stall,mailbox_mimd +seed=4", "+test=resets +cases=simd_group,mailbox_mimd +seed=5", "+test=resets +cases=smoke_simd,smoke_mimd +seed=8", "+test=apb +seed=6 +long_kernel", "+test=apb +seed=12 +cmdcnt_carry", "+test=meet +seed=9", "+test=meet +seed=10 +stall_pct=70"]},
  "spec": "doc/plan.rst",
  "model": "model/pec_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/pec_tile/config.mk", "sdc": ["constraints/pec_tile_900_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design and implementation of processing element of polymorphous array architecture for graphics and image processing, sections 2 and 3", "Design and implementation of SIMD controller for a shared-clock multithreading processor, section 2"]}
}
