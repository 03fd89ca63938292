====================================================
22 Both MCS-spread revisions on the base with spares
====================================================

A clean clone of commit 8bc7be6, with an empty build folder, ran ``make
signoff`` on 8 flow threads: the base's flow to GDS, its views, own checks
and sign-off, then the reference synthesis and the two MCS-spread revisions
side by side on 4 threads each. The base came out as in run 21, and both
revisions were built on it for the first time. The metal-only revision
stopped at once, on a join net that reaches M5 on this base; script fixes
in commits d2ecf78, f803480 and 9cd1714 made it route and splice clean, and
one in fe9b9fd made it pass its sign-off. Its stages were run again by hand
in the same clone with the fixed scripts, on 4 threads. The placement revision's plain sign-off run was stopped as it
started and replaced by ``signoff run --record``, since its row in
``runs/signoff.csv`` was still release 1.0's; the metal-only revision was
signed off the same way. So this run is not the single clean run that a
release needs: it gives the figures and the rows for one.

Base
====

The flow took about an hour, and every figure equals run 21's: 826 spares in
44 clusters, every standard cell within 20.06 um of a cluster, loop 194.9 ps
on the list pointer and 237.4 ps on the group mask, 46,121 placed cells.
Every own check passed, and the sign-off compared its figures with run 21's
row and passed::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mu_sched: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

So the base's flow repeats from a clean checkout: runs 21 and 22 are two
builds of the same flow content with the same result.

Placement revision
==================

The ECO stage on this base::

   [INFO FLW-0963] Cones: 273 gates to copy, 354 nets joined to the base.
   [INFO FLW-0959] Repair of the joined nets added 9 cells.
   [INFO FLW-0966] Placed 294 new cells, at most 6.1 um from their logic; 0 base cells moved.
   [INFO FLW-0968] Chains of 933, 934, 934, 934, 935, 937, 938, 938, 101 flops; new flops by chain: 0, 0, 0, 0, 1, 3, 4, 4.
   [INFO FLW-0975] ECO: 294 instances added, 0 moved, 0 resized, 36 removed, 1372 nets rerouted.

Every spare stayed in place and unused. The first route session stopped with
DRT-1231 on a third pin, ``u_packer.round_count[13]`` (SI), and the retry
session ended with 0 violations. Timing on the extracted parasitics::

   [INFO FLW-0980] func, slow: setup 30.9 ps (TNS 0.0), hold 14.0 ps (TNS 0.0).
   [INFO FLW-0980] func, fast: setup 276.9 ps (TNS 0.0), hold 1.7 ps (TNS 0.0).

Every own check passed. The loop check gave 168.5 ps on the list pointer and
182.1 ps on the group mask, which had kept only 101.3 ps in run 19 on run
17's base: the repair of the joined nets added 9 cells here against 22 there.
SLVT is 7.73% of 46,379 cells. The recorded sign-off::

   SIGNOFF PASS mu_sched_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=50271 ... cell_area_um2=6881.1 wire_length_um=3.2675e+05 power_mw=75.213
     period_ns=1.111 setup_slack_ns=0.03086 hold_slack_ns=0.001684 ... eco_cells_added_moved=294

with equivalence to the reference netlist and to the RTL proved, frozen
passed (294 added, 36 removed, none moved or resized; 1,634 nets whose wires
differ from the base), setup +30.9 ps at the slow corner, hold +1.7 ps at the
fast corner in both modes, clock slew 43.7 ps, IR drop 1.82% (estimate),
power 75.2 mW (estimate). The run took 42 minutes on 4 jobs. Its row
replaces release 1.0's in ``runs/signoff.csv``.

.. image:: images/22-eco.png
   :width: 600

Metal-only revision
===================

``make metal-revision`` stopped in the patch::

   [ERROR FLW-1000] _00868_ and its buffered copies all have wires above M4.

``_00868_`` is the QN net of ``u_packer.cand_q[6]``, the candidate's MCS bit
0, and has one wire on M5 on this base; it has no buffered copy. Its
inverter's output stays on M1 to M4. The patch now joins such a signal at an
inverted copy through an inverter of its own, bound to a spare (commit
d2ecf78)::

   [INFO FLW-1005] mcs_n[0] joins at u_packer.cand_q\[6\], an inverted copy of _00868_, through the patch's inverter join_inv_mcs_n_0: every copy at its own polarity has a wire above M4.

