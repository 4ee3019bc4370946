`timescale 1ns/1ps

module mbist_tb;

    int errors = 0;

    task automatic fail_check(input string message);
        errors++;
        $display("%0t ERROR %s", $time, message);
    endtask

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic test_mode = 1'b0;

    initial begin
        forever #3.57 clk = ~clk;
    end

    // ENGINE
    logic        request = 1'b0;
    logic        park;
    logic        parked;
    logic        bist_en;
    logic [15:0] bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic [63:0] bist_din;
    logic [3:0]  bist_port;
    logic [63:0] bist_rdata;
    logic        done;
    logic        running;
    logic [10:0] fail;

    mbist u_mbist (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .request    (request),
        .park       (park),
        .parked     (parked),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .bist_port  (bist_port),
        .bist_rdata (bist_rdata),
        .done       (done),
        .running    (running),
        .fail       (fail)
    );

    // SOLVER TRAFFIC
    // Random functional accesses on every port until the solver parks, which
    // it does a random number of cycles after park rises. Accesses resume in
    // the very cycle that park falls, the earliest the engine allows.
    logic        parked_state = 1'b0;
    int          park_delay = 0;
    logic [15:0] traffic;
    logic [15:0] functional_men;
    logic [7:0]  functional_addr [16];
    logic [31:0] functional_din [16];
    logic [15:0] functional_wen;
    bit          functional_writes = 1'b1;

    assign parked = parked_state;
    assign functional_men = traffic & ~{16{parked_state & park}};

    always @(posedge clk) begin
        traffic <= 16'($urandom);
        functional_wen <= 16'($urandom) & {16{functional_writes}};
        for (int p = 0; p < 16; p++) begin
            functional_addr[p] <= 8'($urandom);
            functional_din[p] <= $urandom;
        end
        if (!park) begin
            parked_state <= 1'b0;
            park_delay <= $urandom_range(0, 4);
        end else if (park_delay != 0) begin
            park_delay <= park_delay - 1;
        end else begin
            parked_state <= 1'b1;
        end
    end

    // MACROS
    logic [31:0] a_dout [11];
    logic [31:0] b_dout [16];
    logic [63:0] bounds_dout;

    for (genvar m = 0; m < 5; m++) begin : single_port
        sram_sp256x32 u_sram (
            .clk       (clk),
            .rst_n     (rst_n),
            .test_mode (test_mode),
            .bist_en   (bist_en),
            .men       (functional_men[m]),
            .wen       (functional_wen[m]),
            .ren       (~functional_wen[m]),
            .addr      (functional_addr[m]),
            .din       (functional_din[m]),
            .dout      (a_dout[m]),
            .bist_men  (bist_men[m]),
            .bist_wen  (bist_wen),
            .bist_ren  (bist_ren),
            .bist_addr (bist_addr),
            .bist_din  (bist_din[31:0])
        );
    end

    // Macros 5 to 8 and 10, with their B ports on BIST ports 11 to 15.
    localparam int TWO_PORT_MACRO [5] = '{5, 6, 7, 8, 10};

    for (genvar n = 0; n < 5; n++) begin : two_port
        localparam int M = TWO_PORT_MACRO[n];

        sram_tp256x32 u_sram (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_mode   (test_mode),
            .bist_en     (bist_en),
            .a_men       (functional_men[M]),
            .a_wen       (functional_wen[M]),
            .a_ren       (~functional_wen[M]),
            .a_addr      (functional_addr[M]),
            .a_din       (functional_din[M]),
            .a_dout      (a_dout[M]),
            .b_men       (functional_men[11 + n]),
            .b_wen       (1'b0),
            .b_ren       (1'b1),
            .b_addr      (functional_addr[11 + n]),
            .b_din       (functional_din[11 + n]),
            .b_dout      (b_dout[11 + n]),
            .a_bist_men  (bist_men[M]),
            .a_bist_wen  (bist_wen),
            .a_bist_ren  (bist_ren),
            .a_bist_addr (bist_addr),
            .a_bist_din  (bist_din[31:0]),
            .b_bist_men  (bist_men[11 + n]),
            .b_bist_wen  (bist_wen),
            .b_bist_ren  (bist_ren),
            .b_bist_addr (bist_addr),
            .b_bist_din  (bist_din[31:0])
        );
    end

    sram_sp64x64 u_bounds (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .bist_en   (bist_en),
        .men       (functional_men[9]),
        .wen       (functional_wen[9]),
        .ren       (~functional_wen[9]),
        .addr      (functional_addr[9][5:0]),
        .din       ({functional_din[9], functional_din[9]}),
        .dout      (bounds_dout),
        .bist_men  (bist_men[9]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[5:0]),
        .bist_din  (bist_din)
    );

    assign a_dout[9] = bounds_dout[31:0];

    // READ RETURN
    // Read data is registered once next to the core's macros, so it reaches
    // the engine two cycles after the access. A planted read-path fault flips
    // one bit of one port at one address, on every read or on the reads of
    // the last March element alone.
    int          read_fault_port = -1;
    int          read_fault_address = 0;
    logic [31:0] read_fault_mask = '0;
    bit          read_fault_last_element = 1'b0;
    bit          last_element_read = 1'b0;   // the latest access read up(r0)
    logic [7:0]  port_address [16];
    logic [63:0] selected;

    always @(posedge clk) begin
        for (int p = 0; p < 16; p++) begin
            if (bist_men[p]) begin
                port_address[p] <= bist_addr;
            end
        end
    end

    always_comb begin
        if (bist_port == 4'd9) begin
            selected = bounds_dout;
        end else if (bist_port < 4'd11) begin
            selected = {32'd0, a_dout[bist_port]};
        end else begin
            selected = {32'd0, b_dout[bist_port]};
        end
        if (int'(bist_port) == read_fault_port && int'(port_address[bist_port]) == read_fault_address &&
                (!read_fault_last_element || last_element_read)) begin
            selected[31:0] = selected[31:0] ^ read_fault_mask;
        end
    end

    always @(posedge clk) begin
        bist_rdata <= selected;
    end

    // CELL FAULTS
    // A stuck cell is held at its value after every clock edge.
    int   cell_fault_macro = -1;
    int   cell_fault_address = 0;
    int   cell_fault_bit = 0;
    logic cell_fault_value = 1'b0;

    always @(negedge clk) begin
        case (cell_fault_macro)
            2: single_port[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[cell_fault_address][cell_fault_bit] = cell_fault_value;
            8: two_port[3].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[cell_fault_address][cell_fault_bit] = cell_fault_value;
            9: u_bounds.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[cell_fault_address][cell_fault_bit] = cell_fault_value;
            default: ;
        endcase
    end

    // PROTOCOL CHECKS
    // The datasheet rule is asserted inside the wrappers as well; the bench
    // checks it again from the pins, with the exact order of the sequence.
    logic any_access;
    logic access_last = 1'b0;
    logic bist_en_last = 1'b0;
    logic changed_last = 1'b0;
    logic park_last = 1'b0;
    int   cycle = 0;
    int   parked_cycle = -1;
    int   rise_cycle = -1;
    int   first_access_cycle = -1;
    int   last_access_cycle = -1;
    int   fall_cycle = -1;
    int   park_fall_cycle = -1;

    assign any_access = (|functional_men) | (|bist_men);

    always @(posedge clk) begin
        if (rst_n && !test_mode) begin
            cycle++;
            if (bist_en != bist_en_last && (any_access || access_last)) begin
                fail_check("access in the cycle before or of a BIST_EN change");
            end
            if (changed_last && any_access) begin
                fail_check("access in the cycle after a BIST_EN change");
            end
            if ((bist_en || bist_en_last) && !park) begin
                fail_check("park low while BIST_EN is high or has just fallen");
            end
            if ((|bist_men) && !bist_en) begin
                fail_check("BIST access without BIST_EN");
            end
            if ((|bist_men) && (|functional_men)) begin
                fail_check("functional access during MBIST");
            end
            if (parked && parked_cycle < 0) begin
                parked_cycle = cycle;
            end
            if (bist_en && !bist_en_last) begin
                rise_cycle = cycle;
            end
            if ((|bist_men) && first_access_cycle < 0) begin
                first_access_cycle = cycle;
            end
            if (|bist_men) begin
                last_access_cycle = cycle;
            end
            if (!bist_en && bist_en_last) begin
                fall_cycle = cycle;
            end
            if (!park && park_last) begin
                park_fall_cycle = cycle;
            end
            changed_last <= bist_en != bist_en_last;
            access_last <= any_access;
            bist_en_last <= bist_en;
            park_last <= park;
        end else begin
            changed_last <= 1'b0;
            access_last <= 1'b0;
            bist_en_last <= bist_en;
            park_last <= park;
        end
    end

    // MARCH REFERENCE
    // Every BIST access is compared with the next operation of March C- on
    // the expected port, and the run must visit the ports in order.
    int current_port = -1;
    int operation = 0;
    int ports_finished = 0;

    function automatic int port_words(input int port);
        return (port == 9) ? 64 : 256;
    endfunction

    task automatic march_operation(input int words, input int k, output bit write, output int address, output bit value);
        int j;
        if (k < words) begin
            write = 1'b1;
            address = k;
            value = 1'b0;
        end else if (k < 9 * words) begin
            int element;
            element = (k - words) / (2 * words) + 1;
            j = (k - words) % (2 * words);
            write = j % 2;
            address = (element >= 3) ? words - 1 - j / 2 : j / 2;
            value = (element % 2 == 1) ? write : !write;
        end else begin
            write = 1'b0;
            address = k - 9 * words;
            value = 1'b0;
        end
    endtask

    always @(posedge clk) begin
        if (rst_n && (|bist_men)) begin
            int port;
            bit write;
            int address;
            bit value;
            port = -1;
            for (int p = 0; p < 16; p++) begin
                if (bist_men[p]) begin
                    port = (port < 0) ? p : 99;
                end
            end
            if (port != current_port) begin
                if (current_port >= 0 && operation != 10 * port_words(current_port)) begin
                    fail_check($sformatf("port %0d left after %0d operations", current_port, operation));
                end
                if (current_port >= 0) begin
                    ports_finished++;
                end
                if (port != current_port + 1) begin
                    fail_check($sformatf("port %0d follows port %0d", port, current_port));
                end
                current_port = port;
                operation = 0;
            end
            if (port >= 0 && port < 16 && bist_port != 4'(port)) begin
                fail_check($sformatf("bist_port %0d during an access of port %0d", bist_port, port));
            end
            march_operation(port_words(port), operation, write, address, value);
            if (bist_wen !== write || bist_ren !== !write || int'(bist_addr) != address) begin
                fail_check($sformatf("port %0d operation %0d: wen %b ren %b address %0d, expected wen %b address %0d",
                    port, operation, bist_wen, bist_ren, bist_addr, write, address));
            end
            if (write && bist_din !== {64{value}}) begin
                fail_check($sformatf("port %0d operation %0d writes %h", port, operation, bist_din));
            end
            last_element_read <= !write && operation >= 9 * port_words(port);
            operation++;
        end
    end

    // STATUS ORDER
    // done and every fail flag cross to tck on chains of their own, so the
    // flags must be final FLAG_MARGIN cycles before done rises and must hold
    // while done is 1.
    localparam int FLAG_MARGIN = 2;

    logic [10:0] fail_before = '0;
    logic        done_before = 1'b0;
    int          status_cycle = 0;
    int          fail_change_cycle = 0;

    always @(negedge clk) begin
        status_cycle++;
        if (fail != fail_before) begin
            if (done && done_before) begin
                fail_check($sformatf("fail went from %03h to %03h while done was 1", fail_before, fail));
            end
            fail_change_cycle = status_cycle;
        end
        if (done && !done_before && status_cycle - fail_change_cycle < FLAG_MARGIN) begin
            fail_check($sformatf("done rose %0d cycles after the last change of fail, at least %0d expected",
                status_cycle - fail_change_cycle, FLAG_MARGIN));
        end
        fail_before = fail;
        done_before = done;
    end

    // RUNS
    task automatic reset_marks();
        parked_cycle = -1;
        rise_cycle = -1;
        first_access_cycle = -1;
        last_access_cycle = -1;
        fall_cycle = -1;
        park_fall_cycle = -1;
        current_port = -1;
        operation = 0;
        ports_finished = 0;
    endtask

    task automatic complete_run(input logic [10:0] expected_fail, input string name);
        int timeout;
        reset_marks();
        @(negedge clk);
        request = 1'b1;
        repeat (3) @(negedge clk);
        if (!running || done) begin
            fail_check($sformatf("%s: running %b done %b after the request", name, running, done));
        end
        timeout = 0;
        while (running && timeout < 60000) begin
            @(negedge clk);
            timeout++;
        end
        if (running) begin
            fail_check($sformatf("%s: still running after %0d cycles", name, timeout));
        end
        $display("%s: %0d cycles, done %b, fail %03h", name, timeout, done, fail);
        if (done !== 1'b1 || fail !== expected_fail) begin
            fail_check($sformatf("%s: done %b fail %03h, expected done 1 fail %03h", name, done, fail, expected_fail));
        end
        if (ports_finished != 15 || operation != 10 * 256) begin
            fail_check($sformatf("%s: %0d ports finished, last port %0d operations", name, ports_finished, operation));
        end
        repeat (20) @(negedge clk);
        if (rise_cycle != parked_cycle + 2 || first_access_cycle != rise_cycle + 2) begin
            fail_check($sformatf("%s: parked %0d, BIST_EN rise %0d, first access %0d", name, parked_cycle, rise_cycle, first_access_cycle));
        end
        if (fall_cycle != last_access_cycle + 2 || park_fall_cycle != fall_cycle + 2) begin
            fail_check($sformatf("%s: last access %0d, BIST_EN fall %0d, park fall %0d", name, last_access_cycle, fall_cycle, park_fall_cycle));
        end
        if (done !== 1'b1 || fail !== expected_fail) begin
            fail_check($sformatf("%s: status did not hold after the run", name));
        end
        request = 1'b0;
        repeat (5) @(negedge clk);
        if (done !== 1'b1 || fail !== expected_fail) begin
            fail_check($sformatf("%s: status did not hold after the request fell", name));
        end
        ports_finished = 0;
    endtask

    task automatic check_memories_clear();
        for (int a = 0; a < 256; a++) begin
            if (single_port[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== 32'd0 ||
                two_port[4].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'd0) begin
                fail_check($sformatf("word %0d not cleared by the last March element", a));
            end
        end
        for (int a = 0; a < 64; a++) begin
            if (u_bounds.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== 64'd0) begin
                fail_check($sformatf("bounds row %0d not cleared", a));
            end
        end
    endtask

    initial begin
        int timeout;

        #100;
        rst_n = 1'b1;
        repeat (10) @(negedge clk);

        // clean run, with read-only solver traffic so that the cleared arrays can be checked
        functional_writes = 1'b0;
        complete_run(11'h000, "clean");
        check_memories_clear();
        functional_writes = 1'b1;

        // stuck cells and read-path faults, each flagged on its own macro
        cell_fault_macro = 8;
        cell_fault_address = 77;
        cell_fault_bit = 13;
        cell_fault_value = 1'b0;
        read_fault_port = 15;
        read_fault_address = 200;
        read_fault_mask = 32'h0000_0008;
        complete_run(11'h500, "u_rodd cell, u_vec port B");
        cell_fault_macro = 9;
        cell_fault_address = 40;
        cell_fault_bit = 50;
        cell_fault_value = 1'b1;
        read_fault_port = 5;
        read_fault_address = 0;
        read_fault_mask = 32'h8000_0000;
        complete_run(11'h220, "u_bounds upper half, u_qeven port A");
        cell_fault_macro = 2;
        cell_fault_address = 255;
        cell_fault_bit = 0;
        cell_fault_value = 1'b1;
        read_fault_port = 12;
        read_fault_address = 128;
        read_fault_mask = 32'h0001_0000;
        complete_run(11'h044, "u_amat2 cell, u_qodd port B");
        cell_fault_macro = -1;

        // a fault that only the final compare of the run sees
        read_fault_port = 15;
        read_fault_address = 255;
        read_fault_mask = 32'h0000_0001;
        read_fault_last_element = 1'b1;
        complete_run(11'h400, "u_vec port B, last up(r0) read");
        read_fault_last_element = 1'b0;
        read_fault_port = -1;

        // withdrawal in mid-run
        reset_marks();
        @(negedge clk);
        request = 1'b1;
        repeat (9000) @(negedge clk);
        request = 1'b0;
        timeout = 0;
        while (running && timeout < 20) begin
            @(negedge clk);
            timeout++;
        end
        repeat (2) @(negedge clk);
        if (running || done || park || bist_en) begin
            fail_check($sformatf("withdrawal: running %b done %b park %b BIST_EN %b", running, done, park, bist_en));
        end
        if (fall_cycle != last_access_cycle + 2 || park_fall_cycle != fall_cycle + 2) begin
            fail_check($sformatf("withdrawal: last access %0d, BIST_EN fall %0d, park fall %0d", last_access_cycle, fall_cycle, park_fall_cycle));
        end
        $display("withdrawn after %0d ports, stopped within %0d cycles", ports_finished, timeout);
        ports_finished = 0;

        // withdrawal while waiting for the solver to park
        @(negedge clk);
        request = 1'b1;
        @(negedge clk);
        request = 1'b0;
        repeat (12) @(negedge clk);
        if (running || done || park || bist_en) begin
            fail_check("withdrawal before parking left the engine busy");
        end

        // a new request after the withdrawal completes
        complete_run(11'h000, "after withdrawal");

        // nothing moves while test_mode is 1, and the request starts once it falls
        test_mode = 1'b1;
        @(negedge clk);
        request = 1'b1;
        repeat (30) @(negedge clk);
        if (running || park || bist_en || bist_men != '0) begin
            fail_check("engine active in test_mode");
        end
        request = 1'b0;
        @(negedge clk);
        test_mode = 1'b0;
        repeat (4) @(negedge clk);
        complete_run(11'h000, "after test_mode");

        // rst_n in mid-run clears the engine, and a held request starts again
        reset_marks();
        @(negedge clk);
        request = 1'b1;
        repeat (5000) @(negedge clk);
        rst_n = 1'b0;
        #1;
        if (running || done || park || bist_en || bist_men != '0) begin
            fail_check("rst_n did not clear the engine");
        end
        repeat (5) @(negedge clk);
        reset_marks();
        rst_n = 1'b1;
        repeat (5) @(negedge clk);
        if (!running) begin
            fail_check("held request did not start after rst_n");
        end
        request = 1'b0;
        repeat (10) @(negedge clk);
        ports_finished = 0;

        repeat (10) @(negedge clk);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #3ms;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
