===================================
04 First routed design and sign-off
===================================

The first pass through every stage ran in a build folder of its own from the
flow of commit 9f9b381 without its last two changes (the scan_out buffers and
the setup margin). Its RTL was the state before the configuration-register
branch removal (commit 29a6ec7 and later). The whole sign-off then ran on its
final database and GDS (signoff run, -j 8, about 17 minutes).

.. image:: images/04-routed.png
   :width: 600

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC markers
     - Cells
   * - placement, ideal clocks
     - +30.2
     - 0
     - -11.0
     - -
     - -
     - 43,949
   * - clock tree, after repair
     - -1.8
     - -8.6
     - +4.8
     - -
     - -
     - 48,372
   * - global route, after repair
     - +0.1
     - 0
     - +5.0
     - 0 (15.2% of the tracks used)
     - -
     - 48,602
   * - detailed route
     - -
     - -
     - -
     - -
     - 17,915, 2,473, 1,757, 39, 5, 5, 0
     - -
   * - sign-off, extracted
     - -5.1
     - -20.4
     - +2.3
     - -
     - 0
     - 48,755

A first detailed route with a double-width rule on the tree's trunk nets left
1,681 markers of the kit's rectangle-only rule on M4 and M5 after its second
iteration. It was stopped, the rule was reduced to double spacing, and the run
restarted from the clock tree. Hold repair added 3,255 buffers, about half of
them on scan inputs and most of the rest in the SRAM input cones.

Sign-off
========

23 checks passed, among them bench, mutants, coverage, gatesim, equiv,
placement, macros, grid, routing, clocks, electrical limits, power, ir, drc
and lvs. Six failed::

   FAIL  slack        setup/func/SS: -0.005144 ns, u_sorter_dl.new_entry_q[5] to
                      u_sorter_dl.g_entry[3].entry_q[40]; 10 of 16789 endpoints miss, by 0.0204 ns in all
   FAIL  electrical   port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0] ...
   FAIL  structure    unread_input: 48 unread inputs not listed
   FAIL  crossings    unlisted: u_host_cdc.response_rdata (clk_core) to u_ahb_slave.ahb_hrdata (clk_ahb)
   FAIL  rtl          registers: 4341 of 7707 registers' next states differ from the RTL
   ERROR record       runs/signoff.csv has no row for mu_sched

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow / typical / fast
     - -5.1 / +257.9 / +317.0 ps
   * - Hold slack, slow / typical / fast
     - +11.8 / +7.0 / +2.3 ps
   * - Clock slew at the registers, typical
     - 54.0 ps (limit 60)
   * - Port register skew, clk_core, slow
     - 43.3 ps (limit 55.6)
   * - Power, workload run, typical (estimate)
     - 75.0 mW, of which 66.0 mW the SRAMs
   * - Static IR drop, VDD / VSS (estimate)
     - 1.82% / 1.81% (limit 3%)
   * - DRC markers in rules that stock blocks do not break
     - 0
   * - Placed cells
     - 48,755

Diagnosis and fixes
===================

The setup miss is in the downlink sorter: the registered new key fans out to
49 comparators, each a ripple of majority cells, and the result selects 50
entry bits through a BUFx24. Repair at global route had ended at +0.1 ps with
no margin, and extraction took 5 ps more. Repair now keeps a 20 ps setup margin.

The scan_out ports were tied low in the RTL, so the flow's port buffering
found a constant there; after the chains were stitched the last flop of each
chain drove its port directly. The stitching now adds a BUFx2 for each such
port.

The unread inputs are the reserved bits of the queue update and airtime
report formats and bit 0 of HTRANS; they are now listed with their reasons.
The crossing entry for the held read data named the register, where the final
netlist names its output net; it now names the net.

The rtl check compared the netlist with the RTL as it is now, which is newer
than the RTL this run was synthesized from. The next run is synthesized from
the current RTL.

The power and the drop rest on the SRAMs' abstract views and the 3 mW a
macro that the specification gives, so both are estimates.
