module ratio_test_tb;

    localparam int TIMEOUT = 50;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        in_valid = 1'b0;
    logic        clear = 1'b0;
    logic        last = 1'b0;
    logic [31:0] num = '0;
    logic [31:0] den = '0;
    logic [6:0]  key = '0;
    logic        done;
    logic        is_end;
    logic [6:0]  win_key;
    logic [31:0] win_num;
    logic [31:0] win_den;

    ratio_test dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (in_valid),
        .clear    (clear),
        .last     (last),
        .num      (num),
        .den      (den),
        .key      (key),
        .done     (done),
        .is_end   (is_end),
        .win_key  (win_key),
        .win_num  (win_num),
        .win_den  (win_den)
    );

    always #5 clk = ~clk;

    // VECTORS

    typedef struct {
        logic        kind;
        logic [31:0] field [5];
    } line_t;

    line_t lines [$];

    task automatic load_lines(input string path);
        int          fd;
        string       header;
        line_t       item;
        logic [31:0] kind;

        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("cannot open %s", path);
            $display("BENCH FAIL");
            $finish;
        end
        void'($fgets(header, fd));
        while ($fscanf(fd, "%h %h %h %h %h %h", kind, item.field[0], item.field[1], item.field[2],
                       item.field[3], item.field[4]) == 6) begin
            item.kind = kind[0];
            lines.push_back(item);
        end
        $fclose(fd);
    endtask

    // EXACT REFERENCE

    typedef struct {
        logic [31:0] num;
        logic [31:0] den;
        logic [6:0]  key;
    } candidate_t;

    // Significand product times 2^(sum of exponents), exponent 255 taken as
    // an ordinary exponent and exponent 0 as zero
    function automatic logic [599:0] scaled_product(logic [31:0] x, logic [31:0] y);
        logic [47:0] product;

        product = (x[30:23] == 8'd0 || y[30:23] == 8'd0) ? 48'd0 : {1'b1, x[22:0]} * {1'b1, y[22:0]};
        return 600'(product) << (int'(x[30:23]) + int'(y[30:23]));
    endfunction

    // -1, 0 or 1 as first.num / first.den is below, equal to or above the second ratio
    function automatic int ratio_order(candidate_t first, candidate_t second);
        logic [599:0] left, right;

        left  = scaled_product(first.num, second.den);
        right = scaled_product(second.num, first.den);
        return (left < right) ? -1 : ((left > right) ? 1 : 0);
    endfunction

    // RANDOM CANDIDATES

    logic [7:0] theme_exponent;
    bit         digit_patterns = 1'b0;

    // Significands whose radix-4 digits are all 2, all -2, all -1, long
    // runs or alternations, so that every digit value meets every position
    function automatic logic [22:0] pattern_fraction();
        logic [22:0] run;

        run = 23'((24'd1 << $urandom_range(1, 23)) - 24'd1) << $urandom_range(22);
        case ($urandom_range(7))
            0:       return 23'h7FFFFF;
            1:       return 23'h555555;
            2:       return 23'h2AAAAA;
            3:       return 23'h000000;
            4:       return run;
            5:       return ~run;
            6:       return run ^ 23'h555555;
            default: return 23'h333333 << $urandom_range(1);
        endcase
    endfunction

    function automatic logic [31:0] random_word(int exponent_spread);
        int exponent;

        exponent = int'(theme_exponent) + $urandom_range(2 * exponent_spread) - exponent_spread;
        exponent = (exponent < 1) ? 1 : ((exponent > 254) ? 254 : exponent);
        if (digit_patterns && $urandom_range(3) != 0) begin
            return {1'b0, 8'(exponent), pattern_fraction()};
        end
        if ($urandom_range(4) == 0) begin
            return {1'b0, 8'(exponent), 23'(1 << $urandom_range(22))};
        end
        return {1'b0, 8'(exponent), 23'($urandom)};
    endfunction

    function automatic candidate_t random_candidate(candidate_t earlier [$]);
        candidate_t item;
        int         choice;

        item.num = random_word(2);
        item.den = random_word(2);
        choice = $urandom_range(19);
        if (choice == 0) begin
            item.num = $urandom_range(1) ? 32'h00000000 : {9'd0, 23'($urandom)};
        end else if (choice == 1) begin
            item.den = 32'h7F800000;
        end else if (choice == 2) begin
            item.num = item.den;
        end else if (choice < 6 && earlier.size() > 0) begin
            // same ratio as an earlier candidate, scaled by a power of two
            int shift;

            item = earlier[$urandom_range(earlier.size() - 1)];
            shift = $urandom_range(4) - 2;
            if (item.num[30:23] > 8'd2 && item.num[30:23] < 8'd252
                && item.den[30:23] > 8'd2 && item.den[30:23] < 8'd252) begin
                item.num[30:23] = item.num[30:23] + 8'(shift);
                item.den[30:23] = item.den[30:23] + 8'(shift);
            end
        end else if (choice == 6) begin
            item.den = random_word(60);
        end
        return item;
    endfunction

    // HELD RESULT

    // Between done pulses the result must not move, also while the next set
    // is being compared. Before the first done it shows the reset value.
    logic [71:0] shown = {1'b1, 7'd0, 32'd0, 32'd0};
    int          hold_errors = 0;
    int          hold_cycles = 0;

    always @(negedge clk) begin
        if (rst_n) begin
            if (done === 1'b1) begin
                shown = {is_end, win_key, win_num, win_den};
            end else begin
                hold_cycles++;
                if ({is_end, win_key, win_num, win_den} !== shown) begin
                    hold_errors++;
                    if (hold_errors <= 5) begin
                        $display("result moved without done: end %0d key %0d num %08h den %08h", is_end, win_key, win_num, win_den);
                    end
                end
            end
        end
    end

    // STIMULUS AND CHECKS

    int errors = 0;
    int sets = 0;
    int tail_worst = 0;
    int random_errors = 0;
    int random_sets = 0;
    int pattern_sets = 0;

    task automatic run_random_set(input int count);
        candidate_t   items [$];
        logic [127:0] used_keys;
        bit           clear_alone, last_alone;
        bit           found;
        candidate_t   best;
        candidate_t   unit;
        bit           expect_end;
        int           cycles;

        theme_exponent = 8'($urandom_range(230) + 12);
        used_keys = '0;
        for (int i = 0; i < count; i++) begin
            candidate_t item;
            int         new_key;

            item = random_candidate(items);
            do begin
                new_key = $urandom_range(127);
            end while (used_keys[new_key]);
            used_keys[new_key] = 1'b1;
            item.key = 7'(new_key);
            items.push_back(item);
        end

        // reference: smallest ratio, lowest key among equals, END unless below one
        found = 1'b0;
        foreach (items[i]) begin
            int order;

            order = found ? ratio_order(items[i], best) : -1;
            if (order < 0 || (order == 0 && items[i].key < best.key)) begin
                best = items[i];
                found = 1'b1;
            end
        end
        unit = '{num: 32'h3F800000, den: 32'h3F800000, key: 7'd0};
        expect_end = !found || ratio_order(best, unit) >= 0;

        // stimulus, mostly back to back so that a slot's winner is still being decided
        clear_alone = count == 0 || $urandom_range(3) == 0;
        last_alone  = count == 0 || $urandom_range(3) == 0;
        if (clear_alone) begin
            in_valid <= 1'b0;
            clear    <= 1'b1;
            last     <= count == 0;
            @(posedge clk);
        end
        foreach (items[i]) begin
            int gap;

            gap = ($urandom_range(9) < 7) ? 0 : $urandom_range(3);
            repeat (gap) begin
                in_valid <= 1'b0;
                clear    <= 1'b0;
                last     <= 1'b0;
                num      <= $urandom;
                den      <= $urandom;
                @(posedge clk);
            end
            in_valid <= 1'b1;
            clear    <= (i == 0) && !clear_alone;
            last     <= (i == count - 1) && !last_alone;
            num      <= items[i].num;
            den      <= items[i].den;
            key      <= items[i].key;
            @(posedge clk);
        end
        if (last_alone && count != 0) begin
            in_valid <= 1'b0;
            clear    <= 1'b0;
            last     <= 1'b1;
            @(posedge clk);
        end
        in_valid <= 1'b0;
        clear    <= 1'b0;
        last     <= 1'b0;

        cycles = 1;
        while (done !== 1'b1 && cycles < TIMEOUT) begin
            @(posedge clk);
            cycles++;
        end
        if (done !== 1'b1 || cycles != 5) begin
            random_errors++;
            $display("random set %0d: done after %0d cycles, expected 5", random_sets, cycles);
        end else if (is_end !== expect_end
                     || (!expect_end && (win_key !== best.key || win_num !== best.num || win_den !== best.den))) begin
            random_errors++;
            if (random_errors <= 20) begin
                $display("random set %0d of %0d: end %0d key %0d num %08h den %08h, expected end %0d key %0d num %08h den %08h",
                         random_sets, count, is_end, win_key, win_num, win_den, expect_end,
                         best.key, best.num, best.den);
            end
        end
        random_sets++;
        @(posedge clk);
    endtask

    initial begin
        string path;
        int    first;
        int    cycles;

        if (!$value$plusargs("vectors=%s", path)) begin
            path = "tests/cases/units/ratio_test.hex";
        end
        load_lines(path);

        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);

        first = 0;
        while (first < lines.size()) begin
            int  finish;
            bit  separate_last;
            bit  opened;

            finish = first;
            while (lines[finish].kind == 1'b0) begin
                finish++;
            end
            separate_last = lines[finish].field[4][0] || finish == first;

            // Candidates, with idle cycles where the vector asks for them
            opened = 1'b0;
            for (int index = first; index < finish; index++) begin
                repeat (lines[index].field[3]) begin
                    in_valid <= 1'b0;
                    clear    <= ~opened;
                    last     <= 1'b0;
                    num      <= $urandom;
                    den      <= $urandom;
                    opened   = 1'b1;
                    @(posedge clk);
                end
                in_valid <= 1'b1;
                clear    <= ~opened;
                last     <= (index == finish - 1) && !separate_last;
                num      <= lines[index].field[0];
                den      <= lines[index].field[1];
                key      <= lines[index].field[2][6:0];
                opened   = 1'b1;
                @(posedge clk);
            end
            if (separate_last) begin
                in_valid <= 1'b0;
                clear    <= ~opened;
                last     <= 1'b1;
                @(posedge clk);
            end
            in_valid <= 1'b0;
            clear    <= 1'b0;
            last     <= 1'b0;
            num      <= $urandom;
            den      <= $urandom;

            cycles = 1;
            while (done !== 1'b1 && cycles < TIMEOUT) begin
                @(posedge clk);
                cycles++;
            end
            tail_worst = (cycles > tail_worst) ? cycles : tail_worst;
            if (done !== 1'b1) begin
                errors++;
                $display("set %0d: no done", sets);
            end else if (is_end !== lines[finish].field[0][0]
                         || (!is_end && (win_key !== lines[finish].field[1][6:0]
                                         || win_num !== lines[finish].field[2]
                                         || win_den !== lines[finish].field[3]))) begin
                errors++;
                if (errors <= 20) begin
                    $display("set %0d: end %0d key %0d num %08h den %08h, expected end %0d key %0d num %08h den %08h",
                             sets, is_end, win_key, win_num, win_den, lines[finish].field[0][0],
                             lines[finish].field[1], lines[finish].field[2], lines[finish].field[3]);
                end
            end
            sets++;
            @(posedge clk);
            if (done !== 1'b0) begin
                errors++;
                $display("set %0d: done longer than one cycle", sets);
            end
            first = finish + 1;
        end

        // Random sets of every size from empty to 70, checked against the
        // reference, with done exactly five cycles after last.
        for (int i = 0; i < 4000; i++) begin
            run_random_set((i % 4 == 0) ? $urandom_range(70) : $urandom_range(6));
        end

        // The same with the Booth digit patterns, which the significands of
        // the vector file and of random words seldom form
        digit_patterns = 1'b1;
        for (int i = 0; i < 3000; i++) begin
            run_random_set((i % 4 == 0) ? $urandom_range(70) : $urandom_range(6));
            pattern_sets++;
        end

        $display("FIGURE ratio_test_sets %0d", sets);
        $display("FIGURE ratio_test_tail_cycles %0d", tail_worst);
        $display("FIGURE ratio_test_mismatches %0d", errors);
        $display("FIGURE ratio_test_random_sets %0d", random_sets);
        $display("FIGURE ratio_test_random_mismatches %0d", random_errors);
        $display("FIGURE ratio_test_pattern_sets %0d", pattern_sets);
        $display("FIGURE ratio_test_hold_cycles %0d", hold_cycles);
        $display("FIGURE ratio_test_hold_mismatches %0d", hold_errors);
        if (errors == 0 && sets > 0 && random_errors == 0 && random_sets > 0 && pattern_sets > 0
            && hold_errors == 0 && hold_cycles > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
