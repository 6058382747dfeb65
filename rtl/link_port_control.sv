// ============================================================================
// link_port_control.sv  Link side of the link port close handshake
// ============================================================================

module link_port_control (
    input  logic clk,
    input  logic rst,
    input  logic rst_n_pin,
    input  logic tx_close_request,
    input  logic tx_close_ack,
    output logic closed,
    output logic fifo_clear,
    output logic open,
    output logic port_open
);

    typedef enum logic [1:0] {
        CLOSED  = 2'd0,
        FLUSH   = 2'd1,
        RELEASE = 2'd2,
        OPEN    = 2'd3
    } port_state_t;

    port_state_t state;
    port_state_t state_next;
    logic        request_synced;
    logic        ack_synced;

    sync_cell u_request_sync (
        .clk (clk),
        .d   (tx_close_request),
        .q   (request_synced)
    );

    sync_cell u_ack_sync (
        .clk (clk),
        .d   (tx_close_ack),
        .q   (ack_synced)
    );

    // ------------------------------------------------------------------------
    // Handshake states
    // ------------------------------------------------------------------------

    // FLUSH keeps closed high for one cycle after the pointers are cleared,
    // so the transmit side sees the cleared pointers before it may reopen.
    always_comb begin
        state_next = state;
        case (state)
            CLOSED: begin
                if (ack_synced && !request_synced) begin
                    state_next = FLUSH;
                end
            end
            FLUSH: begin
                if (request_synced) begin
                    state_next = CLOSED;
                end else begin
                    state_next = RELEASE;
                end
            end
            RELEASE: begin
                if (request_synced) begin
                    state_next = CLOSED;
                end else if (!ack_synced) begin
                    state_next = OPEN;
                end
            end
            default: begin
                if (request_synced) begin
                    state_next = CLOSED;
                end
            end
        endcase
        if (rst) begin
            state_next = CLOSED;
        end
    end

    // closed has its own flop because it feeds the transmit side's
    // synchronizer directly.
    always_ff @(posedge clk) begin
        state  <= state_next;
        closed <= (state_next == CLOSED) | (state_next == FLUSH);
    end

    // ------------------------------------------------------------------------
    // Port outputs
    // ------------------------------------------------------------------------

    // The pointers stay frozen in CLOSED until the transmit side acknowledges.
    assign fifo_clear = ((state == CLOSED) & ack_synced) | (state == FLUSH) | (state == RELEASE);

    // open falls in the same cycle as the reset or the synchronized request,
    // which keeps the close inside its stated latency.
    assign open = (state == OPEN) & ~request_synced & ~rst;

    // The reset pin shuts the port outputs at once, from power-up on,
    // whatever state and the synchronizers start at. It gates nothing else,
    // so no register of this domain samples it unsynchronized. Words that
    // the queues still take while it is low are hidden from the transmit
    // side by its own halt (tx_port_control) and cleared before reopening.
    assign port_open = open & rst_n_pin;

endmodule
