// ==============================================================================
// mirror_feeder.v   Row register and mirrored shifting copies
// ==============================================================================

module mirror_feeder #(
    parameter LANES = 32
) (
    input  wire               clock,
    input  wire               scan_enable,
    input  wire [511:0]       bank_data,
    input  wire [1:0]         row_pair,
    input  wire [3:0]         row_write,
    input  wire               copy_load,
    input  wire               array_active,
    /* verilator lint_off UNUSEDSIGNAL */
    // With 40 lanes the search start is always 12 and needs no alignment
    input  wire               start_load,
    input  wire [5:0]         start_next,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [8*LANES-1:0] taps_above,
    output wire [8*LANES-1:0] taps_below
);

    function integer width_of;
        input integer value;
        integer remaining;
        begin
            width_of  = 0;
            remaining = value;
            while (remaining > 0) begin
                width_of  = width_of + 1;
                remaining = remaining / 2;
            end
        end
    endfunction

    // At a load the above copy holds p[s+1+j] at pixel j and the below copy
    // holds p[s-12+j], so after t-1 shifts lane k finds p[c+t] at above pixel k
    // and p[c-t] at below pixel k+11.
    localparam COPY   = LANES + 11;
    localparam SPAN   = LANES + 24;
    localparam OFFSET = width_of(40 - LANES);
    localparam GROUPS = (COPY + 7) / 8;

    // ----------------------------------------------------------------------------
    // Row register, a word pair per cycle from the selected bank pair
    // ----------------------------------------------------------------------------
    wire [511:0] row;
    wire [63:0]  west_word;
    wire [63:0]  east_word;

    assign west_word = bank_data[128*row_pair +: 64];
    assign east_word = bank_data[128*row_pair + 64 +: 64];

    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : g_word
            wire       west_clock;
            wire       east_clock;
            reg [63:0] west_pixels;
            reg [63:0] east_pixels;

            clock_gate u_west_gate (
                .clock       (clock),
                .enable      (row_write[word]),
                .scan_enable (scan_enable),
                .gated_clock (west_clock)
            );

            clock_gate u_east_gate (
                .clock       (clock),
                .enable      (row_write[word]),
                .scan_enable (scan_enable),
                .gated_clock (east_clock)
            );

            always @(posedge west_clock) begin
                west_pixels <= west_word;
            end

            always @(posedge east_clock) begin
                east_pixels <= east_word;
            end

            assign row[64*word +: 64]       = west_pixels;
            assign row[256 + 64*word +: 64] = east_pixels;
        end
    endgenerate

    // ----------------------------------------------------------------------------
    // Alignment by the search start
    // ----------------------------------------------------------------------------
    // The row shifts down by the offset (search start minus 12) in bytes, one
    // stage for each offset bit, largest first. Each slice of 16 row bytes
    // takes its selects from its own copy of read_start, because a single
    // register fanned out over the whole lane strip. keep stops synthesis
    // from merging the copies. Legal search starts keep the offset at
    // 40 - LANES or below, so no byte beyond the row is selected.
    localparam BYTES  = 64;
    localparam SLICE  = 16;
    localparam SLICES = BYTES / SLICE;

    wire [8*SPAN-1:0] aligned;

    genvar slice;
    genvar level;
    genvar index;
    generate
        if (OFFSET > 0) begin : g_shift
            wire [SLICES*OFFSET-1:0]      slice_offset;
            wire [8*BYTES*(OFFSET+1)-1:0] stages;

            for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_slice
                reg  [5:0] start;
                wire [5:0] offset;

                (* keep *)
                always @(posedge clock) begin
                    if (start_load) begin
                        start <= start_next;
                    end
                end

                assign offset = start - 6'd12;
                assign slice_offset[OFFSET*slice +: OFFSET] = offset[OFFSET-1:0];
            end

            assign stages[8*BYTES-1:0] = row;

            for (level = 0; level < OFFSET; level = level + 1) begin : g_level
                localparam STEP = 1 << (OFFSET - 1 - level);

                for (index = 0; index < BYTES; index = index + 1) begin : g_byte
                    wire       select;
                    wire [7:0] stay;
                    wire [7:0] move;

                    assign select = slice_offset[OFFSET*(index/SLICE) + OFFSET - 1 - level];
                    assign stay   = stages[8*BYTES*level + 8*index +: 8];
                    if (index + STEP < BYTES) begin : g_inside
                        assign move = stages[8*BYTES*level + 8*(index+STEP) +: 8];
                    end else begin : g_beyond
                        assign move = 8'd0;
                    end
                    assign stages[8*BYTES*(level+1) + 8*index +: 8] = select ? move : stay;
                end
            end

            assign aligned = stages[8*BYTES*OFFSET +: 8*SPAN];
        end else begin : g_fixed
            assign aligned = row[8*SPAN-1:0];
        end
    endgenerate

    // ----------------------------------------------------------------------------
    // Copies A and B
    // ----------------------------------------------------------------------------
    wire [8*COPY-1:0] copy_above;
    wire [8*COPY-1:0] copy_below;

    genvar group;
    genvar pixel;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            wire group_clock;

            clock_gate u_copy_gate (
                .clock       (clock),
                .enable      (copy_load | array_active),
                .scan_enable (scan_enable),
                .gated_clock (group_clock)
            );

            for (pixel = 8*group; pixel < 8*group + 8 && pixel < COPY; pixel = pixel + 1) begin : g_pixel
                reg [7:0] above;
                reg [7:0] below;

                // The end pixels shift in a value that no lane reads
                if (pixel == COPY - 1) begin : g_above_end
                    always @(posedge group_clock) begin
                        above <= aligned[8*(pixel+13) +: 8];
                    end
                end else begin : g_above
                    always @(posedge group_clock) begin
                        above <= copy_load ? aligned[8*(pixel+13) +: 8] : copy_above[8*(pixel+1) +: 8];
                    end
                end

                if (pixel == 0) begin : g_below_end
                    always @(posedge group_clock) begin
                        below <= aligned[8*pixel +: 8];
                    end
                end else begin : g_below
                    always @(posedge group_clock) begin
                        below <= copy_load ? aligned[8*pixel +: 8] : copy_below[8*(pixel-1) +: 8];
                    end
                end

                assign copy_above[8*pixel +: 8] = above;
                assign copy_below[8*pixel +: 8] = below;
            end
        end
    endgenerate

    assign taps_above = copy_above[8*LANES-1:0];
    assign taps_below = copy_below[8*COPY-1:88];

endmodule
