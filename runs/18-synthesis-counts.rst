===============================================
18 Synthesized cell counts of base and revision
===============================================

The reference synthesis of the patched RTL gave 50,271 cells in runs 13 and
14, against 42,274 for the base, for a change of twelve flops. This run
looks for the cause with 32 syntheses of the base and the revision under the
flow's own synthesis step, two at a time on 2 threads, outside the build
folders.

The settings are the same. The two yosys logs differ only in paths and
times: the ABC script, its constraints and the 1,111 ps target match.
Synthesis repeats exactly: reruns gave the same netlists, with any thread
count and with the files in reverse order.

The extra cells lie in the sorters, which the change does not touch. Each
gate was assigned to the unit its fanout reaches:

.. list-table::
   :header-rows: 1

   * - Unit
     - Revision less base
   * - ``u_sorter_ul``
     - +3,892
   * - ``u_sorter_dl``
     - +3,857
   * - ``u_packer``
     - +119
   * - flops
     - +12
   * - any other unit
     - at most 32

In the sorters OR3x1 rises by 5,322 and AOI221x1 falls by 2,015. ABC receives
nearly the same network (40,075 gates against 40,170) and maps it to 34,630
and 42,615 cells. The same effect is seen without the change: one keep
attribute on ``u_desc_out.backlog`` adds 1,002 cells to the base, and the
revision without its two kept nets gives 43,606. Synthesized unit by unit
(``SYNTH_HIERARCHICAL=1``, as a measurement only) the sorters of both are
identical and the change costs 123 cells, 35 in ``cfg_regs`` and 88 in the
packer. The settings stay as they are, because the revision keeps those nets
by name and takes only its new cones from the reference netlist.

The base's count at today's RTL and tools, by commit of the RTL:

.. list-table::
   :header-rows: 1

   * - RTL of commit
     - Cells
   * - 34997e7 (first commit)
     - 45,166
   * - c10f216 (RTL freeze)
     - 45,160
   * - 76e839d (join nets kept)
     - 39,848
   * - db5051a (``PACK_CFG`` read under the kept select)
     - 39,396
   * - 67951de (core handshakes gated by the reset)
     - 42,274

Run 02's 48,594 is not reproduced by the first commit (45,166), and run 01's
38,523 at ``LIST_DEPTH`` 32 is not either (36,908). Both runs came before the
first commit, so their RTL is not known. The specification now gives the
current count and this cause. The placed counts were not re-measured here.
