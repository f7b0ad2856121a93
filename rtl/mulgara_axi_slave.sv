// AXI4-Lite slave

module mulgara_axi_slave (
    input  logic        aclk,
    input  logic        axi_rst_n,
    input  logic        scan_en,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [12:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [12:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    output logic        request,
    output logic        request_write,
    output logic [12:0] request_address,
    output logic [31:0] request_data,
    output logic [3:0]  request_strobe,
    input  logic        acknowledge,
    input  logic [31:0] acknowledge_data,
    input  logic        acknowledge_error,
    input  logic        core_in_reset,
    output logic        axi_in_reset
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] ACCEPT = 2'd1;
    localparam logic [1:0] WAIT = 2'd2;
    localparam logic [1:0] RESPOND = 2'd3;

    localparam logic [12:0] STATUS_ADDRESS = 13'h028;
    localparam int CORE_RESET_BIT = 8;

    logic        aw_valid_pin;
    logic        w_valid_pin;
    logic        ar_valid_pin;
    logic [12:0] aw_address_pin;
    logic [12:0] ar_address_pin;
    logic [31:0] w_data_pin;
    logic [3:0]  w_strobe_pin;

    logic [1:0]  state;
    logic        write_ready;
    logic        read_ready;
    logic        write_valid;
    logic        read_valid;
    logic        response_error;
    logic [31:0] read_data;
    logic        core_reset_flag;

    logic        write_waiting;
    logic        read_waiting;
    logic        take_write;
    logic        take_read;
    logic        answer_now;
    logic        answer_error;
    logic        response_done;
    logic        status_read;
    logic        core_reset_clear;
    logic [31:0] merged_data;
    logic        request_load;
    logic        request_clk;
    logic        response_load;
    logic        response_clk;

    // Register the channel inputs behind the pins
    always_ff @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            aw_valid_pin <= 1'b0;
            w_valid_pin <= 1'b0;
            ar_valid_pin <= 1'b0;
        end else begin
            aw_valid_pin <= s_axi_awvalid;
            w_valid_pin <= s_axi_wvalid;
            ar_valid_pin <= s_axi_arvalid;
        end
    end

    always_ff @(posedge aclk) begin
        aw_address_pin <= s_axi_awaddr;
        ar_address_pin <= s_axi_araddr;
        w_data_pin <= s_axi_wdata;
        w_strobe_pin <= s_axi_wstrb;
    end

    // Choose the next transfer, write first
    // A valid registered at the edge that completes a handshake is stale for one cycle. The state machine is never
    // in IDLE during that cycle, so it needs no mask.
    assign write_waiting = aw_valid_pin & w_valid_pin;
    assign read_waiting = ar_valid_pin;
    assign take_write = (state == IDLE) & ~core_in_reset & ~acknowledge & write_waiting;
    assign take_read = (state == IDLE) & ~core_in_reset & ~acknowledge & ~write_waiting & read_waiting;

    // Decide the answer
    assign answer_now = ((state == ACCEPT) & core_in_reset) | ((state == WAIT) & (core_in_reset | acknowledge));
    assign answer_error = core_in_reset | acknowledge_error;
    assign response_done = (write_valid & s_axi_bready) | (read_valid & s_axi_rready);

    // Merge the core reset flag into STATUS reads
    assign status_read = ~request_write & (request_address == STATUS_ADDRESS);
    assign merged_data = acknowledge_data | ({31'd0, status_read & core_reset_flag} << CORE_RESET_BIT);

    // Sequence one transfer at a time
    always_ff @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            state <= IDLE;
            write_ready <= 1'b0;
            read_ready <= 1'b0;
            request <= 1'b0;
        end else begin
            write_ready <= take_write;
            read_ready <= take_read;
            case (state)
                IDLE: begin
                    if (take_write | take_read) begin
                        state <= ACCEPT;
                    end
                end
                ACCEPT: begin
                    if (core_in_reset) begin
                        state <= RESPOND;
                    end else begin
                        state <= WAIT;
                        request <= 1'b1;
                    end
                end
                WAIT: begin
                    if (answer_now) begin
                        state <= RESPOND;
                        request <= 1'b0;
                    end
                end
                default: begin
                    if (response_done) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Capture the request behind the accepted handshake
    assign request_load = take_write | take_read;

    mulgara_clock_gate u_request_gate (
        .clk         (aclk),
        .enable      (request_load),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_write <= take_write;
        request_address <= take_write ? aw_address_pin : ar_address_pin;
        request_data <= w_data_pin;
        request_strobe <= w_strobe_pin;
    end

    // Deliver the response exactly once
    always_ff @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            write_valid <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            write_valid <= (write_valid & ~s_axi_bready) | (answer_now & request_write);
            read_valid <= (read_valid & ~s_axi_rready) | (answer_now & ~request_write);
        end
    end

    // Hold the response until the next answer
    // The gate also opens while axi_rst_n is low, so that a two-state simulation which starts in reset, with no
    // falling edge, still clears the response code.
    assign response_load = !axi_rst_n || answer_now;

    mulgara_clock_gate u_response_gate (
        .clk         (aclk),
        .enable      (response_load),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    // Reset the response code, so that bresp and rresp are never unknown
    always_ff @(posedge response_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            response_error <= 1'b0;
        end else begin
            response_error <= answer_error;
        end
    end

    always_ff @(posedge response_clk) begin
        read_data <= answer_error ? 32'd0 : merged_data;
    end

    // Keep STATUS.CORE_RESET
    assign core_reset_clear = (state == WAIT) & acknowledge & request_write & (request_address == STATUS_ADDRESS)
        & request_strobe[CORE_RESET_BIT / 8] & request_data[CORE_RESET_BIT];

    always_ff @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            core_reset_flag <= 1'b1;
        end else if (core_in_reset) begin
            core_reset_flag <= 1'b1;
        end else if (core_reset_clear) begin
            core_reset_flag <= 1'b0;
        end
    end

    // Tell the register file that the slave is in reset
    always_ff @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_in_reset <= 1'b1;
        end else begin
            axi_in_reset <= 1'b0;
        end
    end

    assign s_axi_awready = write_ready;
    assign s_axi_wready = write_ready;
    assign s_axi_arready = read_ready;
    assign s_axi_bvalid = write_valid;
    assign s_axi_bresp = {response_error, 1'b0};
    assign s_axi_rvalid = read_valid;
    assign s_axi_rdata = read_data;
    assign s_axi_rresp = {response_error, 1'b0};

endmodule
