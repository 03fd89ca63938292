=============================================
23 Release 1.1: three revisions from one run
=============================================

A clean clone of commit 8b35d00, with an empty build folder and without any
file from outside the repository, ran ``make signoff`` on 8 flow threads:
the base's flow to GDS, its views, the own checks and its sign-off, then the
reference synthesis and the two MCS-spread revisions side by side on 4
threads each, each with its own checks and its sign-off. Nothing was run by
hand in between. Then ``signoff run <configuration> --release -j 4`` ran on
each revision, each in a folder of its own. Commit 8b35d00 holds the rows of
run 22 in ``runs/signoff.csv`` and, beyond the code that made run 22, the
metal-only revision's rule-report filters moved into ``eco/drc_filter.tcl``
(commit 84c13ce) and the own open-pin check ``make check-opens`` (commit
8b35d00).

Base
====

Every figure equals runs 21 and 22: 826 spares in 44 clusters, the packer
cluster's 12 spare flops within 14.2 ps of the mean clock arrival, setup
+30.9 ps at the slow corner, hold +1.0 ps at the fast corner, loop 194.9 ps
on the list pointer and 237.4 ps on the group mask, SLVT 7.71%. Every own
check passed, each bad input failed its check as expected, and the new open
pin check passed::

   OPENS PASS: every driver with a load has its net's parasitics to every pin (1341 drivers with no load have none).
   check-opens-bad: failed as expected

The sign-off compared its figures with run 21's row and passed::

   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=42274 ... cell_area_um2=6846.5 wire_length_um=3.2237e+05 power_mw=75.156
     period_ns=1.111 setup_slack_ns=0.030906 hold_slack_ns=0.00104 ...
   SIGNOFF PASS mu_sched: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Placement revision
==================

The ECO stage repeated run 22::

   [INFO FLW-0959] Repair of the joined nets added 9 cells.
   [INFO FLW-0966] Placed 294 new cells, at most 6.1 um from their logic; 0 base cells moved.
   [INFO FLW-0975] ECO: 294 instances added, 0 moved, 0 resized, 36 removed, 1372 nets rerouted.

The first route session stopped with DRT-1231 on
``u_packer.round_count[13]`` (SI), as in run 22, and the retry session ended
with 0 violations. Setup +30.9 ps at the slow corner, hold +1.7 ps at the
fast corner; loop 168.5 ps on the list pointer and 182.1 ps on the group
mask; SLVT 7.73% of 46,379 cells; every own check passed, the open pin check
among them.

The sign-off, with record against run 22's row::

   PASS  frozen       6 of 6 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=50271 ... cell_area_um2=6881.1 wire_length_um=3.2675e+05 power_mw=75.213
     period_ns=1.111 setup_slack_ns=0.03086 hold_slack_ns=0.001684 ... eco_cells_added_moved=294
   SIGNOFF PASS mu_sched_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its sign-off report gives setup +228.6 ps at the typical corner and +311.5
ps at the fast corner. The README's column from run 22 had +217.1 and +272.2
ps there, figures that no sign-off report of run 22 holds (run 22's recorded
run gave 228.6 and 311.5 ps, as here); likewise the metal-only revision's
fast-corner setup is +307.9 ps in the reports of both runs, not the +292.0
ps that the README had. The README now quotes the reports.

Metal-only revision
===================

The patch, route and splice repeated run 22's last pass, with the filters
now in ``eco/drc_filter.tcl``::

   [INFO FLW-1001] Bound 103 patch cells to spares: 12 SDFHx1_ASAP7_75t_L, 20 INVx1_ASAP7_75t_L, 16 NAND2x1_ASAP7_75t_L, 22 OAI21x1_ASAP7_75t_L, 7 NOR2x1_ASAP7_75t_L, 2 XOR2x2_ASAP7_75t_L, 3 XNOR2x2_ASAP7_75t_L, 14 AOI21x1_ASAP7_75t_L, 3 AOI22x1_ASAP7_75t_L, 4 BUFx2_ASAP7_75t_L.
   [INFO FLW-1002] 152 nets changed, to be routed on M1 to M4.
   [WARNING FLW-0816] Left to the splice's rule check: 4 end-of-line keep-outs between a changed net and held shapes, ...
   [INFO FLW-0835] 152 changed nets spliced, 2260.99 um of wire.
   [INFO FLW-0839] Rule check in 70.264 8.403 184.422 124.167 um: 88 violations before the splice, 93 after, 5 of the new ones within one net.

Setup +30.9 ps at the slow corner, hold +1.2 ps at the fast corner; loop
154.9 ps on the list pointer and 170.4 ps on the group mask; SLVT 7.71%;
every own check passed, and the open pin check counted 1,250 drivers with no
load and no open pin. The sign-off, now with record against run 22's row::

   PASS  frozen       16 of 16 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 753 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=50271 ... cell_area_um2=6846.5 wire_length_um=3.2408e+05 power_mw=75.166
     period_ns=1.111 setup_slack_ns=0.030938 hold_slack_ns=0.001161 ... metal_cells_changed=0
   SIGNOFF PASS mu_sched_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release runs
============

``signoff run signoff/<name>.toml --release -j 4`` (6 jobs for the
placement revision), each with its own ``--out``, on the run's final
databases::

   SIGNOFF PASS mu_sched: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mu_sched_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS mu_sched_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Lock does not apply in a checkout that carries no locked limits, as in run
14. Commit 8b35d00 is tagged ``v1.1``.

Pictures
========

The layout pictures made from this run's final databases (``make
flow-picture`` on the base and the placement revision, ``make
metal-picture``) are byte for byte those of runs 21 and 22, so the record
shows those files.

.. image:: images/21-spares.png
   :width: 600

.. image:: images/22-eco.png
   :width: 600

.. image:: images/22-metal.png
   :width: 600

Times
=====

.. list-table:: From the files' times and the sign-off runs' own clocks
   :header-rows: 1

   * - Part
     - Time
   * - base: flow to GDS, 8 threads (CI ran beside it for its first 35 min)
     - 1 h 2 min
   * - base: views and own checks
     - 14 min
   * - base: sign-off, 8 jobs
     - 23 min
   * - reference synthesis
     - 2 min
   * - metal-only revision: patch, route, splice, timing, views, own
       checks, 4 threads
     - 30 min
   * - metal-only revision: sign-off, 4 jobs
     - 45 min
   * - placement revision: patch, two route sessions, timing, views, own
       checks, 4 threads
     - 1 h 14 min
   * - placement revision: sign-off, 4 jobs
     - 44 min
   * - ``make signoff`` in all
     - 3 h 39 min
   * - ``--release`` runs, 4 jobs each, side by side
     - 36 to 40 min each
