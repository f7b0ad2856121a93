// Snap proof invariants

    logic after_reset_idle;
    logic first_snap_window;

    // Name the sequencer states where the mutant's snap and staging may differ
    always_comb begin
        after_reset_idle = gold.phase == 3'd0 && !gold.path;
        first_snap_window = !gold.path && gold.pass == 5'd0
                            && (gold.phase <= 3'd2 || (gold.phase == 3'd3 && gold.count <= 8'd16));
    end

    always_comb begin
        // Bound the sequencer states
        assert (gold.phase <= 3'd4);
        assert (gold.phase != 3'd4 || gold.path);
        assert (gold.phase != 3'd1 || !gold.path);
        assert (!((gold.phase == 3'd0 && !gold.path) || gold.phase == 3'd1 || gold.phase == 3'd2)
                || gold.pass == 5'd0);

        // Tie the lane group clock to the sequencer clock
        assert (gold.u_run_gate.u_cell.enable == gold.g_group[0].u_group.u_group_gate.u_cell.enable);

        // Follow the pass count with snap and chain load
        assert (gold.g_group[0].u_group.snap == (gold.phase == 3'd3 && gold.count == 8'd16));
        assert (gold.g_group[0].u_group.chain_load == (gold.phase == 3'd3 && gold.count == 8'd255));

        // Let the mutant's snap differ until the first group clock after a reset
        assert (gold.g_group[0].u_group.snap == gate.g_group[0].u_group.snap || after_reset_idle);

        // Let its staging gate differ until the first snap of the run
        assert (gold.g_group[0].u_group.u_staging_gate.u_cell.enable
                == gate.g_group[0].u_group.u_staging_gate.u_cell.enable || first_snap_window);
    end

    // Let its staging registers differ until the first snap of the run
    for (genvar lane = 0; lane < 8; lane++) begin : g_staging
        always_comb begin
            assert (gold.g_group[0].u_group.g_lane[lane].u_lane.staging
                    == gate.g_group[0].u_group.g_lane[lane].u_lane.staging || first_snap_window);
        end
    end
