# ishizuchi-ct

ishizuchi-ct is the beam output corner turn and requantizer of a radio-telescope
station beamformer chip, in IHP SG13G2. It takes two lanes of dual-polarization
beam sums (192 channel slots), steers each channel's power toward a set level,
requantizes every component to 8 bits, stores the stream channel-major in a
double buffer of four SRAM banks and reads it back time-major as packets of
8 channels by 16 time samples, which leave through an asynchronous FIFO on a
128-bit valid/ready link port. The block is one flat level of about 50,000
cells and eight SRAM macros, clocked at 106.67 MHz (mode_a) or 85.33 MHz
(mode_b) through a glitch-free clock mux, with scan shift at 25 MHz.
Registers that hold on most cycles run on gated clocks.

![floorplan of run 017's layout: SRAM macros, the monitor keep-out and the cells shaded by unit](runs/floorplan.png)

The floorplan picture (runs/floorplan.png, `make floorplan-picture`) shows
run 017's layout, release 1.1's. Synthesis keeps unit names only on
registers and macros, so each unnamed logic cell is shaded with the unit of
its nearest named neighbours through signal nets. runs/layout.png is the
all-layer picture. runs/018_floorplan.png and runs/018_layout.png show run
018's layout, with the clock gates.

## Release 1.2

**Release 1.2 is not signed off yet.** Its change is power recovery: clock
gates on the registers that hold on most cycles (the configuration shadows,
both processing sets, the frame sample count and each corner turn buffer's
label record, 2,349 registers behind 7 new gates), which takes the power
of sign-off's workload from 84.64 mW to 68.22 mW (-19.4%, target at most
72.0 mW). Run 018, `make signoff NUM_CORES=8` of commit 087673f from a
clean clone with an empty build folder (00:17 to 05:46), and
`signoff run signoff/ishizuchi_ct.toml -D variant=eco --release` on that
build from a second clone of the commit (03:17 to 03:45) end with
`SIGNOFF FAIL ishizuchi_ct (not signed off): 28 passed; failed: slack,
record`. The figures below come from run 018 unless a row names another
run.

- Open: setup misses by 0.0556 ns at one endpoint in mode_a at the slow
  corner (bank_1 A_DOUT[32] to u_corner_turn.read_register[96]), where a
  buf_1 wire buffer drives 63 fF of route. The ECO's main round read
  +0.36 ns on its own estimates, and the mend rounds mended only hold and
  SRAM nets. Commit f967adc gives the mend rounds a setup bar (resizing
  only, on the extraction of the round's routing). A trial of it on run
  018's ECO result sized that buffer up, and `signoff run` on the trial's
  layout ends with `SIGNOFF PASS ishizuchi_ct: 29 passed` (setup +0.164 ns,
  hold +0.030 ns, power 68.22 mW; record not applicable, as it wrote
  runs/signoff.csv; runs/018_mend_trial.txt).
  A make signoff of a commit with the change, from an empty build folder,
  has not run yet.
- Open: the release run's record group fails, as runs/signoff.csv then held
  release 1.1's figures, and the gates moved power, cell count and area
  beyond its tolerances. runs/signoff.csv now holds the mend trial's
  figures.
- Open, as in release 1.1: the rate switch on the routed netlist (own
  check, signoff/pending).
- mode_b, by an own measurement (`make power`, the same workload on the
  final netlist with the rate select held at 1, OpenSTA at the typical
  corner on sign-off's extraction): 54.73 mW (release 1.1's layout:
  67.89 mW). The same method reads 67.92 mW in mode_a against sign-off's
  68.22 mW. It leaves out glitches, since the simulation has no cell
  delays but 0.1 ns on each flop output, and the rate switch itself.

## Release 1.1

**Release 1.1 is commit 27f08c8. It is signed off, with one own check open.**
`signoff run signoff/ishizuchi_ct.toml -D variant=eco --release` on that
commit's `make signoff` (run 017, a clean clone with nothing changed while it
ran; the release run used the same build) ends with
`SIGNOFF PASS ishizuchi_ct: 30 passed; not applicable: frozen, rebuilt,
levels, faults`; make signoff's own sign-off run ends with
`SIGNOFF PASS ishizuchi_ct: 29 passed` (its record group, which writes
runs/signoff.csv, not applicable). Run 017 reused run 016's stages up to the
routed base, whose input files are the same in content, and ran the ECO and
everything after it anew (the run 017 record says how). Its figures, in
the run 017 record, include setup +0.289 ns (mode_a, slow), hold +0.031 ns
(fast), power 84.64 mW and a die of 4,293,288 um2.

- Closed in run 017, beside what run 016 closed: hold in every mode and
  corner (+0.031 ns fast, +0.079 ns typical, +0.154 ns slow; run 016:
  -0.056 ns at four SRAM data inputs) and the SRAM output loads (worst
  47.86 fF against 64; run 016: bank_0 A_DOUT[36] at 76.1 fF). The ECO now
  ends with mend rounds, each timed on an extraction of the routing before
  it: one round put a delay cell at 8 SRAM data inputs under 0.03 ns and a
  buffer at 6 bank outputs over 48 fF, and the next found nothing to mend.
