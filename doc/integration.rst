Integration notes
=================

These notes are for the chip team that places ``mulgara`` in the baseband chip. The ports and registers are in the
interface document, and the function in the specification.

Clocks
------

You supply ``clk`` at 120 MHz and ``aclk`` at 60 MHz from the same clock generator, with a rising edge of ``aclk``
on every second rising edge of ``clk``. The block times every path between the two as synchronous and allows 0.3 ns
of skew between them at the pins, for setup and for hold, at every corner. Keep the pin-to-pin skew of ``aclk``
against ``clk`` within 0.3 ns, in either direction. The block's two trees are balanced against each other from pins
that stand side by side on the north edge.

In scan shift both clocks run at 25 MHz in phase, with ``test_mode`` and ``scan_en`` high.

The block's trees add the insertion delays below from the clock pin to the registers. Balance your own tree to the
mean of each. The figures come from the clock report (``make clock-report``) of run r17, the release run of version
1.1, with extracted parasitics and an ``sg13g2_buf_2`` driving each clock pin. Version 1.1's means lie within 25 ps of
version 1.0's (run r09) at both corners, by the amounts in the last column.

========  ======  =========  ========  =========  ========  =========  ======================
clock     corner  registers  min (ns)  mean (ns)  max (ns)  skew (ns)  mean against 1.0 (ns)
========  ======  =========  ========  =========  ========  =========  ======================
``clk``   slow        6,920     2.384      2.636     2.925      0.541  +0.010 (2.626)
``clk``   fast        6,920     0.998      1.113     1.226      0.228  -0.003 (1.116)
``aclk``  slow          162     2.519      2.545     2.609      0.090  -0.010 (2.555)
``aclk``  fast          162     1.055      1.065     1.090      0.035  +0.016 (1.049)
========  ======  =========  ========  =========  ========  =========  ======================

Correction to the notes of version 1.0: their fast-corner means, 1.091 ns for ``clk`` and 1.021 ns for ``aclk``, were
timed with 0.786 of the nominal wire capacitance instead of the fast corner's 0.88, because the flow's extraction
scaled the capacitance a second time. The same database, rebuilt from commit 6a6f251 and extracted correctly, gives
1.116 and 1.049 ns, so version 1.0's trees are 25 and 28 ps later at the fast corner than those notes said. Its
slow-corner means (2.626 and 2.555 ns) stand. The last column compares with the corrected figures.

The mean of ``aclk`` lies 0.091 ns before that of ``clk`` at the slow corner and 0.048 ns before it at the fast one,
which the 0.3 ns allowance between the clocks covers. The five SRAM clock pins hang on leaves of the ``clk`` tree and
are clocked between 2.565 and 2.666 ns at the slow corner and between 1.097 and 1.134 ns at the fast one. The
registers count includes the 81 spare flops. The ``clk`` skew (0.541 and 0.228 ns) is wider than version 1.0's (0.384
and 0.156 ns), since the 51 bank gates add gated branches; ``aclk``'s is 0.090 and 0.035 ns (1.0: 0.075 and 0.038 ns).

Resets
------

``rst_n`` and ``aresetn`` can be asserted and released at any time. Each is registered by a two-flop synchronizer of
its own clock, so the clock must run for at least three cycles while its reset is low. Under ``test_mode`` the
synchronizers are bypassed. You can reset the AXI side alone (the core runs on) or the core alone (the slave answers a
transfer in flight with SLVERR and holds new ones off).

Port timing
-----------

The port budgets are the specification's. Each is met from the mean clock arrival at the block's port registers.

===================================================  =======================  =====================
ports                                                budget left to the chip  load the block drives
===================================================  =======================  =====================
``rx_*`` (input)                                     5.4 ns of 8.33
``tx_*`` (output)                                    5.4 ns of 8.33           20 fF
``s_axi_*`` (input and output)                       7.5 ns of 16.66          10 fF
``alarm_raw``, ``alarm_residual``, ``irq`` (output)  3.3 ns of 8.33           10 fF
``scan_in``, ``scan_out``                            20 ns of 40              10 fF
===================================================  =======================  =====================

Each input is timed with an ``sg13g2_buf_2`` driving it. The minimum input delay and the output hold delay are 0 ns.
The sample interface stands on the west edge and the AXI4-Lite port on the north edge, because the converters and the
host bus sit on those sides.

Power
-----

``VDD`` and ``VSS`` are the vertical TopMetal1 straps of the block, 54 pin shapes each. Connect them from TopMetal2,
which the block leaves free. The five SRAMs take their supplies from the block's grid. Signals use Metal2 to Metal5
only.

The figures below are sign-off's and the current density check's on run r17 (version 1.1), beside run r09 (version
1.0). The power comes from the activity of the testbench's workload run, simulated on the final netlist over
1.127 ms, at the typical corner (1.20 V, 25 C) with extracted parasitics. Glitch power is left out.

