========================================
28 One make signoff of the settled share
========================================

A clean clone of commit c1201f0 ran ``make signoff`` (8 flow threads, the
two revisions with 4 each) once, from an empty build folder, without a
stop. After the base's sign-off ended and before the revisions' stages
began, commits 09813e6 to 4ac9202 were pulled into the clone. They hold the
two revisions' rows in ``runs/signoff.csv``, recorded in run 26's build, and
documents and run records; none of them changes an input of a flow stage
or a file in the sign-off's list of inputs. So every stage read the build
files of commit c1201f0, and each revision's ``record`` compared against
its row of commit 4ac9202.

Base
====

The final database was written 60 minutes after the start. The layout is
the same as run 26's: ``6_final.def`` is equal byte for byte, and every
figure of the sign-off report is equal but the bench's simulation time. ::

   slvt: 4176 of 50444 cells (8.28%), LVT 46268, RVT 0, limit 28%
   pass scan chains: chains 0 to 7 hold 941 941 941 941 941 941 941 941 flops, 0 apart, at most 16
   pass distance: largest 19.92 um at u_sorter_ul.g_entry[30].entry_q[41]$_DFF_P_ (91.99, 29.30) from cluster r1c3, 99th percentile 18.17 um, over 49618 cells
   loop list pointer     14 registers  slack   182.8 ps  at u_packer.decide_valid_q$_SDFF_PN0_/D  from tfb_req_valid (port)
   loop group mask       64 registers  slack   290.8 ps  at u_packer.group_mask_q[46]$_SDFFE_PP0P_/D
   check-chains-bad: failed as expected
   PASS  drc          3 of 3 items passed, 1403 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mu_sched: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

From its report: setup +26.2 ps SS (``u_sorter_dl.new_entry_q[1]`` to an
entry of the downlink sorter), +221.7 TT, +299.8 FF; hold +5.7 ps FF, +16.2
TT, +26.7 SS; ``rst_core_n`` to ``snd_wr_ready`` +83.0 ps SS, +147.9 TT,
+182.4 FF; shift setup +4.76 ns; port registers within 35.2 ps of the mean
arrival; clock slew 41.9 ps; 332,288 um of wire; power 75.3 mW and IR drop
1.82% (estimates, on the SRAMs' typical-only views); coverage 100% of lines
and 99.18% of branches; mutants 100%.

``signoff run signoff/mu_sched.toml --release -j 4 --out
build/signoff/mu_sched_release``, started once the base's sign-off had ended
(12:13 to 13:00, while the revisions ran)::

   SIGNOFF PASS mu_sched: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Metal-only revision
===================

::

   [INFO FLW-1009] start joins at net6670 through the patch's buffer join_buf_start for 12 loads.
   [INFO FLW-1002] 152 nets changed, to be routed on M1 to M4.
   [WARNING FLW-0816] Left to the splice's rule check: 1 end-of-line keep-outs or corner spacings between a changed net and held shapes, flagged against their obstruction copies: net6670 on M2 at (151.9790, 79.5420).
   [INFO FLW-0835] 152 changed nets spliced, 1865.45 um of wire.
   [INFO FLW-0839] Rule check in 71.646 20.787 192.414 117.453 um: 147 violations before the splice, 147 after, 0 of the new ones within one net.
   loop list pointer     14 registers  slack   177.9 ps  at u_packer.decide_valid_q$_SDFF_PN0_/D  from tfb_req_valid (port)
   loop group mask       64 registers  slack   246.1 ps  at u_packer.group_mask_q[56]$_SDFFE_PP0P_/D
   PASS  frozen       16 of 16 items passed, 182 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mu_sched_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every figure of its report equals run 26's but the bench's simulation time:
setup +25.9 ps SS, +223.0 TT, +299.8 FF; hold +5.8 ps FF; ``rst_core_n`` to
``snd_wr_ready`` +82.9 ps SS; port registers within 35.3 ps; 104 spares
bound, no cell added, removed, moved or resized.

``signoff run signoff/mu_sched_metal.toml --release -j 4 --out
build/signoff/mu_sched_metal_release``, started when the revision's own
sign-off began (12:36 to 13:27)::

   SIGNOFF PASS mu_sched_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Placement revision
==================

::

   [INFO FLW-0959] Repair of the joined nets added 8 cells.
   [INFO FLW-0975] ECO: 292 instances added, 0 moved, 0 resized, 35 removed, 1341 nets rerouted.
   [INFO FLW-0976] Route of the revision ended with 0 violations.
   slvt: 4204 of 50701 cells (8.29%), LVT 46497, RVT 0, limit 28%
   pass scan chains: chains 0 to 7 hold 941 941 941 942 943 942 945 945 flops, 4 apart, at most 16
   loop list pointer     14 registers  slack   165.3 ps  at u_packer.decide_valid_q$_SDFF_PN0_/D  from tfb_req_valid (port)
   loop group mask       64 registers  slack   231.9 ps  at u_packer.group_mask_q[46]$_SDFFE_PP0P_/D
   PASS  drc          3 of 3 items passed, 2976 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mu_sched_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The route needed one session. Every figure of its report equals run 26's
but the bench's simulation time: setup +26.1 ps SS, +212.2 TT, +293.0 FF;
hold +5.3 ps FF; ``rst_core_n`` to ``snd_wr_ready`` +63.0 ps SS; port
registers within 35.4 ps; 336,796 um of wire.

``signoff run signoff/mu_sched_eco.toml --release -j 4 --out
build/signoff/mu_sched_eco_release``, started when the revision's own
sign-off began (13:02 to 13:54)::

   SIGNOFF PASS mu_sched_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``make signoff`` ended at 13:53 with exit status 0, 3 hours 17 minutes after
it started. The layout pictures of run 26 (``images/26-final.png``,
``26-eco.png`` and ``26-metal.png``) are equal byte for byte to the ones
drawn from this run's three final databases.

.. image:: images/26-final.png
   :width: 600
