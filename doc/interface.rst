Mulgara-EC interface
====================

This document gives everything that can be seen at the ports of ``mulgara`` and in its registers, with the outcome
wherever two requests can meet on one address or resource. The function behind it is in the specification.

Ports
-----

Every port that switches has a register right behind it, with only buffers between pin and flop, except
``s_axi_rready`` and ``s_axi_bready``. Those two gate the next state of the ``rvalid`` and ``bvalid`` registers
directly, because an AXI slave must know of a completed handshake in the cycle that completes it (see AXI4-Lite
below).

=================  =====  =========  =====  ======================================================================
port               width  direction  clock  function
=================  =====  =========  =====  ======================================================================
clk                1      in                core clock, 120 MHz
aclk               1      in                AXI clock, 60 MHz, rising with every second rising edge of ``clk``
rst_n              1      in                core reset, asserted low, asynchronous
aresetn            1      in                AXI reset, asserted low, asynchronous
rx_valid           1      in         clk    receive sample strobe, one cycle per sample
rx_i, rx_q         16     in         clk    receive sample, two's complement
tx_valid           1      out        clk    cancelled sample strobe, one cycle per sample
tx_i, tx_q         16     out        clk    cancelled sample, two's complement
s_axi_awvalid      1      in         aclk   write address valid
s_axi_awready      1      out        aclk   write address ready
s_axi_awaddr       13     in         aclk   write byte address
s_axi_wvalid       1      in         aclk   write data valid
s_axi_wready       1      out        aclk   write data ready
s_axi_wdata        32     in         aclk   write data
s_axi_wstrb        4      in         aclk   write byte strobes
s_axi_bvalid       1      out        aclk   write response valid
s_axi_bready       1      in         aclk   write response ready
s_axi_bresp        2      out        aclk   write response, OKAY (00) or SLVERR (10)
s_axi_arvalid      1      in         aclk   read address valid
s_axi_arready      1      out        aclk   read address ready
s_axi_araddr       13     in         aclk   read byte address
s_axi_rvalid       1      out        aclk   read data valid
s_axi_rready       1      in         aclk   read data ready
s_axi_rdata        32     out        aclk   read data
s_axi_rresp        2      out        aclk   read response, OKAY (00) or SLVERR (10)
alarm_raw          1      out        clk    raw margin alarm
alarm_residual     1      out        clk    residual margin alarm
irq                1      out        clk    interrupt, active high, level
scan_en            1      in         clk    scan shift enable, 0 in functional mode
test_mode          1      in                test mode, bypasses the reset synchronizers, 0 in functional mode
scan_in            8      in         clk    scan chain inputs
scan_out           8      out        clk    scan chain outputs
=================  =====  =========  =====  ======================================================================

The supplies ``VDD`` and ``VSS`` are the vertical TopMetal1 straps.

Sample interface
----------------

You drive ``rx_valid`` high for one ``clk`` cycle with the sample on ``rx_i`` and ``rx_q``, at most once every 25 cycles
(every 32 at 16 lanes, below) and normally every 58 or 59. The cancelled sample leaves on ``tx_i`` and ``tx_q`` with
``tx_valid`` high for one cycle, two cycles after the edge that sampled ``rx_valid``, in the order the samples came. The
block never stalls the stream. A strobe that comes within 24 cycles of the previous one is an overrun: that sample is
still cancelled and output, with the last complete estimate, and ``IRQ_STATUS.OVERRUN`` is set. While the core's
internal reset is asserted (Resets, below), up to and including the edge at which it releases, ``rx_valid`` is ignored
and ``tx_valid`` is low.

At 16 lanes the correlator needs strobes at least 32 cycles apart. Closer strobes overwrite residual history before
the run reads it, and that run's residual profile, peaks, taps and residual alarm are then undefined.

AXI4-Lite
---------

The slave follows AXI4-Lite with a 13-bit byte address and 32-bit data. It holds one transfer at a time. It raises
``awready`` and ``wready`` together, for one cycle, once both ``awvalid`` and ``wvalid`` have been seen, and
``arready`` for one cycle once ``arvalid`` has been seen. It then answers on B or R, and it takes no new transfer until
that answer has completed. The answer is delivered exactly once, whether ``bready`` and ``rready`` are held high or
toggled, so a master may keep them high and issue requests back to back.

When a write (``awvalid`` and ``wvalid`` both high) and a read are both waiting while the slave is idle, the write is
taken first.

