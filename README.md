# Qiqihar-MCTF

Qiqihar-MCTF is the motion-compensated temporal prefilter of a video encoder SoC. For each 16x16 luma block of the
center picture, with its two 8x8 chroma blocks, it searches two past and two future pictures (±16 by ±8 pixels on
2:1 subsampled pixels, then ±1 at full resolution), weighs the four matches by their SAD against a Laplacian noise
estimate through a 64-entry table, and writes the normalized weighted average. It is one flat ASAP7 hard macro with
eight SRAM macros, built for 1.0625 GHz at SS (0.63 V, 100 C).

![routed layout](runs/mctf_route.png)

The picture is the last routed layout (route-2, signal layers M2 to M7, `make layout-picture`): the four luma
windows in the north row, staging, chroma windows and output buffer in the south row, and the keep-out at 40% across
and 55% up. The register-file region lies below the keep-out; `runs/mctf_place.png` shows it with the placed cells.

**The block is not signed off.** The last whole sign-off run (route-2) ended in SIGNOFF FAIL. Since then the RTL
has changed (commit `476ed09`) and the outline was resized within its locked range. The third layout pass that
carries those changes is routed (route-4: two markers left beside the keep-out). Its ECO, final stage, views and
sign-off run are the next work.

## Targets and results

Function figures come from the sign-off command's bench, coverage and mutant checks on RTL `476ed09` with the
testbench of `f257b04`, and from the proofs of `b124ec4`. Layout figures of the third pass come from the runs in
`runs/runs.rst` and `runs/closure.rst` (flow of `df7a9ed` for place-4 to groute-4, of `e0ac61b` for place-5 to groute-5, which
differ from them only in the keep-out's routing obstructions). Figures marked route-2 come from the second pass on RTL `e4d6a1c` and the old outline (flow of `da1e230`, final
stage and the whole sign-off run by `485a6dd`, `runs/route.rst`), and will be replaced by the third pass.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps (1.0625 GHz) at SS | groute-5: -14.5 ps setup at SS (TNS -50.9 ps) after repair, +5.0 ps hold at FF; route-2 missed the sign-off command by -7.2 ps setup at SS and -9.5 ps hold at FF | groute-5; route-2 sign-off run |
| register-file read | one cycle | +329 to +454 ps at placement with the one-hot selects (-7.2 ps at route-2 with the binary select) | place-4, `scripts/regfile_read_slack.tcl` |
| APB clock | 5 ns, asynchronous | met | route-2 sign-off run |
| clock tree | built, LVT | cts-5: clk 400 to 541 ps at SS (mean 444), pclk 154 to 168 ps; 5,544 hold buffers (cts-2: 6,784); route-2 missed clock slew at 2 of 13,574 pins (106 ps against 60), since fixed in `flow/cts.tcl` and not yet measured | cts-5; route-2 sign-off run |
| routability | no overflow, no DRC | groute-5 without overflow on M2 to M7 (M3 at 31%); route-4 left 2 spacing markers beside the keep-out's west side after pass 16 (route-2: 3), which the ECO stage routes again; route-3 stalled at the keep-out (`runs/closure.rst`) | groute-5, route-4, route-3 |
| electrical | Liberty and SDC limits | route-2: 30 slew pins over 320 ps by at most 20 ps; the margin at global route is now 20% | route-2 sign-off run |
| sustained throughput | at most 1,024 cycles a block | 834 cycles a block over 122 blocks | bench, test=workload, `476ed09` |
| cell count | about 100,000 synthesized cells (`doc/plan.rst`) | 97,420 after synthesis | synth, `476ed09` |
| outline | 1.2:1, 54% utilization, frozen die of 44,900 to 45,182 um2 at 1.194 to 1.206 | core 227.772 x 189.270 um, die 232.092 x 193.590 um (44,931 um2, 1.199), 53.24% at the floorplan | floorplan check on place-5 |
| keep-out | 20 x 20 um at 40% / 55%, M1 to M7 | placed and blocked as specified; rows stop 0.432 um short of its sides | floorplan check on place-5 |
| register-file region | at most 20% of the core | 12.6% of the core, every u_regfile cell inside | floorplan check on place-5 |
| pin edges | input west, outputs east, APB south | as specified | floorplan check on place-5 |
| scan | full scan, 8 chains on clk, 1 on pclk | eight clk chains of 1,679 or 1,680 flops and 436 on pclk, stitched by clock gate, traced by the floorplan check; every chain of cts-5 shifts with its traced length and polarity, though the check still fails there on the nine `scan_out` nets that keep a second driver until the route stage removes it; route-2's final netlist passed | place-5, cts-5; route-2 |
| SLVT share | at most 28% of cells | 20.2% of the placed cells | place-5 |
| static IR drop | 3% per rail | route-2: 0.79% on VDD and 0.83% on VSS, with the SRAMs at their view power only | route-2 sign-off run |
| SRAM power for IR (R10) | at least 3 mW (256x128) and 2 mW (256x64) | the IR analysis now adds these figures to each macro's view power, about 22 mW of pessimism; `make check-sram-power` passes on a power run of the route-2 netlist (u_cb_win charged 5.998 mW) | power run on route-2 |
| power | no limit in the requirements | 60.9 mW at TT on the workload run, 24.2 mW of it in the SRAMs (82.9 mW with the added SRAM figures) | route-2 sign-off run |
| reset | no control output unknown after reset | every control output known in Icarus, four-state (`scripts/reset_xsim.sh`) | synth, `476ed09` |
| logic checks | equivalence, RTL match, crossings, gate simulation | passed on route-2's final netlist; gate simulation of the synthesized netlist of `476ed09` passes 12 of 12 runs with the testbench as it stood before `f257b04` | route-2 sign-off run; `476ed09` |
| coverage | 90% lines and branches | 99.7% lines, 99.1% branches | `476ed09`, `f257b04` |
| mutants | bars of the sign-off command | 30 of 30, 16 of 20 in control logic; the four survivors are proved by k-induction to change no output (`make formal-mutants`) | `476ed09`, `b124ec4` |

