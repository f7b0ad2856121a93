r20: the release 1.2 ECO on r18 with the held wiring complete
==============================================================

``make alarm-eco THREADS=8`` ran the release 1.2 ECO stage at commit e46a7f8 on r18's final database, the release 1.1
design rebuilt by ``make`` (``runs/r18_base_rebuild.rst``), and ``signoff run signoff/mulgara_eco.toml -j 6 --record``
signed it off. The digest that the stage checked was r18's, equal to the committed ``eco/base_1_1.digest``. It gave
**SIGNOFF PASS mulgara-eco: 31 passed; not applicable: levels, faults, record** (record: its 19 figures were written
to ``runs/signoff.csv``, which is how the record check gets its row). The mapping onto the spare cells is r19's
(``runs/r19_eco_trial.rst``); what changed is how the stage holds the other nets and which nets it lays again.

What the stage changed since r19
--------------------------------

Three causes of r19's failures were found and fixed in ``flow/scripts/hold_util.tcl`` and
``flow/scripts/alarm_eco.tcl``:

- **The held nets lacked their patch rectangles.** The wire path iterator leaves out the rectangles that the router
  adds to a path, so the router did not see them, and laid a Metal3 short and 17 Metal2 spacing faults against them.
  The stage now writes the base's DEF before it edits anything, reads every patch of every net from it (78,808, each
  checked to name a net and a layer of the database, and any line it cannot read stops the stage), and holds each
  with the rest of its net. r19's segmentation fault in that step came from the ``TAPER`` keyword that stands between
  the layer and the point on 337 of those lines, which the first reader took for a layer name; it also stripped the
  backslashes that the database keeps in its names, which left 35,772 patches of nets with such names unheld.
- **The router extends a held rectangle.** With the patches held, one marker stayed, ``u_tapctl/raw_alarm_next``
  against the held ``u_tapctl/_0545_`` at (862.28, 935.24) to (862.46, 935.44) um on Metal2, with no shape of
  ``_0545_`` ending at 862.28 um. The router reads a special rectangle of no shape type as a path and extends it by
  half its width at each end, so ``_0545_``'s Metal2 piece, which ends at 862.18 um in its corner, stood 0.1 um
  further out in the router's view. The held rectangles are now of the core wire type, which the router reads as
  they are. The marker went with it; it was not a fault of the layout, and ``_0545_`` keeps its wires.
- **Kept wires were not joined.** The 16 opens of r19 were nets that only gained loads and kept their wires; the
  router did not join the new branches to the old wires. Every changed net is now laid again whole.

Two tries on the way were stopped and not kept: one that blocked Metal2 below the pin ``u_tapctl/_1974_/A0`` (the
router then came from above and drew the same marker), and one that kept the stored pin access, which stopped the
router with DRT-0300 (a preferred access point not found) after its last pass.

The routing
-----------

Attempt 1 routed the 68 changed nets and ended with 6 markers against three held nets, which the stage named;
attempt 2, from the base again, routed those three too::

    alarm eco: the base matches the digest, 43499 lines
    alarm eco: 78808 patches read from the base's DEF
    alarm eco: 68 nets changed
    alarm eco: 3 held nets routed again after earlier attempts: tree_net_847, u_tapctl/_0333_, u_tapctl/net6696
    alarm eco: 71 nets to route, 42867 nets held with 677589 shapes
    alarm eco: 3 unchanged nets routed again: tree_net_847, u_tapctl/_0333_, u_tapctl/net6696
    alarm eco: 0 DRC markers, 0 antenna violations, 0 nets without wires
    alarm eco: clean

The stage moves 63 spare pins off their tie nets and 5 base pins off their nets, and makes 31 nets. Of the 71 nets
routed, 69 have wires, all of them on Metal2, Metal3, Via1 and Via2 only; the other 2 are spare tie nets left with no
load, whose wires went. ``tree_net_847`` is a buffered leaf of the core reset and ``u_tapctl/_0333_`` and
``u_tapctl/net6696`` are signal nets; no clock net was routed. The three held nets are routed again because each
crossed a new pin's access on Metal2.

The stage's own slack at the new endpoints, with its extraction, at the slow corner (setup) and fast corner (hold):

=========================================  ===============  ===============  ===============  ===============
endpoint                                   r19 setup        r19 hold         r20 setup        r20 hold
=========================================  ===============  ===============  ===============  ===============
``spare_68_flop/D`` (``IRQ_STATUS[3]``)    +2.55 ns         +0.23 ns         +1.37 ns         +0.43 ns
``spare_69_flop/D`` (fall event)           +2.23 ns         +0.50 ns         +0.95 ns         +0.65 ns
``spare_55_flop/D`` (``IRQ_ENABLE[3]``)    +2.36 ns         +0.02 ns         +1.52 ns         +0.23 ns
``alarm_changed``                          +2.84 ns         +0.40 ns         +2.35 ns         +0.49 ns
``irq``                                    +5.54 ns         +0.30 ns         +4.89 ns         +0.30 ns
``acknowledge_data[3]``                    +0.51 ns         +0.21 ns         +0.46 ns         +0.21 ns
=========================================  ===============  ===============  ===============  ===============

The whole new routes are longer than r19's branches, which costs setup at the new flops and gains hold.

Sign-off
--------

All 31 checks that apply passed, among them ``frozen`` (15 of 15 items: ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0, Via3 and every layer above unchanged, ``nets_rerouted`` 71), ``equiv``
(6 of 6), ``routing`` (6 of 6), ``lvs`` (11 of 11), ``drc`` (3 of 3, 1,454 s), ``parasitics``, ``slack`` (39 of 39),
``power``, ``goals`` (11 of 11), ``gatesim`` (24 of 24), ``bench`` (16 of 16), ``coverage`` and ``mutants``
(29 of 30 and 19 of 20, the survivors being 16 and 90, both proved equivalent in release 1.1).

=================================  =====================  =====================
figure (sign-off)                  r18 (1.1 design)       r20 (1.2 ECO)
=================================  =====================  =====================
setup, func slow                   +0.035 ns              +0.036 ns
setup, shift slow                  +16.511 ns             +16.511 ns
setup, func / shift typical        +1.746 / +17.938 ns    +1.747 / +17.929 ns
setup, func / shift fast           +2.095 / +18.528 ns    +2.096 / +18.526 ns
hold, func / shift slow            +0.294 / +0.294 ns     +0.293 / +0.293 ns
hold, func / shift typical         +0.172 / +0.173 ns     +0.172 / +0.173 ns
hold, func / shift fast            +0.096 / +0.096 ns     +0.096 / +0.096 ns
power, typical corner              20.609 mW              20.611 mW
clock skew (sign-off)              0.518 ns               0.521 ns
wire, Metal2 / Metal3              580,401 / 881,501 um   586,146 / 887,024 um
wire, Metal4 / Metal5              299,909 / 264,905 um   299,909 / 264,905 um
vias                               318,460                318,957
placed cells                       43,173                 43,173
=================================  =====================  =====================

The own checks of the ECO (``make eco-own-checks``) ran on r20's database, netlist and views; their results are in the
release record of 1.2, whose run repeats this one from a fresh clone.

``runs/r21_release.rst`` holds the picture of the routed change (``make eco-image``), drawn in r21, whose final DEF
is byte for byte r20's. The 71 nets run around the spare clusters 55, 56, 57, 67, 68, 69, 79 and 80, which
lie between about 690 and 1,020 um across and 840 and 1,160 um up.
