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

The figures come from commit `64e0d0e`. The runs place-2 and cts-1 (see `runs/runs.rst`) were made from its RTL and
flow, groute-1 from the same database with the global-route script of the commit after it, and the function figures
from a CI run of `e719309`, whose RTL and testbench are the same. The design is not signed off: detailed routing,
the final database and the whole sign-off run are still open.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps (1.0625 GHz) at SS | met after the clock tree: setup +6.4 ps at SS, hold +6.5 ps at FF, TNS 0 (estimated wires, before routing) | cts-1 |
| APB clock | 5 ns, asynchronous | met, slack above 1.8 ns at placement | place-2 |
| clock tree | built, LVT | clk insertion 363 to 513 ps at SS (151 ps spread), pclk 154 to 163 ps | cts-1 |
| routability | no overflow | global route of cts-1: no overflow on M2 to M7, 15.6% of tracks, setup +22.0 ps at SS | groute-1 |
| sustained throughput | at most 1,024 cycles a block | 834 cycles a block over 122 blocks | signoff bench, test=workload |
| cell count | about 50,000 | 98,463 after synthesis (missed, see `runs/synth-sizing.rst`) | synth |
| outline | 1.2:1, 54% utilization | 228.096 x 190.080 um core, 54% | place-2 |
| keep-out | 20 x 20 um at 40% / 55%, M1 to M7 | placed and blocked as specified | check_floorplan |
| register-file region | at most 20% of the core | 13.2% of the core, every u_regfile cell inside | check_floorplan |
| pin edges | input west, outputs east, APB south | as specified | check_floorplan |
| signal layers | M1 to M7 (M8, M9 for the SoC) | M2 to M7 | check_floorplan |
| SLVT share | at most 28% of cells | 16.3% of 99,531 placed cells (`scripts/check_vt_share.tcl`) | place-2 |
| port budgets | 425 ps DMA stream, 470 ps outputs, 2.5 ns APB | in the SDC; timed at placement | place-2 |
| uncertainty | 28 ps setup, 8 ps hold | in the SDC | signoff early |
| static IR drop | 3% per rail | not yet measured | none |
| scan | full scan, 8 chains on clk, 1 on pclk | stitched after global placement, 1,641 or 1,642 flops a clk chain and 436 on pclk | place-2 |
| coverage | 90% lines and branches | 99.7% lines, 98.9% branches | signoff coverage |
| mutants | bars of the sign-off command | 30 of 30, 18 of 20 | signoff mutants |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table
(`doc/design_review.rst`), the reference model and its test, the RTL of every unit at full size, the testbench
(12 runs, all passing), coverage and mutants, the constraints of both modes, and the flow through detailed
placement with scan replacement and chain stitching, and a first clock tree that meets setup and hold.

Open:
- detailed routing, the final database, GDS and the hand-off views (global routing runs without overflow);
- the clock tree's spread and its 8,859 hold buffers, whose causes are in `runs/cts.rst`;
- the whole sign-off run in both modes, gate-level simulation, the scan shift simulation and the four-state
  reset simulation, and the project checks of IR drop and SRAM power;
- the cell count, which is twice the planned 50,000 (`runs/synth-sizing.rst`);
- the RTL is not frozen yet.

The open items of the sign-off command stand in `signoff/pending`.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off: only its verdict SIGNOFF
PASS counts as signed off. The flow uses Yosys (with `read_slang`), OpenROAD and OpenSTA, the RTL simulation uses
Verilator 5, and the layout picture uses KLayout's Python module. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`) and is never copied into the repository.

## Use

The test command is `bash .ci/run`. It runs `make ci`, which runs the model test, the sign-off command on lock,
design, bench, coverage and mutants, the flow through global placement with its checks, the floorplan and SLVT
checks with their failing cases, and the sign-off command's early check on the placed database.

| command | what it does |
|---|---|
| `make cts`, `make groute` | clock tree with setup and hold repair, then global routing |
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
