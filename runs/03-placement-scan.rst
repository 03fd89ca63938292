======================================
03 Placement with scan chains stitched
======================================

This run repeats run 02 with three changes to the flow: the scan chains are
stitched by placement after global placement (chains 0 to 7 on clk_core,
chain 8 on clk_ahb), the synchronizer flops stay plain flops off the chains,
and detailed placement ends with global_connect so that the buffers of
placement repair reach the supply nets.

.. image:: images/03-placement-scan.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Placed cells (no taps or end caps)
     - 43,775
     - 43,949
   * - Setup WNS, slow corner, ideal clocks
     - +60.6 ps
     - +30.2 ps
   * - Hold WNS, fast corner, before repair
     - -16.5 ps
     - -11.0 ps
   * - Supply pins off VDD and VSS
     - 5,428
     - 0
   * - Scan flops
     - 7,518
     - 7,508

The worst setup path is now the budget multiplier, from the registered rate
through the product and its saturation into the packer's prefetched budgets::

   Startpoint: u_budget.rate_q[10]
   Endpoint: u_packer.g_direction[1].budget1_mimo_q[8]
     880.2 ^ _45872_/Y (AO211x2_ASAP7_75t_SL)   fanout 9
     963.5 ^ _45873_/Y (OR3x2_ASAP7_75t_SL)     fanout 25
    1012.8   data arrival time
    1043.1   data required time
      30.2   slack (MET)

The multiplier is one stage. The margin of 30 ps with ideal clocks is small, so
it is the first path to watch after the clock tree.

The floorplan check passed every item, and the early sign-off passed lock,
placement, sdc, constrained and exceptions on this database with the chains
stitched.
