Rebuild from an empty build folder
==================================

Release 1.0 signed off eco-2, but its release run reused the build folder in which eco-2 had been made, so the flow
rebuilt nothing. This page records what happened when the layout was rebuilt from an empty build folder, what we
found behind it, the changes of commits ``d970dc5`` and ``cca19b3``, a rebuild of ``cca19b3`` that did not finish,
and the rebuild of ``900737d`` that gave SIGNOFF PASS and became release 1.0.1.

The rebuild of release 1.0
--------------------------

A clean clone of ``f3eddb6`` (the files of ``a99d75e`` plus run records) with no build folder ran ``make signoff``
from 04:51 to 09:42 UTC on 2026-12-21 and stopped with exit status 2 in the ECO stage's router. It made no sign-off
run, GDS or views. Its figures, beside those of the runs in the working build:

=====================================  ==================================  ==========================
item                                   rebuild                             recorded run
=====================================  ==================================  ==========================
placement, WNS / TNS (ps)              -13.25 / -220.87                    place-5, the same
global route after repair (ps)         -14.48 setup at SS, +5.01 hold      groute-5, the same
detailed route, end of pass 0          25,654 markers                      25,654 (route-4)
end of pass 1                          4,400                               4,320
end of pass 4                          109                                 87
end of pass 16                         1 (``_006606_`` on M2 against the   2 (``_006606_`` among
                                       keep-out at 83.255, 112.734)        them)
router time, 12 threads                2 h 56 min, peak 39.3 GB            1 h 45 min, 38.8 GB
routed timing (ps)                     +24.29 setup at SS, +3.71 hold      +13.38, +0.90
ECO repair                             8 leaf upsizes, 2 port registers    eco-2: 8 upsizes, 2 moved,
                                       moved, 13 slew misses, 14 cells     0 slew misses, 15 added,
                                       added, 5 resized, 24 nets           5 resized, 24 nets
ECO router                             555, 195, then DRT-1231 in pass 2   eco-2: clean in one pass
=====================================  ==================================  ==========================

The router's stop read::

    [ERROR DRT-1231] Pin u_filter.feed\[283\]$_DFFE_PP_/SE does not have access point
    Error: eco_route.tcl, 31 DRT-1231

``u_filter.feed[283]`` keeps its place through the ECO, and the cells beside it in its row are the same in the
routed and the ECO-placed databases, apart from the fill that the stage takes out and puts back.

Causes and fixes
----------------

The router does not repeat itself
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rebuild's router gave the same 25,654 markers as route-4 at the end of pass 0 and different counts from pass 1
on, with the same thread count (12) and the same stage script. Its global-route database matched groute-5 in every
figure printed, but the two were not shown to be the same database: groute-5 was made with ``make groute
THREADS=12`` in the working build, and the rebuild's stages ran at 8 threads under ``make signoff``, and the
rebuild's databases were not kept, so the two could not be compared byte for byte.

To see whether the router repeats itself, a 9,833-instance block made from ``mctf_sad_engine`` with the stock flow
(73% utilization after global route, no overflow) was routed six times from one global-route database, each in a
session of its own with ``detailed_route -verbose 1``:

=======  ====  ==============================  ========  ==========  ======  ===============
threads  runs  markers after passes 0 to 4     final     wire (um)   vias    routed DEF
=======  ====  ==============================  ========  ==========  ======  ===============
4        3     2,209, 272, 179, 1, 0           0         30,770      82,574  one hash for all
2        1     the same                        0         30,770      82,574  the same
1        2     the same                        0         30,770      82,574  the same
=======  ====  ==============================  ========  ==========  ======  ===============

Every pass of every run matched, and the routed databases were byte-identical, across thread counts too, with
the machine's load varying between runs. So the router repeated itself on this block, and we have not shown that it
diverges on its own at full size. That block was 25 times smaller than mctf, routed at 4 threads at most, and ran
without the stage's pass limit, maze log and fill in the same session. What made the full-size routes differ was not
found.

The databases of the stages before routing do depend on the thread count. From one power-grid database of the
grown-box floorplan below, global and detailed placement gave byte-identical databases at 8 and 12 threads, but
the clock tree stage did not: at 12 threads one hold buffer (``hold15442``, BUFx2) was placed mirrored (FS against
S), since the stage ends with legalization and ``optimize_mirroring``. At 8 threads the clock tree and global-route
databases were byte-identical to those of route-5's run (below), made from the same commit at 8 threads. groute-5 had been
made with ``make groute THREADS=12`` and the rebuild at 8 threads, so route-4 and its rebuild started from different
databases. Commit ``cca19b3`` therefore runs every stage that writes the layout at ``LAYOUT_THREADS`` (8) whatever
``THREADS`` is, and each stage's stamp holds its thread count, so a stage made at another count is made again.

