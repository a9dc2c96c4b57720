Qiqihar-MCTF integration
========================

mctf is the motion-compensated temporal prefilter of the encoder SoC, delivered as one flat ASAP7 hard macro with
eight SRAM macros. Its datapath runs on clk at 941 ps (1.0625 GHz at SS) and its APB registers on pclk at 5 ns, and
the two clocks are asynchronous. The block has clock gating and full scan in nine chains. This page gives what the
SoC needs to place, connect, clock, supply and test it. What is seen at the ports and registers is specified in
:doc:`interface`.

The layout for release is eco-4 of release 1.0.1 (commit ``900737d``, RTL ``476ed09``). It was made and signed off
by one ``make signoff`` from an empty build folder, which ended in SIGNOFF PASS with every project check passing (run
record Release 1.0.1), and every figure of the final layout on this page comes from that build. Where they were
compared, its figures are the same as those of eco-2, the layout of release 1.0.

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
   * - place-5
     - ``476ed09``
     - placement of the third pass, by the flow of commit ``e0ac61b``, read from its power grid database
       (``3_pdn.odb``) and its global placement log
   * - reset simulation
     - ``476ed09``
     - four-state reset simulation of the synthesized netlist (``make reset-xsim``)
   * - release 1.0.1 run
     - ``476ed09``
     - ``make signoff`` from an empty build folder in a clean clone of commit ``900737d``. It built every stage up
       to eco-4 final, ran the whole sign-off command in both modes (SIGNOFF PASS, 27 checks passed) and then the
       six project checks, which all passed. The sign-off command with ``--release`` on the same build also ended in
       SIGNOFF PASS (29 checks passed).
   * - route-7
     - ``476ed09``
     - detailed routing in the release 1.0.1 run, which left 2 router markers beside the keep-out after pass 16
   * - eco-4
     - ``476ed09``
     - the ECO stage on route-7 in the release 1.0.1 run (``flow/eco.tcl``, router by ``flow/eco_route.sh``). The
       leaf buffers clkbuf_leaf_38_clk_regs, clkbuf_leaf_40_clk_regs, clkbuf_leaf_74_clk_regs,
       clkbuf_leaf_96_clk_regs and clkbuf_leaf_185_clk_regs were upsized from BUFx8 to BUFx16f, because register
       and SRAM clock pins behind them were over 75 ps at SS, and u_engine[1].word2[55] and u_engine[1].center[122]
       moved up their gated branch onto clknet_2_0_0_u_engine[1].gclk. Repair added 4 buffers for slew and 11 for
       hold, 24 nets were routed again, and the router cleared every marker in 28 passes.
   * - eco-4 final
     - ``476ed09``
     - final database, GDS, hand-off views and final timing of eco-4 in the release 1.0.1 run, by
       ``flow/final.tcl`` and ``flow/views.tcl`` of commit ``900737d``
   * - eco-4 views check
     - ``476ed09``
     - the views of eco-4 final against flat timing of its layout (``make check-views`` on the build of the release
       1.0.1 run)
   * - eco-4 figures
     - ``476ed09``
     - clock latency, latency of the port registers and leakage of eco-4 final (``make integration-figures`` on the
       build of the release 1.0.1 run, ``scripts/integration_figures.tcl``, one session per corner)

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
     - eco-4 final
   * - LEF obstruction
     - M1 to M7 over (0, 0) to (232.092, 191.453), except the keep-out
     - eco-4 final

The LEF abstract shows the keep-out. The final stage cuts the keep-out box out of the obstruction on M1 to M7, and
the abstract has no obstruction on the vias V1 to V6, so the SoC tools see the box open for the monitor and its
wiring. Note that the abstract obstructs the threshold-voltage layers (LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP)
over the whole block, the keep-out included. The metal obstruction ends 2.137 um below the north edge, which leaves
that strip open to SoC routing on M1 to M7. This is listed under Open items.

Pins
----

