# Qiqihar-MCTF

Qiqihar-MCTF is the motion-compensated temporal prefilter of a video encoder SoC. For each 16x16 luma block of the
center picture, with its two 8x8 chroma blocks, it searches two past and two future pictures (±16 by ±8 pixels on
2:1 subsampled pixels, then ±1 at full resolution), weighs the four matches by their SAD against a Laplacian noise
estimate through a 64-entry table, and writes the normalized weighted average. It is one flat ASAP7 hard macro with
eight SRAM macros, built for 1.0625 GHz at SS (0.63 V, 100 C).

![routed layout](runs/mctf_route.png)

The picture is the routed design (route-2, signal layers M2 to M7, `make layout-picture`): the four luma windows in
the north row, staging, chroma windows and output buffer in the south row, and the keep-out at 40% across and 55% up.
The register-file region lies below the keep-out; `runs/mctf_place.png` shows it with the placed cells.

## Targets and results

The layout figures come from the second pass: place-3, cts-2, groute-2 and route-2 made by the flow of commit
`da1e230`, and the final stage, GDS and the whole sign-off run on route-2 by commit `485a6dd` (`runs/runs.rst`,
`runs/route.rst`). The function figures come from the same sign-off run; the RTL and testbench are unchanged since
`e4d6a1c`. The sign-off run's verdict is SIGNOFF FAIL, with routing, slack, clocks and electrical failing
(`runs/reports/signoff-route-2.txt`); each miss now stands in `signoff/pending`. The design is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps (1.0625 GHz) at SS | missed by the sign-off command: setup -7.2 ps at SS (2 endpoints, TNS -12.6 ps), hold -9.5 ps at FF (28 endpoints, TNS -112.8 ps), in both modes | route-2, sign-off run |
| APB clock | 5 ns, asynchronous | met | route-2, sign-off run |
| clock tree | built, LVT | clk insertion 342 to 434 ps at the registers at SS (92 ps spread), SRAMs 389 to 460 ps; pclk 125 to 132 ps (`scripts/clock_tree_report.tcl` on the extracted layout); port skew within the command's limits; clock slew 106 ps against 60 ps at 2 of 13,574 clock pins (missed) | route-2, sign-off run |
| routability | no overflow, no DRC | global route without overflow on M2 to M7; detailed routing with 3 spacing markers against the keep-out's routing obstruction (missed, sign-off routing check); the kit's DRC deck finds nothing in the GDS; LVS passes; no antenna rules in the kit | groute-2, route-2, sign-off run |
| electrical | Liberty and SDC limits | 8 pins at SS and 22 at FF over the 320 ps slew limit by at most 20 ps (missed) | sign-off run |
| sustained throughput | at most 1,024 cycles a block | 834 cycles a block over 122 blocks | sign-off bench, test=workload |
| cell count | about 50,000 | 98,463 after synthesis (missed, see `runs/synth-sizing.rst`) | synth |
| outline | 1.2:1, 54% utilization | 228.096 x 190.080 um core, 54% at floorplan, 56.5% routed (sign-off placement figure) | place-3, sign-off run |
| keep-out | 20 x 20 um at 40% / 55%, M1 to M7 | placed and blocked as specified; rows stop 0.432 um short of its sides | check_floorplan on place-3 |
| register-file region | at most 20% of the core | 13.2% of the core, every u_regfile cell inside; congestion map in `runs/mctf_regfile_congestion.png` (cts-1) | check_floorplan on place-3 |
| pin edges | input west, outputs east, APB south | as specified | check_floorplan on place-3 |
| signal layers | M1 to M7 (M8, M9 for the SoC) | M2 to M7 | check_floorplan on place-3 |
| SLVT share | at most 28% of cells | 14.6% of 111,411 cells of the final layout, fill aside (`scripts/check_vt_share.tcl`) | route-2 |
| port budgets | 425 ps DMA stream, 470 ps outputs, 2.5 ns APB | in the SDC; the sign-off sdc and constrained checks pass | sign-off run |
| uncertainty | 28 ps setup, 8 ps hold | in the SDC | sign-off run |
| static IR drop | 3% per rail | 0.79% on VDD and 0.83% on VSS, fed at the assumed SoC M8 crossings (`signoff/mctf.power.toml`) | sign-off run |
| power | no limit in the requirements | 60.9 mW at TT on the workload run, 24.2 mW of it in the SRAMs | sign-off run |
| SRAM power (R10) | 3 mW (256x128) and 2 mW (256x64) for IR analysis | seven of eight at or above their figure; u_cb_win draws 2.998 mW against 3.0 (missed by 2 uW, `make check-sram-power`) | sign-off run |
| scan | full scan, 8 chains on clk, 1 on pclk | every chain of the final netlist shifts its pattern with its traced length and polarity (`scripts/scan_shift.py`) | route-2 |
| reset | no control output unknown after reset | every control output known in Icarus, four-state (`scripts/reset_xsim.sh`) | synth |
| logic checks | equivalence, RTL match, crossings, gate simulation | equiv, rtl, structure, crossings and gatesim (24 of 24) pass on the final netlist | sign-off run |
| coverage | 90% lines and branches | 99.7% lines, 98.9% branches | sign-off run |
| mutants | bars of the sign-off command | 30 of 30, 18 of 20 (two control mutants in `mctf_sad_engine` survive) | sign-off run |

