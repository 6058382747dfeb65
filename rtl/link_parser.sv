// ============================================================================
// link_parser.sv  Inbound packet decode into the link queues
// ============================================================================

module link_parser (
    input  logic        clk,
    input  logic        open,
    input  logic        port_open,
    input  logic [31:0] link_in_data,
    input  logic        link_in_valid,
    output logic        link_in_ready,
    input  logic        report_full,
    output logic        report_push,
    output logic [14:0] report_data,
    input  logic        write_full,
    output logic        write_push,
    output logic [27:0] write_data,
    input  logic        read_full,
    output logic        read_push,
    output logic [28:0] read_data
);

    localparam logic [3:0] KIND_REPORT       = 4'h1;
    localparam logic [3:0] KIND_WRITE        = 4'h2;
    localparam logic [3:0] KIND_READ         = 4'h3;
    localparam logic [3:0] KIND_CAPTURE_READ = 4'h4;

    logic        accepting;
    logic        transfer;
    logic [3:0]  kind;
    logic [11:0] address;
    logic        writable_space;
    logic [7:0]  write_index;
    logic [3:0]  write_count;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    // A word is still taken while the reset pin holds link_in_ready low, so
    // that the pin reaches no register here. The transmit side never uses it.
    assign accepting     = open & ~report_full & ~write_full & ~read_full;
    assign link_in_ready = accepting & port_open;
    assign transfer      = link_in_valid & accepting;
    assign kind          = link_in_data[31:28];
    assign address       = link_in_data[27:16];

    // ------------------------------------------------------------------------
    // Reports
    // ------------------------------------------------------------------------

    assign report_push = transfer & (kind == KIND_REPORT);
    assign report_data = link_in_data[27:13];

    // ------------------------------------------------------------------------
    // Writes
    // ------------------------------------------------------------------------

    // Only 0x000-0x01F, 0x100-0x11F and 0x200-0x27F can hold a writable
    // register. A WRITE elsewhere has no effect and is dropped here, which
    // frees four bits of the queue entry for the write count below.
    assign writable_space = (address[11:10] == 2'b00)
                          & ~address[7]
                          & (address[9] ? ~address[8] : (address[6:5] == 2'b00));

    assign write_index = address[9] ? {1'b1, address[6:0]} : {2'b00, address[8], address[4:0]};
    assign write_push  = transfer & (kind == KIND_WRITE) & writable_space;
    assign write_data  = {write_count, write_index, link_in_data[15:0]};

    // ------------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------------

    // Every write and read entry carries the number of WRITEs queued before
    // it, mod 16, so the transmit side can keep the accepted order across
    // its two queues. The count restarts whenever the port is closed.
    assign read_push = transfer & ((kind == KIND_READ) | (kind == KIND_CAPTURE_READ));
    assign read_data = {kind == KIND_CAPTURE_READ, link_in_data[27:16], 12'h000, write_count};

    always_ff @(posedge clk) begin
        if (!open) begin
            write_count <= 4'd0;
        end else if (write_push) begin
            write_count <= write_count + 4'd1;
        end
    end

endmodule
