// ============================================================================
// halt_tb_old.sv  Link reset bench for RTL without the halt synchronizer
// ============================================================================

`timescale 1ps/10fs

module halt_tb;

    logic         tx_clk        = 1'b0;
    logic         link_clk      = 1'b0;
    logic         tx_rst_n      = 1'b0;
    logic         link_rst_n    = 1'b0;
    logic         pin_tx        = 1'b0;
    logic         pin_sync      = 1'b0;
    logic [383:0] dac_code;
    logic [31:0]  link_in_data  = '0;
    logic         link_in_valid = 1'b0;
    logic         link_in_ready;
    logic [31:0]  link_out_data;
    logic         link_out_valid;
    logic         link_out_ready = 1'b1;
    logic [7:0]   scan_out;

    txdsp dut (
        .tx_clk          (tx_clk),
        .tx_rst_n        (tx_rst_n),
        .pcs_sym         (96'h0),
        .pcs_valid       (1'b1),
        .dac_code        (dac_code),
        .link_clk        (link_clk),
        .link_rst_n      (link_rst_n),
        .link_rst_n_tx   (pin_tx),
        .link_rst_n_sync (pin_sync),
        .link_in_data    (link_in_data),
        .link_in_valid   (link_in_valid),
        .link_in_ready   (link_in_ready),
        .link_out_data   (link_out_data),
        .link_out_valid  (link_out_valid),
        .link_out_ready  (link_out_ready),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (8'h00),
        .scan_out        (scan_out)
    );

    // Run knobs
    real    tx_phase  = 137.0;
    real    fall_ps   = 1000.0;
    real    dtx       = 0.0;
    real    dsync     = 0.0;
    integer low       = 8;
    real    low_extra = 0.0;
    integer mix       = 1;
    real    tx_fall   = 1.0e9;
    real    tx_low    = 30000.0;
    real    fall2     = -1.0;
    integer low2      = 8;
    integer verbose   = 0;
    integer fall_edge = 150;
    integer ready_hz  = 0;

    real t0, t1, t_halt, t2;
    integer errors = 0;

    // Clocks
    initial begin
        void'($value$plusargs("tx_phase=%f", tx_phase));
        #(tx_phase);
        forever #(451.65) tx_clk = ~tx_clk;
    end

    initial forever #(1600.0) link_clk = ~link_clk;

    // Pin and its delayed copies
    always @(link_rst_n) pin_tx   <= #(dtx) link_rst_n;
    always @(link_rst_n) pin_sync <= #(dsync) link_rst_n;

    initial begin
        void'($value$plusargs("fall_ps=%f", fall_ps));
        void'($value$plusargs("dtx=%f", dtx));
        void'($value$plusargs("dsync=%f", dsync));
        void'($value$plusargs("low=%d", low));
        void'($value$plusargs("low_extra=%f", low_extra));
        void'($value$plusargs("mix=%d", mix));
        void'($value$plusargs("tx_fall=%f", tx_fall));
        void'($value$plusargs("tx_low=%f", tx_low));
        void'($value$plusargs("fall2=%f", fall2));
        void'($value$plusargs("low2=%d", low2));
        void'($value$plusargs("verbose=%d", verbose));
        void'($value$plusargs("fall_edge=%d", fall_edge));
        void'($value$plusargs("ready_hz=%d", ready_hz));
        $timeformat(-12, 1, "", 0);
        t_halt = -1.0;
        t2     = -1.0;
        #(60000.0);
        tx_rst_n   = 1'b1;
        link_rst_n = 1'b1;
        // link_clk rises at 1600 + 3200 k
        #(1600.0 + 3200.0 * fall_edge - 60000.0 + fall_ps);
        t0 = $realtime;
        link_rst_n = 1'b0;
        #(3200.0 * low + low_extra);
        t1 = $realtime;
        link_rst_n = 1'b1;
        if (fall2 >= 0.0) begin
            #(fall2);
            t2 = $realtime;
            link_rst_n = 1'b0;
            #(3200.0 * low2);
            link_rst_n = 1'b1;
        end
    end

    // Optional transmit reset, relative to the link fall
    initial begin
        void'($value$plusargs("tx_fall=%f", tx_fall));
        void'($value$plusargs("tx_low=%f", tx_low));
        void'($value$plusargs("fall_ps=%f", fall_ps));
        void'($value$plusargs("fall_edge=%d", fall_edge));
        if (tx_fall < 1.0e8) begin
            #(1600.0 + 3200.0 * fall_edge + fall_ps + tx_fall);
            tx_rst_n = 1'b0;
            #(tx_low);
            tx_rst_n = 1'b1;
        end
    end

    // Host: one word per sequence number, held until it moves
    integer seq = 0;
    real    move_time [0:4095];
    integer moved     [0:4095];
    integer popped    [0:4095];
    integer answered  [0:4095];
    integer kind_of   [0:4095];
    integer i;

    initial begin
        for (i = 0; i < 4096; i++) begin
            move_time[i] = -1.0;
            moved[i]     = 0;
            popped[i]    = 0;
            answered[i]  = 0;
            kind_of[i]   = (mix == 0) ? 0 : i % 3;
        end
    end

    function automatic logic [31:0] word_of(input integer s);
        integer k;
        k = (mix == 0) ? 0 : s % 3;
        case (k)
            0:       word_of = {4'h2, 12'h005, 16'(s)};
            1:       word_of = {4'h3, 12'h400 | 12'(s & 1023), 16'h0};
            default: word_of = {4'h1, 15'(s), 13'h0};
        endcase
    endfunction

    logic moved_now;
    integer edge_count = 0;

    always @(posedge link_clk) begin
        edge_count++;
        moved_now = link_in_valid & link_in_ready;
        if (moved_now) begin
            moved[seq]     = 1;
            move_time[seq] = $realtime;
        end
        if (!link_rst_n && (link_in_ready || link_out_valid)) begin
            $display("ERR port open while pin low at %0t", $realtime);
            errors++;
        end
        // Responses
        if (link_out_valid && link_out_ready) begin
            check_response(link_out_data);
        end
    end

    always @(negedge link_clk) begin
        if (moved_now) seq++;
        link_in_valid = 1'b1;
        link_in_data  = word_of(seq);
        if (ready_hz != 0) link_out_ready = $urandom % 2;
    end

    // Response check: address low 10 bits name the READ
    integer resp_last = -1;
    task automatic check_response(input logic [31:0] w);
        integer s;
        s = 0;
        for (int j = 0; j < 4096; j++) begin
            if (kind_of[j] == 1 && moved[j] != 0 && (j & 1023) == int'(w[25:16]) && answered[j] == 0 && s == 0)
                s = j + 1;
        end
        if (w[31:28] != 4'h3 || s == 0) begin
            $display("ERR response %h at %0t names no READ that moved and is unanswered", w, $realtime);
            errors++;
        end else begin
            s = s - 1;
            answered[s] = 1;
            if (move_time[s] < t0 && $realtime > t0 + 3200.0) begin
                $display("ERR response to READ %0d (moved %0t, before fall %0t) sent at %0t", s, move_time[s], t0, $realtime);
                errors++;
            end
            if (s < resp_last) begin
                $display("ERR response order %0d after %0d", s, resp_last);
                errors++;
            end
            resp_last = s;
        end
    endtask

    // Transmit-side takes
    task automatic check_pop(input integer s, input string what);
        if (verbose) $display("pop %s %0d at %0t", what, s, $realtime);
        if (moved[s] == 0 || move_time[s] > $realtime) begin
            $display("ERR %s %0d taken at %0t but never moved (fall %0t, halt %0t)", what, s, $realtime, t0, t_halt);
            errors++;
        end
        if (popped[s] != 0) begin
            $display("ERR %s %0d taken twice, again at %0t", what, s, $realtime);
            errors++;
        end
        if (moved[s] != 0 && move_time[s] < t0 + 3200.0 && t_halt > 0.0 && $realtime > t_halt) begin
            $display("ERR %s %0d moved at %0t, before the close, taken at %0t after the halt %0t", what, s, move_time[s], $realtime, t_halt);
            errors++;
        end
        popped[s]++;
    endtask

    always @(posedge tx_clk) begin
        if (dut.u_regs.write_take) check_pop(int'(dut.u_regs.held_write_value), "WRITE");
        if (dut.u_regs.read_take)  check_pop(int'(dut.u_regs.held_read_address[9:0]) + 0, "READ");
        if (dut.u_adapt.report_pop) check_pop(int'(dut.u_adapt.held_report), "REPORT");
        // This RTL has no transmit-side halt synchronizer, so the halt is the
        // first tx_clk edge that follows the fall.
        if (t_halt < 0.0 && $realtime > t0 && t0 > 0.0 && !link_rst_n) t_halt = $realtime;
    end

    // Reopen latency
    real    t_reopen = -1.0;
    real    t_later  = -1.0;
    always @(posedge link_rst_n) if ($realtime > 100000.0) begin t_later = $realtime; t_reopen = -1.0; end
    always @(posedge tx_rst_n)   if ($realtime > 100000.0) begin t_later = $realtime; t_reopen = -1.0; end
    always @(posedge link_clk) begin
        if (t_later > 0.0 && $realtime > t_later && t_reopen < 0.0 && link_in_ready) t_reopen = $realtime;
    end

    initial begin
        t0 = -1.0; t1 = -1.0;
        #(1600.0 + 3200.0 * 400);
        if (t_reopen < 0.0) begin
            $display("ERR port never reopened");
            errors++;
        end
        $display("RESULT errors=%0d fall=%0.1f halt=%0.1f rise=%0.1f reopen_cycles=%0.2f words=%0d",
                 errors, t0, t_halt, t1, (t_reopen - t_later) / 3200.0, seq);
        $finish;
    end

endmodule
