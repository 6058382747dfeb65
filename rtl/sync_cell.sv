// ============================================================================
// sync_cell.sv  Multi-stage synchronizer for one bit
// ============================================================================

module sync_cell #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic [STAGES-1:0] stage;

    always_ff @(posedge clk) begin
        stage <= {stage[STAGES-2:0], d};
    end

    assign q = stage[STAGES-1];

endmodule
