# Physical flow

mctf is laid out as one flat ASAP7 block with eight SRAMs, timed at the SS corner. The flow is a set of plain
Yosys and OpenROAD scripts, one per stage, and each stage leaves a checkpoint in the build folder. `make` runs
it through detailed placement. The build folder is `build/mctf` unless `BUILD` says otherwise. Synthesis and the
checks use `THREADS` threads (4 by default). The stages that write the layout take 8 (`LAYOUT_THREADS`) and
detailed routing and the ECO stage's repair and router take 12 (`ROUTE_THREADS`), whatever `THREADS` is, because
their databases depend on the thread count.

| Target | Script | Checkpoint |
|---|---|---|
| `synth` | `flow/synth.tcl` | `1_synth.v`, with the cell count by unit in `1_synth_units.rpt` |
| `floorplan` | `flow/floorplan.tcl` | `2_floorplan.odb` |
| `scan` | `flow/scan_replace.tcl` | `2_scan.odb` |
| `pdn` | `flow/pdn.tcl` | `3_pdn.odb` |
| `global_place` | `flow/global_place.tcl` | `4_global_place.odb` |
| `place` | `flow/detail_place.tcl` | `5_place.odb`, reports and `runs/mctf_place.png` |
| `cts` | `flow/cts.tcl` | `6_cts.odb` and the clock, timing, slew and area reports |
| `groute` | `flow/global_route.tcl` | `7_groute.odb`, repaired on global-route parasitics, with timing, slew and area reports |
| `route` | `flow/detail_route.tcl` | `8_route.odb`, with fill and decaps, and the router's marker report |
| `eco` | `flow/eco_extract.tcl`, `flow/eco.tcl`, `flow/eco_route.sh`, `flow/eco_route.tcl` | `8_1_eco.odb`: repair on extracted parasitics and the nets at router markers routed again |
| `final` | `flow/final.tcl`, `flow/final_timing.tcl` | `9_final.odb`, `.def`, `.v`, `.spef`, `.lef`, timing at SS and FF, from `8_1_eco.odb` (from `8_route.odb` with `ECO=0`) |
| `gds` | `flow/gds.py` (KLayout) | `9_final.gds` |
| `views` | `flow/views.tcl` | `views/`: LEF, late and early Liberty at SS and FF, netlist, SPEF and SDC |
| `check-floorplan` | `scripts/check_floorplan.tcl` | none |
| `test-floorplan` | `tests/cases/floorplan/run.sh` | none |
| `ci-flow` | through `global_place` | `4_global_place.odb` |

A stage is run again only when the content of one of its inputs changes. Each stage has a stamp in
`stamps/` that lists the sha256 of its scripts, settings, constraints and the checkpoint before it, and the
stamp is rewritten only when that list changes. A file that was touched but not edited leaves the
checkpoints as they are.

## Synthesis

Yosys reads the RTL through `read_slang` from `rtl/files.f` and flattens everything except `mctf_regfile`,
which stays a module so that its cells keep the `u_regfile/` prefix in the layout. Flops are mapped from the
SS LVT library with DFFHQx4 and DFFLQx4 barred, because they have no scan twin, so every flop comes out as a
DFFHQN or DFFLQN. Logic is mapped by ABC against LVT and then SLVT at the 941 ps clock, without the kit's
adder map.

`flow/cell_count.py` prints the cell count of each top-level instance. Flops and SRAMs are counted by their
own names. ABC's logic cells have no names of their own, so they are counted from a copy of the netlist in
which Yosys names each cell after a nearby signal. The count per unit is therefore close but not exact, and
it is the figure that sets `FILTER_LANES`.

## Floorplan

The outline is frozen in `flow/settings.tcl`. It was derived once with `make size-core` from the first
synthesis of the RTL, which found these areas.

| Item | Area (um2) |
|---|---|
| Standard cells, flops counted as scan flops | 13,387 |
| Taps, about 7,700 | 226 |
| SRAMs, six 256x128 and two 256x64 | 9,831 |
| Core at 54% | 43,356 |

