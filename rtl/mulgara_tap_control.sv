// Mulgara tap and alarm control

module mulgara_tap_control (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         scan_en,
    input  logic         tx_valid,
    input  logic         tx_last,
    input  logic         tx_eligible,
    input  logic         peak_valid,
    input  logic         peak_path,
    input  logic         peak_found,
    input  logic [8:0]   peak_lag,
    input  logic [16:0]  peak_mag,
    input  logic [17:0]  peak_re,
    input  logic [17:0]  peak_im,
    input  logic         power_valid,
    input  logic         power_path,
    input  logic [15:0]  power,
    input  logic         profile_done,
    input  logic         adapt_enable,
    input  logic [3:0]   mu,
    input  logic [7:0]   keep,
    input  logic [7:0]   alarm_raw_threshold,
    input  logic [7:0]   alarm_res_threshold,
    input  logic [15:0]  power_floor,
    output logic         run_start,
    output logic         tap_copy,
    output logic         run_busy,
    output logic         run_done,
    output logic [143:0] shadow_delay,
    output logic [511:0] shadow_coef,
    output logic         alarm_raw,
    output logic         alarm_residual,
    output logic         alarm_changed,
    output logic [15:0]  raw_power,
    output logic [15:0]  res_power,
    output logic [8:0]   raw_peak_lag,
    output logic [16:0]  raw_peak_mag,
    output logic [8:0]   res_peak_lag,
    output logic [16:0]  res_peak_mag,
    output logic [143:0] peak_list_lag,
    output logic [271:0] peak_list_mag
);

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_COLLECT,
        STATE_PREPARE,
        STATE_WORK
    } state_t;

    state_t      state;
    logic        pending;
    logic        profile_seen;
    logic        run_adapt;
    logic [3:0]  run_mu;
    logic [7:0]  run_keep;
    logic [7:0]  run_alarm_raw_threshold;
    logic [7:0]  run_alarm_res_threshold;
    logic [15:0] run_power_floor;
    logic        raw_best_found;
    logic [8:0]  raw_best_lag;
    logic [16:0] raw_best_mag;
    logic        res_best_found;
    logic [8:0]  res_best_lag;
    logic [16:0] res_best_mag;
    logic [15:0] raw_power_run;
    logic [15:0] res_power_run;
    logic        raw_better;
    logic        res_better;
    logic        list_busy;
    logic        list_insert;
    logic        list_advance;
    logic [8:0]  head_lag;
    logic [16:0] head_mag;
    logic [17:0] head_re;
    logic [17:0] head_im;
    logic [143:0] list_lag;
    logic [271:0] list_mag;
    logic        power_sufficient;
    logic        update_wanted;
    logic        update_start;
    logic        update_busy;
    logic [15:0] power_less_one;
    logic [4:0]  power_exponent;
    logic [5:0]  step_shift;
    logic [1:0]  threshold_step;
    logic        threshold_next;
    logic        multiplier_start;
    logic        multiplier_done;
    logic [15:0] multiplicand;
    logic [7:0]  multiplier;
    logic [23:0] threshold_product;
    logic [23:0] keep_threshold;
    logic        raw_alarm_next;
    logic        res_alarm_next;
    logic        finish;
    logic        status_clk;
    logic        run_clk;
    logic        raw_best_open;
    logic        res_best_open;
    logic        raw_best_clk;
    logic        res_best_clk;
    logic        raw_power_load;
    logic        res_power_load;
    logic        raw_power_clk;
    logic        res_power_clk;
    logic        keep_threshold_load;
    logic        keep_threshold_clk;

    // Start a run at the end of an eligible block
    assign run_start = tx_valid && tx_last && tx_eligible && !run_busy;
    assign tap_copy = run_start && pending;

    // Sequence the run
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state <= STATE_IDLE;
            run_busy <= 1'b0;
            run_done <= 1'b0;
            profile_seen <= 1'b0;
        end else begin
            run_done <= finish;
            case (state)
                STATE_IDLE: begin
                    if (run_start) begin
                        state <= STATE_COLLECT;
                        run_busy <= 1'b1;
                        profile_seen <= 1'b0;
                    end
                end
                STATE_COLLECT: begin
                    if (profile_done) begin
                        profile_seen <= 1'b1;
                    end
                    if ((profile_seen || profile_done) && !list_busy) begin
                        state <= STATE_PREPARE;
                    end
                end
                STATE_PREPARE: begin
                    state <= STATE_WORK;
                end
                default: begin
                    if (finish) begin
                        state <= STATE_IDLE;
                        run_busy <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Capture the parameters at the start
    mulgara_clock_gate u_run_gate (
        .clk         (clk),
        .enable      (run_start),
        .test_enable (scan_en),
        .gated_clk   (run_clk)
    );

    always_ff @(posedge run_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            run_adapt <= 1'b0;
            run_mu <= 4'd0;
            run_keep <= 8'd0;
            run_alarm_raw_threshold <= 8'd0;
            run_alarm_res_threshold <= 8'd0;
            run_power_floor <= 16'd0;
        end else begin
            run_adapt <= adapt_enable;
            run_mu <= mu;
            run_keep <= keep;
            run_alarm_raw_threshold <= alarm_raw_threshold;
            run_alarm_res_threshold <= alarm_res_threshold;
            run_power_floor <= power_floor;
        end
    end

    // Keep the block peaks and the powers
    always_comb begin
        raw_better = !raw_best_found || peak_mag > raw_best_mag || (peak_mag == raw_best_mag && peak_lag < raw_best_lag);
        res_better = !res_best_found || peak_mag > res_best_mag || (peak_mag == res_best_mag && peak_lag < res_best_lag);
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            raw_best_found <= 1'b0;
            res_best_found <= 1'b0;
        end else if (run_start) begin
            raw_best_found <= 1'b0;
            res_best_found <= 1'b0;
        end else if (peak_valid && peak_found) begin
            if (!peak_path && raw_better) begin
                raw_best_found <= 1'b1;
            end
            if (peak_path && res_better) begin
                res_best_found <= 1'b1;
            end
        end
    end

    // Open the best peak gates for every found peak of their pass
    // The comparisons are too deep to reach a gate's latch in time, so they stay load enables behind the gates.
    assign raw_best_open = run_start || (peak_valid && peak_found && !peak_path);
    assign res_best_open = run_start || (peak_valid && peak_found && peak_path);

    mulgara_clock_gate u_raw_best_gate (
        .clk         (clk),
        .enable      (raw_best_open),
        .test_enable (scan_en),
        .gated_clk   (raw_best_clk)
    );

    mulgara_clock_gate u_res_best_gate (
        .clk         (clk),
        .enable      (res_best_open),
        .test_enable (scan_en),
        .gated_clk   (res_best_clk)
    );

    always_ff @(posedge raw_best_clk) begin
        if (run_start) begin
            raw_best_lag <= 9'd0;
            raw_best_mag <= 17'd0;
        end else if (raw_better) begin
            raw_best_lag <= peak_lag;
            raw_best_mag <= peak_mag;
        end
    end

    always_ff @(posedge res_best_clk) begin
        if (run_start) begin
            res_best_lag <= 9'd0;
            res_best_mag <= 17'd0;
        end else if (res_better) begin
            res_best_lag <= peak_lag;
            res_best_mag <= peak_mag;
        end
    end

    // Take the block powers
    assign raw_power_load = power_valid && !power_path;
    assign res_power_load = power_valid && power_path;

    mulgara_clock_gate u_raw_power_gate (
        .clk         (clk),
        .enable      (raw_power_load),
        .test_enable (scan_en),
        .gated_clk   (raw_power_clk)
    );

    mulgara_clock_gate u_res_power_gate (
        .clk         (clk),
        .enable      (res_power_load),
        .test_enable (scan_en),
        .gated_clk   (res_power_clk)
    );

    always_ff @(posedge raw_power_clk) begin
        raw_power_run <= power;
    end

    always_ff @(posedge res_power_clk) begin
        res_power_run <= power;
    end

    // Sort the residual pass peaks
    assign list_insert = peak_valid && peak_path && peak_found;

    mulgara_peak_list u_peak_list (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .clear      (run_start),
        .insert     (list_insert),
        .insert_lag (peak_lag),
        .insert_mag (peak_mag),
        .insert_re  (peak_re),
        .insert_im  (peak_im),
        .advance    (list_advance),
        .busy       (list_busy),
        .head_lag   (head_lag),
        .head_mag   (head_mag),
        .head_re    (head_re),
        .head_im    (head_im),
        .list_lag   (list_lag),
        .list_mag   (list_mag)
    );

    // Prepare the update
    always_comb begin
        power_sufficient = res_power_run >= run_power_floor && res_power_run != 16'd0;
        update_wanted = run_adapt && power_sufficient;
        update_start = state == STATE_PREPARE && update_wanted;
        power_less_one = res_power_run - 16'd1;
        power_exponent = 5'd0;
        for (int i = 0; i < 16; i++) begin
            if (power_less_one[i]) begin
                power_exponent = 5'(i + 1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == STATE_PREPARE) begin
            step_shift <= {1'b0, power_exponent} + {2'd0, run_mu} - 6'd15;
        end
    end

    // Update the shadow bank
    mulgara_tap_update u_tap_update (
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .start          (update_start),
        .entry_lag      (head_lag),
        .entry_mag      (head_mag),
        .entry_re       (head_re),
        .entry_im       (head_im),
        .keep_threshold (keep_threshold),
        .step_shift     (step_shift),
        .busy           (update_busy),
        .advance        (list_advance),
        .shadow_delay   (shadow_delay),
        .shadow_coef    (shadow_coef)
    );

    // Form the keep and alarm thresholds
    // The keep threshold is ready after nine cycles, well before the first entry is decided.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            threshold_step <= 2'd0;
            threshold_next <= 1'b0;
        end else begin
            threshold_next <= multiplier_done && threshold_step != 2'd2;
            if (state == STATE_COLLECT) begin
                threshold_step <= 2'd0;
            end else if (multiplier_done) begin
                threshold_step <= threshold_step + 2'd1;
            end
        end
    end

    assign multiplier_start = state == STATE_PREPARE || threshold_next;

    always_comb begin
        case (threshold_step)
            2'd0: begin
                multiplicand = res_power_run;
                multiplier = run_keep;
            end
            2'd1: begin
                multiplicand = raw_power_run;
                multiplier = run_alarm_raw_threshold;
            end
            default: begin
                multiplicand = res_power_run;
                multiplier = run_alarm_res_threshold;
            end
        endcase
    end

    mulgara_threshold_multiplier u_threshold_multiplier (
        .clk          (clk),
        .core_rst_n   (core_rst_n),
        .scan_en      (scan_en),
        .start        (multiplier_start),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .product      (threshold_product),
        .done         (multiplier_done)
    );

    // Hold the keep threshold for the update
    assign keep_threshold_load = multiplier_done && threshold_step == 2'd0;

    mulgara_clock_gate u_keep_threshold_gate (
        .clk         (clk),
        .enable      (keep_threshold_load),
        .test_enable (scan_en),
        .gated_clk   (keep_threshold_clk)
    );

    always_ff @(posedge keep_threshold_clk) begin
        keep_threshold <= threshold_product;
    end

    // Compare the best peaks with the alarm thresholds
    always_ff @(posedge clk) begin
        if (multiplier_done && threshold_step == 2'd1) begin
            raw_alarm_next <= {raw_best_mag, 8'd0} >= {1'b0, threshold_product};
        end
        if (multiplier_done && threshold_step >= 2'd2) begin
            res_alarm_next <= {res_best_mag, 8'd0} >= {1'b0, threshold_product};
        end
    end

    // Finish the run
    assign finish = state == STATE_WORK && threshold_step == 2'd3 && !update_busy;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pending <= 1'b0;
            alarm_raw <= 1'b0;
            alarm_residual <= 1'b0;
            alarm_changed <= 1'b0;
        end else begin
            alarm_changed <= finish && power_sufficient && (raw_alarm_next != alarm_raw || res_alarm_next != alarm_residual);
            if (tap_copy) begin
                pending <= 1'b0;
            end else if (finish && update_wanted) begin
                pending <= 1'b1;
            end
            if (finish && power_sufficient) begin
                alarm_raw <= raw_alarm_next;
                alarm_residual <= res_alarm_next;
            end
        end
    end

    // Publish the run results
    mulgara_clock_gate u_status_gate (
        .clk         (clk),
        .enable      (finish),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            raw_power <= 16'd0;
            res_power <= 16'd0;
            raw_peak_lag <= 9'd0;
            raw_peak_mag <= 17'd0;
            res_peak_lag <= 9'd0;
            res_peak_mag <= 17'd0;
            peak_list_lag <= 144'd0;
            peak_list_mag <= 272'd0;
        end else begin
            raw_power <= raw_power_run;
            res_power <= res_power_run;
            raw_peak_lag <= raw_best_lag;
            raw_peak_mag <= raw_best_mag;
            res_peak_lag <= res_best_lag;
            res_peak_mag <= res_best_mag;
            peak_list_lag <= list_lag;
            peak_list_mag <= list_mag;
        end
    end

endmodule