The input stream enters on the west edge, the two output streams leave on the east edge, and APB, clocks, resets
and test ports sit on the south edge. Each signal pin is a rectangle on the die edge, 0.084 um deep and 0.024 um
wide, and neighboring pins are 0.096 um apart. The order along an edge is the pin placer's, not bit order, so the
exact places must be taken from the LEF (``views/mctf.lef``). Spans and positions are those of the pin centers, and
the LEF of eco-4 final gives the same counts, layers, sizes and spans as place-5.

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
     - 941 to the reset synchronizers and to the four outputs that they gate
     - no hold check
   * - every port in the shift mode
     - both
     - pclk for APB and chain 8, clk for the rest
     - 3,000
     - 0

For example, s_axis_tdata may arrive 425 ps after the mean clock arrival, which leaves the block 941 - 425 - 28 =
488 ps to its first register, and m_axis_tdata must leave the block within 941 - 470 - 28 = 443 ps of that arrival.
In functional use the constraints hold scan_en and test_mode at 0.

In the release 1.0.1 run every path meets its budget at SS, TT and FF. The worst setup path of the block is a port
path. It enters at m_axis_tready and reaches m_axis_tuser with 13.9 ps of slack at SS. The worst hold path at SS
also starts at a port, scan_in[8], with 16.3 ps of slack. At FF the worst hold path is inside the block (0.7 ps,
into u_engine[1].center[7]). The final timing of eco-4 reads the same figures on its own extraction, +13.91 ps of
setup and +16.29 ps of hold slack at SS and +148.17 ps and +0.69 ps at FF. The constraint checks of the sign-off
command (sdc, constrained) pass in the same run.

Input port
~~~~~~~~~~

A skid register and a holding register in front of the staging and window memories keep s_axis_tready off long
combinational paths. While the unit at the head has no free slot, the port still accepts up to two beats into these
registers and keeps them there until the slot is free, and after those two beats TREADY stays low until then. Every
center beat that the port stores takes two staging writes, so TREADY is low in the cycle after each of them. Beats
that the port drops after an input error or a core reset do not count, and TREADY can stay high during a gap in the
DMA's beats.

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
through the kit's ICG cells (23 of them in eco-4 final), with scan_en on their test enable.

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
     - 320.9 / 497.9
     - 366.1 / 409.8 / 488.1
     - 393.0 / 464.4
     - 409.8
   * - clk
     - FF
     - 194.6 / 314.5
     - 217.2 / 245.6 / 299.6
     - 241.7 / 305.5
     - 245.6
   * - pclk
     - SS
     - 101.2 / 130.2
     - 124.8 / 131.7 / 136.0
     - none
     - 131.7
   * - pclk
     - FF
     - 60.2 / 78.5
     - 71.4 / 76.1 / 79.5
     - none
     - 76.1
   * - run
     -
     - eco-4 figures
     - eco-4 figures
     - eco-4 figures
     - release 1.0.1 run

The registers and SRAM pins are timed on the layout with the functional constraints, so a BUFx2_ASAP7_75t_L drives
each clock port, and each figure lies midway between the early and late arrival. There are 13,438 registers on clk
and 441 on pclk. The Liberty figures are the model's own insertion delay from the clock pin, the min over the early
and the max over the late arcs, with the SRAM pins included. They leave out the driver, which the SoC's timing puts
in front of the model. At SS that driver adds 27.4 to 30.3 ps on clk when it drives the model's lumped pin (eco-4
views check), and a little more on the layout, where it sees the distributed clock net.