An address whose two low bits are not zero is answered with SLVERR, and a write there has no effect. A read of an
unmapped address returns zero with OKAY. A write to an unmapped or read-only address is ignored with
OKAY. Only the bytes with their strobe set are written. A register write takes effect in the ``clk`` domain before the
B answer is given, so a read that follows the answer sees it.

A write takes effect at the second ``clk`` edge after its AW/W handshake. A read returns the register as it stands after
the first ``clk`` edge after its AR handshake. While the core is out of reset, ``bvalid`` or ``rvalid`` rises at the
second ``aclk`` edge after the handshake. An aligned profile read while ``STATUS.PROF_VALID`` is 1 takes four ``clk``
cycles more, and up to 40 more while the reduction network writes that SRAM. A request behind a profile read that an
AXI reset abandoned can also take up to 40 ``clk`` cycles more. The section "Resets" gives the answer to a request that
a core reset catches.

Register map
------------

All registers are 32 bits wide, and the bits column gives each field's width. Bits not listed read as zero and ignore
writes. Every field is reset by ``rst_n`` to the value shown, except ``STATUS.CORE_RESET`` (below). W1C bits are
cleared by writing 1. RAZ/WI addresses read as zero and ignore writes, with OKAY. No read has a side effect.

The alarm interrupts by direction (``ALARM`` on a rise only, and bit 3 ``ALARM_FALL`` of ``IRQ_ENABLE`` and
``IRQ_STATUS``) are release 1.2's. Release 1.1 sets ``ALARM`` on any change of either alarm and reads bit 3 of both
words as zero.

=======  ==============  =====  ===========  ======  =====  ============================================================
offset   register        bits   field        access  reset  function
=======  ==============  =====  ===========  ======  =====  ============================================================
0x000    CTRL            0      CANCEL       RW      1      subtract the estimate
0x000                    1      ADAPT        RW      1      let tap control update the taps
0x000                    2      HOLD         RW      0      skip profile writes from the next run on
0x004    QSHIFT          3:0    SHIFT        RW      11     quantizer shift for both 4-bit streams
0x008    MU              3:0    MU           RW      1      tap step of 2^-MU
0x00C    MIN_LAG         8:0    MIN_LAG      RW      4      smallest lag that can be a peak (0 acts as 1)
0x010    KEEP            7:0    KEEP         RW      96     a free lag takes a tap when mag x 256 >= P x KEEP
0x014    ALARM_RAW       7:0    THRESHOLD    RW      96     raw alarm when mag x 256 >= P x THRESHOLD
0x018    ALARM_RES       7:0    THRESHOLD    RW      96     residual alarm when mag x 256 >= P x THRESHOLD
0x01C    POWER_FLOOR     15:0   FLOOR        RW      1      runs with residual power below max(FLOOR, 1) leave taps and
                                                            alarms
0x020    IRQ_ENABLE      0      DONE         RW      0      let ``IRQ_STATUS.DONE`` raise ``irq``
0x020                    1      ALARM        RW      0      let ``IRQ_STATUS.ALARM`` raise ``irq``
0x020                    2      OVERRUN      RW      0      let ``IRQ_STATUS.OVERRUN`` raise ``irq``
0x020                    3      ALARM_FALL   RW      0      let ``IRQ_STATUS.ALARM_FALL`` raise ``irq``
0x024    IRQ_STATUS      0      DONE         W1C     0      set by profile done
0x024                    1      ALARM        W1C     0      set when either alarm rises (0 to 1) at the end of a run
0x024                    2      OVERRUN      W1C     0      set by an overrun
0x024                    3      ALARM_FALL   W1C     0      set when either alarm falls (1 to 0) at the end of a run
0x028    STATUS          0      ALARM_RAW    RO      0      state of ``alarm_raw``
0x028                    1      ALARM_RES    RO      0      state of ``alarm_residual``
0x028                    2      BUSY         RO      0      a run is busy
0x028                    3      HOLD_ACTIVE  RO      0      the hold value captured at the last run's start
0x028                    4      PROF_VALID   RO      0      the profile SRAMs hold a complete profile
0x028                    8      CORE_RESET   W1C     1      the core has been in reset since this bit was last cleared
0x02C    PROF_COUNT      15:0   COUNT        RO      0      runs whose profiles were written completely, wrapping
0x030    RUN_COUNT       15:0   COUNT        RO      0      runs started, wrapping
0x034    TAP_COUNT       15:0   COUNT        RO      0      tap copies into the active bank, wrapping
0x038    RAW_POWER       15:0   POWER        RO      0      zero-lag power P of the raw path, last run, 0 to 32,768
0x03C    RES_POWER       15:0   POWER        RO      0      zero-lag power P of the residual path, last run, 0 to 32,768
0x040    RAW_PEAK        25:17  LAG          RO      0      lag of the raw block peak of the last run, 0 if it had none
0x040                    16:0   MAG          RO      0      magnitude ``|v.re| + |v.im|`` of that peak, 0 if none
0x044    RES_PEAK        25:17  LAG          RO      0      lag of the residual block peak of the last run, 0 if none
0x044                    16:0   MAG          RO      0      magnitude of that peak
0x048    reserved        31:0                RAZ/WI  0      0x048 to 0x078
0x07C    CAPABILITY      7:0    LANES        RO      16     number of correlator lanes, 16 by default and 32 in a
                                                            32-lane build
