Proofs of the surviving mutants
===============================

Sign-off's mutants check draws mutants in the RTL and runs the testbench on each. On the RTL frozen at 415468e it
catches 28 of the 30 drawn over all modules and 19 of the 20 drawn in control logic. Three mutants survive, and its
own proof, which gives up after about a minute, decides none of them. This record proves each of the three
equivalent to the committed RTL on every output of the smallest unit in which it can be equivalent. No new test is
needed, and the testbench and ``design.json`` are unchanged.

The survivors
-------------

The draw comes from ``signoff run signoff/mulgara.toml --only mutants -j 4``, with its output outside ``build/``.
Its notes name the survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 193 s
           note: survivor 5 (all): rtl/mulgara_tap_control.sv:144: u_tapctl.run_keep is never reset
           note: survivor 15 (all): rtl/mulgara_sample_fifo.sv:35: bit 1 of a constant inverted in 'reserve_slot == 2'(k)', in the logic of u_corr.u_current_fifo.first (Yosys's $eq, pin B, bit 1 of 2)
           note: survivor 90 (control): rtl/mulgara_lane_group.sv:62: u_corr.g_group[0].u_group.snap is never reset

The check's mutated netlist shows which loop iteration mutant 15 changes: the comparison of slot 3, where
``reserve_slot == 2'd3`` becomes ``reserve_slot == 2'd1``. A lost reset there ties the flop's reset pin inactive, so
the flop loads as usual while the reset is held.

======  ================================  ==========================================================================
mutant  unit of the proof                 change
======  ================================  ==========================================================================
5       ``mulgara_tap_control``           ``run_keep`` loses its reset and loads ``keep`` at each ``run_start``
15      ``mulgara_correlator``, 16 lanes  in ``u_current_fifo`` only, slot 3 takes its range when slot 1 is reserved
90      ``mulgara_correlator``, 16 lanes  in lane group 0 only, ``snap`` loses its reset
======  ================================  ==========================================================================

Mutants 15 and 90 are not equivalent in their own modules, whose inputs could pop slot 3 while slot 1 is reserved,
or load the delay chain before any snap. Only the correlator's sequencer and fetch logic exclude that, so the
correlator is the smallest unit for both.

How the proofs work
-------------------

``tests/mutants/mutant_proof.py`` writes each proof at run time into its work folder, ``build/mutants/`` unless
``MUTANT_PROOF_DIR`` names another. It copies the RTL files that the mutation touches, applies the mutation as a text
edit that must match exactly once, and gives the copied modules the suffix ``_mutant``. Where a module has more than
one instance, the copy of its parent instantiates the mutant for the mutated instance only. The committed RTL is read
from ``rtl/`` as it stands.

The harness instantiates the committed unit and the mutant on the same inputs. Every output of the two is compared
in every formal step. The clock toggles in every step, every input but the reset changes only with the rising clk
edge, and the reset may change in any step and is asserted in the first. ``scan_en`` is an input like any other, so
the clock gates may open in test mode too. The clock gates keep their cell, modelled by ``tb/sg13g2_slgcp_1.sv`` with
its latch, and SBY runs with ``multiclock on`` so that the gated clocks are exact. Both units start from one power-up
state, with every register and latch arbitrary but equal in the two, and the mutated register equal to its original.

A miter of two correlators is too large for the solver as it stands: each step of the plain miter took one to three
minutes. The script therefore merges the state that the mutant leaves alone. For each register of the mutant
outside a short list of registers that may differ, its logic reads the committed unit's register, its own flip-flop
drives a shadow wire, and an assertion holds the shadow equal to the committed register in every step.
While those assertions hold, the merged netlist steps exactly as the two units do, so proving them with the outputs
proves the units equivalent. ``opt_merge`` then folds the logic that reads only merged state into one copy, which
leaves the solver the logic near the mutation. The registers that may differ get the invariant of each proof, in
``tests/mutants/PROOF.svh``.

* ``run_keep``: ``run_keep`` may differ only in ``STATE_IDLE``. Outside a run the threshold multiplier is idle, so it
  never reads ``run_keep`` before the ``run_start`` that loads both copies.
* ``snap``: group 0's ``snap`` may differ only in ``IDLE`` before the first group clock after a reset, and its staging
  registers and staging gate only up to pass count 16 of the first pass, where both copies snap. Snap and chain load
  follow the pass count, so the chain never loads from staging before that snap.
* ``current_fifo``: slot 3's range may differ only within the first four reservations of a run, and from the
  reservation of slot 1 on the mutant's slot 3 holds bytes 0 to 3. The proof assumes seven properties of the
  committed correlator alone, in ``current_fifo_properties.svh``: among them, once the stream fetches the FIFO pops
  only with three words reserved, and slots 1 and 3 are reserved after the window only while slot 3 is consumed and
  not popped. With these, the mutant's early write of slot 3 and its missing write there both leave the same range.

The proof ``current_fifo_timing`` proves those seven properties on the committed correlator alone, with the same
harness and no mutant. It needs the fetch accounting of both streams, the alignment of the delayed ranges, the
sequencer's bounds, and the reduction's progress from each pass end to ``profile_done``, which ends the run only in
the tail. ``current_fifo`` includes the same file with ``assume`` where ``current_fifo_timing`` has ``assert``, so
the assumed properties are exactly the proved ones, and ``prove-mutants`` fails if either proof fails.

Results
-------

