=====================================================
11 MCS-spread revision by ECO on run 10, first trial
=====================================================

This run is ``make eco-synth`` and then ``make eco-layout
ECO_BASE=<run 10's 6_final.odb>`` of commit a8c54ce (the ECO scripts of the
MCS-spread revision on the signed-off base of run 10), on 6 threads. It
reached a final database and a GDS, but the router left 225 violations, so
no sign-off run was made on it. The revision is not signed off.

.. image:: images/11-eco.png
   :width: 600

Netlist patch
=============

The reference synthesis of the patched RTL gave 50,282 cells and the 12 new
registers (``u_cfg_regs.mcs_span[3:0]``, ``u_packer.span_q[3:0]``,
``u_packer.group_min_q[3:0]``). Their cones gave 273 gates to copy, joined to
the base at 354 nets. One load moved from ``u_packer.mimo_accept`` to
``u_packer.spread_accept``, and 36 dead gates were swept. The script's
summary::

   [INFO FLW-0966] Placed 285 new cells, at most 8.3 um from their logic; 0 base cells moved.
   [INFO FLW-0968] Chains of 926, 927, 926, 928, 928, 928, 931, 930, 97 flops; new flops by chain: 0, 0, 0, 1, 2, 1, 5, 3.
   [INFO FLW-0970] 1376 nets rerouted: 731 with changed pins, 645 crossing new cells (79 clock nets).
   [INFO FLW-0975] ECO: 285 instances added, 0 moved, 0 resized, 36 removed, 1376 nets rerouted, 225 router violations.

285 instances added and none moved, against the change's goal of at most
400. That is well above the plan's estimate of about 60 before repair, because
the cones of the read-back bits 15:12 are copied from the reference netlist
whole.

Routing
=======

The first detailed route went from 4,264 to 270 violations in two
iterations. It then stopped with DRT-1231 on
``u_sorter_dl.g_entry[30].entry_q[41]/SE``, the SE pin of a flop on an
untouched net. The script destroyed that net's wires and ran the router
again in the same session. That run went from 4,520 to 225 violations in
five iterations and stayed at 225 for the remaining 59 iterations, each of
which took under a second. The router took 28 min 50 s in all. The
violations left:

.. list-table::
   :header-rows: 1

   * - Type
     - Count
   * - end-of-line keep-out
     - 92
   * - recheck
     - 42
   * - metal spacing
     - 33
   * - short
     - 33
   * - end-of-line spacing
     - 16
   * - cut spacing table
     - 9

They lie on M2 to M4 over much of the core, not only beside the new cells.
137 of them are between two signal nets, 50 on one net, 31 against a supply
rail and 9 against a clock net.

Iterations that changed nothing suggested that the router's second run in
the same session, after the error, did not rip up where the violations lay.
``make eco-route-again`` (commit ea3043e, 8 threads) tested that: it loads the
filled database that the ECO wrote, in a new session, and runs the detailed
route again. Its first iteration found 4 violations, and it ended with 0::

   [INFO FLW-0976] Route in a new session left 0 violations.

So the ECO's route after DRT-1231 should go on in a new session, not in the
same one. The script has not yet been changed to do that. The rerouted
database has had no antenna check, final report, GDS or sign-off run, and its
timing has not been read.
