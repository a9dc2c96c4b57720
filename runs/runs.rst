Runs
====

One row a run that reached a stage. Slack is at the SS corner with scan flip-flops, 28 ps uncertainty and 5% OCV,
with ideal clocks before the clock tree and propagated clocks after it. Hold is at the FF corner. Overflow is from a
trial global route where one was made. DRC is the router's violation count at the last iteration seen.

=========  ==================  ======  ========  ========  =====  ========  ====  ==========  ============================
run        stage reached       cells   WNS (ps)  TNS (ps)  hold   overflow  DRC   area (um2)  record
=========  ==================  ======  ========  ========  =====  ========  ====  ==========  ============================
synth      synthesis           99,803  none      none      none   none      none  12,435      synth-sizing.rst (two lanes)
place-0    detailed placement  99,803  none      none      none   none      none  none        place.rst (DPL-0036, failed)
place-1    detailed placement  99,019  -61.3     -61.3     none   0         none  23,439      place.rst
place-2    detailed placement  98,463  +31.5     0         none   not run   none  23,513      place.rst
cts-1      clock tree          98,463  +6.4      0         +6.5   not run   none  24,703      cts.rst
groute-1   global route        98,463  +22.0*    0         none   0         none  24,703      cts.rst
route-1    detailed route      98,463  -22.6     -212.3    -12.7  0         3     24,702      route.rst
place-3    detailed placement  98,463  +33.6     0         none   not run   none  23,281      runs.rst (second pass)
cts-2      clock tree          98,463  +12.5     0         +13.2  not run   none  24,495      runs.rst (second pass)
groute-2   global route        98,463  +21.5     0         +0.7   0         none  24,495      runs.rst (second pass)
route-2    detailed route      98,463  -7.2      -12.6     -9.5   0         3     24,494      route.rst
cts-3a     clock tree          97,420  +5.8      0         +6.7   not run   none  24,291      closure.rst (old core)
groute-3a  global route        97,420  -11.5     -102.1    +5.2   0         none  24,291      closure.rst (old core)
groute-3b  global route        97,420  +14.5     0         +6.1   0         none  24,290      closure.rst (old core)
place-4    detailed placement  97,420  -13.3     -220.9    none   not run   none  23,322      closure.rst
cts-4      clock tree          97,420  +6.7      0         +6.4   not run   none  24,290      closure.rst
groute-4   global route        97,420  -14.6     -51.9     +5.0   0         none  24,299      closure.rst
route-3    detailed route      97,420  not run   not run   none   0         65    24,299      closure.rst (stopped in pass 8)
place-5    detailed placement  97,420  -13.3     -220.9    none   not run   none  23,322      closure.rst
cts-5      clock tree          97,420  +6.7      0         +6.4   not run   none  24,290      closure.rst
groute-5   global route        97,420  -14.5     -50.9     +5.0   0         none  24,298      closure.rst
route-4    detailed route      97,420  +13.4     0         +0.9   0         2     24,297      closure.rst
eco-1      ECO and sign-off    97,420  +12.7     0         +3.7   none      0     24,298      closure.rst (sign-off run)
eco-2      ECO, clock fixes    97,420  +13.9     0         +0.7   none      0     24,299      closure.rst, release.rst
rebuild    ECO (stopped)       97,420  +24.3     0         +3.7   0         1     none        rebuild.rst (DRT-1231)
route-5    detailed route      97,420  not run   not run   none   0         7     none        rebuild.rst (cut off, pass 13)
place-6    detailed placement  97,420  -13.3     -220.9    none   not run   none  23,322      rebuild.rst (cca19b3)
cts-6      clock tree          97,420  +6.7      0         +6.4   not run   none  24,290      rebuild.rst (cca19b3)
groute-6   global route        97,420  -14.5     -50.9     +5.0   0         none  24,298      rebuild.rst (cca19b3)
route-6    detailed route      97,420  +9.2      0         +4.3   0         7     24,297      rebuild.rst (cca19b3)
eco-3      ECO (stopped)       97,420  not run   not run   none   none      200   none        rebuild.rst (cca19b3)
place-7    detailed placement  97,420  -13.3     -220.9    none   not run   none  23,322      release.rst (1.0.1)
cts-7      clock tree          97,420  +6.7      0         +6.4   not run   none  24,290      release.rst (1.0.1)
groute-7   global route        97,420  -14.5     -50.9     +5.0   0         none  24,298      release.rst (1.0.1)
route-7    detailed route      97,420  +13.4     0         +0.9   0         2     24,297      release.rst (1.0.1)
eco-4      ECO and sign-off    97,420  +13.9     0         +0.7   none      0     24,299      release.rst (1.0.1)
=========  ==================  ======  ========  ========  =====  ========  ====  ==========  ============================

