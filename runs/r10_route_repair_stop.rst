r10: first full run of release 1.1, stopped at route repair
===========================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 7a3d9f0, the first with every release 1.1 change: the bank
clock gates, the flattened small modules, the shared tie cells, the fanout trees at placement, the spare cells and the
leaner clock tree. It stopped in the route repair stage, so sign-off did not run.

The flow's stage reports::

    5_4_cts slow: setup WNS 0.014 ns, TNS 0.00 ns; hold WNS 0.262 ns, TNS 0.00 ns
    5_4_cts fast: setup WNS 1.836 ns, TNS 0.00 ns; hold WNS 0.097 ns, TNS 0.00 ns
    5_5_grt slow: setup WNS 0.004 ns, TNS 0.00 ns; hold WNS 0.243 ns, TNS 0.00 ns
    5_6_route slow: setup WNS 0.036 ns, TNS 0.00 ns; hold WNS 0.219 ns, TNS 0.00 ns
    5_6_route fast: setup WNS 2.124 ns, TNS 0.00 ns; hold WNS -0.090 ns, TNS -0.09 ns
    route repair: 521 nets changed, routing them again
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Timing and routing were otherwise on course: the routed database had no router violations and met setup, and the
repair had 90 ps of fast-corner hold and two SRAM outputs of ``u_prof_res`` to mend. The repair's hold buffers and
the two output buffers change 521 nets, which lose their wires and are routed again beside all the others. The
incremental global route ended with some gcells over capacity, and the flow stopped there, before the detailed router
could try. Where the crowded gcells lay was not read, since the router writes no congestion report in this stage.

The change that followed lets the incremental global route end over capacity (``-allow_congestion``) and leaves the
rest to the detailed router, while the stage still fails on any violation that the router leaves. The repair script
ran again by hand on r10's routed database with that change. It went on past the global route with the warning
GRT-0115, and then the detailed router refused the guides::

    [ERROR DRT-0352] Input route guides are congested.

So the change does not mend r10's database, and the cause of the crowding there is not known. The next run, whose
clock tree differs from r10's only in the ``aclk`` balancing below, changed 730 nets in its repair, and its
incremental global route and detailed route passed with no congestion warning and no violation.

The tree stage also showed that the clock balancing chain could not place ``aclk``'s mean where release 1.0 had it:
each far buffer of the chain adds about 280 ps at the slow corner, so the chain stopped 112 ps off the spacing of the
two clocks' targets, with ``aclk`` 126 ps late at the slow corner and 82 ps at the fast one. The next commit balances
``aclk`` against ``clk`` by the spacing of their 1.0 targets and slides the last far buffer toward the root to take
off what the step overshoots. With it, the tree stage of the next run left ``aclk`` 8 ps early at the slow corner and
6 ps at the fast one, and ``clk`` 13 ps late and 17 ps early.