At 1.2:1 this gives a core of 228.096 x 190.080 um, with 2.16 um to the die edge on every side. Note that
the check below will fail once the netlist grows or shrinks by more than about 2%, and the outline then has
to be derived again.

The luma windows form the north row and the other SRAMs the south row. The two rows never share a column,
because two 84 um SRAMs do not fit above each other with room for logic. West of the keep-out we place
u_stage on the west edge, then the L0 and L1 pair. East of it come the cb and cr pair, the L2 and L3 pair
and u_outbuf on the east edge. Each pair stands back to back with its pins facing out (R0 for the west
member, MY for the east one), and the space left on each side of the keep-out is shared equally between
the channels. The rows are cut back 1.08 um from the SRAM sides and 0.54 um from their ends, so every
channel keeps rows with taps.

The keep-out is 20 x 20 um, centred 40% across and 55% up the core. It is a hard placement blockage with
routing obstructions on M1 to M7, and the rows are cut 0.432 um (8 sites) short of its west and east edges, so
no tap or rail ends up inside and no cell's pins sit against the obstructions. With rows up to the edge, the
first routing run (route-1) kept three spacing markers there.

The obstructions are the keep-out box itself, the same box on every layer. On that box the M3 track 27 nm west
of it (x 83.241 um) is free for M3 wires, but a via to M2 there ends its M2 enclosure 13 nm from the
obstruction, against a spacing of 18 nm. That line end (net `_006606_` at x 83.255 to 83.268 in route-4 and in
a rebuild of it) is the router's last marker, and passes 8 to 16 go on it, mostly on one thread; the ECO stage's
router clears it. Two ways of moving the edges off such tracks were routed and were worse: route-3 grew each
layer onto its own grid, which staggered the edges from layer to layer by up to 0.16 um and stalled at the
keep-out's corners, and route-5 grew one box on every layer by 3 to 11 nm so that the first free track beside
each side also took vias, whose markers after pass 5 stood at three of the keep-out's corners and which still had
7 after 12 passes (`runs/rebuild.rst`). So the edges stay on the keep-out box, and the marker stays an open item.

The register file region lies south of the keep-out, is inclusive, and is sized for the u_regfile cells at
50% density. At present it takes 13% of the core, against a limit of 20%. It stops 5.4 um short of the
u_cb_win pins. OpenROAD's detailed placer treats every region as a fence, so before legalization the flow adds
to the region's group every cell that global placement or repair left inside it, and every cell under
u_regfile. Without the clearance, the buffers that repair puts on the u_cb_win pins would have no rows
outside the fence within reach. A later stage that adds cells (the clock tree, hold repair) has to do the
same before its own detailed placement.

| Pins | Edge | Layer |
|---|---|---|
| `s_axis_*` | west, above u_stage | M4 |
| `m_axis_*`, `mv_*` | east, above u_outbuf | M4 |
| `apb_*`, clocks, resets, `scan_*`, `test_mode` | south, between u_stage and u_cb_win | M5 |

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 are left free.

## Power grid and scan

M1 and M2 rails follow the rows, and the M5 and M6 straps have a 5.4 um pitch. M7 straps at a 10.8 um pitch
are the block's VDD and VSS pins. The M6 to M7 vias use a cut pitch of 0.08 um, because the default array
breaks the V6 spacing rule. The SRAM supply bars on M4 are joined by the M5 straps that cross them.

Before the grid is built, `flow/scan_replace.tcl` swaps every DFFHQNx1-3 for the SDFHx1-3 of the same
flavour (DFFLQN for SDFL), keeping D, CLK and QN. The first stage (`meta`) of each mctf_sync is left alone.
SE goes to `scan_en`, and SI loops back to the flop's own QN until global placement. The chains are then
stitched by placement order. Chains 0 to 7 take the clk flops in eight vertical strips and chain 8 takes the
pclk flops. Each strip is walked in 5 um bands that alternate direction. SDFH has only a QN output, so the
data inverts at every stage of a chain.

