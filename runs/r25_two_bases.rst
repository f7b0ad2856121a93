r25: the head from a fresh clone, with the ECO stage taking either known base
==========================================================================

r25 is one ``make signoff THREADS=8`` in a fresh clone of 99aff1e, with an empty ``build/``, on a machine of 15 AMD
EPYC cores (family 25, model 1, microcode 0x1000065, 32 MiB of L3 in one instance, under KVM). At 99aff1e the ECO
stage checks its base against two committed digests, ``eco/base_1_1_r18.digest`` and ``eco/base_1_1_r23.digest``, and
goes on if the base matches one of them. The design is that of 11b9bcd.

The base that this machine rebuilds
-----------------------------------

The family 25 machines of r18 to r22 rebuilt release 1.1 as r18. This one, of the same family and model, rebuilt it
as the family 23 machine of r23 and r24 did, with every figure that r17 recorded::

    5_5_grt slow: setup WNS 0.062 ns, TNS 0.00 ns; hold WNS 0.292 ns                (r17, r18, r23: the same)
    5_6_route slow: setup WNS -0.304 ns, TNS -0.41 ns; hold WNS 0.235 ns            (r23: the same; r18: -0.269 ns)
    route repair: 722 nets changed, routing them again                              (r17, r23: 722; r18: 739)
    5_7_repair slow: setup WNS -0.032 ns, TNS -0.03 ns                               (r17, r23: -0.032 ns)
    6_final slow: setup WNS 0.063 ns; fast: hold WNS 0.094 ns                        (r17, r23: the same)
    finish: clk +10 / -3 ps, aclk -10 / +16 ps from 1.0                              (r17, r23: the same)

    alarm eco: against eco/base_1_1_r18.digest the base differs at line 50: built 'cell ANTENNA_54
        sg13g2_antennanp 146880 544320 MX PLACED', digest 'cell ANTENNA_54 sg13g2_antennanp 821280 910980 R0 PLACED'
    alarm eco: the base matches eco/base_1_1_r23.digest, 43498 lines

The two digests differ in 371 of their lines: the places of hold and repair buffers, antenna diodes and fill. So the
CPU family does not decide which base a machine rebuilds: family 25 machines have now rebuilt both. What does was not
found. The files that build the base are the same at 3d8d8a9, whose fresh clone rebuilt r18 in r21, and at 99aff1e:
``git diff 3d8d8a9 99aff1e`` over ``flow/``, ``constraints/``, ``rtl/``, the Makefile and ``design.json`` touches only
the ECO stage, its source patches, the reset crossing check and a test's message. The tools on the machines of r18 to
r22 were not fingerprinted, so whether they were the same builds as r25's cannot be told now.

The tools of this run
---------------------

``scripts/tool_fingerprint.sh``, run in the same session on the same machine after the build (``make
tool-fingerprint``, which ``make signoff`` runs first from the commit after 99aff1e on), hashed 507 files: the tool
binaries, the shared libraries that OpenROAD loads, and every file of the platform and SRAM folders of the kit that
the flow reads. A machine that rebuilds r18 can be compared with these::

    total      f2ec8e8535b30aca55bbb0c109aee50a3835bf0ddddfd97ee3ac306767c23b52 of 507 files
    openroad   612d115f42d6b5f450fec6a9e19f1fa3f7f8e4173b55cc523b062362beb7af3f  (openroad.bin, 26Q2)
    sta        1cb6355a36724d424988c2e6e094f2a36401f7fbb08a5b3472270f61642de9af
    yosys      a61234ebf5c6bdf24fd6a7bdc4198ff8a501e8af5b0a986be58bf1e390438d67  (yosys.bin, 0.69+post)

A search of ``openroad.bin``'s disassembly found its eight ``cpuid`` instructions all under the symbol of its metrics
server's worker function, and no approximate reciprocal or square root instruction, whose results may differ between
CPU models. Its shared libraries were not searched.

Sign-off
--------

::

    SIGNOFF PASS mulgara: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS mulgara-eco: 32 passed; not applicable: levels, faults

``make signoff`` exited 0 after 10,689 s: every own check of the base and of the change passed, each failing case
among them. The change's figures equal r24's (``r23_reset_crossing.rst``): setup +0.064 ns (func slow) and +16.504 ns
(shift slow), hold +0.095 ns (fast, both modes), 20.609 mW, 79 nets rerouted, 43,172 placed cells, 808,582 um2. Its
picture, ``make eco-image``, is the same file, byte for byte, as ``r23_eco.png``, and the nets held in the last attempt
are the same three (``u_tapctl/_0333_``, ``tree_net_847``, ``u_tapctl/net6696``).

=======================================================  ================================================
check on the change                                      result
=======================================================  ================================================
digest check (ECO stage)                                 matched ``eco/base_1_1_r23.digest``, 43,498 lines
``test-base-digest``                                     pass: the base as built matched r23's digest, and
                                                         the moved ``u_regs/irq`` was named against it
scan flush on the changed netlist                        all 8 chains; the broken-chain case caught
``check-views``, ``test-check-views``                    56 checks; 45 bad copies each failed
``model-correlation``                                    36 comparisons within 50 ps, 4 reset ones bounded
``reset-crossing``, ``test-reset-crossing``              every crossing met; both faults and release 1.1's
                                                         layout failed it
spare list                                               38 of 729 used, in 81 clusters
``check-eco-views``, ``test-check-eco-views``            LEF and pin order equal 1.1's; the moved pin caught
``test-registers``, ``test-registers-clear-wins``        60 checks; 8 of 60 failed on the clear-wins copy
=======================================================  ================================================

What was not run
----------------

The head's ECO on r18. No machine that this project had during r25 rebuilds r18, so the change has been made and
signed off on r23's base only (r23, r24, r25). On a machine that rebuilds r18 the stage now goes on past the digest
check; whether the four spare cells of the reset crossing mend route there, and whether that result signs off, is
untried. Release 1.2's 34 spare cells were routed and signed off on r18 in r20 to r22.

The ECO again at a93e5a9
------------------------

a93e5a9 changed only a comment of the ECO stage's script, which its stamp hashes. In the same clone, moved to a93e5a9
with ``git pull``, ``make signoff-eco-run THREADS=8`` and ``make -k eco-own-checks THREADS=8`` made the change again
on the same base and exited 0 after 2,689 s: ``SIGNOFF PASS mulgara-eco: 32 passed``, every own check passed, the
same figures (setup +0.064 ns, hold +0.095 ns, 20.609 mW, 79 nets) and the same picture byte for byte.

Continuous integration
----------------------

``.ci/run`` from a fresh clone of 089be42, the commit of this record's first version, with an empty ``HOME``: 10
passed, 0 failed, in 556 s.
