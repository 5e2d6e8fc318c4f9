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

![rdn of release 1.2, routed with its clock trunk, run r49](runs/layout.png)

![rdn of release 1.3 in progress, run r55 (commits 093f64f and bafd292, not signed off)](runs/layout_r55.png)

![rdn with spare cells, routed, trial 50g of run r50 (commit cc9033f, not in the current build)](runs/layout_r50.png)

![compact derivative, routed, run r45](runs/layout_compact.png)

![compact derivative of release 1.3 in progress, run r55b (commit 4561f28, not signed off)](runs/layout_compact_r55b.png)

A compact derivative, `rdn_compact`, puts the same frozen RTL, macros, pins
and targets in a die of at most 5.0 mm2 (3,692.42 x 1,351.84 um), and
`rdn_compact_revb` applies revision B to it by the same ECO. Its settings
are in `flow/levels/rdn_compact.mk` and its floorplan in
doc/floorplan_compact.rst.

## Status

**Release 1.3** (repair of the output FIFO and of the valids in a reset,
every level laid out again; release notes 1.3) is **in progress and not
released**, and no level of it is signed off. The RTL of all four levels
changes in three places: the output FIFO has 19 entries, so stalls of
`m_axis_tready` that add up to 16 clocks within one line lose nothing;
`m_axis_tvalid` is low whenever `rst_n` is low; and `s_axil_bvalid` and
`s_axil_rvalid` are low whenever `axil_rst_n` is low. `rdn` is built on
release 1.2's flow, without spare cells, and its revision B by the
cell-adding ECO. The spare-cell and metal-only scripts stay in the tree
outside the build and CI; they run at commit cc9033f (runs/r50_spare_cell_trials.rst).

Runs r55 and r55b (runs/r55_release_1_3_layout.rst) are candidate
layouts, not clean-checkout sign-offs: a fresh clone of 093f64f built to
routing, then `make signoff` from the ECO on at bafd292 for `rdn` and
`rdn_revb`, and the derivative again from its routed database at 4561f28
(r55b). Every level failed `record` alone against the old rows, and every
own check passed; `signoff run --record` on the same databases gave
SIGNOFF PASS at all four levels and renewed every row of
`runs/signoff.csv`.

| level | run | sign-off of the run | figures |
|---|---|---|---|
| `rdn` | r55 | 29 passed, `record` alone failed | power 80.55 mW (goal at most 82.0; estimate), clock group 11.83 mW; setup +0.053 ns at ss (`rst_n` to `m_axis_tvalid`; registers +0.271), hold +0.076 ns at ff; port skew 0.249 ns; mean insertion 4.585 / 2.526 / 1.671 ns at ss / tt / ff |
| `rdn_revb` | r55 | 30 passed, `record` alone failed | 80.70 mW; 53 cells added, 0 moved; setup +0.053 ns, hold +0.076 ns |
| `rdn_compact` | r55b | 29 passed, `record` alone failed | setup +0.216 ns, hold +0.066 ns, 78.62 mW; port skew 0.432 ns; reset synchronizer +216 ps of the register mean at ss (own bound 300) |
| `rdn_compact_revb` | r55b | 30 passed, `record` alone failed | 78.76 mW; 51 cells added, 0 moved, all inside the channels and the region |

Run r55's first derivative layout failed `electrical` (54 pins, 0.602 ns)
and the own clock check (+450 ps); commits e83761c and 4561f28 mended the
finishing round, and r55b is their result. One clean-checkout `make
signoff` of every level, the hand-off views of 1.3 with their comparison
with 1.2's, and `signoff run --release` are open.

**Release 1.2** (power recovery of `rdn`: release 1.0's outline, floorplan,
pins, placement and RTL with a clock trunk in place of its balanced tree,
at most 82.0 mW at the workload; release notes 1.2) is **signed off at all
four levels**, with both faults that release 1.3 repairs, by one `make signoff` on a fresh clone of commit 63e7c30 with
`build/` on an empty folder (run r49, runs/r49_clean_checkout_release_1_2.rst,
3 h 13 min), with every own check passing. Release 1.2 is commit 63e7c30;
release 1.0 is rebuilt from 4c02559 and release 1.1 from 64a29e7. The
figures below come from run r49 of commit 63e7c30.

