r09: release run of version 1.0
===============================

``make signoff THREADS=8`` ran in a fresh clone of commit 6a6f251, with an empty ``build/`` and the locked limits
beside the clone, so the lock check applied. Then ``make check-views`` ran on the views it built. The RTL is that of
commit 415468e. Every stage ran at 8 threads from synthesis on: synthesis 1.5 minutes, placement 2, clock trees 5,
global route 2.5, detailed route 17, route repair 9, finish 1.5. The flow repeated r08 exactly up to detailed route,
and its route repair gave the same database as the repair that recorded the figures on r08's routed database.

The flow's stage reports::

    5_5_grt slow: setup WNS 0.000 ns, TNS 0.00 ns; hold WNS 0.206 ns, TNS 0.00 ns
    5_6_route slow: setup WNS -0.147 ns, TNS -0.47 ns; hold WNS 0.077 ns, TNS 0.00 ns
    5_6_route fast: setup WNS 2.128 ns, TNS 0.00 ns; hold WNS -0.039 ns, TNS -0.04 ns
    route repair: 2 pins over a slew or capacitance limit: u_prof_res/u_macro/A_DOUT[14], u_prof_res/u_macro/A_DOUT[3]
    route repair: 1731 nets changed, routing them again
    route repair: 0 pins over a slew or capacitance limit after repair
    route repair: 1 SRAM outputs above 57.6 fF after repair: u_prof_res/u_macro/A_DOUT[5]
    6_final slow: setup WNS 0.058 ns, TNS 0.00 ns; hold WNS 0.266 ns, TNS 0.00 ns
    6_final fast: setup WNS 2.022 ns, TNS 0.00 ns; hold WNS 0.093 ns, TNS 0.00 ns

``A_DOUT[5]`` stays at 59.0 fF, under the macro's 64 fF. Sign-off gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 85 s
    PASS  slack        39 of 39 items passed, 88 s
    PASS  gatesim      24 of 24 items passed, 297 s
    PASS  power        4 of 4 items passed, 319 s
    PASS  lvs          11 of 11 items passed, 409 s
    PASS  mutants      2 of 2 items passed, 492 s
    PASS  drc          3 of 3 items passed, 1559 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mulgara: 31 passed; not applicable: frozen, levels, faults

The goals include the frozen outline's ``die_area_um2`` (2,294,325 um2, within 2,292,000 to 2,296,700). Sign-off's
slack by mode and corner:

=====  ======  ==============  =============
mode   corner  setup (ns)      hold (ns)
=====  ======  ==============  =============
func   slow    +0.058          +0.266
func   typ     +1.603          +0.162
func   fast    +1.996          +0.097
shift  slow    +13.854         +0.266
shift  typ     +16.380         +0.162
shift  fast    +17.828         +0.097
=====  ======  ==============  =============

Other figures: clock skew 0.365 ns and latency 2.501 ns (sign-off's), clock slew 72 ps, port skew 0.139 ns, power
27.08 mW (clock tree 10.33, registers 12.16, logic 2.45, SRAMs 2.13), IR drop 1.07 mV (0.09%), cell area 941,641 um2,
wire length 2.146 m, 60,269 placed cells. By class: setup, hold, recovery and removal, slew, capacitance, fanout,
antennas, DRC (the kit's main and extra rules, without density), LVS, IR drop, gate-level simulation on both netlists
from four starts, coverage, mutants, equivalence and the RTL comparison all pass. Sign-off's RTL comparison still rests
93 of 21,845 compare points on random cycles.

Worst paths, from the clock report on the final database with ``scan_en`` and ``test_mode`` held low. Setup at the
slow corner: ``u_corr/u_reduction/peak_found`` to ``u_tapctl/u_peak_list/list_mag[268]`` at +0.058 ns (local skew
-14 ps), then ``u_regs/access_address[3]`` to ``u_regs/acknowledge_data[18]`` at +0.059 ns (-47 ps). Hold at the fast
corner: ``u_tapctl/u_tap_update/shadow_coef`` into ``u_canc/active_coef`` at +0.093 ns (+18 to +24 ps).

The own checks in the same ``make signoff`` all passed, and each failed on its bad input: floorplan and utilization
(51 checks), the scan flush of all 8 chains (the broken copy failed chains 0 and 1), the clock report (clk skew 384 ps
slow and 157 ps fast), grid current density, the four-state reset check, the views check (56 checks, and 45 bad
copies each failed with its finding), the model correlation (36 port comparisons within 50 ps) and the mutant proofs (4 proofs, and 4 cases that each found
its change).
``make check-views`` then passed on the same views.

.. image:: r09_final.png
