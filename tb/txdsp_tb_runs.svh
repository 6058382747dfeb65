// ============================================================================
// txdsp_tb_runs.svh  Runs of the txdsp testbench, inside class bench
// ============================================================================

    // ==========================================================================
    // Case runs: workload, fullscale, valid_gaps
    // ==========================================================================

    static task apply_case_config();
      dp_disable();
      for (int i = 0; i < 1024 && case_config[i] != 32'h0; i++)
        void'(post(case_config[i]));
      wait_sent();
      wait_tables();
    endtask

    // Stream word 0 goes in at a multiple of 256, after idle words
    static task start_case_stream();
      source_mode    = SOURCE_IDLE;
      wait_tx(2);
      case_start     = 256 * ((tx_in_word + 16) / 256 + 1);
      case_check_end = case_start + case_count;
      case_errors    = 0;
      case_compared  = 0;
      case_check     = 1;
      source_mode    = SOURCE_CASE;
    endtask

    static task wait_case_end();
      wait_words(case_start + case_count + 2);
    endtask

    static task measure_stream();
      int     latency;
      int     hits;
      int     best;
      int     best_latency;
      longint delivered;
      longint first_edge;
      longint last_edge;
      real    per_cycle;
      best         = -1;
      best_latency = -1;
      for (int candidate = 0; candidate <= 12; candidate++) begin
        hits = 0;
        for (int i = 0; i < case_count; i++)
          if (dac_seen[case_start + i + 4 + candidate] === case_dac[i])
            hits++;
        if (hits > best) begin
          best         = hits;
          best_latency = candidate;
        end
      end
      latency = (best == case_count) ? best_latency : -1;
      $display("FIGURE symbol_to_dac_cycles %0d", latency);
      if (latency != 6)
        fail($sformatf("no single latency delivers the stream; best %0d cycles hits %0d of %0d words (interface 2.5: exactly 6)",
                       best_latency, best, case_count));
      delivered  = 0;
      first_edge = case_start + 4 + best_latency;
      last_edge  = first_edge + case_count - 1;
      for (int i = 0; i < case_count; i++)
        if (dac_seen[first_edge + i] === case_dac[i])
          delivered++;
      per_cycle = 48.0 * delivered / (last_edge - first_edge + 1);
      $display("FIGURE symbols_per_cycle %0.3f", per_cycle);
      if (delivered != case_count)
        fail($sformatf("only %0d of %0d stream words were delivered in consecutive cycles", delivered, case_count));
      $display("FIGURE stream_start_ns %0.1f", stream_start_ns);
      $display("FIGURE stream_end_ns %0.1f", stream_end_ns);
    endtask

    static function void case_summary(string name);
      longint expected;
      expected = case_check_end - case_start;
      if (expected > case_count)
        expected = case_count;
      if (case_compared != expected)
        fail($sformatf("%s: compared %0d of %0d stream words with dac.hex", name, case_compared, expected));
      note($sformatf("%s: %0d stream words compared with dac.hex, %0d mismatches; %0d words checked by the testbench model, %0d mismatches",
                     name, case_compared, case_errors, dp_words, dp_errors));
    endfunction

    static task test_workload();
      int     offset_values[$];
      int     accepted;
      int     dropped;
      int     reports_before;
      longint last_word;
      int     entries[$];
      int     segments[$];
      if (!load_case("workload"))
        return;
      source_mode = SOURCE_IDLE;
      bring_up();
      apply_case_config();
      offset_values.delete();
      foreach (m_offsets[o])
        if (!(m_offsets[o] inside {offset_values}))
          offset_values.push_back(m_offsets[o]);
      if (0 inside {m_offsets} || offset_values.size() < 8)
        fail($sformatf("the workload offsets hold %0d distinct values, some zero; DR-04 needs non-zero offsets that differ",
                       offset_values.size()));
      dp_enable();
      out_mode    = OUT_RANDOM;
      out_percent = 85;
      write_reg(REG_ACCEPTED, 0);
      write_reg(REG_DROPPED, 0);
      wait_sent();
      reports_before = reports_moved;
      start_case_stream();

      // link activity during the stream: reads, reports and a capture
      write_reg(REG_POST, 40);
      write_reg(REG_CAPTURE, 1);
      traffic_pool     = 1;
      traffic_reports  = (m_control == 0) ? 30 : 0;
      traffic_captures = 5;
      traffic_on       = 1;
      if (m_control != 0)
        note("the workload configuration enables adaptation, so no reports are sent during the stream");
      wait_words(case_start + case_count - 400);
      traffic_stop();
      capture_run(40, 0, 0, last_word);
      for (int e = 0; e < 256; e += 5) begin
        entries.push_back(e);
        segments.push_back(e % 16);
      end
      capture_compare("workload capture", last_word, entries, segments);
      wait_case_end();

      read_reg(REG_ACCEPTED, accepted);
      read_reg(REG_DROPPED, dropped);
      expect_value("ACCEPTED after the workload reports", accepted, reports_moved - reports_before);
      expect_value("DROPPED after the workload reports", dropped, 0);
      case_summary("workload with offsets that differ between consecutive words (DR-04)");
      measure_stream();
      note($sformatf("%0d reports and %0d responses moved during the workload", reports_moved - reports_before, responses_seen));
    endtask

    static task test_fullscale();
      bit low_rail;
      bit high_rail;
      bit code_low;
      bit code_high;
      if (!load_case("fullscale"))
        return;
      source_mode = SOURCE_IDLE;
      bring_up();
      apply_case_config();
      check_tables("fullscale tables", m_coefs);
      low_rail  = 0;
      high_rail = 0;
      foreach (m_entries[e]) begin
        if (m_entries[e] == -512)
          low_rail = 1;
        if (m_entries[e] == 511)
          high_rail = 1;
      end
      if (!low_rail || !high_rail)
        fail("the fullscale configuration does not put stored entries at both rails (DR-01)");
      code_low  = 0;
      code_high = 0;
      for (int i = 0; i < case_count; i++)
        for (int n = 0; n < 48; n++) begin
          if (case_dac[i][8*n +: 8] == 8'h00)
            code_low = 1;
          if (case_dac[i][8*n +: 8] == 8'hFF)
            code_high = 1;
        end
      if (!code_low || !code_high)
        fail("the fullscale stream does not saturate the DAC code at 0x00 and 0xFF (DR-01)");
      dp_enable();
      start_case_stream();
      wait_case_end();
      case_summary("fullscale");
    endtask

    static task test_valid_gaps();
      int single_gaps;
      int long_gaps;
      int run;
      if (!load_case("valid_gaps"))
        return;
      single_gaps = 0;
      long_gaps   = 0;
      run         = 0;
      for (int i = 1; i < case_count; i++) begin
        if (!case_words[i][96]) begin
          run++;
        end else begin
          if (run == 1)
            single_gaps++;
          if (run > 1)
            long_gaps++;
          run = 0;
        end
      end
      if (single_gaps == 0 || long_gaps == 0)
        fail($sformatf("valid_gaps has %0d single invalid words and %0d runs mid-stream; both are needed (DR-08)",
                       single_gaps, long_gaps));
      source_mode = SOURCE_IDLE;
      bring_up();
      apply_case_config();
      dp_enable();
      start_case_stream();
      wait_case_end();
      case_summary("valid_gaps");
    endtask

    // ==========================================================================
    // reports and offsets: back-to-back reports at the full link rate
    // ==========================================================================

    static task send_case_reports(bit tables_change, output int ids[$], output int count);
      count = 0;
      while (count < 1024 && case_reports[count] != 32'h0)
        count++;
      if (count == 0)
        abort("reports.hex holds no reports");
      wait_words(case_start + 32 - 6);
      while (tx_in_word < case_start + 32)
        @(tx_tick);
      if (tables_change) begin
        case_check_end = tx_in_word + 1;
        dp_until       = tx_in_word + 1;
      end
      ready_must_hold = 1;
      for (int k = 0; k < count; k++)
        ids.push_back(post(case_reports[k]));
      wait_sent();
      ready_must_hold = 0;
      if (moved_link[ids[count - 1]] - moved_link[ids[0]] != count - 1)
        fail($sformatf("%0d reports took %0d link_clk cycles instead of one each", count,
                       moved_link[ids[count - 1]] - moved_link[ids[0]] + 1));
    endtask

    static task wait_accepted(int target);
      int value;
      int tries;
      tries = 0;
      do begin
        read_reg(REG_ACCEPTED, value);
        tries++;
        if (tries > 200) begin
          fail($sformatf("ACCEPTED reached only %0d of %0d reports", value, target));
          return;
        end
      end while (value < target);
    endtask

    static task test_reports();
      int ids[$];
      int count;
      int config_coefs[COEFS];
      int expected[COEFS];
      int dropped;
      int accepted;
      int table_values[$];
      int addresses[$];
      if (!load_case("reports"))
        return;
      if (!load_file_check("tests/cases/reports/reports.hex") || !load_file_check("tests/cases/reports/expected_coefs.hex") ||
          !load_file_check("tests/cases/reports/expected_tables.hex"))
        return;
      source_mode = SOURCE_IDLE;
      bring_up();
      apply_case_config();
      if ((m_control & 1) == 0)
        fail("the reports configuration does not enable tap adaptation");
      config_coefs = m_coefs;
      dp_enable();
      start_case_stream();
      send_case_reports(1, ids, count);
      dp_disable();

      // all reports applied, then the tables follow the coefficients
      wait_accepted(count);
      m_adapt_tracked = 0;
      wait_tables();
      for (int c = 0; c < COEFS; c++)
        expected[c] = sign_extend(int'(case_coefs[c]), 10);
      check_coefficients("after the report stream (expected_coefs.hex, DR-02)", expected);
      for (int e = 0; e < ENTRIES; e++)
        addresses.push_back(REG_TABLE + e);
      read_many(addresses, table_values);
      for (int e = 0; e < ENTRIES; e++)
        expect_value($sformatf("live table %0d entry %0d (expected_tables.hex, DR-02)", e / 8, e % 8),
                     table_values[e], sign_extend(int'(case_tables[e]), 10) & 'hFFFF);
      read_reg(REG_ACCEPTED, accepted);
      read_reg(REG_DROPPED, dropped);
      expect_value("ACCEPTED after the report stream", accepted, count);
      expect_value("DROPPED after the report stream", dropped, 0);

      // the testbench model must agree with the case
      adapt_reset();
      a_coefs = config_coefs;
      foreach (ids[k])
        adapt_taps(named_word(ids[k]), int'(moved_data[ids[k]][19:14]), moved_data[ids[k]][13]);
      for (int c = 0; c < COEFS; c++)
        if (a_coefs[c] != expected[c])
          fail($sformatf("testbench adaptation model gives %0d for coefficient %0d, expected_coefs.hex %0d",
                         a_coefs[c], c, expected[c]));

      // the datapath uses the adapted tables
      m_coefs = expected;
      dp_enable();
      wait_words(tx_in_word + 80);
      case_summary("reports");
    endtask

    static task test_offsets();
      int ids[$];
      int count;
      int status;
      int expected[OFFSETS];
      int accepted;
      int dropped;
      bit draining_seen;
      int tries;
      if (!load_case("offsets"))
        return;
      if (!load_file_check("tests/cases/offsets/reports.hex") || !load_file_check("tests/cases/offsets/expected_offsets.hex"))
        return;
      source_mode = SOURCE_IDLE;
      bring_up();
      apply_case_config();
      if (m_control != 2)
        fail($sformatf("the offsets configuration sets CONTROL %0d, expected 2", m_control));
      adapt_reset();
      a_offsets = m_offsets;
      dp_enable();
      start_case_stream();
      send_case_reports(0, ids, count);
      case_check_end = tx_in_word + 1;
      dp_until       = tx_in_word + 1;
      if (m_swap_count != count)
        fail($sformatf("SWAP_COUNT %0d differs from the %0d reports of the case", m_swap_count, count));

      // the swap follows the last report, then the drain
      draining_seen = 0;
      tries = 0;
      do begin
        read_status(status);
        if ((status >> STATUS_DRAINING) & 1)
          draining_seen = 1;
        tries++;
        if (tries > 600)
          abort("STATUS never showed bank 1 active after the drain");
      end while (((status >> STATUS_DRAINING) & 1) || ((status >> STATUS_BANK) & 1) != 1);
      if (!draining_seen)
        fail("STATUS bit 4 (draining) was never seen during the drain after the swap");
      for (int o = 0; o < OFFSETS; o++)
        expected[o] = sign_extend(int'(case_offsets[o]), 6);
      m_adapt_tracked = 0;
      check_offsets("after the drain (expected_offsets.hex)", expected);
      read_reg(REG_ACCEPTED, accepted);
      read_reg(REG_DROPPED, dropped);
      expect_value("ACCEPTED after the report stream", accepted, count);
      expect_value("DROPPED after the report stream", dropped, 0);

      // testbench model against the case
      foreach (ids[k])
        adapt_report(named_word(ids[k]), int'(moved_data[ids[k]][19:14]), moved_data[ids[k]][13], 2, count);
      for (int o = 0; o < OFFSETS; o++)
        if (a_offsets[o] != expected[o])
          fail($sformatf("testbench offset model gives %0d for offset %0d, expected_offsets.hex %0d", a_offsets[o], o, expected[o]));

      m_offsets = expected;
      dp_enable();
      wait_words(tx_in_word + 80);
      case_summary("offsets");
    endtask

    // ==========================================================================
    // report_ages: accepted range, in-block delay, reports after a transmit reset
    // ==========================================================================

    // Ages at the engine and delays from link_in to the read cycle, in
    // transmit cycles. A tag difference is read as an age from age_window to
    // age_window + 255.
    static int age_window   = 7;
    static int age_min      = 9;
    static int age_max      = 262;
    static int delay_min    = 3;
    static int delay_max    = 6;

    // Offer-to-read spread, learnt from the probes and used to aim the next
    static bit offer_known  = 0;
    static int offer_low    = 6;
    static int offer_high   = 6;
    static int exp_accepted = 0;
    static int exp_dropped  = 0;

    // One report naming the word late_age words before the one in the DAC
    // register when it is offered, then LAST_AGE, the counters and the
    // coefficients
    static task age_probe(int late_age, int position, bit negative, output int engine_age, output int link_age);
      int     id;
      int     tag;
      int     difference;
      int     age;
      bit     accepted;
      bit     rule;
      int     values[$];
      int     addresses[$];
      longint word;
      longint read_word;
      longint delay;
      string  verdict;
      string  outcome;
      string  expected;
      int     prior[COEFS];
      int     steps[COEFS];
      int     aliases[2];
      bit     same;
      bit     alias_match;

      aliases = '{256, -256};
      id = post(report_packet(0, position, negative), 0, 1, late_age);
      wait_moved(id);
      wait_link(12);
      addresses = {REG_LAST_AGE, REG_ACCEPTED, REG_DROPPED};
      for (int c = 0; c < COEFS; c++)
        addresses.push_back(REG_COEF + c);
      read_many(addresses, values);

      tag        = int'(moved_data[id][27:20]);
      word       = offered_word[id] - late_age;
      difference = values[0] & 'hFF;
      accepted   = (values[0] >> 8) & 1;
      read_word  = moved_word[id] + modulo(tag + difference - moved_word[id], 256);
      age        = age_window + modulo(difference - age_window, 256);
      delay      = read_word - moved_word[id];
      engine_age = int'(read_word - word);
      link_age   = int'(moved_word[id] - word);
      rule       = (position <= 47) && (age >= age_min) && (age <= age_max) && (age <= read_word - 1);
      verdict    = accepted ? $sformatf("matched to word %0d", read_word - age) : "dropped";
      outcome    = accepted ? "accepted" : "dropped";
      expected   = rule ? "accepted" : "dropped";

      // delay and read cycle
      if (position <= 47) begin
        if (delay < delay_min || delay > delay_max)
          fail($sformatf("report for word %0d moved with word %0d in the DAC register and was read with word %0d: %0d cycles (interface 4.1: %0d to %0d)",
                         word, moved_word[id], read_word, delay, delay_min, delay_max));
        if (read_word % 2 == 0)
          fail($sformatf("LAST_AGE %0d puts the read cycle at word %0d, whose tag is even (interface 4.1)", difference, read_word));
        if (!offer_known || read_word - offered_word[id] < offer_low)
          offer_low = int'(read_word - offered_word[id]);
        if (!offer_known || read_word - offered_word[id] > offer_high)
          offer_high = int'(read_word - offered_word[id]);
        offer_known = 1;
      end
      note($sformatf("report for word %0d position %0d: age %0d at link_in, %0d at the engine (read as %0d), read %0d cycles after it moved, %s",
                     word, position, link_age, engine_age, age, delay, verdict));

      // verdict against the engine rule and the range at link_in
      if (accepted != rule)
        fail($sformatf("report at age %0d, position %0d, word %0d in the DAC register was %s; interface 4.1 says %s (DR-03)",
                       age, position, read_word, outcome, expected));
      if (position <= 47 && link_age >= age_min - delay_min && link_age <= age_max - delay_max && !(accepted && age == engine_age))
        fail($sformatf("report for word %0d moved on link_in %0d cycles after it and was %s; interface 4.1 reads ages %0d to %0d at link_in as their own word (DR-03)",
                       word, link_age, verdict, age_min - delay_min, age_max - delay_max));
      exp_accepted += rule;
      exp_dropped  += !rule;
      expect_value($sformatf("ACCEPTED after a report at age %0d", age), values[1], exp_accepted);
      expect_value($sformatf("DROPPED after a report at age %0d", age), values[2], exp_dropped);

      // steps from the levels of the word that the engine matched, and from
      // the words 256 either side when they differ
      prior = a_coefs;
      if (rule)
        adapt_taps(read_word - age, position, negative);
      same = 1;
      for (int c = 0; c < COEFS; c++)
        if (((values[3 + c] ^ a_coefs[c]) & 'hFFFF) != 0)
          same = 0;
      if (!same && rule) begin
        foreach (aliases[a]) begin
          report_steps(prior, levels_of(read_word - age + aliases[a] - 1), levels_of(read_word - age + aliases[a]),
                       levels_of(read_word - age + aliases[a] + 1), position, negative, steps);
          alias_match = 1;
          for (int c = 0; c < COEFS; c++)
            if (((values[3 + c] ^ (prior[c] + steps[c])) & 'hFFFF) != 0)
              alias_match = 0;
          if (alias_match)
            fail($sformatf("report for word %0d, %0d cycles old at link_in, stepped the coefficients as word %0d, which has the same tag (DR-03)",
                           read_word - age, link_age, read_word - age + aliases[a]));
        end
      end
      for (int c = 0; c < COEFS; c++) begin
        expect_value($sformatf("after a report at age %0d position %0d: coefficient %s(%0d)", age, position,
                               (c % 2) ? "F3" : "F1", c / 2), values[3 + c], a_coefs[c] & 'hFFFF);
        a_coefs[c] = sign_extend(values[3 + c], 16);
      end
    endtask

    // Repeats a probe until it lands on the target age, at link_in or at the engine
    static task place_age(bit at_link, int target);
      int position;
      int engine_age;
      int link_age;
      int late_age;
      for (int attempt = 0; attempt < 24; attempt++) begin
        position = (target >= 100) ? rand_below(TAPS - 2) : 47;
        late_age = at_link ? target - rand_range(1, 2) : target - rand_range(offer_low, offer_high);
        age_probe(late_age, position, rand_below(2) == 1, engine_age, link_age);
        if ((at_link ? link_age : engine_age) == target)
          return;
      end
      fail($sformatf("no report could be placed at age %0d at %s (DR-03)", target, at_link ? "link_in" : "the engine"));
    endtask

    static task test_report_ages();
      int     engine_targets[10];
      int     engine_age;
      int     link_age;
      int     ids[$];
      int     status_id;
      int     values[$];
      int     addresses[$];
      int     status;
      int     tag;
      int     age;
      longint read_word;
      longint delay;
      logic [31:0] data;

      bring_up();
      configure_random(40, 8, 1);
      adapt_reset();
      a_coefs = m_coefs;
      source_mode     = SOURCE_RANDOM;
      invalid_percent = 0;
      wait_words(300);

      // oldest and youngest ages at link_in that are read as their own word
      place_age(1, age_max - delay_max);
      place_age(1, age_min - delay_min);

      // both ends at the engine, the ages beyond them, and the two ages just
      // outside the window that alias onto the word 256 away
      engine_targets = '{age_min, age_min - 1, age_max, age_max + 1, age_min + 1,
                         age_window, age_max - 1, age_max + 2, age_window - 1, age_max + 3};
      foreach (engine_targets[n])
        place_age(0, engine_targets[n]);

      // a report past the last position is dropped
      age_probe(20, 48 + rand_below(16), 0, engine_age, link_age);

      // four back to back: the last may wait for three
      for (int k = 0; k < 4; k++)
        ids.push_back(post(report_packet(0, rand_below(48), rand_below(2) == 1), 0, 1, 20));
      wait_sent();
      wait_link(16);
      addresses = {REG_LAST_AGE, REG_ACCEPTED, REG_DROPPED};
      read_many(addresses, values);
      tag       = int'(moved_data[ids[3]][27:20]);
      age       = values[0] & 'hFF;
      read_word = moved_word[ids[3]] + modulo(tag + age - moved_word[ids[3]], 256);
      delay     = read_word - moved_word[ids[3]];
      if (delay > delay_max + 2 * 3)
        fail($sformatf("fourth of four back-to-back reports read %0d cycles after it moved (interface 4.1: at most %0d)",
                       delay, delay_max + 2 * 3));
      foreach (ids[k])
        adapt_taps(named_word(ids[k]), int'(moved_data[ids[k]][19:14]), moved_data[ids[k]][13]);
      exp_accepted += 4;
      expect_value("ACCEPTED after four back-to-back reports", values[1], exp_accepted);
      expect_value("DROPPED after four back-to-back reports", values[2], exp_dropped);
      check_coefficients("after four back-to-back reports", a_coefs);

      // reports in the first cycles after a transmit reset
      ids.delete();
      tx_reset_request = 40;
      while (!port_closed() || !tx_reset_active)
        @(link_tick);
      adapt_reset();
      write_reg(REG_CONTROL, 3);
      write_reg(REG_SWAP_COUNT, 2);
      status_id = post(read_packet(REG_STATUS));
      ids.push_back(post(report_packet(100, 47, 0)));
      ids.push_back(post(report_packet(0, rand_below(48), 1)));
      ids.push_back(post(report_packet(255, rand_below(48), 0)));
      ids.push_back(post(report_packet(1, 0, 1)));
      wait_open();
      dp_disable();
      wait_sent();
      wait_response(status_id, data);
      note($sformatf("STATUS 0x%04h read back with word %0d in the DAC register after the transmit reset",
                     data[15:0], response_word[status_id]));
      if (response_word[status_id] < 118 && !data[STATUS_CLEARING])
        fail($sformatf("STATUS 0x%04h read before word 118 after a transmit reset does not show the accumulator clear",
                       data[15:0]));
      wait_words(420);
      addresses = {REG_LAST_AGE, REG_ACCEPTED, REG_DROPPED};
      read_many(addresses, values);
      age       = values[0] & 'hFF;
      read_word = age + 1;
      expect_value("LAST_AGE accepted bit of the report for word 1", (values[0] >> 8) & 1, 1);
      if (read_word < 118)
        fail($sformatf("report for word 1 was read with word %0d in the DAC register, before the accumulator clear ended", read_word));
      if (read_word % 2 == 0)
        fail($sformatf("report for word 1 was read with word %0d, whose tag is even", read_word));
      expect_value("ACCEPTED of the reports after the transmit reset (tags 100 and 1)", values[1], 2);
      expect_value("DROPPED of the reports after the transmit reset (tags 0 and 255 name unwritten words)", values[2], 2);
      adapt_report(100, 47, 0, 3, 2);
      adapt_report(1, 0, 1, 3, 2);
      check_coefficients("after the reports following the transmit reset", a_coefs);
      wait_drain_done(1, status);
      check_offsets("after the first drain since the transmit reset (DR-06)", a_offsets);

      // the second bank was cleared as well
      ids.delete();
      for (int k = 0; k < 2; k++)
        ids.push_back(post(report_packet(0, rand_below(48), rand_below(2) == 1), 2, 1, 20));
      wait_sent();
      foreach (ids[k])
        adapt_report(named_word(ids[k]), int'(moved_data[ids[k]][19:14]), moved_data[ids[k]][13], 3, 2);
      wait_link(12);
      wait_drain_done(0, status);
      check_offsets("after the second drain since the transmit reset (DR-06)", a_offsets);
      check_coefficients("after the second pair of reports", a_coefs);

      // the first read cycles in which the age limit, and no longer N - 1,
      // bounds the oldest accepted tag
      tx_reset_request = 40;
      while (!port_closed() || !tx_reset_active)
        @(link_tick);
      adapt_reset();
      exp_accepted = 0;
      exp_dropped  = 0;
      write_reg(REG_CONTROL, 1);
      wait_open();
      dp_disable();
      wait_sent();
      wait_words(age_max - 4);
      place_age(0, age_max);
    endtask

    // ==========================================================================
    // tx_reset and link_reset: each reset alone in mid-traffic
    // ==========================================================================

    static task start_traffic(int pool);
      out_mode         = OUT_RANDOM;
      out_percent      = 60;
      traffic_pool     = pool;
      traffic_reports  = 15;
      traffic_captures = 10;
      traffic_on       = 1;
    endtask

    static task pulse_tx_reset(int cycles, int next_pool, int open_limit = WAIT_LIMIT);
      int closes_before;
      int accesses_before;
      closes_before    = closes_checked;
      accesses_before  = first_cycle_accesses;
      tx_reset_request = cycles;
      while (!tx_reset_active)
        @(tx_tick);
      traffic_pool    = next_pool;
      traffic_reports = 0;

      // WRITEs that move before the close must be discarded, later ones apply
      void'(post_first(write_packet(REG_ACCEPTED, 0)));
      void'(post_first(write_packet(REG_SWAP_COUNT, 'h33)));
      void'(post_first(write_packet(REG_POST, 'h5A)));
      wait_open(open_limit);
      if (closes_checked != closes_before + 1)
        fail("the link port did not close and reopen around the transmit reset (DR-05)");
      if (first_cycle_accesses != accesses_before + 1)
        fail("no access on link_in and link_out_ready in the first cycle after the transmit reset");
    endtask

    static task pulse_link_reset(int cycles, int next_pool, int open_limit = WAIT_LIMIT);
      int closes_before;
      int accesses_before;
      closes_before      = closes_checked;
      accesses_before    = first_cycle_accesses;
      link_reset_request = cycles;
      while (!link_reset_active)
        @(tx_tick);
      traffic_pool    = next_pool;
      traffic_reports = 0;
      wait_open(open_limit);
      if (closes_checked != closes_before + 1)
        fail("the link port did not close and reopen around the link reset (DR-05)");
      if (first_cycle_accesses != accesses_before + 1)
        fail("no access on link_in and link_out_ready in the first cycle after the link reset");
    endtask

    // Pulls a reset pin low link_offset after a rising edge of link_clk. Of
    // the next thirteen such edges, the one is taken whose tx_clk phase at the
    // fall (time since the last rising edge) comes closest to tx_phase, because
    // that phase moves on by a different step in every link_clk cycle.
    static task drop_at_phase(bit transmit, real link_offset, real tx_phase, int cycles);
      string pin;
      real   fall_ns;
      real   phase;
      real   error;
      real   best_ns;
      real   best_phase;
      real   best_error;
      @(link_tick);
      best_ns    = 0.0;
      best_phase = 0.0;
      best_error = 1.0e9;
      for (int k = 1; k <= 13; k++) begin
        fall_ns = link_rise_ns + k * 2.0 * LINK_HALF_NS + link_offset;
        phase   = fall_ns - tx_rise_ns;
        phase   = phase - tx_clock_ns * $floor(phase / tx_clock_ns);
        error   = (phase > tx_phase) ? phase - tx_phase : tx_phase - phase;
        if (tx_clock_ns - error < error)
          error = tx_clock_ns - error;
        if (error < best_error) begin
          best_error = error;
          best_ns    = fall_ns;
          best_phase = phase;
        end
      end
      #(best_ns - $realtime);
      pin = transmit ? "tx_rst_n" : "link_rst_n";
      close_context = $sformatf(" (%s fall at %0.3f ns, link_clk offset %0.3f ns, tx_clk phase %0.3f ns)",
                                pin, $realtime, link_offset, best_phase);
      if (transmit)
        tx_fell(cycles);
      else
        link_fell(cycles);
      -> reset_drive;
    endtask

    // Falls on a grid of link_clk offsets and tx_clk phases, each followed by
    // a release and the reopening, under READ traffic. The offsets sit half a
    // step off the link_clk edges on odd picoseconds, so no fall coincides
    // with an edge of either clock.
    static task reset_sweep(bit transmit, real offset_step, int phases);
      string which;
      int    offsets;
      int    falls;
      int    closes_before;
      int    counts[int];
      int    worst;
      string worst_at;
      string spread;
      which   = transmit ? "tx_rst_n" : "link_rst_n";
      offsets = $rtoi(2.0 * LINK_HALF_NS / offset_step + 0.5);
      falls   = 0;
      worst   = 0;
      start_traffic(0);
      traffic_reports = 0;
      for (int p = 0; p < phases; p++) begin
        for (int o = 0; o < offsets; o++) begin
          closes_before = closes_checked;
          traffic_pool  = (p + o) % 3;
          drop_at_phase(transmit, offset_step * (o + 0.5), tx_clock_ns * (p + 0.5) / phases, transmit ? 34 : 9);
          wait_open(200);
          falls++;
          if (closes_checked != closes_before + 1)
            fail($sformatf("the link port did not close and reopen around the %s fall%s (DR-05)", which, close_context));
          if (counts.exists(close_last))
            counts[close_last]++;
          else
            counts[close_last] = 1;
          if (close_last > worst) begin
            worst    = close_last;
            worst_at = close_context;
          end
          wait_link(rand_range(2, 6));
        end
      end
      close_context = "";
      traffic_stop();

      // closing count histogram
      spread = "";
      foreach (counts[count])
        spread = {spread, $sformatf(" %0d edges x%0d", count, counts[count])};
      note($sformatf("%s sweep: %0d falls over %0d link_clk offsets and %0d tx_clk phases, closed after%s, latest%s",
                     which, falls, offsets, phases, spread, worst_at));
    endtask

    // One reset inside the other; the first to fall sets the close bound
    static task overlap_resets(bit tx_outer);
      int closes_before;
      closes_before = closes_checked;
      if (tx_outer) begin
        tx_reset_request = 120;
        while (!tx_reset_active)
          @(tx_tick);
        wait_tx(20);
        link_reset_request = 10;
        while (!link_reset_active)
          @(tx_tick);
      end else begin
        link_reset_request = 40;
        while (!link_reset_active)
          @(tx_tick);
        wait_tx(30);
        tx_reset_request = 33;
        while (!tx_reset_active)
          @(tx_tick);
      end
      traffic_reports = 0;
      wait_open();
      if (closes_checked != closes_before + 1)
        fail($sformatf("the link port did not close once and reopen around overlapping resets (%s outer, DR-05)",
                       tx_outer ? "transmit" : "link"));
    endtask

    // Registers, tables and the capture state after a transmit reset
    // WRITEs that waited through the close are in the model, the others were discarded
    static task check_reset_values(string what);
      int addresses[$];
      int values[$];
      int status;
      int zeros[COEFS];
      for (int c = 0; c < COEFS; c++)
        zeros[c] = 0;
      addresses = {REG_CONTROL, REG_CAPTURE, REG_LAST};
      read_many(addresses, values);
      foreach (addresses[i])
        expect_value($sformatf("%s: register 0x%03h", what, addresses[i]), values[i], 0);
      check_register($sformatf("%s: SWAP_COUNT", what), REG_SWAP_COUNT, m_swap_count);
      check_register($sformatf("%s: POST", what), REG_POST, m_post);
      check_coefficients(what, zeros);
      check_tables(what, zeros);
      check_offsets(what, m_offsets);
      read_status(status);
      expect_value($sformatf("%s: STATUS capture and bank bits", what), status, 0, 'h2C);
      capture_expect_busy(what, 4);
    endtask

    static task test_tx_reset();
      longint last_word;
      int     entries[$];
      int     segments[$];
      bring_up();
      configure_random(120, 20, 0);
      dp_enable();
      source_mode     = SOURCE_RANDOM;
      invalid_percent = 5;
      start_traffic(0);
      wait_words(dac_word_now() + 150);

      // long reset in mid-traffic
      pulse_tx_reset(30, 1);
      check_reset_values("after the first transmit reset");
      traffic_stop();
      configure_random(150, 25, 0);
      dp_enable();
      start_traffic(2);
      wait_words(dac_word_now() + 60);
      traffic_stop();

      // word numbering from the reset, through the capture tags
      capture_run(12, 280, 1, last_word);
      for (int e = 0; e < 256; e += 3) begin
        entries.push_back(e);
        segments.push_back((e / 3) % 16);
      end
      capture_compare("capture after the first transmit reset", last_word, entries, segments);

      // short and long resets at varied phases, some while responses are held back
      for (int pulse = 0; pulse < 5; pulse++) begin
        start_traffic(pulse % 3);
        if (pulse % 2 == 0)
          out_mode = OUT_HOLD;
        wait_tx(40 + rand_below(60));
        pulse_tx_reset((pulse == 3) ? 160 : 33 + rand_below(40), (pulse + 1) % 3);
        check_reset_values($sformatf("after transmit reset %0d", pulse + 2));
        traffic_stop();
        configure_random(100, 31, 0);
        dp_enable();
        start_traffic((pulse + 2) % 3);
        wait_words(dac_word_now() + 40);
        traffic_stop();
      end
      // READs, WRITEs and responses queued behind held responses when the reset falls
      out_mode = OUT_HOLD;
      for (int r = 0; r < 15; r++)
        void'(post(read_packet(REG_OFFSET + r)));
      write_reg(REG_POST, 'h77);
      write_reg(REG_SWAP_COUNT, 'h1234);
      for (int r = 0; r < 12; r++)
        write_reg((r % 2) ? REG_POST : REG_SWAP_COUNT, 'h40 + r);
      start_traffic(1);
      out_mode = OUT_HOLD;
      wait_link(80);
      pulse_tx_reset(33, 2);
      check_reset_values("after a transmit reset with queued READs and WRITEs");
      traffic_stop();

      // resets that overlap: the port opens only after the later one
      start_traffic(0);
      overlap_resets(1);
      check_reset_values("after a link reset inside a transmit reset");
      overlap_resets(0);
      check_reset_values("after a transmit reset inside a link reset");
      traffic_stop();
      configure_random(100, 31, 0);
      dp_enable();
      wait_words(dac_word_now() + 40);

      // falls at 0.1 ns steps across the link_clk period and nine tx_clk phases
      reset_sweep(1, 0.1, 9);
      check_reset_values("after the transmit reset sweep");
      configure_random(100, 31, 0);
      dp_enable();
      wait_words(dac_word_now() + 40);

      // scan mode: the pin acts without the synchronizer, so the datapath
      // check and the capture tags see word 0 three edges earlier
      scan_mode_pin = 1;
      wait_words(dac_word_now() + 20);
      start_traffic(1);
      wait_tx(30 + rand_below(20));
      pulse_tx_reset(10, 2, 100);
      check_reset_values("after a transmit reset in scan mode");
      traffic_stop();
      configure_random(100, 31, 0);
      dp_enable();
      entries.delete();
      segments.delete();
      capture_run(5, 270, 1, last_word);
      for (int e = 2; e < 256; e += 7) begin
        entries.push_back(e);
        segments.push_back(e % 16);
      end
      capture_compare("capture after a transmit reset in scan mode", last_word, entries, segments);
      scan_mode_pin = 0;
      wait_words(dac_word_now() + 40);

      note($sformatf("%0d closes checked, worst close %0d and reopen %0d link_clk cycles, %0d responses and %0d WRITEs discarded, %0d words checked",
                     closes_checked, close_worst, reopen_worst, responses_lost, writes_discarded, dp_words));
    endtask

    static task test_link_reset();
      longint last_word;
      int     entries[$];
      int     segments[$];
      int     saved_coefs[COEFS];
      int     saved_offsets[OFFSETS];
      int     ids[$];
      bring_up();
      configure_random(120, 20, 0);
      dp_enable();
      saved_coefs   = m_coefs;
      saved_offsets = m_offsets;
      source_mode     = SOURCE_RANDOM;
      invalid_percent = 5;
      start_traffic(0);
      wait_words(dac_word_now() + 150);

      // resets in mid-traffic at varied phases; the datapath check runs throughout
      for (int pulse = 0; pulse < 5; pulse++) begin
        start_traffic(pulse % 3);
        if (pulse % 2 == 1)
          out_mode = OUT_HOLD;
        wait_tx(30 + rand_below(60));
        pulse_link_reset((pulse == 2) ? 48 : 8 + rand_below(8), (pulse + 1) % 3);
        start_traffic((pulse + 1) % 3);
        wait_link(30);
        traffic_stop();
      end
      check_coefficients("after link resets", saved_coefs);
      check_offsets("after link resets", saved_offsets);
      check_register("CONTROL after link resets", REG_CONTROL, 0);

      // reset while responses are held back and a capture is armed
      write_reg(REG_POST, 20);
      write_reg(REG_CAPTURE, 1);
      start_traffic(2);
      out_mode = OUT_HOLD;
      wait_link(40);
      pulse_link_reset(12, 0);
      start_traffic(0);
      wait_link(30);
      traffic_stop();
      check_register("CAPTURE still armed after a link reset", REG_CAPTURE, 1, 'h3);
      capture_run(20, 280, 0, last_word);
      for (int e = 1; e < 256; e += 3) begin
        entries.push_back(e);
        segments.push_back((e / 3) % 16);
      end
      capture_compare("capture across a link reset", last_word, entries, segments);

      // counting goes on after the reset
      write_reg(REG_ACCEPTED, 0);
      write_reg(REG_DROPPED, 0);
      wait_sent();
      for (int k = 0; k < 6; k++)
        ids.push_back(post(report_packet(0, rand_below(48), rand_below(2) == 1), 1, 1, 20));
      wait_sent();
      wait_link(12);
      check_register("ACCEPTED after six reports following link resets", REG_ACCEPTED, 6);
      check_register("DROPPED after six reports following link resets", REG_DROPPED, 0);
      wait_words(dac_word_now() + 40);

      // falls at 0.2 ns steps across the link_clk period and two tx_clk phases
      reset_sweep(0, 0.2, 2);
      check_coefficients("after the link reset sweep", saved_coefs);
      check_offsets("after the link reset sweep", saved_offsets);
      wait_words(dac_word_now() + 40);

      // scan mode: the pin acts without the synchronizer, so the port
      // closes before the next link_clk edge and the transmit side runs on
      scan_mode_pin = 1;
      start_traffic(1);
      out_mode = OUT_HOLD;
      wait_link(30 + rand_below(10));
      pulse_link_reset(10, 0, 60);
      start_traffic(2);
      wait_link(40);
      traffic_stop();
      check_coefficients("after a link reset in scan mode", saved_coefs);
      check_register("CAPTURE after a link reset in scan mode", REG_CAPTURE, 2, 'h3);
      scan_mode_pin = 0;
      start_traffic(0);
      wait_link(30);
      traffic_stop();
      wait_words(dac_word_now() + 40);
      note($sformatf("%0d closes checked, worst close %0d and reopen %0d link_clk cycles, %0d responses discarded, %0d words checked",
                     closes_checked, close_worst, reopen_worst, responses_lost, dp_words));
    endtask

    // ==========================================================================
    // collisions: interface section 8
    // ==========================================================================

    // Report with an explicit tag about 20 words old, so the named word is known now
    static function int young_tag();
      return modulo(dac_word_now() - 18, 256);
    endfunction

    static task collide_coefficient(int round, int reports_count, int write_slot, int gap,
                                       ref int outcome_write, ref int outcome_after);
      int     ids[$];
      int     write_id;
      longint words[$];
      int     positions[$];
      bit     signs[$];
      int     steps[4][COEFS];
      int     coef;
      int     value;
      int     got[$];
      int     addresses[$];
      int     total;
      bit     matched;
      int     tap;
      longint word;

      // reports and their steps, decided from the coefficients before each
      for (int r = 0; r < reports_count; r++) begin
        word = dac_word_now() - 18 + r;
        words.push_back(word);
        positions.push_back(rand_below(48));
        signs.push_back(rand_below(2) == 1);
      end
      tap  = rand_below(TAPS);
      coef = 2 * tap + ((2 * level_at(levels_of(words[0] - 1), levels_of(words[0]), levels_of(words[0] + 1),
                                     positions[0] + 1 - tap) - 3) inside {-3, 3} ? 1 : 0);
      do
        value = rand_range(-60, 60);
      while (value == a_coefs[coef] || (value - a_coefs[coef]) inside {-2, -1, 1, 2});

      for (int r = 0; r <= reports_count; r++) begin
        if (r == write_slot)
          write_id = post(write_packet(REG_COEF + coef, value), gap);
        if (r < reports_count)
          ids.push_back(post(report_packet(modulo(words[r], 256), positions[r], signs[r]), (r == write_slot) ? 0 : gap));
      end
      wait_sent();
      wait_link(14);

      for (int c = 0; c < COEFS; c++)
        addresses.push_back(REG_COEF + c);
      read_many(addresses, got);

      // other coefficients take every step
      for (int r = 0; r < reports_count; r++) begin
        report_steps(a_coefs, levels_of(words[r] - 1), levels_of(words[r]), levels_of(words[r] + 1),
                     positions[r], signs[r], steps[r]);
        for (int c = 0; c < COEFS; c++)
          a_coefs[c] += steps[r][c];
      end
      for (int c = 0; c < COEFS; c++)
        if (c != coef)
          expect_value($sformatf("collision round %0d: coefficient %0d beside the written one", round, c),
                       got[c], a_coefs[c] & 'hFFFF);

      // the written coefficient: the value plus only the steps after the WRITE
      matched = 0;
      for (int first = reports_count; first >= 0; first--) begin
        total = value;
        for (int r = first; r < reports_count; r++)
          total += steps[r][coef];
        if ((got[coef] & 'hFFFF) == (total & 'hFFFF)) begin
          matched = 1;
          if (first == reports_count)
            outcome_write++;
          else
            outcome_after++;
          break;
        end
      end
      if (!matched)
        fail($sformatf("collision round %0d: coefficient %0d is %0d after WRITE %0d and %0d reports; not the written value plus later steps (interface 8, DR-07)",
                       round, coef, sign_extend(got[coef], 16), value, reports_count));
      a_coefs[coef] = sign_extend(got[coef], 16);
    endtask

    // Reports go in batches with explicit tags, so each names a known word still in the history
    static task send_offset_reports(int count, int avoid[$], int gap, output int ids[$]);
      longint word;
      int     position;
      int     entry;
      bit     sign;
      int     tries;
      ids.delete();
      for (int r = 0; r < count; r++) begin
        if (r % 16 == 0 && r > 0)
          wait_sent();
        tries = 0;
        do begin
          word     = dac_word_now() - 18 - rand_below(8);
          position = rand_below(48);
          entry    = accumulator_entry(levels_of(word - 1), levels_of(word), position);
          tries++;
        end while (entry inside {avoid} && tries < 64);
        sign = rand_below(4) == 0;
        ids.push_back(post(report_packet(modulo(word, 256), position, sign), gap));
      end
    endtask

    // Many reports fill the active bank, then WRITEs to every other entry chase the drain
    static task collide_offsets_sweep(int round, ref int outcome_write, ref int outcome_after);
      int ids[$];
      int none[$];
      int sums[OFFSETS];
      int values[OFFSETS];
      bit written[OFFSETS];
      int addresses[$];
      int got[$];
      int status;
      int entry;
      int value;
      int stepped;
      none.delete();
      send_offset_reports(96, none, 0, ids);
      wait_sent();
      foreach (ids[k])
        adapt_accumulate(named_word(ids[k]), int'(moved_data[ids[k]][19:14]), moved_data[ids[k]][13]);
      sums = a_banks[a_active];
      for (int i = 0; i < OFFSETS / 2; i++) begin
        entry = (round < 2) ? 2 * i + round : OFFSETS - 1 - (2 * i + round - 2);
        values[entry]  = (a_offsets[entry] >= 0) ? a_offsets[entry] - 21 : a_offsets[entry] + 21;
        written[entry] = 1;
        write_reg(REG_OFFSET + entry, values[entry], (i == 0) ? 2 * round : 0);
      end
      wait_sent();
      wait_drain_done(1 - a_active, status);
      adapt_swap_and_drain();
      for (int o = 0; o < OFFSETS; o++)
        addresses.push_back(REG_OFFSET + o);
      read_many(addresses, got);
      for (int o = 0; o < OFFSETS; o++) begin
        if (written[o]) begin
          value   = sign_extend(got[o], 16);
          stepped = saturate(values[o] - sign_of(sums[o]), -32, 31);
          if (value != values[o] && value != stepped)
            fail($sformatf("sweep %0d: offset %0d is %0d after WRITE %0d met its drain (sum %0d); interface 8 allows %0d or %0d (DR-07)",
                           round, o, value, values[o], sums[o], values[o], stepped));
          else if (sums[o] != 0 && value == values[o])
            outcome_write++;
          else if (sums[o] != 0)
            outcome_after++;
          a_offsets[o] = value;
        end else begin
          expect_value($sformatf("sweep %0d: offset %0d drained beside the writes", round, o), got[o], a_offsets[o] & 'hFFFF);
        end
      end
    endtask

    static task test_collisions();
      int          outcome_write;
      int          outcome_after;
      int          ids[$];
      int          written[$];
      int          none[$];
      int          status;
      int          status_id;
      int          value;
      int          got[$];
      int          addresses[$];
      int          sums[OFFSETS];
      int          write_value;
      int          accepted;
      int          dropped;
      int          bank;
      longint      first_swap;
      int          first_bank;
      bit          swapped;
      logic [31:0] data;

      bring_up();
      configure_random(60, 0, 1);
      adapt_reset();
      a_coefs         = m_coefs;
      source_mode     = SOURCE_RANDOM;
      invalid_percent = 0;
      wait_words(300);

      // WRITE to a coefficient against its adaptation step, with varying timing
      outcome_write = 0;
      outcome_after = 0;
      for (int round = 0; round < 48; round++)
        collide_coefficient(round, 1, round % 2, (round / 2) % 8, outcome_write, outcome_after);
      for (int round = 48; round < 60; round++)
        collide_coefficient(round, 3, round % 4, (round / 4) % 3, outcome_write, outcome_after);
      note($sformatf("coefficient collisions: %0d ended at the written value, %0d took steps after the WRITE",
                     outcome_write, outcome_after));
      m_coefs = a_coefs;
      write_reg(REG_CONTROL, 0);
      wait_sent();
      wait_tables();
      check_tables("after the coefficient collisions (DR-07)", a_coefs);
      dp_enable();
      wait_words(dac_word_now() + 60);
      dp_disable();

      // READ after WRITE returns the written value, and a READ before it the old one
      void'(post(read_packet(REG_POST)));
      write_reg(REG_POST, 'h11);
      void'(post(read_packet(REG_POST)));
      write_reg(REG_POST, 'h22);
      void'(post(read_packet(REG_POST)));
      void'(post(read_packet(REG_OFFSET + 5)));
      write_reg(REG_OFFSET + 5, 7);
      void'(post(read_packet(REG_OFFSET + 5)));
      write_reg(REG_OFFSET + 5, -9);
      void'(post(read_packet(REG_OFFSET + 5)));
      void'(post(read_packet(REG_COEF + 3)));
      write_reg(REG_COEF + 3, -77);
      void'(post(read_packet(REG_COEF + 3)));
      write_reg(REG_SWAP_COUNT, 9);
      void'(post(read_packet(REG_SWAP_COUNT)));
      write_reg(REG_CONTROL, 2);
      void'(post(read_packet(REG_CONTROL)));
      wait_link_idle();
      wait_tables();

      // WRITE to an offset against its drain update
      adapt_reset();
      a_coefs   = m_coefs;
      a_offsets = m_offsets;
      write_reg(REG_SWAP_COUNT, 24);
      wait_sent();
      none.delete();
      send_offset_reports(24, none, 0, ids);
      wait_sent();
      foreach (ids[k])
        adapt_accumulate(named_word(ids[k]), int'(moved_data[ids[k]][19:14]), moved_data[ids[k]][13]);
      sums = a_banks[0];
      written.delete();
      for (int o = 0; o < OFFSETS; o++)
        if (sums[o] != 0)
          written.push_back(o);
      foreach (written[i]) begin
        write_value = rand_range(-20, 20);
        write_reg(REG_OFFSET + written[i], write_value, (i == 0) ? 0 : 1);
      end
      wait_sent();
      wait_drain_done(1, status);
      adapt_swap_and_drain();
      for (int o = 0; o < OFFSETS; o++)
        addresses.push_back(REG_OFFSET + o);
      read_many(addresses, got);
      for (int o = 0; o < OFFSETS; o++) begin
        if (o inside {written}) begin
          value = sign_extend(got[o], 16);
          if (value != m_offsets[o] && value != saturate(m_offsets[o] - sign_of(sums[o]), -32, 31))
            fail($sformatf("offset %0d is %0d after WRITE %0d met its drain (sum %0d); interface 8 allows %0d or %0d (DR-07)",
                           o, value, m_offsets[o], sums[o], m_offsets[o], saturate(m_offsets[o] - sign_of(sums[o]), -32, 31)));
          a_offsets[o] = value;
        end else begin
          expect_value($sformatf("offset %0d drained beside the writes", o), got[o], a_offsets[o] & 'hFFFF);
        end
      end

      // the collided entries were still cleared: the next drain of that bank leaves them alone
      send_offset_reports(24, written, 0, ids);
      wait_sent();
      foreach (ids[k])
        adapt_accumulate(named_word(ids[k]), int'(moved_data[ids[k]][19:14]), moved_data[ids[k]][13]);
      wait_link(10);
      wait_drain_done(0, status);
      adapt_swap_and_drain();
      send_offset_reports(24, written, 0, ids);
      wait_sent();
      foreach (ids[k])
        adapt_accumulate(named_word(ids[k]), int'(moved_data[ids[k]][19:14]), moved_data[ids[k]][13]);
      wait_link(10);
      wait_drain_done(1, status);
      adapt_swap_and_drain();
      m_adapt_tracked = 0;
      check_offsets("after the drains that follow the offset collisions (DR-07)", a_offsets);

      // offset WRITEs swept across the drain schedule
      write_reg(REG_SWAP_COUNT, 96);
      wait_sent();
      outcome_write = 0;
      outcome_after = 0;
      for (int round = 0; round < 4; round++)
        collide_offsets_sweep(round, outcome_write, outcome_after);
      note($sformatf("offset collisions: %0d ended at the written value, %0d took the drain step after the WRITE",
                     outcome_write, outcome_after));
      write_reg(REG_SWAP_COUNT, 24);
      wait_sent();

      // a swap that falls due during a drain waits for it
      send_offset_reports(24, none, 0, ids);
      wait_sent();
      first_swap = moved_word[ids[23]];
      foreach (ids[k])
        adapt_accumulate(named_word(ids[k]), int'(moved_data[ids[k]][19:14]), moved_data[ids[k]][13]);
      adapt_swap_and_drain();
      first_bank = a_active;
      send_offset_reports(24, none, 0, ids);
      wait_sent();
      foreach (ids[k])
        adapt_accumulate(named_word(ids[k]), int'(moved_data[ids[k]][19:14]), moved_data[ids[k]][13]);
      adapt_swap_and_drain();
      swapped = 0;
      forever begin
        status_id = post(read_packet(REG_STATUS));
        wait_response(status_id, data);
        bank = data[STATUS_BANK];
        if (bank != first_bank && !swapped) begin
          swapped = 1;
          if (response_word[status_id] < first_swap + 256)
            fail($sformatf("the second swap was seen %0d words after the first, inside its drain of 256 cycles (interface 4.3)",
                           response_word[status_id] - first_swap));
        end
        if (swapped && !data[STATUS_DRAINING])
          break;
        if (dac_word_now() - first_swap > 2000)
          abort("the deferred swap and its drain never completed");
      end
      if (dac_word_now() - first_swap < 512)
        fail($sformatf("two drains ended %0d words after the first swap, under two drains of 256 cycles",
                       dac_word_now() - first_swap));
      check_offsets("after a swap deferred by a drain", a_offsets);

      // counter clear against counting
      write_reg(REG_CONTROL, 0);
      write_reg(REG_ACCEPTED, 0);
      write_reg(REG_DROPPED, 0);
      wait_sent();
      wait_link(10);
      for (int slot = 0; slot <= 16; slot += 4) begin
        write_reg(REG_DROPPED, 0);
        wait_sent();
        wait_link(12);
        for (int r = 0; r < 16; r++) begin
          if (r == slot)
            write_reg(REG_ACCEPTED, 0);
          void'(post(report_packet(young_tag(), (r % 2) ? 50 : rand_below(48), 0)));
        end
        if (slot == 16) begin
          wait_sent();
          wait_link(12);
          write_reg(REG_ACCEPTED, 0);
        end
        wait_sent();
        wait_link(12);
        read_reg(REG_ACCEPTED, accepted);
        read_reg(REG_DROPPED, dropped);
        expect_value($sformatf("DROPPED with a clear of ACCEPTED at slot %0d", slot), dropped, 8);
        if (slot == 16)
          expect_value("ACCEPTED cleared after all reports", accepted, 0);
        else if (accepted > 8 || accepted < 0)
          fail($sformatf("ACCEPTED is %0d after a clear among 8 accepted reports", accepted));
        note($sformatf("ACCEPTED cleared at slot %0d of 16 ends at %0d", slot, accepted));
      end
      write_reg(REG_ACCEPTED, 0);
      wait_sent();
      wait_link(12);
      for (int r = 0; r < 8; r++)
        void'(post(report_packet(young_tag(), rand_below(48), 1)));
      wait_sent();
      wait_link(12);
      check_register("ACCEPTED counting after a clear", REG_ACCEPTED, 8);
    endtask

    // ==========================================================================
    // config: every register of interface section 7
    // ==========================================================================

    static task test_config();
      int addresses[$];
      int values[$];
      int unlisted[$];
      int coefs[COEFS];
      int status;
      int value;
      int busy_seen;
      int id;
      int offsets[OFFSETS];
      int age;
      int last_age_before;
      logic [31:0] data;

      bring_up();
      source_mode     = SOURCE_RANDOM;
      invalid_percent = 10;
      wait_words(200);

      // reset values
      addresses = {REG_CONTROL, REG_STATUS, REG_ACCEPTED, REG_DROPPED, REG_LAST_AGE, REG_SWAP_COUNT,
                   REG_CAPTURE, REG_POST, REG_LAST};
      read_many(addresses, values);
      foreach (addresses[i])
        expect_value($sformatf("register 0x%03h after reset", addresses[i]), values[i], 0);
      for (int c = 0; c < COEFS; c++)
        coefs[c] = 0;
      check_coefficients("after reset", coefs);
      check_tables("after reset", coefs);
      for (int o = 0; o < OFFSETS; o++)
        offsets[o] = 0;
      check_offsets("after reset", offsets);
      void'(post(read_packet(REG_WORD_TAG)));

      // CONTROL, SWAP_COUNT and POST
      write_reg(REG_CONTROL, 3);
      check_register("CONTROL", REG_CONTROL, 3, 'h3);
      write_reg(REG_CONTROL, 'hFFFC);
      check_register("CONTROL after writing 0xFFFC", REG_CONTROL, 0, 'h3);
      write_reg(REG_SWAP_COUNT, 'h00A5);
      check_register("SWAP_COUNT", REG_SWAP_COUNT, 'h00A5);
      write_reg(REG_SWAP_COUNT, 'h1234);
      check_register("SWAP_COUNT", REG_SWAP_COUNT, 'h1234);
      write_reg(REG_SWAP_COUNT, 0);
      write_reg(REG_POST, 'h5A);
      check_register("POST", REG_POST, 'h5A, 'hFF);
      write_reg(REG_POST, 'hABCD);
      check_register("POST after writing 0xABCD", REG_POST, 'hCD, 'hFF);

      // coefficients with sign extension, and the tables they give
      dp_disable();
      for (int c = 0; c < COEFS; c++)
        coefs[c] = CONFIG_COEFS[c];
      busy_seen = 0;
      for (int c = 0; c < COEFS; c++) begin
        write_reg(REG_COEF + c, (coefs[c] & 'h3FF) | ((c % 3 == 0) ? 'hA400 : 0));
        id = post(read_packet(REG_STATUS));
        wait_response(id, data);
        if (data[STATUS_BUSY])
          busy_seen++;
      end
      if (busy_seen == 0)
        fail("STATUS bit 1 never read 1 right after a coefficient WRITE");
      check_coefficients("after coefficient writes", coefs);
      wait_tables();
      check_tables("after coefficient writes", coefs);
      dp_enable();
      wait_words(dac_word_now() + 40);
      dp_disable();
      for (int c = 0; c < COEFS; c++) begin
        coefs[c] = rand_range(-400, 400);
        write_reg(REG_COEF + c, coefs[c]);
      end
      wait_sent();
      wait_tables();
      check_coefficients("after a second set of coefficients", coefs);
      check_tables("after a second set of coefficients", coefs);

      // offsets with sign extension
      for (int o = 0; o < OFFSETS; o++) begin
        offsets[o] = ((o * 37 + 11) % 64) - 32;
        write_reg(REG_OFFSET + o, (offsets[o] & 'h3F) | ((o % 5 == 0) ? 'hFFC0 : 0));
      end
      check_offsets("after offset writes", offsets);
      dp_enable();
      wait_words(dac_word_now() + 60);

      // read-only registers ignore writes
      write_reg(REG_STATUS, 'hFFFF);
      write_reg(REG_WORD_TAG, 'hFFFF);
      write_reg(REG_LAST, 'hFFFF);
      write_reg(REG_LAST_AGE, 'hFFFF);
      for (int e = 0; e < ENTRIES; e += 5)
        write_reg(REG_TABLE + e, 'h1FF);
      read_status(status);
      expect_value("STATUS after writing it", status, 0);
      check_register("LAST after writing it", REG_LAST, 0);
      check_register("LAST_AGE after writing it", REG_LAST_AGE, 0);
      check_tables("after writes to the tables", coefs);

      // unlisted addresses read 0 and ignore writes
      unlisted = {'h007, 'h00B, 'h00C, 'h00F, 'h010, 'h0FF, 'h110, 'h111, 'h1FF, 'h280, 'h2FF, 'h320, 'h3FF, 'h400, 'h7FF, 'h800, 'hFFF};
      foreach (unlisted[i])
        write_reg(unlisted[i], 'hFFFF);
      read_many(unlisted, values);
      foreach (unlisted[i])
        expect_value($sformatf("unlisted address 0x%03h", unlisted[i]), values[i], 0);
      check_coefficients("after writes to unlisted addresses", coefs);
      check_offsets("after writes to unlisted addresses", offsets);
      check_register("CONTROL after writes to unlisted addresses", REG_CONTROL, 0, 'h3);
      check_register("POST after writes to unlisted addresses", REG_POST, 'hCD, 'hFF);

      // unknown packet kinds are accepted and discarded
      void'(post(32'h0000_0000 | (REG_POST << 16) | 'h77));
      void'(post(32'h5000_0000 | (REG_POST << 16) | 'h66));
      void'(post(32'h6000_0000 | (REG_CONTROL << 16) | 'h3));
      void'(post(32'h7000_0000 | (REG_COEF << 16) | 'h55));
      void'(post(32'h8000_0000 | (REG_POST << 16)));
      for (int kind = 9; kind < 16; kind++)
        void'(post((kind << 28) | ((REG_OFFSET + kind) << 16) | 'h15));
      wait_link_idle();
      wait_link(10);
      if (pending.size() != 0)
        fail("unknown packet kinds produced responses");
      check_register("POST after unknown packet kinds", REG_POST, 'hCD, 'hFF);
      check_register("CONTROL after unknown packet kinds", REG_CONTROL, 0, 'h3);
      check_coefficients("after unknown packet kinds", coefs);
      check_offsets("after unknown packet kinds", offsets);

      // counters, LAST_AGE and ignored fields
      void'(post(report_packet(young_tag(), 10, 0) | 32'h0000_1FFF));
      void'(post(report_packet(young_tag(), 20, 1)));
      void'(post(report_packet(young_tag(), 30, 0)));
      void'(post(report_packet(young_tag(), 60, 0)));
      void'(post(report_packet(young_tag(), 63, 1)));
      wait_sent();
      wait_link(12);
      check_register("ACCEPTED after three reports", REG_ACCEPTED, 3);
      check_register("DROPPED after two reports past position 47", REG_DROPPED, 2);
      void'(post(report_packet(young_tag(), 5, 0)));
      wait_sent();
      wait_link(12);
      read_reg(REG_LAST_AGE, last_age_before);
      age = last_age_before & 'hFF;
      if (((last_age_before >> 8) & 1) != 1 || age < 18 || age > 18 + 20)
        fail($sformatf("LAST_AGE 0x%04h after a report about 18 words old", last_age_before));
      write_reg(REG_ACCEPTED, 'h1234);
      check_register("ACCEPTED after a write", REG_ACCEPTED, 0);
      check_register("DROPPED beside a write of ACCEPTED", REG_DROPPED, 2);
      write_reg(REG_DROPPED, 'h4321);
      check_register("DROPPED after a write", REG_DROPPED, 0);
      check_register("LAST_AGE unchanged by counter writes", REG_LAST_AGE, last_age_before);
      id = post(read_packet(REG_WORD_TAG) | 32'h0000_ABCD);
      wait_response(id, data);

      // CAPTURE and its STATUS bits
      write_reg(REG_POST, 4);
      write_reg(REG_CAPTURE, 2);
      check_register("CAPTURE after a TRIGGER while idle", REG_CAPTURE, 0, 'h3);
      write_reg(REG_CAPTURE, 1);
      check_register("CAPTURE after ARM", REG_CAPTURE, 1, 'h3);
      read_status(status);
      expect_value("STATUS while armed", status, 1 << STATUS_ARMED, (1 << STATUS_ARMED) | (1 << STATUS_STOPPED));
      wait_words(dac_word_now() + 20);
      write_reg(REG_CAPTURE, 2);
      wait_link(20);
      check_register("CAPTURE after TRIGGER", REG_CAPTURE, 2, 'h3);
      read_status(status);
      expect_value("STATUS after the stop", status, 1 << STATUS_STOPPED, (1 << STATUS_ARMED) | (1 << STATUS_STOPPED));
      wait_words(dac_word_now() + 20);
    endtask

    // ==========================================================================
    // capture: arm, trigger, readback
    // ==========================================================================

    static task test_capture();
      longint last_word;
      longint second_last;
      int     entries[$];
      int     segments[$];
      int     last_tag;
      int     value;
      int     status;
      int     oldest;

      bring_up();
      configure_random(160, 25, 0);
      dp_enable();
      source_mode     = SOURCE_RANDOM;
      invalid_percent = 3;
      out_mode        = OUT_RANDOM;
      out_percent     = 75;
      wait_words(dac_word_now() + 40);

      // idle: BUSY, a TRIGGER is ignored
      check_register("CAPTURE after reset", REG_CAPTURE, 0);
      capture_expect_busy("capture idle", 3);
      write_reg(REG_CAPTURE, 2);
      check_register("CAPTURE after a TRIGGER while idle", REG_CAPTURE, 0, 'h3);
      check_register("LAST after a TRIGGER while idle", REG_LAST, 0);

      // armed: BUSY and STATUS bit 2
      write_reg(REG_POST, 37);
      write_reg(REG_CAPTURE, 1);
      check_register("CAPTURE while armed", REG_CAPTURE, 1, 'h3);
      read_status(status);
      expect_value("STATUS while armed", status, 1 << STATUS_ARMED, (1 << STATUS_ARMED) | (1 << STATUS_STOPPED));
      capture_expect_busy("capture armed", 8);

      // trigger and full readback
      capture_run(37, 290, 0, last_word);
      read_status(status);
      expect_value("STATUS after the stop", status, 1 << STATUS_STOPPED, (1 << STATUS_ARMED) | (1 << STATUS_STOPPED));
      for (int e = 0; e < 256; e++) begin
        entries.push_back(e);
        segments.push_back(e % 16);
      end
      oldest = modulo(last_word + 1, 256);
      for (int g = 0; g < 16; g++) begin
        entries.push_back(modulo(last_word, 256));
        segments.push_back(g);
        entries.push_back(modulo(last_word - 37, 256));
        segments.push_back(g);
        entries.push_back(oldest);
        segments.push_back(g);
      end
      capture_compare("first capture", last_word, entries, segments);

      // TRIGGER during readback is ignored
      entries.delete();
      segments.delete();
      for (int k = 0; k < 24; k++) begin
        entries.push_back(rand_below(256));
        segments.push_back(rand_below(16));
      end
      write_reg(REG_CAPTURE, 2);
      capture_compare("readback after a TRIGGER while stopped", last_word, entries, segments);
      read_reg(REG_LAST, last_tag);
      expect_value("LAST after a TRIGGER while stopped", last_tag, modulo(last_word, 256), 'hFF);
      check_register("CAPTURE after a TRIGGER while stopped", REG_CAPTURE, 2, 'h3);

      // ARM during readback: later reads are BUSY; then POST = 255
      write_reg(REG_POST, 255);
      entries   = {3};
      segments  = {3};
      capture_compare("read just before ARM during readback", last_word, entries, segments);
      write_reg(REG_CAPTURE, 1);
      capture_expect_busy("reads after ARM during readback", 6);
      check_register("CAPTURE after ARM during readback", REG_CAPTURE, 1, 'h3);
      wait_link_idle();
      capture_run(255, 280, 0, second_last);
      entries.delete();
      segments.delete();
      for (int g = 0; g < 16; g++) begin
        entries.push_back(modulo(second_last, 256));
        segments.push_back(g);
        entries.push_back(modulo(second_last - 255, 256));
        segments.push_back(g);
      end
      for (int k = 0; k < 40; k++) begin
        entries.push_back(rand_below(256));
        segments.push_back(rand_below(16));
      end
      capture_compare("capture with POST 255", second_last, entries, segments);

      // POST = 0: the trigger word is the last word
      capture_run(0, 270, 1, last_word);
      entries.delete();
      segments.delete();
      for (int g = 0; g < 16; g++) begin
        entries.push_back(modulo(last_word, 256));
        segments.push_back(g);
        entries.push_back(modulo(last_word + 1, 256));
        segments.push_back(g);
      end
      capture_compare("capture with POST 0", last_word, entries, segments);
    endtask

    // ==========================================================================
    // backpressure: link_out_ready held low with reads queued
    // ==========================================================================

    static task test_backpressure();
      int     phase_first;
      int     ids[$];
      int     offsets[OFFSETS];
      int     accepted_before_full;
      longint low_cycles;
      int     moved;
      logic [31:0] data;
      int     reads;
      int     value;
      int     writes;
      int     held;
      int     back_to_back;

      bring_up();
      dp_disable();
      for (int o = 0; o < OFFSETS; o++) begin
        offsets[o] = ((o * 11 + 3) % 64) - 32;
        write_reg(REG_OFFSET + o, offsets[o]);
      end
      for (int c = 0; c < COEFS; c++)
        write_reg(REG_COEF + c, rand_range(-90, 90));
      wait_sent();
      wait_tables();
      source_mode = SOURCE_RANDOM;

      // hold responses off until the read queue fills
      out_mode = OUT_HOLD;
      wait_link(2);
      for (int r = 0; r < 64; r++) begin
        if (r == 2)
          ids.push_back(post(read_packet(REG_OFFSET + 9)));
        if (r == 20) begin
          write_reg(REG_OFFSET + 9, 21);
          offsets[9] = 21;
          ids.push_back(post(read_packet(REG_OFFSET + 9)));
        end
        if (r % 8 == 7)
          ids.push_back(post(capture_read_packet(r, r % 16)));
        else
          ids.push_back(post(read_packet(REG_OFFSET + (r * 5) % OFFSETS)));
      end
      wait_link(200);
      moved = 0;
      foreach (ids[i])
        if (moved_word.exists(ids[i]))
          moved++;
      accepted_before_full = moved;
      if (moved == ids.size())
        fail($sformatf("all %0d reads were accepted while link_out_ready was 0; link_in_ready never fell", moved));
      if (ready_now !== 1'b0)
        fail("link_in_ready is 1 with the read queue full and link_out_ready held at 0");
      if (out_valid_now !== 1'b1)
        fail("link_out_valid is 0 with responses waiting");

      // thousands of link cycles with nothing moving
      low_cycles = ready_low_cycles;
      wait_link(2400);
      moved = 0;
      foreach (ids[i])
        if (moved_word.exists(ids[i]))
          moved++;
      if (moved != accepted_before_full)
        fail($sformatf("%0d more reads were accepted while responses were held off", moved - accepted_before_full));
      if (ready_low_cycles - low_cycles < 2399)
        fail($sformatf("link_in_ready rose in %0d of 2400 held link_clk cycles", 2400 - (ready_low_cycles - low_cycles)));
      note($sformatf("the read path held %0d requests before link_in_ready fell", accepted_before_full));

      // release: every response in order, once
      out_mode    = OUT_RANDOM;
      out_percent = 30;
      wait_link(300);
      out_mode = OUT_ALWAYS;
      wait_link_idle();
      foreach (ids[i]) begin
        wait_response(ids[i], data);
        if (response_lost.exists(ids[i]))
          fail($sformatf("response to request %0d was lost", ids[i]));
      end
      if (ready_now !== 1'b1)
        fail("link_in_ready did not recover after the responses moved");

      // WRITEs queued behind READs that wait for held responses, one short of a full read path
      out_mode    = OUT_HOLD;
      phase_first = next_id;
      ids.delete();
      for (int r = 0; r < accepted_before_full - 2; r++)
        ids.push_back(post(read_packet(REG_OFFSET + 64 + r)));
      ids.push_back(post(read_packet(REG_POST)));
      write_reg(REG_POST, (m_post + 'h35) & 'hFF);
      for (int r = 0; r < 40; r++) begin
        offsets[64 + r] = rand_range(-32, 31);
        write_reg(REG_OFFSET + 64 + r, offsets[64 + r]);
        if (r % 8 == 7)
          ids.push_back(post(read_packet(REG_OFFSET + 64 + r)));
      end
      wait_link(600);
      moved = 0;
      for (int id = phase_first; id < next_id; id++)
        if (moved_word.exists(id))
          moved++;
      note($sformatf("with READs held, %0d of %0d READs and WRITEs were accepted", moved, next_id - phase_first));
      out_mode = OUT_ALWAYS;
      wait_link_idle();
      foreach (ids[i])
        if (!response.exists(ids[i]))
          fail($sformatf("request %0d has no response", ids[i]));

      // READs of one register between runs of 1 to 17 WRITEs to it, queued
      // beside READs that wait for held responses
      out_mode = OUT_HOLD;
      ids.delete();
      for (int r = 0; r < 12; r++)
        ids.push_back(post(read_packet(REG_OFFSET + 100 + r)));
      value = 'h4100;
      for (int group = 0; group < 40; group++) begin
        writes = (group < 17) ? 1 + (group * 7) % 17 : rand_range(1, (group % 2) ? 6 : 17);
        for (int w = 0; w < writes; w++) begin
          value++;
          write_reg(REG_SWAP_COUNT, value);
        end
        ids.push_back(post(read_packet(REG_SWAP_COUNT)));
      end
      wait_link(300);
      held = 0;
      foreach (ids[i])
        if (moved_word.exists(ids[i]))
          held++;

      // with link_out_ready back at 1, the held responses move in consecutive cycles
      out_mode = OUT_ALWAYS;
      wait_link(20);
      back_to_back = 1;
      while (back_to_back < held && response_link.exists(ids[back_to_back]) &&
             response_link[ids[back_to_back]] == response_link[ids[back_to_back - 1]] + 1)
        back_to_back++;
      note($sformatf("%0d READs were accepted while responses were held, and the first %0d responses moved in consecutive link_clk cycles",
                     held, back_to_back));
      if (back_to_back < 2)
        fail("link_out_valid fell after the first held response moved, with link_out_ready at 1 and responses waiting (interface 3.3)");

      // the rest with responses trickling out, so that READs wait with
      // WRITEs queued on both sides of them
      out_mode    = OUT_RANDOM;
      out_percent = 4;
      wait_link_idle();
      foreach (ids[i])
        if (!response.exists(ids[i]))
          fail($sformatf("request %0d has no response", ids[i]));
      check_register("SWAP_COUNT after the WRITE runs", REG_SWAP_COUNT, value);

      // long stream of reads and writes with link_out_ready toggling
      out_mode    = OUT_RANDOM;
      out_percent = 25;
      ids.delete();
      reads = 0;
      for (int r = 0; r < 240; r++) begin
        if (r % 10 == 3) begin
          offsets[r % OFFSETS] = rand_range(-32, 31);
          write_reg(REG_OFFSET + r % OFFSETS, offsets[r % OFFSETS]);
        end
        ids.push_back(post(read_packet(REG_OFFSET + r % OFFSETS)));
        reads++;
        if (r % 30 == 0)
          ids.push_back(post(capture_read_packet(r % 256, r % 16)));
      end
      wait_link_idle();
      foreach (ids[i])
        if (!response.exists(ids[i]))
          fail($sformatf("request %0d has no response", ids[i]));
      out_mode = OUT_ALWAYS;
      check_offsets("after the backpressure runs", offsets);
      note($sformatf("%0d responses moved in order; link_in_ready was low in %0d link_clk cycles", responses_seen, ready_low_cycles));
      m_offsets = offsets;
      dp_enable();
      wait_words(dac_word_now() + 50);
    endtask
