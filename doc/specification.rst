Mulgara-EC specification
========================

Mulgara-EC sits between the receive converters and the transmit chain of a DAB+ on-channel repeater. Every receive
sample has the echo of the repeater's own output subtracted from it before it leaves, and in the background the block
measures the echo that is left. It does this with two autocorrelation profiles of 512 lags, one of the raw input and
one of the cancelled output, and uses the residual profile to steer its 16 canceller taps. The raw profile tells you
how much isolation the antennas give, and the residual profile tells you how much the canceller adds.

The block is hardened as one flat level, ``mulgara``, on IHP SG13G2 at 120 MHz. It holds about 43,000 placed cells
(release 1.1) and five single-port SRAMs. The ports, the register map and the outcome of every conflict that software or the
neighbouring blocks can cause are in the interface document. This document describes the function bit by bit, the
pipeline, the floorplan and the clocking, and derives the main sizes and margins.

Block diagram
-------------

::

    rx_*  -->  front end  ------------------------------------------------>  tx_*
                 |   ^ estimate                  |  4-bit raw and residual samples
                 |   |                           v
                 |  canceller MAC  <--+     history buffers (u_raw_hist, u_res_hist)
                 |   |  u_canc_hist   |          |  current sample and delay chain input
                 |   v                |          v
                 |  active taps       |     correlator, LANES lanes
                 |                    |          |  accumulators at each pass end
                 |                    |          v
                 |               shadow taps  reduction network --> u_prof_raw, u_prof_res
                 |                    ^          |  pass peaks and zero-lag power
                 |                    |          v
                 |                    +---- tap and alarm control --> alarm_raw, alarm_residual
                 |
    s_axi_*  <-> AXI4-Lite slave (aclk)  <->  register file (clk)  --> irq

Number formats
--------------

Samples on ``rx_*`` and ``tx_*`` are two's complement 16-bit integers. Tap coefficients are Q1.15, so a coefficient
word ``c`` stands for ``c / 2^15`` and covers -1 to 1 - 2^-15. Complex values are written ``re + j im``, and the
conjugate of ``x`` is ``x*``.

Round half to even is used wherever a value loses bits, with the definition of the reference document "Pistas
Educativas No. 112, floating-point multiplier based on Booth's algorithm", section 3 (rounding errors): a fraction above
one half rounds up, a fraction below one half rounds down, and a fraction of exactly one half rounds to the even
neighbour. For an integer ``x`` and a shift ``s`` of 1 or more, ``rhe(x, s)`` is computed as follows.

1. ``q = floor(x / 2^s)`` (an arithmetic shift right) and ``r = x - q * 2^s``, so ``0 <= r < 2^s``.
2. If ``r > 2^(s-1)``, or ``r = 2^(s-1)`` and ``q`` is odd, the result is ``q + 1``. Otherwise it is ``q``.

``rhe(x, 0)`` is ``x``. ``sat(x, n)`` clamps ``x`` to the n-bit two's complement range, -2^(n-1) to 2^(n-1) - 1.

The canceller's four 16 x 16 multipliers use radix-4 Booth recoding. The reference document's section 2.2 (Booth's
algorithm) examines the multiplier two bits at a time, the current bit and the one below it, to choose between adding,
subtracting or skipping the multiplicand. Radix-4 recoding applies the same idea to overlapping groups of three bits
(bits 2i+1, 2i and 2i-1, with bit -1 taken as 0), so each group selects one of 0, +-M and +-2M and a 16-bit multiplier
needs eight partial products. The recoding changes how the product is formed, never its value: every product is the
exact 32-bit two's complement product.

Samples and blocks
------------------

Samples arrive at 2.048 MS/s with ``rx_valid`` high for one cycle, so consecutive strobes are 58 or 59 cycles of
``clk`` apart. The rising edge of ``clk`` that samples ``rx_valid`` high is called E0 of that sample, and Ek is the k-th
rising edge after it. Sample n is the n-th strobe since the core reset ended, counting from 0.

A block is 256 consecutive samples, and block B holds samples 256B to 256B + 255. Block numbers start again from 0
after every core reset.

Front end
---------

The front end holds the port registers and the sample path. Its timing, relative to E0 of sample n, is fixed:

=====  ==========================================================================================================
edge   action
=====  ==========================================================================================================
E0     ``rx_valid``, ``rx_i`` and ``rx_q`` are registered right behind the pins.
E1     The 37-bit differences ``d_i = rx_i * 2^15 - est_i`` and ``d_q = rx_q * 2^15 - est_q`` are registered, where
       ``est`` is the estimate register as it stands between E0 and E1. The raw 4-bit sample is registered.
E2     ``tx_i = sat(rhe(d_i, 15), 16)`` and ``tx_q = sat(rhe(d_q, 15), 16)`` are registered with ``tx_valid``.
E3     ``y[n] = tx`` is written to ``u_canc_hist`` at address ``n mod 512``. The residual 4-bit sample is registered.
=====  ==========================================================================================================

