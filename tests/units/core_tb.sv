`timescale 1ns/1ps

module core_tb;

    localparam real CLK_PERIOD  = 7.14;
    localparam real LINK_PERIOD = 10.0;
    localparam int  FIFO_DEPTH  = 16;
    localparam int  ITERATION_CYCLES_MAX = 1400;

    localparam int CONFIG_PAYLOAD = 5124;
    localparam int PERIOD_PAYLOAD = 320;
    localparam int RESULT_BYTES   = 80;   // type byte and payload, the link appends the CRC

    // packet positions, type byte at 0
    localparam int SEQUENCE_AT         = 79;
    localparam int ITERATION_CYCLES_AT = 77;
    localparam int STATUS_AT           = 74;

    // DUT

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        rx_valid;
    logic [33:0] rx_data;
    logic        rx_pop;
    logic        tx_ready;
    logic [8:0]  tx_data;
    logic        tx_push;
    logic        mbist_request = 1'b0;
    logic        mbist_done;
    logic        mbist_running;
    logic [10:0] mbist_fail;
    logic        status_busy;
    logic        status_error;

    nowra_core dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .rx_valid      (rx_valid),
        .rx_data       (rx_data),
        .rx_pop        (rx_pop),
        .tx_ready      (tx_ready),
        .tx_data       (tx_data),
        .tx_push       (tx_push),
        .mbist_request (mbist_request),
        .mbist_done    (mbist_done),
        .mbist_running (mbist_running),
        .mbist_fail    (mbist_fail),
        .status_busy   (status_busy),
        .status_error  (status_error)
    );

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    int failures = 0;

    function automatic void fail(string message);
        failures++;
        if (failures <= 40) begin
            $display("ERROR %0t: %s", $realtime, message);
        end
    endfunction

    // RECEIVE FIFO
    // Entries are pushed at the link's byte times, as the receive link would,
    // and a push into a full FIFO loses the entry and spoils the frame.

    logic [33:0] rx_fifo [$];
    bit          frame_spoiled = 1'b0;
    int          overflow_count = 0;

    assign rx_valid = rx_fifo.size() != 0;
    assign rx_data  = (rx_fifo.size() != 0) ? rx_fifo[0] : 34'd0;

    always @(posedge clk) begin
        if (rx_pop && rx_fifo.size() != 0) begin
            void'(rx_fifo.pop_front());
        end
    end

    function automatic void rx_push(logic [33:0] entry);
        if (rx_fifo.size() >= FIFO_DEPTH) begin
            overflow_count++;
            frame_spoiled = 1'b1;
            fail("receive FIFO overflow: the core fell behind the link");
        end else begin
            rx_fifo.push_back(entry);
        end
    endfunction

    function automatic logic [15:0] crc16(byte unsigned data[$], int count);
        logic [15:0] crc = 16'hFFFF;

        for (int i = 0; i < count; i++) begin
            crc = crc ^ {data[i], 8'h00};
            for (int b = 0; b < 8; b++) begin
                crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
            end
        end
        return crc;
    endfunction

    // Sends the first count bytes of a frame, one every link period, then one idle period.
    task automatic send_frame(byte unsigned value[$], int count);
        int payload_allowed;
        int payload_sent;
        bit known;
        bit accepted;
        logic [31:0] word;

        known = count > 0 && (value[0] == 8'h01 || value[0] == 8'h02);
        payload_allowed = !known ? 0 : (value[0] == 8'h01) ? CONFIG_PAYLOAD : PERIOD_PAYLOAD;
        payload_sent = 0;
        frame_spoiled = 1'b0;
        word = '0;
        for (int i = 0; i < count; i++) begin
            #(LINK_PERIOD);
            if (i == 0) begin
                rx_push({2'd0, 24'd0, value[0]});
            end else if (payload_sent < payload_allowed) begin
                word = {value[i], word[31:8]};
                payload_sent++;
                if (payload_sent % 4 == 0) begin
                    rx_push({2'd1, word});
                end
            end
        end
        #(LINK_PERIOD);
        accepted = known && count == value.size() && count == payload_allowed + 3
                   && crc16(value, count - 2) == {value[count - 2], value[count - 1]} && !frame_spoiled;
        rx_push({2'd2, 31'd0, accepted});
    endtask

    // TRANSMIT FIFO
    // Drained one byte a link period once a frame is open, as the transmit
    // link does; a frame that runs dry is an error.

    logic [8:0]   tx_fifo [$];
    byte unsigned packet [$];
    byte unsigned results [$][$];
    bit           frame_open = 1'b0;
    int           underrun_count = 0;

    assign tx_ready = tx_fifo.size() < FIFO_DEPTH;

    always @(posedge clk) begin
        if (tx_push) begin
            if (tx_fifo.size() >= FIFO_DEPTH) begin
                fail("push into a full transmit FIFO");
            end else begin
                tx_fifo.push_back(tx_data);
            end
        end
    end

    initial begin
        forever begin
            logic [8:0] entry;
            bit         has_last;

            #(LINK_PERIOD);
            if (!frame_open) begin
                has_last = 1'b0;
                foreach (tx_fifo[i]) begin
                    has_last |= tx_fifo[i][8];
                end
                frame_open = tx_fifo.size() >= 8 || has_last;
            end
            if (frame_open) begin
                if (tx_fifo.size() == 0) begin
                    underrun_count++;
                    fail("transmit frame ran dry");
                    frame_open = 1'b0;
                    packet.delete();
                end else begin
                    entry = tx_fifo.pop_front();
                    packet.push_back(entry[7:0]);
                    if (entry[8]) begin
                        results.push_back(packet);
                        packet.delete();
                        frame_open = 1'b0;
                    end
                end
            end
        end
    end

    // VECTOR FILES

    typedef struct {
        string        kind;
        int           count;
        byte unsigned value[$];
        bit           care[$];
        int           line;
    } item_t;

    function automatic bit parse_hex(string text, ref byte unsigned value[$], ref bit care[$]);
        value.delete();
        care.delete();
        if (text.len() % 2 != 0) begin
            return 1'b0;
        end
        for (int i = 0; i < text.len(); i += 2) begin
            string pair;
            int    number;

            pair = text.substr(i, i + 1);
            if (pair == "..") begin
                value.push_back(8'h00);
                care.push_back(1'b0);
            end else begin
                if ($sscanf(pair, "%h", number) != 1) begin
                    return 1'b0;
                end
                value.push_back(number[7:0]);
                care.push_back(1'b1);
            end
        end
        return 1'b1;
    endfunction

    task automatic read_vectors(string path, ref item_t items[$]);
        int    file;
        string line;
        int    number = 0;

        items.delete();
        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end
        while ($fgets(line, file) > 0) begin
            string words[$];
            string word;
            item_t item;

            number++;
            word = "";
            foreach (line[i]) begin
                if (line[i] == " " || line[i] == "\n" || line[i] == "\r" || line[i] == "\t") begin
                    if (word.len() != 0) begin
                        words.push_back(word);
                    end
                    word = "";
                end else begin
                    word = {word, line[i]};
                end
            end
            if (word.len() != 0) begin
                words.push_back(word);
            end
            if (words.size() == 0) begin
                continue;
            end
            item.line = number;
            item.count = 0;
            if (words[0] == "#") begin
                if (words.size() == 2 && words[1] == "mbist") begin
                    item.kind = "mbist";
                    items.push_back(item);
                end
                continue;
            end
            if (words[0].getc(0) == "#") begin
                continue;
            end
            item.kind = words[0];
            case (words[0])
                "send": begin
                    if (words.size() != 2 || !parse_hex(words[1], item.value, item.care)) begin
                        fail($sformatf("%s line %0d unreadable", path, number));
                        continue;
                    end
                    item.count = item.value.size();
                end
                "cut": begin
                    if (words.size() != 3 || $sscanf(words[1], "%d", item.count) != 1
                        || !parse_hex(words[2], item.value, item.care)) begin
                        fail($sformatf("%s line %0d unreadable", path, number));
                        continue;
                    end
                end
                "gap": begin
                    if (words.size() != 2 || $sscanf(words[1], "%d", item.count) != 1) begin
                        fail($sformatf("%s line %0d unreadable", path, number));
                        continue;
                    end
                end
                "expect": begin
                    if (words.size() != 2 || !parse_hex(words[1], item.value, item.care)) begin
                        fail($sformatf("%s line %0d unreadable", path, number));
                        continue;
                    end
                end
                default: begin
                    fail($sformatf("%s line %0d: unknown item %s", path, number, words[0]));
                    continue;
                end
            endcase
            items.push_back(item);
        end
        $fclose(file);
    endtask

    // RESULT CHECK

    string case_folder = "tests/cases";
    int expected_sequence;
    int matched;
    int missed;
    int longest_iteration;
    int longest_iteration_all = 0;

    function automatic string hex_of(byte unsigned data[$]);
        string text = "";

        foreach (data[i]) begin
            text = {text, $sformatf("%02x", data[i])};
        end
        return text;
    endfunction

    function automatic void compare_result(string name, byte unsigned got[$], item_t want);
        bit ok = 1'b1;
        int first_bad = -1;
        int iteration_cycles;

        if (got.size() != RESULT_BYTES) begin
            fail($sformatf("%s line %0d: result of %0d bytes", name, want.line, got.size()));
            missed++;
            return;
        end
        // the expectation may carry the CRC; the core's packet stops before it
        for (int i = 0; i < RESULT_BYTES; i++) begin
            if (i == SEQUENCE_AT) begin
                continue;
            end
            if (i < want.value.size() && want.care[i] && want.value[i] != got[i]) begin
                ok = 1'b0;
                if (first_bad < 0) begin
                    first_bad = i;
                end
            end
        end
        if (got[SEQUENCE_AT] != expected_sequence[7:0]) begin
            ok = 1'b0;
            fail($sformatf("%s line %0d: sequence %0d, expected %0d", name, want.line, got[SEQUENCE_AT],
                           expected_sequence[7:0]));
        end
        expected_sequence = (expected_sequence + 1) % 256;
        iteration_cycles = {got[ITERATION_CYCLES_AT + 1], got[ITERATION_CYCLES_AT]};
        if ((got[STATUS_AT] & 8'h07) <= 8'd3 && iteration_cycles > longest_iteration) begin
            longest_iteration = iteration_cycles;
        end
        if (ok) begin
            matched++;
        end else begin
            missed++;
            if (first_bad >= 0) begin
                fail($sformatf("%s line %0d: byte %0d is %02x, expected %02x\n  got  %s\n  want %s", name, want.line,
                               first_bad, got[first_bad], want.value[first_bad], hex_of(got), hex_of(want.value)));
            end
        end
    endfunction

    // RUN ONE FILE

    task automatic reset_core();
        rst_n = 1'b0;
        mbist_request = 1'b0;
        rx_fifo.delete();
        tx_fifo.delete();
        packet.delete();
        results.delete();
        frame_open = 1'b0;
        repeat (30) @(posedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
    endtask

    task automatic wait_mbist_end(string name);
        int waited = 0;

        while (!mbist_done && waited < 400000) begin
            @(posedge clk);
            waited++;
        end
        if (!mbist_done) begin
            fail($sformatf("%s: MBIST did not finish", name));
        end else if (mbist_fail != '0) begin
            fail($sformatf("%s: MBIST fail flags %03x", name, mbist_fail));
        end
        mbist_request = 1'b0;
        repeat (20) @(posedge clk);
    endtask

    task automatic run_file(string name);
        item_t  items[$];
        item_t  expects[$];
        bit     mbist_pending = 1'b0;
        int     waited;
        int     received;

        read_vectors({case_folder, "/", name, ".vec"}, items);
        reset_core();
        expected_sequence = 0;
        matched = 0;
        missed = 0;
        longest_iteration = 0;
        received = 0;

        foreach (items[i]) begin
            case (items[i].kind)
                "send", "cut": begin
                    if (mbist_pending) begin
                        wait_mbist_end(name);
                        mbist_pending = 1'b0;
                    end
                    send_frame(items[i].value, items[i].count);
                end
                "gap": begin
                    #(LINK_PERIOD * items[i].count);
                end
                "mbist": begin
                    mbist_request = 1'b1;
                    mbist_pending = 1'b1;
                end
                default: begin
                    expects.push_back(items[i]);
                end
            endcase
            while (results.size() != 0 && expects.size() != 0) begin
                compare_result(name, results.pop_front(), expects.pop_front());
                received++;
            end
        end
        if (mbist_pending) begin
            wait_mbist_end(name);
        end

        // remaining results, at most 40 ms of core time each
        waited = 0;
        while (expects.size() != 0 && waited < 20000000) begin
            if (results.size() != 0) begin
                compare_result(name, results.pop_front(), expects.pop_front());
                received++;
                waited = 0;
            end else begin
                @(posedge clk);
                waited++;
            end
        end
        if (expects.size() != 0) begin
            fail($sformatf("%s: %0d results missing, the first expected at line %0d", name, expects.size(),
                           expects[0].line));
            missed += expects.size();
        end
        repeat (2000) @(posedge clk);
        if (results.size() != 0) begin
            fail($sformatf("%s: %0d results beyond the expected ones", name, results.size()));
        end
        $display("CASE %s: %0d of %0d results match, longest iteration %0d cycles", name, matched,
                 matched + missed, longest_iteration);
        if (longest_iteration > longest_iteration_all) begin
            longest_iteration_all = longest_iteration;
        end
    endtask

    // PHASE TRACE
    // +trace prints every iteration's phases with their start cycles.

    longint cycle = 0;
    always @(posedge clk) cycle++;

    initial begin
        if ($test$plusargs("trace")) begin
            automatic int last_phase = -1;

            forever begin
                @(posedge clk);
                if (int'(dut.u_sequencer.phase) != last_phase) begin
                    $display("TRACE %0d phase %s q %0d", cycle, dut.u_sequencer.phase.name(), dut.u_sequencer.q);
                    last_phase = int'(dut.u_sequencer.phase);
                end
            end
        end
    end

    // ITERATION BREAKDOWN
    // Cycles of every phase of an iteration, from one entry into
    // PHASE_ITERATION, PHASE_EXCHANGE_OPEN or PHASE_READD to the next or to
    // the result, which is how the sequencer counts iteration_cycles.
    // +breakdown prints each iteration, and the longest add, drop, dependent
    // add, exchange and re-add are figures.

    int longest_add = 0;
    int longest_drop = 0;
    int longest_dependent = 0;
    int longest_exchange = 0;
    int longest_readd = 0;

    initial begin
        automatic int    last_phase = -1;
        automatic string last_name = "";
        automatic longint phase_start = 0;
        automatic longint iteration_start = 0;
        automatic bit    open_iteration = 1'b0;
        automatic int    iteration_q = 0;
        automatic string phases = "";
        automatic string kind = "";

        forever begin
            @(posedge clk);
            if (int'(dut.u_sequencer.phase) != last_phase) begin
                if (open_iteration && last_phase >= 0) begin
                    phases = {phases, $sformatf(" %s:%0d", last_name.substr(6, last_name.len() - 1), cycle - phase_start)};
                    if (last_phase == int'(dut.u_sequencer.PHASE_EXCHANGE)) begin
                        kind = "exchange";
                    end else if (last_phase == int'(dut.u_sequencer.PHASE_DROP) && kind != "exchange") begin
                        kind = "drop";
                    end else if (last_phase == int'(dut.u_sequencer.PHASE_ADD_FINISH) && kind == "") begin
                        kind = "add";
                    end
                end
                if (open_iteration && dut.u_sequencer.phase == dut.u_sequencer.PHASE_EXCHANGE_OPEN) begin
                    kind = "dependent";
                end
                if (open_iteration && (dut.u_sequencer.phase == dut.u_sequencer.PHASE_ITERATION
                                       || dut.u_sequencer.phase == dut.u_sequencer.PHASE_EXCHANGE_OPEN
                                       || dut.u_sequencer.phase == dut.u_sequencer.PHASE_READD
                                       || dut.u_sequencer.phase == dut.u_sequencer.PHASE_RESULT
                                       || dut.u_sequencer.phase == dut.u_sequencer.PHASE_IDLE)) begin
                    automatic int total = int'(cycle - iteration_start);

                    if (kind == "add" && total > longest_add) begin
                        longest_add = total;
                    end
                    if (kind == "drop" && total > longest_drop) begin
                        longest_drop = total;
                    end
                    if (kind == "dependent" && total > longest_dependent) begin
                        longest_dependent = total;
                    end
                    if (kind == "exchange" && total > longest_exchange) begin
                        longest_exchange = total;
                    end
                    if (kind == "re-add" && total > longest_readd) begin
                        longest_readd = total;
                    end
                    if ($test$plusargs("breakdown")) begin
                        $display("BREAKDOWN %s q %0d cycles %0d:%s", (kind == "") ? "end" : kind, iteration_q, total, phases);
                    end
                    open_iteration = 1'b0;
                end
                if (dut.u_sequencer.phase == dut.u_sequencer.PHASE_ITERATION
                    || dut.u_sequencer.phase == dut.u_sequencer.PHASE_EXCHANGE_OPEN
                    || dut.u_sequencer.phase == dut.u_sequencer.PHASE_READD) begin
                    open_iteration = 1'b1;
                    iteration_start = cycle;
                    iteration_q = int'(dut.u_sequencer.q);
                    phases = "";
                    case (dut.u_sequencer.phase)
                        dut.u_sequencer.PHASE_EXCHANGE_OPEN: kind = "exchange";
                        dut.u_sequencer.PHASE_READD: kind = "re-add";
                        default: kind = "";
                    endcase
                end
                phase_start = cycle;
                last_phase = int'(dut.u_sequencer.phase);
                last_name = dut.u_sequencer.phase.name();
            end
        end
    end

    // RATIO TEST INPUT
    // A candidate that reaches the ratio test after last of its set, and
    // before the result, would be left out of the comparison.

    initial begin
        automatic bit closed = 1'b0;

        forever begin
            @(posedge clk);
            if (dut.ratio_in_valid && closed && !dut.ratio_in_clear) begin
                fail($sformatf("ratio test candidate with key %0d after last", dut.ratio_in_key));
            end
            if (dut.ratio_in_clear || dut.ratio_done) begin
                closed = 1'b0;
            end
            if (dut.ratio_in_last) begin
                closed = 1'b1;
            end
        end
    end

    // +angle prints every angle unit request and its completion.
    initial begin
        if ($test$plusargs("angle")) begin
            forever begin
                @(posedge clk);
                if (dut.angle_start) begin
                    $display("ANGLE %0d start op %0d", cycle, dut.angle_op);
                end
                if (dut.angle_done) begin
                    $display("ANGLE %0d done", cycle);
                end
            end
        end
    end

    // MAIN

    initial begin
        string names[$];
        string single;

        void'($value$plusargs("cases=%s", case_folder));
        if ($value$plusargs("case=%s", single)) begin
            names.push_back(single);
        end else begin
            names = '{"workload", "trajectory", "random", "extreme", "dependent", "limit", "packets", "mbist_config"};
        end
        foreach (names[i]) begin
            run_file(names[i]);
        end
        $display("FIGURE core_longest_iteration_cycles %0d", longest_iteration_all);
        $display("FIGURE core_longest_add_cycles %0d", longest_add);
        $display("FIGURE core_longest_drop_cycles %0d", longest_drop);
        $display("FIGURE core_longest_dependent_cycles %0d", longest_dependent);
        $display("FIGURE core_longest_exchange_cycles %0d", longest_exchange);
        $display("FIGURE core_longest_readd_cycles %0d", longest_readd);
        if (longest_iteration_all > ITERATION_CYCLES_MAX) begin
            $display("longest iteration %0d cycles is above the %0d-cycle budget", longest_iteration_all,
                     ITERATION_CYCLES_MAX);
            failures++;
        end
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", failures);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
