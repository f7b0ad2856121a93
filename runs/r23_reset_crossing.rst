r23 and r24: the reset-assertion crossings, timed and mended
============================================================

Both runs are on one machine of 15 AMD EPYC cores, family 23 model 49, with ``THREADS=8``.

- **r23** is the working checkout, from an empty ``build/``: ``make signoff`` at 8824707 and the commits after it up to
  11b9bcd, with stages run again where their inputs changed.
- **r24** is one ``make signoff THREADS=8`` in a fresh clone of d374171, moved to 11b9bcd with ``git pull`` during its
  base's detailed route, before any stage read a file that the pull changed (the RTL patch, read from the ECO source
  on).

The base that this machine rebuilds
-----------------------------------

The family 25 machines of r18 to r22 rebuilt release 1.1 as r18. This machine rebuilds it with every figure that r17
recorded (``r17_release.rst``), from the detailed route on, where r18 first differs::

    5_6_route slow: setup WNS -0.304 ns, TNS -0.41 ns; hold WNS 0.235 ns          (r18: -0.269 ns)
    route repair: 722 nets changed, routing them again                            (r17: 722, r18: 739)
    5_7_repair slow: setup WNS -0.032 ns, TNS -0.03 ns                             (r17: -0.032 ns)
    6_final slow: setup WNS 0.063 ns; fast: hold WNS 0.094 ns                      (r17: +0.063, +0.094 ns)
    finish: standard cells, filler aside 43172                                    (r17: 43,172; r18: 43,173)
    finish: clk +10 / -3 ps, aclk -10 / +16 ps from 1.0                            (r17: the same; r18: -12 / +18)

    SIGNOFF PASS mulgara: 31 passed; not applicable: frozen, levels, faults

Sign-off's figures of this base equal r17's as the README's table gives them: setup +0.063 ns (func slow), +16.520 ns
(shift slow) and +1.750 ns (func typical), hold +0.094 ns (fast) and +0.173 ns (typical), 20.608 mW, 808,582 um2 and
98.8% of branches. r17's database was not kept, so equal figures do not show equal masks. Every own check of release
1.1 passed on it. Its digest (``make eco-base-digest``) differs from r18's in 371 of 43,500 lines: the places of hold
and repair buffers, antenna diodes and fill.

The crossings on release 1.1's layout
-------------------------------------

``make reset-crossing`` (new, ``scripts/reset_crossing/``) times every path from a reset synchronizer through a
register's clear or set pin into the other clock domain, with OpenSTA's clear-to-output arcs enabled, one session for
each mode and corner, on the database and its extracted SPEF. On this base, as on every release so far:

=====  ======  ==========  =====  =====  =========  =========================================
mode   corner  direction   check  paths  endpoints  worst slack (ns)
=====  ======  ==========  =====  =====  =========  =========================================
func   slow    clk-aclk    setup  201    59         +1.249
func   slow    clk-aclk    hold   201    59         +3.840
func   slow    aclk-clk    setup  472    62         **-0.503**, ``u_regs/acknowledge_data[28]``
func   slow    aclk-clk    hold   472    62         +2.776
func   fast    clk-aclk    setup  201    59         +5.262
func   fast    clk-aclk    hold   201    59         +1.255
func   fast    aclk-clk    setup  472    62         +4.751
func   fast    aclk-clk    hold   472    62         +0.854
shift  slow    clk-aclk    setup  201    59         +14.150 (from ``rst_n``; no hold check)
shift  slow    aclk-clk    setup  472    62         +11.684 (from ``aresetn``; no hold check)
=====  ======  ==========  =====  =====  =========  =========================================

The crossing registers are the four that the specification names: ``u_regs.core_in_reset`` and
``u_regs.acknowledge`` from ``clk``, ``u_axi.request`` and ``u_axi.axi_in_reset`` from ``aclk``. Five endpoints missed,
all bits of ``u_regs.acknowledge_data`` (28, 27, 30, 12 and 31, from -0.503 to -0.009 ns), each through both AXI
flops. The AXI reset reached their reset pins 1.5 ns after the synchronizer's clock-to-output, through the test bypass
and two ``sg13g2_buf_1`` fanout buffers, on top of the functional path from ``request`` (+1.135 ns), which runs through
two hold delay cells, a ``sg13g2_buf_1`` with eight loads and ``o21ai_1`` cells on long wires. All nets of those paths
after the first two gates have Metal4 or Metal5 wires, which the metal-only ECO keeps.

The mend
--------

Both AXI flops take the AXI reset through D (``eco/reset_crossing.patch``), at the first ``aclk`` edge after the
slave's internal reset asserts; the bench passed on the patched sources, 12 of 12 runs at 16 lanes and 12 of 12 at 32.
In the layout it is part of the metal-only ECO: ``request``'s D takes its next value through ``spare_80``'s two
inverters and NOR, with the reset; ``axi_in_reset``'s cell takes the inverted reset on D and its one functional load
reads it through ``spare_79_inv1``; both reset pins go to ``spare_80``'s tie cell.

