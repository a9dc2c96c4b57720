Third pass: closure
===================

The third pass rebuilds the layout from synthesis with the changes that route-2 called for, and makes the ECO stage
work. This page keeps the runs that decided something on the way, in the order they were made.

Why the ECO router failed
-------------------------

route-2's ECO database reported 1,378,303 markers at 30% of the router's first pass, where a whole new route of the
same design had 6,628. Each trial below routed a database in a session of its own (6 or 8 threads) and was stopped
once the first pass had reported 30%. All started from ``8_route.odb`` of route-2.

===========================================================  ========================
database routed                                              markers at 30%, pass 0
===========================================================  ========================
route-2 unchanged, fill in place                             114
route-2 after ``global_route -start_incremental`` and
``-end_incremental`` with nothing changed                    114
route-2 after ``extract_parasitics`` in the same session      1,381,847
ECO database (repair in the session of the extraction)       1,378,303
ECO database with the fill put back before routing           1,378,234
===========================================================  ========================

The extraction is the cause. OpenRCX rewrites the routed wires of the database as it extracts them, and the router
then reads them back as a block full of markers. The repair itself, the incremental global route and the missing
fill had nothing to do with it. The ECO stage now extracts in a session of its own (``flow/eco_extract.tcl``, which
writes only the SPEF), and ``flow/eco.tcl`` reads the untouched routed database with that SPEF. The fill goes back
before the router, as in the route stage. The segmentation fault of the earlier split run was not reproduced and
its cause was not found; the stages now keep the tool's standard output and error in their logs, so the next crash
leaves its trace there.

Correlation of global route with extraction
-------------------------------------------

To set the repair margins of the global-route stage from measurement, the final netlist of route-2 was timed twice
in one session (4 threads): with parasitics estimated from a fresh global route of ``7_groute.odb``, and with the
SPEF extracted from its routed layout. For the 500 endpoints with the least extracted slack, the change from the
estimate to the extraction was:

=====================  ==========  ==============  ========  ================  ==========
check                  worst (ps)  5th percentile  median    95th percentile   best (ps)
=====================  ==========  ==============  ========  ================  ==========
setup at SS            -57.5       -36.9           -3.0      +16.2             +25.3
hold at FF             -20.9       -10.1           -1.3      +1.1              +6.4
=====================  ==========  ==============  ========  ================  ==========

The worst setup endpoints of route-2 lost about 40 ps each (``u_engine[3].center[13]`` went from +35.7 to -7.2,
``fill_window_wdata[88]`` from +41.9 to +1.6), and the worst hold endpoints about 20 ps (``u_mv_out.record_vx[19]``
from +10.8 to -9.5). The global-route stage now repairs setup with 15 ps of margin, hold with 5 ps and slew with
20%, the clock-tree stage repairs setup with 20 ps on placement parasitics, where repair is quick, and the ECO stage
takes what extraction still shows. Eight slew pins at SS were over the limit after extraction, all on long nets
from x1 flip-flops (``u_engine[1].center[79]``), up to 10 ps over.

Register-file read and useful skew
----------------------------------

The select of each register-file read port is now registered one-hot, four copies a port, inside
``mctf_regfile`` (commit ``476ed09``). At placement the read itself, from the select flops to the engines'
``center`` registers, kept +329 to +454 ps (``scripts/regfile_read_slack.tcl`` on ``5_place.odb`` with the placement
estimate)::

    port 0   64 select flops  read   368.59 ps to u_engine[0].center[15]$_DFFE_PP_/D  select load   101.23 ps
    port 2   64 select flops  read   328.99 ps to u_engine[2].center[82]$_DFFE_PP_/D  select load    22.14 ps
    port 3   64 select flops  read   332.03 ps to u_engine[3].center[29]$_DFFE_PP_/D  select load    -8.68 ps

The critical part moved to the load of the selects, from the engines' next-row logic. After the tree (cts-3a) it
lost 90 ps of skew: the engines' registers hang on their gated branches and were clocked at about 483 ps at SS,
the selects on ungated leaves at about 393 ps. groute-3a read -62.6 ps before repair and -11.5 ps after it, on
``u_engine[3].row_index[0]`` into ``u_regfile/g_port[3].g_slice[2].select[15]``. ``flow/cts.tcl`` now puts two
BUFx2 in front of the selects' clock pins on each of the 40 leaves that clock them, which delays their edge by
about 60 ps and takes it from the read, which had 330 ps to spare.

=====================================  ===========  ===========
figure                                 groute-3a    groute-3b
=====================================  ===========  ===========
setup at SS before repair (ps)         -62.6        -4.2
setup at SS after repair (ps)          -11.5        +14.5
hold at FF after repair (ps)           +5.2         +6.1
cells added by repair                  84           52
=====================================  ===========  ===========

