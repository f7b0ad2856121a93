// Correlator group

module mulgara_correlator #(
    parameter int LANES = 32
) (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        raw_valid,
    input  logic [7:0]  raw_sample,
    input  logic        res_valid,
    input  logic [7:0]  res_sample,
    input  logic        run_start,
    input  logic        hold,
    input  logic [8:0]  min_lag,
    output logic        hold_active,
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
    output logic        raw_hist_select,
    output logic        raw_hist_write,
    output logic [7:0]  raw_hist_address,
    output logic [31:0] raw_hist_write_data,
    input  logic [31:0] raw_hist_read_data,
    output logic        res_hist_select,
    output logic        res_hist_write,
    output logic [7:0]  res_hist_address,
    output logic [31:0] res_hist_write_data,
    input  logic [31:0] res_hist_read_data,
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

    localparam int GROUPS      = (LANES + 7) / 8;
    localparam int PASSES      = (512 + LANES - 1) / LANES;
    localparam int FILL_CYCLES = 8;

    // Capture the run
    logic       active;
    logic       start_window;
    logic       capture_clk;
    logic [8:0] minimum_lag;
    logic [1:0] block;
    logic [1:0] raw_blocks_written;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            active       <= 1'b0;
            start_window <= 1'b0;
        end else begin
            start_window <= raw_valid;
            if (run_start) begin
                active <= 1'b1;
            end else if (profile_done) begin
                active <= 1'b0;
            end
        end
    end

    // run_start comes through the tap control's logic, too late for a gate enable. A run starts only with a transmit
    // sample, so the gate opens on this copy of tx_valid and run_start stays the load enable.
    mulgara_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (start_window),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            hold_active <= 1'b0;
        end else if (run_start) begin
            hold_active <= hold;
        end
    end

    // The raw buffer has counted the block's last sample just before run_start, so its block count is one ahead
    always_ff @(posedge capture_clk) begin
        if (run_start) begin
            minimum_lag <= (min_lag == 9'd0) ? 9'd1 : min_lag;
            block       <= raw_blocks_written - 2'd1;
        end
    end

    logic run_clk;

    mulgara_clock_gate u_run_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (run_clk)
    );

    // Sequence the passes
    localparam logic [2:0] IDLE  = 3'd0;
    localparam logic [2:0] FILL  = 3'd1;
    localparam logic [2:0] PRIME = 3'd2;
    localparam logic [2:0] PASS  = 3'd3;
    localparam logic [2:0] TAIL  = 3'd4;

    logic [2:0] phase;
    logic [7:0] count;
    logic [4:0] pass;
    logic       path;
    logic       pass_end;
    logic       last_pass;
    logic       run_init;

    assign last_pass = pass == 5'(PASSES - 1);
    assign run_init  = phase == IDLE && active;

    always_ff @(posedge run_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase    <= IDLE;
            count    <= '0;
            pass     <= '0;
            path     <= 1'b0;
            pass_end <= 1'b0;
        end else begin
            pass_end <= phase == PASS && count == 8'd255;
            case (phase)
                IDLE: begin
                    if (active) begin
                        phase <= FILL;
                        count <= '0;
                        pass  <= '0;
                        path  <= 1'b0;
                    end
                end
                FILL: begin
                    count <= count + 8'd1;
                    if (count == 8'(FILL_CYCLES - 1)) begin
                        phase <= PRIME;
                        count <= '0;
                    end
                end
                PRIME: begin
                    count <= count + 8'd1;
                    if (count == 8'(LANES - 1)) begin
                        phase <= PASS;
                        count <= '0;
                    end
                end
                PASS: begin
                    count <= count + 8'd1;
                    if (count == 8'd255) begin
                        if (last_pass) begin
                            pass <= '0;
                            if (path) begin
                                phase <= TAIL;
                            end else begin
                                phase <= PRIME;
                                path  <= 1'b1;
                            end
                        end else begin
                            pass <= pass + 5'd1;
                        end
                    end
                end
                default: begin
                    if (profile_done) begin
                        phase <= IDLE;
                    end
                end
            endcase
        end
    end

    // Decode pops and lane controls
    // At cycle LANES of a pass the chain holds exactly the samples that start the next pass, so the staging registers
    // take a snapshot then and load the chain in parallel at the pass end. Only a path's first pass has to prime the
    // chain from the delayed stream, which takes LANES cycles.
    logic pop_current;
    logic pop_delayed;
    logic chain_load_next;
    logic first_next;
    logic snap_next;

    assign pop_delayed     = phase == PRIME || (phase == PASS && count != 8'd255);
    assign pop_current     = (phase == PRIME && count == 8'(LANES - 1)) || (phase == PASS && (count != 8'd255 || !last_pass));
    assign chain_load_next = phase == PASS && count == 8'd254;
    assign first_next      = phase == PASS && count == 8'd0;
    assign snap_next       = phase == PASS && count == 8'(LANES - 1);

    // Fetch the current stream
    logic       current_on;
    logic       current_path;
    logic [4:0] current_pass;
    logic [5:0] current_word;
    logic       current_space;
    logic       current_request;
    logic       current_grant;
    logic [7:0] current_address;
    logic [1:0] raw_grant;
    logic [1:0] res_grant;

    assign current_request = current_on && current_space;
    assign current_grant   = current_path ? res_grant[0] : raw_grant[0];
    assign current_address = {block, current_word};

    always_ff @(posedge run_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            current_on   <= 1'b0;
            current_path <= 1'b0;
            current_pass <= '0;
            current_word <= '0;
        end else if (run_init) begin
            current_on   <= 1'b1;
            current_path <= 1'b0;
            current_pass <= '0;
            current_word <= '0;
        end else if (current_grant) begin
            current_word <= current_word + 6'd1;
            if (current_word == 6'd63) begin
                if (current_pass == 5'(PASSES - 1)) begin
                    current_pass <= '0;
                    current_path <= 1'b1;
                    current_on   <= !current_path;
                end else begin
                    current_pass <= current_pass + 5'd1;
                end
            end
        end
    end

    // Fetch the delayed stream
    // A path's first range starts at sample 256B - 511 and covers the priming and its pass. Each later pass needs the
    // 255 samples that enter lane 0, starting LANES samples later than the previous one.
    logic       delayed_on;
    logic       delayed_path;
    logic [4:0] delayed_pass;
    logic [9:0] delayed_base;
    logic [9:0] delayed_pointer;
    logic [8:0] delayed_remaining;
    logic       delayed_space;
    logic       delayed_request;
    logic       delayed_grant;
    logic [7:0] delayed_address;
    logic [9:0] path_start;
    logic [2:0] word_room;
    logic [2:0] word_take;
    logic [1:0] word_last;
    logic       range_end;
    logic       pointer_clk;
    logic       base_clk;

    assign delayed_request = delayed_on && delayed_space;
    assign delayed_grant   = delayed_path ? res_grant[1] : raw_grant[1];
    assign delayed_address = delayed_pointer[9:2];
    assign path_start      = {block - 2'd2, 8'd1};
    assign word_room       = 3'd4 - 3'(delayed_pointer[1:0]);
    assign word_take       = (delayed_remaining < 9'(word_room)) ? delayed_remaining[2:0] : word_room;
    assign word_last       = delayed_pointer[1:0] + word_take[1:0] - 2'd1;
    assign range_end       = delayed_remaining == 9'(word_take);

    // Step through each range
    // The grant passes through the history arbiters, so the gate opens on the request and the grant stays the load
    // enable.
    mulgara_clock_gate u_pointer_gate (
        .clk         (run_clk),
        .enable      (run_init || delayed_request),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            delayed_pointer   <= '0;
            delayed_remaining <= '0;
        end else if (run_init) begin
            delayed_pointer   <= path_start;
            delayed_remaining <= 9'(LANES + 255);
        end else if (delayed_grant) begin
            if (!range_end) begin
                delayed_pointer   <= delayed_pointer + 10'(word_take);
                delayed_remaining <= delayed_remaining - 9'(word_take);
            end else if (delayed_pass != 5'(PASSES - 1)) begin
                delayed_pointer   <= delayed_base + 10'(LANES);
                delayed_remaining <= 9'd255;
            end else begin
                delayed_pointer   <= path_start;
                delayed_remaining <= 9'(LANES + 255);
            end
        end
    end

    // Move to the next range
    // A range ends on a grant that takes at most four bytes, so the gate opens while four or fewer remain.
    mulgara_clock_gate u_base_gate (
        .clk         (run_clk),
        .enable      (run_init || (delayed_remaining <= 9'd4)),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            delayed_on   <= 1'b0;
            delayed_path <= 1'b0;
            delayed_pass <= '0;
            delayed_base <= '0;
        end else if (run_init) begin
            delayed_on   <= 1'b1;
            delayed_path <= 1'b0;
            delayed_pass <= '0;
            delayed_base <= path_start + 10'(LANES);
        end else if (delayed_grant && range_end) begin
            if (delayed_pass != 5'(PASSES - 1)) begin
                delayed_pass <= delayed_pass + 5'd1;
                delayed_base <= delayed_base + 10'(LANES);
            end else begin
                delayed_pass <= '0;
                delayed_path <= 1'b1;
                delayed_on   <= !delayed_path;
                delayed_base <= path_start + 10'(LANES);
            end
        end
    end

    // Buffer the histories
    logic [1:0]  raw_return;
    logic [1:0]  res_return;
    logic [31:0] raw_word;
    logic [31:0] res_word;

    mulgara_history u_raw_history (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .sample_valid    (raw_valid),
        .sample          (raw_sample),
        .blocks_written  (raw_blocks_written),
        .read_request    ({delayed_request && !delayed_path, current_request && !current_path}),
        .read_address    ({delayed_address, current_address}),
        .read_grant      (raw_grant),
        .read_return     (raw_return),
        .read_word       (raw_word),
        .sram_select     (raw_hist_select),
        .sram_write      (raw_hist_write),
        .sram_address    (raw_hist_address),
        .sram_write_data (raw_hist_write_data),
        .sram_read_data  (raw_hist_read_data)
    );

    mulgara_history u_res_history (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .sample_valid    (res_valid),
        .sample          (res_sample),
        .blocks_written  (),
        .read_request    ({delayed_request && delayed_path, current_request && current_path}),
        .read_address    ({delayed_address, current_address}),
        .read_grant      (res_grant),
        .read_return     (res_return),
        .read_word       (res_word),
        .sram_select     (res_hist_select),
        .sram_write      (res_hist_write),
        .sram_address    (res_hist_address),
        .sram_write_data (res_hist_write_data),
        .sram_read_data  (res_hist_read_data)
    );

    // Queue the stream words
    logic [7:0] current_sample;
    logic [7:0] delayed_sample;

    mulgara_sample_fifo u_current_fifo (
        .clk           (run_clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .reserve       (current_grant),
        .reserve_first (2'd0),
        .reserve_last  (2'd3),
        .push          (raw_return[0] || res_return[0]),
        .push_word     (raw_return[0] ? raw_word : res_word),
        .pop           (pop_current),
        .sample        (current_sample),
        .space         (current_space)
    );

    mulgara_sample_fifo u_delayed_fifo (
        .clk           (run_clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .reserve       (delayed_grant),
        .reserve_first (delayed_pointer[1:0]),
        .reserve_last  (word_last),
        .push          (raw_return[1] || res_return[1]),
        .push_word     (raw_return[1] ? raw_word : res_word),
        .pop           (pop_delayed),
        .sample        (delayed_sample),
        .space         (delayed_space)
    );

    // Run the lane groups
    logic        shadow_shift_next;
    logic [7:0]  chain [GROUPS+1];
    logic [33:0] shadow [GROUPS+1];

    assign chain[0]       = delayed_sample;
    assign shadow[GROUPS] = '0;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        mulgara_lane_group #(
            .COUNT ((g == GROUPS - 1) ? LANES - 8 * (GROUPS - 1) : 8)
        ) u_group (
            .clk               (clk),
            .core_rst_n        (core_rst_n),
            .scan_en           (scan_en),
            .enable            (active),
            .current           (current_sample),
            .delayed_in        (chain[g]),
            .delayed_out       (chain[g+1]),
            .chain_load_next   (chain_load_next),
            .first_next        (first_next),
            .snap_next         (snap_next),
            .shadow_load_next  (pass_end),
            .shadow_shift_next (shadow_shift_next),
            .shadow_in         (shadow[g+1]),
            .shadow_out        (shadow[g])
        );
    end

    // Reduce at the chain exit
    mulgara_reduction #(
        .LANES (LANES)
    ) u_reduction (
        .clk                  (clk),
        .core_rst_n           (core_rst_n),
        .scan_en              (scan_en),
        .enable               (active),
        .run_init             (run_init),
        .shadow_load_next     (pass_end),
        .minimum_lag          (minimum_lag),
        .hold_active          (hold_active),
        .shadow_shift_next    (shadow_shift_next),
        .shadow_exit          (shadow[0]),
        .peak_valid           (peak_valid),
        .peak_path            (peak_path),
        .peak_found           (peak_found),
        .peak_lag             (peak_lag),
        .peak_mag             (peak_mag),
        .peak_re              (peak_re),
        .peak_im              (peak_im),
        .power_valid          (power_valid),
        .power_path           (power_path),
        .power                (power),
        .profile_done         (profile_done),
        .profile_written      (profile_written),
        .profile_read_request (profile_read_request),
        .profile_read_path    (profile_read_path),
        .profile_read_address (profile_read_address),
        .profile_read_done    (profile_read_done),
        .profile_read_data    (profile_read_data),
        .prof_raw_select      (prof_raw_select),
        .prof_raw_write       (prof_raw_write),
        .prof_raw_address     (prof_raw_address),
        .prof_raw_write_data  (prof_raw_write_data),
        .prof_raw_read_data   (prof_raw_read_data),
        .prof_res_select      (prof_res_select),
        .prof_res_write       (prof_res_write),
        .prof_res_address     (prof_res_address),
        .prof_res_write_data  (prof_res_write_data),
        .prof_res_read_data   (prof_res_read_data)
    );

endmodule
