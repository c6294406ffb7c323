# ishizuchi-ct

ishizuchi-ct is the beam output corner turn and requantizer of a radio-telescope
station beamformer chip, in IHP SG13G2. It takes two lanes of dual-polarization
beam sums (192 channel slots), steers each channel's power toward a set level,
requantizes every component to 8 bits, stores the stream channel-major in a
double buffer of four SRAM banks and reads it back time-major as packets of
8 channels by 16 time samples, which leave through an asynchronous FIFO on a
128-bit valid/ready link port. The block is one flat level of about 54,000
cells and eight SRAM macros, clocked at 106.67 MHz (mode_a) or 85.33 MHz
(mode_b) through a glitch-free clock mux, with scan shift at 25 MHz.

![floorplan of run 017's layout: SRAM macros, the monitor keep-out and the cells shaded by unit](runs/floorplan.png)

The floorplan picture (runs/floorplan.png, `make floorplan-picture`) shows
run 017's layout. Synthesis keeps unit names only on registers and macros, so
each unnamed logic cell is shaded with the unit of its nearest named
neighbours through signal nets. runs/layout.png is the all-layer picture.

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
everything after it anew (the run 017 record says how). The figures below
come from run 017 and commit 27f08c8 unless a row names another run.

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
runs/signoff.csv holds the figures that `signoff run --record` wrote in run
017.

**RTL freeze** is declared at commit 1b88eec, and the outline is frozen with
it. Later RTL changes need a reason from a report, a review finding or a
failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained input rate (`sustained_beats_per_kcycle`) | at least 833 | 833.3 | run 017 (27f08c8), sign-off bench, run test=workload |
| Bench, coverage, mutants | 12 runs pass, 90% lines and branches, 26 of 30 and 14 of 20 | pass; lines 100%, branches 99.4%; mutants 100% and 95% | run 017 (27f08c8), sign-off; doc/verification.rst |
| Rate switch on the RTL: shortest core_clk phase | at least 4.6875 ns | 4.6875 ns (19 passed, 0 failed) | run 017 (27f08c8), `make switch-sim`, 16 seeds |
| Rate switch on the RTL: switch time | at most 8 clk_640 cycles (93.75 ns) | 84.04 ns | run 017 (27f08c8), `make switch-sim`, 16 seeds |
| Rate switch on the routed netlist: shortest core_clk phase | at least 4.6875 ns | 4.5861 ns slow, 4.6472 ns fast at the tree root (4.6208 and 4.6605 ns at a register clock pin), every clk_800 low phase, from the clock path's unequal rise and fall delays; miss | run 017 (27f08c8), `make switch-sim-netlist` |
| Rate switch on the routed netlist: switch time, packets | at most 93.75 ns; correct | 84.06 ns slow, 82.71 ns fast; correct at both corners | run 017 (27f08c8), `make switch-sim-netlist` |
| Cells at synthesis | plan corrected to about 54,000 | 54,012 logic cells | run 017 (27f08c8), sign-off size |
| Outline (die area) | at most 4,300,000 um2 | 4,293,288 um2 | run 017 (27f08c8), sign-off goals |
| Starting utilization | 53% | 52.9% at the floorplan, 58.8% on the final layout | run 017 (27f08c8), `make ci-floorplan-final` in make signoff |
| Setup slack, routed, slow corner | at least 0 | mode_a +0.289 ns, mode_b +0.913 ns, shift +8.215 ns | run 017 (27f08c8), sign-off |
| Hold slack, routed | at least 0 | +0.031 ns fast, +0.079 ns typical, +0.154 ns slow, all modes (run 016: -0.056 ns fast at 4 SRAM data inputs) | run 017 (27f08c8), sign-off |
| Clock items (tree, port skew, clock pin slew at typical) | tree built; port skew at most 0.5 ns; slew at most 150 ps | pass: core_clk port skew 0.143 ns, link_clk 0.033 ns, scan_clk 0.706 ns (at most 1.2); slew 131.4 ps, 0 of 6815 pins over | run 017 (27f08c8), sign-off |
| Electrical (slew, capacitance, fanout, port buffers) | Liberty's limits, fanout 8, a buffer at each switching port | pass: worst SRAM input slew 0.4015 ns of 0.595, worst SRAM output load 47.86 fF of 64 (run 016: bank_0 A_DOUT[36] 76.1 fF) | run 017 (27f08c8), sign-off |
| Core tree insertion, skew, slow | at most 2.7 ns, 0.6 ns | pass: 2.597 ns, 0.465 ns (mode_a); 2.577 ns, 0.465 ns (mode_b); 2.381 ns, 0.465 ns (shift) | run 017 (27f08c8), `make check-clock-tree` (sign-off's extraction) |
| Core tree insertion, skew, fast | at most 2.7 ns, 0.6 ns | pass: 1.206 ns, 0.238 ns (mode_a); 1.199 ns, 0.238 ns (mode_b); 1.111 ns, 0.238 ns (shift) | run 017 (27f08c8), `make check-clock-tree` |
| Link tree insertion, skew, slow | at most 2.7 ns, 0.6 ns | pass: 1.160 ns, 0.105 ns (mode_a, mode_b); 1.412 ns, 0.105 ns (shift) | run 017 (27f08c8), `make check-clock-tree` |
| Static IR drop | at most 3% per rail | 0.097% VDD, 0.080% VSS | run 017 (27f08c8), sign-off |
| Router violations, LVS | none | 0, clean | run 017 (27f08c8), sign-off |
| Antenna | none | 0 nets | run 017 (27f08c8), sign-off |
| DRC (kit deck, no waiver) | clean | clean, 862 rules in make signoff's run, 590 in the release run (density not checked by either) | run 017 (27f08c8), sign-off |
| Power (workload, typical) | none | 84.64 mW | run 017 (27f08c8), sign-off |
| Hand-off SDC against sign-off | within 10 ps | within 3.1 ps, every mode and corner (54 figures) | run 017 (27f08c8), `make check-handoff-sdc` |
| Liberty views against the flat layout | within 20 ps | within 2.1 ps, every mode, slow and fast; LEF pin sides and keep-out pass | run 017 (27f08c8), `make check-views` |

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
| `make eco` | one ECO round on the routed database (flow/eco.tcl), as the variant eco, then up to three mend rounds (flow/eco_mend.tcl), each timed on an extraction of the routing before it: delay cells on hold endpoints under 0.03 ns and buffers on SRAM nets over the macro bars; it runs again only when its inputs change |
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
