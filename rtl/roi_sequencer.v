// ==============================================================================
// roi_sequencer.v   Bank pair states and correlation schedule
// ==============================================================================

module roi_sequencer (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        fill_start,
    input  wire        fill_done,
    input  wire        fill_drop,
    input  wire [2:0]  fill_index,
    input  wire        fill_slot,
    input  wire [11:0] slot_start,
    input  wire [7:0]  slot_window,
    output wire [3:0]  pair_free,
    output reg  [3:0]  read_select,
    output reg  [7:0]  read_address,
    output reg  [3:0]  row_write,
    output wire [1:0]  row_pair,
    output reg         copy_load,
    output wire        start_load,
    output wire [5:0]  start_next,
    output wire        array_active,
    output reg         accumulate_enable,
    output reg         accumulate_first,
    output reg         score_load,
    output reg  [5:0]  score_start,
    output reg         score_slot,
    output reg  [2:0]  score_index
);

    localparam FREE    = 2'd0;
    localparam FILLING = 2'd1;
    localparam FULL    = 2'd2;
    localparam BUSY    = 2'd3;

    // ----------------------------------------------------------------------------
    // Row period
    // ----------------------------------------------------------------------------
    // Every row takes 12 cycles. The four pair reads are formed in phases 0 to
    // 3, the row register takes the words in phases 4 to 7, the copies load at
    // the end of phase 8, and the array runs from phase 9 to phase 8 of the
    // next row.
    reg [3:0] phase;
    wire      slot_end;

    assign slot_end = (phase == 4'd11);

    always @(posedge clock) begin
        if (!reset_n) begin
            phase <= 4'd0;
        end else begin
            phase <= slot_end ? 4'd0 : phase + 4'd1;
        end
    end

    // ----------------------------------------------------------------------------
    // Full pairs in fill order
    // ----------------------------------------------------------------------------
    reg [15:0] queue_entries;
    reg [1:0]  queue_head;
    reg [1:0]  queue_tail;
    reg [2:0]  queue_count;
    wire [3:0] head_entry;
    wire       head_slot;
    wire [2:0] head_index;
    wire       start_roi;

    assign head_entry = queue_entries[4*queue_head +: 4];
    assign head_slot  = head_entry[3];
    assign head_index = head_entry[2:0];

    always @(posedge clock) begin
        if (!reset_n) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (fill_done) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (start_roi) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + {2'd0, fill_done} - {2'd0, start_roi};
        end
    end

    // One write enable an entry, because synthesis tools disagree on a
    // part-select written at a variable base.
    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            always @(posedge clock) begin
                if (fill_done & (queue_tail == entry)) begin
                    queue_entries[4*entry +: 4] <= {fill_slot, fill_index};
                end
            end
        end
    endgenerate

    // ----------------------------------------------------------------------------
    // Read token, the ROI and row being read
    // ----------------------------------------------------------------------------
    reg        read_valid;
    reg [5:0]  read_row;
    reg        read_slot;
    reg [2:0]  read_index;
    reg [5:0]  read_start;
    reg [3:0]  read_window;
    wire       read_last_row;

    assign read_last_row = (read_row == 6'd63);
    assign start_roi     = slot_end & (~read_valid | read_last_row) & (queue_count != 3'd0);

    always @(posedge clock) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
        end else if (slot_end) begin
            read_valid <= (read_valid & ~read_last_row) | start_roi;
        end
    end

    always @(posedge clock) begin
        if (slot_end) begin
            if (start_roi) begin
                read_row    <= 6'd0;
                read_slot   <= head_slot;
                read_index  <= head_index;
                read_start  <= slot_start[6*head_slot +: 6];
                read_window <= slot_window[4*head_slot +: 4];
            end else begin
                read_row    <= read_row + 6'd1;
            end
        end
    end

    // ----------------------------------------------------------------------------
    // Pair states
    // ----------------------------------------------------------------------------
    reg [7:0] pair_state;

    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
            wire this_fill;
            wire this_head;
            wire this_read;

            assign this_fill = (fill_index[1:0] == pair);
            assign this_head = (head_index[1:0] == pair);
            assign this_read = (read_index[1:0] == pair);

            // The pair is freed with its last read request, so the first write
            // of the next ROI reaches the bank inputs two cycles after that read.
            always @(posedge clock) begin
                if (!reset_n) begin
                    pair_state[2*pair +: 2] <= FREE;
                end else if (fill_start & this_fill) begin
                    pair_state[2*pair +: 2] <= FILLING;
                end else if (fill_done & this_fill) begin
                    pair_state[2*pair +: 2] <= FULL;
                end else if (fill_drop & this_fill) begin
                    pair_state[2*pair +: 2] <= FREE;
                end else if (start_roi & this_head) begin
                    pair_state[2*pair +: 2] <= BUSY;
                end else if ((phase == 4'd4) & read_valid & read_last_row & this_read) begin
                    pair_state[2*pair +: 2] <= FREE;
                end
            end

            assign pair_free[pair] = (pair_state[2*pair +: 2] == FREE);
        end
    endgenerate

    // ----------------------------------------------------------------------------
    // Read requests and row register writes
    // ----------------------------------------------------------------------------
    always @(posedge clock) begin
        if (!reset_n) begin
            read_select <= 4'd0;
            row_write   <= 4'd0;
            copy_load   <= 1'b0;
        end else begin
            read_select <= (read_valid & (phase < 4'd4)) ? (4'd1 << read_index[1:0]) : 4'd0;
            row_write   <= (read_valid & (phase >= 4'd3) & (phase < 4'd7)) ? (4'd1 << (phase[1:0] + 2'd1)) : 4'd0;
            copy_load   <= read_valid & (phase == 4'd7);
        end
    end

    always @(posedge clock) begin
        read_address <= {read_row, phase[1:0]};
    end

    assign row_pair   = read_index[1:0];
    // The feeder keeps its own copies of read_start for the copies' alignment
    assign start_load = slot_end & start_roi;
    assign start_next = slot_start[6*head_slot +: 6];

    // ----------------------------------------------------------------------------
    // Array token, the row in the copies
    // ----------------------------------------------------------------------------
    reg        array_valid;
    reg        array_first;
    reg        array_last;
    reg [3:0]  array_window;
    reg        array_slot;
    reg [2:0]  array_index;
    reg [5:0]  array_start;
    reg        accumulate_last;
    wire [3:0] step;
    wire       roi_end;

    assign array_active = array_valid;
    assign step         = (phase >= 4'd9) ? phase - 4'd8 : phase + 4'd4;
    assign roi_end      = array_valid & array_last & (phase == 4'd8);

    always @(posedge clock) begin
        if (!reset_n) begin
            array_valid <= 1'b0;
        end else if (phase == 4'd8) begin
            array_valid <= read_valid;
        end
    end

    always @(posedge clock) begin
        if (phase == 4'd8) begin
            array_first  <= (read_row == 6'd0);
            array_last   <= read_last_row;
            array_window <= read_window;
            array_slot   <= read_slot;
            array_index  <= read_index;
            array_start  <= read_start;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            accumulate_enable <= 1'b0;
            accumulate_first  <= 1'b0;
            accumulate_last   <= 1'b0;
            score_load        <= 1'b0;
        end else begin
            accumulate_enable <= array_valid & (step <= array_window);
            accumulate_first  <= array_valid & array_first & (phase == 4'd9);
            accumulate_last   <= roi_end;
            score_load        <= accumulate_last;
        end
    end

    always @(posedge clock) begin
        if (roi_end) begin
            score_start <= array_start;
            score_slot  <= array_slot;
            score_index <= array_index;
        end
    end

endmodule