0x07C                    15:8   TAPS         RO      16     number of taps
0x080    reserved        31:0                RAZ/WI  0      0x080 to 0x0FC
0x100    TAP_DELAY[t]    8:0    DELAY        RO      0      active delay of tap t, 0 for an unused tap, at 0x100 + 8t,
                                                            t = 0 to 15
0x104    TAP_COEF[t]     31:16  RE           RO      0      real part of the active coefficient of tap t, Q1.15, at
                                                            0x104 + 8t, t = 0 to 15
0x104                    15:0   IM           RO      0      imaginary part of that coefficient, Q1.15
0x180    reserved        31:0                RAZ/WI  0      0x180 to 0x1FC
0x200    PEAK[i]         25:17  LAG          RO      0      lag of entry i of the last run's residual peak list, at
                                                            0x200 + 4i, i = 0 to 15, strongest first
0x200                    16:0   MAG          RO      0      magnitude of entry i, both fields 0 where the list is
                                                            shorter
0x240    reserved        31:0                RAZ/WI  0      0x240 to 0xFFC
0x1000   RAW_PROFILE[k]  31:16  RE           RO      0      rhe(v.re, 2) of raw lag k, two's complement, at 0x1000 + 4k,
                                                            k = 0 to 511
0x1000                   15:0   IM           RO      0      rhe(v.im, 2) of raw lag k, two's complement
0x1800   RES_PROFILE[k]  31:16  RE           RO      0      rhe(v.re, 2) of residual lag k, at 0x1800 + 4k, k = 0 to 511
0x1800                   15:0   IM           RO      0      rhe(v.im, 2) of residual lag k
=======  ==============  =====  ===========  ======  =====  ============================================================

``CORE_RESET`` lives in the AXI slave and is reset to 1 by ``aresetn``. A write of 1 clears it only while the core is
out of reset. The other bits of ``STATUS`` and every other register live in the register file.

The reset word of each register, the moment at which a write takes effect, and what changes a register without a
write are as follows. No write is refused while a run is busy.

==============  ==========  ============================================  ==============================================
register        reset word  a write                                       changes without a write
==============  ==========  ============================================  ==============================================
CTRL            0x00000003  ``CANCEL`` applies from the next sample that  never
                            reaches the subtract. ``ADAPT`` and ``HOLD``
                            are captured at the next run's start.
QSHIFT          0x0000000B  applies from the next sample that reaches     never
                            either quantizer
MU              0x00000001  captured at the next run's start              never
MIN_LAG         0x00000004  captured at the next run's start              never
KEEP            0x00000060  captured at the next run's start              never
ALARM_RAW       0x00000060  captured at the next run's start              never
ALARM_RES       0x00000060  captured at the next run's start              never
POWER_FLOOR     0x00000001  captured at the next run's start              never
IRQ_ENABLE      0x00000000  ``irq`` follows one ``clk`` cycle later       never
IRQ_STATUS      0x00000000  A 1 clears its bit if the strobe of byte 0    Every profile done sets ``DONE``, also in a
                            is set. ``irq`` follows one ``clk`` cycle     held run. When a run is done, a rise of either
                            later.                                        alarm sets ``ALARM`` and a fall of either sets
                                                                          ``ALARM_FALL``, so one alarm rising and the
                                                                          other falling sets both. ``ALARM`` and
                                                                          ``ALARM_FALL`` are set one ``clk`` cycle after
                                                                          the alarm outputs change. A run below the
                                                                          power floor changes no alarm and sets neither.
                                                                          An overrun sets ``OVERRUN`` at E2 of the later
                                                                          sample. An event in the cycle of a clear wins.
