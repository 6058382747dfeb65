// ============================================================================
// cell_models.v  Delay models of the Yosys internal gates and flop
// ============================================================================

`timescale 1ps / 10fs

`ifndef GATE_DELAY
`define GATE_DELAY 3
`endif
`ifndef FLOP_DELAY
`define FLOP_DELAY 12
`endif

// ----------------------------------------------------------------------------
// Gates
// ----------------------------------------------------------------------------

module \$_BUF_ (input A, output Y);
    assign #(`GATE_DELAY) Y = A;
endmodule

module \$_NOT_ (input A, output Y);
    assign #(`GATE_DELAY) Y = ~A;
endmodule

module \$_AND_ (input A, input B, output Y);
    assign #(`GATE_DELAY) Y = A & B;
endmodule

module \$_NAND_ (input A, input B, output Y);
    assign #(`GATE_DELAY) Y = ~(A & B);
endmodule

module \$_OR_ (input A, input B, output Y);
    assign #(`GATE_DELAY) Y = A | B;
endmodule

module \$_NOR_ (input A, input B, output Y);
    assign #(`GATE_DELAY) Y = ~(A | B);
endmodule

module \$_XOR_ (input A, input B, output Y);
    assign #(`GATE_DELAY) Y = A ^ B;
endmodule

module \$_XNOR_ (input A, input B, output Y);
    assign #(`GATE_DELAY) Y = ~(A ^ B);
endmodule

module \$_ANDNOT_ (input A, input B, output Y);
    assign #(`GATE_DELAY) Y = A & ~B;
endmodule

module \$_ORNOT_ (input A, input B, output Y);
    assign #(`GATE_DELAY) Y = A | ~B;
endmodule

// ----------------------------------------------------------------------------
// Flop
// ----------------------------------------------------------------------------

// Every flop starts at 0, as the bench's own runs do, so that logic without
// a reset holds no X for the gates to spread.
module \$_DFF_P_ (input C, input D, output reg Q);
    initial Q = 1'b0;

    always @(posedge C) begin
        Q <= #(`FLOP_DELAY) D;
    end
endmodule
