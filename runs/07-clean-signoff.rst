=====================================================
07 Whole sign-off from an empty build folder
=====================================================

This run is ``make signoff`` of commit eb95f87 (flow and RTL as of run 06 plus
a port buffer behind every ``scan_in``, and the outline goal in the
specification's limits) from an empty build folder, on 8 flow threads and 12
sign-off jobs. It took 91 minutes, of which 41 were detailed routing.

.. image:: images/07-final.png
   :width: 600

Flow
====

Global routing ended with no overflow (14.6% of the tracks used) and detailed
routing with 0 violations. The clock-tree stage inserted 2,529 hold buffers and
the global-route stage 136, 2,665 in the final database.

Sign-off
========

26 checks passed, among them setup at every corner (+34.8 ps at the slow
corner), DRC, LVS, equivalence, gate simulation, crossings, power and IR drop.
Three checks missed::

   FAIL  clocks      slew/func/TT: 65.293 ps (at most 60), u_sta_bank.update_delta_q[33]/CLK; 23 of 7526 pins over
   FAIL  electrical  slew/func/SS: 10 pins over; worst place7244/A 0.3238 ns (at most 0.32)
   OPEN  slack       hold/func/FF: -0.003377 ns, scan_in[6] to u_sorter_ul.g_entry[34].entry_q[0]/SI

The port-buffer miss of run 06 is gone, so its pending row failed as stale.

* The clock slew miss sits on two leaf nets, behind the gates of
  ``u_sta_bank`` and of one sorter entry, each a BUFx12 driving 13 to 15
  registers over about 30 um. The same nets in run 08 stay under the limit, so
  the miss was taken as a routing outcome and no flow change was made for it.
* The data slew misses are 4 ps or less over the limit after extraction. The
  flow repaired slew with no margin, so run 09 gives repair_design a 10%
  margin.
* The hold miss is a scan input meeting its first flop through one buffer.
  Sign-off hangs the input budget on a register near the mean clock arrival
  whose latency was 173 ps, and the capture flop sits behind a clock gate at
  193 ps. The flow's own choice of that register was later, so its hold repair
  saw no miss. Run 08 showed the same on ``scan_in[7]`` at -13.1 ps.

Packing loop
============

``make check-loop`` on this database (slow corner, its extracted parasitics,
5% derates):

.. list-table::
   :header-rows: 1

   * - Registers
     - Worst setup slack (ps)
     - Start
   * - group mask
     - 286.6
     - ``u_packer.row_memory_q``
   * - stream count
     - 416.8
     - ``u_packer.row_memory_q``
   * - RU position
     - 407.5
     - ``u_packer.row_dl_q``
   * - user count
     - 379.9
     - ``u_packer.row_memory_q``
   * - list pointer
     - 195.2
     - port ``tfb_req_data[0]``
   * - accept fanout (``desc_valid_q``)
     - 567.5
     - ``u_packer.row_memory_q``
   * - descriptor data, not on the loop
     - 57.7
     - ``u_budget.rate_q[3]``

The first version of the check counted the descriptor register with the accept
fanout and failed at 57.7 ps, on the path from the rate register through the
budget multiply into the descriptor's budget bits (57.0 ps in run 06). The
descriptor register is loaded in every decision cycle, accepted or not, so its
next state does not depend on the accept and the spread compare does not
reach it. The check now judges the registers whose next state depends on the
decision and reports the descriptor data beside them.

Not run
=======

The own checks ran on the final database before the sign-off (reset X, scan
shift through all nine chains, SLVT 5,612 of 48,124 cells or 11.7%, floorplan, and the bad inputs). The loop check
was written during this run and was run on its database afterwards.
