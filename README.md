# mu_sched

`mu_sched` is the OFDMA and MU-MIMO group scheduler of a Wi-Fi 7 access point
radio. It ranks 512 stations by weighted airtime debt in a continuous scan of
two station banks, keeps a sorted downlink and uplink candidate list, and packs
the best candidates into OFDMA groups on the 320 MHz RU plan or MU-MIMO groups
under a correlation threshold, one decision per cycle. A budget splitter turns
a host-set duration and each user's rate into byte budgets, and the descriptors
leave through an output queue to the trigger-frame builder. Configuration is
through an AHB-Lite slave on its own clock. The block is hard, flat, in ASAP7
at 900 MHz (SS, 0.63 V, 100 C), with 11 SRAM macros.

![routed layout, cells coloured by unit](runs/images/06-final.png)

The design is **not signed off**. The latest routed database (run 06) passes
25 of the sign-off checks, setup at every corner among them, and misses two:
hold by 6.7 ps and the port-buffer check, both on scan inputs that met their
chain's first flop unbuffered. The fix is in the flow but has not been through
a run. Both misses stand in `signoff/pending`.

The RTL is frozen at commit c10f216. An RTL change after it needs a reason
from a report, a review or a failing test, given in its commit and run record.

## Targets and results

Figures come from run 06 (flow of commit 9f9b381, RTL of commit c10f216)
unless another run is named. Figures that rest on the SRAMs' abstract,
typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns), slow corner | setup +17.2 ps slow, +249.3 typical, +304.5 fast | 06 |
| Hold | no violation, 8 ps uncertainty | -6.7 ps slow, -3.4 ps fast, one path from scan_in[7]; every other path met | 06 |
| Shift mode | 100 MHz | setup +5.0 ns; hold as above | 06 |
| AHB clock | 400 MHz, asynchronous | met; crossings bounded by one destination period | 06 |
| Port budgets | qm/mac 500 ps, snd 610 ps, tfb 445 ps, ahb 1.25 ns | met; port registers within 36.8 ps of the mean arrival (limit 55.6) | 06 |
| Round time | status within LIST_DEPTH + 5 cycles | 43 cycles at LIST_DEPTH 40 (D + 3) | bench workload |
| Placed cells | about 50,000 | 48,011 (LIST_DEPTH 40, the top of its range) | 06 |
| Outline | 1.3:1, 52% start | 209.95 x 161.46 um core, 1.300:1; 54.5% final | 06 |
| Pin edges | qm/mac west, snd north, tfb east, ahb/clk/rst/scan south | floorplan check passes | 03 |
| Layers | M1 to M7 signals, a third of M7 for the sample bus, M8/M9 power | 35.2% of M7 tracks in bands; no signal above M7 | 03, 06 |
| Packing loop | 100 ps setup slack, slow corner | 57.0 ps into the descriptor's budget bits, from the budget multiply; mask, counters, RU position and list pointer 190.4 ps or more (`make check-loop`) | 06 |
| Vt mix | SLVT at most 28% | 11.6% | 06 |
| Static IR drop | 3% per rail, 3 mW per active SRAM | 1.82% VDD, 1.80% VSS (estimate) | 06 |
| Power | (workload run) | 74.9 mW at typical, 66.0 mW of it the SRAMs (estimate) | 06 |
| DRC, LVS | clean | 0 markers beyond the stock blocks' rules; LVS clean (SRAMs as black boxes) | 06 |
| Scan | full scan, 9 chains | 8 x 926-927 flops on clk_core, 97 on clk_ahb; shift simulation passes | 06 |
| Coverage, mutants | 90% lines and branches; mutant bars | 100% lines, 99.6% branches; every mutant caught | 06 |

## Closed and open

Closed: full-size RTL of every unit, reference model and self-checking bench
(12 runs), constraints for the `func` and `shift` modes, the floorplan, power
grid, pin plan and M7 bands, scan insertion and stitching, clock tree, routing
to GDS with no DRC marker, the hand-off views (`make flow-views`), the own
checks below, and coverage and mutants in CI.

Open: the two scan-input misses and the packing-loop slack in `signoff/pending`; the scripted ECO round
(`make flow-eco`), which closed timing on run 04 but left 103 router
violations (run 05); and the MCS-spread revision.

## Use

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-
scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout and
Python 3 with docutils.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, documents, bench with mutants and coverage, own checks, flow through placement, floorplan check and early sign-off |
| `make sim TEST=workload` | one bench run in Verilator (`AHB_PERIOD_NS=10` for another fabric clock) |
| `make bench` | `signoff run` on lock, design and bench |
| `make flow-synth flow-floorplan flow-place` | the flow stage by stage, in `build/flow/` |
| `make check-reset-x check-slvt check-scan check-loop` | own checks; `make own-checks-bad` shows each failing on a bad input |
| `make flow-cts flow-route flow-final flow-views` | clock tree, routing, GDS and the hand-off views |
| `make signoff` | the flow to GDS, the views, the own checks and the whole sign-off run |

`build/` is a local folder (a link to a cache folder works) and is never
committed. A flow stage whose inputs are unchanged in content is kept, whatever
the files' dates.

## Documents

The specification is `doc/spec.rst`, the ports and registers `doc/interface.rst`,
the review table `doc/design_review.rst` and the integration notes
`doc/integration.rst`. Runs are recorded in `runs/`.