STATUS          0x00000100  A 1 in bit 8 clears ``CORE_RESET`` if the     ``BUSY`` rises and ``HOLD_ACTIVE`` takes
                            strobe of byte 1 is set and the core is out   ``CTRL.HOLD`` when a run starts. ``BUSY``
                            of reset. The other bits ignore writes.       falls, and the alarms may change, when the run
                                                                          is done. ``PROF_VALID`` is set by the first
                                                                          complete profile. Either reset sets
                                                                          ``CORE_RESET``.
PROF_COUNT      0x00000000  ignored                                       increments at the profile done of a run that
                                                                          wrote its profiles
RUN_COUNT       0x00000000  ignored                                       increments when a run starts
TAP_COUNT       0x00000000  ignored                                       increments at each tap copy, which comes at
                                                                          the start of the first run after a run that
                                                                          updated the taps
RAW_POWER       0x00000000  ignored                                       loaded when the run is done
RES_POWER       0x00000000  ignored                                       loaded when the run is done
RAW_PEAK        0x00000000  ignored                                       loaded when the run is done
RES_PEAK        0x00000000  ignored                                       loaded when the run is done
CAPABILITY      0x00001010  ignored                                       never, and 0x00001020 in a 32-lane build
TAP_DELAY[t]    0x00000000  ignored                                       loaded at a tap copy, at E3 of the last sample
                                                                          of a block whose end starts a run
TAP_COEF[t]     0x00000000  ignored                                       loaded at a tap copy, as ``TAP_DELAY``
PEAK[i]         0x00000000  ignored                                       loaded when the run is done
RAW_PROFILE[k]  0x00000000  ignored                                       written pass by pass during a run that
                                                                          captured ``HOLD`` as 0, and read as zero while
                                                                          ``STATUS.PROF_VALID`` is 0
RES_PROFILE[k]  0x00000000  ignored                                       as ``RAW_PROFILE``
reserved        0x00000000  ignored                                       never
==============  ==========  ============================================  ==============================================

Profiles and the read window
----------------------------

Both profile SRAMs are written during a run, pass by pass, the raw profile first, and profile done is raised when the
residual profile is complete. A run starts at the end of every block at 32 lanes (every second block at 16 lanes), and
its first pass writes raw lags 512 - LANES to 511 about 300 cycles after it starts. At 32 lanes, profile done comes
about 8,400 cycles after the block's last sample and the next run's first writes about 6,600 cycles after that, so a
host that reads all 1,024 words at eight ``aclk`` cycles a word would mix two blocks. At 16 lanes, the default,
profile done comes about 16,450 cycles after the block's last sample and the next run's first writes about 13,900
cycles after that, which is room for one pass over both profiles at that rate, but not with other traffic between.

To read one block's profiles in full, you set ``CTRL.HOLD``, clear ``IRQ_STATUS.DONE``, wait until ``DONE`` is set
again, and read. The hold value is captured once per run at its start, for both profiles, so a run whose writes are
skipped leaves the SRAMs exactly as the last complete run wrote them. ``STATUS.HOLD_ACTIVE`` shows the value that the
latest run captured. ``PROF_COUNT`` increases, and ``STATUS.PROF_VALID`` is set, only when a run has written both
profiles completely. When you clear ``CTRL.HOLD``, the next run writes again. Without ``HOLD``, ``PROF_COUNT`` does not
show a mix, because a run's passes write before its profile done.

Profile done comes before tap control has finished the run. ``RAW_POWER``, ``RES_POWER``, ``RAW_PEAK``, ``RES_PEAK``,
``PEAK``, the alarms and ``STATUS.BUSY`` change together when the run is done, at most 300 ``clk`` cycles after profile
done, so read them once ``STATUS.BUSY`` is 0.

Until a profile has been written completely since the core reset ended (``STATUS.PROF_VALID`` is 0), every profile
word reads as zero.

Conflicts and their outcome
---------------------------

========================================  ============================================================================
case                                      outcome
========================================  ============================================================================
aligned AXI profile read while            The read waits until the SRAM is free, at most 40 ``clk`` cycles, and then
``STATUS.PROF_VALID`` is 1 and the        returns the word as it stands after the write burst.
reduction network writes that SRAM
profile read in the same run as a write   The word returned is the one in the SRAM at the read, from the current run
to the same lag, while                    if its pass has written it, otherwise from the previous complete run.
``STATUS.PROF_VALID`` is 1
profile read while ``STATUS.PROF_VALID``  Zero, answered as a register read, whether or not the reduction network
is 0                                      writes that SRAM meanwhile; the SRAM is not read.
HOLD written during a run                 The run goes on with the value captured at its start. The new value applies
                                          from the next run.