That is not the whole story. route-6, the route of the second rebuild (of ``cca19b3``, below), started from a global route made by the same
scripts as the rebuild's at 8 threads, on another machine of the same kind, and gave the same slack after repair
(-14.48 ps setup at SS, +5.01 ps hold at FF). Its router ended pass 0 with 25,522 markers, against
25,654 for both route-4 and the rebuild. The rebuild's database was not kept, so we cannot tell whether the inputs
differed in a way that the printed figures do not show or the router itself diverged.

Still, the route stage can give many routed databases, and the flow must close each of them. Nothing downstream
depends on one particular route: the ECO stage reads the markers, slack and slew of whatever database it gets.

The ECO router's stop at a pin without access point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO router reads back every wire that the stage left in place. In its later passes it rips up and routes again
the nets in each window around a marker, and for that it needs an access point of every pin of those nets inside
the window. The rebuild's router stopped at such a pin, on a cell that the ECO had not moved. We could not reproduce
the stop, since the rebuild's databases were not kept and the router does not repeat, and we did not find inside
the router why its pin access missed that pin. The sign-off command's notes on ASAP7 describe the same stop on a
routed block (nets that the ECO had not touched) and its remedy, which we took: the nets at the pins that the
router names lose their wires too, and are routed from their guides like the nets that the ECO changed.

``flow/eco_route.sh`` now runs ``flow/eco_route.tcl`` and, when the router stops with DRT-1231, adds the named
pins to ``8_1_eco_reroute.txt`` and routes again from ``8_1_eco_placed.odb``, whose session strips those nets of
their wires before the fill goes back. A pin that is named again after its net was routed afresh, a stop of any
other kind, and a fourth stop each fail the stage, so the stage never loops on the same cause. Every attempt keeps
its own log. ``tests/cases/eco_route/run.sh`` plays six cases against a stand-in router in CI (clean, one pin,
two pins, the same pin twice, another error, no end), and a session of ``flow/eco_route.tcl`` on eco-2's
``8_1_eco_placed.odb`` with two listed pins found both nets, escaped names included, and stripped them::

    eco_route: net3626 at u_filter.feed\[283\]$_DFFE_PP_/SE routed afresh
    eco_route: u_sequencer.load_word\[0\] at u_sequencer.load_odd$_DFF_P_/D routed afresh

The last marker at the keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every routing run so far ended with markers against the keep-out's obstruction, and on its west edge each ended
on the same kind: an M2 line end 13 nm from the edge (route-1 and route-2 at x 83.363 to 83.376 um with the earlier
outline, ``route.rst``; route-4 and the rebuild at 83.255 to 83.268, net ``_006606_``). With the present outline
the west edge lies at 83.268. The M3 tracks lie at 0.009 + 0.036k um, so the last one outside the edge is at
83.241, where an M3 wire clears the obstruction by exactly the 18 nm spacing. The router therefore takes that track
for wires running along the keep-out, but a via from M2 to it (VIA23, whose M2 enclosure reaches 14 nm either side)
ends the M2 shape at 83.255, 13 nm from the obstruction. The router could not cost that line end onto its grid, and
spent passes 8 to 16 on it, mostly on one thread. The east side has a milder case of the same kind: the M5 track
40 nm east of the edge clears it for M5, but a via to M4 there brings the M4 enclosure to 17 nm, against 24.

Commit ``d970dc5`` kept the placement blockage on the keep-out box and grew the routing obstructions, one box on
every layer, outward on each side by the least amount for which the last track of each layer running along that
side, counted from 4 nm short of its clearance, also clears the edge with the enclosure of each default via onto
the signal layers above and below:

=====  ==========  ===========  ======  ===================================================
side   keep-out    obstruction  growth  first free track beside it
=====  ==========  ===========  ======  ===================================================
west   83.268      83.259       9 nm    M3 at 83.205 (M2 enclosure 40 nm from the edge)
south  96.390      96.379       11 nm
east   103.268     103.277      9 nm    M5 at 103.356
north  116.390     116.393      3 nm
=====  ==========  ===========  ======  ===================================================

