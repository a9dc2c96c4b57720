# Qiqihar-MCTF

Qiqihar-MCTF is the motion-compensated temporal prefilter of a video encoder SoC. For each 16x16 luma block of the
center picture, with its two 8x8 chroma blocks, it searches two past and two future pictures (±16 by ±8 pixels on
2:1 subsampled pixels, then ±1 at full resolution), weighs the four matches by their SAD against a Laplacian noise
estimate through a 64-entry table, and writes the normalized weighted average. It is one flat ASAP7 hard macro with
eight SRAM macros, built for 1.0625 GHz at SS (0.63 V, 100 C).

![routed layout](runs/mctf_route.png)

The picture is the released layout (eco-4, signal layers M2 to M7, `make layout-picture`): the four luma windows in
the north row, staging, chroma windows and output buffer in the south row, and the keep-out at 40% across and 55% up.
The register-file region lies below the keep-out; `runs/mctf_place.png` shows it with the placed cells.

## Release 1.0.1

**Release 1.0.1 is commit `900737d` (tag `v1.0.1`). One `make signoff` from a clean checkout of it rebuilt the
layout and gave SIGNOFF PASS, and the project checks that it runs passed.** The clone's build folder was empty, every
stage ran (2 h 34 min), the sign-off command ended in `SIGNOFF PASS mctf: 27 passed`, the six project checks passed,
and `make signoff` exited 0 (`runs/release.rst`, `runs/reports/release-1.0.1-signoff.txt`). The layout is eco-4,
route-7 with the ECO stage of that commit, on RTL `476ed09`. `signoff run signoff/mctf.toml --release` on the same
clone compared the lock and the recorded figures and also gave SIGNOFF PASS (29 passed). Two items stay open beside
the sign-off, each listed in `signoff/pending`: the views check, a project check outside `make signoff`, and the cell
count against the requirements' figure (below).

eco-4 gives the same figures as eco-2, the layout of release 1.0 (commit `a99d75e`, tag `v1.0`). Release 1.0's run
reused the build folder in which eco-2 had been made, so the flow rebuilt nothing then, and two earlier rebuilds from
an empty build folder stopped in the ECO stage's router (`runs/rebuild.rst`). Release 1.0.1 is the first release
whose layout was rebuilt from the committed files alone. Its LEF abstract also leaves the keep-out open on M1 to M7,
which release 1.0's did not.

## Targets and results