Both were made on the core of the second pass (228.096 x 190.080 um) and stopped there, because the outline
changed next.

Outline
-------

The one-hot select took 2% of the cell area away (synthesis: 97,420 cells and 11,949 um2 against 98,463 and
12,235), which left 52.94% utilization at the floorplan on the frozen core, outside the 54% +/- 1 that the
floorplan check holds. The frozen outline allows a die of 44,900 to 45,182 um2 at 1.194 to 1.206 width over
height, so the core lost six sites and three rows: 227.772 x 189.270 um, die 232.092 x 193.590 um (44,931 um2,
1.199), 53.24% at the floorplan. A smaller die is not allowed, and this is as close to 54% as the outline gets. The
north row of SRAMs is now placed on the row grid below the core's top edge, since ``place_macro`` snapped it 0.2 um
over the edge on the first try.

Scan chains and hold buffers
----------------------------

The chains are now stitched by clock gate: the flops of each gate form one group, the ungated flops one group per
vertical strip, and the groups are taken strip by strip, so neighbors on a chain share a branch of the tree
where they can. On the clock tree of the same netlist and core (cts-3a against cts-2 of the second pass, which had
the older RTL and 1.6% fewer flops), hold repair at 15 ps of margin found 4,665 endpoints under it instead of 5,919
and inserted 5,684 buffers instead of 6,784.

place-4 to groute-4
-------------------

``make groute THREADS=10`` on the new core (commit ``df7a9ed``): synthesis 97,420 cells, place-4 at 54% with the
chains stitched by gate (eight clk chains of 1,679 or 1,680 flops, 436 on pclk; the floorplan check holds them),
cts-4 with 5,544 hold buffers (cts-2: 6,784 at the same margin on the older netlist) and the select clock pins on
82 skew buffers over 41 leaves. One register was moved off a branch net of the tree.

groute-4 read -54.1 ps before repair and -14.6 ps (TNS -51.9 ps) after it, no overflow (M3 at 31% of its
tracks), hold at FF +5.0 ps. The worst path now enters at ``m_axis_tready``, which is timed against
``u_engine[1].capture_valid``, the reference register that the port budgets take from the mean arrival. Its gated
branch came out of global routing at 539 ps against a mean of 444 at the clock tree (``u_engine[1].u_gate.u_icg``
drives its 9 fF at a 114 ps slew), and the tready fanout to the 130 output registers takes about 300 ps::

    470.00 1008.67 v input external delay
    ...
      36   28.80   84.17   46.05 1136.09 ^ place6740/Y (BUFx4f_ASAP7_75t_SL)
     130   90.70   46.34   39.67 1210.25 v place6670/Y (BUFx24_ASAP7_75t_SL)
                                 -14.58   slack (VIOLATED)

Detailed routing was started on groute-4 as it stood, with the ECO stage to take this miss on extracted parasitics.

route-3: the keep-out's obstructions on the routing grid
--------------------------------------------------------

For route-2's three markers, ``flow/floorplan.tcl`` had grown each layer's obstruction outward onto that layer's
routing grid (its own tracks, and the tracks of the layers above and below for its line ends), so that no edge fell
between grid lines. That made the keep-out's edges differ from layer to layer by up to 0.16 um, and moved them to
within 0.28 um of the rows' ends. route-3 on groute-4, with no pass limit, converged until pass 5 and then stalled
at the keep-out's west corners::

    Completing 100% with 96 violations.     (pass 5)
    Completing 100% with 66 violations.     (pass 6, 10 minutes)
    Completing 100% with 65 violations.     (pass 7, 17 minutes)

All 96 markers of the pass-5 report lay within 10 um of the keep-out's west side, 62 of them at its south-west
corner (M3 to M7: shorts and end-of-line keep-out against the staggered obstruction edges and the wires between
them). The run was stopped in pass 8 after 2 hours 15 minutes, and the growth was taken out again: every layer is
blocked over the keep-out box exactly, as in route-2. Since route-2 reached its three markers by pass 10 and
route-1 spent 54 more passes on the same three, the router again stops after pass 16, and the ECO stage routes the
nets at any marker left without a pass limit.


place-5 to groute-5
-------------------

With the keep-out's obstructions back on the exact box (commit ``e0ac61b``), ``make groute THREADS=12`` rebuilt the
layout from the floorplan. Placement and the tree came out as in place-4 and cts-4 (the obstructions change only
routing): -13.3 ps at placement with ideal clocks, +6.7 ps setup and +6.4 ps hold at FF after the tree, 5,544 hold
buffers, 82 skew buffers on 41 leaves. groute-5 read -54.1 ps before repair and -14.5 ps (TNS -50.9 ps) after it, on
the same m_axis_tready paths as groute-4, with hold at FF at +5.0 ps and no overflow. Detailed routing (route-4) was
started on it at 21:28.

