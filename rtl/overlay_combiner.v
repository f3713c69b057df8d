// ==============================================================================
// overlay_combiner.v   Target slots, overlay results and result port
// ==============================================================================

module overlay_combiner (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_enable,
    input  wire        target_open,
    input  wire        target_close,
    input  wire        close_slot,
    input  wire        roi_member,
    input  wire        roi_drop,
    input  wire        roi_slot,
    input  wire [2:0]  roi_index,
    input  wire        stray,
    input  wire        fit_valid,
    input  wire        fit_slot,
    input  wire [2:0]  fit_index,
    input  wire [13:0] fit_center,
    input  wire        fit_flag,
    input  wire [3:0]  window,
    input  wire [5:0]  search_start,
    input  wire        clear_strobe,
    input  wire [3:0]  pair_free,
    output wire [1:0]  slot_taken,
    output wire [11:0] slot_start,
    output wire [7:0]  slot_window,
    output wire        res_tvalid,
    input  wire        res_tready,
    output wire [31:0] res_tdata,
    output wire        res_tlast,
    output wire        status_busy,
    output reg         status_dropped,
    output reg         status_missing,
    output reg         status_fit,
    output reg         status_stray,
    output reg         status_backpressure,
    output reg  [7:0]  last_missing,
    output reg  [7:0]  last_dropped,
    output reg  [15:0] targets,
    output reg  [15:0] drops
);

    reg          emit_slot;
    reg  [2:0]   emit_word;
    wire         release_slot;
    wire [7:0]   roi_bit;
    wire [7:0]   fit_bit;
    wire [1:0]   slot_ready;
    wire [15:0]  slot_member;
    wire [15:0]  slot_dropped;
    wire [15:0]  slot_fit;
    wire [223:0] slot_centers;

    assign roi_bit = 8'd1 << roi_index;
    assign fit_bit = 8'd1 << fit_index;

    // ----------------------------------------------------------------------------
    // Target slots
    // ----------------------------------------------------------------------------
    genvar slot;
    genvar index;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
            reg        taken;
            reg        closed;
            reg [5:0]  start;
            reg [3:0]  pairs;
            reg [7:0]  member;
            reg [7:0]  done;
            reg [7:0]  dropped;
            reg [7:0]  fit;
            wire       opening;
            wire [7:0] member_bit;
            wire [7:0] drop_bit;
            wire [7:0] fitted_bit;

            assign opening    = target_open & (roi_slot == slot);
            assign member_bit = (roi_member & (roi_slot == slot)) ? roi_bit : 8'd0;
            assign drop_bit   = (roi_drop & (roi_slot == slot)) ? roi_bit : 8'd0;
            assign fitted_bit = (fit_valid & (fit_slot == slot)) ? fit_bit : 8'd0;

            always @(posedge clock) begin
                if (!reset_n) begin
                    taken  <= 1'b0;
                    closed <= 1'b0;
                end else begin
                    if (opening) begin
                        taken <= 1'b1;
                    end else if (release_slot & (emit_slot == slot)) begin
                        taken <= 1'b0;
                    end
                    if (opening) begin
                        closed <= 1'b0;
                    end else if (target_close & (close_slot == slot)) begin
                        closed <= 1'b1;
                    end
                end
            end

            // A first beat with pix_tlast opens, joins and drops in one cycle
            always @(posedge clock) begin
                if (opening) begin
                    start   <= search_start;
                    pairs   <= window;
                    member  <= member_bit;
                    done    <= drop_bit;
                    dropped <= drop_bit;
                    fit     <= 8'd0;
                end else begin
                    member  <= member | member_bit;
                    done    <= done | drop_bit | fitted_bit;
                    dropped <= dropped | drop_bit;
                    fit     <= fit | (fit_flag ? fitted_bit : 8'd0);
                end
            end

            for (index = 0; index < 8; index = index + 1) begin : g_center
                wire       center_clock;
                reg [13:0] center;

                clock_gate u_center_gate (
                    .clock       (clock),
                    .enable      (fitted_bit[index]),
                    .scan_enable (scan_enable),
                    .gated_clock (center_clock)
                );

                always @(posedge center_clock) begin
                    center <= fit_center;
                end

                assign slot_centers[112*slot + 14*index +: 14] = center;
            end

            assign slot_taken[slot]            = taken;
            assign slot_ready[slot]            = taken & closed & (done == member);
            assign slot_start[6*slot +: 6]     = start;
            assign slot_window[4*slot +: 4]    = pairs;
            assign slot_member[8*slot +: 8]    = member;
            assign slot_dropped[8*slot +: 8]   = dropped;
            assign slot_fit[8*slot +: 8]       = fit;
        end
    endgenerate

    // ----------------------------------------------------------------------------
    // Outer minus inner per axis and pass
    // ----------------------------------------------------------------------------
    wire [111:0] centers;
    wire [55:0]  axis_centers;
    reg  [55:0]  selected;
    reg          loading_x;
    reg          loading_y;
    wire [14:0]  next_delta_0;
    wire [14:0]  next_delta_180;
    reg  [14:0]  delta_0x;
    reg  [14:0]  delta_0y;
    reg  [14:0]  delta_180x;
    reg  [14:0]  delta_180y;
    wire         starting;

    // Missing and dropped ROIs count as a center of 0
    genvar roi;
    generate
        for (roi = 0; roi < 8; roi = roi + 1) begin : g_fitted
            wire fitted;

            assign fitted                = slot_member[8*emit_slot + roi] & ~slot_dropped[8*emit_slot + roi];
            assign centers[14*roi +: 14] = fitted ? slot_centers[112*emit_slot + 14*roi +: 14] : 14'd0;
        end
    endgenerate

    assign starting = (emit_word == 3'd0) & slot_ready[emit_slot];

    // The emitting slot's centers are registered one axis at a time, X in the
    // starting cycle and Y in the next, so the slot select and the subtraction
    // lie in separate cycles. The slot holds its centers until its last word,
    // and words 2 and 3 leave no earlier than the cycle after each delta loads.
    // Order: inner 0, outer 0, inner 180, outer 180
    assign axis_centers = loading_x ? {centers[14*7 +: 14], centers[14*5 +: 14], centers[14*3 +: 14], centers[14*1 +: 14]}
                                    : {centers[14*6 +: 14], centers[14*4 +: 14], centers[14*2 +: 14], centers[14*0 +: 14]};

    assign next_delta_0   = {1'b0, selected[14*1 +: 14]} - {1'b0, selected[14*0 +: 14]};
    assign next_delta_180 = {1'b0, selected[14*3 +: 14]} - {1'b0, selected[14*2 +: 14]};

    always @(posedge clock) begin
        if (!reset_n) begin
            loading_x <= 1'b0;
            loading_y <= 1'b0;
        end else begin
            loading_x <= starting;
            loading_y <= loading_x;
        end
    end

    always @(posedge clock) begin
        selected <= axis_centers;
    end

    always @(posedge clock) begin
        if (loading_x) begin
            delta_0x   <= next_delta_0;
            delta_180x <= next_delta_180;
        end
        if (loading_y) begin
            delta_0y   <= next_delta_0;
            delta_180y <= next_delta_180;
        end
    end

    // ----------------------------------------------------------------------------
    // Result words
    // ----------------------------------------------------------------------------
    wire        slice_ready;
    wire        push;
    wire [2:0]  emit_next;
    wire [15:0] overlay_x;
    wire [15:0] shift_x;
    wire [15:0] overlay_y;
    wire [15:0] shift_y;
    wire [15:0] combined;
    wire [7:0]  missing;
    wire [31:0] word;

    assign push         = (emit_word != 3'd0) & slice_ready;
    assign release_slot = push & (emit_word == 3'd5);
    assign emit_next    = starting     ? 3'd1 :
                          release_slot ? 3'd0 :
                          push         ? emit_word + 3'd1 : emit_word;

    always @(posedge clock) begin
        if (!reset_n) begin
            emit_slot <= 1'b0;
            emit_word <= 3'd0;
        end else begin
            emit_word <= emit_next;
            if (release_slot) begin
                emit_slot <= ~emit_slot;
            end
        end
    end

    // Word selects, decoded from the next word count so that the result word
    // mux takes its selects straight from registers. Every other count,
    // idle included, selects the X axis TIS, as the word count did.
    reg word_status;
    reg word_overlay_x;
    reg word_overlay_y;
    reg word_last;

    always @(posedge clock) begin
        if (!reset_n) begin
            word_status    <= 1'b0;
            word_overlay_x <= 1'b0;
            word_overlay_y <= 1'b0;
            word_last      <= 1'b0;
        end else begin
            word_status    <= (emit_next == 3'd1);
            word_overlay_x <= (emit_next == 3'd2);
            word_overlay_y <= (emit_next == 3'd3);
            word_last      <= (emit_next == 3'd5);
        end
    end

    // Overlay and TIS of both axes in parallel
    assign overlay_x = {delta_0x[14], delta_0x} - {delta_180x[14], delta_180x};
    assign shift_x   = {delta_0x[14], delta_0x} + {delta_180x[14], delta_180x};
    assign overlay_y = {delta_0y[14], delta_0y} - {delta_180y[14], delta_180y};
    assign shift_y   = {delta_0y[14], delta_0y} + {delta_180y[14], delta_180y};

    assign combined = word_overlay_x ? overlay_x :
                      word_overlay_y ? overlay_y :
                      word_last      ? shift_y   : shift_x;
    assign missing  = ~slot_member[8*emit_slot +: 8];
    assign word     = word_status ? {targets[7:0], slot_fit[8*emit_slot +: 8], slot_dropped[8*emit_slot +: 8], missing}
                                  : {{16{combined[15]}}, combined};

    // ----------------------------------------------------------------------------
    // Two-entry output slice
    // ----------------------------------------------------------------------------
    // res_tready reaches only the output register enable and the skid valid
    // bit, each through one gate, and the words never depend on it.
    reg        out_valid;
    reg [32:0] out_word;
    reg        skid_valid;
    reg [32:0] skid_word;

    assign slice_ready = ~skid_valid;

    always @(posedge clock) begin
        if (!reset_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (res_tready | ~out_valid) begin
                out_valid <= skid_valid | push;
            end
            skid_valid <= out_valid & ~res_tready & (skid_valid | push);
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            out_word <= 33'd0;
        end else if (res_tready | ~out_valid) begin
            out_word <= skid_valid ? skid_word : {word_last, word};
        end
    end

    always @(posedge clock) begin
        if (~skid_valid) begin
            skid_word <= {word_last, word};
        end
    end

    assign res_tvalid = out_valid;
    assign res_tdata  = out_word[31:0];
    assign res_tlast  = out_word[32];

    // ----------------------------------------------------------------------------
    // Status and counters
    // ----------------------------------------------------------------------------
    // clear_seen starts high, so a strobe already high when reset ends is lost
    reg  clear_seen;
    wire clear_edge;

    assign clear_edge  = clear_strobe & ~clear_seen;
    assign status_busy = (|slot_taken) | ~(&pair_free) | out_valid | skid_valid;

    always @(posedge clock) begin
        if (!reset_n) begin
            clear_seen     <= 1'b1;
            status_dropped <= 1'b0;
            status_missing <= 1'b0;
            status_fit     <= 1'b0;
            status_stray   <= 1'b0;
            status_backpressure <= 1'b0;
            last_missing   <= 8'd0;
            last_dropped   <= 8'd0;
            targets        <= 16'd0;
            drops          <= 16'd0;
        end else begin
            clear_seen     <= clear_strobe;
            status_dropped <= (status_dropped & ~clear_edge) | roi_drop;
            status_missing <= (status_missing & ~clear_edge) | (release_slot & (|missing));
            status_fit     <= (status_fit & ~clear_edge) | (fit_valid & fit_flag);
            status_stray   <= (status_stray & ~clear_edge) | stray;
            status_backpressure <= (status_backpressure & ~clear_edge) | (out_valid & ~res_tready);
            // CLEAR also restarts both counters, and an event in the same cycle counts after it.
            // DROPS holds at 65535, while TARGETS wraps because result word 0 carries its low byte.
            targets        <= (clear_edge ? 16'd0 : targets) + {15'd0, release_slot};
            drops          <= (clear_edge ? 16'd0 : drops) + {15'd0, roi_drop & (clear_edge | ~&drops)};
            if (release_slot) begin
                last_missing <= missing;
                last_dropped <= slot_dropped[8*emit_slot +: 8];
            end else if (clear_edge) begin
                last_missing <= 8'd0;
                last_dropped <= 8'd0;
            end
        end
    end

endmodule
