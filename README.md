# Mulgara-EC

Mulgara-EC is the isolation estimator and echo canceller of a DAB+ on-channel repeater's baseband chip. Every receive
sample (16-bit I/Q at 2.048 MS/s) has the echo of the repeater's own output subtracted by a 16-tap complex canceller
before it leaves, two cycles after it arrives. In the background the block correlates 4-bit copies of the raw and the
cancelled streams over 512 lags, writes both profiles to SRAM for the host, steers the canceller's taps from the
residual profile, and raises margin alarms. It is one flat block, `mulgara`, hardened on IHP SG13G2 at 120 MHz with
five single-port SRAMs, an AXI4-Lite register port at 60 MHz and full scan.

![Routed layout, run r06](runs/r06_final.png)

## Status

The RTL is frozen at commit 415468e (see the specification's section on RTL freeze); a later RTL change needs a reason
from a report, a review finding or a failing test, written in its commit. The last full run, r06, is one `make signoff`
in a clean clone, at flow commit 732361e. Its sign-off passed 28 checks; the one failure was the pending row for the
record, which the run's `--record` figures (in `runs/signoff.csv`) closed, so `signoff/pending` is now empty. Then
`signoff run signoff/mulgara.toml` from this commit's configuration, on r06's database, gave **SIGNOFF PASS mulgara:
30 passed** (lock and record included). No fresh clone has yet run `make signoff` from this commit itself; it differs
from r06's commit only in documents, `signoff/pending`, `runs/` and the clock report script. The figures
below name the run that gave each (records in `runs/`).

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at the slow corner, setup | 8.33 ns, slack >= 0 | +0.055 ns worst, both modes | r06 |
| hold at the fast corner | slack >= 0 | +0.038 ns worst, both modes | r06 |
| input sample to cancelled output | at most 4 cycles | 2 cycles | bench `test=workload` |
| cycles a correlator pass | at most 272 | 257.0 (16,451 cycles for 64 passes) | bench `test=workload` |
| lane count | 16 to 32, nearest 33,000 placed cells | 16 lanes, 60,559 placed cells with 6,738 tie cells | r01, r05 |
| outline | 3:2, 46% starting utilization | 1,856.16 x 1,236.06 um, aspect 1.502, 46.05% | r05 |
| macro area | at least 338,000 um2 | 338,137 um2 | r05 |
| slew, capacitance, fanout | Liberty and SDC limits | none over | r06 |
| static IR drop | 3% a rail | passes at 27.1 mW, fed over the TopMetal1 pins (0.11% in r05) | r06 |
| grid current density | technology LEF DC limits | Metal1 at 31.9% of its limit at worst | r06 |
| DRC and LVS | clean | clean | r06 |
| bench on the RTL and both netlists | bit-exact | 12 of 12 runs, and gate-level from four starts | r05 |
| coverage | 90% lines and branches | 99.8% lines, 99.1% branches | r05 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | r05 |

## Building and testing

You need the tools on the machine's path: `signoff` (the project's sign-off command), OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU Make, OpenROAD-flow-scripts in `$FLOW_HOME` and the
IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: signoff's lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off on that database and the floorplan check with its failing case |
| `make bench` | the twelve testbench runs at the default 16 lanes; `make bench-lanes32` at 32 lanes |
| `make cases` | regenerates the testbench cases in `tests/cases/` from the reference model in `model/` |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/mulgara/` |
| `make` | every stage to GDS and the hand-off views in `build/views/` |
| `make signoff` | everything from a clean checkout, then `signoff run signoff/mulgara.toml` and the project's own checks |
| `make own-checks` | the project's own checks on the built layout: floorplan and utilization, scan flush of every chain, clock report, grid current density, four-state reset check, each with its failing case |

Each stage saves its database and is redone only when the content of its inputs changes. Set `THREADS` to pin the
thread count (default 8).

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, registers, conflicts), design review, integration notes |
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

- The clk tree's skew is 418 ps at the slow corner and 168 ps at the fast one (own clock report on r06); sign-off's
  clocks check passes. Hold at the fast corner is +0.038 ns at sign-off, the thinnest margin.
- Five SRAM read-data nets of `u_prof_res` needed a buffer after routing (r06): the global-route estimate of their
  wires was under half the extracted value, so the route repair buffers violators on the extracted wires.
- Three mutants survive the testbench, and by reasoning none of them can change an output: `u_tapctl.run_keep` and
  `u_corr` lane-group `snap` without reset (each is loaded before it is read), and a slot index of the current-stream
  FIFO, whose slots all hold the same byte range. The last was argued and simulated, not proved. signoff's bars are met.
- The IR drop (0.11%) is computed with the supplies fed over the block's TopMetal1 pins, not from chip-level feed
  points. The chip shares the 3% between its levels.
- The lane count is 16, so a run correlates every second block and the taps refresh every second block, as the
  requirements accept. At 32 lanes the design synthesized to 60,453 cells (r01).

The block is one flat level, so timing across a hierarchy of hardened levels does not arise. The SRAM timing comes
from the kit's Liberty at both corners.