The registers at the ports sit close to the mean, as the table below shows. The block's timing of the port paths
already includes each register's offset from the mean, so the budgets hold as long as the SoC side is balanced to
the mean. The sign-off command limits that offset to 5% of the clk period (47.05 ps). In the release 1.0.1 run the
largest offset on clk is 43.6 ps at SS, 33.6 ps at TT and 28.3 ps at FF, all at u_axis_out.credits[0], which is
early. The table counts the flip-flops that a port's inputs reach or that drive its outputs.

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
     - 371.1 / 376.7 / 404.2
     - 222.6 / 227.1 / 247.1
     - eco-4 figures
   * - s_axis_tready
     - 2
     - 376.1 / 382.2 / 388.2
     - 227.3 / 229.7 / 232.1
     - eco-4 figures
   * - m_axis outputs
     - 132
     - 371.5 / 386.1 / 393.3
     - 221.9 / 231.2 / 236.4
     - eco-4 figures
   * - m_axis_tready
     - 267
     - 366.2 / 385.8 / 393.3
     - 217.3 / 231.0 / 236.5
     - eco-4 figures
   * - mv outputs
     - 39
     - 368.7 / 387.3 / 394.6
     - 219.8 / 232.0 / 236.6
     - eco-4 figures
   * - mv_ready
     - 44
     - 368.7 / 386.6 / 394.6
     - 219.8 / 231.4 / 236.6
     - eco-4 figures
   * - APB inputs
     - 432
     - 124.8 / 131.7 / 136.0
     - 71.4 / 76.1 / 79.5
     - eco-4 figures
   * - APB outputs
     - 19
     - 127.8 / 133.1 / 136.0
     - 74.3 / 77.3 / 79.5
     - eco-4 figures
   * - scan_in[7:0], functional mode
     - 8
     - 374.5 / 398.7 / 425.9
     - 223.6 / 238.3 / 250.5
     - eco-4 figures
   * - scan_out[7:0], functional mode
     - 8
     - 385.9 / 402.1 / 433.3
     - 231.0 / 240.6 / 256.3
     - eco-4 figures
   * - scan_in[8], functional mode
     - 1
     - 135.7
     - 79.2
     - eco-4 figures
   * - scan_out[8], functional mode
     - 1
     - 133.8
     - 77.4
     - eco-4 figures

Resets
------

Each domain has its own active-low reset, rst_n for clk and presetn for pclk. A reset is released through a
two-flop synchronizer, so the SoC may release it at any time. The SoC must keep each reset asserted for at least 8
cycles of its clock with that clock running, because every flip-flop behind the synchronizers has a synchronous
reset or none. Either reset can be applied alone.

The outputs s_axis_tready, m_axis_tvalid and mv_valid fall as soon as rst_n falls, and apb_pready as soon as
presetn falls, without waiting for a clock edge. Each is gated by the output of its reset synchronizer, which the
reset forces low directly. Where a connected block stays out of reset, the SoC must therefore assert rst_n from a
register on clk and presetn from one on pclk, as the constraints time them.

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
     - apb_pready is low. The commit request is cleared, and the shadow registers keep their values. The core
       runs on.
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

The feed points were generated by ``make power-sources`` from the power grid of place-5, and every one of
them lies on an M7 pin of place-5. Two VSS crossings fall where the VSS straps are cut at the keep-out and have no
feed point, and two VDD points sit at y 116.811, where the cut VDD straps resume.

The limit of 3% applies to the sum of the block's drop and the SoC grid's drop. The IR analysis of the release
1.0.1 run uses TT (0.7 V) and the power of the workload run, 82.6 mW with the SRAM figures of Power, so 3% is 21 mV.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 20 28 18

   * - rail
     - block drop (mV)
     - of 0.7 V
     - left for the SoC grid
     - worst at
     - run
   * - VDD
     - 5.03
     - 0.72%
     - 15.97 mV (2.28%)
     - clkbuf_4_12__f_u_engine[0].gclk (69.444, 153.630)
     - release 1.0.1 run
   * - VSS
     - 6.42
     - 0.92%
     - 14.58 mV (2.08%)
     - u_outbuf.u_ram (221.572, 22.944)
     - release 1.0.1 run

Power
-----

