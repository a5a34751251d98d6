// Framer testbench

module tb_framer #(
  parameter int FFT_POINTS = 256
) ();

  localparam int POINTS_LOG2 = $clog2(FFT_POINTS);

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  int          cycle = 0;

  logic        iq_valid = 1'b0;
  logic [15:0] iq_i = '0;
  logic [15:0] iq_q = '0;
  logic        iq_span_start = 1'b0;
  logic        arm = 1'b0;
  logic        disarm = 1'b0;
  logic        count_enable = 1'b0;
  logic [3:0]  span_index = '0;
  logic        accumulate_next = 1'b0;
  logic        frame_issued;
  logic        overrun;

  logic [POINTS_LOG2-1:0] fft_count;
  logic        slot_start;
  logic        in_valid;
  logic        in_first;
  logic [31:0] in_data;
  logic [4:0]  in_tag;

  logic        history_p0_en;
  logic        history_p0_we;
  logic [8:0]  history_p0_addr;
  logic [31:0] history_p0_wdata;
  logic [31:0] history_p0_rdata;
  logic        history_p1_en;
  logic [8:0]  history_p1_addr;
  logic [31:0] history_p1_rdata;

  logic        framer_coeff_en;
  logic [7:0]  framer_coeff_addr;
  logic [31:0] coeff_rdata;
  logic        coeff_p0_en = 1'b0;
  logic [7:0]  coeff_p0_addr = '0;
  logic [31:0] coeff_p0_wdata = '0;
  logic [31:0] coeff_p0_rdata;

  always #10 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Free-running slot counter of the FFT
  initial begin
    if (!$value$plusargs("slot_offset=%d", fft_count)) begin
      fft_count = '0;
    end
  end

  always @(posedge clk) begin
    fft_count <= fft_count + 1'b1;
  end

  assign slot_start = (fft_count == POINTS_LOG2'(FFT_POINTS - 1));

  aclr_framer #(
    .FFT_POINTS (FFT_POINTS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .iq_valid          (iq_valid),
    .iq_i              (iq_i),
    .iq_q              (iq_q),
    .iq_span_start     (iq_span_start),
    .arm               (arm),
    .disarm            (disarm),
    .count_enable      (count_enable),
    .span_index        (span_index),
    .accumulate_next   (accumulate_next),
    .frame_issued      (frame_issued),
    .overrun           (overrun),
    .slot_start        (slot_start),
    .in_valid          (in_valid),
    .in_first          (in_first),
    .in_data           (in_data),
    .in_tag            (in_tag),
    .history_p0_en     (history_p0_en),
    .history_p0_we     (history_p0_we),
    .history_p0_addr   (history_p0_addr),
    .history_p0_wdata  (history_p0_wdata),
    .history_p0_rdata  (history_p0_rdata),
    .history_p1_en     (history_p1_en),
    .history_p1_addr   (history_p1_addr),
    .history_p1_rdata  (history_p1_rdata),
    .framer_coeff_en   (framer_coeff_en),
    .framer_coeff_addr (framer_coeff_addr),
    .coeff_rdata       (coeff_rdata)
  );

  aclr_sram512 u_history (
    .clk      (clk),
    .p0_en    (history_p0_en),
    .p0_we    (history_p0_we),
    .p0_addr  (history_p0_addr),
    .p0_wdata (history_p0_wdata),
    .p0_rdata (history_p0_rdata),
    .p1_en    (history_p1_en),
    .p1_addr  (history_p1_addr),
    .p1_rdata (history_p1_rdata)
  );

  aclr_sram256 u_coeff (
    .clk      (clk),
    .p0_en    (coeff_p0_en),
    .p0_we    (1'b1),
    .p0_addr  (coeff_p0_addr),
    .p0_wdata (coeff_p0_wdata),
    .p0_rdata (coeff_p0_rdata),
    .p1_en    (framer_coeff_en),
    .p1_addr  (framer_coeff_addr),
    .p1_rdata (coeff_rdata)
  );

  // Log the FFT input side
  int log_file;

  always @(negedge clk) begin
    if (rst_n) begin
      if (in_valid) begin
        $fdisplay(log_file, "O %0d %0d %0d %0d %08x", cycle, fft_count, in_first, in_tag, in_data);
      end
      if (frame_issued) begin
        $fdisplay(log_file, "F %0d", cycle);
      end
      if (overrun) begin
        $fdisplay(log_file, "V %0d", cycle);
      end
    end
  end

  // Count edges of the gated unit clock
  int          unit_edges = 0;
  int          edges_seen = 0;

  always @(posedge dut.u_clock_gate.gclk) begin
    unit_edges++;
  end

  // Decide from the pins whether the unit has work at this edge
  // The framer has work from arm to disarm and while it drives in_valid. A frame launched in the
  // cycle before the disarm reaches in_valid five cycles after its launch, so the three cycles
  // after a disarm are not judged.
  localparam int UNJUDGED_CYCLES = 3;

  bit          gate_checked = 1'b0;
  bit          armed_pins = 1'b0;
  bit          has_work = 1'b0;
  int          since_disarm = UNJUDGED_CYCLES + 1;
  int          idle_cycles = 0;
  int          busy_cycles = 0;

  always @(posedge clk) begin
    gate_checked = rst_n;
    has_work = arm | armed_pins | in_valid;
    if (!rst_n) begin
      armed_pins = 1'b0;
      since_disarm = UNJUDGED_CYCLES + 1;
    end else if (arm) begin
      armed_pins = 1'b1;
    end else if (disarm) begin
      armed_pins = 1'b0;
      since_disarm = 0;
    end else if (since_disarm <= UNJUDGED_CYCLES) begin
      since_disarm++;
    end
    if (!has_work && since_disarm >= 1 && since_disarm <= UNJUDGED_CYCLES)
      gate_checked = 1'b0;
  end

  // Compare half a cycle later, once the gated edge of this clk edge has been counted
  always @(negedge clk) begin
    if (gate_checked) begin
      if (has_work) begin
        busy_cycles++;
        if (unit_edges == edges_seen)
          $fdisplay(log_file, "M %0d", cycle);
      end else begin
        idle_cycles++;
        if (unit_edges != edges_seen)
          $fdisplay(log_file, "I %0d", cycle);
      end
    end
    edges_seen = unit_edges;
  end

  // Stimulus
  string       log_name;
  string       coeff_name;
  string       segment_name;
  string       script_name;
  int          coeff_file;
  int          segment_file;
  int          script_file;
  int          status;
  int          word;
  int          segments;
  int          seg_span;
  int          seg_settle;
  int          seg_frames;
  int          seg_lines;
  int          seg_gap;
  int          seg_kind;
  int          seg_align;
  logic [39:0] line;
  int          issued;
  int          disarm_cycle;
  int          wait_cycles;
  bit          done;

  initial begin
    void'($value$plusargs("log=%s", log_name));
    void'($value$plusargs("coeff=%s", coeff_name));
    void'($value$plusargs("segments=%s", segment_name));
    void'($value$plusargs("script=%s", script_name));
    log_file = $fopen(log_name, "w");
    coeff_file = $fopen(coeff_name, "r");
    segment_file = $fopen(segment_name, "r");
    if (log_file == 0 || coeff_file == 0 || segment_file == 0) begin
      $display("tb_framer: cannot open the stimulus or log files");
      $fatal(1);
    end

    // Assert the reset with an edge so that the gated flops see it
    #5 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    // Load the window coefficients through port 0
    for (int n = 0; n < FFT_POINTS / 2; n++) begin
      status = $fscanf(coeff_file, "%h", word);
      @(posedge clk);
      #1;
      coeff_p0_en = 1'b1;
      coeff_p0_addr = 8'(n);
      coeff_p0_wdata = word;
    end
    @(posedge clk);
    #1 coeff_p0_en = 1'b0;
    repeat (3) @(posedge clk);

    status = $fscanf(segment_file, "%d", segments);
    for (int s = 0; s < segments; s++) begin
      status = $fscanf(segment_file, "%d %d %d %d %d %d %d", seg_kind, seg_span, seg_settle, seg_frames, seg_lines, seg_gap, seg_align);
      repeat (seg_gap) @(posedge clk);

      // Start at a chosen slot phase when asked
      if (seg_align >= 0) begin
        @(posedge clk);
        #1;
        while (int'(fft_count) != (seg_align + FFT_POINTS - 1) % FFT_POINTS) begin
          @(posedge clk);
          #1;
        end
      end
      script_file = $fopen($sformatf("%s_%0d.hex", script_name, s), "r");
      if (script_file == 0) begin
        $display("tb_framer: cannot open the script of segment %0d", s);
        $fatal(1);
      end
      $display("tb_framer: segment %0d (span %0d) starts at cycle %0d", s, seg_span, cycle);
      issued = 0;
      disarm_cycle = -1;
      accumulate_next = (seg_settle == 0);
      span_index = 4'(seg_span);
      done = 0;
      wait_cycles = 0;
      for (int l = 0; !done; l++) begin
        @(posedge clk);
        #1;
        if (l == 0) begin
          $fdisplay(log_file, "S %0d %0d %0d", s, cycle, fft_count);
        end

        // Follow the sequencer: count issued frames and disarm after the last
        if (disarm_cycle == cycle) begin
          disarm = 1'b1;
        end else begin
          disarm = 1'b0;
        end
        if (disarm_cycle >= 0 && cycle > disarm_cycle) begin
          done = 1;
        end
        if (frame_issued === 1'b1) begin
          issued++;
          if (issued == seg_settle) begin
            accumulate_next = 1'b1;
          end
          if (issued == seg_settle + seg_frames && seg_kind == 0) begin
            disarm_cycle = cycle + 1;
            $fdisplay(log_file, "D %0d %0d", s, disarm_cycle);
          end
        end

        // Drive the next script line, or idle pins once it runs out
        if (l < seg_lines) begin
          status = $fscanf(script_file, "%h", line);
          arm = line[35];
          count_enable = line[34];
          iq_span_start = line[33];
          iq_valid = line[32];
          iq_i = line[31:16];
          iq_q = line[15:0];
        end else begin
          arm = 1'b0;
          iq_valid = 1'b0;
          iq_span_start = 1'b0;
          if (seg_kind == 1 && disarm_cycle < 0) begin
            disarm_cycle = cycle + 1;
            $fdisplay(log_file, "D %0d %0d", s, disarm_cycle);
          end
          wait_cycles++;
          if (wait_cycles > 8 * FFT_POINTS) begin
            $display("tb_framer: segment %0d did not finish", s);
            $fdisplay(log_file, "T %0d", s);
            done = 1;
          end
        end
      end
      $fclose(script_file);
      arm = 1'b0;
      disarm = 1'b0;
      count_enable = 1'b0;
      iq_valid = 1'b0;
      iq_span_start = 1'b0;
    end

    repeat (2 * FFT_POINTS) @(posedge clk);
    $fdisplay(log_file, "C %0d %0d %0d", busy_cycles, idle_cycles, unit_edges);
    $fdisplay(log_file, "E %0d", cycle);
    $fclose(log_file);
    $display("tb_framer: finished at cycle %0d", cycle);
    $finish;
  end

endmodule
