// ============================================================================
// dsc_partition_tb.sv
// Self-checking testbench of one partition
// ============================================================================

`timescale 1ns/1ps

module dsc_partition_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int BANKS       = 4;
  localparam int WORDS       = 1024;
  localparam int BEAMS       = 32;
  localparam int RANGES      = 256;
  localparam int LATENCY     = 7;
  localparam int SLOTS       = 16;
  localparam int MAX_PRINTED = 30;

  // Read windows after the write register loads (e1). A read whose input
  // edge falls 30 to 100 ns after e1 must see the flag and return the written
  // word. Up to 150 ns it may still take the copy, later only the bank.
  localparam real FLAG_SEEN_NS    = 30.5;
  localparam real FLAG_HELD_NS    = 99.5;
  localparam real FLAG_GONE_NS    = 150.0;
  localparam real WRITE_DONE_NS   = 80.0;
  localparam real RESET_SETTLE_NS = 40.0;
  localparam real MODE_SETTLE_NS  = 150.0;

  // Acquisition half periods. DRIFT moves the acquisition edges slowly across
  // the pixel edges and SWEEP passes every phase many times in one run. CREEP
  // keeps them within about 3 ns of the pixel edges for a whole pass, where
  // the bank model corrupts a read that meets a write.
  localparam real DRIFT_HALF_NS = 10.0073;
  localparam real SWEEP_HALF_NS = 10.0173;
  localparam real CREEP_HALF_NS = 10.0002;

  localparam int MODE_IDLE   = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_TARGET = 2;

  localparam int LOCK_NONE = 0;
  localparam int LOCK_OLD  = 1;
  localparam int LOCK_NEW  = 2;

  localparam int FROM_OLD  = 0;
  localparam int FROM_NEW  = 1;
  localparam int FROM_COPY = 2;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        pix_clk = 1'b0;
  logic        acq_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        acq_rst_n = 1'b1;
  logic        scan_enable = 1'b0;
  logic        test_mode = 1'b0;
  logic        mbist_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  logic        req_valid = 1'b0;
  logic [39:0] req_addr = '0;
  logic [3:0]  req_half = '0;
  logic [63:0] req_range_coef = '0;
  logic [15:0] req_lateral_coef = '0;

  logic        wr_valid = 1'b0;
  logic [15:0] wr_data = '0;
  logic [4:0]  wr_beam = '0;
  logic [7:0]  wr_range = '0;

  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [9:0]  bist_addr = '0;
  logic        bist_checker = 1'b0;
  logic        bist_invert = 1'b0;
  logic [3:0]  bist_fail;

  logic        partial_valid;
  logic [22:0] partial_data;

  dsc_partition dut (
    .pix_clk          (pix_clk),
    .acq_clk          (acq_clk),
    .pix_rst_n        (pix_rst_n),
    .acq_rst_n        (acq_rst_n),
    .scan_enable      (scan_enable),
    .test_mode        (test_mode),
    .mbist_mode       (mbist_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .req_valid        (req_valid),
    .req_addr         (req_addr),
    .req_half         (req_half),
    .req_range_coef   (req_range_coef),
    .req_lateral_coef (req_lateral_coef),
    .wr_valid         (wr_valid),
    .wr_data          (wr_data),
    .wr_beam          (wr_beam),
    .wr_range         (wr_range),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_addr        (bist_addr),
    .bist_checker     (bist_checker),
    .bist_invert      (bist_invert),
    .bist_fail        (bist_fail),
    .partial_valid    (partial_valid),
    .partial_data     (partial_data)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string  test_name = "";
  real    watchdog_ns = 3.0e6;
  int     error_count = 0;
  bit     checking = 1'b0;

  // Run statistics
  longint partials_checked = 0;
  longint window_taps = 0;
  longint copy_taps = 0;
  longint locked_words = 0;
  longint words_written = 0;
  longint bist_reads = 0;
  int     bist_failures_seen = 0;

  // Clocks
  real pix_half_ns = 5.0;
  real acq_half_ns = DRIFT_HALF_NS;
  real acq_edge_ns = 3.3;
  real acq_offset_ns = 0.0;
  bit  acq_align = 1'b0;

  // Edge counts, the last two since the reset input rose
  longint pix_edge = 0;
  int     pix_count = 0;
  int     acq_count = 0;

  // Bank image kept by the bench
  logic [31:0] image [BANKS][WORDS];
  logic [31:0] previous [BANKS][WORDS];
  bit          known_new [BANKS][WORDS];
  bit          known_old [BANKS][WORDS];
  real         write_ns [BANKS][WORDS];
  real         load_ns [BANKS][WORDS];
  bit          ambiguous [BANKS][WORDS];
  real         reset_ns [BANKS][WORDS];
  int          lock [BANKS][WORDS];

  logic [15:0] holding [BANKS];
  int          last_address [BANKS];
  bit          last_valid [BANKS];
  int          next_address [BANKS];
  bit          next_valid [BANKS];
  int          focus_address [BANKS];
  bit          focus_valid [BANKS];

  // Request driver
  int  read_mode = MODE_IDLE;
  int  valid_percent = 85;
  bit  idle_garbage = 1'b0;
  int  force_valid = 0;
  real focus_until_ns = 0.0;

  // Requests taken by the input register, by edge
  bit          record_present [SLOTS];
  longint      record_edge [SLOTS];
  bit          record_valid [SLOTS];
  bit          record_nonzero [SLOTS];
  logic [39:0] record_addr [SLOTS];
  logic [3:0]  record_half [SLOTS];
  logic [63:0] record_range [SLOTS];
  logic [15:0] record_lateral [SLOTS];
  real         record_ns [SLOTS];
  bit          quiet = 1'b1;

  // Acquisition stream
  bit  stream_on = 1'b0;
  int  beam_list [$];
  int  current_beam = 0;
  int  current_range = -1;
  int  gap_left = 0;
  int  gap_percent = 0;
  int  gap_max = 1;
  bit  load_waiting = 1'b0;
  int  load_bank = 0;
  int  load_address = 0;
  int  captured_beam = -1;
  int  captured_range = -1;
  event sample_captured;

  // BIST and planted faults
  logic [31:0] bist_image [BANKS][WORDS];
  longint      fail_earliest [BANKS];
  bit          fault_on [BANKS];
  int          fault_address [BANKS];
  int          fault_bit [BANKS];
  bit          fault_value [BANKS];
  int          fault_checks [BANKS];

  // Read enables and BIST inputs outside BIST mode
  int          bank_macro [BANKS];
  bit          macros_found = 1'b0;
  real         edge_ns = -1.0;
  bit          valid_last = 1'b0;
  bit          enable_expected = 1'b0;
  bit          bist_in_functional = 1'b0;
  logic [31:0] bist_random_state = 32'd1;
  longint      functional_bist_reads = 0;
  longint      functional_bist_mismatches = 0;
  logic [3:0]  bist_fail_last = '0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    forever begin
      #(pix_half_ns);
      pix_clk = ~pix_clk;
    end
  end

  // The acquisition edges are kept on an absolute schedule so that a drift
  // finer than the 1 ps time step still accumulates.
  initial begin
    forever begin
      #(acq_edge_ns - $realtime);
      acq_clk = ~acq_clk;
      if (!acq_clk && acq_align) begin
        acq_edge_ns = aligned_edge($realtime + 5.0);
        acq_align = 1'b0;
      end
      else begin
        acq_edge_ns = acq_edge_ns + acq_half_ns;
      end
    end
  end

  function automatic real aligned_edge(real earliest);
    real period;
    real count;
    period = 2.0 * pix_half_ns;
    count = $ceil((earliest - acq_offset_ns - pix_half_ns) / period);
    return pix_half_ns + count * period + acq_offset_ns;
  endfunction

  // ==========================================================================
  // Messages
  // ==========================================================================
  function automatic void fail(string text);
    error_count++;
    if (error_count <= MAX_PRINTED)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Arithmetic
  // ==========================================================================
  function automatic logic [22:0] partial_of(logic [3:0][15:0] samples, logic [63:0] range_coef,
                                            logic [15:0] lateral_coef);
    longint accumulator;
    longint range_sum;
    longint product;
    accumulator = 0;
    for (int k = 0; k < BANKS; k++)
      accumulator += longint'($signed(range_coef[16*k +: 16])) * longint'({1'b0, samples[k]});
    range_sum = accumulator >>> 12;
    product = (range_sum * longint'($signed(lateral_coef))) >>> 14;
    return product[22:0];
  endfunction

  function automatic logic [15:0] half_of(logic [31:0] word, bit half);
    return half ? word[31:16] : word[15:0];
  endfunction

  function automatic logic [31:0] pattern(int address, bit checkerboard, bit invert);
    logic [31:0] background;
    background = checkerboard ? ({16{2'b10}} ^ {32{address[0]}}) : 32'h0;
    return {32{invert}} ^ background;
  endfunction

  function automatic logic [15:0] random_coef();
    int choice;
    choice = $urandom_range(99);
    if (choice < 3)
      return 16'h8000;
    if (choice < 6)
      return 16'h7fff;
    if (choice < 9)
      return 16'h4000;
    if (choice < 12)
      return 16'hc000;
    return 16'($urandom);
  endfunction

  // ==========================================================================
  // Image bookkeeping
  // ==========================================================================
  task automatic image_clear();
    for (int k = 0; k < BANKS; k++) begin
      for (int a = 0; a < WORDS; a++) begin
        image[k][a] = '0;
        previous[k][a] = '0;
        known_new[k][a] = 1'b0;
        known_old[k][a] = 1'b0;
        write_ns[k][a] = -1.0e9;
        load_ns[k][a] = -1.0e9;
        ambiguous[k][a] = 1'b0;
        reset_ns[k][a] = -1.0e9;
        lock[k][a] = LOCK_NONE;
        bist_image[k][a] = '0;
      end
      holding[k] = '0;
      last_address[k] = 0;
      last_valid[k] = 1'b0;
      next_address[k] = 0;
      next_valid[k] = 1'b0;
      focus_address[k] = 0;
      focus_valid[k] = 1'b0;
      fail_earliest[k] = NEVER;
      fault_on[k] = 1'b0;
      fault_address[k] = 0;
      fault_bit[k] = 0;
      fault_value[k] = 1'b0;
      fault_checks[k] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      record_present[s] = 1'b0;
      record_edge[s] = -1;
      record_valid[s] = 1'b0;
      record_nonzero[s] = 1'b0;
      record_addr[s] = '0;
      record_half[s] = '0;
      record_range[s] = '0;
      record_lateral[s] = '0;
      record_ns[s] = 0.0;
    end
  endtask

  // Functional image from the BIST image
  task automatic image_from_bist();
    for (int k = 0; k < BANKS; k++) begin
      for (int a = 0; a < WORDS; a++) begin
        image[k][a] = bist_image[k][a];
        previous[k][a] = image[k][a];
        known_new[k][a] = 1'b1;
        known_old[k][a] = 1'b1;
        write_ns[k][a] = -1.0e9;
        load_ns[k][a] = -1.0e9;
        ambiguous[k][a] = 1'b0;
        lock[k][a] = LOCK_NONE;
      end
      next_valid[k] = 1'b0;
      focus_valid[k] = 1'b0;
    end
  endtask

  // A word as the bank returns it, with any planted fault
  function automatic logic [31:0] from_bank(int bank, int address, logic [31:0] word);
    if (fault_on[bank] && address == fault_address[bank])
      word[fault_bit[bank]] = fault_value[bank];
    return word;
  endfunction

  // A tap can be checked when every value it may return is known
  function automatic bit checkable(int bank, int address, real drive_ns);
    if (!known_new[bank][address])
      return 1'b0;
    if (known_old[bank][address])
      return 1'b1;
    if (ambiguous[bank][address])
      return 1'b0;
    return drive_ns + pix_half_ns >= load_ns[bank][address] + FLAG_SEEN_NS;
  endfunction

  // ==========================================================================
  // Acquisition side
  // ==========================================================================
  // The write register takes a completed word at the edge after the input
  // register took its second sample, and that edge is e1.
  always @(posedge acq_clk) begin
    acq_count = acq_rst_n ? acq_count + 1 : 0;
    if (load_waiting) begin
      load_ns[load_bank][load_address] = $realtime;
      load_waiting = 1'b0;
    end
    if (acq_count >= 2 && wr_valid)
      capture_sample();
  end

  always @(negedge acq_clk) begin
    drive_sample();
  end

  task automatic capture_sample();
    int          bank;
    int          address;
    logic [31:0] word;
    bank = int'(wr_range[1:0]);
    address = int'({wr_beam, wr_range[7:3]});
    if (!wr_range[2]) begin
      holding[bank] = wr_data;
      next_address[bank] = address;
      next_valid[bank] = 1'b1;
    end
    else begin
      word = {wr_data, holding[bank]};
      if (ambiguous[bank][address]) begin
        if (lock[bank][address] == LOCK_NEW)
          previous[bank][address] = image[bank][address];
        else if (lock[bank][address] == LOCK_NONE)
          known_old[bank][address] = 1'b0;
        ambiguous[bank][address] = 1'b0;
        lock[bank][address] = LOCK_NONE;
      end
      else begin
        previous[bank][address] = image[bank][address];
        known_old[bank][address] = known_new[bank][address];
      end
      image[bank][address] = word;
      known_new[bank][address] = 1'b1;
      write_ns[bank][address] = $realtime;
      load_ns[bank][address] = 1.0e9;
      load_waiting = 1'b1;
      load_bank = bank;
      load_address = address;
      last_address[bank] = address;
      last_valid[bank] = 1'b1;
      next_valid[bank] = 1'b0;
      words_written++;
    end
    captured_beam = int'(wr_beam);
    captured_range = int'(wr_range);
    -> sample_captured;
  endtask

  // Cycles without a sample for this partition carry other partitions' data.
  // A sample of a faulty word gets the opposite of the stuck value, so the
  // bank and the interlock copy differ.
  task automatic drive_sample();
    int bank;
    int address;
    if (!acq_rst_n) begin
      wr_valid = 1'b0;
      wr_data = '0;
      wr_beam = '0;
      wr_range = '0;
      return;
    end
    wr_valid = 1'b0;
    wr_data = 16'($urandom);
    wr_beam = 5'($urandom);
    wr_range = 8'($urandom);
    if (acq_count < 1 || !stream_on)
      return;
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    if (current_range < 0) begin
      if (beam_list.size() == 0)
        return;
      current_beam = beam_list.pop_front();
      current_range = 0;
    end
    wr_valid = 1'b1;
    wr_beam = 5'(current_beam);
    wr_range = 8'(current_range);
    bank = current_range % 4;
    address = current_beam * 32 + current_range / 8;
    if (fault_on[bank] && address == fault_address[bank] && (fault_bit[bank] >= 16) == wr_range[2])
      wr_data[fault_bit[bank] % 16] = !fault_value[bank];
    current_range++;
    if (current_range == RANGES)
      current_range = -1;
    if (gap_percent > 0 && $urandom_range(99) < gap_percent)
      gap_left = $urandom_range(gap_max, 1);
  endtask

  function automatic bit stream_busy();
    return beam_list.size() != 0 || current_range >= 0;
  endfunction

  task automatic wait_stream_done();
    while (stream_busy())
      @(negedge acq_clk);
    #(FLAG_GONE_NS + 30.0);
  endtask

  task automatic send_beams(int first, int count);
    for (int b = first; b < first + count; b++)
      beam_list.push_back(b % BEAMS);
    stream_on = 1'b1;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Both resets are asserted at any time and released just after an edge of
  // their own clock, as the synchronisers of the top deliver them.
  task automatic pix_reset_assert();
    pix_rst_n = 1'b0;
    req_valid = 1'b0;
    req_addr = '0;
    req_half = '0;
    req_range_coef = '0;
    req_lateral_coef = '0;
    bist_write = 1'b0;
    bist_read = 1'b0;
    bist_addr = '0;
    bist_checker = 1'b0;
    bist_invert = 1'b0;
    for (int s = 0; s < SLOTS; s++)
      record_present[s] = 1'b0;
    for (int k = 0; k < BANKS; k++)
      fail_earliest[k] = NEVER;
    quiet = 1'b1;
  endtask

  task automatic pix_reset_release();
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
  endtask

  // A write not certainly done may be stopped by the reset. The word is then
  // old or new, and once the reset has settled it must stay as first seen.
  task automatic acq_reset_assert();
    real newest [BANKS];
    acq_rst_n = 1'b0;
    wr_valid = 1'b0;
    wr_data = '0;
    wr_beam = '0;
    wr_range = '0;
    if (current_range >= 0)
      current_range = -1;
    gap_left = 0;
    for (int k = 0; k < BANKS; k++) begin
      holding[k] = '0;
      next_valid[k] = 1'b0;
      newest[k] = -1.0e9;
      for (int a = 0; a < WORDS; a++) begin
        if (known_new[k][a] && !ambiguous[k][a] && load_ns[k][a] > $realtime - WRITE_DONE_NS) begin
          ambiguous[k][a] = 1'b1;
          reset_ns[k][a] = $realtime;
          lock[k][a] = LOCK_NONE;
          if (write_ns[k][a] > newest[k]) begin
            newest[k] = write_ns[k][a];
            focus_address[k] = a;
            focus_valid[k] = 1'b1;
          end
        end
      end
    end
  endtask

  task automatic acq_reset_release();
    @(negedge acq_clk);
    acq_rst_n = 1'b1;
  endtask

  task automatic pix_cycles(int count);
    repeat (count) @(negedge pix_clk);
  endtask

  // ==========================================================================
  // Request driver
  // ==========================================================================
  always @(negedge pix_clk) begin
    if (checking)
      check_partial();
    if (checking)
      check_bist_fail();
    if (checking)
      check_bist_held();
    if (pix_edge >= 2)
      check_read_enables();
    drive_request();
    drive_functional_bist();
  end

  function automatic int pick_address(int bank);
    int choice;
    if (read_mode != MODE_TARGET)
      return $urandom_range(WORDS - 1);
    if (fault_on[bank] && $urandom_range(9) != 0)
      return fault_address[bank];
    if (focus_valid[bank] && $realtime < focus_until_ns && $urandom_range(4) != 0)
      return focus_address[bank];
    choice = $urandom_range(99);
    if (choice < 30 && last_valid[bank])
      return last_address[bank];
    if (choice < 55 && next_valid[bank])
      return next_address[bank];
    if (choice < 75 && focus_valid[bank])
      return focus_address[bank];
    if (choice < 82)
      return 0;
    return $urandom_range(WORDS - 1);
  endfunction

  task automatic drive_request();
    bit valid;
    int address;
    if (!pix_rst_n || pix_count < 1 || read_mode == MODE_IDLE) begin
      req_valid = 1'b0;
      req_addr = '0;
      req_half = '0;
      req_range_coef = '0;
      req_lateral_coef = '0;
      return;
    end
    valid = read_mode == MODE_TARGET || $urandom_range(99) < valid_percent;
    if (force_valid > 0) begin
      valid = 1'b1;
      force_valid--;
    end
    if (!valid) begin
      req_valid = 1'b0;
      if (idle_garbage) begin
        req_addr = {8'($urandom), 32'($urandom)};
        req_half = 4'($urandom);
        req_range_coef = {32'($urandom), 32'($urandom)};
        req_lateral_coef = 16'($urandom);
      end
      else begin
        req_addr = '0;
        req_half = '0;
        req_range_coef = '0;
        req_lateral_coef = '0;
      end
      return;
    end
    req_valid = 1'b1;
    for (int k = 0; k < BANKS; k++) begin
      address = pick_address(k);
      req_addr[10*k +: 10] = 10'(address);
      req_half[k] = 1'($urandom);
      if (fault_on[k] && address == fault_address[k])
        req_half[k] = fault_bit[k] >= 16;
      req_range_coef[16*k +: 16] = checkable(k, address, $realtime) ? random_coef() : 16'h0;
    end
    req_lateral_coef = random_coef();
    if (req_lateral_coef == 16'h0)
      req_lateral_coef = 16'h2000;
  endtask

  // ==========================================================================
  // Input register capture
  // ==========================================================================
  always @(posedge pix_clk) begin
    int slot;
    pix_edge = pix_edge + 1;
    pix_count = pix_rst_n ? pix_count + 1 : 0;
    slot = int'(pix_edge % SLOTS);
    record_present[slot] = pix_count >= 2;
    record_edge[slot] = pix_edge;
    record_valid[slot] = req_valid;
    record_nonzero[slot] = req_valid || req_addr != '0 || req_half != '0 || req_range_coef != '0
                           || req_lateral_coef != '0;
    record_addr[slot] = req_addr;
    record_half[slot] = req_half;
    record_range[slot] = req_range_coef;
    record_lateral[slot] = req_lateral_coef;
    record_ns[slot] = $realtime;
    edge_ns = $realtime;
    enable_expected = valid_last;
    valid_last = req_valid;
    if (mbist_mode)
      capture_bist();
    else if (bist_in_functional && bist_read && pix_rst_n)
      capture_functional_bist_read();
  end

  // ==========================================================================
  // Partial check
  // ==========================================================================
  // Samples each tap may return, with where they come from
  logic [15:0] option_sample [BANKS][3];
  int          option_from [BANKS][3];
  int          option_count [BANKS];

  function automatic void add_option(int bank, logic [31:0] word, bit half, int from);
    logic [15:0] sample;
    sample = half_of(word, half);
    for (int i = 0; i < option_count[bank]; i++) begin
      if (option_sample[bank][i] == sample) begin
        if (option_from[bank][i] != from)
          option_from[bank][i] = -1;
        return;
      end
    end
    option_sample[bank][option_count[bank]] = sample;
    option_from[bank][option_count[bank]] = from;
    option_count[bank]++;
  endfunction

  // Returns 1 when the tap cannot be judged because a value is unknown
  function automatic bit tap_options(int bank, int address, bit half, real taken_ns, output bit lockable);
    logic [31:0] word_old;
    logic [31:0] word_new;
    logic [31:0] word_copy;
    real         sample_ns;
    real         loaded;
    sample_ns = taken_ns + 2.0 * pix_half_ns;
    word_old = from_bank(bank, address, previous[bank][address]);
    word_new = from_bank(bank, address, image[bank][address]);
    word_copy = image[bank][address];
    loaded = load_ns[bank][address];
    lockable = 1'b0;
    option_count[bank] = 0;

    // Write perhaps stopped by an acquisition reset
    if (ambiguous[bank][address] && reset_ns[bank][address] < sample_ns + 1.0) begin
      if (taken_ns >= reset_ns[bank][address] + RESET_SETTLE_NS) begin
        lockable = 1'b1;
        if (lock[bank][address] != LOCK_NEW)
          add_option(bank, word_old, half, FROM_OLD);
        if (lock[bank][address] != LOCK_OLD)
          add_option(bank, word_new, half, FROM_NEW);
      end
      else begin
        add_option(bank, word_old, half, FROM_OLD);
        add_option(bank, word_new, half, FROM_NEW);
        add_option(bank, word_copy, half, FROM_COPY);
      end
      return !known_old[bank][address] || !known_new[bank][address];
    end

    // Ordinary write, timed from e1
    if (taken_ns >= loaded && taken_ns < loaded + FLAG_GONE_NS)
      window_taps++;
    if (taken_ns < loaded + 0.5) begin
      add_option(bank, word_old, half, FROM_OLD);
      return !known_old[bank][address];
    end
    if (taken_ns < loaded + FLAG_SEEN_NS) begin
      add_option(bank, word_old, half, FROM_OLD);
      add_option(bank, word_copy, half, FROM_COPY);
      return !known_old[bank][address] || !known_new[bank][address];
    end
    if (taken_ns <= loaded + FLAG_HELD_NS) begin
      add_option(bank, word_copy, half, FROM_COPY);
      copy_taps++;
      if (half_of(word_copy, half) != half_of(word_new, half))
        fault_checks[bank]++;
      return !known_new[bank][address];
    end
    if (taken_ns < loaded + FLAG_GONE_NS)
      add_option(bank, word_copy, half, FROM_COPY);
    add_option(bank, word_new, half, FROM_NEW);
    return !known_new[bank][address];
  endfunction

  // Every pairing of the options is tried. A word whose write may have been
  // stopped by a reset is then held to the value seen.
  task automatic check_partial();
    longint           edge_taken;
    int               slot;
    bit               expect_valid;
    bit               expect_quiet;
    logic [3:0][15:0] samples;
    bit   [3:0]       lockable;
    bit   [3:0]       unknown;
    bit   [2:0]       seen [BANKS];
    int               addresses [BANKS];
    int               digit [BANKS];
    int               pairings;
    int               rest;
    int               match_count;
    logic [22:0]      expected;
    logic [22:0]      first_expected;
    real              taken_ns;
    string            alternatives;

    edge_taken = pix_edge - LATENCY;
    slot = int'(edge_taken % SLOTS);
    expect_valid = record_present[slot] && record_edge[slot] == edge_taken && record_valid[slot];
    expect_quiet = quiet && !(record_present[slot] && record_edge[slot] == edge_taken && record_nonzero[slot]);
    if (!expect_quiet)
      quiet = 1'b0;

    if (partial_valid !== expect_valid) begin
      fail($sformatf("partial_valid is %b, expected %b for the request taken at edge %0d",
                     partial_valid, expect_valid, edge_taken));
      return;
    end
    if (expect_quiet && partial_data !== '0) begin
      fail($sformatf("partial_data is 0x%06h after pixel reset with no request since", partial_data));
      return;
    end
    if (!expect_valid)
      return;

    // Options per tap
    taken_ns = record_ns[slot];
    pairings = 1;
    for (int k = 0; k < BANKS; k++) begin
      bit tap_lockable;
      addresses[k] = int'(record_addr[slot][10*k +: 10]);
      seen[k] = '0;
      lockable[k] = 1'b0;
      unknown[k] = 1'b0;
      if (record_range[slot][16*k +: 16] == 16'h0) begin
        option_count[k] = 1;
        option_sample[k][0] = '0;
        option_from[k][0] = -1;
      end
      else begin
        unknown[k] = tap_options(k, addresses[k], record_half[slot][k], taken_ns, tap_lockable);
        lockable[k] = tap_lockable;
      end
      pairings *= option_count[k];
    end
    if (unknown != '0) begin
      fail($sformatf("bench: request at edge %0d reads an unknown word with a nonzero coefficient", edge_taken));
      return;
    end

    match_count = 0;
    first_expected = '0;
    for (int pairing = 0; pairing < pairings; pairing++) begin
      rest = pairing;
      for (int k = 0; k < BANKS; k++) begin
        digit[k] = rest % option_count[k];
        rest = rest / option_count[k];
        samples[k] = option_sample[k][digit[k]];
      end
      expected = partial_of(samples, record_range[slot], record_lateral[slot]);
      if (pairing == 0)
        first_expected = expected;
      if (expected == partial_data) begin
        match_count++;
        for (int k = 0; k < BANKS; k++)
          seen[k][digit[k]] = 1'b1;
      end
    end
    partials_checked++;
    if (match_count == 0) begin
      alternatives = pairings > 1 ? $sformatf(" (one of %0d old/new pairings)", pairings) : "";
      fail($sformatf("partial_data 0x%06h, expected 0x%06h%s for the request taken at edge %0d: addr %0d/%0d/%0d/%0d half %b range_coef %016h lateral_coef %04h",
                     partial_data, first_expected, alternatives, edge_taken,
                     addresses[0], addresses[1], addresses[2], addresses[3],
                     record_half[slot], record_range[slot], record_lateral[slot]));
      return;
    end

    // Hold a word read after a reset to the value seen
    for (int k = 0; k < BANKS; k++) begin
      if (!lockable[k] || option_count[k] != 2 || seen[k] == 3'b011)
        continue;
      if (option_from[k][seen[k] == 3'b001 ? 0 : 1] == FROM_OLD)
        lock[k][addresses[k]] = LOCK_OLD;
      else if (option_from[k][seen[k] == 3'b001 ? 0 : 1] == FROM_NEW)
        lock[k][addresses[k]] = LOCK_NEW;
      else
        continue;
      locked_words++;
    end
  endtask

  // ==========================================================================
  // BIST
  // ==========================================================================
  // A mismatching read may raise its bank's bist_fail three or four edges
  // after the input register takes it, and the bit then holds until reset.
  // The BIST input registers have no reset and take an operation on every
  // edge in BIST mode, so a write is carried out even in pixel reset. A read
  // is compared only if pix_rst_n was high on the edge that took it, because
  // the compare registers stay cleared up to that edge.
  task automatic capture_bist();
    logic [31:0] expected;
    logic [31:0] word;
    int          address;
    address = int'(bist_addr);
    expected = pattern(address, bist_checker, bist_invert);
    if (bist_write) begin
      for (int k = 0; k < BANKS; k++)
        bist_image[k][address] = expected;
    end
    if (bist_read && pix_rst_n) begin
      bist_reads++;
      for (int k = 0; k < BANKS; k++) begin
        word = from_bank(k, address, bist_image[k][address]);
        if (word != expected && fail_earliest[k] == NEVER)
          fail_earliest[k] = pix_edge + 3;
      end
    end
  endtask

  task automatic check_bist_fail();
    for (int k = 0; k < BANKS; k++) begin
      if (bist_fail[k] === 1'b1 && pix_edge < fail_earliest[k])
        fail($sformatf("bist_fail[%0d] is 1 with no mismatching read of bank %0d", k, k));
      else if (bist_fail[k] !== 1'b1 && pix_edge > fail_earliest[k])
        fail($sformatf("bist_fail[%0d] is 0 after a mismatching read at edge %0d", k, fail_earliest[k] - 3));
    end
  endtask

  task automatic bist_op(bit write, bit read, int address, bit checkerboard, bit invert);
    @(negedge pix_clk);
    bist_write = write;
    bist_read = read;
    bist_addr = 10'(address);
    bist_checker = checkerboard;
    bist_invert = invert;
  endtask

  // March C-: up w0, up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up r0
  task automatic march();
    sram_pin_check::bist_words_clear();
    for (int background = 0; background < 2; background++) begin
      for (int a = 0; a < WORDS; a++)
        bist_op(1'b1, 1'b0, a, background[0], 1'b0);
      for (int a = 0; a < WORDS; a++) begin
        bist_op(1'b0, 1'b1, a, background[0], 1'b0);
        bist_op(1'b1, 1'b0, a, background[0], 1'b1);
      end
      for (int a = 0; a < WORDS; a++) begin
        bist_op(1'b0, 1'b1, a, background[0], 1'b1);
        bist_op(1'b1, 1'b0, a, background[0], 1'b0);
      end
      for (int a = WORDS - 1; a >= 0; a--) begin
        bist_op(1'b0, 1'b1, a, background[0], 1'b0);
        bist_op(1'b1, 1'b0, a, background[0], 1'b1);
      end
      for (int a = WORDS - 1; a >= 0; a--) begin
        bist_op(1'b0, 1'b1, a, background[0], 1'b1);
        bist_op(1'b1, 1'b0, a, background[0], 1'b0);
      end
      for (int a = 0; a < WORDS; a++)
        bist_op(1'b0, 1'b1, a, background[0], 1'b0);
    end
    bist_op(1'b0, 1'b0, 0, 1'b0, 1'b0);
    pix_cycles(8);
    check_bist_words();
  endtask

  // The March must reach every bank address through port A's BIST pins with
  // the solid and checkerboard words, each both ways, and no other word.
  task automatic check_bist_words();
    string problem;
    if (sram_pin_check::macro_count != BANKS)
      fail($sformatf("bench: %0d bank macros, expected %0d", sram_pin_check::macro_count, BANKS));
    for (int m = 0; m < sram_pin_check::macro_count; m++) begin
      problem = sram_pin_check::bist_words_problem(m);
      if (problem != "")
        fail(problem);
    end
  endtask

  // Both resets are held across the change of mbist_mode
  task automatic mode_change(bit mode);
    read_mode = MODE_IDLE;
    stream_on = 1'b0;
    pix_cycles(LATENCY + 3);
    #(0.4);
    pix_reset_assert();
    acq_reset_assert();
    #(MODE_SETTLE_NS);
    mbist_mode = mode;
    #(MODE_SETTLE_NS);
    acq_reset_release();
    pix_reset_release();
    pix_cycles(4);
  endtask

  function automatic logic [3:0] fault_mask();
    logic [3:0] mask;
    for (int k = 0; k < BANKS; k++)
      mask[k] = fault_on[k];
    return mask;
  endfunction

  // +bank_fault=u_bankK:ADDRESS:BIT:VALUE[,...], as read by the bank model
  task automatic parse_faults(string text);
    string field [4];
    int    count;
    int    start;
    int    bank;
    count = 0;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == "," || text[i] == ":") begin
        if (count > 3)
          break;
        field[count] = i > start ? text.substr(start, i - 1) : "";
        count++;
        start = i + 1;
      end
      if (i == text.len() || text[i] == ",") begin
        bank = field[0].len() == 7 && field[0].substr(0, 5) == "u_bank" ? field[0].substr(6, 6).atoi() : -1;
        if (count != 4 || bank < 0 || bank > 3 || field[0].substr(6, 6) > "3" || field[0].substr(6, 6) < "0") begin
          fail($sformatf("+bank_fault=%s is not a list of u_bankK:ADDRESS:BIT:VALUE", text));
          return;
        end
        if (!fault_on[bank]) begin
          fault_on[bank] = 1'b1;
          fault_address[bank] = field[1].atoi();
          fault_bit[bank] = field[2].atoi();
          fault_value[bank] = field[3].atoi() % 2;
        end
        count = 0;
      end
    end
  endtask

  // ==========================================================================
  // Bank read enables
  // ==========================================================================
  // The read enable is an input register without reset that takes req_valid
  // on every edge, in pixel reset too, so every bank must take on each edge
  // the req_valid of the edge before. The first edge takes power-up state.
  task automatic check_read_enables();
    int macro;
    if (!macros_found) begin
      for (int k = 0; k < BANKS; k++) begin
        bank_macro[k] = sram_pin_check::find($sformatf("u_bank%0d", k));
        if (bank_macro[k] < 0)
          fail($sformatf("bench: no bank macro with u_bank%0d in its path", k));
      end
      macros_found = 1'b1;
    end
    for (int k = 0; k < BANKS; k++) begin
      macro = bank_macro[k];
      if (macro < 0)
        continue;
      if (sram_pin_check::b_taken_ns[macro] < edge_ns || sram_pin_check::b_taken_ns[macro] >= edge_ns + pix_half_ns)
        fail($sformatf("bank %0d macro took nothing on the pix_clk edge at %0.3f ns", k, edge_ns));
      else if (sram_pin_check::b_men[macro] !== enable_expected || sram_pin_check::b_ren[macro] !== enable_expected)
        fail($sformatf("bank %0d took B_MEN %b and B_REN %b with req_valid %b on the edge before",
                       k, sram_pin_check::b_men[macro], sram_pin_check::b_ren[macro], enable_expected));
    end
  endtask

  // ==========================================================================
  // BIST inputs outside BIST mode
  // ==========================================================================
  // Out of pixel reset in functional mode the BIST registers and compare get
  // no clock, so random BIST operations must leave bist_fail as it was. The
  // first edge after the release still has the gate open from reset, so the
  // inputs stay idle until it has passed. They draw from a linear congruential
  // generator of their own, which leaves the functional stimulus of every
  // seed as it was.
  task automatic drive_functional_bist();
    if (!bist_in_functional || mbist_mode)
      return;
    if (!pix_rst_n || pix_count < 1) begin
      bist_write = 1'b0;
      bist_read = 1'b0;
      bist_addr = '0;
      bist_checker = 1'b0;
      bist_invert = 1'b0;
      return;
    end
    bist_random_state = bist_random_state * 32'd1664525 + 32'd1013904223;
    {bist_write, bist_read, bist_addr, bist_checker, bist_invert} = bist_random_state[31:18];
  endtask

  // Were the compare clocked, a read taken with a request would be compared
  // with the words of that request. It is counted when one of them differs
  // from its pattern.
  task automatic capture_functional_bist_read();
    logic [31:0] expected;
    int          address;
    functional_bist_reads++;
    if (!req_valid)
      return;
    expected = pattern(int'(bist_addr), bist_checker, bist_invert);
    for (int k = 0; k < BANKS; k++) begin
      address = int'(req_addr[10*k +: 10]);
      if (known_new[k][address] && from_bank(k, address, image[k][address]) != expected) begin
        functional_bist_mismatches++;
        return;
      end
    end
  endtask

  task automatic check_bist_held();
    if (!mbist_mode && pix_rst_n && pix_count >= 2 && bist_fail !== bist_fail_last)
      fail($sformatf("bist_fail changed from %b to %b in functional mode", bist_fail_last, bist_fail));
    bist_fail_last = bist_fail;
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================
  task automatic fill(int percent, int longest);
    gap_percent = percent;
    gap_max = longest;
    send_beams(0, BEAMS);
    wait_stream_done();
  endtask

  task automatic reset_pix_once(int hold);
    @(posedge pix_clk);
    #(0.3 + 4.0 * real'($urandom_range(1000)) / 1000.0);
    pix_reset_assert();
    repeat (hold) @(posedge pix_clk);
    pix_reset_release();
    force_valid = 4;
  endtask

  // Resets the acquisition side in one of eight 10 ns slots after the input
  // register takes the second sample of a word of the given bank. The slots
  // run from before e1 to past the write at e4.
  task automatic acq_reset_trial(int bank, int slot, int beam, int next_beam);
    int  stop_range;
    real delay_ns;
    stop_range = 8 * $urandom_range(30, 1) + 4 + bank;
    beam_list.push_back(beam);
    stream_on = 1'b1;
    do
      @(sample_captured);
    while (!(captured_beam == beam && captured_range == stop_range));
    delay_ns = 10.0 * slot + 0.5 + 9.0 * real'($urandom_range(1000)) / 1000.0;
    #(delay_ns);
    acq_reset_assert();
    focus_until_ns = $realtime + 400.0;
    repeat ($urandom_range(3, 1)) @(posedge acq_clk);
    acq_reset_release();
    beam_list.push_back(next_beam);
    wait_stream_done();
    pix_cycles(100);
  endtask

  task automatic set_acq_clock(real half_ns, bit align, real offset_ns);
    acq_half_ns = half_ns;
    acq_offset_ns = offset_ns;
    acq_align = align;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_reads();
    read_mode = MODE_RANDOM;
    valid_percent = 85;
    idle_garbage = 1'b1;
    fill(25, 4);
    pix_cycles(3000);
    valid_percent = 100;
    pix_cycles(1000);
  endtask

  task automatic test_collide();
    read_mode = MODE_RANDOM;
    valid_percent = 90;
    fill(0, 1);

    // Write edges within about 1.5 ns of read edges, crossing the collision window
    read_mode = MODE_TARGET;
    gap_percent = 50;
    gap_max = 10;
    set_acq_clock(CREEP_HALF_NS, 1'b1, -1.4);
    send_beams(3, 8);
    wait_stream_done();

    // Every phase
    set_acq_clock(SWEEP_HALF_NS, 1'b0, 0.0);
    send_beams(17, 6);
    wait_stream_done();

    read_mode = MODE_RANDOM;
    pix_cycles(500);
  endtask

  task automatic test_resets();
    read_mode = MODE_RANDOM;
    fill(0, 1);

    // Pixel reset alone, with writes going on
    gap_percent = 20;
    gap_max = 4;
    send_beams(5, 6);
    for (int trial = 0; trial < 6; trial++) begin
      read_mode = trial % 2 ? MODE_TARGET : MODE_RANDOM;
      pix_cycles($urandom_range(300, 60));
      reset_pix_once($urandom_range(4, 1));
    end
    wait_stream_done();
    read_mode = MODE_IDLE;
    reset_pix_once(2);
    pix_cycles(20);
    read_mode = MODE_RANDOM;
    force_valid = 2;
    pix_cycles(200);

    // Acquisition reset alone, with reads going on
    read_mode = MODE_TARGET;
    gap_percent = 30;
    gap_max = 6;
    for (int trial = 0; trial < 32; trial++) begin
      if (trial % 3 == 2)
        set_acq_clock(SWEEP_HALF_NS, 1'b0, 0.0);
      else
        set_acq_clock(DRIFT_HALF_NS, 1'b0, 0.0);
      acq_reset_trial(trial % BANKS, 1 + trial / BANKS, (2 * trial) % BEAMS, (2 * trial + 1) % BEAMS);
    end
    read_mode = MODE_RANDOM;
    pix_cycles(300);
  endtask

  task automatic test_bist();
    read_mode = MODE_RANDOM;
    if (fault_mask() == 4'h0) begin
      // Leave a word in every write register before BIST
      gap_percent = 10;
      gap_max = 3;
      send_beams(9, 2);
      wait_stream_done();
    end
    else begin
      // Rewrite every faulty word while reading it
      fill(0, 1);
      read_mode = MODE_TARGET;
      gap_percent = 30;
      gap_max = 6;
      for (int pass = 0; pass < 6; pass++) begin
        if (pass == 2)
          set_acq_clock(CREEP_HALF_NS, 1'b1, -0.6);
        else if (pass == 4)
          set_acq_clock(SWEEP_HALF_NS, 1'b0, 0.0);
        for (int k = 0; k < BANKS; k++)
          if (fault_on[k])
            send_beams(fault_address[k] / 32, 1);
        wait_stream_done();
      end
      for (int k = 0; k < BANKS; k++)
        if (fault_on[k] && fault_checks[k] < 20)
          fail($sformatf("only %0d reads of the faulty word of bank %0d where the copy differs from the bank",
                         fault_checks[k], k));
    end
    pix_cycles(50);

    mode_change(1'b1);

    // A pixel reset alone, between two edges while the first writes are
    // taken, must not move a bank pin before the next edge.
    for (int a = 0; a < 300; a++)
      bist_op(1'b1, 1'b0, a, 1'b0, 1'b0);
    @(posedge pix_clk);
    #(2.3);
    pix_reset_assert();
    pix_cycles(3);
    pix_reset_release();
    pix_cycles(4);
    march();
    if (bist_fail !== fault_mask())
      fail($sformatf("bist_fail is %b after March C-, expected %b", bist_fail, fault_mask()));
    if (fault_mask() != 4'h0) begin
      if (bist_fail === fault_mask())
        bist_failures_seen++;
      #(2.2);
      pix_reset_assert();
      pix_cycles(3);
      if (bist_fail !== 4'h0)
        fail($sformatf("bist_fail is %b in pixel reset", bist_fail));
      pix_reset_release();
      pix_cycles(5);
      if (bist_fail !== 4'h0)
        fail($sformatf("bist_fail is %b after pixel reset", bist_fail));
      march();
      if (bist_fail !== fault_mask())
        fail($sformatf("bist_fail is %b after the second March C-, expected %b", bist_fail, fault_mask()));
      else
        bist_failures_seen++;
      return;
    end

    // Pixel reset alone in BIST mode, with a write presented for the edge on
    // which the partition leaves reset. The BIST registers have no reset, so
    // the write is carried out whole and address 5 then differs from the
    // checkerboard in every bank.
    #(2.2);
    pix_reset_assert();
    pix_cycles(3);
    pix_reset_release();
    bist_write = 1'b1;
    bist_addr = 10'd5;
    bist_checker = 1'b1;
    bist_invert = 1'b1;
    bist_op(1'b0, 1'b0, 0, 1'b0, 1'b0);

    // Every other word unchanged
    for (int a = 0; a < WORDS; a++)
      if (a != 5)
        bist_op(1'b0, 1'b1, a, 1'b1, 1'b0);
    bist_op(1'b0, 1'b0, 0, 1'b0, 1'b0);
    pix_cycles(4);
    if (bist_fail !== 4'h0)
      fail($sformatf("bist_fail is %b after reading back the words not written on the release edge", bist_fail));

    // Release-edge word written whole
    bist_op(1'b0, 1'b1, 5, 1'b1, 1'b1);
    bist_op(1'b0, 1'b0, 0, 1'b0, 1'b0);
    pix_cycles(4);
    if (bist_fail !== 4'h0)
      fail($sformatf("bist_fail is %b after reading address 5 against the release-edge write", bist_fail));

    // Flagged against the checkerboard
    bist_op(1'b0, 1'b1, 5, 1'b1, 1'b0);
    bist_op(1'b0, 1'b0, 0, 1'b0, 1'b0);
    pix_cycles(8);
    if (bist_fail !== 4'hf)
      fail($sformatf("bist_fail is %b after reading address 5 against the checkerboard, expected 1111", bist_fail));

    // Functional reads see the words BIST left
    mode_change(1'b0);
    image_from_bist();
    read_mode = MODE_TARGET;
    pix_cycles(600);
    read_mode = MODE_RANDOM;
    pix_cycles(600);

    // Writes after BIST
    read_mode = MODE_TARGET;
    send_beams(30, 2);
    wait_stream_done();
    pix_cycles(100);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    real   period_ns;
    int    seed;
    string fault_text;

    image_clear();
    if ($value$plusargs("period_ns=%f", period_ns))
      pix_half_ns = period_ns / 2.0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("bank_fault=%s", fault_text))
      parse_faults(fault_text);

    // Power-up reset of both domains. The clocks run first with the resets
    // high, so that the partition's reset registers load 1 and the assertion
    // reaches flops on gated clocks from any starting state.
    repeat (3) @(posedge pix_clk);
    repeat (2) @(posedge acq_clk);
    #(1.0);
    pix_reset_assert();
    acq_reset_assert();
    #(60.0);
    acq_reset_release();
    pix_reset_release();
    checking = 1'b1;
    bist_in_functional = 1'b1;
    pix_cycles(4);

    case (test_name)
      "reads":   test_reads();
      "collide": test_collide();
      "resets":  test_resets();
      "bist":    test_bist();
      default:   fail($sformatf("unknown test '%s'", test_name));
    endcase

    read_mode = MODE_IDLE;
    stream_on = 1'b0;
    pix_cycles(LATENCY + 4);

    $display("partials %0d, taps near a write %0d, taps in the copy window %0d, words written %0d, words held after reset %0d, BIST reads %0d, BIST reads in functional mode %0d (%0d against a differing word)",
             partials_checked, window_taps, copy_taps, words_written, locked_words, bist_reads, functional_bist_reads, functional_bist_mismatches);
    if (test_name != "bist" && partials_checked < 1000)
      fail($sformatf("only %0d partials checked", partials_checked));
    if (test_name == "collide" && copy_taps < 1000)
      fail($sformatf("only %0d taps read in the copy window", copy_taps));
    if (test_name == "resets" && locked_words < 5)
      fail($sformatf("only %0d words read after an acquisition reset stopped their write", locked_words));
    if (test_name == "bist" && fault_mask() != 4'h0 && bist_failures_seen != 2)
      fail("the planted faults were not reported by both March runs");
    if (functional_bist_mismatches < 100)
      fail($sformatf("only %0d BIST reads in functional mode against a word that differs from their pattern", functional_bist_mismatches));
    if (sram_pin_check::errors != 0)
      fail($sformatf("SRAM pin between clock edges: %0d changes in all", sram_pin_check::errors));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: test %s still running at %0.0f ns", test_name, $realtime);
    $finish;
  end

endmodule