- Open: the rate switch on the routed netlist (own check): every clk_800
  low phase of core_clk is 4.5861 ns at the tree root at the slow corner
  against 4.6875, as the clock OR, the test mux and the clock gate rise and
  fall with different delays; with a source at exactly 50%, both phases
  reach 4.6875 ns only if those delays are equal (signoff/pending).

Release 1.0 (commit b5476f4, run 016) was not signed off: it missed hold
by 0.056 ns at four SRAM data inputs and one bank output's load (76.1 fF),
both left by its ECO round after its own timing (the run 016 record).

signoff/pending holds one row, the rate switch on the routed netlist: with a
source at exactly 50% duty, both core_clk phases reach 4.6875 ns only if the
root path's rise and fall delays are equal, and its clock OR and test mux
lengthen the high phase by 0.077 ns and 0.053 ns at the slow corner
(measured on run 013's layout, whose root path is the same). The table gives
each target against the measured result and the run that gave it.
runs/signoff.csv holds the figures that `signoff run --record` wrote on the
mend trial's layout (runs/018_mend_trial.txt), the layout that a make
signoff of f967adc is expected to reproduce most closely.

**RTL freeze** is declared at commit 1b88eec, and the outline is frozen with
it. Later RTL changes need a reason from a report, a review finding or a
failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power (workload, typical corner, mode_a) | at most 72.0 mW | 68.22 mW (release 1.1: 84.64 mW, -19.4%) | run 018 (087673f), sign-off |
| Power in mode_b (own measurement, the same workload with rate_sel held at 1) | none | 54.73 mW (release 1.1: 67.89 mW); the method reads 67.92 mW in mode_a | run 018 (087673f), `make power` |
| Sustained input rate (`sustained_beats_per_kcycle`) | at least 833 | 833.3 | run 018 (087673f), sign-off bench, run test=workload |
| Bench, coverage, mutants | 12 runs pass, 90% lines and branches, 26 of 30 and 14 of 20 | pass; lines 100%, branches 99.4%; mutants 28 of 30 and 19 of 20 | run 018 (087673f), sign-off; doc/verification.rst |
| Rate switch on the RTL: shortest core_clk phase | at least 4.6875 ns | 4.6875 ns (19 passed, 0 failed) | run 018 (087673f), `make switch-sim`, 16 seeds |
| Rate switch on the RTL: switch time | at most 8 clk_640 cycles (93.75 ns) | 84.04 ns | run 018 (087673f), `make switch-sim`, 16 seeds |
| Rate switch on the routed netlist: shortest core_clk phase | at least 4.6875 ns | 4.5857 ns slow, 4.6477 ns fast at the tree root (4.6203 and 4.6604 ns at a register clock pin), every clk_800 low phase, from the clock path's unequal rise and fall delays; miss | run 018 (087673f), `make switch-sim-netlist` |
| Rate switch on the routed netlist: switch time, packets | at most 93.75 ns; correct | 84.30 ns slow, 82.84 ns fast; correct at both corners | run 018 (087673f), `make switch-sim-netlist` |
| Cells at synthesis | plan corrected to about 54,000 | 49,796 logic cells (release 1.1: 54,012; the gated registers lost their load muxes) | run 018 (087673f), sign-off size |
| Outline (die area) | at most 4,300,000 um2 | 4,252,266 um2, 2516.64 um by 1689.66 um (release 1.1: 4,293,288 um2); the core is sized from the synthesized area | run 018 (087673f), sign-off goals |
| Starting utilization | 53% | 52.9% at the floorplan, 58.8% on the final layout | run 018 (087673f), `make ci-floorplan-final` in make signoff |
| Setup slack, routed, slow corner | at least 0 | mode_a -0.0556 ns at one endpoint (bank_1 A_DOUT[32] to read_register[96]), miss; mode_b +0.804 ns, shift +8.212 ns. On the mend trial of f967adc: +0.164 ns (SIGNOFF PASS on the trial's layout) | run 018 (087673f), sign-off; trial: runs/018_mend_trial.txt |
| Hold slack, routed | at least 0 | +0.030 ns fast, +0.077 ns typical, +0.119 ns slow, all modes | run 018 (087673f), sign-off |
| Clock items (tree, port skew, clock pin slew at typical) | tree built; port skew at most 0.5 ns; slew at most 150 ps | pass: core_clk port skew 0.348 ns, link_clk 0.032 ns, scan_clk 0.703 ns (at most 1.2); slew 140.4 ps, 0 of 6815 pins over | run 018 (087673f), sign-off |
| Electrical (slew, capacitance, fanout, port buffers) | Liberty's limits, fanout 8, a buffer at each switching port | pass: worst SRAM input slew 0.4236 ns of 0.595, worst SRAM output load 47.94 fF of 64 | run 018 (087673f), sign-off |
| Core tree insertion, skew, slow | at most 2.7 ns, 0.6 ns | pass: 2.672 ns, 0.459 ns (mode_a); 2.684 ns, 0.459 ns (mode_b); 2.472 ns, 0.459 ns (shift); insertion 16 ps inside the limit in mode_b | run 018 (087673f), `make check-clock-tree` (sign-off's extraction) |
| Core tree insertion, skew, fast | at most 2.7 ns, 0.6 ns | pass: 1.281 ns, 0.269 ns (mode_a); 1.283 ns, 0.269 ns (mode_b); 1.194 ns, 0.269 ns (shift) | run 018 (087673f), `make check-clock-tree` |
| Link tree insertion, skew, slow | at most 2.7 ns, 0.6 ns | pass: 1.191 ns, 0.106 ns (mode_a, mode_b); 1.457 ns, 0.106 ns (shift) | run 018 (087673f), `make check-clock-tree` |
| Static IR drop | at most 3% per rail | 0.082% VDD, 0.068% VSS | run 018 (087673f), sign-off |
| Router violations, LVS | none | 0, clean | run 018 (087673f), sign-off |
| Antenna | none | 0 nets | run 018 (087673f), sign-off |
| DRC (kit deck, no waiver) | clean | clean, 862 rules in make signoff's run, 590 in the release run (density not checked by either) | run 018 (087673f), sign-off |
| Hand-off SDC against sign-off | within 10 ps | within 2.2 ps, every mode and corner (54 figures) | run 018 (087673f), `make check-handoff-sdc` |
| Liberty views against the flat layout | within 20 ps | within 0.4 ps, every mode, slow and fast; LEF pin sides and keep-out pass | run 018 (087673f), `make check-views` |

The block is flat, so there is no hierarchy to time flat.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the
project's sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest and docutils, the IHP SG13G2 kit in `$PDK_ROOT`, and rumur for the
Murphi models. Only `SIGNOFF PASS` from `signoff run signoff/ishizuchi_ct.toml`
counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage each, under build/flow |
| `make model` | the two Murphi models (not in CI) |
| `make switch-sim`, `make fourstate-sim` | the rate-switch and four-state simulations |
| `make switch-sim-netlist` | the rate-switch simulation on the final netlist, with the delays of the routed layout at the slow and the fast corner (sign-off's SPEFs) |
| `make check-clock-tree`, `make check-tm2` | own checks of insertion, skew and the worst slew of each clock tree per mode and corner (with sign-off's extraction), and of TopMetal2 spacing |
| `make eco` | one ECO round on the routed database (flow/eco.tcl), as the variant eco, then up to three mend rounds (flow/eco_mend.tcl), each timed on an extraction of the routing before it: delay cells on hold endpoints under 0.03 ns, buffers on SRAM nets over the macro bars and on nets over their Liberty capacitance or slew limit, and resized cells on setup paths under 0.02 ns; it runs again only when its inputs change |
| `make power POWER_MODE=mode_b` | power of the signed-off layout on the bench's workload in one rate mode (mode_a or mode_b): the final netlist simulated in Verilator, its activity, and OpenSTA at the typical corner on sign-off's extraction |
| `make views` | GDS, LEF, Liberty (each mode at slow, typical, fast), netlist, SPEF (each extraction corner) and SDC of the signed-off layout under build/views |
| `make check-views` | the Liberty views in a top netlist against the flat layout, and the LEF's pin sides and keep-out |
| `make sdc`, `make check-handoff-sdc` | one stand-alone SDC per mode (build/views/ishizuchi_ct_MODE.sdc), built after a sign-off run from its parasitics, and its worst slack per mode and corner against sign-off's |
| `make picture` | a picture of the signed-off GDS (build/views/layout.png), committed as runs/layout.png |
| `make floorplan-picture` | the floorplan of the signed-off database (build/views/floorplan.png): outlines, SRAM macros, the keep-out and the cells shaded by unit, committed as runs/floorplan.png |
| `make check-docs` | every .rst file parsed by docutils; fails on any warning |
| `make signoff` | the whole flow from a clean checkout to GDS, the views, `signoff run`, the hand-off SDC and view checks, and the own checks |

build/ is not part of the repository. Every result is rebuilt from the
committed files.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking testbench and its reference model |
| model/ | the bit-exact Python reference model, the case generator and the Murphi models |
| tests/ | model tests, generated bench cases, the rate-switch and four-state simulations |
| constraints/ | SDC for mode_a, mode_b, shift and the flow |
| flow/ | ORFS configuration and the Tcl library: setup, floorplan, pins, grid, scan, clock, ECO |
| flow/experiments/ | scripts of experiments that the flow does not call, each with the hooks to try it |
| signoff/ | sign-off configuration, locked limits, pending items and own checks |
| doc/ | block specification, interface specification, design review, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
