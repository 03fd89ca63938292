====
Runs
====

Each row is one flow run on the full design. Setup and hold slack are at the slow
and fast corners with 5% derates, 10% on the SRAM macros, and the specification's
uncertainty. Before the clock tree the clocks are ideal and the parasitics are
estimated from placement. Figures that involve an SRAM rest on its typical-only
abstract view and are estimates. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 01
     - before 34997e7
     - placement, LIST_DEPTH 32
     - +55
     - 0
     - -16.6
     - -
     - -
     - 38,712
     - 16,387
     - `01 <01-trial-synthesis.rst>`_
   * - 02
     - 34997e7
     - placement, LIST_DEPTH 40
     - +60.6
     - 0
     - -16.5
     - -
     - -
     - 43,775
     - 17,930
     - `02 <02-placement.rst>`_
   * - 03
     - f8a62dc
     - placement with scan chains, LIST_DEPTH 40
     - +30.2
     - 0
     - -11.0
     - -
     - -
     - 43,949
     - 17,947
     - `03 <03-placement-scan.rst>`_
   * - 04
     - 9f9b381, RTL before 29a6ec7
     - routed and signed off (build/flow_be)
     - -5.1
     - -20.4
     - +2.3
     - 0
     - 0
     - 48,755
     - 18,415
     - `04 <04-first-routed.rst>`_
   * - 05
     - ECO round on run 04
     - routed database repaired by ECO
     - +7.3
     - 0
     - +2.8
     - -
     - 103
     - 48,761
     - -
     - `05 <05-eco-round.rst>`_
   * - 06
     - 9f9b381, RTL c10f216
     - routed and signed off (build/flow)
     - +17.2
     - 0
     - -6.7
     - 0
     - 0
     - 48,011
     - 18,347
     - `06 <06-routed-margin.rst>`_
   * - 07
     - eb95f87
     - routed and signed off from an empty build folder
     - +34.8
     - 0
     - -3.4
     - 0
     - 0
     - 48,124
     - 18,359
     - `07 <07-clean-signoff.rst>`_
   * - 08
     - a7d6b09
     - routed; slack, clocks and electrical checks only (build/keep)
     - +26.8
     - 0
     - -13.1
     - 0
     - 0
     - 41,600
     - 17,837
     - `08 <08-restitch-join.rst>`_
   * - 10
     - fbabdcd, own checks a8c54ce
     - routed and signed off: SIGNOFF PASS
     - +33.8
     - 0
     - +3.3
     - 0
     - 0
     - 44,094
     - 17,969
     - `10 <10-base-signoff.rst>`_
   * - 11
     - ECO on run 10, a8c54ce
     - MCS-spread revision by ECO; router left 225 violations
     - -
     - -
     - -
     - -
     - 225
     - -
     - -
     - `11 <11-eco-trial.rst>`_
   * - 12
     - fcb6fe4 (base), ECO 950fe53
     - base rebuilt and signed off as run 10; revision routed with 0
       violations, setup missed
     - -24.9
     - -285.7
     - +3.2
     - 0
     - 0
     - 44,343
     - 18,001
     - `12 <12-rebuild-eco-route.rst>`_
   * - 13
     - 6ad4fba (base), ECO 6afc7c3
     - both revisions routed and signed off: SIGNOFF PASS and release bars
       passed for each (figures of the revision)
     - +33.5
     - 0
     - +3.3
     - 0
     - 0
     - 44,362
     - 18,003
     - `13 <13-both-revisions.rst>`_
   * - 14
     - ac58967 (release 1.0)
     - one ``make signoff`` from a clean checkout: both revisions routed and
       signed off, release bars passed for each (figures of the revision)
     - +33.5
     - 0
     - +3.3
     - 0
     - 0
     - 44,362
     - 18,003
     - `14 <14-release-signoff.rst>`_
   * - 15
     - 7d281d1
     - base with spare cells routed; sign-off fails on signal slew (33 pins,
       12.5 ps over) and clock slew (62.1 ps at the typical corner)
     - +33.3
     - 0
     - +1.2
     - 0
     - 0
     - 44,934
     - 18,072
     - `15 <15-spare-cells.rst>`_
   * - 16
     - 7d281d1
     - both revisions on run 15's base, not signed off: the placement
       revision routed with a hold miss, the metal-only revision's route
       stuck at 1 violation
     - +32.6
     - 0
     - -5.5
     - -
     - 1
     - -
     - -
     - `16 <16-revisions-on-spares.rst>`_
   * - 17
     - 749ead5 with its placement repair at the old slew margin (see the record)
     - base with spare cells routed and signed off, a mixed build
     - +16.3
     - 0
     - +1.4
     - 0
     - 0
     - 45,026
     - 18,085
     - `17 <17-spares-signoff.rst>`_
   * - 18
     - 749ead5
     - synthesis of the base and the revision, 32 runs, counts only
     - -
     - -
     - -
     - -
     - -
     - 42,274
     - 17,054
     - `18 <18-synthesis-counts.rst>`_
   * - 19
     - 1baab5d, 6726420 (scripts), on run 17's base
     - both MCS-spread revisions signed off on a mixed base: placement
       revision, and metal-only revision after two fixes
     - +16.2
     - 0
     - +1.0
     - 0
     - 0
     - 45,026
     - 18,085
     - `19 <19-revisions-on-run-17.rst>`_
   * - 20
     - 1baab5d
     - make signoff from a clean checkout; base rebuilt, stopped at the own
       spare check, base sign-off failed on hold and fast-corner slew
     - +29.4
     - 0
     - -0.65
     - 0
     - 0
     - 45,121
     - 18,090
     - `20 <20-clean-signoff-1baab5d.rst>`_
   * - 21
     - 26302f8 (flow), 76c564f (checks)
     - base with spares from a clean checkout: every check of the design
       passes; record failed against run 10's row, and the recorded run
       gave SIGNOFF PASS
     - +30.9
     - 0
     - +1.0
     - 0
     - 0
     - 46,121
     - 18,197
     - `21 <21-clean-base-spares.rst>`_
   * - 22
     - 8bc7be6 (base, placement revision)
     - make signoff from a clean checkout: base as run 21 (SIGNOFF PASS,
       record against run 21's row); placement revision on it, recorded
       run SIGNOFF PASS
     - +30.9
     - 0
     - +1.7
     - 0
     - 0
     - 46,379
     - 18,232
     - `22 <22-revisions-on-run-21.rst>`_
   * - 22
     - fe9b9fd (scripts), on run 22's base
     - metal-only revision on the base with spares: recorded run SIGNOFF
       PASS after script fixes in four commits; 103 spares bound, no cell changed
     - +30.9
     - 0
     - +1.2
     - 0
     - 0
     - 46,121
     - 18,197
     - `22 <22-revisions-on-run-21.rst>`_
   * - 23
     - 8b35d00 (release 1.1)
     - make signoff from a clean checkout: base SIGNOFF PASS with record
       against run 21's row; --release passes
     - +30.9
     - 0
     - +1.0
     - 0
     - 0
     - 46,121
     - 18,197
     - `23 <23-release-1.1.rst>`_
   * - 23
     - 8b35d00 (release 1.1)
     - same run: placement revision SIGNOFF PASS with record against run
       22's row; --release passes
     - +30.9
     - 0
     - +1.7
     - 0
     - 0
     - 46,379
     - 18,232
     - `23 <23-release-1.1.rst>`_
   * - 23
     - 8b35d00 (release 1.1)
     - same run: metal-only revision SIGNOFF PASS with record against run
       22's row; --release passes
     - +30.9
     - 0
     - +1.2
     - 0
     - 0
     - 46,121
     - 18,197
     - `23 <23-release-1.1.rst>`_
   * - 24
     - 2daaba4
     - make signoff from a clean checkout: base flow, views and own checks
       pass; sign-off fails only record (wire length and excepted endpoints
       moved); row recorded from this build, then SIGNOFF PASS
     - +31.6
     - 0
     - +1.7
     - 0
     - 0
     - 45,916
     - 18,070
     - `24 <24-three-defects.rst>`_
   * - 24
     - 74bd89c
     - same build: placement revision, first layout from 2daaba4 fails
       electrical (port buffer), DRC and LVS (well); second layout from
       74bd89c routes clean, own checks pass (loop 125.4 ps), sign-off not
       ended
     - -
     - -
     - -
     - -
     - -
     - 46,186
     - -
     - `24 <24-three-defects.rst>`_
   * - 24
     - 727f8f5
     - same build: metal-only revision after four binding fixes, SIGNOFF
       PASS with its row recorded; own loop check a listed miss (87.6 ps)
     - +11.8
     - 0
     - +1.7
     - 0
     - 0
     - 45,916
     - 18,070
     - `24 <24-three-defects.rst>`_
   * - 24
     - 74bd89c
     - same build: placement revision's second layout, sign-off with
       --record passes every check but DRC, which fails only on the first
       layout's two pending rows, since removed
     - +31.9
     - 0
     - +1.7
     - 0
     - 0
     - 46,186
     - 18,106
     - `25 <25-clean-signoff.rst>`_
   * - 24
     - f2f1927
     - same build: metal-only revision with the buffered round-start join,
       loop 129.2 ps, SIGNOFF PASS with its row recorded
     - +31.6
     - 0
     - +1.7
     - 0
     - 0
     - 45,916
     - 18,070
     - `25 <25-clean-signoff.rst>`_
   * - 25
     - 97b9425 (release 1.2)
     - make signoff from a clean checkout: base SIGNOFF PASS with record;
       --release passes
     - +31.6
     - 0
     - +1.7
     - 0
     - 0
     - 45,916
     - 18,070
     - `25 <25-clean-signoff.rst>`_
   * - 25
     - 97b9425 (release 1.2)
     - same run: placement revision SIGNOFF PASS with record; --release
       passes
     - +31.9
     - 0
     - +1.7
     - 0
     - 0
     - 46,186
     - 18,106
     - `25 <25-clean-signoff.rst>`_
   * - 25
     - 97b9425 (release 1.2)
     - same run: metal-only revision SIGNOFF PASS with record; --release
       passes
     - +31.6
     - 0
     - +1.7
     - 0
     - 0
     - 45,916
     - 18,070
     - `25 <25-clean-signoff.rst>`_
   * - 26
     - b482213
     - base flow, views and sign-off with --record: SIGNOFF PASS, row
       recorded; own bad inputs fail as expected
     - +26.2
     - 0
     - +5.7
     - 0
     - 0
     - 50,444
     - 18,536
     - `26 <26-weight-change.rst>`_
   * - 26
     - 40649b3
     - same build: metal-only revision after three binding attempts
       (three spares excluded, corner spacing passed to the splice),
       SIGNOFF PASS with its row recorded; loop 177.9 ps
     - +25.9
     - 0
     - +5.8
     - 0
     - 0
     - 50,444
     - 18,536
     - `26 <26-weight-change.rst>`_
   * - 26
     - b482213
     - same build: placement revision, one route session, SIGNOFF PASS
       with its row recorded; loop 165.3 ps
     - +26.1
     - 0
     - +5.3
     - 0
     - 0
     - 50,701
     - 18,571
     - `26 <26-weight-change.rst>`_
   * - 27
     - ee297d4
     - make signoff from a clean checkout: base flow, views and own
       checks pass (the layout of run 26); stopped at the chain check's
       bad input, which could not be made
     - -
     - -
     - -
     - 0
     - -
     - 50,444
     - -
     - `27 <27-chain-case.rst>`_
   * - 28
     - c1201f0 (release 1.3)
     - make signoff from a clean checkout, without a stop: base SIGNOFF
       PASS with record, own checks pass; --release passes
     - +26.2
     - 0
     - +5.7
     - 0
     - 0
     - 50,444
     - 18,536
     - `28 <28-clean-signoff.rst>`_
   * - 28
     - c1201f0 (release 1.3)
     - same run: placement revision SIGNOFF PASS with record; --release
       passes
     - +26.1
     - 0
     - +5.3
     - 0
     - 0
     - 50,701
     - 18,571
     - `28 <28-clean-signoff.rst>`_
   * - 28
     - c1201f0 (release 1.3)
     - same run: metal-only revision SIGNOFF PASS with record; --release
       passes
     - +25.9
     - 0
     - +5.8
     - 0
     - 0
     - 50,444
     - 18,536
     - `28 <28-clean-signoff.rst>`_
   * - 29
     - b62d48d
     - no flow: bench case of a window write cut by AHB reset; bench,
       coverage and mutants of both revisions pass
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `29 <29-cut-window-write.rst>`_

Cells are placed standard cells without taps, end caps or fill. Area is the
instance area with the macros (11,351 um2 of it). Hold is the worst of the
fast corner before routing and of every corner after extraction.
