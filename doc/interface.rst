.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, registers, ring protocol and ordering rules
.. ----------------------------------------------------------------------

==========================================
Foehnwall-DSC Interface Specification
==========================================

1  Top ports
============

``dsc_top`` has three clock domains and four interfaces: an AXI4-Stream
slave for acquisition on the west edge, an AXI4-Stream master for pixels on
the east edge, a byte-wide register ring on the south edge, and the test
ports. The following table lists every top port. All resets are active low.

====================  ===  =====  =======  ================================================
Port                  Dir  Width  Clock    Description
====================  ===  =====  =======  ================================================
``pix_clk``           in   1               pixel clock, 100 MHz
``pix_rst_n``         in   1      async    pixel domain reset
``acq_clk``           in   1               acquisition clock, 50 MHz
``acq_rst_n``         in   1      async    acquisition domain reset
``ring_clk``          in   1               ring clock, 25 MHz
``ring_rst_n``        in   1      async    ring domain reset
``s_acq_tdata``       in   16     acq      detected envelope sample, unsigned
``s_acq_tuser``       in   7      acq      beam number, 0 to 127
``s_acq_tlast``       in   1      acq      last sample of a beam
``s_acq_tvalid``      in   1      acq      sample valid
``s_acq_tready``      out  1      acq      low in acquisition reset and in BIST mode
``m_pix_tdata``       out  16     pix      pixel
``m_pix_tuser``       out  1      pix      start of frame, high with pixel (0, 0)
``m_pix_tlast``       out  1      pix      end of line, high with x = 799
``m_pix_tvalid``      out  1      pix      pixel valid, low in pixel reset
``m_pix_tready``      in   1      pix      downstream ready
``ring_in_data``      in   8      ring     ring byte in
``ring_in_strobe``    in   1      ring     high for every byte of a frame
``ring_out_data``     out  8      ring     ring byte out
``ring_out_strobe``   out  1      ring     high for every byte of a frame, low in ring reset
``scan_enable``       in   1      static   scan shift enable
``test_mode``         in   1      static   test mode, bypasses reset synchronisers
``scan_in``           in   24              scan chain inputs
``scan_out``          out  24              scan chain outputs
``mbist_mode``        in   1      static   memory BIST mode
``mbist_done``        out  1      pix      BIST finished, registered
``mbist_fail``        out  1      pix      BIST failure, registered, valid with ``mbist_done``
====================  ===  =====  =======  ================================================

``mbist_done`` is 0 in pixel reset and while ``mbist_mode`` is 0. Bit
p*4 + c of ``scan_in`` and ``scan_out`` is chain c of partition p (chains 0
to 2 on ``pix_clk``, 3 on ``acq_clk``). Bits 16 to 21 are the top's
``pix_clk`` chains, bit 22 its ``acq_clk`` chain and bit 23 its ``ring_clk``
chain. The RTL ties bits 16 to 23 of ``scan_out`` to 0, and stitching
connects them. The integration notes list the chains in section 7.


2  Partition ports
==================

``dsc_partition`` is placed four times (``u_part0`` to ``u_part3``) with no
parameter override. Every input is registered once at the partition input,
with no logic before the register, and every output comes straight from a
register. The request and BIST registers drive the SRAM pins through the
wrappers only. The following table lists the ports.