any parameter written during a run        ``ADAPT``, ``MIN_LAG``, ``MU``, ``KEEP``, ``ALARM_RAW``, ``ALARM_RES`` and
                                          ``POWER_FLOOR`` are captured at each run's start, as HOLD is.
``QSHIFT`` or ``CTRL.CANCEL`` written     Applies from the next sample that reaches the quantizer or the subtract.
tap update against a MAC run              New taps wait in the shadow bank. All 16 are copied into the active bank at
                                          E3 of the last sample of a block whose end starts a run, before that
                                          sample's MAC run reads any tap. A run never sees a mix of two sets.
reading the taps                          ``TAP_DELAY`` and ``TAP_COEF`` show the active bank. Reading ``TAP_COUNT``
                                          before and after tells you whether a copy came in between.
two strobes within 24 cycles (overrun)    The later sample is cancelled with the last complete estimate, its write to
                                          ``u_canc_hist`` takes the SRAM port, the MAC run in progress is abandoned
                                          and started again for the later sample, and ``IRQ_STATUS.OVERRUN`` is set.
W1C write to ``IRQ_STATUS`` in the cycle  The event wins and the bit stays set. This holds for each of bits 0 to 3.
an event sets the same bit
W1C write of ``ALARM_FALL`` without the   The bit stays set, as for bits 0 to 2. Only byte 0's strobe clears it.
strobe of byte 0
run in which one alarm rises and the      ``ALARM`` and ``ALARM_FALL`` are both set in the same cycle.
other falls
write and read waiting together           The write is taken first.
========================================  ============================================================================

Resets
------

Each reset pin is registered through a two-flop synchronizer of its own clock, so the internal reset of a domain
asserts at the second rising edge of its clock after the pin falls and releases at the second rising edge after the
pin rises. Its clock must run for at least three cycles while the pin is low.

========================================  ============================================================================
case                                      outcome
========================================  ============================================================================
``rst_n`` asserted, slave idle            The slave keeps ``awready``, ``wready`` and ``arready`` low from the first
                                          ``aclk`` edge that sees the core's internal reset until the first that sees
                                          it released. ``STATUS.CORE_RESET`` is set. ``IRQ_STATUS`` and
                                          ``IRQ_ENABLE`` read 0 in every bit, ``ALARM_FALL`` included, and ``irq``
                                          is low.
``rst_n`` asserted while a request is     A request whose acknowledge the slave has not yet seen is answered with
in the register file                      SLVERR, with read data zero. It is answered at the first ``aclk`` edge after
                                          the core's internal reset asserts. A write among them may or may not have
                                          been performed, and the core reset clears its effect either way.
``rst_n`` asserted while a read waits     As above: SLVERR and zero, and the slave is free for the next transfer after
for a profile SRAM                        the core's reset releases.
``rst_n`` released                        The core starts from sample 0 and block 0. A transfer that the master
                                          presents in the first ``aclk`` cycle after the pin rises is held off by the
                                          ready signals until the core's reset has released, and is then served.
``aresetn`` asserted, core running        The slave drops every valid and ready output and forgets its transfer. The
                                          core runs on with its registers, ``IRQ_STATUS.ALARM_FALL`` and
                                          ``IRQ_ENABLE.ALARM_FALL`` included. A write that the register file had
                                          already performed stays applied. A request that it had not yet taken is
                                          withdrawn and never performed.
``aresetn`` asserted while a read waits   The register file finishes or abandons the access, lowers its acknowledge
for a profile SRAM                        once it sees the request withdrawn, and never answers it. The next request
                                          after the slave's reset releases gets its own answer.
``aresetn`` released                      A transfer presented in the first ``aclk`` cycle after the pin rises is held
                                          off until the slave's reset has released, and is then served.
========================================  ============================================================================

Timing at the ports
-------------------

======================================  ===============================================
ports                                   budget outside the block
======================================  ===============================================
``rx_*``                                input delay 5.4 ns of 8.33
``tx_*``                                output delay 5.4 ns of 8.33, 20 fF load
``s_axi_*``                             input and output delay 7.5 ns of 16.66
``alarm_raw``, ``alarm_residual``,      output delay 3.3 ns of 8.33
``irq``
``scan_in``, ``scan_out``               20 ns of the 40 ns shift period
======================================  ===============================================

Budgets count from the mean arrival of the clock at the block's registers. The chip must keep the pin-to-pin skew of
``aclk`` against ``clk`` within 0.3 ns, which the block's timing already allows for.
