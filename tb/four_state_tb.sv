`timescale 1ns/1ps

// Four-state check of brehat_cfu: no X or Z on a control output once reset has acted
module four_state_tb;

  localparam int RESET_CYCLES = 6;
  localparam logic [31:0] ID_VALUE = 32'h4346_5501;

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

  int     cycles;
  int     cycle;
  int     edges_in_reset;
  bit     reset_acted;
  int     unknown_cycles;
  int     responses;
  int     beats;
  bit     id_seen;
  integer failures;

  always #0.5 clk = ~clk;

  // Monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_acted && ((^{s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser}) === 1'bx)) begin
      unknown_cycles = unknown_cycles + 1;
      if (unknown_cycles <= 10)
        $display("ERROR cycle %0d: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b", cycle,
                 s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
    end

    // The block clears its registers at the fourth edge that sees rst_n low.
    if (!rst_n)
      edges_in_reset = edges_in_reset + 1;
    if (edges_in_reset >= 4)
      reset_acted = 1'b1;

    if (reset_acted && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats = beats + 1;
      if (m_axis_tlast === 1'b1)
        responses = responses + 1;
      if (m_axis_tuser[15:13] === 3'd2 && m_axis_tdata[31:0] === ID_VALUE)
        id_seen = 1'b1;
    end
  end

  // Egress takes three beats in four.
  always @(posedge clk)
    m_axis_tready <= (cycle % 4) != 3;

  // Stimulus
  function automatic logic [127:0] header(input logic [3:0] kind, input logic [4:0] subband, input logic [7:0] index,
                                          input logic [31:0] data);
    logic [127:0] beat;
    beat = '0;
    beat[3:0] = kind;
    beat[8:4] = subband;
    beat[12:9] = 4'd3;
    beat[16:13] = 4'd5;
    beat[31:24] = index;
    beat[63:32] = data;
    return beat;
  endfunction

  task automatic send(input logic [127:0] data, input logic last);
    s_axis_tdata <= data;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    @(posedge clk);
    while (s_axis_tready !== 1'b1)
      @(posedge clk);
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  // Identity factor, diagonal 1.0 in Q1.14
  task automatic send_factor_load(input logic [4:0] subband);
    logic [127:0] beat;
    int entry;
    send(header(4'd2, subband, 8'd0, 32'd0), 1'b0);
    entry = 0;
    for (int column = 0; column < 16; column++) begin
      for (int row = column; row < 16; row++) begin
        beat[32 * (entry % 4) +: 32] = (row == column) ? 32'h0000_4000 : 32'h0000_0000;
        entry++;
        if (entry % 4 == 0)
          send(beat, entry == 136);
      end
    end
  endtask

  task automatic send_pair(input logic [4:0] subband);
    send(header(4'd1, subband, 8'd0, 32'd0), 1'b0);
    for (int beat = 1; beat <= 8; beat++)
      send({4{(beat <= 4) ? 32'h0100_0800 : 32'h0080_0400}}, beat == 8);
  endtask

  initial begin
    cycles = 1300;
    void'($value$plusargs("cycles=%d", cycles));
    cycle = 0;
    edges_in_reset = 0;
    reset_acted = 1'b0;
    unknown_cycles = 0;
    responses = 0;
    beats = 0;
    id_seen = 1'b0;

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // An ingress that never takes a beat must not hang the run, so the stimulus runs
    // beside the cycle count and the checks below come at the last cycle regardless.
    fork
      begin
        send(header(4'd4, 5'd0, 8'd5, 32'h1234_abcd), 1'b1);
        send(header(4'd5, 5'd0, 8'd0, 32'd0), 1'b1);
        send_factor_load(5'd2);
        send(header(4'd3, 5'd2, 8'd0, 32'd0), 1'b1);
        send_pair(5'd2);
        send_pair(5'd9);
        send(header(4'd7, 5'd1, 8'd0, 32'd0), 1'b1);
      end
    join_none

    while (cycle < cycles)
      @(posedge clk);

    failures = 0;
    if (unknown_cycles != 0) begin
      $display("ERROR %0d cycles with X or Z on a control output", unknown_cycles);
      failures = failures + 1;
    end
    if (!id_seen || responses < 7) begin
      $display("ERROR %0d responses, ID read seen %0d: too little traffic for the check", responses, id_seen);
      failures = failures + 1;
    end
    $display("SUMMARY cycles=%0d responses=%0d beats=%0d unknown_cycles=%0d", cycle, responses, beats, unknown_cycles);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL");
    $fatal(1, "four-state check failed");
  end

endmodule
