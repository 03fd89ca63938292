==================================================
14 One make signoff of release 1.0, both revisions
==================================================

This run is one uninterrupted ``make signoff`` of commit ac58967 (tag
``v1.0``) in a fresh clone with an empty build folder, on 8 flow threads, 4
ECO threads and 8 sign-off jobs. It builds the base to GDS with its views and
own checks, signs it off, then builds the MCS-spread revision by ECO on the
base's final database, with its views and own checks, and signs that off.
Nothing was stopped or resumed by hand. The whole run took 3 h 19 min, with
a peak of 10.1 GB resident::

   SIGNOFF PASS mu_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mu_sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run --release`` then ran on each final database, each in a folder
of its own::

   SIGNOFF PASS mu_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mu_sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

This run closes the last open item of release 1.0. Runs 12 and 13 each
resumed a part by hand; this one did not.

.. list-table:: Times, from the folders' dates and the sign-off runs' own clocks
   :header-rows: 1

   * - Part
     - Time
   * - base: flow to GDS, views, own checks
     - about 1 h 03 min
   * - base: sign-off run
     - about 19 min
   * - revision: reference synthesis, patch, two route sessions, timing,
       views, own checks
     - about 1 h 35 min
   * - revision: sign-off run
     - about 22 min

Pictures
========

The pictures drawn from this run's final databases (``make flow-picture``)
are byte for byte those of runs 10 and 13, so they are not repeated.

.. image:: images/10-final.png
   :width: 600

.. image:: images/13-eco.png
   :width: 600

Base
====

Every figure equals runs 10, 12 and 13, and the record check compared them
with ``runs/signoff.csv`` and passed::

   figures: bench_round_cycles_max=43 bench_list_depth=40 synth_cells=42274 die_area_um2=35522 ...
     cell_area_um2=6618 ... power_mw=74.722 period_ns=1.111 setup_slack_ns=0.033775 hold_slack_ns=0.003307 ...

The packing loop check on the base gave 211.4 ps (list pointer, from
``tfb_req_valid``), as in run 13.

Revision
========

The ECO stage gave the same counts as run 13::

   [INFO FLW-0963] Cones: 273 gates to copy, 354 nets joined to the base.
   [INFO FLW-0959] Repair of the joined nets added 19 cells.
   [INFO FLW-0966] Placed 304 new cells, at most 8.3 um from their logic; 0 base cells moved.
   [INFO FLW-0968] Chains of 926, 927, 926, 928, 928, 928, 931, 930, 97 flops; new flops by chain: 0, 0, 0, 1, 2, 1, 5, 3.
   [INFO FLW-0975] ECO: 304 instances added, 0 moved, 0 resized, 36 removed, 1402 nets rerouted.

The first route session went from 3,317 to 223 and 248 violations and
stopped with DRT-1231 on ``u_sorter_dl.g_entry[30].entry_q[41]/SE``, the
base pin of runs 11 to 13. The second session, after that net's wires were
destroyed, went from 3,335 to 220, 107, 19 and 0 violations::

   [INFO FLW-0976] Route of the revision ended with 0 violations.

The timing report, one session for each mode and corner::

   [INFO FLW-0980] func, slow: setup 33.5 ps (TNS 0.0), hold 7.0 ps (TNS 0.0).
   [INFO FLW-0980] func, fast: setup 279.6 ps (TNS 0.0), hold 3.3 ps (TNS 0.0).
   [INFO FLW-0980] shift, slow: setup 4891.4 ps (TNS 0.0), hold 7.0 ps (TNS 0.0).
   [INFO FLW-0980] shift, fast: setup 5289.8 ps (TNS 0.0), hold 3.3 ps (TNS 0.0).

Own checks on the revision, all passed: reset X simulation of the patched
RTL (2,817 core and 1,249 AHB samples known); scan shift simulation through
chains of 926 to 931 flops and 97 (120,336 stage samples, 0 errors); SLVT
3,451 of 44,362 cells (7.78%); floorplan check on the final database; packing
loop 197.7 ps (list pointer), group mask 228.6 ps. The sign-off figures::

   figures: ... synth_cells=50271 ... cell_area_um2=6652.7 wire_length_um=3.1454e+05 power_mw=74.779
     period_ns=1.111 setup_slack_ns=0.03352 hold_slack_ns=0.003345 ... eco_cells_added_moved=304

All of these equal run 13's. The record check passed against the row that
run 13 wrote, so no ``--record`` run was needed this time.

What was not run
================

The CI command was not run in this clone. CI passed on the landing that
carries this commit. The router's DRT-1231 is worked round as before, and
its cause is still not known.
