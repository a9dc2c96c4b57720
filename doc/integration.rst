Qiqihar-MCTF integration
========================

mctf is the motion-compensated temporal prefilter of the encoder SoC, delivered as one flat ASAP7 hard macro with
eight SRAM macros. Its datapath runs on clk at 941 ps (1.0625 GHz at SS) and its APB registers on pclk at 5 ns, and
the two clocks are asynchronous. The block has clock gating and full scan in nine chains. This page gives what the
SoC needs to place, connect, clock, supply and test it. What is seen at the ports and registers is specified in
:doc:`interface`.

The block is not signed off. The last whole sign-off run was made on route-2, the second layout pass of RTL
``e4d6a1c`` on the old outline, and it ended in SIGNOFF FAIL on routing, slack, clocks and electrical. Every miss is
listed under Open items. The third layout pass carries RTL ``476ed09`` on a slightly smaller outline. Its placement
and routing are running now, and it has no final database, views or sign-off run yet.

Outline, keep-out, pins, supply pins, scan chains and the behavior at the ports are those of the third pass.
Timing, clock latency, IR drop, power, leakage and the views still come from route-2. Each of these figures names a
route-2 run, and all of them will be replaced once the third pass has been through sign-off.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - run
     - RTL
     - what it is
   * - synthesis
     - ``476ed09``
     - synthesis of the third pass, used by place-4 and place-5
   * - place-4
     - ``476ed09``
     - first placement of the third pass with its floorplan check, by the flow of commit ``df7a9ed``
   * - cts-4, groute-4
     - ``476ed09``
     - clock tree and global route on place-4
   * - place-5
     - ``476ed09``
     - placement of the third pass that is running now, by the flow of commit ``e0ac61b``, read from its power grid
       database (``3_pdn.odb``) and its global placement log
   * - reset simulation
     - ``476ed09``
     - four-state reset simulation of the synthesized netlist (``make reset-xsim``)
   * - route-2
     - ``e4d6a1c``
     - detailed routing of the second pass on the old outline, by the flow of commit ``da1e230``
   * - route-2 final
     - ``e4d6a1c``
     - final database, GDS and hand-off views of route-2 (``make final gds views``), by the flow of commit
       ``485a6dd``
   * - route-2 sign-off
     - ``e4d6a1c``
     - whole sign-off run on the final database of route-2 in both modes
       (``signoff run signoff/mctf.toml -j 8 --record``), recorded in commit ``c86206f``
   * - route-2 power
     - ``e4d6a1c``
     - the power check of the sign-off command alone on the same database, with the SRAM power of the present
       power configuration (commit ``7057e19``)
   * - route-2 checks
     - ``e4d6a1c``
     - project checks on the same layout after the sign-off run (``make check-clock-tree``, ``make scan-shift``)
   * - route-2 latency
     - ``e4d6a1c``
     - clock latency of the registers at the ports, an OpenSTA session on the final database and SPEF of route-2
       with the functional constraints, one corner per session, not part of the flow
   * - route-2 leakage
     - ``e4d6a1c``
     - leakage of the final database of route-2 at SS and TT, an OpenROAD session described under Power and not
       part of the flow

Outline and keep-out
--------------------

Coordinates on this page are in micrometers, in the frame of the block. Its origin is the south-west corner of the
die, which is also the origin of the LEF macro (``FOREIGN mctf 0 0``). The SoC places a thermal and process monitor
in the keep-out, which the block leaves free of cells and of wiring on M1 to M7. M8 and M9 belong to the SoC over the
whole block, the keep-out included.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - item
     - value
     - run
   * - die
     - 232.092 x 193.590 um (44,931 um2, aspect 1.199), from (0, 0) to (232.092, 193.590)
     - place-5
   * - core
     - (2.160, 2.160) to (229.932, 191.430), 227.772 x 189.270 um
     - place-5
   * - utilization at the floorplan
     - 53.24%
     - place-4
   * - keep-out
     - (83.268, 96.390) to (103.268, 116.390), 20 x 20 um, centered 40% across and 55% up the core on the site
       and row grid
     - place-5
   * - blocked in the keep-out
     - placement, and routing on M1 to M7 over exactly that box
     - place-5
   * - rows beside the keep-out
     - end 0.432 um short of its west side and start 0.466 um past its east side
     - place-5
   * - layers used by the block
     - signal wires on M2 to M7, supply grid up to M7, nothing on M8 or M9
     - route-2 sign-off
   * - LEF obstruction
     - M1 to M7 over (0, 0) to (232.416, 192.371), on the old outline
     - route-2 final