Function figures come from the sign-off command's bench, coverage and mutant checks on RTL `476ed09` with the
testbench of `f257b04`, and from the proofs of `b124ec4`. Layout figures come from eco-4, the layout of release
1.0.1, through the release 1.0.1 run (`make signoff` of `900737d`, whose whole sign-off run is named "release 1.0.1
run" below) and the project scripts named in the last column, run on its build folder (`runs/release.rst`,
`runs/runs.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps (1.0625 GHz) at SS | setup +13.9 ps at SS, hold +0.7 ps at FF, both modes | release 1.0.1 run |
| register-file read | one cycle | +232 to +358 ps after routing, +329 to +435 ps at placement, with the one-hot selects | eco-4 final and place-7, `scripts/regfile_read_slack.tcl` |
| APB clock | 5 ns, asynchronous | met | release 1.0.1 run |
| clock tree | built, LVT, clock slew 60 ps at TT, port skew 5% | met (16 of 16 items); clk registers 366 to 488 ps at SS (mean 410), pclk 125 to 136 ps | release 1.0.1 run; `make integration-figures` on eco-4 |
| routability | no overflow, no DRC | route-7 stopped after pass 16 with 2 markers beside the keep-out, which the ECO stage's router cleared in 28 passes; routing, the kit's DRC deck and LVS pass | route-7, eco-4; release 1.0.1 run |
| electrical | Liberty and SDC limits | met (13 of 13 items) | release 1.0.1 run |
| sustained throughput | at most 1,024 cycles a block | 834 cycles a block over 122 blocks | bench, test=workload, `476ed09` |
| cell count | about 50,000 placed standard cells | missed: 108,317 placed cells as the sign-off command counts them (259,731 instances with fill, decaps and taps) and 97,420 after synthesis. Each SAD engine maps to about 10,000 of the kit's small cells, not the 4,250 first estimated, so the plan was resized to about 100,000 | release 1.0.1 run (eco-4), synth `476ed09` |
| outline | 1.2:1, 54% utilization, frozen die of 44,900 to 45,182 um2 at 1.194 to 1.206 | core 227.772 x 189.270 um, die 232.092 x 193.590 um (44,931 um2, 1.199), 53.24% at the floorplan | floorplan check on place-7 |
| keep-out | 20 x 20 um at 40% / 55%, M1 to M7 | placed at 40% / 55% of the core and blocked as specified; rows stop 0.432 um short of its sides; open on M1 to M7 in the LEF abstract | floorplan check on place-7; `make check-views` on eco-4 |
| register-file region | at most 20% of the core | 12.6% of the core, every u_regfile cell inside | floorplan check on place-7 |
| pin edges | input west, outputs east, APB south | as specified | floorplan check on place-7 |
| scan | full scan, 8 chains on clk, 1 on pclk | eight clk chains of 1,679 or 1,680 flops and 436 on pclk, stitched by clock gate; every chain of the final netlist shifts with its traced length and polarity (`make scan-shift`) | release 1.0.1 run |
| SLVT share | at most 28% of cells | 18.6% of the final cells (20.2% at placement) | release 1.0.1 run, place-7 |
| static IR drop | 3% per rail | 5.03 mV on VDD and 6.42 mV on VSS (0.72% and 0.92% of 0.7 V at TT) with the added SRAM power | release 1.0.1 run |
| SRAM power for IR (R10) | at least 3 mW (256x128) and 2 mW (256x64) | the IR analysis adds these figures to each macro's view power (`signoff/mctf.power.toml`) | release 1.0.1 run |
| power | no limit in the requirements | 82.6 mW at TT on the workload run with the added SRAM figures (60.6 mW without), 46.2 mW of it in the SRAMs; leakage 2.67 mW at SS | release 1.0.1 run; `make integration-figures` on eco-4 |
| reset | no control output unknown after reset | every control output known in Icarus, four-state (`scripts/reset_xsim.sh`) | synth, `476ed09` |
| logic checks | equivalence, RTL match, crossings, gate simulation | passed (gate simulation 24 of 24) | release 1.0.1 run |
| coverage | 90% lines and branches | 99.7% lines, 99.1% branches | `476ed09`, `f257b04` |
| mutants | bars of the sign-off command | 30 of 30, 16 of 20 in control logic; the four survivors are proved by k-induction to change no output (`make formal-mutants`) | `476ed09`, `b124ec4` |
| hand-off views | within 10 ps of flat timing (own check) | SS misses by up to 11.5 ps on three input groups, FF within 7.3 ps | eco-4, `make check-views` |

There is one level, so the flat timing of the block is the level's own timing.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review with S6 settled
(`doc/design_review.rst`), the reference model and its test, the RTL, the testbench (12 runs, all passing, with the
commit point and TREADY checked directly), coverage, mutants and the proofs of the four survivors, the constraints of
both modes, the flow from synthesis to GDS with a working ECO stage (repair, clock fixes and the router's leftover
markers), the sign-off of release 1.0.1 by `make signoff` from a clean checkout, the hand-off views with early and
late Liberty and a LEF abstract that leaves the keep-out open, the integration notes (`doc/integration.rst`), the SRAM
power for IR by construction, and the floorplan check with the scan chains.

Open:
- every route ends with a few router markers beside the keep-out (M2 line ends at its west edge, and signal wires
  against the supply vias at its south-west corner), which the ECO stage's router has to clear. route-7 left two, and
  the ECO router took 28 passes over them.
- `flow/eco_route.sh` routes a net afresh when the ECO router stops at a pin without access point (DRT-1231), as two
  earlier rebuilds did at `u_filter.feed[283]$_DFFE_PP_/SE`. Release 1.0.1's run had no such stop, so that path has
  run only in its CI cases, and the cause of the stop was not found (`runs/rebuild.rst`).
- a clean `make signoff` took 2 h 34 min for release 1.0.1, and stages of earlier rebuilds on another machine of the
  same kind ran two to three times slower (about seven hours in all).
- the hand-off views' own check (`make check-views`) misses its 10 ps tolerance at SS by up to 1.5 ps on three input
  groups. The check drives the model's lumped clock pin through the constraints' BUFx2, whose delay there differs by
  about 9 ps at SS from its delay into the distributed clock net of the layout, which a Liberty pin cannot carry.
  It is listed in `signoff/pending`.
- the cell count misses the requirements' figure of about 50,000 placed cells by about a factor of two. It is listed
  in `signoff/pending`.
- the m_axis_tuser reset stays a candidate RTL change; it was not taken, since the payload outputs are specified as
  unknown until their first transfer.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off: only its verdict SIGNOFF
PASS counts as signed off. The flow uses Yosys (with `read_slang`), OpenROAD and OpenSTA, the RTL simulation uses
Verilator 5, the mutant proofs use SymbiYosys with yices, and the layout picture uses KLayout's Python module. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`) and is never copied into the
repository.