The route of 143 changed nets then ended with one violation that 20
iterations kept, an end-of-line keep-out on M2 between the round start's
join net (``net6243``) and obstructions alone, at (149.50, 91.42). The
router flags the same spot on that net's base wiring when the wiring is kept
(trial below), wiring that the base's route and sign-off's DRC passed: its
check against the obstruction copies of the held wires is stricter than
against the wires. Such items are now listed and left to the splice, whose
rule check reads the real shapes (FLW-0816); any other kind stops the route.
The splice then stopped::

   [ERROR FLW-0833] Changed net spare_packer_tielo_net_2 has wires above M4 in the reference, so removing them changes those masks.

Two of the packer cluster's tie-low nets reach M5 on this base, and a tie
net is routed again once a spare leaves it. Spares on such a net are now left
out (FLW-1011, 14 spares; commit f803480). With the binding moved by that,
the route kept 16 violations, 15 of them at one spot in the packer cluster
(150.45, 107.45) where the round start's join net, reaching
``spare_packer_oai21_21``'s A2, met a held M3 wire.

Trial, withdrawn: changed nets that only gained pins (join nets, bound
flops' outputs) kept their wires, and the route was to add the branches. It
ended with 5 end-of-line items against obstructions alone, and the splice
showed a short against the old wire of a net it had replaced: the router's
rule check keeps the shapes it read at its first call after a wire is
destroyed, so the splice now removes every changed net's wires before that
call. But the loop check then found the list pointer's path without
parasitics on ``place6244/Y``: 26 nets were partially unannotated, and
``net6243`` had no wire near its new loads. The router had kept the old
wires and left every new pin of those 26 nets open. Every changed net is
routed again whole once more.

Last changes (commit 9cd1714): ``spare_packer_oai21_21`` is named in
``METAL_EXCLUDE``, the make variable for spares whose pins the route could
not reach; and the splice lists a new violation within one net (FLW-0846)
and leaves it to sign-off's DRC, because the router's check reports such
items on wiring that sign-off's deck passes: 68 of the 88 items it found in
the box on the base's own wiring before the splice name one net. A new
violation between two nets still stops the splice. The patch::

   [INFO FLW-1010] 114 spares left out, their output pin within 0.2 um of a grid via's M3 pad: ...
   [INFO FLW-1011] 14 spares left out, an input on a tie net with wires above M4: ...
   [INFO FLW-1001] Bound 99 patch cells to spares: 12 SDFHx1_ASAP7_75t_L, 20 INVx1_ASAP7_75t_L, 16 NAND2x1_ASAP7_75t_L, 22 OAI21x1_ASAP7_75t_L, 7 NOR2x1_ASAP7_75t_L, 2 XOR2x2_ASAP7_75t_L, 3 XNOR2x2_ASAP7_75t_L, 14 AOI21x1_ASAP7_75t_L, 3 AOI22x1_ASAP7_75t_L.
   [INFO FLW-1003] Spares used by cluster: cfg 27 packer 65 r4c4 4 r3c4 1 r4c5 1 r3c5 1.
   [INFO FLW-1002] 144 nets changed, to be routed on M1 to M4.

Six cells went to general clusters, as the packer cluster ran short of free
spares of their type. The route went 951, 273, 233, 81, 67, 42, 42, 2 and
then 1 violation, the listed item at (149.50, 91.42). The splice::

   [INFO FLW-0835] 144 changed nets spliced, 2235.88 um of wire.
   [INFO FLW-0836] Changed nets on M2: 289.31 um.
   [INFO FLW-0836] Changed nets on M3: 1250.29 um.
   [INFO FLW-0836] Changed nets on M4: 696.28 um.
   [INFO FLW-0838] 46696 other nets keep their wires exactly.
   [INFO FLW-0839] Rule check in 70.264 8.403 184.422 124.167 um: 88 violations before the splice, 92 after, 4 of the new ones within one net.

The four new items are a notch of 8 nm between two via pads of the core
reset's join net (``net6748``) on M3 at (89.79, 42.52), covered by the net's
own wire. Timing on the extracted parasitics::

   [INFO FLW-0980] func, slow: setup 30.9 ps (TNS 0.0), hold 19.3 ps (TNS 0.0).
   [INFO FLW-0980] func, fast: setup 296.6 ps (TNS 0.0), hold 1.2 ps (TNS 0.0).

Every own check passed: scan shift through every chain (chains 0 to 7 hold
933 or 934 flops), reset X, SLVT, floorplan and chains, and the loop check
with 156.5 ps on the list pointer and 165.2 ps on the group mask.

Its recorded sign-off (``signoff run signoff/mu_sched_metal.toml --record
-j 12``) failed on one check::

   FAIL  electrical   11 of 13 items passed, 94 s
           fail slew/func/SS: 1 pins over; worst spare_packer_nand2_0/A 0.3263 ns (at most 0.32)
   SIGNOFF FAIL mu_sched_metal (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

Every other check passed, frozen, equiv, rtl, lvs, drc and goals among them
(``metal_cells_changed`` = 0), so the items that the route and the splice
had listed did not show in sign-off's DRC. The pin's net, ``mcs_metal__038_``,
runs about 120 um from a spare inverter in the field's cone beside
``cfg_regs`` (``spare_cfg_inv_16``) to a NAND2 in the packer cluster. Its
figures were written to the run's copy of ``runs/signoff.csv`` but are not
committed, since the run failed.

Second pass (commit fe9b9fd): a patch net whose driver lies more than 60 um
from a load gets a spare buffer, the free one nearest the middle of the way
to its far loads. Every other binding stays as it was::

   [INFO FLW-1007] spare_f0_buf_0 repeats _035_ for 1 loads over 113.8 um.
   [INFO FLW-1007] spare_r2c3_buf_0 repeats _038_ for 1 loads over 118.9 um.
   [INFO FLW-1007] spare_r3c3_buf_0 repeats _039_ for 1 loads over 116.0 um.
   [INFO FLW-1007] spare_f1_buf_0 repeats _040_ for 1 loads over 118.2 um.
   [INFO FLW-1002] 152 nets changed, to be routed on M1 to M4.

The route went 944, 213, 174, 94, 34, 6, 6 and 3, and ended after 18
iterations with four listed end-of-line items against obstructions alone.
The splice::

   [INFO FLW-0835] 152 changed nets spliced, 2260.99 um of wire.
   [INFO FLW-0839] Rule check in 70.264 8.403 184.422 124.167 um: 88 violations before the splice, 93 after, 5 of the new ones within one net.

the four items of ``net6748`` as before and a minimum width item of 18 by 15
nm on ``mcs_metal__010_`` on M3 at (149.62, 109.71).

Timing on the extracted parasitics gave setup +30.9 ps at the slow corner
and hold +1.2 ps at the fast corner, as in the first pass. Every own check
passed again, the loop check with 154.9 ps on the list pointer and 170.4 ps
on the group mask; SLVT 7.71% of 46,121 cells. The recorded sign-off::

   SIGNOFF PASS mu_sched_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=50271 ... cell_area_um2=6846.5 wire_length_um=3.2408e+05 power_mw=75.166
     period_ns=1.111 setup_slack_ns=0.030938 hold_slack_ns=0.001161 ... metal_cells_changed=0

frozen found 0 changes in the base layers, ports, pins, pin order, outline
and clock tree and on every layer from V4 to M9, with 152 nets rerouted;
equivalence with the reference netlist and with the RTL was proved; lvs and
drc passed, so the nine items that the route and the splice had listed did
not show in sign-off's DRC. Worst signal slew 266.8 ps at the slow corner
(a base net), port registers within 44.7 ps of the mean arrival, clock slew
40.6 ps, IR drop 1.82% (estimate), power 75.2 mW (estimate). Its row replaces run 19's in ``runs/signoff.csv``.

Times
=====

.. list-table:: From the log's clock and the sign-off runs' own clocks
   :header-rows: 1

   * - Part
     - Time
   * - base: flow to GDS, views, own checks, sign-off
     - 1 h 30 min
   * - placement revision: reference synthesis, patch, two route sessions,
       timing, views, own checks
     - about 1 h 10 min
   * - placement revision: recorded sign-off, 4 jobs
     - 42 min
   * - metal-only revision: one pass of patch, route, splice, timing, views
       and own checks, 4 threads
     - about 30 min
   * - metal-only revision: recorded sign-off, 12 jobs
     - 14 min