The die is 0.324 um narrower and 0.810 um lower than that of route-2 (232.416 x 194.400 um), within the die area
and aspect that are locked for the outline. The keep-out moved with the core, 0.108 um west and 0.270 um south.

Note that route-2's LEF abstract does not show the keep-out. Its obstruction covers M1 to M7 over the whole block, so
the SoC tools see no room for the monitor until the abstract is written with the keep-out cut out or the SoC
floorplan overrides it there. The obstruction also ends 2.029 um below the north edge, which leaves that strip open
to SoC routing on M1 to M7. The final stage still writes the abstract in the same way, so both stay under Open items
until the LEF of the third pass has been checked.

Pins
----

The input stream enters on the west edge, the two output streams leave on the east edge, and APB, clocks, resets
and test ports sit on the south edge. Each signal pin is a rectangle on the die edge, 0.084 um deep and 0.024 um
wide, and neighboring pins are 0.096 um apart. The order along an edge is the pin placer's, not bit order, so the
exact places must be taken from the LEF of the third pass once it exists. Spans and positions are those of the pin
centers.

.. list-table::
   :header-rows: 1
   :widths: 16 40 8 8 16 12

   * - edge
     - ports
     - pins
     - layer
     - span (um)
     - run
   * - west
     - s_axis_*
     - 136
     - M4
     - y 95.436 to 108.396
     - place-5
   * - east
     - m_axis_*, mv_*
     - 198
     - M4
     - y 84.780 to 103.692
     - place-5
   * - south, west group
     - clk (x 22.668), scan_in, apb_paddr[1:0], apb_pwdata[31:16]
     - 28
     - M5
     - x 20.940 to 23.532
     - place-5
   * - south, east group
     - pclk (x 109.644), rst_n, presetn, scan_en, test_mode, scan_out and the other apb_* ports
     - 77
     - M5
     - x 108.300 to 115.596
     - place-5
   * - supply
     - VDD, VSS
     - 21 straps each
     - M7
     - see Supply
     - place-5

Against route-2 the west pins moved 0.864 um south and the east group of the south edge 0.192 um west. The east
pins and the west group of the south edge kept their places.

The block never reads apb_paddr[1:0] and apb_pwdata[31:16], and apb_prdata[31:16] and mv_data[63:42] always read 0.

Port budgets
~~~~~~~~~~~~

The functional constraints (``constraints/func.sdc``) give each interface a share of its clock period outside the
block, and the block is timed against the rest. Each budget counts from the mean clock arrival at the block's
registers (see Clocks), so it assumes that the SoC register on the other side of the port is clocked at that
arrival. Every input is driven by a BUFx2_ASAP7_75t_L and every output drives 10 fF. Uncertainty is 28 ps for setup
and 8 ps for hold, and delays carry 5% early and late derates, 10% on the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 46 8 10 18 18

   * - ports
     - dir
     - clock
     - outside, max (ps)
     - outside, min (ps)
   * - s_axis_tdata, s_axis_tdest, s_axis_tuser, s_axis_tlast, s_axis_tvalid
     - in
     - clk
     - 425
     - 0
   * - s_axis_tready
     - out
     - clk
     - 425
     - 0
   * - m_axis_tdata, m_axis_tuser, m_axis_tlast, m_axis_tvalid
     - out
     - clk
     - 470
     - 0
   * - m_axis_tready
     - in
     - clk
     - 470
     - 0
   * - mv_data, mv_valid
     - out
     - clk
     - 470
     - 0
   * - mv_ready
     - in
     - clk
     - 470
     - 0
   * - apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata
     - in
     - pclk
     - 2,500
     - 0
   * - apb_prdata, apb_pready, apb_pslverr
     - out
     - pclk
     - 2,500
     - 0
   * - scan_in[7:0], scan_out[7:0], functional mode only
     - both
     - clk
     - 282
     - 0
   * - scan_in[8], scan_out[8], functional mode only
     - both
     - pclk
     - 1,500
     - 0
   * - rst_n, presetn
     - in
     - none
     - 941 to the reset synchronizers
     - no hold check
   * - every port in the shift mode
     - both
     - pclk for APB and chain 8, clk for the rest
     - 3,000
     - 0

