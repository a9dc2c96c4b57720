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
