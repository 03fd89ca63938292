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

![routed layout, cells coloured by unit](runs/images/10-final.png)

The base revision is **signed off**: run 10, `make signoff` of commit fbabdcd
from an empty build folder, resumed as `make signoff-base` at commit a8c54ce
after an own check's fault, gives SIGNOFF PASS for `mu_sched` (28 checks
pass; frozen, antenna, rebuilt, levels and faults do not apply, and record
was written rather than compared), and every own
check passes on its final database. `runs/signoff.csv` is recorded from that
run and `signoff/pending` holds no row.

The MCS-spread revision is **not signed off**. Its patch, model, bench run
and function sign-off pass (`make eco-function`). Its first layout by ECO on
run 10's base (run 11) added 285 instances and moved none, but the router left
225 violations after a DRT-1231 restart in the same session; the same
database routed again in a session of its own ended with 0 violations. The
ECO now places and joins in one session (`make eco-place`) and routes in
another (`make eco-route`), which goes on in a new session after DRT-1231.
No sign-off run has been made on the revision yet.

The RTL was frozen at commit c10f216. Two changes came after it, each with
its reason in the specification ("RTL freeze"): the core handshakes gated by
the core reset (bench runs at other fabric clocks), and the kept join nets of
the MCS-spread change.

## Targets and results

Figures come from run 10 (base flow, constraints and RTL of commit fbabdcd;
own checks of commit a8c54ce) unless another run is named. Figures that rest
on the SRAMs' abstract, typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns), slow corner | setup +33.8 ps SS, +223.0 TT, +294.4 FF | 10 |
| Hold | no violation, 8 ps uncertainty | +3.3 ps FF, +9.4 TT, +13.6 SS, both modes | 10 |
| Hold buffers | (fewest that meet hold) | 1,324 (2,665 in run 07, before the chains were stitched by clock leaf) | 10 |
| Shift mode | 100 MHz | setup +4.88 ns | 10 |
| AHB clock | 400 MHz, asynchronous | met; crossings pass | 10 |
| Port budgets | qm/mac 500 ps, snd 610 ps, tfb 445 ps, ahb 1.25 ns | met; port registers within 29.7 ps of the mean arrival (limit 55.6) | 10 |
| Round time | status within LIST_DEPTH + 5 cycles | 43 cycles at LIST_DEPTH 40 (D + 3) | bench workload |
| Placed cells | about 50,000 | 44,094 (LIST_DEPTH 40, the top of its range; 42,274 after synthesis), below the plan, neither padded nor cut | 10 |
| Die area | 35,000 to 35,600 um2 | 214.272 x 165.780 um = 35,522 um2 | 10 |
| Packing loop | 100 ps setup slack, slow corner | 211.4 ps into the loop state (list pointer, from tfb_req_valid); descriptor data beside it 56.4 ps, reported, not judged (`make check-loop`) | 10 |
| Vt mix | SLVT at most 28% | 7.75% | 10 |
| Static IR drop | 3% per rail, 3 mW per active SRAM | 1.82% VDD, 1.80% VSS (estimate); the flow reports no drop figure of its own | 10 |
| Power | (workload run) | 74.7 mW (estimate) | 10 |
| Clock slew | 60 ps | 42.9 ps | 10 |
| DRC, LVS | clean | pass; LVS with the SRAMs as black boxes | 10 |
| Scan | full scan, 9 chains, chains 0 to 7 within 16 flops | 926 or 927 flops on chains 0 to 7, 97 on clk_ahb; shift simulation passes | 10 |
| Coverage, mutants | 90% lines and branches; mutant bars | pass | 10 |

## Closed and open

Closed: the base revision, signed off (run 10): full-size RTL of every unit,
reference model and self-checking bench (with runs at fabric clocks of 1.0,
2.5 and 10 ns and a reset of each domain alone), constraints for the `func`
and `shift` modes, floorplan, power grid, pin plan and M7 bands, scan chains
stitched by clock leaf, clock tree, routing to GDS, the hand-off views
(`make flow-views`, one session a corner), the own checks below, coverage and
mutants in CI. The MCS-spread revision's patch, model, bench run and function
sign-off (`make eco-function`).

Open: the MCS-spread revision's layout by ECO on the signed-off base
(`make eco-signoff`) with the route in sessions of its own, its timing,
views, own checks and sign-off; release 1.0.

Known weaknesses: the packer's copy of the span is functionally redundant with
the register field (an equivalent mutant was seen in extra draws); the cell
count is below the planned 50,000; the clock slew miss of run 07 (65.3 ps on
two leaf nets) was taken as a routing outcome with no flow change, and did
not recur in runs 08 and 10; the signed-off run was resumed after an own
check's fault rather than run again whole from an empty folder.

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
| `make signoff` | `signoff-base`, then the MCS-spread revision by ECO on the base (`make eco-signoff`: reference synthesis, layout patch, route, timing report, views, own checks, sign-off run) |

`build/` is a local folder (a link to a cache folder works) and is never
committed. A flow stage whose inputs are unchanged in content is kept, whatever
the files' dates.

## Documents

The specification is `doc/spec.rst`, the ports and registers `doc/interface.rst`,
the review table `doc/design_review.rst` and the integration notes
`doc/integration.rst`. Runs are recorded in `runs/`.
