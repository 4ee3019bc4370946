// Receive FIFO entries into configuration and period frames, and the rules of requests that meet.
module packet_commit (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        rx_valid,
    input  logic [33:0] rx_data,
    output logic        rx_pop,

    input  logic        park,
    input  logic        solving,
    input  logic        solve_stopped,
    output logic        solve_start,
    output logic        solve_abort,
    output logic        go_cold,

    output logic        stage_base,
    output logic [7:0]  iteration_limit,
    output logic        config_valid,
    output logic        config_loading,
    output logic        frame_waiting,

    output logic        link_write,
    output logic [3:0]  link_port,
    output logic [7:0]  link_address,
    output logic [31:0] link_word,
    input  logic        link_write_done,

    output logic        rejected_pending,
    input  logic        rejected_taken,
    output logic        invalid_answer_request,
    input  logic        invalid_answer_taken
);

    localparam logic [1:0] TAG_START = 2'd0;
    localparam logic [1:0] TAG_WORD  = 2'd1;
    localparam logic [1:0] TAG_END   = 2'd2;

    localparam logic [7:0] TYPE_CONFIGURATION = 8'h01;
    localparam logic [7:0] TYPE_PERIOD        = 8'h02;

    localparam int PORT_VB = 9;
    localparam int PORT_A0 = 11;
    localparam int PORT_LI = 15;

    typedef enum logic [2:0] {
        FRAME_IDLE,
        FRAME_CONFIG_WAIT,     // the aborted solve drains before the banks are written
        FRAME_CONFIG,
        FRAME_PERIOD,
        FRAME_DISCARD
    } frame_state_t;

    frame_state_t frame_state;
    logic [10:0]  word_count;
    logic         park_seen;

    logic [1:0]   entry_tag;
    logic [31:0]  entry_data;

    assign entry_tag  = rx_data[33:32];
    assign entry_data = rx_data[31:0];

    // An entry is taken when its work can be done this cycle. Words and the
    // frame end wait while the previous word is still queued for its bank;
    // the grant is not looked at here, which keeps the port arbitration off
    // this path at the cost of a cycle per word.
    logic running;      // out of reset; nothing is taken before

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    always_comb begin
        rx_pop = 1'b0;
        if (rx_valid && running && frame_state != FRAME_CONFIG_WAIT) begin
            rx_pop = (entry_tag == TAG_START) || !link_write;
        end
    end

    // An entry taken in the cycle park rises belongs to a frame that MBIST discards.
    logic         committing;       // a waiting frame is committed in this cycle
    frame_state_t taken_state;

    assign committing = frame_waiting && !solving && !park && !solve_start;
    assign taken_state = park ? FRAME_DISCARD : frame_state;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_state <= FRAME_IDLE;
            word_count <= '0;
            park_seen <= 1'b0;
            stage_base <= 1'b0;
            iteration_limit <= 8'd1;
            config_valid <= 1'b0;
            frame_waiting <= 1'b0;
            link_write <= 1'b0;
            link_port <= '0;
            link_address <= '0;
            link_word <= '0;
            rejected_pending <= 1'b0;
            invalid_answer_request <= 1'b0;
            solve_start <= 1'b0;
            solve_abort <= 1'b0;
            go_cold <= 1'b0;
        end else begin
            solve_start <= 1'b0;
            solve_abort <= 1'b0;
            go_cold <= 1'b0;

            if (link_write_done) begin
                link_write <= 1'b0;
            end
            if (rejected_taken) begin
                rejected_pending <= 1'b0;
            end
            if (invalid_answer_taken) begin
                invalid_answer_request <= 1'b0;
            end

            // MBIST takes the memories: abort, forget the configuration and any waiting frame
            // a solve that starts in the cycle MBIST asks is aborted as well
            park_seen <= park;
            if (park && solving) begin
                solve_abort <= 1'b1;
            end
            if (park && !park_seen) begin
                config_valid <= 1'b0;
                frame_waiting <= 1'b0;
                go_cold <= 1'b1;
                link_write <= 1'b0;
                if (frame_state != FRAME_IDLE) begin
                    frame_state <= FRAME_DISCARD;
                end
            end

            // a waiting frame runs once the previous solve has handed over its result
            if (committing) begin
                frame_waiting <= 1'b0;
                stage_base <= ~stage_base;
                solve_start <= 1'b1;
            end

            if (frame_state == FRAME_CONFIG_WAIT && solve_stopped && !link_write && !park) begin
                frame_state <= FRAME_CONFIG;
            end

            if (rx_pop) begin
                case (entry_tag)
                    TAG_START: begin
                        word_count <= '0;
                        if (park) begin
                            frame_state <= FRAME_DISCARD;
                        end else if (entry_data[7:0] == TYPE_CONFIGURATION) begin
                            // a solve committed or starting in this cycle is not yet solving
                            solve_abort <= solving || solve_start || committing;
                            config_valid <= 1'b0;
                            frame_waiting <= 1'b0;
                            frame_state <= FRAME_CONFIG_WAIT;
                        end else if (entry_data[7:0] == TYPE_PERIOD && !frame_waiting) begin
                            frame_state <= FRAME_PERIOD;
                        end else begin
                            frame_state <= FRAME_DISCARD;
                        end
                    end
                    TAG_WORD: begin
                        word_count <= word_count + 11'd1;
                        if (taken_state == FRAME_CONFIG) begin
                            if (word_count == 11'd0) begin
                                iteration_limit <= entry_data[7:0];
                            end else if (word_count < 11'd257) begin
                                link_write <= 1'b1;
                                link_port <= 4'(PORT_LI);
                                link_address <= 8'(word_count - 11'd1);
                                link_word <= entry_data;
                            end else begin
                                // A(i, j) in bank j div 4 at 4 i + j mod 4
                                logic [9:0] index;

                                index = 10'(word_count - 11'd257);
                                link_write <= 1'b1;
                                link_port <= 4'(PORT_A0) + {2'b00, index[3:2]};
                                link_address <= {index[9:4], index[1:0]};
                                link_word <= entry_data;
                            end
                        end else if (taken_state == FRAME_PERIOD) begin
                            link_write <= 1'b1;
                            link_port <= 4'(PORT_VB);
                            link_address <= {~stage_base, word_count[6:0]};
                            link_word <= entry_data;
                        end
                    end
                    TAG_END: begin
                        frame_state <= FRAME_IDLE;
                        case (taken_state)
                            FRAME_CONFIG: begin
                                if (entry_data[0]) begin
                                    config_valid <= 1'b1;
                                    go_cold <= 1'b1;
                                end else begin
                                    rejected_pending <= 1'b1;
                                end
                            end
                            FRAME_PERIOD: begin
                                if (!entry_data[0]) begin
                                    rejected_pending <= 1'b1;
                                end else if (!config_valid) begin
                                    invalid_answer_request <= 1'b1;
                                end else if (solving || solve_start) begin
                                    frame_waiting <= 1'b1;
                                end else begin
                                    stage_base <= ~stage_base;
                                    solve_start <= 1'b1;
                                end
                            end
                            default: begin
                                // frames that end while the solve drains, unknown or rejected ones
                                rejected_pending <= 1'b1;
                            end
                        endcase
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    assign config_loading = (frame_state == FRAME_CONFIG_WAIT) || (frame_state == FRAME_CONFIG);

endmodule
