# Mulgara-EC

Mulgara-EC is the isolation estimator and echo canceller of a DAB+ on-channel repeater's baseband chip. Every receive
sample (16-bit I/Q at 2.048 MS/s) has the echo of the repeater's own output subtracted by a 16-tap complex canceller
before it leaves, two cycles after it arrives. In the background the block correlates 4-bit copies of the raw and the
cancelled streams over 512 lags, writes both profiles to SRAM for the host, steers the canceller's taps from the
residual profile, and raises margin alarms. It is one flat block, `mulgara`, hardened on IHP SG13G2 at 120 MHz with
five single-port SRAMs, an AXI4-Lite register port at 60 MHz and full scan. It is handed to chip integration as a hard
macro.

![Routed layout, run r17 (release 1.1)](runs/r17_final.png)

## Status

The head is not a release: release 1.2's design with its AXI reset crossings mended, built by `make` as one metal-only
ECO on the spare cells, on release 1.1's database as the build machine rebuilds it. Its design is that of commit
11b9bcd; the commits after it let the ECO stage take either known rebuild of release 1.1 (below), write a fingerprint
of the tools, make the failing-input tests say that the failures in their output are expected, and hold records and
documents. The AXI slave's `request` and `axi_in_reset`, which the register file reads in the `clk` domain, now take
the AXI reset through D, and `make reset-crossing` times every path from one domain's reset through a register's clear
or set into the other domain. Its run r24, one `make signoff THREADS=8` in a fresh clone (of d374171, moved to 11b9bcd
by `git pull` before any stage read a changed file), gave **SIGNOFF PASS mulgara: 31 passed** on the rebuilt base and
**SIGNOFF PASS mulgara-eco: 32 passed** on the changed database, and every own check of both passed, the reset
crossing check and its failing cases among them (section "After release 1.2" below, `runs/r23_reset_crossing.rst`).
r23, the same build in the working checkout, gave the same sign-off figures and the same final DEF. r25, one `make
signoff THREADS=8` in a fresh clone of 99aff1e on another machine, gave the same two verdicts and figures, exited 0,
and drew the same ECO picture byte for byte (`runs/r25_two_bases.rst`), as did its ECO stage, sign-off and own checks
run again at a93e5a9; the head's figures below come from r24 and r23 at 11b9bcd and r25 at 99aff1e and a93e5a9.

Release 1.2 is commit 3d8d8a9 with run r22 (`git checkout 3d8d8a9`): the alarm interrupts by direction as a metal-only
ECO on r18, release 1.1 as the machines of r18 to r22 rebuilt it. Release 1.1 is commit 396957c with run r17, and
release 1.0 is commit 6a6f251 with run r09; all three stay signed off and buildable. The 1.2 figures below come from
r22 (commit 3d8d8a9), the 1.1 figures from r17 (commit 396957c), the 1.0 figures from r09 (commit 6a6f251), except the
1.0 fast insertion delays, which come from r09's database rebuilt from 6a6f251 and extracted with the fix of release
1.1.

Which base `make` builds depends on the machine, for a cause that was not found, and not on its CPU family alone. Two
rebuilds of release 1.1 are known. The AMD EPYC family 25 machines of r18 to r22 (model 1) rebuilt it as r18, whatever
their CPU set, checkout path and load. The family 23 machine of r23 and r24 (model 49) and the family 25 machine of r25
(model 1) rebuilt it as one other base, r23's, with every figure that r17 recorded: 722 route repair nets, setup
+0.063 ns, hold +0.094 ns, 20.608 mW, 43,172 cells, 808,582 um2, and insertion within +10 / -3 ps (`clk`) and
-10 / +16 ps (`aclk`) of 1.0's (`runs/r23_reset_crossing.rst`, `runs/r25_two_bases.rst`). r17's database was not
kept, so equal figures do not prove equal masks. The ECO stage checks its base against both committed digests,
`eco/base_1_1_r18.digest` and `eco/base_1_1_r23.digest`, makes the change on the one that it matches, and stops on a
base that matches neither. The head's ECO has been built and signed off on r23's base only; no machine that this
project had in r25 rebuilds r18, so on r18 it has not been run. Release 1.2's commit, 3d8d8a9, checks r18's digest
alone, so it builds only where r18 is rebuilt. `make signoff` first writes `build/tool_fingerprint.txt`, the sha256 of
the tool binaries, OpenROAD's shared libraries and the kit's platform and SRAM files, so that a machine that rebuilds
r18 can be compared with r25's (`runs/r25_two_bases.rst`). Release 1.2 itself is metal-only against r18 and not
against r17, whose masks a chip taking 1.1 would hold; the head on r23's base is metal-only against a base with r17's
figures. This stays open in `signoff/pending` as `base-r17`.