Placement was unchanged by it (place WNS -13.25 ps, TNS -220.87 ps, as place-5). route-5 is the detailed route of
that floorplan, made at 12 threads in a clean clone of ``d970dc5`` with an empty build folder. Its global route
after repair read -14.50 ps setup at SS (TNS -51.09 ps) and +5.00 ps hold at FF. The router's markers by pass,
against the two routes of the keep-out box:

=========  ==========  ========  ========  ===========  ===========  ==========
pass       0           1         4         8            12           16
=========  ==========  ========  ========  ===========  ===========  ==========
route-4    25,654      4,320     87        4            not kept     2
rebuild    25,654      4,400     109       4            4            1
route-5    26,407      4,524     85        15           7            not reached
=========  ==========  ========  ========  ===========  ===========  ==========

The grown box moved the trouble rather than removing it. After pass 5, about 15 of route-5's markers stood against
the obstruction at the keep-out's north-west, south-west and north-east corners, and the rest lay in the register-file region south-west of
the keep-out, around the M3 and M4 supply vias under the M5 strap that ends at its south-west corner. What made
the corners fail was not worked out. After pass 10,
one of 15 markers was against the obstruction (net ``net13193``, a VIA23's M2 enclosure at x 83.255 to 83.259 just
above the south-west corner), with the others in that region and one on ``cr_rdata[42]`` at u_cr_win. The run was
cut off in pass 13 when its machine stopped, and its build folder was lost. route-3 had already grown each layer's
obstruction onto that layer's own grid instead, which staggered the edges by up to 0.16 um from layer to layer and
stalled at the keep-out's corners.

Neither way reached zero markers sooner than the keep-out box itself, so commit ``cca19b3`` puts the obstructions
back on the keep-out box, where the router ends with one or two line-end markers that the ECO stage's router
clears. The keep-out marker stays open: a fix has to keep a free track's vias clear of the west edge without making
new line ends at the corners, and none was tried after route-5.

Second rebuild, of ``cca19b3``
------------------------------

A clean clone of ``cca19b3`` ran ``make signoff`` with an empty build folder (a directory of its own, not linked to
any cache) from 12:47:59 UTC on 2026-12-21. Its netlist and placement gave place-5's figures, and its later stages the
figures below. It reached the ECO stage's router, and was stopped there before the final stage, so it made no GDS,
views or sign-off run. Its end of stage times come from its logs and checkpoints:

============  ============  =========  =====================================================================
stage         ended (UTC)   minutes    figures
============  ============  =========  =====================================================================
synthesis     12:50         2          97,420 cells, as before
floorplan to  12:50         1          
power grid
global place  13:04         14
place (-6)    13:07         2          WNS -13.25 ps, TNS -220.87 ps, 23,322 um2 (place-5 figures)
cts (-6)      13:15         8          +6.74 ps setup at SS, +6.38 ps hold at FF, 5,544 hold buffers
groute (-6)   13:24         8          no overflow, -14.48 ps (TNS -50.91 ps) at SS and +5.01 ps at FF after repair
route (-6)    16:39         195        router 3 h 06 min at 12 threads, peak 39.4 GB, 7 markers after pass 16
ECO repair    16:44         5          routed database at +9.19 ps at SS and +4.29 ps at FF; 8 leaf upsizes,
                                       2 port registers moved, 19 slew misses, 13 cells added, 5 resized,
                                       wires of 30 nets destroyed
ECO router    17:37         53         attempt 1: 523 markers after pass 0, 200 after pass 1, then
                                       DRT-1231 at ``u_filter.feed[283]$_DFFE_PP_/SE`` in pass 2
