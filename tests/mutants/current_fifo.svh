// Current FIFO proof invariants

    logic gate_slot_clean;

    // Take the committed unit's timing, which the proof current_fifo_timing proves on it alone
    `define TIMING_PROPERTY assume
    `include "current_fifo_properties.svh"
    `undef TIMING_PROPERTY

    // Name the range that every reservation writes
    assign gate_slot_clean = gate.u_current_fifo.first[3] == 2'd0 && gate.u_current_fifo.last[3] == 2'd3;

    always_comb begin
        // Let the mutant's slot 3 differ only within the window
        assert ((gold.u_current_fifo.first[3] == gate.u_current_fifo.first[3]
                 && gold.u_current_fifo.last[3] == gate.u_current_fifo.last[3]) || (window && gate_slot_clean));

        // Hold the range in the mutant's slot 3 from the reservation of slot 1 on
        assert (!(window && gold.current_word >= 6'd2) || gate_slot_clean);
    end
