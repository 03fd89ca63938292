==============================
02 Placement at LIST_DEPTH 40
==============================

Synthesis of the RTL at commit 34997e7 gave 48,594 cells and 17,606 um2 of
instances. The core was sized again from that area at 52% utilization and
1.3:1, which gave a core of 209.95 x 161.46 um inside a die of 214.27 x 165.78
um (make flow-outline). The macros, pins, power grid and M7 bands were placed
by the floorplan scripts, and the scan flops swapped in before placement.

.. image:: images/02-placement.png
   :width: 600

Cells are coloured by unit, macros are dark grey and the M7 sample-bus bands
are hatched. Cells whose names synthesis did not keep under a unit are light
grey.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (no taps or end caps)
     - 43,775
   * - SLVT share
     - 6.2%
   * - Utilization (cells, taps and macros)
     - 53%
   * - Setup WNS / TNS, slow corner, ideal clocks
     - +60.6 ps / 0
   * - Hold WNS, fast corner, before repair
     - -16.5 ps
   * - Global placement weighted congestion
     - 1.073 (target not reached)

The worst setup path runs inside the downlink sorter, from the registered new
entry through the 24-bit key compare to the entry's insertion mux::

   Startpoint: u_sorter_dl.new_entry_q[0]
   Endpoint: u_sorter_dl.g_entry[21].entry_q[12]
     828.3 v _62989_/Y (AND2x2_ASAP7_75t_SL)   fanout 16
     904.3 v place5740/Y (BUFx3_ASAP7_75t_L)   fanout 18
     981.9   data arrival time
    1042.5   data required time
      60.6   slack (MET)

The packing loop is not among the five worst endpoint groups. The hold
violations are on SRAM input pins (waddr_in and wd_in) before the clock tree,
where the macros are clocked ideally; hold repair belongs after the tree.

The early sign-off of this database (signoff run --early) passed lock,
placement (taps), sdc, constrained and exceptions after two changes that this
run showed: port entries for rst_ahb_n, the scan ports and the shift mode were
added to the sign-off configuration, and two exceptions on rst_ahb_n that no
longer matched a path were removed. The database itself was placed with those
two exceptions still in the constraints.

Floorplan check
===============

The floorplan check (make check-floorplan) on this database, with the legality
and supply checks that were added after it::

   pass routing layers: MIN_ROUTING_LAYER M2
   pass routing layers: MAX_ROUTING_LAYER M7
   pass outline: 209.95 x 161.46 um, aspect 1.300
   pass utilization: 52.9% of the core after placement (48554 cells, 6579 um2 cells, 11351 um2 macros)
   pass macros: u_score_mem.u_set_a_lo.u_macro MY at (25.596, 116.64)
   pass macros: u_score_mem.u_set_b_lo.u_macro R0 at (73.872, 116.64)
   pass macros: u_score_mem.u_set_a_hi.u_macro MY at (107.136, 116.64)
   pass macros: u_score_mem.u_set_b_hi.u_macro R0 at (155.358, 116.64)
   pass macros: u_cand_list.u_list_dl.u_macro MY at (75.87, 72.912)
   pass macros: u_cand_list.u_list_ul.u_macro R0 at (129.978, 72.912)
   pass macros: u_sta_bank.u_ram_even.u_macro MY at (2.16, 2.16)
   pass macros: u_sta_bank.u_ram_odd.u_macro R0 at (36.828, 2.16)
   pass macros: u_desc_out.u_queue_even.u_macro R0 at (195.372, 79.92)
   pass macros: u_desc_out.u_queue_odd.u_macro R0 at (195.372, 17.856)
   pass macros: u_budget.u_rate.u_macro MY at (163.026, 48.912)
   pass keep-outs: no cell inside a 2.16 um macro halo
   pass keep-outs: 2 soft blockages in channels
   pass packer region: 45.6% of 1722 um2 free
   pass pins: every signal pin on its edge, on M2 to M7
   pass M7 reservation: 1178 of 3348 tracks (35.2%) in 19 bands
   pass M7 reservation: bands repeat every 11.52 um
   pass M7 reservation: none of 1296 block shapes on M7 sits on a reserved track
   pass scan: 7518 scan flops, every one enabled
   pass legality: every instance placed
   pass legality: 11 macros checked for grid and overlap
   FAIL supplies: 5428 supply pins are not on VDD or VSS

The supply failure was the reason for the global_connect at the end of
detailed placement: the buffers that placement repair inserts are not joined
to VDD and VSS by the flow itself.

Not checked here
================

Global routing was not run, so there is no overflow figure. The clock tree,
hold repair and scan stitching come later, and the cell count will rise with
them.