``tx_valid`` is high for exactly one cycle per sample. The latency from E0 to the edge that loads ``tx_valid`` is two
cycles, against a limit of four. The spare two cycles are kept in reserve for the chip and are not to be spent inside
the block.

When ``CTRL.CANCEL`` is 0 the estimate is taken as zero, so ``tx`` equals ``rx`` and the raw and residual profiles agree.

The 37-bit width holds every difference: each tap product is at most 2^31 in magnitude, sixteen of them at most 2^35,
and ``rx * 2^15`` at most 2^30.

**Quantizers.** Both streams are reduced to 4-bit I/Q for the correlator, with the shift ``s = QSHIFT.SHIFT`` (0 to 15,
reset value 11): ``q = sat(rhe(x, s), 4)`` for each of I and Q. The raw stream quantizes ``rx`` (registered at E1), and
the residual stream quantizes ``tx`` (registered at E3). ``QSHIFT`` is read when each sample passes the quantizer, so a
write takes effect from the next sample.

Canceller
---------

The canceller keeps 16 taps. Tap t has a delay ``d_t`` of 0 to 511 samples and a coefficient ``c_t`` (complex Q1.15).
A delay of 0 marks an unused tap, which contributes nothing. After the output ``y[n]`` is written, one run of the
complex multiply-accumulate computes the estimate for the next sample::

    est[n+1] = sum over t of c_t * y[n + 1 - d_t]
    est_i    = sum (c_t.re * y.re - c_t.im * y.im)
    est_q    = sum (c_t.re * y.im + c_t.im * y.re)

with exact integer arithmetic (37 bits). A word ``y[m]`` with ``m < 0``, that is, not yet written since the core reset
ended, reads as zero, so no output depends on SRAM contents from before the reset. The shortest delay, 1, reads
``y[n]`` itself, which is why all 16 taps must finish within one sample period.

The run reads the 16 words one a cycle and registers every read right at the macro, because the macro's clock-to-output
is about 6.45 ns at the slow corner. Its schedule, relative to E0 of sample n, is:

=========  ==================================================================================================
edge       action
=========  ==================================================================================================
E3         ``y[n]`` is written. The active tap bank is loaded from the shadow bank if a tap copy is due (below).
E4 - E19   Read address for tap t = 0 to 15 registered, ``(n + 1 - d_t) mod 512``.
E5 - E20   Read issued at the macro.
E6 - E21   Read data registered at the macro, or forced to zero for an unused tap or an unwritten word.
E7 - E24   Booth partial products, products and accumulation, one tap a cycle.
E25        The estimate register ``est`` is loaded with ``est[n+1]``.
=========  ==================================================================================================

The estimate register is zero after reset. A sample uses the estimate register as it stands between its own E0 and
E1, so sample n + 1 is cancelled with ``est[n+1]`` when its E0 comes 25 or more cycles after E0 of sample n, which the
58-cycle spacing always gives.

**Overrun.** When ``rx_valid`` is sampled high at any of E1 to E24 of sample n, the run for ``est[n+1]`` is abandoned
and ``est`` is not loaded, so sample n + 1 is cancelled with the last complete estimate. ``IRQ_STATUS.OVERRUN`` is
set. The output write of sample n + 1 always takes the SRAM port at its own E3, and the run then starts afresh for
sample n + 1 with the usual schedule.

**Tap banks.** Tap control writes new taps into a shadow bank. At the start of a correlation run (see the correlator),
when a new set is pending, all 16 delays and coefficients are copied into the active bank together at E3 of the
block's last sample. That is the only time the active bank changes, so every MAC run sees one consistent set.

Correlator
----------

The correlator measures, for each block, the autocorrelation of both 4-bit streams at lags 0 to 511. For a path
``x`` (raw ``r`` or residual ``e``) and a lag k::

    A[k] = sum for n = 256B to 256B + 255 of x[n] * x[n-k]*
    A.re = sum (a.re * b.re + a.im * b.im)
    A.im = sum (a.im * b.re - a.re * b.im)        with a = x[n], b = x[n-k]

Each term lies between -112 and 128 in both parts, so each part of ``A`` lies between -28,672 and 32,768 and fits a
17-bit accumulator.

**Runs.** A run correlates one block on both paths. Its start is decided in the cycle between E2 and E3 of the block's
last sample (sample 256B + 255): the run starts when the block number B is 2 or more, so that every sample up to lag
511 has been written since the core reset ended, and no earlier run is still busy. A run is busy from its start until
tap control has finished with it. A block whose end finds a run busy is skipped, and its samples only serve as history.

At the start of a run these values are captured and used for the whole run: ``CTRL.HOLD``, ``CTRL.ADAPT``,
``MIN_LAG``, ``MU``, ``KEEP``, ``ALARM_RAW``, ``ALARM_RES`` and ``POWER_FLOOR``. Software can therefore change them
at any time, and a change takes effect from the next run.

