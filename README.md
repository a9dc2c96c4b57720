# Qiqihar-MCTF

Qiqihar-MCTF is the motion-compensated temporal prefilter of a video encoder SoC. For each 16x16 luma block of the
center picture, with its two 8x8 chroma blocks, it searches two past and two future pictures (±16 by ±8 pixels on
2:1 subsampled pixels, then ±1 at full resolution), weighs the four matches by their SAD against a Laplacian noise
estimate through a 64-entry table, and writes the normalized weighted average. It is one flat ASAP7 hard macro with
eight SRAM macros, built for 1.0625 GHz at SS (0.63 V, 100 C).

![placed layout](runs/mctf_place.png)

The picture is the placed design (detailed placement, before the clock tree): the four luma windows in the north
row, staging, chroma windows and output buffer in the south row, the keep-out at 40% across and 55% up, and the
register-file region below it.

## Targets and results

The figures come from commit `64e0d0e` for placement and the clock tree (runs place-2 and cts-1 in `runs/runs.rst`),
from groute-1 on the same database, and from route-1, which ran `flow/detail_route.tcl` of commit `4ba128c` on
groute-1. The function figures come from a CI run of `e719309`, whose RTL and testbench are unchanged since. The
design is not signed off: the final database, GDS and the whole sign-off run on the routed database are still open.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps (1.0625 GHz) at SS | missed after routing with extracted parasitics: setup -22.6 ps at SS (29 endpoints, port paths), hold -12.7 ps at FF (19 endpoints, mostly scan inputs); cts-1 met both on estimated wires | route-1 |
| APB clock | 5 ns, asynchronous | met, slack above 1.8 ns at placement | place-2 |
| clock tree | built, LVT | clk insertion 364 to 441 ps at the registers at SS (77 ps spread), SRAMs 426 to 515 ps; pclk 154 to 163 ps | cts-1 |
| routability | no overflow, no DRC | global route without overflow on M2 to M7 (15.6% of tracks), timed there with ideal clocks by mistake; detailed routing complete with 3 spacing markers at the keep-out's edge, no antenna violation | groute-1, route-1 |
| sustained throughput | at most 1,024 cycles a block | 834 cycles a block over 122 blocks | signoff bench, test=workload |
| cell count | about 50,000 | 98,463 after synthesis (missed, see `runs/synth-sizing.rst`) | synth |
| outline | 1.2:1, 54% utilization | 228.096 x 190.080 um core, 54% at floorplan, 57% after the clock tree | place-2, cts-1 |
| keep-out | 20 x 20 um at 40% / 55%, M1 to M7 | placed and blocked as specified | check_floorplan |
| register-file region | at most 20% of the core | 13.2% of the core, every u_regfile cell inside; congestion map in `runs/mctf_regfile_congestion.png` | check_floorplan, cts-1 |
| pin edges | input west, outputs east, APB south | as specified | check_floorplan |
| signal layers | M1 to M7 (M8, M9 for the SoC) | M2 to M7 | check_floorplan |
| SLVT share | at most 28% of cells | 16.3% of 99,531 placed cells (`scripts/check_vt_share.tcl`) | place-2 |
| port budgets | 425 ps DMA stream, 470 ps outputs, 2.5 ns APB | in the SDC; timed at placement | place-2 |
| uncertainty | 28 ps setup, 8 ps hold | in the SDC | signoff early |
| static IR drop | 3% per rail | not yet measured (feed points in `signoff/mctf.power.toml`) | none |
| SRAM power (R10) | at least 3 mW (256x128) and 2 mW (256x64) | not yet measured (`scripts/check_sram_power.py`) | none |
| scan | full scan, 8 chains on clk, 1 on pclk | every chain shifts its pattern with its traced length and polarity (`scripts/scan_shift.py` on the clock-tree netlist, apart from the stale port drivers that route-1 removes) | cts-1 |
| reset | no control output unknown after reset | every control output known in Icarus, four-state (`scripts/reset_xsim.sh`) | synth |
| logic checks | equivalence, RTL match, crossings, gate simulation | equiv, rtl, crossings and gatesim pass on the globally routed netlist | groute-1 |
| coverage | 90% lines and branches | 99.7% lines, 98.9% branches | signoff coverage |
| mutants | bars of the sign-off command | 30 of 30, 18 of 20 | signoff mutants |

There is one level, so the flat timing of the block is the level's own timing.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table
(`doc/design_review.rst`), the reference model and its test, the RTL of every unit at full size, the testbench
(12 runs, all passing), coverage and mutants, the constraints of both modes, the flow through global routing with
scan replacement and chain stitching, the scripts of the routing, final, GDS and hand-off view stages, and the
project checks (floorplan, SLVT share, clock tree report, SRAM power, scan shift, four-state reset, congestion map).
The RTL is frozen at commit `e4d6a1c`, the last RTL change: 98,463 cells after synthesis, a core of
228.096 x 190.080 um and a die of 232.416 x 194.400 um (45,182 um2). A later RTL change needs a reason from a
report, a review or a failing test, and CI runs coverage on every commit.

Open:
- an ECO stage on route-1 for its 3 spacing markers at the keep-out's west edge, 29 setup and 19 hold misses and
  80 slew misses on one register-file net (`runs/route.rst`); the committed final, GDS and view stages ran on
  route-1 in a scratch folder only;
- the whole sign-off run in both modes, with its misses in `signoff/pending`, and the IR drop and SRAM power
  figures that come from it;
- the clock tree's 8,859 hold buffers and the SRAMs clocked up to 74 ps after the registers (`runs/cts.rst`);
- the cell count, which is twice the planned 50,000 (`runs/synth-sizing.rst`);
- the payload outputs (m_axis_tdata, m_axis_tuser, mv_data, apb_prdata) are unknown after reset until their first
  transfer, as `doc/interface.rst` now states. A reset of the m_axis_tuser register would make it known, and is a
  candidate RTL change for the next layout.

The open items of the sign-off command stand in `signoff/pending`.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off: only its verdict SIGNOFF
PASS counts as signed off. The flow uses Yosys (with `read_slang`), OpenROAD and OpenSTA, the RTL simulation uses
Verilator 5, and the layout picture uses KLayout's Python module. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`) and is never copied into the repository.

## Use

The test command is `bash .ci/run`. It runs `make ci`, which runs the model test, the sign-off command on lock,
design, bench, coverage and mutants, the flow through global placement with its checks, the floorplan and SLVT
checks with their failing cases, the sign-off command's early check on the placed database, the four-state reset
simulation and the SRAM power check's failing cases.

| command | what it does |
|---|---|
| `make signoff` | the layout through GDS and the views, the whole sign-off run, then the project checks |
| `make route`, `make final`, `make gds`, `make views` | detailed routing, final database and timing, GDS, hand-off views |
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
`THREADS` sets the thread count of every tool (4 by default, 8 in CI).

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, listed in `rtl/files.f` |
| `model/` | the reference model |
| `tb/` | the testbench and the simulation models of the SRAM macros and two kit cells |
| `tests/` | the model test and the floorplan check's failing case |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one script per stage, described in `flow/README.md` |
| `scripts/` | project checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review and verification |
| `runs/` | the table of runs, run records and the layout picture |
