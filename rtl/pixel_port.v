// ==============================================================================
// pixel_port.v   Pixel stream slave, framing and bank writer
// ==============================================================================

module pixel_port (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_enable,
    input  wire        pix_tvalid,
    output reg         pix_tready,
    input  wire [63:0] pix_tdata,
    input  wire        pix_tlast,
    input  wire [3:0]  pix_tuser,
    input  wire        flush_strobe,
    input  wire [3:0]  pair_free,
    input  wire [1:0]  slot_taken,
    output reg         fill_start,
    output reg         fill_done,
    output reg         fill_drop,
    output reg  [2:0]  roi_index,
    output reg         roi_slot,
    output reg         roi_member,
    output reg         roi_drop,
    output reg         target_open,
    output reg         target_close,
    output reg         close_slot,
    output reg         stray,
    output reg  [7:0]  write_select,
    output reg  [7:0]  write_address,
    output reg  [63:0] write_data,
    output wire        status_open,
    output wire        input_empty
);

    localparam NONE      = 2'd0;
    localparam P0_OPEN   = 2'd1;
    localparam P0_CLOSED = 2'd2;
    localparam P180_OPEN = 2'd3;

    // ----------------------------------------------------------------------------
    // Pin registers
    // ----------------------------------------------------------------------------
    // The data pins go straight to flip-flops. A beat is counted only where
    // pix_tready was high in the cycle that the pins were sampled.
    reg        pin_valid;
    reg [63:0] pin_data;
    reg        pin_last;
    reg [3:0]  pin_user;
    reg        pin_ready;
    wire       beat_in;

    always @(posedge clock) begin
        pin_valid <= pix_tvalid;
        pin_data  <= pix_tdata;
        pin_last  <= pix_tlast;
        pin_user  <= pix_tuser;
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            pin_ready <= 1'b0;
        end else begin
            pin_ready <= pix_tready;
        end
    end

    assign beat_in = pin_valid & pin_ready;

    // ----------------------------------------------------------------------------
    // Three-entry input buffer
    // ----------------------------------------------------------------------------
    reg  [1:0]   buffer_count;
    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    reg  [2:0]   stream_type;
    wire         pin_match;
    wire [209:0] entries;
    wire [69:0]  head;
    wire         take;

    // Each beat is compared on entry with the type of the latest first beat
    // ahead of it, which is the ROI the writer holds when the beat reaches the
    // head. The stored bit keeps the compare with roi_index off the head select.
    always @(posedge clock) begin
        if (beat_in & pin_user[3]) begin
            stream_type <= pin_user[2:0];
        end
    end

    assign pin_match = (pin_user[2:0] == stream_type);

    genvar entry;
    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : g_entry
            wire       entry_clock;
            reg [69:0] beat;

            clock_gate u_entry_gate (
                .clock       (clock),
                .enable      (beat_in & (write_pointer == entry)),
                .scan_enable (scan_enable),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                beat <= {pin_match, pin_user, pin_last, pin_data};
            end

            assign entries[70*entry +: 70] = beat;
        end
    endgenerate

    assign head = (read_pointer == 2'd0) ? entries[69:0] : (read_pointer == 2'd1) ? entries[139:70] : entries[209:140];

    wire [2:0] count_next;
    wire [2:0] room_needed;

    assign count_next  = {1'b0, buffer_count} + {2'd0, beat_in} - {2'd0, take};
    assign room_needed = count_next + {2'd0, pix_tready};

    // pix_tready is set only while the buffer can hold the beat in the pin
    // register and one more, even if the writer takes nothing meanwhile.
    always @(posedge clock) begin
        if (!reset_n) begin
            buffer_count  <= 2'd0;
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            pix_tready    <= 1'b0;
        end else begin
            buffer_count <= count_next[1:0];
            if (beat_in) begin
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            end
            if (take) begin
                read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
            end
            pix_tready <= (room_needed <= 3'd2);
        end
    end

    // ----------------------------------------------------------------------------
    // Head beat
    // ----------------------------------------------------------------------------
    wire        head_valid;
    wire [63:0] head_data;
    wire        head_last;
    wire        head_first;
    wire [2:0]  head_type;
    wire [1:0]  head_pair;
    wire        head_turned;
    wire        head_match;

    assign head_valid  = (buffer_count != 2'd0);
    assign head_data   = head[63:0];
    assign head_last   = head[64];
    assign head_first  = head[68];
    assign head_type   = head[67:65];
    assign head_pair   = head[66:65];
    assign head_turned = head[67];
    assign head_match  = head[69];

    // ----------------------------------------------------------------------------
    // FLUSH edge
    // ----------------------------------------------------------------------------
    // flush_seen starts high, so a strobe already high when reset ends is lost
    reg  flush_seen;
    wire flush_edge;

    always @(posedge clock) begin
        if (!reset_n) begin
            flush_seen <= 1'b1;
        end else begin
            flush_seen <= flush_strobe;
        end
    end

    assign flush_edge = flush_strobe & ~flush_seen;

    // ----------------------------------------------------------------------------
    // Pass and target rules for a first beat
    // ----------------------------------------------------------------------------
    reg  [1:0] target_state;
    reg  [3:0] pass_set;
    reg        open_slot;
    wire       in_set;
    wire       new_target;
    wire       turn_pass;
    wire [3:0] type_bit;
    wire       pass_full;
    wire       slot_ready;

    assign type_bit   = 4'd1 << head_pair;
    assign in_set     = |(pass_set & type_bit);
    assign pass_full  = &(pass_set | type_bit);
    assign new_target = (target_state == NONE)
                      | ((target_state == P0_OPEN) & ~head_turned & in_set)
                      | ((target_state == P0_CLOSED) & ~head_turned)
                      | ((target_state == P180_OPEN) & (~head_turned | in_set));
    assign turn_pass  = ~new_target & head_turned & (target_state != P180_OPEN);
    assign slot_ready = ~new_target | ~slot_taken[~open_slot];

    // ----------------------------------------------------------------------------
    // Writer
    // ----------------------------------------------------------------------------
    reg        writing;
    reg [8:0]  beat_count;
    reg        final_beat;
    wire       can_start;
    wire       start_good;
    wire       start_dropped;
    wire       continuing;
    wire       mismatch;
    wire       good_end;
    wire       bad_end;
    wire       write_beat;
    wire       restart;
    wire       write_drop;
    wire       discard_stray;
    wire [1:0] write_pair;
    wire [8:0] write_count;

    assign can_start     = ~writing & head_valid & head_first & ~flush_edge & pair_free[head_pair] & slot_ready;
    assign start_good    = can_start & ~head_last;
    assign start_dropped = can_start & head_last;
    assign discard_stray = ~writing & head_valid & ~head_first;

    assign continuing    = writing & head_valid & ~head_first;
    assign restart       = writing & head_valid & head_first;
    assign mismatch      = continuing & ~head_match;
    assign good_end      = continuing & ~mismatch & final_beat & head_last;
    assign bad_end       = continuing & ~mismatch & (final_beat ^ head_last);
    assign write_beat    = continuing & ~mismatch & ~bad_end;
    assign write_drop    = restart | mismatch | bad_end;

    assign take          = continuing | discard_stray | can_start;

    assign write_pair    = writing ? roi_index[1:0] : head_pair;
    assign write_count   = writing ? beat_count : 9'd0;

    always @(posedge clock) begin
        if (!reset_n) begin
            writing      <= 1'b0;
            fill_start   <= 1'b0;
            fill_done    <= 1'b0;
            fill_drop    <= 1'b0;
            roi_member   <= 1'b0;
            roi_drop     <= 1'b0;
            stray        <= 1'b0;
            write_select <= 8'd0;
        end else begin
            if (start_good) begin
                writing <= 1'b1;
            end else if (good_end | write_drop) begin
                writing <= 1'b0;
            end
            fill_start   <= start_good;
            fill_done    <= good_end;
            fill_drop    <= write_drop;
            roi_member   <= can_start;
            roi_drop     <= write_drop | start_dropped;
            stray        <= discard_stray;
            write_select <= (start_good | write_beat) ? (8'd1 << {write_pair, write_count[2]}) : 8'd0;
        end
    end

    always @(posedge clock) begin
        if (can_start) begin
            beat_count <= 9'd1;
            final_beat <= 1'b0;
            roi_index  <= head_type;
            roi_slot   <= new_target ? ~open_slot : open_slot;
        end else if (write_beat) begin
            beat_count <= beat_count + 9'd1;
            final_beat <= (beat_count == 9'd510);
        end
        write_address <= {write_count[8:3], write_count[1:0]};
        write_data    <= head_data;
    end

    // ----------------------------------------------------------------------------
    // Open target and pass
    // ----------------------------------------------------------------------------
    always @(posedge clock) begin
        if (!reset_n) begin
            target_state <= NONE;
            open_slot    <= 1'b1;
            target_open  <= 1'b0;
            target_close <= 1'b0;
        end else begin
            target_open  <= can_start & new_target;
            target_close <= 1'b0;
            if (flush_edge) begin
                target_state <= NONE;
                target_close <= (target_state != NONE);
            end else if (can_start) begin
                if (new_target) begin
                    target_state <= head_turned ? P180_OPEN : P0_OPEN;
                    open_slot    <= ~open_slot;
                    target_close <= (target_state != NONE);
                end else if (turn_pass) begin
                    target_state <= P180_OPEN;
                end else if (pass_full) begin
                    target_state <= (target_state == P180_OPEN) ? NONE : P0_CLOSED;
                    target_close <= (target_state == P180_OPEN);
                end
            end
        end
    end

    always @(posedge clock) begin
        if (can_start) begin
            pass_set <= (new_target | turn_pass) ? type_bit : (pass_set | type_bit);
        end
        if (flush_edge | can_start) begin
            close_slot <= open_slot;
        end
    end

    assign status_open = (target_state != NONE);
    assign input_empty = ~beat_in & (buffer_count == 2'd0);

endmodule
