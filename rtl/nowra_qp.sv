// Chip top: pads, clocking, resets, link, TAP and the solver core.
module nowra_qp (
    input  logic       clk,
    input  logic       rx_clk,
    input  logic [7:0] rx_data,
    input  logic       rx_valid,
    output logic       tx_clk,
    output logic [7:0] tx_data,
    output logic       tx_valid,
    input  logic       rst_n,
    input  logic       trst_n,
    input  logic       tck,
    input  logic       tms,
    input  logic       tdi,
    output logic       tdo,
    input  logic       test_mode,
    input  logic       scan_en,
    output logic       status_busy,
    output logic       status_error
);

    // CORE SIDE OF THE PADS
    logic       pad_clk;
    logic       pad_rx_clk;
    logic [7:0] pad_rx_data;
    logic       pad_rx_valid;
    logic       pad_rst_n;
    logic       pad_trst_n;
    logic       pad_tck;
    logic       pad_tms;
    logic       pad_tdi;
    logic       pad_test_mode;
    logic       pad_scan_en;
    logic       shift_enable;
    logic       pad_tx_clk;
    logic [7:0] pad_tx_data;
    logic       pad_tx_valid;
    logic       pad_tdo;
    logic       pad_status_busy;
    logic       pad_status_error;

    // INPUT PADS
    sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(pad_clk));
    sg13g2_IOPadIn u_pad_rx_clk (.pad(rx_clk), .p2c(pad_rx_clk));
    sg13g2_IOPadIn u_pad_rx_data0 (.pad(rx_data[0]), .p2c(pad_rx_data[0]));
    sg13g2_IOPadIn u_pad_rx_data1 (.pad(rx_data[1]), .p2c(pad_rx_data[1]));
    sg13g2_IOPadIn u_pad_rx_data2 (.pad(rx_data[2]), .p2c(pad_rx_data[2]));
    sg13g2_IOPadIn u_pad_rx_data3 (.pad(rx_data[3]), .p2c(pad_rx_data[3]));
    sg13g2_IOPadIn u_pad_rx_data4 (.pad(rx_data[4]), .p2c(pad_rx_data[4]));
    sg13g2_IOPadIn u_pad_rx_data5 (.pad(rx_data[5]), .p2c(pad_rx_data[5]));
    sg13g2_IOPadIn u_pad_rx_data6 (.pad(rx_data[6]), .p2c(pad_rx_data[6]));
    sg13g2_IOPadIn u_pad_rx_data7 (.pad(rx_data[7]), .p2c(pad_rx_data[7]));
    sg13g2_IOPadIn u_pad_rx_valid (.pad(rx_valid), .p2c(pad_rx_valid));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(pad_rst_n));
    sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(pad_trst_n));
    sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(pad_tck));
    sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(pad_tms));
    sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(pad_tdi));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(pad_test_mode));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(pad_scan_en));

    // OUTPUT PADS
    sg13g2_IOPadOut16mA u_pad_tx_clk (.pad(tx_clk), .c2p(pad_tx_clk));
    sg13g2_IOPadOut16mA u_pad_tx_data0 (.pad(tx_data[0]), .c2p(pad_tx_data[0]));
    sg13g2_IOPadOut16mA u_pad_tx_data1 (.pad(tx_data[1]), .c2p(pad_tx_data[1]));
    sg13g2_IOPadOut16mA u_pad_tx_data2 (.pad(tx_data[2]), .c2p(pad_tx_data[2]));
    sg13g2_IOPadOut16mA u_pad_tx_data3 (.pad(tx_data[3]), .c2p(pad_tx_data[3]));
    sg13g2_IOPadOut16mA u_pad_tx_data4 (.pad(tx_data[4]), .c2p(pad_tx_data[4]));
    sg13g2_IOPadOut16mA u_pad_tx_data5 (.pad(tx_data[5]), .c2p(pad_tx_data[5]));
    sg13g2_IOPadOut16mA u_pad_tx_data6 (.pad(tx_data[6]), .c2p(pad_tx_data[6]));
    sg13g2_IOPadOut16mA u_pad_tx_data7 (.pad(tx_data[7]), .c2p(pad_tx_data[7]));
    sg13g2_IOPadOut16mA u_pad_tx_valid (.pad(tx_valid), .c2p(pad_tx_valid));
    sg13g2_IOPadOut16mA u_pad_tdo (.pad(tdo), .c2p(pad_tdo));
    sg13g2_IOPadOut16mA u_pad_status_busy (.pad(status_busy), .c2p(pad_status_busy));
    sg13g2_IOPadOut16mA u_pad_status_error (.pad(status_error), .c2p(pad_status_error));

    // SUPPLY PADS
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

    // CLOCKS AND RESETS
    logic link_clk;
    logic core_rst_n;
    logic link_rst_n;

    clock_mux u_link_clock_mux (
        .functional_clk (pad_rx_clk),
        .test_clk       (pad_clk),
        .test_mode      (pad_test_mode),
        .out_clk        (link_clk)
    );

    reset_sync u_core_reset_sync (
        .clk        (pad_clk),
        .rst_n      (pad_rst_n),
        .test_mode  (pad_test_mode),
        .sync_rst_n (core_rst_n)
    );

    reset_sync u_link_reset_sync (
        .clk        (link_clk),
        .rst_n      (pad_rst_n),
        .test_mode  (pad_test_mode),
        .sync_rst_n (link_rst_n)
    );

    assign pad_tx_clk = link_clk;

    // RECEIVE PATH
    logic        rx_push;
    logic [33:0] rx_entry;
    logic        rx_full;
    logic        core_rx_valid;
    logic [33:0] core_rx_data;
    logic        core_rx_pop;

    link_rx u_link_rx (
        .clk      (link_clk),
        .rst_n    (link_rst_n),
        .rx_valid (pad_rx_valid),
        .rx_data  (pad_rx_data),
        .push     (rx_push),
        .entry    (rx_entry),
        .full     (rx_full)
    );

    async_fifo #(
        .WIDTH (34),
        .DEPTH (16)
    ) u_rx_fifo (
        .write_clk        (link_clk),
        .write_rst_n      (link_rst_n),
        .write_push       (rx_push),
        .write_data       (rx_entry),
        .write_full       (rx_full),
        .read_clk         (pad_clk),
        .read_rst_n       (core_rst_n),
        .read_pop         (core_rx_pop),
        .read_data        (core_rx_data),
        .read_valid       (core_rx_valid),
        .read_level       (),
        .read_last_queued ()
    );

    // TRANSMIT PATH
    logic       core_tx_push;
    logic [8:0] core_tx_data;
    logic       tx_full;
    logic       tx_fifo_valid;
    logic [8:0] tx_fifo_data;
    logic [4:0] tx_fifo_level;
    logic       tx_fifo_last_queued;
    logic       tx_fifo_pop;
    logic       link_tx_valid;
    logic [7:0] link_tx_data;

    async_fifo #(
        .WIDTH       (9),
        .DEPTH       (16),
        .LEVEL_PORTS (1'b1)
    ) u_tx_fifo (
        .write_clk        (pad_clk),
        .write_rst_n      (core_rst_n),
        .write_push       (core_tx_push),
        .write_data       (core_tx_data),
        .write_full       (tx_full),
        .read_clk         (link_clk),
        .read_rst_n       (link_rst_n),
        .read_pop         (tx_fifo_pop),
        .read_data        (tx_fifo_data),
        .read_valid       (tx_fifo_valid),
        .read_level       (tx_fifo_level),
        .read_last_queued (tx_fifo_last_queued)
    );

    link_tx u_link_tx (
        .clk              (link_clk),
        .rst_n            (link_rst_n),
        .fifo_valid       (tx_fifo_valid),
        .fifo_data        (tx_fifo_data),
        .fifo_level       (tx_fifo_level),
        .fifo_last_queued (tx_fifo_last_queued),
        .fifo_pop         (tx_fifo_pop),
        .tx_valid         (link_tx_valid),
        .tx_data          (link_tx_data)
    );

    // SCAN OUTPUTS
    // The chain ends are connected to scan_out by the flow after scan insertion.
    logic [7:0] scan_out;

    assign scan_out = '0;
    assign pad_tx_data = pad_test_mode ? scan_out : link_tx_data;

    // scan_en acts only in test_mode, so a stray scan_en in the application cannot open every clock gate.
    assign shift_enable = pad_scan_en & pad_test_mode;
    assign pad_tx_valid = link_tx_valid;

    // TEST ACCESS
    logic        mbist_request_tck;
    logic        mbist_request;
    logic        mbist_done;
    logic        mbist_running;
    logic [10:0] mbist_fail;
    logic [12:0] mbist_status_tck;

    jtag_tap u_jtag_tap (
        .tck           (pad_tck),
        .trst_n        (pad_trst_n),
        .tms           (pad_tms),
        .tdi           (pad_tdi),
        .tdo           (pad_tdo),
        .mbist_request (mbist_request_tck),
        .mbist_done    (mbist_status_tck[0]),
        .mbist_running (mbist_status_tck[1]),
        .mbist_fail    (mbist_status_tck[12:2])
    );

    sync_2ff u_mbist_request_sync (
        .clk      (pad_clk),
        .rst_n    (core_rst_n),
        .async_in (mbist_request_tck),
        .sync_out (mbist_request)
    );

    // Every bit has a chain of its own, and only its wire is bounded (7.14 ns). done
    // rises two clk cycles after the last fail update, which covers that bound and the
    // clk and tck skew between the chains, so a capture that shows done 1 holds every
    // fail flag of the run.
    sync_2ff #(.WIDTH(13)) u_mbist_status_sync (
        .clk      (pad_tck),
        .rst_n    (pad_trst_n),
        .async_in ({mbist_fail, mbist_running, mbist_done}),
        .sync_out (mbist_status_tck)
    );

    // CORE
    nowra_core u_core (
        .clk           (pad_clk),
        .rst_n         (core_rst_n),
        .test_mode     (pad_test_mode),
        .scan_en       (shift_enable),
        .rx_valid      (core_rx_valid),
        .rx_data       (core_rx_data),
        .rx_pop        (core_rx_pop),
        .tx_ready      (~tx_full),
        .tx_data       (core_tx_data),
        .tx_push       (core_tx_push),
        .mbist_request (mbist_request),
        .mbist_done    (mbist_done),
        .mbist_running (mbist_running),
        .mbist_fail    (mbist_fail),
        .status_busy   (pad_status_busy),
        .status_error  (pad_status_error)
    );

endmodule