| target (specification) | limit | 1.0: r09, 6a6f251 | 1.1: r17, 396957c |
|---|---|---|---|
| core clock at the slow corner, setup | 8.33 ns, slack >= 0 | +0.058 ns worst, both modes | +0.063 ns worst, both modes |
| hold at the fast corner | slack >= 0 | +0.097 ns worst, both modes | +0.094 ns worst, both modes |
| input sample to cancelled output | at most 4 cycles | 2 cycles | 2 cycles |
| cycles a correlator pass | at most 272 | 257.05 (16,451 cycles for 64 passes) | 257.05 |
| total power, typical corner, workload activity | 1.1: at most 21.7 mW | 27.08 mW | 20.61 mW |
| placed cells | 1.1: at most 48,000 | 60,269 | 43,172 |
| standard-cell area, spare cells included | 1.1: at most 850,000 um2 | 941,641 um2 | 808,582 um2 |
| mean clock insertion, slow / fast | 1.1: within 25 ps of 1.0 | clk 2.626 / 1.116 ns, aclk 2.555 / 1.049 ns | clk 2.636 / 1.113 ns, aclk 2.545 / 1.065 ns |
| lane count | 16 to 32 | 16 lanes | 16 lanes |
| outline | 3:2, 46% starting utilization, frozen die | 1,856.16 x 1,236.06 um, aspect 1.502, 46.04% | the same die; 42.37% for 1.1's cells |
| macro area | at least 338,000 um2 | 338,137 um2 | 338,137 um2 |
| slew, capacitance, fanout | Liberty and SDC limits | none over | none over |
| static IR drop | 3% a rail | 0.09%, fed over the TopMetal1 pins | 0.07%, fed over the TopMetal1 pins |
| grid current density | technology LEF DC limits | Metal1 at 31.9% of its limit | Metal1 at 26.5% of its limit |
| DRC and LVS | clean | clean (main and extra KLayout rules) | clean (main and extra KLayout rules) |
| bench on the RTL | bit-exact | 12 of 12 runs | 12 of 12 runs, locked testbench |
| gate-level bench | bit-exact on both netlists | 24 of 24 runs | 24 of 24 runs |
| coverage | 90% lines and branches | 99.8% and 99.1% | 99.8% and 98.8% |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| hand-off views | consistent | `make check-views` (56 checks), models within 50 ps | `make check-views` (56 checks), models within 50 ps |

The power is sign-off's at the typical corner (1.20 V, 25 C), with the activity of the workload run (`test=workload`)
simulated on the final netlist over 1.127 ms, and extracted parasitics, in both releases. Release 1.1 splits into the
clock tree 7.21 mW, the registers 8.87 mW, the logic 2.40 mW and the SRAMs 2.13 mW, against 10.33, 12.16, 2.45
and 2.13 mW in release 1.0. Glitch power is left out, because the activity comes from a simulation without cell delays.

The mean insertion delays are the clock report's (`make clock-report`) on the final database. The integration notes of
1.0 gave 1.091 ns (`clk`) and 1.021 ns (`aclk`) at the fast corner; those were timed with 0.786 of the nominal wire
capacitance instead of 0.88, a fault of the flow's extraction that release 1.1 fixes (`runs/r15_fresh_clone.rst`).
Sign-off's own clock arrivals give the same differences between the releases within 3 ps.

## After release 1.2

