r16: fresh-clone run of commit b75c831 (trim in rounds, fixed extraction)
========================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit b75c831, with an empty ``build/`` and the locked limits and
testbench beside the clone. b75c831 gives each extraction corner its own factor (the fault is described in
``runs/r15_fresh_clone.rst``), aims the root trim at release 1.0's insertion delays measured again with that fix (clk
2.626 and 1.116 ns, aclk 2.555 and 1.049 ns at the slow and fast corners), and runs the trim in up to three rounds,
each a session of its own on the extraction of what the round before routed.

Since the route and repair stages now time the fast corner with 0.88 of the nominal capacitance, not 0.786, the route
repair made other choices than in r15: 722 nets changed where r15 had 890, and its extraction ended at -0.032 ns setup
at the slow corner (r15: +0.029 ns).

The trim's rounds, each timed in a session of its own on the extraction of the round before::

    root trim round 1 before: clk slow mean 2.702 ns, +76 ps from 2.626 ns; fast mean 1.103 ns, -13 ps from 1.116 ns
    root trim round 1 before: aclk slow mean 2.709 ns, +154 ps from 2.555 ns; fast mean 1.089 ns, +40 ps from 1.049 ns
    root trim: clk takes delay cells {sg13g2_buf_4}, chain {sg13g2_buf_2}, 27 ps from its targets at the worse corner
    root trim: aclk takes delay cells {sg13g2_buf_4}, chain {sg13g2_buf_4}, 8 ps from its targets at the worse corner
    root trim round 2 before: clk slow mean 2.653 ns, +27 ps from 2.626 ns; fast mean 1.102 ns, -14 ps from 1.116 ns
    root trim round 2 before: aclk slow mean 2.633 ns, +78 ps from 2.555 ns; fast mean 1.076 ns, +27 ps from 1.049 ns
    root trim: clk takes delay cells {sg13g2_buf_2 sg13g2_buf_16}, chain {sg13g2_buf_4}, 13 ps from its targets ...
    root trim: aclk takes delay cells {sg13g2_buf_4 sg13g2_buf_8}, chain {sg13g2_buf_2}, 7 ps from its targets ...
    root trim round 3 before: clk slow mean 2.658 ns, +32 ps from 2.626 ns; fast mean 1.125 ns, +9 ps from 1.116 ns
    root trim round 3 before: aclk slow mean 2.565 ns, +10 ps from 2.555 ns; fast mean 1.074 ns, +25 ps from 1.049 ns
    root trim: clk takes delay cells {sg13g2_buf_4 sg13g2_buf_16}, chain {sg13g2_buf_1}, 3 ps from its targets ...
    root trim: aclk takes delay cells {sg13g2_buf_2 sg13g2_buf_8}, chain {sg13g2_buf_2}, 17 ps from its targets ...
    finish: clk slow mean 2.635 ns, +9 ps from 2.626 ns; fast mean 1.113 ns, -3 ps from 1.116 ns
    finish: aclk slow mean 2.545 ns, -10 ps from 2.555 ns; fast mean 1.065 ns, +16 ps from 1.049 ns

Each round's lumped timing was off by 5 to 60 ps from what routing and extraction gave, mostly where the edit resized
the cell that drives the long wire into the tree and the router laid that wire again; the rounds caught it. The three
rounds took 27 minutes. A trial on r15's repaired database (started beside the run) had taken the same steps.

Sign-off's own mean clock arrivals agree with the finish stage within 1 ps: ``clk`` 2.510 and 1.060 ns against 1.0's
2.501 and 1.063 ns (+9 and -3 ps), ``aclk`` 2.424 and 1.015 ns against 2.433 and 0.999 ns (-9 and +16 ps). The
insertion band of 25 ps is met at both corners for both clocks.

Sign-off in the run gave::

    FAIL  slack        38 of 39 items passed, 91 s
            fail setup/func/slow_1p08V_125C: -0.023125 ns (at least 0), u_regs/access_address[6]$_DFF_P_/Q to
                u_regs/acknowledge_data[4]$_DFF_P_/D; 2 of 14362 endpoints miss, by 0.02757 ns in all
    PASS  drc          3 of 3 items passed, 1366 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... cell_area_um2=8.0858e+05 wire_length_um=2.0265e+06 power_mw=20.608 period_ns=8.33
        setup_slack_ns=-0.023125 hold_slack_ns=0.094458 ...
    SIGNOFF FAIL mulgara (not signed off): 30 passed; failed: slack; not applicable: frozen, levels, faults

The path is the register file's address decode into the acknowledge data, through ``u_regs/_2420_`` (``sg13g2_nor2_1``)
driving 0.15 pF at a 1.96 ns slew. The route repair sizes to zero margin, and its own rerouted wires then took the
slack below zero; the trim, which only touches the trees' roots, left it there. Commit 396957c adds a route ECO stage
after the trim, which sizes cells and adds hold buffers to 0.05 ns above zero on the trimmed extraction and routes only
what changed. On r16's trimmed database it resized two cells, rerouted 12 nets with no DRC marker and reached
+0.063 ns setup and +0.094 ns hold at the flow's extraction. r16 is not a release; its own checks were left to run but
are not recorded here.
