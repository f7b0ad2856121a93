// Register file

module mulgara_registers #(
    parameter int LANES = 32
) (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         scan_en,

    input  logic         request,
    input  logic         request_write,
    input  logic [12:0]  request_address,
    // No writable field lies above bit 15, so the upper data bytes and their strobes go unused
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  request_data,
    input  logic [3:0]   request_strobe,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         acknowledge,
    output logic [31:0]  acknowledge_data,
    output logic         acknowledge_error,
    output logic         core_in_reset,
    input  logic         axi_in_reset,

    output logic         cancel_enable,
    output logic         adapt_enable,
    output logic         hold,
    output logic [3:0]   quant_shift,
    output logic [3:0]   mu,
    output logic [8:0]   min_lag,
    output logic [7:0]   keep,
    output logic [7:0]   alarm_raw_threshold,
    output logic [7:0]   alarm_res_threshold,
    output logic [15:0]  power_floor,

    input  logic         alarm_raw,
    input  logic         alarm_residual,
    input  logic         alarm_changed,
    input  logic         run_start,
    input  logic         run_busy,
    input  logic         tap_copy,
    input  logic         overrun,
    input  logic         hold_active,
    input  logic         profile_done,
    input  logic         profile_written,
    input  logic [15:0]  raw_power,
    input  logic [15:0]  res_power,
    input  logic [8:0]   raw_peak_lag,
    input  logic [16:0]  raw_peak_mag,
    input  logic [8:0]   res_peak_lag,
    input  logic [16:0]  res_peak_mag,
    input  logic [143:0] peak_list_lag,
    input  logic [271:0] peak_list_mag,
    input  logic [143:0] active_delay,
    input  logic [511:0] active_coef,

    output logic         profile_read_request,
    output logic         profile_read_path,
    output logic [8:0]   profile_read_address,
    input  logic         profile_read_done,
    input  logic [31:0]  profile_read_data,

    output logic         irq
);

    localparam int TAPS = 16;

    localparam logic [4:0] CTRL_WORD = 5'h00;
    localparam logic [4:0] QSHIFT_WORD = 5'h01;
    localparam logic [4:0] MU_WORD = 5'h02;
    localparam logic [4:0] MIN_LAG_WORD = 5'h03;
    localparam logic [4:0] KEEP_WORD = 5'h04;
    localparam logic [4:0] ALARM_RAW_WORD = 5'h05;
    localparam logic [4:0] ALARM_RES_WORD = 5'h06;
    localparam logic [4:0] POWER_FLOOR_WORD = 5'h07;
    localparam logic [4:0] IRQ_ENABLE_WORD = 5'h08;
    localparam logic [4:0] IRQ_STATUS_WORD = 5'h09;
    localparam logic [4:0] STATUS_WORD = 5'h0A;
    localparam logic [4:0] PROF_COUNT_WORD = 5'h0B;
    localparam logic [4:0] RUN_COUNT_WORD = 5'h0C;
    localparam logic [4:0] TAP_COUNT_WORD = 5'h0D;
    localparam logic [4:0] RAW_POWER_WORD = 5'h0E;
    localparam logic [4:0] RES_POWER_WORD = 5'h0F;
    localparam logic [4:0] RAW_PEAK_WORD = 5'h10;
    localparam logic [4:0] RES_PEAK_WORD = 5'h11;
    localparam logic [4:0] CAPABILITY_WORD = 5'h1F;

    logic [2:0]  irq_enable;
    logic [2:0]  irq_status;
    logic        profile_valid;
    logic [15:0] profile_count;
    logic [15:0] run_count;
    logic [15:0] tap_count;
    logic        profile_abandoned;

    logic        misaligned;
    logic        control_region;
    logic        tap_region;
    logic        peak_region;
    logic        profile_region;
    logic [4:0]  word;
    logic [3:0]  tap;
    logic [3:0]  entry;
    logic        start;
    logic        start_profile;
    logic        write_enable;
    logic        profile_answer;
    logic [15:0] strobe_mask;
    logic [15:0] write_data;
    logic [31:0] control_word;
    logic [31:0] tap_word;
    logic [31:0] peak_word;
    logic [31:0] read_word;
    logic [2:0]  irq_events;
    logic [2:0]  irq_clear;
    logic        profile_complete;
    logic        access;
    logic [12:0] access_address;
    logic        access_clk;
    logic        min_lag_load;
    logic        keep_load;
    logic        alarm_raw_load;
    logic        alarm_res_load;
    logic        power_floor_load;
    logic        min_lag_clk;
    logic        keep_clk;
    logic        alarm_raw_clk;
    logic        alarm_res_clk;
    logic        power_floor_clk;
    logic        profile_count_load;
    logic        run_count_load;
    logic        tap_count_load;
    logic        profile_count_clk;
    logic        run_count_clk;
    logic        tap_count_clk;
    logic        profile_read_clk;
    logic        acknowledge_load;
    logic        acknowledge_clk;

    // Start an access once per request
    // Wait for core_in_reset to clear, so that a request which the slave is answering with SLVERR at the end of a
    // short core reset is never performed.
    assign start = request & ~acknowledge & ~access & ~axi_in_reset & ~core_in_reset & ~profile_read_request;

    // Take the address into the clk domain
    // The request comes from aclk registers, and decoding it in the same clk cycle left no time for the read
    // multiplexer, so the access happens in the cycle after it starts. The request stays up until it is answered.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            access <= 1'b0;
        end else begin
            access <= start;
        end
    end

    mulgara_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_address <= request_address;
    end

    // Decode the address
    assign misaligned = access_address[1:0] != 2'b00;
    assign control_region = access_address[12:7] == 6'h00;
    assign tap_region = access_address[12:7] == 6'h02;
    assign peak_region = access_address[12:6] == 7'h08;
    assign profile_region = access_address[12];
    assign word = access_address[6:2];
    assign tap = access_address[6:3];
    assign entry = access_address[5:2];

    // Perform it unless the slave has withdrawn the request meanwhile
    assign start_profile = access & request & ~axi_in_reset & ~request_write & ~misaligned & profile_region & profile_valid;
    assign write_enable = access & request & ~axi_in_reset & request_write & ~misaligned & control_region;
    assign profile_answer = profile_read_request & profile_read_done & ~profile_abandoned & request & ~axi_in_reset;

    // Read the control words
    always_comb begin
        case (word)
            CTRL_WORD: control_word = {29'd0, hold, adapt_enable, cancel_enable};
            QSHIFT_WORD: control_word = {28'd0, quant_shift};
            MU_WORD: control_word = {28'd0, mu};
            MIN_LAG_WORD: control_word = {23'd0, min_lag};
            KEEP_WORD: control_word = {24'd0, keep};
            ALARM_RAW_WORD: control_word = {24'd0, alarm_raw_threshold};
            ALARM_RES_WORD: control_word = {24'd0, alarm_res_threshold};
            POWER_FLOOR_WORD: control_word = {16'd0, power_floor};
            IRQ_ENABLE_WORD: control_word = {29'd0, irq_enable};
            IRQ_STATUS_WORD: control_word = {29'd0, irq_status};
            STATUS_WORD: control_word = {27'd0, profile_valid, hold_active, run_busy, alarm_residual, alarm_raw};
            PROF_COUNT_WORD: control_word = {16'd0, profile_count};
            RUN_COUNT_WORD: control_word = {16'd0, run_count};
            TAP_COUNT_WORD: control_word = {16'd0, tap_count};
            RAW_POWER_WORD: control_word = {16'd0, raw_power};
            RES_POWER_WORD: control_word = {16'd0, res_power};
            RAW_PEAK_WORD: control_word = {6'd0, raw_peak_lag, raw_peak_mag};
            RES_PEAK_WORD: control_word = {6'd0, res_peak_lag, res_peak_mag};
            CAPABILITY_WORD: control_word = {16'd0, 8'(TAPS), 8'(LANES)};
            default: control_word = 32'd0;
        endcase
    end

    // Apply byte strobes
    assign strobe_mask = {{8{request_strobe[1]}}, {8{request_strobe[0]}}};
    assign write_data = (control_word[15:0] & ~strobe_mask) | (request_data[15:0] & strobe_mask);

    // Select the read word
    always_comb begin
        tap_word = 32'd0;
        peak_word = 32'd0;
        for (int t = 0; t < TAPS; t++) begin
            if (access_address[2]) begin
                tap_word = tap_word | ({32{tap == 4'(t)}} & active_coef[32 * t +: 32]);
            end else begin
                tap_word = tap_word | ({32{tap == 4'(t)}} & {23'd0, active_delay[9 * t +: 9]});
            end
            peak_word = peak_word | ({32{entry == 4'(t)}} & {6'd0, peak_list_lag[9 * t +: 9], peak_list_mag[17 * t +: 17]});
        end
    end

    always_comb begin
        read_word = 32'd0;
        if (control_region) begin
            read_word = control_word;
        end
        if (tap_region) begin
            read_word = tap_word;
        end
        if (peak_region) begin
            read_word = peak_word;
        end
    end

    // Write the parameters
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cancel_enable <= 1'b1;
            adapt_enable <= 1'b1;
            hold <= 1'b0;
            quant_shift <= 4'd11;
            mu <= 4'd1;
            irq_enable <= 3'd0;
        end else if (write_enable) begin
            case (word)
                CTRL_WORD: begin
                    cancel_enable <= write_data[0];
                    adapt_enable <= write_data[1];
                    hold <= write_data[2];
                end
                QSHIFT_WORD: quant_shift <= write_data[3:0];
                MU_WORD: mu <= write_data[3:0];
                IRQ_ENABLE_WORD: irq_enable <= write_data[2:0];
                default: ;
            endcase
        end
    end

    // Give each wide parameter a gate of its own
    // Open these gates, and those of the counters below, while core_rst_n is low. The registers are read before
    // their first load, and a two-state simulation that starts in reset sees no falling edge, so it sets them only on
    // a clock.
    assign min_lag_load = !core_rst_n || (write_enable && word == MIN_LAG_WORD);
    assign keep_load = !core_rst_n || (write_enable && word == KEEP_WORD);
    assign alarm_raw_load = !core_rst_n || (write_enable && word == ALARM_RAW_WORD);
    assign alarm_res_load = !core_rst_n || (write_enable && word == ALARM_RES_WORD);
    assign power_floor_load = !core_rst_n || (write_enable && word == POWER_FLOOR_WORD);

    mulgara_clock_gate u_min_lag_gate (
        .clk         (clk),
        .enable      (min_lag_load),
        .test_enable (scan_en),
        .gated_clk   (min_lag_clk)
    );

    mulgara_clock_gate u_keep_gate (
        .clk         (clk),
        .enable      (keep_load),
        .test_enable (scan_en),
        .gated_clk   (keep_clk)
    );

    mulgara_clock_gate u_alarm_raw_gate (
        .clk         (clk),
        .enable      (alarm_raw_load),
        .test_enable (scan_en),
        .gated_clk   (alarm_raw_clk)
    );

    mulgara_clock_gate u_alarm_res_gate (
        .clk         (clk),
        .enable      (alarm_res_load),
        .test_enable (scan_en),
        .gated_clk   (alarm_res_clk)
    );

    mulgara_clock_gate u_power_floor_gate (
        .clk         (clk),
        .enable      (power_floor_load),
        .test_enable (scan_en),
        .gated_clk   (power_floor_clk)
    );

    always_ff @(posedge min_lag_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            min_lag <= 9'd4;
        end else begin
            min_lag <= write_data[8:0];
        end
    end

    always_ff @(posedge keep_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            keep <= 8'd96;
        end else begin
            keep <= write_data[7:0];
        end
    end

    always_ff @(posedge alarm_raw_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            alarm_raw_threshold <= 8'd96;
        end else begin
            alarm_raw_threshold <= write_data[7:0];
        end
    end

    always_ff @(posedge alarm_res_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            alarm_res_threshold <= 8'd96;
        end else begin
            alarm_res_threshold <= write_data[7:0];
        end
    end

    always_ff @(posedge power_floor_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            power_floor <= 16'd1;
        end else begin
            power_floor <= write_data[15:0];
        end
    end

    // Update the interrupt status, events win over a clear
    assign irq_events = {overrun, alarm_changed, profile_done};
    assign irq_clear = (write_enable & (word == IRQ_STATUS_WORD) & request_strobe[0]) ? request_data[2:0] : 3'd0;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            irq_status <= 3'd0;
            irq <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            irq <= |(irq_status & irq_enable);
        end
    end

    // Count runs, tap copies and complete profiles
    assign profile_complete = profile_done & profile_written;
    assign profile_count_load = !core_rst_n || profile_complete;
    assign run_count_load = !core_rst_n || run_start;
    assign tap_count_load = !core_rst_n || tap_copy;

    mulgara_clock_gate u_profile_count_gate (
        .clk         (clk),
        .enable      (profile_count_load),
        .test_enable (scan_en),
        .gated_clk   (profile_count_clk)
    );

    mulgara_clock_gate u_run_count_gate (
        .clk         (clk),
        .enable      (run_count_load),
        .test_enable (scan_en),
        .gated_clk   (run_count_clk)
    );

    mulgara_clock_gate u_tap_count_gate (
        .clk         (clk),
        .enable      (tap_count_load),
        .test_enable (scan_en),
        .gated_clk   (tap_count_clk)
    );

    always_ff @(posedge profile_count_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            profile_valid <= 1'b0;
            profile_count <= 16'd0;
        end else begin
            profile_valid <= 1'b1;
            profile_count <= profile_count + 16'd1;
        end
    end

    always_ff @(posedge run_count_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            run_count <= 16'd0;
        end else begin
            run_count <= run_count + 16'd1;
        end
    end

    always_ff @(posedge tap_count_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tap_count <= 16'd0;
        end else begin
            tap_count <= tap_count + 16'd1;
        end
    end

    // Hold a profile read until the correlator answers it
    // A request withdrawn during the wait is never answered. The flag keeps a new request that comes up before the
    // wait ends from taking the old word.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            profile_read_request <= 1'b0;
            profile_abandoned <= 1'b0;
        end else begin
            if (start_profile) begin
                profile_read_request <= 1'b1;
                profile_abandoned <= 1'b0;
            end else if (profile_read_request & profile_read_done) begin
                profile_read_request <= 1'b0;
            end
            if (profile_read_request & (~request | axi_in_reset)) begin
                profile_abandoned <= 1'b1;
            end
        end
    end

    mulgara_clock_gate u_profile_read_gate (
        .clk         (clk),
        .enable      (start_profile),
        .test_enable (scan_en),
        .gated_clk   (profile_read_clk)
    );

    always_ff @(posedge profile_read_clk) begin
        profile_read_path <= access_address[11];
        profile_read_address <= access_address[10:2];
    end

    // Answer the slave
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            acknowledge <= 1'b0;
        end else if (acknowledge) begin
            acknowledge <= request & ~axi_in_reset;
        end else begin
            acknowledge <= (access & request & ~axi_in_reset & ~start_profile) | profile_answer;
        end
    end

    assign acknowledge_load = access | profile_answer;

    mulgara_clock_gate u_acknowledge_gate (
        .clk         (clk),
        .enable      (acknowledge_load),
        .test_enable (scan_en),
        .gated_clk   (acknowledge_clk)
    );

    always_ff @(posedge acknowledge_clk) begin
        if (profile_answer) begin
            acknowledge_data <= profile_read_data;
            acknowledge_error <= 1'b0;
        end else begin
            acknowledge_data <= read_word;
            acknowledge_error <= misaligned;
        end
    end

    // Flag the core reset to the slave
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_in_reset <= 1'b1;
        end else begin
            core_in_reset <= 1'b0;
        end
    end

endmodule