Neighbors on a chain share a clock gate where they can, because a shift path between differently gated branches
of the tree needs hold buffers. The flops of each gate form a group, the ungated flops form one group per strip,
and the groups are taken strip by strip from west to east, alternately south to north and back. Each group is
walked in the bands, and the sequence is cut into chains of equal length.

## Placement

Global placement is timing-driven at a target density of 0.60. Routability mode is left off, because a
global route of the placement without it had no overflow (21% of the tracks used, 37% on M3) and the mode
cost six minutes. After global placement the ports get buffers, then slew, capacitance and fanout are
repaired, and then setup at SS with ideal clocks. The scan enable is freed from its case analysis for
these steps, so that its 13,700 loads get a buffer tree. test_mode stays held, because it opens the reset
bypass, and a free test_mode would show paths from the reset pins that functional mode never has.

## Routing and hand-off

Before detailed routing, every free site is filled with decaps and fillers of the neighbouring flavour, because
cells added after routing can break spacing to its wires. The stage also removes the nine tie cells and buffers
that drove `scan_out` in the synthesized netlist. Stitching moved each port onto its chain's last net and left the
old net with the port's name, which `write_verilog` then wrote as a second driver of the port.

After the tree is built, `flow/cts.tcl` moves any register that the builder left on a branch net to the nearest
leaf below it, and puts two BUFx2 in front of the clock pins of the register-file read selects on each leaf that
clocks them. The selects load from the engines' logic on the engines' gated branches, which arrive about 90 ps
after the ungated leaves, while the read out of the selects has over 300 ps to spare. Setup is then repaired with
20 ps of margin and hold with 15 ps.

After global routing, `flow/global_route.tcl` times the design with propagated clocks at SS and FF and repairs
on global-route parasitics: slew and capacitance with a 20% margin, setup with 15 ps and hold with 5 ps, then
legalizes and routes the changed nets again. The margins come from the change between this stage's estimate and
the extraction of route-2 over its 500 worst endpoints (`runs/closure.rst`). Repair at this stage runs on one
thread and reroutes every change, so it cannot take the whole change, and the ECO stage mends the rest.

Detailed routing uses M2 to M7 and stops after 17 passes (0 to 16). route-1 had its last three markers by
the tenth pass and spent 54 more on them. At about 250,000 instances with fill it needs 35 GB or more, so no
other large job can run beside it on this machine.

The router is not shown to repeat itself on this design, so the flow treats a routed database as one of many that
the route stage can give. The ECO stage takes whatever markers, slack and slew it finds, and nothing downstream
depends on one particular route. Four routes of the same netlist and floorplan at 12 threads ended pass 0 with
25,654 markers (route-4, route-7 of release 1.0.1 and a rebuild of route-4) and 25,522 (route-6, a rebuild of commit
`cca19b3`). route-7 then gave route-4's markers at every recorded pass, while the other two differed from pass 1 on. route-4's
global-route database was made at 12 threads and the other two at 8, and the clock tree stage mirrors one hold
buffer differently at those two counts, so the layout stages now run at a pinned count (`LAYOUT_THREADS`). The
rebuild and route-6 started from global routes made by the same scripts at 8 threads, with equal figures, but on
two machines of the same kind, and the rebuild's database was not kept. On a 9,833-instance block the router gave
byte-identical results in six runs at 1, 2 and 4 threads (`runs/rebuild.rst`). What makes the full-size routes
differ was not found.

