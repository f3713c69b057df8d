// ==============================================================================
// overlay_engine.v   Overlay target registration engine
// ==============================================================================

module overlay_engine #(
    parameter LANES = 24
) (
    input  wire        core_clk,
    input  wire        cfg_clk,
    input  wire        core_rst_n,
    input  wire        cfg_rst_n,
    input  wire        pix_tvalid,
    output wire        pix_tready,
    input  wire [63:0] pix_tdata,
    input  wire        pix_tlast,
    input  wire [3:0]  pix_tuser,
    output wire        res_tvalid,
    input  wire        res_tready,
    output wire [31:0] res_tdata,
    output wire        res_tlast,
    input  wire        csr_awvalid,
    output wire        csr_awready,
    input  wire [7:0]  csr_awaddr,
    input  wire        csr_wvalid,
    output wire        csr_wready,
    input  wire [31:0] csr_wdata,
    input  wire [3:0]  csr_wstrb,
    output wire        csr_bvalid,
    input  wire        csr_bready,
    output wire [1:0]  csr_bresp,
    input  wire        csr_arvalid,
    output wire        csr_arready,
    input  wire [7:0]  csr_araddr,
    output wire        csr_rvalid,
    input  wire        csr_rready,
    output wire [31:0] csr_rdata,
    output wire [1:0]  csr_rresp,
    input  wire        scan_en,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    // scan_in is left to the flow, which stitches the chains
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    // ----------------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------------
    wire core_reset_n;
    wire cfg_reset_n;

    reset_sync u_core_reset (
        .clock        (core_clk),
        .reset_port_n (core_rst_n),
        .test_mode    (test_mode),
        .reset_n      (core_reset_n)
    );

    reset_sync u_cfg_reset (
        .clock        (cfg_clk),
        .reset_port_n (cfg_rst_n),
        .test_mode    (test_mode),
        .reset_n      (cfg_reset_n)
    );

    assign scan_out = 8'd0;

    // ----------------------------------------------------------------------------
    // Registers
    // ----------------------------------------------------------------------------
    wire [3:0]  window;
    wire [5:0]  search_start;
    wire        flush_strobe;
    wire        clear_strobe;
    wire [31:0] status;
    wire [15:0] targets;
    wire [15:0] drops;
    wire        status_busy;
    wire        status_open;
    wire        input_empty;
    wire        status_dropped;
    wire        status_missing;
    wire        status_fit;
    wire        status_stray;
    wire        status_backpressure;
    wire [7:0]  last_missing;
    wire [7:0]  last_dropped;

    assign status = {8'd0, last_dropped, last_missing, status_stray, status_fit, status_missing, status_dropped,
                     status_backpressure, input_empty, status_open, status_busy};

    csr #(
        .LANES (LANES)
    ) u_csr (
        .clock        (cfg_clk),
        .reset_n      (cfg_reset_n),
        .csr_awvalid  (csr_awvalid),
        .csr_awready  (csr_awready),
        .csr_awaddr   (csr_awaddr),
        .csr_wvalid   (csr_wvalid),
        .csr_wready   (csr_wready),
        .csr_wdata    (csr_wdata),
        .csr_wstrb    (csr_wstrb),
        .csr_bvalid   (csr_bvalid),
        .csr_bready   (csr_bready),
        .csr_bresp    (csr_bresp),
        .csr_arvalid  (csr_arvalid),
        .csr_arready  (csr_arready),
        .csr_araddr   (csr_araddr),
        .csr_rvalid   (csr_rvalid),
        .csr_rready   (csr_rready),
        .csr_rdata    (csr_rdata),
        .csr_rresp    (csr_rresp),
        .status       (status),
        .targets      (targets),
        .drops        (drops),
        .window       (window),
        .search_start (search_start),
        .flush_strobe (flush_strobe),
        .clear_strobe (clear_strobe)
    );

    // ----------------------------------------------------------------------------
    // Pixel port
    // ----------------------------------------------------------------------------
    wire [3:0]  pair_free;
    wire [1:0]  slot_taken;
    wire        fill_start;
    wire        fill_done;
    wire        fill_drop;
    wire [2:0]  roi_index;
    wire        roi_slot;
    wire        roi_member;
    wire        roi_drop;
    wire        target_open;
    wire        target_close;
    wire        close_slot;
    wire        stray;
    wire [7:0]  write_select;
    wire [7:0]  write_address;
    wire [63:0] write_data;

    pixel_port u_pixel_port (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .scan_enable   (scan_en),
        .pix_tvalid    (pix_tvalid),
        .pix_tready    (pix_tready),
        .pix_tdata     (pix_tdata),
        .pix_tlast     (pix_tlast),
        .pix_tuser     (pix_tuser),
        .flush_strobe  (flush_strobe),
        .pair_free     (pair_free),
        .slot_taken    (slot_taken),
        .fill_start    (fill_start),
        .fill_done     (fill_done),
        .fill_drop     (fill_drop),
        .roi_index     (roi_index),
        .roi_slot      (roi_slot),
        .roi_member    (roi_member),
        .roi_drop      (roi_drop),
        .target_open   (target_open),
        .target_close  (target_close),
        .close_slot    (close_slot),
        .stray         (stray),
        .write_select  (write_select),
        .write_address (write_address),
        .write_data    (write_data),
        .status_open   (status_open),
        .input_empty   (input_empty)
    );

    // ----------------------------------------------------------------------------
    // Sequencer
    // ----------------------------------------------------------------------------
    wire [11:0] slot_start;
    wire [7:0]  slot_window;
    wire [3:0]  read_select;
    wire [7:0]  read_address;
    wire [3:0]  row_write;
    wire [1:0]  row_pair;
    wire        copy_load;
    wire        start_load;
    wire [5:0]  start_next;
    wire        array_active;
    wire        accumulate_enable;
    wire        accumulate_first;
    wire        score_load;
    wire [5:0]  score_start;
    wire        score_slot;
    wire [2:0]  score_index;

    roi_sequencer u_sequencer (
        .clock             (core_clk),
        .reset_n           (core_reset_n),
        .fill_start        (fill_start),
        .fill_done         (fill_done),
        .fill_drop         (fill_drop),
        .fill_index        (roi_index),
        .fill_slot         (roi_slot),
        .slot_start        (slot_start),
        .slot_window       (slot_window),
        .pair_free         (pair_free),
        .read_select       (read_select),
        .read_address      (read_address),
        .row_write         (row_write),
        .row_pair          (row_pair),
        .copy_load         (copy_load),
        .start_load        (start_load),
        .start_next        (start_next),
        .array_active      (array_active),
        .accumulate_enable (accumulate_enable),
        .accumulate_first  (accumulate_first),
        .score_load        (score_load),
        .score_start       (score_start),
        .score_slot        (score_slot),
        .score_index       (score_index)
    );

    // ----------------------------------------------------------------------------
    // Banks
    // ----------------------------------------------------------------------------
    wire [511:0] bank_data;

    bank u_bank0 (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .scan_enable   (scan_en),
        .write_enable  (write_select[0]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_select[0]),
        .read_address  (read_address),
        .read_data     (bank_data[63:0])
    );

    bank u_bank1 (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .scan_enable   (scan_en),
        .write_enable  (write_select[1]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_select[0]),
        .read_address  (read_address),
        .read_data     (bank_data[127:64])
    );

    bank u_bank2 (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .scan_enable   (scan_en),
        .write_enable  (write_select[2]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_select[1]),
        .read_address  (read_address),
        .read_data     (bank_data[191:128])
    );

    bank u_bank3 (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .scan_enable   (scan_en),
        .write_enable  (write_select[3]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_select[1]),
        .read_address  (read_address),
        .read_data     (bank_data[255:192])
    );

    bank u_bank4 (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .scan_enable   (scan_en),
        .write_enable  (write_select[4]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_select[2]),
        .read_address  (read_address),
        .read_data     (bank_data[319:256])
    );

    bank u_bank5 (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .scan_enable   (scan_en),
        .write_enable  (write_select[5]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_select[2]),
        .read_address  (read_address),
        .read_data     (bank_data[383:320])
    );

    bank u_bank6 (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .scan_enable   (scan_en),
        .write_enable  (write_select[6]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_select[3]),
        .read_address  (read_address),
        .read_data     (bank_data[447:384])
    );

    bank u_bank7 (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .scan_enable   (scan_en),
        .write_enable  (write_select[7]),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_select[3]),
        .read_address  (read_address),
        .read_data     (bank_data[511:448])
    );

    // ----------------------------------------------------------------------------
    // Feeder and correlation array
    // ----------------------------------------------------------------------------
    wire [8*LANES-1:0]  taps_above;
    wire [8*LANES-1:0]  taps_below;
    wire [28*LANES-1:0] scores;

    mirror_feeder #(
        .LANES (LANES)
    ) u_feeder (
        .clock        (core_clk),
        .scan_enable  (scan_en),
        .bank_data    (bank_data),
        .row_pair     (row_pair),
        .row_write    (row_write),
        .copy_load    (copy_load),
        .array_active (array_active),
        .start_load   (start_load),
        .start_next   (start_next),
        .taps_above   (taps_above),
        .taps_below   (taps_below)
    );

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            correlation_lane u_lane (
                .clock             (core_clk),
                .scan_enable       (scan_en),
                .product_enable    (array_active),
                .accumulate_enable (accumulate_enable),
                .accumulate_first  (accumulate_first),
                .score_load        (score_load),
                .pixel_above       (taps_above[8*lane +: 8]),
                .pixel_below       (taps_below[8*lane +: 8]),
                .score             (scores[28*lane +: 28])
            );
        end
    endgenerate

    // ----------------------------------------------------------------------------
    // Fitter and combiner
    // ----------------------------------------------------------------------------
    wire        fit_valid;
    wire [13:0] fit_center;
    wire        fit_flag;

    peak_fitter #(
        .LANES (LANES)
    ) u_fitter (
        .clock       (core_clk),
        .reset_n     (core_reset_n),
        .scan_enable (scan_en),
        .score_load  (score_load),
        .scores      (scores),
        .score_start (score_start),
        .fit_valid   (fit_valid),
        .fit_center  (fit_center),
        .fit_flag    (fit_flag)
    );

    overlay_combiner u_combiner (
        .clock          (core_clk),
        .reset_n        (core_reset_n),
        .scan_enable    (scan_en),
        .target_open    (target_open),
        .target_close   (target_close),
        .close_slot     (close_slot),
        .roi_member     (roi_member),
        .roi_drop       (roi_drop),
        .roi_slot       (roi_slot),
        .roi_index      (roi_index),
        .stray          (stray),
        .fit_valid      (fit_valid),
        .fit_slot       (score_slot),
        .fit_index      (score_index),
        .fit_center     (fit_center),
        .fit_flag       (fit_flag),
        .window         (window),
        .search_start   (search_start),
        .clear_strobe   (clear_strobe),
        .pair_free      (pair_free),
        .slot_taken     (slot_taken),
        .slot_start     (slot_start),
        .slot_window    (slot_window),
        .res_tvalid     (res_tvalid),
        .res_tready     (res_tready),
        .res_tdata      (res_tdata),
        .res_tlast      (res_tlast),
        .status_busy    (status_busy),
        .status_dropped (status_dropped),
        .status_missing (status_missing),
        .status_fit     (status_fit),
        .status_stray   (status_stray),
        .status_backpressure (status_backpressure),
        .last_missing   (last_missing),
        .last_dropped   (last_dropped),
        .targets        (targets),
        .drops          (drops)
    );

endmodule
