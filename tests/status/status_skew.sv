// ============================================================================
// status_skew.sv
// Status bits into ring_clk with one late bit
// ============================================================================

`timescale 1ns/1ps

module status_skew;

  localparam int  BITS        = 5;
  localparam int  MAX_PRINTED = 10;
  localparam real PLANT_NS    = 1.0;
  localparam int  ARM_EDGES   = 3;

  int    skew_bit = -1;
  string test_name = "";

  initial begin
    if (!$value$plusargs("skew_bit=%d", skew_bit))
      skew_bit = -1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
  end

  // --------------------------------------------------------------------------
  // One-edge delay
  // --------------------------------------------------------------------------
  // A first-stage flop that took a new value on a ring edge is set back to
  // its old value just after that edge, as if it had resolved late, so the
  // bit reaches q one edge after its neighbours. The next change of the same
  // flop is then left alone, so the delay never grows past one edge.
  logic [BITS-1:0] first_stage;
  logic [BITS-1:0] taken;
  bit              planted = 1'b0;
  int              plants  = 0;

  always @(posedge dsc_tb.ring_clk) begin
    #(PLANT_NS);
    taken = dsc_tb.dut.u_config_cdc.u_pix_status_sync.stage[0];
    if (skew_bit >= 0 && skew_bit < BITS && !planted && taken[skew_bit] !== first_stage[skew_bit]) begin
      dsc_tb.dut.u_config_cdc.u_pix_status_sync.stage[0][skew_bit] = first_stage[skew_bit];
      planted = 1'b1;
      plants++;
    end
    else
      planted = 1'b0;
    first_stage = dsc_tb.dut.u_config_cdc.u_pix_status_sync.stage[0];
    check_status();
  end

  // --------------------------------------------------------------------------
  // BIST result on the pixel side
  // --------------------------------------------------------------------------
  // Set by a failing result and cleared only by a passing one, so that a
  // done left over after the fail has been cleared also counts.
  bit result_failed = 1'b0;

  always @(dsc_tb.mbist_done or dsc_tb.mbist_fail)
    if (dsc_tb.mbist_done === 1'b1)
      result_failed = dsc_tb.mbist_fail === 1'b1;

  // --------------------------------------------------------------------------
  // Status checks
  // --------------------------------------------------------------------------
  // The checks start on the third ring edge in the first pixel reset, when
  // both synchroniser stages hold reset values whatever their start state.
  int     reset_edges   = 0;
  longint edges_checked = 0;
  longint failed_reads  = 0;
  longint idle_reads    = 0;
  int     resets_left   = 0;
  bit     reset_before  = 1'b0;
  int     violations    = 0;
  int     done_alone    = 0;
  int     fail_alone    = 0;
  int     idle_in_reset = 0;

  function automatic void violation(input string message);
    violations++;
    if (violations <= MAX_PRINTED)
      $display("%t  STATUS_SKEW error: %s", $realtime, message);
  endfunction

  function automatic void check_status();
    logic done;
    logic fail;
    logic idle;
    logic reset;

    done  = dsc_tb.dut.u_config_cdc.mbist_done_status;
    fail  = dsc_tb.dut.u_config_cdc.mbist_fail_status;
    idle  = dsc_tb.dut.u_config_cdc.idle_status;
    reset = dsc_tb.dut.u_config_cdc.pix_reset_status;

    if (reset_edges < ARM_EDGES) begin
      if (dsc_tb.dut.u_config_cdc.pix_rst_n === 1'b0)
        reset_edges++;
      if (reset_edges < ARM_EDGES)
        return;
    end
    edges_checked++;

    if (result_failed && done && !fail) begin
      done_alone++;
      violation("MBIST_DONE without MBIST_FAIL after a failing BIST run");
    end
    if (fail && !done) begin
      fail_alone++;
      violation("MBIST_FAIL without MBIST_DONE");
    end
    if (idle && reset) begin
      idle_in_reset++;
      violation("IDLE together with PIX_RESET");
    end

    failed_reads += done && fail;
    idle_reads   += idle;
    resets_left  += reset_before && !reset;
    reset_before  = reset;
  endfunction

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  // A run counts only if the ring side saw a pixel reset end and read IDLE
  // and, in a failing BIST run, read the failing result. A run stopped by
  // the bench's watchdog has not finished its test.
  final begin
    string what;
    string problems;

    what = $sformatf("test %s bit %0d", test_name, skew_bit);
    if (skew_bit < 0)
      what = $sformatf("test %s without delay", test_name);

    problems = "";
    if (skew_bit >= BITS)
      problems = {problems, $sformatf(", no bit %0d", skew_bit)};
    if (violations != 0)
      problems = {problems, $sformatf(", %0d MBIST_DONE without MBIST_FAIL, %0d MBIST_FAIL without MBIST_DONE, %0d IDLE with PIX_RESET",
                                      done_alone, fail_alone, idle_in_reset)};
    if (resets_left == 0 || idle_reads == 0)
      problems = {problems, ", no pixel reset left with IDLE read"};
    if (test_name == "mbist_fault" && failed_reads == 0)
      problems = {problems, ", failing BIST result never read"};
    if ($realtime > dsc_tb.watchdog_ns)
      problems = {problems, ", stopped by the bench's watchdog"};

    $display("STATUS_SKEW %s %s: %0d delays planted, %0d ring edges checked, %0d pixel resets left, failing result on %0d edges%s",
             problems == "" ? "PASS" : "FAIL", what, plants, edges_checked, resets_left, failed_reads, problems);
  end

endmodule

bind dsc_tb status_skew u_status_skew ();
