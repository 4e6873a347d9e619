.. ----------------------------------------------------------------------------
.. interface.rst    Ports, registers and transfer rules
.. ----------------------------------------------------------------------------

=======================================
Gypsophila-LLE Ports and Registers
=======================================

1. Ports
========

The block has the ports below. Pin sides are those of the hardened layout.

=============== === ===== ========= ==== =====================================
Port            Dir Width Clock     Side Function
=============== === ===== ========= ==== =====================================
``clk``         in  1               N    Core clock, 125 MHz
``rst_n``       in  1     async     N    Core reset, active low
``pix_valid``   in  1     clk       N    Pixel pair valid
``pix_data``    in  16    clk       N    [7:0] even column, [15:8] odd column
``pix_sof``     in  1     clk       N    With the first pair of a frame
``pix_eol``     in  1     clk       N    With the last pair of a row
``pix_eof``     in  1     clk       N    With the last pair of a frame
``prof_tvalid`` out 1     clk       E    AXI4-Stream valid
``prof_tready`` in  1     clk       E    AXI4-Stream ready
``prof_tdata``  out 64    clk       E    Two points, see the specification
``prof_tlast``  out 1     clk       E    Last beat of a profile (beat 511)
``prof_tuser``  out 1     clk       E    First beat of a profile (beat 0)
``reg_clk``     in  1               W    Register clock, 20 to 25 MHz
``reg_rst_n``   in  1     async     W    Register-port reset, active low
``reg_req``     in  1     reg_clk   W    Request, four-phase
``reg_we``      in  1     reg_clk   W    Write when high, read when low
``reg_addr``    in  14    reg_clk   W    32-bit word address
``reg_wdata``   in  32    reg_clk   W    Write data
``reg_ack``     out 1     reg_clk   W    Acknowledge, four-phase
``reg_rdata``   out 32    reg_clk   W    Read data, valid while reg_ack is high
``test_mode``   in  1     static    S    DFT mode
``scan_en``     in  1     static    S    Scan shift enable
``scan_in``     in  16    clk       S    Chain inputs (chain 15 on reg_clk)
``scan_out``    out 16    clk       S    Chain outputs (chain 15 on reg_clk)
=============== === ===== ========= ==== =====================================

``lle_1lane`` has the same ports, except that ``pix_data`` is 8 bits wide
and carries one pixel per transfer.

2. Pixel stream
===============

A transfer is accepted in every ``clk`` cycle in which ``pix_valid`` is
high. It is a pair of pixels at two lanes and a single pixel at one lane. The
row length and the row time, the time the readout takes to send one row at
one transfer per cycle, are listed below.

====== =================== ========================
LANES  Transfers per row   Row time
====== =================== ========================
2      512 pairs           512 cycles
1      1,024 pixels        1,024 cycles
====== =================== ========================

There is no backpressure. ``pix_sof``, ``pix_eol`` and ``pix_eof`` are read
only in cycles with ``pix_valid`` high. The readout normally sends the rows of
a frame back to back. It must leave at least one row time idle after the last
transfer of each frame, and ``pix_valid`` may also be low between any two
transfers.

A frame has R rows, with R from 8 to 1,024. The markers must appear as
follows:

* ``pix_sof`` with the first transfer of row 0, and on no other transfer;
* ``pix_eol`` with the last transfer of every row (pair 511, or the 1,024th
  pixel at one lane), and on no other transfer;
* ``pix_eof`` with the last transfer of the last row, together with
  ``pix_eol``.

The pixel input checks each accepted transfer against these rules and reacts
as the table below states. "Dropped" means that the rest of the frame is ignored
until the next ``pix_sof``. A dropped frame gives no profile, and any
candidates that it has already written are cleared by a sweep of the
candidate table before the next frame can update it.

===================================================== ================== =====
Condition                                             Flag set           Frame
===================================================== ================== =====
``pix_sof`` while a frame is open                     ``MARKER_ERR``     The open frame is dropped, a new one starts
``pix_eol`` before the last transfer of a row         ``LINE_ERR``       Dropped
Last transfer of a row without ``pix_eol``            ``LINE_ERR``       Dropped
``pix_eof`` without ``pix_eol``                       ``MARKER_ERR``     Dropped
``pix_eof`` with fewer than 8 rows                    ``MARKER_ERR``     Dropped
Transfer of row 1,024 (no ``pix_eof`` by row 1,023)   ``MARKER_ERR``     Dropped
Transfer without ``pix_sof`` after a good ``pix_eof`` ``MARKER_ERR``     Ignored until ``pix_sof``
Transfer without ``pix_sof`` after a reset or a drop  none               Ignored until ``pix_sof``
===================================================== ================== =====