Each proof is SBY with the ``smtbmc yices`` engine in ``mode prove``, which runs a base case from the reset to the
given depth and a k-induction to the same depth. A verdict of PASS requires SBY's ``successful proof by
k-induction``. The command of each proof is ``python3 tests/mutants/mutant_proof.py PROOF --work DIR``, and the
SBY command it runs is ``sby -f -d DIR/PROOF/sby DIR/PROOF/proof.sby``. For a miter the job reads the merged netlist
and runs ``opt_merge -share_all``, ``opt_clean`` and ``prep``. For ``current_fifo_timing`` it reads the RTL and runs
``proc``, ``flatten``, ``memory_map`` and ``prep``. The figures come from ``make prove-mutants`` with the work folder
outside ``build/``, on this machine with Yosys 0.69, SBY 0.68 and Yices 2.7.0. Depths are formal steps, two to a clk
cycle.

=======================  =======  =============  ===============================  ============
proof                    verdict  depth (steps)  induction closed after (steps)   run time (s)
=======================  =======  =============  ===============================  ============
``run_keep``             PASS     6              1                                0.6
``snap``                 PASS     6              1                                1.3
``current_fifo_timing``  PASS     60             21                               68.1
``current_fifo``         PASS     20             1                                1.5
=======================  =======  =============  ===============================  ============

.. code-block:: text

   mutant proof snap: 31 outputs compared, 252 flip-flops (2628 bits) held equal, 10 left free: ...
   mutant proof current_fifo: 31 outputs compared, 260 flip-flops (2690 bits) held equal, 2 left free: u_current_fifo.first[3], u_current_fifo.last[3]
   mutant proof current_fifo: successful proof by k-induction.
   prove-mutants: 4 passed, 0 failed

The whole target takes 75 s and at most two threads, since SBY runs the base case and the induction side by side.

Negative cases
--------------

``make test-prove-mutants`` runs each proof unchanged on designs that change an output, and passes only when each
gives a counterexample. Each counterexample below comes from the base case, so it is a real trace from the reset.
``run_keep_kept`` changes a register that the merge holds equal, which shows that the shadow assertions check the
mutant's own logic.

=============================  =========================================================  ==============
case                           design                                                     counterexample
=============================  =========================================================  ==============
``run_keep_inverted``          ``run_keep`` without reset and loaded with bit 0 inverted  step 3
``run_keep_kept``              ``run_mu`` loaded with bit 0 inverted                      step 3
``snap_inverted``              group 0's ``snap`` without reset and loaded inverted       step 5
``current_fifo_timing_short``  a current FIFO that holds two words                        step 51
``current_fifo_inverted``      slot 3 takes its range when slot 2 is reserved             step 17
=============================  =========================================================  ==============

What the proofs do not cover
----------------------------

The proofs are of RTL units at 16 lanes, the lane count of ``rtl/mulgara_config.svh``. At 32 lanes the sequencer's
counts and the fetch accounting differ, and the correlator proofs were not run there. The netlists were not
compared, since sign-off's equivalence check covers them. A counterexample of a negative case ends at the first
failing assertion, which is an internal invariant and not always an output. Sign-off's own mutants check still lists
the three as survivors, since its proof stops undecided after about a minute. Its bars are met without them.

Two approaches were tried and dropped. ABC's PDR on the merged FIFO miter, and on the committed correlator alone,
had not converged after 15 to 47 minutes. The plain miter without merging took 16 minutes to reach an induction
failure at six steps.

Once the top Makefile includes ``tb/mutants.mk``, you repeat the proofs with ``make prove-mutants`` and the negative
cases with ``make test-prove-mutants``. Set ``MUTANT_PROOF_DIR`` to a folder outside ``build/`` while the flow runs
there.

Release 1.1
-----------

Release 1.1 gates 51 more register banks, so the RTL of the tap control, the sample FIFO and their neighbours moved
and the draw changed with it. Sign-off's mutants check in run r12 catches 28 of 30 and 19 of 20, as before, and
names these survivors:

.. code-block:: text

   note: set aside by rule, without proof, and redrawn: 17, 19
   note: survivor 16 (all): rtl/mulgara_sample_fifo.sv:37: bit 1 of a constant inverted in 'reserve_slot == 2'(k)'
   note: survivor 33 (all): rtl/mulgara_tap_update.sv:100: bit 11 of 'head_im[15] ? -head_im : head_im' stuck at 1
   note: survivor 90 (control): rtl/mulgara_lane_group.sv:62: u_corr.g_group[0].u_group.snap is never reset

Survivors 16 and 90 are the FIFO and ``snap`` mutants above, and ``run_keep`` is no longer drawn as a survivor. The
proofs follow the moved RTL: ``run_keep``'s block now runs on its own gated clock, and the FIFO's compare sits two
lines lower. In r12's own checks all four proofs passed and all four negative cases found their counterexamples.
``current_fifo_timing`` took 157 s, against 68 s before, since the correlator now holds more gate latches.

Survivor 33 is new and is not equivalent. It changes ``head_weight``, the magnitude by which the weakest untouched tap
is chosen for a new entry, and the locked testbench passes with it because none of its cases has two candidate taps
whose order bit 11 of the imaginary magnitude decides. The tap update's own testbench (``make test-tap-update``)
drives the unit with such taps and checks every replacement against a reference written from the specification's
tap control rules. It passes 124 of 124 checks on the RTL, and ``make test-tap-update-mutant`` runs it on a copy with
that bit held at 1, where 39 of 125 checks fail. Both run in CI and among the own checks. Sign-off's mutants check
still names survivor 33, since it runs the locked testbench only.
