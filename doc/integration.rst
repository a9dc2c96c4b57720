Qiqihar-MCTF integration
========================

mctf is the motion-compensated temporal prefilter of the encoder SoC, delivered as one flat ASAP7 hard macro with
eight SRAM macros. Its datapath runs on clk at 941 ps (1.0625 GHz at SS) and its APB registers on pclk at 5 ns, and
the two clocks are asynchronous. The block has clock gating and full scan in nine chains. This page gives what the
SoC needs to place, connect, clock, supply and test it. What is seen at the ports and registers is specified in
:doc:`interface`.

The block is not signed off. The last whole sign-off run ended in SIGNOFF FAIL on routing, slack, clocks and
electrical, and every miss is listed under Open items. The layout is being rebuilt, so each topic keeps its figures
in one table, and every figure names the run that made it.

Runs
----

All figures come from the second layout pass and the runs made on it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it is
   * - place-3
     - placement of the second pass, with the scan chains stitched, by the flow of commit ``da1e230``
   * - route-2
     - detailed routing of the second pass, by the flow of commit ``da1e230``
   * - final
     - final database, GDS and hand-off views of route-2 (``make final gds views``), by the flow of commit
       ``485a6dd``
   * - sign-off run
     - whole sign-off run on the final database of route-2 in both modes
       (``signoff run signoff/mctf.toml -j 8 --record``), recorded in commit ``c86206f``
   * - checks
     - project checks on the same layout after the sign-off run (``make check-clock-tree``, ``make scan-shift``,
       ``make reset-xsim``)
   * - latency run
     - clock latency of the registers at the ports, an OpenSTA session on the final database and SPEF of route-2
       with the functional constraints, one corner per session, not part of the flow
   * - leakage run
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
     - 232.416 x 194.400 um (45,181.7 um2), from (0, 0) to (232.416, 194.400)
     - final
   * - core
     - (2.160, 2.160) to (230.256, 192.240), 228.096 x 190.080 um
     - final
   * - keep-out
     - (83.376, 96.660) to (103.376, 116.660), 20 x 20 um, centered 40% across and 55% up the core
     - final
   * - blocked in the keep-out
     - placement, and routing on M1 to M7
     - final
   * - rows beside the keep-out
     - stop 0.432 um short of its west and east sides
     - place-3
   * - layers used by the block
     - signal wires on M2 to M7, supply grid up to M7, nothing on M8 or M9
     - sign-off run
   * - LEF obstruction
     - M1 to M7 over (0, 0) to (232.416, 192.371)
     - final

Note that the LEF abstract does not show the keep-out. Its obstruction covers M1 to M7 over the whole block, so the
SoC tools see no room for the monitor until the abstract is written with the keep-out cut out or the SoC floorplan
overrides it there. The obstruction also ends 2.029 um below the north edge, which leaves that strip open to SoC
routing on M1 to M7. Both are listed under Open items.

Pins
----

The input stream enters on the west edge, the two output streams leave on the east edge, and APB, clocks, resets
and test ports sit on the south edge. Each signal pin is a rectangle on the die edge, 0.084 um deep and 0.024 um
wide, and neighboring pins are 0.096 um apart. The order along an edge is the pin placer's, not bit order, so the
exact places must be taken from the LEF. They can move when the layout is rebuilt.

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
     - y 96.300 to 109.260
     - final
   * - east
     - m_axis_*, mv_*
     - 198
     - M4
     - y 84.780 to 103.692
     - final
   * - south, west group
     - clk (x 22.668), scan_in, apb_paddr[1:0], apb_pwdata[31:16]
     - 28
     - M5
     - x 20.940 to 23.532
     - final
   * - south, east group
     - pclk (x 109.836), rst_n, presetn, scan_en, test_mode, scan_out and the other apb_* ports
     - 77
     - M5
     - x 108.492 to 115.788
     - final
   * - supply
     - VDD, VSS
     - 21 straps each
     - M7
     - see Supply
     - final

The block never reads apb_paddr[1:0] and apb_pwdata[31:16], and apb_prdata[31:16] and mv_data[63:42] always read 0.

Port budgets
~~~~~~~~~~~~

The functional constraints (``constraints/func.sdc``) give each interface a share of its clock period outside the
block, and the block was closed against the rest. Each budget counts from the mean clock arrival at the block's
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

In the sign-off run the constraint checks of the sign-off command (sdc, constrained) pass, and every port path
meets its budget except one. The hold path from mv_ready into u_sequencer.motion_tail misses by 1.0 ps at FF with
the 0 ps minimum of its budget. It is one of the hold misses under Open items.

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
through the kit's ICG cells (23 of them in the clock-tree check), with scan_en on their test enable.

The SoC tree must reach the clk and pclk pins of mctf earlier than the SoC registers on the other side of the
ports, by the block's own insertion delay. The port budgets count from the mean arrival at the block's registers,
so that is the figure to balance to. The Liberty views carry the insertion delay as the min and max clock tree path
of each clock pin (rising edge).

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
     - final
     - checks
     - checks
     - sign-off run

