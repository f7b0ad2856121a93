r19: trial of the release 1.2 metal-only ECO on r18
==================================================

``make alarm-eco signoff-eco-run THREADS=8`` ran the release 1.2 ECO stage on r18's final database, the release 1.1
design rebuilt by ``make`` (``runs/r18_base_rebuild.rst``), and then ``signoff run signoff/mulgara_eco.toml``. The
digest that the stage checked was r18's, equal to the committed ``eco/base_1_1.digest``. The base is not r17's, so this
is a trial of the method and of the mapping, not a release. It gave **SIGNOFF FAIL mulgara-eco: 27 passed; failed:
routing, drc, lvs, parasitics, record**. The logic, the placement, the frozen masks and the timing pass; the wiring of
the change does not.

The change
----------

The stage uses cells of 8 spare clusters (55, 56, 57, 67, 68, 69, 79 and 80), three of their flops among them. It
moves 63 spare pins off their tie nets and 5 base pins off their nets, and makes 31 nets::

    alarm eco: the base matches the digest, 43499 lines
    alarm eco: spare_68_clkbuf/A moved from spare_68_tiehi_net to tree_net_291
    alarm eco: u_tapctl/_1125_/A1 moved from u_tapctl/_0459_ to eco_res_no_rise
    alarm eco: u_regs/_3629_/B moved from u_regs/_1686_ to eco_read_other_n
    alarm eco: 68 nets changed
    alarm eco: 3 held nets routed again after earlier attempts: tree_net_847, u_tapctl/_0333_, u_tapctl/net6696
    alarm eco: 71 nets to route, 42867 nets held with 598864 shapes

=====================  =============================================================================================
function               spare cells used
=====================  =============================================================================================
core reset branch      ``spare_68_clkbuf``, fed by ``tree_net_291``, drives the three flops and one pin moved off that leaf
rise only (ALARM)      ``spare_67_mux2`` and ``spare_80_mux2`` into the existing change gate ``u_tapctl/_1125_``
fall event             ``spare_79_mux2``, ``spare_57_mux2``, ``spare_79_nor2``, ``spare_69_nor2``, ``spare_79_inv0``,
                       ``spare_69_inv1``, ``spare_57_nand2``, flop ``spare_69_flop``
``IRQ_STATUS[3]``      ``spare_68_inv0``, ``spare_68_inv1``, ``spare_68_nand2``, ``spare_68_nor2``, ``spare_56_mux2``,
                       ``spare_68_mux2``, flop ``spare_68_flop``
``IRQ_ENABLE[3]``      ``spare_56_inv0``, ``spare_56_nor2``, ``spare_55_mux2``, flop ``spare_55_flop``
``irq`` term           ``spare_56_nand2``, ``spare_57_inv0``, ``spare_57_inv1``, ``spare_57_nor2`` into
                       ``u_regs/_3905_``
read data bit 3        ``spare_55_nor2``, ``spare_67_nand2``, ``spare_79_nand2``, ``spare_80_nand2``,
                       ``spare_55_inv0``, ``spare_67_nor2``, ``spare_69_nand2``, ``spare_69_mux2`` into
                       ``u_regs/_3629_``
=====================  =============================================================================================

The first placement of the status logic, with the clear select through three cells spread over four clusters,
missed setup at ``spare_69_flop/D`` by 1.34 ns. The clear select comes from the address decoder at 8.86 ns, so the
second placement computes "set" and "kept" early in cluster 68 and lets the clear select drive one multiplexer in
front of the flop. Bit 3's read term entered after the read multiplexer, where bit 3's path had 1.10 ns of slack.

What sign-off passed
--------------------

``frozen`` passed all 15 items with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0
(the four goals), Via3 and every layer above unchanged, and ``nets_rerouted`` 65, none of them a clock net. ``equiv``
proved the final netlist equal to the synthesis of the patched RTL (6 of 6 items, 104 s). The bench, gate simulation,
coverage and mutants passed on the patched RTL and netlists; the mutants check drew the same survivors 16 and 90 as
release 1.1, and the tap update mutant is now caught by the main testbench.

=============================  =====================  =====================
figure                         r18 (1.1 design)       r19 (ECO trial)
=============================  =====================  =====================
setup, func slow               +0.035 ns              +0.035 ns
hold, func fast                +0.096 ns              +0.020 ns
hold, shift fast               +0.096 ns              +0.020 ns
power, typical corner          20.609 mW              20.609 mW
clk mean insertion slow/fast   2.636 / 1.113 ns       2.636 / 1.113 ns
aclk mean insertion slow/fast  2.543 / 1.067 ns       2.546 / 1.068 ns
placed cells                   43,173                 43,173
nets rerouted                  -                      65
=============================  =====================  =====================

The stage's own slack at the new endpoints, with its extraction, at the slow corner (setup) and fast corner (hold):
``spare_68_flop/D`` +2.55 / +0.23 ns, ``spare_69_flop/D`` +2.23 / +0.50 ns, ``spare_55_flop/D`` +2.36 / +0.02 ns,
``alarm_changed`` +2.84 / +0.40 ns, ``irq`` +5.54 / +0.30 ns, ``acknowledge_data[3]`` +0.51 / +0.21 ns.

The own checks run on the trial so far: the scan flush of every chain on the ECO's netlist, with the three used
spare flops on their chains, passed (``scan shift: all 8 chains pass``, 885 or 886 cycles a chain), and the spare list
of the ECO's database counts 34 of the 729 spare cells as used (``make eco-spare-list``). The views check, the model
correlation and the clock report were not run on the trial's views.

What failed, and why
--------------------

::

    FAIL  routing      fail opens: 16 of 42938 signal nets open: u_regs/_0163_ (spare_79_nand2/A on Metal1 ...
                       does not reach u_regs/_2103_/A), ...
                       fail rules/Metal_Spacing/Metal2: 17 ...
                       fail shorts: 1 shorts: eco_enable_read_n to u_tapctl/u_peak_list/_0570_ on Metal3 at
                       720.475 1012.620 um
    FAIL  lvs          fail opens: 16 opens ... fail shorts: 1 shorts
    FAIL  drc          fail rule/M2.b: 18 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
    FAIL  parasitics   16 of 42930 loaded nets have no or partial parasitics
    ERROR record       runs/signoff.csv has no row for mulgara-eco

The 16 opens are the nets that only gained loads and kept their wires (``u_regs/_0163_``, ``u_regs/_0399_``,
``u_regs/net6526``, the three spare flops' outputs and others). The router was left to add their branches, and did
not join the new pins to the old wires. Those nets must be laid again whole, as the nets that lost a pin were.

The short and the spacing faults lie against wires that the router could not see. The held nets are copied to
special wires from the wire path iterator, which leaves out the rectangles that a path carries. The short at
(720.475, 1012.620) sits on such a rectangle of ``u_tapctl/u_peak_list/_0570_``, ``( 720000 1012620 ) RECT ( 0 -100
570 100 )`` on Metal3 in the base's DEF, which the router therefore never saw. The router's own check, blind in the
same way, reported a single marker.

The record check needs a row for the new configuration, which only a run with ``--record`` writes.

Next steps: hold the patch rectangles too (the base's DEF has 78,808 of them), lay every changed net again whole, and
rerun. A first try that read the rectangles from the base's DEF into the held wires stopped with a segmentation fault
in the hold step, and was not followed further. One marker remains that neither fix removes: the changed net
``u_tapctl/raw_alarm_next`` against the held ``u_tapctl/_0545_`` at (862.28, 935.41) on Metal2, where ``_0545_`` has
Metal4 wires and cannot be laid again.
