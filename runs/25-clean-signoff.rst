==============================================================
25 One make signoff of the mended RTL: the three revisions
==============================================================

A clean clone of commit d14fb75 ran ``make signoff`` (8 flow threads, the
two revisions with 4 each) once, from an empty build folder, without a
stop. While the base's flow ran, commits f2f1927, a492e19 and 97b9425 were
pulled into the clone; they change the metal-only binding script, the
pending list and the two revisions' rows in ``runs/signoff.csv``, and none
of the base stages' inputs. Each was in the clone before the first stage
that reads it began (the revisions' stages began at 05:07, the last pull
was at 04:48), so every stage read the files of commit 97b9425. The
sign-off's list of inputs names only design files, none of which any of
these commits changes.

What the pulled commits hold:

* f2f1927: in the metal-only binding, a join port with more than four
  patch loads joins through a spare buffer, the one new load on the base
  net. On run 24's base the round start's twelve loads had hung on the
  inverter that drives ``u_packer.start`` (fanout 2 to 14, slew 139 ps),
  and the own loop check gave 87.6 ps. With the buffer, in run 24's build:
  129.2 ps, route 0 violations, every own check passed.
* a492e19: the placement revision's row, from its second layout's
  sign-off with ``--record`` in run 24's build (every check but DRC
  passed; DRC failed only because the first layout's two pending rows
  named nothing that fails: ``nothing fails under the pending row
  mu_sched_eco:drc:rule/WELL.W.1: remove the row``). Those rows were
  removed, so ``signoff/pending`` is empty.
* 97b9425: the metal-only revision's row, from its sign-off with
  ``--record`` in run 24's build on the buffered join (SIGNOFF PASS, setup
  +31.6 ps), and the join rule in the specification and integration notes.

Base
====

The flow, views and own checks passed; the final database was written 63
minutes after the start. The layout is the same as run 24's: the same
figures in every report read, and the same layout picture, byte for byte
(``images/24-final.png``). ::

   slvt: 4140 of 45916 cells (9.02%), LVT 41776, RVT 0, limit 28%
   pass scan chains: chains 0 to 7 hold 935 936 936 936 935 936 936 936 flops, 1 apart, at most 16
   loop list pointer     14 registers  slack   150.4 ps  at u_packer.decide_valid_q$_SDFF_PN0_/D  from tfb_req_valid (port)
   loop group mask       64 registers  slack   244.0 ps  at u_packer.group_mask_q[60]$_SDFFE_PP0P_/D
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mu_sched: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

From its report: setup +31.6 ps SS (``u_budget.rate_q[3]`` to
``u_packer.desc_data[23]``), +209.3 TT, +298.2 FF; hold +1.7 ps FF, +10.6 TT,
+20.1 SS; ``rst_core_n`` to ``snd_wr_ready`` +70.7 ps SS, +140.8 TT, +181.0
FF; shift setup +5.09 ns; port registers within 27.6 ps of the mean
arrival; clock slew 36.6 ps; 293,082 um of wire; power 75.0 mW and IR drop
2.24% (estimates, on the SRAMs' typical-only views); coverage 100% of lines
and 99.37% of branches; mutants 100%.

``signoff run signoff/mu_sched.toml --release -j 4 --out
build/signoff/mu_sched_release``, started after the last pull::

   SIGNOFF PASS mu_sched: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Metal-only revision
===================

::

   [INFO FLW-1009] threshold_load joins at u_cfg_regs.threshold_load through the patch's buffer join_buf_threshold_load for 8 loads.
   [INFO FLW-1009] start joins at u_packer.start through the patch's buffer join_buf_start for 12 loads.
   [INFO FLW-1001] Bound 104 patch cells to spares: 12 SDFHx1_ASAP7_75t_L, 19 INVx1_ASAP7_75t_L, ... 6 BUFx2_ASAP7_75t_L.
   [INFO FLW-1002] 157 nets changed, to be routed on M1 to M4.
   [INFO FLW-0834] Against the reference 157 nets differ in wiring, all of them listed, and every cell is the same.
   [INFO FLW-0835] 157 changed nets spliced, 2349.17 um of wire.
   [INFO FLW-0839] Rule check in 71.533 39.185 185.334 124.167 um: 78 violations before the splice, 78 after, 0 of the new ones within one net.
   loop list pointer     14 registers  slack   129.2 ps  at u_packer.decide_valid_q$_SDFF_PN0_/D  from tfb_req_valid (port)
   loop group mask       64 registers  slack   193.6 ps  at u_packer.group_mask_q[60]$_SDFFE_PP0P_/D
   PASS  frozen       16 of 16 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 492 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mu_sched_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Setup is +31.6 ps at the slow corner, on the base's own worst path (the
patch no longer sets it), +208.4 TT, +299.2 FF; hold +1.7 ps FF;
``rst_core_n`` to ``snd_wr_ready`` +70.7 ps SS; port registers within
27.6 ps; no cell added, removed, moved or resized.

``signoff run signoff/mu_sched_metal.toml --release -j 4 --out
build/signoff/mu_sched_metal_release``::

   SIGNOFF PASS mu_sched_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

.. image:: images/25-metal.png
   :width: 600

Placement revision
==================

::

   [INFO FLW-0969] 407 fill cells gave way to new cells, 511 fill cells added beside them.
   [INFO FLW-0975] ECO: 302 instances added, 0 moved, 0 resized, 32 removed, 1338 nets rerouted.
   [INFO FLW-0976] Route of the revision ended with 0 violations.
   slvt: 4184 of 46186 cells (9.06%), LVT 42002, RVT 0, limit 28%
   pass scan chains: chains 0 to 7 hold 935 936 936 936 936 938 940 941 flops, 6 apart, at most 16
   loop list pointer     14 registers  slack   125.4 ps  at u_packer.decide_valid_q$_SDFF_PN0_/D  from tfb_req_valid (port)
   loop group mask       64 registers  slack   239.3 ps  at u_packer.group_mask_q[60]$_SDFFE_PP0P_/D
   OPENS PASS: every driver with a load has its net's parasitics to every pin (1334 drivers with no load have none).

The route needed one session (no retry). Its sign-off::

   PASS  frozen       6 of 6 items passed, 101 s
   PASS  lvs          7 of 7 items passed, 177 s
   PASS  electrical   13 of 13 items passed, 866 s
   PASS  equiv        6 of 6 items passed, 998 s
   PASS  drc          3 of 3 items passed, 2395 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mu_sched_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Setup +31.9 ps SS, +208.8 TT, +298.0 FF; hold +1.7 ps FF; ``rst_core_n`` to
``snd_wr_ready`` +67.4 ps SS, +138.6 TT, +179.2 FF; port registers within
27.7 ps of the mean arrival; 296,968 um of wire; power 75.0 mW and IR drop
2.24% (estimates); coverage 100% of lines and 99.38% of branches of the
patched RTL; mutants 100%.

``signoff run signoff/mu_sched_eco.toml --release -j 4 --out
build/signoff/mu_sched_eco_release``::

   SIGNOFF PASS mu_sched_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

.. image:: images/25-eco.png
   :width: 600

Test command
============

``make ci SIGNOFF_CORES=4 FLOW_CORES=4`` in another clean clone of commit
97b9425, with an empty HOME, passed in about 20 minutes.

Not run or not closed
=====================

* Nothing in the sign-off or in the own checks: ``signoff/pending`` is
  empty.
* The base's layout picture is run 24's, as the layout is the same.
* The weaknesses listed in the README stay as they are; none of them was
  worked on in this run.
