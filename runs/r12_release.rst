r12: release run of version 1.1
===============================

``make signoff THREADS=8`` ran in a fresh clone of commit a43d775, with an empty ``build/`` and the locked limits and
testbench beside the clone, so the lock check applied. Every stage ran at 8 threads: synthesis 2 minutes, placement
3.5, clock trees 17, global route 3.5, detailed route 15, route repair 10, finish 1.5. A second run, r11, had started
16 minutes earlier from commit dff5c37 and took a43d775's route repair fix before it reached that stage. Its final
database and netlist are the same files, byte for byte, as r12's.

The flow's stage reports::

    5_4_cts slow: setup WNS 0.014 ns, TNS 0.00 ns; hold WNS 0.262 ns, TNS 0.00 ns
    5_5_grt slow: setup WNS 0.004 ns, TNS 0.00 ns; hold WNS 0.243 ns, TNS 0.00 ns
    route repair: 730 nets changed, routing them again
    route repair: 0 DRC markers, 0 antenna violations, 0 nets without wires
    6_final slow: setup WNS 0.075 ns, TNS 0.00 ns; hold WNS 0.287 ns, TNS 0.00 ns
    6_final fast: setup WNS 2.118 ns, TNS 0.00 ns; hold WNS 0.093 ns, TNS 0.00 ns

Sign-off in the run gave::

    PASS  drc          3 of 3 items passed, 1375 s
    FAIL  record       16 of 21 items passed, 0 s
            fail cell_area_um2: 8.2095e+05, recorded as 9.4164e+05 (within 1.88e+04)
            fail excepted_endpoints: 4832, recorded as 4816 (within 0.02)
            fail power_mw: 21.929, recorded as 27.079 (within 0.542)
            fail synth_cells: 36590, recorded as 47483 (within 950)
            fail wire_length_um: 2.0367e+06, recorded as 2.1464e+06 (within 4.29e+04)
    SIGNOFF FAIL mulgara (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Every check on the design passed. The record check failed because ``runs/signoff.csv`` still held release 1.0's
figures, which the release's changes were made to move. The figures were recorded again (commit 8a0eb26, ``signoff
run --record`` on the size, placement, routing, power and exception checks of r11's final database, the same file).
``signoff run signoff/mulgara.toml -j 8`` on r12's build with that file then gave::

    PASS  drc          3 of 3 items passed, 1509 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mulgara: 31 passed; not applicable: frozen, levels, faults
 A fresh clone of the
commit that holds the new record has not been run, so release 1.1 has no single fresh-clone run with SIGNOFF PASS.

The own checks in the same ``make signoff`` passed, each with its failing case, except the floorplan check: the scan
flush of all 8 chains (the broken copy failed chains 0 and 1), the clock report, grid current density (Metal1 at 24.1%
of its limit at worst), the four-state reset check, the views check (56 checks, 45 bad copies each failed), the model
correlation and the mutant proofs. The floorplan check failed one item of 51::

    FAIL  starting utilization 42.37% (605692 + 338137 um2 in 2227766 um2), target 46% within a point

The release keeps the outline frozen at RTL freeze, which 46% sized from that netlist's cells, and release 1.1's cells
are 12% smaller. Commit 8212d3b holds the item to the freeze's cell area (46.05%) and prints the netlist's own figure
beside it, with a failing case for an outline sized for other cells. r12 ran the item as it stood before.

Release 1.0 against release 1.1
-------------------------------

Power is sign-off's, at the typical corner (1.20 V, 25 C), with the activity of the workload run simulated on the final
netlist over 1.127 ms and extracted parasitics, in both releases. Cells and area are sign-off's, by kind from
``make census`` (``runs/census/``). Insertion delays and skew come from the clock report on the final database with
extracted parasitics.

====================================  =====================  =====================
figure                                1.0 (r09, 6a6f251)     1.1 (r12, a43d775)
====================================  =====================  =====================
power, total                          27.08 mW               21.93 mW
clock tree                            10.33 mW               8.53 mW
registers                             12.16 mW               8.87 mW
logic                                 2.45 mW                2.40 mW
SRAMs                                 2.13 mW                2.13 mW
leakage (within the above)            0.013 mW               0.012 mW
placed cells, fill aside              60,269                 43,213
standard-cell area                    941,641 um2            820,951 um2
synthesized cells                     47,483                 36,590
flops                                 7,019                  7,000 and 81 spare
clock gates                           12                     63
clock-tree cells                      1,966                  1,835
tie cells                             6,774                  697, and 162 in the spare clusters
hold buffers                          1,474                  1,357
repair and fanout-tree buffers        4,287                  3,476
spare cells                           0                      729
clk skew, slow / fast                 384 / 157 ps           492 / 221 ps
clk mean insertion, slow / fast       2.626 / 1.091 ns       2.682 / 1.096 ns
aclk skew, slow / fast                75 / 35 ps             125 / 65 ps
aclk mean insertion, slow / fast      2.555 / 1.021 ns       2.704 / 1.071 ns
setup, func slow                      +0.058 ns              +0.075 ns
setup, shift slow                     +13.854 ns             +16.578 ns
hold, func fast                       +0.097 ns              +0.092 ns
hold, shift fast                      +0.097 ns              +0.092 ns
utilization, final                    57.4%                  52.0%
static IR drop                        1.07 mV (0.09%)        0.82 mV (0.07%)
wire length                           2.146 m                2.037 m
====================================  =====================  =====================

Slack at the typical corner is +1.603 and +1.766 ns for setup and +0.162 and +0.173 ns for hold, in
the functional mode.

Targets missed
--------------

Power is 21.93 mW against 21.7 mW. The census splits the clock tree's 8.53 mW into 2.81 mW of trunk, 3.59 mW of
leaves, 0.11 mW of gates and 2.02 mW of delay cells, and 1.75 mW of the delay cells are 80 ``sg13g2_buf_16`` that the
tree builder inserts to balance the gated branches against the free registers (24 of them, 0.57 mW, in release 1.0).
The 51 new gates tripled that padding. The specification's prediction (20.7 mW) took 0.7 mW for delay cells. Building
the tree without those delay buffers and balancing the gates by their own place is the next step.

The mean insertion delays miss their 25 ps band: ``clk`` is 56 ps late at the slow corner and 5 ps at the fast one,
``aclk`` 149 and 50 ps late. The tree stage aimed at release 1.0's tree-stage means and reached them within 17 ps, but
the step from placement estimates to extracted wires is longer for the new tree than for 1.0's, so the aim was off. A
trim of the root delays on the extracted database, in the route repair, is the fix that follows. The gap between the
clocks is 21 ps at the slow corner and -25 ps at the fast one, inside the 0.3 ns that the chip allows between them.

Worst paths, from the clock report: setup at the slow corner ``u_regs/access_address[6]`` to
``u_regs/acknowledge_data[7]`` at +75 ps with 174 ps of useful skew, hold at the fast corner +92 ps.

.. image:: r12_final.png