A transfer that meets several conditions sets the flag of each.

A ``pix_sof`` always starts a new frame at row 0, transfer 0, also when the
same transfer breaks another rule of the table. The checks of that transfer
then apply to the new frame. A line that is not exactly one row long is
therefore dropped with ``LINE_ERR``: a short line at its early ``pix_eol``,
and a long one at its last transfer of the row, which has no ``pix_eol``. At
one lane a line of 512 pixels, as a two-lane readout would end it, is short.

3. Profile stream
=================

The block is an AXI4-Stream master. Each profile is 512 beats, in column
order, with ``prof_tuser`` on beat 0 and ``prof_tlast`` on beat 511. Once
``prof_tvalid`` is high it stays high, with the beat unchanged, until
``prof_tready`` is high. ``prof_tready`` may be held low for any time.

The candidate table is single-buffered. If ``prof_tready`` holds the ranking
back until the next frame makes its first candidate update (after its first
six rows), that frame is skipped whole and ``STATUS.OVERFLOW`` is set. The
stream never carries a mixed profile.

The table below gives the shortest hold that skips the next frame at the
smallest ROI (8 rows), with the next frame one row time after the last
transfer and ``prof_tready`` low from the cycle after beat 0 of the profile
is transferred. A hold one cycle shorter skips nothing.

====== ==========================
LANES  Shortest hold that skips
====== ==========================
2      3,069 cycles
1      6,653 cycles
====== ==========================

The bound is the time from beat 0 to the next frame's first update, less the
cycles that the ranking still needs after the hold. The ranking and its
buffers are the same at both lane counts. At one lane the first part is
longer by six row times and the gap before the frame, 7 x 512 = 3,584
cycles.

4. Registers
============

4.1 Access
----------

Registers are 32-bit words addressed by ``reg_addr``. Bits that a register
does not define read 0 and ignore writes. Addresses that are not listed read
0, ignore writes, and are acknowledged like any other access.

4.2 Map
-------

The register map is listed below. Configuration registers (type SH) are
shadow registers: a write changes the shadow set, and a read returns it.

======== ============ ==== ======== ============================================
Address  Name         Type Reset    Bits and function
======== ============ ==== ======== ============================================
0x0000   ID           RO   4C4C4502 Block identifier, 4C4C4501 in release 1.x
0x0001   STATUS       W1C  0        [0] LINE_ERR, [1] MARKER_ERR, [2] OVERFLOW,
                                    sticky, cleared by writing 1; an event in
                                    the cycle of the clearing write leaves its
                                    flag set; [3] ARMED (read only)
0x0002   COMMIT       WO   0        [0] 1 arms the shadow set, reads 0
0x0003   PROFILES     RO   0        Profiles sent, wraps at 2^32
0x0004   POINTS       RO   0        Revision B only. [9:0] columns with a point
                                    in the last profile sent (section 4.5);
                                    release 1.x reads 0
0x0010   KG0          SH   545      [11:0] G0, s12.11
0x0011   KG1          SH   436      [11:0] G1
0x0012   KG2          SH   224      [11:0] G2
0x0013   KG3          SH   74       [11:0] G3
0x0015   KD1          SH   194      [11:0] D1
0x0016   KD2          SH   199      [11:0] D2
0x0017   KD3          SH   98       [11:0] D3
0x0018   KE0          SH   0xF0E    [11:0] E0 (-242)
0x0019   KE1          SH   0xF94    [11:0] E1 (-108)
0x001A   KE2          SH   77       [11:0] E2
0x001B   KE3          SH   98       [11:0] E3
0x0020   THRESHOLD    SH   64       [15:0] lambda threshold, u16.4
0x0021   WS           SH   4        [7:0] strength weight
0x0022   WP           SH   1        [7:0] previous-profile weight
0x0023   WJ           SH   2        [7:0] jump weight
0x0024   CAPP         SH   256      [9:0] previous-profile distance cap, 1/32 px
0x0025   CAPJ         SH   256      [9:0] jump distance cap, 1/32 px
0x0026   MINSCORE     SH   0        [20:0] minimum score, s21
0x0027   CALMODE      SH   0        [0] 1 applies the calibration polynomials
0x1000   CAL window   RW   none     Calibration coefficients, see 4.4
to
0x1FFF
======== ============ ==== ======== ============================================

A STATUS flag reads 1 from the third ``clk`` cycle after its event: the
transfer that breaks a rule of section 2, or for OVERFLOW the skipped frame's
first update.

4.3 Shadow set and commit
-------------------------