Scan shift on cts-5
~~~~~~~~~~~~~~~~~~~

``make scan-shift-cts`` on ``6_cts.odb`` of the new netlist (94 s of simulation, 3,488 shift cycles) shifted every
chain with its traced length and polarity: eight clk chains of 1,679 or 1,680 flops (inverted where the length is
odd) and 436 on pclk. It still reports FAIL on each chain, because at this stage every ``scan_out`` net also keeps the
tie cell and buffer of the synthesized netlist as a second driver, which the route stage removes (route-2's final
netlist passed the same check). The check was run again on the final netlist only in the second pass.

route-4
-------

route-4 on groute-5 (``make route``, 12 threads) ran from 21:28 to 23:18, 1 hour 45 minutes in the router (route-2:
1 hour 20 minutes, with 6,784 hold buffers from the tree against 5,544 here), at a peak of 38.8 GB. It stopped after
pass 16 with two markers, both beside the keep-out's west side::

    Completing 100% with 25654 violations.   (pass 0)
    Completing 100% with 4320 violations.    (pass 1)
    Completing 100% with 87 violations.      (pass 4)
    Completing 100% with 4 violations.       (pass 8)
    Completing 100% with 2 violations.       (pass 16)

    violation type: Metal Spacing   net _006606_ against the keep-out's obstruction, M2, (83.255, 110.232)
    violation type: Metal Spacing   net _041101_ against VDD, M3, (83.697, 95.293)

eco-1: the ECO stage on route-4
-------------------------------

``make eco`` on route-4 first stopped in ``flow/eco.tcl``::

    eco: 3 nets at router markers: _006606_ _041101_ VDD
    Error: eco.tcl, 171 2 of the 3 marker nets found in the database

The router's report names the supply net beside ``_041101_``, whose special wires the stage must not destroy. Supply
nets are now left out of the marker list, and the signal net beside them is routed again (commit ``fa45a9d``). The
second attempt ran the extraction (4 minutes), the repair session and the router::

    eco: routed ss max wns 13.38 tns 0.00 ff min wns 0.90 tns 0.00
    eco: 5 cells added, 0 resized, 0 removed
    eco: wires of 6 nets destroyed

The router took 50 minutes 50 seconds at a peak of 38.7 GB. Its first pass ended with one marker, the M3 spacing of
``_041101_`` against the VDD via stack at the foot of the M5 strap that stops at the keep-out's south-west corner.
That marker flipped between a short and a spacing marker until pass 27, which ended with none. The final stage then
read +12.69 ps setup at SS and +3.74 ps hold at FF on its own extraction.

Whole sign-off run on eco-1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-run`` on the final database of eco-1 took 31 minutes::

    SIGNOFF FAIL mctf (not signed off): 24 passed; failed: routing, slack, clocks, electrical

Routing, slack and electrical failed only because their rows in ``signoff/pending`` were stale: nothing failed
under them (setup +12.7 ps at SS, hold +3.7 ps at FF, no slew or routing marker). The clocks check failed on two
items that are real::

    fail port_skew/func/SS/clk: 0.066756 ns (at most 0.04705), u_engine[1].word2[55]$_DFFE_PP_/CLK at 0.4763,
         mean 0.4095; 2 of 599 port registers over
    fail slew/func/TT: 64.996 ps (at most 60), u_axis_in.hold_valid$_SDFFE_PN0P_/CLK; 2 of 13879 pins over

Both were traced on the final database at SS. ``u_engine[1].word2[55]`` ends scan chain 2 and
``u_engine[1].center[122]`` feeds a port; both sit four buffers below the clock gate of u_engine[1], whose ICGx1
drives its first buffer at an 87 ps slew. ``u_axis_in.hold_valid`` shares the leaf buffer
``clkbuf_leaf_40_clk_regs`` (BUFx8) with the clock pin of ``u_luma_win[1]``, about 100 um away, 47 fF in all. The
leaves of the other luma windows and of the output buffer carry their SRAM in the same way (123 to 171 ps at SS on
the SRAM pins). Every other check passed, among them drc, lvs, ir, power (82.6 mW with the added SRAM figures),
equiv, rtl, gatesim, bench, coverage and mutants.

Views on eco-1
~~~~~~~~~~~~~~

The views' check found that ``write_timing_model`` leaves every derate out of every arc (all 558 arcs came out
equal with and without the SDC's derates), writes only the late clock-to-output delay, and counts the output's
``set_load`` twice on the load axis (772.5 ps at 10 fF against 751.4 ps measured on ``m_axis_tvalid`` at SS).
``flow/views.tcl`` now reads derated copies of the cell and SRAM libraries as early and late libraries, carries the
net derates in early and late copies of the parasitics, writes the clock-to-output tables from the measured early and
late arrivals into ``mctf_<corner>.lib`` and ``mctf_<corner>_min.lib``, and drives the clock ports at the slew that
the SDC's driving cell gives them in the final timing.

