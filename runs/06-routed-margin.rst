==============================================
06 Routed design with a setup margin in repair
==============================================

Run 04 missed setup by 5.1 ps after extraction, although repair at global
route had ended at +0.1 ps. This run is the whole flow of commit 9f9b381 on
the RTL of commit c10f216 (the frozen RTL), in build/flow, with two changes
from run 04: repair after the clock tree and after global route keeps a 20 ps
setup margin, and each scan_out port gets a buffer of its own. It took about
an hour on 8 threads. The whole sign-off then ran on its database (17
minutes, with --record).

.. image:: images/06-final.png
   :width: 600

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC markers
   * - clock tree, after repair
     - +19.9
     - +2.7
     - -
     - -
   * - global route, after repair
     - -
     - +5.0
     - 0 (14.6% of the tracks used)
     - -
   * - detailed route
     - -
     - -
     - -
     - 21,292, 3,958, 3,127, 134, 3, 0

Sign-off
========

25 checks passed. Setup now passes at every corner. Two real misses remain,
both on scan input ports::

   FAIL  slack        hold/func/SS: -0.006714 ns, scan_in[7] to u_sorter_ul.g_entry[35].entry_q[2]/SI
                      (also -2.7 ps typical, -3.4 ps fast, in both modes)
   OPEN  electrical   port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[6], scan_in[7]

The rtl and record checks failed only on pending rows of run 04 under which
nothing failed any more; the rows were removed and the figures were written to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 06
   * - Setup slack, slow / typical / fast (ps)
     - -5.1 / +257.9 / +317.0
     - +17.2 / +249.3 / +304.5
   * - Hold slack, slow / typical / fast (ps)
     - +11.8 / +7.0 / +2.3
     - -6.7 / -2.7 / -3.4
   * - Shift mode setup, slow (ns)
     - +4.89
     - +5.00
   * - Clock slew at the registers, typical (ps)
     - 54.0
     - 50.5
   * - Port register skew, clk_core (ps, limit 55.6)
     - 43.3
     - 36.8
   * - Placed cells
     - 48,755
     - 48,011
   * - SLVT share
     - 6.5%
     - 11.6%
   * - Power at typical, workload (mW, estimate)
     - 75.0
     - 74.9
   * - Static IR drop VDD / VSS (estimate)
     - 1.82% / 1.81%
     - 1.82% / 1.80%
   * - DRC markers beyond the stock blocks' rules
     - 0
     - 0
   * - Coverage, lines / branches
     - -
     - 100% / 99.6%
   * - Mutants caught, all / control
     - 100% / 100%
     - 100% / 100%

The own scripts passed on this database: the scan shift simulation through
all nine chains of the final netlist (120,128 stage samples), the SLVT share
(11.6%), the reset X run and the floorplan check.

Diagnosis and fix
=================

scan_in[6] and scan_in[7] drove nothing when the flow buffered its ports
before global placement, because the RTL leaves scan_in unread, so they got
no port buffer. The stitching after global placement then connected them to
the first flop of their chain directly, and with a minimum input delay of 0
the hold check at the flop's scan input fails. The other scan inputs had
gained hold buffers in repair. The stitching now puts a BUFx2 behind every
scan_in that drives nothing yet, as it already did for scan_out. This was
tried on the global-placement database of this run, where all nine scan
inputs got their buffer, but it has not been through a whole run.
