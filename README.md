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

![compact derivative, routed, run r43](runs/layout_compact.png)

A compact derivative, `rdn_compact`, puts the same frozen RTL, macros, pins
and targets in a die of at most 5.0 mm2 (3,692.42 x 1,351.84 um), and
`rdn_compact_revb` applies revision B to it by the same ECO. Its settings
are in `flow/levels/rdn_compact.mk` and its floorplan in
doc/floorplan_compact.rst.

## Status

| level | verdict | run | figures |
|---|---|---|---|
| `rdn` (release 1.0, revision A) | SIGNOFF PASS, 30 passed | r18, and r19 on commit f5a2036 | setup +0.412 ns at ss, hold +0.131 ns at ff, die 6,839,543 um2 |
| `rdn_revb` (release 1.0, revision B) | SIGNOFF PASS, 31 passed | r18, and r19 | 43 cells added, 0 moved; setup +0.402 ns, hold +0.131 ns |
| `rdn_compact` | **not signed off**: SIGNOFF FAIL, 28 passed, `electrical` failed | r43 (runs/r43_compact_trunk_without_rules.rst); r41 before the trunk's repair | die 4,991,561 um2, 67.6% routed; setup +0.245 ns at ss, hold +0.170 ns at ff, DRC and LVS clean; 39 pins over the 0.5 ns slew limit at ss (104 in r41), most on bank gate and trunk clock nets; own check `clocks` fails at ss (banks 6, 8, 9 716 to 877 ps after the register mean) |
| `rdn_compact_revb` | **not signed off**: SIGNOFF FAIL, 29 passed, `electrical` failed as in revision A | r43 | 46 cells added (45 by the ECO, 1 antenna diode), 0 moved, 27 removed, all in the channels (`scripts/check_eco_cells.py`); frozen, equiv, goals, DRC and LVS pass; scan shifts through every chain |

Release 1.0's figures come from run r18 (runs/r18_clean_checkout.rst), one
`make signoff` on a fresh clone of commit e85a7c6 that gave `SIGNOFF PASS
rdn` and `SIGNOFF PASS rdn_revb` with every own check passing. Run r19
(runs/r19_release_rebuild.rst) rebuilt release 1.0 from a fresh clone of
commit f5a2036, which added the derivative's levels, and every database
came out byte for byte equal to run r18's (`routed.odb` 0a952af0...,
`final.odb` 21c897bc..., revision B's `final.odb` 0e92ed0e...), with both
levels again `SIGNOFF PASS`. Figures on paths through the SRAMs, the power
and the IR drop rest on the SRAMs' typical-only model and are estimates.
The derivative's figures come from run r43
(runs/r43_compact_trunk_without_rules.rst, commit dd7a287, from the tree
stage on run r41's placement) and run r41 (runs/r41_compact_full_run.rst,
from synthesis with the settings of commit 2c81f83), and its floorplan and
global-route trials from runs r20 to r40.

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
- The flow repeats exactly: runs r16 to r19 built byte-identical databases.
- `signoff run --release` fails at both levels of release 1.0 on `mutants`
  alone: the main testbench by itself catches 24 of 30 (bar 26), because
  the white-box bench does not count at a release (runs/release_r17.rst).
- The compact derivative is not signed off. Thirteen runs judged its
  floorplans at global route (runs r20 to r32), and runs r33 to r40 found
  why the global-route step's own repair could not be used there: the
  repair routes, but the antenna repair after it (600 to 1,200 diodes) left
  g-cells over capacity at the south read edge, on which every later
  incremental route stops. The derivative now runs the same repairs after
  the step with congestion allowed in their routes (`flow/grt_repair.tcl`).