| level | release | verdict (run r49) | figures |
|---|---|---|---|
| `rdn` | 1.2 | SIGNOFF PASS, 30 passed | power 81.39 mW (goal at most 82.0; estimate), clock group 11.81 mW; setup +0.405 ns at ss, hold +0.162 ns at ff; mean insertion 4.422 / 2.438 / 1.606 ns at ss / tt / ff |
| `rdn_revb` | 1.2 | SIGNOFF PASS, 31 passed | 81.54 mW, clock group 11.82 mW; 43 cells added, 0 moved; setup +0.406 ns, hold +0.162 ns |
| `rdn_compact` | 1.1 (unchanged in 1.2) | SIGNOFF PASS, 30 passed | clock-stage, routed and final databases equal run r45's |
| `rdn_compact_revb` | 1.1 (unchanged in 1.2) | SIGNOFF PASS, 31 passed | final database equals run r45's |

Run r49 built the databases of run r48, a build of the same tree in a
trial folder at the same thread count (`routed.odb` 9f5c3198...,
`final.odb` 0721829a..., revision B's `final.odb` fc70ef83...), and the
derivative's of run r45 (`4_cts.odb` e182680b..., `routed.odb`
5be25575..., `final.odb` c854600d..., revision B's 2b15b174...). Sign-off's
`record` compared `rdn` and `rdn_revb` with run r48's rows in
runs/signoff.csv. `signoff run --release` on run r49's databases
(runs/release_r49.rst) passes every check but `mutants` at all four
levels: the main testbench alone catches 24 of 30 mutants, under the bar
of 26, as in releases 1.0 and 1.1; the testbench is locked for this
release, so that bar stays open.

Release 1.2's first tree (run r47, runs/r47_clean_checkout_four_levels.rst)
reached 80.58 mW and 3.91 ns but missed the own clock check at ss by 6 ps,
because release 1.0's balancing cloned long trunk nets after the trunk's
tap chains had been measured and the post-route finishing round split one
of them before a single tap. The released tree (trial 46d,
runs/r46_rdn_trunk_trials.rst) clones those nets first and gives far loads
repeaters of their own, for 0.7 mW more in the clock group.

Release 1.1: all four levels were signed off by one clean-checkout `make
signoff` (run r45, commit 64a29e7, runs/r45_clean_checkout_four_levels.rst),
and every own check passed.

| level | verdict | run | figures |
|---|---|---|---|
| `rdn` (release 1.0, revision A) | SIGNOFF PASS, 30 passed | r18; rebuilt identically by r19, r44 and r45 | setup +0.412 ns at ss, hold +0.131 ns at ff, die 6,839,543 um2 |
| `rdn_revb` (release 1.0, revision B) | SIGNOFF PASS, 31 passed | r18, r19, r44, r45 | 43 cells added, 0 moved; setup +0.402 ns, hold +0.131 ns |
| `rdn_compact` | SIGNOFF PASS, 30 passed | r45 | die 4,991,561 um2, 67.5% routed; setup +0.349 ns at ss, hold +0.144 ns at ff; no slew miss; DRC and LVS clean |

Release 1.0's figures come from run r18 (runs/r18_clean_checkout.rst), one
`make signoff` on a fresh clone of commit e85a7c6 that gave `SIGNOFF PASS
rdn` and `SIGNOFF PASS rdn_revb` with every own check passing. Runs r19,
r44 and r45 rebuilt release 1.0's databases byte for byte (`routed.odb`
0a952af0..., `final.odb` 21c897bc..., revision B's `final.odb`
0e92ed0e...) and gave both verdicts again. The derivative's figures come
from run r45, one `make signoff` of all four levels on a fresh clone of
commit 64a29e7 with `build/` on an empty folder (3 h 19 min, the outlines
side by side), and its earlier runs and trials from runs r20 to r44.
Figures on paths through the SRAMs, the power and the IR drop rest on the
SRAMs' typical-only model and are estimates.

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
- The flow repeats exactly: runs r16 to r19, r44 and r45 built
  byte-identical databases of release 1.0, and run r45 the derivative's
  databases of run r44 up to its last slew round.
- `signoff run --release` on run r45's databases fails at all four levels
  on `mutants` alone: the main testbench by itself catches 24 of 30 (bar
  26), because the white-box bench does not count at a release
  (runs/release_r45.rst; release 1.0 as runs/release_r17.rst).