**Passes.** A pass computes ``LANES`` consecutive lags of one path. The raw path goes first, then the residual path,
and each goes from the largest lags down: pass p of a path covers lags ``512 - (p+1) * LANES`` to
``512 - p * LANES - 1``, and a path takes ``P = ceil(512 / LANES)`` passes. Where ``LANES`` does not divide 512, the
lanes of the last pass whose lags would be negative stay idle. Lane j of a pass with base lag b accumulates lag
``b + j``. The current sample ``x[n]`` is broadcast to every lane, and the delayed samples move from lane to lane along
a chain of 8-bit registers. The first samples of the next pass are read into a staging register during idle read
slots of the current pass and loaded into the chain in parallel, so a pass takes about 257 cycles and at most 272.
Reading the oldest history first keeps both paths clear of the write pointer, as the section on sizes shows.

History buffers
---------------

``u_raw_hist`` and ``u_res_hist`` (256 x 32 each) hold the last 1,024 samples of each 4-bit stream, four samples a
word. Sample n sits in word ``(n / 4) mod 256``, in byte ``n mod 4`` (byte 0 in bits 7:0), as ``{i[3:0], q[3:0]}``. A
packing register gathers four samples and writes the word when the fourth arrives. Writes take priority over the
correlator's reads, which the read scheduler places in the free cycles.

Reduction network
-----------------

At the end of a pass every lane copies its accumulators into shadow registers and starts the next pass. The shadow
registers then shift along a 34-bit chain, one lag a cycle, to a single reduction stage at the chain's exit, which
does all the work of the pass while the next pass accumulates. The mean ``M`` of the path, complex, is the one that
the previous run of the same path left (zero for the first run after the core reset). For each lag of the pass:

=============================  ===============================================================================
value                          definition
=============================  ===============================================================================
mean-subtracted value          ``v[k] = A[k] - M``, 18 bits signed in each part
magnitude                      ``mag[k] = |v.re| + |v.im|``, 17 bits unsigned
zero-lag power                 ``P = A[0].re`` before the mean is subtracted, 0 to 32,768
profile word                   ``rhe(v.re, 2)`` in bits 31:16 and ``rhe(v.im, 2)`` in bits 15:0
=============================  ===============================================================================

A pass gives ``LANES`` lags and the next pass takes 256 cycles, so one stage at the chain's exit has time for every
lag. It replaces the 32 sets of subtractors, magnitude adders and comparator trees that a parallel reduction beside
the lanes would need (about 12,000 cells, against about 1,900), and it removes the gather of over a thousand
accumulator bits into the centre of the block, which was the main routing risk. The chain is the only wide traffic
left, and it runs lane to lane.

The divide by 4 keeps the word within 16 bits. With ``A`` and ``M`` within -28,672 to 32,768, ``|v|`` stays within
61,440 and the word within 15,360, so a full-scale input block cannot overflow it and no saturation is needed.

**Sum and mean.** The reduction stage adds each ``A[k]`` (before the mean is subtracted) into the path's sum. When a path's
last pass is done, ``M = rhe(S, 9)`` for each part, the sum over all 512 lags divided by 512, becomes the mean for the
next run of that path. The mean is updated whether the profile is held or not.

**Pass peaks.** The reduction stage finds the pass peak, the lag with the largest ``mag[k]`` among the pass's lags
``k >= max(MIN_LAG, 1)``. A tie goes to the smaller lag. A pass with no such lag has no peak. The block peak of a path
is the largest of its pass peaks, again with ties to the smaller lag, or lag 0 and magnitude 0 if there is none.
Lag 0 only ever gives the power, because the signal's own correlation dominates the first few lags.

**Profile writes.** Each profile word leaves the reduction stage in the cycle after its lag, and is written to
``u_prof_raw`` or ``u_prof_res`` at address k. When the hold
value captured at the run's start is 1, the writes of the whole run are skipped. Profile done is raised when the last
word of the run's residual path has been written, or would have been. An aligned profile read from the AXI side
waits while the reduction network writes that SRAM. Until the first complete profile after a core reset
(``STATUS.PROF_VALID`` 0), the register file answers every profile read with zero without reading the SRAM.

Tap and alarm control
---------------------

Tap control collects the pass peaks of the run. It keeps the 16 strongest residual pass peaks in a list ordered by
magnitude, strongest first, with ties to the smaller lag, and it keeps the raw and residual block peaks and powers.

After profile done it updates the taps, when all of the following hold: ``ADAPT`` was 1 at the run's start, and the
residual power ``P`` is at least ``max(POWER_FLOOR, 1)``. It works down the list, one entry at a time, starting from the
shadow bank, and every tap that an entry steps or takes is marked touched:

