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

![routed layout, cells coloured by unit](runs/images/04-routed.png)

The design is **not signed off**. The first routed database passed 23 of the
sign-off checks (run 04) and missed setup by 5.1 ps at the slow corner; its
other misses are listed in `signoff/pending`.

## Targets and results

Figures come from the runs named: run 04 is the first routed database and its
whole sign-off run (flow of commit 9f9b381, RTL before commit c10f216). Figures
that rest on the SRAMs' abstract, typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns), slow corner | setup -5.1 ps (10 endpoints); typical +257.9, fast +317.0 ps | 04 |
| Hold | no violation, 8 ps uncertainty | +2.3 ps fast, +11.8 ps slow | 04 |
| AHB clock | 400 MHz, asynchronous | met; crossings bounded by one destination period | 04 |
| Port budgets | qm/mac 500 ps, snd 610 ps, tfb 445 ps, ahb 1.25 ns | met; port registers within 43.3 ps of the mean arrival (limit 55.6) | 04 |
| Round time | status within LIST_DEPTH + 5 cycles | 43 cycles at LIST_DEPTH 40 (D + 3) | bench workload |
| Placed cells | about 50,000 | 48,755 with the tree and hold buffers (LIST_DEPTH 40, the top of its range) | 04 |
| Outline | 1.3:1, 52% start | 209.95 x 161.46 um core, 1.300:1; 54.7% final | 04 |
| Pin edges | qm/mac west, snd north, tfb east, ahb/clk/rst/scan south | floorplan check passes | 03 |
| Layers | M1 to M7 signals, a third of M7 for the sample bus, M8/M9 power | 35.2% of M7 tracks in bands; no signal above M7 | 03, 04 |
| Vt mix | SLVT at most 28% | 6.5% | 04 |
| Static IR drop | 3% per rail, 3 mW per active SRAM | 1.82% VDD, 1.81% VSS (estimate) | 04 |
| Power | (workload run) | 75.0 mW at typical, 66.0 mW of it the SRAMs (estimate) | 04 |
| DRC, LVS | clean | 0 markers beyond the stock blocks' rules; LVS clean (SRAMs as black boxes) | 04 |
| Scan | full scan, 9 chains | 8 x 926-927 flops on clk_core, 97 on clk_ahb; shift simulation passes | 04 |

## Closed and open

Closed: full-size RTL of every unit, reference model and self-checking bench
(12 runs, every mutant caught, 99.6% of lines and 98.9% of branches covered),
constraints for the `func` and `shift` modes, the floorplan, power grid, pin
plan and M7 bands, scan insertion and stitching, clock tree, routing to GDS
with no DRC marker, the hand-off views, and the own checks below.

Open: the misses in `signoff/pending` (setup by 5.1 ps, scan_out port buffers,
and the RTL comparison of run 04, whose fixes are in the flow and the
configuration but not yet rerun), and the MCS-spread revision.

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
