Detailed routing
================

route-1 is the first run of ``flow/detail_route.tcl`` on the groute-1 database (``make route THREADS=8``). The
stage first removed the nine stale ``scan_out`` drivers and placed 150,368 filler and decap cells, then routed
M2 to M7.

The router's own lines, one per iteration::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 35163.
    [INFO DRT-0267] cpu time = 06:34:07, elapsed time = 00:51:44, memory = 33174.02 (MB), peak = 35267.62 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 4726.
    [INFO DRT-0267] cpu time = 07:15:59, elapsed time = 00:57:41, memory = 34961.98 (MB), peak = 37489.67 (MB)

==========  ===========  ============
iteration   violations   elapsed
==========  ===========  ============
pin access  none         10 min
0           35,163       52 min
1           4,726        58 min
2           3,548        34 min
3           345          16 min
4           106          3 min
5           69           3 min
6 to 9      46 to 18     about 3 min each
10 to 63    3            about 2 min each, the router's "stubborn tiles" passes
==========  ===========  ============

The last three markers are metal spacing, one each on M2, M4 and M6::

    [INFO DRT-0199]   Number of violations = 3.
    Viol/Layer          M2     M4     M6
    Metal Spacing        1      1      1

All three lie on the west edge of the keep-out (x = 83.376 um), between its routing obstruction and the nets
``_006798_`` (M2), ``_006795_`` (M4) and ``rf_rd_data[320]`` (M6), from ``reports/8_route_drc.rpt``. From the 10th
iteration on, every pass ended with the same three markers, so the later iterations up to the router's limit of 64
changed nothing and cost about 1.5 hours. The run ended with::

    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 0 net violations.
    Design area 24702 um^2 57% utilization. They are left for a scripted ECO on the routed database, which destroys the
wires of the nets at the markers and routes them again, rather than for a new routing run. Wire length is
692,338 um (M2 155,183, M3 294,842, M4 141,733 and M5 52,839 um).

The first two iterations take most of the time, because the first pass leaves violations in nearly every worker
region. The run peaked at 37.5 GB, so nothing else of size could run beside it.

The run took 5 hours 50 minutes. The final stage, the GDS and the whole sign-off run on the routed layout were not
run yet and are not in this record.

Extracted timing of route-1
---------------------------

