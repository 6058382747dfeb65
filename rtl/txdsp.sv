// ============================================================================
// txdsp.sv  PAM4 transmit DSP, top level
// ============================================================================

module txdsp #(
    parameter int TAPS = 6
) (
    input  logic         tx_clk,
    input  logic         tx_rst_n,
    input  logic [95:0]  pcs_sym,
    input  logic         pcs_valid,
    output logic [383:0] dac_code,

    input  logic         link_clk,
    input  logic         link_rst_n,
    input  logic [31:0]  link_in_data,
    input  logic         link_in_valid,
    output logic         link_in_ready,
    output logic [31:0]  link_out_data,
    output logic         link_out_valid,
    input  logic         link_out_ready,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int WINDOW_BITS = 2 * (TAPS + 47);
    localparam int TABLE_BITS  = TAPS / 2 * 8 * 10;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // The transmit logic reset comes from u_tx_port, which holds it off
    // until the link port has closed.
    logic tx_reset_request;
    logic tx_rst;
    logic link_rst;

    reset_sync u_tx_reset (
        .clk       (tx_clk),
        .rst_n_pin (tx_rst_n),
        .scan_mode (scan_mode),
        .rst       (tx_reset_request)
    );

    reset_sync u_link_reset (
        .clk       (link_clk),
        .rst_n_pin (link_rst_n),
        .scan_mode (scan_mode),
        .rst       (link_rst)
    );

    // ------------------------------------------------------------------------
    // Precoder, S0 to S3
    // ------------------------------------------------------------------------

    logic [WINDOW_BITS-1:0] window;

    precoder #(.TAPS(TAPS)) u_precoder (
        .clk       (tx_clk),
        .rst       (tx_rst),
        .pcs_sym   (pcs_sym),
        .pcs_valid (pcs_valid),
        .window    (window)
    );

    // ------------------------------------------------------------------------
    // FFE, correction and DAC register, S4 to S6
    // ------------------------------------------------------------------------

    logic                  tables_apply;
    logic [TABLE_BITS-1:0] shadow_tables;
    logic                  offset_write;
    logic [6:0]            offset_write_addr;
    logic [5:0]            offset_write_data;
    logic                  offset_step;
    logic [6:0]            offset_step_addr;
    logic                  offset_step_down;
    logic [6:0]            offset_read_addr;
    logic [5:0]            offset_read_data;
    logic [5:0]            table_read_addr;
    logic [9:0]            table_read_data;
    logic [95:0]           dac_level;

    ffe #(.TAPS(TAPS)) u_ffe (
        .clk               (tx_clk),
        .rst               (tx_rst),
        .scan_en           (scan_en),
        .window            (window),
        .tables_apply      (tables_apply),
        .shadow_tables     (shadow_tables),
        .offset_write      (offset_write),
        .offset_write_addr (offset_write_addr),
        .offset_write_data (offset_write_data),
        .offset_step       (offset_step),
        .offset_step_addr  (offset_step_addr),
        .offset_step_down  (offset_step_down),
        .offset_read_addr  (offset_read_addr),
        .offset_read_data  (offset_read_data),
        .table_read_addr   (table_read_addr),
        .table_read_data   (table_read_data),
        .dac_code          (dac_code),
        .dac_level         (dac_level)
    );

    // ------------------------------------------------------------------------
    // Table engine
    // ------------------------------------------------------------------------

    logic              coef_write;
    logic [4:0]        coef_write_addr;
    logic [9:0]        coef_write_data;
    logic [4:0]        coef_read_addr;
    logic [9:0]        coef_read_data;
    logic [2*TAPS-1:0] step_up;
    logic [2*TAPS-1:0] step_down;
    logic              tables_busy;

    table_engine #(.TAPS(TAPS)) u_tables (
        .clk             (tx_clk),
        .rst             (tx_rst),
        .scan_en         (scan_en),
        .coef_write      (coef_write),
        .coef_write_addr (coef_write_addr),
        .coef_write_data (coef_write_data),
        .step_up         (step_up),
        .step_down       (step_down),
        .coef_read_addr  (coef_read_addr),
        .coef_read_data  (coef_read_data),
        .tables_apply    (tables_apply),
        .shadow_tables   (shadow_tables),
        .busy            (tables_busy)
    );

    // ------------------------------------------------------------------------
    // Symbol history
    // ------------------------------------------------------------------------

    logic [7:0]        dac_tag;
    logic              read_slot;
    logic [8:0]        words_sent;
    logic              history_read;
    logic [7:0]        history_read_tag;
    logic [5:0]        history_read_pos;
    logic [2*TAPS-1:0] history_window;

    symbol_history #(.TAPS(TAPS)) u_history (
        .clk         (tx_clk),
        .rst         (tx_rst),
        .scan_en     (scan_en),
        .dac_level   (dac_level),
        .dac_tag     (dac_tag),
        .read_slot   (read_slot),
        .words_sent  (words_sent),
        .read        (history_read),
        .read_tag    (history_read_tag),
        .read_pos    (history_read_pos),
        .read_window (history_window)
    );

    // ------------------------------------------------------------------------
    // Adaptation engine and correction accumulators
    // ------------------------------------------------------------------------

    logic        report_empty;
    logic [14:0] report_data;
    logic        report_pop;
    logic        adapt_taps;
    logic        adapt_offsets;
    logic [15:0] swap_count;
    logic        accum_add;
    logic [6:0]  accum_addr;
    logic        accum_down;
    logic        accum_clearing;
    logic        accum_draining;
    logic        active_bank;
    logic        swap_request;
    logic        swap_taken;
    logic        accepted_clear;
    logic        dropped_clear;
    logic [15:0] accepted_count;
    logic [15:0] dropped_count;
    logic [8:0]  last_age;

    adapt_engine #(.TAPS(TAPS)) u_adapt (
        .clk            (tx_clk),
        .rst            (tx_rst),
        .report_empty   (report_empty),
        .report_data    (report_data),
        .report_pop     (report_pop),
        .dac_tag        (dac_tag),
        .read_slot      (read_slot),
        .words_sent     (words_sent),
        .history_read   (history_read),
        .history_tag    (history_read_tag),
        .history_pos    (history_read_pos),
        .history_window (history_window),
        .adapt_taps     (adapt_taps),
        .adapt_offsets  (adapt_offsets),
        .swap_count     (swap_count),
        .step_up        (step_up),
        .step_down      (step_down),
        .accum_add      (accum_add),
        .accum_addr     (accum_addr),
        .accum_down     (accum_down),
        .accum_clearing (accum_clearing),
        .swap_request   (swap_request),
        .swap_taken     (swap_taken),
        .accepted_clear (accepted_clear),
        .dropped_clear  (dropped_clear),
        .accepted_count (accepted_count),
        .dropped_count  (dropped_count),
        .last_age       (last_age)
    );

    correction_accum u_accum (
        .clk              (tx_clk),
        .rst              (tx_rst),
        .scan_en          (scan_en),
        .add              (accum_add),
        .add_addr         (accum_addr),
        .add_down         (accum_down),
        .swap_request     (swap_request),
        .swap_taken       (swap_taken),
        .clearing         (accum_clearing),
        .draining         (accum_draining),
        .active_bank      (active_bank),
        .offset_step      (offset_step),
        .offset_step_addr (offset_step_addr),
        .offset_step_down (offset_step_down)
    );

    // ------------------------------------------------------------------------
    // Capture buffer
    // ------------------------------------------------------------------------

    logic        capture_arm;
    logic        capture_trigger;
    logic [7:0]  capture_post;
    logic        capture_read;
    logic [7:0]  capture_read_entry;
    logic [3:0]  capture_read_segment;
    logic        capture_read_done;
    logic        capture_read_busy;
    logic [23:0] capture_read_data;
    logic        capture_armed;
    logic        capture_stopped;
    logic [7:0]  capture_last;

    capture_buffer u_capture (
        .clk          (tx_clk),
        .rst          (tx_rst),
        .scan_en      (scan_en),
        .dac_code     (dac_code),
        .dac_tag      (dac_tag),
        .arm          (capture_arm),
        .trigger      (capture_trigger),
        .post         (capture_post),
        .read         (capture_read),
        .read_entry   (capture_read_entry),
        .read_segment (capture_read_segment),
        .read_done    (capture_read_done),
        .read_busy    (capture_read_busy),
        .read_data    (capture_read_data),
        .armed        (capture_armed),
        .stopped      (capture_stopped),
        .last         (capture_last)
    );

    // ------------------------------------------------------------------------
    // Port closing handshake
    // ------------------------------------------------------------------------

    logic tx_close_request;
    logic tx_close_ack;
    logic tx_fifo_clear;
    logic tx_open;
    logic link_closed;
    logic link_fifo_clear;
    logic link_open;
    logic link_port_open;

    tx_port_control u_tx_port (
        .clk           (tx_clk),
        .reset_request (tx_reset_request),
        .scan_mode     (scan_mode),
        .link_rst_n    (link_rst_n),
        .link_closed   (link_closed),
        .rst           (tx_rst),
        .close_request (tx_close_request),
        .close_ack     (tx_close_ack),
        .fifo_clear    (tx_fifo_clear),
        .open          (tx_open)
    );

    link_port_control u_link_port (
        .clk              (link_clk),
        .rst              (link_rst),
        .rst_n_pin        (link_rst_n),
        .tx_close_request (tx_close_request),
        .tx_close_ack     (tx_close_ack),
        .closed           (link_closed),
        .fifo_clear       (link_fifo_clear),
        .open             (link_open),
        .port_open        (link_port_open)
    );

    // ------------------------------------------------------------------------
    // Link queues
    // ------------------------------------------------------------------------

    logic        report_push;
    logic [14:0] report_push_data;
    logic        report_full;
    logic        report_fifo_empty;
    logic        write_push;
    logic [27:0] write_push_data;
    logic        write_full;
    logic        write_fifo_empty;
    logic        write_pop;
    logic [27:0] write_data;
    logic        read_push;
    logic [28:0] read_push_data;
    logic        read_full;
    logic        read_fifo_empty;
    logic        read_pop;
    logic [28:0] read_data;
    logic        return_push;
    logic [31:0] return_push_data;
    logic        return_fifo_full;
    logic        return_empty;
    logic        return_pop;
    logic [31:0] return_data;

    link_parser u_link_rx (
        .clk           (link_clk),
        .open          (link_open),
        .port_open     (link_port_open),
        .link_in_data  (link_in_data),
        .link_in_valid (link_in_valid),
        .link_in_ready (link_in_ready),
        .report_full   (report_full),
        .report_push   (report_push),
        .report_data   (report_push_data),
        .write_full    (write_full),
        .write_push    (write_push),
        .write_data    (write_push_data),
        .read_full     (read_full),
        .read_push     (read_push),
        .read_data     (read_push_data)
    );

    async_fifo #(.WIDTH(15), .DEPTH_LOG2(3)) u_fifo_report (
        .wr_clk   (link_clk),
        .wr_clear (link_fifo_clear),
        .wr_push  (report_push),
        .wr_data  (report_push_data),
        .wr_full  (report_full),
        .rd_clk   (tx_clk),
        .rd_clear (tx_fifo_clear),
        .rd_pop   (report_pop),
        .rd_data  (report_data),
        .rd_empty (report_fifo_empty)
    );

    async_fifo #(.WIDTH(28), .DEPTH_LOG2(3)) u_fifo_write (
        .wr_clk   (link_clk),
        .wr_clear (link_fifo_clear),
        .wr_push  (write_push),
        .wr_data  (write_push_data),
        .wr_full  (write_full),
        .rd_clk   (tx_clk),
        .rd_clear (tx_fifo_clear),
        .rd_pop   (write_pop),
        .rd_data  (write_data),
        .rd_empty (write_fifo_empty)
    );

    async_fifo #(.WIDTH(29), .DEPTH_LOG2(3)) u_fifo_read (
        .wr_clk   (link_clk),
        .wr_clear (link_fifo_clear),
        .wr_push  (read_push),
        .wr_data  (read_push_data),
        .wr_full  (read_full),
        .rd_clk   (tx_clk),
        .rd_clear (tx_fifo_clear),
        .rd_pop   (read_pop),
        .rd_data  (read_data),
        .rd_empty (read_fifo_empty)
    );

    async_fifo #(.WIDTH(32), .DEPTH_LOG2(3)) u_fifo_return (
        .wr_clk   (tx_clk),
        .wr_clear (tx_fifo_clear),
        .wr_push  (return_push),
        .wr_data  (return_push_data),
        .wr_full  (return_fifo_full),
        .rd_clk   (link_clk),
        .rd_clear (link_fifo_clear),
        .rd_pop   (return_pop),
        .rd_data  (return_data),
        .rd_empty (return_empty)
    );

    // The transmit side touches no queue until the handshake has opened it.
    assign report_empty = report_fifo_empty | ~tx_open;

    link_formatter u_link_tx (
        .clk            (link_clk),
        .open           (link_open),
        .port_open      (link_port_open),
        .return_empty   (return_empty),
        .return_data    (return_data),
        .return_pop     (return_pop),
        .link_out_data  (link_out_data),
        .link_out_valid (link_out_valid),
        .link_out_ready (link_out_ready)
    );

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    register_file #(.TAPS(TAPS)) u_regs (
        .clk                  (tx_clk),
        .rst                  (tx_rst),
        .write_empty          (write_fifo_empty | ~tx_open),
        .write_data           (write_data),
        .write_pop            (write_pop),
        .read_empty           (read_fifo_empty | ~tx_open),
        .read_data            (read_data),
        .read_pop             (read_pop),
        .return_full          (return_fifo_full | ~tx_open),
        .return_push          (return_push),
        .return_data          (return_push_data),
        .adapt_taps           (adapt_taps),
        .adapt_offsets        (adapt_offsets),
        .swap_count           (swap_count),
        .accum_clearing       (accum_clearing),
        .accum_draining       (accum_draining),
        .active_bank          (active_bank),
        .tables_busy          (tables_busy),
        .accepted_count       (accepted_count),
        .dropped_count        (dropped_count),
        .accepted_clear       (accepted_clear),
        .dropped_clear        (dropped_clear),
        .last_age             (last_age),
        .dac_tag              (dac_tag),
        .coef_write           (coef_write),
        .coef_write_addr      (coef_write_addr),
        .coef_write_data      (coef_write_data),
        .coef_read_addr       (coef_read_addr),
        .coef_read_data       (coef_read_data),
        .offset_write         (offset_write),
        .offset_write_addr    (offset_write_addr),
        .offset_write_data    (offset_write_data),
        .offset_read_addr     (offset_read_addr),
        .offset_read_data     (offset_read_data),
        .table_read_addr      (table_read_addr),
        .table_read_data      (table_read_data),
        .capture_arm          (capture_arm),
        .capture_trigger      (capture_trigger),
        .capture_post         (capture_post),
        .capture_read         (capture_read),
        .capture_read_entry   (capture_read_entry),
        .capture_read_segment (capture_read_segment),
        .capture_read_done    (capture_read_done),
        .capture_read_busy    (capture_read_busy),
        .capture_read_data    (capture_read_data),
        .capture_armed        (capture_armed),
        .capture_stopped      (capture_stopped),
        .capture_last         (capture_last)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The chains are stitched in the layout, which drives scan_out from the
    // last flop of each chain.
    assign scan_out = 8'h00;

endmodule
