Runs
====

One row a run that reached a stage. Slack is at the SS corner with scan flip-flops, 28 ps uncertainty and 5% OCV,
with ideal clocks before the clock tree and propagated clocks after it. Hold is at the FF corner. Overflow is from a
trial global route where one was made. DRC is the router's violation count at the last iteration seen.

========  ===================  ==========  ========  ========  ====  ========  ====  ===========  =================================
run       stage reached        cells       WNS (ps)  TNS (ps)  hold  overflow  DRC   area (um2)   record
========  ===================  ==========  ========  ========  ====  ========  ====  ===========  =================================
synth     synthesis            99,803      none      none      none  none      none  12,435       synth-sizing.rst (two lanes)
place-0   detailed placement   99,803      none      none      none  none      none  none         place.rst (DPL-0036, failed)
place-1   detailed placement   99,019      -61.3     -61.3     none  0         none  23,439       place.rst
place-2   detailed placement   98,463      +31.5     0         none  not run   none  23,513       place.rst
cts-1     clock tree           98,463      +6.4      0         +6.5  not run   none  24,703       cts.rst
groute-1  global route         98,463      +22.0*    0         none  0         none  24,703       cts.rst
route-1   detailed route       98,463      -22.6     -212.3    -12.7 0         3     24,702       route.rst
========  ===================  ==========  ========  ========  ====  ========  ====  ===========  =================================

\* ``flow/global_route.tcl`` reads the SDC without ``::clock_tree_built``, so groute-1 was timed with ideal clocks and
its figure cannot be compared with the others after the tree.

Cells are the synthesized count; area is the placed design area from the placer (cells and macros). place-2 was made by ``make place THREADS=8`` in 21 minutes, of which global placement took about 17.

Sign-off checks on the groute-1 netlist
---------------------------------------

The logic checks of the sign-off command read the netlist of a layout, which does not change in detailed routing,
so they were run early on groute-1 with a scratch configuration that names ``7_groute.odb`` (``signoff run ...
--only ...``). Timing, power, IR, DRC and LVS need the routed layout and were not run.

===========  =======  ===============================================================================
check        verdict  note
===========  =======  ===============================================================================
equiv        pass     171 s, compared with scan_en and test_mode at 0
rtl          pass     827 s
crossings    pass     after the APB synchronizers and the qualified commit data were listed
gatesim      pass     24 of 24 runs, 480 s
size         pass     98,463 cells against the limit of 1.5 times the locked 100,000
placement    pass     check_placement clean, 12.4 um at most to a tap
macros       pass     11 of 11 items
structure    fail     nine ``scan_out`` nets with two drivers, fixed in the route stage (see route.rst)
grid         fail     34,120 supply pins off their nets, since CTS and repair cells were added after the
                      last global_connect; the route stage runs global_connect after fill
===========  =======  ===============================================================================
