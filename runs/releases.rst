.. Run record: releases of berneray_mme

Releases
========

1 Releases and their runs
-------------------------

Each release is a commit whose ``make signoff`` from a clean checkout,
with an empty build folder and an empty HOME, gives the verdict below.
Later commits on main change documents and records only.

The table lists each release, its commit, the runs behind it and the
verdict of its release run.

.. list-table::
   :header-rows: 1
   :widths: 8 10 24 38 20

   * - Release
     - Commit
     - Runs
     - Verdict of the sign-off command
     - Record
   * - 1.0
     - f4520cd
     - release_1_0
     - ``SIGNOFF FAIL berneray_mme (not signed off): 29 passed; failed: antenna``
     - runs/seventh_run.rst, section 4
   * - 1.1
     - 82d19cd
     - release_1_1_signoff, release_1_1, views_release_1_1
     - ``SIGNOFF FAIL berneray_mme (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults``
     - runs/seventh_run.rst
   * - 1.2
     - 0811ee2
     - release_1_2, views_release_1_2
     - ``SIGNOFF PASS berneray_mme: 30 passed; not applicable: frozen, rebuilt, levels, faults``
     - runs/antenna_causes.rst, section 9
   * - 1.2, release check
     - 1ca049b
     - rebuild_1_2
     - ``SIGNOFF FAIL berneray_mme (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults``
     - runs/release_1_3.rst, section 1
   * - 1.3
     - 26d0684
     - release_1_3_a, release_1_3_b, views_release_1_3
     - ``SIGNOFF PASS berneray_mme: 30 passed; not applicable: frozen, rebuilt, levels, faults`` from both clean checkouts and from the release run
     - runs/release_1_3.rst, section 5
   * - 1.4
     - 41c9ccc (layout of 5453dbe)
     - release_1_4_a, release_1_4_b, views_release_1_4
     - ``SIGNOFF PASS berneray_mme: 30 passed; not applicable: frozen, rebuilt, levels, faults`` from both checkouts at 41c9ccc and from the release run; both clean builds at 5453dbe failed on the record only
     - runs/release_1_4.rst, section 5

Releases 1.0 and 1.1 were made from the database of run signoff_seventh,
with 180 antenna nets and a register skew of 0.469 ns. Release 1.2 closed
the antenna class (no net) and kept hold delay cells off setup-critical
loads, and passed sign-off from a clean clone of 0811ee2 (run
release_1_2). Its release check, a rebuild of 1ca049b from a checkout in
another folder (run rebuild_1_2), placed the block differently, because
the flow took the memories in the order of their object handles, and
failed on one capacitance pin (runs/release_1_3.rst, sections 1 and 2).
Release 1.3 takes the memories in name order and judges the last change
to a net on its extraction, and was built twice from clean checkouts in
different folders with equal results at every stage. Release 1.4 closes
the clock nets across memories, the memory clock leads, the cells that
drive nothing and the data transitions, and takes the register skew of
``clk`` from 0.536 to 0.406 ns, still over the specification's 0.40 ns.
Its two clean builds of 5453dbe failed sign-off on the record of release
1.3 alone, and passed once 41c9ccc had recorded their figures.

The table read ECO on release 1.4's final database is the delivered
layout, but it is not yet a release by the rule above. Its layout is that
of 189c118, and ``make signoff`` at 7cc6056 passed on it in the working
checkout, on a rebuild of release 1.4 there (runs rebuild_1_4_c,
table_read_eco_d and eco_make_signoff_a: ``SIGNOFF PASS berneray_mme: 30
passed`` and ``SIGNOFF PASS berneray_mme_eco: 32 passed; not applicable:
rebuilt, levels``, every own check passing). No clean checkout has built
it (runs/table_read_eco.rst, sections 5 to 7).

2 Runs of release 1.2
---------------------

The runs of release 1.2, each ``make signoff`` with an empty HOME at 7
threads (runs/antenna_causes.rst), are listed below. Every verdict also
lists ``not applicable: frozen, rebuilt, levels, faults``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 32 12 12

   * - Run
     - Flow
     - Verdict of ``make signoff``
     - Antenna
     - Setup, slow
   * - release_1_2_a
     - 73e63a9 (2.28 um grid)
     - stopped: detailed route stalled at about 200 shorts over the BOC kernel memory
     - not reached
     - -0.30 ns at global route
   * - release_1_2_b
     - c7da938 (3.28 um pitch, diodes)
     - ``SIGNOFF FAIL``: 27 passed; failed: antenna, slack, record
     - 0 nets (pending row)
     - -0.805 ns
   * - release_1_2_c
     - b380499 (3.28 um pitch, no diodes)
     - ``SIGNOFF FAIL``: 26 passed; failed: slack, electrical, record; open: antenna
     - 158 nets
     - -0.224 ns
   * - eco_fanout_b
     - 5eb7025, routed repair onward on release_1_2_b's route
     - ``SIGNOFF FAIL``: 28 passed; failed: antenna, slack
     - 0 nets (pending row)
     - -0.021 ns
   * - eco_setup_b
     - 5eb7025 with the setup rounds, as eco_fanout_b
     - ``SIGNOFF FAIL``: 29 passed; failed: antenna
     - 0 nets (pending row)
     - +0.070 ns
   * - release_1_2_d
     - 5eb7025, clean clone
     - ``SIGNOFF FAIL``: 27 passed; failed: antenna, electrical, record
     - 0 nets (pending row)
     - +0.134 ns
   * - release_1_2_d_eco
     - 0811ee2, routed repair onward in release_1_2_d's clone
     - ``SIGNOFF PASS``: 30 passed
     - 0 nets
     - +0.110 ns
   * - release_1_2
     - 0811ee2, clean clone
     - ``SIGNOFF PASS``: 30 passed
     - 0 nets
     - +0.110 ns