1. If an untouched tap has the entry's lag as its delay, the entry steps that tap, ``c = sat(c + step(v), 16)`` for
   each part.
2. Otherwise, if ``mag * 256 >= P * KEEP``, the entry takes the weakest untouched tap: the delay becomes the lag and
   ``c = sat(step(v), 16)``. The weakest tap has the smallest ``|c.re| + |c.im|``, with ties to the lowest tap index.
3. Otherwise the entry is dropped.

The step divides the peak value by the power of two at or above ``P`` and scales it by ``2^-MU`` into Q1.15. With
``e`` the smallest integer for which ``2^e >= P`` and ``h = e + MU - 15``::

    step(v) = rhe(v, h)        when h > 0
    step(v) = v * 2^(-h)       when h <= 0

Over 256 samples, the correlation of a noise-like signal at any one lag has an rms of about 1/23 of the power in each
part, so across some 500 lags the largest noise magnitude reaches about 0.25 of ``P`` in one block of six or so. The
reset value of ``KEEP`` and of both alarm thresholds is therefore 96, that is 0.375 of ``P``, where a noise peak
comes about once in 100,000 blocks. The KEEP fraction applies only to lags that no tap holds, so an existing tap goes on converging whatever the size of
its peak, while noise peaks at free lags cannot take a tap. A second echo inside the same pass is found once the first
has been cancelled, because a pass gives one peak. When the update is done the new set is pending in the shadow bank,
and the next run's start copies it into the active bank.

**Alarms.** When the residual power is at least ``max(POWER_FLOOR, 1)``, the alarms are set at the end of the run:
``alarm_raw`` is ``mag_raw * 256 >= P_raw * ALARM_RAW`` and ``alarm_residual`` is ``mag_res * 256 >= P_res * ALARM_RES``,
where ``mag`` is the path's block peak magnitude and ``P`` its power. Otherwise the alarms keep their state. A run is
done once the alarms and the status registers are updated, and its busy state then ends.

Registers and interrupt
-----------------------

The register file sits in the ``clk`` domain and is reset by ``rst_n``. The AXI4-Lite slave sits in the ``aclk``
domain and is reset by ``aresetn``. The slave holds one request at a time and passes it to the register file by a
four-phase level handshake: the request stays up until it is acknowledged, and the acknowledge stays up until the
request drops. The request's address, data and strobes are held in ``aclk`` registers while it is up, and the
acknowledge's data and response are held in ``clk`` registers while it is up. Because both clocks come from one source
and are timed together, the handshake needs no synchronizer, and neither side depends on the phase of ``clk`` within
``aclk``.

``irq`` is the OR of the bits that are set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``, bits 0 to 3, registered.
Profile done sets ``DONE`` and an overrun sets ``OVERRUN``. When a run is done, a rise of either alarm (0 to 1) sets
``ALARM`` and a fall of either (1 to 0) sets ``ALARM_FALL``, so a run in which one alarm rises and the other falls sets
both. A run below the power floor changes no alarm and sets neither. Release 1.1 set ``ALARM`` on any change and had
no ``ALARM_FALL``.

Resets
------

Each reset pin may be asserted and released at any time. Each is registered through a two-flop synchronizer of its own
clock, for assertion as well as release, so the internal reset of a domain changes only at a clock edge. The clock of a
domain must run while its reset is low, for at least three cycles. Under ``test_mode`` the synchronizer is bypassed,
and the internal reset follows the pin.

Four flops are read by the other domain. The AXI slave reads ``u_regs.core_in_reset`` and ``u_regs.acknowledge``,
which the core's internal reset sets and clears through their reset pins; the paths from the core reset synchronizer
through those pins and the flops' outputs into the ``aclk`` domain are timed by the project's reset crossing check
(``make reset-crossing``), which times the routed database with OpenSTA's clear-to-output arcs enabled, in both modes
at the slow and fast corners, with the uncertainty between the clocks. Sign-off times recovery and removal at the
reset pins but not these arcs. The register file reads ``u_axi.request`` and ``u_axi.axi_in_reset``, which take the
AXI reset through their D inputs, at the first ``aclk`` edge after the slave's internal reset asserts, so every path
from them into the ``clk`` domain starts at a clock-to-output arc that sign-off times. In the shift mode the crossings
start at the reset pins, through the bypass, within the reset bound of half a ``clk`` period; the constraints declare
the reset pins' hold false, so those paths have no hold check. Releases 1.0 to 1.2 cleared and set the slave's two
flops through their reset pins as well, and there the AXI reset's path into ``u_regs.acknowledge_data`` misses setup
at the slow corner by up to 0.503 ns (run r23). On the head's layout run r23 shows every crossing met: from the core
reset into ``aclk``, setup +1.235 ns and hold +1.259 ns at worst over both corners, and no path from the AXI reset.

