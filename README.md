# worsted-pcache

worsted-pcache is the pixel-launch parameter cache of one GPU shader engine.
It takes two attribute requests per cycle from the wave launcher, keeps locked primitives in eight hardened banks of six 256x64 SRAMs each, fetches missing primitives over the primitive ring, and returns two 384-bit attribute lines per cycle to the interpolators.
It is built on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as the top level `pcache` around eight copies of the bank `pcache_bank`.

<img src="runs/images/bank-routed-signoff-eighth.png" width="200" alt="routed bank"> <img src="runs/images/top-routed-signoff-eighth.png" width="400" alt="routed top">

The pictures show the routed bank and top of run `make-signoff-eighth`: two columns of three SRAMs in the bank with the logic channel between them and the port edge at the bottom, and eight banks in two rows at the top with the spine between them and the port column on the east edge.

## Status

This commit's RTL differs from release 1.0 by five repairs:

- the miss arbiter keeps round-robin order while the ring holds `prim_req_ready`;
- a lock waiting at count 63 holds up no miss and no lock of another primitive in its set;
- the return network grants a bank from its new `ret_more` output, so that a late line loses no second cycle;
- the scan shift check reads each level's final database;
- locks that wait for the count of one primitive take it in the order that they reached the bank, and a later lock of that primitive waits behind them (block specification, section Miss queue and replay).

Its layout flow adds three changes found on the layouts since release 1.0: the bank's tree buffers keep four sites of padding, so that every bank clock trunk is drawn on M5 and M6; the bank's ECO stage also repairs slew and capacitance on the routed wires; and the top's fix stage splits every long wire with an input pin over 270 ps of slew on extracted parasitics, the banks' inputs included.
The fix stage's second pass, which leaves the drawn trunks' cells untouched, holds the other input nets of those cells out of its repairs.

Run `make-signoff-eighth` (`runs/make-signoff-eighth.rst`) built both levels of this RTL from an empty build folder and gives SIGNOFF PASS at both: the bank with 28 checks (setup +14.3 ps at SS, hold +8.9 ps at FF) and the top with 29 (setup +36.3 ps at SS, hold +21.2 ps at FF), both with `--record`.
The sign-off runs read the testbench of `1b33a8b` (bank) and `da6c9e3` (top); this commit's testbench also sweeps the victim case over every entry, and `make test` and the bank's mutant draw passed on it.
The own checks pass on that layout: the scan shift through all 9 + 81 chains on both levels' final databases, the four-state check after reset, padding, reserved tracks, clock trunk layers, channels, SLVT share and utilization, and flat timing in both modes at SS and FF (setup +30.5 ps, hold +8.9 ps, `core_clk` skew 66.3 ps, insertion up to 540.3 ps and 0 pins over their slew limit).
The run began as one `make signoff` from a clean clone of `e70f6a7` and stopped in the top's fix stage (RSZ-3006 in its second pass).
After the mend in `4cc6823`, which changes only that pass, the make's remaining steps resumed from the content-stamped stages, and the fix stage's first pass gave a byte-identical database.
No single uninterrupted `make signoff` of this commit has therefore run, and that item stays in `signoff/pending`, although the makes took 3 h 48 min of wall time together (3 h 56 min from start to end).
`make views` and `signoff run --release` have not been run on this layout; the last release is release 1.0, whose RTL queued a lock waiting at count 63 in its set's FIFO.

## Targets and results

