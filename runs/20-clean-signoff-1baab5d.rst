==========================================================
20 make signoff of commit 1baab5d from a clean checkout
==========================================================

A clean clone of commit 1baab5d, with an empty build folder, ran ``make
signoff`` (base, then both revisions). The base's flow files are those of
commit 749ead5. The run stopped after 79 minutes, at the base's own checks::

   FAIL distance: largest 21.10 um at _65652_ (123.12, 83.03) from cluster r3c3, 99th percentile 18.66 um, over 44325 cells; 3 cells farther than 21.0 um
   pass clock arrival: 12 packer spare flops within 55.6 ps of the mean (largest 1.4 ps)
   SPARES FAIL (1 failed)

So the revisions and their sign-off were not reached. The base differs from
run 17's: 45,121 placed cells against 45,026, and 17 leaf repeaters against
19. The difference starts at the placement repair, whose database is the
first to differ (global placement and the spares are the same), and run 17's
log shows that it ran that repair at a slew margin of 10% (see run 17's
correction). This run ran it at 20%, as the commit says.

The base's sign-off was then run on its own::

   SIGNOFF FAIL mu_sched (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

- slack: hold -0.65 ps at the fast corner in both modes, one endpoint:
  ``spare_r5c0_flop_0/QN`` to ``u_sorter_dl.g_entry[13].entry_q[42]/SI``, a
  shift path from a spare flop; the flow's hold margin was 5 ps.
- electrical: 12 pins at 330.6 ps slew at the fast corner, on ``net7221``,
  96 loads from the placement repair's ``place7222`` (BUFx10). The same net
  has 316.3 ps at the slow corner and 314.0 ps at the typical one, under
  the 320 ps limit, and the flow's repair judges the slow corner only.

Setup +29.4 ps at the slow corner, clock slew 30.5 ps at the typical
corner, power 75.0 mW (estimate), wire length 315,325 um.

Three fixes followed, each from one of these misses:

- The spares get general clusters of their own wherever a free placement
  point lies more than 19.5 um from every cluster, which leaves 1.5 um for
  legalization under the check's 21 um. On this run's placement, 20 points
  on a 2 um lattice lay beyond 19 um, the farthest 20.87 um, around
  (123, 83), (91, 83) and (177, 59) um (commit 4303c2e).
- The flow's hold margin is 10 ps (commit 26302f8).
- The flow's constraints limit fanout to 64, so the repair splits such nets
  before routing (commit 26302f8).

Run 21 builds the base with them.
