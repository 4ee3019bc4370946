module angle_unit_tb;

    parameter int ADD_LIMIT  = 26;
    parameter int DROP_LIMIT = 30;
    parameter int DROP_LENGTH = 30;   // the sequencer starts the next drop request blind
    localparam int TIMEOUT   = 100;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic [1:0]  op = 2'd0;
    logic [31:0] a = '0;
    logic [31:0] b = '0;
    logic [31:0] u = '0;
    logic [31:0] v = '0;
    logic        done;
    logic [31:0] c;
    logic [31:0] s;
    logic [31:0] r;
    logic        skip;
    logic [31:0] pivot;
    logic [31:0] reciprocal;
    logic        special;

    angle_unit dut (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (start),
        .op      (op),
        .a       (a),
        .b       (b),
        .u       (u),
        .v       (v),
        .done    (done),
        .c       (c),
        .s       (s),
        .r       (r),
        .skip    (skip),
        .pivot      (pivot),
        .reciprocal (reciprocal),
        .special    (special)
    );

    always #5 clk = ~clk;

    // REQUESTS

    typedef struct {
        logic [1:0]  op;
        logic [31:0] a, b, u, v;
        logic [31:0] c, s, r;
        logic        skip;
        logic [31:0] pivot;
        logic        special;
    } request_t;

    request_t requests [$];

    task automatic load_requests(input string path);
        int          fd;
        string       header;
        request_t    item;
        int          op_value, skip_value, special_value;

        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("cannot open %s", path);
            $display("BENCH FAIL");
            $finish;
        end
        void'($fgets(header, fd));
        while ($fscanf(fd, "%d %h %h %h %h %h %h %h %d %h %d", op_value, item.a, item.b, item.u, item.v,
                       item.c, item.s, item.r, skip_value, item.pivot, special_value) == 11) begin
            item.op      = 2'(op_value);
            item.skip    = skip_value[0];
            item.special = special_value[0];
            requests.push_back(item);
        end
        $fclose(fd);
    endtask

    // CHECKS

    int errors = 0;
    int add_worst = 0;
    int drop_odd_lengths = 0;
    int drop_worst = 0;
    int recip_worst = 0;
    int checked = 0;

    // A drop request also gives the reciprocal of the previous request's r.
    // The file has no column for it, so every one is replayed afterwards as
    // a reciprocal request of its own, whose r the file does check.
    logic [31:0] folded_operand [$];
    logic [31:0] folded_result [$];
    int          folded_mismatches = 0;

    function automatic void compare(input int index, input string name, input logic [31:0] got,
                                    input logic [31:0] want);
        if (got !== want) begin
            errors++;
            if (errors <= 20) begin
                $display("request %0d op %0d: %s = %08h, expected %08h", index, requests[index].op,
                         name, got, want);
            end
        end
    endfunction

    task automatic check_outputs(input int index);
        request_t item;

        item = requests[index];
        compare(index, "r", r, item.r);
        compare(index, "special", 32'(special), 32'(item.special));
        if (item.op != 2'd3) begin
            compare(index, "c", c, item.c);
            compare(index, "s", s, item.s);
            compare(index, "skip", 32'(skip), 32'(item.skip));
        end
        if (item.op == 2'd2) begin
            compare(index, "pivot", pivot, item.pivot);
        end
    endtask

    // SCALED FORMS

    // The unit brings every Givens pair and every reciprocal operand to
    // exponent 127 before it computes, so inputs scaled by 2^k must leave c,
    // s and skip alone and scale r and the pivot by 2^k, bit for bit, and a
    // reciprocal by 2^-k. The cases reach exponent gaps and scalings that the
    // vector file meets only at its own points.
    typedef struct {
        logic [31:0] c, s, r, pivot, reciprocal;
        logic        skip;
    } result_t;

    int scaled_checked = 0;
    int scaled_mismatches = 0;
    int scaled_out_of_range = 0;

    task automatic run_request(input logic [1:0] kind, input logic [31:0] x, input logic [31:0] y,
                               input logic [31:0] p, input logic [31:0] q, output result_t result);
        int cycles;

        start <= 1'b1;
        op    <= kind;
        a     <= x;
        b     <= y;
        u     <= p;
        v     <= q;
        @(posedge clk);
        start <= 1'b0;
        a     <= $urandom;
        b     <= $urandom;
        u     <= $urandom;
        v     <= $urandom;
        cycles = 1;
        while (done !== 1'b1 && cycles < TIMEOUT) begin
            @(posedge clk);
            cycles++;
        end
        if (done !== 1'b1) begin
            errors++;
            $display("scaled form: op %0d gave no done", kind);
        end
        result = '{c: c, s: s, r: r, pivot: pivot, reciprocal: reciprocal, skip: skip};
        @(posedge clk);
    endtask

    function automatic logic [31:0] scaled(logic [31:0] x, int k);
        if (x[30:23] == 8'd0) begin
            return x;
        end
        return {x[31], 8'(int'(x[30:23]) + k), x[22:0]};
    endfunction

    function automatic bit scalable(logic [31:0] x, int k);
        return x[30:23] == 8'd0 || (int'(x[30:23]) + k >= 1 && int'(x[30:23]) + k <= 254);
    endfunction

    // Exponent gaps around the flush of the smaller operand (127) are drawn
    // on purpose, and a quarter of the fractions are all ones or zero.
    function automatic logic [31:0] operand(int exponent);
        logic [22:0] fraction;

        case ($urandom_range(7))
            0:       fraction = 23'h7FFFFF;
            1:       fraction = 23'd0;
            default: fraction = 23'($urandom);
        endcase
        return {1'($urandom), 8'(exponent), fraction};
    endfunction

    function automatic int gap();
        case ($urandom_range(5))
            0:       return $urandom_range(3);
            1:       return 125 + $urandom_range(4);
            2:       return $urandom_range(60);
            default: return $urandom_range(24);
        endcase
    endfunction

    function automatic void compare_scaled(input string name, input int k, input logic [31:0] base,
                                           input logic [31:0] got, input logic [31:0] want);
        if (got !== want) begin
            scaled_mismatches++;
            if (scaled_mismatches <= 20) begin
                $display("scaled form %s, k = %0d: %08h gives %08h, expected %08h", name, k, base, got, want);
            end
        end
    endfunction

    task automatic check_scaled_forms(input int count);
        for (int i = 0; i < count; i++) begin
            result_t     plain, stretched, first, first_stretched;
            logic [31:0] x, y, p, q, w;
            int          low, high, k, kind;
            bit          zero_second;

            kind = i % 4;
            low  = 10 + $urandom_range(100);
            high = low + gap();
            if (high > 244) begin
                high = 244;
            end
            x = operand($urandom_range(1) ? low : high);
            y = operand((x[30:23] == 8'(low)) ? high : low);
            w = operand(int'(x[30:23]) + $urandom_range(4) - 2);
            p = operand(low + $urandom_range(6));
            q = operand(low + gap());
            if (q[30:23] > 8'd244) begin
                q[30:23] = 8'd244;
            end
            zero_second = $urandom_range(9) == 0;
            if (zero_second) begin
                y = {y[31], 31'd0};
            end
            k = $urandom_range(16) - 8;

            case (kind)
                0: begin
                    run_request(2'd0, x, y, 32'd0, 32'd0, plain);
                    run_request(2'd0, scaled(x, k), scaled(y, k), 32'd0, 32'd0, stretched);
                end
                1: begin
                    run_request(2'd0, p, y, 32'd0, 32'd0, first);
                    run_request(2'd1, x, 32'd0, 32'd0, 32'd0, plain);
                    run_request(2'd0, scaled(p, k), scaled(y, k), 32'd0, 32'd0, first_stretched);
                    run_request(2'd1, scaled(x, k), 32'd0, 32'd0, 32'd0, stretched);
                end
                2: begin
                    run_request(2'd0, p, q, 32'd0, 32'd0, first);
                    run_request(2'd2, 32'd0, y, x, w, plain);
                    run_request(2'd0, p, q, 32'd0, 32'd0, first_stretched);
                    run_request(2'd2, 32'd0, scaled(y, k), scaled(x, k), scaled(w, k), stretched);
                end
                default: begin
                    run_request(2'd3, x, 32'd0, 32'd0, 32'd0, plain);
                    run_request(2'd3, scaled(x, k), 32'd0, 32'd0, 32'd0, stretched);
                end
            endcase

            if (kind == 3) begin
                if (!scalable(plain.r, -k)) begin
                    scaled_out_of_range++;
                    continue;
                end
                compare_scaled("recip", k, x, stretched.r, scaled(plain.r, -k));
                compare_scaled("reciprocal", k, x, stretched.reciprocal, scaled(plain.reciprocal, -k));
            end else begin
                if (!scalable(plain.r, k) || !scalable(plain.pivot, k) || plain.r[30:23] == 8'hFF) begin
                    scaled_out_of_range++;
                    continue;
                end
                compare_scaled("c", k, x, stretched.c, plain.c);
                compare_scaled("s", k, x, stretched.s, plain.s);
                compare_scaled("skip", k, x, 32'(stretched.skip), 32'(plain.skip));
                compare_scaled("r", k, x, stretched.r, scaled(plain.r, k));
                if (kind == 2) begin
                    compare_scaled("pivot", k, x, stretched.pivot, scaled(plain.pivot, k));
                    compare_scaled("drop reciprocal", k, x, stretched.reciprocal, plain.reciprocal);
                end
            end
            scaled_checked++;
        end
    endtask

    // STIMULUS

    initial begin
        string path;
        int    cycles;

        if (!$value$plusargs("vectors=%s", path)) begin
            path = "tests/cases/units/angle_unit.hex";
        end
        load_requests(path);

        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);

        for (int index = 0; index < requests.size(); index++) begin
            logic [31:0] previous_r;
            logic [128:0] previous_results;

            previous_r = r;
            previous_results = {c, s, r, skip, reciprocal};

            // Inputs the op does not read are driven with noise.
            start <= 1'b1;
            op    <= requests[index].op;
            a     <= (requests[index].op == 2'd2) ? $urandom : requests[index].a;
            b     <= (requests[index].op == 2'd1 || requests[index].op == 2'd3) ? $urandom : requests[index].b;
            u     <= (requests[index].op == 2'd2) ? requests[index].u : $urandom;
            v     <= (requests[index].op == 2'd2) ? requests[index].v : $urandom;
            @(posedge clk);
            start <= 1'b0;
            a     <= $urandom;
            b     <= $urandom;
            u     <= $urandom;
            v     <= $urandom;
            cycles = 1;
            while (done !== 1'b1 && cycles < TIMEOUT) begin
                // the sequencer copies the previous drop step's results out meanwhile
                if (requests[index].op == 2'd2 && cycles <= 16 && {c, s, r, skip, reciprocal} !== previous_results) begin
                    errors++;
                    $display("request %0d op 2: results changed %0d cycles after start", index, cycles);
                end
                @(posedge clk);
                cycles++;
            end
            if (done !== 1'b1) begin
                errors++;
                $display("request %0d op %0d: no done after %0d cycles", index, requests[index].op, TIMEOUT);
                break;
            end
            // A drop request that exits early must end two cycles before the
            // full length, which the sequencer counts to issue the next start.
            if (requests[index].op == 2'd2 && cycles != DROP_LENGTH && cycles > DROP_LENGTH - 2) begin
                drop_odd_lengths++;
                errors++;
                $display("request %0d op 2: %0d cycles, neither %0d nor at most %0d", index, cycles, DROP_LENGTH,
                         DROP_LENGTH - 2);
            end
            case (requests[index].op)
                2'd0, 2'd1: add_worst = (cycles > add_worst) ? cycles : add_worst;
                2'd2:       drop_worst = (cycles > drop_worst) ? cycles : drop_worst;
                default:    recip_worst = (cycles > recip_worst) ? cycles : recip_worst;
            endcase
            check_outputs(index);
            checked++;
            if (requests[index].op == 2'd2) begin
                folded_operand.push_back(previous_r);
                folded_result.push_back(reciprocal);
            end

            // Results must hold, and done must fall, until the next start.
            repeat ($urandom_range(2)) begin
                @(posedge clk);
                if (done !== 1'b0) begin
                    errors++;
                    $display("request %0d: done longer than one cycle", index);
                end
                check_outputs(index);
                if (requests[index].op == 2'd2 && reciprocal !== folded_result[$]) begin
                    errors++;
                    $display("request %0d: reciprocal changed before the next start", index);
                end
            end
        end

        // replay of the drop requests' reciprocals
        foreach (folded_operand[i]) begin
            int cycles;

            start <= 1'b1;
            op    <= 2'd3;
            a     <= folded_operand[i];
            b     <= $urandom;
            u     <= $urandom;
            v     <= $urandom;
            @(posedge clk);
            start <= 1'b0;
            a     <= $urandom;
            cycles = 1;
            while (done !== 1'b1 && cycles < TIMEOUT) begin
                @(posedge clk);
                cycles++;
            end
            if (done !== 1'b1 || r !== folded_result[i] || reciprocal !== folded_result[i]) begin
                folded_mismatches++;
                if (folded_mismatches <= 20) begin
                    $display("drop request %0d: reciprocal of %08h is %08h, a reciprocal request gives %08h",
                             i, folded_operand[i], folded_result[i], r);
                end
            end
        end
        errors += folded_mismatches;

        check_scaled_forms(8000);
        errors += scaled_mismatches;

        $display("FIGURE pivot_loop_add_cycles %0d", add_worst);
        $display("FIGURE pivot_loop_drop_cycles %0d", drop_worst);
        $display("FIGURE recip_cycles %0d", recip_worst);
        $display("FIGURE angle_unit_requests %0d", checked);
        $display("FIGURE angle_unit_drop_reciprocals %0d", folded_operand.size());
        $display("FIGURE angle_unit_drop_odd_lengths %0d", drop_odd_lengths);
        $display("FIGURE angle_unit_scaled_cases %0d", scaled_checked);
        $display("FIGURE angle_unit_scaled_out_of_range %0d", scaled_out_of_range);
        $display("FIGURE angle_unit_scaled_mismatches %0d", scaled_mismatches);
        $display("FIGURE angle_unit_mismatches %0d", errors);
        if (add_worst > ADD_LIMIT) begin
            errors++;
            $display("add chain takes %0d cycles, limit %0d", add_worst, ADD_LIMIT);
        end
        if (drop_worst > DROP_LIMIT) begin
            errors++;
            $display("drop chain takes %0d cycles, limit %0d", drop_worst, DROP_LIMIT);
        end
        if (errors == 0 && checked == requests.size() && checked > 0 && scaled_checked > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