- The compact derivative, `SIGNOFF PASS rdn_compact`, 30 passed, `record`
  included: setup +0.349 ns at ss, hold +0.144 ns at ff, no slew miss, DRC
  and LVS clean, power 79.4 mW (estimate), clock power 10.2 mW against
  18.9. Own checks: scan shift, outline (67.5%, 2.731:1), pin edges,
  latency (39 clocks), IR drop (VDD 0.36, VSS 0.37 mV) and clocks at every
  corner (at ss the reset synchronizer -216 ps and the control group -285
  ps from the register mean, bound 300; macro clock pins -158 to +216 ps,
  bound 500). Mean insertion 3.52, 1.95 and 1.29 ns at ss, tt and ff
  (release 1.0: 5.74, 3.17, 2.10).
- The derivative's revision B, `SIGNOFF PASS rdn_compact_revb`, 31 passed:
  the same ECO, then two finishing scripts named by the derivative's
  settings (eco/README.rst): a `buf_16` halfway along the unpacker's 1,470
  um tap chain (0.590 ns at ss before), and a layer hop that lifts a
  rerouted revision A net to met3 and met4 where it reaches a gate in the
  band (met2 side area 708 against 400 before). 46 cells added (47 with
  the antenna diode), 0 moved, 27 removed, none outside the channels;
  setup +0.338 ns, hold +0.144 ns; scan shift 9 of 9.

**RTL freeze**: releases 1.0 to 1.2 have the RTL of commit 6ac4b9e. Release 1.3 changes it in two places, the output FIFO's depth and the response valids' reset, and nothing else. Release 1.0's
outline is fixed at a core of 3,681.38 x 1,841.44 um in a die of 3,692.42 x
1,852.32 um (6,839,543 um2), and the derivative's at a core of 3,681.38 x
1,340.96 um in a die of 3,692.42 x 1,351.84 um (4,991,561 um2). The locked
`die_area_um2` goal of each level checks its own.

### Release 1.2, revision A against the targets (run r49)

| target | specification | measured | source |
|---|---|---|---|
| power at the workload | at most 82.0 mW (locked goal from release 1.2) | 81.39 mW (estimate): clock 11.81, sequential 19.71, combinational 14.52, macros 35.35 (release 1.0: 88.55) | sign-off `power`, `goals` |
| clock power per corner | (release 1.0: 15.4 / 18.9 / 21.5 mW) | 9.6 / 11.8 / 13.4 mW at ss / tt / ff (estimate) | scripts/tree_power.tcl with sign-off's extraction and activity |
| hold buffers | counted (design review P1) | 2,352, 1.23 mW at tt (release 1.0: 2,852, 1.28 mW) | scripts/clock_cells.tcl, scripts/tree_power.tcl |
| chain and clock cells | (release 1.0: 1,063 chain cells, 1,717 clock buffers) | 100 balancing and 163 trunk chain cells, 884 clock buffers, 17 clock gates | scripts/clock_cells.tcl |
| setup, ss 1.60 V 100 C, 5% OCV | no violation | +0.405 ns, TNS 0 (estimate) | sign-off `slack` |
| hold, every corner and mode | no violation | +0.162 ns (ff) | sign-off `slack` |
| port skew | within the sign-off bound | 0.173 ns, met | sign-off `clocks` |
| port registers against the register mean | 300 ps (own check) | ss: control and scan -179 ps, register bus -143 ps (bound 485); tt and ff pass | scripts/check_clocks.tcl |
| macro clock pins against the register mean | 500 ps (own check) | 4.081 to 4.537 ns at ss (-257 to +199 ps of the mean) | scripts/check_clocks.tcl |
| clock-pin slew at tt, macros included | 150 ps | none over | scripts/check_clocks.tcl |
| mean insertion | aim about 4.0 ns at ss | 4.422 / 2.438 / 1.606 ns at ss / tt / ff (release 1.0: 5.738 / 3.174 / 2.101); an interface change (integration notes) | sign-off `clocks` |
| slew and capacitance | Liberty and SDC limits | none over | sign-off `electrical` |
| static IR drop | 3% per rail | 0.345 mV (sign-off); VDD 0.29, VSS 0.30 mV (own check) | sign-off `ir`, scripts/check_ir.tcl |
| outline, pins, layers | release 1.0's | 49.8% routed, die 1.993:1, none south, met1 to met4 | own checks, sign-off `routing` |
| DRC, LVS, antenna | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| scan | eight chains shift | 9 passed, 0 failed | scripts/scan_shift.py |
| record | within 2% of runs/signoff.csv | passes against run r48's rows | sign-off `record` |