====================  ===  =====  =======  ================================================
Port                  Dir  Width  Clock    Description
====================  ===  =====  =======  ================================================
``pix_clk``           in   1               pixel clock
``acq_clk``           in   1               acquisition clock
``pix_rst_n``         in   1               synchronised pixel reset from the top
``acq_rst_n``         in   1               synchronised acquisition reset from the top
``scan_enable``       in   1      static
``test_mode``         in   1      static
``mbist_mode``        in   1      static
``scan_in``           in   4               chains 0 to 2 on ``pix_clk``, 3 on ``acq_clk``
``scan_out``          out  4               tied to 0 in RTL, connected by stitching
``req_valid``         in   1      pix      request valid
``req_addr``          in   40     pix      ``[10k+9:10k]`` word address for bank k
``req_half``          in   4      pix      ``[k]`` half of bank k (0 = bits 15:0, 1 = bits 31:16)
``req_range_coef``    in   64     pix      ``[16k+15:16k]`` signed range coefficient for bank k
``req_lateral_coef``  in   16     pix      signed lateral coefficient of this partition's tap
``wr_valid``          in   1      acq      sample for this partition
``wr_data``           in   16     acq      sample
``wr_beam``           in   5      acq      beam div 4
``wr_range``          in   8      acq      range, 0 to 255
``bist_write``        in   1      pix      BIST write to all four banks (port A BIST pins)
``bist_read``         in   1      pix      BIST read of all four banks (port B BIST pins)
``bist_addr``         in   10     pix      BIST address
``bist_checker``      in   1      pix      background, 0 solid, 1 checkerboard
``bist_invert``       in   1      pix      data polarity of the March element
``bist_fail``         out  4      pix      sticky failure per bank, cleared by pixel reset
``partial_valid``     out  1      pix      partial valid
``partial_data``      out  23     pix      signed partial sum of this partition's beam tap
====================  ===  =====  =======  ================================================

Coefficients are signed 16-bit with 14 fraction bits. The partial of a
request reaches the output register seven cycles after the request is
captured in the partition input register (edges 1 and 8 of the read path in
the specification, section 3). The top registers the write bus once, drives ``wr_beam``,
``wr_range`` and ``wr_data`` to all four partitions, and raises ``wr_valid``
only at partition ``s_acq_tuser mod 4``.


3  Port timing
==============

The following table gives the budgets of the top's ports in the func and
bist modes. A budget is the delay outside the block, and the minimum delay is
0 ns for every port.

======  ==============================================  ==========  ===========  ============
Edge    Ports                                           Clock       Input delay  Output delay
======  ==============================================  ==========  ===========  ============
west    ``s_acq_tdata``, ``s_acq_tuser``,               acq_clk     9 ns         9 ns
        ``s_acq_tlast``, ``s_acq_tvalid`` in,
        ``s_acq_tready`` out
east    ``m_pix_tready`` in, the other ``m_pix_*`` out  pix_clk     5 ns         5 ns
south   ``ring_in_data``, ``ring_in_strobe``            ring_clk    16 ns
south   ``ring_out_data``, ``ring_out_strobe``          ring_clk                 16 ns
south   ``scan_in``, ``scan_out`` (shift mode only)     any, 40 ns  12 ns        12 ns
======  ==============================================  ==========  ===========  ============

The budgets count from the mean clock arrival at the block's own port
registers, and that reference stands for the neighbour's own leaf arrival.
The display post-processor shares ``pix_clk`` and must land its leaves in the
same 3.6 to 4.2 ns window at the slow corner as this block, which is given in
the specification, section 5.5. The beamformer and the neighbouring ring node
are balanced to the mean arrival at this block's acquisition and ring port
registers in the same way. Ports are driven by ``sg13g2_buf_4`` and loaded
with 20 fF.

The resets and ``scan_enable``, ``test_mode`` and ``mbist_mode`` are
asynchronous or static and carry no budget. ``mbist_done`` and
``mbist_fail`` are registered and change once per test, so they are read as
static levels and carry no budget either.

The partition ports are registered on both sides. Their first budgets are
30% of the period as input delay and 60% as output delay (3 ns and 6 ns on
``pix_clk``, 6 ns and 12 ns on ``acq_clk``). Both levels share one pixel leaf
window, and flat timing across the levels is the judge of these budgets.


4  Resets
=========

A reset port is asserted asynchronously and takes effect without a running
clock. Release is synchronous. The logic of a domain leaves reset on the
third rising edge of its clock after the reset input rises (two synchroniser
stages and the reset register), with the usual uncertainty of one edge for
an asynchronous input. In ``test_mode`` the raw reset input is used.

