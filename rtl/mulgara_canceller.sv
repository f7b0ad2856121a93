// Mulgara echo canceller

module mulgara_canceller (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         scan_en,
    input  logic         rx_strobe,
    input  logic [15:0]  tx_i,
    input  logic [15:0]  tx_q,
    input  logic         tap_copy,
    input  logic [143:0] shadow_delay,
    input  logic [511:0] shadow_coef,
    output logic [36:0]  est_i,
    output logic [36:0]  est_q,
    output logic         overrun,
    output logic [143:0] active_delay,
    output logic [511:0] active_coef,
    output logic         canc_select,
    output logic         canc_write,
    output logic [8:0]   canc_address,
    output logic [31:0]  canc_write_data,
    input  logic [31:0]  canc_read_data
);

    logic         run_active;
    logic [4:0]   run_phase;
    logic         write_slot;
    logic         read_slot;
    logic         accumulate_first;
    logic         estimate_load;
    logic [8:0]   write_address;
    logic         history_full;
    logic         tap_clk;
    logic         write_address_clk;
    logic         estimate_clk;
    logic [3:0]   read_tap;
    logic [8:0]   read_delay;
    logic         read_zero;
    logic         address_zero;
    logic [3:0]   address_tap;
    logic         access_zero;
    logic [3:0]   access_tap;
    logic [31:0]  access_coef;
    logic [15:0]  sample_re;
    logic [15:0]  sample_im;
    logic         sample_zero;
    logic [15:0]  operand_re;
    logic [15:0]  operand_im;
    logic [15:0]  coef_re;
    logic [15:0]  coef_im;
    logic [31:0]  product_rr_sum;
    logic [31:0]  product_ii_sum;
    logic [31:0]  product_ri_sum;
    logic [31:0]  product_ir_sum;
    logic [31:0]  product_rr;
    logic [31:0]  product_ii;
    logic [31:0]  product_ri;
    logic [31:0]  product_ir;
    logic [36:0]  accumulator_i;
    logic [36:0]  accumulator_q;
    logic [36:0]  accumulator_base_i;
    logic [36:0]  accumulator_base_q;
    logic [36:0]  partial_sum_i;
    logic [36:0]  partial_carry_i;
    logic [36:0]  partial_sum_q;
    logic [36:0]  partial_carry_q;

    // Step through the run schedule
    // A strobe during a run restarts the schedule, which abandons the run in progress.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            run_active <= 1'b0;
            run_phase <= 5'd0;
            overrun <= 1'b0;
            accumulate_first <= 1'b0;
        end else begin
            overrun <= rx_strobe && run_active;
            accumulate_first <= run_active && run_phase == 5'd7 && !rx_strobe;
            if (rx_strobe) begin
                run_active <= 1'b1;
                run_phase <= 5'd1;
            end else if (run_active) begin
                run_active <= run_phase != 5'd24;
                run_phase <= run_phase + 5'd1;
            end
        end
    end

    assign write_slot = run_active && run_phase == 5'd1;
    assign read_slot = run_active && run_phase >= 5'd3 && run_phase <= 5'd18;
    assign estimate_load = run_active && run_phase == 5'd24 && !rx_strobe;

    // Load the active bank on a tap copy
    mulgara_clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (tap_copy),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            active_delay <= 144'd0;
            active_coef <= 512'd0;
        end else begin
            active_delay <= shadow_delay;
            active_coef <= shadow_coef;
        end
    end

    // Track the write pointer and the fill state
    mulgara_clock_gate u_write_address_gate (
        .clk         (clk),
        .enable      (write_slot),
        .test_enable (scan_en),
        .gated_clk   (write_address_clk)
    );

    always_ff @(posedge write_address_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_address <= 9'd0;
            history_full <= 1'b0;
        end else begin
            write_address <= write_address + 9'd1;
            if (write_address == 9'd511) begin
                history_full <= 1'b1;
            end
        end
    end

    // Generate the tap read addresses
    // Unused taps, unwritten words and idle slots carry a zero flag that clears the sample behind its register.
    always_comb begin
        read_tap = 4'(run_phase - 5'd3);
        read_delay = active_delay[9*read_tap +: 9];
        read_zero = !read_slot || read_delay == 9'd0 || (!history_full && read_delay > write_address);
    end

    // Drive the history port
    assign canc_write_data = {tx_i, tx_q};

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            canc_select <= 1'b0;
            canc_write <= 1'b0;
        end else begin
            canc_select <= write_slot || read_slot;
            canc_write <= write_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (write_slot) begin
            canc_address <= write_address;
        end else begin
            canc_address <= write_address - read_delay;
        end
        address_tap <= read_tap;
        access_tap <= address_tap;
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            address_zero <= 1'b1;
            access_zero <= 1'b1;
            sample_zero <= 1'b1;
        end else begin
            address_zero <= read_zero;
            access_zero <= address_zero;
            sample_zero <= access_zero;
        end
    end

    // Register the read data and its coefficient
    assign access_coef = active_coef[32*access_tap +: 32];

    always_ff @(posedge clk) begin
        sample_re <= canc_read_data[31:16];
        sample_im <= canc_read_data[15:0];
        coef_re <= access_coef[31:16];
        coef_im <= access_coef[15:0];
    end

    // Force unused and unwritten samples to zero
    assign operand_re = sample_re & {16{!sample_zero}};
    assign operand_im = sample_im & {16{!sample_zero}};

    // Multiply the complex pair
    mulgara_booth_multiplier u_multiplier_rr (
        .clk          (clk),
        .multiplicand (coef_re),
        .multiplier   (operand_re),
        .product      (product_rr_sum)
    );

    mulgara_booth_multiplier u_multiplier_ii (
        .clk          (clk),
        .multiplicand (coef_im),
        .multiplier   (operand_im),
        .product      (product_ii_sum)
    );

    mulgara_booth_multiplier u_multiplier_ri (
        .clk          (clk),
        .multiplicand (coef_re),
        .multiplier   (operand_im),
        .product      (product_ri_sum)
    );

    mulgara_booth_multiplier u_multiplier_ir (
        .clk          (clk),
        .multiplicand (coef_im),
        .multiplier   (operand_re),
        .product      (product_ir_sum)
    );

    always_ff @(posedge clk) begin
        product_rr <= product_rr_sum;
        product_ii <= product_ii_sum;
        product_ri <= product_ri_sum;
        product_ir <= product_ir_sum;
    end

    // Accumulate the taps
    // Idle slots multiply by a zero sample, so the sums hold once the last tap is in.
    assign accumulator_base_i = accumulate_first ? 37'd0 : accumulator_i;
    assign accumulator_base_q = accumulate_first ? 37'd0 : accumulator_q;

    mulgara_carry_save_adder #(.WIDTH(37)) u_sum_i (
        .a     (accumulator_base_i),
        .b     ({{5{product_rr[31]}}, product_rr}),
        .c     (~{{5{product_ii[31]}}, product_ii}),
        .sum   (partial_sum_i),
        .carry (partial_carry_i)
    );

    mulgara_carry_save_adder #(.WIDTH(37)) u_sum_q (
        .a     (accumulator_base_q),
        .b     ({{5{product_ri[31]}}, product_ri}),
        .c     ({{5{product_ir[31]}}, product_ir}),
        .sum   (partial_sum_q),
        .carry (partial_carry_q)
    );

    // The free carry-in bit completes the negation of the imaginary product.
    always_ff @(posedge clk) begin
        accumulator_i <= partial_sum_i + (partial_carry_i | 37'd1);
        accumulator_q <= partial_sum_q + partial_carry_q;
    end

    // Load the estimate
    mulgara_clock_gate u_estimate_gate (
        .clk         (clk),
        .enable      (estimate_load),
        .test_enable (scan_en),
        .gated_clk   (estimate_clk)
    );

    always_ff @(posedge estimate_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            est_i <= 37'd0;
            est_q <= 37'd0;
        end else begin
            est_i <= accumulator_i;
            est_q <= accumulator_q;
        end
    end

endmodule
