// Ring stop reset crossings on the routed netlist

`timescale 1ns/1ps

module tb_gate_reset;

  localparam logic [3:0]  STOP_ID = 4'd5;
  localparam logic [31:0] ID_VALUE = 32'hAC5E_0108;
  localparam int          PENDING = 8;
  localparam longint      RING_PS = 40000;
  localparam longint      START_PS = 100000;

  // Registers of the ring reset cases: SWEEP, MARGIN, SPAN[0] to SPAN[3], CH_RANGE[1] and SEG_RANGE[0]
  localparam int REGS = 8;
  localparam logic [9:0]  REG_ADDR [REGS] = '{10'h004, 10'h005, 10'h010, 10'h011, 10'h012, 10'h013, 10'h021, 10'h030};
  localparam logic [31:0] REG_VALUE [REGS] = '{32'h0002_52C9, 32'h0000_B6D1, 32'h0003_0123, 32'h0001_0456,
                                               32'h0006_0789, 32'h0002_02AA, 32'h0533_02CC, 32'h0000_0000};

  // The write of SPAN[3] lands in entry 0 of the request FIFO and the request under test in entry 3, so a
  // head entry mixed with entry 0 gives SPAN addresses and data that are neither the old nor the new value.
  localparam int          SETUP_WRITES = 7;
  localparam int          SETUP_ORDER [SETUP_WRITES] = '{0, 2, 1, 3, 5, 4, 6};
  localparam int          TARGET = 2;
  localparam logic [31:0] TARGET_NEW = 32'h0005_0555;
  localparam logic [31:0] READ_PAYLOAD = 32'h0004_0444;

  // Read under test in the rst_n cases, answered from entry 1 of the response FIFO behind the ID read
  localparam logic [9:0]  HELD_ADDR = 10'h021;
  localparam logic [31:0] HELD_VALUE = 32'h0533_02CC;

  // Settings
  longint clk_phase_ps = 6667;
  longint coarse_a_ps = 1000;
  longint coarse_b_ps = 500;
  longint fine_ps = 20;
  longint early_ps = 10000;
  longint late_ps = 2000;
  string  sweeps = "awr";

  // Pins
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [15:0] ring_in_data = 16'h0000;
  wire         ring_out_valid;
  wire         ring_out_first;
  wire  [15:0] ring_out_data;
  wire  [15:0] scan_out;
  wire  [31:0] rd_data;
  wire  [10:0] rd_index;
  wire  [3:0]  lo_span;
  wire         lo_req, rd_valid, flag_done, flag_limit_fail;

  aclr_sem dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .iq_valid        (1'b0),
    .iq_i            (16'h0000),
    .iq_q            (16'h0000),
    .iq_span_start   (1'b0),
    .lo_req          (lo_req),
    .lo_span         (lo_span),
    .lo_ack          (1'b0),
    .lo_ack_span     (4'h0),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_index        (rd_index),
    .rd_ready        (1'b1),
    .flag_done       (flag_done),
    .flag_limit_fail (flag_limit_fail),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_first   (ring_in_first),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_first  (ring_out_first),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // Synchronizer flops sample asynchronous edges by design, so their violations are reported but leave no
  // unknown value behind. The module is written per netlist from the list of synchronizer instances.
  tb_gate_reset_quiet u_quiet ();

  // Errors
  int    errors = 0;
  int    case_errors = 0;
  int    cases = 0;
  string first_error = "";

  // Print the first errors of every case
  function automatic void fail(string text);
    errors++;
    case_errors++;
    if (errors == 1) begin
      first_error = $sformatf("at %0.3f ns in case %0d: %s", $realtime, cases, text);
    end
    if (case_errors <= 3) begin
      $display("gate reset: ERROR at %0.3f ns in case %0d: %s", $realtime, cases, text);
    end
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_ps(longint delay);
    if (delay > 0) begin
      #(delay / 1000.0);
    end
  endtask

  task automatic wait_until_ps(longint at);
    wait_ps(at - now_ps());
  endtask

  function automatic string ns(longint value);
    return $sformatf("%0.3f", value / 1000.0);
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("clk_phase_ps=%d", clk_phase_ps));
    fork
      begin
        wait_ps(START_PS);
        forever begin
          ring_clk = 1'b1;
          #20;
          ring_clk = 1'b0;
          #20;
        end
      end
      begin
        // Three clk periods of 13.333 to 13.334 ns fill a ring_clk period exactly, so the phase never drifts
        wait_ps(START_PS + clk_phase_ps);
        forever begin
          clk = 1'b1;
          #6.667;
          clk = 1'b0;
          #6.666;
          clk = 1'b1;
          #6.667;
          clk = 1'b0;
          #6.667;
          clk = 1'b1;
          #6.666;
          clk = 1'b0;
          #6.667;
        end
      end
    join_none
  end

  // Ring master, driving beats at the falling edge
  typedef struct packed {
    logic        valid;
    logic        first;
    logic [15:0] data;
  } beat_t;

  beat_t tx [$];

  always @(negedge ring_clk) begin
    beat_t beat;
    beat = '0;
    if (tx.size() > 0) begin
      beat = tx.pop_front();
    end
    ring_in_valid = beat.valid;
    ring_in_first = beat.first;
    ring_in_data = beat.data;
  end

  // Reads waiting for their response
  typedef struct {
    int          tag;
    logic [9:0]  addr;
    logic [31:0] value;
    logic [31:0] other;
    bit          error_ok;
    bit          error_needed;
  } read_t;

  read_t       pending [$];
  string       outcome [int];
  int          outcome_edge [int];
  logic [31:0] outcome_data [int];
  int          responses = 0;

  // Edge bookkeeping
  int     edge_count = 0;
  int     case_edge = 0;
  longint case_ps = 0;
  longint ring_edge_ps = 0;
  longint clk_edge_ps = 0;
  event   ring_edge;

  longint clk_fall_ps = -1;
  int     edges_after_clk_fall = 1000;
  bit     ring_low_before = 1'b1;
  bit     watch_on = 0;

  task automatic wait_edge(int index);
    while (edge_count - case_edge < index) begin
      @(ring_edge);
    end
  endtask

  function automatic int case_edges();
    return edge_count - case_edge;
  endfunction

  // Response checks
  int          reply_left = 0;
  bit          reply_error = 0;
  read_t       reply_read;
  logic [15:0] reply_high = '0;
  bit          out_data_known = 0;

  function automatic string read_text(read_t read);
    return $sformatf("read %0d of %h", read.tag, read.addr);
  endfunction

  function automatic void start_response(logic [15:0] header);
    responses++;
    reply_left = 2;
    reply_error = header[14];
    if (header[13:10] !== STOP_ID) begin
      fail($sformatf("response header %h names stop %0d", header, header[13:10]));
    end
    if (pending.size() == 0) begin
      fail($sformatf("response header %h with no read outstanding", header));
      reply_read.tag = -1;
      reply_read.addr = header[9:0];
      return;
    end
    reply_read = pending.pop_front();
    if (header[9:0] !== reply_read.addr) begin
      fail($sformatf("response header %h, the oldest unanswered read is %s", header, read_text(reply_read)));
    end
    if (reply_error && !reply_read.error_ok) begin
      fail($sformatf("error response to %s, which must be served", read_text(reply_read)));
    end
    if (!reply_error && reply_read.error_needed) begin
      fail($sformatf("data response to %s, which was unanswered when the stop must have seen the rst_n fall",
                     read_text(reply_read)));
    end
    outcome[reply_read.tag] = reply_error ? "error" : "data";
    outcome_edge[reply_read.tag] = case_edges() - 1;
  endfunction

  function automatic void finish_response(logic [31:0] data);
    if (reply_read.tag < 0) begin
      return;
    end
    outcome_data[reply_read.tag] = data;
    if (reply_error) begin
      if (data !== 32'd0) begin
        fail($sformatf("error response to %s carries data %h", read_text(reply_read), data));
      end
      return;
    end
    if (data !== reply_read.value && data !== reply_read.other) begin
      if (reply_read.value === reply_read.other) begin
        fail($sformatf("response to %s carries %h, expected %h", read_text(reply_read), data, reply_read.value));
      end else begin
        fail($sformatf("response to %s carries %h, expected %h or %h", read_text(reply_read), data,
                       reply_read.value, reply_read.other));
      end
    end
  endfunction

  // Check the beat that the stop sent at the previous edge
  function automatic void watch_output(bit ring_low_now);
    logic        valid;
    logic        first;
    logic [15:0] data;
    valid = ring_out_valid;
    first = ring_out_first;
    data = ring_out_data;
    if (!watch_on) begin
      return;
    end
    if ($isunknown({valid, first})) begin
      fail($sformatf("ring_out_valid %b, ring_out_first %b", valid, first));
      reply_left = 0;
      return;
    end
    if (!$isunknown(data)) begin
      out_data_known = 1;
    end else if (out_data_known || valid) begin
      fail($sformatf("ring_out_data %h with ring_out_valid %b", data, valid));
    end

    // Stop in reset, and the edge after a ring reset fall that may cut a beat short
    if (ring_low_now && ring_low_before) begin
      if (valid || first) begin
        fail("ring output not idle while ring_rst_n is low");
      end
      reply_left = 0;
      return;
    end
    if (ring_low_now) begin
      reply_left = 0;
      return;
    end

    if (reply_left > 0) begin
      if (valid !== 1'b1 || first !== 1'b0) begin
        fail($sformatf("beat %0d of the response to %s has valid %b first %b", 4 - reply_left,
                       read_text(reply_read), valid, first));
        reply_left = 0;
        return;
      end
      if (reply_left == 2) begin
        reply_high = data;
      end else begin
        finish_response({reply_high, data});
      end
      reply_left--;
      return;
    end
    if (!valid) begin
      return;
    end
    if (first && data[15]) begin
      start_response(data);
      return;
    end
    fail($sformatf("stop sent beat %s%h, which is neither idle nor a response", first ? "H:" : "", data));
  endfunction

  // Every read unanswered at the fourth edge after rst_n falls gets an error response
  function automatic void need_errors();
    foreach (pending[i]) begin
      pending[i].error_needed = 1;
    end
  endfunction

  always @(posedge clk) begin
    clk_edge_ps = now_ps();
  end

  always @(posedge ring_clk) begin
    bit ring_low_now;
    edge_count++;
    ring_edge_ps = now_ps();
    ring_low_now = (ring_rst_n !== 1'b1);
    if (clk_fall_ps >= 0 && ring_edge_ps > clk_fall_ps) begin
      edges_after_clk_fall++;
    end
    watch_output(ring_low_now);
    if (edges_after_clk_fall == 4) begin
      need_errors();
    end
    ring_low_before = ring_low_now;
    -> ring_edge;
  end

  // Requests
  int tag_count = 0;
  int last_header = -100;

  task automatic send(logic [1:0] command, logic [9:0] addr, logic [31:0] data, int header_edge);
    if (header_edge < last_header + 3 || case_edges() > header_edge - 1) begin
      fail($sformatf("testbench could not place a header at edge %0d", header_edge));
    end
    wait_edge(header_edge - 1);
    tx.push_back({1'b1, 1'b1, command, STOP_ID, addr});
    tx.push_back({1'b1, 1'b0, data[31:16]});
    tx.push_back({1'b1, 1'b0, data[15:0]});
    last_header = case_edges() + 1;
  endtask

  task automatic write(logic [9:0] addr, logic [31:0] data, int header_edge);
    send(2'd0, addr, data, header_edge);
  endtask

  // Send a read and return its tag, at the next free edge when header_edge is 0
  task automatic read(logic [9:0] addr, logic [31:0] value, logic [31:0] other, bit error_ok, int header_edge,
                      output int tag, input logic [31:0] payload = 32'd0);
    read_t entry;
    int    waited;
    waited = 0;
    while (pending.size() >= PENDING && waited < 100) begin
      @(ring_edge);
      waited++;
    end
    if (pending.size() >= PENDING) begin
      fail($sformatf("eight reads unanswered for 100 edges, the oldest is %s", read_text(pending[0])));
      void'(pending.pop_front());
    end
    if (header_edge == 0) begin
      header_edge = (case_edges() + 1 > last_header + 3) ? case_edges() + 1 : last_header + 3;
    end
    entry.tag = tag_count++;
    entry.addr = addr;
    entry.value = value;
    entry.other = other;
    entry.error_ok = error_ok;
    entry.error_needed = 0;
    pending.push_back(entry);
    tag = entry.tag;
    send(2'd1, addr, payload, header_edge);
  endtask

  task automatic wait_answers(int last_edge);
    while ((pending.size() > 0 || reply_left > 0) && case_edges() < last_edge) begin
      @(ring_edge);
    end
    wait_edge(case_edges() + 12);
    foreach (pending[i]) begin
      fail($sformatf("no response to %s by edge %0d", read_text(pending[i]), case_edges()));
    end
    pending.delete();
  endtask

  // Full reset of both domains
  // Both pins fall and rise 10 ns after a ring_clk edge, which at the default phase is 3.3 ns from the
  // nearest clk edge.
  task automatic start_case();
    @(ring_edge);
    cases++;
    case_errors = 0;
    case_edge = edge_count;
    case_ps = ring_edge_ps;
    pending.delete();
    last_header = -100;
    outcome.delete();
    outcome_edge.delete();
    outcome_data.delete();
    reply_left = 0;
    clk_fall_ps = -1;
    edges_after_clk_fall = 1000;
    wait_ps(10000);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_edge(5);
    wait_ps(10000);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    watch_on = 1;
  endtask

  task automatic fall_clk_reset_at(longint at);
    wait_until_ps(at);
    rst_n = 1'b0;
    clk_fall_ps = now_ps();
    edges_after_clk_fall = 0;
  endtask

  task automatic fall_ring_reset_at(longint at);
    wait_until_ps(at);
    ring_rst_n = 1'b0;
    pending.delete();
  endtask

  // Reset arrival probes
  // Both synchronizer flops exist in both releases: u_link_sync samples what rst_n reaches in the ring
  // domain, and u_ring_reset_at_clk takes the ring reset into the clk domain (at its reset pin in release
  // 1.0, at its data pin in release 1.1).
  longint probe_from_ps = -1;
  longint probe_at_ps = -1;
  longint link_clock_ps = 0;
  longint crossing_clock_ps = 0;

  always @(dut.\u_ring.u_link_sync.stage1$_DFF_PN0_ .D) begin
    if (probe_from_ps >= 0 && probe_at_ps < 0) begin
      probe_at_ps = now_ps();
    end
  end

  always @(dut.\u_ring.u_ring_reset_at_clk.stage1$_DFF_PN0_ .D or
           dut.\u_ring.u_ring_reset_at_clk.stage1$_DFF_PN0_ .RESET_B) begin
    if (probe_from_ps >= 0 && probe_at_ps < 0) begin
      probe_at_ps = now_ps();
    end
  end

  always @(posedge dut.\u_ring.u_link_sync.stage1$_DFF_PN0_ .CLK) begin
    link_clock_ps = now_ps();
  end

  always @(posedge dut.\u_ring.u_ring_reset_at_clk.stage1$_DFF_PN0_ .CLK) begin
    crossing_clock_ps = now_ps();
  end

  // Register side taking the request under test (state leaves idle)
  bit     take_armed = 0;
  longint take_ps = -1;
  longint take_seen_ps = -1;

  always @(posedge dut.\u_regs.state[0]$_DFFE_PN0P_ .Q) begin
    if (take_armed) begin
      take_armed = 0;
      take_ps = clk_edge_ps;
      take_seen_ps = now_ps();
    end
  end

  // Sweep A: rst_n around the edge that starts the held read's response
  int     held_edge = -1;
  longint a_arrival_ps = 0;
  longint a_latency_ps = 0;
  int     a_data = 0;
  int     a_error = 0;
  int     a_cases = 0;

  task automatic case_a(bit reset_on, longint offset_ps, output string signature);
    int id_tag;
    int held_tag;
    int promised_tag;
    int after_tag;
    int edge_base;
    start_case();
    write(HELD_ADDR, HELD_VALUE, 12);
    read(10'h000, ID_VALUE, ID_VALUE, reset_on, 15, id_tag);
    read(HELD_ADDR, HELD_VALUE, HELD_VALUE, reset_on, 18, held_tag);

    if (reset_on) begin
      fork
        fall_clk_reset_at(case_ps + held_edge * RING_PS + offset_ps);
      join_none
      edge_base = held_edge;
    end else begin
      while (!outcome.exists(held_tag) && case_edges() < 80) begin
        @(ring_edge);
      end
      edge_base = outcome.exists(held_tag) ? outcome_edge[held_tag] : 40;
    end

    // Release, then the first access that the interface promises
    wait_edge(edge_base + 7);
    wait_ps(10000);
    if (reset_on) begin
      if (rst_n !== 1'b0) begin
        fail("rst_n did not fall before its release");
      end
      rst_n = 1'b1;
    end
    read(10'h000, ID_VALUE, ID_VALUE, 0, edge_base + 12, promised_tag);
    read(HELD_ADDR, reset_on ? 32'd0 : HELD_VALUE, reset_on ? 32'd0 : HELD_VALUE, 0, edge_base + 15, after_tag);
    wait_answers(edge_base + 60);

    if (!outcome.exists(held_tag)) begin
      signature = "none";
    end else if (outcome_edge[held_tag] < edge_base) begin
      signature = $sformatf("%s at E-%0d", outcome[held_tag], edge_base - outcome_edge[held_tag]);
    end else begin
      signature = $sformatf("%s at E+%0d", outcome[held_tag], outcome_edge[held_tag] - edge_base);
    end
    if (!reset_on) begin
      held_edge = edge_base;
    end else if (outcome.exists(held_tag)) begin
      a_cases++;
      if (outcome[held_tag] == "data") begin
        a_data++;
      end else begin
        a_error++;
      end
    end
  endtask

  // Delay from rst_n to u_link_sync and the ring_clk latency there
  task automatic probe_a();
    wait_edge(case_edges() + 2);
    wait_ps(10000);
    probe_at_ps = -1;
    probe_from_ps = now_ps();
    rst_n = 1'b0;
    wait_edge(case_edges() + 1);
    wait_ps(15000);
    a_arrival_ps = probe_at_ps - probe_from_ps;
    a_latency_ps = link_clock_ps - ring_edge_ps;
    probe_from_ps = -1;
    if (probe_at_ps < 0) begin
      fail("rst_n never reached u_link_sync");
    end
  endtask

  // Sweep B: ring_rst_n around the clk edge where the register side takes the request
  longint b_take_ps [2];
  int     b_release_edge [2];
  longint b_arrival_ps = 0;
  longint b_latency_ps = 0;
  int     b_old [2] = '{0, 0};
  int     b_new [2] = '{0, 0};
  int     b_cases [2] = '{0, 0};

  task automatic case_b(bit read_test, bit reset_on, longint offset_ps, output string signature);
    int          test_tag;
    int          tags [REGS];
    int          id_tag;
    logic [31:0] value;
    start_case();
    for (int i = 0; i < SETUP_WRITES; i++) begin
      write(REG_ADDR[SETUP_ORDER[i]], REG_VALUE[SETUP_ORDER[i]], 12 + 3 * i);
    end

    // Request under test
    test_tag = -1;
    if (read_test) begin
      read(REG_ADDR[TARGET], REG_VALUE[TARGET], REG_VALUE[TARGET], 0, 40, test_tag, READ_PAYLOAD);
    end else begin
      write(REG_ADDR[TARGET], TARGET_NEW, 40);
    end
    take_ps = -1;
    take_armed = !reset_on;

    if (reset_on) begin
      fork
        fall_ring_reset_at(case_ps + b_take_ps[read_test] + offset_ps);
      join_none
    end else begin
      while (take_ps < 0 && case_edges() < 80) begin
        @(ring_edge);
      end
      take_armed = 0;
      if (take_ps < 0) begin
        fail("register side never took the request under test");
        b_take_ps[read_test] = 46 * RING_PS;
      end else begin
        b_take_ps[read_test] = take_ps - case_ps;
        if (take_seen_ps - take_ps >= 13333) begin
          fail($sformatf("register state changed %s ns after the clk edge", ns(take_seen_ps - take_ps)));
        end
      end
      b_release_edge[read_test] = int'(b_take_ps[read_test] / RING_PS) + 8;
    end

    // Release, then read every register back from the first edge that the stop takes
    wait_edge(b_release_edge[read_test]);
    wait_ps(10000);
    if (reset_on) begin
      if (ring_rst_n !== 1'b0) begin
        fail("ring_rst_n did not fall before its release");
      end
      ring_rst_n = 1'b1;
    end
    read(10'h000, ID_VALUE, ID_VALUE, 0, b_release_edge[read_test] + 3, id_tag);
    for (int i = 0; i < REGS; i++) begin
      value = REG_VALUE[i];
      if (i == TARGET && !read_test) begin
        read(REG_ADDR[i], reset_on ? value : TARGET_NEW, TARGET_NEW, 0, 0, tags[i]);
      end else begin
        read(REG_ADDR[i], value, value, 0, 0, tags[i]);
      end
    end
    wait_answers(last_header + 60);

    if (!outcome_data.exists(tags[TARGET])) begin
      signature = "no readback";
    end else if (outcome_data[tags[TARGET]] === REG_VALUE[TARGET]) begin
      signature = "old";
    end else if (outcome_data[tags[TARGET]] === TARGET_NEW) begin
      signature = "new";
    end else begin
      signature = "corrupt";
    end
    if (read_test) begin
      signature = {signature, outcome.exists(test_tag) ? ", read answered" : ", read lost"};
    end
    if (reset_on) begin
      b_cases[read_test]++;
      if (signature.substr(0, 2) == "old") begin
        b_old[read_test]++;
      end else if (signature.substr(0, 2) == "new") begin
        b_new[read_test]++;
      end
    end
  endtask

  // Delay from ring_rst_n to u_ring_reset_at_clk and the clk latency there
  task automatic probe_b();
    wait_edge(case_edges() + 2);
    @(posedge clk);
    wait_ps(6667);
    probe_at_ps = -1;
    probe_from_ps = now_ps();
    ring_rst_n = 1'b0;
    @(posedge clk);
    wait_ps(8000);
    b_arrival_ps = probe_at_ps - probe_from_ps;
    b_latency_ps = crossing_clock_ps - clk_edge_ps;
    probe_from_ps = -1;
    if (probe_at_ps < 0) begin
      fail("ring_rst_n never reached u_ring_reset_at_clk");
    end
  endtask

  // Offsets of one sweep
  // The fine window covers the offsets at which the reset reaches the probed flop within early_ps before to
  // late_ps after its clock edge. The early side is the wider one because the flops behind the probed one
  // see the reset later. Coarse steps cover one period around it, and any change of outcome between two
  // coarse steps outside the window is swept finely as well.
  longint offsets [$];

  function automatic void fine_offsets(longint low, longint high);
    for (longint at = low; at < high; at += fine_ps) begin
      offsets.push_back(at);
    end
  endfunction

  task automatic sweep(string name, int kind, longint center, longint period, longint coarse,
                       longint window_low, longint window_high);
    longint coarse_at [$];
    string  coarse_signature [$];
    string  signature;
    int     count;
    offsets.delete();
    for (longint at = center - period / 2; at < center + period / 2; at += coarse) begin
      coarse_at.push_back(at);
    end
    count = coarse_at.size();
    foreach (coarse_at[i]) begin
      run_case(kind, coarse_at[i], signature);
      coarse_signature.push_back(signature);
      $display("gate reset: case %0d at %s ns, %s coarse %0d/%0d, offset %s ns: %s", cases, ns(case_ps), name,
               i + 1, count, ns(coarse_at[i]), signature);
    end

    fine_offsets(window_low, window_high);
    for (int i = 0; i + 1 < coarse_at.size(); i++) begin
      if (coarse_signature[i] != coarse_signature[i + 1] &&
          (coarse_at[i] < window_low || coarse_at[i + 1] > window_high)) begin
        $display("gate reset: %s outcome changes between %s and %s ns, outside the fine window", name,
                 ns(coarse_at[i]), ns(coarse_at[i + 1]));
        for (longint at = coarse_at[i] + fine_ps; at < coarse_at[i + 1]; at += fine_ps) begin
          if (at < window_low || at >= window_high) begin
            offsets.push_back(at);
          end
        end
      end
    end
    count = offsets.size();
    foreach (offsets[i]) begin
      run_case(kind, offsets[i], signature);
      $display("gate reset: case %0d at %s ns, %s fine %0d/%0d, offset %s ns: %s", cases, ns(case_ps), name,
               i + 1, count, ns(offsets[i]), signature);
    end
  endtask

  task automatic run_case(int kind, longint offset_ps, output string signature);
    if (kind == 0) begin
      case_a(1, offset_ps, signature);
    end else begin
      case_b(kind == 2, 1, offset_ps, signature);
    end
    if (case_errors > 0) begin
      signature = $sformatf("%s, %0d errors", signature, case_errors);
    end
  endtask

  task automatic sweep_a();
    string  signature;
    longint meet;
    case_a(0, 0, signature);
    $display("gate reset: case %0d, calibration: held read answered with %s, response starts at ring_clk edge %0d",
             cases, signature, held_edge);
    if (held_edge < 0 || signature != "data at E+0") begin
      fail("calibration of sweep A found no data response to the held read");
      return;
    end
    probe_a();
    meet = a_latency_ps - a_arrival_ps;
    $display("gate reset: rst_n reaches u_link_sync %s ns after the pin, ring_clk %s ns after its pin",
             ns(a_arrival_ps), ns(a_latency_ps));
    $display("gate reset: sweep A, rst_n meets the ring_clk edge at offset %s ns, fine window %s to %s ns in %0d ps steps",
             ns(meet), ns(meet - early_ps), ns(meet + late_ps), fine_ps);
    sweep("sweep A", 0, meet - (early_ps - late_ps) / 2, RING_PS, coarse_a_ps, meet - early_ps, meet + late_ps);
  endtask

  task automatic sweep_b(bit read_test);
    string  signature;
    string  name;
    longint meet;
    name = read_test ? "sweep B read" : "sweep B write";
    case_b(read_test, 0, 0, signature);
    $display("gate reset: case %0d, calibration of %s: %s, register side takes the request at %s ns into the case",
             cases, name, signature, ns(b_take_ps[read_test]));
    if (signature != (read_test ? "old, read answered" : "new")) begin
      fail($sformatf("calibration of %s found %s", name, signature));
      return;
    end
    if (!read_test || b_latency_ps == 0) begin
      probe_b();
    end
    meet = b_latency_ps - b_arrival_ps;
    $display("gate reset: ring_rst_n reaches u_ring_reset_at_clk %s ns after the pin, clk %s ns after its pin",
             ns(b_arrival_ps), ns(b_latency_ps));
    $display("gate reset: %s, ring_rst_n meets the clk edge at offset %s ns, fine window %s to %s ns in %0d ps steps",
             name, ns(meet), ns(meet - early_ps), ns(meet + late_ps), fine_ps);
    sweep(name, read_test ? 2 : 1, meet - (early_ps - late_ps) / 2, 13333, coarse_b_ps, meet - early_ps,
          meet + late_ps);
  endtask

  initial begin
    void'($value$plusargs("coarse_a_ps=%d", coarse_a_ps));
    void'($value$plusargs("coarse_b_ps=%d", coarse_b_ps));
    void'($value$plusargs("fine_ps=%d", fine_ps));
    void'($value$plusargs("early_ps=%d", early_ps));
    void'($value$plusargs("late_ps=%d", late_ps));
    void'($value$plusargs("sweeps=%s", sweeps));
    $display("gate reset: clk edges %s ns after ring_clk edges, coarse steps %0d and %0d ps, fine steps %0d ps, sweeps %s",
             ns(clk_phase_ps), coarse_a_ps, coarse_b_ps, fine_ps, sweeps);

    for (int i = 0; i < sweeps.len(); i++) begin
      case (sweeps[i])
        "a": sweep_a();
        "w": sweep_b(0);
        "r": sweep_b(1);
        default: fail($sformatf("unknown sweep %s", sweeps.substr(i, i)));
      endcase
    end

    $display("gate reset: sweep A, held read answered with data in %0d cases and with an error in %0d of %0d",
             a_data, a_error, a_cases);
    $display("gate reset: sweep B write, SPAN[0] old in %0d cases and new in %0d of %0d", b_old[0], b_new[0],
             b_cases[0]);
    $display("gate reset: sweep B read, SPAN[0] old in %0d of %0d cases", b_old[1], b_cases[1]);
    if (errors != 0) begin
      $display("gate reset: first error %s", first_error);
    end
    $display("gate reset: finished, %0d cases, %0d responses, %0d errors", cases, responses, errors);
    $finish;
  end

  initial begin
    #20_000_000;
    fail("watchdog expired");
    $display("gate reset: first error %s", first_error);
    $display("gate reset: stopped by the watchdog, %0d cases, %0d errors", cases, errors);
    $finish;
  end

endmodule