A core reset (``rst_n``) clears the whole datapath: sample and block counts, taps, means, peaks, alarms, registers and
the fill state of every SRAM, which then read as unwritten. An AXI reset (``aresetn``) clears only the slave. The
interface document gives what each reset does to a transfer in flight.

Clock gating
------------

Clock gates (``sg13g2_slgcp_1`` behind a wrapper, with the test enable on ``scan_en``) switch off the lanes and the
reduction pipeline while no run is busy, and the tap banks and tap control except while a run is busy or a tap copy is
due. Each gate stays open while its unit is busy or its pipeline still holds valid data, so the reduction drains its
last pass, profile done is raised and the tap copy completes.

Below these 12 unit gates, every register bank of 8 or more flops whose load enable is high in under half the
workload's cycles has a gate of its own, 51 in all, so the block holds 63 gates. A bank gate hangs from ``clk``,
``aclk`` or a unit gate's output, never deeper. Its enable is the bank's load enable, or the load enable or the clear
where the bank has a synchronous clear. Each gate's enable must settle before the gate's clock rises, and the gate is
clocked earlier than its flops, so an enable comes from a flop or a few gates after one. Where the exact enable needs
long logic (a comparison, or a count compare), the gate opens on a wider condition that a flop gives a cycle earlier,
and the exact condition stays as a load enable behind the gate. A gate whose flops have a reset value other than zero
also opens while its domain's reset is asserted. The flops reset asynchronously in silicon, but a simulator acts on the
reset's falling edge or a clock edge, and a reset that is already low at time zero would otherwise leave them unknown.
The canceller's MAC pipeline runs ungated, because an overrun abandons and restarts it at any cycle.

Floorplan and clocking
----------------------

The block is a 3:2 landscape rectangle. The core is sized so that the synthesized cells and the macros fill 46% of it,
and the outline is fixed at RTL freeze.

::

                    north: clk aclk rst_n aresetn, s_axi_*, alarm_*, irq
       +---------------------------------+---------------------+---------------------+
       |  AXI slave, registers,          |  u_prof_raw  R0     |  u_prof_res  R0     |
       |  tap and alarm control          |  pins face south    |  pins face south    |
       |                                 +---------------------+---------------------+
     w |  front end         lane group 0      lane group 1                            |
     e |  (rx_*, tx_*)           reduction network                                    |
     s |  canceller MAC     lane group 2      lane group 3                            |
     t +------------------+--+---------------+--+---------------+                     |
       | u_canc_hist  MX  |  | u_raw_hist MX |  | u_res_hist MX |    scan_* pins      |
       +------------------+--+---------------+--+---------------+---------------------+
                    south

All five macros stand flush with the core edge with their pins facing the logic, so the lane traffic never has to
cross a macro. The history buffers sit under the lane array that they feed, the profile SRAMs sit between the
reduction network and the AXI side, and ``u_canc_hist`` sits beside the MAC. Neighbouring macros keep a 20 um gap under
a hard placement blockage. Signals route on Metal2 to Metal5. The grid has Metal1 rails, vertical TopMetal1 straps that
are also the block's supply pins, and horizontal Metal5 straps over the macros that cross their Metal4 supply pins.
TopMetal2 is left to the chip.

``clk`` runs at 120 MHz (8.33 ns) and ``aclk`` at 60 MHz (16.66 ns), with a rising edge of ``aclk`` on every second
rising edge of ``clk``. Both come from the chip's clock generator, so every path between them is timed as
synchronous, and their trees are balanced against each other. The chip's divider can put ``aclk`` up to 0.3 ns after
``clk`` at the pins, by a different amount at each corner, so every path between the two clocks carries 0.3 ns of extra
uncertainty for setup and hold. In scan shift both clocks run at 25 MHz in phase.

The design is one flat level, so timing across a hierarchy of hardened levels does not arise: sign-off times the whole
block at once.

RTL freeze
----------

The RTL is frozen at commit 415468e, which reset the AXI response code. The first full pass from a clean checkout
after it (run r06) built every stage to GDS and the sign-off verdict from that commit's RTL. The outline is fixed in
the flow's configuration at 1,856.16 x 1,236.06 um. A later change to the RTL needs a reason from a report, a review
finding or a failing test, and the commit that makes it names that reason. Release 1.1 changed the RTL in two commits,
9a45ac3 and 2690ee4, which add the bank clock gates for the reasons of the section on power and area recovery. The
outline stays as frozen.

Sizes and margins
-----------------

=====================================  ==================================================================================
item                                   derivation
=====================================  ==================================================================================
sample period                          120 MHz / 2.048 MS/s = 58.6 cycles, so strobes come 58 or 59 cycles apart
block period                           256 x 58.6 = 15,000 cycles
MAC run                                estimate loaded at E25, 33 cycles before the next strobe at the earliest
passes per run                         2 x ceil(512 / LANES), 32 at 32 lanes and 64 at 16 lanes
run length                             32 x 257 = 8,224 cycles at 32 lanes, so every block is correlated; 16,448 at 16 lanes,
                                       longer than one block, so every second block is correlated
