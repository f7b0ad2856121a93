// Current FIFO timing properties

    logic window;
    logic [1:0] head;
    logic [2:0] reserved;

    // Name the first four reservations of a run
    always_comb begin
        window = !gold.current_path && gold.current_pass == 5'd0 && gold.current_word <= 6'd3;
        head = gold.u_current_fifo.head;
        reserved = gold.u_current_fifo.reserved;
    end

    always_comb begin
        // Pop only with three words reserved while the stream fetches
        ahead: `TIMING_PROPERTY (!(gold.current_on && reserved <= 3'd2)
                                 || (!gold.pop_current
                                     && (reserved == 3'd0 || gold.u_current_fifo.first[head] == 2'd0)));

        // Pop only reserved words
        pop_reserved: `TIMING_PROPERTY (!gold.pop_current || reserved != 3'd0);

        // Tie the reservations to the fetch count
        idle_fetch: `TIMING_PROPERTY (gold.current_on || gold.current_path || gold.phase == 3'd0);
        slot_count: `TIMING_PROPERTY (gold.u_current_fifo.reserve_slot == gold.current_word[1:0]);
        fetch_cleared: `TIMING_PROPERTY (gold.current_on
                                         || (gold.current_word == 6'd0 && gold.current_pass == 5'd0));
        window_fill: `TIMING_PROPERTY (!window || (head == 2'd0 && reserved == gold.current_word[2:0]));

        // Reserve slots 1 and 3 after the window only while slot 3 is consumed and not popped
        slot3_clean: `TIMING_PROPERTY (!(gold.current_grant && gold.u_current_fifo.reserve_slot[0] && !window)
                                       || (gold.u_current_fifo.first[3] == 2'd0
                                           && gold.u_current_fifo.last[3] == 2'd3
                                           && !(gold.pop_current && head == 2'd3)));
    end