A reset pulse must be at least 4 ns long at the port, in every mode. Outside
``test_mode`` it only clears the reset synchroniser, which then holds the
domain in reset up to that third edge. In ``test_mode`` the pulse itself
reaches every register with a reset. The figure is derived in the
specification, section 5.2.

No port accepts a transfer while the logic behind it is in reset. The
following table gives the port levels during reset and the first transfer
after it.

============  =======================  ==================================================
Domain        Port held in reset       First transfer after release
============  =======================  ==================================================
acquisition   ``s_acq_tready`` low     ``s_acq_tready`` rises after the fourth
                                       ``acq_clk`` edge after release (after the first
                                       in ``test_mode``). Samples are accepted from then
                                       on but are discarded up to and including the
                                       first ``s_acq_tlast`` (section 10.1). Discarded
                                       samples set no ``ACQ_ERROR``.
pixel         ``m_pix_tvalid`` low     No pixel leaves until ``ENABLE`` is written. The
                                       first is (0, 0) with ``m_pix_tuser`` high.
ring          ``ring_out_strobe`` low  A frame whose first byte comes on one of the
                                       first four ``ring_clk`` edges after release (five
                                       when the release falls within the synchroniser's
                                       uncertainty) is dropped whole. Later frames are
                                       handled normally.
============  =======================  ==================================================

The specification gives the mode-change rule for ``mbist_mode`` in section
5.4.


5  Acquisition stream
=====================

A sample is transferred when ``s_acq_tvalid`` and ``s_acq_tready`` are both
high on an ``acq_clk`` edge. ``s_acq_tready`` is high at all times outside
reset and BIST mode, so the beamformer can send one sample per cycle. A beam
is 256 samples in range order with ``s_acq_tlast`` on the last, and
``s_acq_tuser`` must be held at the beam number for the whole beam. Beams
can arrive in any order, and a sample overwrites the sample stored for the
same beam and range.

A range counter counts the accepted samples of a beam and returns to 0 after
``s_acq_tlast``. The following table lists the error cases.

=============================================  =============================================
Case                                           Outcome
=============================================  =============================================
sample accepted with the counter past 255      dropped, ``ACQ_ERROR`` set
``s_acq_tlast`` at a range other than 255      samples kept, counter to 0, ``ACQ_ERROR`` set
=============================================  =============================================

Two samples are packed per bank word, and a word is written when its second
sample (four ranges after the first) arrives. A sample whose partner never
arrives, as in a short beam, is not written. Acquisition and display are not
frame-synchronised, so a displayed frame can hold beams of two acquisition
frames. A short beam followed at once by a beam of the same partition can
also disturb the reads of one or two pixels (section 10).


6  Pixel stream
===============

Pixels leave in raster order, y-major, one per ``pix_clk`` cycle while
``m_pix_tready`` is high. ``m_pix_tuser`` marks pixel (0, 0) and
``m_pix_tlast`` marks x = 799. Once ``m_pix_tvalid`` is high it stays high
with the same pixel until the pixel is taken, except in pixel reset. A frame
takes 480,000 cycles when the output is never stalled. Frames follow each
other while ``ENABLE`` is 1, and the output always ends with a complete
frame. The pixel values are defined in the specification, section 2.


7  Register ring
================

7.1  Frame format
-----------------

A frame is a run of bytes with ``ring_in_strobe`` high for every byte and low
for at least one cycle before the next frame. The following table gives the
byte layout.

======  ==========  ==================================================
Byte    Name        Content
======  ==========  ==================================================
0       HOP         hop count, 0 addresses this node
1       CMD         command
2       ADDR        register address or table address
3 ..    DATA        data, big-endian (first byte most significant)
last    STATUS      sent as 0x00, returned with the outcome
======  ==========  ==================================================

The following table lists the commands.

======  ====================  ======  ==========
CMD     Command               Length  Data bytes
======  ====================  ======  ==========
0x01    register read         6       2
0x02    register write        6       2
0x03    table write           12      8
======  ====================  ======  ==========

