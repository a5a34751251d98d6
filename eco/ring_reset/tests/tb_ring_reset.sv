// Ring stop reset crossing testbench

`timescale 1ns/1ps

module tb_ring_reset;

  localparam logic [3:0] STOP_ID = 4'd5;
  localparam int PENDING = 8;
  localparam int WORDS = 1024;

  typedef struct {
    logic        valid;
    logic        first;
    logic [15:0] data;
    bit          local_read;
    bit          promised;
  } beat_t;

  typedef struct {
    logic [9:0]  addr;
    logic [31:0] tag;
    bit          error_allowed;
    bit          error_required;
    bit          promised;
  } read_t;

  typedef struct {
    logic [9:0]  addr;
    logic [31:0] data;
    bit          drop_allowed;
    bit          promised;
    int          clk_epoch;
    int          ring_epoch;
  } write_t;

  typedef struct {
    logic [9:0]  addr;
    bit          refused;
    bit          taken;
    int          clk_epoch;
    int          ring_epoch;
  } sent_read_t;

  // Clocks and reset pins
  real  clk_period = 13.333;
  real  ring_period = 40.0;
  real  ring_phase = 0.0;
  int   seed = 1;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_pin = 1'b1;
  logic ring_rst_pin = 1'b1;
  logic sync_rst_n;
  logic ring_sync_rst_n;

  // Ring pins
  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  bit          ring_in_promised = 0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [15:0] ring_out_data;

  // Clock side of the FIFOs
  logic        req_valid;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        req_pop;
  logic        rsp_push;
  logic [31:0] rsp_data;
  logic        rsp_full;

  int    errors = 0;
  string first_error = "";

  function automatic void fail(string text);
    errors++;
    if (errors == 1) begin
      first_error = $sformatf("at %0.3f ns: %s", $realtime, text);
    end
    if (errors <= 12) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  initial begin
    void'($value$plusargs("clk_period=%f", clk_period));
    void'($value$plusargs("ring_period=%f", ring_period));
    void'($value$plusargs("ring_phase=%f", ring_phase));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Keep the reply wait at about five ring_clk periods at any clock ratio
    // A fast clk side otherwise answers every read before the next one has passed, and no responses queue up.
    clk_delay_max = int'(16.0 * 13.333 * ring_period / (40.0 * clk_period));

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  end

  // Reset synchronizers as in the top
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

  // FIFO sides change only on their own clock or reset
  // The times are recorded with blocking assignments in processes woken by the edge itself, so they are set
  // before the nonblocking updates of the pointers and before any later delta of the same time step.
  real ring_edge_time = -1.0;
  real clk_edge_time = -1.0;
  real ring_reset_time = -1.0;
  real clk_reset_time = -1.0;
  bit  timing_armed = 0;
  int  timing_checks = 0;
  int  timing_failures = 0;
  int  timing_failed [string];

  always @(posedge ring_clk) ring_edge_time = $realtime;
  always @(posedge clk) clk_edge_time = $realtime;
  always @(negedge ring_sync_rst_n) ring_reset_time = $realtime;
  always @(negedge sync_rst_n) clk_reset_time = $realtime;

  function automatic string time_text(real value);
    if (value < 0.0) begin
      return "never";
    end
    return $sformatf("%0.3f ns", value);
  endfunction

  function automatic void check_timing(string name, bit ring_side);
    if (!timing_armed) begin
      return;
    end
    timing_checks++;
    if (ring_side && $realtime != ring_edge_time && $realtime != ring_reset_time) begin
      timing_failures++;
      timing_failed[name] = timing_failed.exists(name) ? timing_failed[name] + 1 : 1;
      fail($sformatf("%s (ring_clk side) changed away from a ring_clk edge and a ring_rst_n fall (last ring_clk edge %0.3f ns, ring_rst_n fell %s, rst_n fell %s)",
                     name, ring_edge_time, time_text(ring_reset_time), time_text(clk_reset_time)));
    end
    if (!ring_side && $realtime != clk_edge_time && $realtime != clk_reset_time) begin
      timing_failures++;
      timing_failed[name] = timing_failed.exists(name) ? timing_failed[name] + 1 : 1;
      fail($sformatf("%s (clk side) changed away from a clk edge and a rst_n fall (last clk edge %0.3f ns, rst_n fell %s, ring_rst_n fell %s)",
                     name, clk_edge_time, time_text(clk_reset_time), time_text(ring_reset_time)));
    end
  endfunction

  always @(u_ring.u_request_fifo.wr_count) check_timing("request FIFO wr_count", 1);
  always @(u_ring.u_request_fifo.wr_gray) check_timing("request FIFO wr_gray", 1);
  always @(u_ring.u_request_fifo.wr_full) check_timing("request FIFO wr_full", 1);
  always @(u_ring.u_request_fifo.rd_count) check_timing("request FIFO rd_count", 0);
  always @(u_ring.u_request_fifo.rd_gray) check_timing("request FIFO rd_gray", 0);
  always @(u_ring.u_response_fifo.wr_count) check_timing("response FIFO wr_count", 0);
  always @(u_ring.u_response_fifo.wr_gray) check_timing("response FIFO wr_gray", 0);
  always @(u_ring.u_response_fifo.wr_full) check_timing("response FIFO wr_full", 0);
  always @(u_ring.u_response_fifo.rd_count) check_timing("response FIFO rd_count", 1);
  always @(u_ring.u_response_fifo.rd_gray) check_timing("response FIFO rd_gray", 1);

  // Watch the head entry while the read side sees it
  // A change of rd_data is checked when rd_empty is 0 now or was 0 at the start of this time step, because the
  // process watching rd_empty may run before or after the one watching rd_data.
  logic request_empty_seen = 1'b1;
  logic request_empty_prior = 1'b1;
  real  request_empty_time = -1.0;
  logic response_empty_seen = 1'b1;
  logic response_empty_prior = 1'b1;
  real  response_empty_time = -1.0;

  always @(u_ring.u_request_fifo.rd_empty) begin
    check_timing("request FIFO rd_empty", 0);
    if ($realtime != request_empty_time) begin
      request_empty_prior = request_empty_seen;
      request_empty_time = $realtime;
    end
    request_empty_seen = u_ring.u_request_fifo.rd_empty;
  end

  always @(u_ring.u_response_fifo.rd_empty) begin
    check_timing("response FIFO rd_empty", 1);
    if ($realtime != response_empty_time) begin
      response_empty_prior = response_empty_seen;
      response_empty_time = $realtime;
    end
    response_empty_seen = u_ring.u_response_fifo.rd_empty;
  end

  always @(u_ring.u_request_fifo.rd_data) begin
    if (u_ring.u_request_fifo.rd_empty === 1'b0 ||
        ($realtime == request_empty_time ? request_empty_prior === 1'b0 : request_empty_seen === 1'b0)) begin
      check_timing("request FIFO rd_data", 0);
    end
  end

  always @(u_ring.u_response_fifo.rd_data) begin
    if (u_ring.u_response_fifo.rd_empty === 1'b0 ||
        ($realtime == response_empty_time ? response_empty_prior === 1'b0 : response_empty_seen === 1'b0)) begin
      check_timing("response FIFO rd_data", 1);
    end
  end

  // Traffic settings
  bit          traffic_on = 0;
  bit          flood = 0;
  int          read_weight = 5;
  int          write_weight = 2;
  int          other_weight = 5;
  int          idle_percent = 3;
  int          read_limit = 7;
  logic [31:0] read_tag = 32'h5EAD_0000;
  logic [15:0] write_tag = 16'd0;
  logic [9:0]  hot_base = '0;

  // Scoreboard state
  beat_t       tx [$];
  int          tx_reads = 0;
  beat_t       forward_expected [$];
  read_t       pending [$];
  write_t      writes_expected [$];
  sent_read_t  sent_reads [logic [31:0]];
  logic [31:0] answered [logic [31:0]];
  logic [31:0] registers [WORDS];

  int          ring_edge_count = 0;
  int          edges_after_clk_fall = 1000;
  int          edges_after_clk_rise = 1000;
  int          edges_after_ring_rise = 1000;
  real         clk_fall_at = -1.0;
  real         clk_rise_at = -1.0;
  real         ring_fall_at = -1.0;
  real         ring_rise_at = -1.0;
  real         clk_fall_phase = 0.0;
  real         ring_fall_phase = 0.0;
  int          clk_resets = 0;
  int          ring_resets = 0;
  int          ring_released = 0;

  int          in_beat = 0;
  bit          in_local = 0;
  bit          in_write = 0;
  bit          in_error = 0;
  bit          in_promised = 0;
  logic [9:0]  in_addr = '0;
  logic [15:0] in_high = '0;

  int          reply_left = 0;
  bit          reply_error = 0;
  read_t       reply_read;
  logic [15:0] reply_high = '0;
  int          forward_left = 0;

  // Promised access after a reset
  bit          promise_armed = 0;
  bit          promise_sent = 0;
  bit          promise_done = 0;
  bit          promise_write = 0;
  int          promise_edge = 0;
  string       promise_text = "";

  // Check counts and statistics
  int check_headers = 0;
  int check_data = 0;
  int check_writes = 0;
  int check_takes = 0;
  int check_forwarded = 0;
  int check_idle = 0;
  int check_promised = 0;
  int check_settled = 0;
  int stat_responses = 0;
  int stat_error_responses = 0;
  int stat_refused = 0;
  int stat_full_requests = 0;
  int stat_dropped_writes = 0;
  int stat_clk_dropped_reads = 0;
  int stat_clk_resets = 0;
  int stat_ring_resets = 0;
  int stat_busy_resets = 0;
  int stat_mid_packet = 0;
  int stat_full_at_reset = 0;
  int stat_backlog_at_reset = 0;
  int stat_promised_reads = 0;
  int stat_promised_writes = 0;
  int stat_cases = 0;

  function automatic bit clk_window();
    return rst_pin !== 1'b1 || edges_after_clk_rise < 5 || edges_after_clk_fall < 7;
  endfunction

  // Mark what a clk reset may drop
  function automatic void note_clk_fall();
    clk_fall_at = $realtime;
    clk_fall_phase = $realtime - ring_edge_time;
    edges_after_clk_fall = 0;
    clk_resets++;
    stat_clk_resets++;
    in_error = 1;
    foreach (pending[i]) begin
      pending[i].error_allowed = 1;
    end
    foreach (writes_expected[i]) begin
      writes_expected[i].drop_allowed = 1;
    end
    if (in_beat != 0) begin
      stat_mid_packet++;
    end
    if (u_ring.u_request_fifo.rd_empty === 1'b0 && u_ring.u_response_fifo.rd_empty === 1'b0) begin
      stat_busy_resets++;
    end
  endfunction

  // Forget what a ring reset loses
  function automatic void note_ring_fall();
    ring_fall_at = $realtime;
    ring_fall_phase = $realtime - clk_edge_time;
    ring_resets++;
    stat_ring_resets++;
    if (in_beat != 0) begin
      stat_mid_packet++;
    end
    if (u_ring.u_request_fifo.rd_empty === 1'b0 && u_ring.u_response_fifo.rd_empty === 1'b0) begin
      stat_busy_resets++;
    end
    tx.delete();
    tx_reads = 0;
    traffic_on = 0;
    forward_expected.delete();
    pending.delete();
    reply_left = 0;
    forward_left = 0;
    in_beat = 0;
    foreach (writes_expected[i]) begin
      writes_expected[i].drop_allowed = 1;
    end
  endfunction

  always @(posedge ring_sync_rst_n) begin
    ring_released = ring_resets;
  end

  task automatic set_clk_reset(logic value);
    if (value == 1'b0 && rst_pin == 1'b1) begin
      rst_pin = 1'b0;
      note_clk_fall();
    end else if (value == 1'b1 && rst_pin == 1'b0) begin
      rst_pin = 1'b1;
      clk_rise_at = $realtime;
      edges_after_clk_rise = 0;
    end
  endtask

  task automatic set_ring_reset(logic value);
    if (value == 1'b0 && ring_rst_pin == 1'b1) begin
      ring_rst_pin = 1'b0;
      note_ring_fall();
    end else if (value == 1'b1 && ring_rst_pin == 1'b0) begin
      ring_rst_pin = 1'b1;
      ring_rise_at = $realtime;
      edges_after_ring_rise = 0;
    end
  endtask

  // Keep a pin release off the ring_clk edge
  // A release in the time step of an edge leaves the promised edge to event order, so move it 0.3 ns.
  function automatic real safe_delay(real delay);
    real offset;
    offset = $realtime + delay - ring_edge_time;
    offset = offset - ring_period * $floor(offset / ring_period);
    if (offset < 0.05 || offset > ring_period - 0.05) begin
      return delay + 0.3;
    end
    return delay;
  endfunction

  task automatic pulse_clk_reset(real width);
    set_clk_reset(1'b0);
    #(safe_delay(width));
    set_clk_reset(1'b1);
  endtask

  task automatic pulse_ring_reset(real width);
    set_ring_reset(1'b0);
    #(safe_delay(width));
    set_ring_reset(1'b1);
  endtask

  // Register side model
  // The register unit takes the head request in IDLE, carries out a write in EXEC and pops it, and pops a read
  // together with its response. A random wait before the response lets reads queue in the request FIFO. A read
  // whose FIFO is emptied by a reset while it waits is dropped, as in the register unit.
  typedef enum {
    CLK_IDLE,
    CLK_EXEC,
    CLK_REPLY
  } clk_state_t;

  clk_state_t  clk_state = CLK_IDLE;
  logic        access_write = 1'b0;
  logic [9:0]  access_addr = '0;
  logic [31:0] access_data = '0;
  logic [31:0] access_value = '0;
  int          access_wait = 0;
  bit          clk_stall = 0;
  int          clk_delay_max = 16;
  logic        reply_now;

  assign reply_now = (clk_state == CLK_REPLY) && (access_wait == 0) && (req_valid === 1'b1) && (rsp_full === 1'b0);
  assign req_pop = ((clk_state == CLK_EXEC) && access_write) || reply_now;
  assign rsp_push = reply_now;
  assign rsp_data = access_value;

  // Check a read that the register side takes
  function automatic void take_read(logic [9:0] addr, logic [31:0] tag);
    check_takes++;
    if (!sent_reads.exists(tag)) begin
      fail($sformatf("register side took a read of %h (tag %h) that the ring master never sent", addr, tag));
      return;
    end
    if (sent_reads[tag].addr !== addr) begin
      fail($sformatf("register side took a read of %h, the ring master sent it to %h (tag %h)", addr,
                     sent_reads[tag].addr, tag));
    end
    if (sent_reads[tag].refused) begin
      fail($sformatf("register side took read %h (tag %h) that the stop had to refuse", addr, tag));
    end
    if (sent_reads[tag].taken) begin
      fail($sformatf("register side took read %h (tag %h) a second time", addr, tag));
    end
    if (sent_reads[tag].clk_epoch < clk_resets) begin
      fail($sformatf("register side took read %h (tag %h) after a clk reset that should have emptied the FIFO",
                     addr, tag));
    end
    if (sent_reads[tag].ring_epoch < ring_released) begin
      fail($sformatf("register side took read %h (tag %h) after a ring reset that should have emptied the FIFO",
                     addr, tag));
    end
    sent_reads[tag].taken = 1;
  endfunction

  // Match a write that the register side carries out
  function automatic void receive_write(logic [9:0] addr, logic [31:0] data);
    int     found;
    write_t write;
    check_writes++;
    found = -1;
    for (int i = 0; i < writes_expected.size(); i++) begin
      if (writes_expected[i].addr == addr && writes_expected[i].data == data) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("register side carried out write %h <= %h, which the ring master never sent or sent once",
                     addr, data));
      return;
    end
    for (int i = 0; i < found; i++) begin
      if (!writes_expected[i].drop_allowed) begin
        fail($sformatf("write %h <= %h lost, the later write %h <= %h was carried out", writes_expected[i].addr,
                       writes_expected[i].data, addr, data));
      end
      stat_dropped_writes++;
    end
    write = writes_expected[found];
    if (write.clk_epoch < clk_resets) begin
      fail($sformatf("write %h <= %h carried out after a clk reset that should have emptied the FIFO", addr, data));
    end
    if (write.ring_epoch < ring_released) begin
      fail($sformatf("write %h <= %h carried out after a ring reset that should have emptied the FIFO", addr, data));
    end
    if (write.promised) begin
      promise_done = 1;
      check_promised++;
      stat_promised_writes++;
    end
    repeat (found + 1) begin
      void'(writes_expected.pop_front());
    end
  endfunction

  // Let a rst_n fall win over a clk edge in the same time step
  // The synchronizer clears sync_rst_n only in the NBA region, after this block has run for the edge, while the
  // epochs already count the fall. The design's flops are cleared in that time step either way.
  always @(posedge clk or negedge sync_rst_n) begin
    if (!sync_rst_n || rst_pin !== 1'b1) begin
      clk_state <= CLK_IDLE;
    end else begin
      case (clk_state)
        CLK_IDLE: begin
          if (req_valid === 1'b1 && !clk_stall) begin
            if (req_write === 1'b0) begin
              take_read(req_addr, req_wdata);
            end else if (req_write !== 1'b1) begin
              fail("request FIFO head is unknown while req_valid is 1");
            end
            access_write <= req_write;
            access_addr <= req_addr;
            access_data <= req_wdata;
            clk_state <= CLK_EXEC;
          end
        end
        CLK_EXEC: begin
          if (access_write) begin
            receive_write(access_addr, access_data);
            registers[access_addr] = access_data;
            clk_state <= CLK_IDLE;
          end else begin
            access_value <= registers[access_addr];
            access_wait <= $urandom_range(clk_delay_max, 0);
            clk_state <= CLK_REPLY;
          end
        end
        default: begin
          if (req_valid !== 1'b1) begin
            stat_clk_dropped_reads++;
            clk_state <= CLK_IDLE;
          end else if (access_wait > 0) begin
            access_wait <= access_wait - 1;
          end else if (reply_now) begin
            answered[access_data] = access_value;
            clk_state <= CLK_IDLE;
          end
        end
      endcase
    end
  end

  // Ring master
  function automatic logic [9:0] pick_addr();
    if ($urandom_range(9, 0) < 7) begin
      return hot_base + 10'($urandom_range(15, 0));
    end
    return 10'($urandom_range(WORDS - 1, 0));
  endfunction

  function automatic void push_beat(logic valid, logic first, logic [15:0] data, bit local_read, bit promised);
    beat_t beat;
    beat.valid = valid;
    beat.first = first;
    beat.data = data;
    beat.local_read = local_read;
    beat.promised = promised;
    tx.push_back(beat);
    if (local_read) begin
      tx_reads++;
    end
  endfunction

  function automatic void push_packet(logic [1:0] command, logic [3:0] stop, logic [9:0] addr, logic [31:0] data,
                                      bit promised);
    bit local_read;
    local_read = (command == 2'd1) && (stop == STOP_ID);
    push_beat(1'b1, 1'b1, {command, stop, addr}, local_read, promised);
    push_beat(1'b1, 1'b0, data[31:16], 0, 0);
    push_beat(1'b1, 1'b0, data[15:0], 0, 0);
  endfunction

  function automatic void push_read(logic [9:0] addr, bit promised);
    push_packet(2'd1, STOP_ID, addr, read_tag, promised);
    read_tag++;
  endfunction

  function automatic void push_write(logic [9:0] addr, bit promised);
    push_packet(2'd0, STOP_ID, addr, {write_tag, 16'($urandom)}, promised);
    write_tag++;
  endfunction

  function automatic void push_other();
    logic [3:0] stop;
    stop = 4'($urandom);
    if (stop == STOP_ID) begin
      stop = 4'd6;
    end
    push_packet(2'($urandom), stop, 10'($urandom), $urandom, 0);
  endfunction

  function automatic int master_reads();
    return tx_reads + pending.size() + ((in_beat != 0 && in_local && !in_write) ? 1 : 0);
  endfunction

  // Leave the promised edge free
  function automatic bit fits(int beats);
    return !promise_armed || promise_sent || ring_edge_count + beats < promise_edge;
  endfunction

  function automatic void generate_traffic();
    int pick;
    int count;
    if (!traffic_on || tx.size() != 0) begin
      return;
    end
    if (!flood && $urandom_range(99, 0) < idle_percent) begin
      count = $urandom_range(3, 1);
      if (fits(count)) begin
        repeat (count) begin
          push_beat(1'b0, 1'b0, 16'($urandom), 0, 0);
        end
      end
      return;
    end
    if (!fits(3)) begin
      return;
    end
    pick = $urandom_range(read_weight + write_weight + other_weight - 1, 0);
    if (flood || pick >= read_weight + write_weight) begin
      push_other();
    end else if (pick < write_weight) begin
      push_write(pick_addr(), 0);
    end else if (master_reads() < read_limit) begin
      push_read(pick_addr(), 0);
    end else begin
      push_other();
    end
  endfunction

  // Place the promised access, a write if the master cannot have another read outstanding
  function automatic void send_promise();
    promise_write = promise_write || master_reads() >= PENDING;
    if (promise_write) begin
      push_write(pick_addr(), 1);
    end else begin
      push_read(pick_addr(), 1);
    end
    promise_sent = 1;
  endfunction

  always @(posedge ring_clk) begin
    beat_t beat;
    #5;
    if (promise_armed && !promise_sent && ring_edge_count + 1 >= promise_edge) begin
      if (ring_edge_count + 1 > promise_edge || tx.size() != 0) begin
        fail($sformatf("testbench could not place the promised access at ring_clk edge %0d", promise_edge));
        promise_sent = 1;
        promise_done = 1;
      end else begin
        send_promise();
      end
    end
    generate_traffic();
    if (tx.size() > 0) begin
      beat = tx.pop_front();
      if (beat.local_read) begin
        tx_reads--;
      end
    end else begin
      beat.valid = 1'b0;
      beat.first = 1'b0;
      beat.data = 16'($urandom);
      beat.local_read = 0;
      beat.promised = 0;
    end
    ring_in_valid = beat.valid;
    ring_in_first = beat.first;
    ring_in_data = beat.data;
    ring_in_promised = beat.promised;
  end

  // Ring output checks
  function automatic string beat_text(logic valid, logic first, logic [15:0] data);
    if (valid !== 1'b1) begin
      return "idle";
    end
    return $sformatf("%s%h", first ? "H:" : "", data);
  endfunction

  function automatic void start_response(logic [15:0] header);
    read_t read;
    check_headers++;
    if (forward_left > 0) begin
      fail($sformatf("response %h inserted inside a forwarded packet", header));
    end
    forward_left = 0;
    if (pending.size() == 0) begin
      fail($sformatf("response %h with no read outstanding", header));
      reply_read.tag = 'x;
      reply_read.promised = 0;
      reply_read.addr = header[9:0];
      reply_error = header[14];
      reply_left = 2;
      return;
    end
    read = pending.pop_front();
    if (header[9:0] !== read.addr) begin
      fail($sformatf("response header %h, the oldest unanswered read is to %h (tag %h)", header, read.addr,
                     read.tag));
    end
    if (header[14] && read.promised) begin
      fail($sformatf("error response to the promised read of %h: %s", read.addr, promise_text));
    end else if (header[14] && !read.error_allowed) begin
      fail($sformatf("error response to read %h (tag %h) outside a reset window or a full FIFO", read.addr,
                     read.tag));
    end
    if (!header[14] && read.error_required) begin
      fail($sformatf("response to read %h (tag %h) carries data, but it was unanswered when the stop must have seen the rst_n reset of %0.3f ns",
                     read.addr, read.tag, clk_fall_at));
    end
    reply_read = read;
    reply_error = header[14];
    reply_left = 2;
    stat_responses++;
    if (header[14]) begin
      stat_error_responses++;
    end
  endfunction

  function automatic void finish_response(logic [31:0] data);
    logic [31:0] tag;
    check_data++;
    tag = reply_read.tag;
    if (reply_error) begin
      if (data !== 32'd0) begin
        fail($sformatf("error response to %h carries data %h", reply_read.addr, data));
      end
      return;
    end
    if ($isunknown(tag) || !answered.exists(tag)) begin
      fail($sformatf("response to read %h (tag %h) carries %h, the register side never answered that read",
                     reply_read.addr, tag, data));
      return;
    end
    if (answered[tag] !== data) begin
      fail($sformatf("response to read %h (tag %h) carries %h, the register side answered %h", reply_read.addr,
                     tag, data, answered[tag]));
    end else if (reply_read.promised) begin
      promise_done = 1;
      check_promised++;
      stat_promised_reads++;
    end
    answered.delete(tag);
  endfunction

  function automatic void parse_output();
    logic        valid;
    logic        first;
    logic [15:0] data;
    beat_t       expected;
    valid = ring_out_valid;
    first = ring_out_first;
    data = ring_out_data;
    if (reply_left > 0) begin
      if (valid !== 1'b1 || first !== 1'b0) begin
        fail($sformatf("response beat %0d to %h is %s", 4 - reply_left, reply_read.addr,
                       beat_text(valid, first, data)));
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
    if (valid === 1'b1 && first === 1'b1 && data[15] === 1'b1 && data[13:10] === STOP_ID) begin
      start_response(data);
      return;
    end
    if (valid !== 1'b1) begin
      if (forward_left > 0) begin
        fail("idle beat inside a forwarded packet");
        forward_left = 0;
      end
      return;
    end
    check_forwarded++;
    if (forward_expected.size() == 0) begin
      fail($sformatf("stop sent %s, which is neither forwarded nor a response", beat_text(valid, first, data)));
      return;
    end
    expected = forward_expected.pop_front();
    if (first !== expected.first || data !== expected.data) begin
      fail($sformatf("stop forwarded %s, expected %s", beat_text(valid, first, data),
                     beat_text(1'b1, expected.first, expected.data)));
    end
    if (first === 1'b1) begin
      forward_left = 2;
    end else if (forward_left > 0) begin
      forward_left--;
    end
  endfunction

  // Hand a complete request to the model of the stop
  // A request that completes within three edges of a rst_n fall can reach the FIFO before or after the stop
  // sees the reset. If the stop still holds its FIFO sides from an earlier reset, it can even release them at
  // the next edge, so only a request that arrives while rst_n is low is kept from the register side.
  function automatic void accept_request(logic [31:0] payload);
    bit          full;
    bit          in_reset;
    bit          stale;
    bit          allowed;
    write_t      write;
    read_t       read;
    sent_read_t  sent;
    full = (u_ring.req_full === 1'b1);
    in_reset = (rst_pin !== 1'b1);
    stale = in_reset || edges_after_clk_fall <= 3;
    allowed = (in_error || full || stale) && !in_promised;
    if (full) begin
      stat_full_requests++;
    end
    if (in_write) begin
      write.addr = in_addr;
      write.data = payload;
      write.drop_allowed = allowed;
      write.promised = in_promised;
      write.clk_epoch = clk_resets - (in_reset ? 1 : 0);
      write.ring_epoch = ring_resets;
      writes_expected.push_back(write);
      return;
    end
    sent.addr = in_addr;
    sent.taken = 0;
    sent.clk_epoch = clk_resets - (in_reset ? 1 : 0);
    sent.ring_epoch = ring_resets;
    sent.refused = (pending.size() >= PENDING);
    sent_reads[payload] = sent;
    if (sent.refused) begin
      stat_refused++;
      if (in_promised) begin
        fail($sformatf("promised read of %h found eight reads unanswered: %s", in_addr, promise_text));
      end
      return;
    end
    read.addr = in_addr;
    read.tag = payload;
    read.error_allowed = allowed;
    read.error_required = (rst_pin !== 1'b1) && edges_after_clk_fall >= 4;
    read.promised = in_promised;
    pending.push_back(read);
  endfunction

  // Follow the framing of the beat sampled at this edge
  function automatic void take_input();
    logic        valid;
    logic        first;
    logic [15:0] data;
    beat_t       beat;
    valid = ring_in_valid;
    first = ring_in_first;
    data = ring_in_data;
    if (valid !== 1'b1) begin
      return;
    end
    beat.valid = 1'b1;
    beat.first = first;
    beat.data = data;
    if (first) begin
      in_beat = 1;
      in_local = !data[15] && data[13:10] == STOP_ID;
      in_write = data[15:14] == 2'd0;
      in_addr = data[9:0];
      in_error = clk_window();
      in_promised = ring_in_promised;
      if (in_promised) begin
        promise_text = {promise_text, $sformatf(", header sampled at %0.3f ns (edge %0d after rst_n rose, %0d after it fell, %0d after ring_rst_n rose)",
                                                $realtime, edges_after_clk_rise, edges_after_clk_fall,
                                                edges_after_ring_rise)};
        if (ring_edge_count != promise_edge || in_error) begin
          fail($sformatf("testbench placed the promised header badly: %s", promise_text));
        end
      end
      if (!in_local) begin
        forward_expected.push_back(beat);
      end
    end else if (in_beat != 0) begin
      if (!in_local) begin
        forward_expected.push_back(beat);
      end
      if (in_beat == 1) begin
        in_high = data;
        in_beat = 2;
      end else begin
        in_beat = 0;
        if (in_local) begin
          accept_request({in_high, data});
        end
      end
    end
  endfunction

  // Every read unanswered at the fourth edge after rst_n falls gets an error
  // A read that arrived after the fall with rst_n high may have come after the stop saw the reset.
  function automatic void require_errors();
    foreach (pending[i]) begin
      if (sent_reads[pending[i].tag].clk_epoch < clk_resets) begin
        pending[i].error_required = 1;
      end
      pending[i].error_allowed = 1;
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_edge_count++;
    if ($realtime > clk_fall_at) begin
      edges_after_clk_fall++;
    end
    if ($realtime > clk_rise_at) begin
      edges_after_clk_rise++;
    end
    if ($realtime > ring_rise_at) begin
      edges_after_ring_rise++;
    end
    if (ring_sync_rst_n !== 1'b1) begin
      check_idle++;
      if (ring_out_valid !== 1'b0 || ring_out_first !== 1'b0) begin
        fail("ring output not idle while the stop is in reset");
      end
    end
    parse_output();
    if (edges_after_clk_fall == 4) begin
      require_errors();
    end
    if (ring_sync_rst_n === 1'b1) begin
      take_input();
    end else begin
      in_beat = 0;
    end
  end

  // Case sequence
  int case_resets = 0;

  task automatic start_case(bit with_traffic);
    stat_cases++;
    case_resets = clk_resets + ring_resets;
    hot_base = 10'($urandom_range(WORDS - 16, 0));
    promise_armed = 0;
    flood = 0;
    clk_stall = 0;
    traffic_on = with_traffic;
    if (!with_traffic) begin
      return;
    end
    repeat ($urandom_range(30, 12)) begin
      @(posedge ring_clk);
    end
    for (int i = 0; i < 80; i++) begin
      if (u_ring.u_request_fifo.rd_empty === 1'b0 && u_ring.u_response_fifo.rd_empty === 1'b0) begin
        break;
      end
      @(posedge ring_clk);
    end
  endtask

  // Arm the access at the first edge that the interface promises to serve
  task automatic promise_access(string name);
    int needed;
    needed = 1;
    if (5 - edges_after_clk_rise > needed) begin
      needed = 5 - edges_after_clk_rise;
    end
    if (7 - edges_after_clk_fall > needed) begin
      needed = 7 - edges_after_clk_fall;
    end
    if (3 - edges_after_ring_rise > needed) begin
      needed = 3 - edges_after_ring_rise;
    end
    promise_edge = ring_edge_count + needed;
    promise_write = ($urandom_range(2, 0) == 0);
    promise_sent = 0;
    promise_done = 0;
    promise_armed = 1;
    promise_text = $sformatf("%s, rst_n fell %s (%0.3f ns after a ring_clk edge) rose %s, ring_rst_n fell %s (%0.3f ns after a clk edge) rose %s",
                             name, time_text(clk_fall_at), clk_fall_phase, time_text(clk_rise_at),
                             time_text(ring_fall_at), ring_fall_phase, time_text(ring_rise_at));
  endtask

  function automatic bit writes_waiting();
    foreach (writes_expected[i]) begin
      if (!writes_expected[i].drop_allowed) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic settle(string name);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    traffic_on = 0;
    while (quiet < 16 && waited < 600) begin
      @(posedge ring_clk);
      waited++;
      if (tx.size() > 0 || in_beat != 0 || pending.size() > 0 || reply_left > 0 || forward_expected.size() > 0 ||
          clk_state != CLK_IDLE || req_valid !== 1'b0 || writes_waiting()) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    check_settled++;
    if (pending.size() > 0) begin
      fail($sformatf("%s: %0d reads never answered after %0d cycles, the oldest to %h (tag %h)", name, pending.size(), waited,
                     pending[0].addr, pending[0].tag));
    end
    if (forward_expected.size() > 0) begin
      fail($sformatf("%s: %0d beats to other stops never came out", name, forward_expected.size()));
    end
    foreach (writes_expected[i]) begin
      if (!writes_expected[i].drop_allowed) begin
        fail($sformatf("%s: write %h <= %h never carried out", name, writes_expected[i].addr,
                       writes_expected[i].data));
      end
    end
    stat_dropped_writes += writes_expected.size();
    writes_expected.delete();
    pending.delete();
    forward_expected.delete();
    answered.delete();
  endtask

  task automatic end_case(string name);
    int waited;
    if (rst_pin === 1'b1 && ring_rst_pin === 1'b1 && clk_resets + ring_resets != case_resets) begin
      promise_access(name);
      waited = 0;
      while (!promise_done && waited < 400) begin
        @(posedge ring_clk);
        waited++;
      end
      if (!promise_done) begin
        fail($sformatf("promised %s not served: %s", promise_write ? "write" : "read", promise_text));
      end
    end
    promise_armed = 0;
    flood = 0;
    clk_stall = 0;
    settle(name);
  endtask

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'($urandom_range(10000, 0)) / 10000.0;
  endfunction

  function automatic real pick_width(int index);
    case (index % 4)
      0: return 1.0;
      1: return random_real(45.0, 60.0);
      2: return random_real(100.0, 320.0);
      default: return random_real(2.0, 30.0);
    endcase
  endfunction

  // Case kinds
  task automatic clk_reset_at(string name, real phase, real width);
    start_case(1);
    #(phase);
    pulse_clk_reset(width);
    end_case(name);
  endtask

  task automatic ring_reset_at(string name, real phase, real width);
    start_case(1);
    @(posedge clk);
    #(phase);
    pulse_ring_reset(width);
    end_case(name);
  endtask

  task automatic overlap_case(string name, bit clk_first, bit clk_released_first);
    start_case(1);
    #(random_real(0.0, ring_period - 0.1));
    set_clk_reset(clk_first ? 1'b0 : 1'b1);
    set_ring_reset(clk_first ? 1'b1 : 1'b0);
    #(random_real(0.5, 100.0));
    set_clk_reset(1'b0);
    set_ring_reset(1'b0);
    #(safe_delay(random_real(1.0, 150.0)));
    set_clk_reset(clk_released_first ? 1'b1 : 1'b0);
    set_ring_reset(clk_released_first ? 1'b0 : 1'b1);
    #(safe_delay(random_real(1.0, 150.0)));
    set_clk_reset(1'b1);
    set_ring_reset(1'b1);
    end_case(name);
  endtask

  task automatic double_clk_reset(string name, real gap);
    start_case(1);
    #(random_real(0.0, ring_period - 0.1));
    pulse_clk_reset(($urandom_range(1, 0) == 1) ? 1.0 : random_real(20.0, 200.0));
    #(gap);
    pulse_clk_reset(($urandom_range(1, 0) == 1) ? 1.0 : random_real(20.0, 200.0));
    end_case(name);
  endtask

  // Fill the request FIFO and the pending table against a stalled register side
  task automatic full_fifo_case(string name, int kind);
    start_case(0);
    clk_stall = 1;
    repeat (10) begin
      push_read(pick_addr(), 0);
    end
    repeat (3) begin
      push_write(pick_addr(), 0);
    end
    while (tx.size() > 0) begin
      @(posedge ring_clk);
    end
    repeat (3) begin
      @(posedge ring_clk);
    end
    if (u_ring.req_full === 1'b1) begin
      stat_full_at_reset++;
    end
    #(random_real(0.0, ring_period - 0.1));
    if (kind == 1) begin
      clk_stall = 0;
      pulse_clk_reset(random_real(1.0, 200.0));
    end else if (kind == 2) begin
      clk_stall = 0;
      pulse_ring_reset(random_real(1.0, 200.0));
    end else begin
      repeat (20) begin
        @(posedge ring_clk);
      end
      clk_stall = 0;
    end
    end_case(name);
  endtask

  // Hold responses back behind a ring with no free slot
  task automatic backlog_case(string name, bit ring_reset);
    int held;
    start_case(0);
    repeat (6) begin
      push_read(pick_addr(), 0);
    end
    flood = 1;
    traffic_on = 1;
    for (int i = 0; i < 100; i++) begin
      @(posedge ring_clk);
      held = int'(u_ring.u_response_fifo.wr_count - u_ring.u_response_fifo.rd_count) & 15;
      if (held >= 3 && tx_reads == 0) begin
        break;
      end
    end
    if (held >= 3) begin
      stat_backlog_at_reset++;
    end
    #(random_real(0.0, ring_period - 0.1));
    if (ring_reset) begin
      pulse_ring_reset(random_real(1.0, 200.0));
    end else begin
      set_clk_reset(1'b0);
      flood = 0;
      #(safe_delay(random_real(1.0, 200.0)));
      set_clk_reset(1'b1);
    end
    end_case(name);
  endtask

  // Reset between the beats of a request to this stop
  task automatic mid_packet_case(string name, bit ring_reset);
    start_case(1);
    for (int i = 0; i < 200; i++) begin
      @(posedge ring_clk);
      if (in_beat != 0 && in_local) begin
        break;
      end
    end
    #(random_real(0.0, ring_period - 0.1));
    if (ring_reset) begin
      pulse_ring_reset(random_real(1.0, 120.0));
    end else begin
      pulse_clk_reset(random_real(1.0, 120.0));
    end
    end_case(name);
  endtask

  function automatic void report(string name, int count);
    $display("[%0.1f ns] %s: %0d cases, %0d responses (%0d errors), %0d writes carried out, %0d errors so far",
             $realtime, name, count, stat_responses, stat_error_responses, check_writes, errors);
  endfunction

  // Sweeps
  task automatic sweep_clk_phases();
    int count;
    count = 0;
    for (int step = 0; real'(step) < ring_period; step++) begin
      clk_reset_at("rst_n sweep", real'(step), pick_width(step));
      count++;
    end
    for (int step = -20; step <= 20; step++) begin
      if (step % 10 != 0) begin
        clk_reset_at("rst_n fine sweep", (step < 0) ? ring_period + 0.1 * step : 0.1 * step, pick_width(step + 20));
        count++;
      end
    end
    report("rst_n at every ring_clk phase", count);
  endtask

  task automatic sweep_ring_phases();
    int count;
    count = 0;
    for (int step = 0; 0.5 * step < clk_period; step++) begin
      ring_reset_at("ring_rst_n sweep", 0.5 * step, pick_width(step));
      count++;
    end
    report("ring_rst_n at every clk phase", count);
  endtask

  task automatic sweep_pulses();
    for (int i = 0; i < 16; i++) begin
      clk_reset_at("rst_n pulse", random_real(0.0, ring_period - 0.1), (i % 2 == 0) ? 1.0 : random_real(80.0, 400.0));
      ring_reset_at("ring_rst_n pulse", random_real(0.0, clk_period), (i % 2 == 0) ? 1.0 : random_real(80.0, 400.0));
    end
    report("1 ns and long pulses", 32);
  endtask

  task automatic sweep_overlaps();
    for (int i = 0; i < 24; i++) begin
      overlap_case("overlapping resets", i % 2 == 0, (i / 2) % 2 == 0);
    end
    report("overlapping resets in both orders", 24);
  endtask

  task automatic sweep_double();
    real gaps [15] = '{0.1, 0.5, 2.0, 7.3, 13.0, 21.0, 33.3, 40.0, 47.0, 61.0, 80.0, 99.0, 119.5, 133.0, 147.0};
    foreach (gaps[i]) begin
      double_clk_reset("second rst_n", gaps[i]);
      double_clk_reset("second rst_n", gaps[i] + random_real(0.0, 1.0));
    end
    report("second rst_n 0 to 3 cycles after the first", 30);
  endtask

  task automatic sweep_full();
    for (int i = 0; i < 9; i++) begin
      full_fifo_case("full request FIFO", i % 3);
      backlog_case("held responses", i % 2 == 1);
    end
    report("full request FIFO and held responses", 18);
  endtask

  task automatic sweep_mid_packet();
    for (int i = 0; i < 16; i++) begin
      mid_packet_case("mid-packet reset", i % 2 == 1);
    end
    report("resets inside a request", 16);
  endtask

  initial begin
    foreach (registers[i]) begin
      registers[i] = {6'h2A, 10'(i), 16'($urandom)};
    end
    #1;
    $display("[%0.1f ns] ring reset test: clk %0.3f ns, ring_clk %0.3f ns, ring_clk phase %0.1f ns, seed %0d", $realtime,
             clk_period, ring_period, ring_phase, seed);

    // Reset both domains
    set_clk_reset(1'b0);
    set_ring_reset(1'b0);
    repeat (4) begin
      @(posedge ring_clk);
    end
    #(7.0);
    set_clk_reset(1'b1);
    set_ring_reset(1'b1);
    repeat (12) begin
      @(posedge ring_clk);
    end
    timing_armed = 1;

    // Run traffic with no reset
    for (int i = 0; i < 4; i++) begin
      start_case(1);
      repeat (200) begin
        @(posedge ring_clk);
      end
      end_case("traffic");
    end
    report("traffic without reset", 4);

    sweep_clk_phases();
    sweep_ring_phases();
    sweep_pulses();
    sweep_overlaps();
    sweep_double();
    sweep_full();
    sweep_mid_packet();

    $display("resets: %0d rst_n, %0d ring_rst_n, %0d with both FIFOs holding entries, %0d inside a packet",
             stat_clk_resets, stat_ring_resets, stat_busy_resets, stat_mid_packet);
    $display("resets: %0d with the request FIFO full, %0d with at least three responses held", stat_full_at_reset,
             stat_backlog_at_reset);
    $display("traffic: %0d responses (%0d errors), %0d reads refused, %0d requests met a full FIFO, %0d writes dropped",
             stat_responses, stat_error_responses, stat_refused, stat_full_requests, stat_dropped_writes);
    $display("traffic: %0d reads dropped by the register side, %0d promised reads and %0d promised writes served",
             stat_clk_dropped_reads, stat_promised_reads, stat_promised_writes);
    $display("checks: %0d FIFO timing, %0d response headers, %0d response data, %0d writes, %0d reads taken",
             timing_checks, check_headers, check_data, check_writes, check_takes);
    $display("checks: %0d forwarded beats, %0d idle in reset, %0d promised accesses, %0d settled cases",
             check_forwarded, check_idle, check_promised, check_settled);
    if (stat_busy_resets == 0 || stat_full_at_reset == 0 || stat_backlog_at_reset == 0 || stat_mid_packet == 0) begin
      fail("a reset condition was not reached");
    end
    foreach (timing_failed[name]) begin
      $display("timing: %s changed %0d times away from its own clock and reset", name, timing_failed[name]);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("first error %s", first_error);
      $display("FAIL: %0d errors, %0d of them FIFO timing", errors, timing_failures);
    end
    $finish;
  end

  initial begin
    #20ms;
    fail("watchdog expired");
    $display("first error %s", first_error);
    $display("FAIL: %0d errors, %0d of them FIFO timing", errors, timing_failures);
    $finish;
  end

endmodule
