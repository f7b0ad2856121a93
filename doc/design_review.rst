Design review
=============

The plan was reviewed before design work started, on the requirements and the plan alone, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. A second round later took the reset, handshake and tap-control rules
further. Each row gives the failing case, its severity, the fix now in the specification, and the testbench run or
flow run that covers it. Testbench runs are named by their plusargs.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The pass that holds lag 0 always peaks there, since lag 0 is the power. Echoes at delays 1 to 31 never get a
       tap, and with any alarm fraction below 1 both alarms are on every block. The signal's own correlation at lags
       1 to 3 wins next.
     - high
     - Lags below ``MIN_LAG`` (reset value 4, and never below 1) never take part in a peak. Lag 0 only gives the power.
     - ``test=lone_echo``
   * - R2
     - At 32 lanes there are exactly 16 residual passes, so the list of the 16 strongest keeps every pass peak, and
       echo-free passes step or replace taps with their largest noise lag every block.
     - high
     - A peak at a lag that no tap holds takes a tap only when ``mag x 256 >= P x KEEP``. A second echo in the same
       pass is found once the first is cancelled, and the specification says so.
     - ``test=two_echoes`` (no tap moves in the echo-free blocks, and both echoes of one pass are cancelled)
   * - R3
     - A block of zeros after a signal block has power 0, every lag reads minus the old mean, and a leading-one
       normalization steps 15 taps by about 0.31 each.
     - high
     - A run whose residual power is below ``max(POWER_FLOOR, 1)`` leaves taps and alarms as they are. The step
       divides by the power of two at or above the power.
     - ``test=silence``
   * - R4
     - With ``rst_n`` asserted while a write waits at the register file, ``bvalid`` never rises and the bus hangs. A
       pulse on ``aresetn`` while a profile read waits returns the late answer for the next request. A write in the
       first ``aclk`` cycle after ``rst_n`` rises reaches a register file still in reset and is lost while answered
       OKAY.
     - high
     - Four-phase level handshake, each side clearing its half on the other's reset, SLVERR with zero data for a
       request caught by the core reset, ready held low until the core's reset releases, and a sticky
       ``STATUS.CORE_RESET`` bit.
     - ``test=core_reset``, ``test=axi_reset``
   * - R5
     - A one-cycle ``clk`` pulse that lands between two ``aclk`` edges is never seen, and a level held for one
       ``aclk`` cycle is seen at two ``clk`` edges, so a read-to-clear acts twice. Timing analysis passes both.
     - medium
     - The level handshake of R4, so neither side depends on the phase of ``clk`` within ``aclk``.
     - ``test=axi_reset``
   * - R6
     - The chip's divider can put ``aclk`` 0.1 to 0.2 ns after ``clk``, differently at each corner, and a crossing
       path repaired to a few tens of ps of hold inside the block then fails where no hand-off view shows it.
     - high
     - 0.3 ns of extra uncertainty for setup and hold on every path between the clocks, both ways, at both corners,
       and 0.3 ns in the integration notes as the chip's skew limit.
     - the sign-off timing of both modes
   * - R7
     - A reduction clock gate keyed on the correlator closes before the last residual pass (lags 0 to 31) drains,
       so those words stay stale, the next mean is wrong and profile done never rises. The tap copy has the same
       hazard.
     - high
     - Each gate stays open while its unit is busy or its pipeline holds valid data.
     - ``test=workload`` (every profile word, the taps every run), on RTL and on both netlists
   * - R8
     - At 32 lanes a host that reads upward at eight ``aclk`` cycles a word gets the last 80 lags from the next
       block. Reads before the first profile return never-written SRAM, which gate-level simulation starts at random.
     - medium
     - ``CTRL.HOLD``, a profile counter, zero for a profile not written since the core reset, and the read window in
       the interface document.
     - ``test=hold``
   * - R9
     - A sample 10 cycles after the previous one writes its output while the MAC still reads, so the write or a tap
       read is lost.
     - medium
     - The output write takes the port, the MAC run is abandoned and started again for the new sample, and the sticky
       ``OVERRUN`` flag is set, in the model as well.
     - ``test=overrun``
   * - R10
     - Mean subtract, magnitude and comparison for 32 lags with both sum trees cost 12,000 to 14,000 cells against
       8,000 planned, and writing every lag from the trees brings all 1,088 bits to the centre.
     - medium
     - New estimates of 12,000 for the reduction network and 16,000 for the lanes, profile words along a 34-bit
       chain, and ``LANES`` set at the first synthesis to come nearest 33,000 placed cells.
     - the first synthesis, counted per unit (runs/)
   * - R11
     - Loading the delay chain a word a cycle after the previous pass gives 264 cycles a pass, against the stated
       throughput.
     - low
     - The next pass's first samples are staged from idle read slots and loaded in parallel, about 257 cycles a pass.
     - ``FIGURE profile_cycles`` of ``test=workload`` against the 272-cycle bound
   * - R12
     - Inputs at -32768 on both rails quantize to (-8, -8), and lag 0 reaches 32,768, which overflows a 16-bit word.
     - low
     - A profile word is the mean-subtracted value divided by 4 and rounded half to even. Its range is then within
       15,360, so no saturation is needed.
     - ``test=full_scale``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With ``rready`` allowed only into a flop, the slave learns of a completed read handshake one cycle late, so a
       master that holds ``rready`` high takes the same answer twice. ``bready`` fails in the same way.
     - high
     - ``s_axi_rready`` and ``s_axi_bready`` gate the next state of the valid registers directly, within the 7.5 ns
       input budget. Every other input still enters a flop first.
     - ``test=axi_protocol`` (ready held high, then toggled), ``test=workload`` (toggled)
   * - S2
     - An asynchronous reset assertion in one domain clears the flops that feed the other domain at an arbitrary
       time, so the running core can take a wrong address or data, and the slave's state can go metastable. Neither
       timing analysis nor RTL simulation shows it.
     - high
     - Each reset synchronizer registers assertion as well as release, so every internal reset changes just after a
       clock edge. The slave's ``request`` and ``axi_in_reset`` take the AXI reset through D, so their paths into
       the register file start at clock-to-output arcs. The paths from the core reset through the reset pins of
       ``u_regs.core_in_reset`` and ``u_regs.acknowledge`` into the ``aclk`` domain are timed with the
       clear-to-output arcs enabled, both modes, both corners.
     - ``test=core_reset``, ``test=axi_reset``, the sign-off timing (recovery and removal), and
       ``make reset-crossing`` on the release database (run r23)
   * - S3
     - Taps step only for kept peaks, and a peak is kept only above ``KEEP x P / 256``. An echo of gain 0.5 then
       stops converging at a residual of 0.25, only 6 dB down.
     - high
     - The ``KEEP`` fraction applies only to lags that no tap holds. A tap whose lag is among the 16 strongest pass
       peaks steps whatever the peak's size.
     - ``test=slow_echo``
   * - S4
     - Setting or clearing ``HOLD`` during a run leaves a profile mixed from two blocks, or partly unwritten after
       reset while it no longer reads as zero, and the counter cannot show it.
     - medium
     - ``HOLD`` is captured once per run, at its start, for both profiles. ``PROF_COUNT`` and ``PROF_VALID`` change
       only for a run that wrote both profiles completely. ``STATUS.HOLD_ACTIVE`` shows the captured value.
     - ``test=hold``

