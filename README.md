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

![placed layout, cells coloured by unit](runs/images/02-placement.png)

The design is **not signed off**. The RTL, bench and placement are in place;
the clock tree, routing, GDS and the whole sign-off run are open.

## Targets and results

Figures come from the runs named, on commit 34997e7 unless stated. Figures that
rest on the SRAMs' abstract, typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | placed, ideal clocks: WNS +60.6 ps, TNS 0 | 02 (estimate) |
| AHB clock | 400 MHz, asynchronous | met at placement | 02 |
| Uncertainty | setup 33 ps core, 75 ps fabric; hold 8 ps | in the constraints | - |
| Port budgets | qm/mac 500 ps, snd 610 ps, tfb 445 ps, ahb 1.25 ns | in the constraints; early sign-off passes | 02 |
| Round time | status within LIST_DEPTH + 5 cycles | 43 cycles at LIST_DEPTH 40 (D + 3) | bench workload |
| Placed cells | about 50,000 | 43,775 before the clock tree (LIST_DEPTH 40, the top of its range) | 02 |
| Outline | 1.3:1, 52% start | 209.95 x 161.46 um core, 1.300:1, 53% placed | 02 |
| Pin edges | qm/mac west, snd north, tfb east, ahb/clk/rst/scan south | floorplan check passes | 02 |
| Layers | M1 to M7, a third of M7 kept for the sample bus, M8/M9 power | floorplan check: 35.2% of M7 tracks in bands | 02 |
| Vt mix | SLVT at most 28% | 6.2% | 02 |
| Static IR drop | 3% per rail, 3 mW per active SRAM | not run | - |
| Setup and hold, both modes, all corners | no violation after extraction | not run | - |
| DRC, LVS | clean | not run | - |

## Closed and open

Closed: full-size RTL of every unit, reference model and self-checking bench
(12 runs), constraints for the `func` and `shift` modes, the floorplan, power
grid, pin plan and M7 bands, scan flop swap, placement at 1.111 ns, the early
sign-off of the placed database, and the own checks below.

Open: scan stitching, clock tree, routing, GDS and hand-off views; the whole
sign-off run; coverage; the MCS-spread revision. Once the whole
sign-off has run, each miss stands in `signoff/pending` with its figure.

## Use

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-
scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout and
Python 3 with docutils.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, bench and mutants, own checks, flow through placement, floorplan check and early sign-off |
| `make sim TEST=workload` | one bench run in Verilator |
| `make bench` | `signoff run` on lock, design and bench |
| `make flow-synth flow-floorplan flow-place` | the flow stage by stage, in `build/flow/` |
| `make check-reset-x check-slvt check-scan` | own checks; `make own-checks-bad` shows each failing on a bad input |
| `make signoff` | the whole sign-off run |

`build/` is a local folder (a link to a cache folder works) and is never
committed. A flow stage whose inputs are unchanged in content is kept, whatever
the files' dates.

## Documents

The specification is `doc/spec.rst`, the ports and registers `doc/interface.rst`,
the review table `doc/design_review.rst` and the integration notes
`doc/integration.rst`. Runs are recorded in `runs/`.
