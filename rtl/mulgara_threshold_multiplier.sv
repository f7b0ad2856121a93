// Sequential threshold multiplier

module mulgara_threshold_multiplier (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [15:0] multiplicand,
    input  logic [7:0]  multiplier,
    output logic [23:0] product,
    output logic        done
);

    logic [7:0] remaining;
    logic [2:0] count;
    logic       busy;
    logic       active;
    logic       product_clk;

    // Count the eight steps
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= busy && count == 3'd7;
            if (start) begin
                busy <= 1'b1;
            end else if (busy) begin
                busy <= count != 3'd7;
            end
        end
    end

    // Clock the steps only while a product is formed
    assign active = start || busy;

    mulgara_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            count <= 3'd0;
        end else if (start) begin
            count <= 3'd0;
        end else begin
            count <= count + 3'd1;
        end
    end

    // Shift and add, most significant multiplier bit first
    always_ff @(posedge product_clk) begin
        if (start) begin
            product <= 24'd0;
            remaining <= multiplier;
        end else begin
            product <= {product[22:0], 1'b0} + (remaining[7] ? {8'd0, multiplicand} : 24'd0);
            remaining <= {remaining[6:0], 1'b0};
        end
    end

endmodule