### Release 1.2, revision B against the targets (run r49)

| target | specification | measured | source |
|---|---|---|---|
| power at the workload | at most 82.0 mW | 81.54 mW (estimate), clock 11.82 mW | sign-off `power`, `goals` |
| cells added by the ECO | at most 150 | 43 | sign-off `goals`, scripts/check_eco_cells.py |
| cells moved | at most 300 | 0 | sign-off `frozen`, `goals` |
| cells outside the crossbar changed | none | none (26 crossbar gates removed) | sign-off `frozen` |
| cells in the macro channels and the ECO region | all | all | scripts/check_eco_cells.py |
| setup, ss / hold, ff | no violation | +0.406 ns / +0.162 ns | sign-off `slack` |
| DRC, LVS, antenna | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| scan | every chain shifts | 9 passed, 0 failed | scripts/scan_shift.py |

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

### Compact derivative, revision A against the targets (run r45)

| target | specification | measured | source |
|---|---|---|---|
| die area | at most 5,000,000 um2 | 4,991,561 um2 (3,692.42 x 1,351.84 um) | sign-off `goals` |
| setup, ss 1.60 V 100 C, 5% OCV | no violation | +0.349 ns (estimate) | sign-off `slack` |
| hold, every corner and mode | no violation | +0.144 ns (ff) | sign-off `slack` |
| port skew | within the sign-off bound | 0.300 ns at ss, met | sign-off `clocks` |
| port registers against the register mean | 300 ps (own check) | worst -285 ps (control and scan) at ss; tt and ff pass | scripts/check_clocks.tcl |
| macro clock pins against the register mean | 500 ps (own check) | -158 to +216 ps at ss | scripts/check_clocks.tcl |
| clock-pin slew at tt, macros included | 150 ps | none of 6,322 pins over | scripts/check_clocks.tcl |
| slew and capacitance | Liberty and SDC limits | none over | sign-off `electrical` |
| static IR drop | 3% per rail | 0.344 mV (sign-off); VDD 0.36, VSS 0.37 mV (own check), at 79.4 mW (estimate) | sign-off `ir` |
| outline | the level's core and 65% at the floorplan | 65.2% at the floorplan, 67.5% routed, die 2.731:1 | scripts/check_outline.tcl |
| pins | none on the south edge | none | scripts/check_pin_edges.tcl |
| signal layers | met1 to met4 | met1 to met4 | sign-off `routing` |
| latency, throughput | at most 45 clocks; one pixel per clock | 39 clocks; 100% | bench `workload` |
| scan | eight chains shift | 6,282 flops in 8 chains, all shift | scripts/scan_shift.py |
| DRC, LVS, antenna | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| clock insertion | aim 3.5 ns at ss | 3.515 ns at ss, 1.946 at tt, 1.288 at ff | sign-off `clocks` |

### Compact derivative, revision B against the targets (run r45)

| target | specification | measured | source |
|---|---|---|---|
| cells added by the ECO | at most 150 | 46 (sign-off); 47 with the antenna diode (channel check) | sign-off `goals`, scripts/check_eco_cells.py |
| cells moved | at most 300 | 0 | sign-off `frozen`, `goals` |
| cells outside the crossbar changed | none | none (27 crossbar gates removed) | sign-off `frozen` |
| cells in the macro channels and the ECO region | all | all | scripts/check_eco_cells.py |
| equivalence with revision B's netlist | proved | proved | sign-off `equiv` |
| setup, ss / hold, ff | no violation | +0.338 ns / +0.144 ns | sign-off `slack` |
| slew and capacitance | Liberty and SDC limits | none over | sign-off `electrical` |
| DRC, LVS, antenna | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| die area | at most 5,000,000 um2 | 4,991,561 um2 | sign-off `goals` |
| scan | every chain shifts | 9 passed, 0 failed | scripts/scan_shift.py |

### Open items

