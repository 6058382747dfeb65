// ============================================================================
// link_reset_tb.sv  Link reset near a link_clk edge, gate level
// ============================================================================

`timescale 1ps / 10fs

`ifndef GATE_DELAY
`define GATE_DELAY 3
`endif
`ifndef FLOP_DELAY
`define FLOP_DELAY 12
`endif

module link_reset_tb;

    // ------------------------------------------------------------------------
    // Timing
    // ------------------------------------------------------------------------

    localparam realtime TX_HALF         = 451.65;
    localparam realtime TX_FIRST_EDGE   = 250.0;
    localparam realtime LINK_PERIOD     = 3200.0;
    localparam realtime LINK_FIRST_EDGE = 1600.0;
    localparam realtime SAMPLE_LEAD     = 0.1;
    localparam realtime DRIVE_DELAY     = 200.0;
    localparam realtime TX_RESET_RISE   = 40000.0;
    localparam realtime LINK_RESET_RISE = 41000.0;
    localparam realtime RUN_LIMIT       = 3000000.0;

    localparam int REOPEN_LIMIT   = 24;
    localparam int IDLE_CYCLES    = 20;
    localparam int RESET_CYCLES   = 10;
    localparam int DRAIN_CYCLES   = 40;
    localparam int TAKE_LIMIT     = 200;

    localparam logic [3:0] KIND_WRITE = 4'h2;
    localparam logic [3:0] KIND_READ  = 4'h3;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         tx_clk;
    logic         tx_rst_n;
    logic [95:0]  pcs_sym;
    logic         pcs_valid;
    logic [383:0] dac_code;
    logic         link_clk;
    logic         link_rst_n;
    logic [31:0]  link_in_data;
    logic         link_in_valid;
    logic         link_in_ready;
    logic [31:0]  link_out_data;
    logic         link_out_valid;
    logic         link_out_ready;
    logic         scan_en;
    logic         scan_mode;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    txdsp dut (
        .tx_clk         (tx_clk),
        .tx_rst_n       (tx_rst_n),
        .pcs_sym        (pcs_sym),
        .pcs_valid      (pcs_valid),
        .dac_code       (dac_code),
        .link_clk       (link_clk),
        .link_rst_n     (link_rst_n),
        .link_in_data   (link_in_data),
        .link_in_valid  (link_in_valid),
        .link_in_ready  (link_in_ready),
        .link_out_data  (link_out_data),
        .link_out_valid (link_out_valid),
        .link_out_ready (link_out_ready),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    int    fall_lead;
    int    error_count;
    string errors;
    string notes;

    task automatic report_error(input string text);
        error_count++;
        if (error_count > 6) begin
            return;
        end
        if (errors.len() != 0) begin
            errors = {errors, "; "};
        end
        errors = {errors, text};
    endtask

    task automatic add_note(input string text);
        if (notes.len() != 0) begin
            notes = {notes, "; "};
        end
        notes = {notes, text};
    endtask

    task automatic finish_run(input string cause);
        if (cause.len() != 0) begin
            report_error(cause);
        end
        if (error_count == 0) begin
            $display("PASS  D=%0d ps  gate=%0d ps  flop=%0d ps  %s",
                     fall_lead, `GATE_DELAY, `FLOP_DELAY, notes);
        end else begin
            if (error_count > 6) begin
                errors = {errors, "; ..."};
            end
            $display("FAIL  D=%0d ps  gate=%0d ps  flop=%0d ps  %0d errors: %s",
                     fall_lead, `GATE_DELAY, `FLOP_DELAY, error_count, errors);
        end
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        tx_clk = 1'b0;
        #(TX_FIRST_EDGE);
        forever begin
            tx_clk = 1'b1;
            #(TX_HALF);
            tx_clk = 1'b0;
            #(TX_HALF);
        end
    end

    // The link port is sampled SAMPLE_LEAD before each rising edge, which
    // is what the edge sees, since every output changes later than that.
    // A word moves at an edge where link_in_valid and link_in_ready were
    // both 1 at that sample.
    logic        link_rst_n_seen;
    logic        in_valid_seen;
    logic        in_ready_seen;
    logic [31:0] in_data_seen;
    logic        out_valid_seen;
    logic        out_ready_seen;
    logic [31:0] out_data_seen;
    int          link_edges;

    logic [31:0] moved_writes[$];
    logic [11:0] pending_reads[$];
    logic        moved;
    int          moved_edge;

    task automatic sample_port(input int edge_number);
        link_rst_n_seen = link_rst_n;
        in_valid_seen   = link_in_valid;
        in_ready_seen   = link_in_ready;
        in_data_seen    = link_in_data;
        out_valid_seen  = link_out_valid;
        out_ready_seen  = link_out_ready;
        out_data_seen   = link_out_data;

        moved = (in_valid_seen === 1'b1) && (in_ready_seen === 1'b1);
        if (moved) begin
            moved_edge = edge_number;
            if (in_data_seen[31:28] == KIND_WRITE) begin
                moved_writes.push_back(in_data_seen);
            end else if (in_data_seen[31:28] == KIND_READ) begin
                pending_reads.push_back(in_data_seen[27:16]);
            end
        end
    endtask

    initial begin
        link_clk   = 1'b0;
        link_edges = 0;
        moved      = 1'b0;
        moved_edge = 0;
        #(LINK_FIRST_EDGE - SAMPLE_LEAD);
        forever begin
            sample_port(link_edges + 1);
            #(SAMPLE_LEAD);
            link_clk = 1'b1;
            link_edges++;
            #(LINK_PERIOD / 2.0);
            link_clk = 1'b0;
            #(LINK_PERIOD / 2.0 - SAMPLE_LEAD);
        end
    end

    function automatic realtime link_edge_time(input int edge_number);
        return LINK_FIRST_EDGE + (edge_number - 1) * LINK_PERIOD;
    endfunction

    // ------------------------------------------------------------------------
    // Port while link_rst_n is low
    // ------------------------------------------------------------------------

    // Both outputs may still read 1 at the first edge after the fall (the
    // txdsp Interface Definition, section 6), and at no later edge in reset.
    int fall_edge;
    logic first_edge_open;

    initial begin
        fall_edge       = 0;
        first_edge_open = 1'b0;
    end

    always @(posedge link_clk) begin
        if (link_rst_n_seen !== 1'b1) begin
            if (in_ready_seen !== 1'b0 || out_valid_seen !== 1'b0) begin
                if (fall_edge != 0 && link_edges == fall_edge) begin
                    first_edge_open = 1'b1;
                end else begin
                    report_error($sformatf("link_in_ready %b, link_out_valid %b at link_clk edge %0d with link_rst_n low",
                                           in_ready_seen, out_valid_seen, link_edges));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port handshake
    // ------------------------------------------------------------------------

    int responses;

    initial begin
        responses = 0;
    end

    always @(posedge link_clk) begin
        if (in_valid_seen === 1'b1 && in_ready_seen !== 1'b0 && in_ready_seen !== 1'b1) begin
            report_error($sformatf("link_in_ready %b at link_clk edge %0d", in_ready_seen, link_edges));
        end
    end

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------

    logic [11:0] read_address_list[$];
    logic [15:0] read_expected_list[$];
    logic        read_checked_list[$];

    always @(posedge link_clk) begin
        if (out_valid_seen !== 1'b0 && out_ready_seen === 1'b1) begin
            if (out_valid_seen !== 1'b1) begin
                report_error($sformatf("link_out_valid %b at link_clk edge %0d", out_valid_seen, link_edges));
            end else if (pending_reads.size() == 0) begin
                report_error($sformatf("response 0x%08h answers no READ", out_data_seen));
            end else begin
                check_response(pending_reads.pop_front(), out_data_seen);
            end
        end
    end

    task automatic check_response(input logic [11:0] address, input logic [31:0] word);
        int index;

        responses++;
        index = -1;
        foreach (read_address_list[i]) begin
            if (index < 0 && read_address_list[i] == address) begin
                index = i;
            end
        end

        if (word[31:28] !== KIND_READ || word[27:16] !== address) begin
            report_error($sformatf("READ 0x%03h answered 0x%08h", address, word));
        end else if (index < 0) begin
            report_error($sformatf("READ 0x%03h was never sent", address));
        end else if (read_checked_list[index] && word[15:0] !== read_expected_list[index]) begin
            report_error($sformatf("0x%03h read 0x%08h, expected 0x%04h", address, word,
                                   read_expected_list[index]));
        end
    endtask

    // ------------------------------------------------------------------------
    // Writes executed in the transmit domain
    // ------------------------------------------------------------------------

    // The register file's write strobes, each high for one cycle per WRITE.
    // No READ can show a WRITE executed twice with the same value, so the
    // bench counts the strobes of the netlist instead.
    logic [31:0] executed_writes[$];
    int          other_strobes;

    initial begin
        other_strobes = 0;
    end

    always @(posedge tx_clk) begin
        if (dut.offset_write === 1'b1) begin
            executed_writes.push_back({KIND_WRITE, 5'b0010_0, dut.offset_write_addr,
                                       10'd0, dut.offset_write_data});
        end else if (dut.offset_write !== 1'b0) begin
            report_error($sformatf("offset write strobe %b", dut.offset_write));
        end

        if (tx_rst_n === 1'b1 && (dut.coef_write !== 1'b0 || dut.accepted_clear !== 1'b0
                || dut.dropped_clear !== 1'b0 || dut.\u_regs.control_write !== 1'b0
                || dut.\u_regs.swap_count_write !== 1'b0 || dut.\u_regs.post_write !== 1'b0
                || dut.\u_regs.capture_write !== 1'b0)) begin
            other_strobes++;
        end
    end

    // ------------------------------------------------------------------------
    // Host
    // ------------------------------------------------------------------------

    // A word is offered DRIVE_DELAY after an edge and held until it moves.
    task automatic send(input logic [31:0] word);
        link_in_data  = word;
        link_in_valid = 1'b1;
        do begin
            @(posedge link_clk);
        end while (!moved);
        #(DRIVE_DELAY);
        link_in_valid = 1'b0;
        link_in_data  = 32'h0;
    endtask

    task automatic idle_cycles(input int count);
        repeat (count) @(posedge link_clk);
    endtask

    function automatic logic [31:0] write_word(input logic [11:0] address, input logic [15:0] value);
        return {KIND_WRITE, address, value};
    endfunction

    function automatic logic [31:0] read_word(input logic [11:0] address);
        return {KIND_READ, address, 16'h0000};
    endfunction

    task automatic wait_open(input int last_edge, input string cause);
        while (!(in_ready_seen === 1'b1 && link_rst_n_seen === 1'b1)) begin
            @(posedge link_clk);
            if (link_edges - last_edge > REOPEN_LIMIT) begin
                finish_run($sformatf("port still closed %0d link_clk cycles after %s", REOPEN_LIMIT, cause));
            end
        end
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [15:0] value, input logic checked);
        read_address_list.push_back(address);
        read_expected_list.push_back(value);
        read_checked_list.push_back(checked);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [31:0] first_writes[8];
    logic [31:0] ninth_write;
    int          rise_edge;
    logic        ninth_moved_early;

    initial begin
        if (!$value$plusargs("fall_lead=%d", fall_lead)) begin
            fall_lead = -1;
        end
        error_count       = 0;
        errors            = "";
        notes             = "";
        ninth_moved_early = 1'b0;

        tx_rst_n       = 1'b0;
        link_rst_n     = 1'b0;
        pcs_sym        = '0;
        pcs_valid      = 1'b0;
        link_in_data   = 32'h0;
        link_in_valid  = 1'b0;
        link_out_ready = 1'b1;
        scan_en        = 1'b0;
        scan_mode      = 1'b0;
        scan_in        = 8'h00;

        if (fall_lead < 0 || fall_lead > 1000) begin
            finish_run("no valid +fall_lead=<ps> given");
        end

        // Power-up
        #(TX_RESET_RISE);
        tx_rst_n = 1'b1;
        #(LINK_RESET_RISE - TX_RESET_RISE);
        link_rst_n = 1'b1;
        rise_edge  = link_edges;
        wait_open(rise_edge, "power-up");

        // Eight WRITEs
        #(DRIVE_DELAY);
        first_writes[0] = write_word(12'h200, 16'd5);
        first_writes[1] = write_word(12'h200, 16'd10);
        for (int i = 1; i <= 6; i++) begin
            first_writes[i + 1] = write_word(12'h200 + 12'(i), 16'(i));
        end
        foreach (first_writes[i]) begin
            send(first_writes[i]);
        end

        for (int cycle = 0; executed_writes.size() < 8; cycle++) begin
            if (cycle > TAKE_LIMIT) begin
                finish_run($sformatf("%0d of 8 WRITEs executed before the link reset", executed_writes.size()));
            end
            @(posedge link_clk);
        end
        idle_cycles(IDLE_CYCLES);

        // Ninth WRITE offered, link_rst_n falls fall_lead before the next edge
        #(DRIVE_DELAY);
        ninth_write   = write_word(12'h207, 16'd20);
        link_in_data  = ninth_write;
        link_in_valid = 1'b1;
        fall_edge     = link_edges + 1;
        #(link_edge_time(fall_edge) - $realtime - fall_lead);
        link_rst_n = 1'b0;

        // The host drops a word that moved at the edge after the fall
        #(fall_lead + DRIVE_DELAY);
        if (moved_writes.size() == 9) begin
            link_in_valid = 1'b0;
        end

        #(RESET_CYCLES * LINK_PERIOD - fall_lead - DRIVE_DELAY);
        link_rst_n = 1'b1;
        rise_edge  = fall_edge + RESET_CYCLES - 1;

        if (moved_writes.size() == 9) begin
            ninth_moved_early = 1'b1;
            add_note($sformatf("ninth WRITE moved at link_clk edge %0d, the first after the fall",
                               moved_edge));
            if (moved_edge != fall_edge) begin
                report_error($sformatf("ninth WRITE moved at edge %0d, fall before edge %0d",
                                       moved_edge, fall_edge));
            end
            wait_open(rise_edge, "link_rst_n rose");
        end else begin
            // The word still offered moves once the port reopens
            while (!moved) begin
                @(posedge link_clk);
                if (link_edges - rise_edge > REOPEN_LIMIT) begin
                    finish_run($sformatf("ninth WRITE not moved %0d link_clk cycles after link_rst_n rose",
                                         REOPEN_LIMIT));
                end
            end
            #(DRIVE_DELAY);
            link_in_valid = 1'b0;
            add_note($sformatf("ninth WRITE moved %0d link_clk cycles after link_rst_n rose",
                               moved_edge - rise_edge));
        end
        if (first_edge_open) begin
            add_note("port read open at the first edge after the fall");
        end

        // Reads of every register
        for (int address = 'h000; address <= 'h00B; address++) begin
            expect_read(12'(address), 16'h0000, address != 'h006);
        end
        for (int address = 'h100; address < 'h10C; address++) begin
            expect_read(12'(address), 16'h0000, 1'b1);
        end
        for (int address = 'h200; address < 'h280; address++) begin
            expect_read(12'(address), 16'h0000, 1'b1);
        end
        for (int address = 'h300; address < 'h318; address++) begin
            expect_read(12'(address), 16'h0000, 1'b1);
        end
        read_expected_list[12 + 12 + 0] = 16'd10;
        for (int i = 1; i <= 6; i++) begin
            read_expected_list[12 + 12 + i] = 16'(i);
        end

        // A word that moves at the first edge after the fall is discarded
        read_expected_list[12 + 12 + 7] = ninth_moved_early ? 16'd0 : 16'd20;

        @(posedge link_clk);
        #(DRIVE_DELAY);
        foreach (read_address_list[i]) begin
            send(read_word(read_address_list[i]));
        end

        for (int cycle = 0; responses < read_address_list.size(); cycle++) begin
            if (cycle > 8 * read_address_list.size()) begin
                finish_run($sformatf("%0d of %0d READs answered", responses, read_address_list.size()));
            end
            @(posedge link_clk);
        end
        idle_cycles(DRAIN_CYCLES);

        check_writes();
        finish_run("");
    end

    // ------------------------------------------------------------------------
    // Executed WRITEs against the moved ones
    // ------------------------------------------------------------------------

    logic [31:0] expected[$];

    task automatic check_writes();
        int executed_ninth;

        expected = moved_writes;
        if (ninth_moved_early) begin
            void'(expected.pop_back());
        end
        if (moved_writes.size() != 9) begin
            report_error($sformatf("%0d WRITEs moved, 9 expected", moved_writes.size()));
        end

        executed_ninth = 0;
        foreach (executed_writes[i]) begin
            if (executed_writes[i] == ninth_write) begin
                executed_ninth++;
            end
        end
        if (executed_ninth > 1) begin
            report_error($sformatf("WRITE 0x207 = 20 executed %0d times", executed_ninth));
        end

        if (executed_writes.size() != expected.size()) begin
            report_error($sformatf("%0d WRITEs executed, %0d expected", executed_writes.size(), expected.size()));
        end
        foreach (executed_writes[i]) begin
            $display("execution %0d: 0x%08h", i + 1, executed_writes[i]);
            if (i >= expected.size()) begin
                report_error($sformatf("execution %0d was 0x%08h, beyond the expected ones", i + 1,
                                       executed_writes[i]));
            end else if (executed_writes[i] != expected[i]) begin
                report_error($sformatf("execution %0d was 0x%08h, expected 0x%08h", i + 1,
                                       executed_writes[i], expected[i]));
            end
        end
        add_note($sformatf("%0d READs answered, %0d WRITEs executed", responses, executed_writes.size()));
        if (other_strobes != 0) begin
            report_error($sformatf("%0d writes to registers outside the OFFSET block", other_strobes));
        end
    endtask

    // ------------------------------------------------------------------------
    // Time-out
    // ------------------------------------------------------------------------

    initial begin
        #(RUN_LIMIT);
        finish_run($sformatf("time-out at %0t", $realtime));
    end

endmodule
