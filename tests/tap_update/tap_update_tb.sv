// Tap update unit testbench

`timescale 1ns/1ps

module tap_update_tb;

    localparam int TAPS = 16;
    localparam int ENTRIES = 16;

    // Power 1000 with KEEP 96 and MU 5 gives a keep threshold of 96,000 and a step shift of 0.
    localparam int KEEP_THRESHOLD = 96000;
    localparam int TAKE_MAG = 600;
    localparam int DROP_MAG = 300;
    localparam int LOAD_LAG = 20;

    logic         clk = 1'b0;
    logic         core_rst_n = 1'b1;
    logic         start = 1'b0;
    logic [8:0]   entry_lag;
    logic [16:0]  entry_mag;
    logic [17:0]  entry_re;
    logic [17:0]  entry_im;
    logic [23:0]  keep_threshold = 24'(KEEP_THRESHOLD);
    logic [5:0]   step_shift = 6'd0;
    logic         busy;
    logic         advance;
    logic [143:0] shadow_delay;
    logic [511:0] shadow_coef;

    mulgara_tap_update dut (
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .scan_en        (1'b0),
        .start          (start),
        .entry_lag      (entry_lag),
        .entry_mag      (entry_mag),
        .entry_re       (entry_re),
        .entry_im       (entry_im),
        .keep_threshold (keep_threshold),
        .step_shift     (step_shift),
        .busy           (busy),
        .advance        (advance),
        .shadow_delay   (shadow_delay),
        .shadow_coef    (shadow_coef)
    );

    always #4.166 clk = !clk;

    // Peak list
    int list_lag [ENTRIES];
    int list_mag [ENTRIES];
    int list_re [ENTRIES];
    int list_im [ENTRIES];
    int list_count;
    int list_index;

    always @(posedge clk) begin
        if (start) begin
            list_index <= 0;
        end else if (advance) begin
            list_index <= list_index + 1;
        end
    end

    always_comb begin
        if (list_index < ENTRIES) begin
            entry_lag = 9'(list_lag[list_index]);
            entry_mag = 17'(list_mag[list_index]);
            entry_re = 18'(list_re[list_index]);
            entry_im = 18'(list_im[list_index]);
        end else begin
            entry_lag = 9'd0;
            entry_mag = 17'd0;
            entry_re = 18'd0;
            entry_im = 18'd0;
        end
    end

    task automatic clear_list();
        for (int e = 0; e < ENTRIES; e++) begin
            list_lag[e] = 0;
            list_mag[e] = 0;
            list_re[e] = 0;
            list_im[e] = 0;
        end
        list_count = 0;
    endtask

    task automatic add_entry(input int lag, input int mag, input int re, input int im);
        list_lag[list_count] = lag;
        list_mag[list_count] = mag;
        list_re[list_count] = re;
        list_im[list_count] = im;
        list_count++;
    endtask

    // Reference bank
    int model_delay [TAPS];
    int model_re [TAPS];
    int model_im [TAPS];
    bit model_touched [TAPS];
    int model_take [ENTRIES];
    int model_replaced [ENTRIES];

    function automatic int magnitude(input int value);
        return value < 0 ? -value : value;
    endfunction

    function automatic int model_weight(input int tap);
        return magnitude(model_re[tap]) + magnitude(model_im[tap]);
    endfunction

    function automatic int round_half_even(input int value, input int shift);
        int quotient;
        int remainder;
        int half;
        if (shift == 0) begin
            return value;
        end
        quotient = value >>> shift;
        remainder = value - quotient * (1 << shift);
        half = 1 << (shift - 1);
        if (remainder > half || (remainder == half && quotient[0])) begin
            return quotient + 1;
        end
        return quotient;
    endfunction

    function automatic longint scale_step(input int value, input int shift);
        if (shift > 0) begin
            return round_half_even(value, shift);
        end
        return longint'(value) * (longint'(1) << -shift);
    endfunction

    function automatic int saturate(input longint value);
        if (value > 32767) begin
            return 32767;
        end
        if (value < -32768) begin
            return -32768;
        end
        return int'(value);
    endfunction

    task automatic model_reset();
        for (int t = 0; t < TAPS; t++) begin
            model_delay[t] = 0;
            model_re[t] = 0;
            model_im[t] = 0;
        end
    endtask

    task automatic model_update(input int threshold, input int shift);
        int matched;
        int weakest;
        for (int t = 0; t < TAPS; t++) begin
            model_touched[t] = 1'b0;
        end
        for (int e = 0; e < ENTRIES; e++) begin
            model_take[e] = -1;
            if (list_lag[e] == 0) begin
                continue;
            end

            // Step an untouched tap that holds the lag
            matched = -1;
            for (int t = 0; t < TAPS && matched < 0; t++) begin
                if (!model_touched[t] && model_delay[t] == list_lag[e]) begin
                    matched = t;
                end
            end
            if (matched >= 0) begin
                model_re[matched] = saturate(model_re[matched] + scale_step(list_re[e], shift));
                model_im[matched] = saturate(model_im[matched] + scale_step(list_im[e], shift));
                model_touched[matched] = 1'b1;
                continue;
            end

            // Take the weakest untouched tap, ties to the lowest index
            if (longint'(list_mag[e]) * 256 < threshold) begin
                continue;
            end
            weakest = -1;
            for (int t = 0; t < TAPS; t++) begin
                if (!model_touched[t] && (weakest < 0 || model_weight(t) < model_weight(weakest))) begin
                    weakest = t;
                end
            end
            model_replaced[e] = model_weight(weakest);
            model_delay[weakest] = list_lag[e];
            model_re[weakest] = saturate(scale_step(list_re[e], shift));
            model_im[weakest] = saturate(scale_step(list_im[e], shift));
            model_touched[weakest] = 1'b1;
            model_take[e] = weakest;
        end
    endtask

    // Design bank
    function automatic int bank_delay(input int tap);
        return int'(shadow_delay[9 * tap +: 9]);
    endfunction

    function automatic int bank_re(input int tap);
        logic signed [15:0] part;
        part = shadow_coef[32 * tap + 16 +: 16];
        return int'(part);
    endfunction

    function automatic int bank_im(input int tap);
        logic signed [15:0] part;
        part = shadow_coef[32 * tap +: 16];
        return int'(part);
    endfunction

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

    task automatic check_takes(input string name);
        int found;
        for (int e = 0; e < ENTRIES; e++) begin
            if (model_take[e] < 0) begin
                continue;
            end
            found = -1;
            for (int t = 0; t < TAPS; t++) begin
                if (found < 0 && bank_delay(t) == list_lag[e]) begin
                    found = t;
                end
            end
            if (found == model_take[e]) begin
                report(1'b1, $sformatf("%s: lag %0d takes tap %0d of weight %0d", name, list_lag[e], found,
                    model_replaced[e]));
            end else begin
                report(1'b0, $sformatf("%s: lag %0d takes tap %0d, expected tap %0d of weight %0d", name,
                    list_lag[e], found, model_take[e], model_replaced[e]));
            end
        end
    endtask

    task automatic check_bank(input string name);
        int wrong;
        string detail;
        wrong = -1;
        for (int t = 0; t < TAPS; t++) begin
            if (wrong < 0 && (bank_delay(t) !== model_delay[t] || bank_re(t) !== model_re[t]
                    || bank_im(t) !== model_im[t])) begin
                wrong = t;
            end
        end
        if ($isunknown(shadow_delay) || $isunknown(shadow_coef)) begin
            report(1'b0, $sformatf("%s: shadow bank holds unknown bits", name));
        end else if (wrong < 0) begin
            report(1'b1, $sformatf("%s: shadow bank matches the reference", name));
        end else begin
            detail = $sformatf("tap %0d holds delay %0d, %0d + j%0d, expected delay %0d, %0d + j%0d", wrong,
                bank_delay(wrong), bank_re(wrong), bank_im(wrong), model_delay[wrong], model_re[wrong],
                model_im[wrong]);
            report(1'b0, $sformatf("%s: shadow bank differs, %s", name, detail));

            // Carry on from the design's bank, so that a later run is judged from its own starting point.
            for (int t = 0; t < TAPS; t++) begin
                model_delay[t] = bank_delay(t);
                model_re[t] = bank_re(t);
                model_im[t] = bank_im(t);
            end
        end
    endtask

    // Unit control
    task automatic reset_unit();
        core_rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1 core_rst_n = 1'b1;
        repeat (2) @(posedge clk);
        model_reset();
    endtask

    // Give up on a run that never ends, without a summary, so that a hang is never counted as a result.
    task automatic run_update(input string name, input int shift, input bit each_take);
        int cycles;
        step_shift = 6'(shift);
        @(posedge clk);
        #1 start = 1'b1;
        @(posedge clk);
        #1 start = 1'b0;
        cycles = 0;
        while (busy !== 1'b0) begin
            @(posedge clk);
            cycles++;
            if (cycles > 1000) begin
                $display("FAIL  %s: the update is still busy after %0d cycles", name, cycles);
                $fatal(1, "tap update: run abandoned");
            end
        end
        #1;
        model_update(KEEP_THRESHOLD, shift);
        if (each_take) begin
            check_takes(name);
        end
        check_bank(name);
    endtask

    // Load the bank from reset, one entry a tap
    int wanted_re [TAPS];
    int wanted_im [TAPS];

    task automatic fill_wanted(input int re, input int im);
        for (int t = 0; t < TAPS; t++) begin
            wanted_re[t] = re;
            wanted_im[t] = im;
        end
    endtask

    task automatic set_wanted(input int tap, input int re, input int im);
        wanted_re[tap] = re;
        wanted_im[tap] = im;
    endtask

    task automatic load_bank(input string name);
        bit loaded;
        reset_unit();
        clear_list();
        for (int t = 0; t < TAPS; t++) begin
            add_entry(LOAD_LAG + t, TAKE_MAG, wanted_re[t], wanted_im[t]);
        end
        run_update({name, " load"}, 0, 1'b0);
        loaded = 1'b1;
        for (int t = 0; t < TAPS; t++) begin
            if (model_delay[t] != LOAD_LAG + t || model_re[t] != wanted_re[t] || model_im[t] != wanted_im[t]) begin
                loaded = 1'b0;
            end
        end
        report(loaded, $sformatf("%s load: reference bank holds the wanted taps", name));
    endtask

    // Random stimulus
    int unsigned random_state = 32'h1d872b41;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    function automatic int random_sign(input int value);
        return next_random() % 2 ? -value : value;
    endfunction

    // Pick the imaginary magnitude near 2048 or 4096 most of the time, where bit 11 decides the order.
    function automatic int random_im();
        case (next_random() % 4)
            0: return random_sign(random_range(1536, 2560));
            1: return random_sign(random_range(3584, 4608));
            2: return random_sign(random_range(0, 32767));
            default: return random_sign(random_range(0, 1024));
        endcase
    endfunction

    function automatic int random_mag();
        case (next_random() % 5)
            0: return DROP_MAG;
            1: return 374;
            2: return 375;
            default: return random_range(376, 20000);
        endcase
    endfunction

    task automatic random_list();
        int count;
        int lag;
        bit used;
        clear_list();
        count = random_range(8, ENTRIES);
        while (list_count < count) begin
            if (next_random() % 3 == 0) begin
                lag = model_delay[random_range(0, TAPS - 1)];
            end else begin
                lag = random_range(1, 511);
            end
            used = lag == 0;
            for (int e = 0; e < list_count; e++) begin
                if (list_lag[e] == lag) begin
                    used = 1'b1;
                end
            end
            if (!used) begin
                add_entry(lag, random_mag(), random_sign(random_range(0, 1500)), random_im());
            end
        end
    endtask

    initial begin
        clear_list();
        list_index = ENTRIES;

        // Imaginary magnitudes 2047 and 2048
        fill_wanted(20000, 0);
        set_wanted(3, 0, 2048);
        set_wanted(9, 0, 2047);
        load_bank("boundary");
        clear_list();
        add_entry(200, TAKE_MAG, 1000, -1000);
        run_update("boundary", 0, 1'b1);

        // Negative parts on both taps
        fill_wanted(-20000, -300);
        set_wanted(2, -100, -2100);
        set_wanted(6, -500, -1000);
        load_bank("negative");
        clear_list();
        add_entry(201, TAKE_MAG, -700, 700);
        run_update("negative", 0, 1'b1);

        // Equal weights, the lower index below 2048
        fill_wanted(18000, -18000);
        set_wanted(4, 1000, 2000);
        set_wanted(11, -952, -2048);
        load_bank("tie");
        clear_list();
        add_entry(202, TAKE_MAG, 5, 5);
        run_update("tie", 0, 1'b1);

        // Bit 11 clear above 4095
        fill_wanted(-16000, 12000);
        set_wanted(1, 0, -6000);
        set_wanted(7, -3000, 3500);
        load_bank("above 4095");
        clear_list();
        add_entry(203, TAKE_MAG, 64, -64);
        run_update("above 4095", 0, 1'b1);

        // Replace the five weakest in order
        fill_wanted(25000, 2500);
        set_wanted(0, 300, -1900);
        set_wanted(5, -2500, 0);
        set_wanted(8, 0, -2300);
        set_wanted(12, -10, 2040);
        set_wanted(14, 1, -2049);
        load_bank("order");
        clear_list();
        for (int e = 0; e < 5; e++) begin
            add_entry(300 + e, TAKE_MAG + e, 100 * e, -100 * e);
        end
        run_update("order", 0, 1'b1);

        // Skip a stepped tap and a dropped entry
        fill_wanted(22000, -4000);
        set_wanted(3, 0, 100);
        set_wanted(10, 0, 2048);
        set_wanted(6, 1500, -10);
        load_bank("touched");
        clear_list();
        add_entry(LOAD_LAG + 3, TAKE_MAG, 5, -5);
        add_entry(400, DROP_MAG, 900, 900);
        add_entry(401, TAKE_MAG, -20, 30);
        run_update("touched", 0, 1'b1);

        // Full-scale parts, every tap replaced
        fill_wanted(-32768, 32767);
        set_wanted(0, -32768, -32768);
        set_wanted(13, -30000, -32768);
        set_wanted(4, -32768, -31000);
        load_bank("full scale");
        clear_list();
        for (int e = 0; e < ENTRIES; e++) begin
            add_entry(450 + e, TAKE_MAG, 3 * e, -2 * e);
        end
        run_update("full scale", 0, 1'b1);

        // Random lists on a carried bank
        for (int round = 0; round < 3; round++) begin
            for (int t = 0; t < TAPS; t++) begin
                set_wanted(t, random_sign(random_range(0, 1500)), random_im());
            end
            load_bank($sformatf("random %0d", round));
            for (int pass = 0; pass < 4; pass++) begin
                random_list();
                run_update($sformatf("random %0d.%0d", round, pass), random_range(-2, 4), 1'b1);
            end
        end

        $display("tap update: %0d checks, %0d failed", checks, failures);
        $finish(0);
    end

endmodule
