// Ring stop reset crossings on the routed netlist, any clk period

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

  localparam logic [9:0]  CTRL_ADDR = 10'h001;
  localparam logic [3:0]  OTHER_STOP = 4'd3;

  // Settings
  // The clk period and phase have no default and the run stops without them. The spans default to one period
  // of the clock whose edge each sweep crosses: clk for sweeps B and C, ring_clk for sweeps A and D.
  longint clk_period_ps = 0;
  longint clk_phase_ps = -1;
  longint clk_span_ps = 0;
  longint ring_span_ps = 0;
  longint coarse_a_ps = 1000;
  longint coarse_b_ps = 500;
  longint fine_ps = 20;
  longint early_ps = 10000;
  longint late_ps = 2000;
  string  sweeps = "awrcd";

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

  // Clock cycle
  // clk_periods clk periods fill ring_periods ring_clk periods exactly; each clk edge lies at its ideal time in
  // that cycle rounded to the picosecond, so the phase never drifts. At 13.333 ns this gives periods of 13.333,
  // 13.334 and 13.333 ns in every ring_clk period; at 12.0 ns ten periods fill three ring_clk periods.
  int     clk_periods = 0;
  int     ring_periods = 0;
  longint cycle_ps = 0;
  longint clk_longest_ps = 0;
  bit     settings_read = 0;

  function automatic longint clk_edge_at_ps(int half_periods);
    return (2 * half_periods * cycle_ps + 2 * clk_periods) / (4 * clk_periods);
  endfunction

  // Find the shortest cycle whose clk periods round to the given period
  function automatic bit plan_cycle();
    longint count;
    longint error;
    for (int rings = 1; rings <= 10; rings++) begin
      count = (rings * RING_PS + clk_period_ps / 2) / clk_period_ps;
      error = rings * RING_PS - count * clk_period_ps;
      if (count > 0 && 2 * (error < 0 ? -error : error) < count) begin
        clk_periods = int'(count);
        ring_periods = rings;
        cycle_ps = rings * RING_PS;
        clk_longest_ps = 0;
        for (int i = 0; i < clk_periods; i++) begin
          if (clk_edge_at_ps(2 * i + 2) - clk_edge_at_ps(2 * i) > clk_longest_ps) begin
            clk_longest_ps = clk_edge_at_ps(2 * i + 2) - clk_edge_at_ps(2 * i);
          end
        end
        return 1;
      end
    end
    return 0;
  endfunction

  // Time from a ring_clk edge of the cycle to the next clk edge
  function automatic longint clk_after_ring_ps(int ring_edge_index);
    longint at;
    for (int i = 0; i <= clk_periods; i++) begin
      at = clk_phase_ps + clk_edge_at_ps(2 * i) - ring_edge_index * RING_PS;
      if (at >= 0) begin
        return at;
      end
    end
    return clk_phase_ps + cycle_ps - ring_edge_index * RING_PS;
  endfunction

  // Clocks
  initial begin
    wait (settings_read);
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
        wait_ps(START_PS + clk_phase_ps);
        forever begin
          for (int i = 0; i < 2 * clk_periods; i++) begin
            clk = !clk;
            wait_ps(clk_edge_at_ps(i + 1) - clk_edge_at_ps(i));
          end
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
  beat_t forwarded [$];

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
  bit          outcome_wrong [int];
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
      outcome_wrong[reply_read.tag] = 1;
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
    if (forwarded.size() > 0 && {valid, first, data} === forwarded[0]) begin
      void'(forwarded.pop_front());
      return;
    end
    if (first && data[15]) begin
      start_response(data);
      return;
    end
    if (forwarded.size() > 0) begin
      fail($sformatf("stop sent beat %s%h, expected the forwarded beat %s%h", first ? "H:" : "", data,
                     forwarded[0].first ? "H:" : "", forwarded[0].data));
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

  longint clk_edge_count = 0;

  always @(posedge clk) begin
    clk_edge_ps = now_ps();
    clk_edge_count++;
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

  // Send packets for another stop back to back, which leave no slot for a response
  int forward_count = 0;

  task automatic forward(int header_edge, int packets);
    beat_t beat;
    if (packets <= 0) begin
      return;
    end
    if (header_edge < last_header + 3 || case_edges() > header_edge - 1) begin
      fail($sformatf("testbench could not place a header at edge %0d", header_edge));
    end
    wait_edge(header_edge - 1);
    for (int i = 0; i < 3 * packets; i++) begin
      beat.valid = 1'b1;
      beat.first = (i % 3 == 0);
      case (i % 3)
        0: beat.data = {2'd0, OTHER_STOP, 10'(forward_count)};
        1: beat.data = {4'hA, 12'(forward_count)};
        default: beat.data = {4'h5, 12'(forward_count)};
      endcase
      if (i % 3 == 2) begin
        forward_count++;
      end
      tx.push_back(beat);
      forwarded.push_back(beat);
    end
    last_header = case_edges() + 1 + 3 * (packets - 1);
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
    if (forwarded.size() > 0) begin
      fail($sformatf("%0d forwarded beats never left the stop", forwarded.size()));
      forwarded.delete();
    end
  endtask

  // Full reset of both domains
  // Start at the first ring_clk edge of a clock cycle, so that every case meets clk at the phase that its
  // sweep calibrated; at 13.333 ns every ring_clk edge starts a cycle. Both pins fall and rise 10 ns after a
  // ring_clk edge, which at 13.333 ns and phase 6.667 ns is 3.3 ns from the nearest clk edge; at 12.0 ns and
  // the phases 2, 6 and 10 ns it is 4, 4 or 0 ns, by the ring_clk edge's place in the cycle.
  task automatic start_case();
    @(ring_edge);
    while ((edge_count - 1) % ring_periods != 0) begin
      @(ring_edge);
    end
    cases++;
    case_errors = 0;
    case_edge = edge_count;
    case_ps = ring_edge_ps;
    pending.delete();
    last_header = -100;
    outcome.delete();
    outcome_edge.delete();
    outcome_data.delete();
    outcome_wrong.delete();
    forwarded.delete();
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
    forwarded.delete();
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
        if (take_seen_ps - take_ps >= clk_period_ps) begin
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
    wait_ps(clk_edge_at_ps(1));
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

  // Sweep C: rst_n around the clk edge that pushes a response behind three held ones
  // The answers to reads of ID, SWEEP, CH_RANGE[1] and MARGIN go to entries 0 to 3 of the response FIFO.
  // Two STARTs, both refused because channels 0 and 3 overlap, keep the register side in its configuration
  // check until the reads have passed, because a response can leave in any slot of a read to this stop.
  // Packets for another stop then hold the answers until the ring_clk edge after the fourth push, where
  // the first idle beat lets entry 0 leave. A faster clk ends the checks sooner, so up to four STARTs are
  // used, whichever lets the calibration settle.
  localparam int          HELD_READS = 4;
  localparam logic [9:0]  C_ADDR [HELD_READS] = '{10'h000, 10'h004, 10'h021, 10'h005};
  localparam logic [31:0] C_VALUE [HELD_READS] = '{ID_VALUE, 32'h0002_52C9, 32'h0533_02CC, 32'h0000_B6D1};
  localparam int          C_FIRST_START = 21;

  int     c_starts = 2;
  int     c_first_read = C_FIRST_START + 3 * 2;
  int     c_forward = C_FIRST_START + 3 * 2 + 3 * HELD_READS;
  int     c_gap = 0;
  int     c_idle_edge = C_FIRST_START + 3 * 2 + 3 * HELD_READS + 24;
  longint c_push_ps = -1;
  longint c_arrival_ps [2];
  longint c_latency_ps [2];
  int     c_cases = 0;
  int     c_data = 0;
  int     c_error = 0;
  int     c_wrong = 0;
  int     c_first_data = 0;

  // Calibration only: the push into entry 3 and the read pointer at that edge
  bit         c_watch = 0;
  logic [3:0] c_read_at_push = '0;

  always @(posedge dut.\u_ring.u_response_fifo.wr_count[2]$_DFFE_PN0P_ .Q) begin
    if (c_watch && c_push_ps < 0) begin
      c_push_ps = clk_edge_ps - case_ps;
      c_read_at_push = {dut.\u_ring.u_response_fifo.rd_count[3]$_DFFE_PN0P_ .Q,
                        dut.\u_ring.u_response_fifo.rd_count[2]$_DFFE_PN0P_ .Q,
                        dut.\u_ring.u_response_fifo.rd_count[1]$_DFFE_PN0P_ .Q,
                        dut.\u_ring.u_response_fifo.rd_count[0]$_DFFE_PN0P_ .Q};
      if (now_ps() - clk_edge_ps >= clk_period_ps) begin
        fail($sformatf("response FIFO pointer changed %s ns after the clk edge", ns(now_ps() - clk_edge_ps)));
      end
    end
  end

  task automatic case_c(bit reset_on, longint offset_ps, output string signature);
    int tags [HELD_READS];
    int promised_tag;
    int after_tag;
    int first_edge;
    start_case();
    if (reset_on) begin
      fork
        fall_clk_reset_at(case_ps + c_push_ps + offset_ps);
      join_none
    end
    write(C_ADDR[1], C_VALUE[1], 12);
    write(C_ADDR[2], C_VALUE[2], 15);
    write(C_ADDR[3], C_VALUE[3], 18);
    for (int i = 0; i < c_starts; i++) begin
      write(CTRL_ADDR, 32'd1, C_FIRST_START + 3 * i);
    end
    for (int i = 0; i < HELD_READS; i++) begin
      read(C_ADDR[i], C_VALUE[i], C_VALUE[i], reset_on, c_first_read + c_gap + 3 * i, tags[i]);
    end
    forward(c_forward + c_gap, (c_idle_edge - c_forward - c_gap) / 3);

    // Release, then the first access that the interface promises
    if (reset_on) begin
      wait_edge(c_idle_edge + 7);
      wait_ps(10000);
      if (rst_n !== 1'b0) begin
        fail("rst_n did not fall before its release");
      end
      rst_n = 1'b1;
      read(10'h000, ID_VALUE, ID_VALUE, 0, c_idle_edge + 12, promised_tag);
      read(C_ADDR[1], 32'd0, 32'd0, 0, c_idle_edge + 15, after_tag);
    end
    wait_answers(c_idle_edge + 60);

    // One letter per held read: data, error, wrong word or none
    signature = "";
    foreach (tags[i]) begin
      if (!outcome.exists(tags[i])) begin
        signature = {signature, "-"};
      end else if (outcome_wrong.exists(tags[i])) begin
        signature = {signature, "W"};
      end else begin
        signature = {signature, outcome[tags[i]] == "data" ? "D" : "E"};
      end
    end
    if (outcome.exists(tags[0])) begin
      first_edge = outcome_edge[tags[0]] - c_idle_edge;
      signature = $sformatf("%s, first at E%s%0d", signature, first_edge < 0 ? "-" : "+",
                            first_edge < 0 ? -first_edge : first_edge);
    end
    if (reset_on) begin
      c_cases++;
      foreach (tags[i]) begin
        if (!outcome.exists(tags[i])) begin
          continue;
        end
        if (outcome_wrong.exists(tags[i])) begin
          c_wrong++;
        end else if (outcome[tags[i]] == "data") begin
          c_data++;
          c_first_data += (i == 0);
        end else begin
          c_error++;
        end
      end
    end
  endtask

  // Sweep D: ring_rst_n around the ring_clk edge that pushes a request behind an untaken one
  // Refused STARTs keep the register side in its configuration check while the write of SPAN[0] waits in
  // entry 0 of the request FIFO and the write of CH_RANGE[1] is pushed into entry 1. One to three STARTs
  // are used, whichever makes the register side take entry 0 within two clk edges of that push, before it
  // can see the ring reset.
  localparam int          D_VICTIM = 2;
  localparam int          D_TEST = 6;
  localparam logic [31:0] D_TEST_NEW = 32'h0456_0123;
  localparam int          D_VICTIM_HEADER = 36;

  int     d_starts = 1;
  int     d_test_header = D_VICTIM_HEADER + 3;
  longint d_arrival_ps [2];
  longint d_latency_ps [2];
  int     d_cases = 0;
  int     d_victim [3] = '{0, 0, 0};
  int     d_test [3] = '{0, 0, 0};
  int     d_unread = 0;
  int     d_others = 0;
  int     d_skipped = 0;

  // Calibration only: the register side's takes and the request pointers at the push
  bit         d_watch = 0;
  longint     d_takes [$];
  logic [5:0] d_pointers [2];

  always @(posedge dut.\u_regs.state[0]$_DFFE_PN0P_ .Q) begin
    if (d_watch) begin
      d_takes.push_back(clk_edge_ps - case_ps);
    end
  end

  function automatic logic [5:0] request_pointers();
    return {dut.\u_ring.u_request_fifo.wr_count[2]$_DFFE_PN0P_ .Q,
            dut.\u_ring.u_request_fifo.wr_count[1]$_DFFE_PN0P_ .Q,
            dut.\u_ring.u_request_fifo.wr_count[0]$_DFFE_PN0P_ .Q,
            dut.\u_ring.u_request_fifo.rd_count[2]$_DFFE_PN0P_ .Q,
            dut.\u_ring.u_request_fifo.rd_count[1]$_DFFE_PN0P_ .Q,
            dut.\u_ring.u_request_fifo.rd_count[0]$_DFFE_PN0P_ .Q};
  endfunction

  // Every request that the register side takes, by the clk edge that takes it, so that a sweep D case in which
  // CH_RANGE[1] is written can report that edge's place after the ring reset (the specification lets a waiting
  // write be carried out if the clk domain takes it within three clk edges of the reset)
  longint d_take_edges [$];
  longint d_reset_edge = 0;
  longint d_reset_ps = 0;

  bit     d_collect = 0;

  always @(posedge dut.\u_regs.state[0]$_DFFE_PN0P_ .Q) begin
    if (d_collect) begin
      d_take_edges.push_back(clk_edge_count);
    end
  end

  function automatic string register_state(int tag, logic [31:0] old_value, logic [31:0] new_value);
    if (!outcome_data.exists(tag)) begin
      return "no readback";
    end
    if (outcome_data[tag] === old_value) begin
      return "old";
    end
    if (outcome_data[tag] === new_value) begin
      return "new";
    end
    return "corrupt";
  endfunction

  task automatic case_d(bit reset_on, longint offset_ps, output string signature);
    int          tags [REGS];
    int          id_tag;
    int          push_edge;
    int          others;
    logic [31:0] old [REGS];
    string       victim;
    string       test;
    start_case();
    push_edge = d_test_header + 2;
    d_take_edges.delete();
    d_collect = 1;
    if (reset_on) begin
      d_reset_ps = case_ps + push_edge * RING_PS + offset_ps;
      fork
        begin
          fall_ring_reset_at(d_reset_ps);
          d_reset_edge = clk_edge_count;
        end
      join_none
    end else if (d_watch) begin
      fork
        begin
          wait_edge(push_edge);
          d_pointers[0] = request_pointers();
          wait_ps(6000);
          d_pointers[1] = request_pointers();
        end
      join_none
    end

    // Eight writes, so that the write under test lands in entry 0 and the next one in entry 1
    foreach (old[i]) begin
      old[i] = 32'd0;
    end
    for (int i = 0; i < 8 - d_starts; i++) begin
      write(REG_ADDR[SETUP_ORDER[i]], REG_VALUE[SETUP_ORDER[i]], 12 + 3 * i);
      old[SETUP_ORDER[i]] = REG_VALUE[SETUP_ORDER[i]];
    end
    for (int i = 8 - d_starts; i < 8; i++) begin
      write(CTRL_ADDR, 32'd1, 12 + 3 * i);
    end
    write(REG_ADDR[D_VICTIM], TARGET_NEW, D_VICTIM_HEADER);
    write(REG_ADDR[D_TEST], D_TEST_NEW, d_test_header);

    // Release, then read every register back from the first edge that the stop takes
    wait_edge(push_edge + 8);
    wait_ps(10000);
    d_collect = 0;
    if (reset_on) begin
      if (ring_rst_n !== 1'b0) begin
        fail("ring_rst_n did not fall before its release");
      end
      ring_rst_n = 1'b1;
    end
    read(10'h000, ID_VALUE, ID_VALUE, 0, push_edge + 11, id_tag);
    for (int i = 0; i < REGS; i++) begin
      if (i == D_VICTIM) begin
        read(REG_ADDR[i], old[i], TARGET_NEW, 0, 0, tags[i]);
      end else if (i == D_TEST) begin
        read(REG_ADDR[i], old[i], D_TEST_NEW, 0, 0, tags[i]);
      end else begin
        read(REG_ADDR[i], old[i], old[i], 0, 0, tags[i]);
      end
    end
    wait_answers(last_header + 60);

    victim = register_state(tags[D_VICTIM], old[D_VICTIM], TARGET_NEW);
    test = register_state(tags[D_TEST], old[D_TEST], D_TEST_NEW);
    others = 0;
    for (int i = 0; i < REGS; i++) begin
      if (i != D_VICTIM && i != D_TEST && outcome_data.exists(tags[i]) && outcome_data[tags[i]] !== old[i]) begin
        others++;
      end
    end
    signature = $sformatf("SPAN[0] %s, CH_RANGE[1] %s", victim, test);
    if (others > 0) begin
      signature = $sformatf("%s, %0d other registers changed", signature, others);
    end
    if (reset_on) begin
      d_cases++;
      if (victim == "no readback" || test == "no readback") begin
        d_unread++;
      end else begin
        d_victim[victim == "old" ? 0 : victim == "new" ? 1 : 2]++;
        d_test[test == "old" ? 0 : test == "new" ? 1 : 2]++;
      end
      d_others += (others > 0);
      d_skipped += (victim == "old" && test == "new");
      if (test == "new") begin
        // Takes up to the reset's release, counted in clk edges from the reset at the pin (1 is the first edge after it)
        string takes = "";
        int    earlier = 0;
        foreach (d_take_edges[i]) begin
          if (d_take_edges[i] > d_reset_edge) begin
            takes = {takes, takes == "" ? "" : ", ", $sformatf("%0d", d_take_edges[i] - d_reset_edge)};
          end else begin
            earlier++;
          end
        end
        $display("gate reset: sweep D, case %0d with ring_rst_n at offset %s ns wrote CH_RANGE[1]; %0d requests taken before the reset, then at clk edges %s after it",
                 cases, ns(offset_ps), earlier, takes == "" ? "none" : takes);
      end
    end
  endtask

  // Reset arrival at the write pointers and clock latency at the storage of both FIFOs
  int     reach_fifo = 0;
  longint reach_from_ps = 0;
  longint reach_ps [2];
  longint source_ps = -1;
  longint store_latency_ps [2][2];

  function automatic void reached(int fifo);
    if (reach_fifo == fifo) begin
      if (reach_ps[0] < 0) begin
        reach_ps[0] = now_ps() - reach_from_ps;
      end
      reach_ps[1] = now_ps() - reach_from_ps;
    end
  endfunction

  always @(negedge dut.\u_ring.u_response_fifo.wr_count[0]$_DFFE_PN0P_ .RESET_B or
           negedge dut.\u_ring.u_response_fifo.wr_count[1]$_DFFE_PN0P_ .RESET_B or
           negedge dut.\u_ring.u_response_fifo.wr_count[2]$_DFFE_PN0P_ .RESET_B or
           negedge dut.\u_ring.u_response_fifo.wr_count[3]$_DFFE_PN0P_ .RESET_B) begin
    reached(1);
  end

  always @(negedge dut.\u_ring.u_request_fifo.wr_count[0]$_DFFE_PN0P_ .RESET_B or
           negedge dut.\u_ring.u_request_fifo.wr_count[1]$_DFFE_PN0P_ .RESET_B or
           negedge dut.\u_ring.u_request_fifo.wr_count[2]$_DFFE_PN0P_ .RESET_B) begin
    reached(2);
  end

  // Flops that end a push: the register side's state, and the ring side's framing and link state
  always @(negedge dut.\u_regs.state[0]$_DFFE_PN0P_ .RESET_B or negedge dut.\u_regs.state[1]$_DFFE_PN0P_ .RESET_B) begin
    if (reach_fifo == 1 && source_ps < 0) begin
      source_ps = now_ps() - reach_from_ps;
    end
  end

  always @(negedge dut.\u_ring.beat_pos[1]$_DFFE_PN0P_ .RESET_B or negedge dut.\u_ring.packet_local$_DFFE_PN0P_ .RESET_B or
           negedge dut.\u_ring.u_link_sync.q$_DFF_PN0_ .RESET_B) begin
    if (reach_fifo == 2 && source_ps < 0) begin
      source_ps = now_ps() - reach_from_ps;
    end
  end

  always @(posedge dut.\u_ring.u_response_fifo.entry[0][0]$_DFFE_PP_ .CLK) begin
    store_latency_ps[0][0] = now_ps() - clk_edge_ps;
  end

  always @(posedge dut.\u_ring.u_response_fifo.entry[3][32]$_DFFE_PP_ .CLK) begin
    store_latency_ps[0][1] = now_ps() - clk_edge_ps;
  end

  always @(posedge dut.\u_ring.u_request_fifo.entry[0][0]$_DFFE_PP_ .CLK) begin
    store_latency_ps[1][0] = now_ps() - ring_edge_ps;
  end

  always @(posedge dut.\u_ring.u_request_fifo.entry[1][42]$_DFFE_PP_ .CLK) begin
    store_latency_ps[1][1] = now_ps() - ring_edge_ps;
  end

  // Drop rst_n or ring_rst_n between edges and time it to the FIFO's write pointer
  task automatic probe_fifo(bit ring, output longint arrival [2], output longint latency [2], output longint source);
    wait_edge(case_edges() + 2);
    wait_ps(ring ? 20000 : 3000);
    reach_ps = '{-1, -1};
    source_ps = -1;
    reach_from_ps = now_ps();
    reach_fifo = ring ? 2 : 1;
    if (ring) begin
      ring_rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
    end
    wait_edge(case_edges() + 1);
    wait_ps(15000);
    reach_fifo = 0;
    arrival = reach_ps;
    latency = store_latency_ps[ring];
    source = source_ps;
    if (reach_ps[0] < 0 || source_ps < 0) begin
      fail($sformatf("%s never reached the write side of the %s FIFO", ring ? "ring_rst_n" : "rst_n",
                     ring ? "request" : "response"));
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
    case (kind)
      0: case_a(1, offset_ps, signature);
      1, 2: case_b(kind == 2, 1, offset_ps, signature);
      3: case_c(1, offset_ps, signature);
      default: case_d(1, offset_ps, signature);
    endcase
    if (case_errors > 0) begin
      signature = $sformatf("%s, %0d errors", signature, case_errors);
    end
  endtask

  task automatic sweep_a();
    string  signature;
    longint meet;
    $display("gate reset: sweep A starts at %s ns", ns(now_ps()));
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
    sweep("sweep A", 0, meet - (early_ps - late_ps) / 2, ring_span_ps, coarse_a_ps, meet - early_ps,
          meet + late_ps);
  endtask

  task automatic sweep_b(bit read_test);
    string  signature;
    string  name;
    longint meet;
    name = read_test ? "sweep B read" : "sweep B write";
    $display("gate reset: %s starts at %s ns", name, ns(now_ps()));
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
    sweep(name, read_test ? 2 : 1, meet - (early_ps - late_ps) / 2, clk_span_ps, coarse_b_ps, meet - early_ps,
          meet + late_ps);
  endtask

  // Calibrate until the ring goes idle at the first ring_clk edge after the fourth push. The reads move
  // with the gap that keeps the packets for another stop whole, which may move the push. Where two STARTs
  // end before the reads, the push follows the reads and no gap settles, so three and then four are tried.
  task automatic sweep_c();
    string  signature;
    longint meet;
    longint source;
    int     idle_edge;
    int     gap;
    bit     ready;
    $display("gate reset: sweep C starts at %s ns", ns(now_ps()));
    ready = 0;
    for (int starts = 2; starts <= 4 && !ready; starts++) begin
      c_starts = starts;
      c_first_read = C_FIRST_START + 3 * starts;
      c_forward = c_first_read + 3 * HELD_READS;
      c_gap = 0;
      c_idle_edge = c_forward + 24;
      if (starts > 2) begin
        $display("gate reset: sweep C tries %0d STARTs", starts);
      end
      for (int pass = 1; pass <= 3 && !ready; pass++) begin
        c_push_ps = -1;
        c_watch = 1;
        case_c(0, 0, signature);
        c_watch = 0;
        if (c_push_ps < 0) begin
          fail("calibration of sweep C saw no push into entry 3 of the response FIFO");
          return;
        end
        idle_edge = int'(c_push_ps / RING_PS) + 1;
        gap = (idle_edge - c_forward) % 3;
        $display("gate reset: case %0d, calibration %0d of sweep C: %s with the ring idle from edge %0d, entry 3 pushed at %s ns into the case with the read pointer at %0d",
                 cases, pass, signature, c_idle_edge, ns(c_push_ps), c_read_at_push);
        if (idle_edge - gap < c_forward) begin
          fail($sformatf("calibration of sweep C found the push at %s ns, before the reads have passed",
                         ns(c_push_ps)));
          return;
        end
        ready = (idle_edge == c_idle_edge && gap == c_gap && signature == "DDDD, first at E+0" &&
                 c_read_at_push == 4'd0);
        c_idle_edge = idle_edge;
        c_gap = gap;
      end
    end
    if (!ready) begin
      fail("calibration of sweep C found no stable push with entry 0 held");
      return;
    end
    $display("gate reset: sweep C, entry 0 still holds its answer when entry 3 is pushed at %s ns, and leaves at the next ring_clk edge %s ns later",
             ns(c_push_ps), ns(c_idle_edge * RING_PS - c_push_ps));

    probe_fifo(0, c_arrival_ps, c_latency_ps, source);
    meet = c_latency_ps[0] - c_arrival_ps[0];
    $display("gate reset: rst_n reaches the register side's state %s ns and the response FIFO's write pointer %s to %s ns after the pin, clk its storage %s to %s ns after its pin",
             ns(source), ns(c_arrival_ps[0]), ns(c_arrival_ps[1]), ns(c_latency_ps[0] < c_latency_ps[1] ? c_latency_ps[0] : c_latency_ps[1]),
             ns(c_latency_ps[0] < c_latency_ps[1] ? c_latency_ps[1] : c_latency_ps[0]));
    $display("gate reset: sweep C, rst_n meets the clk edge at offset %s ns, fine window %s to %s ns in %0d ps steps",
             ns(meet), ns(meet - early_ps), ns(meet + late_ps), fine_ps);
    sweep("sweep C", 3, meet - (early_ps - late_ps) / 2, clk_span_ps, coarse_b_ps, meet - early_ps,
          meet + late_ps);
  endtask

  task automatic sweep_d();
    string  signature;
    longint meet;
    longint source;
    longint take;
    longint lag;
    int     push_edge;
    bit     ready;
    $display("gate reset: sweep D starts at %s ns", ns(now_ps()));
    d_starts = 1;
    d_test_header = D_VICTIM_HEADER + 3;
    ready = 0;
    for (int pass = 1; pass <= 6 && !ready; pass++) begin
      d_takes.delete();
      d_pointers = '{6'bx, 6'bx};
      d_watch = 1;
      case_d(0, 0, signature);
      d_watch = 0;
      if (d_takes.size() < 10) begin
        fail($sformatf("calibration of sweep D saw the register side take %0d requests of 10", d_takes.size()));
        return;
      end
      take = d_takes[8];
      push_edge = int'((take - 1) / RING_PS);
      lag = take - push_edge * RING_PS;
      $display("gate reset: case %0d, calibration %0d of sweep D: %s with %0d STARTs, request pushed at edge %0d, entry 0 taken at %s ns into the case, %s ns after edge %0d",
               cases, pass, signature, d_starts, d_test_header + 2, ns(take), ns(lag), push_edge);
      if (lag > 2 * clk_longest_ps) begin
        if (d_starts == 3) begin
          fail("calibration of sweep D found no START count that takes entry 0 within two clk edges of a push");
          return;
        end
        d_starts++;
        continue;
      end
      if (push_edge - 2 < D_VICTIM_HEADER + 3) begin
        fail($sformatf("calibration of sweep D cannot push the request at edge %0d", push_edge));
        return;
      end
      // Pointers are write count then read count, three bits each: 1 and 0 before the push, 2 and 0 after
      ready = (push_edge - 2 == d_test_header && signature == "SPAN[0] new, CH_RANGE[1] new" &&
               d_pointers[0] === 6'o10 && d_pointers[1] === 6'o20);
      d_test_header = push_edge - 2;
    end
    if (!ready) begin
      fail("calibration of sweep D found no push with entry 0 untaken");
      return;
    end
    $display("gate reset: sweep D, entry 0 holds an untaken write when entry 1 is pushed at edge %0d, and is taken %s ns later",
             d_test_header + 2, ns(lag));

    probe_fifo(1, d_arrival_ps, d_latency_ps, source);
    meet = d_latency_ps[0] - d_arrival_ps[0];
    $display("gate reset: ring_rst_n reaches the ring side's framing and link flops %s ns and the request FIFO's write pointer %s to %s ns after the pin, ring_clk its storage %s to %s ns after its pin",
             ns(source), ns(d_arrival_ps[0]), ns(d_arrival_ps[1]), ns(d_latency_ps[0] < d_latency_ps[1] ? d_latency_ps[0] : d_latency_ps[1]),
             ns(d_latency_ps[0] < d_latency_ps[1] ? d_latency_ps[1] : d_latency_ps[0]));
    $display("gate reset: sweep D, ring_rst_n meets the ring_clk edge at offset %s ns, fine window %s to %s ns in %0d ps steps",
             ns(meet), ns(meet - early_ps), ns(meet + late_ps), fine_ps);
    sweep("sweep D", 4, meet - (early_ps - late_ps) / 2, ring_span_ps, coarse_a_ps, meet - early_ps,
          meet + late_ps);
  endtask

  initial begin
    string places;

    // Read the settings
    void'($value$plusargs("clk_period_ps=%d", clk_period_ps));
    void'($value$plusargs("clk_phase_ps=%d", clk_phase_ps));
    void'($value$plusargs("coarse_a_ps=%d", coarse_a_ps));
    void'($value$plusargs("coarse_b_ps=%d", coarse_b_ps));
    void'($value$plusargs("fine_ps=%d", fine_ps));
    void'($value$plusargs("early_ps=%d", early_ps));
    void'($value$plusargs("late_ps=%d", late_ps));
    void'($value$plusargs("sweeps=%s", sweeps));
    clk_span_ps = clk_period_ps;
    ring_span_ps = RING_PS;
    void'($value$plusargs("clk_span_ps=%d", clk_span_ps));
    void'($value$plusargs("ring_span_ps=%d", ring_span_ps));

    // Refuse a run without its clock
    if (clk_period_ps <= 0 || clk_phase_ps < 0) begin
      $display("gate reset: ERROR the run needs +clk_period_ps and +clk_phase_ps, given %0d and %0d",
               clk_period_ps, clk_phase_ps);
      $fatal(1, "gate reset: no clk period or phase");
    end
    if (!plan_cycle()) begin
      $display("gate reset: ERROR no whole number of clk periods of %s ns fills up to ten ring_clk periods",
               ns(clk_period_ps));
      $fatal(1, "gate reset: clk period without a cycle");
    end
    if (clk_span_ps <= 0 || ring_span_ps <= 0) begin
      $display("gate reset: ERROR spans of %0d and %0d ps", clk_span_ps, ring_span_ps);
      $fatal(1, "gate reset: spans not positive");
    end
    settings_read = 1;

    places = "";
    for (int i = 0; i < ring_periods; i++) begin
      places = {places, i == 0 ? "" : ", ", ns(clk_after_ring_ps(i))};
    end
    $display("gate reset: clk period %s ns, %0d clk periods fill %0d ring_clk periods, every case starts at the first ring_clk edge of that cycle",
             ns(clk_period_ps), clk_periods, ring_periods);
    $display("gate reset: clk edges %s ns after the ring_clk edges of the cycle, in turn", places);
    $display("gate reset: clk edges %s ns after ring_clk edges, coarse steps %0d and %0d ps, fine steps %0d ps, spans %0d ps across clk edges and %0d ps across ring_clk edges, sweeps %s",
             ns(clk_phase_ps), coarse_a_ps, coarse_b_ps, fine_ps, clk_span_ps, ring_span_ps, sweeps);

    for (int i = 0; i < sweeps.len(); i++) begin
      case (sweeps[i])
        "a": sweep_a();
        "w": sweep_b(0);
        "r": sweep_b(1);
        "c": sweep_c();
        "d": sweep_d();
        default: fail($sformatf("unknown sweep %s", sweeps.substr(i, i)));
      endcase
    end

    $display("gate reset: sweep A, held read answered with data in %0d cases and with an error in %0d of %0d",
             a_data, a_error, a_cases);
    $display("gate reset: sweep B write, SPAN[0] old in %0d cases and new in %0d of %0d", b_old[0], b_new[0],
             b_cases[0]);
    $display("gate reset: sweep B read, SPAN[0] old in %0d of %0d cases", b_old[1], b_cases[1]);
    $display("gate reset: sweep C, held reads answered with data %0d, with an error %0d, with a wrong word %0d, in %0d cases (read 0 with data in %0d)",
             c_data, c_error, c_wrong, c_cases, c_first_data);
    $display("gate reset: sweep D, SPAN[0] old %0d, new %0d, corrupt %0d, CH_RANGE[1] old %0d, new %0d, corrupt %0d, not read back in %0d, other registers changed in %0d, of %0d cases",
             d_victim[0], d_victim[1], d_victim[2], d_test[0], d_test[1], d_test[2], d_unread, d_others, d_cases);
    if (d_skipped > 0) begin
      $display("gate reset: sweep D, CH_RANGE[1] written without SPAN[0] in %0d cases", d_skipped);
    end
    if (errors != 0) begin
      $display("gate reset: first error %s", first_error);
    end
    $display("gate reset: finished, %0d cases, %0d responses, %0d errors", cases, responses, errors);
    $finish;
  end

  initial begin
    #40_000_000;
    fail("watchdog expired");
    $display("gate reset: first error %s", first_error);
    $display("gate reset: stopped by the watchdog, %0d cases, %0d errors", cases, errors);
    $finish;
  end

endmodule
