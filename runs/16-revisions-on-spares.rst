=============================================
16 Both MCS-spread revisions on run 15's base
=============================================

Both revisions of the MCS-spread rule were built on run 15's base, the
placement revision by the existing ECO stage and the metal-only revision by
its new procedure, each on 4 threads. Neither was signed off, because run 15's
base failed its own sign-off and is rebuilt in run 17. They show where each
procedure stands.

Placement revision
==================

The flow's repair of the joined nets stopped at once::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_packer.cand_q\[15\]$_DFFE_PP_/SI' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _00243_

The spares moved the chain order, so a base register that the new logic reads
now also drives the scan input of another held register, and the repair
refuses to buffer before a held load. The ECO now releases the held loads of
the net that the log names and runs the repair again::

   [WARNING FLW-0958] u_packer.cand_q\[15\]$_DFFE_PP_ released for the repair of _00243_ after RSZ-3006.
   [INFO FLW-0966] Placed 304 new cells, at most 8.0 um from their logic; 0 base cells moved.
   [INFO FLW-0975] ECO: 304 instances added, 0 moved, 0 resized, 36 removed, 1434 nets rerouted.

Every spare stayed in place and unused. The route went from 4,375 to 240, 144,
2 and 0 violations in its first session, with no DRT-1231. In runs 11 to 14 the
first session always stopped with DRT-1231 on
``u_sorter_dl.g_entry[30].entry_q[41]/SE``. The cells within 2 um of that flop
were the same in run 14's base, patched and final databases, so neither a new
cell nor a fill cell took the pin's access there. The error came while an
optimization iteration ripped up that pin's scan-enable net, which the
patch did not change, and with a new placement it is gone, so its cause
remains the router's.

The timing report on the extracted parasitics::

   [INFO FLW-0980] func, slow: setup 32.6 ps (TNS 0.0), hold -5.5 ps (TNS -5.5).
   [INFO FLW-0980] func, fast: setup 267.4 ps (TNS 0.0), hold -4.0 ps (TNS -4.0).

The hold miss is ``u_score_mem.word_last_q`` (D), a base path that the
reroute touched, on a base whose hold slack was only 1.2 ps. The ECO adds no
hold repair. The run was stopped here.

Metal-only revision
===================

The lean patch synthesized onto the spare types gives 12 flops and 85 gates::

   14 AOI21x1, 2 AOI22x1, 12 DFFHQNx1, 19 INVx1, 16 NAND2x1, 7 NOR2x1, 23 OAI21x1, 2 XNOR2x2, 2 XOR2x2

Its first binding failed at the splice's check, because two join nets of the
base (``u_packer.start`` and the core reset) have wires on M5. The patch now
joins each signal at the nearest of its net and the buffered copies of it that
stay on M1 to M4::

   [INFO FLW-1004] rst joins at net6664, a buffered copy of _15327_.
   [INFO FLW-1004] start joins at net6159, a buffered copy of u_packer.start.
   [INFO FLW-1004] mode_n joins at net7727, a buffered copy of _00001_.
   [INFO FLW-1001] Bound 97 patch cells to spares: 12 SDFHx1_ASAP7_75t_L, 19 INVx1_ASAP7_75t_L, 23 OAI21x1_ASAP7_75t_L, ...
   [INFO FLW-1003] Spares used by cluster: cfg 26 packer 71.
   [INFO FLW-1002] 137 nets changed, to be routed on M1 to M4.

The scratch route held 45,419 nets as special wiring and went from 776 to
304, 177, 65, 64, 64, 12, 12 and then 1 violation, which stayed from the 8th
to the 21st iteration::

   violation type: Metal Spacing
     srcs: net:VDD net:mcs_metal__079_
     bbox = (146.6970, 107.1730) - (146.7000, 107.2070) on Layer M3

The net is driven by ``spare_packer_oai21_6/Y``, whose pin lies under a
VDD shape on M3. The route now stops after 20 iterations (at 10 in a rerun
that wrote the report), and the binding can leave out named spares
(``METAL_EXCLUDE``). The procedure was not run again on this base, which
run 17 replaced. The splice, timing, views and sign-off of this revision
were not reached.
