// ============================================================================
// short_beam_tb.sv    Bank write register reload spacing
// ============================================================================

`timescale 1ns/1ps

module short_beam_tb;

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------

  // The acquisition clock runs slightly off its nominal period, so its edges
  // move across the pixel clock's phase during the run.
  localparam real PIX_HALF_NS  = 5.0;
  localparam real ACQ_HALF_NS  = 10.013;
  localparam real RING_HALF_NS = 20.029;
  localparam real PIX_PERIOD_NS = 2.0 * PIX_HALF_NS;

  localparam int  PARTITIONS   = 4;
  localparam int  BANKS        = 4;
  localparam int  UNITS        = PARTITIONS * BANKS;
  localparam int  RANGES       = 256;
  localparam int  MAX_BEAMS    = 1024;
  localparam int  MAX_SAMPLES  = 1024;
  localparam int  MAX_REPORTS  = 32;
  localparam int  DRAIN_CYCLES = 16;

  // A reload sooner than 7 cycles can meet a copy taken under the
  // previous flag, so each one is printed.
  localparam int  UNSAFE_SPACING = 7;
  localparam real WATCHDOG_NS  = 2.0e6;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        pix_clk = 1'b0;
  logic        acq_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        acq_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic [15:0] s_acq_tdata = '0;
  logic [6:0]  s_acq_tuser = '0;
  logic        s_acq_tlast = 1'b0;
  logic        s_acq_tvalid = 1'b0;
  wire         s_acq_tready;

  wire  [15:0] m_pix_tdata;
  wire         m_pix_tuser;
  wire         m_pix_tlast;
  wire         m_pix_tvalid;
  logic        m_pix_tready = 1'b1;

  logic [7:0]  ring_in_data = '0;
  logic        ring_in_strobe = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_strobe;

  logic        scan_enable = 1'b0;
  logic        test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  wire  [23:0] scan_out;

  logic        mbist_mode = 1'b0;
  wire         mbist_done;
  wire         mbist_fail;

  dsc_top dut (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .acq_clk         (acq_clk),
    .acq_rst_n       (acq_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .s_acq_tdata     (s_acq_tdata),
    .s_acq_tuser     (s_acq_tuser),
    .s_acq_tlast     (s_acq_tlast),
    .s_acq_tvalid    (s_acq_tvalid),
    .s_acq_tready    (s_acq_tready),
    .m_pix_tdata     (m_pix_tdata),
    .m_pix_tuser     (m_pix_tuser),
    .m_pix_tlast     (m_pix_tlast),
    .m_pix_tvalid    (m_pix_tvalid),
    .m_pix_tready    (m_pix_tready),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mbist_mode      (mbist_mode),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    #1.3;
    forever #(PIX_HALF_NS) pix_clk = ~pix_clk;
  end

  initial begin
    #4.1;
    forever #(ACQ_HALF_NS) acq_clk = ~acq_clk;
  end

  initial begin
    #7.7;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Counted on the falling edge, so the count is stable at every rising edge
  longint acq_cycle = 0;

  always @(negedge acq_clk) begin
    acq_cycle <= acq_cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("SHORT_BEAM FAIL %s", message);
  endtask

  // --------------------------------------------------------------------------
  // Case file
  // --------------------------------------------------------------------------

  // Each line holds a beam number, its sample count and how many times the
  // beam is sent in a row. A line starting with # is a comment.
  int beam_number  [MAX_BEAMS];
  int beam_samples [MAX_BEAMS];
  int beam_total = 0;

  task automatic read_case(input string path);
    int    file;
    int    line_number;
    int    fields;
    int    beam;
    int    samples;
    int    repeats;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open case file %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %d", beam, samples, repeats);
      if (fields != 3 || beam < 0 || beam > 127 || samples < 1 || samples > MAX_SAMPLES
          || repeats < 1 || beam_total + repeats > MAX_BEAMS) begin
        fail($sformatf("%s line %0d is not a beam, a sample count and a repeat count", path,
                       line_number));
        continue;
      end
      for (int i = 0; i < repeats; i++) begin
        beam_number[beam_total]  = beam;
        beam_samples[beam_total] = samples;
        beam_total++;
      end
    end
    $fclose(file);
    if (beam_total == 0) begin
      fail($sformatf("case file %s holds no beam", path));
    end
  endtask

  // --------------------------------------------------------------------------
  // Expected loads and errors
  // --------------------------------------------------------------------------

  // Bank k of partition p completes a word on every range 8n + 4 + k below
  // 256 of a beam b with b mod 4 = p. A short beam gives one error, at its tlast, and
  // a long beam one for every sample past range 255.
  int expected_loads [UNITS];
  int expected_errors = 0;

  task automatic count_expected();
    int partition;
    int written;
    for (int unit = 0; unit < UNITS; unit++) begin
      expected_loads[unit] = 0;
    end
    for (int beam = 0; beam < beam_total; beam++) begin
      partition = beam_number[beam] % PARTITIONS;
      written   = (beam_samples[beam] < RANGES) ? beam_samples[beam] : RANGES;
      for (int range = 0; range < written; range++) begin
        if (range % 8 >= 4) begin
          expected_loads[partition * BANKS + range % 4]++;
        end
      end
      if (beam_samples[beam] < RANGES) begin
        expected_errors++;
      end else begin
        expected_errors += beam_samples[beam] - RANGES;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Write register probes
  // --------------------------------------------------------------------------

  wire [UNITS-1:0] word_clk;
  wire [UNITS-1:0] write_flag;
  wire [UNITS-1:0] flag_sync;
  wire [UNITS-1:0][9:0] write_addr;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_probe
    assign word_clk[0 * BANKS + bank]   = dut.u_part0.u_pack.g_bank[bank].word_clk;
    assign word_clk[1 * BANKS + bank]   = dut.u_part1.u_pack.g_bank[bank].word_clk;
    assign word_clk[2 * BANKS + bank]   = dut.u_part2.u_pack.g_bank[bank].word_clk;
    assign word_clk[3 * BANKS + bank]   = dut.u_part3.u_pack.g_bank[bank].word_clk;
    assign write_flag[0 * BANKS + bank] = dut.u_part0.u_pack.g_bank[bank].write_flag;
    assign write_flag[1 * BANKS + bank] = dut.u_part1.u_pack.g_bank[bank].write_flag;
    assign write_flag[2 * BANKS + bank] = dut.u_part2.u_pack.g_bank[bank].write_flag;
    assign write_flag[3 * BANKS + bank] = dut.u_part3.u_pack.g_bank[bank].write_flag;
    assign flag_sync[0 * BANKS + bank]  = dut.u_part0.u_pack.g_bank[bank].flag_sync;
    assign flag_sync[1 * BANKS + bank]  = dut.u_part1.u_pack.g_bank[bank].flag_sync;
    assign flag_sync[2 * BANKS + bank]  = dut.u_part2.u_pack.g_bank[bank].flag_sync;
    assign flag_sync[3 * BANKS + bank]  = dut.u_part3.u_pack.g_bank[bank].flag_sync;
    assign write_addr[0 * BANKS + bank] = dut.u_part0.u_pack.g_bank[bank].write_addr;
    assign write_addr[1 * BANKS + bank] = dut.u_part1.u_pack.g_bank[bank].write_addr;
    assign write_addr[2 * BANKS + bank] = dut.u_part2.u_pack.g_bank[bank].write_addr;
    assign write_addr[3 * BANKS + bank] = dut.u_part3.u_pack.g_bank[bank].write_addr;
  end

  // --------------------------------------------------------------------------
  // Load measurement
  // --------------------------------------------------------------------------

  // A load counts as flagged when the write flag is still set on the edge
  // that reloads the register. A copy edge is a pixel edge within one pixel
  // period after the reload on which the synchronised flag enables the copy,
  // which the partition constraints leave for the word to settle.
  int     required_spacing = 0;
  int     reports = 0;
  longint load_cycle     [UNITS];
  real    load_time      [UNITS];
  int     loads          [UNITS];
  int     spacing_min    [UNITS];
  int     flagged_loads  [UNITS];
  int     copied_loads   [UNITS];
  bit     copy_window    [UNITS];
  bit     flag_before    [UNITS];
  bit     sync_before    [UNITS];
  int     acq_errors = 0;

  initial begin
    for (int unit = 0; unit < UNITS; unit++) begin
      loads[unit]         = 0;
      spacing_min[unit]   = 0;
      flagged_loads[unit] = 0;
      copied_loads[unit]  = 0;
      copy_window[unit]   = 1'b0;
    end
  end

  always @(negedge acq_clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      flag_before[unit] = write_flag[unit];
    end
    if (dut.u_acq_in.sample_error === 1'b1) begin
      acq_errors++;
    end
  end

  always @(negedge pix_clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      sync_before[unit] = flag_sync[unit];
    end
  end

  always @(posedge pix_clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (copy_window[unit] && $realtime - load_time[unit] <= PIX_PERIOD_NS) begin
        if (sync_before[unit]) begin
          copied_loads[unit]++;
          copy_window[unit] = 1'b0;
        end
      end else begin
        copy_window[unit] = 1'b0;
      end
    end
  end

  task automatic record_load(input int unit);
    int         spacing;
    bit         report;
    logic [9:0] old_addr;
    string      flag_state;
    report = 1'b0;
    if (loads[unit] > 0) begin
      spacing    = int'(acq_cycle - load_cycle[unit]);
      old_addr   = write_addr[unit];
      flag_state = flag_before[unit] ? "set" : "clear";
      if (loads[unit] == 1 || spacing < spacing_min[unit]) begin
        spacing_min[unit] = spacing;
      end
      if (flag_before[unit]) begin
        flagged_loads[unit]++;
      end
      copy_window[unit] = 1'b1;
      if (spacing < required_spacing) begin
        fail($sformatf("u_part%0d bank %0d reloaded %0d cycles after its previous load at %0.1f ns, below the required %0d",
                       unit / BANKS, unit % BANKS, spacing, $realtime, required_spacing));
      end else if (spacing < UNSAFE_SPACING && reports < MAX_REPORTS) begin
        reports++;
        report = 1'b1;
      end
    end
    loads[unit]++;
    load_cycle[unit] = acq_cycle;
    load_time[unit]  = $realtime;

    // The new address is printed once the register has taken it.
    if (report) begin
      #1.0;
      $display("SHORT_BEAM load u_part%0d bank %0d at %0.1f ns: %0d cycles after the previous one, write flag %s, address 0x%03h to 0x%03h",
               unit / BANKS, unit % BANKS, load_time[unit], spacing, flag_state, old_addr,
               write_addr[unit]);
    end
  endtask

  // The clock gates' latches start unknown, so edges before the stream
  // starts are not loads.
  bit measuring = 1'b0;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_measure
    always @(posedge word_clk[unit]) begin
      if (measuring) begin
        record_load(unit);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stream
  // --------------------------------------------------------------------------

  // One sample with tlast aligns the input after reset. Beams then follow
  // each other with tvalid high in every cycle.
  task automatic send_sample(input int beam, input int range, input bit last);
    @(negedge acq_clk);
    s_acq_tvalid = 1'b1;
    s_acq_tuser  = 7'(beam);
    s_acq_tdata  = 16'((beam << 9) ^ range);
    s_acq_tlast  = last;
    @(posedge acq_clk);
    if (s_acq_tready !== 1'b1) begin
      fail($sformatf("s_acq_tready low at %0.1f ns", $realtime));
    end
  endtask

  task automatic send_beams();
    send_sample(0, 0, 1'b1);
    for (int beam = 0; beam < beam_total; beam++) begin
      for (int range = 0; range < beam_samples[beam]; range++) begin
        send_sample(beam_number[beam], range, range == beam_samples[beam] - 1);
      end
    end
    @(negedge acq_clk);
    s_acq_tvalid = 1'b0;
    s_acq_tlast  = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  // Per bank index over the four partitions
  int expected_bank_min [BANKS];

  task automatic report_results(input string flagged_rule);
    int bank_loads;
    int bank_min;
    int bank_flagged;
    int bank_copied;
    int all_flagged;
    int unit;
    all_flagged = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_loads   = 0;
      bank_min     = 0;
      bank_flagged = 0;
      bank_copied  = 0;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        unit = partition * BANKS + bank;
        if (loads[unit] != expected_loads[unit]) begin
          fail($sformatf("u_part%0d bank %0d loaded %0d times, the case gives %0d", partition, bank,
                         loads[unit], expected_loads[unit]));
        end
        if (loads[unit] > 1 && (bank_min == 0 || spacing_min[unit] < bank_min)) begin
          bank_min = spacing_min[unit];
        end
        bank_loads   += loads[unit];
        bank_flagged += flagged_loads[unit];
        bank_copied  += copied_loads[unit];
      end
      all_flagged += bank_flagged;
      $display("SHORT_BEAM bank %0d: %0d loads, minimum spacing %0d cycles (%0.0f ns), %0d loads with the flag set, %0d with a copy edge within one pixel period",
               bank, bank_loads, bank_min, bank_min * 2.0 * ACQ_HALF_NS, bank_flagged, bank_copied);
      if (bank_min == 0) begin
        fail($sformatf("bank %0d: no partition loaded it twice", bank));
      end else if (expected_bank_min[bank] != 0 && bank_min != expected_bank_min[bank]) begin
        fail($sformatf("bank %0d: minimum spacing %0d cycles, expected %0d", bank, bank_min,
                       expected_bank_min[bank]));
      end
    end

    $display("SHORT_BEAM acquisition errors: %0d samples, the case gives %0d", acq_errors,
             expected_errors);
    if (acq_errors != expected_errors) begin
      fail("acquisition error count differs from the case");
    end

    if (flagged_rule == "none" && all_flagged != 0) begin
      fail($sformatf("%0d loads with the write flag set, none allowed", all_flagged));
    end else if (flagged_rule == "some" && all_flagged == 0) begin
      fail("no load with the write flag set, the case expects some");
    end else if (flagged_rule != "none" && flagged_rule != "some") begin
      fail($sformatf("+flagged=%s is neither none nor some", flagged_rule));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog at %0.1f ns", $realtime));
    $finish;
  end

  initial begin
    string case_path;
    string expected_text;
    string flagged_rule;
    int    fields;

    if (!$value$plusargs("case=%s", case_path)) begin
      fail("no +case=FILE");
    end
    if (!$value$plusargs("min_spacing=%d", required_spacing)) begin
      required_spacing = 0;
    end
    if (!$value$plusargs("flagged=%s", flagged_rule)) begin
      flagged_rule = "any";
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      expected_bank_min[bank] = 0;
    end
    if ($value$plusargs("expect_min=%s", expected_text)) begin
      fields = $sscanf(expected_text, "%d:%d:%d:%d", expected_bank_min[0], expected_bank_min[1],
                       expected_bank_min[2], expected_bank_min[3]);
      if (fields != BANKS) begin
        fail($sformatf("+expect_min=%s does not give four spacings", expected_text));
      end
    end

    if (failures == 0) begin
      read_case(case_path);
      count_expected();
    end

    if (failures == 0) begin
      #100.0;
      pix_rst_n  = 1'b1;
      acq_rst_n  = 1'b1;
      ring_rst_n = 1'b1;
      wait (s_acq_tready === 1'b1);
      $display("SHORT_BEAM case %s: %0d beams", case_path, beam_total);
      measuring = 1'b1;
      send_beams();
      repeat (DRAIN_CYCLES) @(posedge acq_clk);
      report_results(flagged_rule);
    end

    if (failures == 0) begin
      $display("SHORT_BEAM PASS");
    end else begin
      $display("SHORT_BEAM FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
