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

![routed layout of the base, cells coloured by unit (run 28, the same layout as run 26's)](runs/images/26-final.png)

Three revisions are built: the base (`mu_sched`), with 826 spare cells for
metal-only changes; the MCS-spread revision made from the base's routed
database by an ECO stage that may place cells (`mu_sched_eco`); and the
MCS-spread revision made from the base's final database by changing wires and
vias only, on spare cells (`mu_sched_metal`).

**State at the head of main.** Run 28 is one `make signoff` from a clean
checkout of commit c1201f0, without a stop, and gave SIGNOFF PASS for
`mu_sched`, `mu_sched_eco` and `mu_sched_metal`, each with `record` passing
against its row in `runs/signoff.csv`, and every own check passed.
`signoff run --release`, each run in its own output folder, passed on each:
the base's after the base's sign-off, each revision's beside its own
sign-off. Commits 09813e6 to 4ac9202 (the
two revisions' rows, recorded in run 26's build, and documents) were pulled
into the clone after the base's sign-off and before the revisions' stages;
they change no input of a stage, so every stage read the build files of
commit c1201f0. The commits after 4ac9202 change documents and run records,
except b62d48d, which adds a bench case and no input of a flow stage: an AHB
reset that cuts off a `DURATION_DL` write held behind a full round, after
which a new write must wait for it (run 29). On that commit `make function`
and `make eco-function` passed with the coverage and mutant figures of the
table; the bench's runs on the netlists were not run with the new case.
Release 1.3 (tag `v1.3`) is commit de2ff37.

Release 1.3 mends the share's cause that release 1.2 left: a host-fields
write that changes the weight of a station whose `share_due` is 1 now
settles that share at the weight that W counted (see the specification,
Scan and share). The base's RTL changed, so the base was laid out again
(run 26) and both revisions were made again on it. Release 1.2 (commit
7c857f4, tag `v1.2`, run 25), release 1.1 (commit 8b35d00, tag `v1.1`,
run 23) and release 1.0 (commit ac58967, tag `v1.0`, run 14) were signed
off, each by one `make signoff` from a clean checkout; their figures are in
their run records, and all three carry this defect.

`signoff/pending` is empty: nothing is open in the sign-off or in the own
checks.

The RTL was frozen at commit c10f216. Six changes came after it, each with
its reason in the specification ("RTL freeze"). The spares change no RTL.
The MCS-spread revision's RTL is a patch in `eco/` that make applies to a
copy under `build/`, and the metal-only revision's new logic is
`eco/mcs_spread_lean.sv`. Every script and patch in `eco/` runs in the
present build; none is kept for an older layout only. The spares that the
metal-only binding leaves out by name (`METAL_EXCLUDE`) are those of the
present base and of earlier ones.

## Targets and results

Figures come from run 28 (one `make signoff` from a clean checkout; see
above), read from its sign-off reports and own checks. Figures that rest on
the SRAMs' abstract, typical-only views are estimates.

| Target | Specification | Base (run 28) | MCS-spread by placement (run 28) | MCS-spread, metal only (run 28) |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, record passes; `--release` passes | SIGNOFF PASS, record passes; `--release` passes | SIGNOFF PASS, record passes; `--release` passes |
| Core clock | 900 MHz (1.111 ns), slow corner | setup +26.2 ps SS, +221.7 TT, +299.8 FF | setup +26.1 ps SS, +212.2 TT, +293.0 FF | setup +25.9 ps SS, +223.0 TT, +299.8 FF |
| Core reset to handshake outputs | within the port budgets, `rst_core_n` 150 ps | +83.0 ps SS to `snd_wr_ready` (worst of the five), +147.9 TT, +182.4 FF | +63.0 ps SS, +130.4 TT, +166.3 FF | +82.9 ps SS, +147.7 TT, +182.3 FF |
| Hold | no violation, 8 ps uncertainty | +5.7 ps FF, +16.2 TT, +26.7 SS, both modes | +5.3 ps FF, +14.1 TT, +26.7 SS, both modes | +5.8 ps FF, +16.2 TT, +26.7 SS, both modes |
| Hold buffers | (fewest that meet hold) | 1,966 and 113 in the flow's two hold repairs (RSZ-0032; 10 ps margin) | none added by the ECO (8 buffers from the repair of the joined nets) | none added (only spare buffers allowed) |
| Shift mode | 100 MHz | setup +4.76 ns | setup +4.76 ns | setup +4.76 ns |
| AHB clock | 400 MHz, asynchronous | met; crossings pass | met; crossings pass | met; crossings pass |
| Port budgets | qm/mac 500 ps, snd 610 ps, tfb 445 ps, ahb 1.25 ns | met; port registers within 35.2 ps of the mean arrival (limit 55.6) | met; port registers within 35.4 ps | met; port registers within 35.3 ps |
| Round time | status within LIST_DEPTH + 5 cycles | 43 cycles at LIST_DEPTH 40 (D + 3), workload run | 43 cycles (D + 3) | 43 cycles (D + 3) |
| Scan under saturating updates | about 1,024 read cycles | 1,084 cycles from the `CTRL` write to the `SCAN_COUNT` read, 587 without traffic (bench run `scan_contention`) | as the base | as the base |
| Airtime shared equals airtime charged | sum of debts held | exact after each of six scans with backlogged sets of 300, 1, 300, 0, 300 and 1 stations (bench run `share_balance`), and back at its start after six scans with weight changes between and during them (bench run `share_weights`) | as the base | as the base |
| Placed cells | about 50,000 | 50,444 with 826 spares (1.66% of the other 49,618); 47,379 after synthesis | 50,701: 292 added, 35 removed; spares unused | no cell added, removed, moved or resized |
| ECO size | at most 400 instances added or moved | - | 292 added (284 from the netlist patch, 8 repair buffers), 0 moved, 0 resized, 35 removed | 104 spares bound, 152 nets changed, 1,865.5 um of wire on M2 to M4 |
| Die area | 35,000 to 35,600 um2 | 214.272 x 165.780 um = 35,522 um2 | the same outline | the same outline |
| Packing loop | 100 ps setup slack, slow corner | 182.8 ps (list pointer, from `tfb_req_valid`); group mask 290.8 | 165.3 ps (list pointer, from `tfb_req_valid`); group mask 231.9 | 177.9 ps (list pointer, from `tfb_req_valid`); group mask 246.1 |
| Vt mix | SLVT at most 28% | 8.28% | 8.29% | 8.28% (the base's cells; the spares are LVT) |
| Static IR drop | 3% per rail, 3 mW per active SRAM | 1.82% VDD, 1.80% VSS (estimate) | 1.82% VDD, 1.80% VSS (estimate) | 1.82% VDD, 1.80% VSS (estimate) |
| Power | (workload run) | 75.3 mW (estimate) | 75.3 mW (estimate) | 75.3 mW (estimate) |
| Clock slew | 60 ps | 41.9 ps | 41.9 ps (12 new sinks on existing leaves) | the base's tree, unchanged |
| Signal slew | 320 ps | 261.5 ps SS, 275.0 ps FF | 261.4 ps SS, 275.0 ps FF | 261.7 ps SS, 275.2 ps FF |
| DRC, LVS | clean | pass | pass | pass |
| Scan | full scan, 9 chains, chains 0 to 7 within 16 flops | 941 flops on each of chains 0 to 7, 101 on clk_ahb; shift simulation passes | 941 to 945 flops on chains 0 to 7, 101 on clk_ahb; shift simulation passes | chains of the base; shift simulation passes |
| Coverage, mutants | 90% lines and branches; mutant bars | 100% lines, 99.18% branches; mutants 100% | 100% lines, 99.19% branches; mutants 100% | bench, coverage and mutants pass in its sign-off |

## Closed and open

Closed in release 1.0 (run 14): full-size RTL of every unit, reference model
and self-checking bench (with runs at fabric clocks of 1.0, 2.5 and 10 ns and
a reset of each domain alone), constraints for the `func` and `shift` modes,
floorplan, power grid, pin plan and M7 bands, scan chains stitched by clock
leaf, clock tree, routing to GDS, the hand-off views of both revisions (one
session a corner), the own checks on both final databases, coverage and
mutants in CI; the MCS-spread revision's patch, model, bench run, function
sign-off and ECO on the routed base with the frozen check, the instance goal
and equivalence.

Closed in release 1.1 (run 23): spare cells in the base with the own spare
check and the spare map; the placement revision on the spare base; the
metal-only revision (lean patch, binding to spares, scratch route, splice,
rule-report filters with `make test-drc-filter`, `make metal-picture`); the
own open-pin check (`make check-opens`); review rows SR1 to SR5.

Closed in release 1.2 (runs 24 and 25; review rows PR1 to PR4):

- the arbiter gives the scan and the waiting updates the read slots in turn
  over both banks (bench run `scan_contention`);
- `share_due` gives each scan's share to exactly the stations its divisor
  counted, and a scan with nothing backlogged carries its dividend (bench
  run `share_balance`);
- `rst_core_n` is asserted within 150 ps after a `clk_core` edge and gates
  the five handshake outputs on a path that the sign-off's timing check
  covers (`output_setup` items from `rst_core_n` in run 25's reports);
- the placement revision joins new loads of an input behind its hold and
  port buffers, and fills the sites of the gates it sweeps;
- the metal-only revision joins a base signal with more than four patch
  loads through a spare buffer (loop check 129.2 ps, where 87.6 ps was
  listed before);
- the stage records refuse a build whose inputs changed while the flow ran
  (`make test-stage-stamps`), now in a full run;
- the interface's reset edges, refetch windows, fast fabric clocks, the lean
  patch's port polarity, the fairness wait and what a core reset clears.

Closed in release 1.3 (runs 26 to 28; review row PR5):

- a host-fields write that changes a counted weight settles the station's
  share at the old weight and clears `share_due`, and station commands wait
  while a division runs (bench run `share_weights`: the single-station case
  ends at debt 0, and six scans with weight changes between and during them
  bring the sum of debts back to its start);
- the metal-only route passes a corner spacing between one changed net and
  obstructions alone to the splice's check of the real shapes
  (`make test-drc-filter`);
- the chain check's bad input is made on a layout whose chains are of equal
  length.

After release 1.3 (run 29): the bench makes an AHB reset cut off a window
write that the core holds behind a full round, and a write and a read in the
first cycle after the release must see it finished (bench run
`reset_core,reset_ahb` at 2.5 and 1.0 ns).

Open: nothing in the sign-off or in the own checks; the weaknesses below
stay as they are. The new bench case has not yet run on the netlists, which
the next `make signoff` does in its `gatesim` check.

Known weaknesses: the packer's copy of the span is functionally redundant with
the register field (an equivalent mutant was seen in extra draws); the cell
count after synthesis (47,379) moved by 5,382 with an RTL change of about
60 registers, because the flow's mapping of the flat design changed, and
where the added cells lie by unit was not measured; two branches of the RTL
are reached by no bench run, the carry's saturation at 2^32 - 1 in a scan
with nothing backlogged and W's floor at 0, which only a whole-word write of
`share_due` can bring about; the bench's fabric reset at start-up is not
aligned to a `clk_ahb` edge; the case of a window write cut off by an AHB
reset is not made in the run at a 10 ns fabric clock, where the slowest
restart outlasts a round, and that run prints a note saying so; the metal-only binding leaves out spares whose outputs lie beside grid
via pads or whose inputs hang on a tie net that reaches M5, which the spare
plan does not avoid, and spares under a base wire that its route could not
clear are named one by one in `METAL_EXCLUDE` (seven: four named on
earlier bases and kept, three on the present one), with no general rule; the metal-only route passes end-of-line
keep-outs and corner spacings against obstructions alone to the splice,
whose check reads the real shapes, so the route itself no longer stops on
them; the metal-only join rule buffers a signal by its count of
patch loads, not by the timing of the base path it joins; the router's checks in the metal-only route report
items that sign-off's DRC passes, so they are listed and left to sign-off's
DRC; the ECO adds about 300 instances where the plan expected about 60,
because the reference netlist's cones are copied whole; the cause of
DRT-1231 in the placement revision's route is not known (the retry session
clears it; the routes of runs 25 and 26 needed none); the flow's hold repair inserts
1,966 and 113 buffers (run 26), which were not compared with a smaller repair.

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
