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

![floorplan of run 022's layout: SRAM macros, the monitor keep-out and the cells shaded by unit](runs/floorplan.png)

The floorplan picture (runs/floorplan.png, `make floorplan-picture`) shows
run 022's layout, release 1.3's. Synthesis keeps unit names only on
registers and macros, so each unnamed logic cell is shaded with the unit of
its nearest named neighbours through signal nets. runs/layout.png is the
all-layer picture. runs/018_floorplan.png and runs/018_layout.png show run
018's layout, the first with the clock gates.

## Release 1.3

**Release 1.3 is commit cfedd82. It is signed off, with one own check
open.** `signoff run signoff/ishizuchi_ct.toml -D variant=eco --release` on
that commit's `make signoff` (run 022: `make signoff NUM_CORES=8` from a
clean clone with an empty build folder and nothing changed while it ran;
the release run used the same build from a second clone of the commit)
ends with `SIGNOFF PASS ishizuchi_ct: 30 passed; not applicable: frozen,
rebuilt, levels, faults`. The figures below come from run 022 unless a row
names another run.

- Every SRAM input (2,376) and every cell input that an SRAM output drives
  (384) has an antenna diode of its own beside it (flow/diodes.tcl), placed
  before global routing and again wherever a later repair moves such a pin
  to a new net: 2,955 diodes in the final layout, beside 220 from the
  router's antenna repair. The router's antenna check and sign-off's
  antenna group know an SRAM pin only by its LEF figures, so neither sees
  the metal and gates inside the macro, nor a driver that only a higher
  metal joins (the design review, CR-6).
- The own check `make check-antenna-gds` reads the merged GDS, with the
  metal and gates inside the macros, through a copy of the kit's antenna
  deck that counts a driver or diode only from the metal that joins it. It
  finds no gate over the ratio on run 022's layout; with every diode cell
  taken out of the routed base (of a trial build equal to run 022's) it
  flags 74 gates (the verification record, section 4).
- Setup is +0.024 ns in mode_a at the slow corner (release 1.2: +0.042 ns),
  on u_corner_turn.u_bank_1 A_DOUT[20] to read_register[84], a bank output
  path whose register input now carries a diode.
- Open, as in release 1.2: the rate switch on the routed netlist (own
  check, signoff/pending).

## Release 1.2

**Release 1.2 is commit 2f6e693. It is signed off, with one own check
open.** `signoff run signoff/ishizuchi_ct.toml -D variant=eco --release` on
that commit's `make signoff` (run 021: `make signoff NUM_CORES=8` from a
clean clone with an empty build folder and nothing changed while it ran;
the release run used the same build from a second clone of the commit)
ends with `SIGNOFF PASS ishizuchi_ct: 30 passed; not applicable: frozen,
rebuilt, levels, faults`. Its figures are in the run 021 record; the
table below gives release 1.3's.

- Power recovery: clock gates on the registers that hold on most cycles
  (the configuration shadows, both processing sets, the frame sample count
  and each corner turn buffer's label record, 2,349 registers behind 7 new
  gates) take the power of sign-off's workload from 84.64 mW (release 1.1)
  to 67.53 mW, -20.2% against a target of at most 72.0 mW.
- A packet cut by a core reset never reaches the link port as 33 beats with
  link_last on the 33rd: where the packet has had 32 beats, a zero beat
  without link_last goes ahead of the end beat (interface 9.1). The bench
  counts every packet's beats (test=cut_packets).
- The removal exception on the link reset's release states the condition
  that holds: the core reset keeps link_held set, so the write pointer
  holds, and the read pointer synchronizer samples a read pointer of zero.
  No timing changed.
- The ECO's mend rounds also mend setup endpoints under 0.02 ns by resizing,
  and buffer nets over their Liberty capacitance or slew limit (run 019
  failed on a 318 fF net). The clock tree's cuts fall in the widest gap near
  the even cut, which took the core tree's insertion from 2.742 ns (run 019,
  over the 2.7 ns limit) to 2.517 ns at the slow corner.
