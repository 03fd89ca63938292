==============================================
29 Bench case: a window write cut by AHB reset
==============================================

Cause
=====

The crossing's core side keeps a busy flag from the issue of a request to
its response. An AHB reset takes the crossing down, but a request that the
core has already received is still carried out, and the next request must
wait for it (see the specification, Crossing). Two faults of that flag passed
every bench run of commit b2bc9f9, each taking the flag away:

* ``rtl/host_cdc.sv`` line 226, ``if (core_rst)`` made ``if (!(core_rst))``;
* ``rtl/host_cdc.sv`` line 229, ``busy_q <= 1'b1`` made ``busy_q <= 1'b0``.

No bench run had a new request reach the core while a cut one still waited
there. The first-cycle case of ``reset_ahb`` cuts off a write to a station
data register, which the core finishes in two cycles, long before the
restart brings the next request.

Fix
===

The bench (commit b62d48d, no RTL change) adds a case at the end of
``reset_ahb``. Eight more stations fill the downlink list to 40 entries, and
a write of ``DURATION_DL`` is made while a full downlink OFDMA round runs, so
the core holds it until the round's status. Six ``clk_core`` cycles after
the write's toggle, ``rst_ahb_n`` is held low for one ``clk_ahb`` cycle.
A write of a station data register, its read and a read of ``PACK_CFG``
then start in the first cycle after the release. The read must return the
written value, ``PACK_CFG`` must be unchanged, and ``DURATION_DL`` must read
the cut write's value.

The case only shows the fault if the new write would reach ``cfg_regs``
before the round ends. The bench bounds that time from the reset edge, with
every synchronizer of the restart at its slowest (core side down within three
``clk_core`` cycles, fabric side up within three ``clk_ahb`` cycles after
that, core side up within three ``clk_core`` cycles, then the four stages
and the issue flop), and fails if the bound is not before the round's
status. At the specified fabric clock the bound leaves 10.5 ns, and 19.2 ns
at 1.0 ns. At 10 ns the slowest restart outlasts a round, so that run
prints a note and does not make the case.

Results
=======

With each fault applied to a copy of the RTL, the runs
``reset_core,reset_ahb`` at 2.5 ns and 1.0 ns fail, and the 10 ns run passes
(the case is not made there). The lines of the 2.5 ns run, the same for
either fault::

   note cycle 144656: cut window write: the new write is issued to the core by 160781.3 ns, the round's status comes from 160791.8 ns
   ERROR cycle 144656 (160858000): read after a write that waited for a cut window write gives 17000000, expected ce318f09
   ERROR cycle 144656 (160858000): PACK_CFG reads 00000009 after a cut DURATION_DL write, expected 00000031
   ERROR cycle 144681 (160885000): DURATION_DL reads 250 after a write that the core had received, expected 5167
   BENCH FAIL

Without the flag the new write overwrites the held access, so the cut write
takes the new write's data as a threshold, and the new write is never done.
A copy of the bench with the case allowed up to 5 ns showed the
bound check failing at a 4.0 ns fabric clock::

   ERROR cycle 55550 (61772000): bench: the new write may be issued to the core at 61675.3 ns, after the round's status at 61674.8 ns

``make function`` and ``make eco-function`` on the commit passed lock,
design, bench, coverage and mutants (``signoff run`` reports SIGNOFF PARTIAL,
since the other checks were not asked for).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28 (c1201f0)
     - This run (b62d48d)
   * - base lines, branches
     - 100%, 99.18%
     - 100%, 99.18%
   * - base mutants, as drawn
     - 100%
     - 100%
   * - MCS-spread revision lines, branches
     - 100%, 99.19%
     - 100%, 99.19%
   * - MCS-spread revision mutants, as drawn
     - 100%
     - 100%
   * - longest round
     - 43 cycles
     - 43 cycles

Not run: the flow and the full sign-off. The bench's runs on the netlists
(``gatesim``) with the new case come only with the next ``make signoff``.
No flow stage reads the bench, so run 28's layouts and figures stand.