- Run r41 (`make LEVEL=rdn_compact final` from synthesis, commit 2c81f83)
  reached GDS: no global-route overflow, no DRC violation, the post-route
  ECO's slew rounds down to 23 and 5 nets. `signoff run` gave SIGNOFF FAIL
  with 28 checks passed: setup +0.376 ns at ss, hold +0.166 ns, LVS, DRC,
  IR and clocks pass, and `electrical` fails on 104 pins over the 0.5 ns
  slew limit at ss, most of them on the derivative's clock trunk, whose
  branch wires run up to 1.8 mm from the band's centre and which the ECO
  leaves alone. The own check of the macro clocks fails at ss as well (bank
  8 576 ps after the register mean, bound 500). Revision B applied cleanly
  (45 cells added, none moved, all in the channels) and fails the same
  electrical check. Mean clock insertion at the registers: 3.14 ns at ss,
  1.73 at tt, 1.15 at ff, against 5.74, 3.17 and 2.10 in release 1.0.
- Run r42 (runs/r42_compact_trunk_repeaters.rst) put repeaters on the
  trunk's long wires and a buffer beside each write clock pin, and its
  post-route ECO stopped with GRT-0183 after the router dropped a clock
  net's non-default rule. Run r43 (commit dd7a287, the tree's non-default
  rules taken off) reached GDS: every ECO round routed, setup +0.245 ns at
  ss, hold +0.170 ns, and `signoff run` gave SIGNOFF FAIL with 28 passed and
  `electrical` failed on 39 pins over 0.5 ns at ss: one data net at
  1.064 ns and clock nets of 0.53 to 0.65 ns (two bank gates' outputs, bank
  6's write clock chain, a balancing buffer's net with 22 antenna diodes).
  The own macro-clock check fails at ss with the east banks 716 to 877 ps
  late. Mean clock insertion 3.48, 1.92 and 1.27 ns at ss, tt and ff.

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

### Open items

| item | figure (run) | cause |
|---|---|---|
| release bars | `signoff run --release` fails `mutants` at both levels: 24 of 30 with the main testbench alone, bar 26 (runs r17 and r18; 23 of 30 for revision A, where the proof of mutant 12 stayed undecided) | the white-box testbench does not count at a release, and none of the six survivors (5, 11, 16, 20, 21, 27) showed a port difference in simulation: three hold a clock gate open, one clears a capture bit after the word is taken, two add bank reads that no output uses; sign-off's proof left them undecided, also at `patience` = 10 |
| mutant 11 | survives both testbenches | see the row above and design review S6 |
| metal fill | not inserted | the platform streams fill to the wrong layers; left to chip assembly |
| `rdn_compact` sign-off | SIGNOFF FAIL on `electrical`: 39 pins over 0.5 ns at ss, worst 1.064 ns (run r43; 104 in run r41) | one data net after the ECO's second slew round; bank gate nets under the 500 um repeater reach (0.62 to 0.65 ns), bank 6's write clock chain, and antenna diodes on a balancing buffer's net; the post-route ECO leaves clock nets alone. Next: a shorter reach on gate nets and a buffer at each bank gate |
| `rdn_compact` macro clocks (own check) | banks 6, 8 and 9 716 to 877 ps after the register mean at ss (run r43; r41: bank 8 576 ps) | the trunk balances the banks as one group against the registers, and the write clock pins sit one buffer behind the read clock pins; the east columns sit behind the longest trunk. Next: balancing column by column |
| `rdn_compact_revb` | SIGNOFF FAIL on `electrical` (run r43), the same 39 pins as revision A | follows revision A's repair |
| release 1.1 | no clean-checkout `make signoff` of the four levels yet; from this commit it would build the derivative to GDS and fail its sign-off on `electrical` as run r43 did; no hand-off views or release runs of the derivative | follows the derivative's sign-off |
| clock insertion of the derivative | run r43: 3.48 ns at ss, 1.92 at tt, 1.27 at ff (aim 3.5 ns at ss met; run r41 3.14, 1.73, 1.15); clock power 10.2 against 18.9 mW | measured; the level is not signed off |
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