- The CI constraint check (`make ci-place`) fails on an unconstrained
  port endpoint again. A missing input delay on link_ready still passes
  it, as its registers have other timed paths; this gap is open (the
  verification record, section 4).
- Open, as in release 1.1: the rate switch on the routed netlist (own
  check, signoff/pending).

Run 020 (84ac716, the commit before the tree change) also ends its release
run with `SIGNOFF PASS ishizuchi_ct: 30 passed`, but its core tree misses
the insertion limit as run 019's does (runs/020_signoff.rst).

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
runs/signoff.csv holds the figures that make signoff's own sign-off run of
run 022 wrote with `--record` (`SIGNOFF PASS ishizuchi_ct: 29 passed`, the
862-rule DRC deck clean). Release 1.3's release run compared its figures
with those of run 021, which cfedd82 holds, and passed its record group
(cell area +1.6%, wire length +0.7%). A second release run on the same
build, from a clone of 66b1eba, which holds run 022's figures, also ends
with `SIGNOFF PASS ishizuchi_ct: 30 passed`.

**RTL freeze** is declared at commit 1b88eec, and the outline is frozen with
it. Later RTL changes need a reason from a report, a review finding or a
failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power (workload, typical corner, mode_a) | at most 72.0 mW | 67.51 mW (release 1.1: 84.64 mW, -20.2%) | run 022 (cfedd82), sign-off |
| Power in mode_b (own measurement, the same workload with rate_sel held at 1) | none | 54.17 mW (release 1.1: 67.89 mW); the method reads 67.21 mW in mode_a against sign-off's 67.51 mW; it leaves out glitches (no cell delays in the simulation) and the rate switch | run 022 (cfedd82), `make power` |
| Sustained input rate (`sustained_beats_per_kcycle`) | at least 833 | 833.3 | run 022 (cfedd82), sign-off bench, run test=workload |
| Bench, coverage, mutants | 12 runs pass, 90% lines and branches, 26 of 30 and 14 of 20 | pass; lines 100%, branches 99.4%; mutants 28 of 30 and 19 of 20 | run 022 (cfedd82), sign-off; doc/verification.rst |
| Rate switch on the RTL: shortest core_clk phase | at least 4.6875 ns | 4.6875 ns (19 passed, 0 failed) | run 022 (cfedd82), `make switch-sim`, 16 seeds |
| Rate switch on the RTL: switch time | at most 8 clk_640 cycles (93.75 ns) | 84.04 ns | run 022 (cfedd82), `make switch-sim`, 16 seeds |
| Rate switch on the routed netlist: shortest core_clk phase | at least 4.6875 ns | 4.5896 ns slow, 4.6475 ns fast at the tree root (4.6157 and 4.6357 ns at a register clock pin), every clk_800 low phase, from the clock path's unequal rise and fall delays; miss, pending | run 022 (cfedd82), `make switch-sim-netlist` |
| Rate switch on the routed netlist: switch time, packets | at most 93.75 ns; correct | 83.85 ns slow, 82.61 ns fast; correct at both corners (7 of 7 packets in every seed) | run 022 (cfedd82), `make switch-sim-netlist` |
| Cells at synthesis | plan corrected to about 54,000 | 49,990 logic cells (release 1.1: 54,012; the gated registers lost their load muxes) | run 022 (cfedd82), sign-off size |
| Outline (die area) | at most 4,300,000 um2 | 4,251,455 um2, 2516.16 um by 1689.66 um (release 1.1: 4,293,288 um2); the core is sized from the synthesized area | run 022 (cfedd82), sign-off goals |
| Starting utilization | 53% | 52.9% at the floorplan, 58.6% on the final layout | run 022 (cfedd82), `make ci-floorplan-final` in make signoff |
| Setup slack, routed, slow corner | at least 0 | mode_a +0.024 ns (bank_1 A_DOUT[20] to read_register[84]), mode_b +0.887 ns, shift +8.204 ns | run 022 (cfedd82), sign-off |
| Hold slack, routed | at least 0 | +0.031 ns fast, +0.113 ns typical, +0.033 ns slow, all modes | run 022 (cfedd82), sign-off |
| Clock items (tree, port skew, clock pin slew at typical) | tree built; port skew at most 0.5 ns; slew at most 150 ps | pass: core_clk port skew 0.220 ns, link_clk 0.034 ns, scan_clk 0.704 ns (at most 1.2); slew 102.5 ps, 0 of 6821 pins over | run 022 (cfedd82), sign-off |
| Electrical (slew, capacitance, fanout, port buffers) | Liberty's limits, fanout 8, a buffer at each switching port | pass: worst SRAM input slew 0.4374 ns of 0.595, worst SRAM output load 47.97 fF of 64 | run 022 (cfedd82), sign-off |
| Core tree insertion, skew, slow | at most 2.7 ns, 0.6 ns | pass: 2.587 ns, 0.536 ns (mode_a); 2.554 ns, 0.536 ns (mode_b); 2.359 ns, 0.536 ns (shift) | run 022 (cfedd82), `make check-clock-tree` (sign-off's extraction) |
| Core tree insertion, skew, fast | at most 2.7 ns, 0.6 ns | pass: 1.222 ns, 0.293 ns (mode_a); 1.212 ns, 0.293 ns (mode_b); 1.124 ns, 0.293 ns (shift) | run 022 (cfedd82), `make check-clock-tree` |
| Link tree insertion, skew, slow | at most 2.7 ns, 0.6 ns | pass: 1.139 ns, 0.085 ns (mode_a, mode_b); 1.391 ns, 0.085 ns (shift) | run 022 (cfedd82), `make check-clock-tree` |
| Static IR drop | at most 3% per rail | 0.097% VDD, 0.083% VSS | run 022 (cfedd82), sign-off |
| Router violations, LVS | none | 0, clean | run 022 (cfedd82), sign-off |
| Antenna (router's check on the routed wires) | none | 0 nets | run 022 (cfedd82), sign-off |
| Antenna on the merged GDS, macros metal and gates inside, a driver or diode counted from the metal that joins it | none over the kit's ratio of 200 | none over it (every diode cell taken out of the routed base: 74 gates over it) | run 022 (cfedd82), `make check-antenna-gds` in make signoff |
| DRC (kit deck, no waiver) | clean | clean, 862 rules in make signoff's run, 590 in the release run (density not checked by either) | run 022 (cfedd82), sign-off |
| Hand-off SDC against sign-off | within 10 ps | within 4.1 ps, every mode and corner (54 figures) | run 022 (cfedd82), `make check-handoff-sdc` |
| Liberty views against the flat layout | within 20 ps | within 3.5 ps, every mode, slow and fast; LEF pin sides and keep-out pass | run 022 (cfedd82), `make check-views` |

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
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check, and the GDS antenna check's self-test |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage each, under build/flow |
| `make model` | the two Murphi models (not in CI) |
| `make switch-sim`, `make fourstate-sim` | the rate-switch and four-state simulations |
| `make switch-sim-netlist` | the rate-switch simulation on the final netlist, with the delays of the routed layout at the slow and the fast corner (sign-off's SPEFs) |
| `make check-clock-tree`, `make check-tm2` | own checks of insertion, skew and the worst slew of each clock tree per mode and corner (with sign-off's extraction), and of TopMetal2 spacing |
| `make check-antenna-gds` | own check of antenna ratios on the merged GDS, with the metal and gates inside the SRAM macros, through a copy of the kit's antenna deck that counts a driver or diode only from the metal that joins it; its three self-test layouts run first (`make check-antenna-selftest`, also in CI) |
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
| flow/ | ORFS configuration and the Tcl library: setup, floorplan, pins, grid, scan, clock, antenna diodes, ECO |
| flow/experiments/ | scripts of experiments that the flow does not call, each with the hooks to try it |
| signoff/ | sign-off configuration, locked limits, pending items and own checks |
| doc/ | block specification, interface specification, design review, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
