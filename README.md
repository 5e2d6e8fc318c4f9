# rdn: raw-domain wavelet denoiser

`rdn` is the raw-domain denoiser of a single-sensor automotive camera
processor. It sits between defect correction and demosaic, takes 12-bit
Bayer raw over AXI4-Stream at one pixel per clock (82.5 MHz, 1,280 x 960
active in a 1,650 x 1,000 frame at 50 fps), runs a three-level undecimated
lifting transform on each color plane, shrinks every detail coefficient with
a locally adapted BayesShrink threshold, and sums the levels back into raw.
It is one flat block in sky130hd with ten 512 x 32 SRAM line buffers and an
AXI4-Lite register file. It comes in two revisions: revision A repeats the
frame's edge row in the vertical lifting taps, and revision B, a functional
ECO on the routed revision A, mirrors about the edge.

![routed layout](runs/layout.png)

![compact derivative, routed, run r44](runs/layout_compact.png)

A compact derivative, `rdn_compact`, puts the same frozen RTL, macros, pins
and targets in a die of at most 5.0 mm2 (3,692.42 x 1,351.84 um), and
`rdn_compact_revb` applies revision B to it by the same ECO. Its settings
are in `flow/levels/rdn_compact.mk` and its floorplan in
doc/floorplan_compact.rst.

## Status

| level | verdict | run | figures |
|---|---|---|---|
| `rdn` (release 1.0, revision A) | SIGNOFF PASS, 30 passed | r18; r19 (commit f5a2036) and r44 (commit 07adaa5) rebuilt it identically | setup +0.412 ns at ss, hold +0.131 ns at ff, die 6,839,543 um2 |
| `rdn_revb` (release 1.0, revision B) | SIGNOFF PASS, 31 passed | r18, r19, r44 | 43 cells added, 0 moved; setup +0.402 ns, hold +0.131 ns |
| `rdn_compact` | **not signed off**. Clean run r44 (commit 07adaa5): SIGNOFF FAIL, 29 passed, only `record` failed (excepted endpoints 1,750 against the 1,732 recorded from run r43, moved by the new clock trunk); `signoff run --record` on the same databases: SIGNOFF PASS, 29 passed. Own check `clocks` fails at ss (reset synchronizer 441 ps after the register mean, bound 300); commit 0b6c0f2 fixes its cause, shown on a trial, not yet in a whole run | r44 (runs/r44_clean_checkout_four_levels.rst) | die 4,991,561 um2, 67.5% routed; setup +0.207 ns at ss, hold +0.170 ns at ff; DRC and LVS clean; no pin over the slew limit (39 in run r43); macro clock pins -163 to +211 ps of the register mean at ss |
| `rdn_compact_revb` | **not signed off**: not reached in run r44, which stopped during its layout; run again on r44's databases, the ECO's antenna session stopped with one violation left on crossbar net `_0369_`: its gate lies in the band, 220 um from the channels where revision B's diodes must stand | r44; r43 before | run r44: the revision B ECO changed 5 endpoints, added 45 cells and removed 27, rerouted 75 nets; run r43: SIGNOFF FAIL, 29 passed, `electrical` as revision A then |