ECO router    18:31         54         attempt 2, with ``net3626`` (that pin's net) routed afresh: 532 after
                                       pass 0, 199 after pass 1, stopped at 10% of pass 2
============  ============  =========  =====================================================================

The router's markers by pass, against route-4:

=========  ======  =====  =====  ====  ===  ===  ===  ===  ===  ===  ===  =====
pass       0       1      2      3     4    5    6    7    8    9    11   16
=========  ======  =====  =====  ====  ===  ===  ===  ===  ===  ===  ===  =====
route-4    25,654  4,320               87                  4              2
route-6    25,522  4,515  3,045  260   95   65   65   9    9    8    7    7
=========  ======  =====  =====  ====  ===  ===  ===  ===  ===  ===  ===  =====

route-6 ended with the same kind of markers as every earlier route. Two are M2 line ends against the keep-out's west
edge at x 83.255 to 83.268 (``_006606_`` at y 112.698, as in route-4 and the rebuild, and ``_040787_`` at y 97.380).
The other five lie just off its south-west corner, between x 83.2 and 83.7 and y 94.7 and 96.0, where signal wires
on M3 and M4 meet the VDD and VSS vias under the M5 strap that ends at that corner, and one short on M2 joins two
register-file nets. That corner cluster also held most of route-5's markers, so the supply vias at the keep-out's
south-west corner are a second cause next to the west edge's line ends. Neither was changed here.

The ECO router stopped at the same pin as in the rebuild of ``f3eddb6``, in the same pass, from a different routed
database (523 and 200 markers after its first two passes, against 555 and 195). So the stop does not come from one
particular route, and it is tied to that flip-flop's scan-enable pin, whose net (``net3626``) keeps its wires
through the ECO. The flip-flop is an SDFHx1 at x 171.504 um, y 63.450 um (orientation MX), far from the
keep-out, with a FILLERxp5 on its left and a DECAPx2 on its right in the routed database. Its SE pin has M1 shapes
near both ends of the cell, joined inside the cell by an M2 shape, so the pin reaches onto M2, the lowest signal
layer. Its non-fill neighbours are the same in the routed and the ECO-placed databases. Why the ECO router loses that
pin's access point was not found. The second attempt, with that net routed afresh, gave 532 and 199 markers after its first two passes and was
stopped at 10% of its third pass, before the point where the first attempt had stopped (between 10% and 20%), so
whether it gets past that pin is not known.

A session that ran only the router's pin access (``pin_access``, 2 threads, 34 minutes) on the ECO-placed database
with the fill put back, ``net3626``'s wires kept, gave each signal pin of the flip-flop one preferred access point on
M1, SE among them (x 225 nm, y 153 nm in the cell). The fill beside it came out as in the routed database. So the
pin does get an access point in that step, and the ECO router loses it later, presumably when a worker rips up and
routes again a net whose wires it read from the database. That was not traced.

By these times a clean ``make signoff`` of this design needs about seven hours on this machine: 36 minutes to global route, 3 h 15
min to detailed route, about two hours in the ECO stage with one restart of its router, and then the final stage,
GDS and views, which this rebuild did not reach, and the sign-off run with the project checks, which took 36 minutes
in release 1.0's run. The stop of the ECO router
costs 53 minutes on its own. Shortening the ECO router's work is the next step, since the ECO's own repair takes only
five minutes.

Third rebuild, of ``900737d``
-----------------------------

``make signoff`` in a clean clone of ``900737d`` with an empty build folder ran from 02:05 to 04:39 UTC on
2026-12-22, on a machine of the same kind, and ended in SIGNOFF PASS with every project check passing. Its stage
times and figures are in ``release.rst`` (Release 1.0.1). Three things differ from the second rebuild.

The route repeated route-4. route-7 gave route-4's markers at every pass that route-4's record holds (25,654,
4,320, 87, 4 and 2 after passes 0, 1, 4, 8 and 16) and its routed slack (+13.38 ps at SS, +0.90 ps at FF), so the ECO
stage made eco-2's repair (8 leaf upsizes, 2 registers moved, 15 cells added, 5 resized, 24 nets). The two markers
left after pass 16 were the usual pair at the keep-out, ``_006606_``'s M2 line end at its west edge (x 83.255 to
83.268, y 110.232) and an M3 spacing between ``_041101_`` and VDD just off its south-west corner.

The ECO router stopped at no pin. It took 28 passes in one attempt (483, 187 and 186 markers after the first three,
then one until pass 27) and 30 minutes at 12 threads. eco-2's record has no marker after the first pass, from a log
that lost its first part (``closure.rst``), so whether eco-2 also worked through such passes is not known.

The whole run took 2 h 34 min against the seven hours estimated above. Detailed routing took 76 minutes against 195
for route-6, with the same thread count and pinned stage scripts, and global placement 6 against 14, which does not
depend on the route. That points to the machine rather than the flow, though no common benchmark was run on both. A
clean run on this kind of machine can therefore take from about 2.5 to 7 hours.

None of this settles the earlier questions: why route-6 and the rebuild of ``f3eddb6`` left route-4's path, and why
the ECO router lost the access point of ``u_filter.feed[283]$_DFFE_PP_/SE`` on their databases. The reroute of
``flow/eco_route.sh`` is still exercised only by its CI cases.