For example, s_axis_tdata may arrive 425 ps after the mean clock arrival, which leaves the block 941 - 425 - 28 =
488 ps to its first register, and m_axis_tdata must leave the block within 941 - 470 - 28 = 443 ps of that arrival.
In functional use the constraints hold scan_en and test_mode at 0.

In the route-2 sign-off run the constraint checks of the sign-off command (sdc, constrained) pass, and every port
path meets its budget except one. The hold path from mv_ready into u_sequencer.motion_tail misses by 1.0 ps at FF
with the 0 ps minimum of its budget. On the third pass so far, groute-4 misses setup by 14.6 ps on a path that enters
at m_axis_tready and fans out to the 130 output registers. The ECO stage is to repair it on extracted parasitics,
and the budgets stay as they are. Both misses are listed under Open items.

Input port
~~~~~~~~~~

A skid register and a holding register in front of the staging and window memories keep s_axis_tready off long
combinational paths. While the unit at the head has no free slot, the port still accepts up to two beats into these
registers and keeps them there until the slot is free, and after those two beats TREADY stays low until then. Every
center beat that the port stores takes two staging writes, so TREADY is low in the cycle after each of them. Beats
that the port drops after an input error or a core reset do not count, and TREADY can stay high during a gap in the
DMA's beats. The port is the same in RTL ``e4d6a1c`` and ``476ed09``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - clock
     - function
     - functional mode
     - shift mode
   * - clk
     - datapath, SRAMs, chains 0 to 7
     - 941 ps (1.0625 GHz)
     - 10 ns
   * - pclk
     - APB registers, chain 8
     - 5 ns (200 MHz)
     - 10 ns

The two clocks are asynchronous in both modes. They meet only in the APB unit, through two-flop synchronizers, and
the constraints bound every crossing path to 941 ps and check no hold between the clocks. Parts of the clk tree pass
through the kit's ICG cells (23 of them in the route-2 checks), with scan_en on their test enable.

The SoC tree must reach the clk and pclk pins of mctf earlier than the SoC registers on the other side of the
ports, by the block's own insertion delay. The port budgets count from the mean arrival at the block's registers,
so that is the figure to balance to. The Liberty views carry the insertion delay as the min and max clock tree path
of each clock pin (rising edge).

Every latency below is a route-2 figure and will change with the third pass. At the clock-tree stage the mean
clk arrival at the clock pins is 444.3 ps at SS on cts-4, against 416.3 ps on cts-2 of the second pass, so the SoC
must balance to the figures of the third pass once they exist.

.. list-table::
   :header-rows: 1
   :widths: 10 8 20 24 18 20

   * - clock
     - corner
     - Liberty min / max (ps)
     - registers min / mean / max (ps)
     - SRAM pins min / max (ps)
     - budget reference, mean (ps)
   * - clk
     - SS
     - 325.9 / 453.7
     - 342.4 / 398.1 / 434.3
     - 389.0 / 460.2
     - 398.1
   * - clk
     - FF
     - 202.2 / 306.2
     - 211.0 / 245.6 / 282.7
     - 242.4 / 308.6
     - 245.6
   * - pclk
     - SS
     - 96.0 / 108.1
     - 125.1 / 127.3 / 131.6
     - none
     - 127.3
   * - pclk
     - FF
     - 59.5 / 68.4
     - 71.6 / 73.5 / 77.5
     - none
     - 73.5
   * - run
     -
     - route-2 final
     - route-2 checks
     - route-2 checks
     - route-2 sign-off

