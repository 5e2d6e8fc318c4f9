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

## Status

The design is **not signed off**, at either revision. Revision A figures
come from run r10 (runs/r10_tree_rules_and_eco_rounds.rst): the flow of
commit 3c9f03d rebuilt in the working build from placement to GDS, then
`signoff run signoff/rdn.toml --record`, whose figures are in
`runs/signoff.csv`. It was not a `make signoff` from a fresh clone, so the
done-when of the closure work is not met. Figures on paths through the
SRAMs, the power and the IR drop rest on the SRAMs' typical-only model and
are estimates.

- Revision A: `SIGNOFF OPEN rdn`: 28 passed; open `electrical` only
  (10 pins over the 0.5 ns slew limit at ss, worst 1.006 ns on one net that
  the router detoured to 1.85 mm). Clocks, DRC, LVS, antenna, equiv, rtl,
  mutants, crossings, setup, hold, power and IR pass. Of the project's own
  checks the scan shift, outline, pin edges, latency and IR share pass; the
  clock check passes every port group and macro but fails on clock-pin
  slew at tt on the platform's extraction (18 macro clock pins over
  150 ps).
- Revision B, the ECO (flow of commit c09b5e7) on run r10's database,
  `signoff run signoff/rdn_revb.toml --record`: `SIGNOFF FAIL rdn_revb`:
  28 passed; failed `frozen` (the ECO's sweep removed one dead buffer
  outside the crossbar, `wire26552`); open `electrical` (53 pins over 0.5 ns
  at ss, worst 1.018 ns at the ECO's copied gates). Equiv, rtl, slack, DRC,
  LVS, antenna and clocks pass. The ECO added 78 cells, moved none, removed
  28, all inside the macro channels, and its netlist shifts through every
  chain.

**RTL freeze** holds: the RTL of commit 6ac4b9e is unchanged. The outline
is fixed at a core of 3,681.38 x 1,841.44 um in a die of 3,692.42 x
1,852.32 um (6,839,543 um2), which the locked `die_area_um2` goal checks.

### Revision A against the targets (run r10)

| target | specification | measured | source |
|---|---|---|---|
| throughput | one pixel per clock | 100% | bench `workload` |
| latency beyond six lines | at most 45 clocks, fixed | 39 clocks, constant | bench `workload`, scripts/check_latency.py |
| standard cells | about 36,000 (estimate) | 40,500 after synthesis at `THRESHOLD_REFRESH` = 8, 12.5% over | sign-off `size` |
| macros | ten 512 x 32 SRAMs | ten, 2,845,385 um2 | sign-off `goals` |
| die area | 6,830,000 to 6,850,000 um2 | 6,839,543 um2 | sign-off `goals` |
| setup, ss 1.60 V 100 C, 5% OCV | no violation | +0.375 ns (estimate) | sign-off `slack` |
| hold, every corner and mode | no violation | +0.175 ns (ff) | sign-off `slack` |
| port skew | within the sign-off bound | 0.228 ns at ss, met at every corner | sign-off `clocks` |
| clock-pin slew at tt | 150 ps | 122 ps, none of 6,282 register pins over | sign-off `clocks` |
| clock-pin slew at tt, macros included | 150 ps | 18 of 6,322 pins over, worst 242 ps at bank 0's `clk0` (platform extraction) | scripts/check_clocks.tcl (fails) |
| slew and capacitance | Liberty and SDC limits | 10 pins over 0.5 ns at ss (worst 1.006 ns), 1 at tt; none over capacitance | sign-off `electrical` (open) |
| outline | 2:1, 48% starting utilization | die 1.993:1, 47.9% at the floorplan, 50.0% routed | scripts/check_outline.tcl |
| static IR drop | 3% per rail | VDD 0.345 mV (0.019%), VSS 0.233 mV (0.013%) at the workload's 88.3 mW, about 49 mA a rail at 1.8 V (estimate) | sign-off `ir` |
| pins | none on the south edge | none | scripts/check_pin_edges.tcl |
| signal layers | met1 to met4 | met1 to met4 | sign-off `routing` |
| scan | full scan, eight chains | 6,282 flops in 8 chains, all shift on the final netlist | scripts/scan_shift.py |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| mutants | 85% (control 70%) | 29 of 30, control 20 of 20 (24 of 30 with the main bench alone) | sign-off `mutants` |
| power | | 88.3 mW (estimate) | sign-off `power` |

### Revision B against the targets (run r10's database)

| target | specification | measured | source |
|---|---|---|---|
| cells added by the ECO | at most 150 | 78 (77 of the ECO, 1 antenna diode) | sign-off `goals`, scripts/check_eco_cells.py |
| cells moved | at most 300 | 0 | sign-off `frozen` |
| cells outside the crossbar changed | none | 1 (`wire26552`, removed as dead) | sign-off `frozen` (fails) |
| cells in the macro channels | all | all | scripts/check_eco_cells.py |
| equivalence with revision B's netlist | proved | proved | sign-off `equiv` |
| setup, ss | no violation | met (every slack item) | sign-off `slack` |
| slew | 0.5 ns | 53 pins over at ss, worst 1.018 ns at `u_linebuf/u_xbar/eco_806` | sign-off `electrical` (open) |
| DRC, LVS, antenna | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| scan | every chain shifts | 9 passed, 0 failed | scripts/scan_shift.py |
| bench on revision B | every run passes | 12 of 12, with `edges_b` and the workload against the model's revision B | `make revb-bench` |

### Open items

| item | figure (run) | cause and next step |
|---|---|---|
| `rdn:electrical` | 10 pins over 0.5 ns at ss, worst 1.006 ns (r10) | a `clkbuf_16` to `buf_16` net 543 um apart that the router detoured to 1.85 mm (0.337 pF), which the ECO's `repair_design` does not see on its Steiner estimates; the rest 0.50 to 0.66 ns on bank 0 to 2 inputs and one `u_regs` net. Next: reroute or split nets whose routed length is far above their span |
| `rdn_revb:electrical` | 53 pins over 0.5 ns at ss, worst 1.018 ns (r10 database) | the ECO's copied cells and taps are sized for estimates; on run r08's database a sizing change cut the ECO's own misses from 45 to 10 but broke its antenna session, so it is not in the flow |
| `rdn_revb:frozen` | 1 cell outside the crossbar removed (r10 database) | the sweep of dead gates removed `wire26552`, a revision A buffer that only fed the old decode; next: keep dead cells outside the crossbar |
| `target-clocks` (own) | 18 macro clock pins over 150 ps at tt, worst 242 ps (r10) | the bank gates' nets to the macros' `clk0` pins, on the platform's extraction; sign-off's register-pin check passes |
| mutant 11 | survives | only reachable through a drain whose value the specification leaves open (design review S6) |
| metal fill | not inserted | the platform streams fill to the wrong layers; left to chip assembly |
| clean-clone run | not run on the flow of run r10 | one `make signoff` on a fresh clone of the current flow remains to be run and recorded |
| release | not run | `signoff run --release` needs SIGNOFF PASS at both levels |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Magic, Netgen, the sky130A PDK in `$PDK_ROOT`, GNU make and Python 3 with
NumPy.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, the four-state check, `signoff run --only lock,design,bench,coverage,mutants`, the revision B bench and edge cases, the flow through placement, `signoff run --early` on the placed database, the floorplan check and a scan shift on the placed netlist |
| `make signoff` | the whole flow from a clean checkout to GDS with the post-route ECO, `signoff run signoff/rdn.toml`, the project's own checks (scan shift, outline, pin edges, latency, IR share, clock skew), then the revision B ECO, `signoff run signoff/rdn_revb.toml`, its channel check and its scan shift |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages; each runs again only when the content of its inputs changes |
| `make revb-bench`, `revb-edges`, `revb-layout` | revision B: the bench on the patched copy, the edge cases against both revisions, and the layout ECO |
| `make handoff` | both revisions' views: GDS, database, netlists, abstract LEF, SPEF and a timing model per corner, the SDC per mode, and sign-off's timing and IR reports |
| `make picture` | runs/layout.png, the cells coloured by unit |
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
| `flow/` | constraints by mode, the Tcl flow on OpenROAD-flow-scripts, the post-route ECO and the revision B ECO |
| `eco/` | revision B: the RTL and test patches and the make rules that apply them to a copy |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | the run table, run records and the layout picture |
| `scripts/` | the project's own checks, the wire-model fit and the layout picture |
