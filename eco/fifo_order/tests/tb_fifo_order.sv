// FIFO write order across resets

`timescale 1ns/1ps

// Storage write checks, bound into both FIFOs
// The run script names the storage's write address and full gate as the FIFO source writes them, so the
// same check watches wr_count's index bits in release 1.1 and the wr_index register in release 1.2.
module fifo_order_check #(
  parameter int WIDTH = 32
) (
  input logic             wr_clk,
  input logic             wr_rst_n,
  input logic             write,
  input logic [7:0]       pointer,
  input logic [7:0]       address,
  input logic             gate,
  input logic             rd_clk,
  input logic             rd_rst_n,
  input logic             rd_pop,
  input logic             rd_empty,
  input logic [WIDTH-1:0] rd_data
);

  real              wr_edge_time = -1.0;
  real              pop_time = -1.0;
  real              rd_reset_time = -1.0;
  bit               armed = 0;
  logic [WIDTH-1:0] shown = '0;
  int               address_moves = 0;
  int               address_strays = 0;
  int               gate_moves = 0;
  int               gate_strays = 0;
  int               pops = 0;
  int               shown_changes = 0;
  int               index_checks = 0;
  int               index_mismatches = 0;

  function automatic void report(string text);
    if (address_strays + gate_strays + shown_changes + index_mismatches <= 4) begin
      $display("ERROR at %0.3f ns: %m: %s", $realtime, text);
    end
  endfunction

  always @(posedge wr_clk) begin
    wr_edge_time = $realtime;
    armed = 1;
  end

  // Every write out of reset goes to the entry that the write pointer names
  always @(posedge wr_clk) begin
    if (wr_rst_n === 1'b1 && write === 1'b1) begin
      index_checks++;
      if (address !== pointer) begin
        index_mismatches++;
        report($sformatf("write to entry %0d while the write pointer names entry %0d", address, pointer));
      end
    end
  end

  // Address and gate move only at the write clock edge
  always @(address) begin
    if (armed && $realtime == wr_edge_time) begin
      address_moves++;
    end else if (armed) begin
      address_strays++;
      report($sformatf("storage write address changed to %0d away from a write clock edge (last edge %0.3f ns)",
                       address, wr_edge_time));
    end
  end

  always @(gate) begin
    if (armed && $realtime == wr_edge_time) begin
      gate_moves++;
    end else if (armed) begin
      gate_strays++;
      report($sformatf("storage full gate changed to %b away from a write clock edge (last edge %0.3f ns)", gate,
                       wr_edge_time));
    end
  end

  // Shown word changes only when popped or at the read side's reset
  always @(posedge rd_clk) begin
    if (rd_pop === 1'b1 && rd_empty === 1'b0) begin
      pop_time = $realtime;
      pops++;
    end
  end

  always @(negedge rd_rst_n) begin
    rd_reset_time = $realtime;
  end

  always @(rd_data) begin
    if (armed && rd_empty === 1'b0 && rd_rst_n === 1'b1 && $realtime != pop_time && $realtime != rd_reset_time) begin
      shown_changes++;
      report($sformatf("word %h shown to the read side changed to %h without a pop", shown, rd_data));
    end
    shown = rd_data;
  end

endmodule

bind aclr_async_fifo fifo_order_check #(
  .WIDTH (WIDTH)
) u_order_check (
  .wr_clk   (wr_clk),
  .wr_rst_n (wr_rst_n),
  .write    (write),
  .pointer  (8'(wr_count[INDEX_BITS-1:0])),
  .address  (`STORE_ADDRESS),
  .gate     (`STORE_GATE),
  .rd_clk   (rd_clk),
  .rd_rst_n (rd_rst_n),
  .rd_pop   (rd_pop),
  .rd_empty (rd_empty),
  .rd_data  (rd_data)
);

module tb_fifo_order;

  localparam logic [3:0] STOP_ID = 4'd5;
  localparam logic [3:0] OTHER_STOP = 4'd3;
  localparam real        START = 100.0;
  localparam real        RING_PERIOD = 40.0;
  localparam int         CASES = 8;
  localparam real        REQUEST_OFFSETS [CASES] = '{0.3, 1.0, 1.7, 2.4, 2.9, 3.5, 8.0, 17.0};
  localparam real        RESPONSE_OFFSETS [CASES] = '{0.3, 1.0, 1.7, 2.4, 2.9, 3.5, 7.0, 12.0};

  // Settings
  real clk_phase = 5.3;
  real hold = 3.0;

  // Pins
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_pin = 1'b0;
  logic        ring_rst_pin = 1'b0;
  logic        sync_rst_n;
  logic        ring_sync_rst_n;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [15:0] ring_out_data;
  logic        req_valid;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        req_pop;
  logic        rsp_push = 1'b0;
  logic [31:0] rsp_data = 32'd0;
  logic        rsp_full;

  // Clocks, three clk periods to one ring_clk period so that the phase stays put
  initial begin
    void'($value$plusargs("clk_phase=%f", clk_phase));
    void'($value$plusargs("hold=%f", hold));
    fork
      begin
        #(START);
        forever begin
          ring_clk = 1'b1;
          #20;
          ring_clk = 1'b0;
          #20;
        end
      end
      begin
        #(START + clk_phase);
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

  // The clk edge at or before a time
  function automatic real clk_edge_before(real limit);
    real base;
    real best;
    real edges [3] = '{0.0, 13.333, 26.667};
    base = START + clk_phase + RING_PERIOD * $floor((limit - START - clk_phase) / RING_PERIOD);
    best = base - RING_PERIOD + edges[2];
    foreach (edges[i]) begin
      if (base + edges[i] <= limit + 0.0001) begin
        best = base + edges[i];
      end
    end
    return best;
  endfunction

  aclr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_pin),
    .scan_mode (1'b0),
    .rst_n_out (sync_rst_n)
  );

  aclr_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_pin),
    .scan_mode (1'b0),
    .rst_n_out (ring_sync_rst_n)
  );

  aclr_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_pop        (req_pop),
    .rsp_push       (rsp_push),
    .rsp_data       (rsp_data),
    .rsp_error      (1'b0),
    .rsp_full       (rsp_full)
  );

  // Errors by check
  int    errors = 0;
  string first_error = "";
  int    failed [string];

  function automatic void fail(string check, string text);
    errors++;
    failed[check] = failed.exists(check) ? failed[check] + 1 : 1;
    if (errors == 1) begin
      first_error = $sformatf("at %0.3f ns: %s", $realtime, text);
    end
    if (errors <= 12) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // Edge bookkeeping
  real ring_edge_time = -1.0;
  int  ring_edges = 0;

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
    ring_edges++;
  end

  task automatic wait_ring_edges(int count);
    repeat (count) begin
      @(posedge ring_clk);
    end
  endtask

  // Ring master, driving beats at the falling edge
  typedef struct packed {
    logic        valid;
    logic        first;
    logic [15:0] data;
  } beat_t;

  beat_t tx [$];
  bit    tx_mark [$];
  bit    flood = 0;
  int    other_count = 0;
  real   mark_time = -1.0;
  event  mark_sent;

  function automatic void send_packet(logic [1:0] command, logic [3:0] stop, logic [9:0] addr, logic [31:0] data,
                                      bit mark);
    tx.push_back({1'b1, 1'b1, command, stop, addr});
    tx.push_back({1'b1, 1'b0, data[31:16]});
    tx.push_back({1'b1, 1'b0, data[15:0]});
    tx_mark.push_back(0);
    tx_mark.push_back(0);
    tx_mark.push_back(mark);
  endfunction

  function automatic void send_other();
    send_packet(2'd0, OTHER_STOP, 10'(other_count), {16'hA000 | 16'(other_count), 16'h5000 | 16'(other_count)}, 0);
    other_count++;
  endfunction

  always @(negedge ring_clk) begin
    beat_t beat;
    bit    mark;
    if (tx.size() == 0 && flood) begin
      send_other();
    end
    beat = '0;
    mark = 0;
    if (tx.size() > 0) begin
      beat = tx.pop_front();
      mark = tx_mark.pop_front();
    end
    ring_in_valid = beat.valid;
    ring_in_first = beat.first;
    ring_in_data = beat.data;
    if (mark) begin
      mark_time = $realtime;
      -> mark_sent;
    end
  end

  // Reads and their responses
  typedef struct {
    int         tag;
    logic [9:0] addr;
    bit         error_ok;
  } read_t;

  read_t       pending [$];
  logic [31:0] answers [int];
  int          tag_count = 0;
  int          reply_left = 0;
  read_t       reply_read;
  bit          reply_error = 0;
  logic [15:0] reply_high = '0;
  int          data_responses = 0;
  int          error_responses = 0;
  int          wrong_words = 0;

  function automatic logic [31:0] answer_value(int tag);
    return {8'hA5, 8'(tag), 16'(tag * 16'h1357 + 16'h0101)};
  endfunction

  function automatic void send_read();
    read_t read;
    read.tag = tag_count++;
    read.addr = 10'h100 + 10'(read.tag % 64);
    read.error_ok = 0;
    pending.push_back(read);
    send_packet(2'd1, STOP_ID, read.addr, 32'(read.tag), 0);
  endfunction

  function automatic void start_response(logic [15:0] header);
    reply_left = 2;
    reply_error = header[14];
    if (pending.size() == 0) begin
      fail("response", $sformatf("response header %h with no read outstanding", header));
      reply_read.tag = -1;
      return;
    end
    reply_read = pending.pop_front();
    if (header[9:0] !== reply_read.addr) begin
      fail("response", $sformatf("response header %h, the oldest unanswered read is read %0d of %h", header,
                                 reply_read.tag, reply_read.addr));
    end
    if (reply_error && !reply_read.error_ok) begin
      fail("response", $sformatf("error response to read %0d of %h outside a reset", reply_read.tag,
                                 reply_read.addr));
    end
  endfunction

  function automatic void finish_response(logic [31:0] data);
    if (reply_read.tag < 0) begin
      return;
    end
    if (reply_error) begin
      error_responses++;
      return;
    end
    data_responses++;
    if (!answers.exists(reply_read.tag)) begin
      wrong_words++;
      fail("response", $sformatf("response to read %0d carries %h, the register side never answered that read",
                                 reply_read.tag, data));
    end else if (data !== answers[reply_read.tag]) begin
      wrong_words++;
      fail("response", $sformatf("response to read %0d carries %h, the register side answered %h", reply_read.tag,
                                 data, answers[reply_read.tag]));
    end
  endfunction

  // Watch the beat that the stop sent at the previous edge
  always @(posedge ring_clk) begin
    if (ring_sync_rst_n !== 1'b1) begin
      reply_left = 0;
    end else if (reply_left > 0) begin
      if (ring_out_valid !== 1'b1 || ring_out_first !== 1'b0) begin
        fail("response", $sformatf("beat %0d of the response to read %0d is not a data beat", 4 - reply_left,
                                   reply_read.tag));
        reply_left = 0;
      end else begin
        if (reply_left == 2) begin
          reply_high = ring_out_data;
        end else begin
          finish_response({reply_high, ring_out_data});
        end
        reply_left--;
      end
    end else if (ring_out_valid === 1'b1 && ring_out_first === 1'b1 && ring_out_data[15] === 1'b1 &&
                 ring_out_data[13:10] === STOP_ID) begin
      start_response(ring_out_data);
    end
  end

  task automatic wait_responses(string name);
    int waited;
    waited = 0;
    while ((pending.size() > 0 || reply_left > 0) && waited < 120) begin
      @(posedge ring_clk);
      waited++;
    end
    if (pending.size() > 0) begin
      fail("response", $sformatf("%s: %0d reads never answered, the oldest is read %0d", name, pending.size(),
                                 pending[0].tag));
      pending.delete();
    end
  endtask

  // Register side
  // Writes are taken while take_on is set. Reads are answered one by one, popping the request and pushing
  // the response at the same clk edge as the register unit does.
  bit          take_on = 0;
  logic        answer_pop = 1'b0;
  logic [42:0] expected [$];
  int          words_taken = 0;

  assign req_pop = (take_on & req_valid) | answer_pop;

  always @(posedge clk) begin
    logic [42:0] word;
    if (take_on && req_valid === 1'b1) begin
      word = {req_write, req_addr, req_wdata};
      words_taken++;
      if (expected.size() == 0) begin
        fail("request word", $sformatf("register side took %h, which is no write still waiting", word));
      end else if (word !== expected[0]) begin
        fail("request word", $sformatf("register side took %h, the oldest write waiting is %h", word, expected[0]));
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
      end
    end
  end

  // A reset of the read side drops every write that waits
  always @(negedge u_ring.clk_fifo_rst_n) begin
    expected.delete();
  end

  int write_count = 0;

  function automatic logic [42:0] send_write(bit mark);
    logic [9:0]  addr;
    logic [31:0] data;
    addr = 10'h010 + 10'(write_count % 32);
    data = {16'hC0DE ^ 16'(write_count), 16'(write_count * 16'h0F1D + 16'h0707)};
    write_count++;
    send_packet(2'd0, STOP_ID, addr, data, mark);
    return {1'b1, addr, data};
  endfunction

  task automatic answer_read();
    int waited;
    int tag;
    waited = 0;
    @(posedge clk);
    #0.5;
    while (!(req_valid === 1'b1 && req_write === 1'b0) && waited < 40) begin
      @(posedge clk);
      #0.5;
      waited++;
    end
    if (req_valid !== 1'b1 || req_write !== 1'b0) begin
      fail("precondition", "no read reached the register side within 40 clk edges");
      return;
    end
    if (rsp_full !== 1'b0) begin
      fail("precondition", "response FIFO full before a read that the ring allows");
    end
    tag = int'(req_wdata);
    answers[tag] = answer_value(tag);
    answer_pop = 1'b1;
    rsp_push = 1'b1;
    rsp_data = answers[tag];
    @(posedge clk);
    #0.5;
    answer_pop = 1'b0;
    rsp_push = 1'b0;
  endtask

  // Resets
  task automatic reset_both();
    flood = 0;
    take_on = 0;
    answer_pop = 1'b0;
    rsp_push = 1'b0;
    rst_pin = 1'b0;
    ring_rst_pin = 1'b0;
    wait_ring_edges(4);
    tx.delete();
    tx_mark.delete();
    pending.delete();
    expected.delete();
    reply_left = 0;
    #7;
    rst_pin = 1'b1;
    ring_rst_pin = 1'b1;
    wait_link("reset");
  endtask

  task automatic wait_link(string name);
    int waited;
    waited = 0;
    while (!(u_ring.ring_fifo_rst_n === 1'b1 && u_ring.clk_fifo_rst_n === 1'b1) && waited < 100) begin
      @(posedge ring_clk);
      waited++;
    end
    if (u_ring.ring_fifo_rst_n !== 1'b1 || u_ring.clk_fifo_rst_n !== 1'b1) begin
      fail("precondition", $sformatf("%s: FIFO sides still held 100 ring_clk edges after the release", name));
    end
    wait_ring_edges(4);
  endtask

  // Late push: the reset reaches the flops that end the push only after hold ns
  // The request FIFO's push is held by forcing the ring-domain flops in its logic cone to their values before
  // the reset. The response FIFO's push comes from the register side, which this testbench plays, so its
  // pin is held instead.
  logic       held_link;
  logic [1:0] held_beat_pos;
  logic       held_local;
  logic [3:0] held_pending_count;
  bit         hold_ring = 0;
  bit         hold_clk = 0;
  int         held_edges = 0;

  always @(posedge ring_clk) begin
    if (hold_ring) begin
      held_edges++;
    end
  end

  always @(posedge clk) begin
    if (hold_clk) begin
      held_edges++;
    end
  end

  // A released variable keeps its forced value until its flop next assigns it, so the flops are forced to
  // their reset values before the release, as the reset still holds them there.
  task automatic fall_ring_reset_held();
    held_link = u_ring.u_link_sync.q;
    held_beat_pos = u_ring.beat_pos;
    held_local = u_ring.packet_local;
    held_pending_count = u_ring.pending_count;
    force u_ring.u_link_sync.q = held_link;
    force u_ring.beat_pos = held_beat_pos;
    force u_ring.packet_local = held_local;
    force u_ring.pending_count = held_pending_count;
    hold_ring = 1;
    ring_rst_pin = 1'b0;
    fork
      begin
        #(hold);
        hold_ring = 0;
        force u_ring.u_link_sync.q = 1'b0;
        force u_ring.beat_pos = 2'd0;
        force u_ring.packet_local = 1'b0;
        force u_ring.pending_count = 4'd0;
        release u_ring.u_link_sync.q;
        release u_ring.beat_pos;
        release u_ring.packet_local;
        release u_ring.pending_count;
      end
    join_none
  endtask

  task automatic fall_clk_reset_held();
    hold_clk = 1;
    rst_pin = 1'b0;
    foreach (pending[i]) begin
      pending[i].error_ok = 1;
    end
    fork
      begin
        #(hold);
        hold_clk = 0;
        rsp_push = 1'b0;
        answer_pop = 1'b0;
      end
    join_none
  endtask

  // Case results
  int cases = 0;
  int held_cases [string];

  task automatic end_case(string name, real offset, int errors_before, int edges_before);
    int held;
    held = held_edges - edges_before;
    if (held > 0) begin
      held_cases[name] = held_cases.exists(name) ? held_cases[name] + 1 : 1;
    end
    $display("[%0.1f ns] fifo order: %s, reset %0.3f ns before the push edge, push held over %0d write edges: %s",
             $realtime, name, offset, held, errors == errors_before ? "ok" : $sformatf("%0d errors",
             errors - errors_before));
  endtask

  function automatic void check_pointers(string name, string fifo, int write_now, int write_want, int read_now,
                                         int read_want, logic empty, logic full, logic full_want);
    if (write_now != write_want || read_now != read_want || empty !== 1'b0 || full !== full_want) begin
      fail("precondition", $sformatf("%s: %s FIFO write count %0d, read count %0d, empty %b, full %b at the reset, expected %0d, %0d, 0, %b",
                                     name, fifo, write_now, read_now, empty, full, write_want, read_want,
                                     full_want));
    end
  endfunction

  // Request FIFO: ring_rst_n falls before the ring_clk edge of a push, with entry 0 shown to the register side
  // With full set, the FIFO holds four writes from entry 0 on after one lap, and the push is refused as full.
  task automatic request_case(bit full, real offset);
    string       name;
    int          errors_before;
    int          edges_before;
    int          waited;
    real         push_edge;
    logic [42:0] word;
    name = full ? "request FIFO full" : "request FIFO entry 0";
    cases++;
    errors_before = errors;
    edges_before = held_edges;
    reset_both();

    if (full) begin
      take_on = 1;
      repeat (4) begin
        expected.push_back(send_write(0));
      end
      waited = 0;
      while ((expected.size() > 0 || tx.size() > 0) && waited < 60) begin
        @(posedge ring_clk);
        waited++;
      end
      take_on = 0;
      if (expected.size() > 0) begin
        fail("precondition", $sformatf("%s: %0d writes of the first lap never reached the register side", name,
                                       expected.size()));
      end
    end
    repeat (full ? 4 : 1) begin
      expected.push_back(send_write(0));
    end
    wait (tx.size() == 0);
    wait_ring_edges(4);

    // Write under test
    word = send_write(1);
    @(mark_sent);
    push_edge = mark_time + RING_PERIOD / 2.0;
    #(push_edge - offset - $realtime);
    check_pointers(name, "request", u_ring.u_request_fifo.wr_count, full ? 0 : 1, u_ring.u_request_fifo.rd_count,
                   full ? 4 : 0, u_ring.u_request_fifo.rd_empty, u_ring.req_full, full);
    if (expected.size() == 0 || req_valid !== 1'b1 || {req_write, req_addr, req_wdata} !== expected[0]) begin
      fail("precondition", $sformatf("%s: register side shown %h with %0d writes waiting", name,
                                     {req_write, req_addr, req_wdata}, expected.size()));
    end
    fall_ring_reset_held();
    take_on = 1;

    // Release, then the first write after the reset
    wait_ring_edges(8);
    #10;
    ring_rst_pin = 1'b1;
    wait_link(name);
    if (expected.size() > 0) begin
      fail("precondition", $sformatf("%s: writes waiting after the reset", name));
      expected.delete();
    end
    word = send_write(0);
    expected.push_back(word);
    waited = 0;
    while (expected.size() > 0 && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    if (expected.size() > 0) begin
      fail("request word", $sformatf("%s: write %h sent after the reset never reached the register side", name,
                                     word));
    end
    take_on = 0;
    end_case(name, offset, errors_before, edges_before);
  endtask

  // Push a word that no read asks for
  task automatic push_filler();
    @(posedge clk);
    #0.5;
    if (rsp_full !== 1'b0) begin
      fail("precondition", "response FIFO full before all filler words are in");
    end
    rsp_push = 1'b1;
    rsp_data = 32'hF111_0000 | 32'(tag_count);
    @(posedge clk);
    #0.5;
    rsp_push = 1'b0;
  endtask

  // Response FIFO: rst_n falls before the clk edge of a push, with entry 0 shown to the ring side
  // Packets for another stop hold the answers to four reads back until the first ring_clk edge after the
  // push, where entry 0 may leave. The request FIFO holds no more than four reads, and any later read would
  // open a slot for a response, so the full case fills entries 4 to 7 with words pushed at the pin after one
  // lap. Its push under test is also driven at the pin, because the ring stop's limit of eight reads keeps
  // the register unit from pushing into a full FIFO.
  task automatic response_case(bit full, real offset);
    string name;
    int    errors_before;
    int    edges_before;
    int    others_before;
    real   idle_edge;
    real   push_edge;
    real   before_edge;
    name = full ? "response FIFO full" : "response FIFO entry 0";
    cases++;
    errors_before = errors;
    edges_before = held_edges;
    reset_both();

    if (full) begin
      repeat (8) begin
        send_read();
      end
      repeat (8) begin
        answer_read();
      end
      wait_responses(name);
    end
    repeat (4) begin
      send_read();
    end
    others_before = other_count;
    flood = 1;
    wait (other_count > others_before);
    repeat (full ? 4 : 3) begin
      answer_read();
    end
    if (full) begin
      repeat (4) begin
        push_filler();
      end
    end

    // Let the last packet for another stop pass at the ring_clk edge before the first one after the push
    @(posedge ring_clk);
    #1;
    flood = 0;
    send_other();
    send_other();
    idle_edge = ring_edge_time + RING_PERIOD * (tx.size() + 1);
    push_edge = clk_edge_before(idle_edge - 0.5);
    before_edge = clk_edge_before(push_edge - 0.1);
    #(before_edge + 0.5 - $realtime);
    if (full) begin
      rsp_push = 1'b1;
      rsp_data = 32'hDEAD_0000 | 32'(cases);
    end else begin
      if (req_valid !== 1'b1 || req_write !== 1'b0 || int'(req_wdata) != pending[3].tag) begin
        fail("precondition", $sformatf("%s: register side not shown read %0d", name, pending[3].tag));
      end
      answer_pop = 1'b1;
      rsp_push = 1'b1;
      rsp_data = answer_value(pending[3].tag);
    end
    #(push_edge - offset - $realtime);
    check_pointers(name, "response", u_ring.u_response_fifo.wr_count, full ? 0 : 3,
                   u_ring.u_response_fifo.rd_count, full ? 8 : 0, u_ring.u_response_fifo.rd_empty, rsp_full, full);
    fall_clk_reset_held();
    wait_responses(name);

    // Release, then the first read after the reset
    #10;
    rst_pin = 1'b1;
    wait_link(name);
    send_read();
    answer_read();
    wait_responses(name);
    end_case(name, offset, errors_before, edges_before);
  endtask

  // Totals of the bound checks
  function automatic void bound_totals(string fifo, int address_moves, int address_strays, int gate_moves,
                                       int gate_strays, int pops, int shown_changes, int index_checks,
                                       int index_mismatches);
    $display("checks: %s FIFO write address moved %0d times at write edges and %0d times between, full gate %0d and %0d; %0d words popped, %0d shown words changed",
             fifo, address_moves, address_strays, gate_moves, gate_strays, pops, shown_changes);
    if (address_strays > 0) begin
      fail("write address", $sformatf("%s FIFO write address moved %0d times between write edges", fifo,
                                      address_strays));
    end
    if (gate_strays > 0) begin
      fail("full gate", $sformatf("%s FIFO full gate moved %0d times between write edges", fifo, gate_strays));
    end
    $display("checks: %s FIFO wrote %0d times out of reset, %0d times away from the write pointer's entry", fifo,
             index_checks, index_mismatches);
    if (index_mismatches > 0) begin
      fail("write index", $sformatf("%s FIFO wrote %0d times away from the write pointer's entry", fifo,
                                    index_mismatches));
    end
    if (shown_changes > 0) begin
      fail("shown word", $sformatf("%s FIFO changed %0d words that its read side showed", fifo, shown_changes));
    end
    if (address_moves == 0 || gate_moves == 0 || pops == 0) begin
      fail("coverage", $sformatf("%s FIFO storage checks saw no address move, gate move or pop", fifo));
    end
  endfunction

  initial begin
    string names [4] = '{"request FIFO entry 0", "request FIFO full", "response FIFO entry 0", "response FIFO full"};
    #1;
    $display("fifo order: clk edges %0.3f ns after ring_clk edges, push held %0.3f ns after the reset", clk_phase,
             hold);
    for (int i = 0; i < CASES; i++) begin
      request_case(0, REQUEST_OFFSETS[i]);
    end
    for (int i = 0; i < CASES; i++) begin
      request_case(1, REQUEST_OFFSETS[i]);
    end
    for (int i = 0; i < CASES; i++) begin
      response_case(0, RESPONSE_OFFSETS[i]);
    end
    for (int i = 0; i < CASES; i++) begin
      response_case(1, RESPONSE_OFFSETS[i]);
    end

    bound_totals("request", u_ring.u_request_fifo.u_order_check.address_moves,
                 u_ring.u_request_fifo.u_order_check.address_strays, u_ring.u_request_fifo.u_order_check.gate_moves,
                 u_ring.u_request_fifo.u_order_check.gate_strays, u_ring.u_request_fifo.u_order_check.pops,
                 u_ring.u_request_fifo.u_order_check.shown_changes, u_ring.u_request_fifo.u_order_check.index_checks,
                 u_ring.u_request_fifo.u_order_check.index_mismatches);
    bound_totals("response", u_ring.u_response_fifo.u_order_check.address_moves,
                 u_ring.u_response_fifo.u_order_check.address_strays, u_ring.u_response_fifo.u_order_check.gate_moves,
                 u_ring.u_response_fifo.u_order_check.gate_strays, u_ring.u_response_fifo.u_order_check.pops,
                 u_ring.u_response_fifo.u_order_check.shown_changes, u_ring.u_response_fifo.u_order_check.index_checks,
                 u_ring.u_response_fifo.u_order_check.index_mismatches);
    $display("checks: %0d cases, %0d writes taken, %0d responses with data, %0d with an error, %0d wrong words",
             cases, words_taken, data_responses, error_responses, wrong_words);
    foreach (names[i]) begin
      if (!held_cases.exists(names[i])) begin
        fail("coverage", $sformatf("no case of %s held the push over a write edge", names[i]));
      end
    end
    foreach (failed[check]) begin
      $display("checks: %s failed %0d times", check, failed[check]);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("first error %s", first_error);
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    fail("watchdog", "watchdog expired");
    $display("first error %s", first_error);
    $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