| item | figure (run) | cause |
|---|---|---|
| release 1.3 not signed off | runs r55 and r55b: every level fails `record` alone against the old rows, every other check and own check passing; rows renewed from those databases; no clean-checkout `make signoff`, hand-off views or `--release` run of 1.3 | the candidate runs were not clean checkouts (the clone was advanced between stages); the clean run of the flow's head is the release's sign-off (runs/r55_release_1_3_layout.rst) |
| setup margin of `rdn` 1.3 | +0.053 ns at ss on `rst_n` to `m_axis_tvalid` (run r55) | the pin-gated path runs 2.45 ns from the north edge to the east; met within its bound of one `clk` period counting the 4.8 ns output budget |
| spare cells and metal-only revision B | not in the build; trial 50g of run r50 at commit cc9033f (`frozen` passed, `nets_rerouted` 3,141 against the ECO's own 87, not explained; no whole sign-off) | the release that asked for them ended without one |
| clock insertion of release 1.2 | run r49: 4.422 ns at ss, 2.438 at tt, 1.606 at ff (aim about 4.0 ns at ss; run r47's tree 3.909 ns, with the own clock check missed at ss by 6 ps) | the far-load repeaters and 163 tap chain stages of the 918 um band; an aim of the plan, not a sign-off limit |
| power margin of release 1.2 | 81.39 mW against at most 82.0 (0.61 mW), revision B 81.54 mW (estimates, typical-only SRAM model) | met; no power recovery stage was needed |
| release bars | `signoff run --release` fails `mutants` at every level, every other check passing: 24 of 30 with the main testbench alone, bar 26 (runs/release_r17.rst for release 1.0; runs/release_r45.rst for all four levels of 1.1; runs/release_r49.rst for all four levels of 1.2) | the white-box testbench does not count at a release, and none of the six survivors (5, 11, 16, 20, 21, 27) showed a port difference in simulation: three hold a clock gate open, one clears a capture bit after the word is taken, two add bank reads that no output uses; sign-off's proof left them undecided, also at `patience` = 10; the testbench is locked for releases 1.1 and 1.2 |
| mutant 11 | survives both testbenches | see the row above and design review S6 |
| metal fill | not inserted | the platform streams fill to the wrong layers; left to chip assembly |
| clock insertion of the derivative | run r45: 3.515 ns at ss, 1.946 at tt, 1.288 at ff (aim 3.5 ns at ss missed by 15 ps; run r43 3.48, run r41 3.14 with 104 slew misses); clock power 10.2 against 18.9 mW | the column chains and the two buffers per macro clock pin add stages; an aim of the derivative's plan, not a sign-off limit |
| wire model on the derivative | layer RC within the fit's error on run r32 (C -3 to +13%, R within 1%); the signal wire class of the placement estimate came out 1.8 times the flow's; placing with it (run r35) over-buffered the short nets (10,904 placement buffers against 5,047, setup -0.182 ns at the tree stage against +0.023 ns), so the derivative keeps release 1.0's model and repairs the long nets on global-route parasitics | the routers' paths run longer than their Steiner estimate on the long nets only (floorplan note of the derivative, wire model and repairs at global route) |

Hand-off views of release 1.2's `rdn` and `rdn_revb` come from run r49
(`make handoff-level` in its clean checkout; Liberty views compared with
release 1.0's in its record). Release 1.3 has no hand-off views yet. The derivative's are run r45's
(runs/handoff_r45.rst), whose databases run r49 repeated; release 1.0's are
those of run r17 (runs/handoff_r17.rst).

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Magic, Netgen, the sky130A PDK in `$PDK_ROOT`, GNU make and Python 3 with
NumPy.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the flow through placement of `rdn`, `signoff run --early` and the floorplan check on its placed database and a scan shift on its placed netlist; beside the placement, the model checks, the four-state check, `signoff run --only lock,design,bench,coverage,mutants`, the revision B bench and edge cases, and the derivative's floorplan stage with the floorplan check on it (its fences and scan chains, made by placement, not judged). The derivative's placement and early sign-off run only in `make signoff`, so that CI stays within 20 minutes: 12 min 48 s and 13 min 42 s on clean clones of aed4e89, 13 min 1 s of 6d3ceed and 12 min 36 s of 3746595 with the spare cells, 31 min 30 s of 4bc11d4 beside a whole `make signoff`, 17 min 11 s of 2214f92 with an empty HOME beside run r55b's layout (runs/ci_time.rst) |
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
| `flow/` | constraints by mode, the Tcl flow on OpenROAD-flow-scripts, the post-route ECO and the revision B ECO; `flow/levels/` holds each level's settings |
| `eco/` | revision B: the RTL and test patches and the make rules that apply them to a copy |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | the run table, run records and the layout picture |
| `scripts/` | the project's own checks, the wire-model fit and the layout picture |
