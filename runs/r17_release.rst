r17: release run of version 1.1
===============================

``make signoff THREADS=8`` ran in a fresh clone of commit 396957c, with an empty ``build/`` and the locked limits and
testbench beside the clone, so the lock check applied. Every stage ran at 8 threads. Up to the root trim it repeated
r16 (commit b75c831): its trimmed database is the same file, byte for byte, as r16's. The route ECO stage is new. The
trim took 28 minutes and the route ECO 5.5.

The flow's stage reports::

    5_4_cts slow: setup WNS 0.003 ns, TNS 0.00 ns; hold WNS 0.273 ns, TNS 0.00 ns
    5_5_grt slow: setup WNS 0.062 ns, TNS 0.00 ns; hold WNS 0.292 ns, TNS 0.00 ns
    route repair: 722 nets changed, routing them again
    5_7_repair slow: setup WNS -0.032 ns, TNS -0.03 ns; hold WNS 0.299 ns, TNS 0.00 ns
    root trim round 1 before: clk slow mean 2.702 ns, +76 ps from 2.626 ns; fast mean 1.103 ns, -13 ps from 1.116 ns
    root trim round 1 before: aclk slow mean 2.709 ns, +154 ps from 2.555 ns; fast mean 1.089 ns, +40 ps from 1.049 ns
    root trim round 2 before: clk slow mean 2.653 ns, +27 ps from 2.626 ns; fast mean 1.102 ns, -14 ps from 1.116 ns
    root trim round 2 before: aclk slow mean 2.633 ns, +78 ps from 2.555 ns; fast mean 1.076 ns, +27 ps from 1.049 ns
    root trim round 3 before: clk slow mean 2.658 ns, +32 ps from 2.626 ns; fast mean 1.125 ns, +9 ps from 1.116 ns
    root trim round 3 before: aclk slow mean 2.565 ns, +10 ps from 2.555 ns; fast mean 1.074 ns, +25 ps from 1.049 ns
    5_9_eco_before slow: setup WNS -0.023 ns, TNS -0.03 ns; hold WNS 0.300 ns, TNS 0.00 ns
    route ECO: 12 nets changed, routing them again
    route ECO: 0 DRC markers, 0 antenna violations, 0 nets without wires
    6_final slow: setup WNS 0.063 ns, TNS 0.00 ns; hold WNS 0.300 ns, TNS 0.00 ns
    6_final fast: setup WNS 2.088 ns, TNS 0.00 ns; hold WNS 0.094 ns, TNS 0.00 ns
    finish: clk slow mean 2.636 ns, +10 ps from 2.626 ns; fast mean 1.113 ns, -3 ps from 1.116 ns
    finish: aclk slow mean 2.545 ns, -10 ps from 2.555 ns; fast mean 1.065 ns, +16 ps from 1.049 ns

Sign-off in the run gave::

    PASS  slack        39 of 39 items passed, 93 s
    PASS  power        4 of 4 items passed, 276 s
    PASS  drc          3 of 3 items passed, 1330 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... cell_area_um2=8.0858e+05 wire_length_um=2.0265e+06 power_mw=20.608 period_ns=8.33
        setup_slack_ns=0.063245 hold_slack_ns=0.094434 timed_endpoints=33468 ...
    SIGNOFF PASS mulgara: 31 passed; not applicable: frozen, levels, faults

The own checks in the same ``make signoff`` all passed, each with its failing case: the floorplan check (51 items,
starting utilization 46.05% at freeze, 42.37% for this netlist's cells), the scan flush of all 8 chains (the broken
copy failed chains 0 and 1), the clock report, grid current density (Metal1 at 26.5% of its limit at worst), the
four-state reset check, the views check (56 checks), the model correlation (36 comparisons within 50 ps and 4 reset
comparisons as the reset bound explains), the mutant proofs (four proofs by k-induction), the tap update testbench
(124 of 124, and 39 of 125 failed on mutant 33) and the extraction factor test (the unfixed files failed its check).

Release 1.0 against release 1.1
-------------------------------

Power is sign-off's, at the typical corner (1.20 V, 25 C), with the activity of the workload run simulated on the final
netlist over 1.127 ms and extracted parasitics, in both releases. Cells and area are sign-off's, by kind from
``make census`` (``runs/census/``). Insertion delays and skew come from the clock report on the final database with
extracted parasitics; 1.0's fast-corner figures are those of r09's database rebuilt from 6a6f251 and extracted with the
fix of 1.1 (``runs/r15_fresh_clone.rst``), which the notes of 1.0 gave 25 and 28 ps earlier.

====================================  =====================  =====================
figure                                1.0 (r09, 6a6f251)     1.1 (r17, 396957c)
====================================  =====================  =====================
power, total                          27.08 mW               20.61 mW
clock tree                            10.33 mW               7.21 mW
registers                             12.16 mW               8.87 mW
logic                                 2.45 mW                2.40 mW
SRAMs                                 2.13 mW                2.13 mW
leakage (within the above)            0.013 mW               0.011 mW
placed cells, fill aside              60,269                 43,172
standard-cell area                    941,641 um2            808,582 um2
synthesized cells                     47,483                 36,590
flops                                 7,019                  7,000 and 81 spare
clock gates                           12                     63
clock-tree cells                      1,966                  1,834
tie cells                             6,774                  697, and 162 in the spare clusters
hold buffers                          1,474                  1,307
repair and fanout-tree buffers        4,287                  3,478
spare cells                           0                      729
clk skew, slow / fast                 384 / 156 ps           541 / 228 ps
clk mean insertion, slow / fast       2.626 / 1.116 ns       2.636 / 1.113 ns
aclk skew, slow / fast                75 / 38 ps             90 / 35 ps
aclk mean insertion, slow / fast      2.555 / 1.049 ns       2.545 / 1.065 ns
setup, func slow                      +0.058 ns              +0.063 ns
setup, shift slow                     +13.854 ns             +16.520 ns
hold, func fast                       +0.097 ns              +0.094 ns
hold, shift fast                      +0.097 ns              +0.094 ns
utilization, final                    57.4%                  51.5%
static IR drop                        1.07 mV (0.09%)        0.82 mV (0.07%)
wire length                           2.146 m                2.027 m
====================================  =====================  =====================

Sign-off's own mean clock arrivals give the same picture: ``clk`` 2.510 and 1.060 ns against 1.0's 2.501 and 1.063 ns (+9
and -3 ps), ``aclk`` 2.424 and 1.015 ns against 2.433 and 0.999 ns (-9 and +16 ps); the 1.0 figures come from
``signoff run --only clocks,corners`` on the rebuilt r09 database. Slack at the typical corner is +1.750 ns for setup
and +0.173 ns for hold in the functional mode.

.. image:: r17_final.png
