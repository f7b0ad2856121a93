r15: fresh-clone run of commit e67fa35
======================================

``make signoff THREADS=8`` ran in a fresh clone of commit e67fa35, with an empty ``build/`` and the locked limits and
testbench beside the clone, so the lock check applied. It was started again from the beginning on a new machine after
the first attempt was cut off in its views stage; nothing of the first attempt was reused. Every stage ran at 8
threads: synthesis 1.5 minutes, placement 1.5, clock trees 13, global route 2.5, detailed route 13, route repair 10,
root trim 6.5, finish 1.5, and sign-off 21 minutes, most of it the DRC decks.

The flow's stage reports::

    5_4_cts slow: setup WNS 0.003 ns, TNS 0.00 ns; hold WNS 0.273 ns, TNS 0.00 ns
    5_5_grt slow: setup WNS 0.062 ns, TNS 0.00 ns; hold WNS 0.292 ns, TNS 0.00 ns
    route repair: 890 nets changed, routing them again
    route repair: 0 DRC markers, 0 antenna violations, 0 nets without wires
    root trim: clk takes delay cells {sg13g2_buf_4}, chain {sg13g2_buf_1}, 25 ps from its targets at the worse corner
    root trim: aclk takes delay cells {sg13g2_buf_4}, chain {sg13g2_buf_4}, 6 ps from its targets at the worse corner
    finish: clk slow mean 2.657 ns, +31 ps from 2.626 ns; fast mean 1.077 ns, -14 ps from 1.091 ns
    finish: aclk slow mean 2.624 ns, +69 ps from 2.555 ns; fast mean 1.044 ns, +23 ps from 1.021 ns

These repeat r14's final database after its two fixes (``runs/r14_record_run.rst``) to the picosecond. Sign-off in the
run gave::

    PASS  mutants      2 of 2 items passed, 462 s
    PASS  drc          3 of 3 items passed, 1258 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... cell_area_um2=8.0905e+05 wire_length_um=2.0272e+06 power_mw=20.586 period_ns=8.33
        setup_slack_ns=0.028761 hold_slack_ns=0.090122 timed_endpoints=33468 ...
    SIGNOFF PASS mulgara: 31 passed; not applicable: frozen, levels, faults

The own checks in the same ``make signoff`` all passed, each with its failing case: the floorplan check (51 items,
starting utilization 46.05% at freeze), the scan flush of all 8 chains (the broken copy failed chains 0 and 1), the
clock report, grid current density (Metal1 at 26.7% of its limit at worst, on VSS), the four-state reset check, the
views check, the model correlation (36 comparisons within 50 ps and 4 reset comparisons as the reset bound explains),
the mutant proofs and the tap update testbench (124 of 124, and 39 of 125 failed on mutant 33).

The extraction fault
--------------------

The flow's fast-corner figures above, and 1.0's in the integration notes, were taken with too little capacitance.
``adjust_rc`` scales relative to its previous call in the session, so each two-corner session gave the fast corner
0.88 / 1.12 = 0.786 of the nominal capacitance instead of 0.88. The slow corner, extracted first, was right; the views,
one corner a session, and sign-off's own extraction were right. Commit b75c831 fixes it. The clock report with the
fix, run on r15's final database and on r09's database rebuilt from commit 6a6f251 (its flow repeated the integration
notes' 1.0 figures to the picosecond with the old extraction), gives:

========  ======  =========================  =========================  ==========
clock     corner  1.0, r09 rebuilt (ns)      1.1, r15 (ns)              r15 - 1.0
========  ======  =========================  =========================  ==========
``clk``   slow    2.626                      2.657                      +31 ps
``clk``   fast    1.116 (notes: 1.091)       1.102                      -14 ps
``aclk``  slow    2.555                      2.624                      +69 ps
``aclk``  fast    1.049 (notes: 1.021)       1.075                      +26 ps
========  ======  =========================  =========================  ==========

Sign-off's own mean clock arrivals (``clocks`` check, with its extraction and without the SDC's driving cell, so some
120 ps earlier than the clock report at the slow corner) give the same differences within 3 ps: ``clk`` 2.501 and
1.063 ns in 1.0 against 2.530 and 1.050 ns in r15 (+29 and -13 ps), ``aclk`` 2.433 and 0.999 ns against 2.499 and
1.024 ns (+66 and +25 ps). The 1.0 figures come from ``signoff run --only clocks,corners`` on the rebuilt r09
database, the r15 figures from this run's report.

So r15 misses the band of 25 ps at ``clk`` slow by 6 ps and at ``aclk`` slow by 44 ps and fast by 1 ps. Its root trim
timed a chain at ``aclk``'s port 62 ps earlier than routing gave: the router laid the 900 um wire from the port's delay
cells to the tree's first balance buffer again with 162.5 fF where it had 130.9 fF. Commit b75c831 also runs the trim
in rounds, each on the extraction of what the round before routed.

Clock skew with the fixed extraction is 543 ps (slow) and 229 ps (fast) for ``clk``, 90 and 35 ps for ``aclk``,
against 384 and 156 ps, 75 and 38 ps in 1.0.

Census
------

``make census`` on r15's final database and sign-off output (``runs/census/r15_census.rpt``): 43,203 placed cells and
809,048 um2, of which 27,815 cells of synthesized logic, 7,000 flops, 63 clock gates, 697 tie cells, 1,832 clock-tree
cells (533 root and trunk, 104 delay cells, 1,195 leaves), 1,338 hold buffers, 3,479 repair and fanout-tree buffers,
194 port buffers, 55 antenna cells and 729 spare cells. The clock tree takes 7.189 mW: 2.596 mW root and trunk,
1.179 mW delay cells, 3.307 mW leaves and 0.107 mW gates.

.. image:: r15_final.png