Power comes from the release 1.0.1 run at TT (0.7 V, 25 C), with the activity of the workload bench run over
97,472.5 ns. The SRAMs' figures are estimates, since the fakeram views are typical only and charge a fixed energy
per clock edge. On top of its view, each SRAM is charged 3 mW (256x128) or 2 mW (256x64), the figures that the
requirements give for IR (``macro_mw`` in ``signoff/mctf.power.toml``). These 22 mW are in the total, in the SRAM row
and in the IR analysis above. The last row gives the total from the views alone.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - power at TT on the workload
     - mW
     - share
     - run
   * - total
     - 82.59
     - 100%
     - release 1.0.1 run
   * - SRAMs, eight macros, with 3 or 2 mW added (estimate)
     - 46.16
     - 55.9%
     - release 1.0.1 run
   * - clock network
     - 13.32
     - 16.1%
     - release 1.0.1 run
   * - sequential cells
     - 13.67
     - 16.6%
     - release 1.0.1 run
   * - combinational cells
     - 9.44
     - 11.4%
     - release 1.0.1 run
   * - leakage, all of it
     - 1.27
     - 1.5%
     - release 1.0.1 run
   * - leakage of the SRAMs (estimate)
     - 1.03
     - 1.2%
     - release 1.0.1 run
   * - total without the added SRAM figures, SRAMs 24.16 mW of it
     - 60.59
     -
     - release 1.0.1 run

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - leakage at SS (0.63 V, 100 C)
     - mW
     - share
     - run
   * - total
     - 2.67
     - 100%
     - eco-4 figures
   * - standard cells
     - 1.64
     - 61.4%
     - eco-4 figures
   * - SRAMs, eight macros (estimate)
     - 1.03
     - 38.6%
     - eco-4 figures

The figures session reads the final database in OpenROAD with the SS Liberty of the LVT and SLVT cells and the two
fakeram views, and sums the leakage of every instance at the tool's default signal probabilities. The RVT cells of
the layout are taps, fillers and decaps, which have no Liberty. The fakeram views give 0.129 mW a macro at any
corner, because they have no SS data. The same session with the TT Liberty gives 1.23 mW, against the 1.27 mW of
the release 1.0.1 run with the workload's activity.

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

place-4 gave the same lengths, and its floorplan check traces the chains. The polarity follows from the length. In
the release 1.0.1 run the shift simulation (``make scan-shift``) shifted every chain of the final netlist of eco-4
with this length and polarity (3,488 shift cycles).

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

In the release 1.0.1 run the shift mode meets setup with 727.5 ps of slack at SS and hold with 0.7 ps at FF. The
constraints have no capture mode (scan_en at 0 with test_mode at 1), so capture timing has not been checked.

Views
-----

``make gds views`` runs the final stage and writes every view, after any earlier stage whose inputs have changed.
``make signoff`` does the same before its run. The final stage reads the database of the ECO stage unless ``ECO=0``
is given. The views of eco-4 were made from its ECO database, and the files are in ``build/mctf``. The GDS of eco-4
final holds all 259,731 cells of its database.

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
   * - Liberty, late
     - ``views/mctf_ss.lib``, ``views/mctf_ff.lib``
     - ``make views``
     - timing model of the final database and SPEF at one corner per session (``flow/views.tcl``), read with
       ``read_liberty -max``
     - the SRAM arcs, from the typical views at both corners
   * - Liberty, early
     - ``views/mctf_ss_min.lib``, ``views/mctf_ff_min.lib``
     - ``make views``
     - the same model with the early clock-to-output delays, read with ``read_liberty -min``
     - the SRAM arcs, as above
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