``flow/final.tcl`` and ``flow/final_timing.tcl`` were run on ``8_route.odb`` in a scratch build folder (4 threads,
one corner per session, OpenRCX with the kit's single set of rules). ``flow/gds.py`` streamed all 267,627 cells
with every via cut equal to the database's, and the six hand-off views were written. This is the flow's own
timing, not the sign-off command's.

======  ==========================  =========================  =========================
corner  setup WNS / TNS (ps)        hold WNS / TNS (ps)        failing endpoints
======  ==========================  =========================  =========================
SS      -22.64 / -212.26            +9.97 / 0                  29 setup
FF      +150.04 / 0                 -12.69 / -86.47            19 hold
======  ==========================  =========================  =========================

The setup misses run from ``m_axis_tready`` into the ``m_axis_tdata`` registers. Their budget counts from the mean
clock arrival, which the SDC takes at ``u_filter.raw[346]/CLK`` (429 ps behind a clock gate), while the capturing
registers are clocked at about 342 ps. The hold misses are mostly on scan SI pins in ``u_filter``, which functional
mode still checks, plus ``u_filter.feed[2]/D`` and ``u_luma_win[3].u_ram/we_in`` (-4.5 ps). After extraction 80 pins
miss the 320 ps slew limit at SS, all on one net in ``u_regfile`` (an INVx13 with 53 loads over about 60 um, 372 ps
at worst). These, and the three spacing markers, are for the ECO stage.

route-2
-------

route-2 is ``flow/detail_route.tcl`` of commit ``da1e230`` on groute-2 (``make route``, 12 threads pinned by
``ROUTE_THREADS``). The stage removed the nine stale ``scan_out`` drivers and placed 150,999 filler and decap cells,
then routed M2 to M7 with the pass limit of 16. Pin access took 3 minutes and routing 1 hour 20 minutes, against
5 hours 50 minutes for route-1 at 8 threads and 64 passes; the peak was 39.0 GB.

==========  ===========  ============
pass        violations   elapsed
==========  ===========  ============
0           34,842       20 min
1           4,760        20 min
2           3,020        14 min
3           305          6 min
4           92           2 min
5 to 6      44           8 min
7 to 8      5            7 min
9 to 16     3            under 2 min each
==========  ===========  ============

The three markers left are metal spacing to the keep-out's routing obstruction, from ``reports/8_route_drc.rpt``::

    violation type: Metal Spacing
        srcs: obstruction: ... net:rf_rd_data\[238\]
        bbox = (83.3630, 100.0080) - (83.3760, 100.0260) on Layer M2
    violation type: Metal Spacing
        srcs: obstruction: ... net:_041192_
        bbox = (99.1200, 116.6600) - (99.1440, 116.7250) on Layer M5
    violation type: Metal Spacing
        srcs: obstruction: ... net:net5966
        bbox = (90.5280, 116.6600) - (90.5520, 116.7250) on Layer M5

One lies on the west edge again (x = 83.376 um), although no cell now stands within 0.432 um of it, so the rows'
halo did not remove that kind of marker: it is a wire end against the obstruction, not a pin. The other two lie on
the north edge (y = 116.66 um). check_antennas found nothing, and the design area is 24,494 um2 (56%).

ECO on route-2
--------------

``flow/eco.tcl`` extracted route-2 with OpenRCX and timed it at SS and FF with both corners loaded (one SPEF read
for each corner)::

    eco: routed ss max wns -7.21 tns -12.60 ff min wns -9.48 tns -112.98
    eco: 3 nets at router markers: {rf_rd_data\[238\]} _041192_ net5966
    eco: 29 slew misses

The two setup misses run from ``engine_rf_row[12]`` into ``u_engine[3].center``; the 29 slew misses are on seven
nets. Repair inserted 7 buffers for slew and 66 for hold (56 endpoints under the 3 ps margin) and swapped one
cell's Vt for setup; legalization with every other cell locked moved only those. The wires of 75 nets were
destroyed (the changed nets and the three at the markers).

The router did not finish. The first run routed in the same session as the repair, with the extraction and both
corners' parasitics still loaded, and ended during the router's first pass at about 46 GB of the machine's 48,
with nothing in its log (the stage sends the tool's standard output to /dev/null, and the log file stops at its
last full buffer). On the guess that memory had run out, the stage was split: ``flow/eco.tcl`` now writes
``8_1_eco_placed.odb`` (the repair gave the same figures and the same 73 cells again), and ``flow/eco_route.tcl``
routes it in a session of its own. That session ended in its first pass too, at about 39 GB, and make printed
``Segmentation fault``. ``flow/eco_route.tcl`` was then run once more by hand on the same
``8_1_eco_placed.odb``, with its output kept. Pin access passed, and the first pass printed::

    Completing 10% with 0 violations.
    Completing 20% with 0 violations.
    Completing 30% with 1378303 violations.
    elapsed time = 00:04:44, memory = 39226.87 (MB).

A first pass of a whole new route of this design ended with 34,842, so the router appears to route far more than the
75 nets without wires, against the wires that the other nets keep. That run was stopped there, to leave the memory
to other work. The cause is still open; the next try is the one that ``signoff help closing`` (section "asap7, at
20,000 cells and more") gives for an ECO whose router stops:
destroy every signal wire, keep the global-route guides, and route the whole block again (about 1.5 hours here).
The ECO stage is therefore open, and the final stage reads ``8_route.odb`` unless ``make ECO=1`` is given.

Final stage on route-2
----------------------

``make final`` on ``8_route.odb`` (8 threads), then ``make gds views``: OpenRCX wrote 896,120 RC segments, and the GDS
holds all 267,960 cells with every via cut equal to the database's. The flow's own timing with the extracted
parasitics, one corner per session (``reports/9_final_ss.rpt`` and ``reports/9_final_ff.rpt``)::

    worst setup ss -7.21     tns setup ss -12.60
    worst hold ss 22.58      tns hold ss 0.00
    worst setup ff 167.14    tns setup ff 0.00
    worst hold ff -9.48      tns hold ff -112.78

The same figures as the ECO stage's own extraction above, so these are the misses that the ECO was to mend.
