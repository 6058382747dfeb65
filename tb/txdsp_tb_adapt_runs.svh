// ============================================================================
// txdsp_tb_adapt_runs.svh  Adaptation limit runs of the testbench
// ============================================================================

    // ==========================================================================
    // windup: tap steps at the stored entry limits
    // ==========================================================================

    static int windup_reports = 0;

    // Table j holds f(1, 2j), f(3, 2j), f(1, 2j+1), f(3, 2j+1) as c0 to c3,
    // and its entries 0 to 7 are c0-c3, c0-c2, c0+c2, c0+c3, c1-c3, c1-c2,
    // c1+c2, c1+c3.

    // Magnitude index m = 0 sets f(1, k) and m = 1 sets f(3, k)
    static function void windup_coefs(input int values[6], input int m, output int coefs[COEFS]);
      for (int c = 0; c < COEFS; c++)
        coefs[c] = 0;
      for (int k = 0; k < 6; k++)
        coefs[2*k + m] = values[k];
    endfunction

    static task coef_write(input int coefs[COEFS]);
      for (int c = 0; c < COEFS; c++)
        write_reg(REG_COEF + c, coefs[c]);
      wait_sent();
      wait_tables();
      check_coefficients("windup start", coefs);
      check_tables("windup start", coefs);
    endtask

    static task windup_write(input int values[6], input int m);
      int coefs[COEFS];
      windup_coefs(values, m, coefs);
      coef_write(coefs);
    endtask

    // A step is held where the worked value equals the prior one
    static task coef_report(string what, bit negative, input int prior[COEFS], input int expected[COEFS]);
      int     id;
      int     position;
      int     steps[COEFS];
      int     addresses[$];
      int     values[$];
      int     got;
      longint word;
      string  asked;
      string  verdict;

      position = rand_below(48);
      id = post(report_packet(young_tag(), position, negative));
      wait_sent();
      windup_reports++;
      wait_accepted(windup_reports);

      for (int c = 0; c < COEFS; c++)
        addresses.push_back(REG_COEF + c);
      read_many(addresses, values);
      asked = negative ? "a decrease" : "an increase";
      for (int c = 0; c < COEFS; c++) begin
        got     = sign_extend(values[c], 10);
        verdict = (expected[c] == prior[c]) ? "held or not asked" : "taken";
        if (got != expected[c])
          fail($sformatf("%s: %s(%0d) went from %0d to %0d on a report asking %s, expected %0d (step %s, interface 4.2)",
                         what, (c % 2) ? "F3" : "F1", c / 2, prior[c], got, asked, expected[c], verdict));
      end

      // the testbench model must agree with the worked values
      word = named_word(id);
      report_steps(prior, levels_of(word - 1), levels_of(word), levels_of(word + 1), position, negative, steps);
      for (int c = 0; c < COEFS; c++)
        if (c / 2 < 6 && prior[c] + steps[c] != expected[c])
          fail($sformatf("%s: testbench adaptation model gives %0d for coefficient %0d, the worked value is %0d",
                         what, prior[c] + steps[c], c, expected[c]));

      wait_tables();
      check_tables(what, expected);
    endtask

    static task windup_report(string what, bit negative, input int m, input int prior[6], input int expected[6]);
      int coefs[COEFS];
      int stepped[COEFS];
      windup_coefs(prior, m, coefs);
      windup_coefs(expected, m, stepped);
      coef_report(what, negative, coefs, stepped);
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
      int high_4  [6] = '{300, -211, 211, -300, 300, -210};
      int after_7 [6] = '{299, -211, 210, -300, 299, -211};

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

      // decreases of c3 held by entry 4 alone (c1-c3 at +511) in tables 0
      // and 1, and taken at +510 in table 2
      windup_write(high_4, 1);
      windup_report("decrease at +511 in entry 4", 1, 1, high_4, after_7);
    endtask

    // Symbols of 2 after a first symbol of 1 hold every level at 1, so every
    // tap sees amplitude -1 and a report moves each f(1, k) by e. Table 0
    // starts at +511 through entry 1 where b = -1, table 1 at -512 (entry 2)
    // and table 2 at +511 (entry 2).
    static task windup_inner();
      int start    [6] = '{300, -211, -300, -212, 300, 211};
      int decrease [6] = '{299, -211, -300, -212, 299, 210};
      int increase [6] = '{300, -210, -299, -211, 300, 211};
      int low_1    [6] = '{-300, 212, -212, 300, -300, 211};
      int rise     [6] = '{-299, 212, -211, 300, -299, 212};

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

      // increases of c2 held by entry 1 alone (c0-c2 at -512) in tables 0
      // and 1, and taken at -511 in table 2
      windup_write(low_1, 0);
      windup_report("inner increase at -512 in entry 1", 0, 0, low_1, rise);
    endtask

    // The runs above step one magnitude with the other at 0, so no entry
    // there sums a stepped coefficient with a set one. Here the even tap's
    // coefficient of the other magnitude is set. In each report the odd
    // tap's coefficient is held in one table by an entry that adds it to the
    // set one and in another by an entry that subtracts it, and in the third
    // table the set one is at a limit in an entry that the stepped one does
    // not feed, where the step is taken.

    // Idle words: f(3, k) steps, f(1, 2j) set. c3 is held by entry 3 (c0+c3)
    // in table 0 and entry 0 (c0-c3) in table 2, and taken in table 1, whose
    // entry 2 (c0+c2) is at the limit.
    static task windup_cross_outer();
      int fall_start   [COEFS] = '{-300, 0, 0, -212,  -300, 0, -212, 0,  300, 0, 0, -211};
      int fall_after   [COEFS] = '{-300, -1, 0, -212,  -300, -1, -212, -1,  300, -1, 0, -211};
      int rise_start   [COEFS] = '{300, 0, 0, 211,  300, 0, 211, 0,  -300, 0, 0, 212};
      int rise_after   [COEFS] = '{300, 1, 0, 211,  300, 1, 211, 1,  -300, 1, 0, 212};

      coef_write(fall_start);
      coef_report("outer decrease beside f(1, 2j)", 1, fall_start, fall_after);
      coef_write(rise_start);
      coef_report("outer increase beside f(1, 2j)", 0, rise_start, rise_after);
    endtask

    // Levels at 1: f(1, k) steps, f(3, 2j) set. c2 is held by entry 6 (c1+c2)
    // in table 0 and entry 5 (c1-c2) in table 2, and taken in table 1, whose
    // entry 7 (c1+c3) is at the limit. Called after windup_inner, which sets
    // the levels.
    static task windup_cross_inner(output int adapted[COEFS]);
      int fall_start   [COEFS] = '{0, -300, -212, 0,  0, -300, 0, -212,  0, 300, -211, 0};
      int fall_after   [COEFS] = '{-1, -300, -212, 0,  -1, -300, -1, -212,  -1, 300, -211, 0};
      int rise_start   [COEFS] = '{0, 300, 211, 0,  0, 300, 0, 211,  0, -300, 212, 0};
      int rise_after   [COEFS] = '{1, 300, 211, 0,  1, 300, 1, 211,  1, -300, 212, 0};

      coef_write(fall_start);
      coef_report("inner decrease beside f(3, 2j)", 1, fall_start, fall_after);
      coef_write(rise_start);
      coef_report("inner increase beside f(3, 2j)", 0, rise_start, rise_after);
      adapted = rise_after;
    endtask

    static task test_windup();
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
      windup_cross_outer();
      windup_inner();
      windup_cross_inner(adapted);

      read_reg(REG_ACCEPTED, accepted);
      read_reg(REG_DROPPED, dropped);
      expect_value("ACCEPTED after the windup reports", accepted, windup_reports);
      expect_value("DROPPED after the windup reports", dropped, 0);

      // the datapath uses the adapted tables
      m_coefs = adapted;
      dp_enable();
      wait_words(dac_word_now() + 80);
      note($sformatf("%0d reports stepped the coefficients at the entry limits, %0d words checked", windup_reports, dp_words));
    endtask