The first layout of the mend (d26fa5a) kept ``axi_in_reset``'s cell holding the inverse of the flag, as release 1.1's
set flop built from a reset one did, while the patched RTL's synthesis holds the flag itself. Sign-off of that
database failed ``equiv`` and ``rtl`` on the flag and the registers that read it (129 and 128 of about 7,000 next
states); every other check that had run passed. d374171 stores the flag itself, with the inverter for its load. Its
layout then passed ``rtl``, and ``equiv`` failed on ``u_axi.request`` alone: the layout keeps release 1.1's next-state
logic for it, gated by the reset, and the patch's if-else form synthesized to logic that agrees in every reachable
state but not in five input combinations where the one-hot state has both ``ACCEPT`` and ``WAIT`` set. 11b9bcd writes
the patch as a case on the state, as release 1.1's state machine does, which synthesizes to the same function in all
64 combinations; with it ``equiv`` (6 of 6) and ``rtl`` (7 of 7) passed on the same layout, and the bench passed again
at both lane counts.

r23's layout of 11b9bcd
-----------------------

The ECO stage found the base equal to the digest written from it, changed 76 nets and routed clean in its second
attempt, after taking in the same three held nets as r20 to r22 (``tree_net_847``, ``u_tapctl/_0333_`` and
``u_tapctl/net6696``): 79 nets routed, all on Metal2 and Metal3, none a clock net. At the new endpoints, setup at the
slow corner and hold at the fast one: ``request``'s D +4.850 / +0.320 ns, ``axi_in_reset``'s D +14.120 / +0.660 ns.
``make eco-mask-diff`` against the base: Metal1 (13 polygons), Via1 (73), Metal2 (534), Via2 (807) and Metal3 (380),
the other 30 layers equal. 38 of 729 spare cells are used::

    SIGNOFF PASS mulgara-eco: 32 passed; not applicable: levels, faults

Sign-off's figures: setup +0.064 ns (func slow), +16.504 ns (shift slow), +1.750 and +2.098 ns (func typical and
fast); hold +0.095 ns (fast, both modes), +0.298 ns (slow); 20.609 mW; 43,172 cells; mutants 29 of 30 and 19 of 20
(survivors 16 and 90, proved equivalent in release 1.1); equivalence 6 of 6; insertion from 1.0 ``clk`` +11 / -3 ps and
``aclk`` -8 / +17 ps. Every own check of the ECO passed (``make eco-own-checks`` exited 0): the scan flush of all 8
chains on the ECO's netlist, the clock report, ``make check-views`` and its failing cases, the model correlation (36
comparisons within 50 ps), the spare list, the picture, ``make check-eco-views``, the digest test, the register file
testbench, and the reset crossing check with its failing cases:

=====  ======  ==========  =====  =====  =========  ================================================
mode   corner  direction   check  paths  endpoints  worst slack (ns)
=====  ======  ==========  =====  =====  =========  ================================================
func   slow    clk-aclk    setup  201    59         +1.235
func   slow    clk-aclk    hold   201    59         +3.851
func   fast    clk-aclk    setup  201    59         +5.258
func   fast    clk-aclk    hold   201    59         +1.259
shift  slow    clk-aclk    setup  201    59         +14.134 (from ``rst_n``; no hold check)
shift  fast    clk-aclk    setup  201    59         +17.780 (from ``rst_n``; no hold check)
any    any     aclk-clk    both   0      0          none; the AXI reset reaches clear pins (recovery)
=====  ======  ==========  =====  =====  =========  ================================================

The failing cases: with the core reset synchronizer's late delays scaled by 20, func fast clk to aclk setup fell to
-3.536 ns and the check failed; with the clear arcs off it failed on a search without a path; on release 1.1's layout
it failed on the AXI reset's -0.503 ns.

The ECO's sign-off and own checks ran with ``THREADS=6`` beside r24, and the mask comparison after them.

.. image:: r23_eco.png

The picture (``make eco-image``) shows the 79 routed nets over the final layout: Metal2 red, Metal3 blue.

CI (``.ci/run`` with an empty ``HOME``) passed from a fresh clone of 8cf3da1: 10 passed, 0 failed, the lock, design,
bench, coverage and mutant checks of the patched sources among them.

r24
---

The fresh clone rebuilt the base to the committed digest (722 route repair nets, 43,172 cells, setup +0.063 ns, hold
+0.094 ns), and the ECO stage routed clean in its second attempt, as in r23. Its ECO's final DEF is byte for byte
r23's, and every figure of its two sign-off reports equals r23's::

    SIGNOFF PASS mulgara: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS mulgara-eco: 32 passed; not applicable: levels, faults

Every own check of both passed (``make signoff`` exited 0), the reset crossing check on the ECO's database and its
failing cases among them. The run took 3 h 14 min, beside r23's last steps and CI on the same 15 cores.
