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

![routed layout, cells coloured by unit](runs/images/07-final.png)

The design is **not signed off**. The latest whole sign-off run (run 07, a
clean `make signoff` of commit eb95f87) passes 26 checks, setup at every corner
among them, and misses three: clock slew (65.3 ps at 23 pins, limit 60), data
slew (10 pins up to 0.324 ns, limit 0.32) and hold on one scan input
(-3.4 ps). The flow changes for the last two, the re-stitching of the scan
chains by clock leaf and the join nets of the MCS-spread change are in the
current commit; their whole sign-off run has not yet given a verdict.

The RTL was frozen at commit c10f216. Two changes came after it, each with
its reason in the specification ("RTL freeze"): the core handshakes gated by
the core reset (bench runs at other fabric clocks), and the kept join nets of
the MCS-spread change.

## Targets and results

Figures come from run 07 (commit eb95f87) unless another run is named.
Figures that rest on the SRAMs' abstract, typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns), slow corner | setup +34.8 ps slow | 07 |
| Hold | no violation, 8 ps uncertainty | -3.4 ps fast, one path from scan_in[6]; every other path met | 07 |
| Hold buffers | (fewest that meet hold) | 2,665 (run 07); 1,426 with the chains stitched by clock leaf (run 08) | 07, 08 |
| AHB clock | 400 MHz, asynchronous | met; crossings pass | 07 |
| Round time | status within LIST_DEPTH + 5 cycles | 43 cycles at LIST_DEPTH 40 (D + 3) | bench workload |
| Placed cells | about 50,000 | 48,124 (LIST_DEPTH 40, the top of its range) | 07 |
| Die area | 35,000 to 35,600 um2 | 214.272 x 165.780 um = 35,522 um2 | 07 |
| Packing loop | 100 ps setup slack, slow corner | 195.2 ps into the loop state (list pointer from tfb_req_data[0]); descriptor data beside it 57.7 ps, reported, not judged (`make check-loop`) | 07 |
| Vt mix | SLVT at most 28% | 11.7% | 07 |
| Static IR drop | 3% per rail, 3 mW per active SRAM | 1.82% VDD, 1.80% VSS (estimate); the flow reports no drop figure of its own | 06 |
| Power | (workload run) | 74.9 mW at typical, 66.0 mW of it the SRAMs (estimate) | 06 |
| Clock slew | 60 ps | 65.3 ps at 23 pins on two leaf nets; under 60 in run 08 | 07, 08 |
| DRC, LVS | clean | DRC 0, LVS clean (SRAMs as black boxes) | 07 |
| Scan | full scan, 9 chains, chains 0 to 7 within 16 flops | 8 x 926-927 flops on clk_core, 97 on clk_ahb; shift simulation passes | 07 |
| Coverage, mutants | 90% lines and branches; mutant bars | 100% lines, 99.6% branches; every mutant caught | 07 |

## Closed and open

Closed: full-size RTL of every unit, reference model and self-checking bench
(with runs at fabric clocks of 1.0, 2.5 and 10 ns and a reset of each domain
alone), constraints for the `func` and `shift` modes, the floorplan, power
grid, pin plan and M7 bands, scan insertion and the stitching by clock leaf,
clock tree, routing to GDS with no DRC marker, the hand-off views
(`make flow-views`), the own checks below, coverage and mutants in CI, and the
MCS-spread revision's patch, model, bench run and function sign-off
(`make eco-function`).

Open: SIGNOFF PASS of the base (the three misses of run 07 above); the
MCS-spread revision's layout by ECO on the signed-off base
(`make eco-signoff`), its views and sign-off; release 1.0.

Known weaknesses: the packer's copy of the span is functionally redundant with
the register field (an equivalent mutant was seen in extra draws); the
synthesized cell count before the tree is about 41,600, below the planned
50,000, reported as is; the clock slew miss of run 07 was taken as a routing
outcome, with no flow change.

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
| `make signoff-base` | the base's flow to GDS, its views, the own checks and its whole sign-off run |
| `make eco-function` | the MCS-spread revision's patched sources, bench, mutants and coverage |
| `make signoff` | `signoff-base`, then the MCS-spread revision by ECO on the base (`make eco-signoff`: reference synthesis, layout patch, timing report, views, sign-off run) |

`build/` is a local folder (a link to a cache folder works) and is never
committed. A flow stage whose inputs are unchanged in content is kept, whatever
the files' dates.

## Documents

The specification is `doc/spec.rst`, the ports and registers `doc/interface.rst`,
the review table `doc/design_review.rst` and the integration notes
`doc/integration.rst`. Runs are recorded in `runs/`.
