# Mulgara-EC

Mulgara-EC is the isolation estimator and echo canceller of a DAB+ on-channel repeater's baseband chip. Every receive
sample (16-bit I/Q at 2.048 MS/s) has the echo of the repeater's own output subtracted by a 16-tap complex canceller
before it leaves, two cycles after it arrives. In the background the block correlates 4-bit copies of the raw and the
cancelled streams over 512 lags, writes both profiles to SRAM for the host, steers the canceller's taps from the
residual profile, and raises margin alarms. It is one flat block, `mulgara`, hardened on IHP SG13G2 at 120 MHz with
five single-port SRAMs, an AXI4-Lite register port at 60 MHz and full scan. It is handed to chip integration as a hard
macro.

![Routed layout, run r09 (release 1.0)](runs/r09_final.png)

## Status

The block is signed off. Run r09, one `make signoff THREADS=8` in a fresh clone of commit 6a6f251 (release 1.0, RTL
frozen at 415468e), gave **SIGNOFF PASS mulgara: 31 passed** with the lock check applicable and the frozen outline's
area goal in, and every own check passed, each with its failing case. Its record is `runs/r09_release.rst`. The RTL
freeze is in the specification's section on RTL freeze. Later commits carry only records and documents. The figures
below come from r09 unless the table names another run.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at the slow corner, setup | 8.33 ns, slack >= 0 | +0.058 ns worst, both modes | r09 |
| hold at the fast corner | slack >= 0 | +0.097 ns worst, both modes | r09 |
| input sample to cancelled output | at most 4 cycles | 2 cycles | bench `test=workload`, r09 |
| cycles a correlator pass | at most 272 | 257.05 (16,451 cycles for 64 passes) | bench `test=workload`, r09 |
| lane count | 16 to 32, nearest 33,000 placed cells | 16 lanes, 60,269 placed cells (47,483 synthesized) | r09 |
| outline | 3:2, 46% starting utilization, frozen die | 1,856.16 x 1,236.06 um, aspect 1.502, 46.04%, 2,294,325 um2 | r09 |
| macro area | at least 338,000 um2 | 338,137 um2 | r09 |
| slew, capacitance, fanout | Liberty and SDC limits | none over; the worst SRAM output at 59.0 fF of 64 | r09 |
| static IR drop | 3% a rail | 0.09% at 27.08 mW, fed over the TopMetal1 pins | r09 |
| grid current density | technology LEF DC limits | Metal1 at 31.9% of its limit at worst | r09 |
| DRC and LVS | clean | clean (the kit's main and extra KLayout rules, 862 rules) | r09 |
| bench on the RTL | bit-exact | 12 of 12 runs | r09 |
| gate-level bench | bit-exact on both netlists | 24 of 24 runs (12 on the synthesized and 12 on the final netlist, each from three random starts and from all ones), `test=workload` on the final netlist among them | r09 |
| coverage | 90% lines and branches | passes | r09 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20, and the three survivors proved equivalent | r09 |
| hand-off views | consistent | `make check-views` passes (56 checks); models within 50 ps of flat timing on every port group | r09 |

The power is 27.08 mW at the typical corner (1.20 V, 25 C), with the activity of the workload run (`test=workload`)
simulated on the final netlist over 1.127 ms, and extracted parasitics. It splits into the clock tree 10.33 mW, the
registers 12.16 mW, the logic 2.45 mW and the SRAMs 2.13 mW, of which 0.013 mW is leakage (sign-off's power report,
run r09). Glitch power is left out, because the activity comes from a simulation without cell delays.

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
| `make ci` | the test command of CI: signoff's lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off on that database and the floorplan check with its failing case |
| `make bench` | the twelve testbench runs at the default 16 lanes; `make bench-lanes32` at 32 lanes |
| `make cases` | regenerates the testbench cases in `tests/cases/` from the reference model in `model/` |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/mulgara/` |
| `make` | every stage to GDS and the hand-off views in `build/views/` |
| `make signoff` | everything from a clean checkout, then `signoff run signoff/mulgara.toml` and the project's own checks |
| `make own-checks` | the own checks on the built layout, each with its failing case: floorplan and utilization, scan flush of every chain, clock report, grid current density, four-state reset check, the views check, the timing model correlation and the mutant proofs |
| `make check-views` | reads every hand-off view and fails on a port, pin, size, layer, arc or path mismatch |
| `make model-correlation` | times the Liberty models against the flat layout, port group by port group |
| `make prove-mutants` | proves the three surviving mutants equivalent by k-induction |
| `make booth-synthesis` | synthesizes the Booth multiplier alone with kept, hieropt and flat adders |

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

- The clk tree's skew is 384 ps at the slow corner and 157 ps at the fast one (clock report, r09), from 418 and 168 ps
  in r07. What remains is the tree builder's own spread, and the worst paths see under 50 ps of it.
- SRAM read-data nets of `u_prof_res` need a buffer after routing: the global-route estimate of their wires is under
  half the extracted value, so the route repair buffers each above 57.6 fF, 90% of the macro's limit.
- Three mutants survive the testbench: `u_tapctl.run_keep` without reset, lane group 0's `snap` without reset, and the
  current-stream FIFO's slot-3 compare that writes slot 3's byte range when slot 1 is reserved. Each is proved
  equivalent on every output of its unit (the tap control, or the correlator at 16 lanes), from reset and for all
  inputs, by k-induction (`make prove-mutants`, record in `runs/`). The FIFO proof rests on timing properties of the
  correlator that a second proof establishes. The correlator proofs were run at 16 lanes only. Sign-off still lists
  them as survivors, because its own proof stops after about a minute.
- 93 of 21,845 compare points of sign-off's RTL-to-netlist check rest on 20,000 random cycles, not on proof.
- The timing models are nominal and leave out the reset bound and the shift mode's reset bypass. Against the derated
  flat timing the inputs need up to 0.24 ns of setup and 0.13 ns of hold beyond the chip's own derates (integration
  notes and the correlation record).
- The IR drop (0.09%) is computed with the supplies fed over the block's TopMetal1 pins, not from chip-level feed
  points. The chip shares the 3% between its levels. DRC ran without the density rules.
- The lane count is 16, so a run correlates every second block and the taps refresh every second block, as the
  requirements accept. At 32 lanes the design synthesized to 60,453 cells (r01).
- The block places about 60,000 cells against the estimate of 33,000. The specification's section on sizes and
  margins gives the causes. Synthesized alone, a Booth multiplier with its adders flattened takes 1,357 cells instead
  of 3,361 (`runs/booth_synthesis.rst`). This is an input to later area recovery and is not adopted.

The block is one flat level, so timing across a hierarchy of hardened levels does not arise. The SRAM timing comes
from the kit's Liberty at both corners.