There is one level, so the flat timing of the block is the level's own timing.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review with S6 settled
(`doc/design_review.rst`), the reference model and its test, the RTL, the testbench (12 runs, all passing, with the
commit point and TREADY checked directly), coverage, mutants and the proofs of the four survivors, the constraints of
both modes, the flow from synthesis to GDS and the hand-off views, the ECO stage's cause of failure (the extraction
rewrote the routed wires; it now runs in a session of its own), the planned size (about 100,000 cells), the SRAM
power for IR by construction, and the floorplan check with the scan chains.

Open, each with its figure in `signoff/pending` where the sign-off command judges it:
- the third pass after detailed routing: the ECO stage on route-4 (its split into an extraction session and a
  repair session has not yet run on a routed database), the final stage, the views and the whole sign-off run. Until then the timing, slew, clock-slew and router-marker rows of `signoff/pending` hold the
  route-2 figures.
- the hand-off views' own check (`make check-views`) fails on route-2's views: OpenSTA's Liberty model leaves the
  5% derates out of its setup and hold arcs but keeps them in its clock-to-output arcs, and uses its one late
  clock-to-output arc for hold, so it is optimistic by up to 34 ps on inputs and more on output hold.
- the m_axis_tuser reset stays a candidate RTL change; it was not taken, since the payload outputs are specified as
  unknown until their first transfer.
- `make signoff` has not yet been run as one command from a clean checkout.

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
on the placed database, the four-state reset simulation and the SRAM power check's failing cases.

| command | what it does |
|---|---|
| `make signoff` | the layout through the ECO stage, GDS and the views, the whole sign-off run, then the project checks |
| `make route`, `make eco`, `make final`, `make gds`, `make views` | detailed routing, the ECO stage, final database and timing, GDS, hand-off views |
| `make final ECO=0` | the final stage straight from the routed database |
| `make check-views`, `make test-views` | the views against the die, the pin settings and flat timing, and its failing case |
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