7.2  Forwarding
---------------

The node forwards every frame with a fixed latency of 13 ring cycles: byte n
of a frame that enters at cycle t leaves at t + 13. Every frame leaves with
HOP decreased by 1 (mod 256), so a frame addressed here goes on around the
ring with HOP = 0xFF and carries its status back to the host. The node is
addressed by its position only and needs no strap. A frame longer than 12
bytes is dropped whole and sets ``FRAME_ERROR``, whatever its HOP.

7.3  Commands and status
------------------------

A frame addressed here runs its command at the end of the frame if CMD, ADDR
and length are legal. A read replaces the two data bytes with the register
value. The following table gives the status codes returned in the last byte.

======  ==========  ===========================================================
Code    Name        Meaning
======  ==========  ===========================================================
0x01    DONE        the command was carried out
0x02    REFUSED     a legal write to the pixel domain was not carried out
0x03    ERROR       illegal CMD, ADDR or length, no action, ``FRAME_ERROR`` set
======  ==========  ===========================================================

A read of an unmapped address returns 0x0000 and ERROR. A write to ID or to
an unmapped address returns ERROR. A frame of fewer than 4 bytes that is
addressed here is forwarded unchanged except for HOP and sets
``FRAME_ERROR``. A frame not addressed here keeps its STATUS byte.

Reads never leave the ring domain and always return DONE. A write to
CONTROL, a geometry register or COMMIT, and a table write, go through the
crossing into the pixel domain, and the STATUS byte carries the pixel side's
verdict. Such a frame is REFUSED when:

- the crossing is still busy with an earlier write at the end of the frame,
- the pixel domain is in reset at the end of the frame (as seen through its
  synchronised status) or when the transfer reaches the pixel side,
- the verdict does not return before the STATUS byte leaves, or
- the pixel side refuses it (a table write while the converter is not idle).

The pixel side's verdict holds whatever the timing of a pixel reset. When it
returns in time, DONE for a table write means that the word is in the table,
and REFUSED that the entry is unchanged. A register write reported DONE was
carried out, and a pixel reset after it clears the register as it clears
every pixel-domain register.

A refused frame is never queued. It sets the sticky ``REFUSED`` bit, and the
host must send it again. A write to STATUS is local to the ring domain and
returns DONE.

7.4  Frame spacing
------------------

The crossing completes its round trip within 6 ring cycles of the end of a
frame. A write frame is at least 6 bytes long and is followed by at least one
idle cycle, so the next write frame ends at least 7 cycles later and finds
the crossing free. The minimum spacing between frames is therefore the one
idle cycle of the frame format, and write frames at that spacing are not
refused for a busy crossing.


8  Register map
===============

Registers are 16 bits wide. Bits that the Bits column, or for STATUS the
table of its bits, does not list read 0 and ignore writes. The following
table gives the map. Reset values are those after the reset of the listed
domain.

======  ===============  ======  ===========  ========  ======================================
Addr    Name             Access  Domain       Reset     Bits
======  ===============  ======  ===========  ========  ======================================
0x00    ``ID``           R       ring         0xD5C0    [15:0] identifier
0x01    ``CONTROL``      RW      pixel        0x0000    [0] ``ENABLE``
0x02    ``STATUS``       R, W1C  ring         0x0000    live and sticky bits, see below
0x10    ``APEX_X``       RW      pixel, pend  0x0000    [11:0] signed, reads sign-extended
0x11    ``APEX_Y``       RW      pixel, pend  0x0000    [11:0] signed, reads sign-extended
0x12    ``RANGE_SCALE``  RW      pixel, pend  0x0000    [15:0] unsigned
0x13    ``ANGLE_START``  RW      pixel, pend  0x0000    [15:0] signed
0x14    ``BEAM_SCALE``   RW      pixel, pend  0x0000    [15:0] unsigned
0x15    ``BACKGROUND``   RW      pixel, pend  0x0000    [15:0] unsigned, out-of-sector level,
                                                        present from release 1.2
