==========================================
05 Timing ECO round on the routed database
==========================================

The scripted ECO stage (make flow-eco, flow/eco_timing.tcl) ran on a copy of
run 04's final database, to close its 5.1 ps setup miss without a new pass
through the flow. It reads the database and the flow's parasitics for the slow
and fast corners, re-reads the flow constraints with the tree built, repairs
setup with a 15 ps margin and hold with 3 ps, legalizes only the new and
resized cells, destroys the wires of every net whose pins changed, and routes
again incrementally before fill and a fresh extraction. It ran on 4 threads
in 40 minutes.

.. list-table::
   :header-rows: 1

   * - Figure (OpenROAD, flow constraints)
     - Before
     - After
   * - Setup, slow
     - -5.1 ps, 10 endpoints
     - +7.3 ps
   * - Hold, fast
     - -1.4 ps, 1 endpoint
     - +2.8 ps
   * - Cells added / resized
     - -
     - 6 hold delay cells / 7
   * - Nets rerouted
     - -
     - 36
   * - Router violations
     - 0
     - 103

Timing closed, but the router left 103 violations (48 shorts, 39
end-of-line keep-outs, 11 spacing and 5 cut markers) on four nets of the
changed cells, and the count stayed at 103 from the third iteration to the
64th. The first detailed route also stopped on DRT-1231 at a pin of an
untouched scan-enable branch; the script destroyed that net's wires and
routed again, as the kit's closing notes advise. The most likely cause of the
violations is that the two cells which legalization moved landed on old wires
of other nets that were not ripped up.

The ECO result was not signed off. A new pass through the flow with a 20 ps
setup margin in the repairs (run 06) was chosen instead, and the ECO stage
stays for the functional change, with the rip-up of neighbouring nets as its
next fix.
