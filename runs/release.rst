Releases
========

Release 1.0.1
-------------

Release 1.0.1 is commit ``900737d`` (tag ``v1.0.1``). It holds the design of release 1.0 (RTL ``476ed09``) with the
flow and constraint changes made since: the ECO router's reroute at DRT-1231 stops, the pinned thread count of the
layout stages, the keep-out cut out of the LEF abstract, the exit status of ``make signoff`` and the written reason
of the reset exceptions. Its layout is eco-4.

Its release run was ``make signoff`` in a clean clone of that commit whose build folder was an empty directory of
its own, linked to no cache, so every stage was made from the committed files. It started at 02:05:19 UTC on
2026-12-22 and ended at 04:39:07 with exit status 0, 2 h 34 min in all. The sign-off command ended with::

    SIGNOFF PASS mctf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_block=834 synth_cells=97420 die_area_um2=44931 core_area_um2=43110
             cell_area_um2=14308 wire_length_um=7.0763e+05 power_mw=82.59 period_ns=0.941
             setup_slack_ns=0.013911 hold_slack_ns=0.000688 timed_endpoints=57899 exceptions=16
             excepted_endpoints=1682 max_delays_ns=0.941 die_aspect=1.1989

and the six project checks after it passed::

    pass check-floorplan         (core, keep-out, macros, region, pins, nine scan chains)
    pass check-vt-share-final    SLVT share 18.6% (20108 of 108272 cells), limit 28%
    pass check-sram-power        8 SRAMs at or above their floor, macro power 46.161 mW as charged
    pass check-clock-tree        clk 366.1 / 409.8 / 488.1 ps at SS, pclk 124.8 / 131.7 / 136.0 ps
    pass scan-shift              9 chains passed, 0 failures, 3488 shift cycles
    pass reset-xsim              every control output known after reset

The clone lay in a folder from which the locked limits were out of reach, so the command marked its lock comparison
not applicable. The clone was then moved, build folder and all, to the folder that holds the project's checkouts,
and ``signoff run signoff/mctf.toml --release -j 8 --out build/signoff/release`` ran there from 04:39 to 04:57. It
compared the lock and the recorded figures and judged the release bars::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict lines of both runs are in ``reports/release-1.0.1-signoff.txt`` and the worst setup and hold paths at SS
and FF in ``reports/release-1.0.1-worst-paths.txt``. The ``--record`` of the run wrote the same 15 figures as release
1.0's, so ``signoff.csv`` is unchanged.

The stages ended at these times, read from their checkpoints:

==============================  ===========  =======  ====================================================================
stage                           ended (UTC)  minutes  figures
==============================  ===========  =======  ====================================================================
synthesis                       02:06        1        97,420 cells
floorplan to power grid         02:07        under 1
global placement                02:13        6
detailed placement (place-7)    02:14        1        WNS -13.25 ps, TNS -220.87 ps, 23,322 um2
clock tree (cts-7)              02:18        4        +6.74 ps setup at SS, 5,544 hold buffers
global route (groute-7)         02:22        4        no overflow, -14.48 ps (TNS -50.91 ps) at SS, +5.01 ps at FF
detailed route (route-7)        03:38        76       router 72.7 min at 12 threads, peak 39.3 GB, 2 markers after pass 16
ECO repair (eco-4)              03:41        3        8 leaf upsizes, 2 port registers moved, 0 slew misses, 15 cells
                                                      added, 5 resized, wires of 24 nets destroyed
ECO router                      04:14        33       one attempt, 28 passes (483, 187, 186, then 1 until pass 27),
                                                      peak 38.2 GB
final, GDS, timing, views       04:19        5        +13.91 ps setup at SS, +0.69 ps hold at FF
sign-off command                04:36        17
project checks                  04:39        3
==============================  ===========  =======  ====================================================================

eco-4 against eco-2, the layout of release 1.0:

==============================  ==============================  ==============================================
item                            eco-4 (release 1.0.1)           eco-2 (release 1.0)
==============================  ==============================  ==============================================
router markers, passes 0, 1,    25,654, 4,320, 87, 4, 2         the same (route-4)
4, 8 and 16
routed slack                    +13.38 ps at SS, +0.90 at FF    the same (route-4)
ECO router                      28 passes                       no marker after its first pass (``closure.rst``)
setup at SS                     +13.9 ps                        +13.9 ps
hold at FF                      +0.7 ps                         +0.7 ps
power at TT                     82.59 mW                        82.59 mW
wire length                     707,630 um                      707,630 um
clocks                          16 of 16                        16 of 16
worst paths at SS and FF        identical, line for line        ``reports/release-worst-paths.txt``
LEF keep-out                    open on M1 to M7                obstructed on M1 to M7
==============================  ==============================  ==============================================