0x1F    ``COMMIT``       W       pixel        0x0000    any data, reads 0
======  ===============  ======  ===========  ========  ======================================

The following table gives the STATUS bits. Bits 0 to 5 are live and are
taken through synchronisers, except ``BUSY``, which is the ring side's own
handshake state. Bits 8 to 10 are sticky, cleared by writing 1 and by a ring
reset.

=====  ==================  ======  ====================================================
Bit    Name                Access  Meaning
=====  ==================  ======  ====================================================
0      ``PIX_RESET``       R       pixel domain in reset
1      ``IDLE``            R       no frame in progress and no pixel before the FIFO,
                                   reads 0 while ``PIX_RESET`` is 1
2      ``COMMIT_PENDING``  R       a COMMIT waits for the next frame start
3      ``BUSY``            R       crossing busy with a write
4      ``MBIST_DONE``      R       BIST finished, passed or failed (``mbist_done``)
5      ``MBIST_FAIL``      R       BIST finished and failed (``mbist_fail``)
8      ``REFUSED``         W1C     a frame was refused
9      ``FRAME_ERROR``     W1C     a frame was malformed, too long or illegal
10     ``ACQ_ERROR``       W1C     an acquisition beam was too long or short
=====  ==================  ======  ====================================================

The BIST result crosses into the ring domain as two exclusive levels, passed
and failed, so only one of them changes at a time. A read that shows
``MBIST_DONE`` therefore always shows the ``MBIST_FAIL`` of the same run.

An event in the same cycle as a write that clears its bit leaves the bit set.

A read of CONTROL or of a geometry register returns the ring-side copy of
the last value written with DONE, not the pixel-side register. The pixel-side
values are cleared by a pixel reset, and the copies by a ring reset, so after
the reset of one of the two domains the copies and the registers can differ.

``BACKGROUND`` is a geometry register in every respect. Release 1.1 has no
register at 0x15, so there a read returns 0x0000 and ERROR and a write
returns ERROR. ``ID`` is the same in both releases.

A table write (CMD 0x03) uses ADDR as follows: bit 7 must be 0, bit 6
selects the table (0 range, 1 lateral) and bits 5:0 give the phase. Data byte
3 holds bits 63:56 of the table word and byte 10 bits 7:0. The word layout is
given in the specification, section 2.4. Tables cannot be read over the ring.


9  Configuration
================

A geometry write fills the pending set. COMMIT marks the set, and the whole
pending set becomes the active set at the first frame start after the COMMIT,
so every pixel of a frame uses the same set. With ``ENABLE`` = 1 a frame starts
when the raster is idle or at the end of the current frame. ``ENABLE`` = 0
takes effect at the end of the current frame, and no frame is cut short.
``IDLE`` means that no frame is in progress and no pixel lies between the
raster and the FIFO. Table writes are carried out only while ``IDLE`` is 1.

A normal start loads both tables while the converter is idle, writes the
five geometry registers, writes COMMIT and then sets ``ENABLE``. To change
tables the host clears ``ENABLE``, waits for ``IDLE`` and loads them. While
``ENABLE`` and ``COMMIT_PENDING`` are 1, a geometry write joins the set that
the next frame start applies. The host therefore waits until
``COMMIT_PENDING`` reads 0 before it writes the next set.

From release 1.2 the pending set also holds ``BACKGROUND``. Every
out-of-sector pixel of a frame carries the ``BACKGROUND`` value of the set
that is active for that frame, so a new level is written with or without
other geometry and takes effect with COMMIT, from pixel (0, 0) of the first
frame that starts after the COMMIT. A host that never writes it gets 0, and
the output is then bit-exact with release 1.1.

While ``mbist_mode`` is high the raster issues no pixel and the tables belong
to the BIST controller, so the host must not load tables in that mode. BIST
overwrites every SRAM, so the tables are loaded again after it.