history depth                          1,024 samples a buffer, of which a run needs 767 (its 256 and 511 before them)
write pointer margin                   the residual passes start P x 257 cycles after the run starts, for P passes a
                                       path, when the write pointer has used P x 257 / s of the 1,024 - 767 = 257 spare
                                       samples at s cycles a sample, so the history holds while s >= P: 32 cycles at 16
                                       lanes, 16 at 32 lanes
accumulator width                      256 x 128 = 32,768, so 17 bits signed
estimate width                         16 x 2^31 = 2^35 plus rx x 2^15, so 37 bits signed
macro area                             three 512 x 32 at 79,720 um2 and two 256 x 32 at 49,489 um2, 338,137 um2
outline                                (cell area + macro area) / 0.46, at width : height = 3 : 2
=====================================  ==================================================================================

Cell count
~~~~~~~~~~

The requirements estimate about 33,000 placed cells, and the plan sets ``LANES`` to the count that comes nearest. At
16 lanes, the lowest count accepted, release 1.0 synthesizes to 47,483 standard cells and places about 60,000. The
tables give the figures of run r09, the release run (RTL of 415468e), from the synthesis unit report and the final
cell count that ``finish.tcl`` writes.

===============================================  =============  =========  ===========================================
unit (instance)                                  planned cells  synthesis  of which
===============================================  =============  =========  ===========================================
front end (``u_front``)                          800            1,866      170 flops, four quantizers, two rounders
canceller (``u_canc``)                           5,000          17,874     four Booth multipliers of 3,361 each
correlator without reduction (``u_corr``)        16,600         15,655     two lane groups of 6,468 each
reduction network (``u_reduction``)              12,000         2,540      458 flops
tap and alarm control (``u_tapctl``)             3,000          6,373      2,552 flops, 1,060 of them in the peak list
AXI slave and registers (``u_axi``, ``u_regs``)  1,600          3,127      336 flops
resets, SRAM wrappers and top                                   48
total                                            39,000         47,483     7,019 flops and 12 clock gates
===============================================  =============  =========  ===========================================

The plan's 39,000 is for 32 lanes. The largest gaps are the canceller and tap control. Each Booth multiplier keeps its
seven carry-save adders as modules, so the constant bits of the shifted rows and the sign row never reach them, and
ABC's area script rebuilds their three-input XORs from NAND gates. Synthesized alone with the adders flattened, a
multiplier takes 1,357 cells instead of 3,361 (the Booth synthesis record in ``runs/``). Tap control holds the 16-entry
peak list and both tap banks as registers.

Placement then changes the count as follows.

=====================================  =========  =====================================================================
kind                                   cells      cause
=====================================  =========  =====================================================================
synthesized logic                      38,495     ABC's 1,871 buffers are removed at the floorplan
scan flip-flops                        7,019      every flop is replaced one for one by ``sg13g2_sdfrbpq``
clock gates and lockup latch           13
tie cells                              6,774      each flop without a reset gets a tie-high on ``RESET_B``, because
                                                  every flop of the kit has one, and constant inputs get tie cells
clock tree buffers                     1,965      the trees of ``clk`` and ``aclk``, their dummy loads and delay steps
hold buffers                           1,474      fast-corner hold repair on functional and scan shift paths
repair buffers                         4,482      slew, capacitance, fanout and setup repair
antenna diodes                         47
total placed, filler aside             60,269
=====================================  =========  =====================================================================

The count is therefore above the estimate for three reasons: the multipliers map to twice their size, the kit's
reset-only flops bring a tie cell for each register without a reset, and the clock tree and the repair buffers make
up 13% of the placed cells. No function has been added or removed to move the count.

Power and area recovery
-----------------------

Release 1.0 (run r09) signs off at 27.08 mW at the typical corner, with the activity of the workload run on the final
netlist, and places 60,269 cells with 941,641 um2 of standard cells. Release 1.1 takes power and area out of the same
function, at the same outline, pins, macro places and clock insertion delays. This section gives the census of r09
that the changes start from, and what each change is expected to gain. The figures come from ``make census`` and
``make bank-census`` on r09's database and sign-off output, and their full reports are in ``runs/census/``.

Census by kind
~~~~~~~~~~~~~~

Sign-off counts every instance except the macros and the fill cells. By the stage that added them, r09's cells are:

=====================================  ======  ==========  ===================================================
kind                                   cells   area (um2)  cause
=====================================  ======  ==========  ===================================================
synthesized logic                      38,495  342,896     after ABC's 1,871 buffers are removed
scan flip-flops                        7,019   445,742     63.5 um2 each
clock gates and lockup latch           13      399
tie cells                              6,774   49,163      one for each tied pin, 4,624 of them on ``RESET_B``
clock tree, root and trunk             475     12,859
clock tree, delay cells                39      1,486       24 from the tree builder, 15 from the gate and
                                                           clock balancing
