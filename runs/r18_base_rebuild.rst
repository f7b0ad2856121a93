r18: release 1.1 rebuilt on the AMD EPYC machine kind
====================================================

``make views THREADS=8`` ran on commit afd7c7d, whose flow is release 1.1's (396957c), with an empty ``build/``, on a
machine of 15 AMD EPYC cores (family 25, model 1, without AVX-512) under KVM. It did not give r17's database. It gave,
to the picosecond, the figures of an earlier fresh clone of afd7c7d on a machine of the same kind, so r18 stands for
both.

Where the result first differs
------------------------------

The stage reports agree with r17 up to the global route and differ from the detailed route on::

    5_4_cts slow: setup WNS 0.003 ns, TNS 0.00 ns; hold WNS 0.273 ns, TNS 0.00 ns      (r17: the same)
    5_5_grt slow: setup WNS 0.062 ns, TNS 0.00 ns; hold WNS 0.292 ns, TNS 0.00 ns      (r17: the same)
    5_6_route slow: setup WNS -0.269 ns, TNS -0.33 ns; hold WNS 0.227 ns, TNS 0.00 ns
    5_6_route fast: setup WNS 2.096 ns, TNS 0.00 ns; hold WNS -0.101 ns, TNS -0.10 ns
    route repair: 739 nets changed, routing them again                                 (r17: 722)
    5_7_repair slow: setup WNS 0.034 ns, TNS 0.00 ns; hold WNS 0.295 ns, TNS 0.00 ns   (r17: -0.032 ns)
    6_final slow: setup WNS 0.035 ns, TNS 0.00 ns; hold WNS 0.294 ns, TNS 0.00 ns      (r17: +0.063 ns)
    6_final fast: setup WNS 2.091 ns, TNS 0.00 ns; hold WNS 0.096 ns, TNS 0.00 ns      (r17: +0.094 ns)
    finish: clk slow mean 2.636 ns, +10 ps from 2.626 ns; fast mean 1.113 ns, -3 ps from 1.116 ns
    finish: aclk slow mean 2.543 ns, -12 ps from 2.555 ns; fast mean 1.067 ns, +18 ps from 1.049 ns

r17's databases were not kept (no database is committed), so only its recorded figures can be compared, and a
figure that agrees to the picosecond does not prove that two databases are equal. The first stage whose figures
differ is the detailed route.

What was tried
--------------

The detailed route stage was run again from r18's global-route database in a second clone at another path, pinned to
7 of the 15 CPUs (``taskset -c 8-14``) while the main build loaded the others, at the same 8 threads. Its database was
the same file, byte for byte, as the first one's, and its SPEF files differed only in the date line. A third run, also
on 7 CPUs, hid FMA and AVX2 from the C library (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``), which does change
the results of ``exp``, ``log``, ``pow`` and ``sin`` in a test program here. Its database was again the same file.

=========================================================  =================================================
change against the first run                               detailed-route database
=========================================================  =================================================
another checkout path                                      the same bytes
7 CPUs in the affinity mask instead of 15, other load       the same bytes
the C library's math without FMA and AVX2                   the same bytes
=========================================================  =================================================

A debugger on a short detailed route showed that the router asks for the CPU count only through the thread count
that the flow gives it (``-threads 8``), and the OpenMP runtime only at start. The flow's scripts sort every list they
build, and the stages before the detailed route, which do read Python and Tcl dictionaries, agree with r17.

So on this machine kind the detailed route repeats exactly whatever the CPU set, the checkout path, the load and the
math library's code path, and none of the causes that the flow or its environment can pin (an unsorted listing, a
hash order, the CPU count, the floating point of the C library) moves it. The cause of the difference from r17 was not
found. What is left is outside the flow: the installed router and its libraries, or the machine that made r17. The
project did not record the builds of its tools with r16 and r17, so the two cannot be compared now.

What follows
------------

No machine available to the project rebuilds r17, and r17's database cannot be recovered, so no digest of it can be
written. The committed digest ``eco/base_1_1.digest`` is r18's, and the release 1.2 ECO stage checks its base against
it before it edits anything (``make test-base-digest`` is the failing case, on a base with one instance moved). A
metal-only change is only worth as much as the match between its base and the masks that the chip already has, and
r18's base layers are not r17's: the route repair alone placed different buffers. The ECO built on r18 is therefore
not released as a change to release 1.1's masks (``runs/r19_eco_trial.rst``).

Figures that are the machine's: every figure from the detailed route on (slack, power, cell counts, insertion delays
and skew), since the buffers that the route repair and the root trim add follow the routed wires. Figures up to the
global route, and the RTL, bench, coverage and mutant results, agree.
