r21 and r22: release runs of 1.2
=================================

Both runs build release 1.1's design from a fresh clone, apply the release 1.2 ECO to it and sign off both
configurations with their own checks, with ``THREADS=8`` and the lock check applicable.

- **r21** cloned d701d36 and ran ``make views THREADS=8`` (the base, 72 minutes), then moved the clone to b3e76e9
  with ``git pull`` and ran ``make signoff THREADS=8``. No file that a base stage reads changed between the two
  commits, and the stages are redone on a change of their inputs' content, so ``make signoff`` went straight to
  sign-off on the base that the first step had built. It took 83 minutes from there.
- **r22** is one ``make signoff THREADS=8`` in a fresh clone of 3d8d8a9, which adds only the mask difference report
  to b3e76e9. It is the release run of 1.2, and commit 3d8d8a9 is release 1.2.

r21
---

The rebuilt base was r18 again: ``5_5_grt`` slow setup +0.062 ns and hold +0.292 ns, ``5_6_route`` slow setup -0.269 ns
(TNS -0.33 ns) and fast hold -0.101 ns, 739 nets changed by the route repair, ``6_final`` setup +0.035 ns and hold
+0.096 ns. The ECO stage found it equal to the committed digest (``alarm eco: the base matches the digest, 43499
lines``), and its final DEF is byte for byte r20's (the GDS files of r20, r21 and r22 differ only in the dates of their
library and structure headers, and are equal byte for byte once those are cleared).

::

    SIGNOFF PASS mulgara: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS mulgara-eco: 32 passed; not applicable: levels, faults

``record`` passed in the ECO configuration against the rows that r20 wrote. Every own check passed (``make signoff``
exited 0): on the base, those of release 1.1; on the ECO, the scan flush of all 8 chains on the ECO's netlist (885
cycles a chain, with the three used spare flops on their chains), the clock report, ``make check-views`` (56 checks)
and its failing cases, the model correlation (36 comparisons within 50 ps), the spare list (34 of 729 spare cells
used), the picture, ``make check-eco-views`` (the ECO's LEF and pin order equal the base's) and its failing case,
``make test-base-digest``, and the register file testbench (60 of 60) with its failing case.

r22
---

The fresh clone rebuilt r18 once more (``6_final`` setup +0.035 ns, hold +0.096 ns), the ECO stage found it equal to
the digest and routed clean in its second attempt, and the final DEF of the ECO is byte for byte r21's::

    SIGNOFF PASS mulgara: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS mulgara-eco: 32 passed; not applicable: levels, faults

Every figure in both sign-off reports equals r21's, and every own check passed again (``make signoff`` exited 0).
The run took 2 h 42 min, its first hour beside r21's last stages and CI on the same 15 cores. CI
(``.ci/run`` with an empty ``HOME``) passed from a fresh clone of 3d8d8a9: 10 passed, 0 failed.

1.1 against 1.2
---------------

1.1 is r17 as released (commit 396957c) and r18, its rebuild on which 1.2 is made (sign-off of r22's base); 1.2 is r22's
ECO, whose figures equal r21's. Slacks are sign-off's worst at each corner in each mode; power is sign-off's at the
typical corner with the workload activity; insertion and skew are the clock report's.

=====================================  =====================  =====================  =====================
figure                                 1.1: r17               1.1 rebuilt: r18       1.2: r22
=====================================  =====================  =====================  =====================
setup, func slow / typical / fast      +0.063 / +1.750 / -    +0.035 / +1.746 /      +0.036 / +1.747 /
                                                              +2.095 ns              +2.096 ns
setup, shift slow / typical / fast     +16.520 / - / - ns     +16.511 / +17.938 /    +16.511 / +17.929 /
                                                              +18.528 ns             +18.526 ns
hold, func slow / typical / fast       - / +0.173 / +0.094    +0.294 / +0.172 /      +0.293 / +0.172 /
                                                              +0.096 ns              +0.096 ns
hold, shift slow / typical / fast      - / - / +0.094 ns      +0.294 / +0.173 /      +0.293 / +0.173 /
                                                              +0.096 ns              +0.096 ns
power, typical corner                  20.608 mW              20.609 mW              20.611 mW
clk mean insertion, slow / fast        2.636 / 1.113 ns       2.636 / 1.113 ns       2.636 / 1.113 ns
clk skew, slow / fast                  541 / 228 ps           544 / 229 ps           547 / 228 ps
aclk mean insertion, slow / fast       2.545 / 1.065 ns       2.543 / 1.067 ns       2.546 / 1.068 ns
aclk skew, slow / fast                 90 / 35 ps             91 / 35 ps             90 / 35 ps
insertion against 1.0, clk             +10 / -3 ps            +10 / -3 ps            +10 / -3 ps
insertion against 1.0, aclk            -10 / +16 ps           -12 / +18 ps           -9 / +19 ps
placed cells                           43,172                 43,173                 43,173
cells added, removed, resized, moved   -                      -                      0, 0, 0, 0
nets rerouted                          -                      -                      71, no clock net
layers changed (masks)                 -                      -                      Metal1, Via1, Metal2,
                                                                                     Via2, Metal3 (5)
spare cells used                       0 of 729               0 of 729               34 of 729
mutants                                28 of 30, 19 of 20     28 of 30, 19 of 20     29 of 30, 19 of 20
=====================================  =====================  =====================  =====================

r17's record gives no fast-corner setup, slow-corner hold or typical shift figures, and its sign-off report was not
kept, so those stand as "-"; its figures are in ns. The 1.0 means are 2.626 / 1.116 ns (``clk``) and 2.555 / 1.049 ns
(``aclk``). The mutant draw of 1.2 is on the patched RTL and testbench, which catches the tap update mutant; its
survivors are 16 and 90, proved equivalent in release 1.1.

The nets rerouted are the 68 changed nets (31 new ones, 18 base nets that gained or lost loads, the outputs of the 3
used spare flops and 16 spare tie nets) and 3 held nets on which the first attempt left markers: ``tree_net_847``,
``u_tapctl/_0333_`` and ``u_tapctl/net6696``. All lie on Metal2 and Metal3 with Via1 and Via2; the 2 spare tie nets that
lost every load have no wire. The changed layers come from ``make eco-mask-diff``, run in r21's clone at da35815 (which
rebuilt nothing), and equal to its run on r20's files: Metal1 (12 polygons, 0.134 um2, the Metal1 enclosures of new vias
past their pins), Via1 (59 polygons), Metal2 (508), Via2 (761) and Metal3 (359). The other 30 layers, Via3 and every
layer above among them, are equal. The spare cells used are listed in ``runs/r19_eco_trial.rst`` and by ``make eco-
spare-list``.

.. image:: r21_eco.png

The picture (``make eco-image`` in r21's clone, drawn again in r22's) shows the 71 routed nets over the final layout:
Metal2 red, Metal3 blue, vias black.