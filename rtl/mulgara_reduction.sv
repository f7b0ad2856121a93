// Correlator reduction network

module mulgara_reduction #(
    parameter int LANES = 32
) (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        run_init,
    input  logic        shadow_load_next,
    input  logic [8:0]  minimum_lag,
    input  logic        hold_active,
    output logic        shadow_shift_next,
    input  logic [33:0] shadow_exit,
    output logic        peak_valid,
    output logic        peak_path,
    output logic        peak_found,
    output logic [8:0]  peak_lag,
    output logic [16:0] peak_mag,
    output logic [17:0] peak_re,
    output logic [17:0] peak_im,
    output logic        power_valid,
    output logic        power_path,
    output logic [15:0] power,
    output logic        profile_done,
    output logic        profile_written,
    input  logic        profile_read_request,
    input  logic        profile_read_path,
    input  logic [8:0]  profile_read_address,
    output logic        profile_read_done,
    output logic [31:0] profile_read_data,
    output logic        prof_raw_select,
    output logic        prof_raw_write,
    output logic [8:0]  prof_raw_address,
    output logic [31:0] prof_raw_write_data,
    input  logic [31:0] prof_raw_read_data,
    output logic        prof_res_select,
    output logic        prof_res_write,
    output logic [8:0]  prof_res_address,
    output logic [31:0] prof_res_write_data,
    input  logic [31:0] prof_res_read_data
);

    localparam int PASSES      = (512 + LANES - 1) / LANES;
    localparam int DRAIN_LAST  = LANES - 1;
    localparam int PEAK_STEP   = LANES + 1;
    localparam int FINISH_STEP = LANES + 2;
    localparam int END_STEP    = LANES + 3;

    logic run_clk;

    mulgara_clock_gate u_reduction_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (run_clk)
    );

    // Count the reduction steps
    logic       load_seen;
    logic       running;
    logic [5:0] step;

    always_ff @(posedge run_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            load_seen <= 1'b0;
            running   <= 1'b0;
            step      <= '0;
        end else begin
            load_seen <= shadow_load_next;
            if (load_seen) begin
                running <= 1'b1;
                step    <= '0;
            end else if (running) begin
                if (step == 6'(END_STEP)) begin
                    running <= 1'b0;
                end
                step <= step + 6'd1;
            end
        end
    end

    // Track the pass under reduction
    logic              context_path;
    logic [4:0]        context_pass;
    logic signed [9:0] context_base;
    logic              context_last;
    logic              finish;
    logic              context_clk;

    assign context_last = context_pass == 5'(PASSES - 1);
    assign finish       = running && step == 6'(FINISH_STEP);

    // The context keeps its load enable, so that it holds when scan_en opens the gate.
    mulgara_clock_gate u_context_gate (
        .clk         (run_clk),
        .enable      (run_init || finish),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            context_path <= 1'b0;
            context_pass <= '0;
            context_base <= 10'(512 - LANES);
        end else if (run_init) begin
            context_path <= 1'b0;
            context_pass <= '0;
            context_base <= 10'(512 - LANES);
        end else if (finish) begin
            if (context_last) begin
                context_path <= !context_path;
                context_pass <= '0;
                context_base <= 10'(512 - LANES);
            end else begin
                context_pass <= context_pass + 5'd1;
                context_base <= context_base - 10'(LANES);
            end
        end
    end

    // Drain the shadow chain
    // The shadow chain brings one lag a cycle to the exit, smallest lag first, so the sum, the power and the peak are
    // formed serially here rather than in trees beside the lanes.
    logic              draining;
    logic              exit_valid;
    logic signed [9:0] exit_lag;

    assign shadow_shift_next = load_seen || (running && step <= 6'(DRAIN_LAST - 2));
    assign draining          = running && step <= 6'(DRAIN_LAST);
    assign exit_valid        = draining && !exit_lag[9];

    always_ff @(posedge run_clk) begin
        if (load_seen) begin
            exit_lag <= context_base;
        end else begin
            exit_lag <= exit_lag + 10'd1;
        end
    end

    // Sum A over the path
    logic signed [16:0] exit_re;
    logic signed [16:0] exit_im;
    logic signed [25:0] sum_re;
    logic signed [25:0] sum_im;
    logic               sum_clear;
    logic               sum_clk;

    assign exit_re   = shadow_exit[33:17];
    assign exit_im   = shadow_exit[16:0];
    assign sum_clear = load_seen && context_pass == '0;

    mulgara_clock_gate u_sum_gate (
        .clk         (run_clk),
        .enable      (sum_clear || exit_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        if (sum_clear) begin
            sum_re <= '0;
            sum_im <= '0;
        end else begin
            sum_re <= sum_re + 26'(exit_re);
            sum_im <= sum_im + 26'(exit_im);
        end
    end

    // Capture the zero-lag power
    logic power_here;
    logic zero_lag_clk;

    assign power_here = draining && exit_lag == '0;

    mulgara_clock_gate u_zero_lag_gate (
        .clk         (run_clk),
        .enable      (power_here),
        .test_enable (scan_en),
        .gated_clk   (zero_lag_clk)
    );

    always_ff @(posedge zero_lag_clk) begin
        power      <= exit_re[15:0];
        power_path <= context_path;
    end

    // Update the path means
    logic signed [16:0] mean_re [2];
    logic signed [16:0] mean_im [2];
    logic [1:0]         mean_clk;

    function automatic logic signed [16:0] mean_of(input logic signed [25:0] sum);
        logic round_up;
        round_up = sum[8] && (sum[7:0] != 8'd0 || sum[9]);
        return sum[25:9] + 17'(round_up);
    endfunction

    for (genvar path = 0; path < 2; path++) begin : g_mean
        logic signed [16:0] stored_re;
        logic signed [16:0] stored_im;

        mulgara_clock_gate u_mean_gate (
            .clk         (run_clk),
            .enable      (finish && context_last && context_path == 1'(path)),
            .test_enable (scan_en),
            .gated_clk   (mean_clk[path])
        );

        always_ff @(posedge mean_clk[path] or negedge core_rst_n) begin
            if (!core_rst_n) begin
                stored_re <= '0;
                stored_im <= '0;
            end else begin
                stored_re <= mean_of(sum_re);
                stored_im <= mean_of(sum_im);
            end
        end

        assign mean_re[path] = stored_re;
        assign mean_im[path] = stored_im;
    end

    // Subtract the mean
    logic               first_valid;
    logic [8:0]         first_lag;
    logic signed [16:0] first_re;
    logic signed [16:0] first_im;

    always_ff @(posedge run_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            first_valid <= 1'b0;
        end else begin
            first_valid <= exit_valid;
        end
    end

    always_ff @(posedge run_clk) begin
        first_lag <= exit_lag[8:0];
        first_re  <= exit_re - mean_re[context_path];
        first_im  <= exit_im - mean_im[context_path];
    end

    // Form the magnitude
    logic               second_valid;
    logic [8:0]         second_lag;
    logic signed [16:0] second_re;
    logic signed [16:0] second_im;
    logic [16:0]        magnitude;
    logic [15:0]        folded_re;
    logic [15:0]        folded_im;

    // The two negations of |re| + |im| fold into one adder as carry inputs.
    assign folded_re = first_re[15:0] ^ {16{first_re[16]}};
    assign folded_im = first_im[15:0] ^ {16{first_im[16]}};

    always_ff @(posedge run_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            second_valid <= 1'b0;
        end else begin
            second_valid <= first_valid;
        end
    end

    always_ff @(posedge run_clk) begin
        second_lag <= first_lag;
        second_re  <= first_re;
        second_im  <= first_im;
        magnitude  <= 17'(folded_re) + 17'(folded_im) + 17'(first_re[16]) + 17'(first_im[16]);
    end

    // Round the profile word rhe(v, 2) per part
    function automatic logic [15:0] round_quarter(input logic signed [16:0] value);
        logic round_up;
        round_up = value[1] && (value[0] || value[2]);
        return {value[16], value[16:2]} + 16'(round_up);
    endfunction

    logic profile_write;

    assign profile_write = first_valid && !hold_active;

    // Keep the pass peak
    // Lags arrive in rising order, so a strict comparison leaves a tie with the smaller lag.
    logic               best_found;
    logic [8:0]         best_lag;
    logic [16:0]        best_mag;
    logic signed [16:0] best_re;
    logic signed [16:0] best_im;
    logic               take;
    logic               best_clk;

    assign take = second_valid && second_lag >= minimum_lag && (!best_found || magnitude > best_mag);

    always_ff @(posedge run_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            best_found <= 1'b0;
        end else if (load_seen) begin
            best_found <= 1'b0;
        end else if (take) begin
            best_found <= 1'b1;
        end
    end

    // The comparisons behind take are too deep for a gate enable. A peak is taken only from a valid magnitude, so the
    // gate opens on second_valid and take stays the load enable.
    mulgara_clock_gate u_best_gate (
        .clk         (run_clk),
        .enable      (second_valid),
        .test_enable (scan_en),
        .gated_clk   (best_clk)
    );

    always_ff @(posedge best_clk) begin
        if (take) begin
            best_lag <= second_lag;
            best_mag <= magnitude;
            best_re  <= second_re;
            best_im  <= second_im;
        end
    end

    // Pulse the results
    always_ff @(posedge run_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            power_valid  <= 1'b0;
            peak_valid   <= 1'b0;
            profile_done <= 1'b0;
        end else begin
            power_valid  <= power_here;
            peak_valid   <= running && step == 6'(PEAK_STEP);
            profile_done <= finish && context_path && context_last;
        end
    end

    assign peak_path       = context_path;
    assign peak_found      = best_found;
    assign peak_lag        = best_found ? best_lag : '0;
    assign peak_mag        = best_found ? best_mag : '0;
    assign peak_re         = best_found ? 18'(best_re) : '0;
    assign peak_im         = best_found ? 18'(best_im) : '0;
    assign profile_written = !hold_active;

    // Serve profile reads
    // A read of the SRAM under a write burst waits from the first drain cycle until the burst's last write has left
    // the port registers, so it returns the word as it stands after the burst.
    logic read_go;
    logic read_issued;
    logic read_reading;
    logic read_served;
    logic write_burst;

    assign write_burst = running && step <= 6'(DRAIN_LAST + 1) && !hold_active && context_path == profile_read_path;
    assign read_go     = profile_read_request && !read_served && !read_issued && !read_reading && !profile_read_done && !write_burst;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_issued       <= 1'b0;
            read_reading      <= 1'b0;
            profile_read_done <= 1'b0;
            read_served       <= 1'b0;
        end else begin
            read_issued       <= read_go;
            read_reading      <= read_issued;
            profile_read_done <= read_reading;
            read_served       <= profile_read_request && (read_served || profile_read_done);
        end
    end

    // Register the profile ports
    logic [31:0] write_data;
    logic [31:0] raw_read_word;
    logic [31:0] res_read_word;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            prof_raw_select <= 1'b0;
            prof_raw_write  <= 1'b0;
            prof_res_select <= 1'b0;
            prof_res_write  <= 1'b0;
        end else begin
            prof_raw_select <= (profile_write && !context_path) || (read_go && !profile_read_path);
            prof_raw_write  <= profile_write && !context_path;
            prof_res_select <= (profile_write && context_path) || (read_go && profile_read_path);
            prof_res_write  <= profile_write && context_path;
        end
    end

    always_ff @(posedge clk) begin
        prof_raw_address <= (profile_write && !context_path) ? first_lag : profile_read_address;
        prof_res_address <= (profile_write && context_path) ? first_lag : profile_read_address;
        write_data       <= {round_quarter(first_re), round_quarter(first_im)};
        raw_read_word    <= prof_raw_read_data;
        res_read_word    <= prof_res_read_data;
    end

    assign prof_raw_write_data = write_data;
    assign prof_res_write_data = write_data;
    assign profile_read_data   = profile_read_path ? res_read_word : raw_read_word;

endmodule
