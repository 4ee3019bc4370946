    (* keep *) logic probe_tail_ok;
    (* keep *) logic probe_tail_hazard;
    (* keep *) logic probe_lane2_final;
    (* keep *) logic probe_lane2_exclusive;
    (* keep *) logic [7:0] probe_source_final;

    always_comb begin
        probe_tail_ok = 1'b1;
        probe_tail_hazard = 1'b0;
        for (int l = 0; l < LANES; l++) begin
            if (lane_tail[l]) begin
                probe_tail_ok = probe_tail_ok && tail_tau[l] >= 7'd72 && tail_tau[l] <= 7'd76
                                && (!lane_live[l] || {1'b0, lane_tau[l]} + 8'd72 <= {1'b0, tail_tau[l]});
            end
            probe_tail_hazard = probe_tail_hazard | (lane_tail[l] && lane_live[l] && lane_tau[l] == 7'd71);
        end
        probe_source_final = {dot_ops[2].valid && dot_ops[2].tag[13:10] == 4'd10,
                              tri_ops[2].valid && tri_ops[2].tag[13:10] == 4'd10,
                              ratio_ops[2].valid && ratio_ops[2].tag[13:10] == 4'd10,
                              step_ops[2].valid && step_ops[2].tag[13:10] == 4'd10,
                              job_ops[2].valid && job_ops[2].tag[13:10] == 4'd10,
                              pass_ops[2].valid && pass_ops[2].tag[13:10] == 4'd10,
                              drop_ops[2].valid && drop_ops[2].tag[13:10] == 4'd10,
                              chain_dx_op.valid && chain_dx_op.tag[13:10] == 4'd10};
        probe_lane2_final = merged[2].valid && merged[2].tag[13:10] == 4'd10;
        probe_lane2_exclusive = $countones({dot_ops[2].valid, tri_ops[2].valid, ratio_ops[2].valid, step_ops[2].valid,
                                            job_ops[2].valid, pass_ops[2].valid, drop_ops[2].valid, chain_dx_op.valid}) <= 1;
    end

    // next_vb_loaded is read through want_vb and drop_ready only, and both
    // act only in the states of step_started. probe_vb_fresh is set by
    // DROP_START, which writes next_vb_loaded without reading it, and
    // cleared in DROP_IDLE; probe_vb_ok says that every state outside
    // DROP_IDLE, DROP_FIRST_LOAD, DROP_SETTLE and DROP_START comes after a
    // DROP_START since the last DROP_IDLE.
    (* keep *) logic probe_vb_fresh;
    (* keep *) logic probe_vb_ok;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_vb_fresh <= 1'b0;
        end else if (drop_state == DROP_START) begin
            probe_vb_fresh <= 1'b1;
        end else if (drop_state == DROP_IDLE) begin
            probe_vb_fresh <= 1'b0;
        end
    end

    assign probe_vb_ok = probe_vb_fresh || drop_state == DROP_IDLE || drop_state == DROP_FIRST_LOAD
                         || drop_state == DROP_SETTLE || drop_state == DROP_START;