=====================================  ===============  ===============  ===============  ===============
largest difference, model - flat (ps)  SS input setup   SS input hold    SS output setup  SS output hold
=====================================  ===============  ===============  ===============  ===============
views of route-2 as written            33.75            33.43            23.61            286.51
derates and early library (route-2)    -6.40            8.06             9.19             -8.01
the same on eco-1                      -8.44            10.26            11.47            -9.47
with the clock port slew (eco-1)       11.58            -9.77            -9.32            8.54
the same on eco-2                      11.50            -10.02           -9.32            8.54
=====================================  ===============  ===============  ===============  ===============

FF stays within 7.3 ps in the last row. What remains at SS is about 9 ps on every clk and pclk port, of opposite
sign with and without the clock slew. The check drives the model's lumped clock pin (10.7 fF on clk) through the
SDC's BUFx2, and that driver's delay there (27.4 to 30.3 ps at SS) is not its delay into the distributed clock net of
the layout. A scalar Liberty pin cannot carry that difference, so ``check_views`` stays open in ``signoff/pending``. Its
failing case, ``make test-views`` on eco-2's views, gave its four expected lines (a taller LEF, a pin off its edge,
an SS clock-to-output arc 50 ps slower and an FF early arc 50 ps faster).

eco-2: clock fixes in the ECO stage
-----------------------------------

``flow/eco.tcl`` now fixes both clock misses before its repair, by rules rather than by name:

* every register or SRAM clock pin above 75 ps at SS gets a stronger leaf buffer (BUFx8 to BUFx16f). The limit is
  60 ps at TT, and the SS slew read 1.43 times the TT figure at ``u_axis_in.hold_valid`` (92.7 against 65.0 ps).
* a register at a port whose clock arrives more than 1.5 times the port-skew limit after the mean of the port
  registers (late derated arrival on the flow's extraction, which read 102.5 ps where the sign-off command read 66.8
  at ``u_engine[1].word2[55]``) moves up its branch onto the first buffer input net that sees the clock by the mean.
  Only buffers are passed, so the register keeps its gated clock.

Estimated on eco-1's final database before the run, BUFx16f at ``clkbuf_leaf_40_clk_regs`` takes
``u_axis_in.hold_valid`` from 92.7 to 57.4 ps at SS. On eco-2 the rules picked five leaves and the two registers::

    eco: u_axis_in.hold_valid$_SDFFE_PN0P_/CLK at 92.7 ps at SS, clkbuf_leaf_40_clk_regs BUFx8_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
    eco: u_luma_win[0].u_ram/clk at 171.3 ps at SS, clkbuf_leaf_38_clk_regs BUFx8_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
    eco: clk 599 port registers, mean clock arrival 407.9 ps
    eco: u_engine[1].center[122]$_DFFE_PP_/CLK +100.9 ps, moves to clknet_2_0_0_u_engine[1].gclk
    eco: u_engine[1].word2[55]$_DFFE_PP_/CLK +102.1 ps, moves to clknet_2_0_0_u_engine[1].gclk
    eco: 15 cells added, 5 resized, 0 removed
    eco: wires of 24 nets destroyed

Repair then added 4 buffers for slew and 11 for hold, and 24 nets lost their wires. The router ran 56 minutes 48
seconds at a peak of 38.6 GB and ended its first pass with no marker. Its log lost its first part, because a second
``make`` started the same stage beside it and truncated the file; the router itself ran undisturbed, and the repair
log of that second start gave the same ``eco:`` lines as the first. The final stage read::

    worst setup ss 13.91
    worst hold ss 16.29
    worst setup ff 148.17
    worst hold ff 0.69

==========================  ===========  ===========
final stage, flow's timing  eco-1        eco-2
==========================  ===========  ===========
setup at SS (ps)            +12.69       +13.91
hold at FF (ps)             +3.74        +0.69
cells added by the ECO      5            15
leaves upsized              0            5
clock pins moved            0            2
==========================  ===========  ===========

The sign-off command's checks of slack and clocks alone on eco-2 (``signoff run signoff/mctf.toml --only
clocks,slack``, 10 minutes) then passed::

    PASS  slack        39 of 39 items passed, 225 s
    PASS  clocks       16 of 16 items passed, 610 s
    figures: period_ns=0.941 setup_slack_ns=0.013911 hold_slack_ns=0.000688

On eco-2 the register-file read keeps +232.4 to +358.2 ps after routing (``scripts/regfile_read_slack.tcl`` on the
final database and SPEF), and the worst select load, ``u_engine[3].state`` into the port-3 selects, +25.6 ps.
