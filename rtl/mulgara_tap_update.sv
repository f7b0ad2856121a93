// Shadow tap bank and update engine

module mulgara_tap_update (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic [8:0]   entry_lag,
    input  logic [16:0]  entry_mag,
    input  logic [17:0]  entry_re,
    input  logic [17:0]  entry_im,
    input  logic [23:0]  keep_threshold,
    input  logic [5:0]   step_shift,
    output logic         busy,
    output logic         advance,
    output logic [143:0] shadow_delay,
    output logic [511:0] shadow_coef
);

    logic              bank_clk;
    logic              apply_load;
    logic              apply_clk;
    logic [4:0]        window;
    logic [3:0]        position;
    logic [15:0][8:0]  tap_delay;
    logic [15:0][31:0] tap_coef;
    logic [15:0]       tap_touched;
    logic [8:0]        head_delay;
    logic [15:0]       head_re;
    logic [15:0]       head_im;
    logic              head_touched;
    logic [16:0]       head_weight;
    logic              scanning;
    logic              last_window;
    logic              window_end;
    logic              entry_present;
    logic              applying;
    logic              untouched;
    logic              hit;
    logic              lighter;
    logic              previous_match;
    logic              previous_weak;
    logic              match_found;
    logic [3:0]        match_tap;
    logic              weak_found;
    logic [16:0]       weak_weight;
    logic [3:0]        weak_tap;
    logic              decided_match;
    logic [3:0]        decided_match_tap;
    logic [3:0]        decided_weak_tap;
    logic              keep_passed;
    logic [17:0]       step_value;
    logic [17:0]       step;
    logic [17:0]       held_step_re;
    logic              apply_valid;
    logic              apply_take;
    logic [3:0]        apply_tap;
    logic [8:0]        apply_lag;
    logic [17:0]       apply_step_re;
    logic [17:0]       apply_step_im;
    logic [18:0]       updated_re;
    logic [18:0]       updated_im;
    logic [15:0]       saturated_re;
    logic [15:0]       saturated_im;
    logic [8:0]        tail_delay;
    logic [15:0]       tail_re;
    logic [15:0]       tail_im;
    logic              tail_touched;

    // Count seventeen windows of sixteen taps
    // Window w scans entry w and applies entry w - 1, so the last window only applies.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            busy <= 1'b0;
            window <= 5'd0;
            position <= 4'd0;
        end else if (start) begin
            busy <= 1'b1;
            window <= 5'd0;
            position <= 4'd0;
        end else if (busy) begin
            position <= position + 4'd1;
            if (position == 4'd15) begin
                window <= window + 5'd1;
                busy <= !last_window;
            end
        end
    end

    assign last_window = window == 5'd16;
    assign scanning = busy && !last_window;
    assign window_end = position == 4'd15;
    assign advance = scanning && window_end;

    // Look at the tap in the head of the bank
    assign head_delay = tap_delay[0];
    assign head_re = tap_coef[0][31:16];
    assign head_im = tap_coef[0][15:0];
    assign head_touched = tap_touched[0];
    assign head_weight = {1'b0, head_re[15] ? -head_re : head_re} + {1'b0, head_im[15] ? -head_im : head_im};

    // Scan for a matching tap and the weakest untouched tap
    assign entry_present = entry_lag != 9'd0;
    assign applying = busy && apply_valid && position == apply_tap;
    assign untouched = !head_touched && !applying;
    assign previous_match = match_found && position != 4'd0;
    assign previous_weak = weak_found && position != 4'd0;
    assign hit = untouched && entry_present && head_delay == entry_lag;
    assign lighter = untouched && (!previous_weak || head_weight < weak_weight);

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            match_found <= 1'b0;
            weak_found <= 1'b0;
        end else begin
            match_found <= previous_match || hit;
            weak_found <= previous_weak || lighter;
        end
    end

    always_ff @(posedge clk) begin
        if (hit) begin
            match_tap <= position;
        end
        if (lighter) begin
            weak_weight <= head_weight;
            weak_tap <= position;
        end
    end

    // Scale the real part, then the imaginary part in the last cycle of the window
    assign step_value = window_end ? entry_im : entry_re;

    mulgara_tap_step u_step (
        .value (step_value),
        .shift (step_shift),
        .step  (step)
    );

    always_ff @(posedge clk) begin
        held_step_re <= step;
    end

    // Decide the entry at the end of its window
    assign decided_match = previous_match || hit;
    assign decided_match_tap = hit ? position : match_tap;
    assign decided_weak_tap = lighter ? position : weak_tap;
    assign keep_passed = {entry_mag, 8'd0} >= {1'b0, keep_threshold};

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            apply_valid <= 1'b0;
        end else if (start) begin
            apply_valid <= 1'b0;
        end else if (busy && window_end) begin
            apply_valid <= scanning && entry_present && (decided_match || keep_passed);
        end
    end

    // Hold the decision through the next window
    assign apply_load = busy && window_end;

    mulgara_clock_gate u_apply_gate (
        .clk         (clk),
        .enable      (apply_load),
        .test_enable (scan_en),
        .gated_clk   (apply_clk)
    );

    always_ff @(posedge apply_clk) begin
        apply_take <= !decided_match;
        apply_tap <= decided_match ? decided_match_tap : decided_weak_tap;
        apply_lag <= entry_lag;
        apply_step_re <= held_step_re;
        apply_step_im <= step;
    end

    // Step or take the tap as it passes the head
    assign updated_re = (apply_take ? 19'd0 : {{3{head_re[15]}}, head_re}) + {apply_step_re[17], apply_step_re};
    assign updated_im = (apply_take ? 19'd0 : {{3{head_im[15]}}, head_im}) + {apply_step_im[17], apply_step_im};
    assign saturated_re = updated_re[18:15] == {4{updated_re[18]}} ? updated_re[15:0] : {updated_re[18], {15{!updated_re[18]}}};
    assign saturated_im = updated_im[18:15] == {4{updated_im[18]}} ? updated_im[15:0] : {updated_im[18], {15{!updated_im[18]}}};
    assign tail_delay = (applying && apply_take) ? apply_lag : head_delay;
    assign tail_re = applying ? saturated_re : head_re;
    assign tail_im = applying ? saturated_im : head_im;
    assign tail_touched = !last_window && (head_touched || applying);

    // Rotate the bank during an update
    mulgara_clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tap_delay <= '0;
            tap_coef <= '0;
            tap_touched <= 16'd0;
        end else begin
            tap_delay <= {tail_delay, tap_delay[15:1]};
            tap_coef <= {tail_re, tail_im, tap_coef[15:1]};
            tap_touched <= {tail_touched, tap_touched[15:1]};
        end
    end

    assign shadow_delay = tap_delay;
    assign shadow_coef = tap_coef;

endmodule