The Liberty model is written with an ideal edge at the clock pin, because ``flow/views.tcl`` leaves out the SDC's
driving cell, while the clock-tree check and the sign-off run drive the pin through a BUFx2_ASAP7_75t_L and take
the midpoint of early and late arrival. That driver is the main reason why the pclk figures of the Liberty lie below
those of the check, since the pclk pin loads it with 6.17 fF against 2.64 fF on clk (SS Liberty of route-2 final).
The SoC's own timing puts its real driver in front of the model.

The registers at the ports sit close to the mean, as the table below shows. The block's timing of the port paths
already includes their offset from the mean, so the budgets hold as long as the SoC side is balanced to the mean.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 20 18

   * - registers at
     - registers
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
     - run
   * - s_axis inputs
     - 271
     - 357.4 / 385.5 / 400.0
     - 224.8 / 240.7 / 249.2
     - route-2 latency
   * - s_axis_tready
     - 2
     - 378.6 / 388.4 / 398.3
     - 232.7 / 240.3 / 247.8
     - route-2 latency
   * - m_axis outputs
     - 132
     - 365.8 / 374.7 / 386.5
     - 228.4 / 234.6 / 243.7
     - route-2 latency
   * - m_axis_tready
     - 267
     - 365.8 / 374.6 / 390.3
     - 225.9 / 234.5 / 243.7
     - route-2 latency
   * - mv outputs
     - 39
     - 366.0 / 380.5 / 386.5
     - 228.5 / 237.8 / 243.7
     - route-2 latency
   * - mv_ready
     - 44
     - 366.0 / 381.2 / 430.7
     - 228.5 / 238.4 / 282.7
     - route-2 latency
   * - APB inputs
     - 432
     - 125.1 / 127.4 / 131.6
     - 71.6 / 73.5 / 77.5
     - route-2 latency
   * - APB outputs
     - 19
     - 125.5 / 127.7 / 131.6
     - 71.6 / 73.7 / 76.8
     - route-2 latency

Resets
------

Each domain has its own active-low reset, rst_n for clk and presetn for pclk. A reset asserts asynchronously and is
released through a two-flop synchronizer, so the SoC may release it at any time. The SoC must keep each reset
asserted for at least 8 cycles of its clock with that clock running, because every flip-flop behind the
synchronizers has a synchronous reset or none. Either reset can be applied alone.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - while asserted
     - after release
   * - rst_n alone
     - s_axis_tready, m_axis_tvalid and mv_valid are low. The core returns to idle and discards every block in it.
       A block in flight on m_axis or mv is cut off without TLAST or its last motion beat. The active registers
       keep their values, STATUS reads the core in reset, and a pending commit is kept.
     - The next beat on m_axis or mv is the first beat of a new block. The input port drops beats until a
       row-start center beat, and STATUS.input_error reads 0. A commit that the core has not yet copied is copied
       at once.
   * - presetn alone
     - apb_pready is low. The commit request and the status synchronizers are cleared, and the shadow registers
       keep their values. The core runs on.
     - apb_pready rises with the third rising edge of pclk, so an access that waited through the reset completes
       on the fourth. A commit in flight has been taken completely or not at all, and STATUS shows it pending until
       the acknowledge has fallen.

The control outputs (s_axis_tready, m_axis_tvalid, m_axis_tlast, mv_valid, apb_pready and apb_pslverr) are 0 or 1
from the first clock edge of their reset on. The payload outputs (m_axis_tdata, m_axis_tuser, mv_data and
apb_prdata) are undefined after a reset until the first transfer that carries them, because their registers have
no reset, so the SoC must read them only with the valid signal high or in the access phase of a read. The reset
simulation of RTL ``476ed09`` finds every control output known.

A core reset does not cancel a pending commit. The request and STATUS.pending stay set, and shadow writes are
refused until the handshake has ended. If the copy was due on the first clk edge of the reset, the core makes it on
that edge, and otherwise it makes it at once after the reset, when its filter stage is idle. Either way every block
after the reset uses the new table and registers, whatever the length of the reset. The handshake runs on through
the reset, so STATUS can read the commit done, and shadow writes are accepted again, while the core is still in
reset. A COMMIT write of 1 during a core reset is refused with PSLVERR.

