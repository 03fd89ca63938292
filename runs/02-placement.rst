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

Not checked here
================

Global routing was not run, so there is no overflow figure. The clock tree,
hold repair and scan stitching come later, and the cell count will rise with
them.