10  Shared resources and ordering
=================================

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

=========================================  ================================================
Requests that meet                         Outcome
=========================================  ================================================
pixel read of a bank word in the cycle     the tap returns a whole old or a whole new
that acquisition writes it                 sample, never a mix. A read whose partition
                                           input edge sees the write flag (from at most
                                           30 ns to at least 100 ns after the write
                                           register loads) returns the new word. The
                                           write register loads on the third
                                           ``acq_clk`` edge after the edge on which the
                                           port takes the word's second sample. With
                                           the FIFO empty and the output never stalled,
                                           a pixel's ``m_pix_tvalid`` rises 13
                                           ``pix_clk`` cycles after its partition input
                                           edge. A short beam can break this (next row)
bank word reloaded 5 or 6 acquisition      one tap of one or two pixels can return a value
cycles after the previous word of its      mixed from the two words, see below
bank, after a short beam
pixel reads and acquisition writes of      order free, no interaction
different words
two samples for the same beam and range    the later one is stored
table write against pixel reads            carried out only while ``IDLE``, otherwise
                                           REFUSED, never queued
geometry write during a frame              goes to the pending set, the active set is
                                           unchanged until the first frame start after
                                           a COMMIT
COMMIT and a frame start in one pixel      the set becomes active at the following frame
cycle                                      start
geometry write and a frame start that      the write stays in the pending set and needs a
applies a COMMIT, in one pixel cycle       further COMMIT
``BACKGROUND`` write during a frame        as any geometry write. Every out-of-sector
(release 1.2)                              pixel of the frame keeps the active level
last pixels of a frame and the first of    each pixel carries the ``BACKGROUND`` of its
the next, back to back, with a new         own frame's active set, so (799, 599) has the
``BACKGROUND`` committed (release 1.2)     old level and (0, 0) the new one
two COMMITs before one frame start         one update with the pending set at that start
geometry write while a COMMIT waits        joins the pending set, which the next frame
                                           start applies
``ENABLE`` cleared and set in one frame    the value at the end of the frame decides,
                                           frames continue if it is 1
write frame while the crossing is busy     REFUSED, ``REFUSED`` bit set, never queued
ring read and write of one register        in frame order, a read after a DONE write
                                           returns the new value
ring frame during ring reset               dropped whole, never forwarded in part
frame leaving the node at ring reset       cut short at ``ring_out``, the host
                                           treats the short frame as lost
frame whose first byte comes on one of     dropped whole
the first four ``ring_clk`` edges after
release (five within the synchroniser's
uncertainty)
sticky STATUS event and its W1C write      bit stays set
in one cycle
BIST against functional access             excluded by the mode-change rule and
                                           ``s_acq_tready`` low in BIST mode
FIFO write and read of one entry           internal, pixels leave in order, none lost
                                           or repeated
=========================================  ================================================

A bank write is carried out whole or not at all under an acquisition reset.
A reset that falls between the loading of the write register (e1 in the
specification, section 4.4) and the edge before the write (e3) stops the
write, and the bank keeps the old word. A read that took the copied word then
returns the new sample and later reads return the old one, so each read still
returns a whole sample. Once the write strobe is set at e3, the write is
carried out at e4 whatever the reset does. A reset that falls on e3 itself
gives one of the two outcomes. A pixel reset ends a bank read only at a clock
edge, so every read returns a whole word.

A beam that ends early sets ``ACQ_ERROR`` and returns the range counter to
0, so the next beam of the same partition can complete a word of bank 0 or 1
(range mod 4) sooner than the seven acquisition cycles that the word copy
needs (specification, section 4.3). This happens in three cases, each with
n from 0 to 31:

- bank 0, the short beam ends on range 8n + 4 and the next beam of the
  partition starts in the next cycle or one cycle later,
- bank 0, the short beam ends on range 8n + 5 and the next beam of the
  partition starts in the next cycle,
