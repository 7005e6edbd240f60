RPR interface
=============

RPR is one flat block, ``rpr``. Its behaviour is given in the specification
(``doc/plan.rst``). This page lists what can be seen at its ports and
registers, and what happens wherever two requests meet.

Ports
-----

=================  =====  ====  =====  ==========================================
port               dir    bits  edge   meaning
=================  =====  ====  =====  ==========================================
clk                in     1     south  main clock, 82.5 MHz
rst_n              in     1     south  main reset, low active, asynchronous assert
stripe_valid       in     1     west   stripe pixel valid
stripe_sof         in     1     west   first pixel of a frame
stripe_sol         in     1     west   first pixel of a line
stripe_pixel       in     16    west   chroma 15:8, luma 7:0
stripe_vector      in     20    west   vertical 19:12, horizontal 11:0
stripe_phase       in     5     west   phase in 32nds, sampled with stripe_sof
prev_valid         in     1     west   previous-frame reference valid
prev_sof           in     1     west   reference row 0
prev_sol           in     1     west   first pixel of a reference row
prev_pixel         in     16    west   reference pixel
next_valid         in     1     west   next-frame reference, as prev_*
next_sof           in     1     west
next_sol           in     1     west
next_pixel         in     16    west
out_valid          out    1     east   output pixel valid
out_sof            out    1     east   first pixel of a frame
out_sol            out    1     east   first pixel of a line
out_pixel          out    16    east   output pixel
out_vector         out    20    east   corrected vector of the pixel's block
out_replaced       out    1     east   the pixel's block was replaced
reg_clk            in     1     north  register-port clock, 27 MHz
reg_rst_n          in     1     north  register-port reset, low active
reg_req            in     1     north  request level
reg_write          in     1     north  1 for a write
reg_addr           in     8     north  register address
reg_wdata          in     32    north  write data
reg_ack            out    1     north  acknowledge level
reg_rdata          out    32    north  read data, while reg_ack is high after a read
scan_en            in     1     south  scan shift enable
test_mode          in     1     south  bypasses the reset synchronizers
scan_in            in     8     south  scan chain inputs
scan_out           out    8     south  scan chain outputs
=================  =====  ====  =====  ==========================================

Stream inputs are sampled on the rising edge of ``clk``, and ``sof``, ``sol``,
``pixel``, ``vector`` and ``phase`` are read only with their valid.
Outputs change on the rising edge of ``clk``, and every ``out_*`` output but
``out_valid`` is 0 while ``out_valid`` is low. ``reg_rdata`` is 0 except while
``reg_ack`` is high after a read. In the RTL ``scan_out`` is tied low, and the
chains are stitched in the layout. With ``test_mode`` high a ``rst_n`` pulse
of any length, also one between two rising edges of ``clk``, resets the core
as a longer one does (specification, Resets).

Registers
---------

Addresses are word addresses on ``reg_addr``. Unlisted addresses read 0 and
ignore writes. Fields marked *frame* are copied at each stripe ``sof`` and
act from that frame on.

=======  ============  ======  =======  ==========  ======================================
address  register      bits    access   reset       meaning
=======  ============  ======  =======  ==========  ======================================
0x00     ID            31:16   RO       0x5250      block code
\                      15:8    RO       LAGS        number of lags
\                      7:0     RO       0x01        revision
0x01     CTRL          0       RW       0           ENABLE, *frame*
0x02     LINE_LENGTH   9:4     RW       0x20        line length in 16-pixel blocks, *frame*
\                      3:0     RO       0           
0x03     LINE_PERIOD   12:0    RW       611         stripe line period in cycles, *frame*
0x04     FRAME_LINES   11:0    RW       1080        lines per frame, *frame*
0x05     DETECT        11:0    RW       128         CONTRAST_MIN, *frame*
\                      19:16   RW       4           DEPTH, *frame*
\                      29:24   RW       16          VOTE_MIN, *frame*
0x06     STATUS        0       W1C      0           STRIPE_TIMING: a stripe line broke the rules
\                      1       W1C      0           PREV_TIMING: a previous-frame row broke the rules
\                      2       W1C      0           NEXT_TIMING: a next-frame row broke the rules
\                      3       W1C      0           OVERRUN: a line or a row's references were lost
\                      31      W1C      0           CORE_RESET: the core was reset (``reg_clk`` domain)
0x07     SOFT          3:0     RW       7           MARGIN_SHIFT, 0 to 10, *frame*, ``soft`` revision only
=======  ============  ======  =======  ==========  ======================================

The ``soft`` revision reads revision ``0x02`` in ``ID`` and has the ``SOFT``
register, whose ``MARGIN_SHIFT`` scales the block's summed margin into its
blend weight (specification, Edge-softened replacement). A write of 11 to 15
to ``MARGIN_SHIFT`` stores 10, which then reads back. In the base
revision, which reads revision ``0x01``, address ``0x07`` is unlisted.
``LINE_LENGTH`` reads back as the length in pixels, 16 to 512. Bits of a
register that are not listed read 0. ``STATUS`` bits 3:0 are set by the core
and cleared by ``rst_n`` or by writing 1. ``CORE_RESET`` is set while the
core is in reset, is cleared by ``reg_rst_n`` or by writing 1 to bit 31 once
the core is out of reset, and reads back from the ``reg_clk`` side.

Where requests meet
-------------------

===============================================  ===============================================
case                                             outcome
===============================================  ===============================================
a write and a read of one register               accesses are one at a time, so the read returns
                                                 the value after the write that was
                                                 acknowledged before it
a core event and a W1C write on one STATUS bit   the event wins: the bit stays set
  in the same cycle
a write to a *frame* field during a frame        the frame keeps its copy; the new value acts from
                                                 the next ``sof``
``rst_n`` while a request waits                  no acknowledge during the reset; the request is
                                                 made once the core is out of reset, and gets one
                                                 acknowledge
``rst_n`` after the core acknowledged a read     the read data was held in a register that no
                                                 reset clears, so it is the value read
``rst_n`` after the core made a write            if the acknowledge was counted, the write was made
                                                 and the reset then cleared it, which
                                                 ``CORE_RESET`` tells; if not, the write is made
                                                 again after the reset
``reg_rst_n`` during a request                   the request is dropped without an acknowledge; a
                                                 write is made whole or not at all
an access in the first cycle after a reset       accepted: ``reg_clk`` side waits for the old
                                                 acknowledge to drop, and for core-ready
a strip row being written while another is read  never on one word: the slot being written is
                                                 never in the reach of a line being output that
                                                 can be replaced
a block table entry being rewritten              the banks go by block row modulo 3, so a row
                                                 writes the bank of the row three above, whose
                                                 last line has left
a stripe line starting while the last one        the last one is short (see the specification),
  is still running                               and the new one starts with its own pixels and
                                                 vectors. A line that finds the line of its
                                                 stripe slot or of the next still waiting is
                                                 lost and sets ``OVERRUN``, which lines within
                                                 ``P`` of their predicted times never do
===============================================  ===============================================
