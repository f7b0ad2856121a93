// History word FIFO

module mulgara_sample_fifo (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        reserve,
    input  logic [1:0]  reserve_first,
    input  logic [1:0]  reserve_last,
    input  logic        push,
    input  logic [31:0] push_word,
    input  logic        pop,
    output logic [7:0]  sample,
    output logic        space
);

    // Hold four words
    // A slot is reserved when its read is granted, with the byte range the stream takes from it, and filled when the
    // word returns.
    logic [31:0] word [4];
    logic [1:0]  first [4];
    logic [1:0]  last [4];
    logic [1:0]  head;
    logic [1:0]  reserve_slot;
    logic [1:0]  push_slot;
    logic [2:0]  reserved;
    logic        word_done;
    logic [3:0]  word_clk;

    assign word_done = pop && first[head] == last[head];
    assign space     = reserved != 3'd4;
    assign sample    = word[head][8*first[head] +: 8];

    // Track the byte ranges
    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (reserve && reserve_slot == 2'(k)) begin
                first[k] <= reserve_first;
                last[k]  <= reserve_last;
            end else if (pop && head == 2'(k)) begin
                first[k] <= first[k] + 2'd1;
            end
        end
    end

    // Store the returned words
    for (genvar k = 0; k < 4; k++) begin : g_word
        logic [31:0] stored;

        mulgara_clock_gate u_word_gate (
            .clk         (clk),
            .enable      (push && push_slot == 2'(k)),
            .test_enable (scan_en),
            .gated_clk   (word_clk[k])
        );

        always_ff @(posedge word_clk[k]) begin
            stored <= push_word;
        end

        assign word[k] = stored;
    end

    // Move the pointers
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            head         <= '0;
            reserve_slot <= '0;
            push_slot    <= '0;
            reserved     <= '0;
        end else begin
            if (word_done) begin
                head <= head + 2'd1;
            end
            if (reserve) begin
                reserve_slot <= reserve_slot + 2'd1;
            end
            if (push) begin
                push_slot <= push_slot + 2'd1;
            end
            reserved <= reserved + 3'(reserve) - 3'(word_done);
        end
    end

endmodule
