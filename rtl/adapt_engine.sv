// ============================================================================
// adapt_engine.sv  Report checks, tap steps and accumulator requests
// ============================================================================

module adapt_engine #(
    parameter int TAPS = 6
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              report_empty,
    input  logic [14:0]       report_data,
    output logic              report_pop,
    input  logic [7:0]        dac_tag,
    input  logic              read_slot,
    input  logic [8:0]        words_sent,
    output logic              history_read,
    output logic [7:0]        history_tag,
    output logic [5:0]        history_pos,
    input  logic [2*TAPS-1:0] history_window,
    input  logic              adapt_taps,
    input  logic              adapt_offsets,
    input  logic [15:0]       swap_count,
    output logic [2*TAPS-1:0] step_up,
    output logic [2*TAPS-1:0] step_down,
    output logic              accum_add,
    output logic [6:0]        accum_addr,
    output logic              accum_down,
    input  logic              accum_clearing,
    output logic              swap_request,
    input  logic              swap_taken,
    input  logic              accepted_clear,
    input  logic              dropped_clear,
    output logic [15:0]       accepted_count,
    output logic [15:0]       dropped_count,
    output logic [8:0]        last_age
);

    // ------------------------------------------------------------------------
    // Acceptance range
    // ------------------------------------------------------------------------

    // The history is written six words behind the DAC register, so a tag
    // difference R is read as the age 7 + ((R - 7) mod 256), and ages 9 to
    // min(262, N-1) are accepted. In a read cycle with tag T that is the tag
    // range T-6 (mod 256) to T-9, or 1 to T-9 while N-1 < 262, and it may
    // wrap through 0. The bounds are registered in the cycle before, where
    // dac_tag is T-1 and words_sent is N-1, so that only two compares lie
    // between the report queue and the SRAM pins. The range is never empty
    // when a report can be taken, because the accumulator clear holds
    // reports off until N > 120.
    logic [7:0] oldest_next;
    logic [7:0] newest_next;
    logic [7:0] oldest_tag;
    logic [7:0] newest_tag;
    logic       range_wraps;

    assign oldest_next = (words_sent >= 9'd262) ? dac_tag - 8'd5 : 8'd1;
    assign newest_next = dac_tag - 8'd8;

    always_ff @(posedge clk) begin
        oldest_tag  <= oldest_next;
        newest_tag  <= newest_next;
        range_wraps <= oldest_next > newest_next;
    end

    // ------------------------------------------------------------------------
    // Report pop and verdict
    // ------------------------------------------------------------------------

    // The queue head is copied into a flop while the queue shows an entry,
    // and the copy is used only while that is still so. The words of the
    // link-domain queue then reach no logic of this domain before a flop
    // whose enable comes from the synchronized pointers. A copy is invalid for
    // one cycle after a pop, while the next head is loaded.
    logic        held_valid;
    logic [14:0] held_report;

    always_ff @(posedge clk) begin
        if (rst) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= ~report_empty & ~report_pop;
        end
    end

    always_ff @(posedge clk) begin
        if (!report_empty) begin
            held_report <= report_data;
        end
    end

    logic [7:0] report_tag;
    logic [5:0] report_pos;
    logic       report_sign;
    logic [7:0] age;
    logic       after_oldest;
    logic       before_newest;
    logic       in_range;
    logic       accept;

    assign report_tag  = held_report[14:7];
    assign report_pos  = held_report[6:1];
    assign report_sign = held_report[0];

    assign report_pop    = read_slot & held_valid & ~report_empty & ~accum_clearing;
    assign age           = dac_tag - report_tag;
    assign after_oldest  = report_tag >= oldest_tag;
    assign before_newest = report_tag <= newest_tag;
    assign in_range      = range_wraps ? (after_oldest | before_newest) : (after_oldest & before_newest);
    assign accept        = (report_pos <= 6'd47) & in_range;

    assign history_read = report_pop & accept;
    assign history_tag  = report_tag;
    assign history_pos  = report_pos;

    // ------------------------------------------------------------------------
    // Report counters and last age
    // ------------------------------------------------------------------------

    // The verdict is counted in the next cycle, off the path from the report
    // queue. A clear in the verdict cycle drops the count, as a clear in the
    // same cycle would.
    logic count_accepted;
    logic count_dropped;

    always_ff @(posedge clk) begin
        if (rst) begin
            count_accepted <= 1'b0;
            count_dropped  <= 1'b0;
        end else begin
            count_accepted <= history_read & ~accepted_clear;
            count_dropped  <= report_pop & ~accept & ~dropped_clear;
        end
    end

    always_ff @(posedge clk) begin
        if (rst | accepted_clear) begin
            accepted_count <= 16'd0;
        end else if (count_accepted) begin
            accepted_count <= accepted_count + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst | dropped_clear) begin
            dropped_count <= 16'd0;
        end else if (count_dropped) begin
            dropped_count <= dropped_count + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            last_age <= 9'd0;
        end else if (report_pop) begin
            last_age <= {accept, age};
        end
    end

    // ------------------------------------------------------------------------
    // Fetch and window stages
    // ------------------------------------------------------------------------

    // The window arrives from the SRAMs in the cycle after the read and is
    // registered here, so the steps and the accumulator request leave this
    // module two cycles after the pop, straight from registers.
    logic              fetched;
    logic [2:0]        fetch_slice;
    logic              fetch_sign;
    logic              window_valid;
    logic [2:0]        window_slice;
    logic              window_sign;
    logic [2*TAPS-1:0] window;

    always_ff @(posedge clk) begin
        if (rst) begin
            fetched      <= 1'b0;
            window_valid <= 1'b0;
        end else begin
            fetched      <= history_read;
            window_valid <= fetched;
        end
    end

    always_ff @(posedge clk) begin
        if (history_read) begin
            fetch_slice <= report_pos[2:0];
            fetch_sign  <= report_sign;
        end
    end

    always_ff @(posedge clk) begin
        if (fetched) begin
            window_slice <= fetch_slice;
            window_sign  <= fetch_sign;
            window       <= history_window;
        end
    end

    // ------------------------------------------------------------------------
    // Tap steps
    // ------------------------------------------------------------------------

    // Tap k sees the level at p+1-k, window index TAPS-1-k. Its coefficient
    // is f(3, k) for levels 0 and 3, and it steps by -e * sign(a).
    logic [1:0] tap_level;
    logic       tap_outer;
    logic       tap_down;

    always_comb begin
        step_up   = '0;
        step_down = '0;
        tap_level = 2'd0;
        tap_outer = 1'b0;
        tap_down  = 1'b0;
        for (int k = 0; k < TAPS; k++) begin
            tap_level = window[2*(TAPS-1-k) +: 2];
            tap_outer = tap_level[1] ~^ tap_level[0];
            tap_down  = tap_level[1] ^ window_sign;
            step_up[2*k + int'(tap_outer)]   = window_valid & adapt_taps & ~tap_down;
            step_down[2*k + int'(tap_outer)] = window_valid & adapt_taps & tap_down;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulator request
    // ------------------------------------------------------------------------

    // Entry 16s + 4y(p-1) + y(p), levels at window indices TAPS-3 and TAPS-2
    assign accum_add  = window_valid & adapt_offsets;
    assign accum_addr = {window_slice, window[2*(TAPS-3) +: 2], window[2*(TAPS-2) +: 2]};
    assign accum_down = window_sign;

    // ------------------------------------------------------------------------
    // Swap count
    // ------------------------------------------------------------------------

    // The count restarts at the swap, which is never taken in an add cycle
    logic [15:0] offset_count;
    logic [15:0] offset_count_next;

    always_comb begin
        offset_count_next = swap_taken ? 16'd0 : offset_count;
        if (accum_add) begin
            offset_count_next = offset_count_next + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            offset_count <= 16'd0;
            swap_request <= 1'b0;
        end else begin
            offset_count <= offset_count_next;
            swap_request <= (swap_count != 16'd0) & ((swap_request & ~swap_taken) | (offset_count_next >= swap_count));
        end
    end

endmodule
