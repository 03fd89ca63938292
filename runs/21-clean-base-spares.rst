=================================================
21 Base with spares rebuilt from a clean checkout
=================================================

A clean clone of commit 26302f8, with an empty build folder, ran ``make
signoff-base`` on 8 threads: the base's flow to GDS with the three fixes
from run 20 (reach clusters, hold margin 10 ps, fanout limit 64). The flow
took 74 minutes. Its own checks then stopped at the spare check, which took
the two new clusters' cells for names outside the plan::

   FAIL inventory: spare_f1_flop_0 is not a spare name of the plan
   FAIL distance: largest 21.13 um at _56725_ (123.98, 83.83) from cluster r3c3, ...

The check and the spare map were fixed to take ``f<n>`` clusters as general
ones (commit 76c564f), the clone was advanced to it, and ``make
signoff-base`` ran again. It kept every flow stage by its content stamp (85
outputs kept; the changed files are no stage's input; only the GDS merge ran again, from the same DEF) and ran the views, the
own checks and the sign-off.

The flow added two reach clusters and repaired 78 nets over the fanout
limit::

   [INFO RSZ-0035] Found 78 fanout violations.
   [INFO FLW-0994] Spare cluster f0 added at 123.16 83.16, 20.78 um from every other cluster.
   [INFO FLW-0994] Spare cluster f1 added at 91.16 83.16, 20.75 um from every other cluster.
   [INFO FLW-0991] Placed 826 spare cells in 44 clusters at a pitch of 30.0 um.
   [INFO FLW-0936] Leaf repeaters on 29 clock nets whose registers lay more than 30 um from the driver.

Every own check passed. The spare check gave::

   pass share: 826 spares, 1.82% of 45295 placed standard cells ...
   pass distance: largest 20.06 um at _52803_ (121.77, 29.02) from cluster r0c3, 99th percentile 18.20 um, over 45295 cells
   pass clock arrival: 12 packer spare flops within 55.6 ps of the mean (largest 14.2 ps)
   SPARES PASS

and the loop check 194.9 ps on the list pointer (group mask 237.4 ps). The
chains hold 933 or 934 flops on chains 0 to 7 and 101 on chain 8; SLVT is
7.71% of 46,121 cells.

The sign-off::

   SIGNOFF FAIL mu_sched (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   fail cell_area_um2: 6846.5, recorded as 6618 (within 132)
   fail wire_length_um: 3.2237e+05, recorded as 3.1047e+05 (within 6.21e+03)

Every check of the design passed; only record failed, against the row of
run 10, which has no spares. The 826 spares, the buffers of the fanout
repair (78 nets) and the hold buffers of the 10 ps margin add 3.5% of cell
area and 3.8% of wire length. Setup +30.9 ps at the slow corner (a sorter
insertion path into a clock-gate enable), hold +1.0 ps at the fast corner
in both modes, signal slew 266.8 ps at the slow corner and 268.2 ps at the
fast one, clock slew 40.6 ps at the typical corner, port registers within
44.7 ps of the mean arrival, power 75.2 mW (estimate), 46,121 placed cells.

.. list-table:: Against release 1.0
   :header-rows: 1

   * - Figure
     - Run 14 (no spares)
     - Run 21
   * - placed standard cells
     - 44,094
     - 46,121 (826 spares)
   * - instance area with the macros (um2)
     - 17,969
     - 18,197
   * - setup slack, slow corner
     - +33.8 ps
     - +30.9 ps
   * - hold slack, fast corner
     - +3.3 ps
     - +1.0 ps
   * - packing loop (list pointer)
     - 211.4 ps
     - 194.9 ps
   * - power, workload
     - 74.7 mW (estimate)
     - 75.2 mW (estimate)
   * - wire length
     - 310,470 um
     - 322,372 um
   * - SLVT share
     - 7.75%
     - 7.71%
   * - worst clock slew, typical corner
     - 42.9 ps
     - 40.6 ps
   * - chains 0 to 7, chain 8
     - 926 or 927, 97
     - 933 or 934, 101

The row of ``runs/signoff.csv`` for ``mu_sched`` is recorded from this base,
since the spares are a planned change of its size.

``signoff run signoff/mu_sched.toml -j 14 --record`` on this base then wrote
that row, and the same figures::

   SIGNOFF PASS mu_sched: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check does not apply in the clean clone, which has no copy of the
locked limits beside it; in the working checkout the lock passed in run 19's
sign-off runs.

.. image:: images/21-spares.png
   :width: 600

