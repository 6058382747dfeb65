// ============================================================================
// txdsp_tb_link_runs.svh  Link reset and ordering runs of the testbench
// ============================================================================

    // ==========================================================================
    // powerup: the link port from power-up (interface 3.3 and 6)
    // ==========================================================================

    // Both reset pins are low and link_out_ready is 1 from time 0, before
    // either clock starts. Run with +verilator+rand+reset+2, the flops
    // without reset start from random values. The reset pin monitor fails
    // any link_in_ready or link_out_valid while link_rst_n is low and any
    // word on link_out before the port first opens; here the READ that the
    // test start posted at time 0 must get the first response, and READs
    // after it must be answered in order.
    static task test_powerup();
      int          first_id;
      int          addresses[$];
      int          values[$];
      logic [31:0] data;

      if (link_cycle > 2)
        fail($sformatf("powerup runs only as the first test of a run, not at link_clk cycle %0d", link_cycle));
      first_id = next_id - 1;
      wait_open();
      wait_response(first_id, data);
      if (responses_seen != 1)
        fail($sformatf("the READ posted at power-up got response %0d on link_out, not the first", responses_seen));
      if (int'(data[31:28]) != KIND_READ || int'(data[27:16]) != REG_CONTROL)
        fail($sformatf("the first response 0x%08h does not answer the READ of CONTROL posted at power-up", data));
      addresses = '{REG_POST, REG_CONTROL, REG_CAPTURE};
      read_many(addresses, values);
      if (responses_seen != 4)
        fail($sformatf("%0d words moved on link_out for 4 READs", responses_seen));
      if (first_edge_out_ready !== 1'b1)
        fail("link_out_ready was not 1 at the first rising edge of link_clk");
      if (pin_low_edges < START_LINK_RESET)
        fail($sformatf("only %0d rising edges of link_clk were read with link_rst_n low at power-up", pin_low_edges));
      if (!port_opened)
        fail("the port never opened");
    endtask

    // ==========================================================================
    // link_order: WRITEs behind READs that wait for link_out (interface 3.4)
    // ==========================================================================

    // Responses parked in the return queue and the link_out register
    localparam int RETURN_SLOTS = 9;

    // CAPTURE READs of a stopped buffer fill the response path, more wait
    // behind them, and WRITEs then change POST and arm the next capture.
    // Every request accepted before the WRITEs must see the state before them.
    static task order_round(int round, int waiting, int hold, ref longint last_word);
      int          entries[$];
      int          segments[$];
      int          before_ids[$];
      int          after_ids[$];
      int          capture_before;
      int          capture_after;
      int          post_value;
      int          errors;
      longint      word;
      logic [31:0] data;

      out_mode = OUT_HOLD;
      wait_link(2);
      for (int i = 0; i < RETURN_SLOTS + waiting; i++) begin
        entries.push_back(rand_below(256));
        segments.push_back(rand_below(16));
        before_ids.push_back(post(capture_read_packet(entries[i], segments[i])));
        if (i == RETURN_SLOTS)
          void'(post(report_packet(young_tag(), rand_below(48), rand_below(2) == 1)));
      end
      capture_before = post(read_packet(REG_CAPTURE));
      void'(post(read_packet(REG_POST)));
      post_value = (m_post + 'h31 + round) & 'hFF;
      write_reg(REG_POST, post_value);
      write_reg(REG_CAPTURE, 1);
      void'(post(read_packet(REG_POST)));
      capture_after = post(read_packet(REG_CAPTURE));
      for (int i = 0; i < 3; i++)
        after_ids.push_back(post(capture_read_packet(rand_below(256), i)));

      // an overtaking ARM would restart the capture and rewrite every entry meanwhile
      wait_link(hold);
      out_mode = OUT_ALWAYS;

      errors = 0;
      foreach (before_ids[i]) begin
        wait_response(before_ids[i], data);
        word = last_word - modulo(last_word - entries[i], 256);
        if (data !== expected_capture(word, segments[i])) begin
          errors++;
          if (errors <= 4)
            fail($sformatf("round %0d: CAPTURE READ %0d of %0d, accepted before the ARM, returned 0x%08h, expected 0x%08h from word %0d (interface 3.4)",
                           round, i + 1, before_ids.size(), data, expected_capture(word, segments[i]), word));
        end
      end
      wait_response(capture_before, data);
      expect_value($sformatf("round %0d: CAPTURE read before the ARM", round), int'(data[15:0]), 'h2, 'h3);
      wait_response(capture_after, data);
      expect_value($sformatf("round %0d: CAPTURE read after the ARM", round), int'(data[15:0]), 'h1, 'h3);
      foreach (after_ids[i]) begin
        wait_response(after_ids[i], data);
        if (int'(data[31:28]) != KIND_BUSY)
          fail($sformatf("round %0d: CAPTURE READ after the ARM returned 0x%08h, expected CAPTURE BUSY", round, data));
      end
      note($sformatf("round %0d: %0d CAPTURE READs, %0d of them waiting, then the ARM, with link_out_ready low for %0d cycles: %0d wrong",
                     round, before_ids.size(), waiting, hold, errors));

      // stop the new capture for the next round
      capture_run(post_value, 270, 0, last_word);
    endtask

    static task test_link_order();
      longint last_word;
      int     waiting[6];
      int     hold[6];
      bring_up();
      configure_random(150, 20, 0);
      dp_enable();
      source_mode     = SOURCE_RANDOM;
      invalid_percent = 3;
      capture_run(20, 280, 1, last_word);
      waiting = '{1, 2, 3, 5, 7, 1};
      hold    = '{60, 120, 200, 300, 150, 400};
      for (int round = 0; round < 6; round++)
        order_round(round, waiting[round], hold[round], last_word);
    endtask

    // ==========================================================================
    // reset_close: no link_in transfer once the transmit logic is in reset
    // ==========================================================================

    // With every coefficient 0 and all 16 offsets of slice 0 at +20, the
    // slice 0 codes are 0x93 or 0x94 whatever the levels, and 0x7F or 0x80
    // once a reset has cleared the offsets. The offsets are looked up in S4,
    // so the first such code leaves the DAC register 3 edges after the first
    // edge in reset (specification section 2.1).
    localparam int RESET_OFFSET = 20;

    static bit     probe_armed      = 0;
    static bit     probe_short      = 0;
    static bit     probe_seen       = 0;
    static real    probe_fall_ns    = 0.0;
    static real    probe_seen_ns    = 0.0;
    static longint probe_seen_cycle = 0;
    static real    probe_moves[$];
    static int     probe_late_moves = 0;
    static int     probe_falls      = 0;
    static real    probe_entry_min  = 1.0e9;
    static real    probe_entry_max  = 0.0;
    static real    probe_margin_min = 1.0e9;
    static int     probe_moves_after_fall = 0;
    static bit     probe_monitors_on      = 0;

    // 0: offsets in place, 1: cleared by a reset, 2: neither
    static function int slice0_state();
      logic [7:0] code;
      bit         configured;
      bit         cleared;
      configured = 1;
      cleared    = 0;
      for (int i = 0; i < 6; i++) begin
        code = dac_now[64*i +: 8];
        if (code !== 8'(128 + RESET_OFFSET - 1) && code !== 8'(128 + RESET_OFFSET))
          configured = 0;
        if (code === 8'h7F || code === 8'h80)
          cleared = 1;
      end
      if (cleared)
        return 1;
      return configured ? 0 : 2;
    endfunction

    // A pulse shorter than the minimum resets the logic for 8 cycles once
    // the port has closed, so word 0 is sampled 8 edges after the first edge
    // in reset, 5 edges after the first cleared code. No word from then on
    // has been driven yet.
    static function void renumber_after_short_reset();
      tx_release     = probe_seen_cycle + 1;
      precoder_state = 0;
      tx_in_word     = -1;
    endfunction

    static task probe_tx_monitor();
      int state;
      forever begin
        @(tx_tick);
        if (probe_armed && !probe_seen) begin
          state = slice0_state();
          if (state == 1) begin
            probe_seen       = 1;
            probe_seen_ns    = tx_rise_ns;
            probe_seen_cycle = tx_cycle;
            if (probe_short)
              renumber_after_short_reset();
          end else if (state == 2) begin
            fail($sformatf("slice 0 codes %h are neither the configured offsets nor cleared ones", dac_now[7:0]));
          end
        end
      end
    endtask

    // A word whose transfer is decided at a falling edge moves at the next rising edge
    static task probe_link_monitor();
      forever begin
        @(link_tick);
        if (probe_armed && (close_active || tx_reset_active) && resolve_moves.size() > 0)
          probe_moves.push_back(link_rise_ns + 2.0 * LINK_HALF_NS);
      end
    endtask

    static task set_slice0_offsets();
      int settled;
      int guard;
      dp_disable();
      for (int t = 0; t < 16; t++)
        write_reg(REG_OFFSET + t, RESET_OFFSET);
      wait_sent();
      settled = 0;
      guard   = 0;
      while (settled < 8) begin
        @(tx_tick);
        settled = (slice0_state() == 0) ? settled + 1 : 0;
        guard++;
        if (guard > 400)
          abort("slice 0 codes never showed the offsets just written");
      end
    endtask

    static function void probe_begin(bit short_pulse);
      probe_moves.delete();
      probe_seen  = 0;
      probe_short = short_pulse;
      probe_armed = 1;
    endfunction

    // Judges one fall after the port has reopened
    static function void probe_end(string what);
      real edge_ns;
      real entry_ns;
      real last_move;
      probe_armed = 0;
      probe_falls++;
      if (!probe_seen) begin
        fail($sformatf("%s%s: the offsets were never cleared, so no transmit reset reached the logic", what, close_context));
        return;
      end
      edge_ns  = probe_seen_ns - 3.0 * tx_clock_ns;
      entry_ns = edge_ns - probe_fall_ns;
      if (entry_ns < probe_entry_min)
        probe_entry_min = entry_ns;
      if (entry_ns > probe_entry_max)
        probe_entry_max = entry_ns;
      if (entry_ns > 9.0 * tx_clock_ns + 8.0 * LINK_HALF_NS + 0.01)
        fail($sformatf("%s%s: the transmit logic entered reset %0.3f ns after the fall (interface 6: at most 9 tx_clk plus 4 link_clk cycles)",
                       what, close_context, entry_ns));
      last_move = -1.0e9;
      foreach (probe_moves[i]) begin
        if (probe_moves[i] > probe_fall_ns) begin
          probe_moves_after_fall++;
          if (probe_moves[i] > last_move)
            last_move = probe_moves[i];
        end
        if (probe_moves[i] > edge_ns - tx_clock_ns) begin
          probe_late_moves++;
          fail($sformatf("%s%s: a word moved on link_in at %0.3f ns, %0.3f ns after the transmit logic entered reset and before the port reopened (first edge in reset at %0.3f ns, interface 6)",
                         what, close_context, probe_moves[i], probe_moves[i] - edge_ns + tx_clock_ns, edge_ns));
        end
      end
      if (last_move > probe_fall_ns && edge_ns - tx_clock_ns - last_move < probe_margin_min)
        probe_margin_min = edge_ns - tx_clock_ns - last_move;
    endfunction

    // Link traffic that keeps link_in busy through the close
    static task busy_traffic(int pool);
      start_traffic(pool);
      out_mode        = OUT_ALWAYS;
      traffic_reports = 40;
    endtask

    // tx_rst_n low for width_ns from link_offset after a rising edge of link_clk
    static task short_tx_pulse(real link_offset, real width_ns);
      real fall_ns;
      @(link_tick);
      fall_ns = link_rise_ns + 2.0 * LINK_HALF_NS + link_offset;
      #(fall_ns - $realtime);
      close_context = $sformatf(" (tx_rst_n low for %0.1f ns from %0.3f ns, link_clk offset %0.3f ns, tx_clk phase %0.3f ns)",
                                width_ns, $realtime, link_offset, $realtime - tx_rise_ns);
      probe_fall_ns = $realtime;
      tx_fell(1000000);
      -> reset_drive;
      #(width_ns);
      tx_reset_pin    = 1'b1;
      tx_reset_active = 0;
      tx_release      = tx_cycle;
      tx_running      = 1;
      -> reset_drive;
      tx_released();
      dp_disable();
    endtask

    static task short_round(int pulse, real link_offset);
      longint last_word;
      int     entries[$];
      int     segments[$];
      string  what;
      what = $sformatf("2 ns pulse %0d", pulse);

      // state that a full reset clears
      write_reg(REG_POST, 'h5A);
      write_reg(REG_SWAP_COUNT, 'h33);
      write_reg(REG_CAPTURE, 1);
      set_slice0_offsets();
      busy_traffic(pulse % 3);
      wait_link(4 + rand_below(8));

      probe_begin(1);
      short_tx_pulse(link_offset, 2.0);
      wait_open(200);
      probe_end(what);
      traffic_stop();
      check_reset_values($sformatf("after %s", what));

      // accesses, datapath, reports and capture tags after the reset
      configure_random(120, 25, 0);
      dp_enable();
      write_reg(REG_ACCEPTED, 0);
      wait_sent();
      for (int r = 0; r < 5; r++)
        void'(post(report_packet(young_tag(), rand_below(48), rand_below(2) == 1)));
      wait_sent();
      wait_link(12);
      check_register($sformatf("ACCEPTED after five reports following %s", what), REG_ACCEPTED, 5);
      capture_run(6, 270, 1, last_word);
      for (int e = pulse; e < 256; e += 11) begin
        entries.push_back(e);
        segments.push_back(e % 16);
      end
      capture_compare($sformatf("capture after %s", what), last_word, entries, segments);
      dp_disable();
      for (int c = 0; c < COEFS; c++)
        write_reg(REG_COEF + c, 0);
      wait_sent();
      wait_tables();
    endtask

    static task test_reset_close();
      int phases;
      int offsets;
      bring_up();
      source_mode     = SOURCE_RANDOM;
      invalid_percent = 5;
      // A run that repeats this test starts the monitors only once
      if (!probe_monitors_on) begin
        probe_monitors_on = 1;
        fork
          probe_tx_monitor();
          probe_link_monitor();
        join_none
      end

      // falls of the minimum width at 0.2 ns steps across the link_clk period and five tx_clk phases
      phases  = 5;
      offsets = 16;
      for (int p = 0; p < phases; p++) begin
        for (int o = 0; o < offsets; o++) begin
          set_slice0_offsets();
          busy_traffic((p + o) % 3);
          probe_begin(0);
          drop_at_phase(1, 0.2 * (o + 0.5), tx_clock_ns * (p + 0.5) / phases, 34);
          probe_fall_ns = $realtime;
          wait_open(200);
          probe_end("fall");
          traffic_stop();
          wait_words(dac_word_now() + 30);
        end
      end
      close_context = "";
      check_reset_values("after the transmit reset falls");

      // 2 ns pulses between two link_clk edges
      for (int pulse = 0; pulse < 6; pulse++)
        short_round(pulse, 0.1 + 0.2 * pulse);
      close_context = "";

      note($sformatf("%0d falls: %0d words moved on link_in after a fall, %0d after the logic entered reset; reset entered %0.3f to %0.3f ns after the fall, at least %0.3f ns after the last transfer",
                     probe_falls, probe_moves_after_fall, probe_late_moves, probe_entry_min, probe_entry_max, probe_margin_min));
      note($sformatf("%0d closes checked, worst close %0d and reopen %0d link_clk cycles", closes_checked, close_worst, reopen_worst));
    endtask
