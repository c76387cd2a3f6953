--- a/tb/dsc_tb.sv
+++ b/tb/dsc_tb.sv
@@ -41,6 +41,7 @@
   localparam logic [7:0] REG_RANGE_SCALE = 8'h12;
   localparam logic [7:0] REG_ANGLE_START = 8'h13;
   localparam logic [7:0] REG_BEAM_SCALE  = 8'h14;
+  localparam logic [7:0] REG_BACKGROUND  = 8'h15;
   localparam logic [7:0] REG_COMMIT      = 8'h1F;
 
   localparam logic [15:0] ID_VALUE = 16'hD5C0;
@@ -57,6 +58,30 @@
 
   localparam int MAX_PRINTED = 40;
 
+  // background level
+  localparam int          MAX_FRAMES      = 16;
+  localparam int          FIFO_CREDIT     = 512;
+  localparam int          STALL_REMAINING = 16;
+  localparam logic [15:0] REFUSED_LEVEL   = 16'h0FF0;
+  localparam logic [15:0] DROPPED_LEVEL   = 16'hF00F;
+  localparam string       LEVEL_CASE_A    = "background_first";
+  localparam string       LEVEL_CASE_B    = "background_second";
+  localparam int          CUT_BEAM        = 65;
+  localparam int          CUT_RANGE       = 44;
+
+  // The level cases are written only by the change's model, into its copy.
+  // They take the frame and tables of the released sector case.
+  localparam string       LEVEL_DIRECTORY = "build/eco/background/tests/cases/";
+  localparam string       LEVEL_DATA      = "sector";
+
+  // Pixel edges from the ring edge that takes a COMMIT's first byte to the
+  // release of an output stalled 16 pixels before the end of a frame.
+  // Stepping it showed that up to 8 edges the COMMIT stays pending through
+  // the frame start and from 9 on it applies there, at every ring phase
+  // tried, on release 1.1 with a geometry COMMIT and on release 1.2 with a
+  // level COMMIT. With 8 the COMMIT and the frame start meet in one cycle.
+  localparam int          FRAME_START_OFFSET = 8;
+
   typedef logic [15:0][7:0] frame_t;
 
   // ==========================================================================
@@ -134,6 +159,8 @@
   logic [16:0] geometry_b [0:4];
   logic [16:0] expect_a   [0:PIXELS-1];
   logic [16:0] expect_b   [0:PIXELS-1];
+  logic [16:0] level_a    [0:0];
+  logic [16:0] level_b    [0:0];
 
   // ==========================================================================
   // Bench state
@@ -190,6 +217,18 @@
   // output ready pattern
   int     ready_percent = 100;
   int     ready_hold_cycles = 0;
+  bit     ready_held = 1'b0;
+  int     stall_frame = -1;
+  int     stall_count = 0;
+
+  // background level
+  bit          level_check = 1'b0;
+  bit          outside [0:PIXELS-1];
+  logic [15:0] frame_level [0:MAX_FRAMES-1];
+  bit          cleared_frame [0:MAX_FRAMES-1];
+  bit          flat_frame [0:MAX_FRAMES-1];
+  logic [15:0] cleared_pixel = '0;
+  longint      boundary_pixels = 0;
 
   // acquisition source
   bit     acq_streaming = 1'b0;
@@ -287,8 +326,16 @@
   // ==========================================================================
   // Pixel output
   // ==========================================================================
+  // The stall is decided here, on the falling edge after the monitor has
+  // counted its pixel, so that the raster always stops at the same pixel.
   always @(negedge pix_clk) begin
-    if (ready_hold_cycles > 0) begin
+    if (stall_frame >= 0 && mon_frame == stall_frame && mon_synced && mon_y * WIDTH + mon_x >= stall_count) begin
+      ready_held  = 1'b1;
+      stall_frame = -1;
+    end
+    if (ready_held)
+      m_pix_tready = 1'b0;
+    else if (ready_hold_cycles > 0) begin
       m_pix_tready = 1'b0;
       ready_hold_cycles--;
     end