Every figure below is from run `make-signoff-eighth`, the layout of this commit's RTL, unless its row names another run.
Release 1.0's figures (run `make-signoff-fourth`, one clean `make signoff` of commit `66d92ca` in 3 h 12 min) are in `runs/make-signoff-fourth.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency, uncontended | at most 9 cycles | 8 cycles | sign-off bench (`+test=latency`) |
| Return bandwidth, sustained | at least 768 Gb/s | 768 Gb/s | sign-off bench (`+test=workload`) |
| Bank setup slack, routed | 0 ps | +14.3 ps func SS (sign-off; final report +14.1 ps), +865.7 ps shift SS | `make-signoff-eighth` |
| Bank hold slack, routed | 0 ps | +8.9 ps at FF, +30.0 ps at SS (sign-off) | `make-signoff-eighth` |
| Top setup slack, routed | 0 ps | +36.3 ps func SS through the bank's views (sign-off; final report +35.8 ps), +30.5 ps flat across the hierarchy; shift +851.3 ps (sign-off) | `make-signoff-eighth` |
| Top hold slack, routed | 0 ps | +21.2 ps at FF, +44.4 ps at SS through the bank's views (sign-off); +8.9 ps at FF and +30.5 ps at SS flat | `make-signoff-eighth` |
| Bank utilization at RTL freeze | 52% | 52.0% placed at the freeze (from `bank-route-second`'s cell area); 53.90% placed and 62.0% routed for this commit's RTL (floorplan check, tolerance 2 points) | `bank-route-second`, `make-signoff-eighth` |
| Channels between banks | at most 12 um | 11.84 um, 0 channels over the limit | `make-signoff-eighth` |
| SLVT share | at most 28% | 7.0% bank, 0.8% top | `make-signoff-eighth` |
| Core clock skew across the hierarchy | at most 100 ps | 66.3 ps at SS, 56.3 ps at FF, flat over 51,640 sinks | `make-signoff-eighth` |
| Core clock insertion across the hierarchy | at most 595 ps at SS | 540.3 ps flat (latest sink, a top register of the return network) | `make-signoff-eighth` |
| Slew across the hierarchy | each pin's Liberty limit | 0 pins over, flat in both modes at SS and FF | `make-signoff-eighth` |
| Static IR drop | 0.8% bank, 1.2% top | 0.352% bank (VDD, 2.46 mV); 0.653% top (VDD, 4.57 mV) | `make-signoff-eighth` |
| Padding violations | 0 | 0 bank, 0 top | `make-signoff-eighth` |
| Reserved M7 track offenders | 0 | 0 bank, 0 top | `make-signoff-eighth` |
| Clock trunk segments off their layers | 0 | 0 bank (253 trunk nets on M5 and M6), 0 top (404 on M6 and M7) | `make-signoff-eighth` |
| Mutants caught, top draw | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off of `make-signoff-eighth` and `make function` (`runs/bench-mutants.rst`) |
| Mutants caught, bank draw | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 on this commit's testbench; 27 of 30, 18 of 20 in the sign-off of `make-signoff-eighth`, before the victim case reached every entry | `signoff run signoff/pcache_bank.toml --only lock,design,bench,coverage,mutants` (`runs/bench-mutants.rst`) |
| Line and branch coverage | 90% | 100%, 100% (573 lines, 225 branches) | `make function` |
| Bank count and size | 8 banks; about 22,000 cells a bank, 13,000 at the top and 190,000 placed in all (estimates) | 8 banks: 24,685 cells a bank and 17,684 at the top synthesized, 29,090 a bank and 29,793 at the top after routing; 206,066 placed in all at `make-signoff-first` (seven banks would give 182,996); kept at eight because the requirements fix 48 SRAMs, eight partitions in two rows of four and an eight-way hash | `make-signoff-eighth`; placed count from `make-signoff-first`, `top-fix-fifth` |
| Sign-off | SIGNOFF PASS at both levels | bank PASS (28 checks), top PASS (29 checks) | `make-signoff-eighth` |
| One clean `make signoff` | SIGNOFF PASS at both levels and every own check, within 5 hours | both levels PASS and every own check passed in 3 h 48 min of make wall time from an empty build folder, in two makes around the fix stage's mend (pending: not one uninterrupted make); release 1.0: 3 h 12 min (11,495 s) | `make-signoff-eighth`; `make-signoff-fourth` (`66d92ca`) |

Runs are described in `runs/runs.rst`, each with the commit that made it, and `runs/signoff.csv` holds the figures of the last recorded sign-off run of each level, both written by `signoff run --record` in run `make-signoff-eighth`.
Figures through the SRAMs rest on their typical-only timing view and are estimates.
What rests on estimates is listed in the integration notes (Estimates and open items): the SRAM's typical-only view and empty layout, the sampled DRC windows and the kit's missing LVS deck.

The sign-off command does not time the two levels together, so `make flat-timing` links both final netlists with each level's extracted parasitics and measures slack, skew and insertion over every register and SRAM clock pin, and slew at every pin against its Liberty limit, the bank's cells behind its inputs included.
It, the scan shift through every chain, the four-state simulation after reset and the three manufacturability reports are the project's own checks, each seen to fail on a bad input (`make own-check-cases`, `make check-reports`, `make flat-timing-case`).

## Release 1.0

Release 1.0 is commit `66d92ca`, tagged `v1.0`, and its layout is that of run `make-signoff-fourth`.
From one clean clone of that commit, `make signoff`, `make views`, `make model-timing` and `make abstract-tracks` passed, and `signoff run --release` gave SIGNOFF PASS at both levels (`runs/release-1.0.rst`).
The hand-off set is built by `make views` into `build/views/`, and the integration notes (`doc/integration.rst`) list each file and describe the block for the chip team.

## RTL freeze

The RTL is frozen from the commit that adds this section.
From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

At the freeze the outline was set again from the measured cell area, and the floorplan settings in `flow/Makefile.flow` and `flow/Makefile.top` moved to it.
The runs up to `bank-route-second` and `top-route-second` used the earlier outline (bank 85 x 137.16 um, block 460.03 x 352.62 um); the later ones use the frozen outline.

| Item | Value |
|---|---|
| Bank standard-cell area after placement | 3,897.0 um² (run `bank-route-second`) |
| Bank SRAM area | 4,213.4 um² |
| Bank core at 52% utilization | 11,707.6 um², 85.698 x 136.62 um (506 rows) |
| Bank outline | 85.7 x 137.16 um |
| Bank pitch on the chip's M7 period, channel | 97.536 um, 11.836 um |
| Port column | 76 um |
| Block outline | 458.46 x 352.62 um, 1.300 to 1 |
| Die area | 161,662 um² |

## Use

The project needs these installed tools: the `signoff` command (the project's sign-off, configured in `signoff/`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and, for `make model` only, Debian's `rumur`.
The ASAP7 kit is used as installed under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the CI sequence: lock, design, bench, coverage and mutants on the RTL, the bank flow to stitched placement with its early sign-off and floorplan check, the top's early sign-off on its netlist, and the check scripts' own cases |
| `make bank-place`, `make top-place` | one level through placement |
| `make bank-final-report`, `make bank-gds` | the bank through routing and its hold ECO to its GDS and final reports |
| `make signoff` | both levels from a clean checkout to GDS (the top routed beside the bank against its global-route views, then repaired against the finished bank's views in its ECO stage), their final reports, `signoff` at both levels (the bank's beside the top's ECO and fix stages) and every own check; `SIGNOFF_RECORD=--record` makes both sign-off runs write `runs/signoff.csv`, after a change that moves the figures |
| `make top-route`, `make top-eco`, `make top-fix`, `make top-gds` | the top through detailed routing, through its post-route timing repair (repair, then global and detailed routing from scratch), through a last repair whose changed nets alone get new guides, the clock trunks drawn on M6 and M7 and that repair run again around them, and to its GDS |
| `make flat-timing` | timing, skew, insertion and slew of the two levels together, after the sign-off runs (both modes at SS and FF, side by side) |
| `make own-checks` | scan shift through every chain of both levels' final databases, with every flop in its stitched place, and the four-state simulation |
| `make own-check-cases` | the own checks on their bad inputs |
| `make model` | the Murphi models of the protocol and the bank pipeline |
| `make check-reports` | the project's own checks on their good and bad cases |
| `make views` | the hand-off views in `build/views/`, from both levels' final databases as they stand (no flow stage runs): the top's GDS with the banks merged in and the bank's GDS, both abstracts, late and early Liberty models at SS, TT and FF, netlists with supply pins, SPEF, and the top's SDC for func and shift |
| `make abstract-tracks`, `make abstract-tracks-case` | the reserved M7 tracks of the top's abstract, on the abstract and on its bad case |
| `make model-timing` | the top's late and early models at SS and FF against the routed top, port by port |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD stage scripts and their make fragments |
| `scripts/` | the project's own checks (padding, clock layers, reserved tracks, SLVT share, channels, floorplan and scan, flat timing, four-state and scan shift simulations) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | the bank's design description (the top's is `design.json`) |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | table of runs and run records |
| `tests/cases/` | inputs that the project's checks are tested on |
