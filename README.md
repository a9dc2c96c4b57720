# Qiqihar-MCTF

Qiqihar-MCTF is the motion-compensated temporal prefilter of a video encoder SoC. For each 16x16 luma block of the
center picture, with its two 8x8 chroma blocks, it searches two past and two future pictures (±16 by ±8 pixels on
2:1 subsampled pixels, then ±1 at full resolution), weighs the four matches by their SAD against a Laplacian noise
estimate through a 64-entry table, and writes the normalized weighted average. It is one flat ASAP7 hard macro with
eight SRAM macros, built for 1.0625 GHz at SS (0.63 V, 100 C).

![routed layout](runs/mctf_route.png)

The picture is the released layout (eco-2, signal layers M2 to M7, `make layout-picture`): the four luma windows in
the north row, staging, chroma windows and output buffer in the south row, and the keep-out at 40% across and 55% up.
The register-file region lies below the keep-out; `runs/mctf_place.png` shows it with the placed cells.

## Release 1.0

**Release 1.0 is commit `a99d75e` (tag `v1.0`). Its layout passed the sign-off command, but the block is not
signed off as the requirements define it, since no `make signoff` from a clean checkout has yet rebuilt it and
passed (below).** Its release run, `make signoff` from a
clean checkout of that commit, ended in `SIGNOFF PASS mctf: 28 passed` from the sign-off command, and the six project
checks that follow it passed (`runs/release.rst`, `runs/reports/release-signoff.txt`). The layout is eco-2: route-4
of RTL `476ed09` with the ECO stage of commit `e65eccc`.
`signoff run signoff/mctf.toml --release` on the same clone also gave SIGNOFF PASS (29 passed). One project check
outside `make signoff`, the views check, stays open (below).

That release run reused the build cache in which eco-2 had been made, so the flow rebuilt nothing. A rebuild from an
empty build folder has not yet given SIGNOFF PASS, so release 1.0.1 (the same design, rebuilt from a clean checkout)
is not made yet. The rebuild of `f3eddb6` stopped in the ECO stage's router with DRT-1231, a pin without access point.
Commit `cca19b3` routes the net at such a stop afresh, keeps the keep-out's obstructions on its box, and pins the
layout stages' thread count. Its rebuild from an empty build folder reached the ECO stage's router, which stopped at
the same pin again and was routing its second attempt when the run was stopped (`runs/rebuild.rst`).

## Targets and results