clock tree, leaves                     1,068   26,345      buffers that drive sinks
clock tree, dummy loads                384     4,338       the tree builder's load cells, which drive nothing
hold buffers                           1,474   24,070
repair buffers                         4,287   32,643      1,238 on ``scan_en``, 426 on the core reset, 2,509 on
                                                           logic and enable fanout, 114 other
port buffers                           194     1,444
antenna diodes                         47      256
total                                  60,269  941,641
=====================================  ======  ==========  ===================================================

No leaf net is over the kit's fanout limit of 8, and 689 of the 1,596 clock nets are at it. The tree builder made no
clones. Half of the 1,068 leaf nets spread over more than 60 um, the widest over 553 um.

Power by kind
~~~~~~~~~~~~~

Sign-off's power report groups a cell by its outputs, and each cell carries the switching power of the net that it
drives. The clock group (10.33 mW) therefore holds the tree's cells with the wire and pin load of every clock net,
and the sequential group (12.16 mW) holds the flops, whose internal power includes that of their own clock pins.

=========================  ======  ============  ==============  ==========
clock tree level           cells   internal (mW)  switching (mW)  total (mW)
=========================  ======  ============  ==============  ==========
root and trunk             475     1.813         1.601           3.414
delay cells                39      0.514         0.186           0.701
leaves                     1,068   3.447         2.406           5.854
dummy loads                384     0.331         0.000           0.331
clock gates                12      0.024         0.005           0.029
total                      1,978   6.129         4.198           10.329
=========================  ======  ============  ==============  ==========

Of the clock nets' 4.19 mW of switching power, 1.80 mW is wire, 1.18 mW the tree's own input pins and 1.21 mW the
sinks' clock pins, which add up to 20.7 pF. A scan flop that is clocked every cycle and never changes still takes about
5.2 uW (``u_regs/keep``), so a flop's clock costs far more inside the cell than on its pin.

Register banks
~~~~~~~~~~~~~~

The bank census reads the RTL as synthesis does, groups the flops of each module instance by load enable and clock,
and measures each enable in the workload run of 135,257 ``clk`` cycles. Of the 7,036 flops of the RTL, 4,660 already
sit behind the 12 unit gates, and 1,205 are in banks of 8 or more whose enable is high in under half the cycles, most
of them on the free-running clocks.

================================================  =====  ======================  ======================
unit                                              flops  duty of the enables      clock today
================================================  =====  ======================  ======================
AXI slave (request and read data)                 83     0.018                   ``aclk``
canceller (estimate, write pointer)               83     0.017                   ``clk``
correlator control and sample FIFOs               310    0.00003 to 0.364        run gate (0.365)
history buffers (count, write data)               84     0.004 to 0.017          ``clk``
reduction network (sums, power, mean, peak)       212    0.00004 to 0.023        reduction gate (0.365)
front end (``tx`` registers, sample index)        42     0.017                   ``clk``
register file                                     153    0 to 0.012              ``clk``
tap control, tap update, threshold multiplier    238    0.00002 to 0.0006       ``clk``
================================================  =====  ======================  ======================

