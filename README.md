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

The design is **not signed off**, at either revision. Revision A's figures
come from run r14 (runs/r14_clean_checkout.rst): one `make signoff` on a
fresh clone of commit 118c161 with `build/` on an empty folder, which
rebuilt revision A to GDS in 80 minutes. Revision B's come from run r13
(runs/r12_r13_clean_checkout_runs.rst), the same kind of run on commit
e22bb21. Figures on paths through the SRAMs, the power and the IR drop rest
on the SRAMs' typical-only model and are estimates.

- Revision A, run r14: `SIGNOFF FAIL rdn`: 29 passed; failed `record`
  alone (`excepted_endpoints` 1,640 against the recorded 1,674). Setup
  +0.410 ns, hold +0.131 ns, electrical (worst 0.450 ns, 22.7 fF), clocks,
  DRC, LVS, antenna, equiv, rtl, gatesim, mutants, crossings, power and IR
  pass, and so does every own check (scan shift 9 of 9; macro clock ports
  -266 to +420 ps of the register mean at ss, worst macro clock pin 135 ps
  at tt). Four clean runs have given four counts of excepted endpoints
  (1,674, 1,682, 1,654, 1,640), so the record can pass only once the count
  repeats between two clean runs of one flow.
- Revision B, the ECO of commit e22bb21 on run r13's database: `SIGNOFF
  FAIL rdn_revb`: 29 passed; failed `electrical` (revision A's own misses
  of run r13, the same pins) and `record` (`excepted_endpoints` 1,654
  against 1,678). Frozen, the cell goals, equiv, rtl, slack
  (+0.199/+0.132 ns), DRC, LVS and antenna pass. The ECO added 43 cells,
  moved none and removed 26 crossbar gates, all inside the macro channels,
  and its netlist shifts through every chain. Run r14's revision B steps
  were stopped in their layout step when this commit was landed.
- Runs r12 and r13 failed `electrical` too (one `dout1` pin each at 49.6
  and 38.3 fF, and five slow pins on two-load nets in r13). Commit 118c161
  added a second slew pass with multi-load splits and macro output buffers,
  and sorted the fence members before legalization, which made placement
  repeat (the CI run and run r14 placed every instance alike).
- Commit b12f32c moves each macro's `clk0` leaf buffer beside its pin
  instead of adding a buffer there, because the added buffer took bank 2's
  port 0 clock to 506 ps from the register mean in run r13 (bound 500). On
  run r13's database it passed electrical, clocks and the own clock check
  (offsets -171 to +364 ps). A clean run of it (r15) routed the same
  533,878 instances as run r14 and was stopped there when this commit was
  landed.

**RTL freeze** holds: the RTL of commit 6ac4b9e is unchanged. The outline
is fixed at a core of 3,681.38 x 1,841.44 um in a die of 3,692.42 x
1,852.32 um (6,839,543 um2), which the locked `die_area_um2` goal checks.

### Revision A against the targets (run r14)

| target | specification | measured | source |
|---|---|---|---|
| throughput | one pixel per clock | 100% | bench `workload` |
| latency beyond six lines | at most 45 clocks, fixed | 39 clocks, constant | bench `workload`, scripts/check_latency.py |
| standard cells | about 36,000 (estimate) | 40,500 after synthesis at `THRESHOLD_REFRESH` = 8, 12.5% over | sign-off `size` |
| macros | ten 512 x 32 SRAMs | ten, 2,845,385 um2 | sign-off `goals` |
| die area | 6,830,000 to 6,850,000 um2 | 6,839,543 um2 | sign-off `goals` |
| setup, ss 1.60 V 100 C, 5% OCV | no violation | +0.410 ns (estimate) | sign-off `slack` |
| hold, every corner and mode | no violation | +0.131 ns (ff) | sign-off `slack` |
| port skew | within the sign-off bound | 0.216 ns at ss, met at every corner | sign-off `clocks` |
| clock-pin slew at tt | 150 ps | none of 6,282 register pins over | sign-off `clocks` |
| clock-pin slew at tt, macros included | 150 ps | none of 6,322 pins over, worst 135 ps at bank 0's `clk0` (platform extraction); macro ports -266 to +420 ps of the register mean at ss (bound 500) | scripts/check_clocks.tcl |
| slew and capacitance | Liberty and SDC limits | none over; worst 0.450 ns at ss and 22.7 fF on a `dout1` pin | sign-off `electrical` |
| outline | 2:1, 48% starting utilization | die 1.993:1, 47.9% at the floorplan, 50.0% routed | scripts/check_outline.tcl |
| static IR drop | 3% per rail | VDD 0.345 mV (0.019%), VSS 0.233 mV (0.013%) at the workload's 88.6 mW, about 49 mA a rail at 1.8 V (estimate) | sign-off `ir` |
| pins | none on the south edge | none | scripts/check_pin_edges.tcl |
| signal layers | met1 to met4 | met1 to met4 | sign-off `routing` |
| scan | full scan, eight chains | 6,282 flops in 8 chains, all shift on the final netlist | scripts/scan_shift.py |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| mutants | 85% (control 70%) | 29 of 30, control 20 of 20 (24 of 30 with the main bench alone) | sign-off `mutants` |
| power | | 88.6 mW (estimate) | sign-off `power` |

### Revision B against the targets (run r13's database)

| target | specification | measured | source |
|---|---|---|---|
| cells added by the ECO | at most 150 | 43 | sign-off `goals`, scripts/check_eco_cells.py |
| cells moved | at most 300 | 0 | sign-off `frozen` |
| cells outside the crossbar changed | none | none (26 crossbar gates removed) | sign-off `frozen` |
| cells in the macro channels | all | all | scripts/check_eco_cells.py |
| equivalence with revision B's netlist | proved | proved | sign-off `equiv` |
| setup, ss / hold, ff | no violation | +0.199 ns / +0.132 ns | sign-off `slack` |
| slew and capacitance | Liberty and SDC limits | revision A's 5 slew and 1 capacitance misses, none on the ECO's cells | sign-off `electrical` (fails) |
| DRC, LVS, antenna | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| scan | every chain shifts | 9 passed, 0 failed | scripts/scan_shift.py |
| bench on revision B | every run passes | 12 of 12, with `edges_b` and the workload against the model's revision B | `make revb-bench` |

### Open items

| item | figure (run) | cause and next step |
|---|---|---|
| `rdn:record` | `excepted_endpoints` 1,682, 1,654 and 1,640 against 1,674 (r12, r13, r14) | placement now repeats between clean runs, but the count moved after placement for a cause not yet traced; the record can pass once two clean runs of one flow agree and are recorded |
| `rdn_revb:electrical`, `rdn_revb:record` | as revision A's (r13) | revision B inherits revision A's layout; the ECO's own cells meet every limit |
| mutant 11 | survives | only reachable through a drain whose value the specification leaves open (design review S6) |
| metal fill | not inserted | the platform streams fill to the wrong layers; left to chip assembly |
| hand-off views | built for both revisions from run r13 (runs/handoff_r13.rst) | neither revision is signed off, so the views serve integration trials only |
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
