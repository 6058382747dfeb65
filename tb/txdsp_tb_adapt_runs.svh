// ============================================================================
// txdsp_tb_adapt_runs.svh  Adaptation limit runs of the testbench
// ============================================================================

    // ==========================================================================
    // windup: tap steps at the stored entry limits
    // ==========================================================================

    static int windup_reports = 0;

    // Magnitude index m = 0 sets f(1, k) and m = 1 sets f(3, k)
    static function void windup_coefs(input int values[6], input int m, output int coefs[COEFS]);
      for (int c = 0; c < COEFS; c++)
        coefs[c] = 0;
      for (int k = 0; k < 6; k++)
        coefs[2*k + m] = values[k];
    endfunction

    static task windup_write(input int values[6], input int m);
      int coefs[COEFS];
      windup_coefs(values, m, coefs);
      for (int c = 0; c < COEFS; c++)
        write_reg(REG_COEF + c, coefs[c]);
      wait_sent();
      wait_tables();
      check_coefficients("windup start", coefs);
      check_tables("windup start", coefs);
    endtask

    // A step is held where the worked value equals the prior one
    static task windup_report(string what, bit negative, input int m, input int prior[6], input int expected[6]);
      int     id;
      int     position;
      int     coefs[COEFS];
      int     stepped[COEFS];
      int     steps[COEFS];
      int     addresses[$];
      int     values[$];
      int     got;
      longint word;
      string  asked;
      string  verdict;
      string  name;
      string  other;

      position = rand_below(48);
      id = post(report_packet(young_tag(), position, negative));
      wait_sent();
      windup_reports++;
      wait_accepted(windup_reports);

      for (int c = 0; c < COEFS; c++)
        addresses.push_back(REG_COEF + c);
      read_many(addresses, values);
      asked = negative ? "a decrease" : "an increase";
      name  = m ? "F3" : "F1";
      other = m ? "F1" : "F3";
      for (int k = 0; k < 6; k++) begin
        got     = sign_extend(values[2*k + m], 10);
        verdict = (expected[k] == prior[k]) ? "held" : "taken";
        if (got != expected[k])
          fail($sformatf("%s: %s(%0d) went from %0d to %0d on a report asking %s, expected %0d (step %s, interface 4.2)",
                         what, name, k, prior[k], got, asked, expected[k], verdict));
      end
      for (int k = 0; k < TAPS; k++)
        expect_value($sformatf("%s: %s(%0d), which these levels do not step", what, other, k), values[2*k + 1 - m], 0);

      // the testbench model must agree with the worked values
      windup_coefs(prior, m, coefs);
      word = named_word(id);
      report_steps(coefs, levels_of(word - 1), levels_of(word), levels_of(word + 1), position, negative, steps);
      windup_coefs(expected, m, stepped);
      for (int c = 0; c < COEFS; c++)
        if (c / 2 < 6 && coefs[c] + steps[c] != stepped[c])
          fail($sformatf("%s: testbench adaptation model gives %0d for coefficient %0d, the worked value is %0d",
                         what, coefs[c] + steps[c], c, stepped[c]));

      wait_tables();
      check_tables(what, stepped);
    endtask

    // Idle words keep every level at 0, so every tap sees amplitude -3 and a
    // report moves each f(3, k) by its error sign e. Table 0 starts at +511
    // (entry 7), table 1 at -512 through entry 4 where b = -3, and table 2 at
    // -512 (entry 7).
    static task windup_outer();
      int start   [6] = '{300, 211, -300, 212, -300, -212};
      int after_1 [6] = '{299, 210, -300, 211, -300, -212};
      int after_2 [6] = '{298, 209, -301, 210, -300, -212};
      int after_3 [6] = '{299, 210, -300, 211, -299, -211};
      int after_4 [6] = '{300, 211, -299, 212, -298, -210};
      int after_5 [6] = '{300, 211, -298, 213, -297, -209};
      int after_6 [6] = '{300, 211, -299, 212, -299, -211};

      // decreases from the limits
      windup_write(start, 1);
      windup_report("decrease at +511 and -512", 1, 1, start, after_1);
      windup_report("second decrease", 1, 1, after_1, after_2);

      // increases back to +511
      windup_report("first increase", 0, 1, after_2, after_3);
      windup_report("increase to +511", 0, 1, after_3, after_4);
      windup_report("increase at +511", 0, 1, after_4, after_5);

      // increase from the start state
      windup_write(start, 1);
      windup_report("increase at +511 and -512", 0, 1, start, after_6);
    endtask

    // Symbols of 2 after a first symbol of 1 hold every level at 1, so every
    // tap sees amplitude -1 and a report moves each f(1, k) by e. Table 0
    // starts at +511 through entry 1 where b = -1, table 1 at -512 (entry 2)
    // and table 2 at +511 (entry 2).
    static task windup_inner(output int adapted[6]);
      int start    [6] = '{300, -211, -300, -212, 300, 211};
      int decrease [6] = '{299, -211, -300, -212, 299, 210};
      int increase [6] = '{300, -210, -299, -211, 300, 211};

      case_words[0] = {4'b0001, {47{2'b11}}, 2'b01};
      for (int i = 1; i < MAX_CASE; i++)
        case_words[i] = {4'b0001, {48{2'b11}}};
      case_count  = MAX_CASE;
      case_start  = tx_in_word + 2;
      source_mode = SOURCE_CASE;
      wait_words(case_start + 40);

      windup_write(start, 0);
      windup_report("inner decrease at the limits", 1, 0, start, decrease);
      windup_write(start, 0);
      windup_report("inner increase at the limits", 0, 0, start, increase);
      adapted = increase;
    endtask

    static task test_windup();
      int inner[6];
      int adapted[COEFS];
      int accepted;
      int dropped;

      source_mode = SOURCE_IDLE;
      bring_up();
      dp_disable();
      wait_words(300);
      write_reg(REG_ACCEPTED, 0);
      write_reg(REG_DROPPED, 0);
      write_reg(REG_CONTROL, 1);
      windup_reports = 0;

      windup_outer();
      windup_inner(inner);

      read_reg(REG_ACCEPTED, accepted);
      read_reg(REG_DROPPED, dropped);
      expect_value("ACCEPTED after the windup reports", accepted, windup_reports);
      expect_value("DROPPED after the windup reports", dropped, 0);

      // the datapath uses the adapted tables
      windup_coefs(inner, 0, adapted);
      m_coefs = adapted;
      dp_enable();
      wait_words(dac_word_now() + 80);
      note($sformatf("%0d reports stepped the coefficients at the entry limits, %0d words checked", windup_reports, dp_words));
    endtask
