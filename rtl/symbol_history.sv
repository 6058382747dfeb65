// ============================================================================
// symbol_history.sv  Levels of 256 sent words, written six words late
// ============================================================================

module symbol_history #(
    parameter int TAPS = 6
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,
    input  logic [95:0]       dac_level,
    output logic [7:0]        dac_tag,
    output logic              read_slot,
    output logic [8:0]        words_sent,
    input  logic              read,
    input  logic [7:0]        read_tag,
    input  logic [5:0]        read_pos,
    output logic [2*TAPS-1:0] read_window
);

    // ------------------------------------------------------------------------
    // Word counter
    // ------------------------------------------------------------------------

    // N starts at -7 so that it reads 0 when word 0, taken by S0 at the first
    // edge out of reset, reaches the DAC register six edges later. Pairs
    // before word 0 are written as well, because no accepted report reaches
    // them.
    logic [9:0] word_number;
    logic       word_started;
    logic       write_slot;

    always_ff @(posedge clk) begin
        if (rst) begin
            word_number <= 10'h3F9;
            dac_tag     <= 8'hF9;
        end else begin
            dac_tag <= dac_tag + 8'd1;
            if (word_number != 10'd511) begin
                word_number <= word_number + 10'd1;
            end
        end
    end

    assign word_started = ~word_number[9];
    assign words_sent   = word_started ? word_number[8:0] : 9'd0;
    assign read_slot    = word_started & dac_tag[0];
    assign write_slot   = ~dac_tag[0];

    // ------------------------------------------------------------------------
    // History write register and delay line
    // ------------------------------------------------------------------------

    localparam int DELAY_PAIRS = 3;

    logic         even_enable;
    logic         odd_enable;
    logic         even_clk;
    logic         odd_clk;
    logic [95:0]  even_word;
    logic [95:0]  odd_word;
    logic [6:0]   write_entry;

    logic [DELAY_PAIRS-1:0][191:0] delay_pair;

    assign even_enable = ~dac_tag[0];
    assign odd_enable  = dac_tag[0];

    clock_gate u_gate_even (
        .clk         (clk),
        .enable      (even_enable),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
    );

    clock_gate u_gate_odd (
        .clk         (clk),
        .enable      (odd_enable),
        .test_enable (scan_en),
        .gated_clk   (odd_clk)
    );

    always_ff @(posedge even_clk) begin
        if (even_enable) begin
            even_word <= dac_level;
        end
    end

    always_ff @(posedge odd_clk) begin
        if (odd_enable) begin
            odd_word <= dac_level;
        end
    end

    // Each pair waits three write cycles before it is written. The SRAMs
    // then trail the DAC register by six more words, the largest delay of a
    // report from link_in to its read cycle, so a report that is 256 cycles
    // old at link_in still finds its word. The stages need no reset, because
    // the pairs that they carry out of reset are older than word 0.
    always_ff @(posedge even_clk) begin
        delay_pair[0] <= {odd_word, even_word};
        for (int i = 1; i < DELAY_PAIRS; i++) begin
            delay_pair[i] <= delay_pair[i-1];
        end
    end

    // The pair (T-8, T-7) is written while word T is in the DAC register
    assign write_entry = dac_tag[7:1] - 7'(1 + DELAY_PAIRS);

    // ------------------------------------------------------------------------
    // Read addresses
    // ------------------------------------------------------------------------

    // Within a pair the window starts at level 48*(w mod 2) + p - (TAPS-2),
    // taken mod 128. Bits 6:5 name its 32-level chunk (3 is the last chunk of
    // the previous pair) and bits 4:0 the level inside it. The window ends in
    // the next chunk at most, which always lies in another macro.
    logic [6:0] start_level;
    logic [1:0] start_chunk;
    logic [6:0] pair;
    logic [6:0] pair_next;
    logic [6:0] pair_previous;
    logic [2:0] read_macro;
    logic [6:0] read_entry [3];

    assign start_level   = {1'b0, read_tag[0], read_tag[0], 4'b0000} + {1'b0, read_pos} - 7'(TAPS - 2);
    assign start_chunk   = start_level[6:5];
    assign pair          = read_tag[7:1];
    assign pair_next     = pair + 7'd1;
    assign pair_previous = pair - 7'd1;

    assign read_macro[0] = read & (start_chunk != 2'd1);
    assign read_macro[1] = read & ~start_chunk[1];
    assign read_macro[2] = read & (start_chunk != 2'd0);

    assign read_entry[0] = (start_chunk == 2'd2) ? pair_next : pair;
    assign read_entry[1] = pair;
    assign read_entry[2] = (start_chunk == 2'd3) ? pair_previous : pair;

    // ------------------------------------------------------------------------
    // History SRAMs
    // ------------------------------------------------------------------------

    logic [191:0] pair_levels;
    logic [2:0]   macro_enable;
    logic [6:0]   macro_addr [3];
    logic [63:0]  macro_rdata [3];

    assign pair_levels = delay_pair[DELAY_PAIRS-1];

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            macro_enable[m] = write_slot | read_macro[m];
            macro_addr[m]   = write_slot ? write_entry : read_entry[m];
        end
    end

    sram_128x64 u_sram0 (
        .clk   (clk),
        .ce    (macro_enable[0]),
        .we    (write_slot),
        .addr  (macro_addr[0]),
        .wdata (pair_levels[63:0]),
        .rdata (macro_rdata[0])
    );

    sram_128x64 u_sram1 (
        .clk   (clk),
        .ce    (macro_enable[1]),
        .we    (write_slot),
        .addr  (macro_addr[1]),
        .wdata (pair_levels[127:64]),
        .rdata (macro_rdata[1])
    );

    sram_128x64 u_sram2 (
        .clk   (clk),
        .ce    (macro_enable[2]),
        .we    (write_slot),
        .addr  (macro_addr[2]),
        .wdata (pair_levels[191:128]),
        .rdata (macro_rdata[2])
    );

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    logic [1:0]   fetch_chunk;
    logic [4:0]   fetch_offset;
    logic [127:0] fetch_levels;

    always_ff @(posedge clk) begin
        if (read) begin
            fetch_chunk  <= start_chunk;
            fetch_offset <= start_level[4:0];
        end
    end

    always_comb begin
        case (fetch_chunk)
            2'd0:    fetch_levels = {macro_rdata[1], macro_rdata[0]};
            2'd1:    fetch_levels = {macro_rdata[2], macro_rdata[1]};
            default: fetch_levels = {macro_rdata[0], macro_rdata[2]};
        endcase
    end

    assign read_window = (2*TAPS)'(fetch_levels >> {fetch_offset, 1'b0});

endmodule
