r06: full pass from a clean checkout at RTL freeze
==================================================

``make signoff THREADS=8`` ran in a clean clone of the repository. The clone was made at commit 6e6fe6a, whose global
route stopped (below), and brought to commit 732361e; the stages up to the clock tree have the same inputs in both, so
their content stamps kept them, and global route, detailed route, route repair, finish, GDS, the views and the
sign-off ran at 732361e. The RTL is that of commit 415468e. The stages: synthesis 1.5 minutes, placement 2, clock
trees 3, global route 3, detailed route 17 (0 violations, antenna repair in two rounds), route repair 7, finish 1.5.

The flow's stage reports::

    5_4_cts slow: setup WNS -0.016 ns, TNS -0.07 ns; hold WNS 0.227 ns, TNS 0.00 ns
    global route: total overflow 0, worst gcell 0 horizontal and 0 vertical
    5_6_route slow: setup WNS 0.040 ns, TNS 0.00 ns; hold WNS 0.056 ns, TNS 0.00 ns
    5_6_route fast: setup WNS 2.128 ns, TNS 0.00 ns; hold WNS -0.012 ns, TNS -0.03 ns
    route repair: 5 pins over a slew or capacitance limit: u_prof_res/u_macro/A_DOUT[13], u_prof_res/u_macro/A_DOUT[14], u_prof_res/u_macro/A_DOUT[31], u_prof_res/u_macro/A_DOUT[3], u_prof_res/u_macro/A_DOUT[4]
    route repair: 975 nets changed, routing them again
    route repair: 0 DRC markers, 0 antenna violations, 0 nets without wires
    route repair: 0 pins over a slew or capacitance limit after repair
    6_final slow: setup WNS 0.055 ns, TNS 0.00 ns; hold WNS 0.276 ns, TNS 0.00 ns
    6_final fast: setup WNS 2.016 ns, TNS 0.00 ns; hold WNS 0.006 ns, TNS 0.00 ns

``signoff run signoff/mulgara.toml`` then gave, in the lines that decide (the pending file still held the rows of r05)::

    FAIL  electrical   19 of 21 items passed, 101 s
            fail pending/slew/*: nothing fails under the pending row mulgara:electrical:slew/*: remove the row
            fail pending/capacitance/*: nothing fails under the pending row mulgara:electrical:capacitance/*: remove the row
    PASS  slack        39 of 39 items passed, 103 s
    PASS  gatesim      24 of 24 items passed, 306 s
    FAIL  rtl          7 of 8 items passed, 454 s
            fail pending/*: nothing fails under the pending row mulgara:rtl: remove the row
            note: not a full proof: 93 of 21845 compare points rest on 20000 random cycles (u_corr.g_group[0].u_group.g_lane[0].u_lane.term_im[5], ...)
    PASS  lvs          11 of 11 items passed, 482 s

So every check that r05 failed passes here, and the three rows were removed (commit 2984864). By class: setup,
hold, slew, capacitance, fanout, antennas (the router's check and signoff's), LVS and IR drop pass; no check failed on
the design. The lock check has no locked copy beside the clone and was not applicable there; it runs in CI.

Cause and fix of the electrical items. The five read-data nets of ``u_prof_res`` that broke the macro's 64 fF limit
(69 fF at worst in r05) are past any margin at global route: one read 30 fF estimated and 69 fF extracted. The route
repair now reads the violators from the extracted wires, puts an ``sg13g2_buf_4`` beside each driver and routes the
changed nets again with the hold repair. A first try buffered every wire over 400 um at global route: it put 461
buffers on 354 nets, left 653 setup endpoints failing there, and the incremental router stopped with GRT-0228; that
run was stopped at global route and is not counted.

Worst paths, from the flow's final reports (6_final_setup_slow, 6_final_hold_fast). Setup at the slow corner: from
``u_corr/u_reduction/peak_found`` to ``u_tapctl/u_peak_list/list_mag[262]`` and from ``u_regs/access_address[2]`` to
``u_regs/acknowledge_data[17]``, both at +0.06 ns. Hold at the fast corner: from the port ``scan_in[0]`` to the first
flop of the AXI reset synchronizer, ``u_rst_axi/first_stage``, at +0.01 ns (a shift path, since the flow's SDC leaves
the scan enable free), then ``u_front/tx_q[9]`` into ``u_canc_hist`` at +0.08 ns. The sign-off slacks are in the table
of runs.

``signoff run signoff/mulgara.toml --record`` on the same database then wrote the 19 figures to ``runs/signoff.csv``
and gave ``SIGNOFF FAIL mulgara (not signed off): 28 passed; failed: record``, the one failure being the pending row
for the record, which nothing failed under any more; the row was removed with the figures committed. DRC passed (3 of
3 items, 2,082 s). Sign-off's figures: setup slack +0.055 ns, hold slack +0.038 ns, power 27.1 mW, cell area 940,440
um2, wire length 2.145 m. The lock check was not applicable in the clone, which has no locked copy beside it.

The project's own checks in the same ``make signoff``: floorplan and utilization 51 passed, the scan flush passed on
all 8 chains (877 and 878 flops each) and failed on the broken copy, the current-density and four-state checks passed
and failed on their bad inputs. The clock report stopped at ``s_axi_bresp[0]``, which a tie cell drives; the script
was fixed and run again on this database.

With the pending list empty and the figures committed (commit 397ffa0), ``signoff run signoff/mulgara.toml`` from
the repository, on this run's database, gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2110 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mulgara: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. image:: r06_final.png
