// March C- memory self-test over every port of every macro.
module mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        request,
    output logic        park,
    input  logic        parked,

    output logic        bist_en,
    output logic [15:0] bist_men,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [7:0]  bist_addr,
    output logic [63:0] bist_din,
    output logic [10:0] bist_value,     // write value, one copy a macro
    output logic [3:0]  bist_port,
    input  logic [63:0] bist_rdata,

    output logic        done,
    output logic        running,
    output logic [10:0] fail
);

    localparam logic [3:0] LAST_PORT = 4'd15;
    localparam logic [3:0] WIDE_PORT = 4'd9;   // u_bounds, 64x64

    typedef enum logic [2:0] {
        IDLE,
        PARK,
        ENTER,
        RUN,
        GAP,
        LEAVE,
        SETTLE
    } state_t;

    state_t     state;
    logic [1:0] step;
    logic [2:0] element;       // March C- element 0 to 5
    logic       second;        // second operation at this address
    logic [3:0] port;
    logic       write_value;
    logic [10:0] write_copy;   // follows write_value while its macro is tested
    logic       served;        // the present request level has started a run
    logic       complete;
    logic [7:0] address;
    logic       parked_seen;   // parked in the cycle before

    assign bist_addr = address;
    assign bist_din = {64{write_value}};
    assign bist_value = write_copy;
    assign bist_port = port;

    // MARCH SEQUENCE
    // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
    // Odd elements read 0 and write 1, even ones read 1 and write 0.
    logic [7:0] last_address;
    logic       descending;
    logic       single;
    logic       address_done;
    logic       element_done;
    logic       port_done;
    logic [2:0] next_element;
    logic       next_second;
    logic [7:0] next_address;
    logic       next_write;

    assign last_address = (port == WIDE_PORT) ? 8'd63 : 8'd255;
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign single = (element == 3'd0) | (element == 3'd5);
    assign address_done = single | second;
    assign element_done = address_done & (address == (descending ? 8'd0 : last_address));
    assign port_done = element_done & (element == 3'd5);

    always_comb begin
        next_element = element;
        next_second = ~address_done;
        next_address = address;
        if (element_done) begin
            next_element = element + 3'd1;
            next_address = (element == 3'd2 || element == 3'd3) ? last_address : 8'd0;
        end else if (address_done) begin
            next_address = descending ? address - 8'd1 : address + 8'd1;
        end
        next_write = (next_element == 3'd0) | ((next_element != 3'd5) & next_second);
    end

    // PORT TO MACRO
    // Ports 11 to 15 are the B ports of macros 5, 6, 7, 8 and 10.
    logic [10:0] port_macro;

    always_comb begin
        port_macro = '0;
        case (port)
            4'd11: port_macro[5] = 1'b1;
            4'd12: port_macro[6] = 1'b1;
            4'd13: port_macro[7] = 1'b1;
            4'd14: port_macro[8] = 1'b1;
            4'd15: port_macro[10] = 1'b1;
            default: port_macro = 11'd1 << port;
        endcase
    end

    // READ CHECK
    // Read data returns two cycles after the access, and the port is held
    // through the gap between ports until the last read is registered. The
    // selected word is registered once more inside the engine, so that the
    // port mux and the 64-bit compare lie in separate cycles; the macro mask
    // and the bounds width travel with it.
    logic        check_first;
    logic        check_second;
    logic        check_third;
    logic        expect_first;
    logic        expect_second;
    logic        expect_third;
    logic        wide_third;
    logic [10:0] macro_third;
    logic [63:0] read_held;
    logic [63:0] expected;
    logic        mismatch;

    assign expected = {wide_third ? {32{expect_third}} : 32'd0, {32{expect_third}}};
    assign mismatch = check_third & (read_held != expected);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_first <= 1'b0;
            check_second <= 1'b0;
            check_third <= 1'b0;
            expect_first <= 1'b0;
            expect_second <= 1'b0;
            expect_third <= 1'b0;
            wide_third <= 1'b0;
            macro_third <= '0;
        end else begin
            check_first <= (state == RUN) & bist_ren;
            check_second <= check_first;
            check_third <= check_second;
            expect_first <= ~element[0];
            expect_second <= expect_first;
            expect_third <= expect_second;
            wide_third <= port == WIDE_PORT;
            macro_third <= port_macro;
        end
    end

    // The held word has no reset: it is read only when check_third is 1.
    always_ff @(posedge clk) begin
        read_held <= bist_rdata;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parked_seen <= 1'b0;
        end else begin
            parked_seen <= parked;
        end
    end

    // CONTROL
    // The macro datasheet forbids any access in the cycle before and the cycle
    // after a BIST_EN change. parked is registered first, since it gathers every
    // port enable of the core and its wire to the engine failed setup by 0.28 ns
    // at placement (r15); the solver stays parked once parked rises, so two
    // idle cycles precede the rise, and it stays parked for one cycle after the
    // fall.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= '0;
            element <= '0;
            second <= 1'b0;
            port <= '0;
            address <= '0;
            write_value <= 1'b0;
            write_copy <= '0;
            served <= 1'b0;
            complete <= 1'b0;
            park <= 1'b0;
            bist_en <= 1'b0;
            bist_men <= '0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            done <= 1'b0;
            running <= 1'b0;
            fail <= '0;
        end else if (test_mode) begin
            state <= IDLE;
            park <= 1'b0;
            bist_en <= 1'b0;
            bist_men <= '0;
            running <= 1'b0;
        end else begin
            if (!request) begin
                served <= 1'b0;
            end

            if (mismatch) begin
                fail <= fail | macro_third;
            end

            unique case (state)
                IDLE: begin
                    if (request && !served) begin
                        state <= PARK;
                        served <= 1'b1;
                        complete <= 1'b0;
                        park <= 1'b1;
                        running <= 1'b1;
                        done <= 1'b0;
                        fail <= '0;
                        port <= '0;
                    end
                end
                PARK: begin
                    if (!request) begin
                        state <= LEAVE;
                        step <= '0;
                    end else if (parked_seen) begin
                        state <= ENTER;
                        step <= '0;
                        bist_en <= 1'b1;
                    end
                end
                ENTER: begin
                    step <= step + 2'd1;
                    if (!request) begin
                        state <= LEAVE;
                        step <= '0;
                    end else if (step == 2'd1) begin
                        state <= RUN;
                        element <= '0;
                        second <= 1'b0;
                        address <= '0;
                        write_value <= 1'b0;
                        write_copy <= '0;
                        bist_men <= 16'd1 << port;
                        bist_wen <= 1'b1;
                        bist_ren <= 1'b0;
                    end
                end
                RUN: begin
                    step <= '0;
                    if (!request || port_done) begin
                        state <= (request && port != LAST_PORT) ? GAP : LEAVE;
                        complete <= request && port == LAST_PORT;
                        bist_men <= '0;
                    end else begin
                        element <= next_element;
                        second <= next_second;
                        address <= next_address;
                        write_value <= next_element[0];
                        // Each macro's BIST_DIN has its own flop, so that no single
                        // register drives every macro through a deep buffer tree.
                        for (int m = 0; m < 11; m++) begin
                            if (port_macro[m]) begin
                                write_copy[m] <= next_element[0];
                            end
                        end
                        bist_wen <= next_write;
                        bist_ren <= ~next_write;
                    end
                end
                GAP: begin
                    step <= step + 2'd1;
                    if (!request) begin
                        state <= LEAVE;
                        step <= '0;
                    end else if (step == 2'd1) begin
                        state <= RUN;
                        port <= port + 4'd1;
                        element <= '0;
                        second <= 1'b0;
                        address <= '0;
                        write_value <= 1'b0;
                        write_copy <= '0;
                        bist_men <= 16'd1 << (port + 4'd1);
                        bist_wen <= 1'b1;
                        bist_ren <= 1'b0;
                    end
                end
                LEAVE: begin
                    step <= step + 2'd1;
                    if (step == 2'd0) begin
                        bist_en <= 1'b0;
                    end else if (step == 2'd2) begin
                        state <= SETTLE;
                        step <= '0;
                        park <= 1'b0;
                    end
                end

                // The compare of the last read writes fail on the edge that ends
                // LEAVE. done waits two more cycles, so that every flag reaches
                // its tck synchronizer ahead of done.
                SETTLE: begin
                    step <= step + 2'd1;
                    if (step == 2'd1) begin
                        state <= IDLE;
                        running <= 1'b0;
                        done <= complete;
                    end
                end
            endcase
        end
    end

endmodule
