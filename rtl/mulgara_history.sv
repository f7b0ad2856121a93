// History buffer controller

module mulgara_history (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        sample_valid,
    input  logic [7:0]  sample,
    output logic [1:0]  blocks_written,
    input  logic [1:0]  read_request,
    input  logic [15:0] read_address,
    output logic [1:0]  read_grant,
    output logic [1:0]  read_return,
    output logic [31:0] read_word,
    output logic        sram_select,
    output logic        sram_write,
    output logic [7:0]  sram_address,
    output logic [31:0] sram_write_data,
    input  logic [31:0] sram_read_data
);

    // Count the samples
    logic [9:0] count;
    logic       count_clk;
    logic       write_now;

    assign write_now      = sample_valid && count[1:0] == 2'd3;
    assign blocks_written = count[9:8];

    mulgara_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (sample_valid),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            count <= '0;
        end else begin
            count <= count + 10'd1;
        end
    end

    // Arbitrate the port
    // Writes go first. The delayed stream comes before the current stream because at a pass change it can use three
    // words in three cycles.
    always_comb begin
        read_grant[1] = read_request[1] && !write_now;
        read_grant[0] = read_request[0] && !write_now && !read_request[1];
    end

    // Register the SRAM port
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sram_select <= 1'b0;
            sram_write  <= 1'b0;
        end else begin
            sram_select <= write_now || read_grant != 2'b00;
            sram_write  <= write_now;
        end
    end

    always_ff @(posedge clk) begin
        if (write_now) begin
            sram_address <= count[9:2];
        end else begin
            sram_address <= read_grant[1] ? read_address[15:8] : read_address[7:0];
        end
    end

    // Pack the samples
    // The write data register doubles as the packing register. Each sample lands in its byte, and the fourth one
    // writes the word.
    logic [3:0] byte_clk;

    for (genvar slot = 0; slot < 4; slot++) begin : g_byte
        logic [7:0] stored;

        mulgara_clock_gate u_byte_gate (
            .clk         (clk),
            .enable      (sample_valid && count[1:0] == 2'(slot)),
            .test_enable (scan_en),
            .gated_clk   (byte_clk[slot])
        );

        always_ff @(posedge byte_clk[slot]) begin
            stored <= sample;
        end

        assign sram_write_data[8*slot +: 8] = stored;
    end

    // Register the read data at the macro
    logic [1:0] issued;
    logic [1:0] reading;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            issued      <= '0;
            reading     <= '0;
            read_return <= '0;
        end else begin
            issued      <= read_grant;
            reading     <= issued;
            read_return <= reading;
        end
    end

    always_ff @(posedge clk) begin
        read_word <= sram_read_data;
    end

endmodule