This is the behavior of RTL ``476ed09``. The only views that exist are those of route-2, which carry RTL
``e4d6a1c``. There the APB side drops a pending request when it sees the core in reset, so the new behavior reaches
the views with the third pass.

Supply
------

The block's supply pins are its M7 straps, which run north and south across the core in VDD and VSS pairs. The SoC
connects to them with its own M8 straps, which run east and west over the block. The IR analysis of the sign-off
command feeds each rail at the middle of every crossing of an assumed SoC M8 grid with these pins, as ideal sources,
so the drop of the SoC grid down to the crossings comes on top of the block's own.

.. list-table::
   :header-rows: 1
   :widths: 30 28 28 14

   * - M7 supply pins
     - VDD
     - VSS
     - run
   * - straps
     - 21, 0.544 um wide, every 10.8 um
     - 21, 0.544 um wide, every 10.8 um
     - place-5
   * - first strap
     - x 4.976 to 5.520
     - x 3.888 to 4.432
     - place-5
   * - extent
     - y 2.151 to 191.439
     - y 2.151 to 191.439
     - place-5
   * - straps cut at the keep-out
     - x 91.376 and 102.176, open from y 96.318 to 116.462
     - x 90.288 and 101.088, open from y 96.318 to 116.462
     - place-5

.. list-table::
   :header-rows: 1
   :widths: 30 28 28 14

   * - assumed SoC M8 straps
     - VDD
     - VSS
     - source
   * - straps
     - 9, 1.6 um wide, every 21.6 um
     - 9, 1.6 um wide, every 21.6 um
     - ``signoff/mctf.power.toml``
   * - first strap
     - y 7.560 to 9.160, 5.4 um above the core's south edge
     - y 10.760 to 12.360, 1.6 um above the VDD strap
     - ``signoff/mctf.power.toml``
   * - feed points at the crossings
     - 189
     - 187
     - ``signoff/mctf.power.toml``

The feed points were generated by ``make power-sources`` from the power grid of the new outline, and every one of
them lies on an M7 pin of place-5. Two VSS crossings fall where the VSS straps are cut at the keep-out and have no
feed point, and two VDD points sit at y 116.811, where the cut VDD straps resume.

The limit of 3% applies to the sum of the block's drop and the SoC grid's drop. The route-2 analysis ran at TT
(0.7 V) with the power of the workload run, 60.9 mW, so 3% is 21 mV.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 30 18

   * - rail
     - block drop (mV)
     - of 0.7 V
     - left for the SoC grid
     - run
   * - VDD
     - 5.55
     - 0.79%
     - 15.45 mV (2.21%)
     - route-2 sign-off
   * - VSS
     - 5.78
     - 0.83%
     - 15.22 mV (2.17%)
     - route-2 sign-off

That drop was computed with each SRAM at the power of its fakeram view alone, about 3.0 mW a macro. The IR
analysis now charges each SRAM 3 mW (256x128) or 2 mW (256x64) on top of that, the figures that the requirements
give for IR (``macro_mw`` in ``signoff/mctf.power.toml``), because u_cb_win came out at 2.998 mW on the workload.
This adds about 22 mW of pessimism. On the route-2 power run it gives 82.9 mW in total, 46.2 mW of it in the
macros, and u_cb_win is charged 5.998 mW. The drop with these figures has not been computed yet, and it will be
higher than that of route-2.

Power
-----

Power comes from the route-2 sign-off run at TT (0.7 V, 25 C), with the activity of the workload bench run over
97,472.5 ns. The SRAMs' figures are estimates, since the fakeram views are typical only and charge a fixed energy
per clock edge. The last row is the total as the IR analysis now charges it.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - power at TT on the workload
     - mW
     - share
     - run
   * - total
     - 60.9
     - 100%
     - route-2 sign-off
   * - SRAMs, eight macros (estimate)
     - 24.2
     - 39.7%
     - route-2 sign-off
   * - clock network
     - 12.8
     - 21.0%
     - route-2 sign-off
   * - sequential cells
     - 13.3
     - 21.8%
     - route-2 sign-off
   * - combinational cells
     - 10.7
     - 17.5%
     - route-2 sign-off
   * - leakage, all of it
     - 1.23
     - 2.0%
     - route-2 sign-off
   * - leakage of the SRAMs (estimate)
     - 1.03
     - 1.7%
     - route-2 sign-off
   * - total with 3 or 2 mW added to each SRAM, for IR
     - 82.9
     -
     - route-2 power

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - leakage at SS (0.63 V, 100 C)
     - mW
     - share
     - run
   * - total
     - 2.49
     - 100%
     - route-2 leakage
   * - standard cells
     - 1.45
     - 58.5%
     - route-2 leakage
   * - SRAMs, eight macros (estimate)
     - 1.03
     - 41.5%
     - route-2 leakage

