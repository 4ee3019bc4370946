`timescale 1ns/1ps

class frame_pattern;
    byte unsigned value[$];
    bit           care[$];
    string        origin;
endclass

class case_item;
    string        kind;
    int           count;
    byte unsigned value[$];
    bit           care[$];
    string        origin;
endclass

module nowra_qp_tb;

    // FRAME LAYOUT
    localparam int CONFIG_LENGTH = 5127;
    localparam int PERIOD_LENGTH = 323;
    localparam int RESULT_LENGTH = 82;

    localparam byte unsigned CONFIG_TYPE = 8'h01;
    localparam byte unsigned PERIOD_TYPE = 8'h02;
    localparam byte unsigned RESULT_TYPE = 8'h81;

    // result byte positions, type byte at 0
    localparam int ACTIVE_AT = 65;
    localparam int ITERATIONS_AT = 73;
    localparam int STATUS_AT = 74;
    localparam int SOLVE_CYCLES_AT = 75;
    localparam int ITERATION_CYCLES_AT = 77;
    localparam int SEQUENCE_AT = 79;
    localparam int CRC_AT = 80;

    // outcome codes
    localparam int ITERATION_LIMIT = 1;
    localparam int CONFIGURATION_INVALID = 4;
    localparam int ABORTED = 5;

    localparam int ITERATION_CYCLES_MAX = 1400;

    // TAP
    localparam logic [31:0] IDCODE_VALUE = 32'h10051001;
    localparam logic [3:0]  IR_IDCODE = 4'b0001;
    localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
    localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
    localparam logic [3:0]  IR_BYPASS = 4'b1111;
    localparam logic [3:0]  IR_CAPTURE = 4'b0001;
    localparam int          MBIST_STATUS_LENGTH = 13;

    // PORT TIMING
    localparam real RX_PERIOD = 10.0;
    localparam real TCK_PERIOD = 50.0;
    localparam real RX_DRIVE_DELAY = 2.5;
    localparam real RST_LENGTH = 200.0;
    localparam real TRST_LENGTH = 100.0;

    // DUT
    logic       clk = 1'b0;
    logic       rx_clk = 1'b0;
    logic       tck = 1'b0;
    logic       rst_n = 1'b0;
    logic       trst_n = 1'b0;
    logic [7:0] rx_data = 8'h00;
    logic       rx_valid = 1'b0;
    logic       tms = 1'b1;
    logic       tdi = 1'b0;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    wire        tx_clk;
    wire  [7:0] tx_data;
    wire        tx_valid;
    wire        tdo;
    wire        status_busy;
    wire        status_error;

    nowra_qp dut (
        .clk          (clk),
        .rx_clk       (rx_clk),
        .rx_data      (rx_data),
        .rx_valid     (rx_valid),
        .tx_clk       (tx_clk),
        .tx_data      (tx_data),
        .tx_valid     (tx_valid),
        .rst_n        (rst_n),
        .trst_n       (trst_n),
        .tck          (tck),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .status_busy  (status_busy),
        .status_error (status_error)
    );

    // CLOCKS
    real clk_period = 7.14;
    real clk_nominal = 7.14;
    bit  tck_running = 1'b1;
    real tck_stretch = 0.0;     // added once to the next low phase of tck

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period)) begin
            clk_period = 7.14;
        end
        clk_nominal = clk_period;
        #1.3;
        forever begin
            clk = 1'b1;
            #(clk_period / 2.0);
            clk = 1'b0;
            #(clk_period / 2.0);
        end
    end

    initial begin
        #3.7;
        forever begin
            rx_clk = 1'b1;
            #(RX_PERIOD / 2.0);
            rx_clk = 1'b0;
            #(RX_PERIOD / 2.0);
        end
    end

    initial begin
        #11.9;
        forever begin
            tck = tck_running;
            #(TCK_PERIOD / 2.0);
            tck = 1'b0;
            #(TCK_PERIOD / 2.0 + tck_stretch);
            tck_stretch = 0.0;
        end
    end

    longint clk_cycle = 0;
    longint busy_cycles = 0;

    always @(posedge clk) begin
        clk_cycle <= clk_cycle + 1;
    end

    always @(negedge clk) begin
        if (status_busy === 1'b1) begin
            busy_cycles <= busy_cycles + 1;
        end
    end

    // CHECK ACCOUNTING
    string  test_name = "";
    int     error_count = 0;
    int     result_count = 0;
    int     max_iteration_cycles = 0;
    longint total_solve_cycles = 0;

    function automatic void fail(string message);
        error_count++;
        $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
        if (error_count >= 40) begin
            $display("BENCH FAIL stopped after %0d failed checks", error_count);
            $finish;
        end
    endfunction

    task automatic finish_run();
        if (result_count > 0) begin
            $display("FIGURE iteration_cycles %0d", max_iteration_cycles);
        end
        if (test_name == "workload") begin
            $display("FIGURE cycles %0d", total_solve_cycles);
        end
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d checks failed", error_count);
        end
        $finish;
    endtask

    initial begin
        longint limit_us;
        if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
            limit_us = 6000;
        end
        #(limit_us * 1000.0);
        fail($sformatf("watchdog expired after %0d us of simulated time", limit_us));
        finish_run();
    end

    // FRAME ROUTINES
    function automatic logic [15:0] crc16(byte unsigned value[$], int count);
        logic [15:0] crc = 16'hFFFF;
        for (int i = 0; i < count; i++) begin
            crc = crc ^ {value[i], 8'h00};
            for (int b = 0; b < 8; b++) begin
                crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
            end
        end
        return crc;
    endfunction

    function automatic int frame_length(byte unsigned frame_type);
        case (frame_type)
            CONFIG_TYPE: return CONFIG_LENGTH;
            PERIOD_TYPE: return PERIOD_LENGTH;
            RESULT_TYPE: return RESULT_LENGTH;
            default:     return -1;
        endcase
    endfunction

    function automatic bit well_formed(byte unsigned value[$]);
        int length = value.size();
        if (length < 3 || frame_length(value[0]) != length) begin
            return 1'b0;
        end
        return crc16(value, length - 2) == {value[length - 2], value[length - 1]};
    endfunction

    function automatic string frame_text(byte unsigned value[$]);
        string text = "";
        foreach (value[i]) begin
            text = {text, $sformatf("%02x", value[i])};
        end
        return text;
    endfunction

    function automatic string field_name(int position);
        if (position == 0) return "type";
        if (position < ACTIVE_AT) return $sformatf("x[%0d]", (position - 1) / 4);
        if (position < ITERATIONS_AT) return "active set";
        if (position == ITERATIONS_AT) return "iterations";
        if (position == STATUS_AT) return "status";
        if (position < ITERATION_CYCLES_AT) return "solve_cycles";
        if (position < SEQUENCE_AT) return "iteration_cycles";
        if (position == SEQUENCE_AT) return "sequence";
        return "crc";
    endfunction

    // LINK DRIVER
    bit     link_abort = 1'b0;
    bit     link_sending = 1'b0;
    int     core_reset_count = 0;
    longint period_ends[$];
    int     configuration_limit = 0;
    realtime last_frame_end = 0.0;

    task automatic rx_cycle(bit valid, byte unsigned data, output longint edge_cycle);
        @(posedge rx_clk);
        edge_cycle = clk_cycle;
        #(RX_DRIVE_DELAY);
        rx_valid = valid;
        rx_data = valid ? data : 8'h00;
    endtask

    task automatic rx_wait(int count);
        repeat (count) @(posedge rx_clk);
        #(RX_DRIVE_DELAY);
    endtask

    task automatic idle_cycles(int count);
        longint edge_cycle;
        repeat (count) begin
            rx_cycle(1'b0, 8'h00, edge_cycle);
        end
    endtask

    // Drives the first count bytes and one idle cycle. A period frame that can be accepted
    // opens a window for the solve_cycles bound, and a configuration frame sets the
    // iteration limit that results are held to.
    task automatic send_frame(byte unsigned value[$], int count);
        longint edge_cycle = 0;
        int     reset_mark = core_reset_count;
        bit     complete = count == value.size();

        link_sending = 1'b1;
        if (count > 0 && value[0] == CONFIG_TYPE) begin
            configuration_limit = 0;
        end
        for (int i = 0; i < count && !link_abort; i++) begin
            rx_cycle(1'b1, value[i], edge_cycle);
        end
        rx_cycle(1'b0, 8'h00, edge_cycle);
        last_frame_end = $realtime;

        if (complete && !link_abort && reset_mark == core_reset_count && well_formed(value)) begin
            if (value[0] == PERIOD_TYPE) begin
                period_ends.push_back(edge_cycle);
            end
            if (value[0] == CONFIG_TYPE) begin
                configuration_limit = value[1] == 0 ? 1 : value[1];
            end
        end
        link_sending = 1'b0;
    endtask

    // RESULT MONITOR
    clocking tx_sample @(posedge tx_clk);
        input tx_valid;
        input tx_data;
    endclocking

    byte unsigned result_frame[$];
    longint       result_first_cycle = 0;
    realtime      result_first_time = 0.0;
    longint       result_busy_mark = 0;
    bit           result_cut = 1'b0;
    bit           monitor_armed = 1'b0;
    frame_pattern expects[$];
    frame_pattern held_results[$];
    int           expects_ahead = 0;
    int           expected_sequence = 0;
    int           last_solve_cycles = 0;
    longint       last_busy_cycles = 0;
    realtime      first_latency = 0.0;      // frame end to first result byte, first result of the run

    // While collecting, results are kept for the run to judge instead of meeting expects.
    bit           collecting = 1'b0;
    bit           cut_allowed = 1'b0;       // a result frame may end early, at a slow clk
    int           cut_results = 0;
    frame_pattern collected[$];
    event         core_reset_started;

    always @(tx_sample) begin
        if (monitor_armed) begin
            if (tx_sample.tx_valid === 1'b1) begin
                if (result_frame.size() == 0) begin
                    result_first_cycle = clk_cycle;
                    result_first_time = $realtime;
                    result_busy_mark = busy_cycles;
                end
                result_frame.push_back(tx_sample.tx_data);
                if (result_frame.size() == 4 * RESULT_LENGTH) begin
                    fail("tx_valid stays high far beyond one result frame");
                end
            end else if (result_frame.size() != 0) begin
                if (!result_cut) begin
                    check_result(result_frame, result_first_cycle);
                end
                result_frame.delete();
                result_cut = 1'b0;
            end
        end
    end

    function automatic void check_result(byte unsigned frame[$], longint first_cycle);
        logic [7:0]   status;
        int           code;
        int           solve_cycles;
        int           iteration_cycles;
        longint       window;
        frame_pattern pattern;
        string        text = frame_text(frame);

        result_count++;
        if (cut_allowed && frame.size() < RESULT_LENGTH && frame[0] == RESULT_TYPE) begin
            cut_results++;
            expected_sequence = (expected_sequence + 1) % 256;
            if (period_ends.size() != 0) begin
                void'(period_ends.pop_front());
            end
            return;
        end
        if (frame.size() != RESULT_LENGTH) begin
            fail($sformatf("result frame of %0d bytes: %s", frame.size(), text));
            if (expects.size() != 0) begin
                void'(expects.pop_front());
            end
            return;
        end

        // framing
        if (frame[0] != RESULT_TYPE) begin
            fail($sformatf("result frame type %02x: %s", frame[0], text));
        end
        if (crc16(frame, CRC_AT) != {frame[CRC_AT], frame[CRC_AT + 1]}) begin
            fail($sformatf("result frame CRC %02x%02x, computed %04x: %s",
                           frame[CRC_AT], frame[CRC_AT + 1], crc16(frame, CRC_AT), text));
        end
        if (frame[SEQUENCE_AT] != expected_sequence[7:0]) begin
            fail($sformatf("result sequence number %0d, expected %0d", frame[SEQUENCE_AT], expected_sequence[7:0]));
        end
        expected_sequence = (frame[SEQUENCE_AT] + 1) % 256;

        // status
        status = frame[STATUS_AT];
        code = int'(status[2:0]);
        if (status[6:3] != 4'b0000 || code > ABORTED) begin
            fail($sformatf("result status byte %02x", status));
        end
        if (code >= CONFIGURATION_INVALID) begin
            for (int i = 1; i < ITERATIONS_AT; i++) begin
                if (frame[i] != 8'h00) begin
                    fail($sformatf("status %0d result carries a nonzero %s", code, field_name(i)));
                    break;
                end
            end
        end
        // An exchange that starts at the last allowed pass runs its drop and re-add
        // past the limit, so a solve can take up to two iterations more.
        if (configuration_limit != 0 && code < CONFIGURATION_INVALID) begin
            if (code == ITERATION_LIMIT && (frame[ITERATIONS_AT] < configuration_limit
                                            || frame[ITERATIONS_AT] > configuration_limit + 2)) begin
                fail($sformatf("iteration limit result after %0d iterations, limit %0d",
                               frame[ITERATIONS_AT], configuration_limit));
            end
            if (frame[ITERATIONS_AT] > configuration_limit + 2) begin
                fail($sformatf("%0d iterations taken, limit %0d", frame[ITERATIONS_AT], configuration_limit));
            end
        end

        // cycle fields against port timing
        solve_cycles = {frame[SOLVE_CYCLES_AT + 1], frame[SOLVE_CYCLES_AT]};
        iteration_cycles = {frame[ITERATION_CYCLES_AT + 1], frame[ITERATION_CYCLES_AT]};
        if (iteration_cycles > solve_cycles) begin
            fail($sformatf("iteration_cycles %0d above solve_cycles %0d", iteration_cycles, solve_cycles));
        end
        if (iteration_cycles > ITERATION_CYCLES_MAX) begin
            fail($sformatf("iteration_cycles %0d above the limit of %0d", iteration_cycles, ITERATION_CYCLES_MAX));
        end
        if (period_ends.size() == 0) begin
            fail("result frame with no accepted period frame before it");
        end else begin
            window = first_cycle - period_ends.pop_front();
            if (solve_cycles > window) begin
                fail($sformatf("solve_cycles %0d above the %0d clk cycles from the period frame to its result",
                               solve_cycles, window));
            end
        end
        if (iteration_cycles > max_iteration_cycles) begin
            max_iteration_cycles = iteration_cycles;
        end
        total_solve_cycles += solve_cycles;
        last_solve_cycles = solve_cycles;
        last_busy_cycles = result_busy_mark;
        if (result_count == 1) begin
            first_latency = result_first_time - last_frame_end;
        end
        if (collecting) begin
            pattern = new;
            pattern.value = frame;
            collected.push_back(pattern);
            return;
        end

        // expected contents
        // A result that comes before the vector reader reaches its expect is held.
        if (expects.size() != 0) begin
            compare_result(frame, expects.pop_front());
        end else if (expects_ahead > 0) begin
            pattern = new;
            pattern.value = frame;
            held_results.push_back(pattern);
        end else begin
            fail($sformatf("result frame with no expect pending: %s", text));
        end
    endfunction

    function automatic void compare_result(byte unsigned frame[$], frame_pattern pattern);
        for (int i = 0; i < pattern.value.size(); i++) begin
            if (pattern.care[i] && pattern.value[i] != frame[i]) begin
                fail($sformatf("result differs from expect at %s: byte %0d (%s) is %02x, expected %02x",
                               pattern.origin, i, field_name(i), frame[i], pattern.value[i]));
                $display("  received %s", frame_text(frame));
                return;
            end
        end
    endfunction

    // tx_valid under rst_n
    initial forever begin
        @(core_reset_started);
        repeat (2) @(tx_sample);
        forever begin
            @(tx_sample);
            if (rst_n) begin
                break;
            end
            if (tx_sample.tx_valid !== 1'b0) begin
                fail("tx_valid is not 0 two rx_clk cycles after rst_n fell");
            end
        end
    end

    // EXPECTS
    function automatic void expect_pattern(byte unsigned value[$], bit care[$], string origin);
        frame_pattern pattern = new;
        pattern.value = value;
        pattern.care = care;
        pattern.origin = origin;
        expects.push_back(pattern);
        while (held_results.size() != 0 && expects.size() != 0) begin
            compare_result(held_results.pop_front().value, expects.pop_front());
        end
    endfunction

    // A vector's expect reused out of its file's order keeps every byte but the sequence
    // number and the CRC that depends on it, which the monitor checks on its own.
    function automatic frame_pattern item_pattern(case_item item, string origin);
        frame_pattern pattern = new;
        pattern.value = item.value;
        pattern.care = item.care;
        pattern.origin = origin;
        pattern.care[SEQUENCE_AT] = 1'b0;
        for (int i = CRC_AT; i < pattern.care.size(); i++) begin
            pattern.care[i] = 1'b0;
        end
        return pattern;
    endfunction

    function automatic void expect_item(case_item item, string origin);
        frame_pattern pattern = item_pattern(item, origin);
        expect_pattern(pattern.value, pattern.care, origin);
    endfunction

    // Status 4 runs no solve, so its iteration count is taken as 0.
    function automatic void expect_outcome(int code, bit rejected, string origin);
        byte unsigned value[$];
        bit           care[$];
        for (int i = 0; i < RESULT_LENGTH; i++) begin
            value.push_back(8'h00);
            care.push_back(i < ITERATIONS_AT);
        end
        value[0] = RESULT_TYPE;
        value[STATUS_AT] = {rejected, 4'b0000, 3'(code)};
        care[STATUS_AT] = 1'b1;
        care[ITERATIONS_AT] = code == CONFIGURATION_INVALID;
        expect_pattern(value, care, origin);
    endfunction

    real settle_us = 1500.0;

    task automatic wait_for_expects(string where);
        realtime deadline = $realtime + settle_us * 1000.0;
        while ((expects.size() != 0 || result_frame.size() != 0) && $realtime < deadline) begin
            @(posedge rx_clk);
        end
        if (expects.size() != 0) begin
            fail($sformatf("%0d expected results missing after %0.0f us (%s), the first from %s",
                           expects.size(), settle_us, where, expects[0].origin));
            expects.delete();
        end
        foreach (held_results[i]) begin
            fail($sformatf("result frame with no expect (%s): %s", where, frame_text(held_results[i].value)));
        end
        held_results.delete();
    endtask

    task automatic quiet(real length_us);
        #(length_us * 1000.0);
    endtask

    task automatic wait_collected(int count, real limit_us);
        realtime deadline = $realtime + limit_us * 1000.0;
        while ((collected.size() < count || result_frame.size() != 0) && $realtime < deadline) begin
            @(posedge rx_clk);
        end
    endtask

    function automatic int outcome_code(byte unsigned frame[$]);
        return int'(frame[STATUS_AT] & 8'h07);
    endfunction

    function automatic int outcome_cycles(byte unsigned frame[$]);
        return {frame[SOLVE_CYCLES_AT + 1], frame[SOLVE_CYCLES_AT]};
    endfunction

    task automatic wait_result_bytes(int count, string where);
        realtime deadline = $realtime + settle_us * 1000.0;
        while (result_frame.size() < count && $realtime < deadline) begin
            @(posedge rx_clk);
        end
        if (result_frame.size() < count) begin
            fail($sformatf("no result frame in progress (%s)", where));
        end
    endtask

    // VECTOR FILES
    string vector_folder = "tests/cases";

    function automatic int hex_digit(byte character);
        if (character >= "0" && character <= "9") return character - "0";
        if (character >= "a" && character <= "f") return character - "a" + 10;
        if (character >= "A" && character <= "F") return character - "A" + 10;
        return -1;
    endfunction

    function automatic void split_words(string line, ref string words[$]);
        int start = -1;
        bit blank;
        for (int i = 0; i <= line.len(); i++) begin
            blank = i == line.len() || line.getc(i) inside {8'h20, 8'h09, 8'h0a, 8'h0d};
            if (!blank && start < 0) begin
                start = i;
            end
            if (blank && start >= 0) begin
                words.push_back(line.substr(start, i - 1));
                start = -1;
            end
        end
    endfunction

    function automatic bit parse_bytes(string words[$], int first, bit allow_free, case_item item);
        string word;
        int    high;
        int    low;
        for (int w = first; w < words.size(); w++) begin
            word = words[w];
            if (word.len() % 2 != 0) begin
                return 1'b0;
            end
            for (int i = 0; i < word.len(); i += 2) begin
                high = hex_digit(word.getc(i));
                low = hex_digit(word.getc(i + 1));
                if (allow_free && word.getc(i) == "." && word.getc(i + 1) == ".") begin
                    item.value.push_back(8'h00);
                    item.care.push_back(1'b0);
                end else if (high < 0 || low < 0) begin
                    return 1'b0;
                end else begin
                    item.value.push_back(8'(high * 16 + low));
                    item.care.push_back(1'b1);
                end
            end
        end
        return item.value.size() != 0;
    endfunction

    task automatic load_case(string name, ref case_item items[$]);
        string    path = {vector_folder, "/", name};
        string    line;
        string    words[$];
        case_item item;
        bit       good;
        int       number = 0;
        int       file = $fopen(path, "r");

        if (file == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end
        while ($fgets(line, file) > 0) begin
            number++;
            words.delete();
            split_words(line, words);
            if (words.size() == 0) begin
                continue;
            end
            if (words[0].getc(0) == "#" && !(words.size() == 2 && words[0] == "#" && words[1] == "mbist")) begin
                continue;
            end
            item = new;
            item.kind = words[0];
            item.origin = $sformatf("%s line %0d", name, number);
            case (words[0])
                "#": begin
                    item.kind = "mbist";
                    good = 1'b1;
                end
                "send": begin
                    good = parse_bytes(words, 1, 1'b0, item);
                    item.count = item.value.size();
                end
                "cut": begin
                    good = words.size() > 2 && $sscanf(words[1], "%d", item.count) == 1
                        && parse_bytes(words, 2, 1'b0, item) && item.count >= 0 && item.count <= item.value.size();
                end
                "gap": begin
                    good = words.size() == 2 && $sscanf(words[1], "%d", item.count) == 1 && item.count >= 0;
                end
                "expect": begin
                    good = parse_bytes(words, 1, 1'b1, item)
                        && (item.value.size() == RESULT_LENGTH || item.value.size() == CRC_AT);
                end
                default: begin
                    good = 1'b0;
                end
            endcase
            if (!good) begin
                fail($sformatf("cannot read %s: '%s'", item.origin, words[0]));
                continue;
            end
            items.push_back(item);
        end
        $fclose(file);
        if (items.size() == 0) begin
            fail($sformatf("%s holds no items", path));
        end
    endtask

    // MBIST requested at a '# mbist' line meets the solve of the frame before it. Before
    // the next frame the run is withdrawn, once its aborted result is in, which ends it
    // with done 0 and leaves the configuration invalid as a complete run does.
    bit mbist_pending = 1'b0;
    int mbist_marks = 0;

    task automatic finish_marked_mbist(string origin);
        logic [12:0] status;
        if (mbist_pending) begin
            wait_for_expects($sformatf("result aborted by MBIST before %s", origin));
            mbist_wait_running($sformatf("MBIST before %s", origin));
            mbist_request(1'b0);
            quiet(2.0);
            mbist_status(status);
            if (status[1:0] != 2'b00) begin
                fail($sformatf("MBIST_STATUS %013b after the request was withdrawn (%s)", status, origin));
            end
            check_error_pin(1'b1, $sformatf("after MBIST before %s", origin));
            mbist_pending = 1'b0;
        end
    endtask

    // Every gap in the vectors waits for the solver with a margin for the slowest design,
    // so a gap ends early once nothing is pending and status_busy has stayed low. The first
    // cycles always pass, because status_busy rises only after a frame has crossed into the
    // core. +full_gaps keeps every gap whole.
    bit full_gaps = 1'b0;

    task automatic gap_cycles(int count);
        int quiet_cycles = 0;
        for (int i = 0; i < count; i++) begin
            idle_cycles(1);
            quiet_cycles = chip_quiet() ? quiet_cycles + 1 : 0;
            if (i >= 64 && quiet_cycles >= 24) begin
                period_ends.delete();
                if (!full_gaps) begin
                    break;
                end
            end
        end
    endtask

    task automatic play_case(case_item items[$], bit replay = 1'b0);
        foreach (items[i]) begin
            expects_ahead += items[i].kind == "expect";
        end
        foreach (items[i]) begin
            if (items[i].kind == "send" || items[i].kind == "cut") begin
                finish_marked_mbist(items[i].origin);
            end
            case (items[i].kind)
                "send":   send_frame(items[i].value, items[i].value.size());
                "cut":    send_frame(items[i].value, items[i].count);
                "mbist": begin
                    wait_until_busy($sformatf("solve met by MBIST at %s", items[i].origin));
                    mbist_request(1'b1);
                    mbist_pending = 1'b1;
                    mbist_marks++;
                end
                "gap":    gap_cycles(items[i].count);
                "expect": begin
                    expects_ahead--;
                    if (replay) begin
                        expect_item(items[i], items[i].origin);
                    end else begin
                        expect_pattern(items[i].value, items[i].care, items[i].origin);
                    end
                end
                default:  fail($sformatf("unknown item at %s", items[i].origin));
            endcase
        end
        finish_marked_mbist("end of the vector file");
    endtask

    task automatic run_case(string name);
        case_item items[$];
        int       results_before = result_count;
        load_case(name, items);
        play_case(items);
        wait_for_expects(name);
        wait_until_idle(name);
        quiet(2.0);
        $display("%s: %0d result frames", name, result_count - results_before);
    endtask

    // base sequence of the reset, MBIST and status runs
    case_item     base_items[$];
    byte unsigned base_config[$];
    byte unsigned base_period[$];
    byte unsigned base_long_period[$];
    case_item     base_answer;

    task automatic load_base(string name);
        load_case(name, base_items);
        foreach (base_items[i]) begin
            if (base_items[i].kind == "send" && base_items[i].value[0] == CONFIG_TYPE && base_config.size() == 0) begin
                base_config = base_items[i].value;
            end
            if (base_items[i].kind == "send" && base_items[i].value[0] == PERIOD_TYPE) begin
                if (base_period.size() == 0) begin
                    base_period = base_items[i].value;
                end else if (base_long_period.size() == 0) begin
                    base_long_period = base_items[i].value;
                end
            end
            if (base_items[i].kind == "expect" && base_answer == null) begin
                base_answer = base_items[i];
            end
        end
        if (base_config.size() == 0 || base_long_period.size() == 0 || base_answer == null) begin
            fail($sformatf("%s needs a configuration frame, two period frames and an expect", name));
            finish_run();
        end
    endtask

    // STATUS PINS
    // Once the chip is quiet every accepted period frame has been answered, so the windows
    // kept for the solve_cycles bound are dropped.
    function automatic bit chip_quiet();
        return status_busy === 1'b0 && expects.size() == 0 && held_results.size() == 0 && result_frame.size() == 0;
    endfunction

    // status_busy rises only once a frame has crossed into the core, so the first 64 rx_clk
    // cycles always pass.
    task automatic wait_until_idle(string where);
        realtime deadline = $realtime + settle_us * 1000.0;
        int      quiet_cycles = 0;
        rx_wait(64);
        while (quiet_cycles < 32 && $realtime < deadline) begin
            @(negedge clk);
            quiet_cycles = status_busy === 1'b0 ? quiet_cycles + 1 : 0;
        end
        if (quiet_cycles < 32) begin
            fail($sformatf("status_busy still 1 after %0.0f us (%s)", settle_us, where));
        end
        if (chip_quiet()) begin
            period_ends.delete();
        end
    endtask

    task automatic wait_until_busy(string where);
        realtime deadline = $realtime + 5000.0;
        while (status_busy !== 1'b1 && $realtime < deadline) begin
            @(negedge clk);
        end
        if (status_busy !== 1'b1) begin
            fail($sformatf("status_busy did not rise (%s)", where));
        end
    endtask

    task automatic check_error_pin(logic level, string where);
        @(negedge clk);
        if (status_error !== level) begin
            fail($sformatf("status_error is %b, expected %b (%s)", status_error, level, where));
        end
    endtask

    task automatic check_busy_pin(logic level, string where);
        @(negedge clk);
        if (status_busy !== level) begin
            fail($sformatf("status_busy is %b, expected %b (%s)", status_busy, level, where));
        end
    endtask

    // JTAG DRIVER
    typedef enum logic [3:0] {
        TEST_LOGIC_RESET, RUN_TEST_IDLE,
        SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    tap_state_t tap_model = TEST_LOGIC_RESET;
    bit         tap_armed = 1'b0;
    bit         tap_abort = 1'b0;
    bit         tap_active = 1'b0;
    logic       busy_at_capture = 1'b0;

    function automatic tap_state_t tap_next(tap_state_t state, logic mode);
        case (state)
            TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
            default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    endfunction

    // tdo outside the shift states
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tap_model <= TEST_LOGIC_RESET;
        end else begin
            if (tap_armed && tdo !== 1'b0 && tap_model != SHIFT_DR && tap_model != SHIFT_IR) begin
                fail($sformatf("tdo is %b in %s", tdo, tap_model.name()));
            end
            tap_model <= tap_next(tap_model, tms);
        end
    end

    always @(negedge trst_n) begin
        #5.0;
        while (!trst_n) begin
            if (tap_armed && tdo !== 1'b0) begin
                fail($sformatf("tdo is %b while trst_n is low", tdo));
            end
            #5.0;
        end
    end

    task automatic tap_step(bit mode, bit data, output bit sampled);
        sampled = 1'b0;
        if (tap_abort) begin
            return;
        end
        @(negedge tck);
        tms = mode;
        tdi = data;
        @(posedge tck);
        sampled = tdo;
        #1.0;
    endtask

    task automatic tap_steps(bit mode, int count);
        bit sampled;
        repeat (count) begin
            tap_step(mode, 1'b0, sampled);
        end
    endtask

    task automatic tap_to_idle();
        if (tap_model == TEST_LOGIC_RESET) begin
            tap_steps(1'b0, 1);
        end else if (tap_model != RUN_TEST_IDLE) begin
            tap_steps(1'b1, 5);
            tap_steps(1'b0, 1);
        end
    endtask

    task automatic shift_ir(logic [3:0] code);
        logic [3:0] captured;
        bit         sampled;
        tap_active = 1'b1;
        tap_to_idle();
        tap_steps(1'b1, 2);
        tap_steps(1'b0, 2);
        for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, code[i], sampled);
            captured[i] = sampled;
        end
        tap_steps(1'b1, 1);
        tap_steps(1'b0, 1);
        if (!tap_abort && captured != IR_CAPTURE) begin
            fail($sformatf("Capture-IR gave %04b", captured));
        end
        tap_active = 1'b0;
    endtask

    // With hold set, the scan stops in Pause-DR and Update-DR waits for update_from_pause.
    task automatic shift_dr(int length, logic [127:0] data_in, output logic [127:0] data_out, input bit hold = 1'b0);
        bit sampled;
        tap_active = 1'b1;
        data_out = '0;
        tap_to_idle();
        tap_steps(1'b1, 1);
        tap_steps(1'b0, 1);
        tap_step(1'b0, 1'b0, sampled);
        busy_at_capture = status_busy;
        for (int i = 0; i < length; i++) begin
            tap_step(i == length - 1, data_in[i], sampled);
            data_out[i] = sampled;
        end
        if (hold) begin
            tap_steps(1'b0, 1);
        end else begin
            tap_steps(1'b1, 1);
            tap_steps(1'b0, 1);
        end
        tap_active = 1'b0;
    endtask

    task automatic update_from_pause();
        tap_steps(1'b1, 2);
        tap_steps(1'b0, 1);
    endtask

    // The held value is taken at the rising tck edge that leaves Update-DR, three edges
    // after Pause-DR. The low phase of tck before the first of them is stretched so that
    // this edge comes exactly at 'when'.
    task automatic update_at(realtime when);
        realtime rise;
        do begin
            @(posedge tck);
            rise = $realtime;
        end while (rise + 4.0 * TCK_PERIOD <= when);
        if (when < rise + 3.0 * TCK_PERIOD) begin
            fail($sformatf("Update-DR asked for at %0.1f ns, too close to %0.1f ns", when, rise));
            when = rise + 3.0 * TCK_PERIOD;
        end
        tck_stretch = when - rise - 3.0 * TCK_PERIOD;
        update_from_pause();
    endtask

    task automatic read_idcode(string where);
        logic [127:0] captured;
        shift_dr(32, '0, captured);
        if (!tap_abort && captured[31:0] != IDCODE_VALUE) begin
            fail($sformatf("IDCODE read %08x (%s)", captured[31:0], where));
        end
    endtask

    // The bit left in a one-bit register is 0, so MBIST_CTRL is not requested by this check.
    task automatic check_register_length(int length, string where);
        logic [15:0]  marker = 16'hB4E1 ^ 16'(length);
        logic [127:0] captured;
        shift_dr(length + 16, {112'h0, marker}, captured);
        if (!tap_abort && captured[length +: 16] != marker) begin
            fail($sformatf("%s: tdo gave %04x after %0d shifts, tdi was %04x",
                           where, captured[length +: 16], length, marker));
        end
    endtask

    task automatic check_bypass(string where);
        logic [127:0] captured;
        logic [31:0]  pattern = 32'hC3A5_1E6F;
        shift_dr(33, {96'h0, pattern}, captured);
        if (!tap_abort && (captured[0] !== 1'b0 || captured[32:1] != pattern)) begin
            fail($sformatf("%s: BYPASS scan gave %09x for %08x", where, captured[32:0], pattern));
        end
    endtask

    // MBIST ACCESS
    task automatic mbist_request(bit value);
        logic [127:0] captured;
        if (value) begin
            configuration_limit = 0;
        end
        shift_ir(IR_MBIST_CTRL);
        shift_dr(1, {127'h0, value}, captured);
    endtask

    task automatic mbist_status(output logic [12:0] status);
        logic [127:0] captured;
        shift_ir(IR_MBIST_STATUS);
        shift_dr(MBIST_STATUS_LENGTH, '0, captured);
        status = captured[12:0];
    endtask

    // Polls every 10 us until done. Two polls in a row that show running bound a stretch in
    // which MBIST ran, so status_busy at the first of them must be 1.
    task automatic mbist_wait_done(string where);
        logic [12:0] status;
        bit          previous_running = 1'b0;
        logic        previous_busy = 1'b0;
        bit          seen_running = 1'b0;
        realtime     deadline = $realtime + 4000.0 * 1000.0;
        forever begin
            mbist_status(status);
            if (status[1] && previous_running && previous_busy !== 1'b1) begin
                fail($sformatf("status_busy is 0 while MBIST runs (%s)", where));
            end
            previous_running = status[1];
            previous_busy = busy_at_capture;
            seen_running |= status[1];
            if (status[0] || $realtime > deadline) begin
                break;
            end
            quiet(10.0);
        end
        if (!status[0]) begin
            fail($sformatf("MBIST not done after 4 ms (%s), status %013b", where, status));
        end
        if (status[1] || status[12:2] != 11'h000) begin
            fail($sformatf("MBIST ended with status %013b (%s)", status, where));
        end
        if (!seen_running) begin
            fail($sformatf("MBIST_STATUS never showed running (%s)", where));
        end
    endtask

    task automatic mbist_wait_running(string where);
        logic [12:0] status = '0;
        realtime     deadline = $realtime + 200.0 * 1000.0;
        while (!status[1] && $realtime < deadline) begin
            mbist_status(status);
        end
        if (!status[1]) begin
            fail($sformatf("MBIST did not start (%s), status %013b", where, status));
        end
    endtask

    // RESETS
    // stop_sender ends a frame in flight at the reset. Pending expects are dropped at rst_n
    // because the chip loses every result that was not sent completely.
    task automatic apply_resets(bit core, bit tap, bit stop_sender);
        if (core) begin
            link_abort = stop_sender;
            core_reset_count++;
            if (result_frame.size() != 0) begin
                result_cut = 1'b1;
            end
            expects.delete();
            held_results.delete();
            expects_ahead = 0;
            period_ends.delete();
            expected_sequence = 0;
            configuration_limit = 0;
            rst_n = 1'b0;
            -> core_reset_started;
        end
        if (tap) begin
            tap_abort = 1'b1;
            trst_n = 1'b0;
        end
        fork
            if (core) begin
                #(RST_LENGTH);
                rst_n = 1'b1;
            end
            if (tap) begin
                #(TRST_LENGTH);
                trst_n = 1'b1;
            end
        join
        wait (!link_sending || !stop_sender);
        link_abort = 1'b0;
        wait (!tap_active);
        tap_abort = 1'b0;
    endtask

    task automatic start_reset();
        fork
            begin
                #(TRST_LENGTH);
                trst_n = 1'b1;
            end
            begin
                #(RST_LENGTH);
                rst_n = 1'b1;
            end
            begin
                repeat (3) @(tx_sample);
                while (!rst_n) begin
                    if (tx_sample.tx_valid !== 1'b0) begin
                        fail("tx_valid is not 0 during the first reset");
                    end
                    @(tx_sample);
                end
            end
            begin
                @(negedge tck);
                @(posedge tck);
                while (!trst_n) begin
                    if (tdo !== 1'b0) begin
                        fail("tdo is not 0 during the first trst_n");
                    end
                    #5.0;
                end
            end
        join
        tap_armed = 1'b1;
        monitor_armed = 1'b1;
        idle_cycles(3);
    endtask

    // SOLVE STEPS
    task automatic configure(string where);
        send_frame(base_config, base_config.size());
        wait_until_idle(where);
    endtask

    task automatic solve_base(string where);
        configure(where);
        expect_item(base_answer, where);
        send_frame(base_period, base_period.size());
        wait_for_expects(where);
    endtask

    task automatic answer_invalid(bit rejected, string where);
        expect_outcome(CONFIGURATION_INVALID, rejected, where);
        send_frame(base_period, base_period.size());
        wait_for_expects(where);
    endtask

    task automatic section(string title);
        $display("%8.1f us  %s", $realtime / 1000.0, title);
    endtask

    // JTAG RUN
    task automatic test_jtag();
        logic [127:0] captured;
        bit           sampled;

        section("IDCODE and BYPASS");
        tap_to_idle();
        read_idcode("first scan after trst_n");
        shift_ir(IR_BYPASS);
        check_bypass("BYPASS");
        shift_ir(IR_IDCODE);
        read_idcode("IDCODE instruction");
        check_register_length(32, "IDCODE register");

        section("unused codes");
        for (int code = 0; code < 16; code++) begin
            if (code != IR_IDCODE && code != IR_MBIST_CTRL && code != IR_MBIST_STATUS) begin
                shift_ir(4'(code));
                check_bypass($sformatf("instruction %04b", code));
            end
        end

        section("MBIST registers");
        shift_ir(IR_MBIST_STATUS);
        shift_dr(MBIST_STATUS_LENGTH, '0, captured);
        if (captured[12:0] != 13'h0) begin
            fail($sformatf("MBIST_STATUS after reset is %013b", captured[12:0]));
        end
        check_register_length(MBIST_STATUS_LENGTH, "MBIST_STATUS register");
        shift_ir(IR_MBIST_CTRL);
        check_register_length(1, "MBIST_CTRL register");

        section("Pause-DR in the middle of a scan");
        shift_ir(IR_IDCODE);
        tap_to_idle();
        tap_steps(1'b1, 1);
        tap_steps(1'b0, 2);
        captured = '0;
        for (int i = 0; i < 12; i++) begin
            tap_step(i == 11, 1'b0, sampled);
            captured[i] = sampled;
        end
        tap_steps(1'b0, 6);
        tap_steps(1'b1, 1);
        tap_steps(1'b0, 1);
        for (int i = 12; i < 32; i++) begin
            tap_step(i == 31, 1'b0, sampled);
            captured[i] = sampled;
        end
        tap_steps(1'b1, 1);
        tap_steps(1'b0, 1);
        if (captured[31:0] != IDCODE_VALUE) begin
            fail($sformatf("IDCODE across Pause-DR read %08x", captured[31:0]));
        end

        section("five tms high");
        shift_ir(IR_BYPASS);
        tap_steps(1'b1, 5);
        read_idcode("after Test-Logic-Reset by tms");

        section("trst_n in Shift-DR");
        shift_ir(IR_BYPASS);
        tap_steps(1'b1, 1);
        tap_steps(1'b0, 2);
        for (int i = 0; i < 5; i++) begin
            tap_step(1'b0, 1'b1, sampled);
        end
        apply_resets(1'b0, 1'b1, 1'b0);
        read_idcode("after trst_n in Shift-DR");

        section("trst_n in Shift-IR");
        shift_ir(IR_BYPASS);
        tap_steps(1'b1, 2);
        tap_steps(1'b0, 2);
        tap_step(1'b0, 1'b1, sampled);
        tap_step(1'b0, 1'b1, sampled);
        apply_resets(1'b0, 1'b1, 1'b0);
        read_idcode("after trst_n in Shift-IR");

        section("trst_n with tck stopped");
        shift_ir(IR_BYPASS);
        tck_running = 1'b0;
        #(2.0 * TCK_PERIOD);
        apply_resets(1'b0, 1'b1, 1'b0);
        #(TCK_PERIOD);
        tck_running = 1'b1;
        read_idcode("after trst_n with tck stopped");
    endtask

    // REQUESTS THAT MEET A SOLVE
    // Results are collected while a trial runs and judged when it ends. The trials keep
    // the configuration valid, since each ends with an accepted configuration frame.
    localparam int  COMMIT_ABORT_CYCLES = 1;  // solve_cycles of a solve aborted as it is committed
    localparam int  START_ABORT_CYCLES = 2;   // solve_cycles of a solve aborted as it starts
    localparam int  START_TRIALS = 5;
    localparam int  COMMIT_TRIALS = 6;
    localparam int  COMMIT_DELAY = 59;        // rx_clk cycles from a first result byte to a configuration frame that meets the commit
    localparam int  END_REQUESTS = 6;
    localparam real END_LEAD = 175.0;         // ns from Update-DR in the last cycles of a solve to its first result byte
    localparam int  X_BYTES_SEEN = 40;        // result bytes seen while the core still pushes x

    function automatic string outcome_text(frame_pattern result);
        if (result == null) begin
            return "no result";
        end
        return $sformatf("status %0d after %0d cycles", outcome_code(result.value), outcome_cycles(result.value));
    endfunction

    task automatic clear_collected();
        collecting = 1'b0;
        collected.delete();
    endtask

    // With one idle cycle between the frames, the period frame's end and the configuration
    // frame's start often leave the receive FIFO in consecutive clk cycles. Each trial
    // starts one rx_clk cycle later than the one before, 0.4 clk periods later in phase.
    task automatic configuration_behind_period();
        bit met = 1'b0;

        section("configuration frame one idle cycle behind a period frame");
        for (int trial = 0; trial < START_TRIALS && !met; trial++) begin
            idle_cycles(trial);
            collecting = 1'b1;
            send_frame(base_period, base_period.size());
            send_frame(base_config, base_config.size());
            wait_until_idle($sformatf("configuration behind a period frame, trial %0d", trial));
            $display("  trial %0d: %s", trial, outcome_text(collected.size() == 0 ? null : collected[0]));
            if (collected.size() != 1 || outcome_code(collected[0].value) != ABORTED) begin
                fail($sformatf("trial %0d: %0d results for one aborted solve", trial, collected.size()));
            end else begin
                met = outcome_cycles(collected[0].value) == START_ABORT_CYCLES;
            end
            clear_collected();
        end
        if (!met) begin
            fail("no configuration frame met the first cycle of a solve");
        end
    endtask

    // A second period frame waits behind a solve, and the configuration frame starts a
    // number of rx_clk cycles after that solve's result begins. The waiting frame must be
    // discarded, or aborted with a result once it is committed. The delay moves by one
    // cycle a trial towards the commit, and each trial starts one rx_clk cycle later than
    // the one before, until a configuration frame is taken in the cycle of the commit.
    task automatic configuration_at_commit();
        frame_pattern answer = item_pattern(base_answer, "first result of a commit trial");
        int           delay = COMMIT_DELAY;
        bit           met = 1'b0;

        section("configuration frame as a waiting period frame is committed");
        for (int trial = 0; trial < COMMIT_TRIALS && !met; trial++) begin
            idle_cycles(trial);
            collecting = 1'b1;
            send_frame(base_period, base_period.size());
            send_frame(base_period, base_period.size());
            wait_result_bytes(1, $sformatf("first result of commit trial %0d", trial));
            idle_cycles(delay);
            send_frame(base_config, base_config.size());
            wait_until_idle($sformatf("commit trial %0d", trial));
            $display("  delay %0d: %s", delay, collected.size() < 2 ? "waiting frame discarded"
                                                                    : outcome_text(collected[1]));

            if (collected.size() == 0 || collected.size() > 2) begin
                fail($sformatf("commit trial %0d: %0d results", trial, collected.size()));
            end else begin
                compare_result(collected[0].value, answer);
                if (collected.size() == 1) begin
                    delay++;
                end else if (outcome_code(collected[1].value) != ABORTED) begin
                    fail($sformatf("commit trial %0d: the waiting frame was solved", trial));
                    delay--;
                end else begin
                    met = outcome_cycles(collected[1].value) == COMMIT_ABORT_CYCLES;
                    delay--;
                end
            end
            clear_collected();
        end
        if (!met) begin
            fail("no configuration frame met the commit of a waiting period frame");
        end
        check_error_pin(1'b0, "after the commit trials");
    endtask

    // A request taken before the last cycle of a solve aborts it, and one taken later lets
    // the result out whole before March C- takes the banks. Update-DR moves by one clk
    // period a trial against the end of the solve until two trials end on either side,
    // so that the later one met the first cycles of the result. Each request is withdrawn
    // once its result is in. The first trial may use a valid configuration already loaded.
    task automatic end_of_solve_requests(bit configured);
        logic [127:0] captured;
        frame_pattern answer = item_pattern(base_answer, "result of a solve met by MBIST");
        realtime      offset = first_latency - END_LEAD;
        realtime      aborted_at = -1.0;
        realtime      solved_at = -1.0;
        bit           bracketed = 1'b0;

        section("requests swept over the end of a solve");
        for (int trial = 0; trial < END_REQUESTS && !bracketed; trial++) begin
            if (trial > 0 || !configured || status_error !== 1'b0) begin
                configure($sformatf("configuration before end-of-solve trial %0d", trial));
            end
            shift_ir(IR_MBIST_CTRL);
            shift_dr(1, 128'h1, captured, 1'b1);
            configuration_limit = 0;
            collecting = 1'b1;
            send_frame(base_period, base_period.size());
            update_at(last_frame_end + offset);
            wait_collected(1, 20.0);
            $display("  Update-DR %0.1f ns after the period frame: %s", offset,
                     outcome_text(collected.size() == 0 ? null : collected[0]));

            if (collected.size() != 1) begin
                fail($sformatf("end-of-solve trial %0d: %0d results within 20 us", trial, collected.size()));
            end else if (outcome_code(collected[0].value) == ABORTED) begin
                aborted_at = offset > aborted_at ? offset : aborted_at;
            end else if (outcome_code(collected[0].value) < CONFIGURATION_INVALID) begin
                compare_result(collected[0].value, answer);
                solved_at = (solved_at < 0.0 || offset < solved_at) ? offset : solved_at;
            end else begin
                fail($sformatf("end-of-solve trial %0d: status %0d", trial, outcome_code(collected[0].value)));
            end
            clear_collected();

            mbist_wait_running($sformatf("end-of-solve trial %0d", trial));
            mbist_request(1'b0);
            quiet(2.0);
            bracketed = aborted_at >= 0.0 && solved_at >= 0.0 && solved_at - aborted_at < 1.5 * clk_period;
            offset += (solved_at < 0.0 ? 1.0 : -1.0) * clk_period;
        end
        if (!bracketed) begin
            fail("no request met the first cycles of a result");
        end
    endtask

    // MBIST RUN
    localparam int FRAME_REQUESTS = 4;

    task automatic test_mbist();
        logic [12:0]  status;
        logic [127:0] captured;

        load_base("mbist_config.vec");

        section("IDCODE and BYPASS");
        tap_to_idle();
        read_idcode("after trst_n");
        shift_ir(IR_BYPASS);
        check_bypass("BYPASS");

        section("run requested in mid-solve, at the mark in the vector file");
        play_case(base_items);
        wait_for_expects("mbist_config.vec");
        if (mbist_marks != 1) begin
            fail($sformatf("mbist_config.vec holds %0d '# mbist' lines instead of one", mbist_marks));
        end

        configuration_behind_period();
        configuration_at_commit();
        end_of_solve_requests(1'b1);

        // A request that lands inside a well-formed period frame must reject it. The passes
        // step the request through the four bytes of a word while clk slips against rx_clk
        // and tck. Some of them meet a link write in the cycle before the solver is parked,
        // where the bank wrappers check the idle cycle ahead of BIST_EN.
        section("requests while period frames are received");
        shift_ir(IR_MBIST_CTRL);
        for (int pass = 0; pass < FRAME_REQUESTS; pass++) begin
            shift_dr(1, 128'h1, captured, 1'b1);
            fork
                send_frame(base_period, base_period.size());
                begin
                    repeat (20 + pass % 4) @(negedge tck);
                    update_from_pause();
                end
            join
            shift_dr(1, '0, captured);
            quiet(1.0);
        end
        check_error_pin(1'b1, "after requests while period frames were received");
        answer_invalid(1'b1, "period frame after frames that met MBIST requests");

        section("trst_n during March C-");
        mbist_request(1'b1);
        mbist_wait_running("run to be stopped by trst_n");
        quiet(2.0);
        apply_resets(1'b0, 1'b1, 1'b0);
        tap_to_idle();
        read_idcode("after trst_n during MBIST");
        for (int poll = 0; poll < 4; poll++) begin
            mbist_status(status);
            if (status[1:0] != 2'b00) begin
                fail($sformatf("MBIST_STATUS %013b after trst_n stopped the run", status));
            end
            quiet(2.0);
        end
        check_busy_pin(1'b0, "after trst_n stopped MBIST");

        // Update-DR comes 0.1 to 0.15 us after the first result byte, while the core still
        // pushes x bytes. The core runs at most 16 bytes ahead of tx_data through the
        // transmit FIFO and a few more through its pointer synchronizers.
        section("complete run after trst_n, requested while a result is sent, with a period frame rejected while it runs");
        configure("configuration before the complete run");
        expect_item(base_answer, "result sent as MBIST is requested");
        shift_ir(IR_MBIST_CTRL);
        shift_dr(1, 128'h1, captured, 1'b1);
        configuration_limit = 0;
        send_frame(base_period, base_period.size());
        wait_result_bytes(1, "result to meet the request");
        update_from_pause();
        if (result_frame.size() >= X_BYTES_SEEN) begin
            fail($sformatf("%0d result bytes seen at Update-DR, the x bytes may all be pushed", result_frame.size()));
        end
        wait_for_expects("result sent as MBIST is requested");
        mbist_wait_running("run after trst_n");
        send_frame(base_period, base_period.size());
        mbist_wait_done("run after trst_n");
        mbist_request(1'b0);
        mbist_status(status);
        if (status[1:0] != 2'b01) begin
            fail($sformatf("MBIST_STATUS %013b once the request of a complete run is withdrawn", status));
        end
        check_error_pin(1'b1, "after the run that followed trst_n");
        answer_invalid(1'b1, "period frame after one sent during MBIST");

        // The request is cut by trst_n about 10 ns after Update-DR, which is longer than a
        // clk period, so the engine sees it but is withdrawn before March C- starts.
        section("request cut by trst_n right after a complete run");
        mbist_request(1'b1);
        #9.0;
        apply_resets(1'b0, 1'b1, 1'b0);
        tap_to_idle();
        quiet(2.0);
        mbist_status(status);
        if (status[1:0] != 2'b00) begin
            fail($sformatf("MBIST_STATUS %013b after a request cut by trst_n, done is left from the run before", status));
        end
        check_busy_pin(1'b0, "after a request cut by trst_n");
        answer_invalid(1'b0, "period frame after a request cut by trst_n");
    endtask

    // RATIO TEST ORDER
    // With H = I, g = -e0 and every b positive, the first direction is dx = e0, so row i
    // is a candidate with num = b(i) and den = A(i, 0). Two rows are set 2^-21 apart in
    // ratio, with den words whose low fraction bits differ, and an iteration limit of one
    // reports the winner alone in the active set.
    localparam logic [31:0] FLOAT_ONE = 32'h3F800000;
    localparam logic [31:0] FLOAT_MINUS_ONE = 32'hBF800000;
    localparam int          NEAR_ROW = 9;
    localparam logic [31:0] NEAR_NUM = 32'h3F000000;   // 0.5
    localparam logic [31:0] NEAR_DEN = 32'h3F800300;   // 1 + 3 * 2^-15
    localparam int          FAR_ROW = 4;
    localparam logic [31:0] FAR_NUM = 32'h3EFFFE08;    // 0.5 - 2^-16 + 2^-22
    localparam logic [31:0] FAR_DEN = 32'h3F800200;    // 1 + 2^-14

    function automatic void push_word(ref byte unsigned frame[$], input logic [31:0] value);
        for (int i = 0; i < 4; i++) begin
            frame.push_back(value[8 * i +: 8]);
        end
    endfunction

    function automatic void push_crc(ref byte unsigned frame[$]);
        logic [15:0] crc = crc16(frame, frame.size());
        frame.push_back(crc[15:8]);
        frame.push_back(crc[7:0]);
    endfunction

    task automatic test_ratio_order();
        byte unsigned configuration[$];
        byte unsigned period[$];
        byte unsigned value[$];
        bit           care[$];
        logic [31:0]  column;

        section("ratio test between two rows 2^-21 apart");
        configuration.push_back(CONFIG_TYPE);
        configuration.push_back(8'd1);
        repeat (3) configuration.push_back(8'h00);
        for (int i = 0; i < 16; i++) begin
            for (int j = 0; j < 16; j++) begin
                push_word(configuration, i == j ? FLOAT_ONE : 32'h0);
            end
        end
        for (int i = 0; i < 64; i++) begin
            column = i == NEAR_ROW ? NEAR_DEN : i == FAR_ROW ? FAR_DEN : 32'h0;
            for (int j = 0; j < 16; j++) begin
                push_word(configuration, j == 0 ? column : 32'h0);
            end
        end
        push_crc(configuration);

        period.push_back(PERIOD_TYPE);
        for (int m = 0; m < 16; m++) begin
            push_word(period, m == 0 ? FLOAT_MINUS_ONE : 32'h0);
        end
        for (int i = 0; i < 64; i++) begin
            push_word(period, i == NEAR_ROW ? NEAR_NUM : i == FAR_ROW ? FAR_NUM : FLOAT_ONE);
        end
        push_crc(period);

        for (int i = 0; i < RESULT_LENGTH; i++) begin
            value.push_back(8'h00);
            care.push_back(i == 0 || (i >= ACTIVE_AT && i <= STATUS_AT));
        end
        value[0] = RESULT_TYPE;
        value[ACTIVE_AT + NEAR_ROW / 8] = 8'(1 << (NEAR_ROW % 8));
        value[ITERATIONS_AT] = 8'd1;
        value[STATUS_AT] = 8'(ITERATION_LIMIT);

        send_frame(configuration, configuration.size());
        wait_until_idle("configuration of the ratio test");
        expect_pattern(value, care, "ratio test, row 9 ahead of row 4");
        send_frame(period, period.size());
        wait_for_expects("ratio test");
    endtask

    // RESET RUN
    int unsigned seed = 1;

    task automatic test_resets();
        realtime     trial_start;
        int          delay_ns;
        bit          trial_over;
        int          latency;

        load_base("mbist_config.vec");
        solve_base("first solve");

        section("rst_n alone during a solve");
        send_frame(base_long_period, base_long_period.size());
        wait_until_busy("solve to be reset");
        apply_resets(1'b1, 1'b0, 1'b1);
        quiet(2.0);
        check_error_pin(1'b1, "after rst_n during a solve");
        solve_base("solve after rst_n during a solve");

        section("rst_n alone during a result frame");
        send_frame(base_period, base_period.size());
        wait_result_bytes(20, "result to be cut by rst_n");
        #3.3;
        apply_resets(1'b1, 1'b0, 1'b1);
        quiet(2.0);
        check_error_pin(1'b1, "after rst_n during a result frame");
        solve_base("solve after rst_n during a result frame");

        section("rst_n alone during a period frame, with the frame running on through the reset");
        shift_ir(IR_BYPASS);
        fork
            send_frame(base_period, base_period.size());
            begin
                rx_wait(150);
                #1.6;
                apply_resets(1'b1, 1'b0, 1'b0);
            end
        join
        quiet(2.0);
        check_error_pin(1'b1, "after rst_n during a period frame");
        check_bypass("instruction kept through rst_n");

        section("trst_n alone during a configuration frame, a period frame, a solve and a result");
        fork
            send_frame(base_config, base_config.size());
            begin
                rx_wait(2000);
                apply_resets(1'b0, 1'b1, 1'b0);
            end
        join
        wait_until_idle("configuration under trst_n");
        expect_item(base_answer, "solve under trst_n");
        fork
            send_frame(base_period, base_period.size());
            begin
                rx_wait(100);
                apply_resets(1'b0, 1'b1, 1'b0);
            end
        join
        wait_until_busy("solve under trst_n");
        apply_resets(1'b0, 1'b1, 1'b0);
        wait_result_bytes(1, "result under trst_n");
        apply_resets(1'b0, 1'b1, 1'b0);
        wait_for_expects("solve under trst_n");
        check_error_pin(1'b0, "after trst_n during traffic");

        section("TAP access in the first tck cycle after trst_n");
        @(negedge tck);
        tms = 1'b0;
        apply_resets(1'b0, 1'b1, 1'b0);
        read_idcode("scan starting in the first tck cycle after trst_n");

        section("frame in the first rx_clk cycle allowed after rst_n");
        @(posedge rx_clk);
        #9.0;
        apply_resets(1'b1, 1'b0, 1'b1);
        @(posedge rx_clk);
        solve_base("configuration at the second rx_clk cycle after rst_n");

        section("both resets at random times");
        for (int trial = 0; trial < 4; trial++) begin
            delay_ns = $urandom_range(0, (CONFIG_LENGTH + PERIOD_LENGTH + 3000) * 10);
            trial_over = 1'b0;
            fork
                begin
                    send_frame(base_config, base_config.size());
                    if (!link_abort) begin
                        expect_item(base_answer, $sformatf("random reset trial %0d", trial));
                        send_frame(base_period, base_period.size());
                    end
                end
                begin
                    while (!trial_over) begin
                        shift_ir(IR_BYPASS);
                        check_bypass($sformatf("traffic of random reset trial %0d", trial));
                        if (tap_abort) begin
                            wait (!tap_abort);
                        end
                    end
                end
                begin
                    #(delay_ns * 1.0);
                    apply_resets(1'b1, 1'b1, 1'b1);
                    trial_over = 1'b1;
                end
            join
            quiet(2.0);
            check_error_pin(1'b1, $sformatf("after random reset trial %0d", trial));
            fork
                answer_invalid(1'b0, $sformatf("period frame after random reset trial %0d", trial));
                begin
                    shift_ir(IR_IDCODE);
                    read_idcode($sformatf("after random reset trial %0d", trial));
                end
            join
        end

        section("both resets swept over the rx_clk cycles around the end of a period frame");
        for (int offset = PERIOD_LENGTH - 8; offset < PERIOD_LENGTH + 8; offset++) begin
            shift_ir(IR_BYPASS);
            expect_outcome(CONFIGURATION_INVALID, 1'b0, $sformatf("period frame reset at byte %0d", offset));
            fork
                send_frame(base_period, base_period.size());
                begin
                    rx_wait(offset);
                    #4.1;
                    apply_resets(1'b1, 1'b1, 1'b1);
                end
            join
            idle_cycles(3);
            fork
                answer_invalid(1'b0, $sformatf("period frame after reset at byte %0d", offset));
                read_idcode($sformatf("after reset at byte %0d", offset));
            join
        end

        section("both resets swept over the first rx_clk cycles of a result frame");
        expect_outcome(CONFIGURATION_INVALID, 1'b0, "latency of a status 4 result");
        send_frame(base_period, base_period.size());
        trial_start = $realtime;
        wait_result_bytes(1, "latency of a status 4 result");
        latency = int'(($realtime - trial_start) / RX_PERIOD);
        wait_for_expects("latency of a status 4 result");
        for (int offset = latency - 4; offset < latency + 12; offset++) begin
            expect_outcome(CONFIGURATION_INVALID, 1'b0, $sformatf("result reset at cycle %0d", offset));
            send_frame(base_period, base_period.size());
            repeat (offset) @(posedge rx_clk);
            #5.9;
            apply_resets(1'b1, 1'b1, 1'b1);
            idle_cycles(3);
            fork
                answer_invalid(1'b0, $sformatf("period frame after result reset at cycle %0d", offset));
                read_idcode($sformatf("after result reset at cycle %0d", offset));
            join
        end
    endtask

    // SLOW CLK
    // Below its specified frequency the core falls behind the link. At 15 ns it still
    // takes period words as fast as they come, but pushes result bytes slower than the
    // link sends them, so the result is cut and the next one must go out whole. At 30 ns
    // a period frame loses words to the full receive FIFO and must be rejected.
    localparam real DRY_PERIOD = 15.0;
    localparam real OVERRUN_PERIOD = 30.0;

    task automatic test_slow_clock();
        realtime deadline;

        section("result cut at a clk period of 15 ns");
        clk_period = DRY_PERIOD;
        cut_allowed = 1'b1;
        send_frame(base_period, base_period.size());
        deadline = $realtime + 20.0 * 1000.0;
        while (cut_results == 0 && $realtime < deadline) begin
            @(posedge rx_clk);
        end
        clk_period = clk_nominal;
        cut_allowed = 1'b0;
        if (cut_results != 1) begin
            fail($sformatf("%0d cut result frames at a clk period of %0.1f ns, expected one", cut_results, DRY_PERIOD));
        end
        answer_invalid(1'b0, "period frame after a cut result");

        section("period frame overrun at a clk period of 30 ns");
        clk_period = OVERRUN_PERIOD;
        send_frame(base_period, base_period.size());
        quiet(2.0);
        clk_period = clk_nominal;
        answer_invalid(1'b1, "period frame after one that overran the receive FIFO");
    endtask

    // STATUS RUN
    longint busy_cycles_at_period = 0;

    always @(negedge rx_valid) begin
        busy_cycles_at_period = busy_cycles;
    end

    task automatic test_status();
        logic [12:0]  status;
        longint busy_high;
        byte unsigned broken[$];

        load_base("mbist_config.vec");
        quiet(1.0);
        check_error_pin(1'b1, "after rst_n");
        check_busy_pin(1'b0, "after rst_n");

        section("good configuration");
        fork
            send_frame(base_config, base_config.size());
            begin
                rx_wait(2000);
                check_error_pin(1'b1, "while a configuration frame is received");
            end
        join
        wait_until_idle("configuration");
        check_error_pin(1'b0, "after a good configuration");

        section("busy through a solve");
        expect_item(base_answer, "solve with status pins");
        send_frame(base_period, base_period.size());
        wait_for_expects("solve with status pins");
        busy_high = last_busy_cycles - busy_cycles_at_period;
        if (busy_high + 4 < last_solve_cycles) begin
            fail($sformatf("status_busy high for %0d clk cycles of a %0d cycle solve", busy_high, last_solve_cycles));
        end
        wait_until_idle("after the solve");
        check_error_pin(1'b0, "after a solve");

        section("configuration with a bad CRC");
        broken = base_config;
        broken[CONFIG_LENGTH - 1] ^= 8'h01;
        send_frame(broken, broken.size());
        quiet(2.0);
        check_error_pin(1'b1, "after a configuration frame with a bad CRC");
        answer_invalid(1'b1, "period frame after a bad configuration");

        section("cut configuration");
        configure("configuration before a cut one");
        check_error_pin(1'b0, "after a good configuration");
        send_frame(base_config, 2000);
        quiet(2.0);
        check_error_pin(1'b1, "after a cut configuration frame");
        answer_invalid(1'b1, "period frame after a cut configuration");

        section("MBIST, withdrawn while it runs");
        configure("configuration before MBIST");
        check_error_pin(1'b0, "before MBIST");
        mbist_request(1'b1);
        mbist_wait_running("status run");
        check_busy_pin(1'b1, "while MBIST runs");
        mbist_request(1'b0);
        quiet(2.0);
        mbist_status(status);
        if (status[1:0] != 2'b00) begin
            fail($sformatf("MBIST_STATUS %013b after the request was withdrawn", status));
        end
        check_busy_pin(1'b0, "after MBIST was withdrawn");
        check_error_pin(1'b1, "after MBIST");

        section("both resets during a result frame and a scan");
        shift_ir(IR_IDCODE);
        expect_outcome(CONFIGURATION_INVALID, 1'b0, "result to be reset");
        send_frame(base_period, base_period.size());
        wait_result_bytes(10, "result to be reset");
        fork
            read_idcode("scan to be reset");
            begin
                #(7.0 * TCK_PERIOD);
                apply_resets(1'b1, 1'b1, 1'b1);
            end
        join
        quiet(2.0);
        check_error_pin(1'b1, "after rst_n");
        check_busy_pin(1'b0, "after rst_n");
        read_idcode("after trst_n");
        test_slow_clock();
        solve_base("solve after the status checks");
    endtask

    // TEST SELECTION
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", vector_folder));
        void'($value$plusargs("seed=%d", seed));
        full_gaps = $test$plusargs("full_gaps");
        if ($value$plusargs("settle_us=%f", settle_us)) begin
            $display("settle time %0.0f us", settle_us);
        end
        void'($urandom(seed));

        start_reset();
        case (test_name)
            "workload":   run_case("workload.vec");
            "trajectory": run_case("trajectory.vec");
            "random":     run_case("random.vec");
            "extreme": begin
                run_case("extreme.vec");
                test_ratio_order();
            end
            "packets":    run_case("packets.vec");
            // Each file is played from reset, as the model wrote it.
            "dependent": begin
                run_case("dependent.vec");
                apply_resets(1'b1, 1'b1, 1'b0);
                idle_cycles(3);
                run_case("limit.vec");
                apply_resets(1'b1, 1'b1, 1'b0);
                idle_cycles(3);
                run_case("degenerate.vec");
            end
            "mbist":      test_mbist();
            "jtag":       test_jtag();
            "resets":     test_resets();
            "status":     test_status();
            default:      fail($sformatf("unknown test '%s'", test_name));
        endcase
        finish_run();
    end

endmodule
