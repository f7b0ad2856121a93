Runs
====

Each row is one run of the flow that decided something. Slacks are at the slow corner with scan flops, 5% derates and
the specification's uncertainty. Before the clock tree, clocks are ideal. The records beside this file give the
cause and the fix for each.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC count
     - cell area (um2)
     - cells
   * - r01
     - 19e951c, LANES = 32
     - synthesis
     -
     -
     -
     -
     -
     - 899,013
     - 60,453
   * - r02
     - 2e16c75, LANES = 32
     - detailed placement
     - -4.79
     - -13,535
     - not run
     - none (estimate)
     - not run
     - 873,672 (synthesis)
     - 60,453 (synthesis)
   * - r03
     - 155063a, LANES = 16
     - detailed placement
     - -0.14
     - -2.70
     - not run
     - not run
     - not run
     - 820,974
     - 49,971
   * - r04
     - 8f78071, LANES = 16
     - GDS and sign-off
     - -0.75
     - -0.87
     - -0.078
     - 0
     - 0
     - 880,926
     - 52,926
   * - r05
     - 6ce2430, LANES = 16
     - GDS and sign-off
     - +0.124
     - 0
     - +0.083
     - 0
     - 0
     - 946,632
     - 60,559
   * - r06
     - 732361e, RTL of 415468e
     - GDS and sign-off
     - +0.055
     - 0
     - +0.038
     - 0
     - 0
     - 940,440
     - 47,483 (synthesis)
   * - r07
     - 09fe52f, RTL of 415468e
     - GDS and partial sign-off (baseline)
     - +0.055
     - 0
     - +0.038
     - 0
     - not run
     - 940,440
     - 60,190
   * - r08
     - ce7ea1d and 32a4f94, RTL of 415468e
     - GDS and sign-off (electrical, record)
     - +0.061
     - 0
     - +0.096
     - 0
     - 0
     - 941,620
     - 60,266
   * - r09
     - 6a6f251 (release 1.0), RTL of 415468e
     - GDS and sign-off, SIGNOFF PASS
     - +0.058
     - 0
     - +0.097
     - 0
     - 0
     - 941,641
     - 60,269
   * - r10
     - 7a3d9f0 (release 1.1 changes)
     - route repair, stopped (GRT-0116)
     - +0.036 (routed)
     - 0
     - -0.090 (routed, before repair)
     - 0
     - not run
     - not run
     - not run
   * - r11
     - dff5c37, with a43d775's route repair from that stage on
     - GDS and sign-off (record failed)
     - +0.075
     - 0
     - +0.092
     - 0
     - 0
     - 820,951
     - 43,213
   * - r12
     - a43d775 (release 1.1)
     - GDS and sign-off (record failed, then recorded again)
     - +0.075
     - 0
     - +0.092
     - 0
     - 0
     - 820,951
     - 43,213
   * - r13
     - r12's stitched database, four tree settings, one taken to GDS at 6 threads
     - GDS, sign-off's power check only
     - +0.003 (tree stage)
     - 0
     - +0.099 (tree stage)
     - 0
     - not run
     - not run
     - not run
   * - r14
     - efa257a, with 519e330 and 379a7e3 pulled at the route repair
     - GDS and sign-off (record source; structure and electrical failed)
     - +0.029
     - 0
     - +0.090
     - 0
     - 0
     - 809,034
     - 43,202
   * - r15
     - e67fa35, fresh clone
     - GDS, views and sign-off: SIGNOFF PASS, own checks passed
     - +0.029
     - 0
     - +0.090
     - 0
     - 0
     - 809,048
     - 43,203
   * - r16
     - b75c831, fresh clone
     - GDS, views and sign-off: SIGNOFF FAIL on slack alone (-0.023 ns at the slow corner); insertion band met
     - -0.023
     - -0.028
     - +0.094
     - 0
     - 0
     - 808,576
     - 43,172
   * - r17
     - 396957c, fresh clone (release 1.1)
     - GDS, views and sign-off: SIGNOFF PASS, own checks passed
     - +0.063
     - 0
     - +0.094
     - 0
     - 0
     - 808,582
     - 43,172
   * - r24
     - d374171 then 11b9bcd, fresh clone
     - one ``make signoff``: SIGNOFF PASS mulgara (31) and mulgara-eco (32), every own check, figures and ECO DEF
       equal to r23's (``r23_reset_crossing.rst``)
     - +0.064
     - 0
     - +0.095
     - 0
     - 0
     - 808,582
     - 43,172
   * - r18
     - afd7c7d, release 1.1 rebuilt on the AMD EPYC kind
     - GDS, views and sign-off of 1.1's configuration: SIGNOFF PASS (31 passed); differs from r17 from the detailed
       route on (``r18_base_rebuild.rst``)
     - +0.035
     - 0
     - +0.096
     - 0
     - 0
     - 808,590
     - 43,173
   * - r19
     - release 1.2 ECO trial on r18
     - ECO stage, GDS, views and sign-off of the ECO configuration: SIGNOFF FAIL (routing, drc, lvs, parasitics,
       record); frozen, equiv and slack passed (``r19_eco_trial.rst``)
     - +0.035
     - 0
     - +0.020
     - 0
     - 18
     - 808,595
     - 43,173
   * - r20
     - e46a7f8, ECO on r18
     - ECO stage with the held patches, GDS, views and sign-off of the ECO configuration: SIGNOFF PASS mulgara-eco,
       31 passed (``r20_eco_route.rst``)
     - +0.036
     - 0
     - +0.096
     - 0
     - 0
     - 808,595
     - 43,173
   * - r21
     - d701d36 then b3e76e9, fresh clone
     - base by ``make views``, then ``make signoff``: SIGNOFF PASS mulgara (31) and mulgara-eco (32), every own check
       (``r21_release.rst``)
     - +0.036
     - 0
     - +0.096
     - 0
     - 0
     - 808,595
     - 43,173
   * - r22
     - 3d8d8a9, fresh clone
     - release 1.2: one ``make signoff``, SIGNOFF PASS mulgara (31) and mulgara-eco (32), every own check, figures
       equal to r21's (``r21_release.rst``)
     - +0.036
     - 0
     - +0.096
     - 0
     - 0
     - 808,595
     - 43,173
   * - r23
     - 8824707 to 11b9bcd, working checkout, AMD EPYC family 23
     - base rebuilt with every recorded figure of r17; reset crossing check (-0.503 ns on 1.1's layout); ECO with the
       AXI reset through D: SIGNOFF PASS mulgara (31) and mulgara-eco (32), every own check (``r23_reset_crossing.rst``)
     - +0.064
     - 0
     - +0.095
     - 0
     - 0
     - 808,582
     - 43,172
   * - r24
     - d374171 then 11b9bcd, fresh clone
     - one ``make signoff``: SIGNOFF PASS mulgara (31) and mulgara-eco (32), every own check, figures and ECO DEF
       equal to r23's (``r23_reset_crossing.rst``)
     - +0.064
     - 0
     - +0.095
     - 0
     - 0
     - 808,582
     - 43,172
