r14: figures for the record
===========================

r14 started as ``make signoff THREADS=8`` in a fresh clone of commit efa257a, the tree root cell of r13 with the
first root trim. It was stopped in the route repair once r13 showed the trim's faults, and the clone then took the
fixes by ``git pull`` and went on from its own stage databases at 8 threads:

- commit 519e330 moved the trim into a stage of its own and back out of the route repair, which ran again;
- commit 379a7e3 changed the routing helpers, so the detailed route ran again too, and the trim times its edits on the
  extracted design.

It is therefore no release run. Its final database gave the sign-off figures that ``runs/signoff.csv`` now holds
(``signoff run --record --only size,placement,routing,power,exceptions,slack,constrained``, commit 462fdaf)::

    PASS  slack        39 of 39 items passed, 45 s
    PASS  power        4 of 4 items passed, 90 s
    figures: cell_area_um2=8.0903e+05 wire_length_um=2.0272e+06 power_mw=20.583 setup_slack_ns=0.02902
        hold_slack_ns=0.090121 timed_endpoints=33468

The trim stage found::

    root trim before: clk slow mean 2.701 ns, +75 ps from 2.626 ns; fast mean 1.074 ns, -17 ps from 1.091 ns
    root trim before: aclk slow mean 2.712 ns, +157 ps from 2.555 ns; fast mean 1.055 ns, +34 ps from 1.021 ns
    root trim: clk takes delay cells {sg13g2_buf_4}, chain {sg13g2_buf_1}, 25 ps from its targets at the worse corner
    root trim: aclk takes delay cells {sg13g2_buf_4}, chain {sg13g2_buf_4}, 6 ps from its targets at the worse corner
    finish: clk slow mean 2.654 ns, +28 ps from 2.626 ns; fast mean 1.076 ns, -15 ps from 1.091 ns
    finish: aclk slow mean 2.623 ns, +68 ps from 2.555 ns; fast mean 1.043 ns, +22 ps from 1.021 ns

``clk`` came out as the lumped timing said. ``aclk`` came out 62 ps later than it said at the slow corner, so the
lumped wire misses a part of that tree's root that the reroute changes.

A full ``signoff run`` on r14's build, started beside the next run, failed two checks::

    FAIL  structure    5 of 7 items passed, 18 s
            fail undriven: ... clock_trim_aclk_0.A, clock_trim_clk_0.A
            fail drivers: 2 nets with drivers that can fight ...: aclk, clk
    FAIL  electrical   17 of 19 items passed, 191 s
            fail slew/func/slow_1p08V_125C: 7 pins over; worst tree_buffer_2517/A 2.571 ns (at most 2.507)

The trim had moved each clock port to a new net, and the written database kept the port on its old one as well. The
chain cells now go in with the same buffer insertion as the tree stage's delay cells (commit e67fa35). The slew miss is
a 650 um net from ``u_regs/_2429_`` (``sg13g2_nor2_1``) to six fanout buffers, which the route repair's own new wires
pushed over the limit after it had buffered a neighbouring net of the same shape. The trim stage now buffers what the
repair left over a limit and routes it with its edits (commit e0dbe63). Run again on r14's repaired database with both
fixes, the trim made the same choices, and the finish stage then found no pin over a limit and::

    finish: clk slow mean 2.657 ns, +31 ps from 2.626 ns; fast mean 1.077 ns, -14 ps from 1.091 ns
    finish: aclk slow mean 2.624 ns, +69 ps from 2.555 ns; fast mean 1.044 ns, +23 ps from 1.021 ns

``signoff run --only structure,electrical`` on that final database passed both checks (7 of 7 and 19 of 19 items).