`flow/eco_extract.tcl` extracts the routed layout with OpenRCX in a session whose database is not written, because
the extraction rewrites the routed wires and the router then reads them back as a block full of markers (1.38
million in the first pass on route-2). `flow/eco.tcl` reads the untouched routed database with that SPEF, times it
at SS and FF, and passes the database through unchanged when setup, hold and slew are met, no clock fix is due and
the router left no marker.
Otherwise it takes the fill out and first mends the clock tree by two rules. A leaf buffer that drives a register
or SRAM clock pin over 75 ps at SS is upsized (the limit is 60 ps at TT, and SS read 1.43 times TT there), and a
register at a port whose clock arrives more than 1.5 times the port-skew limit after the mean of the port registers
moves up its branch, past buffers only, to the first buffer input that sees the clock by the mean. It then repairs
slew, setup (5 ps margin) and hold (3 ps) on the extracted parasitics, and legalizes with every unchanged cell locked, so only new and resized cells move. Every net whose
pins, cells or cell places changed, and every net that the router's report names at a marker, loses its wires;
global routing is completed incrementally and the database is written as `8_1_eco_placed.odb`. `flow/eco_route.tcl`
puts the fill back and routes it in a session of its own without a pass limit. The final stage reads
`8_1_eco.odb` unless `make ... ECO=0` is given.

The ECO router reads back every wire that the stage left in place, and it can stop with DRT-1231 ("Pin ... does
not have access point") when a marker's worker reaches a pin whose net kept wires: the rebuild of route-4
stopped so in the ECO router's third pass at `u_filter.feed[283]$_DFFE_PP_/SE`, a pin whose cell and neighbours
the ECO had not moved. `flow/eco_route.sh` runs `flow/eco_route.tcl` and, at such a stop, adds the named pin to
`8_1_eco_reroute.txt` and routes again from `8_1_eco_placed.odb` with that pin's net stripped of its wires as
well, so that the router routes it from its guides like the nets that the ECO changed. A pin named twice, a stop
of any other kind, or a fourth stop fails the stage. Each attempt keeps its log (`8_1_eco_route_N.log`), and the
routed one is copied to `8_1_eco_route.log`. `tests/cases/eco_route/run.sh` plays these cases against a
stand-in router in CI. Why the router's pin access misses a pin whose net kept its wires was not found inside
the router; the remedy is the one that the sign-off command's notes on ASAP7 give for this stop.

`flow/final.tcl` writes the database and DEF before extraction, then the netlist with and without physical cells,
the abstract LEF, and the SPEF from OpenRCX with the kit's rules. The tool's abstract obstructs every occupied layer
over the whole block, so the stage cuts the keep-out box out of M1 to M7 and the cuts between them, and keeps the
tool's own file as `9_final_bloated.lef`. The kit has one extraction corner, which serves
both timing corners. `flow/final_timing.tcl` times the SPEF at one corner per session. `flow/gds.py` streams the
DEF through KLayout with the three standard-cell libraries and checks the via count against the database, because
a layer map that misses the DEF's folder drops the vias with a warning only. The SRAMs have no layout and stay
empty cells. `flow/views.tcl` writes the Liberty model at one corner per session, from a copy of the functional
constraints without `set_driving_cell`, because the driver's delay would otherwise sit in every arc. The clock
ports take instead the slew that the driver gives them in the final timing (`reports/9_final_<corner>_clock_ports.txt`).
`write_timing_model` leaves the derates out of every arc and writes only the late clock-to-output delay, so the
session reads derated copies of the libraries (delay tables only) and of the parasitics (resistance) as early and
late data, and writes the measured early and late clock-to-output delays into `mctf_<corner>_min.lib` and
`mctf_<corner>.lib`. The top reads the first with `read_liberty -min` and the second with `-max`.

## Checks

Before global placement the flow stops if reading `constraints/func.sdc` gives any STA warning (a name that
matches nothing, for example), if `check_setup` reports anything, if an SRAM is not fixed, not inside the
core, off the grid, not R0 or MY, or overlaps another SRAM or the keep-out, or if a supply pin is off its
net or `check_power_grid` finds an unconnected shape. CI runs `make ci-flow` for this.

`make check-floorplan` reads the placed database and the settings. It checks the utilization at floorplan
(54% within 1 point), the aspect ratio, the keep-out's size, position and blocked layers, the pin edges and
layers, the SRAM orientations, the register file region and its members, and the routing layers.
`make test-floorplan` turns one luma window to R90 in a copy of the database and expects the check to name it.