The table in ``runs/census/`` gives every bank with its enable, clear and logic depth. 17 flops sit in banks whose
enable is high in half the cycles or more (the tap update's ``weak_weight``), and 5,650 in banks without a load enable,
which stay as they are. The canceller's MAC pipeline is among these and stays ungated, because a sample that overruns
the MAC restarts it.

Expected gains
~~~~~~~~~~~~~~

==============================================  ===========  =======  ==========  ====================================
change                                          power (mW)   cells    area (um2)  basis
==============================================  ===========  =======  ==========  ====================================
clock tree without dummy loads and delay        -2.1         -640     -11,600     the tree levels above, with a trunk
chains, and a trunk of fanout 8                                                   of about 250 cells for 1,000 leaves
bank clock gating of 1,197 flops                -4.4         -1,100   -4,500      ``scripts/census/gating_gain.py``:
                                                                                  3.75 mW of flop power and 0.72 mW of
                                                                                  leaves, less about 50 new gates
carry-save adders flattened into the Booth      -0.1         -8,000   -61,000     the standalone Booth synthesis
multipliers
one tie cell for up to 8 pins                   0            -5,900   -42,600     about 900 ties left
repair buffers on enable fanout                 0            -300     -2,300      enables that now drive gates
spare cells                                     +0.2         +360     +4,000      about 40 clusters, each spare flop
                                                                                  clocked every cycle
total                                           -6.4         -15,600  -118,000
expected release 1.1                            20.7         44,700   824,000
target                                          21.7         48,000   850,000
==============================================  ===========  =======  ==========  ====================================

Together the changes are expected to reach all three targets, the power target with about 1 mW to spare. Most of the
power gain comes from the bank gates and the tree above the leaves, and most of the area from the multipliers and the
tie cells. The leaves themselves stay, because the kit's fanout limit of 8 sets their number.

Outcome
~~~~~~~

Release 1.1's run r17 reached all three targets. The first candidate, r12, missed the power target by 0.23 mW. The
census of each final database (``runs/census/``) gives the figures below against the prediction.

==========================  =============  =============  =============  =============  ==========
figure                      release 1.0    predicted      r12            r17 (1.1)      target
==========================  =============  =============  =============  =============  ==========
power                       27.08 mW       20.7 mW        21.93 mW       20.61 mW       21.7 mW
clock tree power            10.33 mW       7.6 mW         8.53 mW        7.21 mW
register power              12.16 mW       8.6 mW         8.87 mW        8.87 mW
placed cells                60,269         44,700         43,213         43,172         48,000
standard-cell area          941,641 um2    824,000 um2    820,951 um2    808,582 um2    850,000 um2
==========================  =============  =============  =============  =============  ==========

In r12 the clock tree's leaves fell from 5.85 to 3.59 mW and its trunk from 3.41 to 2.81 mW, but its delay cells rose
from 0.70 to 2.02 mW: the tree builder balanced each gated branch against the free registers with ``sg13g2_buf_16``
delay buffers, taking the tree's root cell for them, and the 51 new gates took their number from 24 to 80. With
``sg13g2_buf_8`` as the root cell, r17's delay cells take 1.21 mW, its leaves 3.31 mW and its trunk 2.60 mW. The
registers fell by 3.29 mW. The 81 spare flops, clocked every cycle, take 0.42 mW of what is left,
where the prediction took 40 clusters. The tie cells fell to 697 shared ones, the multipliers to 1,340 cells each, and
the repair and fanout-tree buffers to 3,478.

The mean insertion delays stay within 25 ps of release 1.0's at both corners (integration notes). The tree stage aims
at 1.0's tree-stage means; the root trim after the route repair then resizes, removes or adds buffers at each clock
port, in rounds on the extracted design, and r17 ended with clk +10 ps at the slow corner and -3 ps at the fast one,
aclk -10 and +16 ps.

Alarm interrupts by direction
-----------------------------

Release 1.2 sets ``IRQ_STATUS.ALARM`` only when an alarm rises and adds ``IRQ_STATUS.ALARM_FALL`` and
``IRQ_ENABLE.ALARM_FALL`` (bit 3 of both words) for a fall, as the interface document gives them. Everything else is
release 1.1's, bit for bit. The chip keeps 1.1's base masks, so the change is made in the metal and via layers alone,
with the spare cells that 1.1 placed, on a copy of 1.1's final database.

The RTL change is the patch ``eco/alarm_direction.patch``, which ``make eco-source`` applies to a copy of the RTL,
model, testbench and cases in ``build/eco/src/``. In tap control the alarm change register takes the rise of either
alarm, and one new register holds the fall. The register file gains bit 3 of the status and of the enable, bit 3 of
the read data of words 0x020 and 0x024, and a fourth term in ``irq``'s next state.

The gates map onto spare cells as follows. Three spare flops hold the new registers. Each keeps its clock leaf, its
scan enable and its place on its chain, and takes the core reset from a spare buffer on a nearby leaf of the reset
tree, since every leaf already drives the kit's limit of 8 pins.

====================  =====================  ==========================================================================
register              spare flop             next state
====================  =====================  ==========================================================================
fall event            ``spare_69_flop``      run done with enough power and either alarm falling, from each alarm's next
                                             value, its change and its flop's load value
``IRQ_STATUS[3]``     ``spare_68_flop``      set by the fall event, cleared by a W1C of bit 3 with byte 0's strobe
``IRQ_ENABLE[3]``     ``spare_55_flop``      bit 3 of the write data when ``IRQ_ENABLE`` is written with byte 0's strobe
====================  =====================  ==========================================================================

The existing change gate of ``alarm_changed`` keeps its run-done input and takes "no rise" for each alarm in place of
"no change". Bit 3 of the read data enters after the read multiplexer, where a profile answer already forces the
other input low, through one spare multiplexer, and is decoded from the same address nets as bits 0 to 2 of words
0x020 and 0x024. The status clear select comes late from the address decoder, so it drives a single multiplexer in
front of the status flop. The flow is described in the integration notes, and the run that made the change in the
run records.

Verification
------------

The reference model in ``model/`` implements this document at sample level and writes the testbench's stimulus and
expected results into ``tests/cases/``. The testbench compares every ``tx`` sample, every profile word that it reads,
the taps and the alarms with it. The model's only timing inputs are the cycle at which each sample arrives, which
decides overruns, and the run length bound of ``2 x P x 272`` cycles, which decides which blocks are skipped. The
testbench keeps the sample spacing such that no block end falls between a run's real end and that bound.