- bank 1, the short beam ends on range 8n + 5 and the next beam of the
  partition starts in the next cycle.

The old word is the bank's last word of the short beam b (ranges 8n + k and
8n + 4 + k for bank k, address (b div 4) * 32 + n). The new word holds
ranges k and 4 + k of the next beam b' (address (b' div 4) * 32). The
pixels concerned are those whose request reaches pipeline edge 2 in the
partition (the bank samples the address, specification, section 3) within
one pixel period after the reload. That is one pixel, or two consecutive
pixels when edges fall at both ends of the period. For such a pixel the
bank's tap returns either the sample stored in the bank or a 16-bit value in
which each bit is that of the old or the new word, in the half that the tap
selects. This holds for a tap whose word address agrees with the old and the
new address in every bit in which these two agree, the two addresses
included. The pixel's value is then that of the specification, section 2,
with the tap's sample replaced by the returned value, so an out-of-sector
pixel and a tap with a zero coefficient are not affected. Every other tap
and every other pixel, before and after, return whole samples. The banks
hold the right words, so nothing persists beyond those pixels of the frame
being displayed. ``ACQ_ERROR`` is the only report. It is set by every short
beam and does not show whether a reload met a copy, so while it stays clear
no pixel has been disturbed in this way. An acquisition reset within 60 ns
after the ``acq_clk`` edge that takes the sample that makes the error can
keep ``ACQ_ERROR`` clear. Samples after the reset are then discarded up to
the next ``s_acq_tlast``, so no reload can disturb a pixel in that case.

10.1  Reset of one domain alone
-------------------------------

The following table gives what the reset of each domain alone does to its own
logic and to the other two domains.

===========  ==========================================  ==========================================
Reset        Own domain                                  Other domains
===========  ==========================================  ==========================================
pixel        Pipeline, FIFO, raster, geometry (pending   Acquisition keeps writing the banks. The
             and active), ``ENABLE``, the commit flag,   ring refuses frames for pixel-domain
             BIST state and ``bist_fail`` are cleared    targets while ``PIX_RESET`` is set, and
             and ``m_pix_tvalid`` is low. Tables and     its copies keep the last accepted values.
             banks keep their contents. From release     A transfer that reaches the pixel side
             1.2 the geometry includes ``BACKGROUND``    during the reset is not carried out and
             and the sum stage's frame copy, so          returns REFUSED. One that the pixel side
             out-of-sector pixels are 0 until a new      carried out before the reset returns
             value is written and committed.             DONE. Its table word stays written, and
                                                         a register it wrote is then cleared.
acquisition  ``s_acq_tready`` is low. The range          The pixel side goes on reading the banks,
             counter, holding registers and write flags  which keep their contents. The ring
             are cleared. The write registers have no    domain keeps ``ACQ_ERROR``.
             reset and keep their last words. A bank
             write whose strobe is set is carried out
             (section 10). After release, samples are
             discarded up to and including the first
             ``s_acq_tlast``, so one beam (or the rest
             of the interrupted beam) is lost.
ring         The node and delay line are flushed and     The pixel-side geometry, tables and
             ``ring_out_strobe`` is low. Ring-side       ``ENABLE`` are unchanged. A transfer
             copies and sticky bits are cleared. Frames  already launched is carried out whole,
             during reset are dropped whole. From        once if the pixel side samples its
             release 1.2 this includes the copy of       request and otherwise not at all. A
             ``BACKGROUND``, which reads 0 while the     launch that set the request toggle to 1
             pixel side keeps its level.                 is withdrawn by the reset unless it has
                                                         been sampled, and one that set it to 0
                                                         stays visible and is carried out once.
                                                         Its STATUS byte is lost. Out-of-sector
                                                         pixels keep the active ``BACKGROUND``.
===========  ==========================================  ==========================================

After a pixel reset the host waits until ``PIX_RESET`` reads 0, then writes
the geometry, COMMIT and ``ENABLE`` again. After a ring reset the host
rewrites the registers it wants to read back.
