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

Release 1.0 builds two revisions: the base (`mu_sched`) and the MCS-spread
revision (`mu_sched_eco`), made from the base's routed database by an ECO
stage. Work towards release 1.1 adds spare cells to the base and a third
revision, `mu_sched_metal`, that makes the MCS-spread rule from the base's
final database by changing wires and vias only.

**Release 1.0 (commit ac58967, tag `v1.0`) is signed off.** Run 14 is one
uninterrupted `make signoff` of it from a clean checkout and an empty build
folder. It gave SIGNOFF PASS for `mu_sched` (29 checks pass; frozen,
antenna, rebuilt, levels and faults do not apply) and for `mu_sched_eco` (30
checks pass; antenna, rebuilt, levels and faults do not apply), with every
own check passing on both final databases. `signoff run --release` then
passed on each.

**The base with spare cells is signed off; its two revisions are not.**
Run 17 built the base of commit 749ead5, with 796 spare cells, to GDS and
gave SIGNOFF PASS for `mu_sched` (29 checks pass), with every own check
passing; it came after run 15, whose sign-off failed on signal and clock slew
and led to that commit's two fixes. The two MCS-spread revisions were tried
on run 15's base (run 16) and are not yet built on run 17's, so release 1.1
is open.

`signoff/pending` holds no row. The open items are listed under "Closed and
open".

The RTL was frozen at commit c10f216. Two changes came after it, each with
its reason in the specification ("RTL freeze"): the core handshakes gated by
the core reset (bench runs at other fabric clocks), and the kept join nets of
the MCS-spread change. The spares change no RTL. The MCS-spread revision's
RTL is a patch in `eco/` that make applies to a copy under `build/`, and the
metal-only revision's new logic is `eco/mcs_spread_lean.sv`.

## Targets and results

Figures of release 1.0 come from run 14 (`make signoff` of commit ac58967
from a clean checkout and an empty build folder); they equal run 13's. The
base with spares comes from run 17 (commit 749ead5, SIGNOFF PASS).
The metal-only revision has no routed figure yet. Figures that rest on the
SRAMs' abstract, typical-only views are estimates.

