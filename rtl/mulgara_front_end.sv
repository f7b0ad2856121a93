// Mulgara front end

module mulgara_front_end (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        rx_valid,
    input  logic [15:0] rx_i,
    input  logic [15:0] rx_q,
    input  logic [36:0] est_i,
    input  logic [36:0] est_q,
    input  logic        cancel_enable,
    input  logic [3:0]  quant_shift,
    output logic        rx_strobe,
    output logic        tx_valid,
    output logic [15:0] tx_i,
    output logic [15:0] tx_q,
    output logic        tx_last,
    output logic        tx_eligible,
    output logic        raw_valid,
    output logic [7:0]  raw_sample,
    output logic        res_valid,
    output logic [7:0]  res_sample
);

    logic [15:0] receive_i;
    logic [15:0] receive_q;
    logic [36:0] difference_i;
    logic [36:0] difference_q;
    logic [15:0] cancelled_i;
    logic [15:0] cancelled_q;
    logic [3:0]  raw_level_i;
    logic [3:0]  raw_level_q;
    logic [3:0]  res_level_i;
    logic [3:0]  res_level_q;
    logic [7:0]  sample_index;
    logic [1:0]  block_count;
    logic        transmit_clk;

    // Register the receive pins
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rx_strobe <= 1'b0;
        end else begin
            rx_strobe <= rx_valid;
        end
    end

    always_ff @(posedge clk) begin
        receive_i <= rx_i;
        receive_q <= rx_q;
    end

    // Quantize the raw sample
    mulgara_quantizer u_raw_quantizer_i (
        .value (receive_i),
        .shift (quant_shift),
        .level (raw_level_i)
    );

    mulgara_quantizer u_raw_quantizer_q (
        .value (receive_q),
        .shift (quant_shift),
        .level (raw_level_q)
    );

    // Subtract the estimate
    always_ff @(posedge clk) begin
        difference_i <= {{6{receive_i[15]}}, receive_i, 15'd0} - (est_i & {37{cancel_enable}});
        difference_q <= {{6{receive_q[15]}}, receive_q, 15'd0} - (est_q & {37{cancel_enable}});
        raw_sample <= {raw_level_i, raw_level_q};
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            raw_valid <= 1'b0;
        end else begin
            raw_valid <= rx_strobe;
        end
    end

    // Round the differences
    mulgara_output_rounder u_rounder_i (
        .difference (difference_i),
        .sample     (cancelled_i)
    );

    mulgara_output_rounder u_rounder_q (
        .difference (difference_q),
        .sample     (cancelled_q)
    );

    // Load the transmit registers
    mulgara_clock_gate u_transmit_gate (
        .clk         (clk),
        .enable      (raw_valid),
        .test_enable (scan_en),
        .gated_clk   (transmit_clk)
    );

    always_ff @(posedge transmit_clk) begin
        tx_i <= cancelled_i;
        tx_q <= cancelled_q;
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tx_valid <= 1'b0;
        end else begin
            tx_valid <= raw_valid;
        end
    end

    // Count samples and blocks
    always_ff @(posedge transmit_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tx_last <= 1'b0;
            tx_eligible <= 1'b0;
            sample_index <= 8'd0;
            block_count <= 2'd0;
        end else begin
            tx_last <= sample_index == 8'd255;
            tx_eligible <= block_count[1];
            sample_index <= sample_index + 8'd1;
            if (sample_index == 8'd255 && !block_count[1]) begin
                block_count <= block_count + 2'd1;
            end
        end
    end

    // Quantize the residual sample
    mulgara_quantizer u_res_quantizer_i (
        .value (tx_i),
        .shift (quant_shift),
        .level (res_level_i)
    );

    mulgara_quantizer u_res_quantizer_q (
        .value (tx_q),
        .shift (quant_shift),
        .level (res_level_q)
    );

    always_ff @(posedge clk) begin
        res_sample <= {res_level_i, res_level_q};
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= tx_valid;
        end
    end

endmodule
