// Shell testbench: brehat_cfu around the stand-in core, with a reference model of
// the shell's behaviour as seen at the ports.
`timescale 1ns / 1ps

module shell_tb;
  import cfu_pkg::*;
  import cfu_io_pkg::*;

  // DUT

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
  logic [15:0]  scan_out;

  always #0.5 clk = ~clk;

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
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // results

  int    passed = 0;
  int    failed = 0;
  int    test_errors = 0;
  int    messages = 0;
  string test_name = "power-up";
  int    protocol_errors_start = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    test_errors++;
    if (messages < 40) begin
      $display("[%0d] %s: %s", cycle, test_name, message);
    end
    messages++;
  endfunction

  // reset history: rst_n as sampled at the last edges, bit 0 the latest

  logic [3:0] reset_history = 4'b0000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_history <= {reset_history[2:0], rst_n};
  end

  // ingress driver

  logic [128:0] transmit_queue [$];
  int           valid_percent = 100;
  bit           presenting = 0;
  longint       ingress_stall_cycles = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      void'(transmit_queue.pop_front());
      presenting = 0;
    end
    if (s_axis_tvalid && !s_axis_tready && reset_history[2] && reset_history[3]) begin
      ingress_stall_cycles <= ingress_stall_cycles + 1;
    end
    if (!rst_n) begin
      transmit_queue.delete();
      presenting = 0;
    end else if (!presenting && reset_history[0] && reset_history[1] && transmit_queue.size() != 0
                 && $urandom_range(99) < valid_percent) begin
      presenting = 1;
    end
    s_axis_tvalid <= presenting;
    if (presenting) begin
      {s_axis_tlast, s_axis_tdata} <= transmit_queue[0];
    end else begin
      s_axis_tlast <= 1'($urandom);
      s_axis_tdata <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // expected responses, class 0 for pair codes (0, 3, 4, 5), class 1 for the others

  typedef logic [15:0]  user_queue_t [$];
  typedef int           length_queue_t [$];
  typedef logic [255:0] data_queue_t [$];

  user_queue_t   expect_user [2];
  length_queue_t expect_length [2];
  data_queue_t   expect_data [2];
  int            ready_percent = 100;
  longint        responses = 0;

  function automatic int code_class(logic [2:0] code);
    return (code == CODE_FACTOR || code == CODE_INDEFINITE || code == CODE_OVERFLOW || code == CODE_INVALID_SUBBAND) ? 0 : 1;
  endfunction

  function automatic bit expectations_empty();
    return expect_user[0].size() == 0 && expect_user[1].size() == 0;
  endfunction

  // egress monitor and AXI4-Stream checks

  bit           in_packet = 0;
  bit           ignoring = 0;
  int           packet_class;
  int           packet_beat;
  int           packet_length;
  logic [15:0]  packet_user;
  bit           stalled = 0;
  logic [272:0] stalled_beat;

  always @(posedge clk) begin
    bit blocked;
    // from the edge the reset takes effect to the end of the first cycle after it
    blocked = !reset_history[2] || !reset_history[3];
    if (cycle < 3) begin
      // power-up, the synchronizer is not yet filled
    end else if (blocked && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      fail($sformatf("tready %b, tvalid %b during reset", s_axis_tready, m_axis_tvalid));
    end
    if (!blocked && (s_axis_tready === 1'bx || m_axis_tvalid === 1'bx)) begin
      fail("unknown handshake signal");
    end

    // a stalled beat stays until it is taken
    if (stalled && !blocked) begin
      if (!m_axis_tvalid) begin
        fail("tvalid dropped before the beat was taken");
      end else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== stalled_beat) begin
        fail("beat changed while stalled");
      end
    end
    stalled = m_axis_tvalid && !m_axis_tready;
    stalled_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    if (m_axis_tvalid && m_axis_tready) begin
      int c;
      c = code_class(m_axis_tuser[15:13]);
      if (!in_packet && !ignoring) begin
        if (expect_user[c].size() == 0) begin
          fail($sformatf("unexpected response, tuser %h", m_axis_tuser));
          ignoring = !m_axis_tlast;
        end else begin
          in_packet = 1;
          packet_class = c;
          packet_beat = 0;
          packet_length = expect_length[c][0];
          packet_user = expect_user[c][0];
        end
      end else if (ignoring) begin
        ignoring = !m_axis_tlast;
      end
      if (in_packet) begin
        if (m_axis_tuser !== packet_user) begin
          fail($sformatf("tuser %h, expected %h (beat %0d)", m_axis_tuser, packet_user, packet_beat));
        end
        if (m_axis_tdata !== expect_data[packet_class][0]) begin
          fail($sformatf("tuser %h beat %0d: tdata %h, expected %h", m_axis_tuser, packet_beat, m_axis_tdata, expect_data[packet_class][0]));
        end
        if (m_axis_tlast !== (packet_beat == packet_length - 1)) begin
          fail($sformatf("tuser %h beat %0d: tlast %b, packet of %0d beats", m_axis_tuser, packet_beat, m_axis_tlast, packet_length));
        end
        void'(expect_data[packet_class].pop_front());
        packet_beat++;
        if (m_axis_tlast || packet_beat == packet_length) begin
          while (packet_beat < packet_length) begin
            void'(expect_data[packet_class].pop_front());
            packet_beat++;
          end
          void'(expect_user[packet_class].pop_front());
          void'(expect_length[packet_class].pop_front());
          ignoring = !m_axis_tlast;
          in_packet = 0;
          responses++;
        end
      end
    end

    // Responses queued before a reset may be cut or lost.
    if (!reset_history[1]) begin
      for (int k = 0; k < 2; k++) begin
        expect_user[k].delete();
        expect_length[k].delete();
        expect_data[k].delete();
      end
      in_packet = 0;
      ignoring = 0;
      stalled = 0;
    end

    m_axis_tready <= $urandom_range(99) < ready_percent;
  end

  // coverage of the shell's corner cases, counted outside reset

  longint cover_side_conflict = 0;
  longint cover_response_full = 0;
  longint cover_queue_full = 0;
  longint cover_slots_out = 0;
  longint cover_completion_full = 0;
  longint cover_skid = 0;
  longint cover_interlock = 0;

  always @(posedge clk) begin
    if (reset_history[2] && reset_history[3]) begin
      cover_side_conflict += dut.u_egress.read_request && dut.u_egress.load_write_request;
      cover_response_full += !dut.u_egress.response_ready;
      cover_queue_full += dut.u_ingress.queue_valid[15];
      cover_slots_out += !dut.u_ingress.slot_available;
      cover_completion_full += dut.u_egress.completion_space == 6'd0;
      cover_skid += dut.u_egress.skid_valid;
      cover_interlock += dut.u_ingress.state == 0 && dut.u_ingress.beat_valid && !dut.u_ingress.configuration_clear
                         && (dut.u_ingress.beat_type == TYPE_FACTOR_LOAD || dut.u_ingress.beat_type == TYPE_FACTOR_READ);
    end
  end

  function automatic void require(string what, longint count);
    if (count == 0) begin
      fail($sformatf("never seen: %s", what));
    end
  endfunction

  // reference model

  logic [31:0] model_factor [32][136];
  bit          model_known [32];
  bit          model_valid [32];
  logic [31:0] model_pairs;
  logic [31:0] model_errors;
  logic [2:0]  model_sticky;
  logic [31:0] model_scratch;

  function automatic void model_reset();
    for (int s = 0; s < 32; s++) begin
      model_known[s] = 0;
      model_valid[s] = 0;
    end
    model_pairs = 0;
    model_errors = 0;
    model_sticky = 0;
    model_scratch = 0;
  endfunction

  function automatic logic [31:0] model_valid_mask();
    logic [31:0] mask;
    for (int s = 0; s < 32; s++) begin
      mask[s] = model_valid[s];
    end
    return mask;
  endfunction

  function automatic int entry_index(int row, int column);
    return 16 * column - column * (column - 1) / 2 + row - column;
  endfunction

  function automatic logic [15:0] response_user(logic [2:0] code, int subband, int user, int tag);
    return {code, 4'(tag), 4'(user), 5'(subband)};
  endfunction

  function automatic void expect_single(logic [2:0] code, int subband, int user, int tag, logic [31:0] data);
    int c;
    c = code_class(code);
    expect_user[c].push_back(response_user(code, subband, user, tag));
    expect_length[c].push_back(1);
    expect_data[c].push_back({224'd0, data});
    if (code >= CODE_INDEFINITE) begin
      model_errors++;
    end
    if (code == CODE_OVERFLOW) begin
      model_sticky[0] = 1'b1;
    end
    if (code == CODE_INDEFINITE) begin
      model_sticky[1] = 1'b1;
    end
    if (code == CODE_MALFORMED) begin
      model_sticky[2] = 1'b1;
    end
  endfunction

  function automatic void expect_factor(logic [2:0] code, int subband, int user, int tag);
    int c;
    c = code_class(code);
    expect_user[c].push_back(response_user(code, subband, user, tag));
    expect_length[c].push_back(17);
    for (int b = 0; b < 17; b++) begin
      logic [255:0] data;
      for (int e = 0; e < 8; e++) begin
        data[32 * e +: 32] = model_factor[subband][8 * b + e];
      end
      expect_data[c].push_back(data);
    end
    if (code == CODE_FACTOR) begin
      model_pairs++;
    end
  endfunction

  // packets

  function automatic void send_beat(logic [127:0] data, bit last);
    transmit_queue.push_back({last, data});
  endfunction

  // Ignored header bits carry noise.
  function automatic logic [127:0] header(int kind, int subband, int user, int tag, int index = 0, logic [31:0] data = 0);
    logic [127:0] beat;
    beat = {$urandom, $urandom, $urandom, $urandom};
    beat[3:0] = 4'(kind);
    beat[8:4] = 5'(subband);
    beat[12:9] = 4'(user);
    beat[16:13] = 4'(tag);
    if (kind == TYPE_REGISTER_WRITE || kind == TYPE_REGISTER_READ) begin
      beat[31:24] = 8'(index);
      beat[63:32] = data;
    end
    return beat;
  endfunction

  function automatic logic [31:0] swap_halves(logic [31:0] entry);
    return {entry[15:0], entry[31:16]};
  endfunction

  typedef logic [31:0] vector_t [16];
  typedef logic [31:0] factor_t [136];

  // outcome 0 FACTOR, 1 INDEFINITE, 2 OVERFLOW in the stand-in core
  function automatic vector_t random_vector(int outcome = 0);
    vector_t vector;
    for (int e = 0; e < 16; e++) begin
      vector[e] = $urandom;
    end
    vector[0][18:16] = 3'(outcome);
    return vector;
  endfunction

  function automatic void send_pair(int subband, int user, int tag, vector_t update_vector, vector_t downdate_vector);
    logic [127:0] beat;
    logic [2:0]   code;
    send_beat(header(TYPE_PAIR, subband, user, tag), 0);
    for (int b = 0; b < 8; b++) begin
      for (int e = 0; e < 4; e++) begin
        beat[32 * e +: 32] = b < 4 ? update_vector[4 * b + e] : downdate_vector[4 * (b - 4) + e];
      end
      send_beat(beat, b == 7);
    end
    if (!model_valid[subband]) begin
      expect_single(CODE_INVALID_SUBBAND, subband, user, tag, 0);
      return;
    end
    for (int k = 0; k < 16; k++) begin
      for (int i = k; i < 16; i++) begin
        int n;
        n = entry_index(i, k);
        model_factor[subband][n] = model_factor[subband][n] ^ update_vector[i] ^ swap_halves(downdate_vector[k]);
      end
    end
    case (update_vector[0][18:16])
      3'd1: code = CODE_INDEFINITE;
      3'd2: code = CODE_OVERFLOW;
      default: code = CODE_FACTOR;
    endcase
    if (code == CODE_FACTOR) begin
      expect_factor(CODE_FACTOR, subband, user, tag);
    end else begin
      model_valid[subband] = 0;
      expect_single(code, subband, user, tag, 0);
    end
  endfunction

  function automatic factor_t random_factor();
    factor_t factor;
    for (int n = 0; n < 136; n++) begin
      factor[n] = $urandom;
    end
    for (int k = 0; k < 16; k++) begin
      factor[entry_index(k, k)] = {16'd0, 1'b0, 15'($urandom_range(32767, 1))};
    end
    return factor;
  endfunction

  function automatic void send_load(int subband, int user, int tag, factor_t factor);
    logic [127:0] beat;
    bit           accepted;
    send_beat(header(TYPE_FACTOR_LOAD, subband, user, tag), 0);
    for (int b = 0; b < 34; b++) begin
      for (int e = 0; e < 4; e++) begin
        beat[32 * e +: 32] = factor[4 * b + e];
      end
      send_beat(beat, b == 33);
    end
    accepted = 1;
    for (int k = 0; k < 16; k++) begin
      logic [31:0] diagonal;
      diagonal = factor[entry_index(k, k)];
      if (diagonal[15] || diagonal[15:0] == 0 || diagonal[31:16] != 0) begin
        accepted = 0;
      end
    end
    model_factor[subband] = factor;
    model_known[subband] = 1;
    model_valid[subband] = accepted;
    expect_single(accepted ? CODE_DONE : CODE_LOAD_REFUSED, subband, user, tag, 0);
  endfunction

  function automatic void send_read(int subband, int user, int tag);
    send_beat(header(TYPE_FACTOR_READ, subband, user, tag), 1);
    expect_factor(CODE_READBACK, subband, user, tag);
  endfunction

  function automatic void send_register_write(int index, logic [31:0] data, int user = 0, int tag = 0);
    int subband;
    subband = $urandom_range(31);
    send_beat(header(TYPE_REGISTER_WRITE, subband, user, tag, index, data), 1);
    if (index == 4) begin
      model_sticky &= ~data[2:0];
    end
    if (index == 5) begin
      model_scratch = data;
    end
    expect_single(CODE_DONE, subband, user, tag, 0);
  endfunction

  function automatic logic [31:0] model_register(int index);
    case (index)
      0: return 32'h4346_5501;
      1: return model_valid_mask();
      2: return model_pairs;
      3: return model_errors;
      4: return {29'd0, model_sticky};
      5: return model_scratch;
      default: return 0;
    endcase
  endfunction

  function automatic void send_register_read(int index, int user = 0, int tag = 0);
    int subband;
    subband = $urandom_range(31);
    send_beat(header(TYPE_REGISTER_READ, subband, user, tag, index), 1);
    expect_single(CODE_DONE, subband, user, tag, model_register(index));
  endfunction

  // A packet whose tlast comes on beat `beats` - 1, of any type.
  function automatic void send_malformed(int kind, int subband, int user, int tag, int beats);
    send_beat(header(kind, subband, user, tag), beats == 1);
    for (int b = 1; b < beats; b++) begin
      send_beat({$urandom, $urandom, $urandom, $urandom}, b == beats - 1);
    end
    if (kind == TYPE_FACTOR_LOAD) begin
      model_valid[subband] = 0;
      model_known[subband] = 0;
    end
    expect_single(CODE_MALFORMED, subband, user, tag, 0);
  endfunction

  // test control

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic barrier(int idle = 20, int limit = 40000);
    int waited;
    waited = 0;
    while ((transmit_queue.size() != 0 || !expectations_empty() || in_packet) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("time-out, %0d beats unsent, %0d pair and %0d other responses missing",
                     transmit_queue.size(), expect_user[0].size(), expect_user[1].size()));
      for (int k = 0; k < 2; k++) begin
        expect_user[k].delete();
        expect_length[k].delete();
        expect_data[k].delete();
      end
    end
    wait_cycles(idle);
  endtask

  task automatic begin_test(string name);
    if (test_errors != 0) begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, test_errors);
    end
    test_name = name;
    test_errors = 0;
    protocol_errors_start = dut.u_core.protocol_errors;
  endtask

  task automatic end_test();
    if (dut.u_core.protocol_errors != protocol_errors_start) begin
      fail($sformatf("%0d interface violations seen by the core", dut.u_core.protocol_errors - protocol_errors_start));
    end
    if (test_errors == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, test_errors);
    end
    test_errors = 0;
    test_name = $sformatf("after %s", test_name);
  endtask

  // Drive rst_n low for `cycles` edges. Returns between the second and third
  // edge with rst_n high, so the next packet is presented in the first cycle
  // after the block leaves reset.
  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    model_reset();
    repeat (2) @(posedge clk);
    @(negedge clk);
  endtask

  // check the bank words of a subband against the factor store map
  task automatic check_banks(int subband);
    int bank_of [16] = '{0, 0, 1, 1, 2, 2, 3, 3, 2, 3, 4, 4, 4, 4, 4, 4};
    int base_of [16] = '{0, 4, 0, 4, 0, 3, 0, 3, 6, 6, 0, 2, 4, 5, 6, 7};
    for (int k = 0; k < 16; k++) begin
      for (int w = 0; w < (19 - k) / 4; w++) begin
        logic [127:0] expected;
        logic [127:0] stored;
        for (int e = 0; e < 4; e++) begin
          int row;
          row = k + 4 * w + e;
          expected[32 * e +: 32] = row < 16 ? model_factor[subband][entry_index(row, k)] : 32'd0;
        end
        stored = dut.u_core.bank_memory[bank_of[k]][subband * 8 + base_of[k] + w];
        if (stored !== expected) begin
          fail($sformatf("subband %0d column %0d word %0d: bank holds %h, expected %h", subband, k, w, stored, expected));
        end
      end
    end
  endtask

  // tests

  task automatic test_registers();
    begin_test("registers after reset");
    send_register_read(0, 1, 2);
    send_register_read(5, 3, 4);
    send_register_read(1);
    send_register_read(2);
    send_register_read(3);
    send_register_read(4);
    send_register_read(6);
    send_register_read(255);
    send_register_write(5, 32'hdead_beef, 5, 6);
    send_register_read(5);
    send_register_write(0, 32'h1234_5678);
    send_register_write(2, 32'h1234_5678);
    send_register_write(77, 32'h1234_5678);
    send_register_read(0);
    send_register_read(2);
    send_register_read(77);
    send_register_write(5, 32'h0bad_cafe);
    send_register_read(5, 15, 15);
    barrier();
    end_test();
  endtask

  task automatic test_load_and_readback();
    begin_test("factor load, bank map and readback");
    for (int s = 0; s < 32; s++) begin
      send_load(s, s % 16, 15 - s % 16, random_factor());
    end
    barrier();
    for (int s = 0; s < 32; s++) begin
      check_banks(s);
    end
    send_register_read(1);
    for (int s = 31; s >= 0; s--) begin
      send_read(s, s % 7, s % 5);
    end
    barrier();
    end_test();
  endtask

  task automatic test_load_refused();
    factor_t factor;
    begin_test("refused factor loads");
    factor = random_factor();
    factor[entry_index(5, 5)][15:0] = 16'h8001;
    send_load(3, 1, 1, factor);
    factor = random_factor();
    factor[entry_index(15, 15)][15:0] = 16'h0000;
    send_load(4, 1, 2, factor);
    factor = random_factor();
    factor[entry_index(0, 0)][31:16] = 16'h0001;
    send_load(5, 1, 3, factor);
    factor = random_factor();
    factor[entry_index(9, 9)][31:16] = 16'h8000;
    send_load(6, 1, 4, factor);
    factor = random_factor();
    send_load(7, 1, 5, factor);
    send_pair(3, 2, 1, random_vector(), random_vector());
    send_pair(7, 2, 2, random_vector(), random_vector());
    send_pair(6, 2, 3, random_vector(), random_vector());
    barrier();
    send_register_read(1);
    send_register_read(3);
    send_register_read(4);
    send_read(3, 0, 0);
    barrier();
    end_test();
  endtask

  task automatic test_pairs();
    begin_test("pairs, ordering and errors");
    for (int s = 8; s < 12; s++) begin
      send_load(s, 0, 0, random_factor());
    end
    for (int n = 0; n < 6; n++) begin
      send_pair(8, n, n, random_vector(), random_vector());
    end
    for (int n = 0; n < 8; n++) begin
      send_pair(9 + n % 3, n, 15 - n, random_vector(), random_vector());
    end
    send_pair(9, 1, 1, random_vector(1), random_vector());
    send_pair(9, 1, 2, random_vector(), random_vector());
    send_pair(10, 1, 3, random_vector(2), random_vector());
    send_pair(10, 1, 4, random_vector(), random_vector());
    send_pair(11, 1, 5, random_vector(), random_vector());
    barrier();
    send_register_read(1);
    send_register_read(2);
    send_register_read(3);
    send_register_read(4);
    send_register_write(4, 32'h0000_0001);
    send_register_read(4);
    send_register_write(4, 32'hffff_fffe);
    send_register_read(4);
    send_load(9, 0, 0, random_factor());
    send_pair(9, 7, 7, random_vector(), random_vector());
    send_read(8, 0, 0);
    barrier();
    end_test();
  endtask

  task automatic test_malformed();
    factor_t factor;
    begin_test("malformed packets");
    factor = random_factor();
    send_load(12, 0, 0, factor);
    send_load(13, 0, 0, random_factor());
    send_load(14, 0, 0, random_factor());
    // More malformed pairs than the vector store has slots.
    for (int n = 0; n < 40; n++) begin
      send_malformed(TYPE_PAIR, 12, n % 16, n % 13, 1 + n % 8);
    end
    send_malformed(TYPE_PAIR, 12, 1, 1, 10);
    send_malformed(TYPE_PAIR, 12, 1, 2, 12);
    send_pair(12, 3, 3, random_vector(), random_vector());
    send_malformed(TYPE_FACTOR_LOAD, 13, 2, 1, 1);
    send_malformed(TYPE_FACTOR_LOAD, 14, 2, 2, 20);
    send_malformed(TYPE_FACTOR_LOAD, 15, 2, 3, 36);
    send_malformed(TYPE_FACTOR_LOAD, 16, 2, 4, 34);
    send_pair(13, 4, 4, random_vector(), random_vector());
    send_pair(14, 4, 5, random_vector(), random_vector());
    send_malformed(TYPE_FACTOR_READ, 12, 5, 5, 2);
    send_malformed(TYPE_REGISTER_WRITE, 12, 5, 6, 2);
    send_malformed(TYPE_REGISTER_READ, 12, 5, 7, 3);
    send_malformed(0, 12, 6, 1, 1);
    send_malformed(6, 12, 6, 2, 4);
    send_malformed(15, 12, 6, 3, 40);
    send_pair(12, 3, 4, random_vector(), random_vector());
    send_read(12, 0, 0);
    barrier();
    send_register_read(1);
    send_register_read(3);
    send_register_read(4);
    send_register_read(5);
    barrier();
    // counters change as a response is queued, so the next packet sees them
    send_register_write(4, 32'h0000_0007);
    send_malformed(9, 1, 1, 1, 1);
    send_register_read(3);
    send_register_read(4);
    send_load(16, 1, 2, random_factor());
    send_register_read(1);
    send_malformed(TYPE_PAIR, 1, 1, 3, 3);
    send_register_read(3);
    barrier();
    end_test();
  endtask

  task automatic test_configuration_order();
    begin_test("configuration packets behind pairs");
    ready_percent = 20;
    send_load(20, 0, 0, random_factor());
    send_load(21, 0, 0, random_factor());
    for (int n = 0; n < 4; n++) begin
      send_pair(20, n, 0, random_vector(), random_vector());
      send_read(20, n, 1);
      send_pair(21, n, 2, random_vector(), random_vector());
      send_load(21, n, 3, random_factor());
      send_pair(21, n, 4, random_vector(), random_vector());
    end
    send_pair(20, 9, 9, random_vector(1), random_vector());
    send_load(20, 9, 10, random_factor());
    send_pair(20, 9, 11, random_vector(), random_vector());
    send_register_write(5, 32'h5555_aaaa);
    send_register_read(5);
    barrier();
    ready_percent = 100;
    end_test();
  endtask

  task automatic test_back_pressure();
    begin_test("back-pressure on both ports");
    ingress_stall_cycles = 0;
    cover_queue_full = 0;
    cover_completion_full = 0;
    cover_slots_out = 0;
    apply_reset(2);
    for (int s = 0; s < 16; s++) begin
      send_load(s, 0, 0, random_factor());
    end
    barrier();
    // Pairs on the invalid subbands are dropped without a lock, so they fill
    // the completion FIFO while the egress is stalled.
    ready_percent = 0;
    for (int n = 0; n < 40; n++) begin
      send_pair(16 + n % 16, n % 16, n % 11, random_vector(), random_vector());
    end
    for (int n = 0; n < 40; n++) begin
      send_pair(n % 16, n % 16, n % 11, random_vector(), random_vector());
    end
    wait_cycles(3000);
    ready_percent = 100;
    barrier();
    require("ingress stall", ingress_stall_cycles);
    require("full pair queue", cover_queue_full);
    require("full completion FIFO", cover_completion_full);
    require("all vector slots taken", cover_slots_out);
    end_test();
  endtask

  task automatic test_random(int packets);
    cover_side_conflict = 0;
    cover_response_full = 0;
    cover_skid = 0;
    cover_interlock = 0;
    begin_test($sformatf("random traffic, %0d packets", packets));
    for (int s = 0; s < 8; s++) begin
      send_load(s, 0, 0, random_factor());
    end
    for (int n = 0; n < packets; n++) begin
      int choice;
      int subband;
      choice = $urandom_range(99);
      subband = $urandom_range(7);
      if (n % 50 == 0) begin
        valid_percent = $urandom_range(100, 20);
        ready_percent = $urandom_range(100, 5);
      end
      while (transmit_queue.size() > 200) begin
        @(posedge clk);
      end
      if (choice < 55) begin
        int outcome;
        outcome = $urandom_range(19) == 0 ? $urandom_range(2, 1) : 0;
        send_pair(subband, $urandom_range(15), $urandom_range(15), random_vector(outcome), random_vector());
      end else if (choice < 65) begin
        if (model_known[subband]) begin
          send_read(subband, $urandom_range(15), $urandom_range(15));
        end
      end else if (choice < 77) begin
        factor_t factor;
        factor = random_factor();
        if ($urandom_range(9) == 0) begin
          factor[entry_index(3, 3)] = 32'h0001_0001;
        end
        send_load(subband, $urandom_range(15), $urandom_range(15), factor);
      end else if (choice < 85) begin
        send_register_write(5, $urandom, $urandom_range(15), $urandom_range(15));
      end else if (choice < 92) begin
        send_register_read($urandom_range(1) == 0 ? 0 : 5, $urandom_range(15), $urandom_range(15));
      end else begin
        int kind;
        int beats;
        kind = $urandom_range(15);
        beats = $urandom_range(40, 1);
        if ((kind == TYPE_PAIR && beats == 9) || (kind == TYPE_FACTOR_LOAD && beats == 35)
            || (kind >= TYPE_FACTOR_READ && kind <= TYPE_REGISTER_READ && beats == 1)) begin
          beats++;
        end
        send_malformed(kind, subband, $urandom_range(15), $urandom_range(15), beats);
      end
    end
    barrier(20, 400000);
    valid_percent = 100;
    ready_percent = 100;
    send_register_read(1);
    send_register_read(2);
    send_register_read(3);
    send_register_read(4);
    barrier();
    require("side port requested by both", cover_side_conflict);
    require("full configuration queue", cover_response_full);
    require("skid buffer in use", cover_skid);
    require("configuration packet held by the interlock", cover_interlock);
    end_test();
  endtask

  task automatic test_reset_rules();
    begin_test("reset with a stalled egress beat");
    send_load(1, 0, 0, random_factor());
    barrier();
    ready_percent = 0;
    send_pair(1, 1, 1, random_vector(), random_vector());
    send_register_write(5, 32'h7777_7777);
    for (int n = 0; n < 4; n++) begin
      send_pair(1, 2, n, random_vector(), random_vector());
    end
    wait_cycles(200);
    if (!m_axis_tvalid || !s_axis_tready) begin
      fail("no stalled egress beat and idle ingress before the reset");
    end
    apply_reset(4);
    ready_percent = 100;
    send_register_read(5, 1, 1);
    @(negedge clk);
    if (!s_axis_tvalid || s_axis_tready) begin
      fail("no beat waiting in the first cycle after reset");
    end
    send_register_read(0, 1, 2);
    send_register_read(1, 1, 3);
    send_register_read(2, 1, 4);
    send_register_read(3, 1, 5);
    send_pair(1, 1, 6, random_vector(), random_vector());
    barrier();
    end_test();
  endtask

  task automatic test_reset_mid_packet();
    int waited;
    begin_test("reset in mid-packet and in a factor load");
    send_load(2, 0, 0, random_factor());
    barrier();
    ready_percent = 50;
    send_pair(2, 3, 3, random_vector(), random_vector());
    waited = 0;
    while (!(in_packet && packet_beat >= 3) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000) begin
      fail("the factor did not start");
    end
    apply_reset(1);
    ready_percent = 100;
    send_register_read(0, 2, 2);
    send_load(2, 0, 0, random_factor());
    send_pair(2, 3, 4, random_vector(), random_vector());
    barrier();
    send_load(3, 0, 0, random_factor());
    wait_cycles(20);
    apply_reset(3);
    send_register_read(1, 2, 3);
    send_load(3, 0, 1, random_factor());
    send_read(3, 0, 2);
    send_pair(3, 0, 3, random_vector(), random_vector());
    barrier();
    check_banks(3);
    end_test();
  endtask

  // sequence

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model_reset();
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk);

    test_registers();
    test_load_and_readback();
    test_load_refused();
    test_pairs();
    test_malformed();
    test_configuration_order();
    test_back_pressure();
    test_reset_rules();
    test_reset_mid_packet();
    test_random(1500);

    begin_test("end");
    $display("%0d responses checked", responses);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "shell testbench failed");
    end
    $finish;
  end

endmodule
