==================================
01 Trial synthesis and LIST_DEPTH
==================================

The first synthesis of the full RTL at the planned list depth of 32 gave 38,523
cells (5,830 of them SLVT), with 16,387 um2 of instances including the 11,351 um2
of macros. Placed at 52% utilization, the design had 38,712 cells besides taps
and end caps.

The first placement showed a worst setup slack of -337 ps at the slow corner and
-352 ns of total negative slack. Every failing endpoint was the scan-enable pin
of a flop, reached from the scan_en port through a tree of about 6,700 loads
with a 500 ps input delay::

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_sorter_ul.g_entry[..].entry_q[..]/SE (SDFHx1_ASAP7_75t_L)

scan_en is static in functional operation, so the functional constraints now
hold it at 0 by case analysis and leave the shift paths to the shift mode. Read
again with the corrected constraints, the same placed database met setup with
a worst slack of +55 ps, and no path failed.

LIST_DEPTH
==========

The sorters grow with the list depth, so the depth is the only means of moving
the cell count within the specification's range of 24 to 40.

.. list-table::
   :header-rows: 1

   * - LIST_DEPTH
     - Synthesized cells
     - Instance area (um2)
     - Placed cells
   * - 32
     - 38,523
     - 16,387
     - 38,712
   * - 40
     - 48,594
     - 17,606
     - 43,775 (run 02)

Each entry costs about 1,260 synthesized cells for the two sorters together.
The depth is set to 40, the top of the range, because it comes nearest the
planned 50,000 placed cells. The design then stays below the plan: 43,775 cells
are placed before the clock tree and repair, about 12% under 50,000. No logic
was added to reach the planned size.
