// ============================================================================
// tx_port_control.sv  Transmit reset and side of the port close handshake
// ============================================================================

module tx_port_control (
    input  logic clk,
    input  logic reset_request,
    input  logic scan_mode,
    input  logic link_rst_n,
    input  logic link_closed,
    output logic rst,
    output logic close_request,
    output logic close_ack,
    output logic fifo_clear,
    output logic open
);

    logic       closed_synced;
    logic       link_up_synced;
    logic       open_state;
    logic       port_shut;
    logic       reset_entered;
    logic [7:0] reset_age;
    logic       logic_reset;

    sync_cell u_closed_sync (
        .clk (clk),
        .d   (link_closed),
        .q   (closed_synced)
    );

    // Two stages, so that the halt below always comes before the pointer of
    // any word that the link queues take after link_rst_n falls. That
    // pointer needs three stages to show and one more edge to be taken.
    sync_cell #(.STAGES(2)) u_link_halt_sync (
        .clk (clk),
        .d   (link_rst_n),
        .q   (link_up_synced)
    );

    // ------------------------------------------------------------------------
    // Handshake states
    // ------------------------------------------------------------------------

    // Each state is held in its own flop, because close_request and close_ack
    // go straight into the link side's synchronizers and must not be decoded.
    // A reset request freezes the queue pointers until the logic reset is
    // over. close_ack keeps its value meanwhile, so that close_request and
    // close_ack never change on one edge.
    always_ff @(posedge clk) begin
        if (reset_request) begin
            close_request <= 1'b1;
            open_state    <= 1'b0;
        end else if (close_request) begin
            if (reset_entered && !logic_reset) begin
                close_request <= 1'b0;
                close_ack     <= 1'b1;
            end
        end else if (close_ack && !closed_synced) begin
            close_ack  <= 1'b0;
            open_state <= 1'b1;
        end else if (open_state && closed_synced) begin
            close_ack  <= 1'b1;
            open_state <= 1'b0;
        end
    end

    assign fifo_clear = close_ack;

    // The link queues halt as soon as link_rst_n is seen low, and the
    // handshake that follows clears what they hold.
    assign open = open_state & ~reset_request & link_up_synced;

    // ------------------------------------------------------------------------
    // Transmit logic reset
    // ------------------------------------------------------------------------

    // The link side reopens only after close_ack has fallen, so with
    // close_request high the port is shut once link_closed is seen or while
    // close_ack is high. The reset lasts at least 8 cycles, which flush the
    // precoder registers that have no reset, so a request shorter than the
    // close still gives a full reset.
    assign port_shut = closed_synced | close_ack;

    always_ff @(posedge clk) begin
        reset_entered <= reset_entered ? (reset_request | ~reset_age[7]) : (close_request & port_shut);
    end

    // Ones shift in while the logic is in reset, which also settles an
    // unknown start after 8 cycles.
    always_ff @(posedge clk) begin
        reset_age <= reset_entered ? {reset_age[6:0], 1'b1} : 8'h00;
    end

    assign logic_reset = reset_entered & (reset_request | ~reset_age[7]);

    // Scan mode hands the pin straight to the logic, as for the link side.
    assign rst = scan_mode ? reset_request : logic_reset;

endmodule
