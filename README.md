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

Release 1.1 builds three revisions: the base (`mu_sched`), with 826 spare
cells for metal-only changes; the MCS-spread revision made from the base's
routed database by an ECO stage that may place cells (`mu_sched_eco`); and
the MCS-spread revision made from the base's final database by changing
wires and vias only, on spare cells (`mu_sched_metal`). Release 1.0 built
the first two, on a base without spares.

**Release 1.0 (commit ac58967, tag `v1.0`) is signed off.** Run 14 is one
uninterrupted `make signoff` of it from a clean checkout and an empty build
folder. It gave SIGNOFF PASS for `mu_sched` (29 checks pass; frozen,
antenna, rebuilt, levels and faults do not apply) and for `mu_sched_eco` (30
checks pass; antenna, rebuilt, levels and faults do not apply), with every
own check passing on both final databases. `signoff run --release` then
passed on each.

**Release 1.1 (commit 8b35d00, tag `v1.1`) is signed off.** Run 23 is one
uninterrupted `make signoff` of it from a clean checkout and an empty build
folder (3 h 39 min). It gave SIGNOFF PASS for `mu_sched` (28 checks pass;
lock, frozen, antenna, rebuilt, levels and faults do not apply), for
`mu_sched_eco` (29 checks pass) and for `mu_sched_metal` (29 checks pass;
lock, antenna, rebuilt, levels and faults do not apply to either), with
record passing against the rows of runs 21 and 22 in `runs/signoff.csv`
and every own check passing on the three final databases. `signoff run
--release` then passed on each. Every figure equals those of runs 21 and 22.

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
from a clean checkout and an empty build folder); they equal run 13's.
Figures of release 1.1 come from run 23 (`make signoff` of commit 8b35d00
from a clean checkout and an empty build folder), read from its sign-off
reports and own checks; the base's equal runs 21 and 22, and the two
revisions' equal run 22's. Figures that rest on the SRAMs' abstract,
typical-only views are estimates.

