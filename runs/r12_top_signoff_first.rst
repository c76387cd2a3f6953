.. ----------------------------------------------------------------------
.. r12_top_signoff_first.rst
.. First complete sign-off run of the top
.. ----------------------------------------------------------------------

==================================================
R12  First complete sign-off run of the top
==================================================

The sign-off command ran complete on the top of R11
(``signoff run signoff/dsc_top.toml -j 8``, commit 1ff7065's configuration,
which listed no crossings), with the partition's sign-off run of R10 in
place for the ``levels`` check. The run took about 95 minutes, most of it
in KLayout DRC and LVS; the figures below are the command's, on its own
extraction.

1  Results
==========

The following table gives every check that failed, with its figure and
cause.

===========  =================================================================
Check        Figure and cause
===========  =================================================================
crossings    1,278 crossings with no entry: the configuration listed none at
             the top. Listed since (two synchronisers, the reset
             synchronisers, the configuration payload and verdict); an
             ``--only crossings`` run on the same layout passes 8 of 8.
electrical   slew: 47 pins over 2.507 ns at slow, worst 3.722 ns at
             ``partition_diode_821/A`` (long broadcast nets to the
             partitions and the request registers); capacitance: 31 pins
             over 300 fF, worst 560 fF at ``wire10995/X``; fanout: three
             clock buffers with 16 sinks against 8
clocks       clock slew 177.9 ps against 150 ps at the typical corner on
             ``u_acq_in.wr_valid[1]/CLK``, at the end of a long acq_clk wire
             shared with a partition pin
slack        recovery at slow in func and bist: -0.204 ns on 16 endpoints
             (-2.028 ns in all), from ``u_pix_reset_local.stage`` through
             a chain of single-strength buffers to ``u_request`` registers
rtl          145 registers' next states and 12 macro inputs differ from the
             RTL, and 233 registers and 188 macro inputs are unmatched
             (mostly ``u_config_cdc`` payload capture, table write and
             CORDIC stage registers); 172 RTL registers have no partner
             and 5 netlist registers (``u_cordic.g_iteration[1].angle``,
             ``u_mbist.fifo_lsb``) have none in the RTL. The final netlist
             equals the synthesised one (``equiv`` passes) and the bench
             passes on it (``gatesim`` passes). Every differing register
             and macro input lies behind ``perform`` in
             ``dsc_config_cdc``, which reads ``pix_running`` (reset to 0,
             then always 1). Synthesis kept that register as
             ``u_cordic.g_iteration[3].angle[0]``, as the crossings report
             names it, so a merge of two constant-input registers that
             the check cannot pair is the likely cause. It is not yet
             proved, and a real difference is not ruled out.
===========  =================================================================

The following checks passed: lock, design, size, bench (14 items), equiv,
structure, coverage, antenna, gatesim, placement, grid, mutants (29 of 30
and 15 of 20, as in R4), parasitics, corners, power, constrained,
exceptions, sdc, macros, routing, ir, lvs (12 of 12). DRC is given in
section 2.

2  DRC
======

KLayout DRC of the top had run for 70 minutes on four decks when this
record was written, and its result is not yet in. The run's verdict is
therefore not yet known either; it can only be SIGNOFF FAIL, since the
checks above failed.

3  What followed
================

The post-route stage was extended (R13): slew and capacitance are repaired
on the placement estimate with a 25% margin, clock buffers over the fanout
limit get a twin, a register clock pin with a slow edge gets a buffer of
its own, and setup and recovery are repaired by sizing with a 0.6 ns
margin before hold repair. The flow's own timing report did not show the
recovery miss, since it listed only the clock groups; it now prints the
group ``asynchronous`` too.
