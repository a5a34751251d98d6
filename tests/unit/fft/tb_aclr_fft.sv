// Streaming FFT testbench

`timescale 1ns / 1ps

module tb_aclr_fft;

  parameter int FFT_POINTS = 256;

  localparam int POINT_BITS = $clog2(FFT_POINTS);
  localparam int MAX_SLOTS = 256;
  localparam int MAX_FRAMES = 128;
  localparam int LATENCY = FFT_POINTS + POINT_BITS + 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [31:0] in_data = '0;
  logic [4:0]  in_tag = '0;
  logic        slot_start;
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic [31:0] out_data;
  logic [4:0]  out_tag;

  logic        hi_p0_en;
  logic        hi_p0_we;
  logic [7:0]  hi_p0_addr;
  logic [31:0] hi_p0_wdata;
  logic [31:0] hi_p0_rdata;
  logic        hi_p1_en;
  logic [7:0]  hi_p1_addr;
  logic [31:0] hi_p1_rdata;
  logic        lo_p0_en;
  logic        lo_p0_we;
  logic [7:0]  lo_p0_addr;
  logic [31:0] lo_p0_wdata;
  logic [31:0] lo_p0_rdata;
  logic        lo_p1_en;
  logic [7:0]  lo_p1_addr;
  logic [31:0] lo_p1_rdata;

  logic [15:0] plan [MAX_SLOTS + 1];
  logic [31:0] samples [MAX_FRAMES * FFT_POINTS];
  logic [31:0] expected [MAX_FRAMES * FFT_POINTS];
  logic [4:0]  sent_tag [MAX_FRAMES];
  longint      sent_cycle [MAX_FRAMES];

  int          framer_delay = 0;
  longint      cycle = 0;
  int          errors = 0;
  int          slots_total;
  int          slot_index = -1;
  int          launch_wait = 0;
  int          frames_sent = 0;
  int          send_frame = -1;
  int          send_index = 0;
  logic [4:0]  send_tag = '0;
  int          frames_received = 0;
  int          receive_index = 0;
  int          mismatches = 0;
  longint      last_slot_start = -1;
  longint      unit_edges = 0;
  longint      edges_seen = 0;
  longint      since_input = LATENCY + 1;
  bit          has_work = 1'b0;
  bit          gate_checked = 1'b0;
  longint      idle_cycles = 0;
  longint      busy_cycles = 0;
  longint      idle_edges = 0;
  longint      missed_edges = 0;
  bit          plan_done = 1'b0;

  always #6.667 clk = ~clk;

  aclr_fft #(
    .FFT_POINTS (FFT_POINTS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .in_valid          (in_valid),
    .in_first          (in_first),
    .in_data           (in_data),
    .in_tag            (in_tag),
    .slot_start        (slot_start),
    .out_valid         (out_valid),
    .out_first         (out_first),
    .out_last          (out_last),
    .out_data          (out_data),
    .out_tag           (out_tag),
    .delay_hi_p0_en    (hi_p0_en),
    .delay_hi_p0_we    (hi_p0_we),
    .delay_hi_p0_addr  (hi_p0_addr),
    .delay_hi_p0_wdata (hi_p0_wdata),
    .delay_hi_p0_rdata (hi_p0_rdata),
    .delay_hi_p1_en    (hi_p1_en),
    .delay_hi_p1_addr  (hi_p1_addr),
    .delay_hi_p1_rdata (hi_p1_rdata),
    .delay_lo_p0_en    (lo_p0_en),
    .delay_lo_p0_we    (lo_p0_we),
    .delay_lo_p0_addr  (lo_p0_addr),
    .delay_lo_p0_wdata (lo_p0_wdata),
    .delay_lo_p0_rdata (lo_p0_rdata),
    .delay_lo_p1_en    (lo_p1_en),
    .delay_lo_p1_addr  (lo_p1_addr),
    .delay_lo_p1_rdata (lo_p1_rdata)
  );

  aclr_sram256 u_delay_hi (
    .clk      (clk),
    .p0_en    (hi_p0_en),
    .p0_we    (hi_p0_we),
    .p0_addr  (hi_p0_addr),
    .p0_wdata (hi_p0_wdata),
    .p0_rdata (hi_p0_rdata),
    .p1_en    (hi_p1_en),
    .p1_addr  (hi_p1_addr),
    .p1_rdata (hi_p1_rdata)
  );

  aclr_sram256 u_delay_lo (
    .clk      (clk),
    .p0_en    (lo_p0_en),
    .p0_we    (lo_p0_we),
    .p0_addr  (lo_p0_addr),
    .p0_wdata (lo_p0_wdata),
    .p0_rdata (lo_p0_rdata),
    .p1_en    (lo_p1_en),
    .p1_addr  (lo_p1_addr),
    .p1_rdata (lo_p1_rdata)
  );

  // Load the plan and the vectors
  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder))
      folder = ".";
    void'($value$plusargs("framer_delay=%d", framer_delay));
    $readmemh({folder, "/plan.hex"}, plan);
    $readmemh({folder, "/input.hex"}, samples);
    $readmemh({folder, "/expect.hex"}, expected);
    slots_total = int'(plan[0]);
    $display("tb: N=%0d, %0d slots, framer delay %0d cycles, expected latency %0d", FFT_POINTS, slots_total, framer_delay, LATENCY);
  end

  // Release the reset
  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Act as the framer
  // A slot starts in the cycle after slot_start. The frame follows the slot
  // boundary by framer_delay cycles, as it would behind a framer pipeline.
  always @(posedge clk) begin
    int frame;
    int index;
    logic [4:0] tag;
    bit launch;
    cycle <= cycle + 1;
    frame = send_frame;
    index = send_index;
    tag = send_tag;
    launch = rst_n && ((slot_start && framer_delay == 0) || launch_wait == 1);

    // Wait for the framer delay
    if (rst_n && slot_start && framer_delay > 0)
      launch_wait <= framer_delay;
    else if (launch_wait > 0)
      launch_wait <= launch_wait - 1;

    // Take the next slot of the plan
    if (launch) begin
      if (slot_index + 1 < slots_total) begin
        slot_index <= slot_index + 1;
        if (plan[slot_index + 2][5]) begin
          frame = frames_sent;
          index = 0;
          tag = plan[slot_index + 2][4:0];
          sent_tag[frame] <= tag;
          frames_sent <= frames_sent + 1;
        end
      end else begin
        plan_done <= 1'b1;
      end
    end

    // Drive one sample
    if (frame >= 0) begin
      in_valid <= 1'b1;
      in_first <= index == 0;
      in_data <= samples[frame * FFT_POINTS + index];
      in_tag <= tag;
      if (index == 0)
        sent_cycle[frame] <= cycle + 1;
      send_tag <= tag;
      send_frame <= (index == FFT_POINTS - 1) ? -1 : frame;
      send_index <= index + 1;
    end else begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_data <= 32'hdead_beef;
    end
  end

  // Check the slot period
  always @(posedge clk) begin
    if (rst_n && slot_start) begin
      if (last_slot_start >= 0 && cycle - last_slot_start != FFT_POINTS) begin
        $display("ERROR: slot_start after %0d cycles", cycle - last_slot_start);
        errors <= errors + 1;
      end
      last_slot_start <= cycle;
    end
  end

  // Check the delay memories
  always @(posedge clk) begin
    if (hi_p0_en && hi_p0_we && hi_p1_en && hi_p0_addr == hi_p1_addr) begin
      $display("ERROR: u_delay_hi word %0d read and written in cycle %0d", hi_p0_addr, cycle);
      errors <= errors + 1;
    end
    if (lo_p0_en && lo_p0_we && lo_p1_en && lo_p0_addr == lo_p1_addr) begin
      $display("ERROR: u_delay_lo word %0d read and written in cycle %0d", lo_p0_addr, cycle);
      errors <= errors + 1;
    end
  end

  // Count edges of the gated unit clock
  always @(posedge dut.u_clock_gate.gclk) begin
    unit_edges++;
  end

  // Decide from the input whether the unit has work at this edge
  // A sample leaves the pipeline LATENCY cycles after it entered, so the unit has work while
  // in_valid is high and for LATENCY cycles after it. The gate must be open then, and shut after.
  always @(posedge clk) begin
    gate_checked = rst_n;
    if (!rst_n)
      since_input = LATENCY + 1;
    else if (in_valid)
      since_input = 0;
    else if (since_input <= LATENCY)
      since_input++;
    has_work = since_input <= LATENCY;
  end

  // Compare half a cycle later, once the gated edge of this clk edge has been counted
  always @(negedge clk) begin
    if (gate_checked) begin
      if (has_work) begin
        busy_cycles++;
        if (unit_edges == edges_seen) begin
          if (missed_edges == 0)
            $display("ERROR: the unit clock stopped in cycle %0d with a sample in the pipeline", cycle);
          missed_edges++;
          errors <= errors + 1;
        end
      end else begin
        idle_cycles++;
        if (unit_edges != edges_seen) begin
          if (idle_edges == 0)
            $display("ERROR: the unit clock ran in cycle %0d with no sample in the pipeline", cycle);
          idle_edges++;
          errors <= errors + 1;
        end
      end
    end
    edges_seen = unit_edges;
  end

  // Compare the output stream with the golden
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      int position;
      position = frames_received * FFT_POINTS + receive_index;
      if (frames_received >= frames_sent) begin
        $display("ERROR: output frame %0d was never sent", frames_received);
        errors <= errors + 1;
      end else begin
        if (out_first != (receive_index == 0) || out_last != (receive_index == FFT_POINTS - 1)) begin
          $display("ERROR: frame %0d bin %0d has first=%0d last=%0d", frames_received, receive_index, out_first, out_last);
          errors <= errors + 1;
        end
        if (out_tag != sent_tag[frames_received]) begin
          $display("ERROR: frame %0d bin %0d has tag %0d, expected %0d", frames_received, receive_index, out_tag, sent_tag[frames_received]);
          errors <= errors + 1;
        end
        if (out_data !== expected[position]) begin
          if (mismatches < 10)
            $display("ERROR: frame %0d bin %0d is %08h, expected %08h", frames_received, receive_index, out_data, expected[position]);
          mismatches <= mismatches + 1;
          errors <= errors + 1;
        end
        if (receive_index == 0 && cycle - sent_cycle[frames_received] != LATENCY) begin
          $display("ERROR: frame %0d latency %0d cycles", frames_received, cycle - sent_cycle[frames_received]);
          errors <= errors + 1;
        end
      end
      if (receive_index == FFT_POINTS - 1) begin
        $display("tb: frame %0d received at cycle %0d, tag %0d", frames_received, cycle, out_tag);
        frames_received <= frames_received + 1;
        receive_index <= 0;
      end else begin
        receive_index <= receive_index + 1;
      end
    end else if (rst_n) begin
      if (receive_index != 0) begin
        $display("ERROR: out_valid fell in frame %0d at bin %0d", frames_received, receive_index);
        errors <= errors + 1;
        receive_index <= 0;
      end
      if (out_first || out_last) begin
        $display("ERROR: out_first or out_last without out_valid in cycle %0d", cycle);
        errors <= errors + 1;
      end
    end
  end

  // Finish after the last frame has drained and the unit has been idle for a while
  initial begin
    wait (plan_done);
    repeat (LATENCY + 6 * FFT_POINTS) @(posedge clk);
    if (idle_cycles == 0 || busy_cycles == 0) begin
      $display("ERROR: the unit clock was watched in %0d cycles with work and %0d without", busy_cycles, idle_cycles);
      errors++;
    end
    if (frames_received != frames_sent) begin
      $display("ERROR: %0d frames sent, %0d received", frames_sent, frames_received);
      errors++;
    end
    $display("tb: unit clock ran %0d of %0d cycles, %0d cycles with work, %0d without", unit_edges, cycle, busy_cycles, idle_cycles);
    $display("tb: %0d unit clock edges without work, %0d cycles with work and no edge", idle_edges, missed_edges);
    if (errors == 0 && frames_sent > 0) begin
      $display("PASS: N=%0d, %0d frames bit-exact, latency %0d cycles", FFT_POINTS, frames_received, LATENCY);
      $finish;
    end else begin
      $display("FAIL: N=%0d, %0d errors, %0d data mismatches", FFT_POINTS, errors, mismatches);
      $fatal(1, "aclr_fft unit test failed");
    end
  end

  // Stop a hung run
  initial begin
    repeat (200 * FFT_POINTS) @(posedge clk);
    $display("FAIL: timeout after %0d cycles", cycle);
    $fatal(1, "aclr_fft unit test timed out");
  end

endmodule