The filters, the solver and the ranking use the active set, which the
shadow set replaces whole at the start of a frame. The rules are:

* A write to COMMIT with bit 0 set sets ARMED.
* A write to any SH register clears ARMED.
* A pair with ``pix_sof`` accepted while ARMED is set copies the whole shadow
  set to the active set and clears ARMED. ARMED is taken as it was at the
  start of that cycle, and the copy takes the shadow values from before any
  write in the same cycle.
* A COMMIT in the same cycle as such a ``pix_sof`` sets ARMED again, for the
  next frame.

A frame therefore never sees part of a set, and a host that writes after a
commit must commit again. The ranking of a frame copies its weights when it
starts, within 100 cycles of the frame's last transfer and before the next
``pix_sof`` can arrive, so it uses the set that was active during its frame.

4.4 Calibration window
----------------------

Each column has six coefficients (ax, bx, cx, az, bz, cz, each s16). Pair q
(columns 2q and 2q+1) occupies word addresses 0x1000 + 8q + j:

=== ================== ==================
j   Bits [31:16]       Bits [15:0]
=== ================== ==================
0   bx of column 2q    ax of column 2q
1   az of column 2q    cx of column 2q
2   cz of column 2q    bz of column 2q
3   bx of column 2q+1  ax of column 2q+1
4   az of column 2q+1  cx of column 2q+1
5   cz of column 2q+1  bz of column 2q+1
6-7 reserved           reserved
=== ================== ==================

The coefficients are held in three single-port SRAMs, which a core reset does
not clear (section 6.1). Reserved words read 0 and ignore writes.

The calibration pass reads the coefficients of one pair for each beat during
the ranking. A register access to the window takes the SRAM port in any
``clk`` cycle in which the calibration unit takes no beat, also between two
beats of a profile. The ranking is never delayed by a register access, and
the access waits only while beats are taken in consecutive cycles. That wait
is at most 520 ``clk`` cycles, whatever ``prof_tready`` does: the ranking
holds at most 8 beats of a profile in its buffer when the next profile's
pass begins, and a pass has 512 beats.

A write reaches every beat that has not yet read its coefficients. When
``reg_ack`` rises, at most 7 untransferred beats have already read theirs:
5 in the calibration unit's pipeline and output buffer, and 2 in the output
unit (``prof_tdata`` and its skid register). Let p be the first beat of the
current profile that has not been transferred when ``reg_ack`` rises. A
write to the words of pair q then applies as the table below states.

============ ==============================================================
Pair q       The write applies
============ ==============================================================
q >= p + 7   To the current profile
q < p        From the next profile on, if beat q of the current profile was
             transferred before ``reg_req`` rose and q >= p - 505
Otherwise    To the current profile or from the next one on
============ ==============================================================

Beats transferred before ``reg_req`` rose always carry the old words. The
condition q >= p - 505 matters only near the end of a profile, when beat q of
the next profile may already be among the 7 beats. With ``prof_tready`` low
from before ``reg_req`` rises until ``reg_ack`` rises, only the pairs from p
to p + 6 are in doubt.

4.5 Points of a profile (revision B)
------------------------------------

Revision B (level ``lle_eco1``) counts the columns with a point in each
profile, so that a host sees how much of the line was found without reading
the stream. A column has a point when its X field is not 16'h8000, which
holds in both calibration modes (specification section 7.3 gives the beat
layout). Columns 0 to 2 and 1,021 to 1,023 never have a point, so POINTS is
at most 1,018 and bits [31:10] read 0. Release 1.x has no POINTS register,
and address 0x0004 reads 0 there.

The count follows the transfers of the stream, not the beats that the block
offers. The rules are:

* POINTS takes the count of a profile in the ``clk`` cycle in which its last
  beat (``prof_tlast``) is transferred, and holds it from the next rising
  edge on. With ``prof_tready`` held low over the last beat the update waits
  for the transfer, however long.
* A core reset clears POINTS to 0, also in the middle of a profile. The
  beats of a profile cut by the reset are never counted, so POINTS reads 0
  until the last beat of the next whole profile is transferred.
* A frame skipped by an overflow gives no profile and leaves POINTS
  unchanged.
* A read returns the value that POINTS held in some ``clk`` cycle between
  the rise of ``reg_req`` and the rise of ``reg_ack``. A read whose
  ``reg_req`` rises after the last beat's transfer returns the new count,
  one whose ``reg_ack`` rises before that transfer returns the old count,
  and a read that spans the update may return either, but no other value.

5. Register handshake
=====================