Function figures come from the sign-off command's bench, coverage and mutant checks on RTL `476ed09` with the
testbench of `f257b04`, and from the proofs of `b124ec4`. Layout figures come from eco-2, the ECO stage of commit
`e65eccc` on route-4 (`runs/closure.rst`, `runs/runs.rst`), through the final stage of commit `4c25b0a`, and from
the sign-off command's runs named in the last column. The release run of `a99d75e` gave the same figures for slack,
power and clocks.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps (1.0625 GHz) at SS | setup +13.9 ps at SS, hold +0.7 ps at FF, both modes | eco-2, sign-off command `--only slack` |
| register-file read | one cycle | +232 to +358 ps after routing, +329 to +454 ps at placement, with the one-hot selects | eco-2 final and place-4, `scripts/regfile_read_slack.tcl` |
| APB clock | 5 ns, asynchronous | met | eco-2, `--only slack` |
| clock tree | built, LVT, clock slew 60 ps at TT, port skew 5% | met (16 of 16 items); clk registers 366 to 488 ps at SS (mean 410), pclk 125 to 136 ps; eco-1 missed the clock slew (65 ps) and the port skew (66.8 ps) at two pins each | eco-2 and eco-1, `--only clocks`; `make integration-figures` |
| routability | no overflow, no DRC | route-4 stopped after pass 16 with 2 markers beside the keep-out; the ECO stage routed clean (eco-1 in 28 passes, eco-2 in one); routing, the kit's DRC deck and LVS pass | route-4, eco-1, eco-2; release run |
| electrical | Liberty and SDC limits | met (13 of 13 items) | eco-2, `--only electrical` |
| sustained throughput | at most 1,024 cycles a block | 834 cycles a block over 122 blocks | bench, test=workload, `476ed09` |
| cell count | about 50,000 placed standard cells | missed: 108,272 placed cells (taps, fill and decaps aside) and 97,420 after synthesis. Each SAD engine maps to about 10,000 of the kit's small cells, not the 4,250 first estimated, so the plan was resized to about 100,000 | release run (eco-2, SLVT-share check), synth `476ed09` |
| outline | 1.2:1, 54% utilization, frozen die of 44,900 to 45,182 um2 at 1.194 to 1.206 | core 227.772 x 189.270 um, die 232.092 x 193.590 um (44,931 um2, 1.199), 53.24% at the floorplan | floorplan check on place-5 |
| keep-out | 20 x 20 um at 40% / 55%, M1 to M7 | placed at 40% / 55% of the core and blocked as specified; rows stop 0.432 um short of its sides | floorplan check on place-5 |
| register-file region | at most 20% of the core | 12.6% of the core, every u_regfile cell inside | floorplan check on place-5 |
| pin edges | input west, outputs east, APB south | as specified | floorplan check on place-5 |
| scan | full scan, 8 chains on clk, 1 on pclk | eight clk chains of 1,679 or 1,680 flops and 436 on pclk, stitched by clock gate; every chain of the final netlist shifts with its traced length and polarity (`make scan-shift`) | release run |
| SLVT share | at most 28% of cells | 18.6% of the final cells (20.2% at placement) | release run, place-5 |
| static IR drop | 3% per rail | 5.03 mV on VDD and 6.42 mV on VSS (0.72% and 0.92% of 0.7 V at TT) with the added SRAM power | eco-2, `--only ir` |
| SRAM power for IR (R10) | at least 3 mW (256x128) and 2 mW (256x64) | the IR analysis adds these figures to each macro's view power (`signoff/mctf.power.toml`) | eco-2, `--only power` |
| power | no limit in the requirements | 82.6 mW at TT on the workload run with the added SRAM figures (60.6 mW without), 46.2 mW of it in the SRAMs; leakage 2.67 mW at SS | eco-2, `--only power`; `make integration-figures` |
| reset | no control output unknown after reset | every control output known in Icarus, four-state (`scripts/reset_xsim.sh`) | synth, `476ed09` |
| logic checks | equivalence, RTL match, crossings, gate simulation | passed (gate simulation 24 of 24) | release run |
| coverage | 90% lines and branches | 99.7% lines, 99.1% branches | `476ed09`, `f257b04` |
| mutants | bars of the sign-off command | 30 of 30, 16 of 20 in control logic; the four survivors are proved by k-induction to change no output (`make formal-mutants`) | `476ed09`, `b124ec4` |
| hand-off views | within 10 ps of flat timing (own check) | SS misses by up to 11.5 ps on three input groups, FF within 7.3 ps | eco-2, `make check-views` |

There is one level, so the flat timing of the block is the level's own timing.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review with S6 settled
(`doc/design_review.rst`), the reference model and its test, the RTL, the testbench (12 runs, all passing, with the
commit point and TREADY checked directly), coverage, mutants and the proofs of the four survivors, the constraints of
both modes, the flow from synthesis to GDS with a working ECO stage (repair, clock fixes and the router's leftover
markers), the hand-off views with early and late Liberty, the integration notes (`doc/integration.rst`), the
planned size (about 100,000 cells), the SRAM power for IR by construction, and the floorplan check with the scan
chains.

Open:
- `make signoff` from a clean checkout with an empty build folder has not yet given SIGNOFF PASS, so release 1.0
  rests on a layout made in a working build folder. The rebuild of `cca19b3` was stopped in the ECO stage's second
  router attempt, after the first stopped with DRT-1231 at `u_filter.feed[283]$_DFFE_PP_/SE`, the same pin as in
  the rebuild of `f3eddb6`. By its stage times the whole rebuild needs about seven hours (`runs/rebuild.rst`).
- every route ends with a few router markers beside the keep-out (M2 line ends at its west edge, and signal wires
  against the supply vias at its south-west corner), which the ECO stage's router has to clear.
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