@@ -346,6 +393,24 @@
     index    = y * WIDTH + x;
     expected = (mon_frame >= b_from_frame) ? expect_b[index] : expect_a[index];
     source   = (mon_frame >= b_from_frame) ? "update" : "first";
+    if (level_check) begin
+      if (mon_frame >= MAX_FRAMES)
+        fail($sformatf("frame %0d is beyond the frames that the run plans", mon_frame));
+      else if (cleared_frame[mon_frame]) begin
+        expected = (y == 0) ? 17'h00000 : {1'b0, cleared_pixel};
+        source   = "cleared";
+      end
+      else if (flat_frame[mon_frame]) begin
+        expected = {1'b0, FLAT_LEVEL};
+        source   = "flat";
+      end
+      else if (outside[index]) begin
+        expected = {1'b0, frame_level[mon_frame]};
+        source   = "background-level";
+        if (index == 0 || index >= PIXELS - 8)
+          boundary_pixels++;
+      end
+    end
     pixels_checked++;
     if (flat_check) begin
       if (m_pix_tdata !== 16'h0000 && m_pix_tdata !== flat_value) begin
@@ -869,10 +934,13 @@
   // ==========================================================================
   // Sequence helpers
   // ==========================================================================
-  task automatic load_case(input string name, input bit second);
+  task automatic load_case(input string name, input bit second, input string directory = "tests/cases/",
+                           input string data_case = "");
     string prefix;
+    string data_prefix;
     int    missing;
-    prefix = {"tests/cases/", name};
+    prefix      = {directory, name};
+    data_prefix = (data_case == "") ? prefix : {"tests/cases/", data_case};
     if (!second) begin
       for (int i = 0; i < SAMPLES; i++)
         frame_data[i] = 17'h10000;
@@ -882,8 +950,8 @@
         geometry[i] = 17'h10000;
       for (int i = 0; i < PIXELS; i++)
         expect_a[i] = 17'h10000;
-      $readmemh({prefix, "_frame.hex"}, frame_data);
-      $readmemh({prefix, "_tables.hex"}, table_data);
+      $readmemh({data_prefix, "_frame.hex"}, frame_data);
+      $readmemh({data_prefix, "_tables.hex"}, table_data);
       $readmemh({prefix, "_geometry.hex"}, geometry);
       $readmemh({prefix, "_expect.hex"}, expect_a);
       missing = 0;
@@ -1955,6 +2023,381 @@
   endtask
 
   // ==========================================================================
+  // Run: background and background_reset
+  // ==========================================================================
+  // The two level cases share one geometry and differ only in BACKGROUND,
+  // so the pixels in which their expected frames differ are exactly the
+  // out-of-sector pixels. Frames with other levels are checked on that set.
+  task automatic load_levels(input string first, input string second);
+    int bad;
+    int count;
+    load_case(first, 1'b0, LEVEL_DIRECTORY, LEVEL_DATA);
+    load_case(second, 1'b1, LEVEL_DIRECTORY, LEVEL_DATA);
+    level_a[0] = 17'h10000;
+    level_b[0] = 17'h10000;
+    $readmemh({LEVEL_DIRECTORY, first, "_level.hex"}, level_a);
+    $readmemh({LEVEL_DIRECTORY, second, "_level.hex"}, level_b);
+    if (level_a[0][16] || level_b[0][16]) begin
+      fail($sformatf("cases %s and %s: BACKGROUND word missing", first, second));
+      end_run();
+    end
+    if (level_a[0] == level_b[0])
+      fail($sformatf("cases %s and %s have the same BACKGROUND 0x%04h", first, second, level_a[0][15:0]));
+    foreach (geometry[i])
+      if (geometry[i] !== geometry_b[i])
+        fail($sformatf("cases %s and %s differ in geometry word %0d", first, second, i));
+    if (REFUSED_LEVEL == level_b[0][15:0] || DROPPED_LEVEL == level_b[0][15:0])
+      fail("a level that must never be shown equals the second case's level");
+
+    bad   = 0;
+    count = 0;
+    for (int i = 0; i < PIXELS; i++) begin
+      outside[i] = (expect_a[i] !== expect_b[i]);
+      if (outside[i]) begin
+        count++;
+        if (expect_a[i] !== level_a[0] || expect_b[i] !== level_b[0])
+          bad++;
+      end
+    end
+    if (bad != 0)
+      fail($sformatf("cases %s and %s: %0d pixels differ by more than the level", first, second, bad));
+    if (!outside[0])
+      fail("pixel (0,0) is in sector in the level cases");
+    for (int i = PIXELS - 8; i < PIXELS; i++)
+      if (!outside[i])
+        fail($sformatf("pixel (%0d,%0d) is in sector in the level cases", i % WIDTH, i / WIDTH));
+    note($sformatf("levels 0x%04h and 0x%04h, %0d pixels out of sector", level_a[0][15:0], level_b[0][15:0], count));
+  endtask
+
+  // With the cleared geometry every pixel below line 0 is in sector at
+  // r_fix = b_fix = 0. Its taps at range or beam -1 lie outside the frame,
+  // so it interpolates ranges 0 to 2 of beams 0 to 2 through phase 0 of
+  // both tables.
+  function automatic logic [15:0] cleared_geometry_pixel();
+    longint sum;
+    longint accumulator;
+    longint range_sum;
+    longint rounded;
+    sum = 0;
+    for (int j = 0; j <= 2; j++) begin
+      accumulator = 0;
+      for (int i = 0; i <= 2; i++)
+        accumulator += longint'($signed(table_data[0][16 * (i + 1) +: 16])) * longint'(frame_data[j * RANGES + i][15:0]);
+      range_sum = accumulator >>> 12;
+      sum += (range_sum * longint'($signed(table_data[TABLE_WORDS / 2][16 * (j + 1) +: 16]))) >>> 14;
+    end
+    rounded = (sum + 2) >>> 2;
+    if (rounded < 0)
+      rounded = 0;
+    if (rounded > 65535)
+      rounded = 65535;
+    return rounded[15:0];
+  endfunction
+
+  // Stops the output so that the raster waits STALL_REMAINING pixels before
+  // the end of `frame`, since it issues only while fewer than FIFO_CREDIT
+  // pixels are in flight or in the FIFO. A COMMIT is then sent, and the
+  // output runs again `offset` pixel edges after the ring edge that takes
+  // the COMMIT's first byte.
+  task automatic commit_at_frame_start(input int frame, input int offset, input string what);
+    real limit;
+    limit       = $realtime + 3.0 * pix_half_ns * PIXELS;
+    stall_count = PIXELS - FIFO_CREDIT - STALL_REMAINING;
+    stall_frame = frame;
+    while (!ready_held) begin
+      @(posedge pix_clk);
+      if ($realtime > limit) begin
+        fail($sformatf("%s: the output never reached pixel %0d of frame %0d", what, stall_count, frame));
+        end_run();
+      end
+    end
+    repeat (2 * FIFO_CREDIT) @(posedge pix_clk);
+    if (mon_frame != frame || mon_y * WIDTH + mon_x != stall_count)
+      fail($sformatf("%s: output held at pixel (%0d,%0d) of frame %0d", what, mon_x, mon_y, mon_frame));
+
+    fork
+      reg_write(REG_COMMIT, 16'h0001, DONE, {what, ": COMMIT"});
+      begin
+        do
+          @(posedge ring_clk);
+        while (ring_in_strobe !== 1'b1);
+        repeat (offset) @(posedge pix_clk);
+        ready_held = 1'b0;
+      end
+    join
+  endtask
+
+  task automatic run_background();
+    logic [15:0] pattern_values [2] = '{16'h5555, 16'hAAAA};
+    frame_t      request;
+    longint      start_cycle;
+    int          frame;
+    watchdog_ns = 1.3e7;
+    load_levels(LEVEL_CASE_A, LEVEL_CASE_B);
+    level_check = 1'b1;
+    power_on();
+    reg_check(REG_ID, ID_VALUE, "ID after reset");
+    reg_check(REG_BACKGROUND, 16'h0000, "BACKGROUND after reset");
+    start_stream();
+    program_geometry(geometry, "background");
+    load_tables("background");
+
+    // read-back, every bit both ways
+    foreach (pattern_values[i]) begin
+      reg_write(REG_BACKGROUND, pattern_values[i], DONE, "BACKGROUND pattern write");
+      reg_check(REG_BACKGROUND, pattern_values[i], "BACKGROUND pattern read");
+    end
+    reg_write(REG_BACKGROUND, level_a[0][15:0], DONE, "first level write");
+    reg_check(REG_BACKGROUND, level_a[0][15:0], "first level read");
+    commit("first level");
+    wait_beams(fill_base, BEAMS + 1, "bank fill");
+    frame                  = mon_frame + 1;
+    frame_level[frame]     = level_a[0][15:0];
+    frame_level[frame + 1] = level_b[0][15:0];
+    frame_level[frame + 2] = level_b[0][15:0];
+    enable("first level");
+
+    // second level, pending
+    wait_line(frame, 149, "first level frame");
+    reg_write(REG_BACKGROUND, level_b[0][15:0], DONE, "second level write");
+    reg_check(REG_BACKGROUND, level_b[0][15:0], "second level read");
+
+    // With pix_clk held the CONTROL write cannot return its verdict, so the
+    // crossing stays busy and the BACKGROUND write sent then must be
+    // refused. If it were queued, the next frame would show its level.
+    wait_line(frame, 299, "first level frame");
+    @(negedge pix_clk);
+    pix_held = 1'b1;
+    reg_write(REG_CONTROL, 16'h0001, REFUSED, "CONTROL write with pix_clk held");
+    status_check((1 << ST_BUSY) | (1 << ST_PIX_RESET), 1 << ST_BUSY, "STATUS with pix_clk held");
+    reg_write(REG_BACKGROUND, REFUSED_LEVEL, REFUSED, "BACKGROUND write while the crossing is busy");
+    reg_check(REG_BACKGROUND, level_b[0][15:0], "BACKGROUND copy after the refused write");
+    status_check(1 << ST_REFUSED, 1 << ST_REFUSED, "REFUSED after the busy crossing");
+    reg_write(REG_STATUS, 16'h0100, DONE, "REFUSED clear");
+    pix_held = 1'b0;
+    wait_ring_cycles(20);
+    status_check((1 << ST_BUSY) | (1 << ST_REFUSED), 16'h0000, "STATUS after pix_clk runs again");
+
+    // ring reset in mid-frame, with a write in the first cycle after it
+    wait_line(frame, 399, "frame before ring reset");
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    repeat (4) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    request = make_frame(8'h00, CMD_WRITE, REG_BACKGROUND, {48'd0, DROPPED_LEVEL}, 2);
+    ring_drive(request, 6, start_cycle);
+    ring_expect_quiet(RING_DELAY + 20, "BACKGROUND write in the first cycle after ring reset");
+    reg_check(REG_ID, ID_VALUE, "ID after ring reset");
+    reg_check(REG_BACKGROUND, 16'h0000, "BACKGROUND copy after ring reset");
+
+    // The pending level must survive the ring reset, and neither the
+    // refused nor the dropped write may reach it.
+    commit("second level");
+    wait_ring_cycles(6);
+    status_check(1 << ST_COMMIT_PENDING, 1 << ST_COMMIT_PENDING, "COMMIT_PENDING after the second level");
+
+    // frames 1 and 2 run back to back into the second level
+    wait_line(frame + 1, 299, "second level frame");
+    status_check(1 << ST_COMMIT_PENDING, 16'h0000, "COMMIT_PENDING in the second level frame");
+
+    // The first level is written again and committed in the cycle of the
+    // frame start, so frame 3 keeps the second level and the COMMIT waits.
+    reg_write(REG_BACKGROUND, level_a[0][15:0], DONE, "third level write");
+    commit_at_frame_start(frame + 1, FRAME_START_OFFSET, "COMMIT in the frame-start cycle");
+    wait_line(frame + 2, 15, "frame after the frame-start COMMIT");
+    status_check(1 << ST_COMMIT_PENDING, 1 << ST_COMMIT_PENDING, "COMMIT_PENDING after the frame-start COMMIT");
+
+    note($sformatf("%0d pixels at (0,0) and (792..799,599) checked against their frame's level", boundary_pixels));
+    if (boundary_pixels != 19)
+      fail($sformatf("%0d of the 19 frame-boundary pixels checked", boundary_pixels));
+  endtask
+
+  task automatic run_background_reset();
+    frame_t      request;
+    longint      start_cycle;
+    logic [7:0]  status;
+    int          frame;
+    logic [16:0] flat_geometry [0:4];
+    watchdog_ns = 3.0e6;
+    load_levels(LEVEL_CASE_A, LEVEL_CASE_B);
+    level_check   = 1'b1;
+    cleared_pixel = cleared_geometry_pixel();
+    power_on();
+    reg_check(REG_ID, ID_VALUE, "ID after reset");
+    start_stream();
+    program_geometry(geometry, "background_reset");
+    load_tables("background_reset");
+    reg_write(REG_BACKGROUND, level_a[0][15:0], DONE, "first level write");
+    commit("first level");
+
+    // The APEX_X write waits in the crossing while pix_clk is held, and the
+    // table write behind it is refused. Whether the APEX_X write is carried
+    // out afterwards or not, the pending set keeps its value and no table
+    // word may change.
+    @(negedge pix_clk);
+    pix_held = 1'b1;
+    reg_write(REG_APEX_X, geometry[0][15:0], REFUSED, "APEX_X write with pix_clk held");
+    table_write(16, ~table_data[16][63:0], REFUSED, "table write behind the held APEX_X write");
+    pix_held = 1'b0;
+    wait_ring_cycles(20);
+    status_check((1 << ST_BUSY) | (1 << ST_REFUSED), 1 << ST_REFUSED, "STATUS after the held APEX_X write");
+    reg_write(REG_STATUS, 16'h0100, DONE, "REFUSED clear after the held write");
+
+    // stream stops after the fill
+    wait_beams(fill_base, BEAMS + 1, "bank fill");
+    acq_stop_beam      = acq_beam;
+    frame              = mon_frame + 1;
+    frame_level[frame] = level_a[0][15:0];
+    enable("first level");
+
+    // Acquisition reset between the load and the write of a partition 1
+    // word with inverted samples (ranges 40 and 44 of beam 65). The word
+    // loads on the third acq_clk edge after the port takes range 44, and the
+    // reset falls half a cycle after that load, before the write enables
+    // rise. The bank must keep the old word, which lines 28 to 31 read.
+    wait_line(frame, 11, "frame before acquisition reset");
+    if (acq_streaming)
+      fail("acquisition still streaming after the bank fill");
+    @(negedge acq_clk);
+    acq_beam      = CUT_BEAM;
+    acq_range     = 0;
+    acq_junk_beam = CUT_BEAM;
+    acq_junk_from = CUT_RANGE - 4;
+    acq_stop_beam = CUT_BEAM;
+    acq_streaming = 1'b1;
+    do
+      @(negedge acq_clk);
+    while (acq_range <= CUT_RANGE);
+    repeat (3) @(negedge acq_clk);
+    acq_rst_n = 1'b0;
+    repeat (20) @(posedge acq_clk);
+    @(negedge acq_clk);
+    acq_rst_n = 1'b1;
+
+    // ring reset in mid-frame, second level pending, after which the
+    // frame goes on with the first level
+    wait_line(frame, 15, "frame before ring reset");
+    reg_write(REG_BACKGROUND, level_b[0][15:0], DONE, "level pending before ring reset");
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    repeat (4) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    request = make_frame(8'h00, CMD_WRITE, REG_BACKGROUND, {48'd0, DROPPED_LEVEL}, 2);
+    ring_drive(request, 6, start_cycle);
+    ring_expect_quiet(RING_DELAY + 20, "BACKGROUND write in the first cycle after ring reset");
+    reg_check(REG_ID, ID_VALUE, "ID after ring reset");
+    reg_check(REG_BACKGROUND, 16'h0000, "BACKGROUND copy after ring reset");
+
+    // pixel reset in mid-frame, second level pending
+    wait_line(frame, 39, "frame before pixel reset");
+    reg_write(REG_BACKGROUND, level_b[0][15:0], DONE, "level pending before pixel reset");
+    repeat (400) @(posedge pix_clk);
+    #(3.3);
+    pix_rst_n = 1'b0;
+    wait_ring_cycles(8);
+    status_check(1 << ST_PIX_RESET, 1 << ST_PIX_RESET, "STATUS in pixel reset");
+    reg_write(REG_BACKGROUND, REFUSED_LEVEL, REFUSED, "BACKGROUND write in pixel reset");
+    reg_check(REG_BACKGROUND, level_b[0][15:0], "BACKGROUND copy in pixel reset");
+    reg_write(REG_STATUS, 16'h0100, DONE, "REFUSED clear");
+
+    // A zero written in the first cycle after release leaves the pending
+    // level at zero whether it is carried out or refused.
+    @(negedge ring_clk);
+    pix_rst_n = 1'b1;
+    reg_write_status(REG_BACKGROUND, 16'h0000, "BACKGROUND write in the first cycle after pixel reset", status, 1'b1);
+    if (status !== DONE && status !== REFUSED)
+      fail($sformatf("BACKGROUND write after pixel reset: STATUS byte 0x%02h", status));
+    note($sformatf("BACKGROUND write in the first ring cycle after pixel reset: STATUS 0x%02h", status));
+    reg_check(REG_BACKGROUND, (status === DONE) ? 16'h0000 : level_b[0][15:0], "BACKGROUND copy after pixel reset");
+    repeat (300) @(posedge pix_clk);
+    status_check(1 << ST_PIX_RESET, 16'h0000, "STATUS after pixel reset");
+
+    // Enabled with no COMMIT, the frame runs on the cleared active set.
+    // Line 0 is then the apex row, out of sector, and shows the cleared level.
+    frame                = mon_frame + 1;
+    cleared_frame[frame] = 1'b1;
+    enable("cleared set");
+    wait_line(frame, 3, "frame on the cleared set");
+
+    // second pixel reset, first level pending
+    reg_write(REG_BACKGROUND, level_a[0][15:0], DONE, "level pending before the second pixel reset");
+    repeat (400) @(posedge pix_clk);
+    #(3.3);
+    pix_rst_n = 1'b0;
+    wait_ring_cycles(8);
+    @(negedge ring_clk);
+    pix_rst_n = 1'b1;
+    reg_write_status(REG_APEX_X, geometry[0][15:0], "APEX_X write in the first cycle after the second pixel reset",
+                     status, 1'b1);
+    if (status !== DONE && status !== REFUSED)
+      fail($sformatf("APEX_X write after the second pixel reset: STATUS byte 0x%02h", status));
+    repeat (300) @(posedge pix_clk);
+    status_check(1 << ST_PIX_RESET, 16'h0000, "STATUS after the second pixel reset");
+
+    // geometry and COMMIT again, BACKGROUND not written
+    program_geometry(geometry, "after pixel reset");
+    commit("after pixel reset");
+    frame              = mon_frame + 1;
+    frame_level[frame] = 16'h0000;
+    enable("after pixel reset");
+    wait_line(frame, 15, "frame after pixel reset");
+
+    // flat frame
+    // Both tables pass the sample at (b0, r0) through, and RANGE_SCALE = 0
+    // puts every pixel at range 0 and phase 0, so the range table needs only
+    // word 0. With range 0 of every beam and the level both at FLAT_LEVEL,
+    // every pixel of the frame must be FLAT_LEVEL.
+    #(3.3);
+    pix_rst_n = 1'b0;
+    wait_ring_cycles(8);
+    @(negedge ring_clk);
+    pix_rst_n = 1'b1;
+    repeat (300) @(posedge pix_clk);
+    status_check(1 << ST_PIX_RESET, 16'h0000, "STATUS before the flat frame");
+    table_write(0, PASS_WORD, DONE, "flat: range table word 0");
+    for (int word = TABLE_WORDS / 2; word < TABLE_WORDS; word++)
+      table_write(word, PASS_WORD, DONE, $sformatf("flat: table word %0d", word));
+    flat_geometry    = geometry;
+    flat_geometry[2] = 17'h00000;
+    program_geometry(flat_geometry, "flat");
+    reg_write(REG_BACKGROUND, FLAT_LEVEL, DONE, "flat: BACKGROUND write");
+    commit("flat");
+
+    // range 0 of every beam, written by beams that end at range 4
+    for (int beam = 0; beam < BEAMS; beam++) begin
+      frame_data[beam * RANGES]     = {1'b0, FLAT_LEVEL};
+      frame_data[beam * RANGES + 8] = {1'b0, ~FLAT_LEVEL};
+    end
+    @(negedge acq_clk);
+    acq_beam       = 0;
+    acq_range      = 0;
+    acq_last_range = 4;
+    acq_next_last  = 4;
+    acq_junk_from  = 0;
+    acq_stop_beam  = -1;
+    acq_beams_left = BEAMS;
+    acq_streaming  = 1'b1;
+    wait_beams(acq_beams_done, BEAMS, "range 0 fill");
+
+    // Partition 3 then takes beams of 13 samples back to back, so its bank 0
+    // loads the word of range 4 five cycles after the word of range 12 of
+    // the beam before, with the write flag still set. A pixel that reads
+    // range 0 in that window must take the new word. Range 8 holds the
+    // inverted level, so the word before can never pass for it.
+    @(negedge acq_clk);
+    acq_beam       = 3;
+    acq_range      = 0;
+    acq_last_range = 12;
+    acq_next_last  = 12;
+    acq_beam_step  = 4;
+    acq_streaming  = 1'b1;
+    frame             = mon_frame + 1;
+    flat_frame[frame] = 1'b1;
+    enable("flat");
+    wait_line(frame, FLAT_LINES, "flat frame");
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
   initial begin
@@ -1963,22 +2406,24 @@
       test_name = "";
     note($sformatf("test %s", test_name));
     case (test_name)
-      "virus":         run_virus();
-      "mbist":         run_mbist();
-      "mbist_pattern": run_mbist_pattern();
-      "mbist_fault":   run_mbist_fault();
-      "acq_errors":    run_acq_errors();
-      "backpressure":  run_backpressure();
-      "reset_pix":     run_reset_pix();
-      "reset_acq":     run_reset_acq();
-      "reset_ring":    run_reset_ring();
-      "ring":          run_ring();
+      "virus":            run_virus();
+      "mbist":            run_mbist();
+      "mbist_pattern":    run_mbist_pattern();
+      "mbist_fault":      run_mbist_fault();
+      "acq_errors":       run_acq_errors();
+      "backpressure":     run_backpressure();
+      "reset_pix":        run_reset_pix();
+      "reset_acq":        run_reset_acq();
+      "reset_ring":       run_reset_ring();
+      "ring":             run_ring();
       "sector": begin
         run_case_lines("sector", HEIGHT - 1);
         run_flat_frame();
       end
-      "limits":        run_case_lines("limits", 99);
-      default:         fail($sformatf("unknown test '%s'", test_name));
+      "limits":           run_case_lines("limits", 99);
+      "background":       run_background();
+      "background_reset": run_background_reset();
+      default:            fail($sformatf("unknown test '%s'", test_name));
     endcase
     end_run();
   end
