Release 1.0
===========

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