\* ``flow/global_route.tcl`` reads the SDC without ``::clock_tree_built``, so groute-1 was timed with ideal clocks and
its figure cannot be compared with the others after the tree.

The rebuild row is ``make signoff`` of ``f3eddb6`` from an empty build folder, which stopped in the ECO stage's router;
its slack is that of its routed database as the ECO stage read it. route-5 routed the grown keep-out obstruction of
``d970dc5`` and was cut off in pass 13. place-6 to eco-3 are ``make signoff`` of ``cca19b3`` from an empty build
folder, stopped in the ECO stage's second router attempt; eco-3's DRC figure is its first attempt's after pass 1.
place-7 to eco-4 are ``make signoff`` of ``900737d`` from an empty build folder, the release run of release 1.0.1,
which ended in SIGNOFF PASS.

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

Second pass
-----------

The layout was built again from synthesis (``make route THREADS=8``; synthesis gave the same 98,463 cells) with
four changes to the flow, each for a cause that route-1 showed:

- Rows end 0.432 um short of the keep-out's west and east edges (``flow/floorplan.tcl``), for route-1's three
  spacing markers against the keep-out's routing obstruction.
- ``flow/global_route.tcl`` reads the SDC with the tree built (propagated clocks, port budgets from the mean
  arrival), loads SS and FF, and repairs slew, setup (10 ps margin) and hold (no margin) on global-route
  parasitics, for route-1's setup miss on the ``m_axis_tready`` paths and its slew miss in ``u_regfile``.
- Detailed routing stops after pass 16 and runs on 12 threads (``ROUTE_THREADS``).
- A scripted ECO stage (``flow/eco.tcl``) follows routing, for what extraction shows.

place-3 took about 12 minutes (global placement about 10), cts-2 about 7 and groute-2 about 15.

cts-2 built 271 leaf nets on the ungated clk tree and added 9,175 hold buffers (15 ps margin at SS and FF).
Insertion delay at the clock pins, from ``reports/cts_clock.rpt``::

    clock  corner   sinks       min       max      mean    spread
    clk    ss       13141     358.4     512.2     416.3     153.8
    clk    ff       13141     220.0     347.9     256.3     127.9
    pclk   ss         441     152.6     162.6     155.7      10.1
    pclk   ff         441      85.3      92.7      87.3       7.5

groute-2 routed with no overflow on any layer (15.29% of the resources used, 848,467 um of wire). On its own
parasitics, before repair, the worst setup slack at SS was -39.0 ps (TNS -2,186.8 ps) and the worst hold slack
at FF -0.06 ps: the ideal-clock figure of groute-1 (+22.0 ps) had hidden about 60 ps. Repair resized 29 cells
(25 of them to SLVT) and added three buffers, which left::

    groute: after repair ss max wns 21.45 tns 0.00 ff min wns 0.71 tns 0.00

Two other settings of the same stage were started on the cts-2 database and stopped: a 25 ps setup margin had not
finished setup repair after 30 minutes, and a 25 ps hold margin found 11,325 endpoints to repair and had not
finished after 30 minutes. Repair at this stage runs on one thread and routes each change again.

route-2 is recorded in ``route.rst``, with the ECO stage's attempt and the final stage. Its slack figures in the
table are the sign-off command's (SS setup, FF hold), which equal the flow's own extracted timing.

Whole sign-off run on route-2
-----------------------------

``signoff run signoff/mctf.toml -j 8 --record --out build/signoff/mctf`` on the final database, GDS and netlist
of route-2, made by commit ``485a6dd``, took 29 minutes. Verdict lines and failing items are in
``reports/signoff-route-2.txt``, the worst setup and hold paths in ``reports/signoff-route-2-worst-paths.txt``, and
the recorded figures in ``signoff.csv``::

    SIGNOFF FAIL mctf (not signed off): 24 passed; failed: routing, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Passing, among others: drc (0 violations from the kit's deck), lvs, grid, ir (0.79% on VDD, 0.83% on VSS), power
(60.9 mW at TT on the workload run), equiv, rtl (20 of 42,269 compare points by 20,000 random cycles), structure,
crossings, gatesim (24 of 24), bench, coverage and mutants. The four failing checks and their figures are listed
in ``signoff/pending``; this run was made before those rows were written. A later run of
``signoff run signoff/mctf.toml --only slack,electrical,clocks`` on the same layout reported each of the three as
OPEN (all that failed is on the pending list); routing's rows were not run again.

The project checks were run on the same layout: ``make check-floorplan``, ``check-vt-share-final`` (14.6% SLVT),
``check-clock-tree``, ``scan-shift`` (nine chains) and ``reset-xsim`` pass; ``check-sram-power`` fails on
u_cb_win at 2.998 mW against 3.0 mW.