The leakage run reads route-2's final database in OpenROAD with the SS Liberty of the RVT, LVT and SLVT cells and
the two fakeram views, and sums the leakage of every instance at the tool's default signal probabilities. The
fakeram views give 0.129 mW a macro at any corner, because they have no SS data. The same session with the TT
Liberty gives 1.21 mW, against the 1.23 mW of the sign-off run with the workload's activity.

Scan
----

Every flip-flop is scanned except eight, the four of the two reset synchronizers and the four first stages of the
clock-domain synchronizers. The flow replaces each flip-flop by the kit's SDFH scan flip-flop, which has only an
inverting output, and stitches each chain from QN straight to the next SI without an inverter
(``flow/global_place.tcl``). The data therefore inverts once per flip-flop, and a chain of odd length returns its
input inverted at scan_out. The chains are stitched by clock gate. The flip-flops behind each gate form one group and
the ungated ones one group per vertical strip, and the groups are taken strip by strip. The clk sequence is then cut
into eight chains of equal length, and the pclk flip-flops form chain 8.

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 32 26

   * - chain
     - clock
     - flip-flops
     - scan_out against scan_in
     - run
   * - 0, 1, 3, 4, 6
     - clk
     - 1,679 each
     - inverted
     - place-5
   * - 2, 5, 7
     - clk
     - 1,680 each
     - true
     - place-5
   * - 8
     - pclk
     - 436
     - true
     - place-5

place-4 gave the same lengths, and its floorplan check traces the chains. The polarity follows from the length. The
shift simulation (``make scan-shift``) passed through all nine chains of route-2's final netlist, whose chains were
cut by position alone, and it has not yet been run on the third pass.

While the chains shift, the tester must hold the inputs below. test_mode routes rst_n and presetn around their
synchronizers, so the tester controls the resets directly and must keep both inactive. scan_en drives the test
enable of every clock gate, so the gated branches shift too.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - during shift
   * - scan_en
     - 1
   * - test_mode
     - 1
   * - rst_n, presetn
     - 1 (inactive)
   * - clk, pclk
     - running at 10 ns each
   * - scan_in[8:0]
     - the patterns, within 3 ns after the clock edge (see Port budgets)

In the route-2 sign-off run the shift mode meets setup with 661.0 ps of slack at SS and misses hold at FF on the same
endpoints as the functional mode, among them scan inputs in u_mv_out and u_sequencer. The constraints have no
capture mode (scan_en at 0 with test_mode at 1), so capture timing has not been checked.

Views
-----

``make gds views`` runs the final stage and writes every view, after any earlier stage whose inputs have changed.
``make signoff`` does the same before its run. The final stage now reads the database of the ECO stage unless
``ECO=0`` is given. The views of route-2 were made from its routed database without the ECO stage, whose router had
crashed on that layout. The files are in ``build/mctf``, and until the third pass reaches the final stage the views
there are those of route-2.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 34 22

   * - view
     - file
     - target
     - how it is made
     - estimates in it
   * - GDS
     - ``9_final.gds``
     - ``make gds``
     - KLayout streams the final DEF with the three standard-cell libraries (``flow/gds.py``) and checks every via
       cut against the database. The SRAMs have no layout in the kit and stay empty cells.
     - none
   * - LEF
     - ``views/mctf.lef``
     - ``make views``
     - abstract written by the final stage (``flow/final.tcl``)
     - none
   * - Liberty SS, FF
     - ``views/mctf_ss.lib``, ``views/mctf_ff.lib``
     - ``make views``
     - timing model of the final database and SPEF at one corner per session (``flow/views.tcl``), from the
       functional constraints without their driving cell
     - the SRAM arcs, from the typical views at both corners
   * - netlist
     - ``views/mctf.v``
     - ``make views``
     - final netlist without taps, fillers and decaps
     - none
   * - SPEF
     - ``views/mctf.spef``
     - ``make views``
     - OpenRCX with the kit's rules, whose single extraction corner serves SS and FF
     - none
   * - SDC
     - ``views/mctf.sdc``
     - ``make views``
     - the functional constraints as timed at SS, with units and reference pins written out
     - none

