// Current FIFO timing proof invariants

    `define TIMING_PROPERTY assert
    `include "current_fifo_properties.svh"
    `undef TIMING_PROPERTY

    localparam logic [2:0] IDLE  = 3'd0;
    localparam logic [2:0] FILL  = 3'd1;
    localparam logic [2:0] PRIME = 3'd2;
    localparam logic [2:0] PASS  = 3'd3;
    localparam logic [2:0] TAIL  = 3'd4;

    logic [2:0]  phase;
    logic [7:0]  count;
    logic [4:0]  pass;
    logic        path;
    logic        in_run;
    logic        running;
    logic        load_seen;
    logic [5:0]  step;
    logic        context_path;
    logic [4:0]  context_pass;
    logic [1:0]  delayed_head;
    logic [2:0]  delayed_reserved;
    logic [3:0]  current_taken;
    logic [3:0]  delayed_taken;
    logic [13:0] consumed;
    logic [12:0] fetched_words;
    logic [12:0] consumed_words;
    logic [14:0] delayed_fetched;
    logic [14:0] delayed_consumed;
    logic [14:0] delayed_held;

    // Name the sequencer and reduction state
    always_comb begin
        phase = gold.phase;
        count = gold.count;
        pass = gold.pass;
        path = gold.path;
        in_run = phase == FILL || phase == PRIME || phase == PASS;
        running = gold.u_reduction.running;
        load_seen = gold.u_reduction.load_seen;
        step = gold.u_reduction.step;
        context_path = gold.u_reduction.context_path;
        context_pass = gold.u_reduction.context_pass;
        delayed_head = gold.u_delayed_fifo.head;
        delayed_reserved = gold.u_delayed_fifo.reserved;
    end

    // Count the words that the current stream has fetched and consumed in this run
    // A path is 32 passes of 64 words, and the first pop of a path is the last cycle of its priming.
    always_comb begin
        consumed = phase == PASS ? 14'd1 + {1'b0, pass, 8'd0} + 14'(count) : 14'd0;
        if (gold.current_on) begin
            fetched_words = (gold.current_path ? 13'd2048 : 13'd0) + {2'd0, gold.current_pass, gold.current_word};
        end else begin
            fetched_words = gold.current_path ? 13'd4096 : 13'd0;
        end
        consumed_words = (path ? 13'd2048 : 13'd0) + 13'(consumed >> 2);
    end

    // Count the bytes that the delayed stream has fetched, consumed and holds in this run
    // A path's ranges are 271 bytes and then 31 of 255, 8,176 in all, and its pops are 16 in the priming and 255
    // a pass.
    always_comb begin
        if (gold.delayed_on) begin
            delayed_fetched = (gold.delayed_path ? 15'd8176 : 15'd0) + 15'd271 + 15'(gold.delayed_pass) * 15'd255
                              - 15'(gold.delayed_remaining);
        end else begin
            delayed_fetched = gold.delayed_path ? 15'd16352 : 15'd0;
        end
        delayed_consumed = (path ? 15'd8176 : 15'd0) + (phase == PRIME ? 15'(count) : 15'd0)
                           + (phase == PASS ? 15'd16 + 15'(pass) * 15'd255 + 15'(count) : 15'd0);
        delayed_held = 15'd0;
        for (int k = 0; k < 4; k++) begin
            if (delayed_taken[k]) begin
                delayed_held = delayed_held + 15'd4 - 15'(gold.u_delayed_fifo.first[k]);
            end
        end
    end

    // Mark the reserved slots of each FIFO
    for (genvar k = 0; k < 4; k++) begin : g_slot
        logic [1:0] current_offset;
        logic [1:0] delayed_offset;

        assign current_offset = 2'(k) - head;
        assign delayed_offset = 2'(k) - delayed_head;
        assign current_taken[k] = {1'b0, current_offset} < reserved;
        assign delayed_taken[k] = {1'b0, delayed_offset} < delayed_reserved;

        always_comb begin
            // Give each reserved word the range of its stream
            assert (!current_taken[k] || gold.u_current_fifo.last[k] == 2'd3);
            assert (!current_taken[k] || current_offset == 2'd0 || gold.u_current_fifo.first[k] == 2'd0);
            assert (!delayed_taken[k] || gold.u_delayed_fifo.last[k] == 2'd3);
            assert (!delayed_taken[k] || delayed_offset == 2'd0 || gold.u_delayed_fifo.first[k] <= 2'd1);

            // Leave each consumed word of the current stream at its start after the window
            assert (window || current_taken[k]
                    || (gold.u_current_fifo.first[k] == 2'd0 && gold.u_current_fifo.last[k] == 2'd3));
        end
    end

    always_comb begin
        // Bound the sequencer
        assert (phase <= TAIL);
        assert (phase == IDLE || gold.active);
        assert (phase != FILL || (count <= 8'd7 && pass == 5'd0 && !path));
        assert (phase != PRIME || (count <= 8'd15 && pass == 5'd0));
        assert (!(phase == IDLE || phase == TAIL) || (count == 8'd0 && pass == 5'd0));
        assert (phase != TAIL || path);
        assert (!gold.pass_end
                || (count == 8'd0 && ((phase == PASS && pass != 5'd0) || (phase == PRIME && path) || phase == TAIL)));

        // End the profile only in the tail, one reduction after the last pass
        assert (gold.profile_done == (phase == TAIL && running && step == 6'd19));
        assert (gold.u_run_gate.u_cell.enable == gold.u_reduction.u_reduction_gate.u_cell.enable);
        assert (!load_seen || phase == TAIL
                || (count == 8'd1 && ((phase == PASS && pass != 5'd0) || (phase == PRIME && path))));
        assert (!running || step <= 6'd19);

        // Follow the reduction of each pass through the next pass, the next path's priming or the tail
        assert (!(phase == PASS && pass != 5'd0 && count >= 8'd2 && count <= 8'd21)
                || (running && step == 6'(count - 8'd2) && context_path == path
                    && context_pass == (count == 8'd21 ? pass : pass - 5'd1)));
        assert (!(phase == PRIME && path && count >= 8'd2)
                || (running && step == 6'(count - 8'd2) && !context_path && context_pass == 5'd31));
        assert (!(phase == PASS && path && pass == 5'd0 && count <= 8'd5)
                || (running && step == 6'(count + 8'd14)
                    && (count == 8'd5 ? (context_path && context_pass == 5'd0)
                                      : (!context_path && context_pass == 5'd31))));
        assert (phase != TAIL || gold.pass_end || load_seen
                || (running && context_path == (step <= 6'd18) && context_pass == (step <= 6'd18 ? 5'd31 : 5'd0)));
        assert (!(phase == TAIL && (gold.pass_end || load_seen)) || (context_path && context_pass == 5'd31));
        assert (!(phase == PASS && (count >= 8'd22 || (pass == 5'd0 && (!path || count >= 8'd6))))
                || (!running && !load_seen && context_path == path && context_pass == pass));
        assert (!(phase == FILL || (phase == PRIME && !path))
                || (!running && !load_seen && !context_path && context_pass == 5'd0));
        assert (!(phase == PASS && pass != 5'd0 && count <= 8'd1) || !running);
        assert (!(phase == PRIME && path && count <= 8'd1) || !running);
        assert (phase != IDLE || (!running && !load_seen));

        // Empty both streams outside a run
        assert (in_run || (!gold.current_on && !gold.delayed_on && reserved == 3'd0 && delayed_reserved == 3'd0));

        // Keep each FIFO's pointers consistent
        assert (reserved <= 3'd4 && gold.u_current_fifo.reserve_slot == head + reserved[1:0]);
        assert (delayed_reserved <= 3'd4
                && gold.u_delayed_fifo.reserve_slot == delayed_head + delayed_reserved[1:0]);

        // Account for the current stream's words
        assert (!in_run || 13'(reserved) == fetched_words - consumed_words);
        assert (!in_run || reserved == 3'd0 || gold.u_current_fifo.first[head] == consumed[1:0]);
        assert (!path || gold.current_path || phase == IDLE);

        // Account for the delayed stream's bytes
        assert (!in_run || delayed_held == delayed_fetched - delayed_consumed);

        // Keep the delayed ranges word aligned at their ends
        assert (!gold.delayed_on || (gold.delayed_pointer[1] == 1'b0 && gold.delayed_base[1:0] == 2'd1
                                     && gold.delayed_pointer[1:0] + gold.delayed_remaining[1:0] == 2'd0
                                     && gold.delayed_remaining != 9'd0));
        assert (!path || gold.delayed_path || phase == IDLE);
    end