OpenSTA's ``write_timing_model`` leaves the constraints' derates out of every arc and writes one clock-to-output
delay for both sides. The views stage therefore times the model on derated copies of the cell and SRAM libraries
(5% early and late, 10% on the SRAMs) and on early and late copies of the parasitics, whose resistance carries the
net derate. The clock-to-output tables of both libraries hold the early or late delay measured at the constraints'
10 fF output load, with the slope of the written table around it. The model is written without input drivers, but
each clock port is characterized at the slew that the SDC's BUFx2 gives it in the final timing
(``reports/9_final_<corner>_clock_ports.txt``). For eco-4 that is 67.6 ps early and 73.0 ps late (rising) on clk at
SS and 34.6 and 36.8 ps at FF, and 42.4 and 44.4 ps on pclk at SS and 21.0 and 21.9 ps at FF.

The area in the Liberty views (23,943.285 um2 for eco-4) is not the area of the outline, which must be taken from
the LEF. The figures that rest on estimates are the SRAM timing in every Liberty view, the SRAM power and leakage,
and the IR drop.

``make check-views`` compares the port slack of each Liberty model, placed alone under the functional constraints,
with flat timing of the layout, against a tolerance of 10 ps. On eco-4 it fails three comparisons at SS, the setup
of s_axis_tdata (11.50 ps) and of s_axis_tdest (10.14 ps) and the hold of s_axis_tdest (-10.02 ps), and FF stays
within 7.31 ps. Its summary lines are below (slack in ps, difference model minus flat).

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 14 14 20 18

   * - corner
     - paths
     - check
     - model
     - flat
     - largest difference
     - run
   * - SS
     - input
     - setup
     - 21.45
     - 13.91
     - 11.50
     - eco-4 views check
   * - SS
     - input
     - hold
     - 12.00
     - 16.29
     - -10.02
     - eco-4 views check
   * - SS
     - output
     - setup
     - 85.33
     - 93.62
     - -9.32
     - eco-4 views check
   * - SS
     - output
     - hold
     - 84.35
     - 77.40
     - 8.54
     - eco-4 views check
   * - FF
     - input
     - setup
     - 153.06
     - 148.17
     - 6.79
     - eco-4 views check
   * - FF
     - input
     - hold
     - 4.38
     - 7.86
     - -7.31
     - eco-4 views check
   * - FF
     - output
     - setup
     - 246.29
     - 252.53
     - -7.18
     - eco-4 views check
   * - FF
     - output
     - hold
     - 39.46
     - 34.27
     - 5.98
     - eco-4 views check

At SS the model differs from the layout by 7.0 to 11.5 ps on the clk ports and by 3.0 to 9.6 ps on the pclk
ports. It is optimistic on input setup and output hold and pessimistic on the other two. As far as it is known, the cause is the clock driver. The check drives the model's
lumped clock pin capacitance (10.7 fF on clk) through the SDC's BUFx2, while on the layout the same driver sees the
distributed clock net, so the driver's delay differs by about 9 ps at SS. A scalar Liberty pin cannot express this.
On eco-4 every slack of the model is positive, and its hold slack on the inputs is lower than that of the layout,
so the SoC's timing with the model errs on the safe side for input hold.

Open items
----------

Every check of the sign-off command passes on eco-4 (release 1.0.1 run). ``signoff/pending`` holds two rows, the
views check and the cell count. Both are the project's own items, which the sign-off command does not judge.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - item
     - figure
     - run
   * - Liberty views
     - differ from flat timing by up to 11.50 ps at SS against the 10 ps tolerance in three comparisons on
       s_axis_tdata and s_axis_tdest, FF within 7.31 ps (see Views)
     - eco-4 views check
   * - cell count
     - 97,420 cells after synthesis against about 50,000 in the requirements. The plan gives about 100,000, and
       the locked limits hold synthesis to 150,000.
     - synthesis
   * - payload after reset
     - m_axis_tdata, m_axis_tuser, mv_data and apb_prdata are undefined until their first transfer
     - reset simulation
   * - north edge of the LEF
     - the LEF obstruction ends at y 191.453, 2.137 um below the north edge
     - eco-4 final
   * - capture timing
     - no mode of the constraints times capture with test_mode at 1
     - constraints