The register port is a four-phase handshake on ``reg_clk``:

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. These must stay stable while ``reg_req`` is high.
2. The block performs the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid from the edge that raises ``reg_ack``
   until ``reg_ack`` falls.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` again once it
   has seen ``reg_ack`` low.

Cycle by cycle, with S the ``reg_clk`` edge that first samples ``reg_req``
high: the request is captured at S, reaches the core after its two-flop
synchronizer (two or three ``clk`` cycles), and is performed in the next
``clk`` cycle. The completion returns through a two-flop synchronizer in the
``reg_clk`` domain, and ``reg_ack`` rises two or three ``reg_clk`` cycles
after the core completes. A register access outside the calibration window
takes 4 to 5 ``reg_clk`` cycles from S to ``reg_ack``. An access to the
calibration window adds 4 ``clk`` cycles in the core and the wait for the
SRAM port, at most 520 ``clk`` cycles (section 4.4). At the nominal clocks,
and with no reset during the access, every register access therefore raises
``reg_ack`` within 5 + ceil((4 + 520) x 8.0 / 40.0) = 110 ``reg_clk`` cycles
after S, whatever ``prof_tready`` does. The bound is the same at one lane,
because the calibration pass has 512 beats at both lane counts.
``reg_ack`` falls 3 to 4 ``reg_clk`` cycles after the edge that first samples
``reg_req`` low.

The address, data and write enable held for the core, and the read data held
for ``reg_rdata``, have no reset, and each side keeps them unchanged until the
other side has seen the request or completion fall. A reset of one side
therefore never changes an access that the other side is performing.

6. Resets
=========

The core reset ``rst_n`` is sampled by a two-flop synchronizer of ``clk``, so
the core enters and leaves reset on ``clk`` edges. The register-port reset
``reg_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer of ``reg_clk``. In ``test_mode`` both synchronizers are bypassed
and the ports drive the resets directly.

In functional mode the core enters reset on the second or third rising
``clk`` edge after ``rst_n`` falls, and leaves it on the second or third
rising edge after ``rst_n`` rises. Until it enters reset the block works
normally. ``clk`` must run while ``rst_n`` is low, and ``rst_n`` must be held
low for at least 4 ``clk`` cycles: the core may enter reset as late as the
third rising edge, and it clears the SRAM enables on the fourth. The other
control registers of the core are cleared as it enters reset, and the sweeps
of section 6.1 run after it leaves.

``reg_rst_n`` must be held low for at least 4 ``reg_clk`` cycles, with
``reg_clk`` running. Otherwise ``reg_clk`` may stop while ``reg_req`` and
``reg_ack`` are both low.

6.1 Core reset
--------------

While the core is in reset, the pixel input accepts no pair, ``prof_tvalid``
is low, and no register access is performed. An access that the core
completed before it entered reset is acknowledged as usual. A register request that is pending in the
``reg_clk`` domain waits and is performed after the core reset ends, on the
reset values of the registers. The core starts its first access 20 cycles
after the reset ends, so that read data held for the register port never
changes while it is being captured. Note that a request is seen as a level:
if ``reg_req`` is still high when the core reset ends, even after ``reg_ack``,
the access is performed again on the reset values.

After the core reset ends, the configuration, status and counters hold their
reset values. The pixel input waits for ``pix_sof`` without flagging an
error. A frame may start in the first cycle after the reset ends, because its
first candidate update comes at least six row times later, after the sweep.

The registers on the SRAM inputs change only on ``clk`` edges, so an access
that a memory has begun is never cut. The contents of the memories after a
core reset are listed below.

======================= ======================================================
Memory                  Contents after a core reset
======================= ======================================================
Row buffers (6)         Undefined. A frame starts at ``pix_sof`` and writes
                        each row before any row is read.
Candidate table (3)     Cleared by a sweep of 512 cycles after the reset.
Previous profile (1)    Valid bits cleared by the same sweep, so the first
                        profile is ranked without a previous profile.
Calibration (3)         Kept, every word.
======================= ======================================================

A window write that the core had started when it entered reset is either
written whole or not at all. Unless the register port had already
acknowledged it, the port still holds the request, and the core performs the
write again after the reset. The word then holds the written value, and
``reg_ack`` rises once for the write. If ``reg_rst_n`` is also asserted, the
register port drops the request (section 6.2), and the word holds either its
old value or the written one.

6.2 Register-port reset
-----------------------

While ``reg_rst_n`` is low, ``reg_ack`` is low and no request is captured.
The core keeps running frames. An access that the core has already seen is
completed whole in the core domain, and the completion is dropped by the
register port. An access that the core has not yet seen is either completed
whole or not performed at all. After the reset ends, a new request waits
until the core has finished any access in flight, and is then performed. A
register-port reset alone changes no register of the core.