The head mends the reset-assertion crossings. `make reset-crossing` times, on a routed database with its extracted
parasitics, every path from one domain's reset synchronizer through a register's clear or set pin into the other clock
domain, with OpenSTA's clear-to-output arcs enabled, which sign-off and the flow leave off: in both modes, at the slow
and fast corners, with the 0.3 ns between the clocks. It fails on a negative slack and on a search that finds no path
where crossings are expected (`make test-reset-crossing`: a core reset delayed by a derate of 20 on its synchronizer,
the arcs left off, and release 1.1's layout all fail it). On release 1.1's layout, and so on every release so far, the
AXI reset's path through the clears of `u_axi.request` and `u_axi.axi_in_reset` into `u_regs.acknowledge_data` misses
setup at the slow corner by up to 0.503 ns (r23, five bits); the core reset's crossings are met.

The mend takes the AXI reset through D in those two flops (`eco/reset_crossing.patch`, applied by `make eco-source`
after the alarm change), so their paths into the register file start at clock-to-output arcs that sign-off times. The
ECO stage builds it with the alarm change in one metal-only ECO: `request`'s D through spare_80's inverters and NOR,
`axi_in_reset` through spare_80's inverter and spare_79's, both reset pins on spare_80's tie cell. The reset crossing
check runs on the head's database in the own checks of `make signoff`.

The head's figures are r24's on 11b9bcd, equal to r23's in the working checkout and r25's at 99aff1e; the 1.2 figures
are r22's. The layers changed come from `make eco-mask-diff` against r23's base. A chip that holds release 1.2's masks
takes the head built on r23's base as every mask, since the two bases differ; one that holds release 1.1's masks takes
the five masks above if its base is r23's, which cannot be shown for r17 (`base-r17`). The head built on r18 would be
a metal-only change of release 1.2's base, but it has not been built (section "Open items and known weaknesses").

| target (head) | limit | 1.2: r22, 3d8d8a9 | head: r24 and r23 at 11b9bcd, r25 at 99aff1e and a93e5a9 |
|---|---|---|---|
| sign-off | SIGNOFF PASS of both configurations | mulgara: 31 passed; mulgara-eco: 32 passed | mulgara: 31 passed; mulgara-eco: 32 passed |
| reset-assertion crossings, both modes, slow and fast corners | timed, slack >= 0 | not timed by sign-off; the AXI reset misses by up to 0.503 ns (release 1.1's layout, r23) | `make reset-crossing`: core reset into `aclk` setup +1.235 ns and hold +1.259 ns worst; none from the AXI reset, which enters through D |
| base | release 1.1 | r18 (rebuild of r18 to r22) | r23's base (rebuild of r23 to r25), every recorded figure of r17 |
| cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 (`frozen` 15 of 15) |
| spare cells used | listed | 34 of 729 | 38 of 729: release 1.2's 34, spare_80's two inverters and NOR, spare_79's inverter |
| nets rerouted | listed | 71, no clock net | 79: 76 changed nets and the same 3 held ones, no clock net, all on Metal2 and Metal3 |
| layers changed | listed, with the mask count | Metal1, Via1, Metal2, Via2, Metal3: 5 masks | Metal1, Via1, Metal2, Via2, Metal3: 5 masks, against r23's base |
| equivalence with the patched RTL | proved | proved (6 of 6) | proved (6 of 6), and the RTL check 7 of 7 |
| setup, slow, func / shift | slack >= 0 | +0.036 / +16.511 ns | +0.064 / +16.504 ns |
| hold, fast, func / shift | slack >= 0 | +0.096 / +0.096 ns | +0.095 / +0.095 ns |
| power, typical corner | at most 21.7 mW | 20.611 mW | 20.609 mW |
| mean insertion against 1.0, slow / fast | within 25 ps | clk +10 / -3 ps, aclk -9 / +19 ps | clk +11 / -3 ps, aclk -8 / +17 ps |
| scan flush with the used spare flops | every chain | 8 of 8 | 8 of 8 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| hand-off views | LEF and pin order as 1.1's | equal, 56 checks, models within 50 ps | equal, 56 checks, models within 50 ps |

## Release 1.2

Version 1.2 is commit 3d8d8a9 (`git checkout 3d8d8a9`), with release run r22 (`runs/r21_release.rst`, with the table
of 1.1 against 1.2). The change sets `IRQ_STATUS.ALARM` on a rise of either alarm only, and adds
`IRQ_STATUS.ALARM_FALL` and `IRQ_ENABLE.ALARM_FALL` (bit 3) for a fall, in the metal and via layers alone
(`doc/interface.rst`, the specification's section on alarm interrupts by direction). Release 1.1's RTL, model,
testbench, cases and flow stay in place, so that `make` still builds 1.1's design. The RTL, model, testbench and case
change is `eco/alarm_direction.patch`, which `make eco-source` applies to a copy in `build/eco/src/`.
At 3d8d8a9, `make alarm-eco` checks the built 1.1 database against `eco/base_1_1.digest` (r18's digest, which the
head holds as `eco/base_1_1_r18.digest`), connects 34 spare cells and routes the changed nets again on Metal2 and
Metal3, with every other net held in place, its patch rectangles included.
`signoff/mulgara_eco.toml` signs it off with the same locked limits, a `[frozen]` table on the 1.1 database and the
patched design.

| target (release 1.2) | limit | 1.1: r17, 396957c | 1.1 rebuilt: r18 | 1.2: r22, 3d8d8a9 |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS of both configurations | mulgara: 31 passed | mulgara: 31 passed | mulgara: 31 passed; mulgara-eco: 32 passed |
| cells added, removed, resized, moved | 0 | | | 0, 0, 0, 0 |
| clock nets rerouted, Via3 and above | none, unchanged | | | none, unchanged (`frozen` 15 of 15) |
| nets rerouted | listed | | | 71: 68 changed nets and 3 held ones (`runs/r21_release.rst`), none of them a clock net |
| layers changed | listed, with the mask count | | | Metal1, Via1, Metal2, Via2, Metal3: 5 masks |
| equivalence with the patched RTL | proved | | | proved (6 of 6) |
| setup, slow, func / shift | slack >= 0 | +0.063 ns / +16.520 ns | +0.035 / +16.511 ns | +0.036 / +16.511 ns |
| hold, fast, func / shift | slack >= 0 | +0.094 / +0.094 ns | +0.096 / +0.096 ns | +0.096 / +0.096 ns |
| power, typical corner | at most 21.7 mW | 20.608 mW | 20.609 mW | 20.611 mW |
| mean insertion against 1.0, slow / fast | within 25 ps | clk +10 / -3 ps, aclk -10 / +16 ps | clk +10 / -3 ps, aclk -12 / +18 ps | clk +10 / -3 ps, aclk -9 / +19 ps |
| scan flush with the used spare flops | every chain | 8 of 8 | 8 of 8 | 8 of 8 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (1.1 RTL) | 28 of 30, 19 of 20 (1.1 RTL) | 29 of 30, 19 of 20 (patched RTL) |
| clear against event, bits 0 to 3 | the event wins | | | `make test-registers`: 60 of 60 checks |
| hand-off views | LEF and pin order as 1.1's | | | equal (`make check-eco-views`), `make check-views` 56 checks, models within 50 ps |

The 1.2 figures are r22's on commit 3d8d8a9; the r18 figures are sign-off's and the clock report's on the same clone's
rebuilt base, and the r17 figures come from commit 396957c. The layers changed come from `make eco-mask-diff` in r21's
clone, whose final DEF r22 repeats byte for byte. The digest check with its failing case (`make test-base-digest`), the
views check with its failing case (`make test-check-eco-views`) and the register file testbench with its failing case
(`make test-registers-clear-wins`) run in the own checks; the register file testbench and the lock, design, bench,
coverage and mutant checks of both configurations run in CI.

## Release 1.1

Version 1.1 is commit 396957c (`git checkout 396957c`); no tag is carried by a clone of the main branch. It changes,
for reasons from r09's reports and the census in the specification's section on power and area recovery:

- 51 bank clock gates under the 12 unit gates, one for every bank of 8 or more flops whose load enable is high in
  under half the workload's cycles (1,205 flops in 1.0);
- synthesis that flattens modules under 800 gate equivalents, so the Booth multipliers' carry-save adders see their
  constant bits (each multiplier 1,340 cells instead of 3,361);
- one tie cell for up to 8 pins within 60 um, and balanced fanout-8 trees on nets over 16 loads at placement;
- a clock tree with `sg13g2_buf_4` leaves, an `sg13g2_buf_8` root cell, which the tree builder also takes for the
  delay buffers that balance the gated branches, and no dummy loads, with `aclk` balanced against `clk` by the spacing
  of their 1.0 insertion delays;
- an ECO reserve of 81 spare clusters, whose spare flops sit on the scan chains;
- a route repair that leaves a crowded incremental global route to the detailed router;
- an extraction that gives each corner its own capacitance factor, checked against a nominal extraction;
- a root trim stage after the route repair, which resizes, takes out or adds buffers at each clock port in up to three
  rounds, each on the extraction of the round before, until each tree's mean insertion is within 10 ps of 1.0's, and
  buffers any net that the repair's new wires pushed over a limit;
- a route ECO stage after the trim, which sizes cells and adds hold buffers to 0.05 ns above zero and routes only what
  changed.

Its release run is r17 (`runs/r17_release.rst`, with the table of 1.0 against 1.1). The candidates before it are kept
as records: r12 (commit a43d775, `runs/r12_release.rst`) missed the power and insertion targets; r15 (commit e67fa35,
`runs/r15_fresh_clone.rst`) passed sign-off at 20.59 mW but missed the insertion band; r16 (commit b75c831,
`runs/r16_trim_rounds.rst`) met the band but missed setup by 0.023 ns. Runs r13 and r14 led from r12 to r15. The trial
metal-only ECO in `runs/eco_trial.rst` was made on r12's database.

## Release 1.0

Version 1.0 is commit 6a6f251 (`git checkout 6a6f251`). An annotated tag `v1.0` was made on it where it was built, but a
clone of the main branch does not carry it, so use the commit. It holds the RTL frozen at 415468e, the reference model
and testbench, the constraints of both modes, the flow to GDS, the sign-off configuration with the locked limits, the
own checks, and the documents: specification, interface with the register map, integration notes and the pin order.
`make views` builds the hand-off views from it (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC
of each mode, pin order). Its release run is r09, which gave SIGNOFF PASS, and `make check-views` passed on the views
of that run. The open items below stay open in this release.

## Building and testing

You need the tools on the machine's path: `signoff` (the project's sign-off command), OpenROAD, OpenSTA, Yosys with
`read_slang`, SymbiYosys with Yices (for the mutant proofs), Verilator 5, Icarus Verilog, KLayout, Python 3, GNU Make,
OpenROAD-flow-scripts in `$FLOW_HOME` and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: signoff's lock, design, bench, coverage and mutant checks of both configurations, the flow through global placement, the early sign-off on that database, the floorplan check with its failing case, the tap update testbench with its mutant and the register file testbench with its failing case |
| `make bench` | the twelve testbench runs at the default 16 lanes; `make bench-lanes32` at 32 lanes |
| `make cases` | regenerates the testbench cases in `tests/cases/` from the reference model in `model/` |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/mulgara/` |
| `make` | every stage to GDS and the hand-off views in `build/views/` |
| `make signoff` | everything from a clean checkout, the tool fingerprint, then `signoff run signoff/mulgara.toml` and the project's own checks, then the ECO (release 1.2's change and the reset crossing mend), its sign-off and its own checks, the reset crossing check among them |
| `make own-checks` | the own checks on the built layout, each with its failing case: floorplan and utilization, scan flush of every chain, clock report, grid current density, four-state reset check, the views check, the timing model correlation, the mutant proofs, the tap update testbench, the extraction factor test and the reset-assertion crossing timing |
| `make check-views` | reads every hand-off view and fails on a port, pin, size, layer, arc or path mismatch |
| `make reset-crossing` | times every path from one domain's reset synchronizer through a register's asynchronous clear or set into the other clock domain, with OpenSTA's clear and set arcs enabled, in both modes at both corners, and fails on a negative slack or a search without a path (`make test-reset-crossing` is its failing case) |
| `make model-correlation` | times the Liberty models against the flat layout, port group by port group |
| `make prove-mutants` | proves the three surviving mutants equivalent by k-induction |
| `make test-tap-update` | the tap update's own testbench, whose weakest-tap choices catch the mutant that the locked testbench leaves (`make test-tap-update-mutant` runs it on that mutant and passes when it fails there) |
| `make test-extraction` | extracts the final database twice in one session and checks each corner's capacitance against its factor, and that the check fails on files extracted as the flow did before release 1.1 |
| `make booth-synthesis` | synthesizes the Booth multiplier alone with kept, hieropt and flat adders |
| `make census` | the census of the final database by kind, the clock power by tree level, the repair buffers by cause and the clock-net fanout, from the database and sign-off's output (`make test-census` is its failing case) |
| `make bank-census` | every register bank of 8 or more flops with its load enable and that enable's duty in the workload run |
| `make check-spares` | checks that every spare cell is placed, tied, open and stitched (`make test-check-spares` is its failing case) |
| `make spare-list` | writes every spare cell with its cluster and place |
| `make eco-source` | copies the RTL, model, testbench and cases to `build/eco/src/` and applies the release 1.2 patch, then the reset crossing patch |
| `make alarm-eco` | the metal-only ECO on a copy of the final database, after the digest check against r18's and r23's digests: release 1.2's change and the reset crossing mend |
| `make signoff-eco-run` | the ECO's GDS and views, the patched RTL's synthesis, and `signoff run signoff/mulgara_eco.toml` |
| `make test-registers` | the register file's own testbench on the 1.2 RTL (`make test-registers-clear-wins` is its failing case) |
| `make test-base-digest` | checks that the base as built matches one digest, moves one of its instances and passes when the digest check stops, naming it against that digest |
| `make tool-fingerprint` | writes the sha256 of the tool binaries, OpenROAD's shared libraries and the kit's platform and SRAM files to `build/tool_fingerprint.txt` |
| `make eco-base-digest BASE_DIGEST_OUT=eco/base_1_1_rNN.digest` | writes the digest of the built base, as r18's and r23's were written |
| `make check-eco-views` | checks that the ECO's LEF and pin order file equal release 1.1's (`make test-check-eco-views` is its failing case) |
| `make eco-image` | draws the nets that the ECO stage routed over the final layout |
| `make eco-mask-diff` | compares the ECO's GDS with the base's layer by layer and lists the layers that differ |
| `make eco-trial` | a trial metal-only ECO on a copy of the final database, with the cell comparison, scan flush and DRC on it |

Each stage saves its database and is redone only when the content of its inputs changes. Set `THREADS` to pin the
thread count (default 8).

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, registers, conflicts), design review, integration notes, pin order |
| `rtl/` | the SystemVerilog RTL, one module a file |
| `model/` | the bit-exact reference model and the case generator |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases |
| `constraints/` | the SDC of each mode and of the flow |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `scripts/`, `tests/` | the project's own checks and their failing inputs |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and a record of each |

## Open items and known weaknesses

The open sign-off items stand in `signoff/pending`, each with its figure, and `runs/` has the record of every run.

- Release 1.2 is a metal-only change of r18, release 1.1 as the machines of r18 to r22 rebuilt it, and not of r17,
  whose masks a chip taking 1.1 would hold (`runs/r18_base_rebuild.rst`); for a chip with r17's masks, 1.2 means every
  mask again. The head has been built on r23's base, which gives every recorded figure of r17, but r17's database was
  not kept, so equality of the masks cannot be shown. This stays open in `signoff/pending` as `base-r17`.
- Which of the two known bases a machine rebuilds was not traced to a cause: family 25 machines have rebuilt both (r18
  to r22 gave r18, r25 gave r23's base). A machine whose rebuild matches neither committed digest stops at the ECO
  stage's digest check, and its base would need a digest and an ECO signed off on it.
- The head's ECO has not been run on r18, since no machine that the project had in r25 rebuilds r18. Where a machine
  rebuilds r18, `make signoff` makes the change there for the first time, and whether it routes and signs off there
  is untried: release 1.2's 34 spare cells were routed on r18 (r20 to r22), the four of the reset crossing mend never
  were. Release 1.2's commit, 3d8d8a9, checks r18's digest alone and stops on r23's base.
- Releases 1.0, 1.1 and 1.2 miss the AXI reset's crossings into `u_regs.acknowledge_data` at the slow corner, by up
  to 0.503 ns (r23 on release 1.1's layout). A chip that keeps one of them has that miss, on data that the slave
  drops with the transfer; the head mends it. The crossings of the core reset are met in every release (r23).
- The reset crossing check leaves the shift mode's hold unchecked, since there the crossings start at the reset pins,
  whose hold the constraints declare false (the tester holds both resets high while it shifts).
- The ECO stage reroutes a held net on which the router leaves a marker, up to three attempts, each from the base
  again (three signal nets in r20 to r22). A marker on a clock net, or on a net with wires from Via3 up, stops the
  stage instead, and would need another spare or mapping.
- The ECO's nets are laid again whole rather than keeping their wires, because the router did not join new branches
  to kept wires (16 opens in r19). So 18 base nets, the outputs of the 3 used spare flops and 16 spare tie nets, whose
  loads changed, have new routes, all on Metal2 and Metal3; their timing is in sign-off's, and the new endpoints'
  slack is in `runs/r20_eco_route.rst`.

- Release 1.0's integration notes gave `clk` and `aclk` 25 and 28 ps too early at the fast corner (1.091 and 1.021 ns
  for 1.116 and 1.049 ns), since the flow's extraction scaled the fast corner's capacitance twice. A chip tree balanced
  to those figures is that much off at the fast corner; release 1.1's notes give both releases' figures.
- The root trim's lumped timing of an edit can be off by 5 to 60 ps where the router lays the long wire into the tree
  again, so the trim needs its rounds (27 minutes in r16 and r17), and a fourth round would be needed if the third
  missed. The trim's own band is 10 ps, inside the target's 25 ps.
- The floorplan check's starting utilization now holds the frozen outline to the cells of RTL freeze (46.05%). Release
  1.1's own cells fill 42.37% of the same core.
- The clk tree's skew is 541 ps at the slow corner and 228 ps at the fast one (clock report, r17), against 384 and 156
  ps in release 1.0, since the 51 bank gates add gated branches that the tree builder balances coarsely. The worst setup
  paths see it as useful or as harmful skew; both setup and hold are met at every corner.
- Three mutants survive the locked testbench in release 1.1's draw. Two are known ones, proved equivalent by k-induction
  (`make prove-mutants`): lane group 0's `snap` without reset and the current-stream FIFO's slot-3 compare. The third
  known one, `u_tapctl.run_keep` without reset, is no longer drawn, and its proof still passes on the moved RTL. The new
  one is bit 11 of the imaginary magnitude stuck at 1 in the tap update's `head_weight`, the weight by which the weakest
  tap is chosen. The locked testbench passes with it and it is not proved equivalent, so it stays listed; the tap
  update's own testbench (`make test-tap-update-mutant`) fails on it in 39 of 125 checks. The release 1.2 testbench in
  the patch catches it too, and the draw on the patched RTL leaves only the two proved ones.
- The first trial metal-only ECO was made on r12's database, and its router rewired nets whose pins did not change
  (mostly clock trunks, `runs/eco_trial.rst`). Release 1.2's stage holds every other net instead, and reroutes 71 nets,
  none of them a clock net.
- Some of sign-off's RTL-to-netlist compare points rest on random cycles, not on proof.
- The timing models are nominal and leave out the reset bound and the shift mode's reset bypass (integration notes).
- The IR drop is computed with the supplies fed over the block's TopMetal1 pins, not from chip-level feed points. The
  chip shares the 3% between its levels. DRC ran without the density rules.
- The lane count is 16, so a run correlates every second block and the taps refresh every second block, as the
  requirements accept.
- The block places 43,172 cells against the estimate of 33,000. The specification's section on power and area recovery
  gives the census by kind.

The block is one flat level, so timing across a hierarchy of hardened levels does not arise. The SRAM timing comes
from the kit's Liberty at both corners.
