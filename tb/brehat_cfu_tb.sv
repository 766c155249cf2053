`timescale 1ns/1ps

// Self-checking top-level testbench of brehat_cfu
module brehat_cfu_tb;

  localparam int STIMULUS_DEPTH = 1 << 17;
  localparam int EXPECTED_DEPTH = 1 << 18;
  localparam int PAIR_CLASS = 0;
  localparam int OTHER_CLASS = 1;
  localparam int FACTOR_BEATS = 17;
  localparam int PAIR_BEATS = 9;
  localparam int INITIAL_RESET_CYCLES = 8;
  localparam int DRAIN_CYCLES = 1000;
  localparam int PROGRESS_LIMIT = 3000;
  localparam int WARMUP_FACTORS = 64;
  localparam int MODIFICATION_BOUND = 42;
  localparam int LATENCY_BOUND = 900;
  localparam int RUNOUT_SPAN = 168;
  localparam int LOAD_HOLD_BOUND = 200;
  localparam int LOAD_HOLD_FROM_BEAT = 5;
  localparam int ERROR_LIMIT = 20;

  typedef enum int {
    STARTUP_RESET,
    LEAVE_RESET,
    ITEMS,
    BARRIER,
    IDLE,
    RESET_WAIT,
    RESET_HOLD,
    DRAIN,
    FINAL
  } stimulus_state_t;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  brehat_cfu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Case files
  logic [131:0] stimulus [STIMULUS_DEPTH];
  logic [275:0] expected_pair [EXPECTED_DEPTH];
  logic [275:0] expected_other [EXPECTED_DEPTH];

  // Options
  string test_name;
  string stall_mode;
  real   period_ns;
  int    gap;
  int    random_valid;
  int    seed;
  int    stall_percent;
  int    stall_from;
  int    stall_cycles;
  int    latency_mode;
  int    runout_mode;
  int    stall_kind;

  // Case contents
  int stimulus_end;
  int expected_end [2];
  int case_beats;
  int case_packets;
  int case_pairs;
  int case_resets;
  longint case_idle_cycles;
  longint cycle_limit;

  // Run state
  bit              running = 1'b0;
  stimulus_state_t state;
  int unsigned     random_state;
  longint          cycle;
  int              errors;
  int              item_index;
  bit              beat_pending;
  int              gap_left;
  longint          count_left;
  int              resets_requested;
  int              resets_applied;
  int              progress_idle;
  bit              finish_now;

  // Reset model
  bit sync_stage1;
  bit sync_stage2;
  bit sync_stage3;
  bit clearing;
  bit quiet_prev;
  bit judging;
  bit reset_acted;

  // Previous egress sample
  bit           held_prev;
  logic [255:0] tdata_prev;
  logic [15:0]  tuser_prev;
  logic         tlast_prev;

  // Ingress tracking
  int         packets_sent;
  int         packets_since_reset;
  int         ingress_beat;
  logic [3:0] ingress_type;
  int         pairs_since_reset;
  longint     pair_ingress_cycle [STIMULUS_DEPTH];
  longint     pair_offer_cycle [STIMULUS_DEPTH];
  bit         header_offered;
  longint     header_offer_cycle;
  int         load_hold;
  int         load_hold_max;

  // Egress tracking
  int          pointer [2];
  bit          egress_in_packet;
  int          packet_class;
  int          packet_beat;
  logic [15:0] packet_tuser;
  int          responses_checked;
  int          responses_since_reset;
  int          pair_responses_since_reset;

  // Figures
  int     factor_count;
  longint factor_warm_cycle;
  longint factor_last_cycle;
  int     latency_count;
  longint latency_max;
  longint runout_origin;
  longint runout_first_latency;
  int     runout_trials;
  longint runout_max;
  longint runout_max_offset;
  longint runout_min;
  bit     runout_covered [RUNOUT_SPAN];

  // Next drive values
  logic         next_rst_n;
  logic         next_tvalid;
  logic [127:0] next_tdata;
  logic         next_tlast;
  logic         next_tready;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [275:0] expected_line(int response_class, int index);
    if (response_class == OTHER_CLASS)
      return expected_other[index];
    return expected_pair[index];
  endfunction

  function automatic string class_name(int response_class);
    return (response_class == OTHER_CLASS) ? "other" : "pair";
  endfunction

  function automatic int class_of_code(logic [2:0] code);
    if (code == 3'd1 || code == 3'd2 || code == 3'd6 || code == 3'd7)
      return OTHER_CLASS;
    return PAIR_CLASS;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_now = 1'b1;
  endtask

  // Options and case files
  task automatic read_options();
    test_name = "";
    stall_mode = "none";
    period_ns = 0.941;
    gap = 0;
    random_valid = 0;
    seed = 1;
    stall_percent = 0;
    stall_from = 0;
    stall_cycles = 0;
    latency_mode = 0;
    runout_mode = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("stall=%s", stall_mode));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("random_valid=%d", random_valid));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall_percent=%d", stall_percent));
    void'($value$plusargs("stall_from=%d", stall_from));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    void'($value$plusargs("latency=%d", latency_mode));
    void'($value$plusargs("runout=%d", runout_mode));

    if (test_name == "")
      fail("no +test=NAME given");
    if (stall_mode != "none" && stall_mode != "random" && stall_mode != "window")
      fail($sformatf("+stall=%s is not none, random or window", stall_mode));
    if (period_ns <= 0.0)
      fail("+period_ns must be positive");
    if (gap < 0 || random_valid < 0 || random_valid > 90 || stall_percent < 0 || stall_percent > 90)
      fail("+gap must be at least 0, +random_valid and +stall_percent within 0 to 90");
    if (stall_from < 0 || stall_cycles < 0)
      fail("+stall_from and +stall_cycles must be at least 0");
    stall_kind = (stall_mode == "random") ? 1 : (stall_mode == "window") ? 2 : 0;
    random_state = 32'h9e37_79b9 ^ seed;
    if (random_state == 0)
      random_state = 1;
  endtask

  // A missing file leaves the fill value, which the scan rejects.
  task automatic load_case();
    string base;
    base = {"tests/cases/", test_name};
    for (int i = 0; i < STIMULUS_DEPTH; i++)
      stimulus[i] = {4'he, 128'd0};
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      expected_pair[i] = {16'd0, 4'he, 256'd0};
      expected_other[i] = {16'd0, 4'he, 256'd0};
    end
    $readmemh({base, ".in.hex"}, stimulus);
    $readmemh({base, ".pair.hex"}, expected_pair);
    $readmemh({base, ".other.hex"}, expected_other);
  endtask

  task automatic scan_stimulus();
    int         beat_in_packet;
    logic [3:0] packet_type;
    logic [3:0] control;
    beat_in_packet = 0;
    packet_type = '0;
    stimulus_end = -1;
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      control = stimulus[i][131:128];
      if (control == 4'hf) begin
        stimulus_end = i;
        break;
      end
      if (control == 4'h0 || control == 4'h1) begin
        if (beat_in_packet == 0)
          packet_type = stimulus[i][3:0];
        beat_in_packet++;
        case_beats++;
        if (control == 4'h1) begin
          case_packets++;
          if (packet_type == 4'd1 && beat_in_packet == PAIR_BEATS)
            case_pairs++;
          beat_in_packet = 0;
        end
      end else if (control == 4'h8) begin
        case_idle_cycles += longint'(stimulus[i][31:0]);
      end else if (control == 4'h9) begin
        if (stimulus[i][19:16] > 4'd1)
          fail($sformatf("%s.in.hex line %0d: unknown reset condition %0d", test_name, i + 1, stimulus[i][19:16]));
        case_resets++;
        case_idle_cycles += longint'(stimulus[i][15:0]) + 4;
        beat_in_packet = 0;
      end else begin
        fail($sformatf("%s.in.hex line %0d: control %h is not 0, 1, 8, 9 or f (or the file is missing)", test_name, i + 1, control));
        break;
      end
    end
    if (stimulus_end < 0 && errors == 0)
      fail($sformatf("%s.in.hex has no end item", test_name));
  endtask

  task automatic scan_expected(int response_class);
    logic [275:0] line;
    logic [3:0]   control;
    int           markers;
    string        file;
    markers = 0;
    expected_end[response_class] = -1;
    file = {test_name, ".", class_name(response_class), ".hex"};
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      line = expected_line(response_class, i);
      control = line[259:256];
      if (control == 4'hf) begin
        expected_end[response_class] = i;
        break;
      end
      if (control == 4'h9) begin
        markers++;
      end else if (control != 4'h0 && control != 4'h1) begin
        fail($sformatf("%s line %0d: control %h is not 0, 1, 9 or f (or the file is missing)", file, i + 1, control));
        break;
      end else if (class_of_code(line[275:273]) != response_class) begin
        fail($sformatf("%s line %0d: code %0d belongs to the other file", file, i + 1, line[275:273]));
        break;
      end
    end
    if (expected_end[response_class] < 0 && errors == 0)
      fail($sformatf("%s has no end line", file));
    if (expected_end[response_class] >= 0 && markers != case_resets)
      fail($sformatf("%s has %0d reset markers for %0d reset items", file, markers, case_resets));
  endtask

  // The budget allows the specified pair latency for every pair, as on one subband.
  task automatic set_cycle_limit();
    longint beat_cycles;
    beat_cycles = longint'(case_beats) * (gap + 1) * 100 / (100 - random_valid);
    cycle_limit = 20000 + 2 * beat_cycles + longint'(case_pairs) * 1000 + longint'(case_packets - case_pairs) * 200
                  + case_idle_cycles + DRAIN_CYCLES;
    if (stall_kind == 2)
      cycle_limit += stall_from + stall_cycles;
    if (stall_kind == 1)
      cycle_limit = cycle_limit * 100 / (100 - stall_percent);
  endtask

  task automatic clear_run_state();
    state = STARTUP_RESET;
    cycle = 0;
    item_index = 0;
    beat_pending = 1'b0;
    gap_left = 0;
    count_left = INITIAL_RESET_CYCLES;
    resets_requested = 0;
    resets_applied = 0;
    progress_idle = 0;
    finish_now = 1'b0;
    sync_stage1 = 1'b0;
    sync_stage2 = 1'b0;
    sync_stage3 = 1'b0;
    clearing = 1'b0;
    quiet_prev = 1'b0;
    judging = 1'b0;
    reset_acted = 1'b0;
    held_prev = 1'b0;
    tdata_prev = '0;
    tuser_prev = '0;
    tlast_prev = 1'b0;
    packets_sent = 0;
    packets_since_reset = 0;
    ingress_beat = 0;
    ingress_type = '0;
    pairs_since_reset = 0;
    header_offered = 1'b0;
    header_offer_cycle = 0;
    load_hold = 0;
    load_hold_max = 0;
    pointer[PAIR_CLASS] = 0;
    pointer[OTHER_CLASS] = 0;
    egress_in_packet = 1'b0;
    packet_class = PAIR_CLASS;
    packet_beat = 0;
    packet_tuser = '0;
    responses_checked = 0;
    responses_since_reset = 0;
    pair_responses_since_reset = 0;
    factor_count = 0;
    factor_warm_cycle = 0;
    factor_last_cycle = 0;
    latency_count = 0;
    latency_max = 0;
    runout_origin = 0;
    runout_first_latency = 0;
    runout_trials = 0;
    runout_max = 0;
    runout_max_offset = 0;
    runout_min = 0;
    for (int i = 0; i < RUNOUT_SPAN; i++)
      runout_covered[i] = 1'b0;
    next_rst_n = 1'b0;
    next_tvalid = 1'b0;
    next_tdata = '0;
    next_tlast = 1'b0;
    next_tready = 1'b0;
  endtask

  // Port rules
  task automatic check_ports();
    if (reset_acted) begin
      assert (!$isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser}))
      else fail("X or Z on s_axis_tready, m_axis_tvalid, m_axis_tlast or m_axis_tuser");
    end

    if (quiet_prev) begin
      assert (s_axis_tready !== 1'b1)
      else fail("s_axis_tready high while the block is in reset or in the first cycle after");
      assert (m_axis_tvalid !== 1'b1)
      else fail("m_axis_tvalid high while the block is in reset or in the first cycle after");
    end

    if (held_prev && !quiet_prev) begin
      assert (m_axis_tvalid === 1'b1)
      else fail("m_axis_tvalid fell before the beat was taken");
      assert (m_axis_tdata === tdata_prev && m_axis_tuser === tuser_prev && m_axis_tlast === tlast_prev)
      else fail("m_axis_tdata, m_axis_tuser or m_axis_tlast changed while the beat waited for m_axis_tready");
    end
  endtask

  // Ingress bookkeeping
  task automatic note_ingress_beat();
    if (ingress_beat == 0) begin
      ingress_type = s_axis_tdata[3:0];
      load_hold = 0;
      header_offered = 1'b0;
    end
    ingress_beat++;
    if (s_axis_tlast) begin
      packets_sent++;
      packets_since_reset++;
      if (ingress_type == 4'd2) begin
        if (load_hold > load_hold_max)
          load_hold_max = load_hold;
        if (load_hold > LOAD_HOLD_BOUND)
          fail($sformatf("factor load beats held for %0d cycles from beat %0d on, the bound is %0d", load_hold,
                         LOAD_HOLD_FROM_BEAT, LOAD_HOLD_BOUND));
      end
      if (ingress_type == 4'd1 && ingress_beat == PAIR_BEATS) begin
        pair_ingress_cycle[pairs_since_reset] = cycle;
        pair_offer_cycle[pairs_since_reset] = header_offer_cycle;
        pairs_since_reset++;
      end
      ingress_beat = 0;
    end
  endtask

  // Scoreboard
  task automatic check_egress_beat();
    logic [2:0]   code;
    logic [275:0] line;
    logic [3:0]   control;
    int           response_class;
    int           index;
    string        where;

    code = m_axis_tuser[15:13];
    if (!egress_in_packet) begin
      egress_in_packet = 1'b1;
      packet_class = class_of_code(code);
      packet_tuser = m_axis_tuser;
      packet_beat = 0;
    end else if (m_axis_tuser !== packet_tuser) begin
      fail($sformatf("m_axis_tuser changed inside a packet, %h then %h", packet_tuser, m_axis_tuser));
    end
    response_class = packet_class;
    index = pointer[response_class];
    where = $sformatf("%s response beat %0d (%s.%s.hex line %0d)", class_name(response_class), packet_beat + 1,
                      test_name, class_name(response_class), index + 1);

    // Packet length
    if (packet_tuser[15:13] <= 3'd1) begin
      if (m_axis_tlast && packet_beat != FACTOR_BEATS - 1)
        fail($sformatf("%s: tlast on beat %0d of a %0d-beat packet", where, packet_beat + 1, FACTOR_BEATS));
      if (!m_axis_tlast && packet_beat == FACTOR_BEATS - 1)
        fail($sformatf("%s: no tlast on beat %0d of a %0d-beat packet", where, FACTOR_BEATS, FACTOR_BEATS));
    end else if (!m_axis_tlast) begin
      fail($sformatf("%s: single-beat response with code %0d has no tlast", where, packet_tuser[15:13]));
    end

    // Expected beat
    line = expected_line(response_class, index);
    control = line[259:256];
    if (control == 4'hf || control == 4'h9) begin
      fail($sformatf("unexpected %s response beat, tuser %h tlast %0d tdata %h", class_name(response_class),
                     m_axis_tuser, m_axis_tlast, m_axis_tdata));
    end else begin
      if (m_axis_tuser !== line[275:260])
        fail($sformatf("%s: tuser %h, expected %h", where, m_axis_tuser, line[275:260]));
      if (m_axis_tlast !== control[0])
        fail($sformatf("%s: tlast %0d, expected %0d", where, m_axis_tlast, control[0]));
      if (m_axis_tdata !== line[255:0])
        fail($sformatf("%s: tdata\n  got      %h\n  expected %h", where, m_axis_tdata, line[255:0]));
      pointer[response_class] = index + 1;
    end
    packet_beat++;

    if (m_axis_tlast) begin
      egress_in_packet = 1'b0;
      responses_checked++;
      responses_since_reset++;
      if (response_class == PAIR_CLASS)
        finish_pair_response();
    end
  endtask

  task automatic finish_pair_response();
    longint latency;
    if (packet_tuser[15:13] == 3'd0) begin
      factor_count++;
      factor_last_cycle = cycle;
      if (factor_count == WARMUP_FACTORS)
        factor_warm_cycle = cycle;
    end
    if ((latency_mode != 0 || runout_mode != 0) && pair_responses_since_reset >= pairs_since_reset) begin
      fail("pair response with no pair sent before it");
    end else begin
      if (latency_mode != 0 && packet_tuser[15:13] == 3'd0) begin
        latency = cycle - pair_ingress_cycle[pair_responses_since_reset];
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        $display("pair %0d: latency %0d cycles", pair_responses_since_reset + 1, latency);
      end
      if (runout_mode != 0)
        note_runout_pair();
    end
    pair_responses_since_reset++;
  endtask

  // The first pair after a reset sets the origin, and the second is measured against it.
  task automatic note_runout_pair();
    int     index;
    longint latency;
    longint offset;
    index = pair_responses_since_reset;
    latency = cycle - pair_ingress_cycle[index];
    if (packet_tuser[15:13] != 3'd0) begin
      fail($sformatf("run-out pair %0d ended with code %0d, not FACTOR", index + 1, packet_tuser[15:13]));
    end else if (index == 0) begin
      runout_origin = cycle;
      runout_first_latency = latency;
    end else if (index == 1) begin
      // Offset 0 is a header offered in the first cycle after the first pair's last factor beat.
      offset = pair_offer_cycle[index] - runout_origin - 1;
      runout_trials++;
      $display("trial %0d: offset %0d, latency %0d cycles (first pair %0d, ingress %0d cycles)", runout_trials, offset,
               latency, runout_first_latency, pair_ingress_cycle[index] - pair_offer_cycle[index] + 1);
      if (offset < 0)
        fail($sformatf("second pair offered %0d cycles before the first pair's factor ended", -offset));
      else if (offset < RUNOUT_SPAN)
        runout_covered[offset] = 1'b1;
      if (runout_trials == 1 || latency < runout_min)
        runout_min = latency;
      if (latency > runout_max) begin
        runout_max = latency;
        runout_max_offset = offset;
      end
    end else begin
      fail("more than two pairs between resets in a run-out case");
    end
  endtask

  // The k-th reset item matches the k-th marker of each expected file.
  task automatic apply_reset();
    logic [275:0] line;
    if (resets_applied < resets_requested) begin
      resets_applied++;
      for (int response_class = 0; response_class < 2; response_class++) begin
        for (int i = pointer[response_class]; i <= expected_end[response_class]; i++) begin
          line = expected_line(response_class, i);
          if (line[259:256] == 4'h9) begin
            pointer[response_class] = i + 1;
            break;
          end
          if (line[259:256] == 4'hf) begin
            fail($sformatf("%s.%s.hex has no marker for reset %0d", test_name, class_name(response_class), resets_applied));
            break;
          end
        end
      end
    end
    egress_in_packet = 1'b0;
    packet_beat = 0;
    ingress_beat = 0;
    header_offered = 1'b0;
    load_hold = 0;
    packets_since_reset = 0;
    pairs_since_reset = 0;
    responses_since_reset = 0;
    pair_responses_since_reset = 0;
  endtask

  // Stimulus
  task automatic present_items();
    logic [131:0] item;
    logic [3:0]   control;
    bit           settled;
    settled = 1'b0;
    for (int step = 0; step < 64 && !settled; step++) begin
      item = stimulus[item_index];
      control = item[131:128];
      case (state)
        ITEMS: begin
          if (beat_pending) begin
            settled = 1'b1;
          end else if (control == 4'h0 || control == 4'h1) begin
            if (gap_left > 0) begin
              gap_left--;
              next_tvalid = 1'b0;
            end else if (random_valid > 0 && chance(random_valid)) begin
              next_tvalid = 1'b0;
            end else begin
              next_tvalid = 1'b1;
              next_tdata = item[127:0];
              next_tlast = control[0];
              beat_pending = 1'b1;
            end
            settled = 1'b1;
          end else if (control == 4'h8) begin
            next_tvalid = 1'b0;
            state = BARRIER;
          end else if (control == 4'h9) begin
            next_tvalid = 1'b0;
            state = RESET_WAIT;
          end else begin
            next_tvalid = 1'b0;
            state = DRAIN;
          end
        end

        BARRIER: begin
          if (responses_since_reset == packets_since_reset && !egress_in_packet) begin
            count_left = longint'(item[31:0]);
            item_index++;
            state = (count_left > 0) ? IDLE : ITEMS;
          end
          settled = (state != ITEMS);
        end

        RESET_WAIT: begin
          if (item[19:16] == 4'd0 || egress_in_packet) begin
            next_rst_n = 1'b0;
            count_left = (item[15:0] == 16'd0) ? 1 : longint'(item[15:0]);
            resets_requested++;
            item_index++;
            beat_pending = 1'b0;
            gap_left = 0;
            state = RESET_HOLD;
          end
          settled = 1'b1;
        end

        default: begin
          settled = 1'b1;
        end
      endcase
    end
  endtask

  task automatic drive_ingress();
    if (beat_pending && s_axis_tvalid && s_axis_tready) begin
      beat_pending = 1'b0;
      item_index++;
      gap_left = gap;
      next_tvalid = 1'b0;
    end

    case (state)
      STARTUP_RESET, RESET_HOLD: begin
        next_tvalid = 1'b0;
        count_left--;
        if (count_left <= 0) begin
          next_rst_n = 1'b1;
          count_left = 3;
          state = LEAVE_RESET;
        end
      end

      // The next item goes out in the first cycle after the block leaves reset.
      LEAVE_RESET: begin
        count_left--;
        if (count_left <= 0) begin
          state = ITEMS;
          present_items();
        end
      end

      IDLE: begin
        count_left--;
        if (count_left <= 0) begin
          state = ITEMS;
          present_items();
        end
      end

      DRAIN: begin
        next_tvalid = 1'b0;
        if (pointer[PAIR_CLASS] == expected_end[PAIR_CLASS] && pointer[OTHER_CLASS] == expected_end[OTHER_CLASS]
            && !egress_in_packet) begin
          count_left = DRAIN_CYCLES;
          state = FINAL;
        end
      end

      FINAL: begin
        count_left--;
        if (count_left <= 0)
          finish_now = 1'b1;
      end

      default: begin
        present_items();
      end
    endcase
  endtask

  task automatic drive_egress();
    if (stall_kind == 1)
      next_tready = !chance(stall_percent);
    else if (stall_kind == 2)
      next_tready = !(cycle >= stall_from && cycle < longint'(stall_from) + stall_cycles);
    else
      next_tready = 1'b1;
  endtask

  // Watchdog
  task automatic watch(bit ingress_taken, bit egress_taken);
    if (ingress_taken || egress_taken || (m_axis_tvalid && !m_axis_tready) || state == IDLE || state == RESET_HOLD || state == FINAL
        || state == STARTUP_RESET || state == LEAVE_RESET)
      progress_idle = 0;
    else
      progress_idle++;
    if (progress_idle > PROGRESS_LIMIT || cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0s after %0d cycles, state %s, item %0d of %0d, pair line %0d of %0d, other line %0d of %0d, %0d packets and %0d responses since reset",
                     (progress_idle > PROGRESS_LIMIT) ? "no progress" : "cycle limit", cycle, state.name(), item_index + 1,
                     stimulus_end + 1, pointer[PAIR_CLASS] + 1, expected_end[PAIR_CLASS] + 1, pointer[OTHER_CLASS] + 1,
                     expected_end[OTHER_CLASS] + 1, packets_since_reset, responses_since_reset));
      finish_now = 1'b1;
    end
  endtask

  // Figures and verdict
  task automatic report_figures();
    longint between;
    longint tenths;
    longint denominator;
    if (test_name == "workload") begin
      if (factor_count <= WARMUP_FACTORS) begin
        fail($sformatf("only %0d FACTOR responses, the figure needs more than %0d", factor_count, WARMUP_FACTORS));
      end else begin
        between = factor_last_cycle - factor_warm_cycle;
        denominator = 2 * longint'(factor_count - WARMUP_FACTORS);
        tenths = (between * 10 + denominator - 1) / denominator;
        $display("FIGURE modification_cycles %0d.%0d", tenths / 10, tenths % 10);
        if (tenths > MODIFICATION_BOUND * 10)
          fail($sformatf("%0d cycles for %0d pairs, %0d.%0d cycles a modification, the bound is %0d", between,
                         factor_count - WARMUP_FACTORS, tenths / 10, tenths % 10, MODIFICATION_BOUND));
      end
    end
    if (latency_mode != 0) begin
      if (latency_count == 0) begin
        fail("no FACTOR response to measure the latency on");
      end else begin
        $display("FIGURE latency_cycles %0d", latency_max);
        if (latency_max > LATENCY_BOUND)
          fail($sformatf("pair latency %0d cycles, the bound is %0d", latency_max, LATENCY_BOUND));
      end
    end
    if (runout_mode != 0) begin
      if (runout_trials == 0) begin
        fail("no run-out trial to measure the latency on");
      end else begin
        $display("FIGURE latency_runout_cycles %0d", runout_max);
        $display("run-out latency %0d to %0d cycles over %0d trials, largest at offset %0d", runout_min, runout_max,
                 runout_trials, runout_max_offset);
        if (runout_max > LATENCY_BOUND)
          fail($sformatf("run-out pair latency %0d cycles at offset %0d, the bound is %0d", runout_max, runout_max_offset,
                         LATENCY_BOUND));
      end
      for (int offset = 0; offset < RUNOUT_SPAN; offset++) begin
        if (!runout_covered[offset]) begin
          fail($sformatf("no run-out trial at offset %0d, the sweep must cover 0 to %0d", offset, RUNOUT_SPAN - 1));
          break;
        end
      end
    end
  endtask

  task automatic finish_run();
    if (state == FINAL) begin
      if (egress_in_packet)
        fail("the run ended inside an egress packet");
      if (responses_since_reset != packets_since_reset)
        fail($sformatf("%0d packets sent since the last reset but %0d responses", packets_since_reset, responses_since_reset));
      report_figures();
    end
    $display("SUMMARY test=%s packets_sent=%0d responses_checked=%0d errors=%0d cycles=%0d load_hold_max=%0d", test_name,
             packets_sent, responses_checked, errors, cycle, load_hold_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  // Setup and clock
  initial begin
    errors = 0;
    cycle = 0;
    case_beats = 0;
    case_packets = 0;
    case_pairs = 0;
    case_resets = 0;
    case_idle_cycles = 0;
    expected_end[PAIR_CLASS] = -1;
    expected_end[OTHER_CLASS] = -1;
    stimulus_end = -1;
    clear_run_state();
    read_options();
    if (errors == 0)
      load_case();
    if (errors == 0)
      scan_stimulus();
    if (errors == 0)
      scan_expected(PAIR_CLASS);
    if (errors == 0)
      scan_expected(OTHER_CLASS);
    set_cycle_limit();
    if (errors != 0) begin
      finish_run();
    end else begin
      $display("case %s: %0d items, %0d packets, %0d pairs, %0d resets, %0d pair lines, %0d other lines, limit %0d cycles",
               test_name, stimulus_end, case_packets, case_pairs, case_resets, expected_end[PAIR_CLASS],
               expected_end[OTHER_CLASS], cycle_limit);
      start_clock();
    end
  end

  task automatic start_clock();
    int period_ps;
    int high_ps;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clk = 1'b0;
    running = 1'b1;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  endtask

  // Cycle
  always @(posedge clk) begin
    bit ingress_taken;
    bit egress_taken;
    if (running) begin
      cycle++;

      // Outputs are judged from the first cycle that must be quiet, since the block starts in any state.
      if (quiet_prev)
        judging = 1'b1;
      ingress_taken = judging && s_axis_tvalid && s_axis_tready;
      egress_taken = judging && m_axis_tvalid && m_axis_tready;

      // The synchronized reset asserts at the third edge that sees rst_n low, and registers clear at the edge after that.
      clearing = sync_stage3;
      sync_stage3 = sync_stage2;
      sync_stage2 = sync_stage1;
      sync_stage1 = !rst_n;

      check_ports();
      if (judging && ingress_beat >= LOAD_HOLD_FROM_BEAT && ingress_type == 4'd2 && s_axis_tvalid && !s_axis_tready)
        load_hold++;
      if (judging && s_axis_tvalid && ingress_beat == 0 && !header_offered) begin
        header_offered = 1'b1;
        header_offer_cycle = cycle;
      end
      if (ingress_taken)
        note_ingress_beat();
      if (egress_taken)
        check_egress_beat();
      if (sync_stage3 && !clearing)
        apply_reset();
      if (clearing)
        reset_acted = 1'b1;

      drive_ingress();
      drive_egress();
      watch(ingress_taken, egress_taken);

      // Both ports stay quiet from the edge the reset asserts until the cycle after it ends.
      quiet_prev = clearing || sync_stage3;
      held_prev = judging && m_axis_tvalid && !m_axis_tready;
      tdata_prev = m_axis_tdata;
      tuser_prev = m_axis_tuser;
      tlast_prev = m_axis_tlast;

      rst_n <= next_rst_n;
      s_axis_tvalid <= next_tvalid;
      s_axis_tdata <= next_tdata;
      s_axis_tlast <= next_tlast;
      m_axis_tready <= next_tready;

      if (finish_now)
        finish_run();
    end
  end

endmodule