The Liberty model is written with an ideal edge at the clock pin, because ``flow/views.tcl`` leaves out the SDC's
driving cell, while the clock-tree check and the sign-off run drive the pin through a BUFx2_ASAP7_75t_L and take
the midpoint of early and late arrival. That driver is the main reason why the pclk figures of the Liberty lie below
those of the check, since the pclk pin loads it with 6.17 fF against 2.64 fF on clk (SS Liberty of final). The SoC's
own timing puts its real driver in front of the model.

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
     - latency run
   * - s_axis_tready
     - 2
     - 378.6 / 388.4 / 398.3
     - 232.7 / 240.3 / 247.8
     - latency run
   * - m_axis outputs
     - 132
     - 365.8 / 374.7 / 386.5
     - 228.4 / 234.6 / 243.7
     - latency run
   * - m_axis_tready
     - 267
     - 365.8 / 374.6 / 390.3
     - 225.9 / 234.5 / 243.7
     - latency run
   * - mv outputs
     - 39
     - 366.0 / 380.5 / 386.5
     - 228.5 / 237.8 / 243.7
     - latency run
   * - mv_ready
     - 44
     - 366.0 / 381.2 / 430.7
     - 228.5 / 238.4 / 282.7
     - latency run
   * - APB inputs
     - 432
     - 125.1 / 127.4 / 131.6
     - 71.6 / 73.5 / 77.5
     - latency run
   * - APB outputs
     - 19
     - 125.5 / 127.7 / 131.6
     - 71.6 / 73.7 / 76.8
     - latency run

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
       keep their values and STATUS reads the core in reset.
     - The next beat on m_axis or mv is the first beat of a new block. The input port drops beats until a
       row-start center beat, and STATUS.input_error reads 0. A commit still pending is completed as described
       below.
   * - presetn alone
     - apb_pready is low. The commit request and the status synchronizers are cleared, and the shadow registers
       keep their values. The core runs on.
     - apb_pready rises with the third rising edge of pclk, so an access that waited through the reset completes
       on the fourth. A commit in flight has been taken completely or not at all, and STATUS shows it pending until
       the acknowledge has fallen.

The control outputs (s_axis_tready, m_axis_tvalid, m_axis_tlast, mv_valid, apb_pready and apb_pslverr) are 0 or 1
from the first clock edge of their reset on. The payload outputs (m_axis_tdata, m_axis_tuser, mv_data and
apb_prdata) are undefined after a reset until the first transfer that carries them, because their registers have
no reset, so the SoC must read them only with the valid signal high or in the access phase of a read. The
four-state reset simulation of the synthesized netlist (checks, ``make reset-xsim``) finds every control output
known.

A commit that is pending when the core reset asserts survives it. The request stays set on the APB side, STATUS
and COMMIT keep reading the commit as pending, and shadow writes are still refused. Once the core has left reset,
its filter stage is idle, so it copies every shadow value into the active registers at once and acknowledges, and
the commit completes as usual. A COMMIT write of 1 while the core is in reset is still refused with PSLVERR. This
behavior is being introduced now. route-2 and its views carry the RTL of commit ``e4d6a1c``, in which the APB side
drops a pending request when it sees the core in reset, so the new behavior reaches the views with the next layout.

Supply
------

The block's supply pins are its M7 straps, which run north and south across the core in VDD and VSS pairs. The SoC
connects to them with its own M8 straps, which run east and west over the block. The IR analysis of the sign-off
run fed each rail at the middle of every crossing of an assumed SoC M8 grid with these pins, as ideal sources, so
the drop of the SoC grid down to the crossings comes on top of the block's own.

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
     - final
   * - first strap
     - x 4.976 to 5.520
     - x 3.888 to 4.432
     - final
   * - extent
     - y 2.151 to 192.249
     - y 2.151 to 192.249
     - final
   * - straps cut at the keep-out
     - x 91.376 and 102.176, open from y 96.588 to 116.732
     - x 90.288 and 101.088, open from y 96.588 to 116.732
     - final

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

The feed points were generated by ``make power-sources`` from the power grid of the first pass, and every one of
them lies on an M7 pin of route-2's LEF. Two VSS crossings fall where the VSS straps are cut at the keep-out and
have no feed point, and two VDD points sit at y 116.946, where the cut VDD straps resume.

The limit of 3% applies to the sum of the block's drop and the SoC grid's drop. The analysis ran at TT (0.7 V) with
the power of the workload run, 60.9 mW, so 3% is 21 mV.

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
     - sign-off run
   * - VSS
     - 5.78
     - 0.83%
     - 15.22 mV (2.17%)
     - sign-off run

The drop rests on the SRAM power of the typical-only fakeram views, so it is an estimate.

Power
-----