| Target | Specification | Base, release 1.0 (run 14) | MCS-spread, release 1.0 (run 14) | Base with spares (run 17, 749ead5) | MCS-spread, metal only |
| --- | --- | --- | --- | --- | --- |
| Core clock | 900 MHz (1.111 ns), slow corner | setup +33.8 ps SS, +223.0 TT, +294.4 FF | +33.5 ps SS, +222.8 TT, +282.2 FF | setup +16.3 ps SS | not routed (run 16 route stopped at 1 violation) |
| Hold | no violation, 8 ps uncertainty | +3.3 ps FF, +9.4 TT, +13.6 SS, both modes | +3.3 ps FF, +9.5 TT, +14.6 SS, both modes | +1.4 ps FF, both modes | - |
| Hold buffers | (fewest that meet hold) | 1,324 | none added by the ECO | 1,374 | only spare buffers allowed |
| Shift mode | 100 MHz | setup +4.88 ns | setup +4.88 ns | met | - |
| AHB clock | 400 MHz, asynchronous | met; crossings pass | met; crossings pass | met; crossings pass | - |
| Port budgets | qm/mac 500 ps, snd 610 ps, tfb 445 ps, ahb 1.25 ns | met; port registers within 29.7 ps of the mean arrival (limit 55.6) | met; within 30.1 ps of the mean arrival | met; packer spare flops within 4.8 ps of the mean arrival | - |
| Round time | status within LIST_DEPTH + 5 cycles | 43 cycles at LIST_DEPTH 40 (D + 3), workload run | 43 cycles (D + 3), workload run | 43 cycles (D + 3) | - |
| Placed cells | about 50,000 | 44,094 (LIST_DEPTH 40, the top of its range; 42,274 after synthesis), below the plan, neither padded nor cut | 44,362 (50,271 in the reference synthesis of the patched RTL) | 45,026 with 796 spares (1.80% of the other 44,230) | no cell added, removed or moved (plan) |
| ECO size | at most 400 instances added or moved | - | 304 added (285 from the netlist patch, 19 repair buffers), 0 moved, 0 resized, 36 removed; 1,402 nets rerouted by the ECO (1,633 nets changed by the sign-off's count) | - | 97 spares bound (12 flops, 85 gates), 137 nets changed (run 16) |
| Die area | 35,000 to 35,600 um2 | 214.272 x 165.780 um = 35,522 um2 | the same outline | the same outline | the same outline |
| Packing loop | 100 ps setup slack, slow corner | 211.4 ps into the loop state (list pointer, from tfb_req_valid); descriptor data beside it 56.4 ps, reported, not judged (`make check-loop`) | 197.7 ps (list pointer, from tfb_req_valid); group mask 228.6, user count 267.3; descriptor data 55.7, not judged | 205.5 ps (list pointer) | - |
| Vt mix | SLVT at most 28% | 7.75% | 7.78% | 7.58% | - |
| Static IR drop | 3% per rail, 3 mW per active SRAM | 1.82% VDD, 1.80% VSS (estimate); the flow reports no drop figure of its own | 1.82% VDD, 1.80% VSS (estimate) | pass (estimate) | - |
| Power | (workload run) | 74.7 mW (estimate) | 74.8 mW (estimate) | 75.1 mW (estimate) | - |
| Clock slew | 60 ps | 42.9 ps | 42.9 ps | 49.9 ps (62.1 ps in run 15, before the leaf repeaters) | - |
| Signal slew | 320 ps | met | met | 271.3 ps SS (332.5 ps in run 15, before the margin of 20%) | - |
| DRC, LVS | clean | pass; LVS with the SRAMs as black boxes | pass; LVS as for the base | pass | - |
| Scan | full scan, 9 chains, chains 0 to 7 within 16 flops | 926 or 927 flops on chains 0 to 7, 97 on clk_ahb; shift simulation passes | 926 to 931 flops on chains 0 to 7 (5 apart), 97 on clk_ahb; shift simulation passes | 933 or 934 flops on chains 0 to 7, 101 on clk_ahb; shift simulation passes | chains of the base |
| Coverage, mutants | 90% lines and branches; mutant bars | pass | pass, with the test mcs_spread | pass | as the MCS-spread revision |

## Closed and open

Closed in release 1.0, both revisions signed off from one `make signoff`
(run 14): full-size RTL of every unit, reference model and self-checking bench
(with runs at fabric clocks of 1.0, 2.5 and 10 ns and a reset of each domain
alone), constraints for the `func` and `shift` modes, floorplan, power grid,
pin plan and M7 bands, scan chains stitched by clock leaf, clock tree,
routing to GDS, the hand-off views of both revisions (one session a corner),
the own checks on both final databases, coverage and mutants in CI; the
MCS-spread revision's patch, model, bench run, function sign-off and ECO on
the routed base with the frozen check, the instance goal and equivalence.

Landed towards release 1.1: the base with spare cells, signed off in run 17
(commit 749ead5) after run 15's slew misses were fixed, and, not yet signed
off:

- spare cells in the base (`flow/spares.tcl`, `flow/spare_plan.tcl`), the
  packer's spare flops as port registers at the tree step, the own spare check
  (`make check-spares`) with three bad inputs, and the spare map as a hand-off
  view; the check passes on the final databases of runs 15 and 17;
- the metal-only revision: the lean patch and its synthesis onto the spare
  types, the binding and rewiring script, the scratch route with every other
  net held, the splice that holds every other net's wires, and
  `signoff/mu_sched_metal.toml` with frozen base layers and M5 to M9;
- review rows SR1 to SR5 in `doc/design_review.rst`;
- the cause of the reference synthesis's 50,271 cells (run 18): the flat
  mapping of the untouched sorters, with the same settings.

Open:

- the placement revision on the new base: in run 16 it routed without
  DRT-1231 but left a hold miss of 5.5 ps on a base path
  (`u_score_mem.word_last_q`), and the ECO has no hold repair;
- the metal-only revision: in run 16 its scratch route stopped at one
  violation (metal spacing to VDD on M3 at `spare_packer_oai21_6/Y`); its
  splice, timing, views, own checks and sign-off have not been run;
- release 1.1: one clean `make signoff` of all three revisions.

Known weaknesses: the packer's copy of the span is functionally redundant with
the register field (an equivalent mutant was seen in extra draws); the cell
count is below the planned 50,000; the spare reach is met by 0.02 um (20.98
um against 21 um, run 15); several clock leaves beside the station banks had
their buffers across a bank macro from their registers (the cause of the run
15 clock slew miss); the ECO adds 304 instances where the plan expected about
60, because the reference netlist's cones of the read-back bits, and of the
new logic that reads the packer's row registers, are copied whole; the cause
of the DRT-1231 stops of runs 11 to 14 is not known, and it did not appear on
run 15's base.

## Release 1.0

Release 1.0 is commit ac58967 (tag `v1.0`). One `make signoff` of it from a
clean checkout (run 14) gives SIGNOFF PASS for `mu_sched` and `mu_sched_eco`,
and `signoff run --release` passes on both. The commits after it change only
documents and run records. What the release rests on is under "Closed and
open".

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
| `make signoff` | `signoff-base`, the reference synthesis, then both MCS-spread revisions side by side: by placement (`make eco-revision`) and by metal only (`make metal-revision`) |
| `make metal-lean metal-patch metal-route metal-timing metal-views metal-own-checks` | the metal-only revision's stages one by one, on the base's final database |
| `make check-spares spare-map` | the spare check and the spare map on the base's final database |
| `make eco-place eco-route eco-timing eco-views eco-own-checks` | the revision's stages one by one, on the base's final database |

`build/` is a local folder (a link to a cache folder works) and is never
committed. A flow stage whose inputs are unchanged in content is kept, whatever
the files' dates.

## Documents

The specification is `doc/spec.rst`, the ports and registers `doc/interface.rst`,
the review table `doc/design_review.rst` and the integration notes
`doc/integration.rst`. Runs are recorded in `runs/`.
