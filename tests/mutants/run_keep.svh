// Run keep proof invariants

    always_comb begin
        // Keep the threshold multiplier idle outside a run
        assert (gold.state != 2'd0 || (!gold.threshold_next && !gold.u_threshold_multiplier.busy
                                       && !gold.u_threshold_multiplier.done
                                       && (gold.threshold_step == 2'd0 || gold.threshold_step == 2'd3)));
        assert (gold.state != 2'd1 || (!gold.threshold_next && !gold.u_threshold_multiplier.busy
                                       && !gold.u_threshold_multiplier.done
                                       && (gold.threshold_step == 2'd0 || gold.threshold_step == 2'd3)));
        assert (gold.state != 2'd2 || (!gold.threshold_next && !gold.u_threshold_multiplier.busy
                                       && !gold.u_threshold_multiplier.done && gold.threshold_step == 2'd0));
        assert (gold.threshold_step != 2'd3 || (!gold.threshold_next && !gold.u_threshold_multiplier.busy
                                                && !gold.u_threshold_multiplier.done));
        assert (!gold.u_threshold_multiplier.done || !gold.u_threshold_multiplier.busy);
        assert (!gold.threshold_next || (!gold.u_threshold_multiplier.busy && !gold.u_threshold_multiplier.done));

        // Let the mutant's run_keep differ only while no run is under way
        assert (gold.run_keep == gate.run_keep || gold.state == 2'd0);
    end