The layout picture (``make layout-picture``) made from eco-4 is byte for byte the committed picture of eco-2.

The views were checked on the same clone after the run. ``make check-views`` passed every LEF item, the keep-out
among them (open on M1 to M7 and V1 to V6, the rest obstructed over (0, 0) to (232.092, 191.453)), and missed its
10 ps tolerance at SS on the same three input groups as on eco-2, by up to 11.50 ps, so that row of
``signoff/pending`` stays. ``make test-views`` found all six expected failures. Run on the abstract as the tool wrote
it (``9_final_bloated.lef``), the views check failed its keep-out item on M1 to M7.

Not shown by this run: the ECO router stopped at no pin without access point, so the reroute of
``flow/eco_route.sh`` was not exercised at full size. Why this route repeated route-4 marker for marker while
route-6 and the rebuild of ``f3eddb6`` did not is not known (``rebuild.rst``).

Release 1.0
-----------


Release 1.0 is commit ``a99d75e``, the layout eco-2 (route-4 with the ECO stage of commit ``e65eccc``) on RTL
``476ed09``. Its release run was ``make signoff`` in a clean clone of that commit, with ``build`` linked to the
build cache of the earlier runs. Every stage's stamp matched its inputs' content, so the flow rebuilt nothing, and the
run went straight to the whole sign-off run and the project checks. It started at 03:22:03 UTC on 2026-12-21 and
ended at 03:58:26 with exit status 0, 36 minutes in all, nearly all of it in the sign-off run::

    SIGNOFF PASS mctf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_block=834 synth_cells=97420 die_area_um2=44931 core_area_um2=43110
             cell_area_um2=14308 wire_length_um=7.0763e+05 power_mw=82.59 period_ns=0.941
             setup_slack_ns=0.013911 hold_slack_ns=0.000688 timed_endpoints=57899 exceptions=16
             excepted_endpoints=1682 max_delays_ns=0.941 die_aspect=1.1989

The verdict lines are in ``reports/release-signoff.txt``, the worst setup and hold paths at SS and FF in
``reports/release-worst-paths.txt``, and the figures in ``signoff.csv``.

==================  ==============================  ========================================================
item                release run                     earlier figure in the README
==================  ==============================  ========================================================
setup at SS         +13.9 ps (m_axis_tready into    +13.9 ps (eco-2, ``--only slack``)
                    m_axis_tuser)
hold at FF          +0.7 ps (u_regfile row into     +0.7 ps (eco-2, ``--only slack``)
                    u_engine[1].center[7])
power at TT         82.59 mW                        82.6 mW (eco-2, ``--only power``)
clocks              16 of 16                        16 of 16 (eco-2, ``--only clocks``)
routing, drc, lvs   pass                            passed on eco-1; not run on eco-2 before this run
==================  ==============================  ========================================================

The project checks that ``make signoff`` runs after the sign-off command all passed on the same layout::

    pass check-floorplan         (core, keep-out, macros, region, pins, nine scan chains)
    pass check-vt-share-final    SLVT share 18.6% (20108 of 108272 cells), limit 28%
    pass check-sram-power        8 SRAMs at or above their floor, macro power 46.161 mW as charged
    pass check-clock-tree        clk 366.1 / 409.8 / 488.1 ps at SS, pclk 124.8 / 131.7 / 136.0 ps
    pass scan-shift              9 chains passed, 0 failures, 3488 shift cycles
    pass reset-xsim              every control output known after reset

One project check stays open and is not part of ``make signoff``: ``make check-views`` on the same views misses its
10 ps tolerance at SS by up to 1.5 ps on three input groups (``signoff/pending``; run record Third pass: closure,
section Views on eco-1). Its row in ``signoff/pending`` names no item of the sign-off command, which did not report
it.

Since the release run was signed off, ``signoff run signoff/mctf.toml --release -j 8 --out build/signoff/release``
was run in the same clone from 03:57 to 04:28, partly beside the project checks. It judged the release bars and
compared the recorded figures of ``signoff.csv``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mctf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing in the release run differed from the figures that the README gave beforehand. The views check was not part
of it and stays open as above.

Because the flow rebuilt nothing, this run does not meet the requirements' sign-off, which asks ``make signoff`` to
rebuild every stage from a clean checkout. Two such rebuilds from an empty build folder, of ``f3eddb6`` and of
``cca19b3``, are recorded in ``rebuild.rst``. Neither reached a sign-off run.
