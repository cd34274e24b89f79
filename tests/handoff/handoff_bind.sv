// Puts the hand-off probe into the core, at the depth that the run names with HANDOFF_PROBE_DEPTH.
`ifndef HANDOFF_PROBE_DEPTH
`define HANDOFF_PROBE_DEPTH 3
`endif

bind clu_core handoff_probe #(
    .DEPTH(`HANDOFF_PROBE_DEPTH)
) u_handoff_probe (
    .clk                   (clk),
    .reset                 (u_cluster_engine.reset),
    .phase_read            (u_cluster_engine.phase_read),
    .hit_slot              (u_cluster_engine.hit_slot),
    .blocked               (u_cluster_engine.blocked),
    .any_match             (u_cluster_engine.any_match),
    .any_free              (u_cluster_engine.any_free),
    .any_evict             (u_cluster_engine.any_evict),
    .bank_read             (u_cluster_engine.bank_read),
    .close_candidate_valid (u_cluster_engine.close_candidate_valid),
    .close_busy            (u_cluster_engine.close_busy),
    .close_load            (u_cluster_engine.close_load),
    .hit_join              (u_cluster_engine.hit_join),
    .alloc                 (u_cluster_engine.alloc),
    .held                  (u_table_manager.held),
    .depth_seen            ($bits(u_table_manager.held))
);