Power comes from the sign-off run at TT (0.7 V, 25 C), with the activity of the workload bench run over
97,472.5 ns. The SRAMs' figures are estimates, since the fakeram views are typical only and charge a fixed energy
per clock edge.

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
     - sign-off run
   * - SRAMs, eight macros (estimate)
     - 24.2
     - 39.7%
     - sign-off run
   * - clock network
     - 12.8
     - 21.0%
     - sign-off run
   * - sequential cells
     - 13.3
     - 21.8%
     - sign-off run
   * - combinational cells
     - 10.7
     - 17.5%
     - sign-off run
   * - leakage, all of it
     - 1.23
     - 2.0%
     - sign-off run
   * - leakage of the SRAMs (estimate)
     - 1.03
     - 1.7%
     - sign-off run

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
     - leakage run
   * - standard cells
     - 1.45
     - 58.5%
     - leakage run
   * - SRAMs, eight macros (estimate)
     - 1.03
     - 41.5%
     - leakage run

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
input inverted at scan_out. The chains are cut from placement order into parts of equal length, eight on clk and
one on pclk.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 28 16 20

   * - chain
     - clock
     - flip-flops
     - scan_out against scan_in
     - buffers
     - run
   * - 0
     - clk
     - 1,641
     - inverted
     - 718
     - checks
   * - 1
     - clk
     - 1,641
     - inverted
     - 1,088
     - checks
   * - 2
     - clk
     - 1,641
     - inverted
     - 961
     - checks
   * - 3
     - clk
     - 1,642
     - true
     - 965
     - checks
   * - 4
     - clk
     - 1,641
     - inverted
     - 787
     - checks
   * - 5
     - clk
     - 1,641
     - inverted
     - 830
     - checks
   * - 6
     - clk
     - 1,641
     - inverted
     - 685
     - checks
   * - 7
     - clk
     - 1,642
     - true
     - 855
     - checks
   * - 8
     - pclk
     - 436
     - true
     - 52
     - checks

The shift simulation of the final netlist (``make scan-shift``) passes in the checks, and it measures each chain's
delay and polarity as listed. The check keeps no report, so the figures were read from a second run of its script on
the same netlist.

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

In the sign-off run the shift mode meets setup with 661.0 ps of slack at SS and misses hold at FF on the same
endpoints as the functional mode, among them scan inputs in u_mv_out and u_sequencer. The constraints have no
capture mode (scan_en at 0 with test_mode at 1), so capture timing has not been checked.

Views
-----

``make gds views`` runs the final stage on the routed database and writes every view, after any earlier stage
whose inputs have changed. ``make signoff`` does the same before its run. The final stage reads ``8_route.odb``
unless ``ECO=1`` is given, because the ECO stage is open. The files are in ``build/mctf``.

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

The area in the Liberty views (24,136.080 um2) is not the area of the outline, which must be taken from the LEF.
The figures that rest on estimates are the SRAM timing in both Liberty views, the SRAM power and leakage, and the IR
drop.

Open items
----------

The first six rows are the items of ``signoff/pending``, where the sign-off command judges them. The ECO stage
(``flow/eco.tcl``) mends the setup, hold and slew misses and reroutes the nets at the router markers, but its router
run ended in a segmentation fault, so none of it is in the views.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - item
     - figure
     - run
   * - setup at SS
     - -7.2 ps at 2 of 28,138 endpoints (engine_rf_row[12] into u_engine[3].center), TNS -12.6 ps, all inside the
       block
     - sign-off run
   * - hold at FF
     - -9.5 ps at 28 endpoints (worst block_vx[19] into u_mv_out.record_vx[19]), TNS -112.8 ps, in both modes. One
       starts at the port mv_ready (-1.0 ps).
     - sign-off run
   * - clock slew
     - 106 ps against 60 ps at TT on 2 of 13,574 clock pins (u_filter.extract_center and one more), not yet
       traced
     - sign-off run
   * - slew
     - 8 pins at SS and TT and 22 at FF over the 320 ps limit, by at most 20 ps
     - sign-off run
   * - router markers
     - 3 metal spacing markers against the keep-out's routing obstruction, on M2 at (83.370, 100.017) and on M5
       at (90.540, 116.692) and (99.132, 116.692). The kit's DRC deck finds nothing in the GDS, where the
       obstruction is not drawn.
     - sign-off run
   * - cell count
     - 98,463 cells after synthesis against about 50,000 in the requirements. The plan now gives about 100,000,
       and the locked limits hold synthesis to 150,000.
     - sign-off run
   * - SRAM power
     - u_cb_win draws 2.998 mW against the 3 mW that the requirements give for IR analysis
     - sign-off run (``make check-sram-power``)
   * - payload after reset
     - m_axis_tdata, m_axis_tuser, mv_data and apb_prdata are undefined until their first transfer
     - checks
   * - commit during a core reset
     - the new behavior under Resets is not yet in the views
     - route-2
   * - keep-out in the LEF
     - the LEF obstruction covers the keep-out on M1 to M7
     - final
   * - north edge of the LEF
     - the LEF obstruction ends at y 192.371, 2.029 um below the north edge
     - final
   * - capture timing
     - no mode of the constraints times capture with test_mode at 1
     - constraints
   * - surviving mutants
     - two control mutants in mctf_sad_engine survive, which has no effect on integration
     - sign-off run
