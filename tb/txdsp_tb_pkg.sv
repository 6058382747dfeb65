// ============================================================================
// txdsp_tb_pkg.sv  Reference arithmetic, link host and checks for txdsp_tb
// ============================================================================

`ifndef TXDSP_TB_PKG_SV
`define TXDSP_TB_PKG_SV

`timescale 1ns/1ps

// Every function carries Verilator's no_inline_task, and the testbench lives in
// a class of static members, because inlined copies at each call made the
// testbench take minutes to compile.
package txdsp_tb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int TAPS    = 6;
  localparam int COEFS   = 2 * TAPS;

  // coefficients for the config run, enough for TAPS = 10
  localparam int CONFIG_COEFS [20] = '{-512, 511, -1, 1, 300, -300, 200, 311, -256, 255,
                                       17, -17, 0, 100, -100, 5, 64, -64, 128, -129};
  localparam int TABLES  = TAPS / 2;
  localparam int ENTRIES = 8 * TABLES;
  localparam int OFFSETS = 128;

  typedef logic [95:0]  levels_t;
  typedef logic [383:0] codes_t;

  // ==========================================================================
  // Packet kinds and register map
  // ==========================================================================

  localparam int KIND_REPORT  = 1;
  localparam int KIND_WRITE   = 2;
  localparam int KIND_READ    = 3;
  localparam int KIND_CAPTURE = 4;
  localparam int KIND_BUSY    = 5;

  localparam int REG_CONTROL    = 'h000;
  localparam int REG_STATUS     = 'h001;
  localparam int REG_ACCEPTED   = 'h002;
  localparam int REG_DROPPED    = 'h003;
  localparam int REG_LAST_AGE   = 'h004;
  localparam int REG_SWAP_COUNT = 'h005;
  localparam int REG_WORD_TAG   = 'h006;
  localparam int REG_CAPTURE    = 'h008;
  localparam int REG_POST       = 'h009;
  localparam int REG_LAST       = 'h00A;
  localparam int REG_COEF       = 'h100;
  localparam int REG_OFFSET     = 'h200;
  localparam int REG_TABLE      = 'h300;

  localparam int STATUS_CLEARING = 0;
  localparam int STATUS_BUSY     = 1;
  localparam int STATUS_ARMED    = 2;
  localparam int STATUS_STOPPED  = 3;
  localparam int STATUS_DRAINING = 4;
  localparam int STATUS_BANK     = 5;

  // ==========================================================================
  // Packets
  // ==========================================================================

  function automatic logic [31:0] report_packet(int tag, int position, bit negative);
    /* verilator no_inline_task */
    logic [31:0] word;
    word        = '0;
    word[31:28] = 4'(KIND_REPORT);
    word[27:20] = 8'(tag);
    word[19:14] = 6'(position);
    word[13]    = negative;
    return word;
  endfunction

  function automatic logic [31:0] write_packet(int address, int data);
    /* verilator no_inline_task */
    logic [31:0] word;
    word        = '0;
    word[31:28] = 4'(KIND_WRITE);
    word[27:16] = 12'(address);
    word[15:0]  = 16'(data);
    return word;
  endfunction

  function automatic logic [31:0] read_packet(int address);
    /* verilator no_inline_task */
    logic [31:0] word;
    word        = '0;
    word[31:28] = 4'(KIND_READ);
    word[27:16] = 12'(address);
    return word;
  endfunction

  function automatic logic [31:0] capture_read_packet(int entry, int segment);
    /* verilator no_inline_task */
    logic [31:0] word;
    word        = '0;
    word[31:28] = 4'(KIND_CAPTURE);
    word[27:20] = 8'(entry);
    word[19:16] = 4'(segment);
    return word;
  endfunction

  // ==========================================================================
  // Number formats
  // ==========================================================================

  function automatic int sign_extend(int value, int bits);
    /* verilator no_inline_task */
    int field;
    field = value & ((1 << bits) - 1);
    if (field >= (1 << (bits - 1)))
      field -= (1 << bits);
    return field;
  endfunction

  function automatic int saturate(int value, int low, int high);
    /* verilator no_inline_task */
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int sign_of(int value);
    /* verilator no_inline_task */
    if (value > 0)
      return 1;
    if (value < 0)
      return -1;
    return 0;
  endfunction

  // ==========================================================================
  // Precoder
  // ==========================================================================

  function automatic int gray_level(logic [1:0] bits);
    /* verilator no_inline_task */
    case (bits)
      2'b00:   return 0;
      2'b01:   return 1;
      2'b11:   return 2;
      default: return 3;
    endcase
  endfunction

  // state carries y(47) of the previous word
  function automatic levels_t precode(logic [95:0] symbols, bit valid, inout int state);
    /* verilator no_inline_task */
    levels_t levels;
    int      x;
    int      y;
    levels = '0;
    for (int n = 0; n < 48; n++) begin
      x = valid ? gray_level(symbols[2*n +: 2]) : 0;
      y = (x - state) & 3;
      levels[2*n +: 2] = 2'(y);
      state = y;
    end
    return levels;
  endfunction

  // Positions below 0 and above 47 fall in the neighbouring words
  function automatic int level_at(levels_t previous, levels_t current, levels_t next, int position);
    /* verilator no_inline_task */
    if (position < 0)
      return int'(previous[2*(position + 48) +: 2]);
    if (position > 47)
      return int'(next[2*(position - 48) +: 2]);
    return int'(current[2*position +: 2]);
  endfunction

  // ==========================================================================
  // Equalizer tables
  // ==========================================================================

  // Coefficient index 2k+m: m = 0 for f(1, k), m = 1 for f(3, k)
  function automatic int entry_raw(int coefs[COEFS], int table_index, int entry);
    /* verilator no_inline_task */
    int u;
    int v;
    int first;
    int second;
    u      = entry >> 2;
    v      = entry & 3;
    first  = coefs[2 * (2 * table_index) + u];
    second = coefs[2 * (2 * table_index + 1) + ((v == 0 || v == 3) ? 1 : 0)];
    return (v >= 2) ? first + second : first - second;
  endfunction

  function automatic void make_tables(input int coefs[COEFS], output int entries[ENTRIES]);
    /* verilator no_inline_task */
    for (int j = 0; j < TABLES; j++)
      for (int e = 0; e < 8; e++)
        entries[8*j + e] = saturate(entry_raw(coefs, j, e), -512, 511);
  endfunction

  function automatic int table_output(int entries[ENTRIES], int table_index, int ya, int yb);
    /* verilator no_inline_task */
    if (ya >= 2)
      return entries[8*table_index + 4*(ya & 1) + yb];
    return -entries[8*table_index + 4*(1 - (ya & 1)) + (3 - yb)] - 1;
  endfunction

  // ==========================================================================
  // DAC codes
  // ==========================================================================

  function automatic codes_t word_codes(levels_t previous, levels_t current, levels_t next,
                                        int entries[ENTRIES], int offsets[OFFSETS]);
    /* verilator no_inline_task */
    codes_t codes;
    int     sum;
    int     transition;
    int     code;
    codes = '0;
    for (int n = 0; n < 48; n++) begin
      sum = 0;
      for (int j = 0; j < TABLES; j++)
        sum += table_output(entries, j,
                            level_at(previous, current, next, n + 1 - 2*j),
                            level_at(previous, current, next, n - 2*j));
      transition = 4 * level_at(previous, current, next, n - 1) + level_at(previous, current, next, n);
      sum += 4 * offsets[16 * (n % 8) + transition];
      code = saturate(sum >>> 2, -128, 127) + 128;
      codes[8*n +: 8] = 8'(code);
    end
    return codes;
  endfunction

  // ==========================================================================
  // Adaptation
  // ==========================================================================

  // A step is held when it pushes the coefficient or an unsaturated entry that it feeds further past a rail
  function automatic bit pushes_past_rail(int value, int step);
    /* verilator no_inline_task */
    return (step > 0 && value >= 511) || (step < 0 && value <= -512);
  endfunction

  function automatic bit step_held(int coefs[COEFS], int tap, int magnitude_index, int step);
    /* verilator no_inline_task */
    int table_index;
    int sign_b;
    if (pushes_past_rail(coefs[2 * tap + magnitude_index], step))
      return 1;
    table_index = tap / 2;
    for (int e = 0; e < 8; e++) begin
      sign_b = ((e & 3) >= 2) ? 1 : -1;
      if (tap % 2 == 0) begin
        if ((e >> 2) == magnitude_index && pushes_past_rail(entry_raw(coefs, table_index, e), step))
          return 1;
      end else begin
        if ((((e & 3) == 0 || (e & 3) == 3) ? 1 : 0) == magnitude_index &&
            pushes_past_rail(entry_raw(coefs, table_index, e), sign_b * step))
          return 1;
      end
    end
    return 0;
  endfunction

  // Step of coefficient 2k+m for one report, 0 when the tap moves another coefficient
  function automatic void report_steps(input int coefs[COEFS], input levels_t previous,
                                       input levels_t current, input levels_t next,
                                       input int position, input bit negative,
                                       output int steps[COEFS]);
    /* verilator no_inline_task */
    int level;
    int amplitude;
    int magnitude_index;
    int step;
    for (int c = 0; c < COEFS; c++)
      steps[c] = 0;
    for (int k = 0; k < TAPS; k++) begin
      level           = level_at(previous, current, next, position + 1 - k);
      amplitude       = 2 * level - 3;
      magnitude_index = (amplitude == 3 || amplitude == -3) ? 1 : 0;
      step            = (negative ? 1 : -1) * sign_of(amplitude);
      if (!step_held(coefs, k, magnitude_index, step))
        steps[2*k + magnitude_index] = step;
    end
  endfunction

  function automatic int accumulator_entry(levels_t previous, levels_t current, int position);
    /* verilator no_inline_task */
    return 16 * (position % 8) + 4 * level_at(previous, current, current, position - 1)
           + level_at(previous, current, current, position);
  endfunction

  // ==========================================================================
  // Testbench state, link host and runs
  // ==========================================================================

  localparam int     MAX_EDGES     = 40000;
  localparam int     MAX_CASE      = 4096;
  localparam int     MAX_MESSAGES  = 40;
  localparam int     WAIT_LIMIT    = 12000;
  localparam real    LINK_HALF_NS  = 1.6;
  localparam real    LINK_PHASE_NS = 0.123;
  localparam real    WATCHDOG_NS   = 150000.0;
  localparam longint NO_WORD       = -1000000;

  // Reset widths at the start of every test, in cycles of each domain's clock
  localparam int START_TX_RESET   = 36;
  localparam int START_LINK_RESET = 10;

  localparam int SOURCE_IDLE   = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_CASE   = 2;

  localparam int OUT_ALWAYS = 0;
  localparam int OUT_RANDOM = 1;
  localparam int OUT_HOLD   = 2;

  typedef struct {
    int          id;
    int          gap;
    logic [31:0] word;
    bit          late;
    int          late_age;
  } request_t;

  typedef struct {
    int id;
    int kind;
    int address;
    int segment;
    bit check;
    int expected;
    int mask;
  } pending_t;

  class bench;

    // Pins and clock counts shared with the top module
    static longint      tx_cycle        = 0;
    static longint      link_cycle      = 0;
    static real         tx_period_ns    = 0.9033;
    static event        tx_tick;
    static event        link_tick;
    static logic        tx_reset_pin    = 1'b0;
    static logic        link_reset_pin  = 1'b0;
    static logic        scan_mode_pin   = 1'b0;
    static event        reset_drive;
    static real         tx_clock_ns     = 0.904;
    static real         tx_rise_ns      = 0.0;
    static real         link_rise_ns    = 0.0;
    static logic [95:0] pcs_symbols_pin = '0;
    static logic        pcs_valid_pin   = 1'b0;
    static logic        in_valid_pin    = 1'b0;
    static logic [31:0] in_data_pin     = '0;
    static logic        out_ready_pin   = 1'b1;
    static logic        ready_now       = 1'b0;
    static logic        out_valid_now   = 1'b0;
    static codes_t      dac_now         = '0;

    // ==========================================================================
    // Run bookkeeping
    // ==========================================================================

    static string       run_name      = "";
    static string       test_name     = "";
    static real         test_start_ns = 0.0;
    static int          failures      = 0;
    static int          test_failures = 0;
    static int unsigned random_seed   = 32'h2f6e_91c3;

    static function string now_ns();
      return $sformatf("%0.3f ns", $realtime);
    endfunction

    static function void fail(string message);
      failures++;
      test_failures++;
      if (test_failures <= MAX_MESSAGES)
        $display("BENCH FAIL %s [%s] %s", now_ns(), test_name, message);
      else if (test_failures == MAX_MESSAGES + 1)
        $display("BENCH FAIL %s [%s] further failures are counted but not printed", now_ns(), test_name);
    endfunction

    static function void note(string message);
      $display("NOTE %s [%s] %s", now_ns(), test_name, message);
    endfunction

    // xorshift32, so stimulus does not depend on the simulator's seed
    static function int unsigned next_random();
      random_seed ^= random_seed << 13;
      random_seed ^= random_seed >> 17;
      random_seed ^= random_seed << 5;
      return random_seed;
    endfunction

    static function int rand_below(int limit);
      return int'(next_random() % limit);
    endfunction

    static function int rand_range(int low, int high);
      return low + rand_below(high - low + 1);
    endfunction

    static function int modulo(longint value, int base);
      longint result;
      result = value % base;
      if (result < 0)
        result += base;
      return int'(result);
    endfunction

    static task finish_run();
      $display("FIGURE cycles %0d", tx_cycle);
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d failed checks in %s", failures, run_name);
      $finish;
    endtask

    static task abort(string message);
      fail(message);
      finish_run();
    endtask

    // ==========================================================================
    // Transmit side state
    // ==========================================================================

    static bit      tx_running       = 0;
    static bit      tx_reset_active  = 1;
    static int      tx_reset_left    = START_TX_RESET;
    static int      tx_reset_request = 0;
    static longint  tx_release       = 0;
    static int      tx_epoch         = 0;
    static longint  tx_in_word       = -1;
    static int      precoder_state   = 0;

    static levels_t word_levels [MAX_EDGES];
    static codes_t  dac_seen    [MAX_EDGES];

    static int      source_mode      = SOURCE_RANDOM;
    static int      invalid_percent  = 0;

    // Word number of the code now in the DAC register (word 0 reaches it at edge 10)
    static function longint dac_word_now();
      if (!tx_running)
        return NO_WORD;
      return tx_cycle - tx_release - 10;
    endfunction

    static function levels_t levels_of(longint word);
      if (word < 0 || word > tx_in_word)
        return '0;
      return word_levels[word];
    endfunction

    static function codes_t seen_code(longint word);
      return dac_seen[word + 10];
    endfunction

    // ==========================================================================
    // Register model (updated when a WRITE moves on link_in)
    // ==========================================================================

    static int m_control;
    static int m_swap_count;
    static int m_post;
    static int m_coefs   [COEFS];
    static int m_offsets [OFFSETS];
    static int m_entries [ENTRIES];
    static bit m_tables_settled;
    static bit m_adapt_tracked;

    static function void model_reset();
      m_control        = 0;
      m_swap_count     = 0;
      m_post           = 0;
      m_tables_settled = 1;
      m_adapt_tracked  = 0;
      for (int c = 0; c < COEFS; c++)
        m_coefs[c] = 0;
      for (int o = 0; o < OFFSETS; o++)
        m_offsets[o] = 0;
      for (int e = 0; e < ENTRIES; e++)
        m_entries[e] = 0;
    endfunction

    static function bit register_listed(int address);
      if (address <= REG_WORD_TAG)
        return 1;
      if (address == REG_CAPTURE || address == REG_POST || address == REG_LAST)
        return 1;
      if (address >= REG_COEF && address < REG_COEF + COEFS)
        return 1;
      if (address >= REG_OFFSET && address < REG_OFFSET + OFFSETS)
        return 1;
      if (address >= REG_TABLE && address < REG_TABLE + ENTRIES)
        return 1;
      return 0;
    endfunction

    static function void model_write(int address, int data);
      case (address)
        REG_CONTROL:    m_control    = data & 'h3;
        REG_SWAP_COUNT: m_swap_count = data & 'hFFFF;
        REG_POST:       m_post       = data & 'hFF;
        default: ;
      endcase
      if (address >= REG_COEF && address < REG_COEF + COEFS) begin
        m_coefs[address - REG_COEF] = sign_extend(data, 10);
        m_tables_settled = 0;
      end
      if (address >= REG_OFFSET && address < REG_OFFSET + OFFSETS)
        m_offsets[address - REG_OFFSET] = sign_extend(data, 6);
    endfunction

    // Expected value of a READ accepted now, where the model knows it
    static function bit model_read(int address, output int value, output int mask);
      value = 0;
      mask  = 'hFFFF;
      if (!register_listed(address))
        return 1;
      case (address)
        REG_CONTROL:    begin value = m_control;    mask = 'h0003; return 1; end
        REG_SWAP_COUNT: begin value = m_swap_count;                return 1; end
        REG_POST:       begin value = m_post;       mask = 'h00FF; return 1; end
        default: ;
      endcase
      if (address >= REG_COEF && address < REG_COEF + COEFS) begin
        if ((m_control & 1) && !m_adapt_tracked)
          return 0;
        value = m_coefs[address - REG_COEF] & 'hFFFF;
        return 1;
      end
      if (address >= REG_OFFSET && address < REG_OFFSET + OFFSETS) begin
        if ((m_control & 2) && !m_adapt_tracked)
          return 0;
        value = m_offsets[address - REG_OFFSET] & 'hFFFF;
        return 1;
      end
      if (address >= REG_TABLE && address < REG_TABLE + ENTRIES) begin
        if (!m_tables_settled || ((m_control & 1) && !m_adapt_tracked))
          return 0;
        value = m_entries[address - REG_TABLE] & 'hFFFF;
        return 1;
      end
      return 0;
    endfunction

    // ==========================================================================
    // Datapath scoreboard
    // ==========================================================================

    static bit     dp_check   = 0;
    static longint dp_from    = 0;
    static longint dp_until   = 0;
    static int     dp_entries [ENTRIES];
    static int     dp_offsets [OFFSETS];
    static int     dp_errors  = 0;
    static longint dp_words   = 0;

    static function void dp_enable();
      make_tables(m_coefs, dp_entries);
      dp_offsets = m_offsets;
      dp_from    = tx_in_word + 2;
      dp_until   = MAX_EDGES;
      dp_check   = 1;
    endfunction

    static function void dp_disable();
      dp_check = 0;
    endfunction

    static function string first_difference(codes_t got, codes_t expected);
      for (int n = 0; n < 48; n++)
        if (got[8*n +: 8] !== expected[8*n +: 8])
          return $sformatf("code %0d is 0x%02h, expected 0x%02h", n, got[8*n +: 8], expected[8*n +: 8]);
      return "no difference";
    endfunction

    // Codes of words before word 0 may also sit at mid-scale while the logic leaves reset
    static function void check_datapath(longint word);
      codes_t expected;
      bit     bad;
      expected = word_codes(levels_of(word - 1), levels_of(word), levels_of(word + 1), dp_entries, dp_offsets);
      dp_words++;
      bad = 0;
      if (word >= 0)
        bad = (dac_now !== expected);
      else
        for (int n = 0; n < 48; n++)
          if (dac_now[8*n +: 8] !== expected[8*n +: 8] && dac_now[8*n +: 8] !== 8'h80)
            bad = 1;
      if (bad) begin
        dp_errors++;
        if (dp_errors <= 8)
          fail($sformatf("dac_code of word %0d differs from the interface 2.3/2.4 computation: %s",
                         word, first_difference(dac_now, expected)));
      end
    endfunction

    // ==========================================================================
    // Case files (generated by the reference model)
    // ==========================================================================

    static logic [99:0]  case_words    [MAX_CASE];
    static codes_t       case_dac      [MAX_CASE];
    static levels_t      case_levels   [MAX_CASE];
    static logic [31:0]  case_config   [1024];
    static logic [31:0]  case_reports  [1024];
    static logic [11:0]  case_coefs    [COEFS];
    static logic [11:0]  case_tables   [ENTRIES];
    static logic [7:0]   case_offsets  [OFFSETS];
    static logic [31:0]  case_count_mem [1];
    static int           case_count    = 0;
    static bit           case_levels_loaded = 0;
    static longint       case_start    = NO_WORD;
    static bit           case_check    = 0;
    static longint       case_check_end = 0;
    static int           case_errors   = 0;
    static longint       case_compared = 0;
    static int           level_errors  = 0;

    static function bit file_exists(string path);
      int descriptor;
      descriptor = $fopen(path, "r");
      if (descriptor == 0)
        return 0;
      $fclose(descriptor);
      return 1;
    endfunction

    static function bit load_file_check(string path);
      if (!file_exists(path)) begin
        fail($sformatf("case file %s is missing, so this run cannot check anything", path));
        return 0;
      end
      return 1;
    endfunction

    static function bit load_case(string name);
      string folder;
      folder = {"tests/cases/", name, "/"};
      if (!load_file_check({folder, "count.hex"}) || !load_file_check({folder, "words.hex"}) ||
          !load_file_check({folder, "dac.hex"}) || !load_file_check({folder, "config.hex"}))
        return 0;
      for (int i = 0; i < 1024; i++) begin
        case_config[i]  = '0;
        case_reports[i] = '0;
      end
      $readmemh({folder, "count.hex"}, case_count_mem);
      case_count = int'(case_count_mem[0]);
      if (case_count <= 0 || case_count > MAX_CASE) begin
        fail($sformatf("%scount.hex gives %0d words", folder, case_count));
        return 0;
      end
      $readmemh({folder, "words.hex"}, case_words, 0, case_count - 1);
      $readmemh({folder, "dac.hex"}, case_dac, 0, case_count - 1);
      $readmemh({folder, "config.hex"}, case_config);
      case_levels_loaded = file_exists({folder, "levels.hex"});
      if (case_levels_loaded)
        $readmemh({folder, "levels.hex"}, case_levels, 0, case_count - 1);
      if (file_exists({folder, "reports.hex"}))
        $readmemh({folder, "reports.hex"}, case_reports);
      if (file_exists({folder, "expected_coefs.hex"}))
        $readmemh({folder, "expected_coefs.hex"}, case_coefs);
      if (file_exists({folder, "expected_tables.hex"}))
        $readmemh({folder, "expected_tables.hex"}, case_tables);
      if (file_exists({folder, "expected_offsets.hex"}))
        $readmemh({folder, "expected_offsets.hex"}, case_offsets);
      note($sformatf("case %s: %0d stream words", name, case_count));
      return 1;
    endfunction

    static function void check_case(longint word);
      longint index;
      index = word - case_start;
      if (index < 0 || index >= case_count || word >= case_check_end)
        return;
      case_compared++;
      if (dac_now !== case_dac[index]) begin
        case_errors++;
        if (case_errors <= 8)
          fail($sformatf("dac_code of stream word %0d differs from dac.hex: %s",
                         index, first_difference(dac_now, case_dac[index])));
      end
    endfunction

    // ==========================================================================
    // Transmit clock falling edge: observe, reset control, drive
    // ==========================================================================

    static int     link_reset_request = 0;
    static bit     link_reset_active  = 1;
    static longint link_reset_fall    = 0;
    static int     link_reset_length  = START_LINK_RESET;
    static real    stream_start_ns    = 0.0;
    static real    stream_end_ns      = 0.0;

    static function logic [95:0] random_symbols();
      return {next_random(), next_random(), next_random()};
    endfunction

    static task tx_step(codes_t code);
      longint      edge_index;
      longint      word;
      logic [95:0] symbols;
      logic        valid;

      dac_now = code;

      // observe the code registered at the last rising edge
      if (tx_running) begin
        edge_index = tx_cycle - tx_release;
        if (edge_index >= MAX_EDGES)
          abort("run longer than the testbench word store");
        dac_seen[edge_index] = dac_now;
        word = edge_index - 10;
        if (dp_check && word >= dp_from && word < dp_until)
          check_datapath(word);
        if (case_check)
          check_case(word);
      end

      // resets; link_out_ready is set a link cycle ahead of each release
      if (tx_reset_active) begin
        tx_reset_left--;
        if (tx_reset_left == 4)
          out_mode = OUT_ALWAYS;
        if (tx_reset_left <= 0) begin
          tx_reset_pin    = 1'b1;
          tx_reset_active = 0;
          tx_release      = tx_cycle;
          // In scan mode the pin bypasses the three synchronizer stages, so
          // word 0 is taken at the first edge after the release.
          if (scan_mode_pin)
            tx_release = tx_cycle - 3;
          tx_running      = 1;
          tx_released();
        end
      end else if (tx_reset_request > 0) begin
        tx_fell(tx_reset_request);
        tx_reset_request = 0;
      end
      if (link_reset_active) begin
        if (link_cycle - link_reset_fall >= link_reset_length - 1)
          out_mode = OUT_ALWAYS;
        if (link_cycle - link_reset_fall >= link_reset_length) begin
          link_reset_pin        = 1'b1;
          link_reset_active = 0;
          link_released();
        end
      end else if (link_reset_request > 0) begin
        link_fell(link_reset_request);
        link_reset_request = 0;
      end

      // drive the word sampled at the next rising edge
      symbols = random_symbols();
      valid   = 1'b1;
      if (tx_running) begin
        word = tx_cycle - tx_release + 1 - 4;
        if (word >= 0) begin
          case (source_mode)
            SOURCE_IDLE:   valid = 1'b0;
            SOURCE_RANDOM: valid = (rand_below(100) >= invalid_percent);
            default: begin
              if (word >= case_start && word < case_start + case_count) begin
                symbols = case_words[word - case_start][95:0];
                valid   = case_words[word - case_start][96];
                if (word == case_start)
                  stream_start_ns = $realtime;
                if (word == case_start + case_count - 1)
                  stream_end_ns = $realtime;
              end else begin
                valid = 1'b0;
              end
            end
          endcase
          if (word >= MAX_EDGES)
            abort("run longer than the testbench word store");
          word_levels[word] = precode(symbols, valid, precoder_state);
          tx_in_word = word;
          if (source_mode == SOURCE_CASE && case_levels_loaded && word >= case_start &&
              word < case_start + case_count && word_levels[word] !== case_levels[word - case_start]) begin
            level_errors++;
            if (level_errors <= 4)
              fail($sformatf("testbench precoder disagrees with levels.hex at stream word %0d", word - case_start));
          end
        end
      end
      pcs_symbols_pin = symbols;
      pcs_valid_pin   = valid;
    endtask

    // The release follows on the falling edge of tx_clk that ends the count
    static function void tx_fell(int cycles);
      tx_reset_pin    = 1'b0;
      tx_reset_active = 1;
      tx_reset_left   = cycles;
      tx_running      = 0;
      tx_epoch++;
      dp_check       = 0;
      case_check     = 0;
      precoder_state = 0;
      tx_in_word     = -1;
      model_reset();
      tx_closing = 1;
      close_start(5);
    endfunction

    static function void link_fell(int cycles);
      link_reset_pin    = 1'b0;
      link_reset_active = 1;
      link_reset_fall   = link_cycle;
      link_reset_length = cycles;
      // A pin that bypasses the synchronizer closes the port before the
      // next link_clk edge, instead of by the third.
      close_start(scan_mode_pin ? 1 : 3);
    endfunction

    // After a transmit reset every table and offset is 0, so the scoreboard restarts at once
    static function void tx_released();
      for (int e = 0; e < ENTRIES; e++)
        dp_entries[e] = 0;
      for (int o = 0; o < OFFSETS; o++)
        dp_offsets[o] = 0;
      dp_from  = -9;
      dp_until = MAX_EDGES;
      dp_check = 1;
      if (link_reset_pin)
        close_rise();
      release_pending = 1;
    endfunction

    static function void link_released();
      if (tx_reset_pin)
        close_rise();
      release_pending = 1;
    endfunction

    // ==========================================================================
    // Port close monitor (interface section 6)
    // ==========================================================================

    static bit     close_active   = 1;
    static bit     tx_closing     = 0;
    static int     writes_discarded = 0;
    static longint close_fall     = 0;
    static int     close_limit    = 5;
    static longint close_run      = -1;
    static bit     close_risen    = 0;
    static longint close_rise_at  = 0;
    static bit     close_reported = 0;
    static bit     closed_once    = 0;
    static int     closes_checked = 0;
    static int     close_worst    = 0;
    static int     close_last     = 0;
    static string  close_context  = "";
    static int     reopen_worst   = 0;

    static function void close_start(int limit);
      if (!close_active) begin
        close_active   = 1;
        close_fall     = link_cycle;
        close_limit    = limit;
        close_run      = -1;
        close_reported = 0;
      end else if (link_cycle + limit < close_fall + close_limit) begin
        close_limit = int'(link_cycle + limit - close_fall);
      end
      close_risen = 0;
    endfunction

    static function void close_rise();
      close_risen   = 1;
      close_rise_at = link_cycle;
    endfunction

    static function bit port_closed();
      return close_active && close_run >= 0;
    endfunction

    // A close is a run of samples with link_in_ready and link_out_valid both 0
    // that starts within the limit and ends when the port reopens after both
    // resets have ended.
    static function void close_monitor(logic ready, logic out_valid, logic [31:0] out_data);
      longint edges;
      longint since_rise;
      if (!close_active)
        return;
      edges = link_cycle - close_fall;
      if (!ready && !out_valid) begin
        if (close_run < 0)
          close_run = edges;
        // A closed sample ahead of the close limit can be a power-up state
        // that reset has not yet reached, so only a close the interface
        // requires lets the driver count words as moved.
        if (edges >= close_limit)
          closed_once = 1;
        if (close_risen) begin
          since_rise = link_cycle - close_rise_at;
          if (since_rise > 24 && !close_reported) begin
            fail($sformatf("port still closed %0d link_clk cycles after the later reset rose (interface 6: at most 24, DR-05)", since_rise));
            close_reported = 1;
          end
        end
        return;
      end
      if (close_run >= 0 && close_risen) begin
        since_rise = link_cycle - close_rise_at;
        if (close_run > close_limit)
          fail($sformatf("port closed %0d link_clk cycles after the reset fell%s (interface 6: at most %0d, DR-05)",
                         close_run, close_context, close_limit));
        if (since_rise > 24)
          fail($sformatf("port reopened %0d link_clk cycles after the later reset rose (interface 6: at most 24, DR-05)", since_rise));
        if (out_valid)
          fail($sformatf("link_out_valid rose with the reopening, before any new request: stale word 0x%08h (DR-05)", out_data));
        close_last = int'(close_run);
        if (close_run > close_worst)
          close_worst = int'(close_run);
        if (since_rise > reopen_worst)
          reopen_worst = int'(since_rise);
        discard_pending();
        closes_checked++;
        close_active = 0;
        tx_closing   = 0;
        return;
      end
      close_run = -1;
      if (edges >= close_limit && !close_reported) begin
        fail($sformatf("port open %0d link_clk cycles after a reset fell%s, before its close and reopening (interface 6: closed within %0d, DR-05)",
                       edges, close_context, close_limit));
        close_reported = 1;
      end
    endfunction

    // ==========================================================================
    // Reset pin monitor (interface sections 3.3 and 6)
    // ==========================================================================

    // Read at each rising edge of link_clk, before the design's flops take
    // it. While link_rst_n is low neither link_in_ready nor link_out_valid
    // is 1, from power-up on, and no word moves on link_out before the port
    // has first opened, since each outbound word answers a request.
    static bit     port_opened         = 0;
    static int     pin_low_edges       = 0;
    static logic   first_edge_out_ready = 1'bx;

    static function void reset_pin_monitor(logic rst_n, logic in_ready, logic out_valid,
                                           logic out_ready, logic [31:0] out_data);
      if (link_cycle == 0)
        first_edge_out_ready = out_ready;
      if (rst_n === 1'b0) begin
        pin_low_edges++;
        if (in_ready !== 1'b0 || out_valid !== 1'b0)
          fail($sformatf("link_in_ready %b and link_out_valid %b at a rising edge of link_clk while link_rst_n is low (interface 6: both 0 while it is low)",
                         in_ready, out_valid));
      end
      if (!port_opened && out_valid === 1'b1 && out_ready === 1'b1)
        fail($sformatf("link_out word 0x%08h moved before the port first opened (interface 3.3: each outbound word answers a request)",
                       out_data));
      if (in_ready === 1'b1)
        port_opened = 1;
    endfunction

    // ==========================================================================
    // Link host
    // ==========================================================================


    static request_t    send_queue [$];
    static request_t    offered;
    static bit          offering    = 0;
    static int          gap_left    = 0;
    static int          next_id     = 1;
    static pending_t    pending [$];

    static longint      moved_word     [int];
    static longint      moved_link     [int];
    static int          moved_epoch    [int];
    static logic [31:0] moved_data     [int];
    static longint      offered_word   [int];
    static logic [31:0] response       [int];
    static bit          response_lost  [int];
    static longint      response_word  [int];
    static longint      response_link  [int];
    static bit          word_tag_read  [int];
    static int          resolve_moves     [$];
    static int          resolve_responses [$];

    static int          out_mode          = OUT_ALWAYS;
    static int          out_percent       = 100;
    static bit          out_previous_valid = 0;
    static bit          out_previous_taken = 0;
    static logic [31:0] out_previous_data  = '0;
    static bit          ready_must_hold    = 0;
    static int          reports_moved      = 0;
    static int          responses_seen     = 0;
    static int          responses_lost     = 0;
    static int          ready_low_cycles   = 0;
    static bit          release_pending    = 0;
    static int          first_cycle_accesses = 0;

    static function int post(logic [31:0] word, int gap = 0, bit late = 0, int late_age = 0);
      request_t request;
      request.id       = next_id;
      request.gap      = gap;
      request.word     = word;
      request.late     = late;
      request.late_age = late_age;
      next_id++;
      send_queue.push_back(request);
      return request.id;
    endfunction

    // Goes ahead of everything queued, behind a word already offered
    static function int post_first(logic [31:0] word);
      request_t request;
      request.id       = next_id;
      request.gap      = 0;
      request.word     = word;
      request.late     = 0;
      request.late_age = 0;
      next_id++;
      send_queue.push_front(request);
      return request.id;
    endfunction

    static function void write_reg(int address, int data, int gap = 0);
      void'(post(write_packet(address, data), gap));
    endfunction

    static function void discard_pending();
      foreach (pending[i]) begin
        response_lost[pending[i].id] = 1;
        responses_lost++;
      end
      pending.delete();
    endfunction

    static function void on_move(request_t request);
      pending_t entry;
      int       value;
      int       mask;
      moved_data[request.id] = request.word;
      resolve_moves.push_back(request.id);
      case (int'(request.word[31:28]))
        KIND_READ: begin
          entry.id       = request.id;
          entry.kind     = KIND_READ;
          entry.address  = int'(request.word[27:16]);
          entry.segment  = 0;
          entry.check    = model_read(entry.address, value, mask);
          entry.expected = value;
          entry.mask     = mask;
          if (entry.address == REG_WORD_TAG)
            word_tag_read[request.id] = 1;
          pending.push_back(entry);
        end
        KIND_CAPTURE: begin
          entry.id       = request.id;
          entry.kind     = KIND_CAPTURE;
          entry.address  = int'(request.word[27:20]);
          entry.segment  = int'(request.word[19:16]);
          entry.check    = 0;
          entry.expected = 0;
          entry.mask     = 0;
          pending.push_back(entry);
        end
        KIND_WRITE: begin
          if (tx_closing)
            writes_discarded++;
          else
            model_write(int'(request.word[27:16]), int'(request.word[15:0]));
        end
        KIND_REPORT:
          reports_moved++;
        default: ;
      endcase
    endfunction

    static function void on_response(logic [31:0] data);
      pending_t entry;
      responses_seen++;
      if (pending.size() == 0) begin
        fail($sformatf("link_out word 0x%08h moved with no request outstanding: stale after a close (DR-05) or duplicated", data));
        return;
      end
      entry = pending.pop_front();
      if (entry.kind == KIND_READ) begin
        if (int'(data[31:28]) != KIND_READ || int'(data[27:16]) != entry.address)
          fail($sformatf("response 0x%08h out of order: expected READ DATA of 0x%03h", data, entry.address));
        else if (entry.check && ((int'(data[15:0]) ^ entry.expected) & entry.mask) != 0)
          fail($sformatf("READ 0x%03h returned 0x%04h, expected 0x%04h (mask 0x%04h)",
                         entry.address, data[15:0], entry.expected & 'hFFFF, entry.mask));
      end else begin
        if ((int'(data[31:28]) != KIND_CAPTURE && int'(data[31:28]) != KIND_BUSY) || int'(data[27:24]) != entry.segment)
          fail($sformatf("response 0x%08h out of order: expected CAPTURE DATA or BUSY of segment %0d", data, entry.segment));
        else if (int'(data[31:28]) == KIND_BUSY && data[23:0] != 24'h0)
          fail($sformatf("CAPTURE BUSY 0x%08h carries non-zero data", data));
      end
      response[entry.id] = data;
      resolve_responses.push_back(entry.id);
    endfunction

    static task link_step(logic in_ready, logic out_valid_seen, logic [31:0] out_data_seen);
      logic        ready;
      logic        out_valid;
      logic [31:0] out_data;
      logic        out_ready;
      longint      word_now;

      ready         = in_ready;
      out_valid     = out_valid_seen;
      out_data      = out_data_seen;
      ready_now     = ready;
      out_valid_now = out_valid;

      close_monitor(ready, out_valid, out_data);

      // outbound words hold until they move
      if (!close_active && out_previous_valid && !out_previous_taken) begin
        if (out_valid !== 1'b1)
          fail($sformatf("link_out_valid fell before word 0x%08h moved", out_previous_data));
        else if (out_data !== out_previous_data)
          fail($sformatf("link_out_data changed from 0x%08h to 0x%08h while waiting", out_previous_data, out_data));
      end

      if (ready_must_hold && ready !== 1'b1)
        fail("link_in_ready fell during the back-to-back report stream (DR-02)");
      if (!ready)
        ready_low_cycles++;

      // inbound driver, with no idle gaps while a reset is low or has just
      // risen, since a short reset can end before the port has closed
      if (tx_reset_active || link_reset_active || release_pending) begin
        gap_left = 0;
        if (send_queue.size() > 0)
          send_queue[0].gap = 0;
      end
      if (!offering) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (send_queue.size() > 0) begin
          if (send_queue[0].gap > 0) begin
            gap_left          = send_queue[0].gap - 1;
            send_queue[0].gap = 0;
          end else begin
            offered  = send_queue.pop_front();
            offering = 1;
            word_now = dac_word_now();
            offered_word[offered.id] = word_now;
            if (offered.late)
              offered.word[27:20] = 8'(modulo(word_now - offered.late_age, 256));
          end
        end
      end
      in_valid_pin = offering;
      in_data_pin  = offering ? offered.word : next_random();
      // Until the port has been seen closed at the close limit, link_in_ready
      // comes from a start state that reset has not yet cleared, so nothing
      // moves.
      if (offering && ready === 1'b1 && closed_once) begin
        on_move(offered);
        offering = 0;
      end

      // outbound ready
      case (out_mode)
        OUT_ALWAYS: out_ready = 1'b1;
        OUT_HOLD:   out_ready = 1'b0;
        default:    out_ready = (rand_below(100) < out_percent);
      endcase
      out_ready_pin      = out_ready;
      out_previous_valid = (out_valid === 1'b1);
      out_previous_data  = out_data;
      out_previous_taken = (out_valid === 1'b1) && out_ready;
      if (out_valid === 1'b1 && out_ready)
        on_response(out_data);
    endtask

    // Words that move at this edge learn the DAC word of the edge

    static function void link_edge();
      longint word;
      int     id;
      int     tag;
      word = dac_word_now();
      if (release_pending) begin
        release_pending = 0;
        if (in_valid_pin === 1'b1 && out_ready_pin === 1'b1)
          first_cycle_accesses++;
        else if (test_name != "")
          fail("testbench did not offer a link_in word and link_out_ready in the first link_clk cycle after a reset");
      end
      while (resolve_moves.size() > 0) begin
        id = resolve_moves.pop_front();
        moved_word[id]  = word;
        moved_link[id]  = link_cycle;
        moved_epoch[id] = tx_epoch;
      end
      while (resolve_responses.size() > 0) begin
        id = resolve_responses.pop_front();
        response_word[id] = word;
        response_link[id] = link_cycle;
        if (word_tag_read.exists(id) && moved_epoch.exists(id) && moved_epoch[id] == tx_epoch &&
            moved_word[id] >= 0 && word != NO_WORD) begin
          tag = int'(response[id][7:0]);
          if (modulo(tag - moved_word[id], 256) > word - moved_word[id])
            fail($sformatf("WORD_TAG read 0x%02h, but words %0d to %0d were in the DAC register while the READ was outstanding",
                           tag, moved_word[id], word));
        end
      end
    endfunction

    // ==========================================================================
    // Host operations
    // ==========================================================================

    static task wait_link(int cycles);
      repeat (cycles) @(link_tick);
    endtask

    static task wait_tx(int cycles);
      repeat (cycles) @(tx_tick);
    endtask

    static task wait_words(longint word);
      int guard;
      guard = 0;
      while (dac_word_now() < word) begin
        @(tx_tick);
        guard++;
        if (guard > 8 * WAIT_LIMIT)
          abort($sformatf("word %0d never reached the DAC register", word));
      end
    endtask

    static task wait_moved(int id);
      int guard;
      guard = 0;
      while (!moved_word.exists(id)) begin
        @(link_tick);
        guard++;
        if (guard > WAIT_LIMIT)
          abort($sformatf("request %0d never moved on link_in", id));
      end
    endtask

    static task wait_response(int id, output logic [31:0] data);
      int guard;
      guard = 0;
      while (!response_word.exists(id) && !response_lost.exists(id)) begin
        @(link_tick);
        guard++;
        if (guard > WAIT_LIMIT)
          abort($sformatf("request %0d (0x%08h) got no response", id, moved_data.exists(id) ? moved_data[id] : 32'h0));
      end
      if (response.exists(id))
        data = response[id];
      else
        data = 32'hFFFF_FFFF;
    endtask

    static task wait_sent();
      int guard;
      guard = 0;
      while (send_queue.size() > 0 || offering || resolve_moves.size() > 0) begin
        @(link_tick);
        guard++;
        if (guard > WAIT_LIMIT)
          abort("inbound words never moved");
      end
      @(link_tick);
    endtask

    static task wait_link_idle();
      int guard;
      wait_sent();
      guard = 0;
      while (pending.size() > 0 || resolve_responses.size() > 0) begin
        @(link_tick);
        guard++;
        if (guard > WAIT_LIMIT)
          abort("responses never arrived");
      end
    endtask

    static task wait_open(int limit = WAIT_LIMIT);
      int guard;
      guard = 0;
      while (close_active || tx_reset_active || link_reset_active) begin
        @(link_tick);
        guard++;
        if (guard > limit)
          abort($sformatf("the link port did not open within %0d link_clk cycles", limit));
      end
    endtask

    static task read_reg(int address, output int value);
      logic [31:0] data;
      int          id;
      id = post(read_packet(address));
      wait_response(id, data);
      value = int'(data[15:0]);
    endtask

    static task read_many(input int addresses[$], output int values[$]);
      int          ids[$];
      logic [31:0] data;
      values = {};
      foreach (addresses[i])
        ids.push_back(post(read_packet(addresses[i])));
      foreach (ids[i]) begin
        wait_response(ids[i], data);
        values.push_back(int'(data[15:0]));
      end
    endtask

    static function void expect_value(string what, int got, int expected, int mask = 'hFFFF);
      if (((got ^ expected) & mask) != 0)
        fail($sformatf("%s is 0x%04h, expected 0x%04h", what, got & 'hFFFF & mask, expected & 'hFFFF & mask));
    endfunction

    static task check_register(string what, int address, int expected, int mask = 'hFFFF);
      int value;
      read_reg(address, value);
      expect_value($sformatf("%s (0x%03h)", what, address), value, expected, mask);
    endtask

    static task check_coefficients(string what, input int expected[COEFS]);
      int addresses[$];
      int values[$];
      for (int c = 0; c < COEFS; c++)
        addresses.push_back(REG_COEF + c);
      read_many(addresses, values);
      for (int c = 0; c < COEFS; c++)
        expect_value($sformatf("%s: coefficient %s(%0d)", what, (c % 2) ? "F3" : "F1", c / 2),
                     values[c], expected[c] & 'hFFFF);
    endtask

    static task check_tables(string what, input int coefs[COEFS]);
      int entries[ENTRIES];
      int addresses[$];
      int values[$];
      make_tables(coefs, entries);
      for (int e = 0; e < ENTRIES; e++)
        addresses.push_back(REG_TABLE + e);
      read_many(addresses, values);
      for (int e = 0; e < ENTRIES; e++)
        expect_value($sformatf("%s: table %0d entry %0d", what, e / 8, e % 8), values[e], entries[e] & 'hFFFF);
    endtask

    static task check_offsets(string what, input int expected[OFFSETS]);
      int addresses[$];
      int values[$];
      for (int o = 0; o < OFFSETS; o++)
        addresses.push_back(REG_OFFSET + o);
      read_many(addresses, values);
      for (int o = 0; o < OFFSETS; o++)
        expect_value($sformatf("%s: offset (%0d, %0d)", what, o / 16, o % 16), values[o], expected[o] & 'hFFFF);
    endtask

    static task read_status(output int status);
      read_reg(REG_STATUS, status);
    endtask

    // Tables are settled once STATUS bit 1 reads 0 after the last coefficient change
    static task wait_tables();
      int status;
      int tries;
      tries = 0;
      do begin
        read_status(status);
        tries++;
        if (tries > 400)
          abort("STATUS bit 1 (tables busy) never returned to 0");
      end while ((status >> STATUS_BUSY) & 1);
      make_tables(m_coefs, m_entries);
      m_tables_settled = 1;
    endtask

    // Waits until the given bank is active and no drain runs
    static task wait_drain_done(int bank, output int status);
      int tries;
      tries = 0;
      do begin
        read_status(status);
        tries++;
        if (tries > 600)
          abort($sformatf("STATUS never showed bank %0d active without a drain", bank));
      end while (((status >> STATUS_DRAINING) & 1) || ((status >> STATUS_BANK) & 1) != bank);
    endtask

    static task configure_random(int coef_range, int offset_range, int control);
      dp_disable();
      for (int c = 0; c < COEFS; c++)
        write_reg(REG_COEF + c, rand_range(-coef_range, coef_range));
      for (int o = 0; o < OFFSETS; o++)
        write_reg(REG_OFFSET + o, rand_range(-offset_range, offset_range));
      write_reg(REG_CONTROL, control);
      wait_sent();
      wait_tables();
    endtask

    static task bring_up();
      wait_open();
      wait_words(4);
    endtask

    // ==========================================================================
    // Background link traffic
    // ==========================================================================

    static bit traffic_on       = 0;
    static int traffic_reports  = 0;
    static int traffic_captures = 0;
    static int traffic_pool     = 0;

    static function int traffic_address();
      int choice;
      choice = rand_below(100);
      if (choice < 8)
        return REG_WORD_TAG;
      case (traffic_pool)
        0: return REG_OFFSET + rand_below(OFFSETS);
        1: begin
          if (choice < 20)
            return rand_below(2) ? REG_CONTROL : REG_POST;
          return REG_COEF + rand_below(COEFS);
        end
        default: begin
          if (choice < 20)
            return REG_SWAP_COUNT;
          return REG_TABLE + rand_below(ENTRIES);
        end
      endcase
    endfunction

    static function void traffic_post();
      int choice;
      choice = rand_below(100);
      if (choice < traffic_reports)
        void'(post(report_packet(0, rand_below(48), rand_below(2) == 1), rand_below(3), 1, 20));
      else if (choice < traffic_reports + traffic_captures)
        void'(post(capture_read_packet(rand_below(256), rand_below(16)), rand_below(3)));
      else
        void'(post(read_packet(traffic_address()), rand_below(3)));
    endfunction

    static task traffic_stop();
      traffic_on = 0;
      wait_link_idle();
    endtask

    // ==========================================================================
    // Adaptation model
    // ==========================================================================

    static int a_coefs   [COEFS];
    static int a_offsets [OFFSETS];
    static int a_banks   [2][OFFSETS];
    static int a_active  = 0;
    static int a_count   = 0;

    static function void adapt_reset();
      for (int c = 0; c < COEFS; c++)
        a_coefs[c] = 0;
      for (int o = 0; o < OFFSETS; o++) begin
        a_offsets[o]   = 0;
        a_banks[0][o]  = 0;
        a_banks[1][o]  = 0;
      end
      a_active = 0;
      a_count  = 0;
    endfunction

    // The word that a report names: the latest word with its tag before it moved
    static function longint named_word(int id);
      return moved_word[id] - modulo(moved_word[id] - int'(moved_data[id][27:20]), 256);
    endfunction

    static function void adapt_taps(longint word, int position, bit negative);
      int steps[COEFS];
      report_steps(a_coefs, levels_of(word - 1), levels_of(word), levels_of(word + 1), position, negative, steps);
      for (int c = 0; c < COEFS; c++)
        a_coefs[c] += steps[c];
    endfunction

    static function void adapt_accumulate(longint word, int position, bit negative);
      int entry;
      entry = accumulator_entry(levels_of(word - 1), levels_of(word), position);
      a_banks[a_active][entry] = saturate(a_banks[a_active][entry] + (negative ? -1 : 1), -32768, 32767);
    endfunction

    // Swap and drain at once: the drained bank moves every offset against its sum
    static function void adapt_swap_and_drain();
      int drained;
      drained  = a_active;
      a_active = 1 - a_active;
      for (int o = 0; o < OFFSETS; o++) begin
        a_offsets[o] = saturate(a_offsets[o] - sign_of(a_banks[drained][o]), -32, 31);
        a_banks[drained][o] = 0;
      end
    endfunction

    static function void adapt_report(longint word, int position, bit negative, int control, int swap_count);
      if (control & 1)
        adapt_taps(word, position, negative);
      if (control & 2) begin
        adapt_accumulate(word, position, negative);
        a_count++;
        if (swap_count != 0 && a_count == swap_count) begin
          a_count = 0;
          adapt_swap_and_drain();
        end
      end
    endfunction

    // ==========================================================================
    // Capture helpers
    // ==========================================================================

    static function logic [31:0] expected_capture(longint word, int segment);
      codes_t codes;
      codes = seen_code(word);
      return {4'(KIND_CAPTURE), 4'(segment), codes[8*(3*segment+2) +: 8], codes[8*(3*segment+1) +: 8], codes[8*(3*segment) +: 8]};
    endfunction

    // Reads the listed entries and segments, and compares them with the codes seen on dac_code
    static task capture_compare(string what, longint last_word, input int entries[$], input int segments[$]);
      int          ids[$];
      logic [31:0] data;
      longint      word;
      int          errors;
      foreach (entries[i])
        ids.push_back(post(capture_read_packet(entries[i], segments[i])));
      errors = 0;
      foreach (ids[i]) begin
        wait_response(ids[i], data);
        word = last_word - modulo(last_word - entries[i], 256);
        if (data !== expected_capture(word, segments[i])) begin
          errors++;
          if (errors <= 6)
            fail($sformatf("%s: entry %0d segment %0d returned 0x%08h, expected 0x%08h from word %0d",
                           what, entries[i], segments[i], data, expected_capture(word, segments[i]), word));
        end
      end
    endtask

    static task capture_expect_busy(string what, int count);
      int          ids[$];
      logic [31:0] data;
      for (int i = 0; i < count; i++)
        ids.push_back(post(capture_read_packet(rand_below(256), i % 16)));
      foreach (ids[i]) begin
        wait_response(ids[i], data);
        if (int'(data[31:28]) != KIND_BUSY)
          fail($sformatf("%s: CAPTURE READ returned 0x%08h, expected CAPTURE BUSY", what, data));
      end
    endtask

    // Arms, triggers and checks the trigger delay; returns the word number of the last word written
    static task capture_run(int post_words, int wait_words_armed, bit arm, output longint last_word);
      int     id;
      int     value;
      int     last_tag;
      longint move_word;
      longint low;
      int     tries;
      if (arm) begin
        write_reg(REG_POST, post_words);
        write_reg(REG_CAPTURE, 1);
      end
      wait_sent();
      wait_words(dac_word_now() + wait_words_armed);
      id = post(write_packet(REG_CAPTURE, 2));
      wait_moved(id);
      move_word = moved_word[id];
      tries = 0;
      do begin
        read_reg(REG_CAPTURE, value);
        tries++;
        if (tries > 200)
          abort("the capture never stopped after TRIGGER");
      end while (((value >> 1) & 1) == 0);
      expect_value("CAPTURE after the stop", value, 'h2, 'h3);
      read_reg(REG_LAST, last_tag);
      low       = move_word + 2 + post_words;
      last_word = low + modulo(last_tag - low, 256);
      if (last_word > move_word + 16 + post_words)
        fail($sformatf("CAPTURE_LAST 0x%02h puts the trigger word %0d cycles after the TRIGGER moved (interface 5: 2 to 16)",
                       last_tag, last_word - post_words - move_word));
    endtask

    // The start state is set again at time 0, because the order of class
    // static initializers against the first clock edges is not defined.
    static function void init();
      tx_reset_active   = 1;
      tx_reset_left     = START_TX_RESET;
      link_reset_active = 1;
      link_reset_length = START_LINK_RESET;
      close_active      = 1;
      close_limit       = 5;
      close_run         = -1;
      clear_state();
    endfunction

    static task traffic_loop();
      forever begin
        @(link_tick);
        if (traffic_on && send_queue.size() < 2)
          traffic_post();
      end
    endtask

`include "txdsp_tb_runs.svh"
`include "txdsp_tb_link_runs.svh"
`include "txdsp_tb_adapt_runs.svh"

    // ========================================================================
    // Test sequence
    // ========================================================================

    // Start values of the stimulus, models, scoreboards and counters. The
    // reset pins, the close monitor and the transmit word count belong to
    // the reset sequence and are left alone.
    static function void clear_state();
      // stimulus
      random_seed     = 32'h2f6e_91c3;
      source_mode     = SOURCE_RANDOM;
      invalid_percent = 0;
      scan_mode_pin   = 1'b0;
      tx_in_word      = -1;
      for (int i = 0; i < MAX_EDGES; i++) begin
        word_levels[i] = '0;
        dac_seen[i]    = '0;
      end

      // register and adaptation models
      model_reset();
      adapt_reset();

      // datapath scoreboard
      dp_check  = 0;
      dp_from   = 0;
      dp_until  = 0;
      dp_errors = 0;
      dp_words  = 0;
      for (int e = 0; e < ENTRIES; e++)
        dp_entries[e] = 0;
      for (int o = 0; o < OFFSETS; o++)
        dp_offsets[o] = 0;

      // case files and their scoreboard
      for (int i = 0; i < MAX_CASE; i++) begin
        case_words[i]  = '0;
        case_dac[i]    = '0;
        case_levels[i] = '0;
      end
      for (int i = 0; i < 1024; i++) begin
        case_config[i]  = '0;
        case_reports[i] = '0;
      end
      for (int c = 0; c < COEFS; c++)
        case_coefs[c] = '0;
      for (int e = 0; e < ENTRIES; e++)
        case_tables[e] = '0;
      for (int o = 0; o < OFFSETS; o++)
        case_offsets[o] = '0;
      case_count         = 0;
      case_levels_loaded = 0;
      case_start         = NO_WORD;
      case_check         = 0;
      case_check_end     = 0;
      case_errors        = 0;
      case_compared      = 0;
      level_errors       = 0;
      stream_start_ns    = 0.0;
      stream_end_ns      = 0.0;

      // link host
      send_queue.delete();
      pending.delete();
      offering    = 0;
      gap_left    = 0;
      next_id     = 1;
      closed_once = 0;
      moved_word.delete();
      moved_link.delete();
      moved_epoch.delete();
      moved_data.delete();
      offered_word.delete();
      response.delete();
      response_lost.delete();
      response_word.delete();
      response_link.delete();
      word_tag_read.delete();
      resolve_moves.delete();
      resolve_responses.delete();
      out_mode             = OUT_ALWAYS;
      out_percent          = 100;
      out_previous_valid   = 0;
      out_previous_taken   = 0;
      out_previous_data    = '0;
      ready_must_hold      = 0;
      reports_moved        = 0;
      responses_seen       = 0;
      responses_lost       = 0;
      ready_low_cycles     = 0;
      first_cycle_accesses = 0;

      // background traffic
      traffic_on       = 0;
      traffic_reports  = 0;
      traffic_captures = 0;
      traffic_pool     = 0;

      // close statistics
      writes_discarded = 0;
      closes_checked   = 0;
      close_worst      = 0;
      close_last       = 0;
      close_context    = "";
      reopen_worst     = 0;

      // report_ages
      offer_known  = 0;
      offer_low    = 6;
      offer_high   = 6;
      exp_accepted = 0;
      exp_dropped  = 0;

      // reset_close
      probe_armed            = 0;
      probe_short            = 0;
      probe_seen             = 0;
      probe_fall_ns          = 0.0;
      probe_seen_ns          = 0.0;
      probe_seen_cycle       = 0;
      probe_moves.delete();
      probe_late_moves       = 0;
      probe_falls            = 0;
      probe_entry_min        = 1.0e9;
      probe_entry_max        = 0.0;
      probe_margin_min       = 1.0e9;
      probe_moves_after_fall = 0;

      // windup
      windup_reports = 0;
    endfunction

    // The next test of a run starts as at time 0. Both reset pins fall in
    // one tx_clk cycle once the link is idle, and the testbench state is
    // cleared while they are low, so no request of the previous test is
    // left to move.
    static task restart(string name);
      // wind down the previous test
      traffic_on      = 0;
      probe_armed     = 0;
      ready_must_hold = 0;
      scan_mode_pin   = 1'b0;
      out_mode        = OUT_ALWAYS;
      wait_open();
      wait_link_idle();

      // both resets
      test_name          = name;
      tx_reset_request   = START_TX_RESET;
      link_reset_request = START_LINK_RESET;
      while (!tx_reset_active || !link_reset_active)
        @(tx_tick);
      clear_state();
    endtask

    static task start_test(string name);
      test_name     = name;
      test_failures = 0;
      test_start_ns = $realtime;
      $display("txdsp_tb: test %s", test_name);

      // a READ waits on link_in through the resets
      void'(post(read_packet(REG_CONTROL)));
    endtask

    static task dispatch(string name);
      case (name)
        "workload":     test_workload();
        "fullscale":    test_fullscale();
        "valid_gaps":   test_valid_gaps();
        "reports":      test_reports();
        "report_ages":  test_report_ages();
        "tx_reset":     test_tx_reset();
        "powerup":      test_powerup();
        "link_reset":   test_link_reset();
        "collisions":   test_collisions();
        "config":       test_config();
        "capture":      test_capture();
        "backpressure": test_backpressure();
        "offsets":      test_offsets();
        "link_order":   test_link_order();
        "reset_close":  test_reset_close();
        "windup":       test_windup();
        default:        fail($sformatf("unknown test '%s'", name));
      endcase
    endtask

    static function void end_test();
      if (dp_errors > 8)
        fail($sformatf("%0d words in all differed from the testbench model", dp_errors));
      if (case_errors > 8)
        fail($sformatf("%0d stream words in all differed from dac.hex", case_errors));
      note($sformatf("test ends with %0d failed checks", test_failures));
    endfunction

    // Test names separated by commas
    static function void split_names(string list, output string names[$]);
      int first;
      names = {};
      first = 0;
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list[i] == ",") begin
          names.push_back(list.substr(first, i - 1));
          first = i + 1;
        end
    endfunction

    static task run(string list);
      string names[$];
      run_name = list;
      split_names(list, names);
      $display("txdsp_tb: run %s, tx_clk period %0.4f ns", run_name, tx_period_ns);
      foreach (names[i]) begin
        if (i > 0)
          restart(names[i]);
        start_test(names[i]);
        dispatch(names[i]);
        end_test();
      end
      finish_run();
    endtask

  endclass

endpackage

`endif
