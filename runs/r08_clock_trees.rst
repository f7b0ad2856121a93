r07 and r08: clock trees balanced, and a clean clone that missed one pin by 0.1 fF
==================================================================================

Run r07 is the flow of commit 09fe52f (the flow of r06, RTL of 415468e) built in the working checkout at 8 threads. Its
figures equal r06's (setup +0.055 ns, hold +0.038 ns at sign-off), and it served as the baseline for the clock trees,
the cell count, the power split and the model correlation. Run r08 is ``make signoff THREADS=8`` in a fresh clone of
commit ce7ea1d, which carries the clock tree fixes below.

Clock trees
-----------

The clock report now breaks each tree down by sink class and clock gate. On r07 it showed that the tree script itself
made the largest spread: the SRAM chooser counted a clock gate's clock pin as a register, so ``u_prof_raw`` and
``u_res_hist`` were hung on the delay buffers that the tree builder puts ahead of two gates::

    sink                                         clock  corner arrival_ps mean_offset_ps
    u_prof_raw/u_macro/A_CLK                     clk    slow        1733           -885
    u_res_hist/u_macro/A_CLK                     clk    slow        1920           -698

The gated branches were off their tree's mean by up to 115 ps at the clock-tree stage, because the tree builder pads
the way to a gate in whole delay buffers. ``cts.tcl`` now hangs each SRAM on a leaf that feeds no clock gate and whose
registers sit within 40 ps of the tree's mean, and takes a delay buffer off a late gate (or adds one ahead of an early
gate) while that brings its registers nearer the mean. At the clock-tree stage this changed three gates
(``u_tap_gate`` one more, ``u_staging_gate`` of group 0 and ``u_reduction_gate`` one fewer) and cut the hold buffers of
the tree stage from 868 to 598. Global route then ended at setup 0.000 ns instead of -0.227 ns, with no overflow.

After routing, from the clock report (extracted parasitics):

==============================  ==============  ==============
figure                          r07             r08
==============================  ==============  ==============
clk skew, slow                  418 ps          383 ps
clk skew, fast                  168 ps          157 ps
SRAM clock spread, slow         1,050 ps        90 ps
SRAM clock spread, fast         429 ps          27 ps
aclk skew, slow and fast        80 and 40 ps    75 and 35 ps
aclk mean against clk, slow     -45 ps          -71 ps
sign-off clock_skew_ns          0.398           0.365
sign-off setup slack            +0.055 ns       +0.061 ns
sign-off hold slack             +0.038 ns       +0.096 ns
==============================  ==============  ==============

The rest of the clk skew is the tree builder's own spread of the free registers (249 ps at slow) and of the gated
branches after extraction (``u_reduction_gate`` -89 ps, ``u_group_gate`` of group 0 -86 ps, ``u_staging_gate`` of
group 1 +60 ps at slow). It is harmless on the worst paths. The ten worst setup paths at the slow corner see a local
skew between -47 and +7 ps (``u_regs/access_address[3]`` to ``acknowledge_data[18]`` at +0.061 ns, then nine paths
from ``u_corr/u_reduction/peak_found`` into the peak list), and the ten worst hold paths at the fast corner between
+14 and +24 ps (``u_tapctl/u_tap_update/shadow_coef`` into ``u_canc/active_coef``, all at +0.093 ns or more in the
flow). Balancing the gates further was not tried, because the estimate at the clock-tree stage and the extracted
figures disagree by up to 60 ps on a branch.

Sign-off of r08
---------------

The stages: synthesis 1.5 minutes, placement 2, clock trees 4.5, global route 2.5, detailed route 17, route repair 6,
finish 1.5. The first attempt stopped in the route repair: the routed design missed setup by 0.147 ns on the peak list,
and ``repair_timing`` removed a buffer and could not rebuild the net from global routes::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tapctl/u_peak_list/fanout7019/X' and net
    'u_tapctl/u_peak_list/net7017' at grid (406800, 1004400): found route to 1 pins, expected 5

The repair now keeps every buffer (commit 32a4f94), and the run went on in the same clone, which redid detailed route
and everything after it. The flow ended at setup +0.061 ns and fast hold +0.093 ns. ``signoff run`` gave::

    FAIL  electrical   17 of 19 items passed, 68 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_prof_res/u_macro/A_DOUT[3] 64.1 fF (at most 64)
    PASS  slack        39 of 39 items passed, 70 s
    PASS  drc          3 of 3 items passed, 1590 s
    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 4816, recorded as 4820 (within 0.02)
    SIGNOFF FAIL mulgara (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, levels, faults

The lock check was applicable and passed. The flow's own check read the same pin at 64.0 fF and passed it. The route
repair now buffers every SRAM output whose extracted load passes 57.6 fF (commit 07a81d9). On r08's routed database it
buffered ``A_DOUT[3]`` and ``A_DOUT[14]`` and left the worst SRAM output at 59.0 fF. The record figure moved because
the exceptions now cover four endpoints fewer. The figures were recorded again on that repaired database before the
release run.

Sign-off figures of r08: setup +0.061 ns, hold +0.096 ns, power 27.08 mW, cell area 941,620 um2, wire length 2.146 m,
IR drop 0.09%. The own checks all passed: floorplan 51 checks, scan flush of every chain, clock report, current density
(Metal1 the highest), four-state reset check, the views check (56 checks, and its 45 bad copies) and the model
correlation (36 port comparisons within 50 ps), each with its failing case.