| Target | Specification | Base, release 1.0 (run 14) | MCS-spread, release 1.0 (run 14) | Base, release 1.1 (run 23) | MCS-spread by placement, release 1.1 (run 23) | MCS-spread, metal only, release 1.1 (run 23) |
| --- | --- | --- | --- | --- | --- | --- |
| Core clock | 900 MHz (1.111 ns), slow corner | setup +33.8 ps SS, +223.0 TT, +294.4 FF | +33.5 ps SS, +222.8 TT, +282.2 FF | setup +30.9 ps SS, +245.9 TT, +311.7 FF | setup +30.9 ps SS, +228.6 TT, +311.5 FF | setup +30.9 ps SS, +218.3 TT, +307.9 FF |
| Hold | no violation, 8 ps uncertainty | +3.3 ps FF, +9.4 TT, +13.6 SS, both modes | +3.3 ps FF, +9.5 TT, +14.6 SS, both modes | +1.0 ps FF, +10.1 TT, +19.0 SS, both modes | +1.7 ps FF, +7.5 TT, +14.0 SS, both modes | +1.2 ps FF, +10.3 TT, +19.3 SS, both modes |
| Hold buffers | (fewest that meet hold) | 1,324 | none added by the ECO | 483 and 129 in the flow's two hold repairs (RSZ-0032; 10 ps margin) | none added by the ECO (9 buffers from the repair of the joined nets) | none added (only spare buffers allowed; none needed for hold) |
| Shift mode | 100 MHz | setup +4.88 ns | setup +4.88 ns | setup +4.86 ns | setup +4.86 ns | setup +4.86 ns |
| AHB clock | 400 MHz, asynchronous | met; crossings pass | met; crossings pass | met; crossings pass | met; crossings pass | met; crossings pass |
| Port budgets | qm/mac 500 ps, snd 610 ps, tfb 445 ps, ahb 1.25 ns | met; port registers within 29.7 ps of the mean arrival (limit 55.6) | met; within 30.1 ps of the mean arrival | met; port registers within 44.7 ps of the mean arrival | met; port registers within 44.8 ps of the mean arrival | met; port registers within 44.7 ps of the mean arrival |
| Round time | status within LIST_DEPTH + 5 cycles | 43 cycles at LIST_DEPTH 40 (D + 3), workload run | 43 cycles (D + 3), workload run | 43 cycles (D + 3) | 43 cycles (D + 3) | 43 cycles (D + 3) |
| Placed cells | about 50,000 | 44,094 (LIST_DEPTH 40, the top of its range; 42,274 after synthesis), below the plan, neither padded nor cut | 44,362 (50,271 in the reference synthesis of the patched RTL) | 46,121 with 826 spares (1.82% of the other 45,295) | 46,379 (294 added, 36 removed; spares unused) | no cell added, removed, moved or resized (sign-off: 0 changed) |
| ECO size | at most 400 instances added or moved | - | 304 added (285 from the netlist patch, 19 repair buffers), 0 moved, 0 resized, 36 removed; 1,402 nets rerouted by the ECO (1,633 nets changed by the sign-off's count) | - | 294 added (285 from the netlist patch, 9 repair buffers), 0 moved, 0 resized, 36 removed; 1,372 nets rerouted by the ECO (1,634 changed by the sign-off's count) | 103 spares bound (12 flops, 86 gates and a join inverter of the patch, 4 repeaters), 152 nets changed, 2,261 um of wire on M2 to M4 |
| Die area | 35,000 to 35,600 um2 | 214.272 x 165.780 um = 35,522 um2 | the same outline | the same outline | the same outline | the same outline |
| Packing loop | 100 ps setup slack, slow corner | 211.4 ps into the loop state (list pointer, from tfb_req_valid); descriptor data beside it 56.4 ps, reported, not judged (`make check-loop`) | 197.7 ps (list pointer, from tfb_req_valid); group mask 228.6, user count 267.3; descriptor data 55.7, not judged | 194.9 ps (list pointer); group mask 237.4 | 168.5 ps (list pointer); group mask 182.1 | 154.9 ps (list pointer); group mask 170.4 |
| Vt mix | SLVT at most 28% | 7.75% | 7.78% | 7.71% | 7.73% | 7.71% (the base's cells; the spares are LVT) |
| Static IR drop | 3% per rail, 3 mW per active SRAM | 1.82% VDD, 1.80% VSS (estimate); the flow reports no drop figure of its own | 1.82% VDD, 1.80% VSS (estimate) | 1.82% VDD, 1.80% VSS (estimate) | 1.82% VDD, 1.80% VSS (estimate) | 1.82% VDD, 1.80% VSS (estimate) |
| Power | (workload run) | 74.7 mW (estimate) | 74.8 mW (estimate) | 75.2 mW (estimate) | 75.2 mW (estimate) | 75.2 mW (estimate) |
| Clock slew | 60 ps | 42.9 ps | 42.9 ps | 40.6 ps | 43.7 ps | 40.6 ps (the base's tree, unchanged) |
| Signal slew | 320 ps | met | met | 266.8 ps SS, 268.2 ps FF | 266.8 ps SS, 268.1 ps FF | 266.8 ps SS, 268.2 ps FF |
| DRC, LVS | clean | pass; LVS with the SRAMs as black boxes | pass; LVS as for the base | pass | pass | pass |
| Scan | full scan, 9 chains, chains 0 to 7 within 16 flops | 926 or 927 flops on chains 0 to 7, 97 on clk_ahb; shift simulation passes | 926 to 931 flops on chains 0 to 7 (5 apart), 97 on clk_ahb; shift simulation passes | 933 or 934 flops on chains 0 to 7, 101 on clk_ahb; shift simulation passes | 933 to 938 flops on chains 0 to 7, 101 on clk_ahb; shift simulation passes | chains of the base; shift simulation passes |
| Coverage, mutants | 90% lines and branches; mutant bars | pass | pass, with the test mcs_spread | pass | pass, with the test mcs_spread | as the MCS-spread revision; pass |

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

Closed in release 1.1, the three revisions signed off from one `make
signoff` (run 23):

- spare cells in the base (`flow/spares.tcl`, `flow/spare_plan.tcl`), with
  clusters added wherever a free point lies more than 19.5 um from every
  cluster (every cell within 20.06 um), the packer's spare flops as port
  registers at the tree step, the own spare check (`make check-spares`)
  with three bad inputs, and the spare map as a hand-off view;
- the placement revision on the spare base: 294 cells added, none moved,
  spares unused, loop 168.5 ps; DRT-1231 came back on a pin of a base flop
  and the route's retry session cleared it, as in run 22;
- the metal-only revision: the lean patch and its synthesis onto the spare
  types, the binding (spares beside a grid via pad or on a tie net that
  reaches M5 left out, joins at an inverted copy through a spare inverter
  where every copy reaches M5, repeaters on long patch nets, the read-back
  gated by the response register's hold term), the scratch route with every
  other net and the grid's via pads held, the splice, its rule-report
  filters with their test on good and bad reports (`make
  test-drc-filter`), `make metal-picture`, and
  `signoff/mu_sched_metal.toml`: 103 spares bound, 152 nets changed on M2
  to M4, no cell changed, no change on V4 to M9, loop 154.9 ps;
- the own open-pin check (`make check-opens`) on the three final
  databases, with its bad input;
- review rows SR1 to SR5 in `doc/design_review.rst`;
- the cause of the reference synthesis's 50,271 cells (run 18): the flat
  mapping of the untouched sorters, with the same settings.

After release 1.1 (not in a full run yet): the stage records refuse a build
whose inputs changed while the flow ran (commit 1fdfbbe; `make
test-stage-stamps`, and CI's flow through placement, ran with it).

Open: no item of the specification's targets is open. The known weaknesses
below stay listed.

Known weaknesses: the packer's copy of the span is functionally redundant with
the register field (an equivalent mutant was seen in extra draws); the cell
count is below the planned 50,000; the metal-only binding
leaves out spares whose outputs lie beside grid via pads (114 of 719 spare
gates and flops on the base of runs 21 to 23) or whose inputs hang on a tie net that
reaches M5 (14), which the spare plan does not avoid; the router's check
against the scratch route's obstruction copies reports end-of-line items
that it passes against the real wires, and its check on the spliced design
reports items within one net on wiring that sign-off's DRC passes, so both
kinds are listed and left to the splice's check and to sign-off's DRC;
keeping the wires of a changed net that only gains pins left its new pins
open, so every changed net is routed again whole, which met a held wire at
one spare's pin (excluded by name); the ECO adds about 300 instances where
the plan expected about 60, because the reference netlist's cones of the
read-back bits, and of the new logic that reads the packer's row registers,
are copied whole; the cause of DRT-1231 is not known (three different pins
in runs 11 to 23; the retry session clears it); in run 19, on run 17's base, the placement revision's
group-mask loop kept only 101.3 ps, after the repair put seven buffers in
series on a row register (182.1 ps in runs 22 and 23).

## Release 1.1

Release 1.1 is commit 8b35d00 (tag `v1.1`). One `make signoff` of it from a
clean checkout (run 23) gives SIGNOFF PASS for `mu_sched`, `mu_sched_eco`
and `mu_sched_metal`, every own check passes on the three final databases,
and `signoff run --release` passes on each. The commits after it change the
stage records (1fdfbbe), documents and run records. What the release rests
on is under "Closed and open".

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
| `make ci` | the test command: lint, documents, the rule-report filters, the stage records, bench with mutants and coverage, own checks, flow through placement, floorplan check and early sign-off |
| `make sim TEST=workload` | one bench run in Verilator (`AHB_PERIOD_NS=10` for another fabric clock) |
| `make bench` | `signoff run` on lock, design and bench |
| `make flow-synth flow-floorplan flow-place` | the flow stage by stage, in `build/flow/` |
| `make check-reset-x check-slvt check-scan check-loop check-opens` | own checks; `make own-checks-bad` shows each failing on a bad input |
| `make flow-cts flow-route flow-final flow-views` | clock tree, routing, GDS and the hand-off views |
| `make signoff-base` | the base's flow to GDS, its views, the own checks and its whole sign-off run |
| `make eco-function` | the MCS-spread revision's patched sources, bench, mutants and coverage |
| `make signoff` | `signoff-base`, the reference synthesis, then both MCS-spread revisions side by side: by placement (`make eco-revision`) and by metal only (`make metal-revision`) |
| `make metal-lean metal-patch metal-route metal-timing metal-views metal-own-checks metal-picture` | the metal-only revision's stages one by one, on the base's final database, and its layout picture with the bound spares and changed wires |
| `make test-drc-filter` | the metal-only revision's filters of the router's rule reports, on good and bad reports in `tests/cases/` |
| `make check-spares spare-map` | the spare check and the spare map on the base's final database |
| `make eco-place eco-route eco-timing eco-views eco-own-checks` | the revision's stages one by one, on the base's final database |

`build/` is a local folder (a link to a cache folder works) and is never
committed. A flow stage whose inputs are unchanged in content is kept, whatever
the files' dates. If a stage's inputs change while the flow runs, the stage
and all later ones are not recorded as done, the run stops, and the next run
redoes them (in run 17 such an edit had left a mixed build marked as
current); `make test-stage-stamps` shows this on a small tree.

## Documents

The specification is `doc/spec.rst`, the ports and registers `doc/interface.rst`,
the review table `doc/design_review.rst` and the integration notes
`doc/integration.rst`. Runs are recorded in `runs/`.
