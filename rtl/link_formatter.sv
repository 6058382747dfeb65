// ============================================================================
// link_formatter.sv  Outbound response register onto link_out
// ============================================================================

module link_formatter (
    input  logic        clk,
    input  logic        open,
    input  logic        port_open,
    input  logic        return_empty,
    input  logic [31:0] return_data,
    output logic        return_pop,
    output logic [31:0] link_out_data,
    output logic        link_out_valid,
    input  logic        link_out_ready
);

    logic        out_valid;
    logic [31:0] out_data;

    // The queue head is taken into a link-domain register, so link_out is
    // driven from flops and the word is held while the host stalls.
    assign return_pop = open & ~return_empty & (~out_valid | link_out_ready);

    always_ff @(posedge clk) begin
        if (!open) begin
            out_valid <= 1'b0;
        end else if (return_pop) begin
            out_valid <= 1'b1;
        end else if (link_out_ready) begin
            out_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (return_pop) begin
            out_data <= return_data;
        end
    end

    // A close drops the held word at once, so nothing queued before it is
    // sent afterwards. A word that the reset pin hides is dropped as well.
    assign link_out_valid = out_valid & port_open;
    assign link_out_data  = out_data;

endmodule
