====================================
17 Base with spare cells, signed off
====================================

This run rebuilds the base with spare cells at commit 749ead5, which adds
the two fixes of run 15, from synthesis to GDS on 8 threads (2 h 10 min with
the flow's own waits), and then runs ``make signoff-base``::

   SIGNOFF PASS mu_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slew margin of 20% left the worst signal slew at 271.3 ps at the slow
corner (320 ps allowed), and the tree step put repeaters on 19 leaves::

   [INFO FLW-0936] Leaf repeaters on 19 clock nets whose registers lay more than 30 um from the driver.

The worst clock slew is now 49.9 ps at the typical corner, against 62.1 ps in
run 15. Every own check passed, with each bad input failing with its own
message, and the spare check gave::

   pass distance: largest 20.98 um at _65652_ (123.12, 83.03) from cluster r3c3, 99th percentile 18.68 um, over 44230 cells
   pass clock arrival: 12 packer spare flops within 55.6 ps of the mean (largest 4.8 ps)
   SPARES PASS

.. image:: images/17-spares.png
   :width: 600

.. list-table:: Against release 1.0
   :header-rows: 1

   * - Figure
     - Run 14 (no spares)
     - Run 17
   * - placed standard cells
     - 44,094
     - 45,026 (796 spares)
   * - instance area with the macros (um2)
     - 17,969
     - 18,085
   * - setup slack, slow corner
     - +33.8 ps
     - +16.3 ps
   * - hold slack, fast corner
     - +3.3 ps
     - +1.4 ps
   * - hold buffers
     - 1,324
     - 1,374
   * - packing loop (list pointer)
     - 211.4 ps
     - 205.5 ps
   * - power, workload
     - 74.7 mW (estimate)
     - 75.1 mW (estimate)
   * - wire length
     - 310,470 um
     - 316,070 um
   * - SLVT share
     - 7.75%
     - 7.58%
   * - worst clock slew, typical corner
     - 42.9 ps
     - 49.9 ps
   * - chains 0 to 7, chain 8
     - 926 or 927, 97
     - 933 or 934, 101

The setup margin fell by 17.5 ps; the path was not read in this run. The
revisions were not built on this base in this run.

Correction
==========

Run 20 rebuilt commit 749ead5's flow from a clean checkout and got another
base. This run's log shows why: its placement repair ran at a slew margin of
10% (``repair_design -verbose -slew_margin 10`` in
``3_4_place_resized.log``) and its repair after global routing at 20%. The
configuration took its margin of 20% while this run was at placement, and the
stage record written at its end took the new content. So this base is not a
build of commit 749ead5, or of any commit, and its figures above are those of
that mixed build. The worst setup path of this base, read in run 19, is the
sorter's insertion path into ``u_sorter_dl.g_entry[24].entry_q[42]``, the
family that missed in run 04.
