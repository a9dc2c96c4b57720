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
6, 7        46, 46       about 3 min each
==========  ===========  ============

The first two iterations take most of the time, because the first pass leaves violations in nearly every worker
region. The run peaked at 37.5 GB, so nothing else of size could run beside it.