There is one level, so the flat timing of the block is the level's own timing.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table
(`doc/design_review.rst`), the reference model and its test, the RTL of every unit at full size, the testbench
(12 runs, all passing), coverage and mutants, the constraints of both modes, the flow from synthesis to GDS and the
hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, SDC), `make signoff`, and the project checks
(floorplan, SLVT share, clock tree report, SRAM power, scan shift, four-state reset, congestion map, IR feed
points). The whole sign-off run in both modes was made on route-2 (`runs/reports/signoff-route-2.txt`, figures in
`runs/signoff.csv`): 24 checks pass, among them DRC, LVS, IR, power, equivalence and gate simulation.
The RTL is frozen at commit `e4d6a1c`, the last RTL change: 98,463 cells after synthesis, a core of
228.096 x 190.080 um and a die of 232.416 x 194.400 um (45,182 um2). A later RTL change needs a reason from a
report, a review or a failing test, and CI runs coverage on every commit.

Open, each with its figure in `signoff/pending` where the sign-off command judges it:
- setup -7.2 ps at SS, hold -9.5 ps at FF, 30 slew misses and 2 clock-slew misses on route-2. The ECO stage
  (`flow/eco.tcl`) repairs them with 73 cells on extracted parasitics, but its router run on the repaired database
  ended in a segmentation fault (`runs/route.rst`), so `make` builds the final stage from `8_route.odb` unless
  `ECO=1` is given. The clock-slew pins were not traced.
- three router spacing markers against the keep-out's routing obstruction, which the same ECO reroutes. Halo rows
  around the keep-out did not remove them. The kit's DRC deck on the GDS finds nothing there, since the obstruction
  is not drawn.
- u_cb_win's SRAM power, 2 uW under the 3 mW that the requirements give for IR analysis.
- the cell count, which is twice the planned 50,000 (`runs/synth-sizing.rst`).
- two surviving control mutants in `mctf_sad_engine` (lines 494 and 521), which need a sharper test.
- the payload outputs (m_axis_tdata, m_axis_tuser, mv_data, apb_prdata) are unknown after reset until their first
  transfer, as `doc/interface.rst` now states. A reset of the m_axis_tuser register would make it known, and is a
  candidate RTL change for the next layout.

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
| `make eco`, `make final ECO=1` | the ECO stage on the routed database, and the final stage from its result (open: its router crashes) |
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
the ECO stage always take 12. Detailed routing needs about 39 GB.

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
