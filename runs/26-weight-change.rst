=====================================================
26 A weight change settles the share: the new layout
=====================================================

Cause and fix
=============

The scan engine sums into W the weights of the stations that a scan finds
backlogged, and the next scan adds weight x q to each station whose
``share_due`` is 1. The bank formed that accrual from the weight in the word
that the sharing scan read. A host-fields write between the two scans that
changed a station's weight therefore multiplied a share divided by the old
weight by the new one. With station 0 alone at weight 1, 50,000 us charged
and then a write of weight 255, the next scan took its debt from -50,000 to
the upper rail.

Commit b482213 settles the share at the write (see the specification, Scan
and share). The arbiter samples at issue whether the latest scan has read the
station and whether that scan's division has ended. A host-fields write that
changes the weight of a station whose ``share_due`` is 1 then adds the old
weight x the scan's q (not yet read) or x the new q (division ended), or hands
the old weight back to the scan engine, which takes it out of W before the
division. Station commands wait from the scan's read of station 511 until
its division ends, so no write meets a division in progress. The write
clears ``share_due``.

The bench run ``share_weights`` (commits 8528986 and a439ed1, in the entry
``fairness,share_balance,share_weights``) failed on release 1.2's RTL::

   ERROR cycle 120598 (134105000): station 0 word after its weight went from 1 to 255 reads 840000000000000000000a00ff3cb0ff, model 040000000000000000000a00000000ff
   ERROR cycle 121475 (135080000): station 0 debt 8388607 after scan 1 of weight 255, expected 0
   ERROR cycle 160775 (178783000): weight changes and scan 2: 60 station words differ from the model, first station 262 bits 31:0 fefd68e5 and 127:96 84000400, model ff0538e5 and 04000400
   ERROR cycle 251798 (280000000): debts sum to 98039 once every share is given out, 6450 at the start
   ERROR cycle 255641 (284273000): weight change during the scan: station 511 reads 840004000000000000000a00ffa620aa, which neither order against the scan gives
   BENCH FAIL

On the new RTL every bench run passes, the mutants of the new logic are all
caught (100% of 30 and of 20, as drawn), and coverage is 100% of lines and
99.18% of branches. Two branches besides the reset bypasses are not reached:
W's floor at 0, which only a whole-word write of ``share_due`` can bring
about, and the carry's saturation with nothing backlogged.

Base
====

This build is a clone of commit ee297d4 with the later commits pulled in as
they landed (the base's stages read the RTL of commit b482213, which no later
commit changes). ``make flow-final flow-views`` (8 threads) routed with no
overflow and no violation, and ``signoff run --record`` then wrote the base's
row of ``runs/signoff.csv``::

   SIGNOFF PASS mu_sched: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24 (release 1.2)
     - Run 26
   * - cells after synthesis
     - 41,997
     - 47,379
   * - placed cells (with 826 spares)
     - 45,916
     - 50,444
   * - setup, slow corner
     - +31.6 ps
     - +26.2 ps (``u_sorter_dl.new_entry_q[1]`` to an entry of the sorter)
   * - ``rst_core_n`` to ``snd_wr_ready``, slow corner
     - +70.7 ps
     - +83.0 ps
   * - hold, fast corner
     - +1.7 ps
     - +5.7 ps
   * - wire
     - 293,082 um
     - 332,288 um
   * - packing loop, list pointer
     - 150.4 ps
     - 182.8 ps
   * - IR drop (estimate)
     - 2.24%
     - 1.82%
   * - power (estimate)
     - 75.0 mW
     - 75.3 mW

The new logic is about 60 registers, two comparators and a 24-bit select, but
synthesis gave 5,382 more cells. The cell types moved across the whole
netlist: 4,797 more OR3x1, 1,166 more AND4x1, 719 more OAI21x1, and 1,408
fewer AO21x1, 747 fewer AND3x1, 252 fewer AND2x2. The flow's mapping of the
flat design changed with the RTL; where the added cells lie by unit was not
measured. The placed count is now above the planned 50,000.

.. image:: images/26-final.png
   :width: 600

Metal-only revision
===================

The binding met the new base's wires three times:

#. With the spares of ``METAL_EXCLUDE`` as before, the route left 18
   violations after 20 iterations, at three places. Held M2 wires pass over
   the output pins of ``spare_packer_nand2_13``, ``spare_packer_nand2_9``
   and ``spare_cfg_buf_3``::

      Short on M2 at (148.6750, 107.7660) - (148.7120, 107.7840) (net:_41069_ net:mcs_metal__076_)
      Metal Spacing on M2 at (86.3510, 59.4360) - (86.3550, 59.4540) (net:_01212_ net:mcs_metal_threshold_load)

   The three go into ``METAL_EXCLUDE``.
#. One violation was left through 20 iterations::

      Corner Spacing on M2 at (151.9790, 79.5420) - (152.0370, 79.5690) (obstruction:  obstruction:  net:net6670 obstruction: ...)

   ``net6670`` is the buffered copy of the round start at which the patch
   joins it; it is routed again whole, and the item lies at the B pin of
   the OA211 ``_79882_``, one of its 28 base loads. Keeping the join off
   ``net6670`` stopped the binding: it is the start's only copy with no wire
   above M4 (``FLW-1000``).
#. A corner spacing between one changed net and obstructions alone now goes
   on to the splice, like an end-of-line keep-out (commit 40649b3). The
   splice's rule check reads the real shapes and found nothing new::

      [WARNING FLW-0816] Left to the splice's rule check: 1 end-of-line keep-outs or corner spacings between a changed net and held shapes, flagged against their obstruction copies: net6670 on M2 at (151.9790, 79.5420).
      [INFO FLW-0835] 152 changed nets spliced, 1865.45 um of wire.
      [INFO FLW-0839] Rule check in 71.646 20.787 192.414 117.453 um: 147 violations before the splice, 147 after, 0 of the new ones within one net.

The patch binds 104 spares and changes 152 nets. The own loop check gives
177.9 ps on the list pointer and 246.1 ps on the group mask.
Its sign-off with ``--record`` wrote the revision's row::

   SIGNOFF PASS mu_sched_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup is +25.9 ps at the slow corner, on the base's worst path, and hold
+5.8 ps at the fast corner; no cell is added, removed, moved or resized.

.. image:: images/26-metal.png
   :width: 600

Placement revision
==================

::

   [INFO FLW-0969] 388 fill cells gave way to new cells, 524 fill cells added beside them.
   [INFO FLW-0975] ECO: 292 instances added, 0 moved, 0 resized, 35 removed, 1341 nets rerouted.
   [INFO FLW-0976] Route of the revision ended with 0 violations.
   pass scan chains: chains 0 to 7 hold 941 941 941 942 943 942 945 945 flops, 4 apart, at most 16
   loop list pointer     14 registers  slack   165.3 ps  at u_packer.decide_valid_q$_SDFF_PN0_/D  from tfb_req_valid (port)
   loop group mask       64 registers  slack   231.9 ps  at u_packer.group_mask_q[46]$_SDFFE_PP0P_/D
   SIGNOFF PASS mu_sched_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The route needed one session. Setup +26.1 ps at the slow corner, hold +5.3
ps at the fast corner, ``rst_core_n`` to ``snd_wr_ready`` +63.0 ps.

.. image:: images/26-eco.png
   :width: 600

Not run in this build: ``signoff run --release`` on any revision, and the
base's own checks other than the bad inputs (run 27 ran them on the same
layout).