=========================================  ==================================  ==================================
item                                       r17 (version 1.1)                   r09 (version 1.0)
=========================================  ==================================  ==================================
power, total                               20.61 mW                            27.08 mW
clock tree                                 7.21 mW                             10.33 mW
registers                                  8.87 mW                             12.16 mW
logic                                      2.40 mW                             2.45 mW
SRAMs                                      2.13 mW                             2.13 mW
leakage (within the above)                 0.011 mW                            0.013 mW
static IR drop, worst rail                 0.82 mV (0.07%)                     1.07 mV (0.09%)
grid current density, worst layer          Metal1 at 26.5% of its DC limit     Metal1 at 31.9% of its DC limit
=========================================  ==================================  ==================================

The IR drop is fed over the TopMetal1 pins with ideal supplies and leaves out the chip's own grid, so your share of
the 3% budget is what is left after the block's 0.07%.

Sign-off checks
---------------

The layout passed DRC with the kit's KLayout decks, the main rules (front end, back end and wells) and the extra
rules, 862 rules in all, without the density rules. LVS extracts the GDS and compares every pin of every instance
with the database. The SRAMs are the kit's black boxes, and their pins and edges are checked. Both ran in sign-off of
runs r09 and r17.

Timing models
-------------

Time the block in the chip through ``mulgara_slow.lib`` and ``mulgara_fast.lib`` with propagated clocks. Every arc
counts from the block's ``clk`` and ``aclk`` pins and already holds the block's own tree, so give the block no clock
latency of its own. Set the port budgets of the table above against the block's mean register arrival, which lies at
the insertion delay of the clock section. The view SDCs (``mulgara_func.sdc``, ``mulgara_shift.sdc``) are for timing
the final netlist flat with a corner's SPEF, and are not read with the models.

The models are written at nominal delay with an ``sg13g2_buf_2`` transition on ``clk`` and ``aclk``, so apply your own
on-chip variation to their arcs. Against the block's derated flat sign-off, the inputs then still need about
0.21 ns of setup and 0.14 ns of hold at the slow corner (0.08 and 0.07 ns at the fast one) in run r17, or you can time
those ports flat.
The models do not hold the bound on the resets, the reset bypass of the shift mode, ``scan_en`` and ``test_mode``,
transitions at the data pins, a separate early clock-to-output delay, the typical corner, pin limits or power. Time
``rst_n`` and ``aresetn`` from the final netlist, the SPEF and the view SDC. ``make model-correlation`` compares each
port group of the models with the flat timing of the same run, and the correlation record in ``runs/`` gives the
figures.

Scan
----

The block has eight scan chains, one from each ``scan_in[i]`` to the ``scan_out[i]`` of the same index. Every flop of
the block is a scan flop (``sg13g2_sdfrbpq_1``), and the chains are stitched by placement after the clock tree is
known. The counts of version 1.1 (run r17) below include the 81 spare flops, 5 to 14 a chain.

=====  ==============  ===============  =====  ============================================================
chain  input           output           flops  clock domains
=====  ==============  ===============  =====  ============================================================
0      ``scan_in[0]``  ``scan_out[0]``  885    161 ``aclk`` flops, the lockup latch, then 724 ``clk`` flops
1      ``scan_in[1]``  ``scan_out[1]``  885    ``clk``
2      ``scan_in[2]``  ``scan_out[2]``  885    ``clk``
3      ``scan_in[3]``  ``scan_out[3]``  886    ``clk``
4      ``scan_in[4]``  ``scan_out[4]``  885    ``clk``
5      ``scan_in[5]``  ``scan_out[5]``  885    ``clk``
6      ``scan_in[6]``  ``scan_out[6]``  885    ``clk``
7      ``scan_in[7]``  ``scan_out[7]``  885    ``clk``
=====  ==============  ===============  =====  ============================================================

The lockup latch (``scan_lockup_0``, ``sg13g2_dllrq_1``) stands where chain 0 passes from ``aclk`` to ``clk``, and
holds the last ``aclk`` bit while ``clk`` is high. Chain 0 starts at the first stage of the AXI reset synchronizer, so
``scan_in[0]`` is captured by ``aclk`` and the other scan inputs by ``clk``. All scan outputs are launched by ``clk``.

To shift, hold ``test_mode`` and ``scan_en`` high and both resets high, and run ``clk`` and ``aclk`` in phase at
25 MHz (40 ns). ``test_mode`` bypasses the two reset synchronizers, so ``rst_n`` and ``aresetn`` reach the registers
directly, and ``scan_en`` opens all 63 clock gates through their test enables. For capture, lower ``scan_en`` and
keep ``test_mode`` high. In functional operation both are tied low. The longest chain takes 886 shift cycles. The
scan shift simulation of every chain (``make scan-sim``) passes on the final netlist of each run.

Spare cells
-----------

The block carries 81 clusters of spare cells for a later change in the metal layers alone. They stand on a 12 by 8
grid, 153 um apart across the core and 152 um apart up it, with the grid places over the macros left out, so every
standard cell lies within about 213 um of a cluster. ``make spare-list`` writes every spare cell with its place from
the final database.