The Liberty views of route-2 are optimistic against the flat timing of the block, by up to 34 ps on input paths and
by more on output hold (``make check-views``). OpenSTA's model keeps the 5% derates only in its clock-to-output arcs
and uses its one late clock-to-output arc for hold. The area in those views (24,136.080 um2) is not the area of the
outline, which must be taken from the LEF. The figures that rest on estimates are the SRAM timing in both Liberty
views, the SRAM power and leakage, and the IR drop.

Open items
----------

The first six rows hold the items of ``signoff/pending``, where the sign-off command judges them. Their figures are
those of route-2 until the third pass is routed. On route-2 the ECO stage (``flow/eco.tcl``) mended the setup, hold
and slew misses in its repair, but its router crashed, so none of it reached the views. The third pass runs the
extraction of the ECO stage in a session of its own, because the extraction had rewritten the routed wires that the
router then read (run record Third pass: closure, section Why the ECO router failed). The ECO stage has not yet run
on the third pass.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - item
     - figure
     - run
   * - router markers
     - 3 metal spacing markers against the keep-out's routing obstruction, on M2 at (83.370, 100.017) and on M5
       at (90.540, 116.692) and (99.132, 116.692) on the old outline. The kit's DRC deck finds nothing in the GDS,
       where the obstruction is not drawn. route-3 of the third pass, with the obstruction grown onto each layer's
       routing grid, stalled at the keep-out's west corners (65 markers in pass 7) and was stopped in pass 8. The
       box is exact again.
     - route-2 sign-off, route-3
   * - setup at SS
     - -7.2 ps at 2 of 28,138 endpoints (engine_rf_row[12] into u_engine[3].center, the binary register-file select
       that RTL ``476ed09`` replaced), TNS -12.6 ps, all inside the block. groute-4 reads -14.6 ps (TNS -51.9 ps)
       after repair, on the m_axis_tready fanout.
     - route-2 sign-off, groute-4
   * - hold at FF
     - -9.5 ps at 28 endpoints (worst block_vx[19] into u_mv_out.record_vx[19]), TNS -112.8 ps, in both modes. One
       starts at the port mv_ready (-1.0 ps).
     - route-2 sign-off
   * - clock slew
     - 106 ps against 60 ps at TT on 2 of 13,574 clock pins (u_filter.extract_center and one more), registers that
       the tree builder left on branch nets. ``flow/cts.tcl`` now moves them to leaves, not yet measured after
       routing.
     - route-2 sign-off
   * - slew
     - 8 pins at SS and TT and 22 at FF over the 320 ps limit, by at most 20 ps
     - route-2 sign-off
   * - Liberty views
     - optimistic against flat timing by up to 34 ps on input paths and by more on output hold
     - route-2 final (``make check-views``)
   * - cell count
     - 97,420 cells after synthesis against about 50,000 in the requirements. The plan gives about 100,000, and
       the locked limits hold synthesis to 150,000.
     - synthesis
   * - payload after reset
     - m_axis_tdata, m_axis_tuser, mv_data and apb_prdata are undefined until their first transfer
     - reset simulation
   * - commit during a core reset
     - the behavior under Resets is not yet in the views, which carry RTL ``e4d6a1c``
     - route-2 final
   * - keep-out in the LEF
     - the LEF obstruction covers the keep-out on M1 to M7
     - route-2 final
   * - north edge of the LEF
     - the LEF obstruction ends at y 192.371, 2.029 um below the north edge of the old outline
     - route-2 final
   * - capture timing
     - no mode of the constraints times capture with test_mode at 1
     - constraints