Changes after the review
------------------------

A change to the architecture gets the same treatment: its failing cases are worked through before it is accepted.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - case worked through
     - severity
     - outcome
     - covered by
   * - C1
     - The reduction moved from trees beside the lanes to one stage at the exit of the profile chain. Checked: a pass
       of ``LANES`` lags drains in ``LANES`` + 5 cycles, well inside the 256 cycles of the next pass, so no lag is
       lost at any lane count from 16 to 32. The peak's tie rule holds because lags leave the chain in rising order
       and only a strictly larger magnitude replaces the peak. Profile done and the mean update come after the last
       residual lag has left the chain, so the reduction clock gate stays open until then (R7). A profile read now
       waits at most ``LANES`` + 4 cycles, inside the 40 of the interface document.
     - medium
     - Accepted. The reduction network is about 1,900 cells instead of about 12,000, and the gather of over a
       thousand accumulator bits into the centre (the main routing risk) is gone.
     - ``test=workload``, ``test=hold``, ``test=full_scale``

Release 1.1 review
------------------

The plan for release 1.1 (power and area recovery at the frozen outline) was reviewed on the requirements, the plan and
the released project, against the kit's limits, the chip's clock tree and the scan structure.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Leaf clusters of 20 to 30 sinks break the kit's default fanout limit of 8, which sign-off applies to clock nets
       too, and at this density a 60 um cluster holds only about 10 to 13 flops. With leaves of 8 the smallest tree is
       about 1,000 cells, so the clock tree can save at most about 900 cells.
     - high
     - Leaves keep 8 loads and about 60 um. The saving is sought above the leaves and in clone and delay cells, a
       clock gate drives at most 8 loads, and the census shows whether the levers together reach the power target.
     - the clock-net fanout of the census (``make census``, no net over 8 in r12 and r17), and sign-off's fanout
       class
   * - P2
     - The block's SDC counts port budgets from its own mean clock arrival, so block sign-off passes whatever the
       insertion delay becomes. A tree 0.33 ns shorter at the slow corner leaves the chip 5.07 ns instead of 5.4 ns on
       ``rx_*``, and ``tx_*`` change about 0.14 ns early at the fast corner against a 0 ns hold allowance.
     - high
     - Each clock's mean insertion delay stays within 25 ps of release 1.0's at the slow and fast corners, restored by
       one delay at the root where needed.
     - the clock report (``make clock-report``) against the table of 1.0, at both corners, with 1.0's fast figures
       measured again with the fixed extraction: missed in r12 (up to 149 ps) and r15 (up to 69 ps), met in r17
       (16 ps at worst)
   * - P3
     - Every flop is a scan flop on one of the eight chains, so an ECO that uses a spare flop outside the chains adds
       state that scan can neither load nor observe, and its clock pin must reach a full leaf in metal alone.
     - low
     - Spare flops are scan flops on a nearby leaf, stitched into their domain's chain with D tied, each spare
       cluster has a spare clock buffer, and the chain lengths are restated.
     - the scan flush with the spares in place (``make scan-sim``, r12 and r17), and the trial metal-only connection
       (``make eco-trial``, ``runs/eco_trial.rst``)
   * - P4
     - The 1.0 breakdown adds 47,483 synthesized, 6,774 tie, 1,965 clock, 1,474 hold and 4,482 repair cells to
       62,178 against 60,269 placed, so a cell target budgeted from it starts from a wrong base.
     - low
     - The breakdown is restated by kind from r09's database, and each lever's expected gain is set against it.
     - the census by kind (``make census``) on r09's, r12's, r15's and r17's databases, in ``runs/census/``

