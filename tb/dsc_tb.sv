// ============================================================================
// dsc_tb.sv
// Self-checking top-level testbench of the scan converter
// ============================================================================

`timescale 1ns/1ps

// The kernel tables take this model in place of the kit's, so that their pins
// are checked like the banks'. The output FIFO keeps the kit's model and is
// not checked, because its wrapper and driver still clear its enables with
// the pixel reset.
`include "tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"

module dsc_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int WIDTH       = 800;
  localparam int HEIGHT      = 600;
  localparam int PIXELS      = WIDTH * HEIGHT;
  localparam int BEAMS       = 128;
  localparam int RANGES      = 256;
  localparam int SAMPLES     = BEAMS * RANGES;
  localparam int TABLE_WORDS = 128;
  localparam int RING_DELAY  = 13;

  // acq_clk and ring_clk are kept slightly off 20 ns and 40 ns so that bank
  // writes drift across every phase of the pixel-clock reads.
  localparam real ACQ_HALF_NS    = 10.007;
  localparam real RING_HALF_NS   = 20.011;
  localparam real MODE_SETTLE_NS = 200.0;

  localparam logic [7:0] CMD_READ  = 8'h01;
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_TABLE = 8'h03;

  localparam logic [7:0] DONE    = 8'h01;
  localparam logic [7:0] REFUSED = 8'h02;
  localparam logic [7:0] ERROR   = 8'h03;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_APEX_X      = 8'h10;
  localparam logic [7:0] REG_APEX_Y      = 8'h11;
  localparam logic [7:0] REG_RANGE_SCALE = 8'h12;
  localparam logic [7:0] REG_ANGLE_START = 8'h13;
  localparam logic [7:0] REG_BEAM_SCALE  = 8'h14;
  localparam logic [7:0] REG_BACKGROUND  = 8'h15;
  localparam logic [7:0] REG_COMMIT      = 8'h1F;

  localparam logic [15:0] ID_VALUE = 16'hD5C0;

  localparam int ST_PIX_RESET      = 0;
  localparam int ST_IDLE           = 1;
  localparam int ST_COMMIT_PENDING = 2;
  localparam int ST_BUSY           = 3;
  localparam int ST_MBIST_DONE     = 4;
  localparam int ST_MBIST_FAIL     = 5;
  localparam int ST_REFUSED        = 8;
  localparam int ST_FRAME_ERROR    = 9;
  localparam int ST_ACQ_ERROR      = 10;

  localparam int MAX_PRINTED = 40;

  // background level
  localparam int          MAX_FRAMES      = 16;
  localparam int          FIFO_CREDIT     = 512;
  localparam int          STALL_REMAINING = 16;
  localparam logic [15:0] REFUSED_LEVEL   = 16'h0FF0;
  localparam logic [15:0] DROPPED_LEVEL   = 16'hF00F;
  localparam string       LEVEL_CASE_A    = "background_first";
  localparam string       LEVEL_CASE_B    = "background_second";
  localparam int          CUT_BEAM        = 65;
  localparam int          CUT_RANGE       = 44;

  // The level cases take the frame and tables of the sector case.
  localparam string       LEVEL_DIRECTORY = "tests/cases/";
  localparam string       LEVEL_DATA      = "sector";

  // Pixel edges from the ring edge that takes a COMMIT's first byte to the
  // release of an output stalled 16 pixels before the end of a frame.
  // Stepping it showed that up to 8 edges the COMMIT stays pending through
  // the frame start and from 9 on it applies there, at every ring phase
  // tried, on release 1.1 with a geometry COMMIT and on release 1.2 with a
  // level COMMIT. With 8 the COMMIT and the frame start meet in one cycle.
  localparam int          FRAME_START_OFFSET = 8;

  typedef logic [15:0][7:0] frame_t;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        pix_clk = 1'b0;
  logic        acq_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        acq_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;

  logic [15:0] s_acq_tdata = '0;
  logic [6:0]  s_acq_tuser = '0;
  logic        s_acq_tlast = 1'b0;
  logic        s_acq_tvalid = 1'b0;
  logic        s_acq_tready;

  logic [15:0] m_pix_tdata;
  logic        m_pix_tuser;
  logic        m_pix_tlast;
  logic        m_pix_tvalid;
  logic        m_pix_tready = 1'b1;

  logic [7:0]  ring_in_data = '0;
  logic        ring_in_strobe = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_strobe;

  logic        scan_enable = 1'b0;
  logic        test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic        mbist_mode = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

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

  // ==========================================================================
  // Case data
  // ==========================================================================
  // One spare bit above each word marks entries that the file did not fill.
  logic [16:0] frame_data [0:SAMPLES-1];
  logic [64:0] table_data [0:TABLE_WORDS-1];
  logic [16:0] geometry   [0:4];
  logic [16:0] geometry_b [0:4];
  logic [16:0] expect_a   [0:PIXELS-1];
  logic [16:0] expect_b   [0:PIXELS-1];
  logic [16:0] level_a    [0:0];
  logic [16:0] level_b    [0:0];

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string  test_name = "";
  real    pix_half_ns = 5.0;
  real    watchdog_ns = 1.0e6;
  int     error_count = 0;
  bit     monitor_on = 1'b0;
  bit     pix_held = 1'b0;

  // pixel monitor
  longint pix_cycle = 0;
  bit     pix_reset_held = 1'b0;
  bit     pixels_allowed = 1'b0;
  bit     mon_synced = 1'b0;
  bit     desync_reported = 1'b0;
  int     mon_x = 0;
  int     mon_y = 0;
  int     mon_frame = 0;
  int     done_frame = 0;
  int     b_from_frame = 1 << 30;
  int     next_frame = 1;
  longint pixels_checked = 0;
  longint pixel_errors = 0;
  bit     held_transfer = 1'b0;
  logic [17:0] held_beat = '0;
  longint frame_first_cycle = 0;
  longint frame_last_cycle = 0;
  real    frame_first_ns = 0.0;
  real    frame_last_ns = 0.0;
  longint frame_gap_cycles = 0;
  bit     stall_watch = 1'b0;
  bit     in_frame = 1'b0;
  int     window_frame = -1;
  bit     virus_window = 1'b0;
  bit     pattern_only = 1'b0;
  longint pattern_pixels = 0;

  // pixel sets of the flat and cut frames
  bit          flat_check = 1'b0;
  logic [15:0] flat_value = '0;
  bit          cut_check = 1'b0;
  logic [15:0] cut_old = '0;
  logic [15:0] cut_new = '0;
  bit          cut_in_run = 1'b0;
  int          cut_runs = 0;
  longint      cut_new_pixels = 0;
  bit          cut_last_old = 1'b0;
  int          cut_run_length = 0;
  int          cut_shortest = 1 << 30;
  bit          cut_learn = 1'b0;

  // pixel below line 0 on the cleared geometry
  bit          probe_check = 1'b0;
  bit          probe_seen = 1'b0;
  logic [15:0] probe_value = '0;

  // output ready pattern
  int     ready_percent = 100;
  int     ready_hold_cycles = 0;
  bit     ready_held = 1'b0;
  int     stall_frame = -1;
  int     stall_count = 0;

  // background level
  bit          level_check = 1'b0;
  bit          outside [0:PIXELS-1];
  logic [15:0] frame_level [0:MAX_FRAMES-1];
  bit          cleared_frame [0:MAX_FRAMES-1];
  bit          flat_frame [0:MAX_FRAMES-1];
  logic [15:0] cleared_pixel = '0;
  longint      boundary_pixels = 0;

  // acquisition source
  bit     acq_streaming = 1'b0;
  int     acq_beam = 0;
  int     acq_range = 0;
  int     acq_junk_beam = -1;
  int     acq_junk_from = 0;
  int     acq_stop_beam = -1;
  int     acq_last_range = RANGES - 1;
  int     acq_next_last = RANGES - 1;
  int     acq_beam_step = 1;
  int     acq_beam_ends [$];
  int     acq_beams_left = 0;
  longint acq_cycle = 0;
  longint acq_accepted = 0;
  longint acq_beams_done = 0;
  longint fill_base = 0;
  bit     acq_reset_held = 1'b0;
  int     acq_ready_settle = 0;
  longint acq_ready_misses = 0;
  longint acq_window_cycles = 0;
  longint acq_window_misses = 0;

  // ring host
  longint ring_cycle = 0;
  bit     ring_reset_held = 1'b0;
  bit     rx_active = 1'b0;
  int     rx_length = 0;
  longint rx_start = 0;
  frame_t rx_bytes = '0;
  frame_t ring_rx_frames [$];
  int     ring_rx_lengths [$];
  longint ring_rx_starts [$];

  // bank pins
  localparam int PARTITIONS = 4;
  localparam int BANKS      = 4;

  int     bank_macro [PARTITIONS][BANKS];
  bit     bank_macros_found = 1'b0;
  bit     pix_clock_seen = 1'b0;
  bit     power_up_reset = 1'b0;
  real    pix_reset_fall_ns = -1.0;
  real    pix_reset_rise_ns = -1.0;
  real    counted_fall_ns = -1.0;
  int     reset_edges = 0;
  int     release_edges = 0;
  int     pixel_resets_seen = 0;
  longint idle_enable_checks = 0;
  int     bist_word_checks = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      pix_half_ns = period_ns / 2.0;
    forever begin
      #(pix_half_ns);
      if (!pix_held || pix_clk)
        pix_clk = ~pix_clk;
    end
  end

  initial begin
    #(3.1);
    forever #(ACQ_HALF_NS) acq_clk = ~acq_clk;
  end

  initial begin
    #(7.3);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_PRINTED)
      $display("%t  error: %s", $realtime, message);
    else if (error_count == MAX_PRINTED + 1)
      $display("%t  error: further errors are counted but not printed", $realtime);
  endfunction

  function automatic void note(input string message);
    $display("%t  %s", $realtime, message);
  endfunction

  task automatic end_run();
    if (sram_pin_check::errors != 0)
      note($sformatf("SRAM pin between clock edges: %0d changes in all", sram_pin_check::errors));
    else if (sram_pin_check::changes != 0)
      note($sformatf("SRAM pin between clock edges: %0d changes in all, not counted", sram_pin_check::changes));
    error_count += sram_pin_check::errors;
    note($sformatf("bank read enables low on %0d edges around %0d pixel resets, BIST words checked after %0d runs",
                   idle_enable_checks, pixel_resets_seen, bist_word_checks));
    note($sformatf("test %s: %0d pixels checked, %0d pixel mismatches, %0d errors",
                   test_name, pixels_checked, pixel_errors, error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        end_run();
      end
    end
  end

  // ==========================================================================
  // Pixel output
  // ==========================================================================
  // The stall is decided here, on the falling edge after the monitor has
  // counted its pixel, so that the raster always stops at the same pixel.
  always @(negedge pix_clk) begin
    if (stall_frame >= 0 && mon_frame == stall_frame && mon_synced && mon_y * WIDTH + mon_x >= stall_count) begin
      ready_held  = 1'b1;
      stall_frame = -1;
    end
    if (ready_held)
      m_pix_tready = 1'b0;
    else if (ready_hold_cycles > 0) begin
      m_pix_tready = 1'b0;
      ready_hold_cycles--;
    end
    else if (ready_percent >= 100)
      m_pix_tready = 1'b1;
    else
      m_pix_tready = ($urandom_range(99) < ready_percent);
  end

  function automatic void take_pixel();
    int          x;
    int          y;
    int          index;
    logic [16:0] expected;
    string       source;

    if (!pixels_allowed)
      fail($sformatf("pixel taken while the converter should be disabled (next position %0d,%0d)", mon_x, mon_y));

    // frame markers
    if (m_pix_tuser) begin
      if (mon_synced && (mon_x != 0 || mon_y != 0))
        fail($sformatf("frame %0d cut short: start of frame at pixel (%0d,%0d)", mon_frame, mon_x, mon_y));
      mon_x = 0;
      mon_y = 0;
      mon_frame++;
      mon_synced = 1'b1;
      desync_reported = 1'b0;
    end
    else if (!mon_synced) begin
      if (!desync_reported)
        fail("first pixel after enable or reset carries no start-of-frame marker");
      desync_reported = 1'b1;
      return;
    end
    else if (mon_x == 0 && mon_y == 0) begin
      fail($sformatf("pixel (0,0) of frame %0d carries no start-of-frame marker", mon_frame + 1));
      mon_frame++;
    end

    x = mon_x;
    y = mon_y;
    if (x == 0 && y == 0) begin
      frame_first_cycle = pix_cycle;
      frame_first_ns    = $realtime;
      frame_gap_cycles  = 0;
      in_frame          = 1'b1;
      if (mon_frame == window_frame)
        virus_window = 1'b1;
    end
    if (m_pix_tlast !== (x == WIDTH - 1))
      fail($sformatf("frame %0d pixel (%0d,%0d): m_pix_tlast is %0b", mon_frame, x, y, m_pix_tlast));

    // pixel value
    index    = y * WIDTH + x;
    expected = (mon_frame >= b_from_frame) ? expect_b[index] : expect_a[index];
    source   = (mon_frame >= b_from_frame) ? "update" : "first";
    if (level_check) begin
      if (mon_frame >= MAX_FRAMES)
        fail($sformatf("frame %0d is beyond the frames that the run plans", mon_frame));
      else if (cleared_frame[mon_frame]) begin
        expected = (y == 0) ? 17'h00000 : {1'b0, cleared_pixel};
        source   = "cleared";
      end
      else if (flat_frame[mon_frame]) begin
        expected = {1'b0, FLAT_LEVEL};
        source   = "flat";
      end
      else if (outside[index]) begin
        expected = {1'b0, frame_level[mon_frame]};
        source   = "background-level";
        if (index == 0 || index >= PIXELS - 8)
          boundary_pixels++;
      end
    end
    pixels_checked++;
    if (flat_check) begin
      if (m_pix_tdata !== 16'h0000 && m_pix_tdata !== flat_value) begin
        pixel_errors++;
        fail($sformatf("frame %0d pixel (%0d,%0d): got 0x%04h, expected 0x%04h in sector or 0x0000 outside",
                       mon_frame, x, y, m_pix_tdata, flat_value));
      end
    end
    else if (cut_check) begin
      if (cut_learn) begin
        cut_old   = m_pix_tdata;
        cut_learn = 1'b0;
      end
      if (m_pix_tdata === cut_new) begin
        cut_new_pixels++;
        if (!cut_in_run) begin
          cut_runs++;
          cut_run_length = 0;
        end
        cut_run_length++;
        cut_in_run   = 1'b1;
        cut_last_old = 1'b0;
      end
      else if (m_pix_tdata === cut_old) begin
        if (cut_in_run && cut_run_length < cut_shortest)
          cut_shortest = cut_run_length;
        cut_in_run   = 1'b0;
        cut_last_old = 1'b1;
      end
      else begin
        pixel_errors++;
        fail($sformatf("frame %0d pixel (%0d,%0d): got 0x%04h, expected the old sample 0x%04h or the new 0x%04h",
                       mon_frame, x, y, m_pix_tdata, cut_old, cut_new));
      end
    end
    else if (probe_check) begin
      if (y == 0) begin
        if (m_pix_tdata !== 16'h0000) begin
          pixel_errors++;
          fail($sformatf("frame %0d pixel (%0d,0): got 0x%04h, expected 0x0000 on the cleared geometry",
                         mon_frame, x, m_pix_tdata));
        end
      end
      else if (!probe_seen) begin
        probe_value = m_pix_tdata;
        probe_seen  = 1'b1;
      end
      else if (m_pix_tdata !== probe_value) begin
        pixel_errors++;
        fail($sformatf("frame %0d pixel (%0d,%0d): got 0x%04h, expected 0x%04h as every pixel below line 0 on the cleared geometry",
                       mon_frame, x, y, m_pix_tdata, probe_value));
      end
    end
    else if (pattern_only) begin
      if (m_pix_tdata !== 16'h0000 && m_pix_tdata !== 16'h5555 && m_pix_tdata !== 16'hAAAA) begin
        pixel_errors++;
        fail($sformatf("frame %0d pixel (%0d,%0d): got 0x%04h, expected 0x0000, 0x5555 or 0xAAAA after BIST",
                       mon_frame, x, y, m_pix_tdata));
      end
      else if (m_pix_tdata !== 16'h0000)
        pattern_pixels++;
    end
    else if (m_pix_tdata !== expected[15:0]) begin
      pixel_errors++;
      fail($sformatf("frame %0d pixel (%0d,%0d): got 0x%04h, expected 0x%04h from the %s geometry",
                     mon_frame, x, y, m_pix_tdata, expected[15:0], source));
    end

    // advance
    mon_x++;
    if (mon_x == WIDTH) begin
      mon_x = 0;
      mon_y++;
      if (mon_y == HEIGHT) begin
        mon_y            = 0;
        done_frame       = mon_frame;
        frame_last_cycle = pix_cycle;
        frame_last_ns    = $realtime;
        in_frame         = 1'b0;
        if (mon_frame == window_frame)
          virus_window = 1'b0;
      end
    end
  endfunction

  always @(posedge pix_clk) begin
    pix_cycle++;
    if (monitor_on) begin
      if (!pix_rst_n) begin
        if (pix_reset_held && m_pix_tvalid !== 1'b0)
          fail("m_pix_tvalid high while pix_rst_n is asserted");
        if (pix_reset_held && mbist_done !== 1'b0)
          fail("mbist_done high while pix_rst_n is asserted");
        pix_reset_held = 1'b1;
        pixels_allowed = 1'b0;
        mon_synced     = 1'b0;
        held_transfer  = 1'b0;
        in_frame       = 1'b0;
      end
      else begin
        pix_reset_held = 1'b0;

        // stable while stalled
        if (held_transfer) begin
          if (m_pix_tvalid !== 1'b1)
            fail($sformatf("m_pix_tvalid dropped before the transfer of pixel (%0d,%0d) was taken", mon_x, mon_y));
          else if ({m_pix_tuser, m_pix_tlast, m_pix_tdata} !== held_beat)
            fail($sformatf("m_pix_tdata/tuser/tlast changed while stalled at pixel (%0d,%0d)", mon_x, mon_y));
        end
        held_transfer = (m_pix_tvalid === 1'b1) && (m_pix_tready !== 1'b1);
        held_beat     = {m_pix_tuser, m_pix_tlast, m_pix_tdata};

        if (m_pix_tvalid === 1'b1 && m_pix_tready === 1'b1)
          take_pixel();
        else if (in_frame) begin
          frame_gap_cycles++;
          if (stall_watch && m_pix_tvalid !== 1'b1)
            fail($sformatf("output stalled before pixel (%0d,%0d) of frame %0d", mon_x, mon_y, mon_frame));
        end

        if (!mbist_mode && mbist_done !== 1'b0)
          fail("mbist_done high while mbist_mode is low");
      end
    end
  end

  // ==========================================================================
  // Bank pins
  // ==========================================================================
  always @(negedge pix_rst_n) begin
    pix_reset_fall_ns = $realtime;
    power_up_reset = !pix_clock_seen;
    sram_pin_check::bist_words_clear();
  end

  always @(posedge pix_rst_n)
    pix_reset_rise_ns = $realtime;

  // A reset held from time zero has no edge, so the reset registers take it
  // only on the first clock edge and the enables are low from the third.
  always @(posedge pix_clk)
    pix_clock_seen = 1'b1;

  // A reset that comes while the window of the one before is still watched
  // is picked up by that loop, which restarts its count.
  always @(negedge pix_rst_n)
    watch_read_enables();

  function automatic void find_bank_macros();
    string path;
    for (int p = 0; p < PARTITIONS; p++)
      for (int k = 0; k < BANKS; k++) begin
        bank_macro[p][k] = -1;
        for (int m = 0; m < sram_pin_check::macro_count; m++) begin
          path = sram_pin_check::macro_path[m];
          if (sram_pin_check::path_has(path, $sformatf("u_part%0d", p))
              && sram_pin_check::path_has(path, $sformatf("u_bank%0d", k)))
            bank_macro[p][k] = m;
        end
        if (bank_macro[p][k] < 0)
          fail($sformatf("bench: no bank macro of u_part%0d.u_bank%0d", p, k));
      end
    bank_macros_found = 1'b1;
  endfunction

  // Every bank's B_MEN and B_REN come from one read enable register per
  // partition, without reset, that takes req_valid on every edge. req_valid
  // is cleared from the start of a pixel reset until the domain leaves it,
  // three edges after the release (at the release in test mode), so the
  // enables taken from the second edge in reset to the second edge after
  // the domain leaves it must be low.
  //
  // Each rising edge is checked on the falling edge after it, once every
  // model has taken it. A reset edge in the time step of a clock edge is
  // counted after that edge when it asserts and before it when it releases,
  // which only shortens the checked window.
  task automatic watch_read_enables();
    bit done;
    done = 1'b0;
    while (!done) begin
      @(negedge pix_clk);
      done = check_read_enables($realtime - pix_half_ns);
    end
  endtask

  function automatic bit check_read_enables(input real edge_ns);
    bit    in_reset;
    bit    idle;
    int    macro;
    string where;

    if (!bank_macros_found)
      find_bank_macros();

    in_reset = pix_reset_fall_ns < edge_ns
               && !(pix_reset_rise_ns > pix_reset_fall_ns && pix_reset_rise_ns <= edge_ns);
    if (pix_reset_fall_ns != counted_fall_ns && (in_reset || pix_reset_rise_ns > pix_reset_fall_ns)) begin
      counted_fall_ns = pix_reset_fall_ns;
      reset_edges = 0;
      release_edges = 0;
      pixel_resets_seen++;
    end

    idle = 1'b0;
    if (in_reset) begin
      reset_edges++;
      idle = reset_edges >= (power_up_reset ? 3 : 2);
    end
    else if (pix_reset_rise_ns > pix_reset_fall_ns) begin
      release_edges++;
      idle = (release_edges == 1 && reset_edges >= 1) || release_edges == 2 || (release_edges <= 5 && !test_mode);
    end
    if (!idle)
      return pix_reset_rise_ns > pix_reset_fall_ns && release_edges >= (test_mode ? 2 : 5);

    for (int p = 0; p < PARTITIONS; p++)
      for (int k = 0; k < BANKS; k++) begin
        macro = bank_macro[p][k];
        if (macro < 0)
          continue;
        if (sram_pin_check::b_taken_ns[macro] < edge_ns || sram_pin_check::b_taken_ns[macro] >= edge_ns + pix_half_ns)
          fail($sformatf("u_part%0d.u_bank%0d macro took nothing on the pix_clk edge at %0.3f ns", p, k, edge_ns));
        else if (sram_pin_check::b_men[macro] !== 1'b0 || sram_pin_check::b_ren[macro] !== 1'b0) begin
          if (in_reset)
            where = $sformatf("edge %0d in pixel reset", reset_edges);
          else
            where = $sformatf("edge %0d after the release of pixel reset", release_edges);
          fail($sformatf("u_part%0d.u_bank%0d took B_MEN %b and B_REN %b on %s",
                         p, k, sram_pin_check::b_men[macro], sram_pin_check::b_ren[macro], where));
        end
      end
    idle_enable_checks++;
    return 1'b0;
  endfunction

  // March C- writes every bank address through port A's BIST pins with the
  // solid and checkerboard words, each both ways. A pixel reset clears the
  // record, because it restarts the March.
  always @(posedge mbist_done)
    if (mbist_mode && pix_rst_n)
      check_bist_words();

  function automatic void check_bist_words();
    string problem;
    if (sram_pin_check::macro_count != PARTITIONS * BANKS)
      fail($sformatf("bench: %0d bank macros, expected %0d", sram_pin_check::macro_count, PARTITIONS * BANKS));
    for (int m = 0; m < sram_pin_check::macro_count; m++) begin
      problem = sram_pin_check::bist_words_problem(m);
      if (problem != "")
        fail(problem);
    end
    bist_word_checks++;
  endfunction

  // ==========================================================================
  // Acquisition source
  // ==========================================================================
  always @(negedge acq_clk) begin
    logic [15:0] sample;
    if (acq_range < RANGES)
      sample = frame_data[acq_beam * RANGES + acq_range][15:0];
    else
      sample = ~frame_data[acq_beam * RANGES + acq_range - RANGES][15:0];
    s_acq_tvalid = acq_streaming;
    s_acq_tuser  = acq_beam[6:0];
    s_acq_tlast  = (acq_range == acq_last_range);
    s_acq_tdata  = (acq_beam == acq_junk_beam && acq_range >= acq_junk_from) ? ~sample : sample;
  end

  always @(posedge acq_clk) begin
    acq_cycle++;

    // ready rules
    if (monitor_on) begin
      if (!acq_rst_n) begin
        if (acq_reset_held && s_acq_tready !== 1'b0)
          fail("s_acq_tready high while acq_rst_n is asserted");
        acq_reset_held   = 1'b1;
        acq_ready_settle = 0;
      end
      else begin
        acq_reset_held = 1'b0;
        if (mbist_mode) begin
          if (s_acq_tready !== 1'b0)
            fail("s_acq_tready high in BIST mode");
          acq_ready_settle = 0;
        end
        else if (acq_ready_settle < 8)
          acq_ready_settle++;
        else if (s_acq_tready !== 1'b1) begin
          acq_ready_misses++;
          if (acq_ready_misses == 1)
            fail($sformatf("s_acq_tready low outside reset and BIST mode (beam %0d range %0d)", acq_beam, acq_range));
        end
      end
    end

    if (virus_window) begin
      acq_window_cycles++;
      if (!(s_acq_tvalid === 1'b1 && s_acq_tready === 1'b1))
        acq_window_misses++;
    end

    // advance on transfer
    if (s_acq_tvalid === 1'b1 && s_acq_tready === 1'b1) begin
      acq_accepted++;
      if (acq_range == acq_last_range) begin
        if (acq_beam == acq_junk_beam)
          acq_junk_beam = -1;
        if (acq_beam == acq_stop_beam)
          acq_streaming = 1'b0;
        if (acq_beams_left > 0) begin
          acq_beams_left--;
          if (acq_beams_left == 0)
            acq_streaming = 1'b0;
        end
        acq_last_range = (acq_beam_ends.size() != 0) ? acq_beam_ends.pop_front() : acq_next_last;
        acq_range = 0;
        acq_beam  = (acq_beam + acq_beam_step) % BEAMS;
        acq_beams_done++;
      end
      else
        acq_range++;
    end
  end

  // ==========================================================================
  // Ring host
  // ==========================================================================
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (monitor_on) begin
      if (!ring_rst_n) begin
        if (ring_reset_held && ring_out_strobe !== 1'b0)
          fail("ring_out_strobe high while ring_rst_n is asserted");
        ring_reset_held = 1'b1;
      end
      else
        ring_reset_held = 1'b0;

      if (ring_out_strobe === 1'b1) begin
        if (!rx_active) begin
          rx_active = 1'b1;
          rx_length = 0;
          rx_start  = ring_cycle;
          rx_bytes  = '0;
        end
        if (rx_length < 16)
          rx_bytes[rx_length] = ring_out_data;
        rx_length++;
      end
      else if (rx_active) begin
        rx_active = 1'b0;
        ring_rx_frames.push_back(rx_bytes);
        ring_rx_lengths.push_back(rx_length);
        ring_rx_starts.push_back(rx_start);
      end
    end
  end

  function automatic frame_t make_frame(input logic [7:0] hop, input logic [7:0] command,
                                        input logic [7:0] address, input logic [63:0] data,
                                        input int data_bytes);
    frame_t bytes;
    bytes    = '0;
    bytes[0] = hop;
    bytes[1] = command;
    bytes[2] = address;
    for (int i = 0; i < data_bytes; i++)
      bytes[3 + i] = data[8 * (data_bytes - 1 - i) +: 8];
    bytes[3 + data_bytes] = 8'h00;
    return bytes;
  endfunction

  function automatic string frame_text(input frame_t bytes, input int length);
    string text;
    text = "";
    for (int i = 0; i < length && i < 16; i++)
      text = {text, $sformatf(" %02h", bytes[i])};
    return text;
  endfunction

  // Drives one frame from the current falling edge on, so that its first
  // byte is taken at the next rising edge. Returns that edge's cycle number.
  task automatic ring_drive(input frame_t bytes, input int length, output longint start_cycle);
    start_cycle = ring_cycle + 1;
    for (int i = 0; i < length; i++) begin
      ring_in_strobe = 1'b1;
      ring_in_data   = (i < 16) ? bytes[i] : 8'h5A;
      @(negedge ring_clk);
    end
    ring_in_strobe = 1'b0;
    ring_in_data   = 8'h00;
  endtask

  task automatic ring_flush(input string context_text);
    while (ring_rx_frames.size() != 0) begin
      fail($sformatf("%s: unexpected ring frame of %0d bytes:%s", context_text,
                     ring_rx_lengths[0], frame_text(ring_rx_frames[0], ring_rx_lengths[0])));
      void'(ring_rx_frames.pop_front());
      void'(ring_rx_lengths.pop_front());
      void'(ring_rx_starts.pop_front());
    end
  endtask

  // Sends a frame and waits for the frame that leaves the node in reply.
  task automatic do_exchange(input frame_t request, input int length, input string what,
                               output frame_t reply, output int reply_length, output bit received,
                               input bit aligned = 1'b0);
    longint start_cycle;
    int     latency;

    ring_flush(what);
    if (!aligned)
      @(negedge ring_clk);
    ring_drive(request, length, start_cycle);
    received     = 1'b0;
    reply        = '0;
    reply_length = 0;
    for (int i = 0; i < RING_DELAY + 24; i++) begin
      @(posedge ring_clk);
      if (ring_rx_frames.size() != 0) begin
        received     = 1'b1;
        reply        = ring_rx_frames.pop_front();
        reply_length = ring_rx_lengths.pop_front();
        latency      = int'(ring_rx_starts.pop_front() - start_cycle);
        if (latency != RING_DELAY)
          fail($sformatf("%s: frame left the node after %0d ring cycles, expected %0d", what, latency, RING_DELAY));
        break;
      end
    end
    if (!received)
      fail($sformatf("%s: no frame left the node", what));
  endtask

  // Checks that a reply is the request with HOP - 1 and a new STATUS byte.
  function automatic void check_reply(input frame_t request, input int length, input frame_t reply,
                                      input int reply_length, input bit read_data, input string what);
    if (reply_length != length) begin
      fail($sformatf("%s: reply of %0d bytes, expected %0d:%s", what, reply_length, length,
                     frame_text(reply, reply_length)));
      return;
    end
    if (reply[0] !== request[0] - 8'd1)
      fail($sformatf("%s: HOP 0x%02h on leaving, expected 0x%02h", what, reply[0], request[0] - 8'd1));
    for (int i = 1; i < length - 1; i++)
      if (!(read_data && (i == 3 || i == 4)) && reply[i] !== request[i])
        fail($sformatf("%s: byte %0d changed from 0x%02h to 0x%02h", what, i, request[i], reply[i]));
  endfunction

  task automatic do_write(input logic [7:0] address, input logic [15:0] value,
                           input logic [7:0] expected_status, input string what,
                           input bit aligned = 1'b0);
    frame_t request;
    frame_t reply;
    int     reply_length;
    bit     received;
    request = make_frame(8'h00, CMD_WRITE, address, {48'd0, value}, 2);
    do_exchange(request, 6, what, reply, reply_length, received, aligned);
    if (!received)
      return;
    check_reply(request, 6, reply, reply_length, 1'b0, what);
    if (reply[5] !== expected_status)
      fail($sformatf("%s: STATUS byte 0x%02h, expected 0x%02h", what, reply[5], expected_status));
  endtask

  task automatic do_write_status(input logic [7:0] address, input logic [15:0] value,
                                  input string what, output logic [7:0] status, input bit aligned = 1'b0);
    frame_t request;
    frame_t reply;
    int     reply_length;
    bit     received;
    request = make_frame(8'h00, CMD_WRITE, address, {48'd0, value}, 2);
    do_exchange(request, 6, what, reply, reply_length, received, aligned);
    status = received ? reply[reply_length - 1] : 8'h00;
    if (received)
      check_reply(request, 6, reply, reply_length, 1'b0, what);
  endtask

  task automatic do_read(input logic [7:0] address, input string what,
                          output logic [15:0] value, output logic [7:0] status);
    frame_t request;
    frame_t reply;
    int     reply_length;
    bit     received;
    request = make_frame(8'h00, CMD_READ, address, 64'd0, 2);
    do_exchange(request, 6, what, reply, reply_length, received);
    value  = 16'h0000;
    status = 8'h00;
    if (!received)
      return;
    check_reply(request, 6, reply, reply_length, 1'b1, what);
    value  = {reply[3], reply[4]};
    status = reply[5];
  endtask

  task automatic do_check(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    logic [7:0]  status;
    do_read(address, what, value, status);
    if (status !== DONE)
      fail($sformatf("%s: read of register 0x%02h gave STATUS byte 0x%02h", what, address, status));
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, value, expected));
  endtask

  // Checks the STATUS bits selected by mask.
  task automatic do_status_check(input logic [15:0] mask, input logic [15:0] expected, input string what);
    logic [15:0] value;
    logic [7:0]  status;
    do_read(REG_STATUS, what, value, status);
    if (status !== DONE)
      fail($sformatf("%s: STATUS read gave STATUS byte 0x%02h", what, status));
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS register 0x%04h, expected 0x%04h under mask 0x%04h", what, value, expected, mask));
  endtask

  task automatic do_table(input int word, input logic [63:0] value, input logic [7:0] expected_status,
                             input string what);
    frame_t request;
    frame_t reply;
    int     reply_length;
    bit     received;
    request = make_frame(8'h00, CMD_TABLE, {1'b0, word[6:0]}, value, 8);
    do_exchange(request, 12, what, reply, reply_length, received);
    if (!received)
      return;
    check_reply(request, 12, reply, reply_length, 1'b0, what);
    if (reply[11] !== expected_status)
      fail($sformatf("%s: STATUS byte 0x%02h, expected 0x%02h", what, reply[11], expected_status));
  endtask

  // ==========================================================================
  // Ring operation server
  // ==========================================================================
  // Every ring operation runs in this one process, and the tasks below only
  // post a request and wait for it. Verilator inlines tasks at each call, so
  // this keeps one copy of the operation code instead of one per call.
  typedef enum int {
    OP_EXCHANGE, OP_WRITE, OP_WRITE_STATUS, OP_READ, OP_CHECK, OP_STATUS_CHECK, OP_TABLE
  } ring_op_t;

  ring_op_t    op_kind;
  frame_t      op_request;
  int          op_length;
  bit          op_aligned;
  string       op_what;
  logic [7:0]  op_address;
  logic [15:0] op_value;
  logic [15:0] op_mask;
  logic [63:0] op_data;
  int          op_word;
  logic [7:0]  op_expected_status;
  frame_t      op_reply;
  int          op_reply_length;
  bit          op_received;
  logic [15:0] op_read_value;
  logic [7:0]  op_status;
  event        op_start;
  event        op_finish;

  initial begin
    forever begin
      @(op_start);
      case (op_kind)
        OP_EXCHANGE:     do_exchange(op_request, op_length, op_what, op_reply, op_reply_length, op_received, op_aligned);
        OP_WRITE:        do_write(op_address, op_value, op_expected_status, op_what, op_aligned);
        OP_WRITE_STATUS: do_write_status(op_address, op_value, op_what, op_status, op_aligned);
        OP_READ:         do_read(op_address, op_what, op_read_value, op_status);
        OP_CHECK:        do_check(op_address, op_value, op_what);
        OP_STATUS_CHECK: do_status_check(op_mask, op_value, op_what);
        OP_TABLE:        do_table(op_word, op_data, op_expected_status, op_what);
        default:         fail("unknown ring operation");
      endcase
      -> op_finish;
    end
  end

  task automatic run_op(input ring_op_t kind);
    op_kind = kind;
    -> op_start;
    @(op_finish);
  endtask

  task automatic ring_exchange(input frame_t request, input int length, input string what,
                               output frame_t reply, output int reply_length, output bit received,
                               input bit aligned = 1'b0);
    op_request = request;
    op_length  = length;
    op_what    = what;
    op_aligned = aligned;
    run_op(OP_EXCHANGE);
    reply        = op_reply;
    reply_length = op_reply_length;
    received     = op_received;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] value,
                           input logic [7:0] expected_status, input string what,
                           input bit aligned = 1'b0);
    op_address         = address;
    op_value           = value;
    op_expected_status = expected_status;
    op_what            = what;
    op_aligned         = aligned;
    run_op(OP_WRITE);
  endtask

  task automatic reg_write_status(input logic [7:0] address, input logic [15:0] value,
                                  input string what, output logic [7:0] status, input bit aligned = 1'b0);
    op_address = address;
    op_value   = value;
    op_what    = what;
    op_aligned = aligned;
    run_op(OP_WRITE_STATUS);
    status = op_status;
  endtask

  task automatic reg_read(input logic [7:0] address, input string what,
                          output logic [15:0] value, output logic [7:0] status);
    op_address = address;
    op_what    = what;
    run_op(OP_READ);
    value  = op_read_value;
    status = op_status;
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [15:0] expected, input string what);
    op_address = address;
    op_value   = expected;
    op_what    = what;
    run_op(OP_CHECK);
  endtask

  task automatic status_check(input logic [15:0] mask, input logic [15:0] expected, input string what);
    op_mask  = mask;
    op_value = expected;
    op_what  = what;
    run_op(OP_STATUS_CHECK);
  endtask

  task automatic table_write(input int word, input logic [63:0] value, input logic [7:0] expected_status,
                             input string what);
    op_word            = word;
    op_data            = value;
    op_expected_status = expected_status;
    op_what            = what;
    run_op(OP_TABLE);
  endtask

  // Sends a frame that the node must neither forward nor answer.
  task automatic ring_expect_dropped(input frame_t request, input int length, input string what);
    longint start_cycle;
    ring_flush(what);
    @(negedge ring_clk);
    ring_drive(request, length, start_cycle);
    ring_expect_quiet(RING_DELAY + 20, what);
  endtask

  task automatic ring_expect_quiet(input int cycles, input string what);
    repeat (cycles) @(posedge ring_clk);
    if (rx_active)
      fail($sformatf("%s: node is still sending", what));
    ring_flush(what);
  endtask

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================
  task automatic load_case(input string name, input bit second, input string directory = "tests/cases/",
                           input string data_case = "");
    string prefix;
    string data_prefix;
    int    missing;
    prefix      = {directory, name};
    data_prefix = (data_case == "") ? prefix : {"tests/cases/", data_case};
    if (!second) begin
      for (int i = 0; i < SAMPLES; i++)
        frame_data[i] = 17'h10000;
      for (int i = 0; i < TABLE_WORDS; i++)
        table_data[i] = {1'b1, 64'd0};
      for (int i = 0; i < 5; i++)
        geometry[i] = 17'h10000;
      for (int i = 0; i < PIXELS; i++)
        expect_a[i] = 17'h10000;
      $readmemh({data_prefix, "_frame.hex"}, frame_data);
      $readmemh({data_prefix, "_tables.hex"}, table_data);
      $readmemh({prefix, "_geometry.hex"}, geometry);
      $readmemh({prefix, "_expect.hex"}, expect_a);
      missing = 0;
      foreach (frame_data[i])
        missing += frame_data[i][16];
      foreach (table_data[i])
        missing += table_data[i][64];
      foreach (geometry[i])
        missing += geometry[i][16];
      foreach (expect_a[i])
        missing += expect_a[i][16];
    end
    else begin
      for (int i = 0; i < 5; i++)
        geometry_b[i] = 17'h10000;
      for (int i = 0; i < PIXELS; i++)
        expect_b[i] = 17'h10000;
      $readmemh({prefix, "_geometry.hex"}, geometry_b);
      $readmemh({prefix, "_expect.hex"}, expect_b);
      missing = 0;
      foreach (geometry_b[i])
        missing += geometry_b[i][16];
      foreach (expect_b[i])
        missing += expect_b[i][16];
    end
    if (missing != 0) begin
      fail($sformatf("case %s: %0d entries missing from its vector files", name, missing));
      end_run();
    end
    note($sformatf("case %s loaded", name));
  endtask

  // Asserts all three resets, checks the ports in reset and releases them.
  // The resets fall at 1 ns rather than start low, so that their
  // asynchronous clears act before the first clock edge from any start state.
  task automatic power_on();
    #(1.0);
    pix_rst_n  = 1'b0;
    acq_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    #(300.0);
    monitor_on = 1'b1;
    #(200.0);
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    @(negedge acq_clk);
    acq_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
  endtask

  // Streams the frame from beam 127 on. That first beam only realigns the
  // acquisition interface, which drops samples up to the first tlast.
  task automatic start_stream();
    @(negedge acq_clk);
    acq_beam      = BEAMS - 1;
    acq_range     = 0;
    acq_streaming = 1'b1;
    fill_base     = acq_beams_done;
  endtask

  task automatic wait_beams(input longint base, input longint count, input string what);
    longint target;
    real    limit;
    target = base + count;
    limit  = $realtime + real'(count) * RANGES * 2.0 * ACQ_HALF_NS * 1.5 + 10000.0;
    while (acq_beams_done < target) begin
      @(posedge acq_clk);
      if ($realtime > limit) begin
        fail($sformatf("%s: acquisition took %0d of %0d beams", what, count - (target - acq_beams_done), count));
        return;
      end
    end
    repeat (40) @(posedge acq_clk);
  endtask

  // Stops the stream at the end of the beam in progress.
  task automatic stop_stream();
    acq_stop_beam = acq_beam;
    while (acq_streaming)
      @(posedge acq_clk);
  endtask

  // A pixel reset clears ENABLE and the geometry, so the converter is idle
  // and takes table writes once PIX_RESET reads 0.
  task automatic pixel_reset_to_idle(input string what);
    #(3.3);
    pix_rst_n = 1'b0;
    wait_ring_cycles(8);
    @(negedge ring_clk);
    pix_rst_n = 1'b1;
    repeat (300) @(posedge pix_clk);
    status_check(1 << ST_PIX_RESET, 16'h0000, {what, ": STATUS after pixel reset"});
  endtask

  task automatic program_geometry(input logic [16:0] values [0:4], input string what);
    reg_write(REG_APEX_X,      values[0][15:0], DONE, {what, ": APEX_X write"});
    reg_write(REG_APEX_Y,      values[1][15:0], DONE, {what, ": APEX_Y write"});
    reg_write(REG_RANGE_SCALE, values[2][15:0], DONE, {what, ": RANGE_SCALE write"});
    reg_write(REG_ANGLE_START, values[3][15:0], DONE, {what, ": ANGLE_START write"});
    reg_write(REG_BEAM_SCALE,  values[4][15:0], DONE, {what, ": BEAM_SCALE write"});
  endtask

  task automatic load_tables(input string what);
    for (int word = 0; word < TABLE_WORDS; word++)
      table_write(word, table_data[word][63:0], DONE, $sformatf("%s: table word %0d", what, word));
  endtask

  task automatic commit(input string what);
    reg_write(REG_COMMIT, 16'h0001, DONE, {what, ": COMMIT"});
  endtask

  // The first frame can start before the reply to ENABLE comes back, so
  // its number is taken before the write.
  task automatic enable(input string what);
    next_frame     = mon_frame + 1;
    pixels_allowed = 1'b1;
    reg_write(REG_CONTROL, 16'h0001, DONE, {what, ": ENABLE"});
  endtask

  // Waits until line `line` of monitor frame `frame` has been received.
  task automatic wait_line(input int frame, input int line, input string what);
    real limit;
    limit = $realtime + 3.0 * pix_half_ns * PIXELS;
    while (!(done_frame >= frame || (mon_frame == frame && mon_synced && mon_y > line))) begin
      @(posedge pix_clk);
      if ($realtime > limit) begin
        fail($sformatf("%s: line %0d of frame %0d never arrived (at frame %0d pixel %0d,%0d)",
                       what, line, frame, mon_frame, mon_x, mon_y));
        end_run();
      end
    end
  endtask

  task automatic wait_ring_cycles(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  function automatic logic [15:0] apex_read_value(input logic [16:0] value);
    return {{4{value[11]}}, value[11:0]};
  endfunction

  // Common start: reset, stream the frame, load geometry and tables while
  // the banks fill, then enable once they are full.
  task automatic start_and_fill(input string case_name);
    load_case(case_name, 1'b0);
    power_on();
    reg_check(REG_ID, ID_VALUE, "ID after reset");
    start_stream();
    program_geometry(geometry, case_name);
    load_tables(case_name);
    commit(case_name);
    wait_beams(fill_base, BEAMS + 1, "bank fill");
  endtask

  task automatic start_and_enable(input string case_name);
    start_and_fill(case_name);
    enable(case_name);
  endtask

  // ==========================================================================
  // Run: virus
  // ==========================================================================
  task automatic run_virus();
    watchdog_ns  = 7.5e6;
    window_frame = 1;
    stall_watch  = 1'b1;
    load_case("update", 1'b1);
    b_from_frame = window_frame + 1;
    start_and_enable("virus");

    // live geometry update: the frame in progress keeps its geometry and the
    // first frame that starts after the COMMIT uses the new set
    wait_line(window_frame, 299, "virus frame, first half");
    status_check(1 << ST_COMMIT_PENDING, 16'h0000, "COMMIT_PENDING before the update");
    program_geometry(geometry_b, "update");
    commit("update");
    wait_ring_cycles(6);
    status_check(1 << ST_COMMIT_PENDING, 1 << ST_COMMIT_PENDING, "COMMIT_PENDING after COMMIT");
    if (mon_frame != window_frame)
      fail("COMMIT did not land inside the virus frame");

    wait_line(window_frame, HEIGHT - 1, "virus frame");
    stall_watch = 1'b0;

    $display("FIGURE frame_cycles %0d", frame_last_cycle - frame_first_cycle + 1);
    $display("FIGURE virus_start_ns %0d", longint'(frame_first_ns));
    $display("FIGURE virus_end_ns %0d", longint'(frame_last_ns));

    if (frame_last_cycle - frame_first_cycle + 1 != PIXELS)
      fail($sformatf("virus frame took %0d pixel cycles, expected %0d", frame_last_cycle - frame_first_cycle + 1, PIXELS));
    if (pixels_checked != PIXELS)
      fail($sformatf("virus frame: %0d pixels checked, expected %0d", pixels_checked, PIXELS));
    if (acq_window_cycles < longint'((frame_last_ns - frame_first_ns) / (2.0 * ACQ_HALF_NS)) - 2)
      fail($sformatf("virus window: only %0d acquisition cycles observed", acq_window_cycles));
    if (acq_window_misses != 0)
      fail($sformatf("virus window: acquisition took no sample in %0d of %0d acq_clk cycles",
                     acq_window_misses, acq_window_cycles));
    note($sformatf("virus window: %0d acq_clk cycles, each with a sample taken", acq_window_cycles));

    status_check(16'h0731, 16'h0000, "STATUS after the virus frame");

    // first lines of the frame after the commit
    wait_line(window_frame + 1, 9, "frame after the update");
    status_check(1 << ST_COMMIT_PENDING, 16'h0000, "COMMIT_PENDING after the update");
  endtask

  // ==========================================================================
  // Run: mbist
  // ==========================================================================
  task automatic change_mode(input logic mode);
    pix_rst_n = 1'b0;
    acq_rst_n = 1'b0;
    #(MODE_SETTLE_NS);
    mbist_mode = mode;
    #(MODE_SETTLE_NS);
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    @(negedge acq_clk);
    acq_rst_n = 1'b1;
  endtask

  localparam int MBIST_LIMIT_CYCLES = 100000;

  task automatic wait_mbist_done(output longint cycles);
    longint start_cycle = pix_cycle;
    while (mbist_done !== 1'b1 && pix_cycle < start_cycle + MBIST_LIMIT_CYCLES)
      @(posedge pix_clk);
    cycles = pix_cycle - start_cycle;
  endtask

  task automatic run_mbist();
    longint bist_cycles;
    longint refill_base;
    watchdog_ns = 4.0e6;
    start_and_enable("virus");
    wait_line(next_frame, 3, "frame before BIST");

    // enter BIST
    change_mode(1'b1);

    // A pixel reset alone, between two edges in the middle of the March,
    // restarts the test. No SRAM pin may move before the next edge.
    repeat (3000) @(posedge pix_clk);
    #(3.3);
    pix_rst_n = 1'b0;
    #(120.0);
    pix_rst_n = 1'b1;
    wait_mbist_done(bist_cycles);
    if (mbist_done !== 1'b1)
      fail($sformatf("mbist_done not raised within %0d pixel cycles", MBIST_LIMIT_CYCLES));
    else begin
      note($sformatf("BIST done after %0d pixel cycles", bist_cycles));
      if (bist_cycles < 20000)
        fail($sformatf("BIST done after %0d pixel cycles, March C- with two backgrounds takes 20,480 accesses",
                       bist_cycles));
      if (mbist_fail !== 1'b0)
        fail("BIST reports a failure (mbist_fail high)");
    end
    repeat (50) @(posedge pix_clk);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
      fail($sformatf("BIST result not held: mbist_done %0b, mbist_fail %0b", mbist_done, mbist_fail));
    wait_ring_cycles(6);
    status_check((1 << ST_MBIST_DONE) | (1 << ST_MBIST_FAIL), (1 << ST_MBIST_DONE), "STATUS in BIST mode");

    // leave BIST
    change_mode(1'b0);
    refill_base = acq_beams_done;
    repeat (20) @(posedge pix_clk);
    if (mbist_done !== 1'b0)
      fail("mbist_done still high after leaving BIST mode");

    // refill and check
    program_geometry(geometry, "after BIST");
    load_tables("after BIST");
    commit("after BIST");
    wait_beams(refill_base, BEAMS + 1, "refill after BIST");
    enable("after BIST");
    wait_line(next_frame, 19, "frame after BIST");
    if (pixels_checked < 24 * WIDTH)
      fail($sformatf("only %0d pixels checked around BIST", pixels_checked));
  endtask

  // ==========================================================================
  // Run: mbist_pattern
  // ==========================================================================
  // Both tables pass the sample at (b0, r0) through unchanged, so after BIST
  // every in-sector pixel is one half of the checkerboard. The geometry puts
  // ranges 247 to 254 of beams 60 to 63, whose last words stay in the write
  // registers, into the first ten lines.
  localparam logic [63:0] PASS_WORD = 64'h0000_0000_4000_0000;

  task automatic run_mbist_pattern();
    logic [16:0] far_geometry [0:4] = '{17'd400, 17'h0FED4, 17'd8192, 17'h0D99A, 17'd6773};
    longint      bist_cycles;
    watchdog_ns = 2.0e6;
    load_case("virus", 1'b0);
    power_on();

    // beam 59 realigns, beams 60 to 63 are written
    @(negedge acq_clk);
    acq_beam      = 59;
    acq_range     = 0;
    acq_stop_beam = 63;
    acq_streaming = 1'b1;
    fill_base     = acq_beams_done;
    wait_beams(fill_base, 5, "beams before BIST");

    // March C- with acquisition stopped
    change_mode(1'b1);
    wait_mbist_done(bist_cycles);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
      fail($sformatf("BIST before the pattern frame: mbist_done %0b, mbist_fail %0b", mbist_done, mbist_fail));
    change_mode(1'b0);

    // banks as BIST left them
    pattern_only = 1'b1;
    program_geometry(far_geometry, "pattern");
    for (int word = 0; word < TABLE_WORDS; word++)
      table_write(word, PASS_WORD, DONE, $sformatf("pattern: table word %0d", word));
    commit("pattern");
    enable("pattern");
    wait_line(next_frame, 15, "frame after BIST");
    note($sformatf("%0d in-sector pixels in lines 0 to 15 after BIST", pattern_pixels));
    if (pattern_pixels < 1000)
      fail($sformatf("only %0d in-sector pixels in lines 0 to 15 after BIST", pattern_pixels));
  endtask

  // ==========================================================================
  // Run: mbist_fault
  // ==========================================================================
  // The bank model holds the bit that +bank_fault names, so March C- must end
  // with mbist_fail high. One fault per run, because mbist_fail is the OR of
  // every bank's result.
  task automatic run_mbist_fault();
    string  fault_text;
    longint bist_cycles;
    watchdog_ns = 1.0e6;
    if (!$value$plusargs("bank_fault=%s", fault_text)) begin
      fail("test mbist_fault needs +bank_fault=INSTANCE:ADDRESS:BIT:VALUE");
      end_run();
    end
    note($sformatf("stuck bit %s", fault_text));
    power_on();

    change_mode(1'b1);
    wait_mbist_done(bist_cycles);
    if (mbist_done !== 1'b1)
      fail($sformatf("mbist_done not raised within %0d pixel cycles", MBIST_LIMIT_CYCLES));
    else begin
      note($sformatf("BIST done after %0d pixel cycles, mbist_fail %0b", bist_cycles, mbist_fail));
      if (mbist_fail !== 1'b1)
        fail($sformatf("BIST missed the stuck bit %s (mbist_fail low)", fault_text));
    end
    repeat (50) @(posedge pix_clk);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b1)
      fail($sformatf("BIST result not held: mbist_done %0b, mbist_fail %0b", mbist_done, mbist_fail));
    wait_ring_cycles(6);
    status_check((1 << ST_MBIST_DONE) | (1 << ST_MBIST_FAIL), (1 << ST_MBIST_DONE) | (1 << ST_MBIST_FAIL),
                 "STATUS after BIST with a stuck bit");

    change_mode(1'b0);
    repeat (20) @(posedge pix_clk);
    if (mbist_done !== 1'b0)
      fail("mbist_done still high after leaving BIST mode");
  endtask

  // ==========================================================================
  // Run: acq_errors
  // ==========================================================================
  // After the fill, one pass of beams ends early, at ranges 76 to 79 in turn
  // for groups of four beams, and one beam then runs 88 samples past range
  // 255. Whatever these beams may store equals the filled frame, so lines 0
  // to 15, which use ranges 77 to 79 of the middle beams, must still match
  // it. A sample whose partner never arrived is not written, and samples
  // past range 255 are dropped.
  localparam int SHORT_LAST = 76;
  localparam int LONG_LAST  = RANGES + 87;

  task automatic run_acq_errors();
    longint base;
    watchdog_ns = 2.0e6;
    start_and_fill("virus");
    status_check(1 << ST_ACQ_ERROR, 16'h0000, "ACQ_ERROR after the fill");

    // short beams
    for (int i = 0; i < BEAMS; i++)
      acq_beam_ends.push_back(SHORT_LAST + (i / 4) % 4);
    acq_beams_left = BEAMS + 1;
    base           = acq_beams_done;
    wait_beams(base, BEAMS + 1, "short beams");
    if (acq_streaming)
      fail("acquisition still streaming after the short beams");
    wait_ring_cycles(4);
    status_check(1 << ST_ACQ_ERROR, 1 << ST_ACQ_ERROR, "ACQ_ERROR after short beams");
    reg_write(REG_STATUS, 1 << ST_ACQ_ERROR, DONE, "ACQ_ERROR clear");
    status_check(1 << ST_ACQ_ERROR, 16'h0000, "ACQ_ERROR after its clear");

    // long beam
    @(negedge acq_clk);
    acq_last_range = LONG_LAST;
    acq_beams_left = 1;
    acq_streaming  = 1'b1;
    wait_beams(acq_beams_done, 1, "long beam");
    if (acq_streaming)
      fail("acquisition still streaming after the long beam");
    wait_ring_cycles(4);
    status_check(1 << ST_ACQ_ERROR, 1 << ST_ACQ_ERROR, "ACQ_ERROR after a long beam");
    reg_write(REG_STATUS, 1 << ST_ACQ_ERROR, DONE, "ACQ_ERROR clear after the long beam");

    enable("acq_errors");
    wait_line(next_frame, 15, "frame after beam errors");
    if (pixels_checked < 16 * WIDTH)
      fail($sformatf("only %0d pixels checked after beam errors", pixels_checked));

    if ($test$plusargs("window"))
      run_write_windows();
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================
  task automatic run_backpressure();
    int frame;
    watchdog_ns = 3.0e6;
    start_and_enable("virus");
    frame         = next_frame;
    ready_percent = 50;
    wait_line(frame, 3, "ready 50%");
    ready_percent = 90;
    wait_line(frame, 7, "ready 90%");
    ready_percent = 10;
    wait_line(frame, 9, "ready 10%");
    @(negedge pix_clk);
    ready_hold_cycles = 3000;
    ready_percent     = 30;
    wait_line(frame, 13, "ready 30% after a long stall");
    ready_percent = 100;
    wait_line(frame, 15, "ready 100%");
    if (pixels_checked < 16 * WIDTH)
      fail($sformatf("only %0d pixels checked under back-pressure", pixels_checked));
  endtask

  // ==========================================================================
  // Run: reset_pix
  // ==========================================================================
  task automatic run_reset_pix();
    logic [7:0] status;
    watchdog_ns = 3.0e6;
    start_and_enable("virus");
    wait_line(next_frame, 4, "frame before pixel reset");
    repeat (400) @(posedge pix_clk);

    // reset in mid-line
    #(3.3);
    pix_rst_n = 1'b0;
    wait_ring_cycles(8);
    status_check(1 << ST_PIX_RESET, 1 << ST_PIX_RESET, "STATUS in pixel reset");

    // refused while the pixel domain is in reset
    reg_write(REG_CONTROL, 16'h0001, REFUSED, "CONTROL write in pixel reset");
    reg_write(REG_APEX_X, ~geometry[0][15:0], REFUSED, "APEX_X write in pixel reset");
    table_write(5, ~table_data[5][63:0], REFUSED, "range table write in pixel reset");
    table_write(64 + 40, ~table_data[104][63:0], REFUSED, "lateral table write in pixel reset");
    reg_write(REG_COMMIT, 16'h0001, REFUSED, "COMMIT in pixel reset");
    status_check(1 << ST_REFUSED, 1 << ST_REFUSED, "STATUS after refusals");
    reg_write(REG_STATUS, 16'h0100, DONE, "REFUSED clear");
    status_check(1 << ST_REFUSED, 16'h0000, "STATUS after REFUSED clear");
    reg_check(REG_APEX_X, apex_read_value(geometry[0]), "APEX_X copy after a refused write");
    reg_check(REG_CONTROL, 16'h0001, "CONTROL copy after a refused write");

    // release, with a ring write in the first cycle after it
    @(negedge ring_clk);
    pix_rst_n = 1'b1;
    reg_write_status(REG_APEX_X, geometry[0][15:0], "APEX_X write in the first cycle after pixel reset", status, 1'b1);
    if (status !== DONE && status !== REFUSED)
      fail($sformatf("APEX_X write after pixel reset: STATUS byte 0x%02h", status));
    note($sformatf("APEX_X write in the first ring cycle after pixel reset: STATUS 0x%02h", status));

    // nothing may come out before the converter is enabled again
    repeat (300) @(posedge pix_clk);
    status_check(1 << ST_PIX_RESET, 16'h0000, "STATUS after pixel reset");

    // geometry again, tables untouched
    program_geometry(geometry, "after pixel reset");
    commit("after pixel reset");
    enable("after pixel reset");
    wait_line(next_frame, 23, "frame after pixel reset");

    capture_mode_reset();
    table_verdict_sweep();
  endtask

  // test_mode changes with all three domains in reset
  task automatic change_test_mode(input logic mode);
    pix_rst_n  = 1'b0;
    acq_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    #(MODE_SETTLE_NS);
    test_mode = mode;
    #(MODE_SETTLE_NS);
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    @(negedge acq_clk);
    acq_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
  endtask

  // Capture mode takes the raw reset inputs, so a pixel reset can be
  // shorter than a clock period. The stream is stopped first, because the
  // open clock gates load the holding registers on every acq_clk edge.
  task automatic capture_mode_reset();
    longint cycles;
    stop_stream();
    change_test_mode(1'b1);

    program_geometry(geometry, "capture mode");
    commit("capture mode");
    enable("capture mode");
    wait_line(next_frame, 2, "frame in capture mode");

    // pixel reset between two rising edges, in mid-line
    @(posedge pix_clk);
    #(2.0);
    pix_rst_n      = 1'b0;
    pixels_allowed = 1'b0;
    mon_synced     = 1'b0;
    held_transfer  = 1'b0;
    in_frame       = 1'b0;
    #(4.0);
    pix_rst_n = 1'b1;

    // ENABLE is cleared, so nothing may leave
    cycles = 0;
    repeat (300) begin
      @(posedge pix_clk);
      if (m_pix_tvalid !== 1'b0)
        cycles++;
    end
    if (cycles != 0)
      fail($sformatf("m_pix_tvalid high in %0d of 300 cycles after a short pixel reset in capture mode", cycles));

    change_test_mode(1'b0);
    status_check(1 << ST_PIX_RESET, 16'h0000, "STATUS after capture mode");
  endtask

  // ==========================================================================
  // Run: reset_acq
  // ==========================================================================
  task automatic run_reset_acq();
    int frame;
    int cut_line;
    watchdog_ns = 3.0e6;
    start_and_enable("virus");
    frame = next_frame;

    // cut beam 40 after range 99
    while (!(acq_beam == 40 && acq_range == 100))
      @(posedge acq_clk);
    #(4.1);
    acq_rst_n = 1'b0;
    cut_line  = mon_y;
    note($sformatf("acquisition reset at beam 40 range 100, during line %0d", cut_line));

    // The rest of beam 40 is inverted: it must be dropped up to its tlast.
    acq_junk_beam = 40;
    repeat (20) @(posedge acq_clk);
    @(negedge acq_clk);
    acq_rst_n = 1'b1;

    wait_beams(acq_beams_done, 4, "beams after acquisition reset");
    if (acq_junk_beam != -1)
      fail("the cut beam never ended");
    wait_line(frame, cut_line + 50, "frame after acquisition reset");
    if (mon_frame != frame)
      fail("the checked frame did not cover the acquisition reset");

    acq_reset_after_load();
  endtask

  // The uniform geometry has its apex one row above the display and both
  // scales at 0, so every pixel lies in sector at range 0 and beam 0, phase
  // 0 of both tables. The two table words pass only range tap +2 and beam
  // tap +1, so every pixel shows sample (1, 2), which partition 1 keeps in
  // bank 2.
  localparam logic [63:0] RANGE_TAP_2   = 64'h4000_0000_0000_0000;
  localparam logic [63:0] BEAM_TAP_1    = 64'h0000_4000_0000_0000;
  localparam int          UNIFORM_BEAM  = 1;
  localparam int          UNIFORM_RANGE = 6;
  localparam int          UNIFORM_LINES = 24;

  localparam logic [16:0] UNIFORM_GEOMETRY [0:4] = '{17'h00000, 17'h0FFFF, 17'h00000, 17'h00000, 17'h00000};

  // An acquisition reset shorter than a clock period falls about half a
  // cycle after the write register of partition 1, bank 2 loads the word of
  // ranges 2 and 6 with inverted samples. The reset clears the write flag
  // and stops the write, so reads may take the new sample only before the
  // reset. Once a read returns the old sample, no later read may return the
  // new one, and the bank keeps the old word.
  task automatic acq_reset_after_load();
    int frame;
    cut_old = frame_data[UNIFORM_BEAM * RANGES + 2][15:0];
    cut_new = ~cut_old;

    stop_stream();
    pixel_reset_to_idle("uniform");
    table_write(0, RANGE_TAP_2, DONE, "uniform: range table word 0");
    table_write(TABLE_WORDS / 2, BEAM_TAP_1, DONE, "uniform: lateral table word 0");
    program_geometry(UNIFORM_GEOMETRY, "uniform");
    commit("uniform");
    frame     = mon_frame + 1;
    cut_check = 1'b1;
    enable("uniform");
    wait_line(frame, 3, "uniform frame before the cut");

    // beam 1 inverted, cut after the load of its bank 2 word
    @(negedge acq_clk);
    acq_beam      = UNIFORM_BEAM;
    acq_range     = 0;
    acq_junk_beam = UNIFORM_BEAM;
    acq_junk_from = 0;
    acq_stop_beam = UNIFORM_BEAM;
    acq_streaming = 1'b1;
    do
      @(negedge acq_clk);
    while (acq_range <= UNIFORM_RANGE);
    repeat (3) @(negedge acq_clk);
    #(2.0);
    acq_rst_n        = 1'b0;
    acq_ready_settle = 0;
    #(4.0);
    acq_rst_n = 1'b1;

    wait_line(frame, UNIFORM_LINES, "uniform frame after the cut");
    if (acq_streaming || acq_junk_beam != -1)
      fail("the cut beam never ended");
    note($sformatf("uniform frame: %0d pixels with the new sample in %0d runs", cut_new_pixels, cut_runs));
    if (cut_runs > 1)
      fail($sformatf("uniform frame: the new sample came back after the old one (%0d runs)", cut_runs));
    if (!cut_last_old)
      fail("uniform frame: the bank took the word that the acquisition reset cut");
  endtask

  // ==========================================================================
  // Write flag windows
  // ==========================================================================
  // With a stuck bit in the bank word that every pixel of the uniform
  // geometry reads, a read returns the written sample only while it takes
  // the copy under the write flag, and the faulty stored word otherwise.
  // Each rewrite of the word must therefore show the written sample in a
  // run of at least 7 pixels, the reads from 30 to 100 ns after the load.
  // The pixels show range 1 and then range 2 of beam 1 of the filled frame,
  // and +bank_fault must hold word 0 of banks 1 and 2 at a value that the
  // sample's bit does not have.
  localparam int WINDOW_READS   = 7;
  localparam int WINDOW_REWRITE = 3;

  task automatic run_write_windows();
    int          frame;
    logic [15:0] written;

    for (int range = 1; range <= 2; range++) begin
      written = frame_data[UNIFORM_BEAM * RANGES + range][15:0];
      pixel_reset_to_idle("windows");
      table_write(0, 64'h4000 << (16 * (range + 1)), DONE, "windows: range table word 0");
      table_write(TABLE_WORDS / 2, BEAM_TAP_1, DONE, "windows: lateral table word 0");
      program_geometry(UNIFORM_GEOMETRY, "windows");
      commit("windows");

      // the first pixel gives the faulty stored word
      cut_new        = written;
      cut_learn      = 1'b1;
      cut_runs       = 0;
      cut_in_run     = 1'b0;
      cut_shortest   = 1 << 30;
      cut_new_pixels = 0;
      cut_check      = 1'b1;
      frame          = mon_frame + 1;
      enable("windows");
      wait_line(frame, 1, "uniform frame before the rewrites");
      if (cut_runs != 0)
        fail($sformatf("write windows, range %0d: the stored word shows the written sample 0x%04h", range, written));

      // rewrites of beam 1, one load of word 0 each
      for (int rewrite = 0; rewrite < WINDOW_REWRITE; rewrite++) begin
        @(negedge acq_clk);
        acq_beam      = UNIFORM_BEAM;
        acq_range     = 0;
        acq_stop_beam = UNIFORM_BEAM;
        acq_streaming = 1'b1;
        wait_beams(acq_beams_done, 1, "rewrite of beam 1");
      end
      wait_line(frame, mon_y + 2, "uniform frame after the rewrites");
      note($sformatf("write windows, range %0d: %0d runs of the written sample 0x%04h among 0x%04h, the shortest %0d pixels",
                     range, cut_runs, written, cut_old, cut_shortest));
      if (cut_runs != WINDOW_REWRITE)
        fail($sformatf("write windows, range %0d: %0d runs of the written sample for %0d rewrites",
                       range, cut_runs, WINDOW_REWRITE));
      if (cut_shortest < WINDOW_READS)
        fail($sformatf("write windows, range %0d: a run of only %0d pixels took the written sample, at least %0d expected",
                       range, cut_shortest, WINDOW_READS));
    end
  endtask

  // ==========================================================================
  // Table words read through the cleared geometry
  // ==========================================================================
  // Phase 0 words that pass one tap. On the cleared geometry every pixel
  // below line 0 then shows sample (0, 0), (0, 2), (1, 0) or (1, 2), so the
  // pixel tells which of two words each table holds.
  localparam logic [63:0] RANGE_TAP_0 = 64'h0000_0000_4000_0000;
  localparam logic [63:0] BEAM_TAP_0  = 64'h0000_0000_4000_0000;

  function automatic logic [63:0] other_word(input bit lateral, input logic [63:0] word);
    if (lateral)
      return (word == BEAM_TAP_0) ? BEAM_TAP_1 : BEAM_TAP_0;
    return (word == RANGE_TAP_0) ? RANGE_TAP_2 : RANGE_TAP_0;
  endfunction

  // Both word pairs must give different pixels.
  task automatic probe_words(input string what, output logic [63:0] range_word, output logic [63:0] lateral_word);
    logic [15:0] samples [4];
    pixel_reset_to_idle(what);
    range_word   = RANGE_TAP_0;
    lateral_word = BEAM_TAP_0;
    table_write(0, range_word, DONE, {what, ": range table word 0"});
    table_write(TABLE_WORDS / 2, lateral_word, DONE, {what, ": lateral table word 0"});
    samples[0] = phase_zero_pixel(RANGE_TAP_0, BEAM_TAP_0);
    samples[1] = phase_zero_pixel(RANGE_TAP_2, BEAM_TAP_0);
    samples[2] = phase_zero_pixel(RANGE_TAP_0, BEAM_TAP_1);
    samples[3] = phase_zero_pixel(RANGE_TAP_2, BEAM_TAP_1);
    if (samples[0] == samples[1] || samples[2] == samples[3] || samples[0] == samples[2] || samples[1] == samples[3])
      fail($sformatf("%s: samples 0x%04h 0x%04h 0x%04h 0x%04h of beams 0 and 1 do not tell the table words apart",
                     what, samples[0], samples[1], samples[2], samples[3]));
  endtask

  // Enables the converter on the cleared geometry, takes the first pixel of
  // line 1 and stops the converter again with a short pixel reset.
  task automatic probe_pixel(input string what, output logic [15:0] value, output bit seen);
    real limit;
    probe_seen  = 1'b0;
    probe_check = 1'b1;
    enable(what);
    limit = $realtime + 30000.0;
    while (!probe_seen && $realtime < limit)
      @(posedge pix_clk);
    seen  = probe_seen;
    value = probe_value;
    if (!seen)
      fail($sformatf("%s: no pixel below line 0 within 30 us of ENABLE", what));
    @(posedge pix_clk);
    #(3.3);
    pix_rst_n = 1'b0;
    #(100.0);
    pix_rst_n   = 1'b1;
    probe_check = 1'b0;
    wait_ring_cycles(6);
  endtask

  // Moves a time that falls within 50 ps of a pixel clock edge clear of it.
  function automatic real clear_of_pixel_edges(input real time_ns);
    real phase;
    phase = time_ns - pix_half_ns * $floor(time_ns / pix_half_ns);
    if (phase < 0.05 || phase > pix_half_ns - 0.05)
      return time_ns + 0.2;
    return time_ns;
  endfunction

  // ==========================================================================
  // Table write verdict under a pixel reset
  // ==========================================================================
  // A table write is sent to the idle converter, and a pixel reset is
  // asserted at steps through the 200 ns after the ring edge that launches
  // the transfer, held 50 to 200 ns. The STATUS byte must be DONE exactly
  // when the table took the new word and REFUSED exactly when it kept the
  // old one. Range and lateral words take turns.
  localparam real VERDICT_SPAN_NS = 200.0;
  localparam real VERDICT_STEP_NS = 3.0;

  task automatic pixel_reset_after_launch(input real delay_ns, input real hold_ns);
    real launch_ns;
    real assert_ns;
    real release_ns;
    wait (ring_in_strobe === 1'b1);
    wait (ring_in_strobe === 1'b0);
    @(posedge ring_clk);
    launch_ns = $realtime;
    assert_ns = clear_of_pixel_edges(launch_ns + delay_ns);
    #(assert_ns - $realtime);
    pix_rst_n = 1'b0;
    release_ns = clear_of_pixel_edges(assert_ns + hold_ns);
    #(release_ns - $realtime);
    pix_rst_n = 1'b1;
  endtask

  task automatic table_verdict_sweep();
    logic [63:0] range_word;
    logic [63:0] lateral_word;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [15:0] old_pixel;
    logic [15:0] new_pixel;
    logic [15:0] pixel;
    logic [15:0] value;
    logic [7:0]  status;
    logic [7:0]  read_status;
    frame_t      request;
    frame_t      reply;
    int          reply_length;
    bit          received;
    bit          seen;
    bit          lateral;
    int          word;
    int          done_count;
    int          refused_count;
    real         delay_ns;
    real         hold_ns;
    string       table_name;
    string       what;

    probe_words("verdict", range_word, lateral_word);
    done_count    = 0;
    refused_count = 0;
    for (int point = 0; real'(point) * VERDICT_STEP_NS <= VERDICT_SPAN_NS; point++) begin
      delay_ns  = real'(point) * VERDICT_STEP_NS;
      hold_ns   = 50.0 + real'((point * 37) % 151);
      lateral   = point[0];
      word      = lateral ? TABLE_WORDS / 2 : 0;
      old_word  = lateral ? lateral_word : range_word;
      new_word  = other_word(lateral, old_word);
      old_pixel = phase_zero_pixel(range_word, lateral_word);
      new_pixel = lateral ? phase_zero_pixel(range_word, new_word) : phase_zero_pixel(new_word, lateral_word);
      table_name = "range";
      if (lateral)
        table_name = "lateral";
      what = $sformatf("table write verdict, %s word 0 with a pixel reset %0.1f ns after the launch edge for %0.0f ns",
                       table_name, delay_ns, hold_ns);

      // write and reset
      request = make_frame(8'h00, CMD_TABLE, 8'(word), new_word, 8);
      fork
        ring_exchange(request, 12, what, reply, reply_length, received);
        pixel_reset_after_launch(delay_ns, hold_ns);
      join
      if (!received || reply_length != 12)
        continue;
      status = reply[11];

      // PIX_RESET clear, REFUSED as the STATUS byte
      reg_read(REG_STATUS, {what, ": STATUS"}, value, read_status);
      if (value[ST_PIX_RESET] !== 1'b0)
        fail($sformatf("%s: PIX_RESET still set after the release", what));
      if (value[ST_REFUSED] !== (status == REFUSED))
        fail($sformatf("%s: sticky REFUSED is %0b after STATUS byte 0x%02h", what, value[ST_REFUSED], status));
      if (value[ST_REFUSED] === 1'b1)
        reg_write(REG_STATUS, 16'h0100, DONE, {what, ": REFUSED clear"});

      // table word through the pixels
      probe_pixel(what, pixel, seen);
      if (!seen)
        continue;
      if (pixel !== new_pixel && pixel !== old_pixel)
        fail($sformatf("%s: pixels show 0x%04h, neither the old word's 0x%04h nor the new word's 0x%04h",
                       what, pixel, old_pixel, new_pixel));
      else if (status == DONE && pixel !== new_pixel)
        fail($sformatf("%s: STATUS DONE but the table kept the old word", what));
      else if (status == REFUSED && pixel !== old_pixel)
        fail($sformatf("%s: STATUS REFUSED but the table took the new word", what));
      else if (status != DONE && status != REFUSED)
        fail($sformatf("%s: STATUS byte 0x%02h", what, status));
      if (pixel === new_pixel) begin
        if (lateral)
          lateral_word = new_word;
        else
          range_word = new_word;
      end
      done_count    += (status == DONE);
      refused_count += (status == REFUSED);
    end

    note($sformatf("table write verdict: %0d writes DONE, %0d REFUSED", done_count, refused_count));
    if (done_count == 0 || refused_count == 0)
      fail("table write verdict: the pixel reset times did not give both outcomes");
  endtask

  // ==========================================================================
  // Run: reset_ring
  // ==========================================================================
  // Sends one table word and asserts ring_rst_n 15 ns after the given
  // rising edge past the frame, when the node may be starting the transfer.
  task automatic table_cut_after_frame(input int word, input int edges);
    frame_t request;
    longint start_cycle;
    ring_flush("before a table cut");
    request = make_frame(8'h00, CMD_TABLE, {1'b0, word[6:0]}, table_data[word][63:0], 8);
    @(negedge ring_clk);
    ring_drive(request, 12, start_cycle);
    repeat (edges) @(posedge ring_clk);
    #(15.0);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    reply_heads(request, $sformatf("table word %0d cut by ring reset", word));
  endtask

  // A frame that was leaving the node is cut short at ring_out by the
  // reset. Only such a head of the table frame may have come out.
  task automatic reply_heads(input frame_t request, input string what);
    while (ring_rx_frames.size() != 0) begin
      frame_t head;
      int     head_length;
      head        = ring_rx_frames.pop_front();
      head_length = ring_rx_lengths.pop_front();
      void'(ring_rx_starts.pop_front());
      if (head_length >= 12 || head[0] !== 8'hFF)
        fail($sformatf("%s: unexpected frame of %0d bytes:%s", what, head_length, frame_text(head, head_length)));
      for (int i = 1; i < head_length; i++)
        if (head[i] !== request[i])
          fail($sformatf("%s: byte %0d of its head is 0x%02h, sent 0x%02h", what, i, head[i], request[i]));
    end
  endtask

  // Sends a frame whose strobe stays high through a ring reset, which is
  // asserted before byte `cut` and released before byte `resume`.
  task automatic frame_through_reset(input frame_t request, input int length, input int cut,
                                     input int resume, input string what);
    ring_flush(what);
    @(negedge ring_clk);
    for (int i = 0; i < length; i++) begin
      ring_in_strobe = 1'b1;
      ring_in_data   = request[i];
      if (i == cut)
        ring_rst_n = 1'b0;
      if (i == resume)
        ring_rst_n = 1'b1;
      @(negedge ring_clk);
    end
    ring_in_strobe = 1'b0;
    ring_in_data   = 8'h00;
    ring_expect_quiet(RING_DELAY + 20, what);
  endtask

  task automatic run_reset_ring();
    frame_t request;
    longint start_cycle;
    watchdog_ns = 3.0e6;
    load_case("virus", 1'b0);
    power_on();
    reg_check(REG_ID, ID_VALUE, "ID after reset");
    start_stream();
    program_geometry(geometry, "virus");
    load_tables("virus");

    // reload, cut just after word 37, write in the first cycle after release
    for (int word = 0; word < 37; word++)
      table_write(word, table_data[word][63:0], DONE, $sformatf("reload word %0d", word));
    table_cut_after_frame(37, 1);
    ring_rst_n = 1'b1;
    request = make_frame(8'h00, CMD_WRITE, REG_APEX_X, {48'd0, ~geometry[0][15:0]}, 2);
    ring_drive(request, 6, start_cycle);
    ring_expect_quiet(RING_DELAY + 20, "write sent in the first cycle after ring reset");
    reg_check(REG_ID, ID_VALUE, "ID after ring reset");
    reg_check(REG_APEX_X, 16'h0000, "APEX_X copy after ring reset");

    // cut one edge later, forwardable frame in the first cycle after release
    table_cut_after_frame(38, 2);
    ring_rst_n = 1'b1;
    request = make_frame(8'h01, CMD_READ, REG_ID, 64'h0, 2);
    ring_drive(request, 6, start_cycle);
    ring_expect_quiet(RING_DELAY + 20, "frame for the next node sent in the first cycle after ring reset");

    // frames cut in mid-frame, their tails sent on after release
    request = make_frame(8'h00, CMD_TABLE, 8'd39, ~table_data[39][63:0], 8);
    frame_through_reset(request, 12, 5, 8, "table write cut by ring reset");
    request = make_frame(8'h02, CMD_WRITE, REG_APEX_Y, 64'h1234, 2);
    for (int i = 6; i < 12; i++)
      request[i] = 8'hA0 + 8'(i);
    frame_through_reset(request, 12, 6, 9, "frame for node 2 cut by ring reset");

    // pending geometry and tables survive on the pixel side
    reg_check(REG_ID, ID_VALUE, "ID after the cuts");
    commit("after ring resets");
    wait_beams(fill_base, BEAMS + 1, "bank fill");
    enable("after ring resets");

    // ring reset while converting
    wait_line(next_frame, 3, "frame before ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    request = make_frame(8'h00, CMD_WRITE, REG_CONTROL, 64'h0000, 2);
    ring_drive(request, 6, start_cycle);
    ring_expect_quiet(RING_DELAY + 20, "CONTROL write in the first cycle after ring reset");
    reg_check(REG_ID, ID_VALUE, "ID after ring reset while converting");
    wait_line(next_frame, 23, "frame after ring resets");
    if (mon_frame != next_frame)
      fail("ring reset while converting interrupted the frame");

    decision_cycle_resets();
  endtask

  // ==========================================================================
  // Ring reset in the decision cycle
  // ==========================================================================
  // After a ring reset the first launch sets the request toggle and the
  // second returns it to 0, which a further ring reset leaves as it is. The
  // pixel side samples the request on the first pixel edge after the launch
  // edge and decides on the second. A ring reset after the first of these
  // meets a transfer that the pixel side has sampled, so the table write
  // must be carried out, and whole.
  localparam int  DECISION_POINTS        = 4;
  localparam int  DECISION_EDGES [4]     = '{1, 2, 2, 2};
  localparam real DECISION_OFFSET_NS [4] = '{5.0, 1.5, 5.0, 8.5};

  task automatic decision_cycle_resets();
    logic [63:0] range_word;
    logic [63:0] lateral_word;
    logic [63:0] new_word;
    logic [15:0] old_pixel;
    logic [15:0] new_pixel;
    logic [15:0] pixel;
    frame_t      request;
    longint      start_cycle;
    bit          seen;
    string       what;

    probe_words("decision cycle", range_word, lateral_word);
    for (int point = 0; point < DECISION_POINTS; point++) begin
      what = $sformatf("ring reset in the decision cycle, %0.1f ns after pixel edge %0d of the launch",
                       DECISION_OFFSET_NS[point], DECISION_EDGES[point]);

      // request toggle to 0, then to 1
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (4) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      wait_ring_cycles(8);
      table_write(TABLE_WORDS / 2, lateral_word, DONE, {what, ": first launch"});

      // second launch, cut by the ring reset
      new_word  = other_word(1'b0, range_word);
      old_pixel = phase_zero_pixel(range_word, lateral_word);
      new_pixel = phase_zero_pixel(new_word, lateral_word);
      request   = make_frame(8'h00, CMD_TABLE, 8'h00, new_word, 8);
      ring_flush(what);
      @(negedge ring_clk);
      ring_drive(request, 12, start_cycle);
      @(posedge ring_clk);
      repeat (DECISION_EDGES[point]) @(posedge pix_clk);
      #(DECISION_OFFSET_NS[point]);
      ring_rst_n = 1'b0;
      repeat (4) @(negedge ring_clk);
      reply_heads(request, what);
      ring_rst_n = 1'b1;
      wait_ring_cycles(8);

      // table word through the pixels
      probe_pixel(what, pixel, seen);
      if (!seen)
        continue;
      if (pixel === old_pixel)
        fail($sformatf("%s: the table kept the old word, so a transfer that the pixel side had sampled was dropped", what));
      else if (pixel !== new_pixel)
        fail($sformatf("%s: pixels show 0x%04h, neither the old word's 0x%04h nor the new word's 0x%04h",
                       what, pixel, old_pixel, new_pixel));
      else
        range_word = new_word;
    end
  endtask

  // ==========================================================================
  // Run: ring
  // ==========================================================================
  task automatic forward_check(input frame_t request, input int length, input string what);
    frame_t reply;
    int     reply_length;
    bit     received;
    ring_exchange(request, length, what, reply, reply_length, received);
    if (!received)
      return;
    if (reply_length != length)
      fail($sformatf("%s: %0d bytes left, %0d entered", what, reply_length, length));
    else begin
      if (reply[0] !== request[0] - 8'd1)
        fail($sformatf("%s: HOP 0x%02h on leaving, expected 0x%02h", what, reply[0], request[0] - 8'd1));
      for (int i = 1; i < length; i++)
        if (reply[i] !== request[i])
          fail($sformatf("%s: byte %0d changed from 0x%02h to 0x%02h", what, i, request[i], reply[i]));
    end
  endtask

  task automatic frame_error_clear(input string check_what, input string clear_what = "FRAME_ERROR clear");
    status_check(1 << ST_FRAME_ERROR, 1 << ST_FRAME_ERROR, check_what);
    reg_write(REG_STATUS, 1 << ST_FRAME_ERROR, DONE, clear_what);
  endtask

  task automatic error_check(input frame_t request, input int length, input string what);
    frame_t reply;
    int     reply_length;
    bit     received;
    ring_exchange(request, length, what, reply, reply_length, received);
    if (!received)
      return;
    check_reply(request, length, reply, reply_length, 1'b0, what);
    if (reply_length == length && reply[length - 1] !== ERROR)
      fail($sformatf("%s: STATUS byte 0x%02h, expected 0x%02h", what, reply[length - 1], ERROR));
    frame_error_clear({what, ": FRAME_ERROR"}, {what, ": FRAME_ERROR clear"});
  endtask

  task automatic run_ring();
    logic [15:0] pattern_values [2] = '{16'h5555, 16'hAAAA};
    frame_t      request;
    logic [15:0] value;
    logic [7:0]  status;
    int          frame;
    watchdog_ns = 3.0e6;
    load_case("virus", 1'b0);
    power_on();
    start_stream();

    // identity and idle status
    reg_check(REG_ID, ID_VALUE, "ID");
    status_check(16'h073F, 1 << ST_IDLE, "STATUS after reset");

    // forwarding
    forward_check(make_frame(8'h01, CMD_WRITE, REG_CONTROL, 64'h0001, 2), 6, "CONTROL write for the next node");
    forward_check(make_frame(8'h03, CMD_TABLE, 8'h05, 64'h0123_4567_89AB_CDEF, 8), 12, "table write for node 3");
    forward_check(make_frame(8'h80, 8'h77, 8'h66, 64'h5544_3322_1100_FFEE, 8), 12, "12-byte frame for node 128");
    forward_check(make_frame(8'h01, 8'h00, 8'h00, 64'h0, 0), 1, "1-byte frame for the next node");
    forward_check(make_frame(8'h02, 8'h9C, 8'h00, 64'h0, 0), 2, "2-byte frame for node 2");
    forward_check(make_frame(8'hFF, CMD_READ, REG_ID, 64'h0, 2), 6, "read for node 255");
    reg_check(REG_CONTROL, 16'h0000, "CONTROL after a forwarded write");
    if (m_pix_tvalid !== 1'b0)
      fail("m_pix_tvalid high after a write meant for another node");

    // every bit of the geometry copies both ways
    foreach (pattern_values[i]) begin
      reg_write(REG_APEX_X, pattern_values[i], DONE, "APEX_X pattern write");
      reg_check(REG_APEX_X, apex_read_value({1'b0, pattern_values[i]}), "APEX_X pattern read");
      reg_write(REG_APEX_Y, pattern_values[i], DONE, "APEX_Y pattern write");
      reg_check(REG_APEX_Y, apex_read_value({1'b0, pattern_values[i]}), "APEX_Y pattern read");
      reg_write(REG_RANGE_SCALE, pattern_values[i], DONE, "RANGE_SCALE pattern write");
      reg_check(REG_RANGE_SCALE, pattern_values[i], "RANGE_SCALE pattern read");
      reg_write(REG_ANGLE_START, pattern_values[i], DONE, "ANGLE_START pattern write");
      reg_check(REG_ANGLE_START, pattern_values[i], "ANGLE_START pattern read");
      reg_write(REG_BEAM_SCALE, pattern_values[i], DONE, "BEAM_SCALE pattern write");
      reg_check(REG_BEAM_SCALE, pattern_values[i], "BEAM_SCALE pattern read");
    end

    // register writes and reads
    reg_write(REG_APEX_X, 16'h7A05, DONE, "APEX_X write");
    reg_check(REG_APEX_X, 16'hFA05, "APEX_X sign extension");
    reg_write(REG_APEX_Y, 16'h0123, DONE, "APEX_Y write");
    reg_check(REG_APEX_Y, 16'h0123, "APEX_Y read");
    reg_write(REG_RANGE_SCALE, 16'hBEEF, DONE, "RANGE_SCALE write");
    reg_check(REG_RANGE_SCALE, 16'hBEEF, "RANGE_SCALE read");
    reg_write(REG_ANGLE_START, 16'h8001, DONE, "ANGLE_START write");
    reg_check(REG_ANGLE_START, 16'h8001, "ANGLE_START read");
    reg_write(REG_BEAM_SCALE, 16'h4321, DONE, "BEAM_SCALE write");
    reg_check(REG_BEAM_SCALE, 16'h4321, "BEAM_SCALE read");
    reg_check(REG_COMMIT, 16'h0000, "COMMIT read");

    // bad command, bad length, bad address
    error_check(make_frame(8'h00, 8'h07, REG_APEX_X, 64'h1111, 2), 6, "bad command 0x07");
    error_check(make_frame(8'h00, CMD_WRITE, REG_APEX_Y, 64'h0F0F_0F, 3), 7, "7-byte register write");
    error_check(make_frame(8'h00, CMD_WRITE, REG_APEX_Y, 64'h0F, 1), 5, "5-byte register write");
    error_check(make_frame(8'h00, CMD_TABLE, 8'h02, 64'h0F0F_0F0F_0F0F, 6), 10, "10-byte table write");
    error_check(make_frame(8'h00, CMD_TABLE, 8'h82, 64'h0F0F_0F0F_0F0F_0F0F, 8), 12, "table write with ADDR[7] set");
    error_check(make_frame(8'h00, CMD_WRITE, 8'h20, 64'h0F0F, 2), 6, "write to unmapped 0x20");
    reg_check(REG_APEX_Y, 16'h0123, "APEX_Y after rejected writes");

    // unmapped read returns zero data and ERROR
    begin
      frame_t reply;
      int     reply_length;
      bit     received;
      request = make_frame(8'h00, CMD_READ, 8'h05, 64'h0, 2);
      ring_exchange(request, 6, "read of unmapped 0x05", reply, reply_length, received);
      if (received) begin
        check_reply(request, 6, reply, reply_length, 1'b1, "read of unmapped 0x05");
        if ({reply[3], reply[4]} !== 16'h0000 || reply[5] !== ERROR)
          fail($sformatf("read of unmapped 0x05: data 0x%02h%02h, STATUS byte 0x%02h", reply[3], reply[4], reply[5]));
      end
      status_check(1 << ST_FRAME_ERROR, 1 << ST_FRAME_ERROR, "FRAME_ERROR after unmapped read");
    end

    // STATUS is write-one-to-clear
    reg_write(REG_STATUS, 16'h0000, DONE, "STATUS write of zero");
    frame_error_clear("FRAME_ERROR after a zero write");
    status_check(16'h0700, 16'h0000, "sticky bits after clear");

    // short frame addressed here is forwarded unchanged except HOP
    forward_check(make_frame(8'h00, CMD_WRITE, REG_APEX_X, 64'h0, 0), 3, "3-byte frame for this node");
    frame_error_clear("FRAME_ERROR after a short frame");

    // frames over 12 bytes are dropped whole
    request = make_frame(8'h00, CMD_TABLE, 8'h03, 64'h1111_2222_3333_4444, 8);
    request[12] = 8'h00;
    ring_expect_dropped(request, 13, "13-byte frame for this node");
    frame_error_clear("FRAME_ERROR after a 13-byte frame");
    request = make_frame(8'h04, CMD_WRITE, REG_APEX_X, 64'h0, 2);
    ring_expect_dropped(request, 16, "16-byte frame for node 4");
    frame_error_clear("FRAME_ERROR after a 16-byte frame");

    // converter running
    program_geometry(geometry, "virus");
    load_tables("virus");

    // over-long table write with the tables loaded, which must not reach them
    request = make_frame(8'h00, CMD_TABLE, 8'd32, ~table_data[32][63:0], 8);
    request[12] = 8'h00;
    ring_expect_dropped(request, 13, "13-byte table write after the table load");
    frame_error_clear("FRAME_ERROR after a 13-byte table write");

    // The APEX_X write waits in the crossing while pix_clk is held, and the
    // table write behind it is refused. Whether the APEX_X write is carried
    // out afterwards or not, the pending set keeps its value and no table
    // word may change.
    @(negedge pix_clk);
    pix_held = 1'b1;
    reg_write(REG_APEX_X, geometry[0][15:0], REFUSED, "APEX_X write with pix_clk held");
    table_write(16, ~table_data[16][63:0], REFUSED, "table write behind the held APEX_X write");
    pix_held = 1'b0;
    wait_ring_cycles(20);
    status_check((1 << ST_BUSY) | (1 << ST_REFUSED), 1 << ST_REFUSED, "STATUS after the held APEX_X write");
    reg_write(REG_STATUS, 16'h0100, DONE, "REFUSED clear after the held write");

    commit("virus");
    wait_beams(fill_base, BEAMS + 1, "bank fill");
    enable("virus");
    frame = next_frame;
    reg_check(REG_CONTROL, 16'h0001, "CONTROL after enable");
    wait_line(frame, 1, "first lines");
    status_check(1 << ST_IDLE, 16'h0000, "STATUS while converting");

    // table writes refused while converting
    for (int word = 0; word < TABLE_WORDS; word += 9)
      table_write(word, ~table_data[word][63:0], REFUSED, $sformatf("table word %0d while converting", word));
    status_check(1 << ST_REFUSED, 1 << ST_REFUSED, "REFUSED after refused table writes");
    reg_write(REG_STATUS, 16'h0100, DONE, "REFUSED clear");
    status_check(16'h0700, 16'h0000, "sticky bits after REFUSED clear");
    wait_line(frame, 39, "lines after refused table writes");
  endtask

  // ==========================================================================
  // Run: sector and limits
  // ==========================================================================
  task automatic run_case_lines(input string case_name, input int line_limit);
    int frame;
    int last_line;
    int in_sector;
    watchdog_ns = 7.5e6;
    start_and_enable(case_name);
    frame     = next_frame;
    last_line = 0;
    in_sector    = 0;
    for (int i = 0; i < PIXELS; i++)
      if (expect_a[i][15:0] != 16'h0000) begin
        last_line = i / WIDTH;
        in_sector++;
      end
    last_line = (last_line + 4 < HEIGHT) ? last_line + 4 : HEIGHT - 1;
    if (last_line > line_limit)
      last_line = line_limit;
    note($sformatf("case %s: %0d nonzero pixels, lines 0 to %0d checked", case_name, in_sector, last_line));
    wait_line(frame, last_line, {case_name, " frame"});
    if (pixels_checked < (last_line + 1) * WIDTH)
      fail($sformatf("%s: %0d pixels checked", case_name, pixels_checked));
  endtask

  // ==========================================================================
  // Flat frame with short beams back to back
  // ==========================================================================
  // Both tables pass the sample at (b0, r0) through, and RANGE_SCALE = 0
  // puts every pixel at range 0 and phase 0, so the range table needs only
  // word 0. With range 0 of every beam at FLAT_LEVEL, every pixel in sector
  // shows FLAT_LEVEL and every other pixel 0.
  localparam logic [15:0] FLAT_LEVEL = 16'h2D4B;
  localparam int          FLAT_LINES = 40;

  task automatic run_flat_frame();
    logic [16:0] flat_geometry [0:4];
    int          frame;

    stop_stream();
    pixel_reset_to_idle("flat");
    table_write(0, PASS_WORD, DONE, "flat: range table word 0");
    for (int word = TABLE_WORDS / 2; word < TABLE_WORDS; word++)
      table_write(word, PASS_WORD, DONE, $sformatf("flat: table word %0d", word));
    flat_geometry    = geometry;
    flat_geometry[2] = 17'h00000;
    program_geometry(flat_geometry, "flat");
    commit("flat");

    // range 0 of every beam, written by beams that end at range 4
    for (int beam = 0; beam < BEAMS; beam++) begin
      frame_data[beam * RANGES]     = {1'b0, FLAT_LEVEL};
      frame_data[beam * RANGES + 8] = {1'b0, ~FLAT_LEVEL};
    end
    @(negedge acq_clk);
    acq_beam       = 0;
    acq_range      = 0;
    acq_last_range = 4;
    acq_next_last  = 4;
    acq_junk_from  = 0;
    acq_stop_beam  = -1;
    acq_beams_left = BEAMS;
    acq_streaming  = 1'b1;
    wait_beams(acq_beams_done, BEAMS, "range 0 fill");

    // Partition 3 then takes beams of 13 samples back to back, so its bank 0
    // loads the word of range 4 five cycles after the word of range 12 of
    // the beam before, with the write flag still set. A pixel that reads
    // range 0 in that window must take the new word. Range 8 holds the
    // inverted level, so the word before can never pass for it.
    @(negedge acq_clk);
    acq_beam       = 3;
    acq_range      = 0;
    acq_last_range = 12;
    acq_next_last  = 12;
    acq_beam_step  = 4;
    acq_streaming  = 1'b1;
    frame      = mon_frame + 1;
    flat_check = 1'b1;
    flat_value = FLAT_LEVEL;
    enable("flat");
    wait_line(frame, FLAT_LINES, "flat frame");
  endtask

  // ==========================================================================
  // Run: background and background_reset
  // ==========================================================================
  // The two level cases share one geometry and differ only in BACKGROUND,
  // so the pixels in which their expected frames differ are exactly the
  // out-of-sector pixels. Frames with other levels are checked on that set.
  task automatic load_levels(input string first, input string second);
    int bad;
    int count;
    load_case(first, 1'b0, LEVEL_DIRECTORY, LEVEL_DATA);
    load_case(second, 1'b1, LEVEL_DIRECTORY, LEVEL_DATA);
    level_a[0] = 17'h10000;
    level_b[0] = 17'h10000;
    $readmemh({LEVEL_DIRECTORY, first, "_level.hex"}, level_a);
    $readmemh({LEVEL_DIRECTORY, second, "_level.hex"}, level_b);
    if (level_a[0][16] || level_b[0][16]) begin
      fail($sformatf("cases %s and %s: BACKGROUND word missing", first, second));
      end_run();
    end
    if (level_a[0] == level_b[0])
      fail($sformatf("cases %s and %s have the same BACKGROUND 0x%04h", first, second, level_a[0][15:0]));
    foreach (geometry[i])
      if (geometry[i] !== geometry_b[i])
        fail($sformatf("cases %s and %s differ in geometry word %0d", first, second, i));
    if (REFUSED_LEVEL == level_b[0][15:0] || DROPPED_LEVEL == level_b[0][15:0])
      fail("a level that must never be shown equals the second case's level");

    bad   = 0;
    count = 0;
    for (int i = 0; i < PIXELS; i++) begin
      outside[i] = (expect_a[i] !== expect_b[i]);
      if (outside[i]) begin
        count++;
        if (expect_a[i] !== level_a[0] || expect_b[i] !== level_b[0])
          bad++;
      end
    end
    if (bad != 0)
      fail($sformatf("cases %s and %s: %0d pixels differ by more than the level", first, second, bad));
    if (!outside[0])
      fail("pixel (0,0) is in sector in the level cases");
    for (int i = PIXELS - 8; i < PIXELS; i++)
      if (!outside[i])
        fail($sformatf("pixel (%0d,%0d) is in sector in the level cases", i % WIDTH, i / WIDTH));
    note($sformatf("levels 0x%04h and 0x%04h, %0d pixels out of sector", level_a[0][15:0], level_b[0][15:0], count));
  endtask

  // With the cleared geometry every pixel below line 0 is in sector at
  // r_fix = b_fix = 0. Its taps at range or beam -1 lie outside the frame,
  // so it interpolates ranges 0 to 2 of beams 0 to 2 through phase 0 of
  // both tables.
  function automatic logic [15:0] cleared_geometry_pixel();
    return phase_zero_pixel(table_data[0][63:0], table_data[TABLE_WORDS / 2][63:0]);
  endfunction

  function automatic logic [15:0] phase_zero_pixel(input logic [63:0] range_word, input logic [63:0] lateral_word);
    longint sum;
    longint accumulator;
    longint range_sum;
    longint rounded;
    sum = 0;
    for (int j = 0; j <= 2; j++) begin
      accumulator = 0;
      for (int i = 0; i <= 2; i++)
        accumulator += longint'($signed(range_word[16 * (i + 1) +: 16])) * longint'(frame_data[j * RANGES + i][15:0]);
      range_sum = accumulator >>> 12;
      sum += (range_sum * longint'($signed(lateral_word[16 * (j + 1) +: 16]))) >>> 14;
    end
    rounded = (sum + 2) >>> 2;
    if (rounded < 0)
      rounded = 0;
    if (rounded > 65535)
      rounded = 65535;
    return rounded[15:0];
  endfunction

  // Stops the output so that the raster waits STALL_REMAINING pixels before
  // the end of `frame`, since it issues only while fewer than FIFO_CREDIT
  // pixels are in flight or in the FIFO. A COMMIT is then sent, and the
  // output runs again `offset` pixel edges after the ring edge that takes
  // the COMMIT's first byte.
  task automatic commit_at_frame_start(input int frame, input int offset, input string what);
    real limit;
    limit       = $realtime + 3.0 * pix_half_ns * PIXELS;
    stall_count = PIXELS - FIFO_CREDIT - STALL_REMAINING;
    stall_frame = frame;
    while (!ready_held) begin
      @(posedge pix_clk);
      if ($realtime > limit) begin
        fail($sformatf("%s: the output never reached pixel %0d of frame %0d", what, stall_count, frame));
        end_run();
      end
    end
    repeat (2 * FIFO_CREDIT) @(posedge pix_clk);
    if (mon_frame != frame || mon_y * WIDTH + mon_x != stall_count)
      fail($sformatf("%s: output held at pixel (%0d,%0d) of frame %0d", what, mon_x, mon_y, mon_frame));

    fork
      reg_write(REG_COMMIT, 16'h0001, DONE, {what, ": COMMIT"});
      begin
        do
          @(posedge ring_clk);
        while (ring_in_strobe !== 1'b1);
        repeat (offset) @(posedge pix_clk);
        ready_held = 1'b0;
      end
    join
  endtask

  task automatic run_background();
    logic [15:0] pattern_values [2] = '{16'h5555, 16'hAAAA};
    frame_t      request;
    longint      start_cycle;
    int          frame;
    watchdog_ns = 1.3e7;
    load_levels(LEVEL_CASE_A, LEVEL_CASE_B);
    level_check = 1'b1;
    power_on();
    reg_check(REG_ID, ID_VALUE, "ID after reset");
    reg_check(REG_BACKGROUND, 16'h0000, "BACKGROUND after reset");
    start_stream();
    program_geometry(geometry, "background");
    load_tables("background");

    // read-back, every bit both ways
    foreach (pattern_values[i]) begin
      reg_write(REG_BACKGROUND, pattern_values[i], DONE, "BACKGROUND pattern write");
      reg_check(REG_BACKGROUND, pattern_values[i], "BACKGROUND pattern read");
    end
    reg_write(REG_BACKGROUND, level_a[0][15:0], DONE, "first level write");
    reg_check(REG_BACKGROUND, level_a[0][15:0], "first level read");
    commit("first level");
    wait_beams(fill_base, BEAMS + 1, "bank fill");
    frame                  = mon_frame + 1;
    frame_level[frame]     = level_a[0][15:0];
    frame_level[frame + 1] = level_b[0][15:0];
    frame_level[frame + 2] = level_b[0][15:0];
    enable("first level");

    // second level, pending
    wait_line(frame, 149, "first level frame");
    reg_write(REG_BACKGROUND, level_b[0][15:0], DONE, "second level write");
    reg_check(REG_BACKGROUND, level_b[0][15:0], "second level read");

    // With pix_clk held the CONTROL write cannot return its verdict, so the
    // crossing stays busy and the BACKGROUND write sent then must be
    // refused. If it were queued, the next frame would show its level.
    wait_line(frame, 299, "first level frame");
    @(negedge pix_clk);
    pix_held = 1'b1;
    reg_write(REG_CONTROL, 16'h0001, REFUSED, "CONTROL write with pix_clk held");
    status_check((1 << ST_BUSY) | (1 << ST_PIX_RESET), 1 << ST_BUSY, "STATUS with pix_clk held");
    reg_write(REG_BACKGROUND, REFUSED_LEVEL, REFUSED, "BACKGROUND write while the crossing is busy");
    reg_check(REG_BACKGROUND, level_b[0][15:0], "BACKGROUND copy after the refused write");
    status_check(1 << ST_REFUSED, 1 << ST_REFUSED, "REFUSED after the busy crossing");
    reg_write(REG_STATUS, 16'h0100, DONE, "REFUSED clear");
    pix_held = 1'b0;
    wait_ring_cycles(20);
    status_check((1 << ST_BUSY) | (1 << ST_REFUSED), 16'h0000, "STATUS after pix_clk runs again");

    // ring reset in mid-frame, with a write in the first cycle after it
    wait_line(frame, 399, "frame before ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    request = make_frame(8'h00, CMD_WRITE, REG_BACKGROUND, {48'd0, DROPPED_LEVEL}, 2);
    ring_drive(request, 6, start_cycle);
    ring_expect_quiet(RING_DELAY + 20, "BACKGROUND write in the first cycle after ring reset");
    reg_check(REG_ID, ID_VALUE, "ID after ring reset");
    reg_check(REG_BACKGROUND, 16'h0000, "BACKGROUND copy after ring reset");

    // The pending level must survive the ring reset, and neither the
    // refused nor the dropped write may reach it.
    commit("second level");
    wait_ring_cycles(6);
    status_check(1 << ST_COMMIT_PENDING, 1 << ST_COMMIT_PENDING, "COMMIT_PENDING after the second level");

    // frames 1 and 2 run back to back into the second level
    wait_line(frame + 1, 299, "second level frame");
    status_check(1 << ST_COMMIT_PENDING, 16'h0000, "COMMIT_PENDING in the second level frame");

    // The first level is written again and committed in the cycle of the
    // frame start, so frame 3 keeps the second level and the COMMIT waits.
    reg_write(REG_BACKGROUND, level_a[0][15:0], DONE, "third level write");
    commit_at_frame_start(frame + 1, FRAME_START_OFFSET, "COMMIT in the frame-start cycle");
    wait_line(frame + 2, 15, "frame after the frame-start COMMIT");
    status_check(1 << ST_COMMIT_PENDING, 1 << ST_COMMIT_PENDING, "COMMIT_PENDING after the frame-start COMMIT");

    note($sformatf("%0d pixels at (0,0) and (792..799,599) checked against their frame's level", boundary_pixels));
    if (boundary_pixels != 19)
      fail($sformatf("%0d of the 19 frame-boundary pixels checked", boundary_pixels));
  endtask

  task automatic run_background_reset();
    frame_t      request;
    longint      start_cycle;
    logic [7:0]  status;
    int          frame;
    logic [16:0] flat_geometry [0:4];
    watchdog_ns = 3.0e6;
    load_levels(LEVEL_CASE_A, LEVEL_CASE_B);
    level_check   = 1'b1;
    cleared_pixel = cleared_geometry_pixel();
    power_on();
    reg_check(REG_ID, ID_VALUE, "ID after reset");
    start_stream();
    program_geometry(geometry, "background_reset");
    load_tables("background_reset");
    reg_write(REG_BACKGROUND, level_a[0][15:0], DONE, "first level write");
    commit("first level");

    // The APEX_X write waits in the crossing while pix_clk is held, and the
    // table write behind it is refused. Whether the APEX_X write is carried
    // out afterwards or not, the pending set keeps its value and no table
    // word may change.
    @(negedge pix_clk);
    pix_held = 1'b1;
    reg_write(REG_APEX_X, geometry[0][15:0], REFUSED, "APEX_X write with pix_clk held");
    table_write(16, ~table_data[16][63:0], REFUSED, "table write behind the held APEX_X write");
    pix_held = 1'b0;
    wait_ring_cycles(20);
    status_check((1 << ST_BUSY) | (1 << ST_REFUSED), 1 << ST_REFUSED, "STATUS after the held APEX_X write");
    reg_write(REG_STATUS, 16'h0100, DONE, "REFUSED clear after the held write");

    // stream stops after the fill
    wait_beams(fill_base, BEAMS + 1, "bank fill");
    acq_stop_beam      = acq_beam;
    frame              = mon_frame + 1;
    frame_level[frame] = level_a[0][15:0];
    enable("first level");

    // Acquisition reset between the load and the write of a partition 1
    // word with inverted samples (ranges 40 and 44 of beam 65). The word
    // loads on the third acq_clk edge after the port takes range 44, and the
    // reset falls half a cycle after that load, before the write enables
    // rise. The bank must keep the old word, which lines 28 to 31 read.
    wait_line(frame, 11, "frame before acquisition reset");
    if (acq_streaming)
      fail("acquisition still streaming after the bank fill");
    @(negedge acq_clk);
    acq_beam      = CUT_BEAM;
    acq_range     = 0;
    acq_junk_beam = CUT_BEAM;
    acq_junk_from = CUT_RANGE - 4;
    acq_stop_beam = CUT_BEAM;
    acq_streaming = 1'b1;
    do
      @(negedge acq_clk);
    while (acq_range <= CUT_RANGE);
    repeat (3) @(negedge acq_clk);
    acq_rst_n = 1'b0;
    repeat (20) @(posedge acq_clk);
    @(negedge acq_clk);
    acq_rst_n = 1'b1;

    // ring reset in mid-frame, second level pending, after which the
    // frame goes on with the first level
    wait_line(frame, 15, "frame before ring reset");
    reg_write(REG_BACKGROUND, level_b[0][15:0], DONE, "level pending before ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    request = make_frame(8'h00, CMD_WRITE, REG_BACKGROUND, {48'd0, DROPPED_LEVEL}, 2);
    ring_drive(request, 6, start_cycle);
    ring_expect_quiet(RING_DELAY + 20, "BACKGROUND write in the first cycle after ring reset");
    reg_check(REG_ID, ID_VALUE, "ID after ring reset");
    reg_check(REG_BACKGROUND, 16'h0000, "BACKGROUND copy after ring reset");

    // pixel reset in mid-frame, second level pending
    wait_line(frame, 39, "frame before pixel reset");
    reg_write(REG_BACKGROUND, level_b[0][15:0], DONE, "level pending before pixel reset");
    repeat (400) @(posedge pix_clk);
    #(3.3);
    pix_rst_n = 1'b0;
    wait_ring_cycles(8);
    status_check(1 << ST_PIX_RESET, 1 << ST_PIX_RESET, "STATUS in pixel reset");
    reg_write(REG_BACKGROUND, REFUSED_LEVEL, REFUSED, "BACKGROUND write in pixel reset");
    reg_check(REG_BACKGROUND, level_b[0][15:0], "BACKGROUND copy in pixel reset");
    reg_write(REG_STATUS, 16'h0100, DONE, "REFUSED clear");

    // A zero written in the first cycle after release leaves the pending
    // level at zero whether it is carried out or refused.
    @(negedge ring_clk);
    pix_rst_n = 1'b1;
    reg_write_status(REG_BACKGROUND, 16'h0000, "BACKGROUND write in the first cycle after pixel reset", status, 1'b1);
    if (status !== DONE && status !== REFUSED)
      fail($sformatf("BACKGROUND write after pixel reset: STATUS byte 0x%02h", status));
    note($sformatf("BACKGROUND write in the first ring cycle after pixel reset: STATUS 0x%02h", status));
    reg_check(REG_BACKGROUND, (status === DONE) ? 16'h0000 : level_b[0][15:0], "BACKGROUND copy after pixel reset");
    repeat (300) @(posedge pix_clk);
    status_check(1 << ST_PIX_RESET, 16'h0000, "STATUS after pixel reset");

    // Enabled with no COMMIT, the frame runs on the cleared active set.
    // Line 0 is then the apex row, out of sector, and shows the cleared level.
    frame                = mon_frame + 1;
    cleared_frame[frame] = 1'b1;
    enable("cleared set");
    wait_line(frame, 3, "frame on the cleared set");

    // second pixel reset, first level pending
    reg_write(REG_BACKGROUND, level_a[0][15:0], DONE, "level pending before the second pixel reset");
    repeat (400) @(posedge pix_clk);
    #(3.3);
    pix_rst_n = 1'b0;
    wait_ring_cycles(8);
    @(negedge ring_clk);
    pix_rst_n = 1'b1;
    reg_write_status(REG_APEX_X, geometry[0][15:0], "APEX_X write in the first cycle after the second pixel reset",
                     status, 1'b1);
    if (status !== DONE && status !== REFUSED)
      fail($sformatf("APEX_X write after the second pixel reset: STATUS byte 0x%02h", status));
    repeat (300) @(posedge pix_clk);
    status_check(1 << ST_PIX_RESET, 16'h0000, "STATUS after the second pixel reset");

    // geometry and COMMIT again, BACKGROUND not written
    program_geometry(geometry, "after pixel reset");
    commit("after pixel reset");
    frame              = mon_frame + 1;
    frame_level[frame] = 16'h0000;
    enable("after pixel reset");
    wait_line(frame, 15, "frame after pixel reset");

    // flat frame
    // Both tables pass the sample at (b0, r0) through, and RANGE_SCALE = 0
    // puts every pixel at range 0 and phase 0, so the range table needs only
    // word 0. With range 0 of every beam and the level both at FLAT_LEVEL,
    // every pixel of the frame must be FLAT_LEVEL.
    #(3.3);
    pix_rst_n = 1'b0;
    wait_ring_cycles(8);
    @(negedge ring_clk);
    pix_rst_n = 1'b1;
    repeat (300) @(posedge pix_clk);
    status_check(1 << ST_PIX_RESET, 16'h0000, "STATUS before the flat frame");
    table_write(0, PASS_WORD, DONE, "flat: range table word 0");
    for (int word = TABLE_WORDS / 2; word < TABLE_WORDS; word++)
      table_write(word, PASS_WORD, DONE, $sformatf("flat: table word %0d", word));
    flat_geometry    = geometry;
    flat_geometry[2] = 17'h00000;
    program_geometry(flat_geometry, "flat");
    reg_write(REG_BACKGROUND, FLAT_LEVEL, DONE, "flat: BACKGROUND write");
    commit("flat");

    // range 0 of every beam, written by beams that end at range 4
    for (int beam = 0; beam < BEAMS; beam++) begin
      frame_data[beam * RANGES]     = {1'b0, FLAT_LEVEL};
      frame_data[beam * RANGES + 8] = {1'b0, ~FLAT_LEVEL};
    end
    @(negedge acq_clk);
    acq_beam       = 0;
    acq_range      = 0;
    acq_last_range = 4;
    acq_next_last  = 4;
    acq_junk_from  = 0;
    acq_stop_beam  = -1;
    acq_beams_left = BEAMS;
    acq_streaming  = 1'b1;
    wait_beams(acq_beams_done, BEAMS, "range 0 fill");

    // Partition 3 then takes beams of 13 samples back to back, so its bank 0
    // loads the word of range 4 five cycles after the word of range 12 of
    // the beam before, with the write flag still set. A pixel that reads
    // range 0 in that window must take the new word. Range 8 holds the
    // inverted level, so the word before can never pass for it.
    @(negedge acq_clk);
    acq_beam       = 3;
    acq_range      = 0;
    acq_last_range = 12;
    acq_next_last  = 12;
    acq_beam_step  = 4;
    acq_streaming  = 1'b1;
    frame             = mon_frame + 1;
    flat_frame[frame] = 1'b1;
    enable("flat");
    wait_line(frame, FLAT_LINES, "flat frame");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    $timeformat(-9, 1, " ns", 14);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    note($sformatf("test %s", test_name));
    case (test_name)
      "virus":            run_virus();
      "mbist":            run_mbist();
      "mbist_pattern":    run_mbist_pattern();
      "mbist_fault":      run_mbist_fault();
      "acq_errors":       run_acq_errors();
      "backpressure":     run_backpressure();
      "reset_pix":        run_reset_pix();
      "reset_acq":        run_reset_acq();
      "reset_ring":       run_reset_ring();
      "ring":             run_ring();
      "sector": begin
        run_case_lines("sector", HEIGHT - 1);
        run_flat_frame();
      end
      "limits":           run_case_lines("limits", 99);
      "background":       run_background();
      "background_reset": run_background_reset();
      default:            fail($sformatf("unknown test '%s'", test_name));
    endcase
    end_run();
  end

endmodule