## Use

The test command is `bash .ci/run`. It runs `make ci`, which runs the model test, the sign-off command on lock,
design, bench, coverage and mutants, the mutant proofs and their failing case, the flow through detailed placement
with the floorplan check, the floorplan and SLVT checks with their failing cases, the sign-off command's early check
on the placed database, the four-state reset simulation, the SRAM power check's failing cases, and the ECO router's
stop handling and the exit status of `make signoff`, each against a stand-in command.

| command | what it does |
|---|---|
| `make signoff` | the layout through the ECO stage, GDS and the views, the whole sign-off run, then the project checks |
| `make integration-figures` | clock latency, port-register latency and leakage of the final layout for the integration notes |
| `make route`, `make eco`, `make final`, `make gds`, `make views` | detailed routing, the ECO stage, final database and timing, GDS, hand-off views |
| `make final ECO=0` | the final stage straight from the routed database |
| `make check-views`, `make test-views` | the views against the die, the keep-out, the pin settings and flat timing, and its failing case |
| `make formal-mutants`, `make test-formal-mutants` | the proofs of the surviving mutants, and their failing case |
| `make layout-picture` | `runs/mctf_route.png` from the final DEF |
| `make cts`, `make groute` | clock tree with setup and hold repair, then global routing |
| `make scan-shift`, `make reset-xsim` | scan shift through every chain of the final netlist, four-state reset simulation |
| `make check-clock-tree`, `make check-sram-power` | clock insertion and skew at SS and FF, SRAM power from the sign-off run |
| `make congestion-map` | congestion map of the register-file region |
| `make place` | synthesis, floorplan, scan replacement, power grid, global and detailed placement, floorplan check |
| `make check-vt-share` | SLVT share of the placed cells and its failing case |
| `make sim ARGS=+test=workload` | one testbench run in Verilator |
| `make model-test` | the reference model's own test |
| `make ci` | everything that CI runs |

Every stage leaves a checkpoint under `build/mctf` and runs again only when the content of its inputs changes.
`THREADS` sets the thread count of every tool (4 by default, 8 in CI and in `make signoff`); detailed routing and
the ECO stage always take 12. Detailed routing needs about 39 GB, and each stage keeps the tool's whole output in its
log.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, listed in `rtl/files.f` |
| `model/` | the reference model |
| `tb/` | the testbench and the simulation models of the SRAM macros and two kit cells |
| `tests/` | the model test, the mutant proofs (`tests/formal/`) and the failing cases of the project checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one script per stage, described in `flow/README.md` |
| `scripts/` | project checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the table of runs, run records and the layout picture |
