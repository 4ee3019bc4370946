// Bank addresses and enables: solver reads and writes, link writes and result reads into the port registers.
module addr_gen (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        park,
    output logic        parked,
    input  logic        solver_quiet,
    input  logic        result_busy,

    input  logic [15:0] read_enable,
    input  logic [7:0]  read_address [16],
    input  logic [15:0] write_enable,
    input  logic [7:0]  write_address [16],
    input  logic [31:0] write_data [16],
    input  logic [31:0] bound_hi_value,
    input  logic [31:0] bound_lo_value,
    input  logic        bound_hi_written,
    input  logic        bound_lo_written,

    input  logic        link_write,
    input  logic [3:0]  link_port,
    input  logic [7:0]  link_address,
    input  logic [31:0] link_word,
    output logic        link_write_done,

    input  logic        result_read,
    input  logic [7:0]  result_address,
    output logic        result_read_granted,

    output logic        port_men  [16],
    output logic        port_wen  [16],
    output logic [7:0]  port_addr [16],
    output logic [31:0] port_din  [16],
    output logic [63:0] bound_din
);

    localparam int PORT_QEA = 0;
    localparam int PORT_QEB = 1;
    localparam int PORT_QOA = 2;
    localparam int PORT_QOB = 3;
    localparam int PORT_REA = 4;
    localparam int PORT_REB = 5;
    localparam int PORT_ROA = 6;
    localparam int PORT_ROB = 7;
    localparam int PORT_VA  = 8;
    localparam int PORT_VB  = 9;
    localparam int PORT_BND = 10;

    // REQUESTS
    // Solver writes and reads have fixed timing and come first; a link word
    // or a result read takes a port the solver leaves free. No link word is
    // granted while MBIST asks for the memories, but result reads go on, since
    // a result packet that has started must be sent whole.

    logic        next_men  [16];
    logic        next_wen  [16];
    logic [7:0]  next_addr [16];
    logic [31:0] next_din  [16];

    always_comb begin
        link_write_done = 1'b0;
        result_read_granted = 1'b0;
        for (int p = 0; p < 16; p++) begin
            next_men[p]  = 1'b0;
            next_wen[p]  = 1'b0;
            next_addr[p] = port_addr[p];
            next_din[p]  = port_din[p];
            if (write_enable[p]) begin
                next_men[p]  = 1'b1;
                next_wen[p]  = 1'b1;
                next_addr[p] = write_address[p];
                next_din[p]  = write_data[p];
            end else if (read_enable[p]) begin
                next_men[p]  = 1'b1;
                next_addr[p] = read_address[p];
            end else if (link_write && link_port == 4'(p) && !park) begin
                next_men[p]  = 1'b1;
                next_wen[p]  = 1'b1;
                next_addr[p] = link_address;
                next_din[p]  = link_word;
                link_write_done = 1'b1;
            end else if (p == PORT_VA && result_read) begin
                next_men[p]  = 1'b1;
                next_addr[p] = result_address;
                result_read_granted = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int p = 0; p < 16; p++) begin
                port_men[p] <= 1'b0;
                port_wen[p] <= 1'b0;
            end
        end else begin
            for (int p = 0; p < 16; p++) begin
                port_men[p] <= next_men[p] && !parked;
                port_wen[p] <= next_wen[p];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 16; p++) begin
            port_addr[p] <= next_addr[p];
            port_din[p] <= next_din[p];
        end
        // Loaded every cycle: the macro takes it only with its write enable,
        // and an enable here would put the write decode on 64 flops.
        bound_din <= {bound_hi_value, bound_lo_value};
    end

    // PARKING
    // The solver has stopped and drained, and no link or result access is
    // pending; from then on no enable rises until park falls.

    logic any_enable;

    always_comb begin
        any_enable = 1'b0;
        for (int p = 0; p < 16; p++) begin
            any_enable = any_enable | port_men[p];
        end
    end

    assign parked = park && solver_quiet && !link_write && !result_busy && !any_enable
                    && (read_enable == '0) && (write_enable == '0);

    // CHECKS
    // One request per port, both halves of a bounds row written together,
    // and never a read and a write of one address of a two-port bank at once.
    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int p = 0; p < 16; p++) begin
                assert (!(write_enable[p] && read_enable[p]));
            end
            assert (!write_enable[PORT_BND] || (bound_hi_written && bound_lo_written));
            assert (!(port_men[PORT_QEA] && port_men[PORT_QEB] && port_wen[PORT_QEB]
                      && port_addr[PORT_QEA] == port_addr[PORT_QEB]));
            assert (!(port_men[PORT_QOA] && port_men[PORT_QOB] && port_wen[PORT_QOB]
                      && port_addr[PORT_QOA] == port_addr[PORT_QOB]));
            assert (!(port_men[PORT_REA] && port_men[PORT_REB] && port_wen[PORT_REB]
                      && port_addr[PORT_REA] == port_addr[PORT_REB]));
            assert (!(port_men[PORT_ROA] && port_men[PORT_ROB] && port_wen[PORT_ROB]
                      && port_addr[PORT_ROA] == port_addr[PORT_ROB]));
            assert (!(port_men[PORT_VA] && port_men[PORT_VB] && port_wen[PORT_VB]
                      && port_addr[PORT_VA] == port_addr[PORT_VB]));
        end
    end

endmodule