======================  ======================  ==========================================================
cell                    kind                    connections
======================  ======================  ==========================================================
``spare_N_nand2``       ``sg13g2_nand2_1``      inputs tied low, output open
``spare_N_nor2``        ``sg13g2_nor2_1``       inputs tied low, output open
``spare_N_inv0``, 1     ``sg13g2_inv_1``        input tied low, output open
``spare_N_mux2``        ``sg13g2_mux2_1``       inputs tied low, output open
``spare_N_clkbuf``      ``sg13g2_buf_2``        input tied low, output open
``spare_N_flop``        ``sg13g2_sdfrbpq_1``    D tied low, ``RESET_B`` tied high, clock on a ``clk`` leaf, on its scan chain
======================  ======================  ==========================================================

To use a spare gate, cut its input from the cluster's tie net, connect the new nets to its pins and route only the
nets that changed. A spare flop already has its clock from a nearby leaf and its place on a chain, so a change that
uses it keeps full scan: connect D (and Q where it drives logic) and leave ``SCD``, ``SCE`` and ``CLK`` as they are.
The spare clock buffer can take a new clock branch off the leaf that feeds its cluster's flop. ``make eco-trial``
makes one such change on a copy of the final database, a spare NAND2 from two register outputs into a spare flop's D,
and then checks that no cell moved or changed, that every chain still flushes and that the layout passes DRC.

Release 1.2, alarm interrupts by direction
------------------------------------------

Release 1.2 changes the alarm interrupts (the interface document's ``IRQ_STATUS`` and ``IRQ_ENABLE``) as a change in
the metal and via layers alone, on the spare cells above. At its commit, 3d8d8a9, ``make alarm-eco`` makes it on a
copy of release 1.1's final database in ``build/eco/mulgara/``, after checking that database against the committed
digest ``eco/base_1_1.digest``, and ``make signoff-eco-run`` signs it off with ``signoff/mulgara_eco.toml``. Its views
are in ``build/eco/views/``. Its release runs are r21 and r22 (``runs/r21_release.rst``).

What the chip takes again:

- the netlist ``mulgara.v``: 34 spare cells are now connected, and 5 pins of the base moved to new nets;
- the SPEF of each corner: 71 nets are routed anew, 68 of them changed and 3 held nets that crossed a new pin;
- the Liberty models at both corners, written again from the changed database, each corner in a session of its own
  (the model correlation compares them with the flat layout within 50 ps);
- the GDS, and the masks of Metal1, Via1, Metal2, Via2 and Metal3 (5 masks): ``make eco-mask-diff`` finds these five
  layers, and no other, different from the base's GDS. Metal1 changes only where a new via's Metal1 enclosure
  reaches past a pin.

What stays: the LEF and the pin order (``make check-eco-views`` finds them equal to 1.1's byte for byte), every cell,
its place and orientation, the clock tree, the power grid, and every mask from Via3 up and below Metal1. Sign-off's
``frozen`` check holds them against the base. The mean insertion delays are those of the table above within 3 ps
(``clk`` 2.636 / 1.113 ns, ``aclk`` 2.546 / 1.068 ns at the slow and fast corners).

The base of release 1.2 is r18, release 1.1 rebuilt by ``make`` here, and not r17, whose masks a chip taking 1.1
would hold. r17 cannot be rebuilt on the machines available now and its database was not kept
(``runs/r18_base_rebuild.rst``), and r18 differs from it in one cell (43,173 against 43,172) and in its routing. So
for a chip that holds r17's masks, 1.2 is not a metal-only change: take every mask of release 1.2's GDS. For a chip
that holds r18's masks, the five masks above are the change.

After release 1.2: reset crossings
----------------------------------

The head, which is not a release, adds to the same ECO the AXI slave's ``request`` and ``axi_in_reset`` taking the
AXI reset through D, so that the register file sees them change only at an ``aclk`` edge (the specification's section
on resets). The ECO stage makes it on either known rebuild of release 1.1, r18 or r23's base, whose figures are
r17's, after matching the base with the committed digest of one of them. It has been built and signed off on r23's
base only, in runs r23, r24 and r25 (``runs/r23_reset_crossing.rst``, ``runs/r25_two_bases.rst``); on r18 it has
not been run.

The change adds 4 spare cells to release 1.2's 34 and routes 79 nets, none of them a clock net, on Metal2 and Metal3.
Against its base, ``make eco-mask-diff`` finds Metal1, Via1, Metal2, Via2 and Metal3 changed (5 masks), and the LEF
and pin order equal 1.1's. A chip that holds release 1.2's masks would take every mask of the head, since the two
bases differ (r18 against r23's base). The head is not released; its fresh-clone runs are r24 and r25.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, Liberty timing models at the slow and fast corners, the final netlist,
the SPEF of each corner and the SDC of each mode into ``build/views/``, and the pin order into
``build/views/mulgara.pins``. The same pin order is committed as ``doc/mulgara.pins``, and sign-off holds it equal to
the one each run builds. ``make check-views`` reads every view and fails if the port names and directions differ
between them and the port table of the interface document, if the LEF's size is not the die or a pin leaves its edge
or layer, if a Liberty model lacks a setup, hold or clock-to-output arc against its own clock, or if an SDC holds a
path of the build machine.