Release 1.2 review
------------------

The plan of release 1.2, alarm interrupts by direction as a metal-only change on release 1.1, was reviewed in the
same way, on the requirements, the plan and the released project.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The routing of 1.1's trial ECO deletes every wire of each touched net and runs a full detailed route on
       Metal2 to Metal5. For four changed nets it changed the wires of 178 nets, 135 of them clock nets, and a
       changed net with Metal4 or Metal5 wires loses them when laid again on Metal2 and Metal3.
     - high
     - The ECO stage holds every other net as a special net with its own shapes, the router's patch rectangles
       from the base's DEF included and typed so that the router does not extend them, while the changed nets are
       laid again whole on Metal2 and Metal3, and gives each held net its wire back afterwards. It refuses a changed
       net with wires on Via3 or above. A held signal net on which the router leaves a marker is routed again in the
       next attempt and listed; a clock net never is.
     - sign-off's ``frozen`` check of the ECO configuration (layer items and ``nets_rerouted``, 71 in r20 and r21,
       no clock net) and the stage's list of routed nets (``runs/r19_eco_trial.rst``, ``runs/r20_eco_route.rst``,
       ``runs/r21_release.rst``)
   * - E2
     - The read-data term of bit 3 sits on 1.1's worst path class (``access_address`` to ``acknowledge_data``), and
       a metal-only change cannot size a cell.
     - high
     - The term enters after the read multiplexer through one spare multiplexer, where bit 3's path had 1.10 ns of
       slack in the rebuilt base, decoded from the same address nets as bits 0 to 2. The late status clear select
       drives a single multiplexer before its flop.
     - the stage's slack at each new endpoint at both corners (``acknowledge_data[3]`` +0.46 ns setup in r20), then
       sign-off's slack check (``runs/r20_eco_route.rst``, ``runs/r21_release.rst``)
   * - E3
     - A base rebuilt from history has nothing tying it to release 1.1's masks, so ``frozen`` would pass against a
       base that differs after a tool change.
     - medium
     - 1.1's RTL, testbench, cases and scripts stay in place, the 1.2 change is the patch in ``eco/``, and the ECO
       stage compares the base with a committed digest of every instance's master, place and orientation, fill
       included, before it edits anything. The rebuild of r18 to r22, r18, differed from r17 from the detailed route
       on, and release 1.2 is built on it, so 1.2 is not released as a change to r17's masks. The rebuild of r23 to
       r25 gives every recorded figure of r17. The digests of both bases are committed, and the base must match one.
     - ``make test-base-digest`` (the base as built matches a digest, and a moved instance stops the stage, naming
       it against that digest), ``runs/r18_base_rebuild.rst``, the release run ``runs/r21_release.rst``, whose fresh
       clone rebuilt r18 to its digest, ``runs/r23_reset_crossing.rst`` and ``runs/r25_two_bases.rst``; equality
       with r17's masks cannot be shown, which stays open
   * - E4
     - The top-level testbench cannot place a W1C write in the cycle of an event, so "an event in the cycle of a
       clear wins" is untested for bits 0 to 3.
     - medium
     - A cycle-driven testbench of the register file alone aligns each event with the clear's cycle and checks that
       the bit stays set, for bits 0 to 3.
     - ``make test-registers`` (60 checks) and ``make test-registers-clear-wins`` (8 of 60 fail where the clear
       wins), in CI and the own checks