Release 1.0's figures come from run r18 (runs/r18_clean_checkout.rst), one
`make signoff` on a fresh clone of commit e85a7c6 that gave `SIGNOFF PASS
rdn` and `SIGNOFF PASS rdn_revb` with every own check passing. Runs r19
(fresh clone of f5a2036, which added the derivative's levels) and r44
(fresh clone of 07adaa5, all four levels side by side) rebuilt release
1.0's databases byte for byte (`routed.odb` 0a952af0..., `final.odb`
21c897bc..., revision B's `final.odb` 0e92ed0e...), and both gave `SIGNOFF
PASS rdn` and `SIGNOFF PASS rdn_revb` again with every own check passing.
Figures on paths through the SRAMs, the power and the IR drop rest on the
SRAMs' typical-only model and are estimates. The derivative's figures come
from run r44 (runs/r44_clean_checkout_four_levels.rst), and its earlier runs
and trials from runs r20 to r43.

- Revision A: `SIGNOFF PASS rdn`, 30 passed. Setup +0.412 ns at ss, hold
  +0.131 ns at ff, no slew, capacitance or fanout miss (worst 0.450 ns and
  22.7 fF), DRC and LVS clean, mutants 29 of 30 (control 20 of 20). Scan
  shift 9 of 9; macro clock ports -131 to +224 ps of the register mean at
  ss (bound 500), worst macro clock pin 136 ps at tt.
- Revision B, the ECO of commit e22bb21 on revision A's database:
  `SIGNOFF PASS rdn_revb`, 31 passed, frozen and the cell goals included.
  The ECO added 43 cells, moved none and removed 26 crossbar gates, all
  inside the ECO region and the macro channels, and rerouted 73 nets. Setup
  +0.402 ns, hold +0.131 ns. Its netlist shifts through every chain.
- The flow repeats exactly: runs r16 to r19 and r44 built byte-identical
  databases of release 1.0.
- `signoff run --release` fails at both levels of release 1.0 on `mutants`
  alone: the main testbench by itself catches 24 of 30 (bar 26), because
  the white-box bench does not count at a release (runs/release_r17.rst).
- The compact derivative is not signed off. Thirteen runs judged its
  floorplans at global route (runs r20 to r32); runs r33 to r40 moved the
  global-route step's repairs after the step (`flow/grt_repair.tcl`); runs
  r41 to r43 reached GDS and failed sign-off on slew at the clock trunk and
  the bank gates (104, then 39 pins over 0.5 ns at ss), with the east banks
  up to 877 ps late.
- Run r44, a clean-checkout `make signoff` of all four levels on commit
  07adaa5 (balanced bank columns, two buffers per macro clock pin, a
  finishing slew round in the post-route ECO), stopped at 22:28 when the
  disk filled up, after release 1.0's two levels had passed and during the
  derivative's revision B layout. The derivative's revision A: SIGNOFF FAIL
  with 29 passed and only `record` failed; electrical passed with no slew
  miss, setup +0.207 ns at ss, hold +0.170 ns, DRC and LVS clean, every
  macro clock pin within -163 to +211 ps of the register mean. Its own
  clock check failed at ss on the reset synchronizer (+441 ps, bound 300),
  because the finishing round had buffered all loads of two root-tree nets
  twice; commit 0b6c0f2 buffers only the far group, and a trial on run
  r44's last slew database passed the slew limit and the clock check at
  every corner (worst -285 ps at ss). Mean insertion 3.52, 1.95 and 1.29 ns
  at ss, tt and ff (release 1.0: 5.74, 3.17, 2.10), clock power 10.2 mW
  against 18.9.

**RTL freeze** holds: the RTL of commit 6ac4b9e is unchanged. Release 1.0's
outline is fixed at a core of 3,681.38 x 1,841.44 um in a die of 3,692.42 x
1,852.32 um (6,839,543 um2), and the derivative's at a core of 3,681.38 x
1,340.96 um in a die of 3,692.42 x 1,351.84 um (4,991,561 um2). The locked
`die_area_um2` goal of each level checks its own.

### Release 1.0, revision A against the targets (run r18)

| target | specification | measured | source |
|---|---|---|---|
| throughput | one pixel per clock | 100% | bench `workload` |
| latency beyond six lines | at most 45 clocks, fixed | 39 clocks, constant | bench `workload`, scripts/check_latency.py |
| standard cells | about 36,000 (estimate) | 40,500 after synthesis at `THRESHOLD_REFRESH` = 8, 12.5% over | sign-off `size` |
| macros | ten 512 x 32 SRAMs | ten, 2,845,385 um2 | sign-off `goals` |
| die area | 6,830,000 to 6,850,000 um2 | 6,839,543 um2 | sign-off `goals` |
| setup, ss 1.60 V 100 C, 5% OCV | no violation | +0.412 ns (estimate) | sign-off `slack` |
| hold, every corner and mode | no violation | +0.131 ns (ff) | sign-off `slack` |
| port skew | within the sign-off bound | 0.215 ns at ss, met at every corner | sign-off `clocks` |
| clock-pin slew at tt | 150 ps | none of 6,282 register pins over | sign-off `clocks` |
| clock-pin slew at tt, macros included | 150 ps | none of 6,322 pins over, worst 136 ps at bank 0's `clk0` (platform extraction); macro ports -131 to +224 ps of the register mean at ss (bound 500) | scripts/check_clocks.tcl |
| slew and capacitance | Liberty and SDC limits | none over; worst 0.450 ns at ss and 22.7 fF on a `dout1` pin | sign-off `electrical` |
| outline | 2:1, 48% starting utilization | die 1.993:1, 47.9% at the floorplan, 50.1% routed | scripts/check_outline.tcl |
| static IR drop | 3% per rail | VDD 0.345 mV (0.019%), VSS 0.233 mV (0.013%) at the workload's 88.6 mW, about 49 mA a rail at 1.8 V (estimate) | sign-off `ir` |
| pins | none on the south edge | none | scripts/check_pin_edges.tcl |
| signal layers | met1 to met4 | met1 to met4 | sign-off `routing` |
| scan | full scan, eight chains | 6,282 flops in 8 chains, all shift on the final netlist | scripts/scan_shift.py |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| mutants | 85% (control 70%) | 29 of 30, control 20 of 20 (24 of 30 with the main bench alone, as at a release) | sign-off `mutants` |
| power | | 88.6 mW (estimate) | sign-off `power` |

### Release 1.0, revision B against the targets (run r18)

| target | specification | measured | source |
|---|---|---|---|
| cells added by the ECO | at most 150 | 43 | sign-off `goals`, scripts/check_eco_cells.py |
| cells moved | at most 300 | 0 | sign-off `frozen` |
| cells outside the crossbar changed | none | none (26 crossbar gates removed) | sign-off `frozen` |
| cells in the macro channels | all | all | scripts/check_eco_cells.py |
| equivalence with revision B's netlist | proved | proved | sign-off `equiv` |
| setup, ss / hold, ff | no violation | +0.402 ns / +0.131 ns | sign-off `slack` |
| slew and capacitance | Liberty and SDC limits | none over | sign-off `electrical` |
| DRC, LVS, antenna | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| scan | every chain shifts | 9 passed, 0 failed | scripts/scan_shift.py |
| bench on revision B | every run passes | 12 of 12, with `edges_b` and the workload against the model's revision B | `make revb-bench` |

### Compact derivative, revision A against the targets (run r44)

Not signed off: the own clock check fails at ss in this run, and
``record`` failed before its figures were renewed.

| target | specification | measured | source |
|---|---|---|---|
| die area | at most 5,000,000 um2 | 4,991,561 um2 (3,692.42 x 1,351.84 um) | sign-off `goals` |
| setup, ss 1.60 V 100 C, 5% OCV | no violation | +0.207 ns (estimate) | sign-off `slack` |
| hold, every corner and mode | no violation | +0.170 ns (ff) | sign-off `slack` |
| port skew | within the sign-off bound | 0.431 ns at ss, met | sign-off `clocks` |
| port registers against the register mean | 300 ps (own check) | reset synchronizer +441 ps at ss: **fails**; tt and ff pass | scripts/check_clocks.tcl |
| macro clock pins against the register mean | 500 ps (own check) | -163 to +211 ps at ss | scripts/check_clocks.tcl |
| slew and capacitance | Liberty and SDC limits | none over | sign-off `electrical` |
| static IR drop | 3% per rail | 0.344 mV (sign-off); VDD 0.36, VSS 0.37 mV (own check), at 79.4 mW (estimate) | sign-off `ir` |
| outline | the level's core and 65% at the floorplan | 65.2% at the floorplan, 67.5% routed, die 2.731:1 | scripts/check_outline.tcl |
| pins | none on the south edge | none | scripts/check_pin_edges.tcl |
| latency, throughput | at most 45 clocks; one pixel per clock | 39 clocks; 100% | bench `workload` |
| scan | eight chains shift | 6,282 flops in 8 chains, all shift | scripts/scan_shift.py |
| DRC, LVS, antenna | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| clock insertion | aim 3.5 ns at ss | 3.52 ns at ss, 1.95 at tt, 1.29 at ff | sign-off `clocks` |

### Open items

| item | figure (run) | cause |
|---|---|---|
| release bars | `signoff run --release` fails `mutants` at both levels: 24 of 30 with the main testbench alone, bar 26 (runs r17 and r18; 23 of 30 for revision A, where the proof of mutant 12 stayed undecided) | the white-box testbench does not count at a release, and none of the six survivors (5, 11, 16, 20, 21, 27) showed a port difference in simulation: three hold a clock gate open, one clears a capture bit after the word is taken, two add bank reads that no output uses; sign-off's proof left them undecided, also at `patience` = 10 |
| mutant 11 | survives both testbenches | see the row above and design review S6 |
| metal fill | not inserted | the platform streams fill to the wrong layers; left to chip assembly |
| `rdn_compact` sign-off | run r44: SIGNOFF FAIL on `record` alone (1,750 excepted endpoints against 1,732); after `--record` on r44's databases SIGNOFF PASS, 29 passed; runs/signoff.csv now holds r44's figures | the new clock trunk moved the figure; a clean run of one commit must now pass `record` as well |
| `rdn_compact` own clock check | run r44: reset synchronizer 441 ps after the register mean at ss (bound 300) | the ECO's finishing round buffered every load of two root nets in each pass; commit 0b6c0f2 buffers only the far group (trial on r44's database: passes at every corner, worst -285 ps at ss); not yet in a whole run |
| `rdn_compact_revb` | not signed off: run r44 stopped during its layout; run again on r44's databases, the antenna session of the revision B ECO (`flow/eco_antenna.tcl`) stopped with one violation left on `u_linebuf/u_xbar/_0369_` at `place13855/A` after three diodes (run r43's database needed one diode); runs/signoff.csv holds run r43's figures for it | the gate is a revision A buffer in the band, and revision B's diodes must stand in the channels, about 220 um away, where they do not protect it; the jumper rounds did not clear it; a layer hop or another route of the net is the next step |
| release 1.1 | no clean-checkout `make signoff` has passed all four levels: run r44 stopped on a full disk after release 1.0's levels had passed again; the next one is of commit 0b6c0f2 or later, and must reproduce r44's derivative figures within 2%; no hand-off views or release runs of the derivative yet | follows the derivative's sign-off |
| clock insertion of the derivative | run r44: 3.52 ns at ss, 1.95 at tt, 1.29 at ff (aim 3.5 ns at ss missed by 0.02 ns; run r43 3.48, run r41 3.14); clock power 10.2 against 18.9 mW | the column chains and the pin buffers add stages; measured, the level is not signed off |
| wire model on the derivative | layer RC within the fit's error on run r32 (C -3 to +13%, R within 1%); the signal wire class of the placement estimate came out 1.8 times the flow's; placing with it (run r35) over-buffered the short nets (10,904 placement buffers against 5,047, setup -0.182 ns at the tree stage against +0.023 ns), so the derivative keeps release 1.0's model and repairs the long nets on global-route parasitics | the routers' paths run longer than their Steiner estimate on the long nets only (floorplan note of the derivative, wire model and repairs at global route) |

Hand-off views of both revisions come from run r17 (runs/handoff_r17.rst),
whose databases equal run r18's.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Magic, Netgen, the sky130A PDK in `$PDK_ROOT`, GNU make and Python 3 with
NumPy.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, the four-state check, `signoff run --only lock,design,bench,coverage,mutants`, the revision B bench and edge cases, the flow through placement of both outlines side by side, `signoff run --early` and the floorplan check on each placed database, and a scan shift on `rdn`'s placed netlist |
| `make signoff` | every level from a clean checkout, the two outlines side by side (each writes `build/signoff_LEVEL.log`): the flow to GDS with the post-route ECO, `signoff run signoff/LEVEL.toml`, the own checks (scan shift, outline, pin edges, latency, IR share, clock skew), then the revision B ECO, `signoff run signoff/LEVEL_revb.toml`, its channel check and its scan shift |
| `make LEVEL=rdn_compact TARGET` | any target below on the compact derivative, in `build/rdn_compact` (revision B in `build/rdn_compact_revb`); without `LEVEL` the target works on `rdn` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages; each runs again only when the content of its inputs changes |
| `make global-route` | global routing alone after the tree, judged: overflow, the band's peak use per cut (at most 80% of its derated tracks), setup at ss and the pixel input path (at least +0.2 ns) on global-route parasitics |
| `make revb-bench`, `revb-edges`, `revb-layout` | revision B: the bench on the patched copy, the edge cases against both revisions, and the layout ECO |
| `make handoff` | the views of every level: GDS, database, netlists, abstract LEF, SPEF and a timing model per corner, the SDC per mode, and sign-off's timing and IR reports |
| `make picture` | runs/layout.png (runs/layout_compact.png with `LEVEL=rdn_compact`), the cells coloured by unit |
| `make bench`, `make whitebox`, `make xprop` | the testbench runs, the white-box runs and the four-state reset check |
| `make cases`, `make model-check` | regenerate the bench's cases from the reference model, and check the model |

`build/` holds every output. It may be a link to a folder elsewhere.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rdn.sv` is the top |
| `tb/` | the self-checking top-level testbench, its monitors and the white-box bench |
| `model/` | the bit-exact reference model, the case generator and its checks |
| `tests/cases/` | bench cases generated by `model/gen_cases.py` |
| `tests/unit/`, `tests/xprop/` | unit benches and the four-state check |
| `flow/` | constraints by mode, the Tcl flow on OpenROAD-flow-scripts, the post-route ECO and the revision B ECO; `flow/levels/` holds the derivative's settings |
| `eco/` | revision B: the RTL and test patches and the make rules that apply them to a copy |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | the run table, run records and the layout picture |
| `scripts/` | the project's own checks, the wire-model fit and the layout picture |
