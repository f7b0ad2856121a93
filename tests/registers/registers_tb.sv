// Register file unit testbench

`timescale 1ns/1ps

module registers_tb;

    localparam logic [12:0] IRQ_ENABLE_ADDRESS = 13'h020;
    localparam logic [12:0] IRQ_STATUS_ADDRESS = 13'h024;
    localparam int BITS = 4;

    logic         clk = 1'b0;
    logic         core_rst_n = 1'b1;
    logic         request = 1'b0;
    logic         request_write = 1'b0;
    logic [12:0]  request_address = 13'd0;
    logic [31:0]  request_data = 32'd0;
    logic [3:0]   request_strobe = 4'd0;
    logic         acknowledge;
    logic [31:0]  acknowledge_data;
    logic         acknowledge_error;
    logic         core_in_reset;
    logic [3:0]   events = 4'd0;
    logic         irq;

    mulgara_registers #(
        .LANES (16)
    ) dut (
        .clk                  (clk),
        .core_rst_n           (core_rst_n),
        .scan_en              (1'b0),
        .request              (request),
        .request_write        (request_write),
        .request_address      (request_address),
        .request_data         (request_data),
        .request_strobe       (request_strobe),
        .acknowledge          (acknowledge),
        .acknowledge_data     (acknowledge_data),
        .acknowledge_error    (acknowledge_error),
        .core_in_reset        (core_in_reset),
        .axi_in_reset         (1'b0),
        .cancel_enable        (),
        .adapt_enable         (),
        .hold                 (),
        .quant_shift          (),
        .mu                   (),
        .min_lag              (),
        .keep                 (),
        .alarm_raw_threshold  (),
        .alarm_res_threshold  (),
        .power_floor          (),
        .alarm_raw            (1'b0),
        .alarm_residual       (1'b0),
        .alarm_changed        (events[1]),
        .alarm_fall           (events[3]),
        .run_start            (1'b0),
        .run_busy             (1'b0),
        .tap_copy             (1'b0),
        .overrun              (events[2]),
        .hold_active          (1'b0),
        .profile_done         (events[0]),
        .profile_written      (1'b0),
        .raw_power            (16'd0),
        .res_power            (16'd0),
        .raw_peak_lag         (9'd0),
        .raw_peak_mag         (17'd0),
        .res_peak_lag         (9'd0),
        .res_peak_mag         (17'd0),
        .peak_list_lag        (144'd0),
        .peak_list_mag        (272'd0),
        .active_delay         (144'd0),
        .active_coef          (512'd0),
        .profile_read_request (),
        .profile_read_path    (),
        .profile_read_address (),
        .profile_read_done    (1'b0),
        .profile_read_data    (32'd0),
        .irq                  (irq)
    );

    always #4.166 clk = !clk;

    // Stop a run that hangs before its summary
    initial begin
        #100us;
        $fatal(1, "registers: run abandoned at %0t", $time);
    end

    // Checks
    int checks = 0;
    int failures = 0;

    task automatic report(input bit passed, input string text);
        checks++;
        if (!passed) begin
            failures++;
        end
        $display("%s  %0d  %s", passed ? "PASS" : "FAIL", checks, text);
    endtask

    function automatic string bit_name(input int index);
        case (index)
            0: return "DONE";
            1: return "ALARM";
            2: return "OVERRUN";
            default: return "ALARM_FALL";
        endcase
    endfunction

    // Request interface
    // Every call starts and ends 1 ns after a rising edge of clk, with acknowledge low. The access happens in the
    // cycle after the request is raised, which is the cycle in which write_enable is high, and its write lands at the
    // edge that ends it. The events given here are driven in that cycle.
    logic access_enabled;
    logic irq_at_effect;
    logic irq_after_effect;

    task automatic access(input bit write, input logic [12:0] address, input logic [31:0] data,
            input logic [3:0] strobe, input logic [3:0] pulse, output logic [31:0] answer);
        request = 1'b1;
        request_write = write;
        request_address = address;
        request_data = data;
        request_strobe = strobe;

        // Drive the events in the access cycle
        @(posedge clk);
        #1 events = pulse;
        access_enabled = dut.write_enable;

        // Take the answer at the edge where the write lands
        // Stop without a summary if it is not there, because every sample below is timed from that edge.
        @(posedge clk);
        #1 events = 4'd0;
        irq_at_effect = irq;
        if (acknowledge !== 1'b1) begin
            $fatal(1, "registers: no answer at the edge after the access cycle, at %0t", $time);
        end
        answer = acknowledge_data;
        if (acknowledge_error !== 1'b0) begin
            report(1'b0, $sformatf("access to 0x%03h answered with an error", address[11:0]));
        end
        request = 1'b0;

        @(posedge clk);
        #1 irq_after_effect = irq;
        if (acknowledge !== 1'b0) begin
            $fatal(1, "registers: acknowledge still high after the request fell, at %0t", $time);
        end
    endtask

    task automatic write_word(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
            input logic [3:0] pulse);
        logic [31:0] answer;
        access(1'b1, address, data, strobe, pulse, answer);
    endtask

    task automatic check_word(input logic [12:0] address, input logic [31:0] expected, input string text);
        logic [31:0] answer;
        access(1'b0, address, 32'd0, 4'd0, 4'd0, answer);
        report(answer === expected, $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", text, address[11:0], answer,
            expected));
    endtask

    // Pulse events for one cycle, sampled at the next edge
    logic irq_at_event;
    logic irq_after_event;

    task automatic pulse_events(input logic [3:0] pulse);
        events = pulse;
        @(posedge clk);
        #1 events = 4'd0;
        irq_at_event = irq;
        @(posedge clk);
        #1 irq_after_event = irq;
    endtask

    // Core reset
    task automatic reset_core();
        core_rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1 core_rst_n = 1'b1;
        repeat (2) @(posedge clk);
        #1;
    endtask

    logic [3:0] mask;

    initial begin
        $display("registers: reset");
        reset_core();
        check_word(IRQ_STATUS_ADDRESS, 32'd0, "reset");
        check_word(IRQ_ENABLE_ADDRESS, 32'd0, "reset");
        report(irq === 1'b0, $sformatf("reset: irq is %b", irq));

        for (int index = 0; index < BITS; index++) begin
            mask = 4'(1 << index);
            $display("registers: IRQ_STATUS bit %0d %s", index, bit_name(index));

            // Enable the bit under test alone
            write_word(IRQ_ENABLE_ADDRESS, {28'd0, mask}, 4'b0001, 4'd0);
            check_word(IRQ_ENABLE_ADDRESS, {28'd0, mask}, $sformatf("%s enable", bit_name(index)));

            // Set by its event
            pulse_events(mask);
            report(irq_at_event === 1'b0 && irq_after_event === 1'b1, $sformatf(
                "%s event: irq is %b at the event's edge and %b one cycle later, expected 0 and 1",
                bit_name(index), irq_at_event, irq_after_event));
            check_word(IRQ_STATUS_ADDRESS, {28'd0, mask}, $sformatf("%s event", bit_name(index)));

            // Write ones without the strobe of byte 0
            write_word(IRQ_STATUS_ADDRESS, 32'hFFFF_FFFF, 4'b1110, 4'd0);
            check_word(IRQ_STATUS_ADDRESS, {28'd0, mask}, $sformatf("%s W1C without byte 0 strobe", bit_name(index)));

            // Clear alone, which must land at the edge that ends the access cycle
            write_word(IRQ_STATUS_ADDRESS, {28'd0, mask}, 4'b0001, 4'd0);
            report(access_enabled === 1'b1, $sformatf("%s W1C: write_enable is %b in the access cycle",
                bit_name(index), access_enabled));
            report(irq_at_effect === 1'b1 && irq_after_effect === 1'b0, $sformatf(
                "%s W1C: irq is %b at the access cycle's end and %b one cycle later, expected 1 and 0",
                bit_name(index), irq_at_effect, irq_after_effect));
            check_word(IRQ_STATUS_ADDRESS, 32'd0, $sformatf("%s W1C", bit_name(index)));

            // Clear in the cycle of a new event
            pulse_events(mask);
            check_word(IRQ_STATUS_ADDRESS, {28'd0, mask}, $sformatf("%s event again", bit_name(index)));
            write_word(IRQ_STATUS_ADDRESS, {28'd0, mask}, 4'b0001, mask);
            report(access_enabled === 1'b1, $sformatf("%s W1C with event: write_enable is %b in the event's cycle",
                bit_name(index), access_enabled));
            report(irq_at_effect === 1'b1 && irq_after_effect === 1'b1, $sformatf(
                "%s W1C with event: irq is %b at the access cycle's end and %b one cycle later, expected 1 and 1",
                bit_name(index), irq_at_effect, irq_after_effect));
            check_word(IRQ_STATUS_ADDRESS, {28'd0, mask}, $sformatf("%s W1C with event", bit_name(index)));

            // Leave the bit clear
            write_word(IRQ_STATUS_ADDRESS, {28'd0, mask}, 4'b0001, 4'd0);
            check_word(IRQ_STATUS_ADDRESS, 32'd0, $sformatf("%s W1C after", bit_name(index)));
        end

        // ALARM_FALL held off by its enable bit
        $display("registers: IRQ_ENABLE bit 3");
        write_word(IRQ_ENABLE_ADDRESS, 32'h0000_0007, 4'b0001, 4'd0);
        pulse_events(4'b1000);
        report(irq_at_event === 1'b0 && irq_after_event === 1'b0, $sformatf(
            "ALARM_FALL, enable 0x7: irq is %b at the event's edge and %b one cycle later, expected 0 and 0",
            irq_at_event, irq_after_event));
        check_word(IRQ_STATUS_ADDRESS, 32'h0000_0008, "ALARM_FALL, enable 0x7");
        report(irq === 1'b0, $sformatf("ALARM_FALL, enable 0x7: irq is %b after the read", irq));

        // Raise it by the enable write
        write_word(IRQ_ENABLE_ADDRESS, 32'h0000_0008, 4'b0001, 4'd0);
        report(irq_at_effect === 1'b0 && irq_after_effect === 1'b1, $sformatf(
            "ALARM_FALL, enable 0x8: irq is %b at the write's edge and %b one cycle later, expected 0 and 1",
            irq_at_effect, irq_after_effect));

        // Clear every bit by the core reset
        $display("registers: core reset");
        write_word(IRQ_ENABLE_ADDRESS, 32'h0000_000F, 4'b0001, 4'd0);
        pulse_events(4'b1111);
        check_word(IRQ_STATUS_ADDRESS, 32'h0000_000F, "every event");
        report(irq === 1'b1, $sformatf("every event: irq is %b", irq));
        reset_core();
        check_word(IRQ_STATUS_ADDRESS, 32'd0, "core reset");
        check_word(IRQ_ENABLE_ADDRESS, 32'd0, "core reset");
        report(irq === 1'b0, $sformatf("core reset: irq is %b", irq));

        $display("registers: %0d checks, %0d failed", checks, failures);
        $finish(0);
    end

endmodule
